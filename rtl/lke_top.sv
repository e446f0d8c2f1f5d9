// Flow-lock engine top level
module lke_top #(
  parameter int SB_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out,
  input  logic        acq0_req_valid,
  output logic        acq0_req_ready,
  input  logic [43:0] acq0_req_data,
  output logic        acq0_rsp_valid,
  output logic [9:0]  acq0_rsp_data,
  input  logic        acq1_req_valid,
  output logic        acq1_req_ready,
  input  logic [43:0] acq1_req_data,
  output logic        acq1_rsp_valid,
  output logic [9:0]  acq1_rsp_data,
  input  logic        rel0_req_valid,
  output logic        rel0_req_ready,
  input  logic [43:0] rel0_req_data,
  output logic        rel0_rsp_valid,
  output logic [9:0]  rel0_rsp_data,
  input  logic        rel1_req_valid,
  output logic        rel1_req_ready,
  input  logic [43:0] rel1_req_data,
  output logic        rel1_rsp_valid,
  output logic [9:0]  rel1_rsp_data,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp
);

  // Table geometry: 512 sets with the large-table define, else 256
  // The banks take the same define as their parameter's default and are not overridden here, because the
  // bank's netlist, which replaces it in gate-level runs, has no parameters.
`ifdef LKE_LARGE_TABLE
  localparam int BANK_SET_BITS = 9;
`else
  localparam int BANK_SET_BITS = 8;
`endif

  localparam int REQUEST_WIDTH = 45;
  localparam int RESPONSE_WIDTH = 20;
  localparam int DEFERRED_WIDTH = 9;

  logic core_reset_next_n;
  logic core_reset_n;
  logic axi_reset_n;

  // Synchronize the resets
  lke_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_next_n  (core_reset_next_n),
    .reset_n       (core_reset_n)
  );

  lke_reset_sync u_axi_reset (
    .clk           (axi_clk),
    .async_reset_n (axi_rst_n),
    .reset_next_n  (),
    .reset_n       (axi_reset_n)
  );

  // Leave chains to scan insertion
  assign scan_out = 17'd0;

  // Collect the request ports
  logic [3:0]                    request_valid;
  logic [3:0][43:0]              request_data;
  logic [3:0]                    port_ready;
  logic [3:0]                    push;
  logic                          port_open_next;
  logic [7:0]                    bank_init_done;
  logic [7:0]                    trunk_init_done;

  assign request_valid = {rel1_req_valid, rel0_req_valid, acq1_req_valid, acq0_req_valid};
  assign request_data = {rel1_req_data, rel0_req_data, acq1_req_data, acq0_req_data};
  // Open the ports once the core is out of reset and every bank has swept
  assign port_open_next = core_reset_next_n && (trunk_init_done == 8'hFF);
  assign push = request_valid & port_ready;

  assign acq0_req_ready = port_ready[0];
  assign acq1_req_ready = port_ready[1];
  assign rel0_req_ready = port_ready[2];
  assign rel1_req_ready = port_ready[3];

  // Hash the key and buffer the request
  logic [3:0][30:0]              request_hash;
  logic [3:0]                    head_valid;
  logic [3:0]                    head_load;
  logic [3:0]                    head_try;
  logic [3:0][7:0]               head_context;
  logic [3:0][30:0]              head_hash;
  logic [3:0]                    accepted;
  logic [3:0]                    malformed;
  logic [3:0]                    issue;
  logic [3:0][5:0]               issue_tag;
  logic [3:0][15:0]              head_lock;
  logic [3:0][REQUEST_WIDTH-1:0] port_request;

  for (genvar p = 0; p < 4; p++) begin : port
    lke_key_hash u_hash (
      .key  (request_data[p][31:0]),
      .hash (request_hash[p])
    );

    lke_port_buffer #(
      .PORT (p)
    ) u_buffer (
      .clk             (clk),
      .reset_n         (core_reset_n),
      .scan_en         (scan_en),
      .open_next       (port_open_next),
      .push            (push[p]),
      .push_opcode     (request_data[p][42:40]),
      .push_lock_point (request_data[p][43]),
      .push_context    (request_data[p][39:32]),
      .push_hash       (request_hash[p]),
      .pop             (issue[p]),
      .ready           (port_ready[p]),
      .head_valid      (head_valid[p]),
      .head_load       (head_load[p]),
      .head_try        (head_try[p]),
      .head_context    (head_context[p]),
      .head_hash       (head_hash[p]),
      .accepted        (accepted[p]),
      .malformed       (malformed[p])
    );

    assign head_lock[p] = head_hash[p][15:0];
    assign port_request[p] = {(p < 2) ? {1'b0, head_try[p]} : 2'b10,
                              1'(p % 2),
                              head_context[p],
                              head_hash[p][30:3],
                              issue_tag[p]};
  end

  // Check hazards and arbitrate the banks
  logic [3:0]                    throttle_open;
  logic [1:0]                    acquire_throttle_open;
  logic [3:0]                    free_valid;
  logic [3:0][5:0]               free_tag;
  logic [7:0][3:0]               bank_grant;
  logic [5:0]                    occupancy;

  assign throttle_open = {2'b11, acquire_throttle_open};

  lke_scoreboard #(
    .SB_ENTRIES (SB_ENTRIES)
  ) u_scoreboard (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .head_valid    (head_valid),
    .head_load     (head_load),
    .head_hash     (head_lock),
    .throttle_open (throttle_open),
    .free_valid    (free_valid),
    .free_tag      (free_tag),
    .issue         (issue),
    .issue_tag     (issue_tag),
    .bank_grant    (bank_grant),
    .occupancy     (occupancy)
  );

  // Launch to the banks
  logic [7:0]                    launch_valid;
  logic [7:0][REQUEST_WIDTH-1:0] launch_request;

  lke_request_crossbar #(
    .WIDTH (REQUEST_WIDTH)
  ) u_crossbar (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .port_request   (port_request),
    .bank_grant     (bank_grant),
    .launch_valid   (launch_valid),
    .launch_request (launch_request)
  );

  // Pass the trunk in both directions
  logic [7:0]                     bank_request_valid;
  logic [7:0][REQUEST_WIDTH-1:0]  bank_request;
  logic [7:0]                     bank_response_valid;
  logic [7:0][RESPONSE_WIDTH-1:0] bank_response;
  logic [7:0]                     bank_deferred_valid;
  logic [7:0][DEFERRED_WIDTH-1:0] bank_deferred;
  logic [7:0]                     return_valid;
  logic [7:0][RESPONSE_WIDTH-1:0] return_response;
  logic [7:0]                     return_deferred_valid;
  logic [7:0][DEFERRED_WIDTH-1:0] return_deferred;
  logic [7:0]                     bank_inject_parity;
  logic [7:0]                     bank_inject_taken;
  logic [7:0]                     trunk_reset_n;
  logic [7:0]                     trunk_inject_parity;
  logic [7:0]                     trunk_inject_generation;
  logic                           bank_inject_generation;
  logic [7:0]                     trunk_inject_taken;

  for (genvar b = 0; b < 8; b++) begin : trunk
    lke_trunk_register #(
      .WIDTH (REQUEST_WIDTH)
    ) u_request_register (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .valid_in  (launch_valid[b]),
      .data_in   (launch_request[b]),
      .valid_out (bank_request_valid[b]),
      .data_out  (bank_request[b])
    );

    lke_trunk_register #(
      .WIDTH (RESPONSE_WIDTH)
    ) u_response_register (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .valid_in  (bank_response_valid[b]),
      .data_in   (bank_response[b]),
      .valid_out (return_valid[b]),
      .data_out  (return_response[b])
    );

    lke_trunk_register #(
      .WIDTH (DEFERRED_WIDTH)
    ) u_deferred_register (
      .clk       (clk),
      .reset_n   (core_reset_n),
      .scan_en   (scan_en),
      .valid_in  (bank_deferred_valid[b]),
      .data_in   (bank_deferred[b]),
      .valid_out (return_deferred_valid[b]),
      .data_out  (return_deferred[b])
    );

    // Register the bank's reset and injection signals beside it
    // The central reset register and the status registers serve all eight banks, so
    // these signals get a register stage at each bank like the requests and responses.
    always_ff @(posedge clk) begin
      trunk_reset_n[b] <= core_reset_n;
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        trunk_inject_parity[b] <= 1'b0;
        trunk_inject_generation[b] <= 1'b0;
        trunk_inject_taken[b] <= 1'b0;
        trunk_init_done[b] <= 1'b0;
      end else begin
        trunk_inject_parity[b] <= bank_inject_parity[b];
        trunk_inject_generation[b] <= bank_inject_generation;
        trunk_inject_taken[b] <= bank_inject_taken[b];
        trunk_init_done[b] <= bank_init_done[b];
      end
    end
  end

  // Lock banks
  logic [7:0][3:0] bank_scan_out;

  lke_bank u_bank0 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[0]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[0]),
    .req_valid         (bank_request_valid[0]),
    .req_op            (bank_request[0][44:43]),
    .req_lp            (bank_request[0][42]),
    .req_ctx           (bank_request[0][41:34]),
    .req_hash          (bank_request[0][33:6]),
    .req_tag           (bank_request[0][5:0]),
    .inject_parity     (trunk_inject_parity[0]),
    .inject_generation (trunk_inject_generation[0]),
    .rsp_valid         (bank_response_valid[0]),
    .rsp_code          (bank_response[0][19:18]),
    .rsp_release       (bank_response[0][17]),
    .rsp_lp            (bank_response[0][16]),
    .rsp_ctx           (bank_response[0][15:8]),
    .rsp_tag           (bank_response[0][7:2]),
    .rsp_release_error (bank_response[0][1]),
    .rsp_parity_error  (bank_response[0][0]),
    .dfr_valid         (bank_deferred_valid[0]),
    .dfr_lp            (bank_deferred[0][8]),
    .dfr_ctx           (bank_deferred[0][7:0]),
    .inject_taken      (bank_inject_taken[0]),
    .init_done         (bank_init_done[0])
  );

  lke_bank u_bank1 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[1]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[1]),
    .req_valid         (bank_request_valid[1]),
    .req_op            (bank_request[1][44:43]),
    .req_lp            (bank_request[1][42]),
    .req_ctx           (bank_request[1][41:34]),
    .req_hash          (bank_request[1][33:6]),
    .req_tag           (bank_request[1][5:0]),
    .inject_parity     (trunk_inject_parity[1]),
    .inject_generation (trunk_inject_generation[1]),
    .rsp_valid         (bank_response_valid[1]),
    .rsp_code          (bank_response[1][19:18]),
    .rsp_release       (bank_response[1][17]),
    .rsp_lp            (bank_response[1][16]),
    .rsp_ctx           (bank_response[1][15:8]),
    .rsp_tag           (bank_response[1][7:2]),
    .rsp_release_error (bank_response[1][1]),
    .rsp_parity_error  (bank_response[1][0]),
    .dfr_valid         (bank_deferred_valid[1]),
    .dfr_lp            (bank_deferred[1][8]),
    .dfr_ctx           (bank_deferred[1][7:0]),
    .inject_taken      (bank_inject_taken[1]),
    .init_done         (bank_init_done[1])
  );

  lke_bank u_bank2 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[2]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[2]),
    .req_valid         (bank_request_valid[2]),
    .req_op            (bank_request[2][44:43]),
    .req_lp            (bank_request[2][42]),
    .req_ctx           (bank_request[2][41:34]),
    .req_hash          (bank_request[2][33:6]),
    .req_tag           (bank_request[2][5:0]),
    .inject_parity     (trunk_inject_parity[2]),
    .inject_generation (trunk_inject_generation[2]),
    .rsp_valid         (bank_response_valid[2]),
    .rsp_code          (bank_response[2][19:18]),
    .rsp_release       (bank_response[2][17]),
    .rsp_lp            (bank_response[2][16]),
    .rsp_ctx           (bank_response[2][15:8]),
    .rsp_tag           (bank_response[2][7:2]),
    .rsp_release_error (bank_response[2][1]),
    .rsp_parity_error  (bank_response[2][0]),
    .dfr_valid         (bank_deferred_valid[2]),
    .dfr_lp            (bank_deferred[2][8]),
    .dfr_ctx           (bank_deferred[2][7:0]),
    .inject_taken      (bank_inject_taken[2]),
    .init_done         (bank_init_done[2])
  );

  lke_bank u_bank3 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[3]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[3]),
    .req_valid         (bank_request_valid[3]),
    .req_op            (bank_request[3][44:43]),
    .req_lp            (bank_request[3][42]),
    .req_ctx           (bank_request[3][41:34]),
    .req_hash          (bank_request[3][33:6]),
    .req_tag           (bank_request[3][5:0]),
    .inject_parity     (trunk_inject_parity[3]),
    .inject_generation (trunk_inject_generation[3]),
    .rsp_valid         (bank_response_valid[3]),
    .rsp_code          (bank_response[3][19:18]),
    .rsp_release       (bank_response[3][17]),
    .rsp_lp            (bank_response[3][16]),
    .rsp_ctx           (bank_response[3][15:8]),
    .rsp_tag           (bank_response[3][7:2]),
    .rsp_release_error (bank_response[3][1]),
    .rsp_parity_error  (bank_response[3][0]),
    .dfr_valid         (bank_deferred_valid[3]),
    .dfr_lp            (bank_deferred[3][8]),
    .dfr_ctx           (bank_deferred[3][7:0]),
    .inject_taken      (bank_inject_taken[3]),
    .init_done         (bank_init_done[3])
  );

  lke_bank u_bank4 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[4]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[4]),
    .req_valid         (bank_request_valid[4]),
    .req_op            (bank_request[4][44:43]),
    .req_lp            (bank_request[4][42]),
    .req_ctx           (bank_request[4][41:34]),
    .req_hash          (bank_request[4][33:6]),
    .req_tag           (bank_request[4][5:0]),
    .inject_parity     (trunk_inject_parity[4]),
    .inject_generation (trunk_inject_generation[4]),
    .rsp_valid         (bank_response_valid[4]),
    .rsp_code          (bank_response[4][19:18]),
    .rsp_release       (bank_response[4][17]),
    .rsp_lp            (bank_response[4][16]),
    .rsp_ctx           (bank_response[4][15:8]),
    .rsp_tag           (bank_response[4][7:2]),
    .rsp_release_error (bank_response[4][1]),
    .rsp_parity_error  (bank_response[4][0]),
    .dfr_valid         (bank_deferred_valid[4]),
    .dfr_lp            (bank_deferred[4][8]),
    .dfr_ctx           (bank_deferred[4][7:0]),
    .inject_taken      (bank_inject_taken[4]),
    .init_done         (bank_init_done[4])
  );

  lke_bank u_bank5 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[5]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[5]),
    .req_valid         (bank_request_valid[5]),
    .req_op            (bank_request[5][44:43]),
    .req_lp            (bank_request[5][42]),
    .req_ctx           (bank_request[5][41:34]),
    .req_hash          (bank_request[5][33:6]),
    .req_tag           (bank_request[5][5:0]),
    .inject_parity     (trunk_inject_parity[5]),
    .inject_generation (trunk_inject_generation[5]),
    .rsp_valid         (bank_response_valid[5]),
    .rsp_code          (bank_response[5][19:18]),
    .rsp_release       (bank_response[5][17]),
    .rsp_lp            (bank_response[5][16]),
    .rsp_ctx           (bank_response[5][15:8]),
    .rsp_tag           (bank_response[5][7:2]),
    .rsp_release_error (bank_response[5][1]),
    .rsp_parity_error  (bank_response[5][0]),
    .dfr_valid         (bank_deferred_valid[5]),
    .dfr_lp            (bank_deferred[5][8]),
    .dfr_ctx           (bank_deferred[5][7:0]),
    .inject_taken      (bank_inject_taken[5]),
    .init_done         (bank_init_done[5])
  );

  lke_bank u_bank6 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[6]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[6]),
    .req_valid         (bank_request_valid[6]),
    .req_op            (bank_request[6][44:43]),
    .req_lp            (bank_request[6][42]),
    .req_ctx           (bank_request[6][41:34]),
    .req_hash          (bank_request[6][33:6]),
    .req_tag           (bank_request[6][5:0]),
    .inject_parity     (trunk_inject_parity[6]),
    .inject_generation (trunk_inject_generation[6]),
    .rsp_valid         (bank_response_valid[6]),
    .rsp_code          (bank_response[6][19:18]),
    .rsp_release       (bank_response[6][17]),
    .rsp_lp            (bank_response[6][16]),
    .rsp_ctx           (bank_response[6][15:8]),
    .rsp_tag           (bank_response[6][7:2]),
    .rsp_release_error (bank_response[6][1]),
    .rsp_parity_error  (bank_response[6][0]),
    .dfr_valid         (bank_deferred_valid[6]),
    .dfr_lp            (bank_deferred[6][8]),
    .dfr_ctx           (bank_deferred[6][7:0]),
    .inject_taken      (bank_inject_taken[6]),
    .init_done         (bank_init_done[6])
  );

  lke_bank u_bank7 (
    .clk               (clk),
    .rst_n             (trunk_reset_n[7]),
    .scan_en           (scan_en),
    .scan_in           (4'd0),
    .scan_out          (bank_scan_out[7]),
    .req_valid         (bank_request_valid[7]),
    .req_op            (bank_request[7][44:43]),
    .req_lp            (bank_request[7][42]),
    .req_ctx           (bank_request[7][41:34]),
    .req_hash          (bank_request[7][33:6]),
    .req_tag           (bank_request[7][5:0]),
    .inject_parity     (trunk_inject_parity[7]),
    .inject_generation (trunk_inject_generation[7]),
    .rsp_valid         (bank_response_valid[7]),
    .rsp_code          (bank_response[7][19:18]),
    .rsp_release       (bank_response[7][17]),
    .rsp_lp            (bank_response[7][16]),
    .rsp_ctx           (bank_response[7][15:8]),
    .rsp_tag           (bank_response[7][7:2]),
    .rsp_release_error (bank_response[7][1]),
    .rsp_parity_error  (bank_response[7][0]),
    .dfr_valid         (bank_deferred_valid[7]),
    .dfr_lp            (bank_deferred[7][8]),
    .dfr_ctx           (bank_deferred[7][7:0]),
    .inject_taken      (bank_inject_taken[7]),
    .init_done         (bank_init_done[7])
  );

  // Gather responses at the hub
  logic [7:0][1:0] return_code;
  logic [7:0]      return_release;
  logic [7:0]      return_lock_point;
  logic [7:0][7:0] return_context;
  logic [7:0][5:0] return_tag;
  logic [7:0]      return_release_error;
  logic [7:0]      return_parity_error;
  logic [7:0]      return_deferred_lock_point;
  logic [7:0][7:0] return_deferred_context;
  logic [3:0]      response_valid;
  logic [3:0][9:0] response_data;
  logic [3:0][1:0] response_code;
  logic [3:0]      release_error;
  logic [3:0]      parity_error;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      return_code[b] = return_response[b][19:18];
      return_release[b] = return_response[b][17];
      return_lock_point[b] = return_response[b][16];
      return_context[b] = return_response[b][15:8];
      return_tag[b] = return_response[b][7:2];
      return_release_error[b] = return_response[b][1];
      return_parity_error[b] = return_response[b][0];
      return_deferred_lock_point[b] = return_deferred[b][8];
      return_deferred_context[b] = return_deferred[b][7:0];
    end
  end

  lke_response_gather u_gather (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .return_valid         (return_valid),
    .return_code          (return_code),
    .return_release       (return_release),
    .return_lock_point    (return_lock_point),
    .return_context       (return_context),
    .return_tag           (return_tag),
    .return_release_error (return_release_error),
    .return_parity_error  (return_parity_error),
    .deferred_valid       (return_deferred_valid),
    .deferred_lock_point  (return_deferred_lock_point),
    .deferred_context     (return_deferred_context),
    .issue                (issue),
    .free_valid           (free_valid),
    .free_tag             (free_tag),
    .throttle_open        (acquire_throttle_open),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .release_error        (release_error),
    .parity_error         (parity_error)
  );

  assign acq0_rsp_valid = response_valid[0];
  assign acq1_rsp_valid = response_valid[1];
  assign rel0_rsp_valid = response_valid[2];
  assign rel1_rsp_valid = response_valid[3];
  assign acq0_rsp_data = response_data[0];
  assign acq1_rsp_data = response_data[1];
  assign rel0_rsp_data = response_data[2];
  assign rel1_rsp_data = response_data[3];

  // Count events and hold status in the core domain
  logic        engine_ready;
  logic        parity_sticky;
  logic        inject_taken;
  logic        status_clear;
  logic        counter_clear;
  logic        inject_arm;
  logic [2:0]  inject_bank;
  logic [1:0]  inject_generation;
  logic [1:0]  inject_taken_generation;
  logic [31:0] grant_count;
  logic [31:0] deferred_count;
  logic [31:0] stall_count;
  logic [31:0] recirc_count;
  logic [31:0] request_error_count;
  logic [31:0] release_error_count;
  logic [31:0] parity_error_count;
  logic [31:0] accept_count;
  logic [5:0]  peak_occupancy;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      response_code[p] = response_data[p][9:8];
    end
  end

  lke_core_registers u_core_registers (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .response_valid      (response_valid),
    .response_code       (response_code),
    .release_error       (release_error),
    .parity_error        (parity_error),
    .accepted            (accepted),
    .malformed           (malformed),
    .occupancy           (occupancy),
    .bank_init_done      (trunk_init_done),
    .bank_inject_taken   (trunk_inject_taken),
    .status_clear        (status_clear),
    .counter_clear       (counter_clear),
    .inject_arm          (inject_arm),
    .inject_bank         (inject_bank),
    .inject_generation   (inject_generation),
    .engine_ready        (engine_ready),
    .parity_sticky       (parity_sticky),
    .bank_inject_parity  (bank_inject_parity),
    .bank_inject_generation (bank_inject_generation),
    .inject_taken        (inject_taken),
    .inject_taken_generation (inject_taken_generation),
    .grant_count         (grant_count),
    .deferred_count      (deferred_count),
    .stall_count         (stall_count),
    .recirc_count        (recirc_count),
    .request_error_count (request_error_count),
    .release_error_count (release_error_count),
    .parity_error_count  (parity_error_count),
    .accept_count        (accept_count),
    .peak_occupancy      (peak_occupancy)
  );

  // Register access on the AXI clock
  lke_axi_slave #(.TABLE_SET_BITS(BANK_SET_BITS)) u_axi_slave (
    .axi_clk             (axi_clk),
    .reset_n             (axi_reset_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .core_reset_n        (core_reset_n),
    .engine_ready        (engine_ready),
    .parity_sticky       (parity_sticky),
    .inject_taken        (inject_taken),
    .inject_taken_generation (inject_taken_generation),
    .grant_count         (grant_count),
    .deferred_count      (deferred_count),
    .stall_count         (stall_count),
    .recirc_count        (recirc_count),
    .request_error_count (request_error_count),
    .release_error_count (release_error_count),
    .parity_error_count  (parity_error_count),
    .accept_count        (accept_count),
    .peak_occupancy      (peak_occupancy),
    .status_clear        (status_clear),
    .counter_clear       (counter_clear),
    .inject_arm          (inject_arm),
    .inject_bank         (inject_bank),
    .inject_generation   (inject_generation)
  );

endmodule
