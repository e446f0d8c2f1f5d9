// AXI4-Lite register slave
module lke_axi_slave #(
  parameter int TABLE_SET_BITS = 8
) (
  input  logic        axi_clk,
  input  logic        reset_n,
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
  output logic [1:0]  s_axi_rresp,
  input  logic        core_reset_n,
  input  logic        engine_ready,
  input  logic        parity_sticky,
  input  logic        inject_taken,
  input  logic [1:0]  inject_taken_generation,
  input  logic [31:0] grant_count,
  input  logic [31:0] deferred_count,
  input  logic [31:0] stall_count,
  input  logic [31:0] recirc_count,
  input  logic [31:0] request_error_count,
  input  logic [31:0] release_error_count,
  input  logic [31:0] parity_error_count,
  input  logic [31:0] accept_count,
  input  logic [5:0]  peak_occupancy,
  output logic        status_clear,
  output logic        counter_clear,
  output logic        inject_arm,
  output logic [2:0]  inject_bank,
  output logic [1:0]  inject_generation
);

  localparam logic [1:0]  RESPONSE_OKAY = 2'b00;
  localparam logic [1:0]  RESPONSE_SLVERR = 2'b10;
  // Bits [7:4] of the revision tell the large table (1) from the table of 256 sets (0)
  localparam logic [31:0] ENGINE_ID = TABLE_SET_BITS == 9 ? 32'h4C4B4512 : 32'h4C4B4502;

  localparam logic [11:0] OFFSET_ID = 12'h000;
  localparam logic [11:0] OFFSET_STATUS = 12'h004;
  localparam logic [11:0] OFFSET_PARITY_INJECT = 12'h010;
  localparam logic [11:0] OFFSET_GRANT_COUNT = 12'h020;
  localparam logic [11:0] OFFSET_DEFERRED_COUNT = 12'h024;
  localparam logic [11:0] OFFSET_STALL_COUNT = 12'h028;
  localparam logic [11:0] OFFSET_RECIRC_COUNT = 12'h02C;
  localparam logic [11:0] OFFSET_REQUEST_ERROR_COUNT = 12'h030;
  localparam logic [11:0] OFFSET_RELEASE_ERROR_COUNT = 12'h034;
  localparam logic [11:0] OFFSET_PARITY_ERROR_COUNT = 12'h038;
  localparam logic [11:0] OFFSET_SB_PEAK = 12'h03C;
  localparam logic [11:0] OFFSET_ACCEPT_COUNT = 12'h040;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [11:0] write_address_q;
  logic        write_byte_q;
  logic        write_arm_q;
  logic        write_clear_q;
  logic        write_counter_clear_q;
  logic [2:0]  write_bank_q;
  logic [11:0] read_address_q;
  logic        read_pending_q;
  logic        aw_handshake;
  logic        w_handshake;
  logic        b_handshake;
  logic        ar_handshake;
  logic        r_handshake;
  logic        write_now;
  logic        write_status;
  logic        write_inject;
  logic        write_okay;
  logic        inject_clear;

  // Gate every handshake with the domain reset
  assign s_axi_awready = awready_q && reset_n;
  assign s_axi_wready = wready_q && reset_n;
  assign s_axi_arready = arready_q && reset_n;
  assign s_axi_bvalid = bvalid_q && reset_n;
  assign s_axi_rvalid = rvalid_q && reset_n;
  assign s_axi_bresp = bresp_q;
  assign s_axi_rresp = rresp_q;
  assign s_axi_rdata = rdata_q;

  assign aw_handshake = s_axi_awvalid && s_axi_awready;
  assign w_handshake = s_axi_wvalid && s_axi_wready;
  assign b_handshake = s_axi_bvalid && s_axi_bready;
  assign ar_handshake = s_axi_arvalid && s_axi_arready;
  assign r_handshake = s_axi_rvalid && s_axi_rready;

  // Take address and data in either order
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
    end else begin
      if (aw_handshake) begin
        awready_q <= 1'b0;
      end else if (b_handshake) begin
        awready_q <= 1'b1;
      end
      if (w_handshake) begin
        wready_q <= 1'b0;
      end else if (b_handshake) begin
        wready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_handshake) begin
      write_address_q <= s_axi_awaddr;
    end
    // Keep only the writable bits
    if (w_handshake) begin
      write_byte_q <= s_axi_wstrb[0];
      write_arm_q <= s_axi_wdata[0];
      write_clear_q <= s_axi_wdata[1];
      write_counter_clear_q <= s_axi_wdata[3];
      write_bank_q <= s_axi_wdata[6:4];
    end
  end

  // Decode the write
  assign write_now = !awready_q && !wready_q && !bvalid_q;
  assign write_status = write_now && (write_address_q == OFFSET_STATUS);
  assign write_inject = write_now && (write_address_q == OFFSET_PARITY_INJECT);
  assign write_okay = (write_address_q == OFFSET_STATUS) || (write_address_q == OFFSET_PARITY_INJECT);

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESPONSE_OKAY;
    end else if (write_now) begin
      bvalid_q <= 1'b1;
      bresp_q <= write_okay ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (b_handshake) begin
      bvalid_q <= 1'b0;
    end
  end

  // Clear the parity sticky bit only while the core runs
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      status_clear <= 1'b0;
    end else begin
      status_clear <= write_status && write_byte_q && write_clear_q && core_reset_n;
    end
  end

  // Clear the counters only while the core runs
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      counter_clear <= 1'b0;
    end else begin
      counter_clear <= write_status && write_byte_q && write_counter_clear_q && core_reset_n;
    end
  end

  // Arm parity injection until a bank takes it
  // Each write counts a generation, and the core reports a take only while it names the current generation,
  // so a take clears the arm that it took and no other, and a write that lands while an earlier arm is being
  // taken stands. Two bits suffice, because writes complete at least six edges of clk apart and a take
  // returns five edges after its arm was presented, so at most one write lands in between.
  assign inject_clear = inject_taken && (inject_taken_generation == inject_generation);

  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      inject_arm <= 1'b0;
      inject_bank <= 3'd0;
      inject_generation <= 2'd0;
    end else begin
      if (write_inject && write_byte_q) begin
        inject_arm <= write_arm_q;
        inject_bank <= write_bank_q;
        inject_generation <= inject_generation + 2'd1;
      end else if (inject_clear) begin
        inject_arm <= 1'b0;
      end
    end
  end

  // Read one register at a time
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      arready_q <= 1'b1;
      read_pending_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      if (ar_handshake) begin
        arready_q <= 1'b0;
      end else if (r_handshake) begin
        arready_q <= 1'b1;
      end
      read_pending_q <= ar_handshake;
      if (read_pending_q) begin
        rvalid_q <= 1'b1;
      end else if (r_handshake) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_handshake) begin
      read_address_q <= s_axi_araddr;
    end
  end

  // Select the read data
  always_ff @(posedge axi_clk) begin
    if (!reset_n) begin
      rdata_q <= 32'd0;
      rresp_q <= RESPONSE_OKAY;
    end else if (read_pending_q) begin
      rresp_q <= RESPONSE_OKAY;
      case (read_address_q)
        OFFSET_ID:                  rdata_q <= ENGINE_ID;
        OFFSET_STATUS:              rdata_q <= {29'd0, !core_reset_n, parity_sticky, engine_ready};
        OFFSET_PARITY_INJECT:       rdata_q <= {25'd0, inject_bank, 3'd0, inject_arm};
        OFFSET_GRANT_COUNT:         rdata_q <= grant_count;
        OFFSET_DEFERRED_COUNT:      rdata_q <= deferred_count;
        OFFSET_STALL_COUNT:         rdata_q <= stall_count;
        OFFSET_RECIRC_COUNT:        rdata_q <= recirc_count;
        OFFSET_REQUEST_ERROR_COUNT: rdata_q <= request_error_count;
        OFFSET_RELEASE_ERROR_COUNT: rdata_q <= release_error_count;
        OFFSET_PARITY_ERROR_COUNT:  rdata_q <= parity_error_count;
        OFFSET_SB_PEAK:             rdata_q <= {26'd0, peak_occupancy};
        OFFSET_ACCEPT_COUNT:        rdata_q <= accept_count;
        default: begin
          rdata_q <= 32'd0;
          rresp_q <= RESPONSE_SLVERR;
        end
      endcase
    end
  end

endmodule
