// Filter update engine

module stop_filter_update
  import hatysa_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,

  // Head of the update queue
  input  logic                                          head_valid,
  input  logic [LINE_ADDR_WIDTH-1:0]                    head_line,
  input  update_kind_t                                  head_kind,
  input  logic [VICTIM_INDEX_WIDTH-1:0]                 head_index,
  input  logic                                          head_cancelled,
  output logic                                          head_pop,

  // Read of the line's set
  output logic [BANK_COUNT-1:0]                         read_request,
  output logic [SRAM_ADDR_WIDTH-1:0]                    row,
  input  logic [BANK_COUNT-1:0]                         read_grant,
  input  filter_entry_t [BANK_COUNT-1:0][WAY_COUNT-1:0] read_entry,
  input  logic [BANK_COUNT-1:0][WAY_COUNT-1:0]          pending_valid,
  input  filter_entry_t [BANK_COUNT-1:0][WAY_COUNT-1:0] pending_entry,

  // Allocation in the decision stage
  input  logic                                          alloc_pending,
  input  logic [LINE_ADDR_WIDTH-1:0]                    alloc_line,
  input  logic [1:0]                                    alloc_way,
  input  filter_entry_t                                 alloc_entry,

  // Write of the matching way
  output logic [BANK_COUNT-1:0]                         write,
  output logic [BANK_COUNT-1:0]                         write_pending,
  output logic [1:0]                                    write_way,
  output filter_entry_t                                 write_entry,

  // Confirmation to the victim buffer
  output logic                                          release_valid,
  output logic [VICTIM_INDEX_WIDTH-1:0]                 release_index,

  // Ring hold request of a read that has waited for its bank
  output logic                                          read_starved
);

  // Cycles that a read waits for its bank before it requests a ring hold
  localparam int READ_WAIT_LIMIT = 3;

  logic                          compare_active;
  logic                          write_active;
  logic                          busy;
  logic                          bank;
  logic                          confirm;
  logic                          live;
  logic                          bypass_valid;
  filter_entry_t [WAY_COUNT-1:0] set_entry;
  logic [WAY_COUNT-1:0]          way_hit;
  // verilator lint_off UNUSEDSIGNAL
  // The update needs only the matching way
  logic [WAY_COUNT-1:0]          way_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0]                    found_way;
  logic [WAY_COUNT-1:0]          needs_write;
  logic                          write_needed;
  logic                          overwritten;
  logic                          read_waiting;
  logic [1:0]                    read_wait_q;

  assign bank = line_bank(head_line);
  assign row = line_row(head_line);
  assign confirm = (head_kind == UPDATE_CONFIRM);
  assign busy = compare_active || write_active;

  // Only an eviction or a downgrade that no allocation has cancelled touches the filter
  assign live = ((head_kind == UPDATE_EVICT) || (head_kind == UPDATE_DOWNGRADE)) && !head_cancelled;

  always_comb begin
    read_request = '0;
    read_request[bank] = head_valid && live && !busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_active <= 1'b0;
      write_active <= 1'b0;
    end else begin
      compare_active <= |(read_request & read_grant);
      write_active <= compare_active;
    end
  end

  // Count the cycles in which the read is refused, because lookups or pending writes take its bank, and request a
  // ring hold once it has waited READ_WAIT_LIMIT cycles. The hold stops the lookups, the pending writes drain and
  // the read gets its bank, so that no eviction or downgrade waits without bound.
  assign read_waiting = |(read_request & ~read_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait_q <= '0;
    end else if (!read_waiting) begin
      read_wait_q <= '0;
    end else if (read_wait_q != 2'(READ_WAIT_LIMIT)) begin
      read_wait_q <= read_wait_q + 1'b1;
    end
  end

  assign read_starved = read_wait_q == 2'(READ_WAIT_LIMIT);

  // Compare in the cycle after the read, with pending writes and the decision stage applied
  assign bypass_valid = alloc_pending && (line_bank(alloc_line) == bank) && (line_row(alloc_line) == row);

  stop_way_match u_match (
    .read_entry    (read_entry[bank]),
    .pending_valid (pending_valid[bank]),
    .pending_entry (pending_entry[bank]),
    .bypass_valid  (bypass_valid),
    .bypass_way    (alloc_way),
    .bypass_entry  (alloc_entry),
    .tag           (line_tag(head_line)),
    .entry         (set_entry),
    .hit           (way_hit),
    .valid         (way_valid)
  );

  always_comb begin
    found_way = '0;
    for (int w = WAY_COUNT - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        found_way = 2'(w);
      end
    end
  end

  // Clear the way on an eviction, and rewrite a unique line as shared on a downgrade
  always_comb begin
    for (int w = 0; w < WAY_COUNT; w++) begin
      needs_write[w] = (head_kind == UPDATE_EVICT) || (set_entry[w].state == STATE_UNIQUE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_needed <= 1'b0;
      write_way <= '0;
    end else begin
      write_needed <= compare_active && (|(way_hit & needs_write));
      write_way <= found_way;
    end
  end

  always_comb begin
    if (head_kind == UPDATE_EVICT) begin
      write_entry = '0;
    end else begin
      write_entry = '{state: STATE_SHARED, tag: line_tag(head_line)};
    end
  end

  // Drop the write when an allocation in the decision stage takes the same way,
  // since the compare did not see it and the allocation rewrites the way anyway
  assign overwritten = bypass_valid && (alloc_way == write_way);

  always_comb begin
    write = '0;
    write[bank] = write_active && write_needed && !head_cancelled && !overwritten;
    write_pending = '0;
    write_pending[bank] = busy;
  end

  // Retire the head after its write stage, or at once when it needs no filter access
  assign head_pop = write_active || (head_valid && !live && !busy);
  assign release_valid = head_valid && confirm && !busy;
  assign release_index = head_index;

endmodule
