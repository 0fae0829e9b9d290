// Hatysa-RS ring stop

module ring_stop
  import hatysa_pkg::*;
#(
  parameter int SNOOP_QUEUE_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  stop_id,
  input  logic [71:0] ring_req_in,
  input  logic [15:0] ring_rsp_in,
  output logic [71:0] ring_req_out,
  output logic [15:0] ring_rsp_out,
  input  logic        ring_hold,
  output logic        hold_request,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        cluster_req_valid,
  output logic        cluster_req_ready,
  input  logic [67:0] cluster_req_data,
  output logic        cluster_snp_valid,
  input  logic        cluster_snp_ready,
  output logic [65:0] cluster_snp_data,
  input  logic        cluster_upd_valid,
  output logic        cluster_upd_ready,
  input  logic [49:0] cluster_upd_data,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched in the layout
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  localparam int REQUEST_QUEUE_DEPTH = 4;
  localparam int UPDATE_QUEUE_DEPTH = 4;
  localparam int SNOOP_COUNT_WIDTH = $clog2(SNOOP_QUEUE_DEPTH + 1);

  // Clocks
  logic                                          ring_clk;
  logic                                          ring_enable;

  // Initialization
  logic                                          init_active;
  logic                                          init_done;
  logic [SRAM_ADDR_WIDTH-1:0]                    init_row;

  // Requests and slots
  logic                                          request_ready;
  logic                                          request_valid;
  request_t                                      request_head;
  logic                                          request_available;
  logic                                          inject;
  logic                                          inject_taken;
  logic                                          inject_enable;

  // Lookup pipeline
  logic [BANK_COUNT-1:0]                         lookup_read;
  logic [SRAM_ADDR_WIDTH-1:0]                    lookup_row;
  logic [SRAM_ADDR_WIDTH-1:0]                    compare_row_next;
  logic [LINE_ADDR_WIDTH-1:0]                    victim_query_line;
  logic                                          alloc_pending;
  logic                                          alloc_commit;
  logic [LINE_ADDR_WIDTH-1:0]                    alloc_line;
  logic [1:0]                                    alloc_way;
  filter_entry_t                                 alloc_entry;
  logic                                          victim_pending;
  logic                                          victim_commit;
  logic [LINE_ADDR_WIDTH-1:0]                    victim_line;
  filter_state_t                                 victim_state;
  logic                                          snoop_pending;
  logic                                          snoop_commit;
  snoop_t                                        snoop_data;
  logic                                          lookup_event;
  logic                                          forward_event;

  // Filter banks
  filter_entry_t [BANK_COUNT-1:0][WAY_COUNT-1:0] read_entry;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0]          lookup_pending_valid;
  filter_entry_t [BANK_COUNT-1:0][WAY_COUNT-1:0] lookup_pending_entry;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0]          update_pending_valid;
  filter_entry_t [BANK_COUNT-1:0][WAY_COUNT-1:0] update_pending_entry;
  logic [BANK_COUNT-1:0]                         drain_valid;
  logic [BANK_COUNT-1:0][SRAM_ADDR_WIDTH-1:0]    drain_row;
  logic [BANK_COUNT-1:0][1:0]                    drain_way;
  filter_entry_t [BANK_COUNT-1:0]                drain_entry;
  logic [BANK_COUNT-1:0]                         bank_almost_full;
  logic [BANK_COUNT-1:0]                         alloc_bank_pending;
  logic [BANK_COUNT-1:0]                         alloc_bank_write;

  // Victim buffer
  logic                                          victim_held;
  filter_state_t                                 victim_held_state;
  logic [VICTIM_INDEX_WIDTH-1:0]                 victim_free_index;
  logic                                          victim_release;
  logic [VICTIM_INDEX_WIDTH-1:0]                 victim_release_index;
  logic                                          victim_almost_full;

  // Filter updates
  logic                                          update_ready;
  logic                                          update_head_valid;
  logic [LINE_ADDR_WIDTH-1:0]                    update_head_line;
  update_kind_t                                  update_head_kind;
  logic [VICTIM_INDEX_WIDTH-1:0]                 update_head_index;
  logic                                          update_head_cancelled;
  logic                                          update_pop;
  logic                                          update_almost_full;
  logic [BANK_COUNT-1:0]                         update_read_request;
  logic [BANK_COUNT-1:0]                         update_read_grant;
  logic                                          update_read_starved;
  logic [SRAM_ADDR_WIDTH-1:0]                    update_row;
  logic [BANK_COUNT-1:0]                         update_write;
  logic [BANK_COUNT-1:0]                         update_write_pending;
  logic [1:0]                                    update_way;
  filter_entry_t                                 update_entry;

  // Snoops
  logic                                          snoop_valid;
  snoop_t                                        snoop_head;
  logic [SNOOP_COUNT_WIDTH-1:0]                  snoop_count;
  logic                                          snoop_almost_full;

  // Gate the ring registers with the hold, but keep them clocked in reset
  assign ring_enable = !ring_hold || !rst_n;

  clock_gate u_ring_clock_gate (
    .clk       (clk),
    .enable    (ring_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  stop_init_sweep u_init_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .init_active (init_active),
    .init_row    (init_row),
    .init_done   (init_done)
  );

  // Cluster requests into empty slots
  stop_request_queue #(
    .DEPTH (REQUEST_QUEUE_DEPTH)
  ) u_request_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_done  (init_done),
    .push_valid (cluster_req_valid),
    .push_ready (request_ready),
    .push_data  (request_t'(cluster_req_data)),
    .head_valid (request_valid),
    .head_data  (request_head),
    .pop        (inject_taken)
  );

  assign request_available = request_valid && inject_enable && init_done;
  assign inject_taken = inject && !ring_hold;

  stop_slot_logic u_slot_logic (
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .stop_id           (stop_id),
    .ring_req_in       (ring_req_in),
    .request_available (request_available),
    .request_head      (request_head),
    .inject            (inject),
    .ring_req_out      (ring_req_out)
  );

  stop_lookup u_lookup (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_hold         (ring_hold),
    .stop_id           (stop_id),
    .ring_req_in       (ring_req_in),
    .ring_rsp_in       (ring_rsp_in),
    .ring_rsp_out      (ring_rsp_out),
    .bank_read         (lookup_read),
    .read_row          (lookup_row),
    .read_entry        (read_entry),
    .compare_row_next  (compare_row_next),
    .pending_valid     (lookup_pending_valid),
    .pending_entry     (lookup_pending_entry),
    .drain_valid       (drain_valid),
    .drain_row         (drain_row),
    .drain_way         (drain_way),
    .drain_entry       (drain_entry),
    .victim_query_line (victim_query_line),
    .victim_held       (victim_held),
    .victim_held_state (victim_held_state),
    .victim_free_index (victim_free_index),
    .alloc_pending     (alloc_pending),
    .alloc_commit      (alloc_commit),
    .alloc_line        (alloc_line),
    .alloc_way         (alloc_way),
    .alloc_entry       (alloc_entry),
    .victim_pending    (victim_pending),
    .victim_commit     (victim_commit),
    .victim_line       (victim_line),
    .victim_state      (victim_state),
    .snoop_pending     (snoop_pending),
    .snoop_commit      (snoop_commit),
    .snoop_data        (snoop_data),
    .lookup_event      (lookup_event),
    .forward_event     (forward_event)
  );

  // Steer the allocation write to its bank
  always_comb begin
    alloc_bank_pending = '0;
    alloc_bank_pending[line_bank(alloc_line)] = alloc_pending;
    alloc_bank_write = '0;
    alloc_bank_write[line_bank(alloc_line)] = alloc_commit;
  end

  stop_filter_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .init_active          (init_active),
    .init_row             (init_row),
    .lookup_read          (lookup_read[0]),
    .lookup_row           (lookup_row),
    .update_read_request  (update_read_request[0]),
    .update_row           (update_row),
    .update_read_grant    (update_read_grant[0]),
    .alloc_write          (alloc_bank_write[0]),
    .alloc_pending        (alloc_bank_pending[0]),
    .alloc_row            (line_row(alloc_line)),
    .alloc_way            (alloc_way),
    .alloc_entry          (alloc_entry),
    .update_write         (update_write[0]),
    .update_pending       (update_write_pending[0]),
    .update_way           (update_way),
    .update_entry         (update_entry),
    .lookup_next_row      (compare_row_next),
    .lookup_pending_valid (lookup_pending_valid[0]),
    .lookup_pending_entry (lookup_pending_entry[0]),
    .update_pending_valid (update_pending_valid[0]),
    .update_pending_entry (update_pending_entry[0]),
    .drain_valid          (drain_valid[0]),
    .drain_row            (drain_row[0]),
    .drain_way            (drain_way[0]),
    .drain_entry          (drain_entry[0]),
    .read_entry           (read_entry[0]),
    .almost_full          (bank_almost_full[0])
  );

  stop_filter_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .init_active          (init_active),
    .init_row             (init_row),
    .lookup_read          (lookup_read[1]),
    .lookup_row           (lookup_row),
    .update_read_request  (update_read_request[1]),
    .update_row           (update_row),
    .update_read_grant    (update_read_grant[1]),
    .alloc_write          (alloc_bank_write[1]),
    .alloc_pending        (alloc_bank_pending[1]),
    .alloc_row            (line_row(alloc_line)),
    .alloc_way            (alloc_way),
    .alloc_entry          (alloc_entry),
    .update_write         (update_write[1]),
    .update_pending       (update_write_pending[1]),
    .update_way           (update_way),
    .update_entry         (update_entry),
    .lookup_next_row      (compare_row_next),
    .lookup_pending_valid (lookup_pending_valid[1]),
    .lookup_pending_entry (lookup_pending_entry[1]),
    .update_pending_valid (update_pending_valid[1]),
    .update_pending_entry (update_pending_entry[1]),
    .drain_valid          (drain_valid[1]),
    .drain_row            (drain_row[1]),
    .drain_way            (drain_way[1]),
    .drain_entry          (drain_entry[1]),
    .read_entry           (read_entry[1]),
    .almost_full          (bank_almost_full[1])
  );

  stop_victim_buffer u_victim_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (victim_commit),
    .push_pending  (victim_pending),
    .push_line     (victim_line),
    .push_state    (victim_state),
    .free_index    (victim_free_index),
    .release_valid (victim_release),
    .release_index (victim_release_index),
    .ring_hold     (ring_hold),
    .next_line     (victim_query_line),
    .query_hit     (victim_held),
    .query_state   (victim_held_state),
    .almost_full   (victim_almost_full)
  );

  // Cluster filter updates
  stop_update_queue #(
    .DEPTH (UPDATE_QUEUE_DEPTH)
  ) u_update_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .push_valid     (cluster_upd_valid),
    .push_ready     (update_ready),
    .push_data      (update_t'(cluster_upd_data)),
    .alloc_pending  (alloc_pending),
    .alloc_commit   (alloc_commit),
    .alloc_line     (alloc_line),
    .head_valid     (update_head_valid),
    .head_line      (update_head_line),
    .head_kind      (update_head_kind),
    .head_index     (update_head_index),
    .head_cancelled (update_head_cancelled),
    .pop            (update_pop),
    .almost_full    (update_almost_full)
  );

  stop_filter_update u_filter_update (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (update_head_valid),
    .head_line      (update_head_line),
    .head_kind      (update_head_kind),
    .head_index     (update_head_index),
    .head_cancelled (update_head_cancelled),
    .head_pop       (update_pop),
    .read_request   (update_read_request),
    .row            (update_row),
    .read_grant     (update_read_grant),
    .read_entry     (read_entry),
    .pending_valid  (update_pending_valid),
    .pending_entry  (update_pending_entry),
    .alloc_pending  (alloc_pending),
    .alloc_line     (alloc_line),
    .alloc_way      (alloc_way),
    .alloc_entry    (alloc_entry),
    .write          (update_write),
    .write_pending  (update_write_pending),
    .write_way      (update_way),
    .write_entry    (update_entry),
    .release_valid  (victim_release),
    .release_index  (victim_release_index),
    .read_starved   (update_read_starved)
  );

  // Snoops to the cluster
  stop_snoop_queue #(
    .DEPTH (SNOOP_QUEUE_DEPTH)
  ) u_snoop_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (snoop_commit),
    .push_pending (snoop_pending),
    .push_data    (snoop_data),
    .head_valid   (snoop_valid),
    .head_data    (snoop_head),
    .head_ready   (cluster_snp_ready),
    .count        (snoop_count),
    .almost_full  (snoop_almost_full)
  );

  // Request a ring hold when any queue reaches its threshold, or when the update engine's read has waited for its
  // bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_request <= 1'b0;
    end else begin
      hold_request <= snoop_almost_full || victim_almost_full || (|bank_almost_full) || update_almost_full
          || update_read_starved;
    end
  end

  stop_config #(
    .QUEUE_COUNT_WIDTH (SNOOP_COUNT_WIDTH)
  ) u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .init_done        (init_done),
    .hold_request     (hold_request),
    .snoop_count      (snoop_count),
    .lookup_event     (lookup_event),
    .forward_event    (forward_event),
    .back_inval_event (victim_commit),
    .inject_event     (inject_taken),
    .inject_enable    (inject_enable)
  );

  // Cluster handshakes fall as soon as reset asserts
  assign cluster_req_ready = request_ready && rst_n;
  assign cluster_upd_ready = update_ready && rst_n;
  assign cluster_snp_valid = snoop_valid && rst_n;
  assign cluster_snp_data = snoop_head;

  assign scan_out = '0;

endmodule
