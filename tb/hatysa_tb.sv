// Hatysa-RS top-level testbench

module hatysa_tb;

  import hatysa_pkg::*;
  import hatysa_ref_pkg::*;

  localparam int SWEEP_CYCLES = 256;
  localparam int READY_LIMIT = 270;
  localparam int SETTLE_CYCLES = 200;
  localparam int APB_TIMEOUT = 400;
  localparam logic [31:0] ID_VALUE = 32'h4852_0100;
  localparam real PCLK_FIRST_RISE_NS = 1.7;
  localparam real PCLK_PERIOD_NS = 5.0;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ORDERED = 12'h010;
  localparam logic [11:0] ADDR_RETRY = 12'h014;
  localparam logic [11:0] ADDR_HOLD = 12'h018;
  localparam logic [11:0] ADDR_MEM_STALL = 12'h01C;
  localparam logic [11:0] STOP_BASE = 12'h100;
  localparam logic [11:0] STOP_STRIDE = 12'h040;
  localparam logic [11:0] OFFSET_STOP_CTRL = 12'h000;
  localparam logic [11:0] OFFSET_STOP_STATUS = 12'h004;
  localparam logic [11:0] OFFSET_LOOKUP = 12'h008;
  localparam logic [11:0] OFFSET_HIT = 12'h00C;
  localparam logic [11:0] OFFSET_BACK_INVAL = 12'h010;
  localparam logic [11:0] OFFSET_INJECT = 12'h014;
  localparam logic [11:0] OFFSET_HOLD_REQUEST = 12'h018;

  typedef logic [LINE_ADDR_WIDTH-1:0] line_t;

  // Update waiting in a cluster, with the earliest cycle it may be sent
  typedef struct {
    update_t update;
    longint unsigned not_before;
    bit caused;
    logic [1:0] cause_owner;
    logic [7:0] cause_txn;
  } pending_update_t;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  // Cluster ports
  logic req_valid [STOP_COUNT];
  logic req_ready [STOP_COUNT];
  logic [REQ_WIDTH-1:0] req_data [STOP_COUNT];
  logic snp_valid [STOP_COUNT];
  logic snp_ready [STOP_COUNT];
  logic [SNOOP_WIDTH-1:0] snp_data [STOP_COUNT];
  logic upd_valid [STOP_COUNT];
  logic upd_ready [STOP_COUNT];
  logic [UPDATE_WIDTH-1:0] upd_data [STOP_COUNT];

  // Memory side
  logic mem_valid;
  logic mem_ready;
  logic [MEM_WIDTH-1:0] mem_data;

  // APB
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // Scan held off
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  hatysa dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .cluster0_req_valid (req_valid[0]),
    .cluster0_req_ready (req_ready[0]),
    .cluster0_req_data  (req_data[0]),
    .cluster0_snp_valid (snp_valid[0]),
    .cluster0_snp_ready (snp_ready[0]),
    .cluster0_snp_data  (snp_data[0]),
    .cluster0_upd_valid (upd_valid[0]),
    .cluster0_upd_ready (upd_ready[0]),
    .cluster0_upd_data  (upd_data[0]),
    .cluster1_req_valid (req_valid[1]),
    .cluster1_req_ready (req_ready[1]),
    .cluster1_req_data  (req_data[1]),
    .cluster1_snp_valid (snp_valid[1]),
    .cluster1_snp_ready (snp_ready[1]),
    .cluster1_snp_data  (snp_data[1]),
    .cluster1_upd_valid (upd_valid[1]),
    .cluster1_upd_ready (upd_ready[1]),
    .cluster1_upd_data  (upd_data[1]),
    .cluster2_req_valid (req_valid[2]),
    .cluster2_req_ready (req_ready[2]),
    .cluster2_req_data  (req_data[2]),
    .cluster2_snp_valid (snp_valid[2]),
    .cluster2_snp_ready (snp_ready[2]),
    .cluster2_snp_data  (snp_data[2]),
    .cluster2_upd_valid (upd_valid[2]),
    .cluster2_upd_ready (upd_ready[2]),
    .cluster2_upd_data  (upd_data[2]),
    .cluster3_req_valid (req_valid[3]),
    .cluster3_req_ready (req_ready[3]),
    .cluster3_req_data  (req_data[3]),
    .cluster3_snp_valid (snp_valid[3]),
    .cluster3_snp_ready (snp_ready[3]),
    .cluster3_snp_data  (snp_data[3]),
    .cluster3_upd_valid (upd_valid[3]),
    .cluster3_upd_ready (upd_ready[3]),
    .cluster3_upd_data  (upd_data[3]),
    .mem_req_valid      (mem_valid),
    .mem_req_ready      (mem_ready),
    .mem_req_data       (mem_data),
    .apb_paddr          (paddr),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Bench state
  ring_model model;
  string test_name;
  int seed;
  int bench_errors = 0;
  int bench_messages = 0;
  longint unsigned cycle = 0;
  int since_release = 0;
  bit core_in_reset = 1'b1;

  // Cluster behaviour
  request_t request_queue [STOP_COUNT][$];
  pending_update_t update_queue [STOP_COUNT][$];
  logic [7:0] next_txn [STOP_COUNT];
  int request_gap_percent [STOP_COUNT];
  int snoop_ready_percent [STOP_COUNT];
  bit snoop_blocked [STOP_COUNT];
  int react_percent [STOP_COUNT];
  int confirm_delay_min [STOP_COUNT];
  int confirm_delay_max [STOP_COUNT];
  int evict_lag [STOP_COUNT];
  line_t last_back_inval [STOP_COUNT];
  int back_inval_seen [STOP_COUNT];
  longint unsigned back_inval_cycle [STOP_COUNT];
  longint unsigned first_ready_cycle [STOP_COUNT];
  longint unsigned first_accept_cycle [STOP_COUNT];
  line_t held_lines [STOP_COUNT][$];
  longint unsigned request_cycle_of [STOP_COUNT][line_t];
  longint unsigned update_cycle_of [STOP_COUNT][line_t];
  int open_requests [STOP_COUNT][line_t];
  bit update_flagged [STOP_COUNT];
  line_t offer_line [STOP_COUNT];
  longint unsigned offer_cycle [STOP_COUNT];
  bit evict_outstanding = 0;
  bit pslverr_from_reset = 0;
  bit ignore_open_requests = 0;
  int give_up_checks = 0;

  // Memory side behaviour and what it saw
  int mem_ready_percent = 100;
  bit mem_blocked = 1'b0;
  longint unsigned ordered_seen = 0;
  longint unsigned ordered_by_owner [STOP_COUNT];
  longint unsigned stall_cycles = 0;
  logic [RESPONSE_WIDTH-1:0] response_of [STOP_COUNT][line_t];
  longint unsigned word_cycle_of [STOP_COUNT][line_t];

  // Lines each cluster holds, and the fills it still waits for
  typedef struct {
    line_t line;
    logic [7:0] txn;
    req_type_t kind;
    bit ordered;
    bit spoiled;
    longint unsigned due;
    bit served;
    int version;
  } fill_t;

  fill_t fills [STOP_COUNT][$];
  filter_state_t holding [STOP_COUNT][line_t];
  int fill_delay_min [STOP_COUNT];
  int fill_delay_max [STOP_COUNT];
  bit keep_spoiled_fills = 0;
  int spoiled_fills [STOP_COUNT];
  int holding_checks = 0;

  // Line data as version numbers: the newest, the memory's and each cluster's copy
  int latest_version [line_t];
  int memory_version [line_t];
  int cache_version [STOP_COUNT][line_t];
  int data_checks = 0;

  // Requests that the memory side has taken and serves per line in global order, each once the snoops that its
  // response flags have been answered
  typedef struct {
    logic [1:0] owner;
    logic [7:0] txn;
    req_type_t kind;
    logic [STOP_COUNT-1:0] waiting;
  } served_request_t;

  typedef logic [LINE_ADDR_WIDTH+9:0] answer_key_t;

  served_request_t serve_queue [line_t][$];
  int early_answers [STOP_COUNT][answer_key_t];

  // Write backs between their offer and their service: the version that the cluster held when it offered each, and
  // whether a snoop has since taken the line
  typedef struct {
    line_t line;
    bit lost;
  } open_write_back_t;

  int offered_version [STOP_COUNT][int];
  open_write_back_t open_write_backs [STOP_COUNT][int];
  bit keep_write_back_data = 0;
  int write_backs_with_data = 0;
  int write_backs_without_data = 0;
  int write_backs_after_loss = 0;

  // Report a bench failure
  function automatic void bench_fail(string text);
    bench_errors++;
    if (bench_messages < 30) $display("BENCH ERROR at cycle %0d (%0t): %s", cycle, $realtime, text);
    bench_messages++;
  endfunction

  function automatic int chance(int percent);
    return ($urandom_range(99, 0) < percent) ? 1 : 0;
  endfunction

  // Spread every run's addresses over the high tag bits
  logic [31:0] tag_salt = '0;

  function automatic line_t salted(line_t line);
    return line ^ {tag_salt, 9'h000};
  endfunction

  function automatic line_t make_line(logic [31:0] tag, logic [8:0] set);
    return salted({tag, set});
  endfunction

  function automatic logic [11:0] stop_register(int stop, logic [11:0] offset);
    return STOP_BASE + STOP_STRIDE * 12'(stop) + offset;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_FIRST_RISE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Cycle count and reset window
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) since_release <= 0;
    else if (since_release < 1000000) since_release <= since_release + 1;
  end

  // Check on every core edge that no port of the core domain takes a transfer in reset or sweep
  always @(posedge clk) begin
    if (!rst_n || since_release < SWEEP_CYCLES) begin
      for (int c = 0; c < STOP_COUNT; c++) begin
        if (req_ready[c] === 1'b1) bench_fail($sformatf("cluster %0d request ready high during reset or the sweep (%0d cycles after release)", c, since_release));
        if (upd_ready[c] === 1'b1) bench_fail($sformatf("cluster %0d update ready high during reset or the sweep (%0d cycles after release)", c, since_release));
        if (snp_valid[c] === 1'b1) bench_fail($sformatf("cluster %0d snoop valid high during reset or the sweep", c));
      end
      if (mem_valid === 1'b1) bench_fail("memory-side valid high during reset or the sweep");
    end
  end

  // Check that reset takes every ready and valid down at once
  always @(negedge rst_n) begin
    model.reset();
    for (int c = 0; c < STOP_COUNT; c++) begin
      fills[c].delete();
      holding[c].delete();
      cache_version[c].delete();
      early_answers[c].delete();
      offered_version[c].delete();
      open_write_backs[c].delete();
    end
    latest_version.delete();
    memory_version.delete();
    serve_queue.delete();
    #0.05;
    for (int c = 0; c < STOP_COUNT; c++) begin
      if (req_ready[c] !== 1'b0 || upd_ready[c] !== 1'b0 || snp_valid[c] !== 1'b0) begin
        bench_fail($sformatf("cluster %0d ready or valid still high 50 ps after rst_n fell", c));
      end
    end
    if (mem_valid !== 1'b0) bench_fail("mem_req_valid still high 50 ps after rst_n fell");
  end

  // Check the APB slave in its reset
  always @(posedge pclk) begin
    if (!presetn && (pready !== 1'b0 || pslverr !== 1'b0)) bench_fail("APB pready or pslverr high while presetn is low");
  end

  always @(negedge presetn) begin
    #0.05;
    if (pready !== 1'b0 || pslverr !== 1'b0) bench_fail("APB pready or pslverr still high 50 ps after presetn fell");
  end

  // Check that the APB response pins move only at a pclk rising edge, or fall while presetn is low
  real pclk_rise_ns = -1.0;
  logic [33:0] response_before = '0;
  int response_moves = 0;

  always @(posedge pclk) pclk_rise_ns = $realtime;

  // When the slave last raised pready: it answers an access then, and the master takes the answer one pclk edge later
  real pready_rise_ns = -1.0;
  always @(posedge pready) pready_rise_ns = $realtime;

  // The pins are judged 1 ps after the first change of a time step, once every event of that step has happened:
  // pready, pslverr and prdata that fall together in one step may do so one event after the other. The benches
  // and netlists run without delays, so nothing else moves in that picosecond.
  real response_step_ns = -1.0;

  always @(pready or pslverr or prdata) begin
    if ($realtime != response_step_ns) begin
      response_step_ns = $realtime;
      fork
        judge_response($realtime);
      join_none
    end
  end

  task automatic judge_response(input real changed_ns);
    bit falls;
    #0.001;
    falls = presetn === 1'b0 && pready === 1'b0 && pslverr === 1'b0 && (prdata === 32'h0 || prdata === response_before[31:0]);
    response_moves++;
    if (changed_ns > 0.0 && changed_ns != pclk_rise_ns && !falls) begin
      bench_fail($sformatf("APB response changed between pclk edges: pready %b pslverr %b prdata %h, was %b %b %h, %0.3f ns after the last edge",
                           pready, pslverr, prdata, response_before[33], response_before[32], response_before[31:0], changed_ns - pclk_rise_ns));
    end
    response_before = {pready, pslverr, prdata};
  endtask

  // Clusters
  for (genvar c = 0; c < STOP_COUNT; c++) begin : g_cluster

    // Requests
    always @(posedge clk) begin
      request_t request;
      if (!rst_n) begin
        request_queue[c].delete();
        req_valid[c] <= 1'b0;
        next_txn[c] <= 8'd0;
      end else begin
        if (req_ready[c] && first_ready_cycle[c] == 0) first_ready_cycle[c] = cycle;
        if (req_valid[c] && req_ready[c]) begin
          request = request_t'(req_data[c]);
          if (first_accept_cycle[c] == 0) first_accept_cycle[c] = cycle;
          model.request_accepted(c, request, cycle);
          if (request.req_type != REQ_WRITE_BACK) fill_expected(c, request);
          held_lines[c].push_back(request.line_addr);
          request_cycle_of[c][request.line_addr] = cycle;
          if (held_lines[c].size() > 64) void'(held_lines[c].pop_front());
          if (evict_lag[c] > 0) begin
            pending_update_t item;
            item.update = '0;
            item.update.kind = UPDATE_EVICT;
            item.update.line_addr = request.line_addr - line_t'(evict_lag[c]);
            item.not_before = cycle;
            item.caused = 0;
            queue_update(c, item);
          end
          void'(request_queue[c].pop_front());
        end
        if (!(req_valid[c] && !req_ready[c])) begin
          if (request_queue[c].size() > 0 && !chance(request_gap_percent[c]) && !update_waits(c, request_queue[c][0].line_addr)) begin
            logic [7:0] txn;
            txn = next_txn[c];
            for (int k = 0; k < 256 && model.is_outstanding(c, txn); k++) txn++;
            if (!model.is_outstanding(c, txn)) begin
              request = request_queue[c][0];
              request.txn_id = txn;
              request_queue[c][0] = request;
              req_data[c] <= request;
              req_valid[c] <= 1'b1;
              if (request.req_type == REQ_WRITE_BACK) offered_version[c][int'(txn)] = unique_version(c, request.line_addr);
              offer_line[c] = request.line_addr;
              offer_cycle[c] = cycle;
              next_txn[c] <= txn + 8'd1;
            end else begin
              req_valid[c] <= 1'b0;
            end
          end else begin
            req_valid[c] <= 1'b0;
          end
        end
      end
    end

    // Snoops, answered whatever the cluster's own requests are doing
    always @(posedge clk) begin
      snoop_t snoop;
      pending_update_t item;
      if (!rst_n) begin
        snp_ready[c] <= 1'b0;
      end else begin
        if (snp_valid[c] && snp_ready[c]) begin
          snoop = snoop_t'(snp_data[c]);
          model.snoop_observed(c, snoop, cycle);
          snoop_taken(c, snoop);
          snoop_answered(c, snoop);
          item.update = '0;
          item.caused = 1;
          item.cause_owner = snoop.stop;
          item.cause_txn = snoop.txn_id;
          if (snoop.kind == SNOOP_BACK_INVAL) begin
            last_back_inval[c] = snoop.line_addr;
            back_inval_seen[c]++;
            back_inval_cycle[c] = cycle;
            item.update.kind = UPDATE_CONFIRM;
            item.update.line_addr = snoop.line_addr;
            item.update.victim_index = snoop.victim_index;
            item.caused = 0;
            item.not_before = cycle + longint'($urandom_range(confirm_delay_max[c], confirm_delay_min[c]));
            queue_update(c, item);
          end else if (chance(react_percent[c])) begin
            item.update.line_addr = snoop.line_addr;
            item.not_before = cycle + longint'($urandom_range(6, 1));
            if (asks_ownership(snoop.req_type)) begin
              item.update.kind = UPDATE_EVICT;
              queue_update(c, item);
            end else if (snoop.req_type == REQ_READ_SHARED && snoop.state == STATE_UNIQUE) begin
              item.update.kind = UPDATE_DOWNGRADE;
              queue_update(c, item);
            end
          end
        end
        snp_ready[c] <= !snoop_blocked[c] && chance(snoop_ready_percent[c]);
      end
    end

    // Filter updates
    always @(posedge clk) begin
      pending_update_t item;
      int next;
      if (!rst_n) begin
        update_queue[c].delete();
        upd_valid[c] <= 1'b0;
      end else begin
        if (upd_valid[c] && upd_ready[c]) begin
          item = update_queue[c].pop_front();
          model.update_accepted(c, item.update, cycle, item.caused, item.cause_owner, item.cause_txn);
          line_given_up(c, item.update.line_addr, item.update.kind);
          update_cycle_of[c][item.update.line_addr] = cycle;
        end
        if (!(upd_valid[c] && !upd_ready[c])) begin
          next = sendable_update(c);
          if (next > 0) begin
            item = update_queue[c][next];
            update_queue[c].delete(next);
            update_queue[c].push_front(item);
          end
          if (next >= 0) begin
            upd_data[c] <= update_queue[c][0].update;
            upd_valid[c] <= 1'b1;
          end else begin
            upd_valid[c] <= 1'b0;
          end
        end
      end
    end

  end

  // Check that no cluster gives up a line while its own request for it is outstanding
  always @(posedge clk) begin
    update_t update;
    request_t offered;
    mem_req_t word;
    if (!rst_n) begin
      for (int c = 0; c < STOP_COUNT; c++) begin
        open_requests[c].delete();
        update_flagged[c] = 0;
      end
    end else begin
      for (int c = 0; c < STOP_COUNT; c++) begin
        update = update_t'(upd_data[c]);
        offered = request_t'(req_data[c]);
        if (upd_valid[c] === 1'b1 && update.kind != UPDATE_CONFIRM) begin
          give_up_checks++;
          if (!update_flagged[c] && (open_requests[c].exists(update.line_addr) || (req_valid[c] === 1'b1 && offered.line_addr == update.line_addr))) begin
            update_flagged[c] = 1;
            bench_fail($sformatf("cluster %0d presents %s of line %h while its own request for that line is outstanding",
                                 c, (update.kind == UPDATE_EVICT) ? "an eviction" : "a downgrade", update.line_addr));
          end
        end
        if (upd_valid[c] !== 1'b1 || upd_ready[c] === 1'b1) update_flagged[c] = 0;
        if (req_valid[c] === 1'b1 && req_ready[c] === 1'b1) open_requests[c][offered.line_addr]++;
      end

      // Close a request once the memory side takes it
      if (mem_valid === 1'b1 && mem_ready === 1'b1) begin
        word = mem_req_t'(mem_data);
        if (open_requests[word.owner].exists(word.request.line_addr)) begin
          if (open_requests[word.owner][word.request.line_addr] > 1) open_requests[word.owner][word.request.line_addr]--;
          else open_requests[word.owner].delete(word.request.line_addr);
        end
      end
    end
  end

  // Check that a write back carries no data once its cluster has answered a snoop that took the line. A write back is
  // open from the edge at which its valid is seen, and a snoop taken at the edge of its offer counts as taken after it.
  longint unsigned loss_cycle [STOP_COUNT][line_t];
  bit write_back_data_of [STOP_COUNT][line_t];
  longint unsigned write_back_cycle_of [STOP_COUNT][line_t];

  always @(posedge clk) begin
    request_t offered;
    snoop_t snoop;
    if (rst_n) begin
      for (int c = 0; c < STOP_COUNT; c++) begin
        if (snp_valid[c] === 1'b1 && snp_ready[c] === 1'b1) begin
          snoop = snoop_t'(snp_data[c]);
          if (snoop.kind == SNOOP_BACK_INVAL || snoop.req_type != REQ_WRITE_BACK) begin
            loss_cycle[c][snoop.line_addr] = cycle;
            foreach (open_write_backs[c][txn]) if (open_write_backs[c][txn].line == snoop.line_addr) open_write_backs[c][txn].lost = 1'b1;
          end
        end
        offered = request_t'(req_data[c]);
        if (req_valid[c] === 1'b1 && offered.req_type == REQ_WRITE_BACK && !open_write_backs[c].exists(int'(offered.txn_id))) begin
          open_write_backs[c][int'(offered.txn_id)].line = offered.line_addr;
          open_write_backs[c][int'(offered.txn_id)].lost = loss_cycle[c].exists(offered.line_addr) && loss_cycle[c][offered.line_addr] + 1 >= cycle;
        end
      end
    end else begin
      for (int c = 0; c < STOP_COUNT; c++) begin
        loss_cycle[c].delete();
        write_back_data_of[c].delete();
        write_back_cycle_of[c].delete();
      end
    end
  end

  // An own ownership fill gives the line back
  function automatic void line_regained(int c, line_t line);
    foreach (open_write_backs[c][txn]) if (open_write_backs[c][txn].line == line) open_write_backs[c][txn].lost = 1'b0;
  endfunction

  // Whether the cluster answers, at this edge, a snoop that takes the line or its unique state. The edge's snoop and
  // the memory side's service of a write back are seen in separate processes, whose order the simulator may choose,
  // so both ask the snoop port itself: a snoop answered at the edge of a write back's service comes first.
  function automatic bit line_taken_now(int c, line_t line);
    snoop_t snoop = snoop_t'(snp_data[c]);
    return snp_valid[c] === 1'b1 && snp_ready[c] === 1'b1 && snoop.line_addr == line &&
           (snoop.kind == SNOOP_BACK_INVAL || snoop.req_type != REQ_WRITE_BACK);
  endfunction

  function automatic void write_back_given(int c, logic [7:0] txn, line_t line, bit with_data);
    if (!open_write_backs[c].exists(int'(txn))) begin
      bench_fail($sformatf("the memory side serves cluster %0d's write back txn %0d of line %h, which the cluster never offered", c, txn, line));
      return;
    end
    write_back_data_of[c][line] = with_data;
    write_back_cycle_of[c][line] = cycle;
    if (with_data) write_backs_with_data++;
    else write_backs_without_data++;
    if (open_write_backs[c][int'(txn)].lost || line_taken_now(c, line)) begin
      write_backs_after_loss++;
      if (with_data) bench_fail($sformatf("cluster %0d gives data with its write back txn %0d of line %h after answering a snoop that took the line", c, txn, line));
    end
    open_write_backs[c].delete(int'(txn));
  endfunction

  // Find an eviction or downgrade of a line that the cluster has not yet handed over
  function automatic bit update_waits(int c, line_t line);
    foreach (update_queue[c][i]) begin
      if (update_queue[c][i].update.kind != UPDATE_CONFIRM && update_queue[c][i].update.line_addr == line &&
          update_queue[c][i].not_before <= cycle) return 1;
    end
    return 0;
  endfunction

  // Pick the first due update that may go, passing evictions and downgrades held for an own request
  function automatic int sendable_update(int c);
    line_t held [$];
    foreach (update_queue[c][i]) begin
      pending_update_t item = update_queue[c][i];
      if (item.not_before > cycle) return -1;
      if ((item.update.kind != UPDATE_CONFIRM && own_request_open(c, item.update.line_addr)) || item.update.line_addr inside {held}) begin
        held.push_back(item.update.line_addr);
        continue;
      end
      return i;
    end
    return -1;
  endfunction

  // Find an own request for the line that is on the port, or taken but not yet at the memory side.
  // A request chosen at this same edge is caught through its offer cycle, because its valid is not yet visible.
  function automatic bit own_request_open(int c, line_t line);
    request_t offered = request_t'(req_data[c]);
    if (ignore_open_requests) return 0;
    if (open_requests[c].exists(line)) return 1;
    if (req_valid[c] === 1'b1 && offered.line_addr == line) return 1;
    return offer_cycle[c] == cycle && offer_line[c] == line;
  endfunction

  function automatic bit updates_due(int c);
    foreach (update_queue[c][i]) if (update_queue[c][i].not_before <= cycle) return 1;
    return 0;
  endfunction

  // Keep a cluster's updates in the order they may be sent
  function automatic void queue_update(int c, pending_update_t item);
    int position = update_queue[c].size();
    line_given_up(c, item.update.line_addr, item.update.kind);
    // Leave the head alone while it is offered
    while (position > 1 && update_queue[c][position-1].not_before > item.not_before) position--;
    update_queue[c].insert(position, item);
  endfunction

  // Cluster holdings. A fill arrives some cycles after the memory side takes its request, and
  // a fill that a back-invalidate or an invalidating snoop met while outstanding is used once
  // and not kept (Hatysa-RS interface, Cluster rules).
  function automatic void fill_expected(int c, request_t request);
    fill_t fill;
    fill.line = request.line_addr;
    fill.txn = request.txn_id;
    fill.kind = request.req_type;
    fill.ordered = 0;
    fill.spoiled = 0;
    fill.due = 0;
    fill.served = 0;
    fill.version = 0;
    fills[c].push_back(fill);
  endfunction

  function automatic void fill_ordered(int c, logic [7:0] txn);
    foreach (fills[c][i]) begin
      if (!fills[c][i].ordered && fills[c][i].txn == txn) begin
        fills[c][i].ordered = 1;
        fills[c][i].due = cycle + longint'($urandom_range(fill_delay_max[c], fill_delay_min[c]));
        return;
      end
    end
  endfunction

  function automatic void spoil_fills(int c, line_t line, bit ownership_only);
    foreach (fills[c][i]) begin
      if (fills[c][i].line == line && !fills[c][i].spoiled && (!ownership_only || asks_ownership(fills[c][i].kind))) begin
        fills[c][i].spoiled = 1;
        spoiled_fills[c]++;
      end
    end
  endfunction

  // A unique holder answers with its data. A snoop for a write back asks for nothing and changes no state.
  function automatic void snoop_taken(int c, snoop_t snoop);
    line_t line = snoop.line_addr;
    bit for_write_back = snoop.kind == SNOOP_FORWARD && snoop.req_type == REQ_WRITE_BACK;
    if (!for_write_back && unique_version(c, line) >= 0) memory_version[line] = cache_version[c][line];
    if (snoop.kind == SNOOP_BACK_INVAL || asks_ownership(snoop.req_type)) begin
      holding[c].delete(line);
      spoil_fills(c, line, 0);
    end else begin
      if (!for_write_back && holding[c].exists(line)) holding[c][line] = STATE_SHARED;
      spoil_fills(c, line, 1);
    end
  endfunction

  // Version of a line that the cluster holds unique, or -1
  function automatic int unique_version(int c, line_t line);
    if (!holding[c].exists(line) || holding[c][line] != STATE_UNIQUE) return -1;
    return copy_of(c, line);
  endfunction

  function automatic int latest_of(line_t line);
    return latest_version.exists(line) ? latest_version[line] : 0;
  endfunction

  function automatic int memory_of(line_t line);
    return memory_version.exists(line) ? memory_version[line] : 0;
  endfunction

  function automatic int copy_of(int c, line_t line);
    return cache_version[c].exists(line) ? cache_version[c][line] : 0;
  endfunction

  // A store of a unique holder makes a new version
  task automatic store_line(input int c, input line_t line);
    if (unique_version(c, line) < 0) begin
      bench_fail($sformatf("cluster %0d stores to line %h, which it does not hold unique", c, line));
      return;
    end
    latest_version[line] = latest_of(line) + 1;
    cache_version[c][line] = latest_version[line];
  endtask

  // Every copy of a line holds its newest version, and so does memory unless a cluster holds the line unique
  function automatic void check_line_data(line_t line, string phase);
    int newest = latest_of(line);
    bit owned = 0;
    data_checks++;
    for (int c = 0; c < STOP_COUNT; c++) begin
      if (!holding[c].exists(line)) continue;
      if (holding[c][line] == STATE_UNIQUE) owned = 1;
      if (copy_of(c, line) != newest) begin
        bench_fail($sformatf("%s: cluster %0d holds version %0d of line %h, the newest is %0d", phase, c, copy_of(c, line), line, newest));
      end
    end
    if (!owned && memory_of(line) != newest) begin
      bench_fail($sformatf("%s: memory ends with version %0d of line %h, which no cluster owns, the newest is %0d", phase, memory_of(line), line, newest));
    end
  endfunction

  function automatic answer_key_t answer_key(logic [1:0] owner, logic [7:0] txn, line_t line);
    return {owner, txn, line};
  endfunction

  // Match a forwarded snoop's answer with its request at the memory side, or keep it until the request arrives
  function automatic void snoop_answered(int c, snoop_t snoop);
    line_t line = snoop.line_addr;
    if (snoop.kind != SNOOP_FORWARD) return;
    if (serve_queue.exists(line)) begin
      foreach (serve_queue[line][i]) begin
        if (serve_queue[line][i].owner == snoop.stop && serve_queue[line][i].txn == snoop.txn_id && serve_queue[line][i].waiting[c]) begin
          serve_queue[line][i].waiting[c] = 1'b0;
          serve_line(line);
          return;
        end
      end
    end
    early_answers[c][answer_key(snoop.stop, snoop.txn_id, line)]++;
  endfunction

  // An eviction or downgrade gives up the line, and any data still on its way for it
  function automatic void line_given_up(int c, line_t line, update_kind_t kind);
    if (kind == UPDATE_EVICT) begin
      holding[c].delete(line);
      spoil_fills(c, line, 0);
    end else if (kind == UPDATE_DOWNGRADE) begin
      if (holding[c].exists(line)) holding[c][line] = STATE_SHARED;
      spoil_fills(c, line, 1);
    end
  endfunction

  // Every cluster that holds the line of an ordered request must be snooped by its stop
  function automatic void check_holders(mem_req_t word);
    for (int c = 0; c < STOP_COUNT; c++) begin
      if (c == int'(word.owner) || !holding[c].exists(word.request.line_addr)) continue;
      holding_checks++;
      if (!partial_in(word.response, c).snooped) begin
        bench_fail($sformatf("cluster %0d holds line %h (%s) but stop %0d did not snoop cluster %0d's request txn %0d for it",
                             c, word.request.line_addr, holding[c][word.request.line_addr].name(), c, word.owner, word.request.txn_id));
      end
    end
  endfunction

  // Deliver the fills that are due
  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < STOP_COUNT; c++) begin
        for (int i = fills[c].size() - 1; i >= 0; i--) begin
          if (fills[c][i].ordered && fills[c][i].served && fills[c][i].due <= cycle) begin
            if (!fills[c][i].spoiled || keep_spoiled_fills) begin
              holding[c][fills[c][i].line] = asks_ownership(fills[c][i].kind) ? STATE_UNIQUE : STATE_SHARED;
              cache_version[c][fills[c][i].line] = fills[c][i].version;
              if (asks_ownership(fills[c][i].kind)) line_regained(c, fills[c][i].line);
            end
            fills[c].delete(i);
          end
        end
      end
    end
  end

  // Memory side
  always @(posedge clk) begin
    mem_req_t word;
    if (!rst_n) begin
      mem_ready <= 1'b0;
      stall_cycles <= 0;
    end else begin
      if (mem_valid && mem_ready) begin
        word = mem_req_t'(mem_data);
        ordered_seen++;
        ordered_by_owner[word.owner]++;
        response_of[word.owner][word.request.line_addr] = word.response;
        word_cycle_of[word.owner][word.request.line_addr] = cycle;
        check_holders(word);
        model.ordered_observed(word, cycle);
        fill_ordered(int'(word.owner), word.request.txn_id);
        request_taken(word);
      end
      if (mem_valid && !mem_ready) begin
        stall_cycles <= stall_cycles + 1;
        model.memory_stalled = 1;
      end
      mem_ready <= !mem_blocked && chance(mem_ready_percent);
    end
  end

  // Queue a taken request for service behind the earlier ones of its line, counting the answers it still needs
  function automatic void request_taken(mem_req_t word);
    served_request_t item;
    line_t line = word.request.line_addr;
    item.owner = word.owner;
    item.txn = word.request.txn_id;
    item.kind = word.request.req_type;
    item.waiting = '0;
    for (int s = 0; s < STOP_COUNT; s++) begin
      answer_key_t key = answer_key(word.owner, word.request.txn_id, line);
      if (s == int'(word.owner) || !partial_in(word.response, s).snooped) continue;
      if (early_answers[s].exists(key)) begin
        if (early_answers[s][key] > 1) early_answers[s][key]--;
        else early_answers[s].delete(key);
      end else begin
        item.waiting[s] = 1'b1;
      end
    end
    serve_queue[line].push_back(item);
    serve_line(line);
  endfunction

  // Serve the requests of a line in order while the oldest has all its answers
  function automatic void serve_line(line_t line);
    while (serve_queue.exists(line) && serve_queue[line].size() > 0 && serve_queue[line][0].waiting == '0) begin
      served_request_t item = serve_queue[line].pop_front();
      if (item.kind == REQ_WRITE_BACK) take_write_back(int'(item.owner), item.txn, line);
      else serve_read(int'(item.owner), item.txn, line);
    end
    if (serve_queue.exists(line) && serve_queue[line].size() == 0) serve_queue.delete(line);
  endfunction

  // A read gets the memory's version, which the answers of its snoops have brought up to date
  function automatic void serve_read(int c, logic [7:0] txn, line_t line);
    data_checks++;
    if (memory_of(line) != latest_of(line)) begin
      bench_fail($sformatf("cluster %0d txn %0d reads version %0d of line %h from memory, the newest is %0d", c, txn, memory_of(line), line, latest_of(line)));
    end
    foreach (fills[c][i]) begin
      if (fills[c][i].ordered && !fills[c][i].served && fills[c][i].txn == txn) begin
        fills[c][i].served = 1;
        fills[c][i].version = memory_of(line);
        return;
      end
    end
  endfunction

  // The memory side takes a write back's data from its cluster, which gives data only while it holds the line unique,
  // so none when it answers a snoop that takes the line at the same edge.
  // With +keep_write_back_data it gives the version that it held when it offered the write back.
  function automatic void take_write_back(int c, logic [7:0] txn, line_t line);
    int version = line_taken_now(c, line) ? -1 : unique_version(c, line);
    if (keep_write_back_data && offered_version[c].exists(int'(txn))) version = offered_version[c][int'(txn)];
    offered_version[c].delete(int'(txn));
    write_back_given(c, txn, line, version >= 0);
    if (version >= 0) memory_version[line] = version;
  endfunction

  // APB master, one access at a time
  bit apb_busy = 0;
  real apb_start_ns;
  real apb_end_ns;
  real apb_answer_ns;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done);
    while (apb_busy) @(posedge pclk);
    apb_busy = 1;
    apb_transfer(write, address, wdata, rdata, error, done);
    apb_busy = 0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output bit done);
    int waited = 0;
    done = 0;
    error = 0;
    rdata = '0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= wdata;
    @(posedge pclk);
    apb_start_ns = $realtime;
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      apb_end_ns = $realtime;
      if (!presetn) begin
        psel <= 1'b0;
        penable <= 1'b0;
        return;
      end
      if (penable && pready) begin
        rdata = prdata;
        error = pslverr;
        done = 1;
        apb_answer_ns = (pready_rise_ns >= apb_start_ns) ? pready_rise_ns : apb_start_ns;
        psel <= 1'b0;
        penable <= 1'b0;
        return;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        bench_fail($sformatf("APB access to %h never completed", address));
        psel <= 1'b0;
        penable <= 1'b0;
        return;
      end
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    bit done;
    apb_access(1'b0, address, '0, rdata, error, done);
    if (done && error) bench_fail($sformatf("APB read of %h returned pslverr", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit error;
    bit done;
    apb_access(1'b1, address, wdata, rdata, error, done);
    if (done && error) bench_fail($sformatf("APB write of %h returned pslverr", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== value) bench_fail($sformatf("%s (%h) reads %h, expected %h", name, address, rdata, value));
  endtask

  // Traffic tasks
  task automatic send(input int c, input line_t line, input req_type_t kind);
    request_t request;
    request = '0;
    request.line_addr = line;
    request.req_type = kind;
    request.core = 2'($urandom_range(3, 0));
    request.attributes = 14'($urandom);
    request_queue[c].push_back(request);
  endtask

  // Put a request ahead of the queued ones, behind the one already offered
  task automatic send_next(input int c, input line_t line, input req_type_t kind);
    request_t request;
    request = '0;
    request.line_addr = line;
    request.req_type = kind;
    request.core = 2'($urandom_range(3, 0));
    request.attributes = 14'($urandom);
    if (req_valid[c] && request_queue[c].size() > 0) request_queue[c].insert(1, request);
    else request_queue[c].push_front(request);
  endtask

  task automatic send_update(input int c, input line_t line, input update_kind_t kind);
    pending_update_t item;
    item.update = '0;
    item.update.line_addr = line;
    item.update.kind = kind;
    item.not_before = cycle;
    item.caused = 0;
    queue_update(c, item);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit clusters_quiet();
    for (int c = 0; c < STOP_COUNT; c++) begin
      if (request_queue[c].size() > 0 || update_queue[c].size() > 0 || req_valid[c] || upd_valid[c]) return 0;
    end
    return 1;
  endfunction

  // Wait until every request is out and every snoop matched, then let queued updates drain
  task automatic wait_idle(input int limit, input string phase);
    int waited = 0;
    while (!(clusters_quiet() && model.loose_ends(0) == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      bench_fail($sformatf("%s did not drain within %0d cycles", phase, limit));
      void'(model.loose_ends(1));
      for (int c = 0; c < STOP_COUNT; c++) begin
        if (request_queue[c].size() > 0 || update_queue[c].size() > 0) begin
          $display("  cluster %0d still has %0d requests and %0d updates queued", c, request_queue[c].size(), update_queue[c].size());
        end
      end
    end
    wait_cycles(SETTLE_CYCLES);
    if (clusters_quiet() && model.loose_ends(0) == 0) model.settle();
    $display("  %s drained at cycle %0d, %0d ordered so far", phase, cycle, model.ordered_count);
  endtask

  task automatic default_behaviour();
    for (int c = 0; c < STOP_COUNT; c++) begin
      request_gap_percent[c] = 0;
      snoop_ready_percent[c] = 100;
      snoop_blocked[c] = 0;
      react_percent[c] = 0;
      confirm_delay_min[c] = 2;
      confirm_delay_max[c] = 8;
      evict_lag[c] = 0;
      fill_delay_min[c] = 1;
      fill_delay_max[c] = 40;
    end
    mem_ready_percent = 100;
    mem_blocked = 0;
  endtask

  // Reset both domains and wait for the sweep
  task automatic start_up();
    default_behaviour();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(8);
    #0.31;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_ready();
  endtask

  // Wait for every request ready after a core reset
  task automatic wait_ready();
    int waited = 0;
    for (int c = 0; c < STOP_COUNT; c++) first_ready_cycle[c] = 0;
    while (waited < 2000) begin
      bit all_ready = 1;
      @(posedge clk);
      for (int c = 0; c < STOP_COUNT; c++) if (req_ready[c] !== 1'b1 || upd_ready[c] !== 1'b1) all_ready = 0;
      if (all_ready) break;
      waited++;
    end
    if (waited >= 2000) bench_fail("ready never rose after the core reset");
    if (since_release > READY_LIMIT) bench_fail($sformatf("ready rose %0d cycles after reset release, more than the sweep needs", since_release));
    $display("  ready %0d cycles after rst_n release", since_release);
  endtask

  // Stream of requests to evenly spaced lines
  task automatic stream(input int c, input line_t base, input int count, input int stride, input req_type_t kind);
    for (int i = 0; i < count; i++) send(c, salted(base + line_t'(i * stride)), kind);
  endtask

  // Count ordered requests over a window
  task automatic measure(input int window, output longint unsigned count);
    longint unsigned start = ordered_seen;
    wait_cycles(window);
    count = ordered_seen - start;
  endtask

  // Mixed traffic with snoop hits, evictions and back-invalidations
  line_t shared_pool [$];

  task automatic make_pool(input int sets, input int tags, input logic [8:0] first_set);
    shared_pool.delete();
    for (int s = 0; s < sets; s++) begin
      for (int t = 0; t < tags; t++) shared_pool.push_back(make_line(32'h0000_0100 + 32'(t), first_set + 9'(s)));
    end
  endtask

  function automatic req_type_t random_kind(int write_back_percent);
    int pick = $urandom_range(99, 0);
    if (pick < write_back_percent) return REQ_WRITE_BACK;
    pick = $urandom_range(99, 0);
    if (pick < 55) return REQ_READ_SHARED;
    if (pick < 80) return REQ_READ_UNIQUE;
    return REQ_MAKE_UNIQUE;
  endfunction

  task automatic load_mixed(input int count, input int pool_percent, input int evict_percent, input line_t private_base);
    for (int c = 0; c < STOP_COUNT; c++) begin
      line_t next_private = private_base + line_t'(c) * 41'h10_0000;
      for (int i = 0; i < count; i++) begin
        line_t line;
        if (chance(pool_percent)) line = shared_pool[$urandom_range(shared_pool.size() - 1, 0)];
        else begin
          line = salted(next_private);
          next_private++;
        end
        send(c, line, random_kind(8));
        if (chance(evict_percent) && held_lines[c].size() > 0) begin
          pending_update_t item;
          item.update = '0;
          item.update.kind = chance(80) ? UPDATE_EVICT : UPDATE_DOWNGRADE;
          item.update.line_addr = held_lines[c][$urandom_range(held_lines[c].size() - 1, 0)];
          item.not_before = cycle + longint'(i);
          item.caused = 0;
          queue_update(c, item);
        end
      end
    end
  endtask

  // Wait for the response of a cluster's request to a line
  task automatic wait_response(input int c, input line_t line, input int limit, output logic [RESPONSE_WIDTH-1:0] response);
    int waited = 0;
    while (!response_of[c].exists(line) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!response_of[c].exists(line)) begin
      bench_fail($sformatf("cluster %0d request for line %h never came out", c, line));
      response = '0;
    end else begin
      response = response_of[c][line];
    end
  endtask

  function automatic partial_t partial_in(logic [RESPONSE_WIDTH-1:0] response, int stop);
    return partial_t'(response[PARTIAL_WIDTH*stop +: PARTIAL_WIDTH]);
  endfunction

  // Register checks against the model's counts, at idle
  task automatic check_counters(input string phase, input longint unsigned ordered_base, input longint unsigned stall_base);
    logic [31:0] value;
    apb_read(ADDR_ORDERED, value);
    if (value != 32'(model.ordered_count - ordered_base)) bench_fail($sformatf("%s: ORDERED_COUNT %0d, expected %0d", phase, value, model.ordered_count - ordered_base));
    apb_read(ADDR_MEM_STALL, value);
    if (value != 32'(stall_cycles - stall_base)) bench_fail($sformatf("%s: MEM_STALL_CYCLES %0d, expected %0d", phase, value, stall_cycles - stall_base));
    for (int s = 0; s < STOP_COUNT; s++) begin
      apb_read(stop_register(s, OFFSET_LOOKUP), value);
      if (value != 32'(model.ordered_count - ordered_base)) bench_fail($sformatf("%s: stop %0d LOOKUP_COUNT %0d, expected %0d", phase, s, value, model.ordered_count - ordered_base));
      apb_read(stop_register(s, OFFSET_HIT), value);
      if (value != 32'(model.hit_count[s])) bench_fail($sformatf("%s: stop %0d HIT_COUNT %0d, expected %0d", phase, s, value, model.hit_count[s]));
      apb_read(stop_register(s, OFFSET_BACK_INVAL), value);
      if (value != 32'(model.back_inval_count[s])) bench_fail($sformatf("%s: stop %0d BACK_INVAL_COUNT %0d, expected %0d", phase, s, value, model.back_inval_count[s]));
      apb_read(stop_register(s, OFFSET_INJECT), value);
      if (value != 32'(model.accepted_count[s])) bench_fail($sformatf("%s: stop %0d INJECT_COUNT %0d, expected %0d", phase, s, value, model.accepted_count[s]));
    end
  endtask

  // Runs

  task automatic run_workload();
    longint unsigned count;
    real start_ns;
    $display("workload: cluster 0 streams consecutive lines");
    start_up();
    stream(0, 41'h0_0040_0000, 2600, 1, REQ_READ_SHARED);
    wait_cycles(30);
    measure(2000, count);
    $display("FIGURE ordered_per_kcycle %0d", count * 1000 / 2000);

    // Measure again once every set is full and each request back-invalidates
    while (ordered_seen < 2100) @(posedge clk);
    measure(400, count);
    $display("FIGURE full_set_ordered_per_kcycle %0d", count * 1000 / 400);
    wait_idle(20000, "stream");
    begin
      logic [31:0] retries;
      apb_read(ADDR_RETRY, retries);
      $display("  RETRY_COUNT %0d after the cluster 0 stream", retries);
      if (retries != 0) bench_fail($sformatf("RETRY_COUNT %0d after a stream of consecutive lines, which keeps the in-flight table under its retry threshold", retries));
    end

    $display("workload: four-cluster mixed traffic from an empty ring");
    make_pool(6, 8, 9'h040);
    for (int c = 0; c < STOP_COUNT; c++) react_percent[c] = 90;
    @(posedge clk);
    start_ns = $realtime;
    load_mixed(700, 45, 10, 41'h0_1000_0000);
    $display("FIGURE mixed_start_ns %0.1f", start_ns);
    wait_idle(40000, "mixed traffic");
    $display("FIGURE mixed_end_ns %0.1f", $realtime);
    check_counters("workload", 0, 0);
  endtask

  // Entries in use at which the ordering point retries: all but the ring length plus the response lag
  localparam int RETRY_USED_LIMIT = 32 - (RING_LENGTH + RESPONSE_LAG);

  bit status_watching = 0;
  int most_in_flight = 0;

  // Sample STATUS until told to stop; the table never holds more than the retry threshold allows
  task automatic watch_in_flight();
    logic [31:0] value;
    while (status_watching) begin
      apb_read(ADDR_STATUS, value);
      if (32'(value[6:1]) > most_in_flight) most_in_flight = 32'(value[6:1]);
      if (value[6:1] > RETRY_USED_LIMIT) bench_fail($sformatf("STATUS %h shows %0d in-flight entries, more than the %0d that the retry threshold allows", value, value[6:1], RETRY_USED_LIMIT));
      wait_cycles(16);
    end
  endtask

  task automatic run_stall();
    longint unsigned count;
    logic [31:0] retries;
    $display("stall: cluster 0 streams, memory side stalls for 40 cycles");
    start_up();
    stream(0, 41'h0_0080_0000, 2000, 1, REQ_READ_UNIQUE);
    status_watching = 1;
    fork
      watch_in_flight();
    join_none
    wait_cycles(400);
    mem_blocked = 1;
    wait_cycles(40);
    mem_blocked = 0;
    wait_cycles(300);
    measure(1000, count);
    $display("FIGURE stall_ordered_per_kcycle %0d", count);
    wait_idle(20000, "stall stream");

    // Stall long enough to fill the ordered-request buffer
    $display("stall: memory side stalls until the buffer and the table are full");
    stream(0, 41'h0_0088_0000, 600, 1, REQ_READ_SHARED);
    wait_cycles(20);
    mem_blocked = 1;
    wait_cycles(400);
    begin
      logic [31:0] status;
      apb_read(ADDR_STATUS, status);
      $display("  STATUS %h: in-flight %0d, buffered %0d", status, status[6:1], status[14:7]);
      if (status[6:1] > 32 || status[14:7] != 128) bench_fail($sformatf("STATUS %h after a long stall, expected a full buffer", status));
    end
    mem_blocked = 0;
    wait_idle(20000, "long stall");
    status_watching = 0;
    wait_cycles(100);
    $display("FIGURE most_in_flight %0d", most_in_flight);
    if (most_in_flight < RETRY_USED_LIMIT) bench_fail($sformatf("the in-flight table never reached its retry threshold (at most %0d entries) during the long stall", most_in_flight));
    apb_read(ADDR_RETRY, retries);
    if (retries == 0) bench_fail("RETRY_COUNT stays 0 although the memory side held the table full");
    check_counters("stall", 0, 0);
  endtask

  task automatic run_bank_budget();
    longint unsigned count;
    $display("bank budget: cluster 0 streams in one bank");
    start_up();
    stream(0, 41'h0_00C0_0000, 650, 2, REQ_READ_SHARED);
    wait_cycles(300);
    measure(1000, count);
    $display("FIGURE one_bank_ordered_per_kcycle %0d", count);
    wait_idle(20000, "one-bank stream");

    $display("bank budget: cluster 0 streams with an eviction for each request");
    evict_lag[0] = 16;
    stream(0, 41'h0_0100_0000, 700, 1, REQ_READ_SHARED);
    wait_cycles(300);
    measure(1000, count);
    $display("FIGURE eviction_ordered_per_kcycle %0d", count);
    wait_idle(20000, "eviction stream");
    evict_lag[0] = 0;

    // Load one bank of every stop with lookups and allocations, then read every line back
    $display("bank budget: every cluster streams in one bank");
    for (int c = 0; c < STOP_COUNT; c++) stream(c, 41'h0_0140_0000 + line_t'(c) * 41'h1000, 150, 2, REQ_READ_UNIQUE);
    wait_idle(20000, "four one-bank streams");
    for (int c = 0; c < STOP_COUNT; c++) stream((c + 1) % STOP_COUNT, 41'h0_0140_0000 + line_t'(c) * 41'h1000, 150, 2, REQ_READ_SHARED);
    wait_idle(20000, "one-bank read-back");

    // Flood each update queue while lookups keep the banks busy
    $display("bank budget: evictions flood the update queues");
    for (int c = 0; c < STOP_COUNT; c++) stream(c, 41'h0_0150_0000 + line_t'(c) * 41'h1000, 64, 1, REQ_READ_SHARED);
    wait_idle(20000, "flood set-up");
    for (int c = 0; c < STOP_COUNT; c++) stream((c + 1) % STOP_COUNT, 41'h0_0160_0000 + line_t'(c) * 41'h1000, 300, 1, REQ_READ_SHARED);
    wait_cycles(50);
    for (int c = 0; c < STOP_COUNT; c++) begin
      for (int i = 0; i < 64; i++) send_update(c, salted(41'h0_0150_0000 + line_t'(c) * 41'h1000 + line_t'(i)), (i % 4 == 3) ? UPDATE_DOWNGRADE : UPDATE_EVICT);
    end
    wait_idle(20000, "update flood");
    for (int c = 0; c < STOP_COUNT; c++) stream((c + 2) % STOP_COUNT, 41'h0_0150_0000 + line_t'(c) * 41'h1000, 64, 1, REQ_READ_SHARED);
    wait_idle(20000, "read-back after the flood");
    bank_cases();
  endtask

  // Allocations that meet in one set, and a request that must wait for its line's eviction
  task automatic bank_cases();
    logic [RESPONSE_WIDTH-1:0] response;
    line_t first;
    line_t second;
    line_t line;
    int seen_before;
    default_behaviour();

    // Two own requests into one set on consecutive cycles take different ways
    $display("bank budget: own requests into one set on consecutive cycles");
    for (int c = 0; c < STOP_COUNT; c++) clear_set(c, make_line(32'h0000_8100 + 32'(c), 9'h1E0 + 9'(2 * c)));
    for (int c = 0; c < STOP_COUNT; c++) begin
      first = make_line(32'h0000_8100 + 32'(c), 9'h1E0 + 9'(2 * c));
      second = make_line(32'h0000_8200 + 32'(c), 9'h1E0 + 9'(2 * c));
      send(c, first, REQ_READ_UNIQUE);
      send(c, second, REQ_READ_UNIQUE);
    end
    wait_idle(5000, "consecutive allocations");
    for (int c = 0; c < STOP_COUNT; c++) begin
      int reader = (c + 1) % STOP_COUNT;
      first = make_line(32'h0000_8100 + 32'(c), 9'h1E0 + 9'(2 * c));
      second = make_line(32'h0000_8200 + 32'(c), 9'h1E0 + 9'(2 * c));
      response_of[reader].delete(first);
      response_of[reader].delete(second);
      send(reader, first, REQ_READ_SHARED);
      send(reader, second, REQ_READ_SHARED);
      wait_response(reader, first, 2000, response);
      if (!partial_in(response, c).snooped) bench_fail($sformatf("stop %0d lost %h, allocated one cycle before %h in the same set", c, first, second));
      wait_response(reader, second, 2000, response);
      if (!partial_in(response, c).snooped) bench_fail($sformatf("stop %0d lost %h, allocated one cycle after %h in the same set", c, second, first));
    end
    wait_idle(5000, "consecutive allocations read back");

    // Two own requests two cycles apart into a set with one free way: the second victimizes
    $display("bank budget: own requests two cycles apart into a set with one free way");
    clear_set(2, make_line(32'h0000_8301, 9'h1F1));
    for (int t = 1; t <= 3; t++) send(2, make_line(32'h0000_8300 + 32'(t), 9'h1F1), REQ_READ_UNIQUE);
    wait_idle(5000, "one free way set-up");
    seen_before = back_inval_seen[2];
    first = make_line(32'h0000_8304, 9'h1F1);
    second = make_line(32'h0000_8305, 9'h1F1);
    send(2, first, REQ_READ_UNIQUE);
    send(2, make_line(32'h0000_8306, 9'h1F2), REQ_READ_UNIQUE);
    send(2, second, REQ_READ_UNIQUE);
    wait_idle(5000, "one free way");
    if (back_inval_seen[2] - seen_before != 1) bench_fail($sformatf("%0d back-invalidates for two allocations into a set with one free way", back_inval_seen[2] - seen_before));
    for (int k = 0; k < 2; k++) begin
      line = (k == 0) ? first : second;
      if (last_back_inval[2] == line) continue;
      response_of[3].delete(line);
      send(3, line, REQ_READ_SHARED);
      wait_response(3, line, 2000, response);
      if (!partial_in(response, 2).snooped) bench_fail($sformatf("stop 2 lost %h after two allocations two cycles apart into one set", line));
    end
    wait_idle(5000, "one free way read back");

    // A request waits while an eviction of its line waits for update ready
    $display("bank budget: a request waits for the eviction of its line");
    line = make_line(32'h0000_8400, 9'h1F4);
    send(1, line, REQ_READ_SHARED);
    wait_idle(5000, "eviction order set-up");
    for (int c = 0; c < STOP_COUNT; c++) stream(c, 41'h0_0170_0000 + line_t'(c) * 41'h1000, 300, 2, REQ_READ_SHARED);
    wait_cycles(40);
    for (int i = 0; i < 24; i++) send_update(1, salted(41'h0_0170_0000 + 41'h1000 + line_t'(2 * i)), UPDATE_EVICT);
    update_cycle_of[1].delete(line);
    request_cycle_of[1].delete(line);
    send_update(1, line, UPDATE_EVICT);
    send_next(1, line, REQ_READ_SHARED);
    wait_idle(20000, "eviction order");
    if (!update_cycle_of[1].exists(line) || !request_cycle_of[1].exists(line) || request_cycle_of[1][line] <= update_cycle_of[1][line]) begin
      bench_fail($sformatf("cluster 1 sent its request for %h before the eviction of the line was accepted", line));
    end
  endtask

  task automatic run_share();
    longint unsigned count;
    longint unsigned start [STOP_COUNT];
    $display("share: four clusters loaded in the same cycle");
    start_up();
    if (evict_outstanding) early_eviction();
    for (int c = 0; c < STOP_COUNT; c++) start[c] = ordered_by_owner[c];
    for (int c = 0; c < STOP_COUNT; c++) stream(c, 41'h0_0200_0000 + line_t'(c) * 41'h1_0000, 700, 1, REQ_READ_SHARED);
    measure(1500, count);
    $display("FIGURE four_cluster_ordered_per_kcycle %0d", count * 1000 / 1500);
    for (int c = 0; c < STOP_COUNT; c++) begin
      $display("FIGURE share_cluster%0d_pct %0.1f", c, (count == 0) ? 0.0 : 100.0 * real'(ordered_by_owner[c] - start[c]) / real'(count));
    end
    wait_idle(40000, "share");
  endtask

  // Break the eviction rule on purpose, so that its check is seen to fire
  task automatic early_eviction();
    line_t line = make_line(32'h0000_9900, 9'h010);
    $display("share: cluster 0 evicts %h while its own request for it is outstanding", line);
    mem_blocked = 1;
    ignore_open_requests = 1;
    send(0, line, REQ_READ_UNIQUE);
    while (request_queue[0].size() > 0) @(posedge clk);
    send_update(0, line, UPDATE_EVICT);
    wait_cycles(40);
    ignore_open_requests = 0;
    mem_blocked = 0;
    wait_idle(5000, "early eviction");
  endtask

  // Mid-traffic core reset with ready high, then a request in the first ready cycle
  task automatic run_core_reset();
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit done;
    real reset_time;
    $display("core reset: rst_n alone in mid-traffic");
    start_up();
    make_pool(4, 6, 9'h080);
    for (int c = 0; c < STOP_COUNT; c++) begin
      react_percent[c] = 80;
      request_gap_percent[c] = 30;
    end
    mem_ready_percent = 85;
    apb_write(ADDR_CTRL, 32'h0);
    apb_write(ADDR_CTRL, 32'h1);
    load_mixed(400, 50, 10, 41'h0_2000_0000);
    wait_cycles(500);

    // Start an APB read, then reset the core while cluster 0 is offered ready
    fork
      begin
        apb_access(1'b0, ADDR_ORDERED, '0, rdata, error, done);
        // The slave sees the core reset within three pclk cycles: an access that it has not answered 15 ns after
        // rst_n fell is answered with pslverr. The answer is the pready rise, which the master takes an edge later.
        if (done && apb_answer_ns > reset_time + 15.0 && !error) begin
          bench_fail($sformatf("APB read in flight when rst_n fell was answered %0.1f ns later without pslverr, data %h", apb_answer_ns - reset_time, rdata));
        end
        if (done && $realtime > reset_time) $display("  APB read in flight answered %0.1f ns and completed %0.1f ns after rst_n fell, pslverr %0b",
                                                      apb_answer_ns - reset_time, $realtime - reset_time, error);
        else if (done) $display("  APB read completed before rst_n fell");
      end
      begin
        reset_time = 1.0e9;
        repeat (2) @(posedge pclk);
        forever begin
          @(posedge clk);
          #0.1;
          if (req_valid[0] && req_ready[0]) break;
        end
        #0.2;
        reset_time = $realtime;
        rst_n = 1'b0;
        $display("  rst_n asserted 300 ps after an edge with cluster 0 valid and ready, at %0t", $realtime);
      end
    join

    // Access the registers while the core is in reset
    wait_cycles(20);
    apb_access(1'b0, ADDR_ID, '0, rdata, error, done);
    if (!done || !error || rdata !== 32'h0) bench_fail($sformatf("APB read in core reset gave pslverr %0b data %h", error, rdata));
    apb_access(1'b1, ADDR_CTRL, 32'h0, rdata, error, done);
    if (!done || !error) bench_fail("APB write in core reset gave no pslverr");
    wait_cycles(100);

    // Offer requests before ready rises
    for (int c = 0; c < STOP_COUNT; c++) first_accept_cycle[c] = 0;
    default_behaviour();
    #0.37;
    for (int c = 0; c < STOP_COUNT; c++) begin
      foreach (shared_pool[i]) send(c, shared_pool[i], REQ_READ_SHARED);
    end
    rst_n = 1'b1;
    fork
      begin
        apb_access(1'b0, ADDR_ID, '0, rdata, error, done);
        if (!done || (!error && rdata !== ID_VALUE) || (error && rdata !== 32'h0)) begin
          bench_fail($sformatf("APB read just after rst_n release gave pslverr %0b data %h", error, rdata));
        end
      end
      wait_ready();
    join
    wait_cycles(2);
    for (int c = 0; c < STOP_COUNT; c++) begin
      if (first_accept_cycle[c] != first_ready_cycle[c]) begin
        bench_fail($sformatf("cluster %0d request offered before ready rose was accepted at cycle %0d, ready rose at %0d", c, first_accept_cycle[c], first_ready_cycle[c]));
      end
    end
    expect_register(ADDR_CTRL, 32'h1, "CTRL after core reset");
    wait_idle(20000, "traffic after the core reset");
    check_counters("after core reset", 0, 0);

    // Reset again in the middle of the sweep
    $display("core reset: rst_n during the sweep");
    #0.29;
    rst_n = 1'b0;
    wait_cycles(32);
    #0.41;
    rst_n = 1'b1;
    wait_cycles(100);
    #0.13;
    rst_n = 1'b0;
    wait_cycles(32);
    #0.2;
    rst_n = 1'b1;
    wait_ready();
    for (int c = 0; c < STOP_COUNT; c++) stream(c, 41'h0_2100_0000 + line_t'(c) * 41'h100, 50, 1, REQ_READ_UNIQUE);
    wait_idle(20000, "traffic after the second core reset");
    check_counters("after second core reset", 0, 0);

    // Reset from the pins with test_mode high
    $display("core reset: test_mode selects the reset pins");
    test_mode = 1'b1;
    #0.23;
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_cycles(32);
    #0.3;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready();
    expect_register(ADDR_ID, ID_VALUE, "ID with test_mode high");
    for (int c = 0; c < STOP_COUNT; c++) stream(c, 41'h0_2200_0000 + line_t'(c) * 41'h100, 20, 1, REQ_READ_SHARED);
    wait_idle(20000, "traffic with test_mode high");
    test_mode = 1'b0;
  endtask

  // Mid-traffic APB reset, then an access right after it ends
  task automatic run_apb_reset();
    logic [31:0] rdata;
    logic [31:0] ordered_before;
    bit error;
    bit done;
    $display("APB reset: presetn alone in mid-traffic");
    start_up();
    make_pool(4, 6, 9'h0C0);
    for (int c = 0; c < STOP_COUNT; c++) react_percent[c] = 80;
    mem_ready_percent = 90;
    apb_write(stop_register(3, OFFSET_STOP_CTRL), 32'h0);
    load_mixed(500, 50, 10, 41'h0_3000_0000);
    wait_cycles(300);

    // Reset the slave in the access phase of a read
    fork
      apb_access(1'b0, ADDR_ORDERED, '0, rdata, error, done);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.1;
        presetn = 1'b0;
        $display("  presetn asserted during an access at %0t", $realtime);
      end
    join
    if (done) $display("  the access finished before presetn");
    repeat (10) @(posedge pclk);
    #1.3;
    presetn = 1'b1;

    // Access in the first pclk cycle after release
    apb_access(1'b0, ADDR_ID, '0, rdata, error, done);
    if (!done || error || rdata !== ID_VALUE) bench_fail($sformatf("first APB read after presetn release gave pslverr %0b data %h", error, rdata));
    expect_register(stop_register(3, OFFSET_STOP_CTRL), 32'h0, "STOP_CTRL 3 kept through presetn");
    expect_register(ADDR_CTRL, 32'h1, "CTRL kept through presetn");
    apb_read(stop_register(3, OFFSET_INJECT), rdata);
    if (rdata != 0) bench_fail($sformatf("stop 3 injected %0d requests with inject_enable low", rdata));

    // Second reset while idle, then let stop 3 inject
    #0.7;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    apb_access(1'b1, stop_register(3, OFFSET_STOP_CTRL), 32'h1, rdata, error, done);
    if (!done || error) begin
      bench_fail("first APB write after the second presetn release failed; writing again");
      repeat (20) @(posedge pclk);
      apb_write(stop_register(3, OFFSET_STOP_CTRL), 32'h1);
    end
    wait_idle(40000, "traffic through the APB reset");
    check_counters("after APB reset", 0, 0);
  endtask

  // Rising pclk edges after from_ns up to to_ns, negative when to_ns comes first
  function automatic int pclk_edges_between(real from_ns, real to_ns);
    return int'($floor((to_ns - PCLK_FIRST_RISE_NS) / PCLK_PERIOD_NS + 1.0e-6)) - int'($floor((from_ns - PCLK_FIRST_RISE_NS) / PCLK_PERIOD_NS + 1.0e-6));
  endfunction

  // Outcome allowed for an APB access that meets a core reset asserted at assert_ns, whose core domain left reset
  // at ready_ns. An access starts at the first edge at which the slave sees psel. The interval of failed accesses
  // runs from the second edge after the assertion to the second edge after ready_ns, and an access that starts
  // within two edges of either end, or is in flight when the reset asserts, may go either way.
  typedef enum {OUTCOME_NORMAL, OUTCOME_EITHER, OUTCOME_ERROR} apb_outcome_t;

  function automatic apb_outcome_t core_reset_outcome(real start_ns, real end_ns, real assert_ns, real ready_ns);
    int after_assert = pclk_edges_between(assert_ns, start_ns);
    int after_ready = pclk_edges_between(ready_ns, start_ns);
    if (end_ns < assert_ns) return OUTCOME_NORMAL;
    if (start_ns < assert_ns || after_assert <= 4) return OUTCOME_EITHER;
    if (after_ready < 0) return OUTCOME_ERROR;
    if (after_ready <= 4) return OUTCOME_EITHER;
    return OUTCOME_NORMAL;
  endfunction

  int core_reset_accesses = 0;
  int core_reset_errors = 0;
  int core_reset_either = 0;
  int core_reset_either_errors = 0;

  // Check the last access against the core reset rule, and against the 15 ns limit for an access still waiting: the
  // slave answers with its pready rise, which the master takes at the next pclk edge
  task automatic check_core_reset_access(input string name, input bit write, input logic [31:0] rdata, input bit error,
                                         input bit done, input logic [31:0] expected, input real assert_ns, input real ready_ns);
    apb_outcome_t outcome = core_reset_outcome(apb_start_ns, apb_end_ns, assert_ns, ready_ns);
    core_reset_accesses++;
    $display("    %s: starts %0d pclk edges after rst_n fell, ends %0.3f ns after it, pslverr %0b, data %h, %s",
             name, pclk_edges_between(assert_ns, apb_start_ns), apb_end_ns - assert_ns, error, rdata,
             (outcome == OUTCOME_NORMAL) ? "must complete normally" : (outcome == OUTCOME_ERROR) ? "must fail" : "may go either way");
    if (!done) begin
      bench_fail($sformatf("%s never completed", name));
      return;
    end
    if (apb_start_ns <= assert_ns + 15.0 && apb_answer_ns > assert_ns + 15.0 && !error) begin
      bench_fail($sformatf("%s still waiting 15 ns after rst_n fell was answered %0.3f ns after it without pslverr", name, apb_answer_ns - assert_ns));
    end
    case (outcome)
      OUTCOME_NORMAL: begin
        if (error) bench_fail($sformatf("%s completed with pslverr", name));
        else if (!write && rdata !== expected) bench_fail($sformatf("%s returned %h, expected %h", name, rdata, expected));
      end
      OUTCOME_ERROR: begin
        core_reset_errors++;
        if (!error) bench_fail($sformatf("%s started inside the core reset and completed without pslverr", name));
        if (!write && rdata !== 32'h0) bench_fail($sformatf("%s started inside the core reset and returned %h, expected 0", name, rdata));
      end
      default: begin
        core_reset_either++;
        if (error) core_reset_either_errors++;
      end
    endcase
  endtask

  // Assert the core reset. With +pslverr_from_reset the bench's view of apb_pslverr follows it until the next pclk
  // edge, which the response check must catch.
  task automatic assert_core_reset(input bit spoil, output real when);
    rst_n = 1'b0;
    when = $realtime;
    if (spoil) begin
      force pslverr = 1'b1;
      fork
        begin
          @(posedge pclk);
          release pslverr;
        end
      join_none
    end
  endtask

  // Core reset in each phase of an APB read and write, an access inside the reset, and one just after it
  task automatic run_apb_core_reset();
    string phases [6] = '{"before the setup phase", "in the setup phase", "in the access phase",
                          "in the response cycle", "just after the response", "31 ps before the response edge"};
    logic [31:0] rdata;
    bit error;
    bit done;
    real assert_ns;
    real ready_ns;
    int moves;
    $display("APB core reset: rst_n asserted in each phase of an APB read and an APB write");
    start_up();
    moves = response_moves;
    for (int n = 0; n < 12; n++) begin
      bit write = (n >= 6);
      int phase = n % 6;
      int stop = n % STOP_COUNT;
      bit spoil = pslverr_from_reset && n == 2;
      logic [11:0] address = write ? ADDR_CTRL : ADDR_ID;
      string kind = write ? "write" : "read";
      $display("  %s: rst_n falls %s", kind, phases[phase]);

      // Reset the core in the chosen phase of the access, once the bus is idle
      repeat (2) @(posedge pclk);
      if (phase == 0) begin
        @(posedge pclk);
        #1.101;
        assert_core_reset(spoil, assert_ns);
        apb_access(write, address, 32'h0, rdata, error, done);
      end else begin
        fork
          apb_access(write, address, 32'h0, rdata, error, done);
          begin
            case (phase)
              1: begin
                wait (psel === 1'b1);
                #1.101;
              end
              2: begin
                wait (penable === 1'b1);
                #1.101;
                if (pready !== 1'b0) bench_fail("pready is already high in the first cycle of the access phase");
              end
              default: begin
                do begin
                  @(posedge pclk);
                  #0.011;
                end while (pready !== 1'b1);
                if (phase == 3) #2.49;
                else if (phase == 4) begin
                  @(posedge pclk);
                  #0.201;
                end else begin
                  #4.958;
                end
              end
            endcase
            assert_core_reset(spoil, assert_ns);
          end
        join
      end
      check_core_reset_access($sformatf("%s met by the reset", kind), write, rdata, error, done, ID_VALUE, assert_ns, 1.0e9);

      // Start one access from the third edge on, well inside the interval, and keep the reset until it ends
      while (pclk_edges_between(assert_ns, $realtime) < 3) @(posedge pclk);
      address = write ? stop_register(stop, OFFSET_STOP_CTRL) : ADDR_ID;
      apb_access(write, address, 32'h0, rdata, error, done);
      check_core_reset_access($sformatf("%s inside the reset", kind), write, rdata, error, done, ID_VALUE, assert_ns, 1.0e9);

      // Release, and start an access at the first edge at which it must complete normally
      while ($realtime < assert_ns + 30.0) @(posedge pclk);
      #1.303;
      rst_n = 1'b1;
      @(posedge clk);
      @(posedge clk);
      ready_ns = $realtime;
      while (pclk_edges_between(ready_ns, $realtime) < 3) @(posedge pclk);
      fork
        wait_ready();
        begin
          apb_access(write, write ? ADDR_CTRL : ADDR_ID, 32'h0, rdata, error, done);
          check_core_reset_access($sformatf("first %s after the reset", kind), write, rdata, error, done, ID_VALUE, assert_ns, ready_ns);
        end
      join

      // The write after the reset took effect, and the one inside it did not
      if (write) begin
        expect_register(ADDR_CTRL, 32'h0, "CTRL written after the core reset");
        apb_write(ADDR_CTRL, 32'h1);
        expect_register(stop_register(stop, OFFSET_STOP_CTRL), 32'h1, $sformatf("STOP_CTRL %0d written inside the core reset", stop));
      end
    end
    $display("  %0d accesses: %0d inside the reset failed, %0d in the free window of which %0d failed; %0d response changes watched",
             core_reset_accesses, core_reset_errors, core_reset_either, core_reset_either_errors, response_moves - moves);
  endtask

  // Victim coverage, pointer rotation and the stale eviction
  task automatic run_victim();
    logic [RESPONSE_WIDTH-1:0] response;
    line_t fill [$];
    line_t victim;
    line_t replacement;
    int seen_before;
    $display("victim: a back-invalidated line stays covered until its confirmation");
    start_up();

    // Fill stop 1 bank 0 set 0x020 with unique lines
    for (int t = 1; t <= 4; t++) send(1, make_line(32'h0000_A000 + 32'(t), 9'h020), REQ_READ_UNIQUE);
    wait_idle(5000, "set fill");

    // Allocate a fifth line and hold the confirmation back
    confirm_delay_min[1] = 400;
    confirm_delay_max[1] = 400;
    seen_before = back_inval_seen[1];
    replacement = make_line(32'h0000_A005, 9'h020);
    send(1, replacement, REQ_READ_UNIQUE);
    while (back_inval_seen[1] == seen_before) @(posedge clk);
    victim = last_back_inval[1];
    $display("  victim line %h", victim);
    send(2, victim, REQ_READ_SHARED);
    wait_response(2, victim, 2000, response);
    if (!partial_in(response, 1).snooped || !partial_in(response, 1).unique_hit) begin
      bench_fail($sformatf("read of victim %h before its confirmation: stop 1 partial %b, expected a unique hit", victim, partial_in(response, 1)));
    end
    confirm_delay_min[1] = 2;
    confirm_delay_max[1] = 8;
    wait_idle(5000, "confirmation");
    response_of[3].delete(victim);
    send(3, victim, REQ_READ_SHARED);
    wait_response(3, victim, 2000, response);
    if (partial_in(response, 1).snooped) bench_fail($sformatf("read of victim %h after its confirmation still snooped stop 1", victim));
    wait_idle(5000, "read after confirmation");

    // Three more victims in bank 0, with victims in bank 1 between them
    $display("victim: the pointer of each bank rotates on its own");
    for (int t = 1; t <= 4; t++) send(1, make_line(32'h0000_B000 + 32'(t), 9'h021), REQ_READ_SHARED);
    for (int t = 6; t <= 8; t++) begin
      send(1, make_line(32'h0000_A000 + 32'(t), 9'h020), REQ_READ_UNIQUE);
      send(1, make_line(32'h0000_B000 + 32'(t), 9'h021), REQ_READ_SHARED);
    end
    wait_idle(5000, "rotation");
    seen_before = back_inval_seen[1];
    send(1, make_line(32'h0000_A009, 9'h020), REQ_READ_UNIQUE);
    while (back_inval_seen[1] == seen_before) @(posedge clk);
    if (last_back_inval[1] != replacement) begin
      bench_fail($sformatf("fifth victim of set 0x020 is %h, expected %h, which took the first victim's way", last_back_inval[1], replacement));
    end
    wait_idle(5000, "fifth victim");

    // Back-invalidate one line twice before its first confirmation
    $display("victim: a line back-invalidated twice before its confirmation");
    confirm_delay_min[2] = 1500;
    confirm_delay_max[2] = 1500;
    for (int t = 1; t <= 4; t++) send(2, make_line(32'h0000_F000 + 32'(t), 9'h030), REQ_READ_UNIQUE);
    wait_idle(5000, "double victim fill");
    seen_before = back_inval_seen[2];
    send(2, make_line(32'h0000_F005, 9'h030), REQ_READ_UNIQUE);
    while (back_inval_seen[2] == seen_before) @(posedge clk);
    victim = last_back_inval[2];
    send(2, victim, REQ_READ_SHARED);
    for (int t = 6; t <= 10; t++) send(2, make_line(32'h0000_F000 + 32'(t), 9'h030), REQ_READ_UNIQUE);
    wait_cycles(300);
    response_of[3].delete(victim);
    send(3, victim, REQ_READ_SHARED);
    wait_response(3, victim, 2000, response);
    if (!partial_in(response, 2).snooped) bench_fail($sformatf("read of twice back-invalidated line %h missed stop 2", victim));
    confirm_delay_min[2] = 2;
    confirm_delay_max[2] = 8;
    wait_idle(5000, "double victim");

    // Keep more victims waiting than the victim buffer holds
    $display("victim: slow confirmations fill the victim buffers");
    for (int c = 0; c < STOP_COUNT; c++) begin
      confirm_delay_min[c] = 150;
      confirm_delay_max[c] = 250;
      for (int t = 0; t < 8; t++) send(c, make_line(32'h0000_9000 + 32'(t), 9'h0F0 + 9'(c)), REQ_READ_UNIQUE);
    end
    wait_cycles(60);
    for (int c = 0; c < STOP_COUNT; c++) begin
      for (int t = 0; t < 8; t++) send((c + 1) % STOP_COUNT, make_line(32'h0000_9000 + 32'(t), 9'h0F0 + 9'(c)), REQ_READ_SHARED);
    end
    wait_idle(10000, "full victim buffers");
    for (int c = 0; c < STOP_COUNT; c++) begin
      confirm_delay_min[c] = 2;
      confirm_delay_max[c] = 8;
    end

    // Stale eviction meets a new allocation while the owner stop is busy
    for (int owner = 0; owner < STOP_COUNT; owner++) begin
      int reader = (owner + 2) % STOP_COUNT;
      int raced = 0;
      int cases = (owner == 0) ? 24 : 8;
      logic [31:0] tags [24];
      $display("victim: a stale eviction at stop %0d is cancelled by the allocation", owner);
      for (int k = 0; k < 24; k++) tags[k] = $urandom;
      for (int k = 0; k < cases; k++) send(owner, make_line(tags[k], 9'(2 * k + 1)), REQ_READ_SHARED);
      wait_idle(5000, "stale eviction set-up");
      stream(owner, 41'h0_0300_0000 + line_t'(owner) * 41'h1_0000, 600, 1, REQ_READ_SHARED);
      stream((owner + 3) % STOP_COUNT, 41'h0_0310_0000 + line_t'(owner) * 41'h1_0000, 600, 1, REQ_READ_SHARED);
      for (int k = 0; k < cases; k++) begin
        line_t line = make_line(tags[k], 9'(2 * k + 1));

        // Queue the eviction behind three other updates, then ask for the line again
        wait_cycles(8);
        for (int f = 0; f < 3; f++) send_update(owner, make_line(32'h0000_C800 + 32'(k * 4 + f), 9'(2 * k + 1)), UPDATE_DOWNGRADE);
        update_cycle_of[owner].delete(line);
        send_update(owner, line, UPDATE_EVICT);
        while (!update_cycle_of[owner].exists(line)) @(posedge clk);
        wait_cycles(k % 4);
        request_queue[owner].push_front('0);
        request_queue[owner][0].line_addr = line;
        request_queue[owner][0].req_type = REQ_READ_UNIQUE;
        if (request_queue[owner].size() > 1) begin
          request_t head = request_queue[owner][1];
          request_queue[owner][1] = request_queue[owner][0];
          request_queue[owner][0] = head;
        end
        response_of[reader].delete(line);
        fork
          automatic line_t later = line;
          automatic int later_reader = reader;
          begin
            wait_cycles(40);
            send(later_reader, later, REQ_READ_UNIQUE);
          end
        join_none
      end
      wait_idle(20000, "stale eviction");
      for (int k = 0; k < cases; k++) begin
        line_t line = make_line(tags[k], 9'(2 * k + 1));
        if (update_cycle_of[owner].exists(line) && request_cycle_of[owner].exists(line) && update_cycle_of[owner][line] < request_cycle_of[owner][line]) begin
          raced++;
          if (response_of[reader].exists(line) && !partial_in(response_of[reader][line], owner).snooped) begin
            bench_fail($sformatf("ownership read of %h after cluster %0d reallocated it missed stop %0d", line, owner, owner));
          end
        end
      end
      $display("  %0d of %0d evictions were accepted ahead of their reallocation", raced, cases);
      if (raced < cases / 2) bench_fail("too few evictions were accepted ahead of their reallocation to test the cancellation");
    end
    victim_cases();
  endtask

  // Evict every line of a set that the stop may hold, so that a case starts from an empty set
  task automatic clear_set(input int stop, input line_t line);
    set_record record = model.set_entry(stop, line);
    foreach (record.members[i]) send_update(stop, record.members[i], UPDATE_EVICT);
    wait_idle(5000, "set clearing");
    if (model.set_size(stop, line) != 0) bench_fail($sformatf("stop %0d set %h still holds %0d lines after their evictions", stop, line[SET_WIDTH-1:0], model.set_size(stop, line)));
  endtask

  // Directed cases from the protocol models' counterexamples
  task automatic victim_cases();
    logic [RESPONSE_WIDTH-1:0] response;
    logic [31:0] value;
    logic [31:0] hold_before;
    line_t line;
    line_t lines [$];
    int seen_before;
    default_behaviour();

    // A victim stays covered while its back-invalidate cannot even be delivered
    $display("victim: a back-invalidate waits behind a stopped snoop sink");
    lines.delete();
    for (int t = 1; t <= 4; t++) lines.push_back(make_line(32'h0000_7100 + 32'(t), 9'h0E4));
    clear_set(0, lines[0]);
    foreach (lines[i]) send(0, lines[i], REQ_READ_SHARED);
    wait_idle(5000, "stopped sink set-up");
    snoop_blocked[0] = 1;
    send(0, make_line(32'h0000_7105, 9'h0E4), REQ_READ_SHARED);
    wait_cycles(60);
    foreach (lines[i]) begin
      response_of[1].delete(lines[i]);
      send(1, lines[i], REQ_READ_UNIQUE);
    end
    foreach (lines[i]) begin
      wait_response(1, lines[i], 2000, response);
      if (!partial_in(response, 0).snooped) bench_fail($sformatf("read unique of %h missed stop 0 while its back-invalidate waited in the snoop queue", lines[i]));
    end
    snoop_blocked[0] = 0;
    wait_idle(5000, "stopped sink");

    // A request for a victim's line meets its queued confirmation, which must still free the entry
    $display("victim: requests for back-invalidated lines meet their queued confirmations");
    for (int t = 1; t <= 4; t++) send(0, make_line(32'h0000_7200 + 32'(t), 9'h0E6), REQ_READ_SHARED);
    wait_idle(5000, "confirm and request set-up");
    apb_write(stop_register(0, OFFSET_HOLD_REQUEST), 32'h0);
    confirm_delay_min[0] = 1000000;
    confirm_delay_max[0] = 1000000;
    for (int k = 0; k < 24; k++) begin
      line_t victim;
      pending_update_t confirmation;
      bit found;
      seen_before = back_inval_seen[0];
      send(0, make_line(32'h0000_7210 + 32'(k), 9'h0E6), REQ_READ_SHARED);
      while (back_inval_seen[0] == seen_before) @(posedge clk);
      victim = last_back_inval[0];
      wait_cycles(30);

      // Queue the confirmation behind four evictions, placed as in the cancel run
      found = 0;
      foreach (update_queue[0][i]) begin
        if (!found && update_queue[0][i].update.kind == UPDATE_CONFIRM && update_queue[0][i].update.line_addr == victim) begin
          confirmation = update_queue[0][i];
          update_queue[0].delete(i);
          found = 1;
        end
      end
      if (!found) begin
        bench_fail($sformatf("no confirmation waits for the back-invalidate of %h", victim));
        break;
      end
      response_of[0].delete(victim);
      send(0, victim, REQ_READ_SHARED);
      wait_cycles(CANCEL_DELAY[k % CANCEL_DELAYS]);
      for (int f = 0; f < 4; f++) send_update(0, cancel_spare(0, 4000 + 4 * k + f), UPDATE_EVICT);
      confirmation.not_before = cycle;
      queue_update(0, confirmation);
      while (!response_of[0].exists(victim) || updates_due(0) || upd_valid[0]) @(posedge clk);
      wait_cycles(16);

      // Let the back-invalidate of the request's own victim be confirmed
      foreach (update_queue[0][i]) if (update_queue[0][i].update.kind == UPDATE_CONFIRM) update_queue[0][i].not_before = cycle;
      wait_cycles(30);
    end
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;
    wait_idle(5000, "confirm and request");
    apb_read(ADDR_STATUS, value);
    if (value[0]) bench_fail("the ring holds at idle after requests met the confirmations of their lines");
    apb_read(stop_register(0, OFFSET_HOLD_REQUEST), hold_before);
    wait_cycles(200);
    apb_read(stop_register(0, OFFSET_HOLD_REQUEST), value);
    if (value != hold_before) bench_fail($sformatf("stop 0 requests a hold at idle (%0d cycles counted in 200)", value - hold_before));

    // A snoop that asks for ownership follows a shared fill
    $display("victim: read unique after another cluster's read shared of the same line");
    line = make_line(32'h0000_7300, 9'h0E8);
    send(0, line, REQ_READ_SHARED);
    wait_response(0, line, 2000, response);
    send(1, line, REQ_READ_UNIQUE);
    wait_response(1, line, 2000, response);
    if (!partial_in(response, 0).snooped || partial_in(response, 0).unique_hit) begin
      bench_fail($sformatf("read unique of %h after cluster 0's read shared: stop 0 partial %b, expected a shared hit", line, partial_in(response, 0)));
    end
    wait_idle(5000, "shared fill then read unique");

    // A unique holder is flagged so that its data is used
    $display("victim: read shared of a line that another cluster holds unique");
    line = make_line(32'h0000_7400, 9'h0EA);
    send(0, line, REQ_READ_UNIQUE);
    wait_response(0, line, 2000, response);
    send(1, line, REQ_READ_SHARED);
    wait_response(1, line, 2000, response);
    if (!partial_in(response, 0).snooped || !partial_in(response, 0).unique_hit) begin
      bench_fail($sformatf("read shared of %h held unique by cluster 0: stop 0 partial %b, expected a unique hit", line, partial_in(response, 0)));
    end
    wait_idle(5000, "unique holder");

    // Every stop looks up stop 3's request before its slot is freed
    $display("victim: stop 3's request is looked up by every stop");
    line = make_line(32'h0000_7500, 9'h0EC);
    for (int c = 0; c < 3; c++) begin
      send(c, line, REQ_READ_SHARED);
      wait_response(c, line, 2000, response);
    end
    send(3, line, REQ_READ_SHARED);
    wait_response(3, line, 2000, response);
    for (int c = 0; c < 3; c++) begin
      if (!partial_in(response, c).snooped) bench_fail($sformatf("stop 3's read of %h was not looked up by stop %0d, which holds it", line, c));
    end
    if (!partial_in(response, 3).allocated) bench_fail($sformatf("stop 3 did not allocate its own read of %h", line));
    wait_idle(5000, "stop 3 lap");

    // Victims on consecutive cycles with no confirmation until the victim buffer holds the ring
    $display("victim: back-invalidates on consecutive cycles fill the victim buffer");
    for (int set = 0; set < 24; set++) begin
      for (int t = 1; t <= 4; t++) send(0, make_line(32'h0000_7600 + 32'(t), 9'h140 + 9'(set)), REQ_READ_SHARED);
    end
    wait_idle(5000, "victim buffer set-up");
    confirm_delay_min[0] = 600;
    confirm_delay_max[0] = 600;
    seen_before = back_inval_seen[0];
    for (int set = 0; set < 24; set++) send(0, make_line(32'h0000_7605, 9'h140 + 9'(set)), REQ_READ_SHARED);
    wait_cycles(300);
    apb_read(stop_register(0, OFFSET_STOP_STATUS), value);
    if (!value[1]) bench_fail($sformatf("STOP_STATUS 0 %h shows no hold request with more unconfirmed victims than the victim buffer holds", value));
    apb_read(ADDR_STATUS, value);
    if (!value[0]) bench_fail($sformatf("STATUS %h shows no ring hold with the victim buffer full", value));
    wait_idle(10000, "full victim buffer");
    if (back_inval_seen[0] - seen_before != 24) bench_fail($sformatf("%0d back-invalidates for 24 allocations into full sets", back_inval_seen[0] - seen_before));
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;
  endtask

  // Holds across lookups and a slow snoop sink under load
  task automatic run_hold();
    logic [31:0] value;
    longint unsigned start_cycle;
    longint unsigned hold_cycles;
    $display("hold: cluster 1 takes snoops slowly while the others hit its lines");
    start_up();
    stream(1, 41'h0_0400_0000, 300, 1, REQ_READ_SHARED);
    stream(0, 41'h0_0480_0000, 60, 1, REQ_READ_SHARED);
    wait_idle(5000, "hold set-up");
    apb_write(ADDR_HOLD, 32'h0);
    start_cycle = cycle;

    // Slow sink with hits from three clusters and cluster 1's own back-invalidating requests
    snoop_ready_percent[1] = 15;
    for (int c = 0; c < STOP_COUNT; c++) react_percent[c] = 50;
    for (int i = 0; i < 300; i++) begin
      send(0, salted(41'h0_0400_0000 + line_t'((i * 7) % 300)), REQ_READ_SHARED);
      send(2, salted(41'h0_0400_0000 + line_t'((i * 13) % 300)), (i % 5 == 0) ? REQ_READ_UNIQUE : REQ_READ_SHARED);
      send(3, salted(41'h0_0400_0000 + line_t'((i * 11 + 5) % 300)), REQ_READ_SHARED);
      if (i % 2 == 0) send(1, make_line(32'h0000_D000 + 32'(i), 9'(i % 4) + 9'h100), REQ_READ_SHARED);
    end
    wait_idle(40000, "slow snoop sink");
    apb_read(ADDR_HOLD, value);
    hold_cycles = value;
    $display("FIGURE snoop_heavy_hold_per_kcycle %0d", hold_cycles * 1000 / (cycle - start_cycle));
    if (value == 0) bench_fail("no ring hold with a snoop sink slower than the hits");
    apb_read(stop_register(1, OFFSET_HOLD_REQUEST), value);
    if (value == 0) bench_fail("stop 1 never raised its hold request");

    // Stop the sink outright and look at the status
    $display("hold: cluster 1 takes no snoops for a while");
    snoop_blocked[1] = 1;
    snoop_blocked[0] = 1;
    for (int i = 0; i < 80; i++) send(i % 2 == 0 ? 3 : 2, salted(41'h0_0400_0000 + line_t'(i)), REQ_READ_SHARED);
    for (int i = 0; i < 60; i++) send(i % 2 == 0 ? 3 : 2, salted(41'h0_0480_0000 + line_t'(i)), REQ_READ_SHARED);
    for (int i = 0; i < 20; i++) send(1, make_line(32'h0000_E000 + 32'(i), 9'h101), REQ_READ_SHARED);
    wait_cycles(1500);
    apb_read(ADDR_STATUS, value);
    if (!value[0]) bench_fail($sformatf("STATUS %h shows no ring hold while a snoop sink is stopped", value));
    begin
      logic [31:0] status [2];
      apb_read(stop_register(0, OFFSET_STOP_STATUS), status[0]);
      apb_read(stop_register(1, OFFSET_STOP_STATUS), status[1]);
      $display("  STOP_STATUS 0 %h, 1 %h with both snoop sinks stopped", status[0], status[1]);
      if (!status[0][1] && !status[1][1]) bench_fail("neither stop with a stopped snoop sink requests a hold");
      if (status[0][7:2] == 0 || status[1][7:2] == 0 || !status[0][0] || !status[1][0]) bench_fail("a stop with a stopped snoop sink shows no queued snoops");
    end
    snoop_blocked[1] = 0;
    snoop_blocked[0] = 0;
    snoop_ready_percent[1] = 100;
    wait_idle(40000, "stopped snoop sink");
    apb_read(ADDR_STATUS, value);
    if (value != 0) bench_fail($sformatf("STATUS %h at idle", value));
    apb_read(stop_register(1, OFFSET_STOP_STATUS), value);
    if (value != 32'h1) bench_fail($sformatf("stop 1 STOP_STATUS %h at idle", value));
    hold_confirmation();
  endtask

  // A confirmation accepted while the ring is held frees its victim at once
  task automatic hold_confirmation();
    logic [31:0] value;
    logic [RESPONSE_WIDTH-1:0] response;
    line_t victim;
    int seen_before;
    int waited;
    bit held_after;
    $display("hold: a back-invalidate confirmed while the ring is held");
    default_behaviour();

    // Stop 3 back-invalidates a line and cluster 3 keeps the confirmation back
    for (int t = 1; t <= 4; t++) send(3, make_line(32'h0000_E100 + 32'(t), 9'h1A2), REQ_READ_UNIQUE);
    stream(1, 41'h0_0490_0000, 40, 1, REQ_READ_SHARED);
    wait_idle(5000, "confirmation set-up");
    confirm_delay_min[3] = 1000000;
    confirm_delay_max[3] = 1000000;
    seen_before = back_inval_seen[3];
    send(3, make_line(32'h0000_E105, 9'h1A2), REQ_READ_UNIQUE);
    while (back_inval_seen[3] == seen_before) @(posedge clk);
    victim = last_back_inval[3];
    wait_cycles(40);

    // Hold the ring: cluster 1 takes no snoops while cluster 2 hits its lines
    snoop_blocked[1] = 1;
    for (int i = 0; i < 40; i++) send(2, salted(41'h0_0490_0000 + line_t'(i)), REQ_READ_SHARED);
    waited = 0;
    do begin
      apb_read(ADDR_STATUS, value);
      waited++;
    end while (!value[0] && waited < 40);
    if (!value[0]) bench_fail("the ring never held with cluster 1's snoop sink stopped");

    // Send the confirmation now and see it accepted while the hold lasts
    update_cycle_of[3].delete(victim);
    foreach (update_queue[3][i]) if (update_queue[3][i].update.kind == UPDATE_CONFIRM) update_queue[3][i].not_before = cycle;
    waited = 0;
    while (!update_cycle_of[3].exists(victim) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!update_cycle_of[3].exists(victim)) bench_fail($sformatf("confirmation of %h not accepted during the hold", victim));
    wait_cycles(20);
    apb_read(ADDR_STATUS, value);
    held_after = value[0];
    if (!held_after) bench_fail("the ring hold ended before the confirmation could be applied in it");
    $display("  confirmation of %h accepted at cycle %0d with the ring held", victim, update_cycle_of[3][victim]);
    snoop_blocked[1] = 0;
    confirm_delay_min[3] = 2;
    confirm_delay_max[3] = 8;
    wait_idle(10000, "hold with a confirmation");

    // The confirmed victim is no longer in stop 3's filter, so its next request is not snooped there
    response_of[0].delete(victim);
    send(0, victim, REQ_READ_UNIQUE);
    wait_response(0, victim, 2000, response);
    if (partial_in(response, 3).snooped) bench_fail($sformatf("stop 3 snooped %h although its confirmation was accepted during the hold", victim));
    wait_idle(5000, "read after the held confirmation");
  endtask

  task automatic run_registers();
    logic [31:0] value;
    longint unsigned ordered_base;
    longint unsigned stall_base;
    $display("registers: reset values");
    start_up();
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, 32'h1, "CTRL");
    expect_register(ADDR_STATUS, 32'h0, "STATUS");
    expect_register(ADDR_ORDERED, 32'h0, "ORDERED_COUNT");
    expect_register(ADDR_RETRY, 32'h0, "RETRY_COUNT");
    expect_register(ADDR_HOLD, 32'h0, "HOLD_CYCLES");
    expect_register(ADDR_MEM_STALL, 32'h0, "MEM_STALL_CYCLES");
    for (int s = 0; s < STOP_COUNT; s++) begin
      expect_register(stop_register(s, OFFSET_STOP_CTRL), 32'h1, $sformatf("STOP_CTRL %0d", s));
      expect_register(stop_register(s, OFFSET_STOP_STATUS), 32'h1, $sformatf("STOP_STATUS %0d", s));
      for (int offset = 8; offset <= 24; offset += 4) begin
        expect_register(stop_register(s, 12'(offset)), 32'h0, $sformatf("stop %0d counter %h", s, offset));
      end
    end

    $display("registers: writes to read-only, reserved and unmapped bits");
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h1, "CTRL reserved bits");
    for (int s = 0; s < STOP_COUNT; s++) begin
      apb_write(stop_register(s, OFFSET_STOP_CTRL), 32'hFFFF_FFFE);
      expect_register(stop_register(s, OFFSET_STOP_CTRL), 32'h0, $sformatf("STOP_CTRL %0d reserved bits", s));
      apb_write(stop_register(s, OFFSET_STOP_CTRL), 32'hFFFF_FFFF);
      expect_register(stop_register(s, OFFSET_STOP_CTRL), 32'h1, $sformatf("STOP_CTRL %0d", s));
    end
    for (int i = 0; i < 7; i++) begin
      logic [11:0] unmapped;
      unmapped = (i == 0) ? 12'h00C : (i == 1) ? 12'h020 : (i == 2) ? 12'h0FC : (i == 3) ? 12'h11C :
                 (i == 4) ? 12'h13C : (i == 5) ? 12'h200 : 12'hFFC;
      apb_write(unmapped, 32'hA5A5_A5A5);
      expect_register(unmapped, 32'h0, "unmapped address");
    end

    $display("registers: counters against the model");
    make_pool(4, 6, 9'h100);
    for (int c = 0; c < STOP_COUNT; c++) react_percent[c] = 80;
    mem_ready_percent = 70;
    load_mixed(150, 60, 10, 41'h0_4000_0000);
    wait_idle(20000, "counter traffic");
    mem_ready_percent = 100;
    check_counters("registers", 0, 0);
    apb_read(ADDR_RETRY, value);
    $display("  RETRY_COUNT %0d, HIT_COUNT %0d %0d %0d %0d, BACK_INVAL_COUNT %0d %0d %0d %0d", value,
             model.hit_count[0], model.hit_count[1], model.hit_count[2], model.hit_count[3],
             model.back_inval_count[0], model.back_inval_count[1], model.back_inval_count[2], model.back_inval_count[3]);

    $display("registers: counters clear on any write");
    for (int i = 0; i < 4; i++) begin
      logic [11:0] counter;
      counter = ADDR_ORDERED + 12'(4 * i);
      apb_write(counter, 32'h1234_5678);
      expect_register(counter, 32'h0, "cleared counter");
    end
    for (int s = 0; s < STOP_COUNT; s++) begin
      logic [31:0] earlier [5];
      for (int k = 0; k < 5; k++) apb_read(stop_register(s, 12'(8 + 4 * k)), earlier[k]);
      for (int k = 0; k < 5; k++) begin
        apb_write(stop_register(s, 12'(8 + 4 * k)), 32'hFFFF_FFFF);
        expect_register(stop_register(s, 12'(8 + 4 * k)), 32'h0, $sformatf("cleared stop %0d counter %h", s, 8 + 4 * k));

        // Check that the write left the other counters alone
        for (int j = k + 1; j < 5; j++) begin
          expect_register(stop_register(s, 12'(8 + 4 * j)), earlier[j], $sformatf("stop %0d counter %h after a write to counter %h", s, 8 + 4 * j, 8 + 4 * k));
        end
      end
    end

    $display("registers: order_enable low retries every request");
    ordered_base = model.ordered_count;
    apb_write(ADDR_CTRL, 32'h0);
    for (int c = 0; c < STOP_COUNT; c++) stream(c, 41'h0_4100_0000 + line_t'(c) * 41'h100, 6, 1, REQ_READ_SHARED);
    wait_cycles(400);
    if (model.ordered_count != ordered_base) bench_fail($sformatf("%0d requests ordered with order_enable low", model.ordered_count - ordered_base));
    apb_read(ADDR_RETRY, value);
    if (value == 0) bench_fail("RETRY_COUNT stays 0 while order_enable is low");
    apb_read(ADDR_STATUS, value);
    if (value[6:1] != 0 || value[14:7] != 0) bench_fail($sformatf("STATUS %h shows entries with order_enable low", value));
    apb_write(ADDR_CTRL, 32'h1);
    wait_idle(5000, "order_enable");

    $display("registers: inject_enable low stops one cluster");
    apb_write(stop_register(2, OFFSET_INJECT), 32'h0);
    apb_write(stop_register(2, OFFSET_STOP_CTRL), 32'h0);
    ordered_base = ordered_by_owner[2];
    stream(2, 41'h0_4200_0000, 100, 1, REQ_READ_SHARED);
    stream(1, 41'h0_4300_0000, 40, 1, REQ_READ_SHARED);
    wait_cycles(600);
    if (ordered_by_owner[2] != ordered_base) bench_fail("cluster 2 requests ordered with inject_enable low");
    if (request_queue[2].size() == 0) bench_fail("cluster 2 request ready stayed high with inject_enable low and 100 requests");
    apb_read(stop_register(2, OFFSET_INJECT), value);
    if (value != 0) bench_fail($sformatf("stop 2 INJECT_COUNT %0d with inject_enable low", value));
    apb_write(stop_register(2, OFFSET_STOP_CTRL), 32'h1);
    wait_idle(5000, "inject_enable");

    $display("registers: status with the memory side stalled");
    apb_write(ADDR_MEM_STALL, 32'h0);
    stall_base = stall_cycles;
    mem_blocked = 1;
    stream(1, 41'h0_4400_0000, 10, 1, REQ_READ_SHARED);
    wait_cycles(300);
    apb_read(ADDR_STATUS, value);
    if (32'(value[6:1]) + 32'(value[14:7]) > 10 || 32'(value[6:1]) + 32'(value[14:7]) < 8) begin
      bench_fail($sformatf("STATUS %h with 10 requests held by the memory side: in-flight %0d buffered %0d", value, value[6:1], value[14:7]));
    end
    mem_blocked = 0;
    wait_idle(5000, "memory stall");
    apb_read(ADDR_MEM_STALL, value);
    if (value != 32'(stall_cycles - stall_base) || value == 0) bench_fail($sformatf("MEM_STALL_CYCLES %0d, the memory side saw %0d", value, stall_cycles - stall_base));
  endtask

  // Queued evictions one address bit away from an allocation. Starting the burst of five
  // updates these cycles after the request puts its last eviction in the first, second,
  // third and last place of the update queue when the allocation commits.
  localparam int CANCEL_DELAYS = 4;
  localparam int CANCEL_DELAY [CANCEL_DELAYS] = '{2, 3, 5, 6};

  // Case line of a stop: its own tag region and set, with one bit forced
  function automatic line_t cancel_line(int stop, int index, int bit_number, bit value);
    line_t line = make_line(32'h00C0_0000 + 32'(stop) * 32'h0001_0000 + 32'(index), 9'(index));
    line[bit_number] = value;
    return line;
  endfunction

  function automatic line_t cancel_spare(int stop, int index);
    return make_line(32'h00D0_0000 + 32'(stop) * 32'h0001_0000 + 32'(index), 9'(index * 7));
  endfunction

  task automatic cancel_at_stop(input int stop, input int reader);
    line_t evicted [$];
    line_t allocated [$];
    int bit_of [$];
    int delay_of [$];
    int kept = 0;
    logic [RESPONSE_WIDTH-1:0] response;

    // Lines that the allocation must leave alone, each one bit away from its allocated line
    for (int b = 0; b < LINE_ADDR_WIDTH; b++) begin
      for (int value = 0; value < 2; value++) begin
        for (int k = 0; k < CANCEL_DELAYS; k++) begin
          int index = (b * 2 + value) * CANCEL_DELAYS + k;
          line_t line = cancel_line(stop, index, b, 1'(value));
          allocated.push_back(line);
          evicted.push_back(line ^ (line_t'(1) << b));
          bit_of.push_back(b);
          delay_of.push_back(CANCEL_DELAY[k]);
        end
      end
    end
    $display("cancel: stop %0d holds %0d lines, then evicts each as a line one bit away is allocated", stop, evicted.size());
    foreach (evicted[i]) send(stop, evicted[i], REQ_READ_SHARED);
    wait_idle(20000, "cancel set-up");

    // Queue each eviction as the fifth of a burst of updates
    foreach (evicted[i]) begin
      int spare_base = i * 4;
      send(stop, allocated[i], REQ_READ_SHARED);
      wait_cycles(delay_of[i]);
      for (int f = 0; f < 4; f++) send_update(stop, cancel_spare(stop, spare_base + f), UPDATE_EVICT);
      send_update(stop, evicted[i], UPDATE_EVICT);
      while (!response_of[stop].exists(allocated[i]) || update_queue[stop].size() > 0 || upd_valid[stop]) @(posedge clk);
      wait_cycles(16);
    end
    wait_idle(20000, "cancel evictions");

    // Every evicted line must have left the stop's filter
    foreach (evicted[i]) begin
      response_of[reader].delete(evicted[i]);
      send(reader, evicted[i], REQ_READ_SHARED);
    end
    wait_idle(20000, "cancel read-back");
    foreach (evicted[i]) begin
      if (!response_of[reader].exists(evicted[i])) continue;
      response = response_of[reader][evicted[i]];
      if (partial_in(response, stop).snooped) begin
        kept++;
        bench_fail($sformatf("stop %0d kept line %h after its eviction: the allocation of %h, which differs in bit %0d only, cancelled it (delay %0d)",
                             stop, evicted[i], allocated[i], bit_of[i], delay_of[i]));
      end
    end
    $display("  stop %0d: %0d of %0d evicted lines still snooped", stop, kept, evicted.size());
  endtask

  task automatic run_cancel();
    start_up();
    for (int s = 0; s < STOP_COUNT; s++) cancel_at_stop(s, (s + 1) % STOP_COUNT);
  endtask

  // Random traffic with back-pressure everywhere
  task automatic run_random();
    logic [31:0] value;
    int rounds;
    $display("random: seed %0d", seed);
    start_up();
    rounds = (seed % 2 == 0) ? 3 : 4;
    for (int round = 0; round < rounds; round++) begin
      make_pool($urandom_range(6, 2), $urandom_range(10, 3), 9'($urandom_range(511, 0)));
      for (int c = 0; c < STOP_COUNT; c++) begin
        request_gap_percent[c] = $urandom_range(60, 0);
        snoop_ready_percent[c] = $urandom_range(100, 30);
        react_percent[c] = $urandom_range(100, 50);
        confirm_delay_min[c] = 1;
        confirm_delay_max[c] = $urandom_range(200, 2);
      end
      mem_ready_percent = $urandom_range(100, 50);
      $display("  round %0d: memory ready %0d%%", round, mem_ready_percent);
      load_mixed($urandom_range(400, 150), (seed % 2 == 0) ? 80 : 50, 15, 41'h0_5000_0000 + line_t'(round) * 41'h100_0000);
      fork
        begin
          repeat (6) begin
            wait_cycles($urandom_range(400, 100));
            mem_blocked = 1;
            wait_cycles($urandom_range(60, 5));
            mem_blocked = 0;
          end
        end
        begin
          repeat (8) begin
            apb_read(ADDR_STATUS, value);
            if (value[6:1] > 32 || value[14:7] > 128 || value[31:15] != 0) bench_fail($sformatf("STATUS %h out of range", value));
          end
        end
      join
      wait_idle(40000, $sformatf("random round %0d", round));
    end
    check_counters("random", 0, 0);
  endtask

  // Case: an eviction in stop 2 while cluster 0's write backs look up its bank in every cycle

  // An eviction accepted with an empty update queue takes effect for lookups within 15 cycles, whatever the lookups:
  // its read asks for the bank within two cycles, gets it by the tenth cycle after asking because a refused read
  // holds the ring, and compares and writes through the pending-write buffer, which lookups see at once, in the two
  // cycles after that. A write back taken from cluster 0 at or after that cycle is ordered, and looked up, later.
  localparam int STARVE_BOUND = 15;
  localparam int STARVE_REQUESTS = 1024;

  bit starve_watch = 0;
  line_t starve_line;
  longint unsigned starve_bound_cycle;
  int starve_accepted;
  longint unsigned starve_taken_at [int];
  longint unsigned starve_taken [$];
  int starve_early_words;
  int starve_early_snooped;
  int starve_late_words;
  int starve_late_snooped;
  int starve_early_snoops;
  int starve_late_snoops;

  function automatic bit starve_late(logic [7:0] txn);
    return starve_taken_at.exists(int'(txn)) && starve_taken_at[int'(txn)] >= starve_bound_cycle;
  endfunction

  // Watch cluster 0's write backs of the line at the memory side, and the snoops of the line at cluster 2
  always @(posedge clk) begin
    request_t offered;
    mem_req_t word;
    snoop_t snoop;
    if (rst_n && starve_watch) begin
      offered = request_t'(req_data[0]);
      if (req_valid[0] === 1'b1 && req_ready[0] === 1'b1) begin
        starve_accepted++;
        if (offered.line_addr == starve_line) begin
          starve_taken_at[int'(offered.txn_id)] = cycle;
          starve_taken.push_back(cycle);
        end
      end
      word = mem_req_t'(mem_data);
      if (mem_valid === 1'b1 && mem_ready === 1'b1 && word.owner == 2'd0 && word.request.line_addr == starve_line) begin
        if (starve_late(word.request.txn_id)) begin
          starve_late_words++;
          if (partial_in(word.response, 2).snooped) begin
            starve_late_snooped++;
            bench_fail($sformatf("update starve: write back of %h taken at cycle %0d, %0d cycles after the eviction was accepted, still snooped at stop 2",
                                 starve_line, starve_taken_at[int'(word.request.txn_id)], starve_taken_at[int'(word.request.txn_id)] - (starve_bound_cycle - STARVE_BOUND)));
          end
        end else begin
          starve_early_words++;
          if (partial_in(word.response, 2).snooped) starve_early_snooped++;
        end
      end
      snoop = snoop_t'(snp_data[2]);
      if (snp_valid[2] === 1'b1 && snp_ready[2] === 1'b1 && snoop.kind == SNOOP_FORWARD && snoop.line_addr == starve_line) begin
        if (snoop.stop == 2'd0 && starve_late(snoop.txn_id)) begin
          starve_late_snoops++;
          bench_fail($sformatf("update starve: stop 2 forwards a snoop of %h at cycle %0d for cluster 0's write back txn %0d, taken after the bound",
                               starve_line, cycle, snoop.txn_id));
        end else begin
          starve_early_snoops++;
        end
      end
    end
  end

  // One eviction in a stream of cluster 0's write backs. With spaced set, two of every three write backs fall in bank 0
  // and one in bank 1, so that no read waits three cycles in a row; otherwise all fall in bank 0. The line comes
  // every period requests, and the eviction is timed so that its fifth write back is the first taken at the bound.
  task automatic starve_case(input line_t line, input int period, input bit spaced, output int hold_request_cycles);
    logic [RESPONSE_WIDTH-1:0] response;
    logic [31:0] value;
    line_t stream_base = 41'h0_0500_0000 + (spaced ? 41'h1_0000 : 41'h0);
    int line_place = spaced ? period - 3 : period - 1;
    int timed = 4 * period + line_place;
    longint unsigned accepted;
    longint unsigned first_late = 0;

    // Cluster 2 reads the line, which stop 2 allocates in bank 0
    starve_line = line;
    send(2, starve_line, REQ_READ_SHARED);
    wait_response(2, starve_line, 2000, response);
    if (!partial_in(response, 2).allocated) bench_fail($sformatf("update starve: stop 2 did not allocate %h", starve_line));
    wait_idle(3000, "update starve set-up");
    apb_write(stop_register(2, OFFSET_HOLD_REQUEST), 32'h0);

    // Stream write backs of lines held by no cluster
    starve_bound_cycle = '1;
    starve_accepted = 0;
    starve_taken_at.delete();
    starve_taken.delete();
    starve_early_words = 0;
    starve_early_snooped = 0;
    starve_late_words = 0;
    starve_late_snooped = 0;
    starve_early_snoops = 0;
    starve_late_snoops = 0;
    starve_watch = 1;
    for (int i = 0; i < STARVE_REQUESTS; i++) begin
      line_t other = salted(stream_base + line_t'(2 * i) + ((spaced && i % 3 == 2) ? 41'h1 : 41'h0));
      send(0, (i % period == line_place) ? starve_line : other, REQ_WRITE_BACK);
    end

    // Evict the line
    while (starve_accepted < timed - STARVE_BOUND - 2) @(posedge clk);
    #0.1;
    update_cycle_of[2].delete(starve_line);
    send_update(2, starve_line, UPDATE_EVICT);
    while (!update_cycle_of[2].exists(starve_line)) @(posedge clk);
    accepted = update_cycle_of[2][starve_line];
    starve_bound_cycle = accepted + STARVE_BOUND;
    $display("  eviction of %h accepted at cycle %0d, %0d requests into the stream; bound at cycle %0d", starve_line, accepted, starve_accepted, starve_bound_cycle);
    wait_idle(20000, "update starve stream");
    starve_watch = 0;
    foreach (starve_taken[i]) if (starve_taken[i] >= starve_bound_cycle && first_late == 0) first_late = starve_taken[i];
    $display("  first write back of %h after the bound taken %0d cycles after the eviction was accepted", starve_line, first_late - accepted);

    // Check what stop 2 showed before and after the bound
    $display("  write backs of %h: %0d before the bound (%0d snooped at stop 2), %0d after it (%0d snooped); snoops at cluster 2: %0d before, %0d after",
             starve_line, starve_early_words, starve_early_snooped, starve_late_words, starve_late_snooped, starve_early_snoops, starve_late_snoops);
    if (starve_early_snooped == 0) bench_fail("update starve: no write back before the eviction was snooped at stop 2, so the case never held the line");
    if (starve_late_words < (STARVE_REQUESTS - timed) / period) begin
      bench_fail($sformatf("update starve: only %0d write backs of the line were taken after the bound", starve_late_words));
    end
    apb_read(stop_register(2, OFFSET_HOLD_REQUEST), value);
    hold_request_cycles = int'(value);
    $display("  stop 2 HOLD_REQUEST_CYCLES %0d", value);
  endtask

  task automatic run_update_starve();
    int hold_request_cycles;
    int errors_before;
    $display("update starve: cluster 2 evicts a line while cluster 0's write backs look up bank 0 in every cycle");
    start_up();
    errors_before = bench_errors + model.errors;
    starve_case(make_line(32'h0088_0100, 9'h0A4), 64, 0, hold_request_cycles);

    // A read that waits fewer than three cycles in a row raises no hold request
    $display("update starve: cluster 2 evicts a line while two of every three write backs look up bank 0");
    starve_case(make_line(32'h0088_0200, 9'h0A6), 63, 1, hold_request_cycles);
    if (hold_request_cycles != 0) bench_fail($sformatf("update starve: stop 2 requested a hold for %0d cycles although no read waited three cycles in a row", hold_request_cycles));
    if (bench_errors + model.errors != errors_before) $error("update starve: the eviction did not take effect within %0d cycles of its acceptance, or held the ring too early", STARVE_BOUND);
  endtask

  // Case: memory-side stalls in cluster 0's stream, each of which must cost the output no more cycles than it lasts

  // Cycles of the memory side, with valid and ready as they stood at each edge
  bit output_watch = 0;
  bit output_valid [$];
  bit output_ready [$];

  always @(posedge clk) begin
    if (rst_n && output_watch) begin
      output_valid.push_back(mem_valid === 1'b1);
      output_ready.push_back(mem_ready === 1'b1);
    end
  end

  task automatic start_output_log();
    output_valid.delete();
    output_ready.delete();
    output_watch = 1;
  endtask

  // Wait until every request is out, without the settling of wait_idle
  task automatic wait_drained(input int limit, input string phase);
    int waited = 0;
    while (!(clusters_quiet() && model.loose_ends(0) == 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) bench_fail($sformatf("%s did not drain within %0d cycles", phase, limit));
    wait_cycles(20);
  endtask

  localparam int BUBBLE_BURST = 64;
  localparam int BUBBLE_LEAD = 20;
  localparam int BUBBLE_LONGEST = 16;
  localparam int DRAIN_WORDS = 130;

  // Stall the memory side for k cycles in the middle of a burst from an idle ring
  task automatic bubble_burst(input int k, input line_t base);
    longint unsigned seen_before = ordered_seen;
    int first = -1;
    int last = -1;
    int words = 0;
    int idle = 0;
    int stalled = 0;
    start_output_log();
    stream(0, base, BUBBLE_BURST, 1, REQ_READ_SHARED);
    while (ordered_seen - seen_before < BUBBLE_LEAD) @(posedge clk);
    #0.1;
    mem_blocked = 1;
    wait_cycles(k);
    #0.1;
    mem_blocked = 0;
    wait_drained(3000, $sformatf("stall bubble burst %0d", k));
    output_watch = 0;

    // Count the words, and the idle and stalled cycles between the first word and the last
    foreach (output_valid[i]) begin
      if (output_valid[i] && output_ready[i]) begin
        if (first < 0) first = i;
        last = i;
        words++;
      end
    end
    for (int i = first; i >= 0 && i <= last; i++) begin
      if (!output_valid[i]) idle++;
      else if (!output_ready[i]) stalled++;
    end
    $display("  %0d-cycle stall: %0d words in %0d cycles, %0d stalled and %0d idle", k, words, last - first + 1, stalled, idle);
    if (words != BUBBLE_BURST || stalled != k) bench_fail($sformatf("stall bubble: burst with a %0d-cycle stall gave %0d words and %0d stalled cycles", k, words, stalled));
    if (idle != 0 || last - first + 1 != BUBBLE_BURST + k) begin
      bench_fail($sformatf("stall bubble: a %0d-cycle stall cost %0d output cycles (%0d idle)", k, last - first + 1 - BUBBLE_BURST, idle));
    end
  endtask

  // Stall the memory side until the output stage and the buffer are full, then count the words that leave
  task automatic bubble_fill(input int stall_length);
    logic [31:0] status;
    longint unsigned seen_before = ordered_seen;
    longint unsigned start;
    int released = -1;
    int words = 0;
    int first_idle = -1;
    $display("stall bubble: the memory side stalls for %0d cycles, which fills the output stage and the buffer", stall_length);
    stream(0, 41'h0_0540_0000, 600, 1, REQ_READ_SHARED);
    while (ordered_seen - seen_before < BUBBLE_LEAD) @(posedge clk);
    #0.1;
    start_output_log();
    mem_blocked = 1;
    start = cycle;
    wait_cycles(stall_length - 60);
    apb_read(ADDR_STATUS, status);
    $display("  STATUS %h near the end of the stall: in-flight %0d, buffered %0d", status, status[6:1], status[14:7]);
    if (status[14:7] != 128) bench_fail($sformatf("stall bubble: STATUS %h after %0d stalled cycles, expected a full buffer", status, cycle - start));
    while (cycle < start + longint'(stall_length)) @(posedge clk);
    #0.1;
    mem_blocked = 0;
    wait_cycles(DRAIN_WORDS + 20);
    output_watch = 0;

    // Count the words in the first cycles with ready high again
    for (int i = 1; i < output_ready.size() && released < 0; i++) if (output_ready[i] && !output_ready[i - 1]) released = i;
    for (int i = released; i >= 0 && i < released + DRAIN_WORDS && i < output_valid.size(); i++) begin
      if (output_valid[i] && output_ready[i]) words++;
      else if (first_idle < 0) first_idle = i - released;
    end
    if (first_idle < 0) $display("  %0d words in the first %0d cycles after the stall, none idle", words, DRAIN_WORDS);
    else $display("  %0d words in the first %0d cycles after the stall, the first idle cycle %0d cycles after it", words, DRAIN_WORDS, first_idle);
    if (released < 0 || words != DRAIN_WORDS) bench_fail($sformatf("stall bubble: %0d words in the first %0d cycles after a stall that filled the buffer", words, DRAIN_WORDS));
    wait_drained(20000, "stall bubble fill");
  endtask

  task automatic run_stall_bubble();
    int errors_before;
    $display("stall bubble: cluster 0 streams, the memory side stalls for 1 to %0d cycles in a burst", BUBBLE_LONGEST);
    start_up();
    errors_before = bench_errors + model.errors;
    for (int k = 1; k <= BUBBLE_LONGEST; k++) bubble_burst(k, 41'h0_0520_0000 + line_t'(k) * 41'h100);
    bubble_fill(900);
    if (bench_errors + model.errors != errors_before) $error("stall bubble: a memory-side stall cost the output more cycles than it lasted");
  endtask

  // Wait for a cycle number, just after its edge, so that the cluster drivers act at the next edge
  task automatic at_cycle(input longint unsigned when);
    while (cycle < when) @(posedge clk);
    #0.1;
  endtask

  // Burst of evictions of lines that the stop never held; its update queue reaches its threshold and holds the ring
  task automatic hold_burst(input int c, input int count, input int key);
    for (int i = 0; i < count; i++) send_update(c, make_line(32'h00E0_0000 + 32'(key * 16 + i), 9'h1FE), UPDATE_EVICT);
  endtask

  // Case: own allocations two cycles apart into a set whose way 0 is free, with holds landing across them
  task automatic run_alloc_window();
    localparam int TRIES = 16;
    line_t fill_lines [TRIES][WAY_COUNT];
    line_t first [TRIES];
    line_t second [TRIES];
    logic [RESPONSE_WIDTH-1:0] response;
    int victims = 0;
    $display("alloc window: own requests two cycles apart into a set whose way 0 is free");
    start_up();
    for (int k = 0; k < TRIES; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) begin
        fill_lines[k][t] = make_line(32'h0011_1000 + 32'(k * 16 + t), 9'h100 + 9'(2 * k));
        send(0, fill_lines[k][t], REQ_READ_SHARED);
      end
    end
    wait_idle(5000, "alloc window set-up");
    for (int k = 0; k < TRIES; k++) send_update(0, fill_lines[k][0], UPDATE_EVICT);
    wait_idle(5000, "way 0 eviction");

    // Stream A, a spacer in the other bank, then B; stop 3's update queue holds the ring at a swept offset
    for (int k = 0; k < TRIES; k++) begin
      longint unsigned start;
      int seen = back_inval_seen[0];
      first[k] = make_line(32'h0011_2000 + 32'(k), 9'h100 + 9'(2 * k));
      second[k] = make_line(32'h0011_3000 + 32'(k), 9'h100 + 9'(2 * k));
      start = cycle + 4;
      at_cycle(start);
      send(0, first[k], REQ_READ_SHARED);
      send(0, make_line(32'h0011_4000 + 32'(k), 9'h101 + 9'(2 * k)), REQ_READ_SHARED);
      send(0, second[k], REQ_READ_SHARED);
      if (k > 0) begin
        at_cycle(start + longint'(k) - 1);
        hold_burst(3, 6, k);
      end
      wait_idle(3000, $sformatf("alloc window try %0d", k));
      if (back_inval_seen[0] != seen) victims++;
      $display("  try %0d: hold burst %0d cycles after A, A and B at the memory side %0d cycles apart, %0d back-invalidates",
               k, k - 1, word_cycle_of[0][second[k]] - word_cycle_of[0][first[k]], back_inval_seen[0] - seen);
      if (back_inval_seen[0] - seen != 1) bench_fail($sformatf("try %0d: B into a set that A filled gave %0d back-invalidates, expected 1", k, back_inval_seen[0] - seen));
    end

    // Two older writes ahead of A in the same bank reach the pending-write threshold, so the ring holds
    // with B between read and compare and A's write drains during the hold
    $display("alloc window: two older allocations in the bank hold the ring behind A and B");
    for (int k = 0; k < TRIES; k++) begin
      for (int t = 1; t < WAY_COUNT; t++) send(0, make_line(32'h0011_5000 + 32'(k * 16 + t), 9'h140 + 9'(2 * k)), REQ_READ_SHARED);
    end
    wait_idle(5000, "self-held set-up");
    for (int k = 0; k < TRIES; k++) begin
      line_t a = make_line(32'h0011_6000 + 32'(k), 9'h140 + 9'(2 * k));
      line_t b = make_line(32'h0011_7000 + 32'(k), 9'h140 + 9'(2 * k));
      int seen = back_inval_seen[0];
      send(0, make_line(32'h0011_8000 + 32'(k), 9'h180 + 9'(2 * k)), REQ_READ_SHARED);
      send(0, make_line(32'h0011_9000 + 32'(k), 9'h1A0 + 9'(2 * k)), REQ_READ_SHARED);
      send(0, a, REQ_READ_SHARED);
      send(0, make_line(32'h0011_A000 + 32'(k), 9'h1C0 + 9'(2 * k)), REQ_READ_SHARED);
      send(0, b, REQ_READ_SHARED);
      wait_idle(3000, $sformatf("self-held try %0d", k));
      $display("  try %0d: A and B at the memory side %0d cycles apart, %0d back-invalidates", k, word_cycle_of[0][b] - word_cycle_of[0][a], back_inval_seen[0] - seen);
      if (back_inval_seen[0] - seen != 1) bench_fail($sformatf("self-held try %0d: B into a set that A filled gave %0d back-invalidates, expected 1", k, back_inval_seen[0] - seen));
      send(1, a, REQ_READ_SHARED);
      send(1, b, REQ_READ_SHARED);
    end

    // Read every A and B from another cluster; the model checks each against stop 0's filter
    for (int k = 0; k < TRIES; k++) begin
      send(1, first[k], REQ_READ_SHARED);
      send(1, second[k], REQ_READ_SHARED);
    end
    wait_idle(5000, "alloc window read-back");
    $display("  %0d tries, each victimized exactly once", victims);
  endtask

  // Case: confirmations wait behind an eviction stalled by lookups while the core asks for the line again
  task automatic run_confirm_leak();
    localparam int REPEATS = 20;
    logic [31:0] value;
    line_t sets [REPEATS][WAY_COUNT];
    line_t neighbour;
    int lag;
    int seen_before;
    longint unsigned start;
    longint unsigned accepted;
    longint unsigned committed;
    int queued_tries = 0;
    $display("confirm leak: back-invalidated lines asked for again while their confirmations wait behind a stalled eviction");
    start_up();
    for (int k = 0; k < REPEATS; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) begin
        sets[k][t] = make_line(32'h0022_1000 + 32'(k * 16 + t), 9'h080 + 9'(2 * k));
        send(0, sets[k][t], REQ_READ_SHARED);
      end
    end
    wait_idle(5000, "confirm leak set-up");
    confirm_delay_min[0] = 1000000;
    confirm_delay_max[0] = 1000000;
    for (int k = 0; k < REPEATS; k++) begin
      line_t victim;
      pending_update_t confirmation;
      bit found = 0;
      seen_before = back_inval_seen[0];
      send(0, make_line(32'h0022_2000 + 32'(k), 9'h080 + 9'(2 * k)), REQ_READ_SHARED);
      while (back_inval_seen[0] == seen_before) @(posedge clk);
      victim = last_back_inval[0];
      foreach (update_queue[0][i]) begin
        if (!found && update_queue[0][i].update.kind == UPDATE_CONFIRM && update_queue[0][i].update.line_addr == victim) begin
          confirmation = update_queue[0][i];
          update_queue[0].delete(i);
          found = 1;
        end
      end
      if (!found) begin
        bench_fail($sformatf("no confirmation waits for the back-invalidate of %h", victim));
        break;
      end

      // Two evictions, then the confirmation. The third entry holds the ring until the engine has read the first,
      // and the line's allocation commits while the confirmation waits behind the second. On odd tries the second
      // evicts another line of the victim's set, so that its read and compare meet the allocation in the same row.
      // The updates follow the request by a swept number of cycles.
      lag = 9 - k / 4;
      neighbour = sets[k][0];
      for (int t = WAY_COUNT - 1; t >= 0; t--) if (sets[k][t] != victim) neighbour = sets[k][t];
      wait_cycles(4);
      start = cycle + 2;
      at_cycle(start);
      response_of[0].delete(victim);
      seen_before = back_inval_seen[0];
      send(0, victim, REQ_READ_SHARED);
      at_cycle(start + longint'(lag));
      send_update(0, make_line(32'h0022_3000 + 32'(k), 9'h0C0), UPDATE_EVICT);
      send_update(0, (k % 2 == 1) ? neighbour : make_line(32'h0022_3100 + 32'(k), 9'h0C2), UPDATE_EVICT);
      confirmation.not_before = cycle;
      queue_update(0, confirmation);
      while (!response_of[0].exists(victim) || updates_due(0) || upd_valid[0]) @(posedge clk);

      // In a full set the allocation back-invalidates in its commit cycle, and the stop offers that snoop at the
      // next edge. A confirmation taken before the commit cycle was queued at the commit. On odd tries the
      // eviction of the other line may free a way first, and the allocation then sends no back-invalidate.
      accepted = update_cycle_of[0][victim];
      committed = (back_inval_seen[0] != seen_before) ? back_inval_cycle[0] - 1 : 0;
      if (committed != 0 && accepted < committed) queued_tries++;
      $display("  try %0d: updates %0d cycles after the request for %h, confirmation accepted at cycle %0d, allocation committed at %0d, request at the memory side at %0d: %s",
               k, lag, victim, accepted, committed, word_cycle_of[0][victim],
               (committed == 0) ? "no back-invalidate" : (accepted < committed) ? "confirmation queued at the commit" : "confirmation after the commit");

      // Confirm the back-invalidate that the line's own request caused
      foreach (update_queue[0][i]) if (update_queue[0][i].update.kind == UPDATE_CONFIRM) update_queue[0][i].not_before = cycle;
      wait_idle(5000, $sformatf("confirm leak try %0d", k));
    end
    $display("  %0d of %0d tries had the confirmation queued when the allocation committed", queued_tries, REPEATS);
    if (queued_tries < REPEATS / 2) bench_fail($sformatf("only %0d of %0d tries had the confirmation queued when the allocation committed", queued_tries, REPEATS));
    apb_read(ADDR_STATUS, value);
    if (value[0]) bench_fail("the ring holds at idle after the confirm leak tries");
    apb_read(stop_register(0, OFFSET_STOP_STATUS), value);
    if (value[1]) bench_fail($sformatf("stop 0 requests a hold at idle after the confirm leak tries (STOP_STATUS %h)", value));

    // Fourteen unconfirmed victims stay under the threshold only if no entry leaked; the fifteenth reaches it
    for (int k = 0; k < 15; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) send(0, make_line(32'h0022_5000 + 32'(k * 16 + t), 9'h100 + 9'(2 * k)), REQ_READ_SHARED);
    end
    wait_idle(5000, "threshold set-up");
    for (int k = 0; k < 15; k++) begin
      int waited = 0;
      seen_before = back_inval_seen[0];
      send(0, make_line(32'h0022_4000 + 32'(k), 9'h100 + 9'(2 * k)), REQ_READ_SHARED);
      while (back_inval_seen[0] == seen_before && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      if (back_inval_seen[0] == seen_before) bench_fail($sformatf("no back-invalidate for an allocation into full set %0d", k));
      wait_cycles(8);
      apb_read(stop_register(0, OFFSET_STOP_STATUS), value);
      if (k == 13 && value[1]) bench_fail($sformatf("stop 0 requests a hold with 14 unconfirmed victims: victim entries leaked (STOP_STATUS %h)", value));
      if (k == 14 && !value[1]) bench_fail($sformatf("stop 0 requests no hold with 15 unconfirmed victims (STOP_STATUS %h)", value));
      if (k >= 13) $display("  %0d unconfirmed victims: hold request %0b", k + 1, value[1]);
    end
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;
    foreach (update_queue[0][i]) update_queue[0][i].not_before = cycle;
    wait_idle(5000, "confirm leak threshold");
    apb_read(stop_register(0, OFFSET_STOP_STATUS), value);
    if (value[1]) bench_fail($sformatf("stop 0 requests a hold after every victim was confirmed (STOP_STATUS %h)", value));
  endtask

  // Case: a back-invalidate overtakes the fill of its line
  task automatic run_fill_overtake();
    line_t lines [5];
    logic [RESPONSE_WIDTH-1:0] response;
    int spoiled_before;
    int seen_before;
    $display("fill overtake: cluster 0 reads five lines of one set before memory returns the first");
    start_up();
    for (int round = 0; round < 4; round++) begin
      fill_delay_min[0] = 120;
      fill_delay_max[0] = 120;
      spoiled_before = spoiled_fills[0];
      seen_before = back_inval_seen[0];
      for (int t = 0; t < 5; t++) begin
        lines[t] = make_line(32'h0033_1000 + 32'(round * 16 + t), 9'h0A0 + 9'(2 * round));
        send(0, lines[t], (round % 2 == 0) ? REQ_READ_SHARED : REQ_READ_UNIQUE);
      end
      while (back_inval_seen[0] == seen_before) @(posedge clk);
      $display("  round %0d: back-invalidate of %h at cycle %0d, %0d fills of cluster 0 outstanding, %0d met while outstanding",
               round, last_back_inval[0], cycle, fills[0].size(), spoiled_fills[0] - spoiled_before);
      if (spoiled_fills[0] - spoiled_before != 1) bench_fail($sformatf("round %0d: the back-invalidate met %0d outstanding fills, expected 1", round, spoiled_fills[0] - spoiled_before));
      wait_cycles(200);
      if (holding[0].exists(last_back_inval[0])) bench_fail($sformatf("cluster 0 kept %h, whose fill a back-invalidate met", last_back_inval[0]));

      // Another cluster asks for ownership of every line; holders must be snooped
      fill_delay_min[0] = 1;
      fill_delay_max[0] = 40;
      for (int t = 0; t < 5; t++) begin
        response_of[1].delete(lines[t]);
        send(1, lines[t], REQ_READ_UNIQUE);
      end
      wait_idle(5000, $sformatf("fill overtake round %0d", round));
      for (int t = 0; t < 5; t++) begin
        if (lines[t] != last_back_inval[0] && !partial_in(response_of[1][lines[t]], 0).snooped) bench_fail($sformatf("read unique of %h missed stop 0", lines[t]));
      end
    end
    $display("  %0d holdings checks so far", holding_checks);
  endtask

  // Case: cluster 0 writes back a line while cluster 2's read unique of it is on its way, so that the snoop can take
  // the line before the write back is ordered or served. Cluster 0 has stored to the line, so memory is stale until a
  // snoop answer or the write back brings the new version.
  localparam int RACE_TRIES = 16;
  localparam int RACE_FIRST_OFFSET = -4;

  // Take a line unique and store to it
  task automatic own_line(input int c, input line_t line);
    int waited = 0;
    send(c, line, REQ_READ_UNIQUE);
    while (unique_version(c, line) < 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (unique_version(c, line) < 0) bench_fail($sformatf("cluster %0d never got line %h unique", c, line));
    else store_line(c, line);
  endtask

  // Wait until a cluster's request for a line has reached the memory side and its fill has arrived or been dropped
  task automatic wait_fill(input int c, input line_t line);
    int waited = 0;
    bit open;
    do begin
      @(posedge clk);
      waited++;
      open = !response_of[c].exists(line);
      foreach (fills[c][i]) if (fills[c][i].line == line) open = 1;
    end while (open && waited < 3000);
    if (open) bench_fail($sformatf("cluster %0d request for line %h never completed", c, line));
  endtask

  // Wait until the memory side has served a cluster's write back of a line
  task automatic wait_write_back(input int c, input line_t line);
    int waited = 0;
    while (!write_back_data_of[c].exists(line) && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    if (!write_back_data_of[c].exists(line)) bench_fail($sformatf("the memory side never served cluster %0d's write back of line %h", c, line));
  endtask

  // Check that cluster 0 took the snoop before the memory side served its write back
  task automatic check_taken_first(input line_t line, input string phase);
    if (!loss_cycle[0].exists(line) || !write_back_cycle_of[0].exists(line) || loss_cycle[0][line] >= write_back_cycle_of[0][line]) begin
      bench_fail($sformatf("%s: cluster 0 did not take the snoop of line %h before its write back was served", phase, line));
    end else begin
      string carried = write_back_data_of[0][line] ? "with data" : "without data";
      $display("  %s: served %0d cycles after cluster 0 took the snoop, %s", phase, write_back_cycle_of[0][line] - loss_cycle[0][line], carried);
    end
  endtask

  // Read the line from clusters 1 and 3 in turn, and check every copy and memory
  task automatic read_after_race(input line_t line, input string phase);
    response_of[1].delete(line);
    response_of[3].delete(line);
    send(1, line, REQ_READ_SHARED);
    wait_fill(1, line);
    send(3, line, REQ_READ_SHARED);
    wait_idle(3000, phase);
    check_line_data(line, phase);
  endtask

  task automatic run_write_back_race();
    int races = 0;
    int served_first = 0;
    int answered_first = 0;
    int late = 0;
    $display("write back race: cluster 0 writes back a line that cluster 2 asks to own, at swept offsets");
    start_up();
    fill_delay_min[2] = 1;
    fill_delay_max[2] = 2;
    for (int k = 0; k < RACE_TRIES; k++) begin
      line_t line = make_line(32'h00C1_0000 + 32'(k), 9'h101 + 9'(2 * k));
      int offset = RACE_FIRST_OFFSET + k;
      bit write_back_first;
      bit with_data;
      longint unsigned sent;
      string outcome;
      string carried;
      own_line(0, line);
      response_of[0].delete(line);
      response_of[2].delete(line);

      // Send both with the write back offset cycles after the read unique
      if (offset < 0) begin
        send(0, line, REQ_WRITE_BACK);
        wait_cycles(-offset);
        send(2, line, REQ_READ_UNIQUE);
      end else begin
        send(2, line, REQ_READ_UNIQUE);
        wait_cycles(offset);
        send(0, line, REQ_WRITE_BACK);
      end
      wait_fill(2, line);
      wait_write_back(0, line);

      // Sort the try by order and by when cluster 0 took the snoop
      write_back_first = word_cycle_of[0][line] < word_cycle_of[2][line];
      with_data = write_back_data_of[0].exists(line) && write_back_data_of[0][line];
      sent = request_cycle_of[0][line];
      if (write_back_first && with_data) begin
        served_first++;
        outcome = "write back first, served with data before the snoop";
      end else if (write_back_first) begin
        answered_first++;
        outcome = "write back first, snoop answered before its service";
      end else if (loss_cycle[0].exists(line) && loss_cycle[0][line] >= sent) begin
        races++;
        outcome = "read unique first, snoop answered after the write back was sent";
        if (!partial_in(response_of[0][line], 2).snooped || !partial_in(response_of[0][line], 2).unique_hit) begin
          bench_fail($sformatf("try %0d: the write back of %h ordered after cluster 2's read unique gave stop 2 partial %b, expected a unique hit", k, line, partial_in(response_of[0][line], 2)));
        end
      end else begin
        late++;
        outcome = "read unique first, write back sent after the snoop";
      end
      carried = with_data ? "with data" : "without data";
      $display("  try %0d: write back %0d cycles after the read unique, at the memory side %0d cycles apart, %s, %s",
               k, offset, longint'(word_cycle_of[0][line]) - longint'(word_cycle_of[2][line]), carried, outcome);

      // The new owner stores, then two readers must see its version
      if (unique_version(2, line) >= 0) store_line(2, line);
      read_after_race(line, $sformatf("write back race try %0d", k));
    end
    fill_delay_min[2] = 1;
    fill_delay_max[2] = 40;
    $display("  %0d races in which the snoop took the line before the write back was ordered, %0d write backs served first, %0d answered first, %0d sent late",
             races, served_first, answered_first, late);
    if (races == 0 || served_first == 0) bench_fail($sformatf("the offsets gave %0d races and %0d write backs served first, expected both", races, served_first));

    write_back_stalled();
    write_back_held();
    write_back_victim();
  endtask

  // The write back is ordered first, and cluster 0 answers the read unique's snoop while the memory side stalls
  task automatic write_back_stalled();
    line_t line = make_line(32'h00C2_0000, 9'h141);
    int waited = 0;
    $display("write back race: the snoop is answered while the ordered write back waits at a stalled memory side");
    own_line(0, line);
    response_of[0].delete(line);
    response_of[2].delete(line);
    loss_cycle[0].delete(line);
    mem_blocked = 1;
    send(0, line, REQ_WRITE_BACK);
    wait_cycles(4);
    send(2, line, REQ_READ_UNIQUE);
    while (!loss_cycle[0].exists(line) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    mem_blocked = 0;
    wait_write_back(0, line);
    wait_fill(2, line);
    if (!(word_cycle_of[0][line] < word_cycle_of[2][line])) bench_fail($sformatf("the write back of %h sent ahead of the read unique was not ordered first", line));
    check_taken_first(line, "stalled write back");
    if (unique_version(2, line) >= 0) store_line(2, line);
    read_after_race(line, "stalled write back");
  endtask

  // The write back waits in stop 0 with injection off while cluster 2 takes the line, stores, and a reader takes the new
  // version. It is ordered last, and a later reader must still get that version.
  task automatic write_back_held();
    line_t line = make_line(32'h00C3_0000, 9'h143);
    int waited = 0;
    $display("write back race: the write back waits in its stop until the new owner's version has reached memory");
    own_line(0, line);
    response_of[0].delete(line);
    response_of[1].delete(line);
    response_of[2].delete(line);
    apb_write(stop_register(0, OFFSET_STOP_CTRL), 32'h0);
    request_cycle_of[0].delete(line);
    send(0, line, REQ_WRITE_BACK);
    while (!request_cycle_of[0].exists(line) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    send(2, line, REQ_READ_UNIQUE);
    wait_fill(2, line);
    store_line(2, line);
    send(1, line, REQ_READ_SHARED);
    wait_fill(1, line);
    apb_write(stop_register(0, OFFSET_STOP_CTRL), 32'h1);
    wait_write_back(0, line);
    check_taken_first(line, "held write back");
    response_of[3].delete(line);
    send(3, line, REQ_READ_SHARED);
    wait_idle(3000, "held write back");
    check_line_data(line, "held write back");
  endtask

  // A back-invalidate takes the line while its write back waits at a stalled memory side. The line is the first of a
  // set that four more lines fill, so the bank's pointer, still at way 0, chooses it.
  task automatic write_back_victim();
    line_t line = make_line(32'h00C4_0000, 9'h0C5);
    int waited = 0;
    $display("write back race: a back-invalidate takes the line while its write back waits");
    own_line(0, line);
    for (int t = 1; t < WAY_COUNT; t++) send(0, make_line(32'h00C4_0000 + 32'(t), 9'h0C5), REQ_READ_SHARED);
    wait_idle(3000, "victim set-up");
    response_of[0].delete(line);
    loss_cycle[0].delete(line);
    mem_blocked = 1;
    send(0, make_line(32'h00C4_0000 + 32'(WAY_COUNT), 9'h0C5), REQ_READ_SHARED);
    send(0, line, REQ_WRITE_BACK);
    while (!loss_cycle[0].exists(line) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (last_back_inval[0] != line) bench_fail($sformatf("the allocation into the full set back-invalidated %h, expected %h", last_back_inval[0], line));
    mem_blocked = 0;
    wait_write_back(0, line);
    check_taken_first(line, "back-invalidated write back");
    read_after_race(line, "back-invalidated write back");
  endtask

  // Case: holds land while lookups of lines that cluster 1 holds are between read and compare
  task automatic run_hold_capture();
    localparam int TRIES = 14;
    line_t held [2][TRIES][WAY_COUNT];
    logic [RESPONSE_WIDTH-1:0] response;
    $display("hold capture: cluster 0 reads two lines of stop 1's bank 0 back to back while the ring holds");
    start_up();
    for (int variant = 0; variant < 2; variant++) begin
      for (int k = 0; k < TRIES; k++) begin
        for (int t = 0; t < WAY_COUNT; t++) begin
          held[variant][k][t] = make_line(32'h0044_1000 + 32'(variant * 4096 + k * 16 + t), 9'h040 + 9'(2 * k));
          send(1, held[variant][k][t], (t % 2 == 0) ? REQ_READ_UNIQUE : REQ_READ_SHARED);
        end
      end
      wait_idle(5000, "hold capture set-up");
      for (int k = 0; k < TRIES; k++) begin
        longint unsigned start = cycle + 4;
        int other = (k + 5) % TRIES;
        at_cycle(start);
        send(0, held[variant][k][0], REQ_READ_SHARED);
        send(0, held[variant][other][1], REQ_READ_SHARED);
        at_cycle(start + longint'(k));
        if (variant == 0) begin
          hold_burst(3, 6, k);
        end else begin
          // Cluster 1 drops lines of the same bank, two in the first lookup's set, so that the update engine reads and writes it during the hold
          send_update(1, held[variant][k][2], UPDATE_EVICT);
          send_update(1, held[variant][k][3], UPDATE_EVICT);
          send_update(1, held[variant][(k + 3) % TRIES][2], UPDATE_EVICT);
          send_update(1, held[variant][(k + 3) % TRIES][3], UPDATE_EVICT);
          send_update(1, make_line(32'h0044_3000 + 32'(k), 9'h060), UPDATE_EVICT);
          send_update(1, make_line(32'h0044_3100 + 32'(k), 9'h062), UPDATE_EVICT);
        end
        wait_idle(3000, $sformatf("hold capture variant %0d try %0d", variant, k));
        response = response_of[0][held[variant][k][0]];
        $display("  variant %0d try %0d: burst %0d cycles after the reads were sent, R1 and R2 at the memory side %0d cycles apart, stop 1 partials %b %b",
                 variant, k, k, word_cycle_of[0][held[variant][other][1]] - word_cycle_of[0][held[variant][k][0]],
                 partial_in(response, 1), partial_in(response_of[0][held[variant][other][1]], 1));
        if (!partial_in(response, 1).snooped || !partial_in(response, 1).unique_hit) bench_fail($sformatf("variant %0d try %0d: R1 %h, held unique by cluster 1, gave stop 1 partial %b", variant, k, held[variant][k][0], partial_in(response, 1)));
        if (!partial_in(response_of[0][held[variant][other][1]], 1).snooped) bench_fail($sformatf("variant %0d try %0d: R2 %h, held by cluster 1, missed stop 1", variant, k, held[variant][other][1]));
        response_of[0].delete(held[variant][k][0]);
        response_of[0].delete(held[variant][other][1]);
      end
    end
    hold_capture_long();
  endtask

  // Long holds: stop 2's snoop queue is one snoop short of its threshold when cluster 0's reads start
  task automatic hold_capture_long();
    localparam int TRIES = 6;
    line_t sink_lines [22];
    line_t held [TRIES][WAY_COUNT];
    line_t second [TRIES];
    line_t trigger;
    logic [RESPONSE_WIDTH-1:0] response;
    $display("hold capture: stop 2's snoop queue holds the ring across the two lookups for 30 cycles");
    for (int i = 0; i < 22; i++) begin
      sink_lines[i] = make_line(32'h0044_5000 + 32'(i), 9'h181 + 9'(2 * i));
      send(2, sink_lines[i], REQ_READ_SHARED);
    end
    trigger = make_line(32'h0044_5100, 9'h0F3);
    send(2, trigger, REQ_READ_SHARED);
    for (int k = 0; k < TRIES; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) begin
        held[k][t] = make_line(32'h0044_6000 + 32'(k * 16 + t), 9'h0A0 + 9'(2 * k));
        send(1, held[k][t], (t % 2 == 0) ? REQ_READ_UNIQUE : REQ_READ_SHARED);
      end
      second[k] = make_line(32'h0044_6800 + 32'(k), 9'h0C0 + 9'(2 * k));
      send(1, second[k], REQ_READ_UNIQUE);
    end
    wait_idle(5000, "long hold set-up");
    for (int k = 0; k < TRIES; k++) begin
      snoop_blocked[2] = 1;
      for (int i = 0; i < 22; i++) send(3, sink_lines[i], REQ_READ_SHARED);
      while (request_queue[3].size() > 0 || req_valid[3]) @(posedge clk);
      wait_cycles(40);

      // The trigger's snoop reaches the threshold; spacers put R1 and R2 at different depths of the pipeline
      response_of[0].delete(trigger);
      send(0, trigger, REQ_READ_SHARED);
      for (int g = 0; g < k % 3; g++) send(0, make_line(32'h0044_7000 + 32'(k * 4 + g), 9'h0F5), REQ_READ_SHARED);
      send(0, held[k][0], REQ_READ_SHARED);
      send(0, second[k], REQ_READ_SHARED);
      wait_cycles(8 + k / 3);
      send_update(1, held[k][2], UPDATE_EVICT);
      send_update(1, held[k][3], UPDATE_EVICT);
      wait_cycles(30);
      snoop_blocked[2] = 0;
      wait_idle(3000, $sformatf("long hold try %0d", k));
      response = response_of[0][held[k][0]];
      $display("  try %0d: %0d spacers, R1 at the memory side %0d cycles after the trigger, stop 1 partials %b %b", k, k % 3,
               word_cycle_of[0][held[k][0]] - word_cycle_of[0][trigger], partial_in(response, 1), partial_in(response_of[0][second[k]], 1));
      if (!partial_in(response, 1).snooped || !partial_in(response, 1).unique_hit) bench_fail($sformatf("long hold try %0d: R1 %h, held unique by cluster 1, gave stop 1 partial %b", k, held[k][0], partial_in(response, 1)));
      if (!partial_in(response_of[0][second[k]], 1).snooped || !partial_in(response_of[0][second[k]], 1).unique_hit) bench_fail($sformatf("long hold try %0d: R2 %h, held unique by cluster 1, missed stop 1", k, second[k]));
      response_of[0].delete(held[k][0]);
      response_of[0].delete(second[k]);
    end
  endtask

  // Case: an own allocation takes the way of a line whose eviction has read the set and not yet written it
  task automatic run_evict_race();
    localparam int TRIES = 16;
    line_t lines [TRIES][WAY_COUNT];
    line_t newer [TRIES];
    line_t evicted [TRIES];
    int pointer = 2;
    int raced = 0;
    $display("evict race: cluster 2 evicts the line under the pointer and allocates into its full set");
    start_up();

    // Move bank 1's pointer to way 2 with two victims in another set
    for (int t = 0; t < WAY_COUNT + 2; t++) send(2, make_line(32'h0055_0F00 + 32'(t), 9'h0E1), REQ_READ_SHARED);
    for (int k = 0; k < TRIES; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) begin
        lines[k][t] = make_line(32'h0055_1000 + 32'(k * 16 + t), 9'h021 + 9'(2 * k));
        send(2, lines[k][t], REQ_READ_UNIQUE);
      end
    end
    wait_idle(5000, "evict race set-up");
    for (int k = 0; k < TRIES; k++) begin
      longint unsigned start = cycle + 4;
      int seen = back_inval_seen[2];
      evicted[k] = lines[k][pointer];
      newer[k] = make_line(32'h0055_2000 + 32'(k), 9'h021 + 9'(2 * k));
      at_cycle(start);
      send(2, newer[k], REQ_READ_UNIQUE);
      at_cycle(start + longint'(k));
      send_update(2, evicted[k], UPDATE_EVICT);
      wait_idle(3000, $sformatf("evict race try %0d", k));
      if (back_inval_seen[2] != seen) begin
        if (last_back_inval[2] != evicted[k]) bench_fail($sformatf("try %0d: back-invalidate of %h, expected the line under the pointer %h", k, last_back_inval[2], evicted[k]));
        pointer = (pointer + 1) % WAY_COUNT;
        raced++;
      end
      $display("  try %0d: eviction %0d cycles after the request, request at the memory side at cycle %0d, eviction accepted at %0d, %0d back-invalidates",
               k, k, word_cycle_of[2][newer[k]], update_cycle_of[2][evicted[k]], back_inval_seen[2] - seen);
    end

    // Another cluster asks for ownership of each new line, which stop 2 must snoop
    for (int k = 0; k < TRIES; k++) begin
      response_of[3].delete(newer[k]);
      send(3, newer[k], REQ_READ_UNIQUE);
    end
    wait_idle(5000, "evict race read-back");
    for (int k = 0; k < TRIES; k++) begin
      if (!partial_in(response_of[3][newer[k]], 2).snooped) bench_fail($sformatf("try %0d: read unique of %h after cluster 2 allocated it missed stop 2", k, newer[k]));
    end
    $display("  %0d of %0d tries victimized the evicted line", raced, TRIES);
  endtask

  // Victim-buffer entries: a unique victim looked up right behind its allocation, and the last entry
  task automatic run_victim_entries();
    logic [RESPONSE_WIDTH-1:0] response;
    logic [31:0] value;
    line_t lines [8][WAY_COUNT];
    line_t victim;
    line_t last_entry_line;
    int pointer = 0;
    int behind = 0;
    int beside = 0;
    longint gap;
    $display("victim entries: another cluster reads a unique victim in the lookup behind its allocation");
    start_up();
    for (int k = 0; k < 8; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) begin
        lines[k][t] = make_line(32'h0066_1000 + 32'(k * 16 + t), 9'h0C0 + 9'(2 * k));
        send(0, lines[k][t], REQ_READ_UNIQUE);
      end
    end
    wait_idle(5000, "victim entries set-up");
    confirm_delay_min[0] = 150;
    confirm_delay_max[0] = 150;

    // Cluster 1 fills one of the slots behind cluster 0's
    for (int k = 0; k < 8; k++) begin
      longint unsigned start = cycle + 4;
      victim = lines[k][pointer];
      at_cycle(start);
      send(0, make_line(32'h0066_2000 + 32'(k), 9'h0C0 + 9'(2 * k)), REQ_READ_UNIQUE);
      at_cycle(start + longint'(k / 2) + 1);
      response_of[1].delete(victim);
      if (k % 2 == 1) send(1, make_line(32'h0066_5000 + 32'(k), 9'h0C1 + 9'(2 * k)), REQ_READ_SHARED);
      send(1, victim, REQ_READ_SHARED);
      wait_idle(3000, $sformatf("victim entries try %0d", k));
      pointer = (pointer + 1) % WAY_COUNT;
      response = response_of[1][victim];
      gap = word_cycle_of[1][victim] - word_cycle_of[0][make_line(32'h0066_2000 + 32'(k), 9'h0C0 + 9'(2 * k))];
      if (gap == 1) beside++;
      if (gap == 2) behind++;
      $display("  try %0d: victim %h, cluster 1's read %0d cycles after cluster 0's request at the memory side, stop 0 partial %b",
               k, victim, gap, partial_in(response, 0));
      if (!partial_in(response, 0).snooped || !partial_in(response, 0).unique_hit) bench_fail($sformatf("try %0d: read of unique victim %h gave stop 0 partial %b, expected a unique hit", k, victim, partial_in(response, 0)));
    end

    // The read two slots behind the allocation meets the victim as it enters the buffer
    if (behind == 0 || beside == 0) bench_fail($sformatf("reads of a victim ordered one and two cycles after its allocation: %0d and %0d, expected some of each", beside, behind));
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;

    // Fill all sixteen entries, free two others, and read the line in the last entry
    $display("victim entries: the sixteenth entry is looked up while it waits for its confirmation");
    for (int k = 0; k < 16; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) send(0, make_line(32'h0066_3000 + 32'(k * 16 + t), 9'h0E0 + 9'(k)), REQ_READ_SHARED);
    end
    wait_idle(5000, "sixteen sets");
    confirm_delay_min[0] = 1000000;
    confirm_delay_max[0] = 1000000;
    for (int k = 0; k < 16; k++) send(0, make_line(32'h0066_4000 + 32'(k), 9'h0E0 + 9'(k)), REQ_READ_SHARED);
    while (request_queue[0].size() > 0 || req_valid[0]) @(posedge clk);
    wait_cycles(100);
    apb_read(stop_register(0, OFFSET_STOP_STATUS), value);
    $display("  STOP_STATUS 0 %h with sixteen unconfirmed victims", value);
    last_entry_line = '0;
    foreach (update_queue[0][i]) begin
      if (update_queue[0][i].update.kind == UPDATE_CONFIRM && update_queue[0][i].update.victim_index == 4'd15) last_entry_line = update_queue[0][i].update.line_addr;
    end
    foreach (update_queue[0][i]) begin
      if (update_queue[0][i].update.kind == UPDATE_CONFIRM && update_queue[0][i].update.victim_index inside {4'd0, 4'd1}) update_queue[0][i].not_before = cycle;
    end
    wait_cycles(60);
    response_of[2].delete(last_entry_line);
    send(2, last_entry_line, REQ_READ_SHARED);
    wait_response(2, last_entry_line, 3000, response);
    $display("  line %h in entry 15: stop 0 partial %b", last_entry_line, partial_in(response, 0));
    if (!partial_in(response, 0).snooped) bench_fail($sformatf("read of %h, back-invalidated into victim entry 15 and not confirmed, missed stop 0", last_entry_line));
    foreach (update_queue[0][i]) update_queue[0][i].not_before = cycle;
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;
    wait_idle(10000, "victim entries");
  endtask

  // Take a victim's confirmation out of the cluster's queue, to be sent later
  function automatic bit take_confirmation(input int c, input line_t victim, output pending_update_t confirmation);
    foreach (update_queue[c][i]) begin
      if (update_queue[c][i].update.kind == UPDATE_CONFIRM && update_queue[c][i].update.line_addr == victim) begin
        confirmation = update_queue[c][i];
        update_queue[c].delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  // Send confirmations that were held back, all due at once
  task automatic send_confirmations(input int c, input pending_update_t confirmations [$]);
    foreach (confirmations[i]) begin
      confirmations[i].not_before = cycle;
      queue_update(c, confirmations[i]);
    end
  endtask

  // Wait for a number of back-invalidates taken by a cluster
  task automatic wait_back_invals(input int c, input int seen_before, input int count, output bit seen);
    int waited = 0;
    while (back_inval_seen[c] - seen_before < count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    seen = (back_inval_seen[c] - seen_before >= count);
  endtask

  // Case: the update engine reads a set for an eviction in the cycle in which the own allocation that
  // victimizes the evicted line is decided, so that its compare must find the allocation in the pending-write buffer
  task automatic run_evict_pending();
    // From an idle ring, an eviction sent 10 cycles after the request is read in the allocation's decision cycle
    localparam int OFFSETS = 3;
    localparam int FIRST_OFFSET = 9;
    localparam int TRIES = OFFSETS * WAY_COUNT;
    line_t lines [BANK_COUNT][TRIES][WAY_COUNT];
    line_t newer [BANK_COUNT][TRIES];
    int pointer [BANK_COUNT];
    $display("evict pending: cluster 0 evicts the line under the pointer while its allocation into the full set is decided");
    start_up();
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int k = 0; k < TRIES; k++) begin
        for (int t = 0; t < WAY_COUNT; t++) begin
          lines[b][k][t] = make_line(32'h0077_1000 + 32'(b * 4096 + k * 16 + t), 9'h040 + 9'(2 * k + b));
          send(0, lines[b][k][t], REQ_READ_SHARED);
        end
      end
    end
    wait_idle(5000, "evict pending set-up");
    pointer = '{0, 0};

    // Sweep the eviction across the allocation's decision, each offset once for every way of the pointer
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int k = 0; k < TRIES; k++) begin
        int offset = FIRST_OFFSET + k / WAY_COUNT;
        int way = pointer[b];
        int waited = 0;
        int seen_before = back_inval_seen[0];
        line_t evicted = lines[b][k][way];
        longint unsigned start = cycle + 4;
        newer[b][k] = make_line(32'h0077_2000 + 32'(b * 4096 + k), 9'h040 + 9'(2 * k + b));
        at_cycle(start);
        send(0, newer[b][k], REQ_READ_SHARED);
        at_cycle(start + longint'(offset));
        send_update(0, evicted, UPDATE_EVICT);
        while ((!response_of[0].exists(newer[b][k]) || update_queue[0].size() > 0 || upd_valid[0]) && waited < 2000) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(20);
        $display("  bank %0d try %0d: eviction of way %0d sent %0d cycles after the request, request at the memory side at cycle %0d, %0d back-invalidates",
                 b, k, way, offset, word_cycle_of[0][newer[b][k]], back_inval_seen[0] - seen_before);
        if (back_inval_seen[0] == seen_before) begin
          bench_fail($sformatf("bank %0d try %0d: the eviction of %h was applied before the allocation of %h, so the sweep misses the decision cycle", b, k, evicted, newer[b][k]));
        end else begin
          if (last_back_inval[0] != evicted) bench_fail($sformatf("bank %0d try %0d: back-invalidate of %h, expected the line under the pointer %h", b, k, last_back_inval[0], evicted));
          pointer[b] = (pointer[b] + 1) % WAY_COUNT;
        end
      end
    end

    // Cluster 1 asks for ownership of every new line, which stop 0 must snoop
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int k = 0; k < TRIES; k++) begin
        response_of[1].delete(newer[b][k]);
        send(1, newer[b][k], REQ_READ_UNIQUE);
      end
    end
    wait_idle(5000, "evict pending read-back");
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int k = 0; k < TRIES; k++) begin
        if (!response_of[1].exists(newer[b][k]) || !partial_in(response_of[1][newer[b][k]], 0).snooped) begin
          bench_fail($sformatf("bank %0d try %0d: read unique of %h missed stop 0, whose eviction of way %0d met the allocation (offset %0d)",
                               b, k, newer[b][k], k % WAY_COUNT, FIRST_OFFSET + k / WAY_COUNT));
        end
      end
    end
  endtask

  // Case: cluster 1 reads a unique victim two slots behind its allocation, once in each of victim entries 0 to 14
  task automatic run_victim_unique();
    localparam int ENTRIES = 15;
    line_t lines [ENTRIES][WAY_COUNT];
    pending_update_t waiting [$];
    int pointer [BANK_COUNT];
    logic [RESPONSE_WIDTH-1:0] response;
    $display("victim unique: cluster 1 reads each unique victim two slots behind its allocation while the victim entries fill");
    start_up();
    for (int k = 0; k < ENTRIES; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) begin
        lines[k][t] = make_line(32'h0078_1000 + 32'(k * 16 + t), 9'h060 + 9'(k));
        send(0, lines[k][t], REQ_READ_UNIQUE);
      end
    end
    wait_idle(5000, "victim unique set-up");
    pointer = '{0, 0};
    confirm_delay_min[0] = 1000000;
    confirm_delay_max[0] = 1000000;

    // Keep every confirmation back, so that each victim takes the next entry. The fifteenth reaches the
    // hold threshold, and the confirmation of entry 0 then lets the ring run again.
    for (int k = 0; k < ENTRIES; k++) begin
      int bank = int'(line_bank(lines[k][0]));
      int seen_before = back_inval_seen[0];
      line_t victim = lines[k][pointer[bank]];
      line_t line = make_line(32'h0078_2000 + 32'(k), 9'h060 + 9'(k));
      pending_update_t confirmation;
      longint gap;
      bit seen;
      at_cycle(cycle + 4);
      send(0, line, REQ_READ_UNIQUE);

      // Send the read one cycle later, which puts it two slots behind on the ring
      @(posedge clk);
      #0.1;
      response_of[1].delete(victim);
      send(1, victim, REQ_READ_SHARED);
      wait_back_invals(0, seen_before, 1, seen);
      if (!seen) begin
        bench_fail($sformatf("try %0d: no back-invalidate for the allocation of %h into a full set", k, line));
        break;
      end
      pointer[bank] = (pointer[bank] + 1) % WAY_COUNT;
      if (last_back_inval[0] != victim) bench_fail($sformatf("try %0d: back-invalidate of %h, expected the line under the pointer %h", k, last_back_inval[0], victim));
      if (!take_confirmation(0, last_back_inval[0], confirmation)) begin
        bench_fail($sformatf("try %0d: no confirmation waits for the back-invalidate of %h", k, last_back_inval[0]));
        break;
      end
      if (confirmation.update.victim_index != 4'(k)) bench_fail($sformatf("try %0d: victim %h took entry %0d, expected %0d", k, victim, confirmation.update.victim_index, k));
      waiting.push_back(confirmation);
      if (k == ENTRIES - 1) begin
        send_confirmations(0, waiting[0:0]);
        void'(waiting.pop_front());
      end
      wait_response(1, victim, 2000, response);
      gap = longint'(word_cycle_of[1][victim]) - longint'(word_cycle_of[0][line]);
      $display("  try %0d: victim %h in entry %0d, cluster 1's read %0d cycles after the allocation at the memory side, stop 0 partial %b",
               k, victim, confirmation.update.victim_index, gap, partial_in(response, 0));
      if (gap != 2) bench_fail($sformatf("try %0d: cluster 1's read reached the memory side %0d cycles after the allocation, expected 2", k, gap));
      if (!partial_in(response, 0).snooped || !partial_in(response, 0).unique_hit) begin
        bench_fail($sformatf("try %0d: read of unique victim %h in entry %0d, two slots behind its allocation, gave stop 0 partial %b", k, victim, k, partial_in(response, 0)));
      end
    end
    send_confirmations(0, waiting);
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;
    wait_idle(5000, "victim unique");
  endtask

  // Case: every victim entry keeps its line covered until its confirmation, the last two filled as the ring hold rises
  task automatic run_victim_lines();
    localparam int ENTRIES = 16;
    localparam int RUNNING = 14;
    line_t victims [ENTRIES];
    bit named [ENTRIES];
    pending_update_t waiting [$];
    pending_update_t first_two [$];
    logic [RESPONSE_WIDTH-1:0] response;
    bit seen;
    int seen_before;
    $display("victim lines: other clusters read every line that waits in stop 0's victim buffer");
    start_up();
    for (int k = 0; k < ENTRIES; k++) begin
      named[k] = 0;
      for (int t = 0; t < WAY_COUNT; t++) send(0, make_line(32'h0079_1000 + 32'(k * 16 + t), 9'h140 + 9'(k)), REQ_READ_SHARED);
    end
    wait_idle(5000, "victim lines set-up");
    confirm_delay_min[0] = 1000000;
    confirm_delay_max[0] = 1000000;

    // Fill entries 0 to 13 one victim at a time, with the ring running
    for (int k = 0; k < RUNNING; k++) begin
      pending_update_t confirmation;
      seen_before = back_inval_seen[0];
      send(0, make_line(32'h0079_2000 + 32'(k), 9'h140 + 9'(k)), REQ_READ_SHARED);
      wait_back_invals(0, seen_before, 1, seen);
      if (!seen || !take_confirmation(0, last_back_inval[0], confirmation)) begin
        bench_fail($sformatf("no back-invalidate with its confirmation for the allocation into full set %0d", k));
        break;
      end
      if (confirmation.update.victim_index != 4'(k)) bench_fail($sformatf("victim %h took entry %0d, expected %0d", last_back_inval[0], confirmation.update.victim_index, k));
      victims[k] = last_back_inval[0];
      named[k] = 1;
      waiting.push_back(confirmation);
    end

    // Read the fourteen lines from cluster 1
    for (int k = 0; k < RUNNING; k++) begin
      response_of[1].delete(victims[k]);
      send(1, victims[k], REQ_READ_SHARED);
    end
    for (int k = 0; k < RUNNING; k++) begin
      wait_response(1, victims[k], 2000, response);
      $display("  entry %0d: line %h, stop 0 partial %b", k, victims[k], partial_in(response, 0));
      if (!partial_in(response, 0).snooped) bench_fail($sformatf("read of %h, back-invalidated into victim entry %0d and not confirmed, missed stop 0", victims[k], k));
    end

    // Fill entries 14 and 15 back to back, then confirm entries 0 and 1 so that the ring runs again
    seen_before = back_inval_seen[0];
    send(0, make_line(32'h0079_2000 + 32'(RUNNING), 9'h140 + 9'(RUNNING)), REQ_READ_SHARED);
    send(0, make_line(32'h0079_2000 + 32'(RUNNING + 1), 9'h140 + 9'(RUNNING + 1)), REQ_READ_SHARED);
    wait_back_invals(0, seen_before, 2, seen);
    if (!seen) bench_fail($sformatf("%0d back-invalidates for two allocations into full sets as the victim buffer fills", back_inval_seen[0] - seen_before));
    for (int i = update_queue[0].size() - 1; i >= 0; i--) begin
      if (update_queue[0][i].update.kind == UPDATE_CONFIRM) begin
        victims[update_queue[0][i].update.victim_index] = update_queue[0][i].update.line_addr;
        named[update_queue[0][i].update.victim_index] = 1;
        waiting.push_back(update_queue[0][i]);
        update_queue[0].delete(i);
      end
    end
    for (int i = waiting.size() - 1; i >= 0; i--) begin
      if (waiting[i].update.victim_index < 2) begin
        first_two.push_back(waiting[i]);
        waiting.delete(i);
      end
    end
    send_confirmations(0, first_two);

    // Read the lines of the last two entries from cluster 2
    for (int k = RUNNING; k < ENTRIES; k++) begin
      if (!named[k]) begin
        bench_fail($sformatf("no back-invalidate named victim entry %0d", k));
        continue;
      end
      response_of[2].delete(victims[k]);
      send(2, victims[k], REQ_READ_SHARED);
      wait_response(2, victims[k], 2000, response);
      $display("  entry %0d: line %h, stop 0 partial %b", k, victims[k], partial_in(response, 0));
      if (!partial_in(response, 0).snooped) bench_fail($sformatf("read of %h, back-invalidated into victim entry %0d and not confirmed, missed stop 0", victims[k], k));
    end
    send_confirmations(0, waiting);
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;
    wait_idle(5000, "victim lines");
  endtask

  // Case: stops 1 to 3 each cover a unique victim that the next stop's cluster reads in the slot right behind its allocation
  task automatic run_victim_behind();
    localparam int DELAYS = 3;
    line_t lines [STOP_COUNT][DELAYS][WAY_COUNT];
    logic [RESPONSE_WIDTH-1:0] response;
    $display("victim behind: the next stop's cluster reads a unique victim in the slots behind its allocation");
    start_up();
    for (int owner = 1; owner < STOP_COUNT; owner++) begin
      for (int d = 0; d < DELAYS; d++) begin
        for (int t = 0; t < WAY_COUNT; t++) begin
          lines[owner][d][t] = make_line(32'h0069_1000 + 32'(owner * 256 + d * 16 + t), 9'h0C0 + 9'(8 * owner + 2 * d));
          send(owner, lines[owner][d][t], REQ_READ_UNIQUE);
        end
      end
    end
    wait_idle(5000, "victim behind set-up");

    // Send the read one to three cycles after the allocation, which orders it one slot ahead, one behind and two behind
    for (int owner = 1; owner < STOP_COUNT; owner++) begin
      int reader = owner - 1;
      int beside = 0;
      for (int d = 0; d < DELAYS; d++) begin
        line_t victim = lines[owner][d][d];
        line_t line = make_line(32'h0069_2000 + 32'(owner * 16 + d), 9'h0C0 + 9'(8 * owner + 2 * d));
        int seen_before = back_inval_seen[owner];
        longint unsigned start = cycle + 4;
        longint gap;
        bit seen;
        response_of[owner].delete(line);
        response_of[reader].delete(victim);
        at_cycle(start);
        send(owner, line, REQ_READ_UNIQUE);
        at_cycle(start + longint'(d) + 1);
        send(reader, victim, REQ_READ_SHARED);
        wait_response(owner, line, 2000, response);
        wait_response(reader, victim, 2000, response);
        wait_back_invals(owner, seen_before, 1, seen);
        if (!seen || last_back_inval[owner] != victim) bench_fail($sformatf("stop %0d delay %0d: back-invalidate of %h, expected the line under the pointer %h", owner, d + 1, last_back_inval[owner], victim));
        gap = longint'(word_cycle_of[reader][victim]) - longint'(word_cycle_of[owner][line]);
        if (gap == 1) beside++;
        $display("  stop %0d delay %0d: cluster %0d's read of %h %0d cycles after the allocation at the memory side, stop %0d partial %b",
                 owner, d + 1, reader, victim, gap, owner, partial_in(response, owner));
        if (!partial_in(response, owner).snooped || !partial_in(response, owner).unique_hit) begin
          bench_fail($sformatf("stop %0d: read of unique victim %h, ordered %0d cycles after its allocation, gave stop %0d partial %b, expected a unique hit",
                               owner, victim, gap, owner, partial_in(response, owner)));
        end
        wait_idle(3000, $sformatf("victim behind stop %0d delay %0d", owner, d + 1));
      end
      if (beside == 0) bench_fail($sformatf("no read of a stop %0d victim was ordered in the slot right behind its allocation", owner));
    end
  endtask

  // Case: a read of an unconfirmed unique victim waits in the lookup pipeline while the ring holds, the hold swept
  // across it. An older victim keeps entry 0, so that every victim of the sweep takes entry 1.
  task automatic run_victim_hold();
    localparam int TRIES = 6;
    localparam int FIRST_OFFSET = 3;
    line_t lines [TRIES+1][WAY_COUNT];
    pending_update_t oldest;
    logic [RESPONSE_WIDTH-1:0] response;
    $display("victim hold: cluster 2 reads stop 0's unique victims while stop 3's update queue holds the ring");
    start_up();
    for (int k = 0; k <= TRIES; k++) begin
      for (int t = 0; t < WAY_COUNT; t++) begin
        lines[k][t] = make_line(32'h0068_1000 + 32'(k * 16 + t), 9'h080 + 9'(2 * k));
        send(0, lines[k][t], REQ_READ_UNIQUE);
      end
    end
    wait_idle(5000, "victim hold set-up");
    confirm_delay_min[0] = 1000000;
    confirm_delay_max[0] = 1000000;

    // Back-invalidate one line of each set and keep its confirmation back until its read is done
    for (int k = 0; k <= TRIES; k++) begin
      pending_update_t confirmation;
      line_t victim = lines[k][k % WAY_COUNT];
      int seen_before = back_inval_seen[0];
      int entry = (k == 0) ? 0 : 1;
      longint unsigned start;
      bit seen;
      send(0, make_line(32'h0068_2000 + 32'(k), 9'h080 + 9'(2 * k)), REQ_READ_UNIQUE);
      wait_back_invals(0, seen_before, 1, seen);
      if (!seen || last_back_inval[0] != victim) bench_fail($sformatf("set %0d: back-invalidate of %h, expected the line under the pointer %h", k, last_back_inval[0], victim));
      if (!take_confirmation(0, last_back_inval[0], confirmation)) begin
        bench_fail($sformatf("set %0d: no confirmation waits for the back-invalidate of %h", k, last_back_inval[0]));
        break;
      end
      if (confirmation.update.victim_index != 4'(entry)) bench_fail($sformatf("set %0d: victim %h took entry %0d, expected %0d", k, victim, confirmation.update.victim_index, entry));
      wait_idle(3000, $sformatf("victim hold victim %0d", k));
      if (k == 0) begin
        oldest = confirmation;
        continue;
      end

      // Read the victim and hold the ring a swept number of cycles later
      start = cycle + 4;
      at_cycle(start);
      response_of[2].delete(victim);
      send(2, victim, REQ_READ_SHARED);
      at_cycle(start + longint'(FIRST_OFFSET + k - 1));
      hold_burst(3, 6, k);
      wait_idle(3000, $sformatf("victim hold try %0d", k));
      response = response_of[2].exists(victim) ? response_of[2][victim] : '0;
      $display("  try %0d: burst %0d cycles after the read was sent, stop 0 partial %b", k, FIRST_OFFSET + k - 1, partial_in(response, 0));
      if (!partial_in(response, 0).snooped || !partial_in(response, 0).unique_hit) begin
        bench_fail($sformatf("try %0d: read of unconfirmed unique victim %h in entry 1 with a hold %0d cycles after it gave stop 0 partial %b, expected a unique hit",
                             k, victim, FIRST_OFFSET + k - 1, partial_in(response, 0)));
      end
      send_confirmations(0, '{confirmation});
      wait_idle(3000, $sformatf("victim hold confirmation %0d", k));
    end
    send_confirmations(0, '{oldest});
    confirm_delay_min[0] = 2;
    confirm_delay_max[0] = 8;
    wait_idle(5000, "victim hold");
  endtask

  // Case: an eviction or a downgrade whose compare meets an allocation of the same set in the decision stage. The
  // allocation takes the way of the updated line, so only the overlay shows the compare that the line is gone.
  localparam int OVERLAY_OFFSETS = 14;

  function automatic line_t overlay_line(int stop, int key, int way);
    return make_line(32'h0066_0000 + 32'(stop * 4096 + key * 16 + way), 9'h100 + 9'(2 * key));
  endfunction

  task automatic overlay_case(input int stop, input int offset, input update_kind_t kind, input int key,
                              output bit victim_taken);
    line_t line = overlay_line(stop, key, WAY_COUNT);
    line_t updated = overlay_line(stop, key, 0);
    string name = (kind == UPDATE_EVICT) ? "eviction" : "downgrade";
    logic [RESPONSE_WIDTH-1:0] response;
    int reader = (stop + 1) % STOP_COUNT;
    int seen_before = back_inval_seen[stop];
    longint unsigned start = ((cycle + 8) / 7 + 1) * 7;

    // Request a new line of the full set and update way 0's line a swept number of cycles later
    at_cycle(start);
    send(stop, line, REQ_READ_UNIQUE);
    at_cycle(start + longint'(offset));
    send_update(stop, updated, kind);
    wait_response(stop, line, 2000, response);
    wait_cycles(40);
    victim_taken = back_inval_seen[stop] != seen_before;

    // Check that the new line is still in the filter
    response_of[reader].delete(line);
    send(reader, line, REQ_READ_SHARED);
    wait_response(reader, line, 2000, response);
    $display("  stop %0d %s %0d cycles after the request: %s, a read of the new line gives stop %0d partial %b",
             stop, name, offset, victim_taken ? "back-invalidate" : "no victim", stop, partial_in(response, stop));
    if (!partial_in(response, stop).snooped) begin
      bench_fail($sformatf("overlay: stop %0d lost %h, allocated over way 0 of %h, whose %s was sent %0d cycles after the request",
                           stop, line, updated, name, offset));
    end
    wait_cycles(20);
  endtask

  task automatic run_update_overlay();
    int victims;
    bit victim_taken;
    $display("update overlay: an update of a line whose way the stop's own allocation takes in the decision stage");
    start_up();
    for (int stop = 0; stop < STOP_COUNT; stop++) begin

      // Fill one set for each try, so that each allocation's victim is way 0
      for (int key = 0; key < 2 * OVERLAY_OFFSETS; key++) begin
        for (int t = 0; t < WAY_COUNT; t++) send(stop, overlay_line(stop, key, t), REQ_READ_UNIQUE);
      end
      wait_idle(5000, $sformatf("overlay set-up of stop %0d", stop));

      // Sweep each update kind across the allocation
      for (int k = 0; k < 2; k++) begin
        update_kind_t kind = (k == 0) ? UPDATE_EVICT : UPDATE_DOWNGRADE;
        victims = 0;
        for (int offset = 0; offset < OVERLAY_OFFSETS; offset++) begin
          overlay_case(stop, offset, kind, k * OVERLAY_OFFSETS + offset, victim_taken);
          victims += victim_taken;
        end
        if (kind == UPDATE_EVICT && (victims == 0 || victims == OVERLAY_OFFSETS)) begin
          bench_fail($sformatf("overlay: at stop %0d every eviction landed on the same side of the allocation", stop));
        end
      end
      wait_idle(5000, $sformatf("overlay at stop %0d", stop));
    end
  endtask

  // Run each test in a process of its own, started by its number, so that the simulator compiles the tests apart
  // rather than as one routine of many megabytes
  int current_test = -1;

  initial forever begin
    wait (current_test == 0);
    run_workload();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 1);
    run_stall();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 2);
    run_bank_budget();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 3);
    run_share();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 4);
    run_core_reset();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 5);
    run_apb_reset();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 6);
    run_victim();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 7);
    run_hold();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 8);
    run_registers();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 9);
    run_random();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 10);
    run_cancel();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 11);
    run_alloc_window();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 12);
    run_confirm_leak();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 13);
    run_fill_overtake();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 14);
    run_hold_capture();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 15);
    run_evict_race();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 16);
    run_victim_entries();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 17);
    run_evict_pending();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 18);
    run_victim_unique();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 19);
    run_victim_lines();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 20);
    run_apb_core_reset();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 21);
    run_write_back_race();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 22);
    run_update_starve();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 23);
    run_stall_bubble();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 24);
    run_victim_behind();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 25);
    run_victim_hold();
    current_test = -1;
  end

  initial forever begin
    wait (current_test == 26);
    run_update_overlay();
    current_test = -1;
  end

  // Watchdog
  initial begin
    #80000;
    $display("BENCH FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

  // Assert both resets with an edge, so that the synchronizers see it
  initial begin
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  initial begin
    model = new();
    for (int c = 0; c < STOP_COUNT; c++) begin
      req_valid[c] = 1'b0;
      req_data[c] = '0;
      snp_ready[c] = 1'b0;
      upd_valid[c] = 1'b0;
      upd_data[c] = '0;
      next_txn[c] = 8'd0;
      back_inval_seen[c] = 0;
      last_back_inval[c] = '0;
      back_inval_cycle[c] = 0;
      ordered_by_owner[c] = 0;
      first_ready_cycle[c] = 0;
      first_accept_cycle[c] = 0;
      offer_line[c] = '0;
    end
    mem_ready = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    default_behaviour();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    tag_salt = $urandom;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("trace=%h", model.trace_line)) model.tracing = 1;
    if ($test$plusargs("keep_fill")) keep_spoiled_fills = 1;
    if ($test$plusargs("evict_outstanding")) evict_outstanding = 1;
    if ($test$plusargs("pslverr_from_reset")) pslverr_from_reset = 1;
    if ($test$plusargs("keep_write_back_data")) keep_write_back_data = 1;

    // Run each test of a comma-separated list, each from its own reset
    begin
      string tests [$];
      int from = 0;
      int test_number;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          tests.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (tests[t]) begin
        if (t > 0) #0.3;
        test_number = -1;
        case (tests[t])
          "workload": test_number = 0;
          "stall": test_number = 1;
          "bank_budget": test_number = 2;
          "share": test_number = 3;
          "core_reset": test_number = 4;
          "apb_reset": test_number = 5;
          "victim": test_number = 6;
          "hold": test_number = 7;
          "registers": test_number = 8;
          "random": test_number = 9;
          "cancel": test_number = 10;
          "alloc_window": test_number = 11;
          "confirm_leak": test_number = 12;
          "fill_overtake": test_number = 13;
          "hold_capture": test_number = 14;
          "evict_race": test_number = 15;
          "victim_entries": test_number = 16;
          "evict_pending": test_number = 17;
          "victim_unique": test_number = 18;
          "victim_lines": test_number = 19;
          "apb_core_reset": test_number = 20;
          "write_back_race": test_number = 21;
          "update_starve": test_number = 22;
          "stall_bubble": test_number = 23;
          "victim_behind": test_number = 24;
          "victim_hold": test_number = 25;
          "update_overlay": test_number = 26;
          default: bench_fail($sformatf("unknown test %s", tests[t]));
        endcase
        if (test_number >= 0) begin
          current_test = test_number;
          wait (current_test < 0);
        end
      end
    end

    // Finish with everything accounted for
    void'(model.loose_ends(1));
    $display("  %0d holdings checks, %0d give-up checks, %0d %0d %0d %0d fills used once", holding_checks, give_up_checks, spoiled_fills[0], spoiled_fills[1], spoiled_fills[2], spoiled_fills[3]);
    $display("  %0d data checks; write backs: %0d with data, %0d without, %0d after a snoop took the line",
             data_checks, write_backs_with_data, write_backs_without_data, write_backs_after_loss);
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d ordered, %0d ambiguous lookups, %0d model errors, %0d bench errors",
             test_name, model.ordered_count, model.ambiguous_count, model.errors, bench_errors);
    if (model.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
