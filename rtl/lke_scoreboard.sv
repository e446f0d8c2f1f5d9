// Hazard scoreboard and issue
module lke_scoreboard #(
  parameter int SB_ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [3:0]            head_valid,
  input  logic [3:0]            head_load,
  input  logic [3:0][15:0]      head_hash,
  input  logic [3:0]            throttle_open,
  input  logic [3:0]            free_valid,
  input  logic [3:0][5:0]       free_tag,
  output logic [3:0]            issue,
  output logic [3:0][5:0]       issue_tag,
  output logic [7:0][3:0]       bank_grant,
  output logic [5:0]            occupancy
);

  // Assertion guard
  // The checks start once the reset has been seen, because the state before it is arbitrary. Only the
  // assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  localparam int SLICE = SB_ENTRIES / 4;

  logic [SB_ENTRIES-1:0]        entry_valid_q;
  logic [SB_ENTRIES-1:0][15:0]  entry_hash_q;
  logic [3:0][3:0]              older_q;
  logic [3:0][3:0]              older;
  logic [3:0]                   slice_full;
  logic [3:0][5:0]              allocate_tag;
  logic [3:0]                   entry_hit;
  logic [3:0]                   age_block;
  logic [3:0]                   request;
  logic [7:0][3:0]              bank_request;
  logic [5:0]                   valid_count;

  // Pick the lowest free entry of each slice
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      slice_full[p] = 1'b1;
      allocate_tag[p] = 6'(p * SLICE);
      for (int i = SLICE - 1; i >= 0; i--) begin
        if (!entry_valid_q[p * SLICE + i]) begin
          slice_full[p] = 1'b0;
          allocate_tag[p] = 6'(p * SLICE + i);
        end
      end
    end
  end

  // Compare heads with entries of their lock point
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entry_hit[p] = 1'b0;
      for (int e = 0; e < SB_ENTRIES; e++) begin
        if (((e / SLICE) % 2) == (p % 2)) begin
          if (entry_valid_q[e] && (entry_hash_q[e] == head_hash[p])) begin
            entry_hit[p] = 1'b1;
          end
        end
      end
    end
  end

  // Expand the age order
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i < j) begin
          older[i][j] = older_q[i][j];
        end else if (i > j) begin
          older[i][j] = !older_q[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // Let only the oldest of matching heads through
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      age_block[p] = 1'b0;
      for (int q = 0; q < 4; q++) begin
        if ((q != p) && ((q % 2) == (p % 2))) begin
          if (head_valid[q] && older[q][p] && (head_hash[q] == head_hash[p])) begin
            age_block[p] = 1'b1;
          end
        end
      end
    end
  end

  assign request = head_valid & ~entry_hit & ~slice_full & ~age_block & throttle_open;

  // Arbitrate each bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int p = 0; p < 4; p++) begin
        bank_request[b][p] = request[p] && (head_hash[p][2:0] == 3'(b));
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : bank_arbitration
    lke_bank_arbiter u_arbiter (
      .clk     (clk),
      .reset_n (reset_n),
      .request (bank_request[b]),
      .grant   (bank_grant[b])
    );
  end

  always_comb begin
    issue = 4'd0;
    for (int b = 0; b < 8; b++) begin
      issue = issue | bank_grant[b];
    end
  end

  assign issue_tag = allocate_tag;

  // Allocate at issue and free at the hub
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < SLICE; i++) begin
          if (issue[p] && (allocate_tag[p] == 6'(p * SLICE + i))) begin
            entry_valid_q[p * SLICE + i] <= 1'b1;
          end else if (free_valid[p] && (free_tag[p] == 6'(p * SLICE + i))) begin
            entry_valid_q[p * SLICE + i] <= 1'b0;
          end
        end
      end
    end
  end

  // Write the free entry's hash every cycle to keep issue off its enable
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < SLICE; i++) begin
        if (!slice_full[p] && (allocate_tag[p] == 6'(p * SLICE + i))) begin
          entry_hash_q[p * SLICE + i] <= head_hash[p];
        end
      end
    end
  end

  // Order new heads behind present ones, lower port first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      older_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int j = i + 1; j < 4; j++) begin
          if (head_load[i] && head_load[j]) begin
            older_q[i][j] <= 1'b1;
          end else if (head_load[i]) begin
            older_q[i][j] <= 1'b0;
          end else if (head_load[j]) begin
            older_q[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // Track occupancy for the peak register
  always_comb begin
    valid_count = 6'd0;
    for (int e = 0; e < SB_ENTRIES; e++) begin
      valid_count = valid_count + 6'(entry_valid_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy <= 6'd0;
    end else begin
      occupancy <= valid_count;
    end
  end

  // Check frees and same-cycle issue
  logic [63:0] entry_valid_wide;

  assign entry_valid_wide = 64'(entry_valid_q);

  for (genvar p = 0; p < 4; p++) begin : free_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
      free_valid[p] |-> (((free_tag[p] - 6'(p * SLICE)) < 6'(SLICE))
                         && entry_valid_wide[free_tag[p]]));
  end

  for (genvar p = 0; p < 2; p++) begin : issue_check
    assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !reset_seen)
      (issue[p] && issue[p + 2]) |-> (head_hash[p] != head_hash[p + 2]));
  end

endmodule
