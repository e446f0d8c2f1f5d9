// Unknown-value check of the control outputs
`timescale 1ns/1ps

module lke_xcheck_tb;

  localparam real PERIOD_NS        = 0.909;
  localparam int  READY_CYCLES_MAX = 160;
  localparam int  RESPONSE_WAIT    = 20;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // Request and response channels, indexed acq0, acq1, rel0, rel1
  logic [3:0]  req_valid = '0;
  logic [3:0]  req_ready;
  logic [43:0] req_data [4];
  logic [3:0]  rsp_valid;
  logic [9:0]  rsp_data [4];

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

  initial begin
    for (int port = 0; port < 4; port++) begin
      req_data[port] = '0;
    end
  end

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

  // Clocks: axi_clk rises with every other rising edge of clk
  initial begin : clock_generator
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Sample every control output between edges once the first reset has been applied
  localparam int OUTPUTS = 13;
  string names [OUTPUTS] = '{"acq0_req_ready", "acq1_req_ready", "rel0_req_ready", "rel1_req_ready",
                             "acq0_rsp_valid", "acq1_rsp_valid", "rel0_rsp_valid", "rel1_rsp_valid",
                             "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
  logic [OUTPUTS-1:0] controls;
  int unknown [OUTPUTS];
  int samples = 0;
  int responses = 0;
  bit checking = 1'b0;

  assign controls = {rvalid, arready, bvalid, wready, awready, rsp_valid[3], rsp_valid[2], rsp_valid[1], rsp_valid[0],
                     req_ready[3], req_ready[2], req_ready[1], req_ready[0]};

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      responses += $countones(rsp_valid);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            $display("xcheck: %s unknown at %0t", names[index], $time);
          end
          unknown[index]++;
        end
      end
    end
  end

  // Hold each reset for its minimum length
  task automatic resets(bit core, bit axi);
    @(negedge clk);
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    checking = 1'b1;
  endtask

  // Wait for the request readies after a core reset
  task automatic wait_ready();
    int cycles = 0;
    while (req_ready !== 4'b1111 && cycles < READY_CYCLES_MAX) begin
      @(negedge clk);
      cycles++;
    end
    if (req_ready !== 4'b1111) begin
      $error("xcheck: request readies are %b after %0d cycles", req_ready, cycles);
    end else begin
      $display("xcheck: request readies high %0d cycles after reset", cycles);
    end
  endtask

  // Send one request on a port and wait for its handshake
  task automatic send(int port, bit [2:0] opcode, bit [7:0] context_id, bit [31:0] key);
    int cycles = 0;
    req_data[port] = {port[0], opcode, context_id, key};
    req_valid[port] = 1'b1;
    do begin
      @(posedge clk);
      cycles++;
    end while (req_ready[port] !== 1'b1 && cycles < READY_CYCLES_MAX);
    @(negedge clk);
    req_valid[port] = 1'b0;
  endtask

  // Read and write a register over AXI4-Lite
  task automatic axi_write(bit [11:0] address, bit [31:0] value);
    @(negedge axi_clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    bready = 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (awready !== 1'b1);
        @(negedge axi_clk);
        awvalid = 1'b0;
      end
      begin
        do @(posedge axi_clk); while (wready !== 1'b1);
        @(negedge axi_clk);
        wvalid = 1'b0;
      end
    join
    while (bvalid !== 1'b1) @(posedge axi_clk);
    @(negedge axi_clk);
    bready = 1'b0;
  endtask

  task automatic axi_read(bit [11:0] address);
    @(negedge axi_clk);
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    do @(posedge axi_clk); while (arready !== 1'b1);
    @(negedge axi_clk);
    arvalid = 1'b0;
    while (rvalid !== 1'b1) @(posedge axi_clk);
    @(negedge axi_clk);
    rready = 1'b0;
    $display("xcheck: register 0x%03h reads 0x%08h", address, rdata);
  endtask

  // Acquire and release one lock at each lock point
  task automatic traffic(bit [7:0] context_id);
    $display("xcheck: traffic at %0t", $time);
    fork
      send(0, 3'b001, context_id, 32'h1234_5678);
      send(1, 3'b010, context_id + 8'd1, 32'h0BAD_CAFE);
      axi_read(12'h000);
    join
    repeat (RESPONSE_WAIT) @(negedge clk);
    fork
      send(2, 3'b011, context_id, 32'h1234_5678);
      send(3, 3'b011, context_id + 8'd1, 32'h0BAD_CAFE);
      axi_write(12'h004, 32'h0000_0002);
    join
    repeat (RESPONSE_WAIT) @(negedge clk);
    axi_read(12'h004);
  endtask

  initial begin : stimulus
    // Start from unknown state with both resets
    $display("xcheck: both resets from an unknown start");
    resets(1'b1, 1'b1);
    wait_ready();
    traffic(8'h10);

    // Reset the core alone in mid-traffic
    $display("xcheck: core reset alone during traffic");
    fork
      send(0, 3'b001, 8'h20, 32'h0000_0042);
      begin
        repeat (2) @(negedge clk);
        resets(1'b1, 1'b0);
      end
    join
    wait_ready();
    traffic(8'h30);

    // Reset the AXI4-Lite slave alone
    $display("xcheck: AXI4-Lite reset alone");
    resets(1'b0, 1'b1);
    repeat (8) @(negedge clk);
    axi_read(12'h004);
    traffic(8'h40);

    report();
    $display("xcheck: done");
    $finish;
  end

  // Report each output
  task automatic report();
    $display("xcheck: %0d responses seen", responses);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xcheck: %-15s unknown in %0d of %0d samples", names[index], unknown[index], samples);
      if (unknown[index] != 0) begin
        $error("xcheck: %s was unknown after reset", names[index]);
      end
    end
  endtask

  // Stop a run that hangs
  // A handshake that waits on an unknown ready never ends, so the report is given here too.
  initial begin : watchdog
    #(PERIOD_NS * 5000);
    $error("xcheck: time-out");
    report();
    $finish;
  end

endmodule
