// Lock engine top-level testbench
`timescale 1ns/1ps

module lke_tb;
  import lke_ref_pkg::*;

  // Figures of the interface document
  localparam int FIRST_RESPONSE_CYCLES = 9;
  localparam int ISSUE_TO_SAMPLE       = 8;
  localparam int SCOREBOARD_HOLD       = 7;
  localparam int HEAD_TO_ISSUE_MAX     = 279;
  localparam int DEFERRED_WAIT_MAX     = 8;
  // Readies rise at this clk edge after rst_n rises (Izumora-LKE interface, Resets)
  localparam int READY_AFTER_RESET     = 136;
  localparam int READY_AFTER_RESET_MAX = 160;
  localparam int AXI_RESET_EXIT_EDGES  = 3;

  // Scoreboard slice of each port at SB_ENTRIES = 32
  localparam int SLICE_SURE_FREE = 8;
  localparam int SLICE_LIMIT     = 8;

  localparam int MAX_REQUESTS = 65536;
  localparam int MAX_PACKETS  = 1024;
  localparam int RING         = 64;
  localparam int ERROR_LIMIT  = 20;

  // Register offsets
  localparam bit [11:0] REG_ID                  = 12'h000;
  localparam bit [11:0] REG_STATUS              = 12'h004;
  localparam bit [11:0] REG_PARITY_INJECT       = 12'h010;
  localparam bit [11:0] REG_GRANT_COUNT         = 12'h020;
  localparam bit [11:0] REG_DEFERRED_COUNT      = 12'h024;
  localparam bit [11:0] REG_STALL_COUNT         = 12'h028;
  localparam bit [11:0] REG_RECIRC_COUNT        = 12'h02C;
  localparam bit [11:0] REG_REQUEST_ERROR_COUNT = 12'h030;
  localparam bit [11:0] REG_RELEASE_ERROR_COUNT = 12'h034;
  localparam bit [11:0] REG_PARITY_ERROR_COUNT  = 12'h038;
  localparam bit [11:0] REG_SB_PEAK             = 12'h03C;
  localparam bit [11:0] REG_ACCEPT_COUNT        = 12'h040;
`ifdef LKE_LARGE_TABLE
  localparam bit [31:0] ID_VALUE                = 32'h4C4B4512;
`else
  localparam bit [31:0] ID_VALUE                = 32'h4C4B4502;
`endif
  localparam bit [1:0]  RESP_OKAY               = 2'b00;
  localparam bit [1:0]  RESP_SLVERR             = 2'b10;

  // Request states
  localparam int ST_QUEUED      = 0;
  localparam int ST_OUTSTANDING = 1;
  localparam int ST_GRANT       = 2;
  localparam int ST_STALL       = 3;
  localparam int ST_DEFERRED    = 4;
  localparam int ST_RECIRC      = 5;
  localparam int ST_DROPPED     = 6;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  real period_ns = 0.909;

  // Request and response channels, indexed acq0, acq1, rel0, rel1
  logic        req_valid [4];
  logic        req_ready [4];
  logic [43:0] req_data  [4];
  logic        rsp_valid [4];
  logic [9:0]  rsp_data  [4];

  // AXI4-Lite
  logic        awvalid = 1'b0;
  logic        awready;
  logic [11:0] awaddr = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [1:0]  bresp;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [11:0] araddr = '0;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  lke_top dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .acq0_req_valid  (req_valid[0]),
    .acq0_req_ready  (req_ready[0]),
    .acq0_req_data   (req_data[0]),
    .acq0_rsp_valid  (rsp_valid[0]),
    .acq0_rsp_data   (rsp_data[0]),
    .acq1_req_valid  (req_valid[1]),
    .acq1_req_ready  (req_ready[1]),
    .acq1_req_data   (req_data[1]),
    .acq1_rsp_valid  (rsp_valid[1]),
    .acq1_rsp_data   (rsp_data[1]),
    .rel0_req_valid  (req_valid[2]),
    .rel0_req_ready  (req_ready[2]),
    .rel0_req_data   (req_data[2]),
    .rel0_rsp_valid  (rsp_valid[2]),
    .rel0_rsp_data   (rsp_data[2]),
    .rel1_req_valid  (req_valid[3]),
    .rel1_req_ready  (req_ready[3]),
    .rel1_req_data   (req_data[3]),
    .rel1_rsp_valid  (rsp_valid[3]),
    .rel1_rsp_data   (rsp_data[3]),
    .s_axi_awvalid   (awvalid),
    .s_axi_awready   (awready),
    .s_axi_awaddr    (awaddr),
    .s_axi_wvalid    (wvalid),
    .s_axi_wready    (wready),
    .s_axi_wdata     (wdata),
    .s_axi_wstrb     (wstrb),
    .s_axi_bvalid    (bvalid),
    .s_axi_bready    (bready),
    .s_axi_bresp     (bresp),
    .s_axi_arvalid   (arvalid),
    .s_axi_arready   (arready),
    .s_axi_araddr    (araddr),
    .s_axi_rvalid    (rvalid),
    .s_axi_rready    (rready),
    .s_axi_rdata     (rdata),
    .s_axi_rresp     (rresp)
  );

  // ------------------------------------------------------------------
  // Run state

  string test_name = "latency";
  int    seed = 1;
  int    errors = 0;
  int    cycle = 0;
  int    cycle_limit = 40000;
  int    ready_cycle = 0;
  bit [63:0] ready_random_state;
  int    axi_cycle = 0;
  bit    finished = 1'b0;
  bit [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int permille);
    return int'(random32() % 1000) < permille;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // ------------------------------------------------------------------
  // Request records

  int        req_port       [MAX_REQUESTS];
  bit [43:0] req_payload    [MAX_REQUESTS];
  int        req_op         [MAX_REQUESTS];
  bit        req_point      [MAX_REQUESTS];
  bit        req_malformed  [MAX_REQUESTS];
  bit [30:0] req_hash       [MAX_REQUESTS];
  bit [16:0] req_sb_key     [MAX_REQUESTS];
  int        req_not_before [MAX_REQUESTS];
  int        req_accept     [MAX_REQUESTS];
  int        req_head       [MAX_REQUESTS];
  int        req_issue      [MAX_REQUESTS];
  int        req_response   [MAX_REQUESTS];
  int        req_final      [MAX_REQUESTS];
  bit [1:0]  req_code       [MAX_REQUESTS];
  int        req_status     [MAX_REQUESTS];
  bit        req_probe      [MAX_REQUESTS];
  int        request_count = 0;
  int        reserved_edges [4][$];

  int send_queue  [4][$];
  int driving     [4];
  int outstanding [4][$];
  int history     [4][$];
  int idle_permille [4] = '{0, 0, 0, 0};

  typedef struct packed {
    bit [7:0] context_id;
    int       request_id;
    int       release_edge;
  } expected_deferred_t;

  expected_deferred_t expected_deferred [2][$];

  lke_bank_model banks [NUM_BANKS];
  counters_t counts;
  lke_counter_clear clear_model;
  lke_peak_register peak_model;
  bit [31:0] parity_inject_shadow = '0;

  // PARITY_INJECT writes by their BVALID edge B, each applied to the operations that issue from edge B-1 on
  typedef struct {
    int        apply_label;
    bit [31:0] value;
    int        generation;
  } inject_write_t;

  inject_write_t inject_writes [$];
  int            inject_generation = 0;

  // Per-edge rings for the delayed checks
  int        ring_issue_count [RING];
  int        ring_port_issues [4][RING];
  bit [16:0] ring_issue_key   [RING][4];
  int        ring_issue_bank  [RING][4];
  bit        ring_ready       [4][RING];
  bit        ring_deferred_busy [2][RING];

  // Counted events by edge, for the clear reports
  localparam int EVENT_GRANT         = 0;
  localparam int EVENT_DEFERRED      = 1;
  localparam int EVENT_STALL         = 2;
  localparam int EVENT_RECIRC        = 3;
  localparam int EVENT_REQUEST_ERROR = 4;
  localparam int EVENT_RELEASE_ERROR = 5;
  localparam int EVENT_PARITY_ERROR  = 6;
  localparam int EVENT_ACCEPT        = 7;
  int        ring_events      [RING][8];
  bit [3:0]  ring_event_ports [RING];
  bit        accept_due       [4] = '{0, 0, 0, 0};
  bit        malformed_due    [4] = '{0, 0, 0, 0};

  // Core reset tracking, in edge labels, with power-up as a reset whose edge R is edge 1
  int  core_reset_edge = 1;
  int  core_release_edge = -1000000;
  int  core_up_from = 1000000000;
  bit  core_in_reset = 1'b1;
  bit  core_flushed = 1'b0;
  bit  core_waiting_ready = 1'b1;
  int  core_ready_rises = 0;
  bit  accepted_at_up [4] = '{0, 0, 0, 0};
  int  round_robin_last [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};

  // AXI reset tracking, in axi edge labels, with power-up as for the core
  int  axi_reset_edge = 1;
  int  axi_release_edge = 1000000000;
  bit  axi_in_reset = 1'b1;

  // Statistics
  int  accepted_total = 0;
  int  responses_total = 0;
  int  last_progress_cycle = 0;
  int  window_start = -1;
  int  window_end = -1;
  int  window_accepts = 0;
  int  deferred_wait_max = 0;
  int  latency_min [8];
  int  latency_max [8];

  // ------------------------------------------------------------------
  // Clocks: axi_clk rises with every other rising edge of clk

  initial begin : clock_generator
    real half;
    bit  axi_phase;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    half = period_ns / 2.0;
    axi_phase = 1'b0;
    forever begin
      #(half);
      clk = 1'b1;
      axi_clk = ~axi_phase;
      axi_phase = ~axi_phase;
      #(half);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Request creation

  function automatic int new_request(int port, bit [43:0] data, int not_before);
    int id;
    decoded_t decoded;
    if (request_count >= MAX_REQUESTS) begin
      fail("testbench request table full");
      return 0;
    end
    id = request_count;
    request_count++;
    decoded = decode(port, data);
    req_port[id] = port;
    req_payload[id] = data;
    req_op[id] = decoded.op;
    req_point[id] = decoded.lock_point;
    req_malformed[id] = decoded.malformed;
    req_hash[id] = key_hash(data[31:0]);
    req_sb_key[id] = {decoded.lock_point, req_hash[id][15:0]};
    req_not_before[id] = not_before;
    req_accept[id] = -1;
    req_head[id] = -1;
    req_issue[id] = -1;
    req_response[id] = -1;
    req_final[id] = -1;
    req_code[id] = 2'b00;
    req_status[id] = ST_QUEUED;
    req_probe[id] = 1'b0;
    send_queue[port].push_back(id);
    return id;
  endfunction

  // Send a well-formed request on a port
  function automatic int send(int port, bit [2:0] opcode, bit [7:0] context_id, bit [31:0] key,
                              int delay = 0);
    return new_request(port, make_request(port_lock_point(port), opcode, context_id, key), cycle + delay);
  endfunction

  function automatic bit is_final(int id);
    return req_status[id] == ST_GRANT || req_status[id] == ST_DEFERRED ||
           req_status[id] == ST_RECIRC || req_status[id] == ST_DROPPED;
  endfunction

  function automatic bit answered(int id);
    return req_status[id] != ST_QUEUED && req_status[id] != ST_OUTSTANDING;
  endfunction

  // ------------------------------------------------------------------
  // Drive phase

  // Whether a port is kept free for a probe that must issue on a planned edge
  function automatic bit port_reserved(int p);
    foreach (reserved_edges[p][i]) begin
      if (cycle >= reserved_edges[p][i] - 20 && cycle <= reserved_edges[p][i] - 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic drive_phase();
    traffic_step();
    for (int p = 0; p < 4; p++) begin
      if (driving[p] < 0 && !chance(idle_permille[p])) begin
        for (int i = 0; i < send_queue[p].size(); i++) begin
          if (driving[p] < 0 && req_not_before[send_queue[p][i]] <= cycle &&
              (req_probe[send_queue[p][i]] || !port_reserved(p))) begin
            driving[p] = send_queue[p][i];
            send_queue[p].delete(i);
          end
        end
      end
      req_valid[p] = driving[p] >= 0;
      if (driving[p] >= 0) req_data[p] = req_payload[driving[p]];
      else req_data[p] = {random32()[11:0], random32()};
    end
  endtask

  // ------------------------------------------------------------------
  // Sample phase, for the values that edge "label" samples

  function automatic int slot(int label);
    return ((label % RING) + RING) % RING;
  endfunction

  function automatic void clear_ring_slot(int label);
    int s;
    s = slot(label);
    ring_issue_count[s] = 0;
    for (int p = 0; p < 4; p++) begin
      ring_port_issues[p][s] = 0;
      ring_issue_key[s][p] = '0;
      ring_issue_bank[s][p] = -1;
      ring_ready[p][s] = 1'b0;
    end
    ring_deferred_busy[0][s] = 1'b0;
    ring_deferred_busy[1][s] = 1'b0;
  endfunction

  function automatic void flush_core();
    for (int p = 0; p < 4; p++) begin
      foreach (outstanding[p][i]) req_status[outstanding[p][i]] = ST_DROPPED;
      outstanding[p].delete();
      history[p].delete();
    end
    for (int lp = 0; lp < 2; lp++) begin
      foreach (expected_deferred[lp][i]) req_status[expected_deferred[lp][i].request_id] = ST_DROPPED;
      expected_deferred[lp].delete();
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      foreach (banks[b].waiters[i]) req_status[banks[b].waiters[i].request_id] = ST_DROPPED;
      banks[b].clear();
    end
    counts = '0;
    for (int i = 0; i < RING; i++) clear_ring_slot(i);
    for (int p = 0; p < 4; p++) begin
      accepted_at_up[p] = 1'b0;
      accept_due[p] = 1'b0;
      malformed_due[p] = 1'b0;
    end
    for (int b = 0; b < NUM_BANKS; b++) round_robin_last[b] = -1;
    core_flushed = 1'b1;
  endfunction

  // Check an operation's issue against the scoreboard, arbiter and age order
  function automatic void check_issue(int id, int issue_edge);
    int p;
    p = req_port[id];
    if (req_head[id] < 0) begin
      fail($sformatf("%s request %0d answered before it reached the head", port_name(p), id));
      return;
    end
    if (issue_edge < req_head[id] + 1)
      fail($sformatf("%s request %0d issued at edge %0d, before its head cycle %0d ended (response too early)",
                     port_name(p), id, issue_edge, req_head[id]));
    if (issue_edge - req_head[id] > HEAD_TO_ISSUE_MAX)
      fail($sformatf("%s request %0d waited %0d cycles at the head (bound %0d)",
                     port_name(p), id, issue_edge - req_head[id], HEAD_TO_ISSUE_MAX));

    // One operation per lock in flight
    for (int back = 1; back <= SCOREBOARD_HOLD; back++) begin
      int s;
      s = slot(issue_edge - back);
      for (int q = 0; q < 4; q++) begin
        if (ring_issue_bank[s][q] >= 0 && ring_issue_key[s][q] == req_sb_key[id])
          fail($sformatf("%s request %0d issued %0d cycles after %s on the same lock point and h[15:0]",
                         port_name(p), id, back, port_name(q)));
      end
    end

    // One operation per bank and edge
    for (int q = 0; q < 4; q++) begin
      if (q != p && ring_issue_bank[slot(issue_edge)][q] == int'(req_hash[id][2:0]))
        fail($sformatf("%s and %s issued to bank %0d at the same edge", port_name(q), port_name(p),
                       req_hash[id][2:0]));
    end

    // Slice occupancy
    begin
      int in_flight;
      in_flight = 0;
      for (int back = 1; back < SCOREBOARD_HOLD; back++) in_flight += ring_port_issues[p][slot(issue_edge - back)];
      if (in_flight + 1 > SLICE_LIMIT) fail($sformatf("%s has %0d operations in flight", port_name(p), in_flight + 1));
    end

    // Age order among heads of one lock
    for (int q = 0; q < 4; q++) begin
      if (q != p && outstanding[q].size() > 0) begin
        int other;
        other = outstanding[q][0];
        if (req_head[other] >= 0 && req_head[other] <= issue_edge - 1 && req_sb_key[other] == req_sb_key[id] &&
            (req_head[other] < req_head[id] || (req_head[other] == req_head[id] && q < p)))
          fail($sformatf("%s request %0d issued ahead of the older head %0d on %s with the same lock",
                         port_name(p), id, other, port_name(q)));
      end
    end

    // Record the issue
    ring_issue_count[slot(issue_edge)]++;
    ring_port_issues[p][slot(issue_edge)]++;
    ring_issue_key[slot(issue_edge)][p] = req_sb_key[id];
    ring_issue_bank[slot(issue_edge)][p] = int'(req_hash[id][2:0]);
  endfunction

  function automatic void note_event(int label, int kind, int port);
    ring_events[slot(label)][kind]++;
    ring_event_ports[slot(label)][port] = 1'b1;
  endfunction

  function automatic void count_response(bit [1:0] code, int port, int label);
    case (code)
      CODE_GRANT:    counts.grant++;
      CODE_DEFERRED: counts.deferred++;
      CODE_STALL:    counts.stall++;
      default:       counts.recirc++;
    endcase
    note_event(label, int'(code), port);
  endfunction

  function automatic void immediate_response(int p, bit [1:0] code, bit [7:0] context_id, int label);
    int id;
    int issue_edge;
    result_t result;
    if (outstanding[p].size() == 0) begin
      fail($sformatf("%s response %s ctx %0h with no request outstanding", port_name(p), code_name(code), context_id));
      return;
    end
    id = outstanding[p].pop_front();
    issue_edge = label - ISSUE_TO_SAMPLE;
    req_issue[id] = issue_edge;
    req_response[id] = label;
    check_issue(id, issue_edge);
    if (outstanding[p].size() > 0 && req_head[outstanding[p][0]] < 0)
      req_head[outstanding[p][0]] = (req_accept[outstanding[p][0]] > issue_edge) ? req_accept[outstanding[p][0]] : issue_edge;

    // Compare with the reference model
    result = banks[req_hash[id][2:0]].execute(req_op[id], req_point[id], req_payload[id][39:32],
                                              req_hash[id][30:3], id, issue_edge, label, code);
    if (result.inconsistent) fail($sformatf("reference model lost the waiters of request %0d", id));
    if (result.undecided)
      fail($sformatf("request %0d issued in the expiry window of a lost way with outcomes that look alike", id));
    if (code != result.code || context_id != req_payload[id][39:32])
      fail($sformatf("%s request %0d (op %0d key %h ctx %h bank %0d set %0d): got %s ctx %h, expected %s",
                     port_name(p), id, req_op[id], req_payload[id][31:0], req_payload[id][39:32],
                     req_hash[id][2:0], set_of(req_hash[id]), code_name(code), context_id, code_name(result.code)));
    req_code[id] = code;
    case (code)
      CODE_GRANT:  req_status[id] = ST_GRANT;
      CODE_STALL:  req_status[id] = ST_STALL;
      default:     req_status[id] = ST_RECIRC;
    endcase
    if (code != CODE_STALL) req_final[id] = label;
    count_response(code, p, label);
    if (result.release_error) begin
      counts.release_error++;
      note_event(label, EVENT_RELEASE_ERROR, p);
    end
    if (result.parity_error) begin
      counts.parity_error++;
      counts.parity_sticky = 1'b1;
      note_event(label, EVENT_PARITY_ERROR, p);
    end
    if (result.inject_taken && result.inject_generation == inject_generation) parity_inject_shadow[0] = 1'b0;
    if (result.deferred) begin
      expected_deferred_t entry;
      entry.context_id = result.deferred_context;
      entry.request_id = result.deferred_request_id;
      entry.release_edge = label;
      expected_deferred[result.deferred_lock_point].push_back(entry);
    end
  endfunction

  // Take a PARITY_INJECT write whose BVALID rose at edge B. A take clears the read-back arm only when it took
  // the arm of the last write.
  function automatic void note_inject_write(int response_edge, bit [31:0] value);
    inject_write_t write;
    inject_generation++;
    parity_inject_shadow = value & 32'h71;
    write.apply_label = response_edge - 1 + ISSUE_TO_SAMPLE;
    write.value = value;
    write.generation = inject_generation;
    inject_writes.push_back(write);
  endfunction

  // Replace the banks' arm for the operations whose responses this edge samples and later
  function automatic void apply_inject_writes(int label);
    while (inject_writes.size() > 0 && inject_writes[0].apply_label <= label) begin
      inject_write_t write;
      write = inject_writes.pop_front();
      for (int b = 0; b < NUM_BANKS; b++) banks[b].inject_pending = 1'b0;
      if (write.value[0]) begin
        banks[write.value[6:4]].inject_pending = 1'b1;
        banks[write.value[6:4]].inject_generation = write.generation;
      end
    end
  endfunction

  function automatic void deferred_response(int p, bit [7:0] context_id, int label);
    expected_deferred_t entry;
    int wait_cycles;
    if (expected_deferred[p].size() == 0) begin
      fail($sformatf("%s DEFERRED ctx %h that no release produced", port_name(p), context_id));
      return;
    end
    entry = expected_deferred[p].pop_front();
    if (entry.context_id != context_id)
      fail($sformatf("%s DEFERRED ctx %h, expected ctx %h (lost or reordered grant)", port_name(p), context_id,
                     entry.context_id));
    wait_cycles = label - entry.release_edge;
    if (wait_cycles > deferred_wait_max) deferred_wait_max = wait_cycles;
    if (entry.request_id >= 0) begin
      if (req_status[entry.request_id] != ST_STALL)
        fail($sformatf("%s DEFERRED for request %0d that had no STALL", port_name(p), entry.request_id));
      req_status[entry.request_id] = ST_DEFERRED;
      req_final[entry.request_id] = label;
    end
    for (int e = entry.release_edge - 2; e <= label + 2; e++) ring_deferred_busy[p][slot(e)] = 1'b1;
    count_response(CODE_DEFERRED, p, label);
  endfunction

  // Head of a port at an edge, from the records still in the history
  function automatic int head_at(int p, int edge_label);
    foreach (history[p][i]) begin
      int id;
      id = history[p][i];
      if (req_issue[id] < 0 || req_issue[id] >= edge_label) begin
        if (req_head[id] >= 0 && req_head[id] <= edge_label - 1) return id;
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic bit core_window_ok(int label);
    if (label < core_up_from) return 1'b0;
    if (core_reset_edge >= core_up_from && label >= core_reset_edge - 10) return 1'b0;
    return 1'b1;
  endfunction

  // Delayed checks of edge d: registered ready and work-conserving issue
  // Whether a head at edge d is held back by its scoreboard slice, an operation in flight on its lock,
  // another head of its lock or deferred grants of its acquire port
  function automatic bit head_blocked(int p, int head, int d, int heads [4]);
    int in_flight;
    in_flight = 0;
    for (int back = 1; back <= SCOREBOARD_HOLD; back++) begin
      int s;
      s = slot(d - back);
      in_flight += ring_port_issues[p][s];
      for (int q = 0; q < 4; q++) begin
        if (ring_issue_bank[s][q] >= 0 && ring_issue_key[s][q] == req_sb_key[head]) return 1'b1;
      end
    end
    if (in_flight >= SLICE_SURE_FREE) return 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (q != p && heads[q] >= 0 && req_sb_key[heads[q]] == req_sb_key[head]) return 1'b1;
    end
    if (p < 2) begin
      if (ring_deferred_busy[p][slot(d)]) return 1'b1;
      if (expected_deferred[p].size() > 0 && expected_deferred[p][0].release_edge - 2 <= d) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Work-conserving issue and round-robin order per bank at edge d
  function automatic void check_arbitration(int d);
    int heads [4];
    bit free_to_go [4];
    for (int p = 0; p < 4; p++) begin
      heads[p] = head_at(p, d);
      free_to_go[p] = 1'b0;
    end
    for (int p = 0; p < 4; p++) begin
      if (heads[p] >= 0) free_to_go[p] = !head_blocked(p, heads[p], d, heads);
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      int contenders;
      bit all_free;
      int winner;
      contenders = 0;
      all_free = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (heads[p] >= 0 && int'(req_hash[heads[p]][2:0]) == b) begin
          contenders++;
          all_free &= free_to_go[p];
        end
      end
      winner = -1;
      if (contenders == 1 && all_free) begin
        for (int p = 0; p < 4; p++) if (heads[p] >= 0 && int'(req_hash[heads[p]][2:0]) == b) winner = p;
      end else if (contenders > 1 && all_free && round_robin_last[b] >= 0) begin
        for (int k = 1; k <= 4 && winner < 0; k++) begin
          int p;
          p = (round_robin_last[b] + k) % 4;
          if (heads[p] >= 0 && int'(req_hash[heads[p]][2:0]) == b) winner = p;
        end
      end
      if (winner >= 0 && req_issue[heads[winner]] != d)
        fail($sformatf("%s head %0d (bank %0d) did not issue at edge %0d although %s", port_name(winner),
                       heads[winner], b, d, contenders == 1 ? "nothing held it back" : "the round robin chose it"));
    end
    for (int q = 0; q < 4; q++) begin
      if (ring_issue_bank[slot(d)][q] >= 0) round_robin_last[ring_issue_bank[slot(d)][q]] = q;
    end
  endfunction

  function automatic void delayed_checks(int d);
    if (!core_window_ok(d) || !core_window_ok(d + 1)) return;
    if (core_window_ok(d - SCOREBOARD_HOLD - 2)) check_arbitration(d);
    else begin
      for (int q = 0; q < 4; q++) begin
        if (ring_issue_bank[slot(d)][q] >= 0) round_robin_last[ring_issue_bank[slot(d)][q]] = q;
      end
    end
    for (int p = 0; p < 4; p++) begin
      int occupancy;
      occupancy = 0;
      foreach (history[p][i]) begin
        int id;
        id = history[p][i];
        if (req_accept[id] <= d && (req_issue[id] < 0 || req_issue[id] > d)) occupancy++;
      end
      if (ring_ready[p][slot(d + 1)] != (occupancy <= 1))
        fail($sformatf("%s ready %0b after edge %0d with %0d requests in its buffer", port_name(p),
                       ring_ready[p][slot(d + 1)], d, occupancy));

      // Retire old records
      while (history[p].size() > 0 && req_issue[history[p][0]] >= 0 && req_issue[history[p][0]] < d - 20)
        void'(history[p].pop_front());
    end
  endfunction

  task automatic sample_phase(int label);
    bit ready_now [4];
    bit rsp_now [4];
    bit [9:0] rsp_value [4];
    int occupancy;

    clear_ring_slot(label + 20);
    for (int k = 0; k < 8; k++) ring_events[slot(label)][k] = 0;
    ring_event_ports[slot(label)] = '0;
    for (int p = 0; p < 4; p++) begin
      ready_now[p] = req_ready[p];
      rsp_now[p] = rsp_valid[p];
      rsp_value[p] = rsp_data[p];
      if (core_flushed && !core_in_reset && label > core_reset_edge + 2) begin
        if ($isunknown(req_ready[p]) || $isunknown(rsp_valid[p]) || (rsp_valid[p] && $isunknown(rsp_data[p])))
          fail($sformatf("%s outputs unknown", port_name(p)));
      end
      ring_ready[p][slot(label)] = ready_now[p];
    end

    // Core reset state
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_reset_edge = label;
      core_waiting_ready = 1'b1;
      clear_model.core_reset();
      $display("cycle %0d: core reset asserted, reset register edge %0d", cycle, label);
    end
    if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_release_edge = label;
      for (int b = 0; b < NUM_BANKS; b++) banks[b].hold_off_until = label + HOLD_OFF_EDGES;
    end

    // Readies during and after a core reset
    if (core_waiting_ready && label > core_reset_edge) begin
      bit any_ready;
      bit all_ready;
      any_ready = 1'b0;
      all_ready = 1'b1;
      for (int p = 0; p < 4; p++) begin
        any_ready |= ready_now[p];
        all_ready &= ready_now[p];
      end
      if (any_ready) begin
        if (!all_ready) fail("request readies did not rise together after reset");
        // The readies rose one edge before this label, and the release label is already the first
        // edge after rst_n rises, so the difference counts edges as the specification does.
        if (core_in_reset)
          fail($sformatf("request ready high at edge %0d while rst_n is low", label));
        else if (label - core_release_edge != READY_AFTER_RESET)
          fail($sformatf("request readies rose at edge %0d after rst_n rose, expected edge %0d",
                         label - core_release_edge, READY_AFTER_RESET));
        core_waiting_ready = 1'b0;
        core_up_from = label;
        core_ready_rises++;
        $display("cycle %0d: request readies up, %0d edges after reset release", cycle, label - core_release_edge);
      end else if (!core_in_reset && label > core_release_edge + READY_AFTER_RESET_MAX) begin
        fail("request readies still low long after reset");
        core_waiting_ready = 1'b0;
      end
    end

    // Count the requests that transferred at the edge before
    for (int p = 0; p < 4; p++) begin
      if (accept_due[p]) begin
        counts.accept++;
        note_event(label, EVENT_ACCEPT, p);
      end
      if (malformed_due[p]) begin
        counts.request_error++;
        note_event(label, EVENT_REQUEST_ERROR, p);
      end
      accept_due[p] = 1'b0;
      malformed_due[p] = 1'b0;
    end

    // Handshakes
    for (int p = 0; p < 4; p++) begin
      if (req_valid[p] && ready_now[p]) begin
        int id;
        id = driving[p];
        driving[p] = -1;
        if (core_waiting_ready && label > core_reset_edge) begin
          fail($sformatf("%s handshake at edge %0d while the core is in reset", port_name(p), label));
          req_status[id] = ST_DROPPED;
        end else if (core_in_reset && label == core_reset_edge) begin
          req_status[id] = ST_DROPPED;
        end else begin
          req_accept[id] = label;
          req_status[id] = ST_OUTSTANDING;
          if (label == core_up_from) accepted_at_up[p] = 1'b1;
          req_head[id] = (outstanding[p].size() == 0) ? label : -1;
          outstanding[p].push_back(id);
          history[p].push_back(id);
          accepted_total++;
          accept_due[p] = 1'b1;
          malformed_due[p] = req_malformed[id];
          if (label >= window_start && label < window_end) window_accepts++;
          last_progress_cycle = cycle;
        end
      end
    end

    // Ignore responses from the power-up state
    if (!core_flushed) begin
      for (int p = 0; p < 4; p++) rsp_now[p] = 1'b0;
    end

    // Responses during reset
    if (core_flushed && core_waiting_ready && label > core_reset_edge + 1) begin
      for (int p = 0; p < 4; p++) begin
        if (rsp_now[p]) fail($sformatf("%s response at edge %0d while the core is in reset", port_name(p), label));
        rsp_now[p] = 1'b0;
      end
    end

    apply_inject_writes(label);

    // Immediate responses first, then deferred grants
    for (int p = 0; p < 4; p++) begin
      if (rsp_now[p] && (p >= 2 || rsp_value[p][9:8] != CODE_DEFERRED)) begin
        if (p >= 2 && rsp_value[p][9:8] == CODE_STALL)
          fail($sformatf("%s answered %s", port_name(p), code_name(rsp_value[p][9:8])));
        immediate_response(p, rsp_value[p][9:8], rsp_value[p][7:0], label);
        responses_total++;
        last_progress_cycle = cycle;
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (rsp_now[p] && rsp_value[p][9:8] == CODE_DEFERRED) begin
        deferred_response(p, rsp_value[p][7:0], label);
        responses_total++;
        last_progress_cycle = cycle;
      end
    end

    // Cancel everything in flight once the reset register has acted
    if (core_in_reset && label == core_reset_edge + 1) flush_core();
    if (core_waiting_ready && label == core_reset_edge + 1 && !core_in_reset) flush_core();

    // Bounds on grants and first responses
    for (int lp = 0; lp < 2; lp++) begin
      if (expected_deferred[lp].size() > 0 && label - expected_deferred[lp][0].release_edge > DEFERRED_WAIT_MAX) begin
        fail($sformatf("%s DEFERRED ctx %h not delivered %0d cycles after its release", port_name(lp),
                       expected_deferred[lp][0].context_id, label - expected_deferred[lp][0].release_edge));
        void'(expected_deferred[lp].pop_front());
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (outstanding[p].size() > 0) begin
        int id;
        id = outstanding[p][0];
        if (req_head[id] >= 0 && label > req_head[id] + HEAD_TO_ISSUE_MAX + ISSUE_TO_SAMPLE + 1) begin
          fail($sformatf("%s request %0d has no first response %0d cycles after reaching the head",
                         port_name(p), id, label - req_head[id]));
          req_status[id] = ST_DROPPED;
          void'(outstanding[p].pop_front());
          if (outstanding[p].size() > 0) req_head[outstanding[p][0]] = label;
        end
      end
    end

    // Scoreboard occupancy after edge label - 8, once all its issues are known
    occupancy = 0;
    for (int back = 0; back < SCOREBOARD_HOLD; back++) occupancy += ring_issue_count[slot(label - ISSUE_TO_SAMPLE - back)];
    if (core_window_ok(label - ISSUE_TO_SAMPLE) && occupancy > counts.scoreboard_peak &&
        clear_model.peak_counts(label - ISSUE_TO_SAMPLE))
      counts.scoreboard_peak = occupancy;

    counter_clear_phase(label);
    settle_peak(label, occupancy);

    delayed_checks(label - 10);
  endtask

  initial begin : cycle_loop
    for (int p = 0; p < 4; p++) begin
      driving[p] = -1;
      req_valid[p] = 1'b0;
      req_data[p] = '0;
    end
    for (int i = 0; i < RING; i++) clear_ring_slot(i);
    forever begin
      @(posedge clk);
      cycle++;
      #(period_ns * 0.1);
      drive_phase();
      #(period_ns * 0.8);
      sample_phase(cycle + 1);
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master

  bit        axi_write_request = 1'b0;
  bit        axi_write_busy = 1'b0;
  bit [11:0] axi_write_address;
  bit [31:0] axi_write_value;
  bit [3:0]  axi_write_strobe;
  int        axi_write_aw_delay;
  int        axi_write_w_delay;
  int        axi_write_b_delay;
  bit        axi_write_aw_done;
  bit        axi_write_w_done;
  int        axi_write_age;
  int        axi_write_b_age;
  bit        axi_write_done = 1'b0;
  bit        axi_write_aborted;
  bit [1:0]  axi_write_result;

  bit        axi_read_request = 1'b0;
  bit        axi_read_busy = 1'b0;
  bit [11:0] axi_read_address;
  int        axi_read_r_delay;
  bit        axi_read_ar_done;
  int        axi_read_age;
  bit        axi_read_done = 1'b0;
  bit        axi_read_aborted;
  bit [1:0]  axi_read_result;
  bit [31:0] axi_read_value;

  int  axi_max_delay = 0;
  int  axi_edge_label = 1;
  int  axi_write_start_edge = 0;
  int  axi_read_start_edge = 0;
  bit  last_bvalid_stall = 1'b0;
  bit  last_rvalid_stall = 1'b0;
  bit [1:0]  last_bresp;
  bit [33:0] last_r;

  // Counter clears
  bit        bvalid_before = 1'b0;
  int        last_response_edge = 0;
  int        clear_reports [$];
  int        clear_coverage [3][8];
  int        clears_all_ports = 0;
  int        clears_seen = 0;
  string     event_names [8] = '{"grant", "deferred", "stall", "recirc", "request error", "release error",
                                 "parity error", "accept"};

  function automatic string edge_events(int label);
    string text;
    text = "";
    for (int k = 0; k < 8; k++) begin
      if (ring_events[slot(label)][k] > 0) text = {text, $sformatf(" %s %0d", event_names[k], ring_events[slot(label)][k])};
    end
    if (text == "") text = " none";
    return $sformatf("%s, ports %b", text, ring_event_ports[slot(label)]);
  endfunction

  // Core out of reset before an edge
  function automatic bit core_up_before(int edge_label);
    return core_reset_edge > edge_label || (!core_in_reset && edge_label > core_release_edge + 2);
  endfunction

  // Counter values after each edge
  counters_t counter_history [RING];
  bit        exact_reads = 1'b0;
  bit        rvalid_before = 1'b0;
  int        last_read_edge = 0;
  int        last_clear_edge = -1;
  int        exact_reads_checked = 0;

  function automatic void check_read(bit [11:0] address, bit [31:0] value, int valid_edge);
    counters_t held;
    longint expected;
    string name;
    held = counter_history[slot(valid_edge - 1)];
    case (address)
      REG_GRANT_COUNT:         begin expected = held.grant;         name = "GRANT_COUNT"; end
      REG_DEFERRED_COUNT:      begin expected = held.deferred;      name = "DEFERRED_COUNT"; end
      REG_STALL_COUNT:         begin expected = held.stall;         name = "STALL_COUNT"; end
      REG_RECIRC_COUNT:        begin expected = held.recirc;        name = "RECIRC_COUNT"; end
      REG_REQUEST_ERROR_COUNT: begin expected = held.request_error; name = "REQUEST_ERROR_COUNT"; end
      REG_RELEASE_ERROR_COUNT: begin expected = held.release_error; name = "RELEASE_ERROR_COUNT"; end
      REG_PARITY_ERROR_COUNT:  begin expected = held.parity_error;  name = "PARITY_ERROR_COUNT"; end
      REG_ACCEPT_COUNT:        begin expected = held.accept;        name = "ACCEPT_COUNT"; end
      REG_SB_PEAK: begin
        note_peak_read(value, valid_edge - 1);
        return;
      end
      default: return;
    endcase
    exact_reads_checked++;
    if (value != 32'(expected))
      fail($sformatf("%s read with RVALID at edge %0d (last clear at edge %0d) returned %0d, expected %0d", name,
                     valid_edge, last_clear_edge, value, expected));
  endfunction

  // SB_PEAK by edge
  // An edge's value is settled once the issues of the cycle two edges before it are known, six edges after it.
  // Reads of SB_PEAK wait until then.
  localparam int PEAK_SETTLE = ISSUE_TO_SAMPLE - 2;

  typedef struct {
    int        read_edge;
    bit [31:0] value;
    int        watch_edge;
  } peak_read_t;

  bit         peak_zeroed [RING];
  peak_read_t peak_reads [$];
  int         peak_reads_checked = 0;
  int         peak_reads_unknown = 0;
  int         peak_watch_edge = -1;

  function automatic void note_peak_read(bit [31:0] value, int read_edge);
    peak_read_t read;
    read.read_edge = read_edge;
    read.value = value;
    read.watch_edge = peak_watch_edge;
    peak_reads.push_back(read);
  endfunction

  // Settle edge label - 6 from the occupancy of the cycle that began at label - 8
  function automatic void settle_peak(int label, int occupancy);
    int settled;
    int cycle_start;
    bit known;
    settled = label - PEAK_SETTLE;
    cycle_start = label - ISSUE_TO_SAMPLE;
    known = !(core_reset_edge >= core_up_from && cycle_start >= core_reset_edge - 10 && cycle_start < core_reset_edge);
    peak_model.settle(settled, peak_zeroed[slot(settled)], occupancy, known);

    // Compare the reads of settled edges
    while (peak_reads.size() > 0 && peak_reads[0].read_edge <= settled) begin
      peak_read_t read;
      read = peak_reads.pop_front();
      if (!peak_model.is_known(read.read_edge)) begin
        peak_reads_unknown++;
        if (read.watch_edge >= 0)
          fail($sformatf("SB_PEAK read with RVALID at edge %0d has no known value in the model", read.read_edge + 1));
        continue;
      end
      peak_reads_checked++;
      if (read.watch_edge >= 0) note_watched_read(read.read_edge - read.watch_edge, read.value);
      if (read.value != 32'(peak_model.at(read.read_edge)))
        fail($sformatf("SB_PEAK read with RVALID at edge %0d (%s) returned %0d, expected %0d", read.read_edge + 1,
                       read.watch_edge >= 0 ? {"value after ", edge_from_b(read.read_edge - read.watch_edge)}
                                            : $sformatf("last clear at edge %0d", last_clear_edge),
                       read.value, peak_model.at(read.read_edge)));
    end
  endfunction

  function automatic void counter_clear_phase(int label);
    bit acted;
    if (bvalid === 1'b1 && !bvalid_before) begin
      last_response_edge = label - 1;
      if (axi_write_busy && axi_write_aw_done && axi_write_w_done && axi_write_address == REG_STATUS) begin
        if (clear_model.status_write(label - 1, axi_write_value, axi_write_strobe, core_up_before(label - 1)))
          $display("cycle %0d: counter clear written, BVALID rose at edge %0d", cycle, label - 1);
      end
      if (axi_write_busy && axi_write_aw_done && axi_write_w_done && axi_write_address == REG_PARITY_INJECT &&
          axi_write_strobe[0] && bresp == RESP_OKAY)
        note_inject_write(label - 1, axi_write_value);
    end
    bvalid_before = bvalid === 1'b1;

    acted = clear_model.at_edge(label, ring_events[slot(label)][EVENT_PARITY_ERROR] > 0, counts);
    if (acted) begin
      clear_reports.push_back(label);
      last_clear_edge = label;
    end
    peak_zeroed[slot(label)] = acted || core_in_reset || core_waiting_ready;

    // Report the events around a clear
    if (clear_reports.size() > 0 && clear_reports[0] + 1 == label) begin
      int clear_edge;
      clear_edge = clear_reports.pop_front();
      clears_seen++;
      for (int d = 0; d < 3; d++) begin
        for (int k = 0; k < 8; k++) if (ring_events[slot(clear_edge - 1 + d)][k] > 0) clear_coverage[d][k]++;
      end
      if (ring_event_ports[slot(clear_edge)] == 4'b1111) clears_all_ports++;
      $display("cycle %0d: counter clear at edge %0d, B+1:%s", cycle, clear_edge, edge_events(clear_edge - 1));
      $display("cycle %0d:   B+2 (not counted):%s", cycle, edge_events(clear_edge));
      $display("cycle %0d:   B+3:%s", cycle, edge_events(clear_edge + 1));
    end

    // Check counter reads where RVALID rises
    counter_history[slot(label)] = counts;
    if (rvalid === 1'b1 && !rvalid_before) begin
      last_read_edge = label - 1;
      if (exact_reads && axi_read_busy && axi_read_ar_done && !core_in_reset && !core_waiting_ready)
        check_read(axi_read_address, rdata, label - 1);
    end
    rvalid_before = rvalid === 1'b1;
  endfunction

  task automatic axi_drive();
    // Start new transfers only outside reset
    if (axi_write_request && !axi_write_busy && axi_rst_n) begin
      axi_write_busy = 1'b1;
      axi_write_request = 1'b0;
      axi_write_start_edge = cycle;
      axi_write_aw_done = 1'b0;
      axi_write_w_done = 1'b0;
      axi_write_age = 0;
      axi_write_b_age = 0;
    end
    if (axi_read_request && !axi_read_busy && axi_rst_n) begin
      axi_read_busy = 1'b1;
      axi_read_request = 1'b0;
      axi_read_start_edge = cycle;
      axi_read_ar_done = 1'b0;
      axi_read_age = 0;
    end
    awvalid = axi_write_busy && !axi_write_aw_done && axi_write_age >= axi_write_aw_delay;
    wvalid = axi_write_busy && !axi_write_w_done && axi_write_age >= axi_write_w_delay;
    awaddr = awvalid ? axi_write_address : 12'(random32());
    wdata = wvalid ? axi_write_value : random32();
    wstrb = wvalid ? axi_write_strobe : 4'(random32());
    bready = axi_write_busy && axi_write_aw_done && axi_write_w_done && axi_write_b_age >= axi_write_b_delay;
    arvalid = axi_read_busy && !axi_read_ar_done;
    araddr = arvalid ? axi_read_address : 12'(random32());
    rready = axi_read_busy && axi_read_ar_done && axi_read_age >= axi_read_r_delay;
  endtask

  task automatic axi_abort();
    if (axi_write_busy) begin
      axi_write_busy = 1'b0;
      axi_write_aborted = 1'b1;
      axi_write_done = 1'b1;
    end
    if (axi_read_busy) begin
      axi_read_busy = 1'b0;
      axi_read_aborted = 1'b1;
      axi_read_done = 1'b1;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  task automatic axi_sample(int label);
    bit in_reset_window;
    bit response_quiet;

    // AXI reset state
    if (!axi_rst_n && !axi_in_reset) begin
      axi_in_reset = 1'b1;
      axi_reset_edge = label;
      axi_release_edge = 1000000000;
      inject_writes.delete();
      $display("cycle %0d: AXI reset asserted", cycle);
    end
    if (axi_rst_n && axi_in_reset) begin
      axi_in_reset = 1'b0;
      axi_release_edge = label;
    end
    in_reset_window = label > axi_reset_edge && label <= axi_release_edge + AXI_RESET_EXIT_EDGES - 1;
    response_quiet = label > axi_reset_edge + 1 && label <= axi_release_edge + AXI_RESET_EXIT_EDGES - 1;

    if (label > 2 && !in_reset_window &&
        ($isunknown(awready) || $isunknown(wready) || $isunknown(arready) || $isunknown(bvalid) || $isunknown(rvalid)))
      fail("AXI4-Lite outputs unknown");

    if (in_reset_window && (awready || wready || arready))
      fail($sformatf("AXI ready high at axi edge %0d during the AXI reset (awready %0b wready %0b arready %0b)",
                     label, awready, wready, arready));
    if (response_quiet && (bvalid || rvalid))
      fail("AXI response valid during the AXI reset");

    // Write channel
    if (!in_reset_window || label == axi_reset_edge) begin
      if (awvalid && awready) axi_write_aw_done = 1'b1;
      if (wvalid && wready) axi_write_w_done = 1'b1;
    end
    if (bvalid && !response_quiet && label > axi_reset_edge + 1) begin
      if (!(axi_write_busy && axi_write_aw_done && axi_write_w_done)) begin
        fail("AXI BVALID without a write in progress");
      end else if (last_bvalid_stall && bresp != last_bresp) begin
        fail("AXI BRESP changed while BVALID waited for BREADY");
      end
      if (axi_write_busy && bready) begin
        axi_write_result = bresp;
        axi_write_busy = 1'b0;
        axi_write_done = 1'b1;
      end
    end
    last_bvalid_stall = bvalid && !bready;
    last_bresp = bresp;
    if (axi_write_busy) begin
      axi_write_age++;
      if (axi_write_aw_done && axi_write_w_done) axi_write_b_age++;
      if (axi_write_age > 200) begin
        fail("AXI write not answered");
        axi_write_busy = 1'b0;
        axi_write_aborted = 1'b1;
        axi_write_done = 1'b1;
      end
    end

    // Read channel
    if ((!in_reset_window || label == axi_reset_edge) && arvalid && arready) axi_read_ar_done = 1'b1;
    if (rvalid && !response_quiet && label > axi_reset_edge + 1) begin
      if (!(axi_read_busy && axi_read_ar_done)) begin
        fail("AXI RVALID without a read in progress");
      end else if (last_rvalid_stall && {rresp, rdata} != last_r) begin
        fail("AXI read data changed while RVALID waited for RREADY");
      end
      if (axi_read_busy && rready) begin
        axi_read_result = rresp;
        axi_read_value = rdata;
        axi_read_busy = 1'b0;
        axi_read_done = 1'b1;
      end
    end
    last_rvalid_stall = rvalid && !rready;
    last_r = {rresp, rdata};
    if (axi_read_busy) begin
      if (axi_read_ar_done) axi_read_age++;
      if (axi_read_age > 200) begin
        fail("AXI read not answered");
        axi_read_busy = 1'b0;
        axi_read_aborted = 1'b1;
        axi_read_done = 1'b1;
      end
    end

    // Transfers in progress are dropped by the AXI reset
    if (axi_in_reset) axi_abort();
  endtask

  initial begin : axi_loop
    forever begin
      @(posedge axi_clk);
      axi_cycle++;
      #(period_ns * 0.2);
      axi_edge_label = cycle;
      if (axi_rst_n) axi_drive();
      #(period_ns * 1.6);
      axi_sample(axi_cycle + 1);
    end
  end

  task automatic axi_write_full(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe,
                                output bit [1:0] response, output bit aborted);
    axi_write_address = address;
    axi_write_value = value;
    axi_write_strobe = strobe;
    axi_write_aw_delay = random_range(0, axi_max_delay);
    axi_write_w_delay = random_range(0, axi_max_delay);
    axi_write_b_delay = random_range(0, axi_max_delay);
    axi_write_done = 1'b0;
    axi_write_aborted = 1'b0;
    axi_write_request = 1'b1;
    wait (axi_write_done);
    @(posedge axi_clk);
    response = axi_write_result;
    aborted = axi_write_aborted;
  endtask

  task automatic axi_read_full(input bit [11:0] address, output bit [31:0] value, output bit [1:0] response,
                               output bit aborted);
    axi_read_address = address;
    axi_read_r_delay = random_range(0, axi_max_delay);
    axi_read_done = 1'b0;
    axi_read_aborted = 1'b0;
    axi_read_request = 1'b1;
    wait (axi_read_done);
    @(posedge axi_clk);
    value = axi_read_value;
    response = axi_read_result;
    aborted = axi_read_aborted;
  endtask

  task automatic axi_write(input bit [11:0] address, input bit [31:0] value, input bit [1:0] expected = RESP_OKAY,
                           input bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    bit aborted;
    axi_write_full(address, value, strobe, response, aborted);
    if (aborted) fail($sformatf("AXI write of %h dropped", address));
    else if (response != expected)
      fail($sformatf("AXI write of %h answered %0d, expected %0d", address, response, expected));
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] value, input bit [1:0] expected = RESP_OKAY);
    bit [1:0] response;
    bit aborted;
    axi_read_full(address, value, response, aborted);
    if (aborted) fail($sformatf("AXI read of %h dropped", address));
    else if (response != expected)
      fail($sformatf("AXI read of %h answered %0d, expected %0d", address, response, expected));
    if (!aborted && response == RESP_SLVERR && value != 0)
      fail($sformatf("AXI read of %h with SLVERR returned %h", address, value));
  endtask

  task automatic expect_register(bit [11:0] address, bit [31:0] expected, string name);
    bit [31:0] value;
    axi_read(address, value);
    if (value != expected) fail($sformatf("%s reads %0d (%h), expected %0d (%h)", name, value, value, expected, expected));
  endtask

  // ------------------------------------------------------------------
  // Waits on the request channels

  // Step test code to just after the edge, once the cycle count has moved
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns * 0.05);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++) begin
      if (send_queue[p].size() > 0 || driving[p] >= 0 || outstanding[p].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_idle();
    return ports_idle() && expected_deferred[0].size() == 0 && expected_deferred[1].size() == 0;
  endfunction

  task automatic wait_idle(int extra = 2);
    int start;
    start = cycle;
    while (!all_idle() && cycle - start < 5000) next_cycle();
    if (!all_idle()) fail("requests still pending at the end of a step");
    wait_cycles(extra);
  endtask

  task automatic wait_answer(int id);
    int start;
    start = cycle;
    while (!answered(id) && cycle - start < 2000) next_cycle();
    if (!answered(id)) fail($sformatf("request %0d never answered", id));
  endtask

  task automatic wait_final(int id);
    int start;
    start = cycle;
    while (!is_final(id) && cycle - start < 4000) next_cycle();
    if (!is_final(id)) fail($sformatf("request %0d never got a final answer", id));
  endtask

  task automatic expect_code(int id, bit [1:0] code, string what);
    wait_answer(id);
    if (req_code[id] != code || req_status[id] == ST_DROPPED)
      fail($sformatf("%s: request %0d got %s, expected %s", what, id, code_name(req_code[id]), code_name(code)));
  endtask

  // Wait for the readies after a reset, with the first request waiting
  task automatic wait_core_ready();
    int start;
    start = cycle;
    while ((core_in_reset || core_waiting_ready) && cycle - start < 400) next_cycle();
    if (core_in_reset || core_waiting_ready) fail("core never became ready");
  endtask

  // ------------------------------------------------------------------
  // Resets

  task automatic core_reset(int cycles = 8);
    real fraction;
    @(posedge clk);
    fraction = 0.15 + 0.6 * real'(random32() % 1000) / 1000.0;
    #(period_ns * fraction);
    rst_n = 1'b0;
    #(period_ns * cycles);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles = 4);
    real fraction;
    @(posedge axi_clk);
    fraction = 0.15 + 0.65 * real'(random32() % 1000) / 1000.0;
    #(2.0 * period_ns * fraction);
    axi_rst_n = 1'b0;
    #(2.0 * period_ns * cycles);
    axi_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    fork
      core_reset(8);
      axi_reset(4);
    join
  endtask

  // ------------------------------------------------------------------
  // Counters and status against the model

  string counter_where = "";
  bit    counter_request = 1'b0;

  task automatic check_counters(string where);
    counter_where = where;
    counter_request = 1'b1;
    wait (!counter_request);
  endtask

  initial begin : counter_server
    forever begin
      wait (counter_request);
      compare_counters(counter_where);
      counter_request = 1'b0;
    end
  end

  task automatic compare_counters(string where);
    wait_idle(12);
    $display("cycle %0d: checking counters (%s)", cycle, where);
    expect_register(REG_GRANT_COUNT, 32'(counts.grant), {where, " GRANT_COUNT"});
    expect_register(REG_DEFERRED_COUNT, 32'(counts.deferred), {where, " DEFERRED_COUNT"});
    expect_register(REG_STALL_COUNT, 32'(counts.stall), {where, " STALL_COUNT"});
    expect_register(REG_RECIRC_COUNT, 32'(counts.recirc), {where, " RECIRC_COUNT"});
    expect_register(REG_REQUEST_ERROR_COUNT, 32'(counts.request_error), {where, " REQUEST_ERROR_COUNT"});
    expect_register(REG_RELEASE_ERROR_COUNT, 32'(counts.release_error), {where, " RELEASE_ERROR_COUNT"});
    expect_register(REG_PARITY_ERROR_COUNT, 32'(counts.parity_error), {where, " PARITY_ERROR_COUNT"});
    expect_register(REG_SB_PEAK, 32'(counts.scoreboard_peak), {where, " SB_PEAK"});
    expect_register(REG_ACCEPT_COUNT, 32'(counts.accept), {where, " ACCEPT_COUNT"});
    expect_register(REG_STATUS, {29'b0, 1'b0, counts.parity_sticky, 1'b1}, {where, " STATUS"});
    expect_register(REG_PARITY_INJECT, parity_inject_shadow, {where, " PARITY_INJECT"});
  endtask

  // ------------------------------------------------------------------
  // Packet traffic: acquire, hold, release

  localparam int PK_FREE     = 0;
  localparam int PK_ACQUIRE  = 1;
  localparam int PK_WAIT     = 2;
  localparam int PK_RETRY    = 3;
  localparam int PK_HOLD     = 4;
  localparam int PK_RELEASE  = 5;

  bit        traffic_on = 1'b0;
  bit        traffic_new = 1'b0;
  int        traffic_fill = 2;
  int        traffic_hot_permille = 50;
  int        traffic_try_permille = 50;
  int        traffic_malformed_permille = 0;
  int        traffic_hold_min = 4;
  int        traffic_hold_max = 40;
  int        traffic_key_pool = 0;
  bit [31:0] hot_keys [2][8];
  bit [31:0] key_pool [256];

  int        packet_state   [MAX_PACKETS];
  bit        packet_point   [MAX_PACKETS];
  bit [31:0] packet_key     [MAX_PACKETS];
  bit [7:0]  packet_context [MAX_PACKETS];
  int        packet_request [MAX_PACKETS];
  int        packet_time    [MAX_PACKETS];
  bit        packet_try     [MAX_PACKETS];
  bit        context_busy   [2][256];
  int        packets_live = 0;
  int        packets_done = 0;

  function automatic bit [43:0] traffic_payload(int port, bit [2:0] opcode, bit [7:0] context_id, bit [31:0] key);
    bit point;
    point = port_lock_point(port);
    if (chance(traffic_malformed_permille)) begin
      case (random_range(0, 2))
        0: point = ~point;
        1: opcode = port >= 2 ? 3'(random_range(4, 7)) : 3'b000;
        default: opcode = port >= 2 ? 3'(random_range(1, 2)) : OPCODE_RELEASE;
      endcase
    end
    return make_request(point, opcode, context_id, key);
  endfunction

  function automatic bit [31:0] traffic_key(bit point);
    if (chance(traffic_hot_permille)) return hot_keys[point][random_range(0, 7)];
    if (traffic_key_pool > 0) return key_pool[random_range(0, traffic_key_pool - 1)];
    return random32();
  endfunction

  function automatic void start_packet(bit point);
    int index;
    int context_id;
    bit [2:0] opcode;
    index = -1;
    for (int i = 0; i < MAX_PACKETS && index < 0; i++) if (packet_state[i] == PK_FREE) index = i;
    if (index < 0) return;
    context_id = random_range(0, 255);
    for (int k = 0; k < 256 && context_busy[point][context_id]; k++) context_id = (context_id + 1) % 256;
    if (context_busy[point][context_id]) return;
    context_busy[point][context_id] = 1'b1;
    packet_point[index] = point;
    packet_key[index] = traffic_key(point);
    packet_context[index] = 8'(context_id);
    packet_try[index] = chance(traffic_try_permille);
    opcode = packet_try[index] ? OPCODE_TRY : OPCODE_ACQUIRE;
    packet_request[index] = new_request(int'(point), traffic_payload(int'(point), opcode, 8'(context_id),
                                                                     packet_key[index]), cycle);
    packet_state[index] = PK_ACQUIRE;
    packets_live++;
  endfunction

  function automatic void end_packet(int index);
    context_busy[packet_point[index]][packet_context[index]] = 1'b0;
    packet_state[index] = PK_FREE;
    packets_live--;
    packets_done++;
  endfunction

  function automatic void traffic_step();
    if (!traffic_on) return;
    for (int point = 0; point < 2; point++) begin
      if (traffic_new) begin
        int pending;
        pending = send_queue[point].size() + (driving[point] >= 0 ? 1 : 0);
        for (int k = pending; k < traffic_fill; k++) start_packet(point[0]);
      end
    end
    for (int i = 0; i < MAX_PACKETS; i++) begin
      int id;
      id = packet_request[i];
      case (packet_state[i])
        PK_ACQUIRE, PK_WAIT: begin
          case (req_status[id])
            ST_GRANT, ST_DEFERRED: begin
              packet_state[i] = PK_HOLD;
              packet_time[i] = cycle + random_range(traffic_hold_min, traffic_hold_max);
            end
            ST_STALL: packet_state[i] = PK_WAIT;
            ST_RECIRC: begin
              if (packet_try[i] && chance(500)) begin
                end_packet(i);
              end else begin
                packet_state[i] = PK_RETRY;
                packet_time[i] = cycle + random_range(2, 12);
              end
            end
            ST_DROPPED: end_packet(i);
            default: ;
          endcase
        end
        PK_RETRY: begin
          if (cycle >= packet_time[i]) begin
            packet_request[i] = new_request(int'(packet_point[i]),
                                            traffic_payload(int'(packet_point[i]), OPCODE_ACQUIRE, packet_context[i],
                                                            packet_key[i]), cycle);
            packet_state[i] = PK_ACQUIRE;
          end
        end
        PK_HOLD: begin
          if (cycle >= packet_time[i]) begin
            int port;
            port = 2 + int'(packet_point[i]);
            packet_request[i] = new_request(port, traffic_payload(port, OPCODE_RELEASE, packet_context[i],
                                                                  packet_key[i]), cycle);
            packet_state[i] = PK_RELEASE;
          end
        end
        PK_RELEASE: begin
          if (req_status[id] == ST_GRANT || req_status[id] == ST_DROPPED) end_packet(i);
          else if (req_status[id] == ST_STALL || req_status[id] == ST_RECIRC) end_packet(i);
        end
        default: ;
      endcase
    end
  endfunction

  task automatic traffic_drain();
    int start;
    traffic_new = 1'b0;
    start = cycle;
    while (packets_live > 0 && cycle - start < 6000) next_cycle();
    if (packets_live > 0) begin
      fail($sformatf("%0d packets never finished", packets_live));
      for (int i = 0; i < MAX_PACKETS; i++) begin
        if (packet_state[i] != PK_FREE)
          $display("  packet %0d state %0d request %0d status %0d port %s", i, packet_state[i], packet_request[i],
                   req_status[packet_request[i]], port_name(req_port[packet_request[i]]));
      end
    end
    wait_idle();
  endtask

  function automatic void init_traffic_keys();
    for (int point = 0; point < 2; point++) begin
      for (int k = 0; k < 8; k++) hot_keys[point][k] = random32();
    end
    for (int k = 0; k < 256; k++) key_pool[k] = random32();
  endfunction

  // ------------------------------------------------------------------
  // Model inspection

  function automatic int held_total();
    int count;
    count = 0;
    for (int b = 0; b < NUM_BANKS; b++) count += banks[b].held_ways(cycle) + banks[b].waiters.size();
    return count;
  endfunction

  // Release every lock that the model says is held, by its owner
  string release_where = "";
  bit    release_request = 1'b0;

  task automatic release_all(string where);
    release_where = where;
    release_request = 1'b1;
    wait (!release_request);
  endtask

  initial begin : release_server
    forever begin
      wait (release_request);
      release_everything(release_where);
      release_request = 1'b0;
    end
  end

  task automatic release_everything(string where);
    for (int round = 0; round < 80 && held_total() > 0; round++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < NUM_SETS; s++) begin
          for (int w = 0; w < NUM_WAYS; w++) begin
            if (banks[b].entry_valid[s][w]) begin
              bit [31:0] key;
              key = key_for_lock(b, s, banks[b].entry_tag[s][w]);
              void'(send(2 + int'(banks[b].entry_point[s][w]), OPCODE_RELEASE, banks[b].entry_owner[s][w], key));
            end
          end
        end
      end
      wait_idle();
    end
    if (held_total() > 0) fail($sformatf("%s: locks or waiters left in the model after releasing everything", where));
  endtask

  // ------------------------------------------------------------------
  // Keys and contexts

  // The large table takes the tag's bit 0 from the set, so the tag moves up a bit to keep tags one apart distinct
  function automatic bit [31:0] lock_key(int bank, int set, int tag);
    return key_for_lock(bank, set, 20'(tag << (SET_BITS - 8)));
  endfunction

  function automatic int set_of(bit [30:0] hash);
    return int'(hash[SET_BITS+2:3]);
  endfunction

  int next_context [2] = '{1, 1};

  function automatic bit [7:0] fresh_context(bit point);
    next_context[point] = (next_context[point] % 255) + 1;
    return 8'(next_context[point]);
  endfunction

  // ------------------------------------------------------------------
  // Directed steps

  int next_tag = 1;

  function automatic int fresh_tag();
    if (next_tag == 1) next_tag = random_range(2, 500000);
    next_tag++;
    return next_tag;
  endfunction

  // Sets already given to a case, when cases that run side by side must not share one
  bit claim_sets = 1'b0;
  bit set_claimed [NUM_BANKS][NUM_SETS];

  // Sets of one group of four SRAMs, which the large table has two of
  localparam int HALF_SETS = 256;

  // Sets by half of the table, by check
  int sets_lower [string];
  int sets_upper [string];

  function automatic void note_set(string check, int set);
    if (!sets_lower.exists(check)) begin
      sets_lower[check] = 0;
      sets_upper[check] = 0;
    end
    if (set < HALF_SETS) sets_lower[check]++;
    else sets_upper[check]++;
  endfunction

`ifdef LKE_LARGE_TABLE
  int half_turn [string];

  // Take the halves in turn, check by check
  function automatic int next_half(string check);
    if (!half_turn.exists(check)) half_turn[check] = 0;
    half_turn[check]++;
    return (half_turn[check] - 1) % 2;
  endfunction

  // Check that every check that aims at sets reached both halves
  function automatic void check_halves();
    foreach (sets_lower[check]) begin
      $display("sets of %s: %0d in the lower half, %0d in the upper half", check, sets_lower[check],
               sets_upper[check]);
      if (sets_lower[check] == 0 || sets_upper[check] == 0)
        fail($sformatf("%s reached only one half of the table", check));
    end
  endfunction
`endif

  // A random set for a check
  function automatic int random_set(string check);
    int set;
    set = random_range(0, HALF_SETS - 1);
`ifdef LKE_LARGE_TABLE
    set += HALF_SETS * next_half(check);
`endif
    note_set(check, set);
    return set;
  endfunction

  // A set of one half of the bank with every way free in the model
  function automatic int empty_set_in_half(int bank, int half, output bit found);
    found = 1'b0;
    for (int tries = 0; tries < 1000; tries++) begin
      int set;
      bit empty;
      set = random_range(0, HALF_SETS - 1) + HALF_SETS * half;
      empty = !(claim_sets && set_claimed[bank][set]);
      for (int w = 0; w < NUM_WAYS; w++) begin
        if (banks[bank].entry_valid[set][w] || banks[bank].entry_waiter[set][w]) empty = 1'b0;
      end
      if (empty) begin
        if (claim_sets) set_claimed[bank][set] = 1'b1;
        found = 1'b1;
        return set;
      end
    end
    fail($sformatf("bank %0d has no empty set", bank));
    return 0;
  endfunction

  // A set of the bank with every way free in the model
  function automatic int empty_set(int bank, string check);
    int half;
    int set;
    bit found;
    half = 0;
`ifdef LKE_LARGE_TABLE
    half = next_half(check);
`endif
    set = empty_set_in_half(bank, half, found);
    if (found) note_set(check, set);
    return set;
  endfunction

  task automatic wait_until(int edge_label);
    while (cycle < edge_label) next_cycle();
  endtask

  // Keep other requests off a port before a planned issue edge, so that a probe issues on that edge
  function automatic void reserve_edge(int port, int issue_edge);
    reserved_edges[port].push_back(issue_edge);
  endfunction

  // Send a request so that it issues at a given edge, and check that it did
  task automatic probe_at(input int port, input bit [2:0] opcode, input bit [7:0] context_id, input bit [31:0] key,
                          input int issue_edge, input bit [1:0] code, input string what, output int id);
    wait_until(issue_edge - 2);
    if (cycle != issue_edge - 2) fail($sformatf("%s: sent at cycle %0d, too late to issue at edge %0d", what, cycle,
                                                issue_edge));
    id = send(port, opcode, context_id, key);
    req_probe[id] = 1'b1;
    expect_code(id, code, what);
    if (req_issue[id] != issue_edge)
      fail($sformatf("%s: issued at edge %0d, planned for edge %0d", what, req_issue[id], issue_edge));
  endtask

  task automatic wait_deferred(int id, string what);
    int start;
    start = cycle;
    while (req_status[id] != ST_DEFERRED && cycle - start < 200) next_cycle();
    if (req_status[id] != ST_DEFERRED) fail($sformatf("%s: request %0d got no DEFERRED", what, id));
  endtask

  task automatic expect_stalled(int id, string what);
    if (req_status[id] != ST_STALL) fail($sformatf("%s: request %0d is not parked any more", what, id));
  endtask

  // Release locks by their owners and check each GRANT
  task automatic give_back(int port, bit [7:0] owners [$], bit [31:0] keys [$], string what);
    int ids [$];
    foreach (keys[i]) ids.push_back(send(port, OPCODE_RELEASE, owners[i], keys[i]));
    foreach (ids[i]) expect_code(ids[i], CODE_GRANT, what);
  endtask

  // Take every free way of a set with new locks, check that one more gets RECIRC, then give them back
  task automatic expect_free_ways(int bank, int set, int count, string what);
    bit [31:0] keys [$];
    bit [7:0] owners [$];
    bit [7:0] owner;
    owner = fresh_context(0);
    note_set("full set", set);
    for (int n = 0; n <= count; n++) begin
      bit [31:0] key;
      key = lock_key(bank, set, fresh_tag());
      expect_code(send(PORT_ACQ0, OPCODE_TRY, owner, key), n < count ? CODE_GRANT : CODE_RECIRC,
                  $sformatf("%s: new lock %0d in a set with %0d free ways", what, n + 1, count));
      if (n < count) begin
        keys.push_back(key);
        owners.push_back(owner);
      end
    end
    give_back(PORT_REL0, owners, keys, {what, ": release of a lock that filled the set"});
  endtask

  // Injection is armed by one case at a time, and the AXI4-Lite master serves one access at a time
  bit injection_busy = 1'b0;

  task automatic take_injection(int bank);
    while (injection_busy) next_cycle();
    injection_busy = 1'b1;
    arm_injection(bank);
  endtask

  task automatic give_injection();
    injection_busy = 1'b0;
  endtask

  // Edges between which the case that owns a bank writes no entry in it, so that another case may inject there
  int quiet_from [NUM_BANKS];
  int quiet_until [NUM_BANKS];

  function automatic void set_quiet(int bank, int until_edge);
    quiet_from[bank] = cycle;
    quiet_until[bank] = until_edge;
  endfunction

  // Wait until injection is free and the bank stays quiet for the given number of cycles, then take it
  task automatic take_quiet_bank(int bank, int cycles);
    while (injection_busy || cycle < quiet_from[bank] || cycle + cycles > quiet_until[bank]) next_cycle();
    injection_busy = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Directed cases of the protocol models' counterexample traces

  // age_order_release_wait: release head behind an older acquire head of the same key
  task automatic trace_age_order_release_wait();
    bit [31:0] key;
    bit [7:0] context_q;
    int first;
    int acquire;
    int second;
    int zero;
    key = random32();
    context_q = fresh_context(0);
    wait_idle();
    first = send(PORT_REL0, OPCODE_RELEASE, fresh_context(0), key);
    acquire = send(PORT_ACQ0, OPCODE_ACQUIRE, context_q, key, 1);
    second = send(PORT_REL0, OPCODE_RELEASE, fresh_context(0), key, 1);
    wait_idle();
    zero = req_accept[first];
    if (req_accept[acquire] != zero + 1 || req_accept[second] != zero + 1)
      fail("age order trace: requests not accepted on the planned edges");
    if (req_issue[acquire] != zero + 9)
      fail($sformatf("age order trace: acquire issued at %0d, expected 9", req_issue[acquire] - zero));
    if (req_issue[second] != zero + 17)
      fail($sformatf("age order trace: second release issued at %0d, expected 17", req_issue[second] - zero));
    if (req_issue[second] - req_head[second] > 16)
      fail($sformatf("age order trace: release head waited %0d cycles", req_issue[second] - req_head[second]));
    expect_code(first, CODE_GRANT, "age order trace: release of a free lock");
    expect_code(acquire, CODE_GRANT, "age order trace: acquire");
    expect_code(second, CODE_GRANT, "age order trace: release of a lock held by another context");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_q, key), CODE_GRANT, "age order trace: owner release");
    wait_idle();
    $display("cycle %0d: trace age_order_release_wait done", cycle);
  endtask

  // r3_deferred_wait: deferred grant behind an acquire stream on its own acquire port
  task automatic trace_r3_deferred_wait();
    int bank;
    bit [31:0] key;
    bit [7:0] owner;
    bit [7:0] waiter_context;
    bit [7:0] stream_context;
    int first;
    int waiter;
    int release_id;
    int zero;
    bit [31:0] stream_keys [$];
    bit [7:0] stream_owners [$];
    bank = random_range(0, 7);
    key = lock_key(bank, random_set("r3"), fresh_tag());
    owner = fresh_context(0);
    waiter_context = fresh_context(0);
    stream_context = fresh_context(0);
    wait_idle();
    first = send(PORT_ACQ0, OPCODE_ACQUIRE, owner, key);
    wait_answer(first);
    zero = req_accept[first];
    if (req_code[first] != CODE_GRANT || req_response[first] != zero + 9) fail("r3 trace: first acquire");
    waiter = send(PORT_ACQ0, OPCODE_ACQUIRE, waiter_context, key);
    wait_answer(waiter);
    if (req_code[waiter] != CODE_STALL || req_response[waiter] != zero + 19)
      fail($sformatf("r3 trace: waiter answered %s at %0d, expected STALL at 19", code_name(req_code[waiter]),
                     req_response[waiter] - zero));

    // Release, with a new lock of another bank on acq0 in every cycle that it is ready
    release_id = send(PORT_REL0, OPCODE_RELEASE, owner, key);
    for (int n = 0; n <= 40; n++) begin
      stream_keys.push_back(lock_key((bank + 1 + n % 7) % 8, random_set("r3"), fresh_tag()));
      stream_owners.push_back(stream_context);
      void'(send(PORT_ACQ0, OPCODE_ACQUIRE, stream_context, stream_keys[n]));
    end
    wait_idle();
    if (req_accept[release_id] != zero + 20 || req_response[release_id] != zero + 29)
      fail($sformatf("r3 trace: release accepted at %0d and answered at %0d, expected 20 and 29",
                     req_accept[release_id] - zero, req_response[release_id] - zero));
    if (req_status[waiter] != ST_DEFERRED || req_final[waiter] < zero + 29 || req_final[waiter] > zero + 37)
      fail($sformatf("r3 trace: DEFERRED at %0d, expected within 29 to 37", req_final[waiter] - zero));
    for (int id = release_id + 1; id < release_id + 42; id++) expect_code(id, CODE_GRANT, "r3 trace: stream acquire");
    give_back(PORT_REL0, stream_owners, stream_keys, "r3 trace: stream release");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context, key), CODE_GRANT, "r3 trace: waiter release");
    wait_idle();
    $display("cycle %0d: trace r3_deferred_wait done", cycle);
  endtask

  // r1_back_to_back: two acquires of different locks of one set, one cycle apart
  task automatic trace_r1_back_to_back();
    int bank;
    int set;
    bit [31:0] key_x;
    bit [31:0] key_y;
    bit [7:0] context_p;
    bit [7:0] context_q;
    int first;
    int second;
    int third;
    bank = random_range(0, 7);
    set = empty_set(bank, "r1 traces");
    key_x = lock_key(bank, set, fresh_tag());
    key_y = lock_key(bank, set, fresh_tag());
    context_p = fresh_context(0);
    context_q = fresh_context(1);
    wait_idle();
    first = send(PORT_ACQ0, OPCODE_ACQUIRE, context_p, key_x);
    second = send(PORT_ACQ1, OPCODE_ACQUIRE, context_q, key_y, 1);
    third = send(PORT_ACQ0, OPCODE_ACQUIRE, fresh_context(0), key_x, 8);
    wait_idle();
    if (req_issue[second] != req_issue[first] + 1 || req_issue[third] != req_issue[first] + 8)
      fail($sformatf("r1 trace: issued at 0, %0d and %0d, expected 0, 1 and 8", req_issue[second] - req_issue[first],
                     req_issue[third] - req_issue[first]));
    expect_code(first, CODE_GRANT, "r1 trace: first acquire");
    expect_code(second, CODE_GRANT, "r1 trace: second acquire");
    expect_code(third, CODE_STALL, "r1 trace: acquire of the first lock");

    // Both entries stand in their own ways, the first with its waiter bit
    expect_code(send(PORT_ACQ1, OPCODE_TRY, fresh_context(1), key_y), CODE_RECIRC, "r1 trace: second lock held");
    expect_free_ways(bank, set, 2, "r1 trace");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_p, key_x), CODE_GRANT, "r1 trace: first owner release");
    wait_deferred(third, "r1 trace: waiter of the first lock");
    expect_code(send(PORT_REL1, OPCODE_RELEASE, context_q, key_y), CODE_GRANT, "r1 trace: second owner release");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, req_payload[third][39:32], key_x), CODE_GRANT,
                "r1 trace: waiter release");
    wait_idle();
    $display("cycle %0d: trace r1_back_to_back done", cycle);
  endtask

  // r1_read_edge_forward: the second acquire reads the set on the edge that takes the first write
  task automatic trace_r1_read_edge_forward();
    int bank;
    int set;
    bit [31:0] key_x;
    bit [31:0] key_y;
    bit [7:0] context_p;
    bit [7:0] context_q;
    int first;
    int second;
    bank = random_range(0, 7);
    set = empty_set(bank, "r1 traces");
    key_x = lock_key(bank, set, fresh_tag());
    key_y = lock_key(bank, set, fresh_tag());
    context_p = fresh_context(0);
    context_q = fresh_context(0);
    wait_idle();
    first = send(PORT_ACQ0, OPCODE_ACQUIRE, context_p, key_x);
    second = send(PORT_ACQ0, OPCODE_ACQUIRE, context_q, key_y, 3);
    wait_idle();
    if (req_issue[second] != req_issue[first] + 3)
      fail($sformatf("read edge trace: issued %0d cycles apart, expected 3", req_issue[second] - req_issue[first]));
    expect_code(first, CODE_GRANT, "read edge trace: first acquire");
    expect_code(second, CODE_GRANT, "read edge trace: second acquire");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_x), CODE_RECIRC, "read edge trace: first lock held");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_y), CODE_RECIRC, "read edge trace: second lock held");
    expect_free_ways(bank, set, 2, "read edge trace");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_p, key_x), CODE_GRANT, "read edge trace: release");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_q, key_y), CODE_GRANT, "read edge trace: release");
    wait_idle();
    $display("cycle %0d: trace r1_read_edge_forward done", cycle);
  endtask

  // r1_parity_back_to_back: operations right behind a write with an injected parity error
  task automatic trace_r1_parity_back_to_back();
    int bank;
    int set;
    bit [31:0] key_x;
    bit [31:0] key_y;
    bit [31:0] key_z;
    bit [7:0] context_p;
    bit [7:0] context_q;
    bit [31:0] parity_before;
    bit [31:0] release_before;
    int first;
    int second;
    int third;
    bank = random_range(0, 7);
    set = empty_set(bank, "parity in way");
    key_x = lock_key(bank, set, fresh_tag());
    key_y = lock_key(bank, set, fresh_tag());
    key_z = lock_key(bank, set, fresh_tag());
    context_p = fresh_context(0);
    context_q = fresh_context(1);
    wait_idle();
    if (banks[bank].waiters.size() != 0) fail("parity back-to-back trace: wait list not empty");
    axi_read(REG_PARITY_ERROR_COUNT, parity_before);
    axi_read(REG_RELEASE_ERROR_COUNT, release_before);
    arm_injection(bank);
    first = send(PORT_ACQ0, OPCODE_ACQUIRE, context_p, key_x);
    second = send(PORT_ACQ1, OPCODE_ACQUIRE, context_q, key_y, 1);
    third = send(PORT_ACQ0, OPCODE_ACQUIRE, fresh_context(0), key_z, 2);
    wait_idle();
    if (req_issue[second] != req_issue[first] + 1 || req_issue[third] != req_issue[first] + 2)
      fail("parity back-to-back trace: acquires not issued in consecutive cycles");
    expect_code(first, CODE_GRANT, "parity back-to-back trace: allocation with injection");
    expect_code(second, CODE_RECIRC, "parity back-to-back trace: acquire right behind the corrupted write");
    expect_code(third, CODE_RECIRC, "parity back-to-back trace: acquire two behind the corrupted write");
    expect_register(REG_PARITY_INJECT, bank << 4, "parity back-to-back trace: PARITY_INJECT");
    expect_register(REG_PARITY_ERROR_COUNT, parity_before + 1, "parity back-to-back trace: PARITY_ERROR_COUNT");

    // The owner's release frees the lost way, and the second lock then gets it
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_p, key_x), CODE_GRANT, "parity back-to-back trace: release");
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, context_q, key_y), CODE_GRANT, "parity back-to-back trace: reacquire");
    wait_idle();
    expect_register(REG_RELEASE_ERROR_COUNT, release_before + 1, "parity back-to-back trace: RELEASE_ERROR_COUNT");
    expect_register(REG_PARITY_ERROR_COUNT, parity_before + 1, "parity back-to-back trace: PARITY_ERROR_COUNT");
    expect_code(send(PORT_ACQ1, OPCODE_TRY, fresh_context(1), key_y), CODE_RECIRC,
                "parity back-to-back trace: second lock held");
    expect_free_ways(bank, set, 3, "parity back-to-back trace");
    expect_code(send(PORT_REL1, OPCODE_RELEASE, context_q, key_y), CODE_GRANT, "parity back-to-back trace: release");
    wait_idle();
    $display("cycle %0d: trace r1_parity_back_to_back done", cycle);
  endtask

  // parity_lost_way_owner: parity error in a held lock with a waiter, then the owner's release
  task automatic trace_parity_lost_way_owner();
    bit [31:0] key;
    bit [7:0] context_p;
    bit [7:0] context_q;
    bit [7:0] context_r;
    bit [31:0] parity_before;
    bit [31:0] release_before;
    int waiter_r;
    int waiter_q;
    key = random32();
    context_p = fresh_context(0);
    context_q = fresh_context(0);
    context_r = fresh_context(0);
    wait_idle();
    axi_read(REG_PARITY_ERROR_COUNT, parity_before);
    axi_read(REG_RELEASE_ERROR_COUNT, release_before);
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, context_p, key), CODE_GRANT, "lost owner trace: owner");
    arm_injection(int'(key_hash(key)) % 8);
    waiter_r = send(PORT_ACQ0, OPCODE_ACQUIRE, context_r, key);
    expect_code(waiter_r, CODE_STALL, "lost owner trace: park with injection");
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, context_q, key), CODE_RECIRC, "lost owner trace: finds the error");
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, context_q, key), CODE_RECIRC, "lost owner trace: lost way");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_p, key), CODE_GRANT, "lost owner trace: owner release");
    wait_deferred(waiter_r, "lost owner trace: waiter behind the lost entry");
    waiter_q = send(PORT_ACQ0, OPCODE_ACQUIRE, context_q, key);
    expect_code(waiter_q, CODE_STALL, "lost owner trace: park behind the new owner");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_r, key), CODE_GRANT, "lost owner trace: new owner release");
    wait_deferred(waiter_q, "lost owner trace: second waiter");
    wait_idle();
    expect_register(REG_PARITY_ERROR_COUNT, parity_before + 1, "lost owner trace: PARITY_ERROR_COUNT");
    expect_register(REG_RELEASE_ERROR_COUNT, release_before + 1, "lost owner trace: RELEASE_ERROR_COUNT");
    expect_register(REG_STATUS, 32'h3, "lost owner trace: STATUS");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_q, key), CODE_GRANT, "lost owner trace: last release");
    wait_idle();
    $display("cycle %0d: trace parity_lost_way_owner done", cycle);
  endtask

  // reset_stale_release: a release from before a core reset misses its lock in a set with a lost way
  // L is lost right after the readies rise. Two more ways are lost well inside the hold-off, so that neither
  // is near its expiry when the hold-off ends, and a release probes each of them on one side of that edge.
  // Each bank counts its own hold-off. One more way is lost in every bank and probed in the hold-off's last
  // edges, where a bank whose period count runs ahead would already free it.
  task automatic trace_reset_stale_release();
    int bank;
    int set;
    bit [31:0] key_o;
    bit [31:0] key_l;
    int side_bank [2];
    int side_set [2];
    bit [31:0] side_key [2];
    bit [7:0] side_owner [2] = '{8'h24, 8'h25};
    int id;
    int early;
    int late;
    int lost_edge;
    int hold_off_end;
    int bank_set [NUM_BANKS];
    bit [31:0] bank_key [NUM_BANKS];
    bit [7:0] bank_owner [NUM_BANKS];
    int bank_lost_edge [NUM_BANKS];
    int probe_bank [NUM_BANKS];
    int probe_port [NUM_BANKS];
    int probe_edge [NUM_BANKS];
    int probe_id [NUM_BANKS];
    int first_bank;
    int ids [$];
    bit [7:0] owners [$];
    bit [31:0] keys [$];
    bank = random_range(0, 7);
    set = empty_set(bank, "reset traces");
    key_o = lock_key(bank, set, fresh_tag());
    key_l = lock_key(bank, set, fresh_tag());

    // Extend the run's cycle limit by the hold-off that this trace waits out
    cycle_limit += HOLD_OFF_EDGES;

    wait_idle();
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h10, key_o), CODE_GRANT, "stale release trace: O before the reset");

    // Lose L's entry right after a core reset
    core_reset(8);
    wait_core_ready();
    hold_off_end = core_release_edge + HOLD_OFF_EDGES;
    axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4), RESP_OKAY, 4'h1);
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h21, key_l), CODE_GRANT, "stale release trace: allocation of L");
    id = send(PORT_ACQ0, OPCODE_TRY, 8'h22, key_l);
    expect_code(id, CODE_RECIRC, "stale release trace: try that finds the parity error");
    lost_edge = req_response[id];
    expect_register(REG_PARITY_ERROR_COUNT, 1, "stale release trace: PARITY_ERROR_COUNT");

    // The stale release of O leaves L's way lost
    expect_code(send(PORT_REL0, OPCODE_RELEASE, 8'h10, key_o), CODE_GRANT, "stale release trace: release of O");
    expect_register(REG_RELEASE_ERROR_COUNT, 1, "stale release trace: RELEASE_ERROR_COUNT");
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h23, key_l), CODE_RECIRC, "stale release trace: L after the release");
    $display("cycle %0d: stale release trace: L lost at edge R+%0d, hold-off ends at edge R+%0d", cycle,
             lost_edge - core_release_edge, HOLD_OFF_EDGES);

    // Lose one way in each of two more sets
    wait_until(core_release_edge + 4000);
    for (int k = 0; k < 2; k++) begin
      side_bank[k] = random_range(0, 7);
      side_set[k] = empty_set(side_bank[k], "reset traces");
      side_key[k] = lock_key(side_bank[k], side_set[k], fresh_tag());
      arm_injection(side_bank[k]);
      expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, side_owner[k], side_key[k]), CODE_GRANT,
                  "stale release trace: allocation with injection");
      expect_code(send(PORT_ACQ0, OPCODE_TRY, 8'h23, side_key[k]), CODE_RECIRC,
                  "stale release trace: try that finds the parity error");
    end

    // Lose one way in a set of every bank
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_set[b] = empty_set(b, "reset traces");
      bank_key[b] = lock_key(b, bank_set[b], fresh_tag());
      bank_owner[b] = 8'h30 + 8'(b);
      arm_injection(b);
      expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, bank_owner[b], bank_key[b]), CODE_GRANT,
                  $sformatf("stale release trace: allocation with injection in bank %0d", b));
      id = send(PORT_ACQ0, OPCODE_TRY, 8'h23, bank_key[b]);
      expect_code(id, CODE_RECIRC, $sformatf("stale release trace: try that finds the parity error in bank %0d", b));
      bank_lost_edge[b] = req_response[id];
    end
    $display("cycle %0d: stale release trace: one way lost in every bank, at edges R+%0d to R+%0d", cycle,
             bank_lost_edge[0] - core_release_edge, bank_lost_edge[NUM_BANKS - 1] - core_release_edge);

    // Plan a missing lock's release into every bank, two banks an edge on both release ports, in the four edges
    // before the last edge of the hold-off
    first_bank = random_range(0, NUM_BANKS - 1);
    for (int k = 0; k < NUM_BANKS; k++) begin
      probe_bank[k] = (first_bank + k) % NUM_BANKS;
      probe_port[k] = PORT_REL0 + k % 2;
      probe_edge[k] = hold_off_end - 5 + k / 2;
      reserve_edge(probe_port[k], probe_edge[k]);
    end

    // Release a missing lock in every bank, then on the last edge of the hold-off and on the first edge after it
    reserve_edge(PORT_REL0, hold_off_end - 1);
    reserve_edge(PORT_REL0, hold_off_end);
    wait_until(hold_off_end - 7);
    for (int k = 0; k < NUM_BANKS; k++) begin
      probe_id[k] = send(probe_port[k], OPCODE_RELEASE, 8'h10,
                         lock_key(probe_bank[k], bank_set[probe_bank[k]], fresh_tag()), k / 2);
      req_probe[probe_id[k]] = 1'b1;
    end
    wait_until(hold_off_end - 3);
    early = send(PORT_REL0, OPCODE_RELEASE, 8'h10, lock_key(side_bank[0], side_set[0], fresh_tag()));
    late = send(PORT_REL0, OPCODE_RELEASE, side_owner[1], side_key[1], 1);
    req_probe[early] = 1'b1;
    req_probe[late] = 1'b1;
    expect_code(early, CODE_GRANT, "stale release trace: release on the last edge of the hold-off");
    expect_code(late, CODE_GRANT, "stale release trace: release on the first edge after the hold-off");
    if (req_issue[early] != hold_off_end - 1 || req_issue[late] != hold_off_end)
      fail($sformatf("stale release trace: releases issued at edges R+%0d and R+%0d, planned for R+%0d and R+%0d",
                     req_issue[early] - core_release_edge, req_issue[late] - core_release_edge, HOLD_OFF_EDGES - 1,
                     HOLD_OFF_EDGES));
    for (int k = 0; k < NUM_BANKS; k++) begin
      expect_code(probe_id[k], CODE_GRANT, $sformatf("stale release trace: release in the hold-off in bank %0d",
                                                     probe_bank[k]));
      if (req_issue[probe_id[k]] != probe_edge[k])
        fail($sformatf("stale release trace: release in bank %0d issued at edge R+%0d, planned for R+%0d",
                       probe_bank[k], req_issue[probe_id[k]] - core_release_edge, probe_edge[k] - core_release_edge));
    end
    expect_register(REG_RELEASE_ERROR_COUNT, 32'(counts.release_error),
                    "stale release trace: RELEASE_ERROR_COUNT after the releases around the hold-off's end");
    $display("cycle %0d: stale release trace: releases in every bank at edges R+%0d to R+%0d, RELEASE_ERROR_COUNT %0d",
             cycle, probe_edge[0] - core_release_edge, probe_edge[NUM_BANKS - 1] - core_release_edge,
             counts.release_error);

    // Check that every bank kept its lost way through the release in the hold-off
    for (int b = 0; b < NUM_BANKS; b++) ids.push_back(send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h23,
                                                          lock_key(b, bank_set[b], fresh_tag())));
    foreach (ids[b]) expect_code(ids[b], CODE_RECIRC,
                                 $sformatf("stale release trace: bank %0d way kept by the release in the hold-off", b));
    $display("cycle %0d: stale release trace: acquires after the hold-off checked in every bank", cycle);
    expect_code(send(PORT_ACQ0, OPCODE_TRY, 8'h23, lock_key(side_bank[0], side_set[0], fresh_tag())), CODE_RECIRC,
                "stale release trace: way kept by the release in the hold-off");
    id = send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h23, lock_key(side_bank[1], side_set[1], fresh_tag()));
    expect_code(id, CODE_GRANT, "stale release trace: way freed by the release after the hold-off");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, 8'h23, req_payload[id][31:0]), CODE_GRANT,
                "stale release trace: release of the new lock");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, side_owner[0], side_key[0]), CODE_GRANT,
                "stale release trace: owner release after the hold-off");

    // Free every bank's lost way by its owner's release, and check that a new lock takes the set
    for (int b = 0; b < NUM_BANKS; b++) begin
      owners.push_back(bank_owner[b]);
      keys.push_back(bank_key[b]);
    end
    give_back(PORT_REL0, owners, keys, "stale release trace: owner release in every bank");
    ids.delete();
    owners.delete();
    keys.delete();
    for (int b = 0; b < NUM_BANKS; b++) begin
      owners.push_back(8'h23);
      keys.push_back(lock_key(b, bank_set[b], fresh_tag()));
      ids.push_back(send(PORT_ACQ0, OPCODE_ACQUIRE, owners[b], keys[b]));
    end
    foreach (ids[b]) expect_code(ids[b], CODE_GRANT,
                                 $sformatf("stale release trace: bank %0d way freed after the hold-off", b));
    give_back(PORT_REL0, owners, keys, "stale release trace: release of a new lock in every bank");
    $display("cycle %0d: stale release trace: owners' releases checked in every bank", cycle);

    // L's way frees by expiry, and its owner's release then finds nothing
    wait_until(lost_edge + LOST_FREE_FROM);
    expect_code(send(PORT_REL0, OPCODE_RELEASE, 8'h21, key_l), CODE_GRANT, "stale release trace: owner release of L");
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h23, key_l), CODE_GRANT, "stale release trace: L after expiry");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, 8'h23, key_l), CODE_GRANT, "stale release trace: release of L");
    expect_free_ways(bank, set, 4, "stale release trace");
    for (int k = 0; k < 2; k++) expect_free_ways(side_bank[k], side_set[k], 4, "stale release trace");
    wait_idle();
    $display("cycle %0d: trace reset_stale_release done", cycle);
  endtask

  // reset_stale_release_waiter: a release from before a core reset misses its lock, whose waiter parked behind
  // the owner after the reset
  task automatic trace_reset_stale_release_waiter();
    int bank;
    int set;
    bit [31:0] key_l;
    int waiter;
    bank = random_range(0, 7);
    set = empty_set(bank, "reset traces");
    key_l = lock_key(bank, set, fresh_tag());
    wait_idle();
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h10, key_l), CODE_GRANT, "stale waiter trace: L before the reset");

    // Owner and waiter after a core reset, the park corrupted
    core_reset(8);
    wait_core_ready();
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h21, key_l), CODE_GRANT, "stale waiter trace: owner");
    axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4), RESP_OKAY, 4'h1);
    waiter = send(PORT_ACQ0, OPCODE_ACQUIRE, 8'h22, key_l);
    expect_code(waiter, CODE_STALL, "stale waiter trace: park with injection");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, 8'h23, key_l), CODE_RECIRC,
                "stale waiter trace: try that finds the parity error");
    expect_register(REG_PARITY_ERROR_COUNT, 1, "stale waiter trace: PARITY_ERROR_COUNT");

    // The stale release hands nothing over
    expect_code(send(PORT_REL0, OPCODE_RELEASE, 8'h10, key_l), CODE_GRANT, "stale waiter trace: stale release");
    expect_register(REG_RELEASE_ERROR_COUNT, 1, "stale waiter trace: RELEASE_ERROR_COUNT");
    wait_cycles(2 * DEFERRED_WAIT_MAX);
    expect_stalled(waiter, "stale waiter trace: waiter after the stale release");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, 8'h23, key_l), CODE_RECIRC, "stale waiter trace: L still lost");
    expect_stalled(waiter, "stale waiter trace: waiter before the owner's release");

    // The owner's release hands L over through the lost way
    expect_code(send(PORT_REL0, OPCODE_RELEASE, 8'h21, key_l), CODE_GRANT, "stale waiter trace: owner release");
    wait_deferred(waiter, "stale waiter trace: waiter");
    expect_register(REG_RELEASE_ERROR_COUNT, 2, "stale waiter trace: RELEASE_ERROR_COUNT");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, 8'h23, key_l), CODE_RECIRC, "stale waiter trace: L held by the waiter");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, 8'h22, key_l), CODE_GRANT, "stale waiter trace: waiter release");
    expect_free_ways(bank, set, 4, "stale waiter trace");
    wait_idle();
    $display("cycle %0d: trace reset_stale_release_waiter done", cycle);
  endtask

  // inject_write_during_take: a PARITY_INJECT write of bank c answered at edge B while an allocation in bank b
  // takes the arm before it. The allocation transfers at edge t0 and issues at t0 + 1, and B - t0 is the gap.
  // A write reaches the operations that issue from edge B - 1 on, so with a gap of 2 the allocation finds the
  // arm of bank c already in place. Odd gaps put t0 on the other phase of axi_clk.
  task automatic inject_write_during_take(int gap);
    int bank;
    int other;
    int set;
    int other_set;
    bit [31:0] key_l;
    bit [31:0] key_m;
    bit [7:0] owner;
    bit [7:0] other_owner;
    bit [31:0] parity_before;
    int latency;
    int start_edge;
    int response_edge;
    int t0;
    int acquire;
    string what;
    what = $sformatf("inject race trace, B = t0+%0d", gap);
    bank = random_range(0, 7);
    other = (bank + random_range(1, 7)) % 8;
    set = empty_set(bank, "inject race");
    other_set = empty_set(other, "inject race");
    key_l = lock_key(bank, set, fresh_tag());
    key_m = lock_key(other, other_set, fresh_tag());
    owner = fresh_context(0);
    other_owner = fresh_context(0);
    wait_idle();
    axi_read(REG_PARITY_ERROR_COUNT, parity_before);

    // Arm bank b, and time the write from its start to B
    wait_until(axi_edge_from(cycle + 1));
    axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4), RESP_OKAY, 4'h1);
    latency = last_response_edge - axi_write_start_edge;
    expect_register(REG_PARITY_INJECT, 32'h1 | (bank << 4), {what, ": PARITY_INJECT armed for bank b"});

    // Start the write of bank c so that B falls the gap after the allocation's transfer
    start_edge = axi_edge_from(cycle + 16);
    t0 = start_edge + latency - gap;
    acquire = send(PORT_ACQ0, OPCODE_ACQUIRE, owner, key_l, t0 - 1 - cycle);
    req_probe[acquire] = 1'b1;
    wait_until(start_edge);
    axi_write(REG_PARITY_INJECT, 32'h1 | (other << 4), RESP_OKAY, 4'h1);
    response_edge = last_response_edge;
    expect_code(acquire, CODE_GRANT, {what, ": allocation in bank b"});
    if (req_accept[acquire] != t0 || req_issue[acquire] != t0 + 1 || response_edge != t0 + gap)
      fail($sformatf("%s: allocation transferred at %0d and issued at %0d, BVALID rose at %0d, planned %0d, %0d, %0d",
                     what, req_accept[acquire], req_issue[acquire], response_edge, t0, t0 + 1, t0 + gap));

    // The allocation took bank b's arm unless the write of bank c came first
    expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_l), CODE_RECIRC, {what, ": try of L"});
    expect_register(REG_PARITY_ERROR_COUNT, parity_before + (gap > 2 ? 1 : 0), {what, ": PARITY_ERROR_COUNT"});
    wait_until(response_edge + 60);
    expect_register(REG_PARITY_INJECT, 32'h1 | (other << 4), {what, ": PARITY_INJECT armed for bank c"});

    // The next allocation in bank c takes the arm
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, other_owner, key_m), CODE_GRANT, {what, ": allocation in bank c"});
    expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_m), CODE_RECIRC, {what, ": try of M"});
    expect_register(REG_PARITY_ERROR_COUNT, parity_before + (gap > 2 ? 2 : 1), {what, ": PARITY_ERROR_COUNT"});
    expect_register(REG_PARITY_INJECT, other << 4, {what, ": PARITY_INJECT after bank c took it"});

    // The owners' releases free both ways
    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner, key_l), CODE_GRANT, {what, ": release of L"});
    expect_code(send(PORT_REL0, OPCODE_RELEASE, other_owner, key_m), CODE_GRANT, {what, ": release of M"});
    expect_free_ways(bank, set, 4, what);
    expect_free_ways(other, other_set, 4, what);
    wait_idle();
    $display("cycle %0d: %s done, allocation at edge %0d, BVALID at edge %0d", cycle, what, t0, response_edge);
  endtask

  task automatic trace_inject_write_during_take();
    int max_delay;
    max_delay = axi_max_delay;
    axi_max_delay = 0;
    for (int gap = 2; gap <= 10; gap++) inject_write_during_take(gap);
    axi_max_delay = max_delay;
    check_counters("inject race trace");
    $display("cycle %0d: trace inject_write_during_take done", cycle);
  endtask

  // inject_take_in_flight: an allocation in bank b issues at edge I and takes bank b's arm while a PARITY_INJECT
  // write of bank c has its BVALID rise at edge B. Bank c allocates at every edge from B - 10 to B + 8, or, when c
  // is b, at every edge from I to B + 8. Bank c's allocation that issues at B - 1 takes the second arm, or, when c
  // is b and B is I + 1 or earlier, the allocation at I does, because the write replaced the first arm before I.
  task automatic inject_take_in_flight(int offset, bit same_bank);
    int bank;
    int other;
    int latency;
    int start_edge;
    int planned_response;
    int response_edge;
    int take_edge;
    int second_take;
    int inverted;
    bit [31:0] parity_before;
    int alloc_port [$];
    int alloc_edge [$];
    int alloc_bank [$];
    bit [31:0] alloc_key [$];
    bit [7:0] alloc_owner [$];
    bit alloc_bad [$];
    int alloc_id [$];
    int probes [$];
    int releases [$];
    bit used_sets [int];
    bit [31:0] parity_after;
    bit [31:0] inject_value;
    int errors_before;
    string what;
    string inverted_edges;
    string found_edges;
    string outcome;
    errors_before = errors;
    if (offset < 0) what = $sformatf("B = I-%0d", -offset);
    else what = $sformatf("B = I+%0d", offset);
    if (same_bank) what = {"take in flight trace in one bank, ", what};
    else what = {"take in flight trace, ", what};
    bank = random_range(0, 7);
    other = same_bank ? bank : (bank + random_range(1, 7)) % 8;
    wait_idle();
    axi_read(REG_PARITY_ERROR_COUNT, parity_before);

    // Arm bank b, and time the write from its start to B
    wait_until(axi_edge_from(cycle + 1));
    axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4), RESP_OKAY, 4'h1);
    latency = last_response_edge - axi_write_start_edge;
    expect_register(REG_PARITY_INJECT, 32'h1 | (bank << 4), {what, ": PARITY_INJECT armed for bank b"});

    // Plan the allocations, each a new lock in a set of its own
    start_edge = axi_edge_from(cycle + 20);
    planned_response = start_edge + latency;
    take_edge = planned_response - offset;
    if (same_bank) begin
      for (int e = take_edge; e <= planned_response + 8; e++) begin
        alloc_port.push_back(PORT_ACQ0);
        alloc_edge.push_back(e);
        alloc_bank.push_back(bank);
      end
    end else begin
      alloc_port.push_back(PORT_ACQ1);
      alloc_edge.push_back(take_edge);
      alloc_bank.push_back(bank);
      for (int e = planned_response - 10; e <= planned_response + 8; e++) begin
        alloc_port.push_back(PORT_ACQ0);
        alloc_edge.push_back(e);
        alloc_bank.push_back(other);
      end
    end

    // Mark the entries that the two writes invert
    if (same_bank && offset <= 1) second_take = take_edge;
    else second_take = planned_response - 1;
    inverted = 0;
    inverted_edges = "";
    foreach (alloc_edge[k]) begin
      bit bad;
      if (same_bank) bad = alloc_edge[k] == take_edge || alloc_edge[k] == second_take;
      else if (k == 0) bad = offset >= 2;
      else bad = alloc_edge[k] == second_take;
      alloc_bad.push_back(bad);
      if (bad) begin
        inverted++;
        inverted_edges = {inverted_edges, " ", edge_from_b(alloc_edge[k] - planned_response)};
      end
    end

    // Give each lock a set of its own
    foreach (alloc_edge[k]) begin
      int set;
      do set = empty_set(alloc_bank[k], "take in flight");
      while (used_sets.exists(alloc_bank[k] * NUM_SETS + set));
      used_sets[alloc_bank[k] * NUM_SETS + set] = 1'b1;
      alloc_key.push_back(lock_key(alloc_bank[k], set, fresh_tag()));
      alloc_owner.push_back(fresh_context(port_lock_point(alloc_port[k])));
    end

    // Queue the allocations to issue back to back from their planned edges
    foreach (alloc_edge[k]) begin
      int id;
      id = send(alloc_port[k], OPCODE_ACQUIRE, alloc_owner[k], alloc_key[k], alloc_edge[k] - 2 - cycle);
      req_probe[id] = 1'b1;
      alloc_id.push_back(id);
    end
    wait_until(start_edge);
    if (cycle != start_edge) fail($sformatf("%s: write started at edge %0d, planned %0d", what, cycle, start_edge));
    axi_write(REG_PARITY_INJECT, 32'h1 | (other << 4), RESP_OKAY, 4'h1);
    response_edge = last_response_edge;
    if (response_edge != planned_response)
      fail($sformatf("%s: BVALID rose at edge %0d, planned %0d", what, response_edge, planned_response));
    foreach (alloc_id[k]) begin
      expect_code(alloc_id[k], CODE_GRANT, $sformatf("%s: allocation in bank %0d", what, alloc_bank[k]));
      if (req_issue[alloc_id[k]] != alloc_edge[k])
        fail($sformatf("%s: allocation in bank %0d issued at edge %0d, planned %0d", what, alloc_bank[k],
                       req_issue[alloc_id[k]], alloc_edge[k]));
    end

    // Check that bank c took the last arm
    wait_until(response_edge + 40);
    axi_read(REG_PARITY_INJECT, inject_value);
    if (inject_value != other << 4)
      fail($sformatf("%s: PARITY_INJECT reads %h after the takes, expected %h", what, inject_value, other << 4));

    // Find the inverted entries by each owner's second acquire
    foreach (alloc_id[k]) probes.push_back(send(alloc_port[k], OPCODE_ACQUIRE, alloc_owner[k], alloc_key[k]));
    found_edges = "";
    foreach (probes[k]) begin
      expect_code(probes[k], alloc_bad[k] ? CODE_RECIRC : CODE_GRANT,
                  $sformatf("%s: second acquire of the allocation in bank %0d at edge %s", what, alloc_bank[k],
                            edge_from_b(alloc_edge[k] - response_edge)));
      if (req_code[probes[k]] == CODE_RECIRC) found_edges = {found_edges, " ", edge_from_b(alloc_edge[k] - response_edge)};
    end
    axi_read(REG_PARITY_ERROR_COUNT, parity_after);
    if (parity_after != parity_before + inverted)
      fail($sformatf("%s: PARITY_ERROR_COUNT rose by %0d, expected %0d", what, parity_after - parity_before, inverted));

    // Release every lock by its owner, which frees the lost ways too
    foreach (alloc_id[k])
      releases.push_back(send(2 + int'(port_lock_point(alloc_port[k])), OPCODE_RELEASE, alloc_owner[k], alloc_key[k]));
    foreach (releases[k]) expect_code(releases[k], CODE_GRANT, {what, ": owner release"});
    wait_idle();
    if (held_total() > 0) fail($sformatf("%s: locks left after the releases", what));
    if (errors == errors_before) outcome = "pass";
    else outcome = $sformatf("FAIL with %0d errors, expected inverted at%s", errors - errors_before, inverted_edges);
    $display("cycle %0d: %s, banks %0d and %0d, I at edge %0d, B at edge %0d: inverted at%s, PARITY_INJECT %h, %s",
             cycle, what, bank, other, take_edge, response_edge, found_edges, inject_value, outcome);
  endtask

  task automatic trace_inject_take_in_flight(bit same_bank);
    int max_delay;
    max_delay = axi_max_delay;
    axi_max_delay = 0;
    for (int offset = -6; offset <= 12; offset++) inject_take_in_flight(offset, same_bank);
    axi_max_delay = max_delay;
    if (same_bank) begin
      check_counters("take in flight trace in one bank");
      $display("cycle %0d: trace inject_take_in_flight_same_bank done", cycle);
    end else begin
      check_counters("take in flight trace");
      $display("cycle %0d: trace inject_take_in_flight done", cycle);
    end
  endtask

  // ------------------------------------------------------------------
  // Run: latency

  task automatic run_latency();
    int worst;
    int best;
    for (int b = 0; b < 8; b++) begin
      latency_min[b] = 1000;
      latency_max[b] = 0;
    end
    for (int round = 0; round < 2; round++) begin
      for (int b = 0; b < 8; b++) begin
        for (int p = 0; p < 2; p++) begin
          int acquire;
          int release_id;
          int tag;
          bit [31:0] key;
          bit [7:0] context_id;
          tag = random_range(1, 1000000);
          key = lock_key(b, random_set("latency"), tag);
          context_id = fresh_context(p[0]);
          acquire = send(p, round == 0 ? OPCODE_ACQUIRE : OPCODE_TRY, context_id, key);
          wait_idle();
          expect_code(acquire, CODE_GRANT, "latency acquire");
          release_id = send(2 + p, OPCODE_RELEASE, context_id, key);
          wait_idle();
          expect_code(release_id, CODE_GRANT, "latency release");
          for (int k = 0; k < 2; k++) begin
            int id;
            int latency;
            id = (k == 0) ? acquire : release_id;
            latency = req_response[id] - req_accept[id];
            if (latency < latency_min[b]) latency_min[b] = latency;
            if (latency > latency_max[b]) latency_max[b] = latency;
            if (latency != FIRST_RESPONSE_CYCLES)
              fail($sformatf("bank %0d %s: first response after %0d cycles, expected %0d", b, port_name(req_port[id]),
                             latency, FIRST_RESPONSE_CYCLES));
          end
        end
      end
    end
    worst = 0;
    best = 1000;
    for (int b = 0; b < 8; b++) begin
      $display("bank %0d: first response %0d to %0d cycles", b, latency_min[b], latency_max[b]);
      if (latency_max[b] > worst) worst = latency_max[b];
      if (latency_min[b] < best) best = latency_min[b];
    end
    $display("FIGURE first_response_cycles %0d", worst);
    $display("FIGURE first_response_spread_cycles %0d", worst - best);
    check_counters("latency");
`ifdef LKE_LARGE_TABLE
    run_capacity();
`endif
  endtask

  // ------------------------------------------------------------------
  // Run: workload

  task automatic run_workload();
    bit [31:0] peak;
    real ops;
    init_traffic_keys();
    traffic_fill = 2;
    traffic_hot_permille = 40;
    traffic_try_permille = 50;
    traffic_hold_min = 4;
    traffic_hold_max = 40;
    traffic_on = 1'b1;
    traffic_new = 1'b1;
    window_start = cycle + 500;
    window_end = window_start + 3000;
    while (cycle < window_end) begin
      wait_cycles(500);
      $display("cycle %0d: %0d requests accepted, %0d packets live, %0d done", cycle, accepted_total, packets_live,
               packets_done);
    end
    traffic_drain();
    ops = real'(window_accepts) / real'(window_end - window_start);
    $display("workload: %0d requests accepted in %0d cycles", window_accepts, window_end - window_start);
    $display("FIGURE ops_per_cycle %0.2f", ops);
    if (ops < 2.8) fail($sformatf("sustained throughput %0.2f operations per cycle, below 2.8", ops));
    axi_read(REG_SB_PEAK, peak);
    $display("FIGURE scoreboard_peak %0d", peak);
    $display("FIGURE deferred_wait_cycles %0d", deferred_wait_max);
    $display("FIGURE cycles %0d", cycle);
    check_counters("workload");
    release_all("workload");
  endtask

  // ------------------------------------------------------------------
  // Run: r1, two operations on one set at gaps of 1 to 3 cycles

  // Port for an operation type of the first (lock point 0) or second (lock point 1) operation
  function automatic int op_port(int op, int which);
    return (op == OP_RELEASE ? 2 : 0) + which;
  endfunction

  function automatic bit [2:0] op_code(int op);
    case (op)
      OP_ACQUIRE: return OPCODE_ACQUIRE;
      OP_TRY:     return OPCODE_TRY;
      default:    return OPCODE_RELEASE;
    endcase
  endfunction

  // Try each lock of a set from a context that owns none, then give back what was granted
  task automatic probe_locks(int bank, int set, int tags [$]);
    int ids [$];
    foreach (tags[i]) begin
      for (int point = 0; point < 2; point++) begin
        ids.push_back(send(point, OPCODE_TRY, 8'hFE, lock_key(bank, set, tags[i])));
      end
    end
    wait_idle();
    foreach (ids[i]) begin
      if (req_code[ids[i]] == CODE_GRANT)
        void'(send(2 + req_port[ids[i]], OPCODE_RELEASE, 8'hFE, req_payload[ids[i]][31:0]));
    end
    wait_idle();
  endtask

  task automatic r1_pair(int op1, int op2, int gap, int variant);
    int bank;
    int set;
    int tags [$];
    bit [7:0] owners [5];
    int first;
    int second;
    int start;
    bit [31:0] key_x;
    bit [31:0] key_y;
    bank = random_range(0, 7);
    set = random_set("r1 pairs");
    tags = '{};
    for (int i = 0; i < 5; i++) tags.push_back(random_range(1, 1000000));
    for (int i = 0; i < 5; i++) owners[i] = fresh_context(i[0]);
    // Locks: tags[0..2] fillers (lock points 0, 1, 0), tags[3] is X on point 0, tags[4] is Y on point 1
    key_x = lock_key(bank, set, tags[3]);
    key_y = lock_key(bank, set, tags[4]);

    // Fill the set
    for (int i = 0; i < 3 - variant; i++) void'(send(i % 2, OPCODE_ACQUIRE, owners[i], lock_key(bank, set, tags[i])));
    if (op1 == OP_RELEASE) void'(send(0, OPCODE_ACQUIRE, owners[3], key_x));
    if (op2 == OP_RELEASE) void'(send(1, OPCODE_ACQUIRE, owners[4], key_y));
    wait_idle();

    // Waiters on the released locks, for the hand-over variant
    if (variant == 2) begin
      if (op1 == OP_RELEASE) void'(send(0, OPCODE_ACQUIRE, fresh_context(0), key_x));
      if (op2 == OP_RELEASE) void'(send(1, OPCODE_ACQUIRE, fresh_context(1), key_y));
      wait_idle();
    end

    // The pair
    start = cycle;
    first = send(op_port(op1, 0), op_code(op1), owners[3], key_x);
    second = send(op_port(op2, 1), op_code(op2), owners[4], key_y, gap);
    wait_idle();
    if (req_issue[second] - req_issue[first] != gap)
      fail($sformatf("r1 pair issued %0d cycles apart, expected %0d", req_issue[second] - req_issue[first], gap));

    probe_locks(bank, set, tags);
    release_all("r1 pair");
  endtask

  // Fill a bank's wait list with parked waiters on other sets
  task automatic park_waiters(int bank, int avoid_set, int count, output int lock_tags [$], output int lock_sets [$]);
    lock_tags = '{};
    lock_sets = '{};
    for (int l = 0; l < 4; l++) begin
      int set;
      set = (avoid_set + 1 + l * 37) % NUM_SETS;
      lock_sets.push_back(set);
      lock_tags.push_back(random_range(1, 1000000));
      void'(send(l % 2, OPCODE_ACQUIRE, fresh_context(l[0]), lock_key(bank, set, lock_tags[l])));
    end
    wait_idle();
    for (int n = 0; n < count; n++) begin
      int l;
      l = n % 4;
      void'(send(l % 2, OPCODE_ACQUIRE, fresh_context(l[0]), lock_key(bank, lock_sets[l], lock_tags[l])));
    end
    wait_idle();
    if (banks[bank].waiters.size() != count) fail($sformatf("wait list holds %0d, expected %0d",
                                                            banks[bank].waiters.size(), count));
  endtask

  task automatic r1_parks(int already, int gap);
    int bank;
    int set;
    int lock_tags [$];
    int lock_sets [$];
    int tag_x;
    int tag_y;
    int first;
    int second;
    bank = random_range(0, 7);
    set = random_set("r1 parks");
    tag_x = random_range(1, 1000000);
    tag_y = random_range(1, 1000000);
    void'(send(0, OPCODE_ACQUIRE, fresh_context(0), lock_key(bank, set, tag_x)));
    void'(send(1, OPCODE_ACQUIRE, fresh_context(1), lock_key(bank, set, tag_y)));
    wait_idle();
    park_waiters(bank, set, already, lock_tags, lock_sets);
    first = send(0, OPCODE_ACQUIRE, fresh_context(0), lock_key(bank, set, tag_x));
    second = send(1, OPCODE_ACQUIRE, fresh_context(1), lock_key(bank, set, tag_y), gap);
    wait_idle();
    if (req_issue[second] - req_issue[first] != gap)
      fail($sformatf("r1 parks issued %0d cycles apart, expected %0d", req_issue[second] - req_issue[first], gap));
    expect_code(first, CODE_STALL, "park into a wait list with room");
    expect_code(second, already >= WAIT_ENTRIES - 1 ? CODE_RECIRC : CODE_STALL, "second back-to-back park");
    release_all("r1 parks");
    if (req_status[first] != ST_DEFERRED) fail("first parked waiter never got DEFERRED");
    if (already < WAIT_ENTRIES - 1 && req_status[second] != ST_DEFERRED) fail("second parked waiter never got DEFERRED");
  endtask

  // Fill every bank's wait list twice, the second time with every lock and context bit inverted,
  // after the owners have held their locks for longer than the table clear takes
  task automatic r1_wait_list_sweep();
    bit [27:0] lock_hash [8][8];
    bit [7:0]  order [2][256];
    for (int point = 0; point < 2; point++) begin
      for (int i = 0; i < 256; i++) order[point][i] = 8'(i);
      for (int i = 255; i > 0; i--) begin
        int j;
        bit [7:0] swap;
        j = random_range(0, i);
        swap = order[point][i];
        order[point][i] = order[point][j];
        order[point][j] = swap;
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int l = 0; l < 8; l++) lock_hash[b][l] = 28'(random32());
    end
    for (int fill = 0; fill < 2; fill++) begin
      int used [2] = '{0, 0};
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int l = 0; l < 8; l++) begin
          bit point;
          bit [27:0] hash;
          bit [7:0] context_id;
          point = l[0] ^ fill[0];
          hash = fill == 0 ? lock_hash[b][l] : ~lock_hash[b][l];
          context_id = order[l % 2][used[l % 2]] ^ {8{fill[0]}};
          used[l % 2]++;
          void'(send(int'(point), OPCODE_ACQUIRE, context_id, key_for_hash({hash, 3'(b)})));
        end
      end
      wait_idle();
      wait_cycles(300);
      for (int n = 0; n < WAIT_ENTRIES; n++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          int l;
          bit point;
          bit [27:0] hash;
          bit [7:0] context_id;
          l = (n + b) % 8;
          point = l[0] ^ fill[0];
          hash = fill == 0 ? lock_hash[b][l] : ~lock_hash[b][l];
          context_id = order[l % 2][used[l % 2]] ^ {8{fill[0]}};
          used[l % 2]++;
          void'(send(int'(point), OPCODE_ACQUIRE, context_id, key_for_hash({hash, 3'(b)})));
        end
      end
      wait_idle();
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (banks[b].waiters.size() != WAIT_ENTRIES) fail($sformatf("bank %0d wait list not full", b));
        expect_code(send(fill, OPCODE_ACQUIRE, order[0][255] ^ {8{fill[0]}},
                         key_for_hash({fill == 0 ? lock_hash[b][0] : ~lock_hash[b][0], 3'(b)})),
                    CODE_RECIRC, "park into a full wait list");
      end
      release_all("wait list sweep");
      $display("cycle %0d: wait list sweep %0d done", cycle, fill);
    end
  endtask

  // Two locks that differ in one bit of h[30:3], or only in the lock point, from different contexts.
  // Both must be granted, and a third context must find each of them held.
  task automatic r1_lock_pair(bit [30:0] hash_a, bit [30:0] hash_b, bit point_a, bit point_b, string what);
    bit [31:0] key_a;
    bit [31:0] key_b;
    bit [7:0] context_a;
    bit [7:0] context_b;
    bit [7:0] context_c;
    int first;
    int second;
    int waiter;
    key_a = key_for_hash(hash_a);
    key_b = key_for_hash(hash_b);
    context_a = fresh_context(point_a);
    context_b = fresh_context(point_b);
    context_c = fresh_context(point_a);
    if (key_hash(key_a) != hash_a || key_hash(key_b) != hash_b) fail($sformatf("%s: no key for the hash", what));

    first = send(int'(point_a), OPCODE_ACQUIRE, context_a, key_a);
    second = send(int'(point_b), OPCODE_ACQUIRE, context_b, key_b);
    expect_code(first, CODE_GRANT, {what, ": first lock"});
    expect_code(second, CODE_GRANT, {what, ": second lock"});
    waiter = send(int'(point_a), OPCODE_ACQUIRE, context_c, key_a);
    expect_code(waiter, CODE_STALL, {what, ": third context on the first lock"});
    expect_code(send(int'(point_b), OPCODE_TRY, context_c, key_b), CODE_RECIRC,
                {what, ": third context on the second lock"});

    // Hand the first lock to the waiter, then give everything back
    void'(send(2 + int'(point_a), OPCODE_RELEASE, context_a, key_a));
    void'(send(2 + int'(point_b), OPCODE_RELEASE, context_b, key_b));
    wait_deferred(waiter, {what, ": waiter of the first lock"});
    expect_code(send(2 + int'(point_a), OPCODE_RELEASE, context_c, key_a), CODE_GRANT, {what, ": waiter release"});
    wait_idle();
  endtask

  // Walk every bit of the set and the tag, and the lock point
  task automatic r1_hash_bit_walk();
`ifdef LKE_LARGE_TABLE
    // Walk once in each half of the table
    for (int half = 0; half < 2; half++)
`endif
    for (int index = 3; index <= 31; index++) begin
      bit [30:0] hash;
      hash = 31'(random32());
`ifdef LKE_LARGE_TABLE
      hash[11] = half[0];
`endif
      note_set("hash walk", set_of(hash));
      if (index == 31) begin
        r1_lock_pair(hash, hash, 1'b0, 1'b1, "hash walk: lock point");
      end else begin
        bit point;
        point = index[0];
        r1_lock_pair(hash, hash ^ (31'(1) << index), point, point, $sformatf("hash walk: h[%0d]", index));
      end
    end
    if (held_total() > 0) fail("hash walk: locks left in the model");
    $display("cycle %0d: r1 hash bit walk done", cycle);
  endtask

`ifdef LKE_LARGE_TABLE
  // A new key of the set whose hash bits 15 to 12 differ from those of the given keys, so that the scoreboard
  // lets it issue while they are in flight, with hash bit 14 clear if asked
  function automatic bit [31:0] key_apart(int bank, int set, bit [31:0] others [$], bit clear_bit_14);
    for (int tries = 0; tries < 1000; tries++) begin
      bit [31:0] key;
      bit [30:0] hash;
      bit apart;
      key = lock_key(bank, set, fresh_tag());
      hash = key_hash(key);
      apart = !(clear_bit_14 && hash[14]);
      foreach (others[i]) begin
        bit [30:0] other_hash;
        other_hash = key_hash(others[i]);
        if (other_hash[15:12] == hash[15:12]) apart = 1'b0;
      end
      if (apart) return key;
    end
    fail($sformatf("bank %0d set %0d: no key apart from the others", bank, set));
    return 0;
  endfunction

  // Writes of one way of an upper-half set, each read two edges later
  // The read takes the write from the upper half's own copy of the write data. The way is written with an
  // all-zero entry by a release and then with a lock whose tag has hash bit 14 clear, and a release of a lock
  // that no one holds reads each write, so that a wrong bit in the forwarded entry turns its GRANT into RECIRC.
  task automatic r1_upper_forward(int bank, int way);
    int set;
    bit found;
    string label;
    bit [31:0] filler_keys [$];
    bit [7:0] filler_owners [$];
    bit [31:0] key_v;
    bit [31:0] key_x;
    bit [31:0] key_y [2];
    bit [7:0] owner_v;
    bit [7:0] owner_x;
    int ids [4];
    string steps [4];
    set = empty_set_in_half(bank, 1, found);
    label = $sformatf("upper forward bank %0d way %0d", bank, way);

    // Take the ways below and the way itself
    for (int n = 0; n < way; n++) begin
      filler_keys.push_back(lock_key(bank, set, fresh_tag()));
      filler_owners.push_back(fresh_context(0));
      expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, filler_owners[n], filler_keys[n]), CODE_GRANT,
                  {label, ": lock in a way below"});
    end
    key_v = key_apart(bank, set, '{}, 1'b0);
    key_x = key_apart(bank, set, '{key_v}, 1'b1);
    key_y[0] = key_apart(bank, set, '{}, 1'b0);
    key_y[1] = key_apart(bank, set, '{key_y[0]}, 1'b0);
    owner_v = fresh_context(0);
    owner_x = fresh_context(0);
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner_v, key_v), CODE_GRANT, {label, ": lock in the way"});
    wait_idle();

    // Send a release, a stray release, an allocation and a stray release, two edges apart
    ids[0] = send(PORT_REL0, OPCODE_RELEASE, owner_v, key_v);
    ids[1] = send(PORT_REL1, OPCODE_RELEASE, fresh_context(1), key_y[0], 2);
    ids[2] = send(PORT_ACQ0, OPCODE_ACQUIRE, owner_x, key_x, 4);
    ids[3] = send(PORT_REL1, OPCODE_RELEASE, fresh_context(1), key_y[1], 6);
    steps = '{"release that clears the way", "release of a free lock behind the cleared way",
              "allocation of the way", "release of a free lock behind the allocation"};
    wait_idle();
    for (int k = 1; k < 4; k++) begin
      if (req_issue[ids[k]] - req_issue[ids[0]] != 2 * k)
        fail($sformatf("%s: %s issued %0d edges after the first, expected %0d", label, steps[k],
                       req_issue[ids[k]] - req_issue[ids[0]], 2 * k));
    end
    for (int k = 0; k < 4; k++) expect_code(ids[k], CODE_GRANT, {label, ": ", steps[k]});

    // Check that the lock stands in the way and the ways above are free
    expect_free_ways(bank, set, NUM_WAYS - 1 - way, label);
    filler_keys.push_back(key_x);
    filler_owners.push_back(owner_x);
    give_back(PORT_REL0, filler_owners, filler_keys, {label, ": release"});
  endtask

  task automatic r1_upper_forward_every_way();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      for (int way = 0; way < NUM_WAYS; way++) r1_upper_forward(bank, way);
    end
    wait_idle();
    $display("cycle %0d: r1 writes read two edges later in the upper half done, %0d banks of %0d ways", cycle,
             NUM_BANKS, NUM_WAYS);
  endtask
`endif

  task automatic run_r1();
    int ops [3] = '{OP_ACQUIRE, OP_TRY, OP_RELEASE};
    trace_r1_back_to_back();
    trace_r1_read_edge_forward();
    r1_hash_bit_walk();
    r1_wait_list_sweep();
    for (int gap = 1; gap <= 3; gap++) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 3; j++) begin
          for (int variant = 0; variant < 3; variant++) begin
            if (variant < 2 || ops[i] == OP_RELEASE || ops[j] == OP_RELEASE) r1_pair(ops[i], ops[j], gap, variant);
          end
        end
      end
      $display("cycle %0d: r1 opcode pairs at gap %0d done", cycle, gap);
    end
    for (int gap = 1; gap <= 3; gap++) begin
      r1_parks(31, gap);
      r1_parks(5, gap);
      $display("cycle %0d: r1 back-to-back parks at gap %0d done", cycle, gap);
    end
`ifdef LKE_LARGE_TABLE
    r1_upper_forward_every_way();
`endif
    check_counters("r1");
  endtask

  // ------------------------------------------------------------------
  // Run: r2, equal keys on several ports

  // Two requests of one key, the second "offset" cycles after the first
  task automatic r2_race(int port_a, int port_b, int offset, bit blocked, bit use_try);
    bit [31:0] key;
    bit [7:0] owner [2];
    int ids [2];
    int ports [2];
    int blocker;
    ports[0] = port_a;
    ports[1] = port_b;
    key = random32();
    for (int k = 0; k < 2; k++) owner[k] = fresh_context(port_lock_point(ports[k]));

    // The releasing port's lock is held by its context first
    for (int k = 0; k < 2; k++) begin
      if (is_release_port(ports[k])) void'(send(ports[k] - 2, OPCODE_ACQUIRE, owner[k], key));
    end
    wait_idle();

    // A same-lock operation in flight holds both heads back
    blocker = -1;
    if (blocked) begin
      int blocking_port;
      blocking_port = is_release_port(port_a) ? port_a - 2 : port_a;
      blocker = send(blocking_port, OPCODE_TRY, 8'hFD, key);
    end
    for (int k = 0; k < 2; k++) begin
      bit [2:0] opcode;
      opcode = is_release_port(ports[k]) ? OPCODE_RELEASE : (use_try ? OPCODE_TRY : OPCODE_ACQUIRE);
      ids[k] = send(ports[k], opcode, is_release_port(ports[k]) ? owner[k] : fresh_context(port_lock_point(ports[k])),
                    key, (k == 1 ? offset : 0) + (blocked ? 1 : 0));
    end
    wait_idle();

    // Same lock point: the oldest head issues first
    if (port_lock_point(port_a) == port_lock_point(port_b)) begin
      int older;
      int younger;
      if (req_head[ids[0]] < req_head[ids[1]] || (req_head[ids[0]] == req_head[ids[1]] && port_a < port_b)) begin
        older = ids[0];
        younger = ids[1];
      end else begin
        older = ids[1];
        younger = ids[0];
      end
      if (req_issue[older] >= req_issue[younger])
        fail($sformatf("r2: %s issued before the older head on %s", port_name(req_port[younger]),
                       port_name(req_port[older])));
    end
    release_all("r2 race");
  endtask

  task automatic r2_starvation(bit point);
    bit [31:0] key;
    bit [7:0] owner;
    int release_id;
    int stream [$];
    key = random32();
    owner = fresh_context(point);
    void'(send(int'(point), OPCODE_ACQUIRE, owner, key));
    wait_idle();
    for (int n = 0; n < 40; n++) stream.push_back(send(int'(point), OPCODE_ACQUIRE, fresh_context(point), key));
    wait_cycles(20);
    release_id = send(2 + int'(point), OPCODE_RELEASE, owner, key);
    wait_answer(release_id);
    foreach (stream[i]) begin
      if (req_head[stream[i]] > req_head[release_id] && req_issue[stream[i]] >= 0 &&
          req_issue[stream[i]] < req_issue[release_id])
        fail($sformatf("starvation: ACQUIRE %0d that reached the head after the RELEASE issued first", stream[i]));
    end
    $display("cycle %0d: starvation case on point %0d, release answered %0d cycles after transfer", cycle, point,
             req_response[release_id] - req_accept[release_id]);
    wait_idle();
    release_all("r2 starvation");
  endtask

  // Seven operations back to back on one port, so that the scoreboard slice fills, and one
  // operation on the same lock as the one in position "target" from the other port of the lock point
  task automatic r2_follower(bit point, bit release_first, int target, bit [15:0] low_hash);
    bit [31:0] keys [7];
    bit [7:0] owners [7];
    int first_port;
    int second_port;
    for (int k = 0; k < 7; k++) begin
      bit [15:0] low;
      low = (k == target) ? low_hash : 16'(random32());
      keys[k] = key_for_hash({15'(random32()), low[15:3], 3'(k)});
      owners[k] = fresh_context(point);
    end
    note_set("r2", set_of(key_hash(keys[target])));
    if (release_first) begin
      for (int k = 0; k < 7; k++) void'(send(int'(point), OPCODE_ACQUIRE, owners[k], keys[k]));
      wait_idle();
      first_port = 2 + int'(point);
      second_port = int'(point);
    end else begin
      first_port = int'(point);
      second_port = 2 + int'(point);
    end
    for (int k = 0; k < 7; k++) void'(send(first_port, is_release_port(first_port) ? OPCODE_RELEASE : OPCODE_ACQUIRE,
                                           owners[k], keys[k]));
    void'(send(second_port, is_release_port(second_port) ? OPCODE_RELEASE : OPCODE_ACQUIRE,
               is_release_port(second_port) ? owners[target] : fresh_context(point), keys[target], target + 2));
    wait_idle();
    if (req_issue[request_count - 1] < req_issue[request_count - 8 + target] + ISSUE_TO_SAMPLE)
      fail("r2 follower did not meet its operation in flight");
    release_all("r2 followers");
  endtask

  task automatic run_r2();
    trace_age_order_release_wait();
    for (int target = 0; target < 7; target++) begin
      for (int point = 0; point < 2; point++) begin
        for (int direction = 0; direction < 2; direction++) begin
          bit [15:0] low_hash;
          low_hash = 16'(random32());
          r2_follower(point[0], direction[0], target, low_hash);
          r2_follower(point[0], direction[0], target, ~low_hash);
        end
      end
    end
    $display("cycle %0d: r2 followers done", cycle);

    // Hashes whose scoreboard bits are all zero or all one
    for (int pattern = 0; pattern < 2; pattern++) begin
      for (int point = 0; point < 2; point++) begin
        bit [31:0] key;
        bit [7:0] owner;
        key = key_for_hash({15'(random32()), pattern == 0 ? 16'h0000 : 16'hFFFF});
        note_set("r2", set_of(key_hash(key)));
        owner = fresh_context(point[0]);
        expect_code(send(point, OPCODE_ACQUIRE, owner, key), CODE_GRANT, "acquire with an extreme hash");
        expect_code(send(2 + point, OPCODE_RELEASE, owner, key), CODE_GRANT, "release with an extreme hash");
        expect_code(send(point, OPCODE_TRY, owner, key), CODE_GRANT, "try with an extreme hash");
        expect_code(send(2 + point, OPCODE_RELEASE, owner, key), CODE_GRANT, "release with an extreme hash");
      end
    end

    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a != b) begin
          for (int offset = 0; offset <= 1; offset++) begin
            r2_race(a, b, offset, 1'b0, 1'b0);
            r2_race(a, b, offset, 1'b1, 1'b0);
          end
          r2_race(a, b, 0, 1'b0, 1'b1);
        end
      end
    end
    $display("cycle %0d: r2 pairs done", cycle);

    // All four ports with one key
    for (int n = 0; n < 4; n++) begin
      bit [31:0] key;
      bit [7:0] owners [2];
      key = random32();
      for (int point = 0; point < 2; point++) begin
        owners[point] = fresh_context(point[0]);
        void'(send(point, OPCODE_ACQUIRE, owners[point], key));
      end
      wait_idle();
      for (int point = 0; point < 2; point++) begin
        void'(send(point, OPCODE_ACQUIRE, fresh_context(point[0]), key, n % 2));
        void'(send(2 + point, OPCODE_RELEASE, owners[point], key, n / 2));
      end
      wait_idle();
      release_all("r2 four ports");
    end

    // Keys that differ only in h[30:16]
    for (int point = 0; point < 2; point++) begin
      bit [30:0] hash;
      bit [31:0] key_a;
      bit [31:0] key_b;
      hash = 31'(random32());
      key_a = key_for_hash(hash);
      key_b = key_for_hash(hash ^ 31'h0001_0000 << random_range(0, 14));
      void'(send(point, OPCODE_ACQUIRE, fresh_context(point[0]), key_a));
      void'(send(2 + point, OPCODE_RELEASE, fresh_context(point[0]), key_b));
      void'(send(point, OPCODE_ACQUIRE, fresh_context(point[0]), key_b));
      wait_idle();
      release_all("r2 aliases");
    end

    r2_starvation(1'b0);
    r2_starvation(1'b1);
    check_counters("r2");
  endtask

  // ------------------------------------------------------------------
  // Run: r3, deferred grants behind busy acquire ports

  task automatic run_r3();
    bit [31:0] hot [2][16];
    bit [7:0]  hot_owner [2][16];
    int        hot_waiters [2][16][$];
    trace_r3_deferred_wait();
    init_traffic_keys();

    // Hot locks with three waiters each
    for (int point = 0; point < 2; point++) begin
      for (int l = 0; l < 16; l++) begin
        hot[point][l] = lock_key(l % 8, random_set("r3"), random_range(1, 1000000));
        hot_owner[point][l] = fresh_context(point[0]);
        void'(send(point, OPCODE_ACQUIRE, hot_owner[point][l], hot[point][l]));
      end
    end
    wait_idle();
    for (int n = 0; n < 3; n++) begin
      for (int point = 0; point < 2; point++) begin
        for (int l = 0; l < 16; l++) begin
          hot_waiters[point][l].push_back(send(point, OPCODE_ACQUIRE, fresh_context(point[0]), hot[point][l]));
        end
      end
    end
    wait_idle();
    $display("cycle %0d: r3 hot locks parked with waiters", cycle);

    // Acquire ports busy every cycle while releases hand the hot locks over
    traffic_fill = 2;
    traffic_hot_permille = 0;
    traffic_try_permille = 0;
    traffic_hold_min = 60;
    traffic_hold_max = 90;
    traffic_on = 1'b1;
    traffic_new = 1'b1;
    wait_cycles(20);
    for (int point = 0; point < 2; point++) begin
      for (int l = 0; l < 16; l++) void'(send(2 + point, OPCODE_RELEASE, hot_owner[point][l], hot[point][l]));
    end

    // Each new owner gives its lock back as soon as its grant arrives
    for (int step = 0; step < 400; step++) begin
      next_cycle();
      for (int point = 0; point < 2; point++) begin
        for (int l = 0; l < 16; l++) begin
          if (hot_waiters[point][l].size() > 0 && req_status[hot_waiters[point][l][0]] == ST_DEFERRED) begin
            int id;
            id = hot_waiters[point][l].pop_front();
            void'(send(2 + point, OPCODE_RELEASE, req_payload[id][39:32], hot[point][l]));
          end
        end
      end
      if (step == 250) traffic_new = 1'b0;
    end
    traffic_drain();
    for (int point = 0; point < 2; point++) begin
      for (int l = 0; l < 16; l++) begin
        if (hot_waiters[point][l].size() > 0) fail("r3: a hot lock waiter never got DEFERRED");
      end
    end
    release_all("r3");
    $display("FIGURE deferred_wait_cycles %0d", deferred_wait_max);
    if (deferred_wait_max > DEFERRED_WAIT_MAX) fail("deferred grant waited past its bound");
    check_counters("r3");
  endtask

  // ------------------------------------------------------------------
  // Run: parity, release errors and malformed requests

  task automatic arm_injection(int bank);
    bit [31:0] value;
    axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4));
    expect_register(REG_PARITY_INJECT, 32'h1 | (bank << 4), "PARITY_INJECT armed");
    wait_cycles(12);
  endtask

  // Inject into the entry of a given way, written by an allocation or a park, and let the operation right
  // behind the write (one cycle later) or a later one find it. The probe is a lock of lock point 1 that would
  // be granted without the error: a new lock while the set has a free way, else a filler's owner again.
  task automatic parity_in_way(int way, bit use_park, bit right_behind);
    int bank;
    int set;
    bit [31:0] filler_keys [$];
    bit [7:0] filler_owners [$];
    bit [31:0] key_x;
    bit [31:0] probe_key;
    bit [7:0] context_p;
    bit [7:0] context_w;
    bit [7:0] probe_context;
    bit [31:0] parity_before;
    string writer;
    string finder;
    string what;
    int first;
    int probe;
    writer = "an allocation";
    if (use_park) writer = "a park";
    finder = "later";
    if (right_behind) finder = "right behind";
    what = $sformatf("parity in way %0d by %s, found %s", way, writer, finder);
    bank = random_range(0, 7);
    set = empty_set(bank, "parity in way");
    context_p = fresh_context(0);
    context_w = fresh_context(0);
    key_x = lock_key(bank, set, fresh_tag());

    // Fill the lower ways, and place the lock of a park in its way
    for (int w = 0; w < way; w++) begin
      filler_keys.push_back(lock_key(bank, set, fresh_tag()));
      filler_owners.push_back(fresh_context(w[0]));
      expect_code(send(w % 2, OPCODE_ACQUIRE, filler_owners[w], filler_keys[w]), CODE_GRANT, {what, ": filler"});
    end
    if (use_park) expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, context_p, key_x), CODE_GRANT, {what, ": owner"});
    if (way < 3) begin
      probe_key = lock_key(bank, set, fresh_tag());
      probe_context = fresh_context(1);
    end else begin
      probe_key = filler_keys[1];
      probe_context = filler_owners[1];
    end
    wait_idle();
    parity_before = 32'(counts.parity_error);
    arm_injection(bank);

    // The injected write and its probe
    if (use_park) first = send(PORT_ACQ0, OPCODE_ACQUIRE, context_w, key_x);
    else first = send(PORT_ACQ0, OPCODE_ACQUIRE, context_p, key_x);
    if (right_behind) begin
      probe = send(PORT_ACQ1, OPCODE_ACQUIRE, probe_context, probe_key, 1);
      wait_idle();
      if (req_issue[probe] != req_issue[first] + 1)
        fail($sformatf("%s: probe issued %0d cycles after the write", what, req_issue[probe] - req_issue[first]));
    end else begin
      wait_idle();
      probe = send(PORT_ACQ1, OPCODE_ACQUIRE, probe_context, probe_key);
      wait_idle();
    end
    expect_code(first, use_park ? CODE_STALL : CODE_GRANT, {what, ": write with injection"});
    expect_code(probe, CODE_RECIRC, {what, ": probe"});
    expect_register(REG_PARITY_INJECT, bank << 4, {what, ": PARITY_INJECT"});
    expect_register(REG_PARITY_ERROR_COUNT, parity_before + 1, {what, ": PARITY_ERROR_COUNT"});

    // The owner's release recovers the lost way, for the waiter of a park
    expect_code(send(PORT_REL0, OPCODE_RELEASE, context_p, key_x), CODE_GRANT, {what, ": owner release"});
    if (use_park) begin
      wait_deferred(first, {what, ": waiter behind the lost entry"});
      expect_code(send(PORT_REL0, OPCODE_RELEASE, context_w, key_x), CODE_GRANT, {what, ": waiter release"});
    end
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, probe_context, probe_key), CODE_GRANT, {what, ": probe again"});
    wait_idle();
    release_all(what);
    check_counters(what);
  endtask

  // Waiters on a lock whose lost way a release of a never-held lock freed, with the set then filled.
  // The owner's release has neither a lost nor a free way for the waiter, so it gets RECIRC until a way frees.
  task automatic parity_blocked_release(int bank);
    int set;
    bit [31:0] key_x;
    bit [31:0] filler_keys [4];
    bit [7:0] filler_owners [4];
    bit [7:0] owner;
    bit [7:0] waiter_context;
    int waiter;
    set = empty_set(bank, "parity blocked release");
    key_x = lock_key(bank, set, fresh_tag());
    owner = fresh_context(0);
    waiter_context = fresh_context(0);
    for (int n = 0; n < 4; n++) begin
      filler_keys[n] = lock_key(bank, set, fresh_tag());
      filler_owners[n] = fresh_context(0);
    end

    // Lose the lock's entry on the park of its waiter
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner, key_x), CODE_GRANT, "blocked release: owner");
    arm_injection(bank);
    waiter = send(PORT_ACQ0, OPCODE_ACQUIRE, waiter_context, key_x);
    expect_code(waiter, CODE_STALL, "blocked release: park with injection");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, filler_owners[0], filler_keys[0]), CODE_RECIRC,
                "blocked release: try that finds the error");

    // A release of a lock that was never held takes the lost way, and new locks fill the set
    expect_code(send(PORT_REL0, OPCODE_RELEASE, filler_owners[0], lock_key(bank, set, fresh_tag())), CODE_GRANT,
                "blocked release: release of a lock never held");
    foreach (filler_keys[n])
      expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, filler_owners[n], filler_keys[n]), CODE_GRANT,
                  "blocked release: filler");
    note_set("full set", set);

    // The owner's release waits for a free way
    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner, key_x), CODE_RECIRC, "blocked release: release with waiters");
    wait_cycles(12);
    expect_stalled(waiter, "blocked release: waiter after the recirculated release");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, filler_owners[3], filler_keys[3]), CODE_GRANT,
                "blocked release: a way frees");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner, key_x), CODE_GRANT, "blocked release: release retried");
    wait_deferred(waiter, "blocked release: waiter");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context, key_x), CODE_GRANT, "blocked release: waiter release");
    wait_idle();
    release_all("blocked release");
    check_counters("blocked release");
  endtask

  // Fill a bank's wait list with waiters on locks whose entries are lost, the second fill with every owner bit
  // inverted. Only a release from the owner that a waiter waits behind hands its lock over, and a release from a
  // context one bit apart changes nothing.
  task automatic parity_wait_list_owners(int bank, int fill);
    int set [WAIT_ENTRIES];
    bit [31:0] key [WAIT_ENTRIES];
    bit [7:0] owner [WAIT_ENTRIES];
    bit [7:0] stranger [WAIT_ENTRIES];
    bit [7:0] waiter_context [WAIT_ENTRIES];
    int waiter [WAIT_ENTRIES];
    bit used [NUM_SETS];
    int ids [$];
    string what;
    what = $sformatf("wait list owners, bank %0d, fill %0d", bank, fill);

    // Owners with four bits set in a pattern turned by the slot, and waiters of other contexts
    for (int s = 0; s < WAIT_ENTRIES; s++) begin
      bit [7:0] pattern;
      pattern = 8'hA5;
      pattern = (pattern << (s % 8)) | (pattern >> (8 - s % 8));
      owner[s] = fill == 0 ? pattern : ~pattern;
      stranger[s] = owner[s] ^ (8'h1 << ((s / 8 + s) % 8));
      do waiter_context[s] = fresh_context(0);
      while (waiter_context[s] == owner[s] || waiter_context[s] == stranger[s]);
      do set[s] = empty_set(bank, "wait list owners");
      while (used[set[s]]);
      used[set[s]] = 1'b1;
      key[s] = lock_key(bank, set[s], fresh_tag());
    end
    foreach (key[s]) ids.push_back(send(PORT_ACQ0, OPCODE_ACQUIRE, owner[s], key[s]));
    foreach (ids[i]) expect_code(ids[i], CODE_GRANT, {what, ": owner"});

    // Park one waiter on each lock, each park corrupted, so that the waiters take the slots in order
    for (int s = 0; s < WAIT_ENTRIES; s++) begin
      axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4));
      waiter[s] = send(PORT_ACQ0, OPCODE_ACQUIRE, waiter_context[s], key[s]);
      expect_code(waiter[s], CODE_STALL, {what, ": park with injection"});
    end
    if (banks[bank].waiters.size() != WAIT_ENTRIES) fail($sformatf("%s: wait list not full", what));

    // A release from another context finds the error, and once the way is lost it still hands nothing over
    ids = '{};
    foreach (key[s]) ids.push_back(send(PORT_REL0, OPCODE_RELEASE, stranger[s], key[s]));
    foreach (ids[i]) expect_code(ids[i], CODE_RECIRC, {what, ": release that finds the parity error"});
    ids = '{};
    foreach (key[s]) ids.push_back(send(PORT_REL0, OPCODE_RELEASE, stranger[s], key[s]));
    foreach (ids[i]) expect_code(ids[i], CODE_GRANT, {what, ": release from a context one bit apart"});
    wait_cycles(2 * DEFERRED_WAIT_MAX);
    foreach (waiter[s]) expect_stalled(waiter[s], {what, ": waiter after a release from another context"});

    // The owners' releases hand every lock over through its lost way
    ids = '{};
    foreach (key[s]) ids.push_back(send(PORT_REL0, OPCODE_RELEASE, owner[s], key[s]));
    foreach (ids[i]) expect_code(ids[i], CODE_GRANT, {what, ": owner release"});
    foreach (waiter[s]) wait_deferred(waiter[s], {what, ": waiter"});
    ids = '{};
    foreach (key[s]) ids.push_back(send(PORT_REL0, OPCODE_RELEASE, waiter_context[s], key[s]));
    foreach (ids[i]) expect_code(ids[i], CODE_GRANT, {what, ": waiter release"});
    wait_idle();
    check_counters(what);
  endtask

  // Hand one lock down its 32 waiters with every hand-over's entry write corrupted. The next owner's release
  // finds the error, then misses the lost entry, so the lock reaches the next waiter only through the owner that
  // the previous hand-over wrote into its slot. The first waiter leaves slot 0 at a hand-over that hits, so slot 0
  // is taken again behind a placeholder and the chain repeated over two waiters.
  task automatic parity_wait_list_chain(int bank);
    int set;
    bit [31:0] key;
    bit [7:0] owner;
    bit [7:0] waiter_context [WAIT_ENTRIES];
    int waiter [WAIT_ENTRIES];
    bit [7:0] placeholder_context;
    bit [7:0] second_context;
    bit [7:0] last_context;
    int placeholder;
    int second;
    int last;
    int found;
    int handover;
    string what;
    what = $sformatf("wait list chain, bank %0d", bank);
    set = empty_set(bank, "wait list chain");
    key = lock_key(bank, set, fresh_tag());
    owner = fresh_context(0);
    foreach (waiter_context[s]) waiter_context[s] = fresh_context(0);

    // Park the waiters, which take the slots in age order
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner, key), CODE_GRANT, {what, ": owner"});
    foreach (waiter[s]) waiter[s] = send(PORT_ACQ0, OPCODE_ACQUIRE, waiter_context[s], key);
    foreach (waiter[s]) expect_code(waiter[s], CODE_STALL, {what, ": park"});
    if (banks[bank].waiters.size() != WAIT_ENTRIES) fail($sformatf("%s: wait list not full", what));

    // Corrupt the owner's hand-over to slot 0
    axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4));
    handover = send(PORT_REL0, OPCODE_RELEASE, owner, key);

    // Walk slots 1 to 31, leaving the last entry intact
    // The release that finds the error queues right behind the hand-over, because it writes no entry. The next
    // injection is armed only once the hand-over has been answered, so that the hand-over cannot take it.
    for (int s = 1; s < WAIT_ENTRIES; s++) begin
      string step;
      step = $sformatf("%s: slot %0d", what, s);
      found = send(PORT_REL0, OPCODE_RELEASE, waiter_context[s - 1], key);
      expect_code(handover, CODE_GRANT, $sformatf("%s: slot %0d: release that hands the lock over", what, s - 1));
      if (s < WAIT_ENTRIES - 1) axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4));
      wait_deferred(waiter[s - 1], $sformatf("%s: slot %0d: waiter", what, s - 1));
      handover = send(PORT_REL0, OPCODE_RELEASE, waiter_context[s - 1], key);
      expect_code(found, CODE_RECIRC, {step, ": release that finds the parity error"});
    end
    expect_code(handover, CODE_GRANT, {what, ": slot 30: release that hands the lock over"});
    wait_deferred(waiter[WAIT_ENTRIES - 1], {what, ": slot 31: waiter"});
    if (banks[bank].waiters.size() != 0) fail($sformatf("%s: waiters left after the chain", what));

    // Park a placeholder in slot 0 and a waiter in slot 1, then a last waiter in slot 0 once it frees
    placeholder_context = fresh_context(0);
    second_context = fresh_context(0);
    last_context = fresh_context(0);
    placeholder = send(PORT_ACQ0, OPCODE_ACQUIRE, placeholder_context, key);
    second = send(PORT_ACQ0, OPCODE_ACQUIRE, second_context, key);
    expect_code(placeholder, CODE_STALL, {what, ": placeholder park"});
    expect_code(second, CODE_STALL, {what, ": second park"});
    expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context[WAIT_ENTRIES - 1], key), CODE_GRANT,
                {what, ": release to the placeholder"});
    wait_deferred(placeholder, {what, ": placeholder"});
    last = send(PORT_ACQ0, OPCODE_ACQUIRE, last_context, key);
    expect_code(last, CODE_STALL, {what, ": park in slot 0 behind the second waiter"});

    // Corrupt the hand-over to slot 1, so that the second waiter's release misses and reaches slot 0
    axi_write(REG_PARITY_INJECT, 32'h1 | (bank << 4));
    expect_code(send(PORT_REL0, OPCODE_RELEASE, placeholder_context, key), CODE_GRANT,
                {what, ": placeholder release"});
    wait_deferred(second, {what, ": second waiter"});
    found = send(PORT_REL0, OPCODE_RELEASE, second_context, key);
    expect_code(found, CODE_RECIRC, {what, ": slot 0: release that finds the parity error"});
    expect_code(send(PORT_REL0, OPCODE_RELEASE, second_context, key), CODE_GRANT,
                {what, ": slot 0: release that misses the lost entry"});
    wait_deferred(last, {what, ": slot 0: waiter handed the lock by the missed release"});
    expect_code(send(PORT_REL0, OPCODE_RELEASE, last_context, key), CODE_GRANT, {what, ": last release"});
    wait_idle();
    if (held_total() != 0) fail($sformatf("%s: locks or waiters left", what));
    check_counters(what);
    $display("cycle %0d: %s done", cycle, what);
  endtask

  task automatic run_parity();
    int bank;
    int set;
    bit [31:0] key_x;
    bit [31:0] key_y;
    bit [31:0] value;
    bit [7:0] c1;
    bit [7:0] c2;
    bit [7:0] c3;
    bit [7:0] c4;
    int id;
    int w1;
    int w2;
    longint parity_base;

    trace_parity_lost_way_owner();
    trace_r1_parity_back_to_back();
    check_counters("parity traces");

    // Injections into every way of a set
    for (int way = 0; way < NUM_WAYS; way++) begin
      for (int kind = 0; kind < 4; kind++) parity_in_way(way, kind[1], kind[0]);
    end
    $display("cycle %0d: parity in every way done", cycle);
    for (int b = 0; b < NUM_BANKS; b++) parity_blocked_release(b);
    $display("cycle %0d: blocked releases in every bank done", cycle);
    for (int fill = 0; fill < 2; fill++) begin
      for (int b = 0; b < NUM_BANKS; b++) parity_wait_list_owners(b, fill);
    end
    $display("cycle %0d: wait list owners in every bank done", cycle);
    for (int b = 0; b < NUM_BANKS; b++) parity_wait_list_chain(b);
    $display("cycle %0d: wait list chains in every bank done", cycle);
    parity_base = counts.parity_error;

    for (int round = 0; round < NUM_BANKS; round++) begin
    // Held entry with waiters, injected on the hand-over
    bank = round;
    set = random_set("parity hand-over");
    key_x = lock_key(bank, set, random_range(1, 1000000));
    key_y = lock_key(bank, set, random_range(1, 1000000));
    c1 = fresh_context(0);
    c2 = fresh_context(0);
    c3 = fresh_context(0);
    c4 = fresh_context(0);
    expect_code(send(0, OPCODE_ACQUIRE, c1, key_x), CODE_GRANT, "parity owner");
    w1 = send(0, OPCODE_ACQUIRE, c2, key_x);
    expect_code(w1, CODE_STALL, "parity first waiter");
    w2 = send(0, OPCODE_ACQUIRE, c3, key_x);
    expect_code(w2, CODE_STALL, "parity second waiter");
    wait_idle();
    arm_injection(bank);
    expect_code(send(2, OPCODE_RELEASE, c1, key_x), CODE_GRANT, "hand-over with injection");
    wait_idle();
    if (req_status[w1] != ST_DEFERRED) fail("first waiter not granted by the hand-over");
    expect_register(REG_PARITY_INJECT, bank << 4, "PARITY_INJECT after the bank took it");
    expect_register(REG_PARITY_ERROR_COUNT, 32'(counts.parity_error), "PARITY_ERROR_COUNT before the error is read");

    // The next operation on the set finds the error
    expect_code(send(2, OPCODE_RELEASE, c2, key_x), CODE_RECIRC, "release that reads the failing way");
    wait_idle(6);
    expect_register(REG_PARITY_ERROR_COUNT, 32'(counts.parity_error), "PARITY_ERROR_COUNT");
    if (counts.parity_error != parity_base + 2 * round + 1) fail("parity error not found by the next operation");
    expect_register(REG_STATUS, 32'h3, "STATUS with the parity error");

    // While lost: acquires in the set recirculate
    expect_code(send(0, OPCODE_ACQUIRE, c4, key_y), CODE_RECIRC, "acquire of a new lock in a set with a lost way");
    expect_code(send(0, OPCODE_TRY, c4, key_y), CODE_RECIRC, "try of a new lock in a set with a lost way");
    expect_code(send(0, OPCODE_ACQUIRE, c4, key_x), CODE_RECIRC, "acquire of the lost lock");

    // The owner's release recovers the way for the oldest waiter
    expect_code(send(2, OPCODE_RELEASE, c2, key_x), CODE_GRANT, "release that recovers the lost way");
    wait_idle();
    if (req_status[w2] != ST_DEFERRED) fail("second waiter not granted by the recovery");
    expect_code(send(0, OPCODE_ACQUIRE, c4, key_y), CODE_GRANT, "acquire once the waiter took the lost way");
    expect_code(send(0, OPCODE_TRY, c4, key_x), CODE_RECIRC, "try of the recovered lock held by the waiter");
    expect_code(send(2, OPCODE_RELEASE, c3, key_x), CODE_GRANT, "release by the last waiter");
    expect_code(send(0, OPCODE_ACQUIRE, c4, key_y), CODE_GRANT, "acquire after recovery");
    wait_idle();
    release_all("parity hand-over");
    check_counters("parity hand-over");

    // Injection into an allocation, found by another context's try
    bank = (round + 3) % 8;
    set = random_set("parity allocation");
    key_x = lock_key(bank, set, random_range(1, 1000000));
    arm_injection(bank);
    expect_code(send(1, OPCODE_ACQUIRE, c1, key_x), CODE_GRANT, "allocation with injection");
    expect_register(REG_PARITY_INJECT, bank << 4, "PARITY_INJECT after allocation");
    expect_code(send(1, OPCODE_TRY, c2, key_x), CODE_RECIRC, "try that reads the failing way");
    expect_code(send(1, OPCODE_ACQUIRE, c2, key_x), CODE_RECIRC, "acquire in a set with a lost way");
    expect_code(send(3, OPCODE_RELEASE, c1, key_x), CODE_GRANT, "owner release recovers the way, no waiter");
    expect_code(send(1, OPCODE_ACQUIRE, c2, key_x), CODE_GRANT, "acquire after the way was freed");
    wait_idle();
    release_all("parity allocation");
    check_counters("parity allocation");
    end

    // Clear the sticky bit
    axi_write(REG_STATUS, 32'h2, RESP_OKAY, 4'h0);
    expect_register(REG_STATUS, 32'h3, "STATUS after a write without strobe");
    axi_write(REG_STATUS, 32'hFFFF_FFFD);
    expect_register(REG_STATUS, 32'h3, "STATUS after a write of 0 to bit 1");
    axi_write(REG_STATUS, 32'h2);
    expect_register(REG_STATUS, 32'h1, "STATUS after clearing");

    // Releases of free and foreign locks
    for (int n = 0; n < 8; n++) begin
      bit [31:0] key;
      bit point;
      point = n[0];
      key = random32();
      expect_code(send(2 + int'(point), OPCODE_RELEASE, c1, key), CODE_GRANT, "release of a free lock");
      expect_code(send(int'(point), OPCODE_ACQUIRE, c1, key), CODE_GRANT, "acquire");
      expect_code(send(2 + int'(point), OPCODE_RELEASE, c2, key), CODE_GRANT, "release of a foreign lock");
      expect_code(send(int'(point), OPCODE_TRY, c2, key), CODE_RECIRC, "lock still held after a foreign release");
      expect_code(send(2 + int'(point), OPCODE_RELEASE, c1, key), CODE_GRANT, "owner release");
      expect_code(send(int'(point), OPCODE_TRY, c2, key), CODE_GRANT, "lock free after the owner's release");
      expect_code(send(2 + int'(point), OPCODE_RELEASE, c2, key), CODE_GRANT, "release");
    end
    check_counters("release errors");

    // Malformed requests on every port
    for (int port = 0; port < 4; port++) begin
      for (int opcode = 0; opcode < 8; opcode++) begin
        for (int point = 0; point < 2; point++) begin
          bit [31:0] key;
          bit [7:0] owner;
          key = random32();
          owner = fresh_context(port_lock_point(port));
          if (is_release_port(port)) begin
            void'(send(port - 2, OPCODE_ACQUIRE, owner, key));
            wait_idle();
          end
          id = new_request(port, make_request(point[0], 3'(opcode), owner, key), cycle);
          wait_idle();
          if (!is_release_port(port)) begin
            // A second context shows whether it was taken as ACQUIRE or TRY
            id = send(port, OPCODE_ACQUIRE, fresh_context(port_lock_point(port)), key);
            wait_idle();
          end
          release_all("malformed");
        end
      end
    end
    check_counters("malformed requests");
  endtask

  // ------------------------------------------------------------------
  // Run: axi

  task automatic run_axi();
    bit [31:0] value;
    bit [1:0] response;
    bit aborted;
    bit [11:0] counters [9] = '{REG_GRANT_COUNT, REG_DEFERRED_COUNT, REG_STALL_COUNT, REG_RECIRC_COUNT,
                                REG_REQUEST_ERROR_COUNT, REG_RELEASE_ERROR_COUNT, REG_PARITY_ERROR_COUNT,
                                REG_SB_PEAK, REG_ACCEPT_COUNT};
    bit [11:0] unmapped [12] = '{12'h008, 12'h00C, 12'h014, 12'h018, 12'h01C, 12'h044, 12'h048, 12'h080,
                                 12'h100, 12'h400, 12'h7FC, 12'hFFC};

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h1, "STATUS after reset");
    expect_register(REG_PARITY_INJECT, 0, "PARITY_INJECT after reset");
    foreach (counters[i]) expect_register(counters[i], 0, $sformatf("register %h after reset", counters[i]));

    // Read-only registers refuse writes
    axi_write(REG_ID, 32'h1234_5678, RESP_SLVERR);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    foreach (counters[i]) begin
      axi_write(counters[i], 32'hFFFF_FFFF, RESP_SLVERR);
      expect_register(counters[i], 0, $sformatf("register %h after a write", counters[i]));
    end

    // Unmapped and misaligned addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], value, RESP_SLVERR);
      axi_write(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    for (int offset = 1; offset < 4; offset++) begin
      axi_read(REG_ID + offset, value, RESP_SLVERR);
      axi_read(REG_PARITY_INJECT + offset, value, RESP_SLVERR);
      axi_read(REG_GRANT_COUNT + offset, value, RESP_SLVERR);
      axi_write(REG_PARITY_INJECT + offset, 32'h0000_0070, RESP_SLVERR);
      axi_write(REG_STATUS + offset, 32'h0000_0002, RESP_SLVERR);
    end
    expect_register(REG_PARITY_INJECT, 0, "PARITY_INJECT after misaligned writes");

    // PARITY_INJECT fields and strobes
    axi_write(REG_PARITY_INJECT, 32'hFFFF_FF7E);
    expect_register(REG_PARITY_INJECT, 32'h70, "PARITY_INJECT bank field");
    axi_write(REG_PARITY_INJECT, 32'h0000_0020, RESP_OKAY, 4'hE);
    expect_register(REG_PARITY_INJECT, 32'h70, "PARITY_INJECT after a write without byte 0");
    axi_write(REG_PARITY_INJECT, 32'h0000_0031, RESP_OKAY, 4'h1);
    expect_register(REG_PARITY_INJECT, 32'h31, "PARITY_INJECT armed");
    axi_write(REG_PARITY_INJECT, 32'h0000_0000);
    expect_register(REG_PARITY_INJECT, 32'h00, "PARITY_INJECT disarmed");
    axi_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h1, "STATUS after writing ones");

    // Handshake orders and back-pressure
    for (int delay = 0; delay <= 4; delay++) begin
      axi_max_delay = delay;
      for (int n = 0; n < 6; n++) begin
        bit [31:0] field;
        field = 32'(random_range(0, 7)) << 4;
        fork
          axi_write(REG_PARITY_INJECT, field | (random32() & 32'hFFFF_FF8E));
          begin
            bit [31:0] id_value;
            axi_read(REG_ID, id_value);
            if (id_value != ID_VALUE) fail("ID read beside a write");
          end
        join
        expect_register(REG_PARITY_INJECT, field, "PARITY_INJECT after a write beside a read");
      end
    end
    axi_max_delay = 2;
    axi_write(REG_PARITY_INJECT, 0);

    // Counters against the model
    init_traffic_keys();
    traffic_fill = 2;
    traffic_hot_permille = 200;
    traffic_try_permille = 150;
    traffic_malformed_permille = 40;
    traffic_hold_min = 2;
    traffic_hold_max = 30;
    traffic_on = 1'b1;
    traffic_new = 1'b1;
    begin
      bit [31:0] previous [9];
      foreach (previous[i]) previous[i] = 0;
      for (int n = 0; n < 30; n++) begin
        int k;
        k = n % 9;
        axi_read(counters[k], value);
        if (value < previous[k]) fail($sformatf("register %h went down from %0d to %0d", counters[k], previous[k], value));
        previous[k] = value;
      end
    end
    traffic_drain();
    check_counters("axi traffic");
    release_all("axi");
    check_counters("axi after release");

    // PARITY_INJECT written while a bank takes the arm before it
    trace_inject_write_during_take();
    trace_inject_take_in_flight(1'b0);
    trace_inject_take_in_flight(1'b1);
  endtask

  // ------------------------------------------------------------------
  // Run: resets

  task automatic start_reset_traffic();
    traffic_fill = 2;
    traffic_hot_permille = 100;
    traffic_try_permille = 100;
    traffic_malformed_permille = 10;
    traffic_hold_min = 2;
    traffic_hold_max = 30;
    traffic_on = 1'b1;
    traffic_new = 1'b1;
  endtask

  // A request in the first cycle after the readies rise
  task automatic first_access_after_reset();
    int ids [4];
    bit [31:0] key;
    traffic_new = 1'b0;
    key = random32();
    ids[0] = send(0, OPCODE_ACQUIRE, 8'h11, key);
    ids[1] = send(1, OPCODE_TRY, 8'h12, key ^ 32'h5A5A_0000);
    wait_core_ready();
    wait_idle();
    for (int k = 0; k < 2; k++) begin
      if (!accepted_at_up[k]) fail($sformatf("%s request not taken at the first ready edge after reset", port_name(k)));
      if (!is_final(ids[k]) && req_status[ids[k]] != ST_STALL) fail("request after reset not answered");
    end
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit [1:0] response;
    bit aborted;
    init_traffic_keys();

    // Core reset alone in mid-traffic, from random states
    for (int n = 0; n < 4; n++) begin
      start_reset_traffic();
      axi_write(REG_PARITY_INJECT, 32'h30 + (n << 4) & 32'h70);
      wait_cycles(random_range(20, 300));
      fork
        core_reset(8);
        begin
          wait_cycles(6);
          expect_register(REG_STATUS, 32'h4, "STATUS in core reset");
          expect_register(REG_ACCEPT_COUNT, 0, "ACCEPT_COUNT in core reset");
        end
      join
      first_access_after_reset();
      expect_register(REG_PARITY_INJECT, 32'h30 + (n << 4) & 32'h70, "PARITY_INJECT over a core reset");
      traffic_new = 1'b1;
      wait_cycles(random_range(20, 80));
      traffic_drain();
      check_counters("after core reset");
      release_all("core reset");
    end
    $display("cycle %0d: core resets done", cycle);

    // AXI reset alone in mid-traffic
    for (int n = 0; n < 3; n++) begin
      start_reset_traffic();
      axi_write(REG_PARITY_INJECT, 32'h50);
      wait_cycles(random_range(10, 100));
      fork
        axi_reset(4);
        begin
          bit [31:0] scratch;
          bit [1:0] scratch_response;
          bit scratch_aborted;
          axi_read_full(REG_ID, scratch, scratch_response, scratch_aborted);
        end
      join
      // An access in the first cycle after the reset ends
      expect_register(REG_PARITY_INJECT, 0, "PARITY_INJECT after an AXI reset");
      parity_inject_shadow = 0;
      expect_register(REG_ID, ID_VALUE, "ID after an AXI reset");
      traffic_drain();
      check_counters("after AXI reset");
    end
    $display("cycle %0d: AXI resets done", cycle);

    // Both resets together
    for (int n = 0; n < 2; n++) begin
      start_reset_traffic();
      wait_cycles(random_range(20, 200));
      both_resets();
      parity_inject_shadow = 0;
      first_access_after_reset();
      expect_register(REG_ID, ID_VALUE, "ID after both resets");
      traffic_new = 1'b1;
      wait_cycles(50);
      traffic_drain();
      check_counters("after both resets");
      release_all("both resets");
    end
    $display("cycle %0d: combined resets done", cycle);

    // AXI reset in each cycle of a write and of a read
    for (int k = 0; k < 6; k++) begin
      axi_max_delay = 1;
      fork
        begin
          axi_write_full(REG_PARITY_INJECT, 32'h60, 4'hF, response, aborted);
          axi_read_full(REG_ID, value, response, aborted);
        end
        begin
          repeat (k) @(posedge axi_clk);
          axi_reset(4);
        end
      join
      parity_inject_shadow = 0;
      for (int b = 0; b < NUM_BANKS; b++) banks[b].inject_pending = 1'b0;
      expect_register(REG_PARITY_INJECT, 0, $sformatf("PARITY_INJECT after an AXI reset in cycle %0d of a write", k));
    end

    // Core reset in each cycle of reads of core registers and of a STATUS write
    for (int k = 0; k < 6; k++) begin
      bit [31:0] count_before;
      axi_max_delay = 1;
      void'(send(0, OPCODE_ACQUIRE, 8'h21, random32()));
      wait_idle();
      axi_read(REG_ACCEPT_COUNT, count_before);
      fork
        begin
          axi_read(REG_ACCEPT_COUNT, value);
          if (value != count_before && value != 0) fail($sformatf("ACCEPT_COUNT read %0d across a core reset", value));
          axi_write(REG_STATUS, 32'h2);
        end
        begin
          repeat (k) @(posedge axi_clk);
          core_reset(8);
        end
      join
      first_access_after_reset();
      check_counters($sformatf("core reset in cycle %0d of a read", k));
      release_all("reset during read");
    end

    // Both resets in each cycle of a write
    for (int k = 0; k < 4; k++) begin
      fork
        axi_write_full(REG_PARITY_INJECT, 32'h20, 4'hF, response, aborted);
        begin
          repeat (k) @(posedge axi_clk);
          both_resets();
        end
      join
      parity_inject_shadow = 0;
      first_access_after_reset();
      expect_register(REG_PARITY_INJECT, 0, "PARITY_INJECT after both resets");
      check_counters("both resets in a write");
      release_all("both resets in a write");
    end

    // Releases from before a core reset
    trace_reset_stale_release();
    trace_reset_stale_release_waiter();
    check_counters("stale release traces");
  endtask

  // ------------------------------------------------------------------
  // Run: expiry, lost ways that no release recovers

  // Two parity errors in one set are this far apart, so that the first way's free bound falls before the
  // second error's lost bound and a probe between them tells a restarted age from an expired one
  localparam int RESTAMP_GAP = 4000;

  // Record where each parity error falls in a coarse period
  // The interface gives the age only as two bounds. A count of 2,048-cycle periods from the reset release fits
  // them, so the edges R are spread over the phases of such a period, and the widest gap between them is checked.
  localparam int AGE_PERIOD = LOST_FREE_FROM / 16;
  localparam int PHASE_GAP_MAX = 64;

  // Fixed edges of the run lie 16 periods later than the count alone needs, because the run waits out the
  // hold-off after the power-up reset first. A shift of whole groups of sixteen keeps every phase in the count.
  localparam int SCHEDULE_DELAY = 16 * AGE_PERIOD;

  int error_phases [$];

  function automatic void note_error_phase(int found_edge);
    error_phases.push_back((found_edge - core_release_edge) % AGE_PERIOD);
  endfunction

  // Check that the phases leave no wide gap, around the period's end too
  function automatic void check_error_phases();
    int sorted [$];
    int widest;
    int widest_after;
    sorted = error_phases;
    sorted.sort();
    if (sorted.size() == 0) begin
      fail("expiry: no parity error recorded");
      return;
    end
    widest = sorted[0] + AGE_PERIOD - sorted[sorted.size() - 1];
    widest_after = sorted[sorted.size() - 1];
    for (int i = 1; i < sorted.size(); i++) begin
      if (sorted[i] - sorted[i - 1] > widest) begin
        widest = sorted[i] - sorted[i - 1];
        widest_after = sorted[i - 1];
      end
    end
    $display("cycle %0d: %0d parity errors over a %0d-cycle period from the reset release, widest gap %0d after %0d",
             cycle, sorted.size(), AGE_PERIOD, widest, widest_after);
    if (widest > PHASE_GAP_MAX)
      fail($sformatf("expiry: parity errors leave a gap of %0d cycles in the period, more than %0d", widest,
                     PHASE_GAP_MAX));
  endfunction

  // Corrupt the entry that the request writes, let an acquire of another lock find it, and return the edge that
  // sampled that RECIRC. The edges on both sides of the expiry window are kept free on the probe port.
  task automatic lose_entry(input int bank, input int probe_port, input int port, input bit [2:0] opcode,
                            input bit [7:0] context_id,
                            input bit [31:0] key, input bit [1:0] code, input bit [31:0] finder_key, input string what,
                            output int id, output int found_edge);
    int finder;
    take_injection(bank);
    id = send(port, opcode, context_id, key);
    expect_code(id, code, {what, ": write with injection"});
    finder = send(PORT_ACQ1, OPCODE_ACQUIRE, fresh_context(1), finder_key);
    expect_code(finder, CODE_RECIRC, {what, ": acquire that finds the parity error"});
    give_injection();
    found_edge = req_response[finder];
    note_error_phase(found_edge);
    reserve_edge(probe_port, found_edge + LOST_KEPT_BELOW - 1);
    reserve_edge(probe_port, found_edge + LOST_FREE_FROM);
  endtask

  // Held entry lost, its owner never releases
  task automatic expiry_owner_gone(int bank);
    int set;
    bit [31:0] key_kept;
    bit [31:0] key_lost;
    bit [31:0] key_y;
    bit [31:0] key_z;
    bit [31:0] key_w;
    bit [7:0] owner_kept;
    bit [7:0] other;
    bit [7:0] other_lost;
    int id;
    int found_edge;
    set = empty_set(bank, "expiry cases");
    key_kept = lock_key(bank, set, fresh_tag());
    key_lost = lock_key(bank, set, fresh_tag());
    key_y = lock_key(bank, set, fresh_tag());
    key_z = lock_key(bank, set, fresh_tag());
    key_w = lock_key(bank, set, fresh_tag());
    owner_kept = fresh_context(0);
    other = fresh_context(0);
    other_lost = fresh_context(1);

    // Two held locks, the second one corrupted and found
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner_kept, key_kept), CODE_GRANT, "owner gone: first lock");
    lose_entry(bank, PORT_ACQ0, PORT_ACQ1, OPCODE_ACQUIRE, fresh_context(1), key_lost, CODE_GRANT, key_y,
               "owner gone", id, found_edge);

    // The lock beside the lost way is released without error, and the set still takes no new lock
    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner_kept, key_kept), CODE_GRANT, "owner gone: release beside it");
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, other, key_y), CODE_RECIRC, "owner gone: acquire while lost");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, other, key_y), CODE_RECIRC, "owner gone: try while lost");
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, other_lost, key_lost), CODE_RECIRC, "owner gone: lost lock");
    set_quiet(bank, found_edge + LOST_KEPT_BELOW - 1);
    probe_at(PORT_ACQ0, OPCODE_ACQUIRE, other, key_y, found_edge + LOST_KEPT_BELOW - 1, CODE_RECIRC,
             "owner gone: acquire on the last edge the way is lost", id);
    $display("cycle %0d: owner gone, way still lost %0d cycles after the parity error", cycle,
             req_issue[id] - found_edge);

    // Inside the window either answer may come, and a grant is given back at once
    for (int k = 1; k <= 2; k++) begin
      wait_until(found_edge + LOST_KEPT_BELOW + k * (LOST_FREE_FROM - LOST_KEPT_BELOW) / 3);
      id = send(PORT_ACQ0, OPCODE_TRY, other, key_z);
      wait_answer(id);
      $display("cycle %0d: owner gone, %s %0d cycles after the parity error", cycle, code_name(req_code[id]),
               req_issue[id] - found_edge);
      if (req_code[id] == CODE_GRANT)
        expect_code(send(PORT_REL0, OPCODE_RELEASE, other, key_z), CODE_GRANT, "owner gone: release in the window");
    end

    // From the first edge after expiry the set takes four locks again, the lost one among them
    probe_at(PORT_ACQ0, OPCODE_ACQUIRE, other, key_y, found_edge + LOST_FREE_FROM, CODE_GRANT,
             "owner gone: acquire on the first edge after expiry", id);
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, other_lost, key_lost), CODE_GRANT, "owner gone: lost lock again");
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, other, key_z), CODE_GRANT, "owner gone: third lock");
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, other, key_w), CODE_GRANT, "owner gone: fourth lock");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, other, lock_key(bank, set, fresh_tag())), CODE_RECIRC,
                "owner gone: fifth lock");
    give_back(PORT_REL0, '{other, other, other}, '{key_y, key_z, key_w}, "owner gone: release");
    expect_code(send(PORT_REL1, OPCODE_RELEASE, other_lost, key_lost), CODE_GRANT, "owner gone: release");
    expect_free_ways(bank, set, 4, "owner gone");
    $display("cycle %0d: owner gone case done", cycle);
  endtask

  // Waiters parked on a lost lock, whose owner releases only after the way expired
  task automatic expiry_late_owner(int bank);
    int set;
    bit [31:0] key_x;
    bit [31:0] key_y;
    bit [7:0] owner;
    bit [7:0] waiter_context [4];
    int waiter [4];
    int id;
    int found_edge;
    set = empty_set(bank, "expiry cases");
    key_x = lock_key(bank, set, fresh_tag());
    key_y = lock_key(bank, set, fresh_tag());
    owner = fresh_context(0);
    for (int n = 0; n < 4; n++) waiter_context[n] = fresh_context(0);

    // Owner, three waiters, and a fourth whose park is corrupted
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner, key_x), CODE_GRANT, "late owner: owner");
    for (int n = 0; n < 3; n++) begin
      waiter[n] = send(PORT_ACQ0, OPCODE_ACQUIRE, waiter_context[n], key_x);
      expect_code(waiter[n], CODE_STALL, "late owner: park");
    end
    lose_entry(bank, PORT_ACQ0, PORT_ACQ0, OPCODE_ACQUIRE, waiter_context[3], key_x, CODE_STALL, key_y,
               "late owner", waiter[3], found_edge);
    set_quiet(bank, found_edge + LOST_KEPT_BELOW - 1);
    probe_at(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_x, found_edge + LOST_KEPT_BELOW - 1, CODE_RECIRC,
             "late owner: try of the lost lock on the last edge the way is lost", id);

    // The release after expiry hands the lock to the oldest waiter in the free way
    wait_until(found_edge + LOST_FREE_FROM);
    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner, key_x), CODE_GRANT, "late owner: owner release");
    wait_deferred(waiter[0], "late owner: oldest waiter");
    for (int n = 1; n < 4; n++) expect_stalled(waiter[n], "late owner: younger waiter");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_x), CODE_RECIRC, "late owner: lock held");

    // The hand-over goes on in parking order
    for (int n = 0; n < 4; n++) begin
      expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context[n], key_x), CODE_GRANT, "late owner: waiter release");
      if (n < 3) begin
        wait_deferred(waiter[n + 1], "late owner: next waiter");
        for (int m = n + 2; m < 4; m++) expect_stalled(waiter[m], "late owner: younger waiter");
      end
    end
    expect_free_ways(bank, set, 4, "late owner");
    $display("cycle %0d: late owner case done", cycle);
  endtask

  // After expiry a new owner of a lock with parked waiters takes the waiter bit, once by ACQUIRE and once by TRY
  task automatic expiry_new_owner(int bank);
    int set [2];
    bit [31:0] key_x [2];
    bit [7:0] owner [2];
    bit [7:0] newcomer [2];
    bit [7:0] waiter_context [2][3];
    int waiter [2][3];
    int id;
    int found_edge [2];
    for (int k = 0; k < 2; k++) begin
      set[k] = empty_set(bank, "expiry new owner");
      key_x[k] = lock_key(bank, set[k], fresh_tag());
      owner[k] = fresh_context(0);
      newcomer[k] = fresh_context(0);
      for (int n = 0; n < 3; n++) waiter_context[k][n] = fresh_context(0);
      expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner[k], key_x[k]), CODE_GRANT, "new owner: first owner");
      for (int n = 0; n < 2; n++) begin
        waiter[k][n] = send(PORT_ACQ0, OPCODE_ACQUIRE, waiter_context[k][n], key_x[k]);
        expect_code(waiter[k][n], CODE_STALL, "new owner: park");
      end
      lose_entry(bank, PORT_ACQ0, PORT_ACQ0, OPCODE_ACQUIRE, waiter_context[k][2], key_x[k], CODE_STALL,
                 lock_key(bank, set[k], fresh_tag()), "new owner", waiter[k][2], found_edge[k]);
    end
    set_quiet(bank, found_edge[0] + LOST_KEPT_BELOW - 1);
    for (int k = 0; k < 2; k++) begin
      probe_at(PORT_ACQ0, k == 0 ? OPCODE_ACQUIRE : OPCODE_TRY, newcomer[k], key_x[k],
               found_edge[k] + LOST_KEPT_BELOW - 1, CODE_RECIRC, "new owner: lock behind a lost way", id);
    end

    // The first request after expiry allocates the lock with its waiter bit
    for (int k = 0; k < 2; k++) begin
      probe_at(PORT_ACQ0, k == 0 ? OPCODE_ACQUIRE : OPCODE_TRY, newcomer[k], key_x[k], found_edge[k] + LOST_FREE_FROM,
               CODE_GRANT, "new owner: allocation of a lock with parked waiters", id);
    end
    for (int k = 0; k < 2; k++) begin
      for (int n = 0; n < 3; n++) expect_stalled(waiter[k][n], "new owner: waiter");
      expect_code(send(PORT_REL0, OPCODE_RELEASE, newcomer[k], key_x[k]), CODE_GRANT, "new owner: release");
      for (int n = 0; n < 3; n++) begin
        wait_deferred(waiter[k][n], "new owner: waiter served after the new owner");
        for (int m = n + 1; m < 3; m++) expect_stalled(waiter[k][m], "new owner: younger waiter");
        expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context[k][n], key_x[k]), CODE_GRANT,
                    "new owner: waiter release");
      end

      // The first owner's release now finds nothing
      expect_code(send(PORT_REL0, OPCODE_RELEASE, owner[k], key_x[k]), CODE_GRANT, "new owner: first owner release");
      expect_free_ways(bank, set[k], 4, "new owner");
    end
    $display("cycle %0d: new owner case done", cycle);
  endtask

  // A release with waiters in a set that has neither a lost nor a free way
  // The large table runs the case in a set of each half, side by side.
`ifdef LKE_LARGE_TABLE
  localparam int FULL_SET_CASES = 2;
`else
  localparam int FULL_SET_CASES = 1;
`endif

  task automatic expiry_full_set(int bank);
    int set [FULL_SET_CASES];
    bit [31:0] key_x [FULL_SET_CASES];
    bit [31:0] filler_key [FULL_SET_CASES][4];
    bit [7:0] filler_owner [FULL_SET_CASES][4];
    bit [7:0] owner [FULL_SET_CASES];
    bit [7:0] waiter_context [FULL_SET_CASES];
    int waiter [FULL_SET_CASES];
    int id;
    int found_edge [FULL_SET_CASES];
    for (int k = 0; k < FULL_SET_CASES; k++) begin
      set[k] = empty_set(bank, "expiry full set");
      key_x[k] = lock_key(bank, set[k], fresh_tag());
      owner[k] = fresh_context(0);
      waiter_context[k] = fresh_context(0);
      for (int n = 0; n < 4; n++) begin
        filler_key[k][n] = lock_key(bank, set[k], fresh_tag());
        filler_owner[k][n] = fresh_context(n == 1);
      end
      expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner[k], key_x[k]), CODE_GRANT, "full set: owner");
      lose_entry(bank, PORT_ACQ0, PORT_ACQ0, OPCODE_ACQUIRE, waiter_context[k], key_x[k], CODE_STALL,
                 filler_key[k][1], "full set", waiter[k], found_edge[k]);
    end
    set_quiet(bank, found_edge[0] + LOST_KEPT_BELOW - 1);
    for (int k = 0; k < FULL_SET_CASES; k++)
      probe_at(PORT_ACQ0, OPCODE_ACQUIRE, filler_owner[k][0], filler_key[k][0], found_edge[k] + LOST_KEPT_BELOW - 1,
               CODE_RECIRC, "full set: acquire on the last edge the way is lost", id);

    // Four new locks take every way after expiry
    for (int k = 0; k < FULL_SET_CASES; k++)
      probe_at(PORT_ACQ0, OPCODE_ACQUIRE, filler_owner[k][0], filler_key[k][0], found_edge[k] + LOST_FREE_FROM,
               CODE_GRANT, "full set: acquire on the first edge after expiry", id);
    for (int k = 0; k < FULL_SET_CASES; k++) begin
      for (int n = 1; n < 4; n++)
        expect_code(send(n == 1 ? PORT_ACQ1 : PORT_ACQ0, OPCODE_ACQUIRE, filler_owner[k][n], filler_key[k][n]),
                    CODE_GRANT, "full set: filler");
      expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), lock_key(bank, set[k], fresh_tag())), CODE_RECIRC,
                  "full set: no free way");

      // The owner's release has nowhere to put the waiter, and is retried after a way frees
      expect_code(send(PORT_REL0, OPCODE_RELEASE, owner[k], key_x[k]), CODE_RECIRC, "full set: release with waiters");
      wait_cycles(12);
      expect_stalled(waiter[k], "full set: waiter after the recirculated release");
      expect_code(send(PORT_REL0, OPCODE_RELEASE, owner[k], key_x[k]), CODE_RECIRC,
                  "full set: release retried too early");
      expect_code(send(PORT_REL0, OPCODE_RELEASE, filler_owner[k][2], filler_key[k][2]), CODE_GRANT,
                  "full set: a way frees");
      expect_code(send(PORT_REL0, OPCODE_RELEASE, owner[k], key_x[k]), CODE_GRANT, "full set: release retried");
      wait_deferred(waiter[k], "full set: waiter");
      expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_x[k]), CODE_RECIRC,
                  "full set: lock held by the waiter");
      expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context[k], key_x[k]), CODE_GRANT, "full set: waiter release");
      give_back(PORT_REL0, '{filler_owner[k][0], filler_owner[k][3]}, '{filler_key[k][0], filler_key[k][3]},
                "full set: release");
      expect_code(send(PORT_REL1, OPCODE_RELEASE, filler_owner[k][1], filler_key[k][1]), CODE_GRANT,
                  "full set: release");
      expect_free_ways(bank, set[k], 4, "full set");
    end
    $display("cycle %0d: full set case done", cycle);
  endtask

  // Two upsets in one set: the second error restarts the age of the first lost way while a lock granted
  // between them is held
  task automatic expiry_two_upsets(int bank);
    int set;
    bit [31:0] key_x;
    bit [31:0] key_y;
    bit [31:0] key_z;
    bit [7:0] context_p;
    bit [7:0] context_q;
    bit [7:0] context_w;
    bit [7:0] context_v;
    int waiter;
    int id;
    int first_edge;
    int second_edge;
    set = empty_set(bank, "expiry cases");
    key_x = lock_key(bank, set, fresh_tag());
    key_y = lock_key(bank, set, fresh_tag());
    key_z = lock_key(bank, set, fresh_tag());
    context_p = fresh_context(1);
    context_q = fresh_context(1);
    context_w = fresh_context(1);
    context_v = fresh_context(1);

    // P holds X with W parked, Q's entry of Y is corrupted and found
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, context_p, key_x), CODE_GRANT, "two upsets: P takes X");
    waiter = send(PORT_ACQ1, OPCODE_ACQUIRE, context_w, key_x);
    expect_code(waiter, CODE_STALL, "two upsets: W parks on X");
    lose_entry(bank, PORT_ACQ1, PORT_ACQ1, OPCODE_ACQUIRE, context_q, key_y, CODE_GRANT, key_z, "two upsets: first",
               id, first_edge);
    set_quiet(bank, first_edge + RESTAMP_GAP);

    // Later the hand-over of X to W is corrupted and found, and Q's release frees that lost way
    wait_until(first_edge + RESTAMP_GAP);
    lose_entry(bank, PORT_ACQ1, PORT_REL1, OPCODE_RELEASE, context_p, key_x, CODE_GRANT, key_z, "two upsets: second",
               id, second_edge);
    if (req_status[waiter] != ST_DEFERRED) fail("two upsets: W did not get X from P's release");
    expect_code(send(PORT_REL1, OPCODE_RELEASE, context_q, key_y), CODE_GRANT, "two upsets: Q's release");
    set_quiet(bank, first_edge + LOST_FREE_FROM);

    // Past the first way's own limit it is still lost, so X is not granted while W holds it
    reserve_edge(PORT_ACQ1, first_edge + LOST_FREE_FROM);
    probe_at(PORT_ACQ1, OPCODE_ACQUIRE, context_v, key_x, first_edge + LOST_FREE_FROM, CODE_RECIRC,
             "two upsets: acquire of W's lock after the first way's own limit", id);
    if (req_issue[id] - second_edge >= LOST_KEPT_BELOW) fail("two upsets: probe not within the second error's limit");
    $display("cycle %0d: two upsets, way lost %0d cycles after the first error and %0d after the second", cycle,
             req_issue[id] - first_edge, req_issue[id] - second_edge);

    // W releases within its hold limit, which frees the remaining lost way
    wait_until(second_edge + LOST_KEPT_BELOW - 300);
    expect_code(send(PORT_REL1, OPCODE_RELEASE, context_w, key_x), CODE_GRANT, "two upsets: W's release");
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, context_v, key_x), CODE_GRANT, "two upsets: X after W's release");
    expect_code(send(PORT_REL1, OPCODE_RELEASE, context_v, key_x), CODE_GRANT, "two upsets: release");
    expect_free_ways(bank, set, 4, "two upsets");
    $display("cycle %0d: two upsets case done", cycle);
  endtask

  // Two lost ways with waiters, whose owners release late: the second error restarts the first way
  task automatic expiry_restart(int bank);
    int set;
    bit [31:0] key_a;
    bit [31:0] key_b;
    bit [31:0] key_new;
    bit [31:0] key_fourth;
    bit [7:0] owner_a;
    bit [7:0] owner_b;
    bit [7:0] waiter_a_context;
    bit [7:0] waiter_b_context;
    bit [7:0] other;
    int waiter_a;
    int waiter_b;
    int id;
    int first_edge;
    int second_edge;
    set = empty_set(bank, "expiry cases");
    key_a = lock_key(bank, set, fresh_tag());
    key_b = lock_key(bank, set, fresh_tag());
    key_new = lock_key(bank, set, fresh_tag());
    owner_a = fresh_context(1);
    owner_b = fresh_context(1);
    waiter_a_context = fresh_context(1);
    waiter_b_context = fresh_context(1);
    other = fresh_context(1);

    // Both entries are corrupted by parks, RESTAMP_GAP cycles apart
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, owner_a, key_a), CODE_GRANT, "restart: owner of A");
    expect_code(send(PORT_ACQ1, OPCODE_ACQUIRE, owner_b, key_b), CODE_GRANT, "restart: owner of B");
    lose_entry(bank, PORT_ACQ1, PORT_ACQ1, OPCODE_ACQUIRE, waiter_a_context, key_a, CODE_STALL, key_new,
               "restart: first", waiter_a, first_edge);
    set_quiet(bank, first_edge + RESTAMP_GAP);
    wait_until(first_edge + RESTAMP_GAP);
    lose_entry(bank, PORT_ACQ1, PORT_ACQ1, OPCODE_ACQUIRE, waiter_b_context, key_b, CODE_STALL, key_new,
               "restart: second", waiter_b, second_edge);
    set_quiet(bank, first_edge + LOST_FREE_FROM);

    // Both ways stay lost until the second error's limit
    reserve_edge(PORT_ACQ1, first_edge + LOST_FREE_FROM);
    probe_at(PORT_ACQ1, OPCODE_TRY, other, key_new, first_edge + LOST_FREE_FROM, CODE_RECIRC,
             "restart: new lock after the first way's own limit", id);
    probe_at(PORT_ACQ1, OPCODE_TRY, other, key_new, second_edge + LOST_KEPT_BELOW - 1, CODE_RECIRC,
             "restart: new lock on the last edge the ways are lost", id);
    probe_at(PORT_ACQ1, OPCODE_ACQUIRE, other, key_new, second_edge + LOST_FREE_FROM, CODE_GRANT,
             "restart: new lock on the first edge after expiry", id);

    // The late owners' releases hand their locks to the waiters in free ways
    expect_code(send(PORT_REL1, OPCODE_RELEASE, owner_a, key_a), CODE_GRANT, "restart: late release of A");
    wait_deferred(waiter_a, "restart: waiter of A");
    expect_code(send(PORT_REL1, OPCODE_RELEASE, owner_b, key_b), CODE_GRANT, "restart: late release of B");
    wait_deferred(waiter_b, "restart: waiter of B");
    key_fourth = lock_key(bank, set, fresh_tag());
    expect_code(send(PORT_ACQ1, OPCODE_TRY, other, key_fourth), CODE_GRANT, "restart: fourth lock");
    expect_code(send(PORT_ACQ1, OPCODE_TRY, other, lock_key(bank, set, fresh_tag())), CODE_RECIRC,
                "restart: fifth lock");
    give_back(PORT_REL1, '{waiter_a_context, waiter_b_context, other, other}, '{key_a, key_b, key_new, key_fourth},
              "restart: release");
    expect_free_ways(bank, set, 4, "restart");
    $display("cycle %0d: restart case done", cycle);
  endtask

  // A lost way whose age the second error of its set restarts, left as the only lost way and probed on both
  // sides of each error's bounds
  task automatic expiry_restamp(int bank);
    int set;
    bit [31:0] key_below;
    bit [31:0] key_lost;
    bit [31:0] key_new;
    bit [7:0] owner_below;
    bit [7:0] waiter_context;
    bit [7:0] other;
    int waiter;
    int id;
    int first_edge;
    int second_edge;
    set = empty_set(bank, "expiry cases");
    key_below = lock_key(bank, set, fresh_tag());
    key_lost = lock_key(bank, set, fresh_tag());
    key_new = lock_key(bank, set, fresh_tag());
    owner_below = fresh_context(0);
    waiter_context = fresh_context(0);
    other = fresh_context(0);

    // Hold a lock in way 0, and lose the allocation in way 1
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner_below, key_below), CODE_GRANT, "restamp: lock in way 0");
    lose_entry(bank, PORT_ACQ0, PORT_ACQ0, OPCODE_ACQUIRE, fresh_context(0), key_lost, CODE_GRANT,
               lock_key(bank, set, fresh_tag()), "restamp: first", id, first_edge);
    set_quiet(bank, first_edge + RESTAMP_GAP);

    // Later a park on the lock in way 0 is corrupted and found, which restarts the age of way 1
    wait_until(first_edge + RESTAMP_GAP);
    lose_entry(bank, PORT_ACQ0, PORT_ACQ0, OPCODE_ACQUIRE, waiter_context, key_below, CODE_STALL,
               lock_key(bank, set, fresh_tag()), "restamp: second", waiter, second_edge);

    // Recover way 0 by the owner's release, which hands it to the waiter, and by the waiter's release
    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner_below, key_below), CODE_GRANT, "restamp: release of way 0");
    wait_deferred(waiter, "restamp: waiter takes the lost way 0");
    expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context, key_below), CODE_GRANT, "restamp: waiter release");
    expect_code(send(PORT_ACQ0, OPCODE_TRY, other, key_new), CODE_RECIRC, "restamp: new lock beside way 1");
    set_quiet(bank, second_edge + LOST_KEPT_BELOW - 1);

    // Way 1 alone is lost past the first error's free bound and until the second error's lost bound
    probe_at(PORT_ACQ0, OPCODE_TRY, other, key_new, first_edge + LOST_FREE_FROM, CODE_RECIRC,
             "restamp: new lock on the first error's free bound", id);
    $display("cycle %0d: restamp, way 1 still lost %0d cycles after the first error and %0d after the second", cycle,
             req_issue[id] - first_edge, req_issue[id] - second_edge);
    probe_at(PORT_ACQ0, OPCODE_ACQUIRE, other, key_new, second_edge + LOST_KEPT_BELOW - 1, CODE_RECIRC,
             "restamp: new lock on the last edge before the second error's lost bound", id);
    probe_at(PORT_ACQ0, OPCODE_ACQUIRE, other, key_new, second_edge + LOST_FREE_FROM, CODE_GRANT,
             "restamp: new lock on the second error's free bound", id);
    $display("cycle %0d: restamp, way 1 free %0d cycles after the second error", cycle, req_issue[id] - second_edge);
    expect_code(send(PORT_REL0, OPCODE_RELEASE, other, key_new), CODE_GRANT, "restamp: release of the new lock");
    expect_free_ways(bank, set, 4, "restamp");
    $display("cycle %0d: restamp case done", cycle);
  endtask

  // Plan a probe on one side of the expiry window: from the limit edge, step away from the window until an
  // acquire port has no other probe near that edge. Probes of two lost ways can land on one edge, and a probe
  // that waits behind another one misses its edge.
  task automatic plan_probe(input int limit_edge, input int step, input string what, output int port,
                            output int issue_edge);
    for (int shift = 0; shift < 400; shift++) begin
      bit near;
      issue_edge = limit_edge + step * shift;
      near = 1'b0;
      for (int p = 0; p < 4; p++) begin
        foreach (reserved_edges[p][i]) begin
          if (reserved_edges[p][i] >= issue_edge - 2 && reserved_edges[p][i] <= issue_edge + 2) near = 1'b1;
        end
      end
      if (!near) begin
        for (port = PORT_ACQ0; port <= PORT_ACQ1; port++) begin
          bit busy;
          busy = 1'b0;
          foreach (reserved_edges[port][i]) begin
            if (reserved_edges[port][i] >= issue_edge - 24 && reserved_edges[port][i] <= issue_edge + 24) busy = 1'b1;
          end
          if (!busy) begin
            reserve_edge(port, issue_edge);
            return;
          end
        end
      end
    end
    fail($sformatf("%s: no free edge for a probe near edge %0d", what, limit_edge));
    port = PORT_ACQ0;
  endtask

  // Windows of the late round, in edges from the core reset release
  // Each way is stamped in periods 8 to 15 of a group of sixteen (periods 24 to 31 of the count) and probed in
  // periods 0 to 7 of the group after next, 17 to 31 periods later. The stamp's low bits are then above the
  // count's and its high bits two below, so the way must be free although the age compare takes the branch
  // meant for a stamp of the group before. The probes start at period 51 to stay clear of the other rounds'
  // probes, and the margins cover the few edges between the reset release and the count's start.
  localparam int LATE_STAMP_FROM = SCHEDULE_DELAY + 8 * AGE_PERIOD + 256;
  localparam int LATE_STAMP_UNTIL = SCHEDULE_DELAY + 16 * AGE_PERIOD - 256;
  localparam int LATE_PROBE_FROM = SCHEDULE_DELAY + 35 * AGE_PERIOD;
  localparam int LATE_PROBE_UNTIL = SCHEDULE_DELAY + 40 * AGE_PERIOD - 256;

  // A lost way in the given way of a set, whose owner never releases. The ways below hold locks while the
  // corrupted entry is allocated and are then given back, so that the lost way alone keeps new locks out.
  // Build the name each time, because a string local is shared by the calls that run side by side
  function automatic string way_label(int bank, int way, bit late);
    if (late) return $sformatf("late expiry bank %0d way %0d", bank, way);
    return $sformatf("bank %0d way %0d", bank, way);
  endfunction

  // The late case takes a set of the upper half, and probes for expiry in the window of the late round
  task automatic expiry_in_way(int bank, int way, bit late = 1'b0);
    int set;
    bit found;
    bit [31:0] filler_keys [$];
    bit [7:0] filler_owners [$];
    bit [31:0] key_lost;
    bit [31:0] key_new;
    int id;
    int finder;
    int found_edge;
    int lost_port;
    int lost_edge;
    int free_port;
    int free_edge;
    bit [7:0] other;
    if (late) set = empty_set_in_half(bank, 1, found);
    else set = empty_set(bank, $sformatf("expiry way %0d", way));
    key_lost = lock_key(bank, set, fresh_tag());
    key_new = lock_key(bank, set, fresh_tag());

    // Take the ways below with locks, with no other case writing in the bank until the error is found
    take_quiet_bank(bank, 300);
    for (int n = 0; n < way; n++) begin
      filler_keys.push_back(lock_key(bank, set, fresh_tag()));
      filler_owners.push_back(fresh_context(0));
      expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, filler_owners[n], filler_keys[n]), CODE_GRANT,
                  {way_label(bank, way, late), ": lock in a way below"});
    end

    // Corrupt the allocation in the way, and let a lock of the other lock point find it
    // Half of the cases send a cycle late, because the register write leaves the error on edges of one parity.
    arm_injection(bank);
    id = send(PORT_ACQ0, OPCODE_ACQUIRE, fresh_context(0), key_lost, (bank + way) % 2);
    expect_code(id, CODE_GRANT, {way_label(bank, way, late), ": allocation with injection"});
    finder = send(PORT_ACQ1, OPCODE_ACQUIRE, fresh_context(1), lock_key(bank, set, fresh_tag()));
    expect_code(finder, CODE_RECIRC, {way_label(bank, way, late), ": acquire that finds the parity error"});
    give_injection();
    found_edge = req_response[finder];
    note_error_phase(found_edge);
    plan_probe(found_edge + LOST_KEPT_BELOW - 1, -1, way_label(bank, way, late), lost_port, lost_edge);
    if (late) begin
      if (found_edge - core_release_edge < LATE_STAMP_FROM || found_edge - core_release_edge > LATE_STAMP_UNTIL)
        fail($sformatf("%s: error found %0d edges after the reset release, outside %0d to %0d",
                       way_label(bank, way, late), found_edge - core_release_edge, LATE_STAMP_FROM,
                       LATE_STAMP_UNTIL));
      plan_probe(core_release_edge + LATE_PROBE_FROM, 1, way_label(bank, way, late), free_port, free_edge);
      if (free_edge - core_release_edge > LATE_PROBE_UNTIL)
        fail($sformatf("%s: probe %0d edges after the reset release, past %0d", way_label(bank, way, late),
                       free_edge - core_release_edge, LATE_PROBE_UNTIL));
    end else begin
      plan_probe(found_edge + LOST_FREE_FROM, 1, way_label(bank, way, late), free_port, free_edge);
    end
    $display("cycle %0d: %s lost, probes at %0d and %0d cycles", cycle, way_label(bank, way, late),
             lost_edge - found_edge, free_edge - found_edge);

    // Give back the ways below, and the set still takes no new lock
    give_back(PORT_REL0, filler_owners, filler_keys, {way_label(bank, way, late), ": release of a lock below"});
    expect_code(send(PORT_ACQ0, OPCODE_TRY, fresh_context(0), key_new), CODE_RECIRC,
                {way_label(bank, way, late), ": new lock beside the lost way"});

    // Check both sides of the window
    other = fresh_context(port_lock_point(lost_port));
    probe_at(lost_port, way % 2 == 1 ? OPCODE_TRY : OPCODE_ACQUIRE, other, key_new, lost_edge, CODE_RECIRC,
             {way_label(bank, way, late), ": new lock on the last edge the way is lost"}, id);
    other = fresh_context(port_lock_point(free_port));
    if (late)
      probe_at(free_port, OPCODE_ACQUIRE, other, key_new, free_edge, CODE_GRANT,
               {way_label(bank, way, late), ": new lock 17 to 31 periods after the stamp"}, id);
    else
      probe_at(free_port, OPCODE_ACQUIRE, other, key_new, free_edge, CODE_GRANT,
               {way_label(bank, way, late), ": new lock on the first edge after expiry"}, id);
    expect_code(send(free_port == PORT_ACQ0 ? PORT_REL0 : PORT_REL1, OPCODE_RELEASE, other, key_new), CODE_GRANT,
                {way_label(bank, way, late), ": release of the new lock"});
    expect_free_ways(bank, set, 4, way_label(bank, way, late));
  endtask

  // Every way of every bank, three times. The first round starts before edge SCHEDULE_DELAY + LOST_FREE_FROM of
  // the run and the others after it, so that an age count that wraps near that edge stamps a way differently in
  // the rounds.
  // Within a round the cases start 64 cycles apart, so that a round spans one 2,048-cycle period, and the rounds
  // are offset by about a third of that step. This spreads the errors over the phase of any coarse clock that
  // measures the age of a lost way.
  localparam int EVERY_WAY_ROUNDS = 3;
  int every_way_start [EVERY_WAY_ROUNDS] = '{-2944, 149, 2219};
  int every_way_done = 0;

  task automatic expiry_every_way();
    int order [NUM_BANKS * NUM_WAYS];
    for (int k = 0; k < NUM_BANKS * NUM_WAYS; k++) order[k] = k;
    for (int round = 0; round < EVERY_WAY_ROUNDS; round++) begin
      for (int k = NUM_BANKS * NUM_WAYS - 1; k > 0; k--) begin
        int pick;
        int kept;
        pick = random_range(0, k);
        kept = order[k];
        order[k] = order[pick];
        order[pick] = kept;
      end
      for (int k = 0; k < NUM_BANKS * NUM_WAYS; k++) begin
        automatic int bank = order[k] % NUM_BANKS;
        automatic int way = order[k] / NUM_BANKS;
        automatic int start = SCHEDULE_DELAY + LOST_FREE_FROM + every_way_start[round] + k * 64;
        fork
          begin
            wait_until(start);
            expiry_in_way(bank, way);
            every_way_done++;
          end
        join_none
      end
    end
  endtask

`ifdef LKE_LARGE_TABLE
  // Every way of every bank once more, in the upper half, with the late round's windows
  int late_way_done = 0;

  task automatic expiry_late_round();
    int order [NUM_BANKS * NUM_WAYS];
    for (int k = 0; k < NUM_BANKS * NUM_WAYS; k++) order[k] = k;
    for (int k = NUM_BANKS * NUM_WAYS - 1; k > 0; k--) begin
      int pick;
      int kept;
      pick = random_range(0, k);
      kept = order[k];
      order[k] = order[pick];
      order[pick] = kept;
    end
    for (int k = 0; k < NUM_BANKS * NUM_WAYS; k++) begin
      automatic int bank = order[k] % NUM_BANKS;
      automatic int way = order[k] / NUM_BANKS;
      automatic int start = core_release_edge + LATE_STAMP_FROM + 256 + k * 64;
      fork
        begin
          wait_until(start);
          expiry_in_way(bank, way, 1'b1);
          late_way_done++;
        end
      join_none
    end
  endtask
`endif

  // The cases run side by side, each in its own bank, so that they share one wait for expiry. Their
  // starts are spread over a quarter of the expiry time each, so that the parity errors fall at different
  // points of any coarse clock that measures the age of a lost way.
  int expiry_first_bank = 0;
  int expiry_offset [7];
  bit expiry_start = 1'b0;
  bit expiry_done [7] = '{0, 0, 0, 0, 0, 0, 0};

  initial begin : expiry_owner_gone_case
    wait (expiry_start);
    wait_cycles(expiry_offset[0]);
    expiry_owner_gone(expiry_first_bank);
    set_quiet((expiry_first_bank + 0) % 8, cycle_limit);
    expiry_done[0] = 1'b1;
  end

  initial begin : expiry_late_owner_case
    wait (expiry_start);
    wait_cycles(expiry_offset[1]);
    expiry_late_owner((expiry_first_bank + 1) % 8);
    set_quiet((expiry_first_bank + 1) % 8, cycle_limit);
    expiry_done[1] = 1'b1;
  end

  initial begin : expiry_new_owner_case
    wait (expiry_start);
    wait_cycles(expiry_offset[2]);
    expiry_new_owner((expiry_first_bank + 2) % 8);
    set_quiet((expiry_first_bank + 2) % 8, cycle_limit);
    expiry_done[2] = 1'b1;
  end

  initial begin : expiry_full_set_case
    wait (expiry_start);
    wait_cycles(expiry_offset[3]);
    expiry_full_set((expiry_first_bank + 3) % 8);
    set_quiet((expiry_first_bank + 3) % 8, cycle_limit);
    expiry_done[3] = 1'b1;
  end

  initial begin : expiry_two_upsets_case
    wait (expiry_start);
    wait_cycles(expiry_offset[4]);
    expiry_two_upsets((expiry_first_bank + 4) % 8);
    set_quiet((expiry_first_bank + 4) % 8, cycle_limit);
    expiry_done[4] = 1'b1;
  end

  initial begin : expiry_restart_case
    wait (expiry_start);
    wait_cycles(expiry_offset[5]);
    expiry_restart((expiry_first_bank + 5) % 8);
    set_quiet((expiry_first_bank + 5) % 8, cycle_limit);
    expiry_done[5] = 1'b1;
  end

  initial begin : expiry_restamp_case
    wait (expiry_start);
    wait_cycles(expiry_offset[6]);
    expiry_restamp((expiry_first_bank + 6) % 8);
    set_quiet((expiry_first_bank + 6) % 8, cycle_limit);
    expiry_done[6] = 1'b1;
  end

  task automatic run_expiry();
    // Start 16 periods after the power-up readies, with the random state of that edge
    // The hold-off wait draws idle values on every cycle. Taking the state back gives the cases and their random
    // offsets the phases in the count that they have without the hold-off.
    wait_until(ready_cycle + SCHEDULE_DELAY);
    random_state = ready_random_state;
    wait_cycles(4);
    $display("cycle %0d: schedule starts after the hold-off, %0d periods later than the count needs", cycle,
             SCHEDULE_DELAY / AGE_PERIOD);
    cycle_limit = SCHEDULE_DELAY + 120000;
    expiry_first_bank = random_range(0, 7);
    for (int k = 0; k < 4; k++) expiry_offset[k] = k * LOST_FREE_FROM / 4 + random_range(0, 1023);
    for (int k = 4; k < 6; k++) expiry_offset[k] = LOST_FREE_FROM / 8 + random_range(0, 1023);
    expiry_offset[6] = 3 * LOST_FREE_FROM / 16 + random_range(0, 1023);
    claim_sets = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) set_quiet(b, cycle_limit);
    for (int k = 0; k < 7; k++) quiet_from[(expiry_first_bank + k) % 8] = cycle_limit;
    expiry_start = 1'b1;
    expiry_every_way();
`ifdef LKE_LARGE_TABLE
    expiry_late_round();
`endif
    wait (expiry_done[0] && expiry_done[1] && expiry_done[2] && expiry_done[3] && expiry_done[4] && expiry_done[5] &&
          expiry_done[6]);
    wait (every_way_done == EVERY_WAY_ROUNDS * NUM_BANKS * NUM_WAYS);
`ifdef LKE_LARGE_TABLE
    wait (late_way_done == NUM_BANKS * NUM_WAYS);
`endif
    check_error_phases();
    check_counters("expiry");
    release_all("expiry");
  endtask

  // ------------------------------------------------------------------
  // Run: capacity, a bank filled to its last way and the share of full sets at a given load

  // Half of the default table's ways are held, a quarter of the large table's
  localparam int CAPACITY_HELD   = 4096;
  localparam int CAPACITY_PROBES = 2048;
  localparam int CAPACITY_BATCH  = 32;

  // Fill every way of every set of a bank, find each set full for a fifth lock, and release them all
  task automatic fill_bank(int bank);
    bit [31:0] keys [$];
    bit [7:0] owners [2];
    int ids [$];
    owners[0] = fresh_context(0);
    owners[1] = fresh_context(1);
    for (int set = 0; set < NUM_SETS; set++) begin
      for (int way = 0; way < NUM_WAYS; way++) begin
        keys.push_back(lock_key(bank, set, fresh_tag()));
        ids.push_back(send(way % 2, OPCODE_ACQUIRE, owners[way % 2], keys[keys.size() - 1]));
      end
    end
    wait_idle();
    foreach (ids[i]) expect_code(ids[i], CODE_GRANT, "bank fill: lock");
    $display("cycle %0d: bank %0d holds %0d locks in %0d sets", cycle, bank, banks[bank].held_ways(cycle), NUM_SETS);
    if (banks[bank].held_ways(cycle) != NUM_SETS * NUM_WAYS)
      fail($sformatf("bank fill: bank %0d holds %0d locks, expected %0d", bank, banks[bank].held_ways(cycle),
                     NUM_SETS * NUM_WAYS));

    // A fifth lock of every set
    ids = '{};
    for (int set = 0; set < NUM_SETS; set++) ids.push_back(send(set % 2, OPCODE_ACQUIRE, owners[set % 2],
                                                                lock_key(bank, set, fresh_tag())));
    wait_idle();
    foreach (ids[i]) expect_code(ids[i], CODE_RECIRC, "bank fill: fifth lock of a full set");

    // Release in set order
    ids = '{};
    foreach (keys[i]) ids.push_back(send(2 + i % 2, OPCODE_RELEASE, owners[i % 2], keys[i]));
    wait_idle();
    foreach (ids[i]) expect_code(ids[i], CODE_GRANT, "bank fill: release");
    if (banks[bank].held_ways(cycle) != 0) fail($sformatf("bank fill: bank %0d not empty after the releases", bank));
    $display("cycle %0d: bank %0d filled with %0d locks, a fifth lock of each set found it full, all released", cycle,
             bank, keys.size());
  endtask

  // A key whose hash no earlier lock of the measurement had
  function automatic bit [31:0] unused_key(ref bit used [bit [30:0]]);
    bit [31:0] key;
    do key = random32(); while (used.exists(key_hash(key)));
    used[key_hash(key)] = 1'b1;
    return key;
  endfunction

  function automatic bit set_full(bit [30:0] hash);
    for (int w = 0; w < NUM_WAYS; w++) if (!banks[hash[2:0]].entry_valid[set_of(hash)][w]) return 1'b0;
    return 1'b1;
  endfunction

  // Hold CAPACITY_HELD locks of random keys, then count the new locks that find their set full
  task automatic measure_full_sets();
    bit used [bit [30:0]];
    bit [7:0] owners [2];
    int held;
    int fill_recirc;
    int probe_recirc;
    real share;

    // Restart the random sequence, so that every run that measures the figure takes the same keys
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    owners[0] = fresh_context(0);
    owners[1] = fresh_context(1);
    held = 0;
    fill_recirc = 0;
    while (held < CAPACITY_HELD) begin
      int ids [$];
      for (int n = 0; n < 2 * CAPACITY_BATCH && held + n < CAPACITY_HELD; n++)
        ids.push_back(send(n % 2, OPCODE_ACQUIRE, owners[n % 2], unused_key(used)));
      wait_idle();
      foreach (ids[i]) begin
        if (req_code[ids[i]] == CODE_GRANT) held++;
        else fill_recirc++;
      end
    end
    $display("cycle %0d: %0d locks held over %0d banks of %0d ways, %0d acquires found their set full on the way",
             cycle, held, NUM_BANKS, NUM_SETS * NUM_WAYS, fill_recirc);

    // Give each granted probe back before the next batch, so that the held count stays
    probe_recirc = 0;
    for (int done = 0; done < CAPACITY_PROBES; done += CAPACITY_BATCH) begin
      int ids [$];
      for (int n = 0; n < CAPACITY_BATCH; n++) ids.push_back(send(n % 2, OPCODE_ACQUIRE, owners[n % 2],
                                                                 unused_key(used)));
      wait_idle();
      foreach (ids[i]) begin
        if (req_code[ids[i]] == CODE_GRANT) begin
          void'(send(2 + req_port[ids[i]], OPCODE_RELEASE, owners[req_port[ids[i]]], req_payload[ids[i]][31:0]));
        end else begin
          probe_recirc++;
          if (!set_full(req_hash[ids[i]])) fail($sformatf("capacity: request %0d got RECIRC in a set with a free way",
                                                          ids[i]));
        end
      end
      wait_idle();
    end
    share = 100.0 * real'(probe_recirc) / real'(CAPACITY_PROBES);
    $display("capacity: %0d of %0d new locks found their set full while %0d locks were held (%0d ways a bank)",
             probe_recirc, CAPACITY_PROBES, held, NUM_SETS * NUM_WAYS);
    $display("FIGURE set_full_recirc_pct %0.2f", share);
    release_all("capacity");
  endtask

  // Fill bank 0, the bank whose instance the partition's own sign-off measures
  task automatic run_capacity();
    fill_bank(0);
    measure_full_sets();
    check_counters("capacity");
  endtask

  // ------------------------------------------------------------------
  // Run: random traffic

  task automatic run_random();
    init_traffic_keys();
    traffic_key_pool = 48;
    traffic_fill = random_range(1, 2);
    traffic_hot_permille = 150;
    traffic_try_permille = 150;
    traffic_malformed_permille = 30;
    traffic_hold_min = 1;
    traffic_hold_max = 25;
    for (int p = 0; p < 4; p++) idle_permille[p] = random_range(0, 300);
    // Keys that crowd a few sets
`ifdef LKE_LARGE_TABLE
    for (int k = 0; k < 24; k++) key_pool[k] = lock_key(k % 2, 7 + HALF_SETS * (k % 2), random_range(1, 1000000));
`else
    for (int k = 0; k < 24; k++) key_pool[k] = lock_key(k % 2, 7, random_range(1, 1000000));
`endif
    traffic_on = 1'b1;
    traffic_new = 1'b1;
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(500);
      $display("cycle %0d: %0d requests accepted, %0d packets live", cycle, accepted_total, packets_live);
      if (phase == 2) for (int p = 0; p < 4; p++) idle_permille[p] = 0;
    end
    traffic_drain();
    check_counters("random");
    release_all("random");
  endtask

  // ------------------------------------------------------------------
  // Run: clear, counter clears in mid-traffic

  localparam int SLOT_IDLE          = 0;
  localparam int SLOT_GRANT         = 1;
  localparam int SLOT_STALL         = 2;
  localparam int SLOT_RECIRC        = 3;
  localparam int SLOT_DEFERRED      = 4;
  localparam int SLOT_PARITY        = 5;
  localparam int SLOT_RELEASE       = 6;
  localparam int SLOT_RELEASE_ERROR = 7;
  localparam int SLOT_HAND_OVER     = 8;

  // Edges from planning a window to its clear
  localparam int WINDOW_LEAD = 28;

  int clear_write_latency = -1;
  int clear_read_latency = -1;
  bit [11:0] clear_counter_registers [8] = '{REG_GRANT_COUNT, REG_DEFERRED_COUNT, REG_STALL_COUNT, REG_RECIRC_COUNT,
                                             REG_REQUEST_ERROR_COUNT, REG_RELEASE_ERROR_COUNT, REG_PARITY_ERROR_COUNT,
                                             REG_ACCEPT_COUNT};
  int clear_deferred_latency = -1;
  int clear_reset_latency = -1;
  int clear_bank = 0;
  int clear_other_banks [7];
  int window_count = 0;
  int window_events = 0;
  int window_landed = 0;

  // Window plans, by port and by cycle from B+1
  int        slot_kind      [2][4][3];
  int        slot_request   [2][4][3];
  bit [31:0] slot_key       [2][4][3];
  bit [7:0]  slot_owner     [2][4][3];
  bit [7:0]  slot_context   [2][4][3];
  int        accept_request [2][4][3];
  int        accept_from    [2] = '{0, 0};
  bit [43:0] accept_payload [2][4][3];
  bit [31:0] corrupt_key    [2];
  bit [7:0]  corrupt_owner  [2];
  bit        corrupt_point  [2];
  bit        corrupt_used   [2];
  int        corrupt_set    [2];

  function automatic string slot_name(int kind);
    case (kind)
      SLOT_GRANT:         return "GRANT";
      SLOT_STALL:         return "STALL";
      SLOT_RECIRC:        return "RECIRC";
      SLOT_DEFERRED:      return "DEFERRED";
      SLOT_PARITY:        return "parity RECIRC";
      SLOT_RELEASE:       return "release GRANT";
      SLOT_RELEASE_ERROR: return "release error";
      SLOT_HAND_OVER:     return "hand-over";
      default:            return "idle";
    endcase
  endfunction

  function automatic string edge_from_b(int offset);
    return offset < 0 ? $sformatf("B-%0d", -offset) : $sformatf("B+%0d", offset);
  endfunction

  function automatic int slot_bank(int index, int port, int offset);
    return clear_other_banks[(port + 4 * offset + index) % 7];
  endfunction

  // Spread event kinds over ports and cycles
  function automatic void plan_window(int w, int index, int parity_port, int parity_offset);
    int point;
    int offset;
    for (int p = 0; p < 4; p++) for (int j = 0; j < 3; j++) slot_kind[w][p][j] = SLOT_IDLE;
    accept_from[w] = 0;
    if (parity_port >= 0) slot_kind[w][parity_port][parity_offset] = SLOT_PARITY;

    // Place a DEFERRED and its hand-over
    point = index % 2;
    offset = clear_deferred_latency + (index / 2) % (3 - clear_deferred_latency);
    for (int attempt = 0; attempt < 6; attempt++) begin
      if (slot_kind[w][point][offset] == SLOT_IDLE &&
          slot_kind[w][2 + point][offset - clear_deferred_latency] == SLOT_IDLE) begin
        slot_kind[w][point][offset] = SLOT_DEFERRED;
        slot_kind[w][2 + point][offset - clear_deferred_latency] = SLOT_HAND_OVER;
        break;
      end
      point = 1 - point;
      if (attempt % 2 == 1) offset = clear_deferred_latency + (offset - clear_deferred_latency + 1) % (3 - clear_deferred_latency);
    end

    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 3; j++) begin
        if (slot_kind[w][p][j] == SLOT_IDLE) begin
          if (p < 2) begin
            case ((index + p + j) % 3)
              0: slot_kind[w][p][j] = SLOT_GRANT;
              1: slot_kind[w][p][j] = SLOT_STALL;
              default: slot_kind[w][p][j] = SLOT_RECIRC;
            endcase
          end else begin
            slot_kind[w][p][j] = (index + p + j) % 2 == 0 ? SLOT_RELEASE : SLOT_RELEASE_ERROR;
          end
        end
      end
    end
  endfunction

  // Set up locks and waiters in traffic
  task automatic prepare_window(int w, int index);
    int owners [$];
    int waiters [$];
    corrupt_used[w] = 1'b0;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 3; j++) begin
        if (slot_kind[w][p][j] == SLOT_PARITY) begin
          corrupt_used[w] = 1'b1;
          corrupt_point[w] = p[0];
        end
      end
    end

    // Corrupt the entry of a lock in the injection bank
    if (corrupt_used[w]) begin
      corrupt_set[w] = random_set("clear");
      corrupt_key[w] = lock_key(clear_bank, corrupt_set[w], fresh_tag());
      corrupt_owner[w] = fresh_context(corrupt_point[w]);
      arm_injection(clear_bank);
      expect_code(send(int'(corrupt_point[w]), OPCODE_ACQUIRE, corrupt_owner[w], corrupt_key[w]), CODE_GRANT,
                  "clear window: allocation with injection");
      if (banks[clear_bank].inject_pending) fail("clear window: injection not taken by the allocation");
    end

    // Acquire locks, then park waiters
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 3; j++) begin
        bit point;
        int bank;
        point = p[0];
        bank = slot_bank(index, p, j);
        slot_request[w][p][j] = -1;
        slot_key[w][p][j] = lock_key(bank, random_set("clear"), fresh_tag());
        slot_owner[w][p][j] = fresh_context(point);
        slot_context[w][p][j] = fresh_context(point);
        case (slot_kind[w][p][j])
          SLOT_STALL, SLOT_RECIRC, SLOT_RELEASE, SLOT_HAND_OVER:
            owners.push_back(send(int'(point), OPCODE_ACQUIRE, slot_owner[w][p][j], slot_key[w][p][j]));
          SLOT_PARITY: begin
            if (p < 2) slot_key[w][p][j] = lock_key(clear_bank, corrupt_set[w], fresh_tag());
            else begin
              slot_key[w][p][j] = corrupt_key[w];
              slot_owner[w][p][j] = corrupt_owner[w];
            end
          end
          default: ;
        endcase
      end
    end
    foreach (owners[i]) expect_code(owners[i], CODE_GRANT, "clear window: owner of a probed lock");
    for (int p = 2; p < 4; p++) begin
      for (int j = 0; j < 3; j++) begin
        if (slot_kind[w][p][j] == SLOT_HAND_OVER) begin
          int id;
          id = send(p - 2, OPCODE_ACQUIRE, slot_context[w][p][j], slot_key[w][p][j]);
          slot_request[w][p - 2][j + clear_deferred_latency] = id;
          waiters.push_back(id);
        end
      end
    end
    foreach (waiters[i]) expect_code(waiters[i], CODE_STALL, "clear window: waiter of a hand-over");
  endtask

  function automatic int probe(int port, bit [43:0] data);
    int id;
    id = new_request(port, data, cycle);
    req_probe[id] = 1'b1;
    return id;
  endfunction

  // Send a slot's probe
  function automatic void send_slot(int w, int p, int j);
    bit point;
    bit [2:0] opcode;
    bit [7:0] context_id;
    point = p[0];
    opcode = OPCODE_ACQUIRE;
    context_id = slot_context[w][p][j];
    case (slot_kind[w][p][j])
      SLOT_DEFERRED, SLOT_IDLE: return;
      SLOT_RECIRC: opcode = OPCODE_TRY;
      SLOT_PARITY: begin
        opcode = p < 2 ? OPCODE_TRY : OPCODE_RELEASE;
        if (p >= 2) context_id = slot_owner[w][p][j];
      end
      SLOT_RELEASE, SLOT_HAND_OVER: begin
        opcode = OPCODE_RELEASE;
        context_id = slot_owner[w][p][j];
      end
      SLOT_RELEASE_ERROR: opcode = OPCODE_RELEASE;
      default: ;
    endcase
    slot_request[w][p][j] = probe(p, make_request(point, opcode, context_id, slot_key[w][p][j]));
  endfunction

  // Send a counted request, malformed at one port a cycle
  function automatic void send_accept(int w, int index, int p, int j);
    bit point;
    bit [2:0] opcode;
    bit [31:0] key;
    point = p[0];
    key = lock_key(clear_other_banks[(p + 4 * j + index + 2) % 7], random_set("clear"), fresh_tag());
    opcode = p < 2 ? OPCODE_TRY : OPCODE_RELEASE;
    if ((index + j) % 4 == p) begin
      case ((index + j) % 3)
        0: point = ~point;
        1: opcode = p < 2 ? 3'b000 : 3'b110;
        default: opcode = p < 2 ? OPCODE_RELEASE : OPCODE_ACQUIRE;
      endcase
    end
    accept_payload[w][p][j] = make_request(point, opcode, fresh_context(p[0]), key);
    accept_request[w][p][j] = probe(p, accept_payload[w][p][j]);
  endfunction

  // Run a window and check its edges
  task automatic run_window(int w, int index, int response_edge);
    int landed;
    int planned;
    for (int p = 0; p < 4; p++) begin
      reserve_edge(p, response_edge - ISSUE_TO_SAMPLE + 1);
      reserve_edge(p, response_edge + 4);
    end
    if (cycle > response_edge - WINDOW_LEAD) fail($sformatf("clear window for edge %0d planned too late", response_edge));
    for (int send_edge = response_edge - ISSUE_TO_SAMPLE - 1; send_edge <= response_edge + 2; send_edge++) begin
      wait_until(send_edge);
      if (cycle != send_edge) fail($sformatf("clear window: probes of edge %0d sent at %0d", send_edge, cycle));
      for (int p = 0; p < 4; p++) begin
        for (int j = 0; j < 3; j++) begin
          if (send_edge == response_edge + 1 + j - ISSUE_TO_SAMPLE - 2) send_slot(w, p, j);
          if (send_edge == response_edge + j - 1 && j >= accept_from[w]) send_accept(w, index, p, j);
        end
      end
    end
    wait_until(response_edge + ISSUE_TO_SAMPLE + 4);

    // Check planned edges
    landed = 0;
    planned = 0;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 3; j++) begin
        int id;
        int at;
        id = slot_request[w][p][j];
        at = -1;
        if (id >= 0) at = slot_kind[w][p][j] == SLOT_DEFERRED ? req_final[id] : req_response[id];
        planned++;
        if (at == response_edge + 1 + j) landed++;
        else $display("cycle %0d: clear window %0d: %s %s planned for B+%0d came at %s", cycle, index, port_name(p),
                      slot_name(slot_kind[w][p][j]), j + 1, edge_from_b(at - response_edge + 2));
        if (j < accept_from[w]) continue;
        planned++;
        if (req_accept[accept_request[w][p][j]] == response_edge + j) landed++;
        else $display("cycle %0d: clear window %0d: %s request planned to transfer at B+%0d transferred at %s", cycle,
                      index, port_name(p), j, edge_from_b(req_accept[accept_request[w][p][j]] - response_edge + 2));
      end
    end
    window_count++;
    window_events += planned;
    window_landed += landed;
    $display("cycle %0d: clear window %0d around edge %0d: %0d of %0d events on their edges", cycle, index,
             response_edge, landed, planned);
  endtask

  // Recover the corrupted lock's way
  task automatic recover_corrupt(int w);
    if (!corrupt_used[w]) return;
    expect_code(send(2 + int'(corrupt_point[w]), OPCODE_RELEASE, corrupt_owner[w], corrupt_key[w]), CODE_GRANT,
                "clear window: owner release of the corrupted lock");
    corrupt_used[w] = 1'b0;
  endtask

  // Next axi_clk edge
  function automatic int axi_edge_from(int label);
    return (label - axi_edge_label) % 2 == 0 ? label : label + 1;
  endfunction

  task automatic check_status_after(string what);
    bit [31:0] value;
    axi_read(REG_STATUS, value);
    if (value[3]) fail($sformatf("%s: STATUS bit 3 reads 1", what));
    if (value != {29'b0, 1'b0, counts.parity_sticky, 1'b1})
      fail($sformatf("%s: STATUS reads %h, expected %h", what, value, {29'b0, 1'b0, counts.parity_sticky, 1'b1}));
  endtask

  task automatic calibrate_clear();
    bit [31:0] value;
    bit [31:0] key;
    bit [7:0] owner;
    bit [7:0] waiter_context;
    int waiter;
    int release_id;
    axi_max_delay = 0;
    wait_idle();
    wait_until(axi_edge_from(cycle + 1));
    axi_write(REG_STATUS, 32'h0);
    clear_write_latency = last_response_edge - axi_write_start_edge;
    wait_until(axi_edge_from(cycle + 1));
    axi_read(REG_ID, value);
    clear_read_latency = last_read_edge - axi_read_start_edge;
    key = lock_key(clear_bank, random_set("clear"), fresh_tag());
    owner = fresh_context(0);
    waiter_context = fresh_context(0);
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner, key), CODE_GRANT, "calibration: owner");
    waiter = send(PORT_ACQ0, OPCODE_ACQUIRE, waiter_context, key);
    expect_code(waiter, CODE_STALL, "calibration: waiter");
    wait_idle();
    release_id = send(PORT_REL0, OPCODE_RELEASE, owner, key);
    wait_deferred(waiter, "calibration: waiter");
    clear_deferred_latency = req_final[waiter] - req_response[release_id];
    expect_code(send(PORT_REL0, OPCODE_RELEASE, waiter_context, key), CODE_GRANT, "calibration: waiter release");
    wait_idle();
    $display("cycle %0d: STATUS write answered %0d edges after it starts, read %0d edges, DEFERRED %0d edges after its release",
             cycle, clear_write_latency, clear_read_latency, clear_deferred_latency);
    if (clear_write_latency < 2 || clear_read_latency < 2 || clear_read_latency % 2 != 0 || clear_deferred_latency < 0 ||
        clear_deferred_latency > 2)
      fail("calibration: latencies outside what the clear windows can plan for");
  endtask

  // Traffic on every bank but the injection bank
  task automatic start_clear_traffic();
    traffic_fill = 2;
    traffic_hot_permille = 100;
    traffic_try_permille = 100;
    traffic_malformed_permille = 20;
    traffic_hold_min = 2;
    traffic_hold_max = 30;
    traffic_key_pool = 256;
    traffic_on = 1'b1;
    traffic_new = 1'b1;
  endtask

  function automatic void clear_traffic_keys();
    for (int point = 0; point < 2; point++) begin
      for (int k = 0; k < 8; k++)
        hot_keys[point][k] = lock_key(clear_other_banks[random_range(0, 6)], random_set("clear"), random_range(1, 1000000));
    end
    for (int k = 0; k < 256; k++)
      key_pool[k] = lock_key(clear_other_banks[random_range(0, 6)], random_set("clear"), random_range(1, 1000000));
  endfunction

  // Drain, compare and release
  task automatic settle_window(string what, int windows);
    traffic_drain();
    check_counters(what);
    for (int w = 0; w < windows; w++) recover_corrupt(w);
    release_all(what);
    traffic_new = 1'b1;
  endtask

  function automatic void forget_injection();
    parity_inject_shadow = 0;
    for (int b = 0; b < NUM_BANKS; b++) banks[b].inject_pending = 1'b0;
  endfunction

  // Side steps are started by flags, not by fork. The simulator splits the long inlined run into functions
  // and can lose the join of a fork there.
  bit        window_go [2] = '{0, 0};
  int        window_index [2];
  int        window_edge [2];

  initial begin : clear_window_first
    forever begin
      wait (window_go[0]);
      run_window(0, window_index[0], window_edge[0]);
      window_go[0] = 1'b0;
    end
  end

  initial begin : clear_window_second
    forever begin
      wait (window_go[1]);
      run_window(1, window_index[1], window_edge[1]);
      window_go[1] = 1'b0;
    end
  end

  function automatic void start_window(int w, int index, int response_edge);
    window_index[w] = index;
    window_edge[w] = response_edge;
    window_go[w] = 1'b1;
  endfunction

  // Planned writes, in order
  typedef struct {
    int        start;
    bit [11:0] address;
    bit [31:0] value;
    bit [3:0]  strobe;
    bit        second;
    bit        cut;
  } planned_write_t;

  planned_write_t write_queue [$];
  bit        write_answered = 1'b0;
  int        write_first_edge;

  initial begin : clear_writer
    forever begin
      planned_write_t planned;
      wait (write_queue.size() > 0);
      planned = write_queue[0];
      wait_until(planned.start);
      if (cycle != planned.start) fail($sformatf("STATUS write planned for edge %0d started at %0d", planned.start, cycle));
      if (planned.cut) begin
        bit [1:0] response;
        bit aborted;
        axi_write_full(planned.address, planned.value, planned.strobe, response, aborted);
      end else begin
        axi_write(planned.address, planned.value, planned.address == REG_STATUS ? RESP_OKAY : RESP_SLVERR,
                  planned.strobe);
      end
      write_first_edge = last_response_edge;
      write_answered = 1'b1;
      if (planned.second) begin
        axi_write(REG_STATUS, 32'h8);
        $display("cycle %0d: second clear answered %0d edges after the first", cycle,
                 last_response_edge - write_first_edge);
        if (last_response_edge - write_first_edge < 6) fail("second STATUS write answered less than 6 edges after the first");
      end
      void'(write_queue.pop_front());
    end
  end

  function automatic void start_write(int start_edge, bit [11:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF,
                                      bit second = 1'b0, bit cut = 1'b0);
    planned_write_t planned;
    planned.start = start_edge;
    planned.address = address;
    planned.value = value;
    planned.strobe = strobe;
    planned.second = second;
    planned.cut = cut;
    if (write_queue.size() == 0) write_answered = 1'b0;
    write_queue.push_back(planned);
  endfunction

  // Planned reads, in order
  typedef struct {
    int        start;
    bit        after_write;
    bit [11:0] address;
  } planned_read_t;

  planned_read_t read_queue [$];

  initial begin : clear_reader
    forever begin
      planned_read_t planned;
      bit [31:0] value;
      wait (read_queue.size() > 0);
      planned = read_queue[0];
      if (planned.after_write) begin
        wait (write_answered);
      end else begin
        wait_until(planned.start);
        if (cycle != planned.start) fail($sformatf("read planned for edge %0d started at %0d", planned.start, cycle));
      end
      axi_read(planned.address, value);
      void'(read_queue.pop_front());
    end
  end

  function automatic void start_read(int start_edge, bit [11:0] address, bit after_write = 1'b0);
    planned_read_t planned;
    planned.start = start_edge;
    planned.after_write = after_write;
    planned.address = address;
    read_queue.push_back(planned);
  endfunction

  // Resets on a planned edge
  bit  reset_go = 1'b0;
  bit  reset_core;
  int  reset_edge;
  real reset_fraction = 0.45;

  initial begin : clear_resetter
    forever begin
      wait (reset_go);
      if (reset_core) core_reset_at(reset_edge);
      else axi_reset_at(reset_edge, reset_fraction);
      reset_go = 1'b0;
    end
  end

  function automatic void start_reset(bit core, int fall_edge, real fraction = 0.45);
    reset_fraction = fraction;
    reset_core = core;
    reset_edge = fall_edge;
    reset_go = 1'b1;
  endfunction

  task automatic wait_steps();
    wait (!window_go[0] && !window_go[1] && write_queue.size() == 0 && read_queue.size() == 0 && !reset_go);
  endtask

  // Clear in traffic, with a window around B
  task automatic clear_in_traffic(int index, bit [11:0] address, bit [31:0] value, bit [3:0] strobe,
                                  int parity_port, int parity_offset, bit second, string what);
    int response_edge;
    wait_cycles(random_range(10, 60));
    plan_window(0, index, parity_port, parity_offset);
    prepare_window(0, index);

    // Skip the first window's accepts at B+1, which the second window's probes give
    if (second) begin
      accept_from[0] = 1;
      plan_window(1, index + 1, -1, 0);
      prepare_window(1, index + 1);
    end

    // Keep the injection armed across the clear
    arm_injection(clear_bank);
    response_edge = axi_edge_from(cycle + WINDOW_LEAD + 2);
    $display("cycle %0d: %s, write answered at edge %0d", cycle, what, response_edge);
    start_window(0, index, response_edge);
    if (second) start_window(1, index + 1, response_edge + 3 * clear_write_latency / 2);
    start_write(response_edge - clear_write_latency, address, value, strobe, second);

    // Read at B+2 or B+4, and after the response
    start_read(response_edge + 2 * (1 + index % 2) - clear_read_latency, clear_counter_registers[index % 8]);
    start_read(0, REG_PARITY_ERROR_COUNT, 1'b1);
    wait_steps();
    if (write_first_edge != response_edge)
      $display("cycle %0d: %s: BVALID rose at edge %0d, planned %0d", cycle, what, write_first_edge, response_edge);
    check_status_after(what);
    settle_window(what, second ? 2 : 1);
  endtask

  // Clear with no traffic, issues at offsets from B
  task automatic peak_after_clear(int offsets [$], string what);
    int response_edge;
    int ids [$];
    wait_idle();
    response_edge = axi_edge_from(cycle + 20);
    start_write(response_edge - clear_write_latency, REG_STATUS, 32'h8);
    for (int send_edge = response_edge - 12; send_edge <= response_edge + 8; send_edge++) begin
      wait_until(send_edge);
      foreach (offsets[i]) begin
        if (send_edge == response_edge + offsets[i] - 2)
          ids.push_back(probe(i % 4, make_request(i[0], i < 2 ? OPCODE_TRY : OPCODE_RELEASE, fresh_context(i[0]),
                                                  lock_key(clear_other_banks[i], random_set("clear"), fresh_tag()))));
      end
    end
    wait_steps();
    wait_idle();
    foreach (ids[i]) begin
      if (req_issue[ids[i]] != response_edge + offsets[i])
        fail($sformatf("%s: request issued at %s, planned %s", what, edge_from_b(req_issue[ids[i]] - response_edge),
                       edge_from_b(offsets[i])));
    end
    $display("cycle %0d: %s, SB_PEAK expected %0d", cycle, what, counts.scoreboard_peak);
    check_counters(what);
    release_all(what);
  endtask

  // SB_PEAK read back to back around a clear in traffic, the first read with RVALID at B + 2 * phase
  // A read takes three axi_clk cycles and returns the value after the clk edge before its RVALID, so the
  // three phases together see the value after every clk edge that precedes an axi_clk edge.
  localparam int PEAK_WATCH_EDGES = 48;
  localparam int PEAK_WATCH_CHECKED = 40;

  int peak_watch_count [PEAK_WATCH_EDGES + 2];
  int peak_watch_nonzero [PEAK_WATCH_EDGES + 2];
  int peak_watch_clears = 0;
  string peak_watch_values = "";

  function automatic void note_watched_read(int offset, bit [31:0] value);
    if (offset < -1 || offset > PEAK_WATCH_EDGES) return;
    peak_watch_count[offset + 1]++;
    if (value != 0) peak_watch_nonzero[offset + 1]++;
    peak_watch_values = {peak_watch_values, $sformatf(" %s:%0d", edge_from_b(offset), value)};
  endfunction

  task automatic peak_in_traffic(int phase, bit second);
    int response_edge;
    bit [31:0] value;
    wait_cycles(random_range(10, 60));
    response_edge = axi_edge_from(cycle + 20);
    $display("cycle %0d: SB_PEAK read from RVALID at B+%0d on, write answered at edge %0d%s", cycle, 2 * phase,
             response_edge, second ? ", second clear behind it" : "");
    peak_watch_values = "";
    start_write(response_edge - clear_write_latency, REG_STATUS, 32'h8, 4'hF, second);
    peak_watch_edge = response_edge;
    wait_until(response_edge + 2 * phase - clear_read_latency);
    while (cycle < response_edge + PEAK_WATCH_EDGES - clear_read_latency) axi_read(REG_SB_PEAK, value);
    wait_steps();
    if (write_first_edge != response_edge)
      fail($sformatf("SB_PEAK watch: BVALID rose at edge %0d, planned %0d", write_first_edge, response_edge));

    // Let the last reads settle before the watch ends
    wait_cycles(PEAK_SETTLE + 4);
    peak_watch_edge = -1;
    peak_watch_clears++;
    $display("cycle %0d: SB_PEAK after the edges of the clear at B = %0d:%s", cycle, response_edge, peak_watch_values);
  endtask

  // Parity bit against a parity error at B+offset
  task automatic sticky_after_clear(int offset);
    int response_edge;
    int set;
    bit [31:0] key;
    bit [7:0] owner;
    wait_idle();
    set = random_set("clear");
    key = lock_key(clear_bank, set, fresh_tag());
    owner = fresh_context(0);
    arm_injection(clear_bank);
    expect_code(send(PORT_ACQ0, OPCODE_ACQUIRE, owner, key), CODE_GRANT, "parity bit case: allocation with injection");
    wait_idle();
    response_edge = axi_edge_from(cycle + 20);
    start_write(response_edge - clear_write_latency, REG_STATUS, 32'hA);
    wait_until(response_edge + offset - ISSUE_TO_SAMPLE - 2);
    void'(probe(PORT_ACQ1, make_request(1'b1, OPCODE_TRY, fresh_context(1), lock_key(clear_bank, set, fresh_tag()))));
    wait_steps();
    wait_idle();
    $display("cycle %0d: parity error counted at B+%0d of a clear with wdata[1], STATUS expected %h, PARITY_ERROR_COUNT %0d",
             cycle, offset, {30'b0, counts.parity_sticky, 1'b1}, counts.parity_error);
    check_counters($sformatf("parity error at B+%0d of a clear with wdata[1]", offset));
    expect_code(send(PORT_REL0, OPCODE_RELEASE, owner, key), CODE_GRANT, "parity bit case: owner release");
    wait_idle();
  endtask

  // Core reset whose reset register lets go at edge fall_edge + 11
  task automatic core_reset_at(int fall_edge);
    wait_until(fall_edge);
    #(period_ns * 0.45);
    rst_n = 1'b0;
    #(period_ns * 8.0);
    rst_n = 1'b1;
  endtask

  // Rise half a cycle after an edge, so that the bench samples the release where the slave does
  task automatic axi_reset_at(int fall_edge, real fraction);
    wait_until(fall_edge);
    #(period_ns * fraction);
    axi_rst_n = 1'b0;
    #(period_ns * (fraction < 0.5 ? 8.0 : 9.45 - fraction));
    axi_rst_n = 1'b1;
  endtask

  // Clears during and right after a core reset
  task automatic clear_around_core_reset(int offset);
    int fall_edge;
    int leave_edge;
    int inside_edge;
    fall_edge = cycle + 20;
    if ((fall_edge + 11 + offset - axi_edge_label) % 2 != 0) fall_edge++;
    leave_edge = fall_edge + 11;
    inside_edge = axi_edge_from(fall_edge + 1);
    start_reset(1'b1, fall_edge);
    if (leave_edge + offset - inside_edge >= 6) begin
      start_write(inside_edge - clear_write_latency, REG_STATUS, 32'hA);
      start_write(leave_edge + offset - clear_write_latency, REG_STATUS, 32'h8);
      wait_until(inside_edge);
      expect_register(REG_STATUS, 32'h4, "STATUS in core reset");
      wait (write_answered);
      if (write_first_edge < fall_edge + 1 || write_first_edge >= leave_edge)
        fail($sformatf("clear during a core reset answered at edge %0d, reset edges %0d to %0d", write_first_edge,
                       fall_edge + 1, leave_edge));
      expect_register(REG_GRANT_COUNT, 0, "GRANT_COUNT in core reset");
    end else begin
      start_write(leave_edge + offset - clear_write_latency, REG_STATUS, 32'h8);
    end
    wait_steps();
    $display("cycle %0d: clear answered at edge %0d, core left reset at edge %0d (released at %0d)", cycle,
             last_response_edge, leave_edge, core_release_edge + 2);
    if (core_release_edge + 2 != leave_edge) fail("core reset did not end on the planned edge");
    wait_core_ready();
    traffic_drain();
    check_counters($sformatf("clear at B = L%s after a core reset", edge_from_b(offset).substr(1, 10)));
    start_clear_traffic();
  endtask

  // First write after an AXI4-Lite reset
  task automatic clear_after_axi_reset(int index, bit [31:0] value, bit calibrate);
    int fall_edge;
    int first_edge;
    int response_edge;
    if (calibrate) begin
      fall_edge = cycle + 4;
    end else begin
      plan_window(0, index, index % 4, 1);
      prepare_window(0, index);
      arm_injection(clear_bank);
      fall_edge = cycle + WINDOW_LEAD + 2 - 9 - clear_reset_latency;
    end
    first_edge = axi_edge_from(fall_edge + 9);
    response_edge = first_edge + clear_reset_latency;
    start_reset(1'b0, fall_edge);
    if (!calibrate) start_window(0, index, response_edge);
    start_write(fall_edge + 1, REG_STATUS, value);
    wait_steps();
    forget_injection();
    if (calibrate) begin
      clear_reset_latency = last_response_edge - first_edge;
      $display("cycle %0d: first write after an AXI reset answered %0d edges after the first axi_clk edge out of reset",
               cycle, clear_reset_latency);
      traffic_drain();
      check_counters("write after an AXI reset");
      traffic_new = 1'b1;
    end else begin
      if (last_response_edge != response_edge)
        $display("cycle %0d: first write after the AXI reset answered at edge %0d, planned %0d", cycle,
                 last_response_edge, response_edge);
      check_status_after("clear after an AXI reset");
      settle_window("clear after an AXI reset", 1);
    end
  endtask

  // Clear cut by an AXI4-Lite reset, falling at a fraction of the cycle after edge start + fall_offset. The
  // slave enters reset at the next axi_clk edge, and the write clears if that edge is B or later.
  task automatic clear_cut_by_axi_reset(int index, int fall_offset, real fraction);
    int response_edge;
    int start_edge;
    int enter_edge;
    string outcome;
    plan_window(0, index, index % 4, (index / 4) % 3);
    prepare_window(0, index);
    arm_injection(clear_bank);
    response_edge = axi_edge_from(cycle + WINDOW_LEAD + 2);
    start_edge = response_edge - clear_write_latency;
    enter_edge = axi_edge_from(start_edge + fall_offset + 1);
    outcome = "dropped";
    if (enter_edge >= response_edge) begin
      outcome = "clears";
      void'(clear_model.status_write(response_edge, 32'h8, 4'hF, core_up_before(response_edge)));
    end
    start_window(0, index, response_edge);
    start_write(start_edge, REG_STATUS, 32'h8, 4'hF, 1'b0, 1'b1);
    start_reset(1'b0, start_edge + fall_offset, fraction);
    wait_steps();
    forget_injection();
    $display("cycle %0d: AXI reset %0d.%0d edges after the start of a clear answered at edge %0d: %s", cycle,
             fall_offset, int'(fraction * 100.0 + 5.0), response_edge, outcome);
    settle_window($sformatf("clear cut by an AXI reset at %0d.%0d edges", fall_offset, int'(fraction * 100.0 + 5.0)), 1);
  endtask

  // Writes in traffic. A reset_offset of -100 means no core reset first.
  typedef struct {
    bit [11:0] address;
    bit [31:0] value;
    bit [3:0]  strobe;
    int        parity_port;
    int        parity_offset;
    bit        second;
    int        reset_offset;
    string     what;
  } clear_case_t;

  clear_case_t clear_cases [21] = '{
    '{REG_STATUS,      32'h0000_0008, 4'hF,  0, 1, 1'b0, -100, "clear"},
    '{REG_STATUS,      32'hFFFF_FFFD, 4'hF,  2, 1, 1'b0, -100, "clear with the other bits set"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  1, 0, 1'b1, -100, "back-to-back clears"},
    '{REG_STATUS,      32'hFFFF_FFF7, 4'hF,  1, 0, 1'b0, -100, "write with wdata[3] low"},
    '{REG_STATUS,      32'h0000_0008, 4'h1,  3, 2, 1'b0, -100, "clear with byte 0 alone"},
    '{REG_STATUS,      32'hFFFF_FFFF, 4'hE,  0, 0, 1'b0, -100, "write with wstrb[0] low"},
    '{REG_STATUS,      32'hFFFF_FFFD, 4'hF,  3, 1, 1'b1, -100, "back-to-back clears, other bits set"},
    '{REG_STATUS,      32'h0000_000A, 4'hF,  2, 1, 1'b0, -100, "clear with wdata[1] and wdata[3]"},
    '{REG_STATUS,      32'h0000_000A, 4'hF,  0, 0, 1'b0, -100, "clear with wdata[1] and wdata[3]"},
    '{REG_GRANT_COUNT, 32'h0000_0008, 4'hF,  1, 1, 1'b0, -100, "bit 3 written to GRANT_COUNT"},
    '{REG_STATUS + 1,  32'h0000_0008, 4'hF,  2, 2, 1'b0, -100, "bit 3 written to STATUS misaligned"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  1, 2, 1'b0, -100, "clear"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  2, 0, 1'b0, -100, "clear"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  0, 2, 1'b0, -100, "clear"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  2, 2, 1'b0, -100, "clear"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  3, 0, 1'b0, -100, "clear"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  0, 1, 1'b0,   -2, "clear after a core reset"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  1, 1, 1'b0,   -1, "clear after a core reset"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  2, 1, 1'b0,    0, "clear after a core reset"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  3, 1, 1'b0,    1, "clear after a core reset"},
    '{REG_STATUS,      32'h0000_0008, 4'hF,  0, 0, 1'b1,    2, "back-to-back clears after a core reset"}
  };

  task automatic clear_case_in_traffic(clear_case_t c, inout int index);
    clear_in_traffic(index, c.address, c.value, c.strobe, c.parity_port, c.parity_offset, c.second, c.what);
    index += c.second ? 2 : 1;
  endtask

  task automatic run_clear();
    int index;
    int other;
    int hold_off_end;
    clear_bank = random_range(0, 7);
    other = 0;
    for (int b = 0; b < NUM_BANKS; b++) if (b != clear_bank) clear_other_banks[other++] = b;
    calibrate_clear();
    exact_reads = 1'b1;

    // Register behaviour at rest
    expect_register(REG_STATUS, 32'h1, "STATUS before any clear");
    axi_write(REG_STATUS, 32'h8);
    check_counters("clear at rest");
    check_status_after("clear at rest");

    // SB_PEAK at the clear
    for (int n = 0; n < 7; n++) begin
      int offsets [$];
      string what;
      case (n)
        0: what = "clear with an empty scoreboard";
        1: begin offsets = '{-5}; what = "clear as the last entry leaves"; end
        2: begin offsets = '{-4}; what = "clear with one entry left"; end
        3: begin offsets = '{2}; what = "clear with an entry issued on its edge"; end
        4: begin offsets = '{-6, -5, -4, -3}; what = "clear with entries leaving"; end
        5: begin offsets = '{1}; what = "clear with a request transferred at B"; end
        default: begin offsets = '{3}; what = "clear with a request transferred at B+2"; end
      endcase
      peak_after_clear(offsets, what);
    end
    $display("cycle %0d: SB_PEAK cases done", cycle);

    // Parity bit at the clear
    for (int offset = 0; offset <= 3; offset++) sticky_after_clear(offset);
    $display("cycle %0d: parity bit cases done", cycle);

    // Clears in traffic
    init_traffic_keys();
    clear_traffic_keys();
    start_clear_traffic();
    wait_cycles(100);
    index = 0;
    foreach (clear_cases[n]) if (clear_cases[n].reset_offset == -100) clear_case_in_traffic(clear_cases[n], index);
    $display("cycle %0d: clears in traffic done", cycle);

    // Clears around core resets, every reset first and their windows after the last reset's hold-off
    // Each reset restarts the hold-off, in which an owner's release of a window's corrupted lock frees nothing.
    // Waiting once, with no traffic, saves a hold-off for each reset but the last.
    foreach (clear_cases[n])
      if (clear_cases[n].reset_offset > -100) clear_around_core_reset(clear_cases[n].reset_offset);
    traffic_drain();
    hold_off_end = core_release_edge + HOLD_OFF_EDGES;
    cycle_limit += hold_off_end - cycle;
    $display("cycle %0d: waiting for the hold-off after the last core reset to end at edge %0d", cycle, hold_off_end);
    wait_until(hold_off_end);
    $display("cycle %0d: hold-off over, windows after the core resets start", cycle);
    start_clear_traffic();
    foreach (clear_cases[n]) if (clear_cases[n].reset_offset > -100) clear_case_in_traffic(clear_cases[n], index);
    $display("cycle %0d: clears around core resets done", cycle);

    // Clears around AXI4-Lite resets
    clear_after_axi_reset(++index, 32'h0, 1'b1);
    for (int n = 0; n < 2; n++) clear_after_axi_reset(++index, 32'h8, 1'b0);
    for (int fall_offset = 0; fall_offset <= clear_write_latency; fall_offset++)
      clear_cut_by_axi_reset(++index, fall_offset, 0.45);

    // Falls just before the handshake edge and just before B, with the master's valids still up
    clear_cut_by_axi_reset(++index, clear_write_latency - 3, 0.88);
    clear_cut_by_axi_reset(++index, clear_write_latency - 1, 0.88);
    $display("cycle %0d: clears around AXI resets done", cycle);

    // SB_PEAK edge by edge after clears in traffic
    for (int n = 0; n < 9; n++) peak_in_traffic(n % 3, n >= 6);
    $display("cycle %0d: SB_PEAK watches done", cycle);

    traffic_drain();
    check_counters("clear run");
    release_all("clear run");

    // Check event coverage
    $display("cycle %0d: %0d clears, %0d windows with %0d of %0d events on their edges, %0d counter reads checked",
             cycle, clears_seen, window_count, window_landed, window_events, exact_reads_checked);
    for (int d = 0; d < 3; d++) begin
      for (int k = 0; k < 8; k++) begin
        $display("cycle %0d: %0d clears with %s events at B+%0d", cycle, clear_coverage[d][k], event_names[k], d + 1);
        if (clear_coverage[d][k] == 0) fail($sformatf("no clear had %s events at B+%0d", event_names[k], d + 1));
      end
    end
    $display("cycle %0d: %0d clears with events at all four ports at B+2", cycle, clears_all_ports);
    if (clears_all_ports == 0) fail("no clear had events at all four ports in its cycle");

    // Check SB_PEAK coverage by edge
    $display("cycle %0d: %0d SB_PEAK reads checked at their edges, %0d before a known value, %0d clears watched", cycle,
             peak_reads_checked, peak_reads_unknown, peak_watch_clears);
    for (int offset = -1; offset <= PEAK_WATCH_CHECKED; offset += 2) begin
      $display("cycle %0d: SB_PEAK after %s read in %0d watches, nonzero in %0d", cycle, edge_from_b(offset),
               peak_watch_count[offset + 1], peak_watch_nonzero[offset + 1]);
      if (peak_watch_count[offset + 1] < 2)
        fail($sformatf("SB_PEAK after %s read in %0d watches, fewer than 2", edge_from_b(offset),
                       peak_watch_count[offset + 1]));
    end
    for (int offset = 1; offset <= 5; offset += 2)
      if (peak_watch_nonzero[offset + 1] == 0)
        fail($sformatf("SB_PEAK after %s never read nonzero in traffic", edge_from_b(offset)));
  endtask

  // ------------------------------------------------------------------
  // Watchdog

  initial begin : watchdog
    forever begin
      @(posedge clk);
      if (!finished && cycle - last_progress_cycle > 3000 && !all_idle()) begin
        fail("no handshake or response for 3000 cycles");
        finish_run();
      end
      if (!finished && cycle > cycle_limit) begin
        fail("run too long");
        finish_run();
      end
    end
  end

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
`ifdef LKE_LARGE_TABLE
    check_halves();
`endif
    $display("run %s: %0d cycles, %0d requests, %0d responses, %0d errors", test_name, cycle, accepted_total,
             responses_total, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // ------------------------------------------------------------------
  // One process for each run

  int run_code = 0;
  bit run_done = 1'b0;

  initial begin : latency_run
    wait (run_code == 1);
    run_latency();
    run_done = 1'b1;
  end

  initial begin : workload_run
    wait (run_code == 2);
    run_workload();
    run_done = 1'b1;
  end

  initial begin : r1_run
    wait (run_code == 3);
    run_r1();
    run_done = 1'b1;
  end

  initial begin : r2_run
    wait (run_code == 4);
    run_r2();
    run_done = 1'b1;
  end

  initial begin : r3_run
    wait (run_code == 5);
    run_r3();
    run_done = 1'b1;
  end

  initial begin : parity_run
    wait (run_code == 6);
    run_parity();
    run_done = 1'b1;
  end

  initial begin : resets_run
    wait (run_code == 7);
    run_resets();
    run_done = 1'b1;
  end

  initial begin : axi_run
    wait (run_code == 8);
    run_axi();
    run_done = 1'b1;
  end

  initial begin : random_run
    wait (run_code == 9);
    run_random();
    run_done = 1'b1;
  end

  initial begin : expiry_run
    wait (run_code == 10);
    run_expiry();
    run_done = 1'b1;
  end

  initial begin : clear_run
    wait (run_code == 11);
    run_clear();
    run_done = 1'b1;
  end

  initial begin : capacity_run
    wait (run_code == 12);
    run_capacity();
    run_done = 1'b1;
  end

  // ------------------------------------------------------------------
  // Main

  initial begin : main
    // Drive both resets low at time 0 here, not in their declarations, so the
    // synchronizers see a falling edge and assert before edge 1.
    rst_n = 1'b0;
    axi_rst_n = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    for (int k = 0; k < 4; k++) void'(random32());
    for (int b = 0; b < NUM_BANKS; b++) banks[b] = new();
    clear_model = new();
    peak_model = new();
    counts = '0;
    for (int i = 0; i < MAX_PACKETS; i++) packet_state[i] = PK_FREE;
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // Release the power-up resets
    $display("cycle %0d: power-up reset asserted, reset register edge %0d", cycle, core_reset_edge);
    #(period_ns * 10.2);
    axi_rst_n = 1'b1;
    #(period_ns * 2.0);
    rst_n = 1'b1;
    wait_core_ready();
    ready_cycle = cycle;
    ready_random_state = random_state;

    // Wait out the hold-off of lost-way recovery that the power-up reset starts, and count the run's cycle
    // limit from its end
    $display("cycle %0d: waiting for the hold-off after the power-up reset to end at edge %0d", cycle,
             core_release_edge + HOLD_OFF_EDGES);
    wait_until(core_release_edge + HOLD_OFF_EDGES);
    cycle_limit += cycle;
    $display("cycle %0d: hold-off over, run starts", cycle);

    // Mark where the run starts, from which the power of its activity is counted
    $display("FIGURE run_start_ns %0.1f", $realtime);
    wait_cycles(4);

    case (test_name)
      "latency":  run_code = 1;
      "workload": run_code = 2;
      "r1":       run_code = 3;
      "r2":       run_code = 4;
      "r3":       run_code = 5;
      "parity":   run_code = 6;
      "resets":   run_code = 7;
      "axi":      run_code = 8;
      "random":   run_code = 9;
      "expiry":   run_code = 10;
      "clear":    run_code = 11;
      "capacity": run_code = 12;
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    if (run_code > 0) wait (run_done);
    wait_idle(20);
    if (held_total() > 0) fail("locks or waiters left at the end of the run");
    finish_run();
  end

endmodule
