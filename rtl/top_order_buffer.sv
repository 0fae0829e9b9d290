// Ordered-request buffer

module top_order_buffer
  import hatysa_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                head_complete,
  input  logic [RESPONSE_WIDTH+REQ_WIDTH+1:0] head_entry,
  output logic                                release_head,
  input  logic                                out_valid,
  input  logic                                skid_valid,
  input  logic                                pop,
  output logic                                push,
  output logic [RESPONSE_WIDTH+REQ_WIDTH+1:0] push_entry,
  output logic [7:0]                          buffer_count
);

  localparam int ENTRY_WIDTH = RESPONSE_WIDTH + REQ_WIDTH + 2;
  localparam int WORD_WIDTH = 128;
  localparam int ADDR_WIDTH = 7;

  logic [ADDR_WIDTH-1:0]             write_ptr_q;
  logic [ADDR_WIDTH-1:0]             read_ptr_q;
  logic [ADDR_WIDTH:0]               count_q;
  logic                              read_pending_q;
  logic                              buffer_empty;
  logic                              buffer_full;
  logic                              stage_stays_full;
  logic                              read_room;
  logic                              read_enable;
  logic                              write_enable;
  logic                              direct;
  logic                              sram_enable;
  logic [ADDR_WIDTH-1:0]             sram_addr;
  logic                              unread;
  logic [WORD_WIDTH-1:0]             sram_wdata;
  logic [WORD_WIDTH-1:0]             sram_rdata;
  logic [WORD_WIDTH-ENTRY_WIDTH-1:0] unused_spare_bits;

  // Count each entry until its read data has arrived, so that the late read decision changes no count
  assign buffer_empty = count_q == '0;
  assign buffer_full = count_q[ADDR_WIDTH];
  assign unread = count_q > {{ADDR_WIDTH{1'b0}}, read_pending_q};

  // The output stage stays full through this cycle when both its registers hold words and none leaves. The word
  // that leaves in this cycle (pop, from the late ready input) counts in each choice of the port below.
  assign stage_stays_full = skid_valid && !pop;

  // Read only if the output stage can take the word in the next cycle, since the macro keeps no output
  assign read_room = read_pending_q ? (!out_valid || (!skid_valid && pop)) : !stage_stays_full;
  assign read_enable = unread && read_room;

  // Pass the head straight on while nothing older is buffered or being read and the output stage has room
  assign direct = head_complete && buffer_empty && !stage_stays_full;

  // Spill the head only while the output stage is full and keeps its words
  assign write_enable = head_complete && stage_stays_full && !buffer_full;

  assign release_head = direct || write_enable;

  // Feed the output stage from the read in flight, else from the table
  assign push = read_pending_q || direct;
  assign push_entry = read_pending_q ? sram_rdata[ENTRY_WIDTH-1:0] : head_entry;

  // Drive both halves of the word with one port. A read needs room in the output stage and a write needs it full,
  // so the address follows the stage alone, which keeps the head's completion off the late address path.
  assign sram_enable = read_enable || write_enable;
  assign sram_addr = stage_stays_full ? write_ptr_q : read_ptr_q;
  assign sram_wdata = {{(WORD_WIDTH-ENTRY_WIDTH){1'b0}}, head_entry};
  assign unused_spare_bits = sram_rdata[WORD_WIDTH-1:ENTRY_WIDTH];

  sram_128x64 u_sram_low (
    .clk   (clk),
    .enable(sram_enable),
    .write (write_enable),
    .addr  (sram_addr),
    .wdata (sram_wdata[63:0]),
    .rdata (sram_rdata[63:0])
  );

  sram_128x64 u_sram_high (
    .clk   (clk),
    .enable(sram_enable),
    .write (write_enable),
    .addr  (sram_addr),
    .wdata (sram_wdata[127:64]),
    .rdata (sram_rdata[127:64])
  );

  // Move the pointers and the fill count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= read_enable;
      if (write_enable) begin
        write_ptr_q <= write_ptr_q + 1'b1;
      end
      if (read_enable) begin
        read_ptr_q <= read_ptr_q + 1'b1;
      end
      if (write_enable) begin
        count_q <= count_q + 1'b1;
      end
      if (read_pending_q) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign buffer_count = count_q;

endmodule
