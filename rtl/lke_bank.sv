// Lock bank
module lke_bank #(
  // Set bits of the table: 8 for 256 sets in four SRAMs, 9 for the large table's 512 sets in two halves
  // of four SRAMs each, chosen by s[8]
`ifdef LKE_LARGE_TABLE
  parameter int SET_BITS = 9
`else
  parameter int SET_BITS = 8
`endif
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic        req_lp,
  input  logic [7:0]  req_ctx,
  input  logic [27:0] req_hash,
  input  logic [5:0]  req_tag,
  input  logic        inject_parity,
  input  logic        inject_generation,
  output logic        rsp_valid,
  output logic [1:0]  rsp_code,
  output logic        rsp_release,
  output logic        rsp_lp,
  output logic [7:0]  rsp_ctx,
  output logic [5:0]  rsp_tag,
  output logic        rsp_release_error,
  output logic        rsp_parity_error,
  output logic        dfr_valid,
  output logic        dfr_lp,
  output logic [7:0]  dfr_ctx,
  output logic        inject_taken,
  output logic        init_done
);

  localparam int HALVES = 2 ** (SET_BITS - 8);

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Register the pins
  logic        reset_pin_n;
  logic        reset;
  logic        input_valid;
  logic [1:0]  input_operation;
  logic        input_lock_point;
  logic [7:0]  input_context;
  logic [27:0] input_hash;
  logic [5:0]  input_tag;
  logic        inject_level;
  logic        inject_level_generation;

  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
  end

  assign reset = !reset_pin_n;

  // Assertion guard
  // The checks start once the reset has been seen, because the state before it is arbitrary. Only the
  // assertions read this flag, so synthesis drops it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
      inject_level <= 1'b0;
      inject_level_generation <= 1'b0;
    end else begin
      input_valid <= req_valid;
      inject_level <= inject_parity;
      inject_level_generation <= inject_generation;
    end
  end

  always_ff @(posedge clk) begin
    input_operation <= req_op;
    input_lock_point <= req_lp;
    input_context <= req_ctx;
    input_hash <= req_hash;
    input_tag <= req_tag;
  end

  // Sweep the macros after reset
  logic [7:0] sweep_count;
  logic       sweeping;

  assign sweeping = !sweep_count[7];

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_count <= 8'd0;
      init_done <= 1'b0;
    end else begin
      if (sweeping) begin
        sweep_count <= sweep_count + 8'd1;
      end
      init_done <= sweep_count[7];
    end
  end

  // Count lock periods of 2,048 cycles
  // A lost entry is stamped with the period count and counts as free once the count is 16 ahead of the stamp.
  // period_high_before holds period_count[19:4] - 1 in a register, which keeps a decrement off the read data path.
  logic [10:0] period_prescale;
  logic [19:0] period_count;
  logic [15:0] period_high_before;

  always_ff @(posedge clk) begin
    if (reset) begin
      period_prescale <= 11'd0;
      period_count <= 20'd0;
      period_high_before <= 16'hffff;
    end else begin
      period_prescale <= period_prescale + 11'd1;
      if (period_prescale == 11'h7ff) begin
        period_count <= period_count + 20'd1;
        if (period_count[3:0] == 4'hf) begin
          period_high_before <= period_count[19:4];
        end
      end
    end
  end

  // Hold off lost-way recovery after a core reset
  // A packet may release a lock held before the reset for up to the 30,000-cycle hold limit, and such a
  // release must not take a lost way. The flag falls once the period count reaches 16 (32,768 cycles).
  logic after_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_reset <= 1'b1;
    end else if (period_count[4]) begin
      after_reset <= 1'b0;
    end
  end

  // Hold the entry writes
  // write_* drives the macros' write port, so the macros take it at the next edge.
  // written_data is the write the macros took at the last edge, which the read of that edge did not see.
  logic [3:0]  write_way_enable;
  logic [6:0]  write_address;
  logic [1:0]  write_half;
  logic [31:0] write_data;
  logic        write_inject;
  logic [31:0] written_data;

  // Read the set
  // In the large table an operation reads only the four SRAMs of its half, and every write enable is
  // its way's ANDed with its half's. Each half has its own way checks and copies of the read and write
  // stage registers, so that its read, forwarding and compare stay beside its SRAMs, and the compare
  // stage takes the way results of the half named by the registered s[8].
  logic [3:0][63:0] lower_word;
  logic [3:0][63:0] upper_word;
  logic [1:0]       write_table_half;
  logic [3:0]       upper_write_way_enable;
  logic [6:0]       upper_write_address;
  logic [1:0]       upper_write_half;
  logic [31:0]      upper_write_data;
  logic [31:0]      upper_written_data;

  for (genvar way = 0; way < 4; way++) begin : gen_way
    lke_sram_128x64 u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (HALVES == 1 ? input_valid : input_valid && !input_hash[SET_BITS-1]),
      .read_address  (input_hash[7:1]),
      .read_data     (lower_word[way]),
      .write_enable  (HALVES == 1 ? write_way_enable[way] : write_way_enable[way] && write_table_half[0]),
      .write_address (write_address),
      .write_mask    ({{32{write_half[1]}}, {32{write_half[0]}}}),
      .write_data    ({write_data, write_data})
    );
  end

  if (HALVES == 2) begin : gen_upper
    for (genvar way = 0; way < 4; way++) begin : gen_way
      lke_sram_128x64 u_sram (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (input_valid && input_hash[SET_BITS-1]),
        .read_address  (input_hash[7:1]),
        .read_data     (upper_word[way]),
        .write_enable  (upper_write_way_enable[way]),
        .write_address (upper_write_address),
        .write_mask    ({{32{upper_write_half[1]}}, {32{upper_write_half[0]}}}),
        .write_data    ({upper_write_data, upper_write_data})
      );
    end
  end

  // Read stage registers
  logic        read_clk;
  logic        read_valid;
  logic [1:0]  read_operation;
  logic        read_lock_point;
  logic [7:0]  read_context;
  logic [27:0] read_hash;
  logic [5:0]  read_tag;
  logic        read_forward_new_set;
  logic [3:0]  read_forward_old;

  // Compare stage state that the read stage uses
  logic            compare_valid;
  logic [27:0]     compare_hash;

  lke_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= input_valid;
    end
  end

  // Find the writes that the read will miss
  // The operation now in the compare stage writes at the read edge, and the write now held lands on it.
  // Both are matched a cycle early so that the forwarding selects come straight from registers.
  always_ff @(posedge read_clk) begin
    read_operation <= input_operation;
    read_lock_point <= input_lock_point;
    read_context <= input_context;
    read_hash <= input_hash;
    read_tag <= input_tag;
    read_forward_new_set <= compare_valid && (compare_hash[SET_BITS-1:0] == input_hash[SET_BITS-1:0]);
    read_forward_old <= write_way_enable & {4{(write_address == input_hash[7:1]) && write_half[input_hash[0]]
      && (HALVES == 1 || write_table_half[input_hash[SET_BITS-1]])}};
  end

  // Compare the ways
  logic [3:0]      way_valid;
  logic [3:0]      way_waiter;
  logic [3:0]      way_lock_match;
  logic [3:0]      way_same_owner;
  logic [3:0]      way_parity_error;
  logic [3:0]      way_free;
  logic [3:0]      way_lost;
  logic [3:0][7:0] way_owner;
  logic [3:0]      lower_valid;
  logic [3:0]      lower_waiter;
  logic [3:0]      lower_lock_match;
  logic [3:0]      lower_same_owner;
  logic [3:0]      lower_parity_error;
  logic [3:0]      lower_free;
  logic [3:0]      lower_lost;
  logic [3:0][7:0] lower_owner;
  logic [3:0]      upper_valid;
  logic [3:0]      upper_waiter;
  logic [3:0]      upper_lock_match;
  logic [3:0]      upper_same_owner;
  logic [3:0]      upper_parity_error;
  logic [3:0]      upper_free;
  logic [3:0]      upper_lost;
  logic [3:0][7:0] upper_owner;

  for (genvar way = 0; way < 4; way++) begin : gen_check
    lke_bank_way u_way (
      .read_word          (lower_word[way]),
      .upper_half         (read_hash[0]),
      .forward_new        (read_forward_new_set && write_way_enable[way]),
      .forward_old        (read_forward_old[way]),
      .new_entry          (write_data),
      .old_entry          (written_data),
      .tag                (read_hash[27:8]),
      .lock_point         (read_lock_point),
      .packet_context     (read_context),
      .period             (period_count),
      .period_high_before (period_high_before),
      .entry_valid        (lower_valid[way]),
      .waiter             (lower_waiter[way]),
      .lock_match         (lower_lock_match[way]),
      .same_owner         (lower_same_owner[way]),
      .parity_error       (lower_parity_error[way]),
      .free               (lower_free[way]),
      .lost               (lower_lost[way]),
      .owner              (lower_owner[way])
    );
  end

  if (HALVES == 2) begin : gen_upper_check
    logic [19:0]     read_tag_field;
    logic            read_word_half;
    logic            read_lock_point_copy;
    logic [7:0]      read_context_copy;
    logic            read_forward_new_set_copy;
    logic [3:0]      read_forward_old_copy;

    // Copy the read stage registers for the upper half
    // A held write with a way enabled in the upper copy goes to the upper half or is the sweep.
    always_ff @(posedge read_clk) begin
      read_tag_field <= input_hash[27:8];
      read_word_half <= input_hash[0];
      read_lock_point_copy <= input_lock_point;
      read_context_copy <= input_context;
      read_forward_new_set_copy <= compare_valid && (compare_hash[SET_BITS-1:0] == input_hash[SET_BITS-1:0]);
      read_forward_old_copy <= upper_write_way_enable
        & {4{(upper_write_address == input_hash[7:1]) && upper_write_half[input_hash[0]]}};
    end

    for (genvar way = 0; way < 4; way++) begin : gen_way
      lke_bank_way u_way (
        .read_word          (upper_word[way]),
        .upper_half         (read_word_half),
        .forward_new        (read_forward_new_set_copy && upper_write_way_enable[way]),
        .forward_old        (read_forward_old_copy[way]),
        .new_entry          (upper_write_data),
        .old_entry          (upper_written_data),
        .tag                (read_tag_field),
        .lock_point         (read_lock_point_copy),
        .packet_context     (read_context_copy),
        .period             (period_count),
        .period_high_before (period_high_before),
        .entry_valid        (upper_valid[way]),
        .waiter             (upper_waiter[way]),
        .lock_match         (upper_lock_match[way]),
        .same_owner         (upper_same_owner[way]),
        .parity_error       (upper_parity_error[way]),
        .free               (upper_free[way]),
        .lost               (upper_lost[way]),
        .owner              (upper_owner[way])
      );
    end
  end

  assign way_valid = lower_valid;
  assign way_waiter = lower_waiter;
  assign way_lock_match = lower_lock_match;
  assign way_same_owner = lower_same_owner;
  assign way_parity_error = lower_parity_error;
  assign way_free = lower_free;
  assign way_lost = lower_lost;
  assign way_owner = lower_owner;

  // Search the wait list
  logic [31:0] search_match;
  logic [31:0] search_oldest;
  logic        search_more;
  logic [7:0]  search_oldest_context;
  logic [7:0]  search_owner;
  logic        wait_list_full;
  logic        decide_park;
  logic        decide_handoff;
  logic [7:0]  decide_held_owner;

  // Compare stage registers
  logic            compare_clk;
  logic [1:0]      compare_operation;
  logic            compare_lock_point;
  logic [7:0]      compare_context;
  logic [5:0]      compare_tag;
  logic [3:0]      compare_way_valid;
  logic [3:0]      compare_way_waiter;
  logic [3:0]      compare_way_lock_match;
  logic [3:0]      compare_way_same_owner;
  logic [3:0]      compare_way_parity_error;
  logic [3:0]      compare_way_free;
  logic [3:0]      compare_way_lost;
  logic [3:0][7:0] compare_way_owner;
  logic            compare_ahead_same_set;
  logic [31:0]     compare_waiter_match;
  logic [31:0]     compare_waiter_oldest;
  logic            compare_has_waiters;
  logic            compare_more_waiters;
  logic [7:0]      compare_oldest_context;
  logic [7:0]      compare_waiters_owner;

  lke_wait_list u_wait_list (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .search_lock           ({read_lock_point, read_hash}),
    .search_match          (search_match),
    .search_oldest         (search_oldest),
    .search_more           (search_more),
    .search_oldest_context (search_oldest_context),
    .search_owner          (search_owner),
    .full                  (wait_list_full),
    .park                  (decide_park),
    .park_lock             ({compare_lock_point, compare_hash}),
    .park_context          (compare_context),
    .park_owner            (decide_held_owner),
    .handoff               (decide_handoff),
    .handoff_owner         (compare_oldest_context),
    .lock_waiters          (compare_waiter_match),
    .lock_oldest           (compare_waiter_oldest)
  );

  lke_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  // The operation ahead decides at the edge that loads this one, so its way writes are merged in the decide stage.
  always_ff @(posedge compare_clk) begin
    compare_operation <= read_operation;
    compare_lock_point <= read_lock_point;
    compare_context <= read_context;
    compare_hash <= read_hash;
    compare_tag <= read_tag;
    compare_way_valid <= way_valid;
    compare_way_waiter <= way_waiter;
    compare_way_lock_match <= way_lock_match;
    compare_way_same_owner <= way_same_owner;
    compare_way_parity_error <= way_parity_error;
    compare_way_free <= way_free;
    compare_way_lost <= way_lost;
    compare_way_owner <= way_owner;
    compare_ahead_same_set <= compare_valid && (compare_hash[SET_BITS-1:0] == read_hash[SET_BITS-1:0]);
    compare_waiter_match <= search_match;
    compare_waiter_oldest <= search_oldest;
    compare_has_waiters <= search_match != 32'd0;
    compare_more_waiters <= search_more;
    compare_oldest_context <= search_oldest_context;
    compare_waiters_owner <= search_owner;
  end

  // Take the way results of the half named by the registered s[8]
  // Each half registers its own results beside its SRAMs, so that the compare stage's paths stay in
  // their channel and only the decide stage reaches across to the shared logic.
  logic [3:0]      selected_way_valid;
  logic [3:0]      selected_way_waiter;
  logic [3:0]      selected_way_lock_match;
  logic [3:0]      selected_way_same_owner;
  logic [3:0]      selected_way_parity_error;
  logic [3:0]      selected_way_free;
  logic [3:0]      selected_way_lost;
  logic [3:0][7:0] selected_way_owner;

  if (HALVES == 2) begin : gen_upper_compare
    logic [3:0]      valid;
    logic [3:0]      waiter;
    logic [3:0]      lock_match;
    logic [3:0]      same_owner;
    logic [3:0]      parity_error;
    logic [3:0]      free;
    logic [3:0]      lost;
    logic [3:0][7:0] owner;

    always_ff @(posedge compare_clk) begin
      valid <= upper_valid;
      waiter <= upper_waiter;
      lock_match <= upper_lock_match;
      same_owner <= upper_same_owner;
      parity_error <= upper_parity_error;
      free <= upper_free;
      lost <= upper_lost;
      owner <= upper_owner;
    end

    assign selected_way_valid = compare_hash[SET_BITS-1] ? valid : compare_way_valid;
    assign selected_way_waiter = compare_hash[SET_BITS-1] ? waiter : compare_way_waiter;
    assign selected_way_lock_match = compare_hash[SET_BITS-1] ? lock_match : compare_way_lock_match;
    assign selected_way_same_owner = compare_hash[SET_BITS-1] ? same_owner : compare_way_same_owner;
    assign selected_way_parity_error = compare_hash[SET_BITS-1] ? parity_error : compare_way_parity_error;
    assign selected_way_free = compare_hash[SET_BITS-1] ? free : compare_way_free;
    assign selected_way_lost = compare_hash[SET_BITS-1] ? lost : compare_way_lost;
    assign selected_way_owner = compare_hash[SET_BITS-1] ? owner : compare_way_owner;
  end else begin : gen_one_half_results
    assign selected_way_valid = compare_way_valid;
    assign selected_way_waiter = compare_way_waiter;
    assign selected_way_lock_match = compare_way_lock_match;
    assign selected_way_same_owner = compare_way_same_owner;
    assign selected_way_parity_error = compare_way_parity_error;
    assign selected_way_free = compare_way_free;
    assign selected_way_lost = compare_way_lost;
    assign selected_way_owner = compare_way_owner;
  end

  // Decide the operation
  logic [1:0]  decide_code;
  logic        decide_release_error;
  logic        decide_parity_error;
  logic [3:0]  decide_way_write;
  logic [31:0] decide_entry;
  logic        decide_inject;
  logic        inject_used;
  logic        inject_used_generation;
  logic        inject_pending;

  // Take each arm once
  // A new write for this bank can arrive while the level stays high, so the bank keeps the generation
  // of the arm that it took and takes again as soon as the level carries another one.
  assign inject_pending = inject_level && !(inject_used && (inject_used_generation == inject_level_generation));

  lke_bank_decide u_decide (
    .valid                  (compare_valid),
    .operation              (compare_operation),
    .lock_point             (compare_lock_point),
    .packet_context         (compare_context),
    .tag                    (compare_hash[27:8]),
    .way_valid              (selected_way_valid),
    .way_waiter             (selected_way_waiter),
    .way_lock_match         (selected_way_lock_match),
    .way_same_owner         (selected_way_same_owner),
    .way_parity_error       (selected_way_parity_error),
    .way_free               (selected_way_free),
    .way_lost               (selected_way_lost),
    .way_owner              (selected_way_owner),
    .way_rewritten          ({4{compare_ahead_same_set}} & write_way_enable),
    .rewritten_valid        (write_data[31]),
    .rewritten_waiter       (write_data[1]),
    .rewritten_parity_error (write_inject),
    .has_waiters            (compare_has_waiters),
    .more_waiters           (compare_more_waiters),
    .oldest_waiter          (compare_oldest_context),
    .waiters_owner          (compare_waiters_owner),
    .after_reset            (after_reset),
    .wait_list_full         (wait_list_full),
    .inject_pending         (inject_pending),
    .period                 (period_count),
    .response_code          (decide_code),
    .release_error          (decide_release_error),
    .parity_error           (decide_parity_error),
    .park                   (decide_park),
    .handoff                (decide_handoff),
    .held_owner             (decide_held_owner),
    .entry_write            (decide_way_write),
    .entry                  (decide_entry),
    .inject_applied         (decide_inject)
  );

  always_ff @(posedge clk) begin
    if (reset || !inject_level) begin
      inject_used <= 1'b0;
      inject_used_generation <= 1'b0;
    end else if (decide_inject) begin
      inject_used <= 1'b1;
      inject_used_generation <= inject_level_generation;
    end else if (inject_used_generation != inject_level_generation) begin
      inject_used <= 1'b0;
    end
  end

  // Register the entry writes
  logic write_clk;
  logic written_clk;

  lke_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (sweeping || (decide_way_write != 4'd0)),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_way_enable <= 4'd0;
    end else if (sweeping) begin
      write_way_enable <= 4'hf;
    end else begin
      write_way_enable <= decide_way_write;
    end
  end

  always_ff @(posedge write_clk) begin
    if (sweeping) begin
      write_address <= sweep_count[6:0];
      write_half <= 2'b11;
      write_data <= 32'd0;
      write_inject <= 1'b0;
    end else begin
      write_address <= compare_hash[7:1];
      write_half <= {compare_hash[0], !compare_hash[0]};
      write_data <= decide_entry;
      write_inject <= decide_inject;
    end
  end

  // Hold the half of the entry write, both halves while sweeping, and copy the write for the upper half
  if (HALVES == 2) begin : gen_write_half
    always_ff @(posedge write_clk) begin
      if (sweeping) begin
        write_table_half <= 2'b11;
        upper_write_address <= sweep_count[6:0];
        upper_write_half <= 2'b11;
        upper_write_data <= 32'd0;
      end else begin
        write_table_half <= {compare_hash[SET_BITS-1], !compare_hash[SET_BITS-1]};
        upper_write_address <= compare_hash[7:1];
        upper_write_half <= {compare_hash[0], !compare_hash[0]};
        upper_write_data <= decide_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        upper_write_way_enable <= 4'd0;
      end else if (sweeping) begin
        upper_write_way_enable <= 4'hf;
      end else begin
        upper_write_way_enable <= decide_way_write & {4{compare_hash[SET_BITS-1]}};
      end
    end

    always_ff @(posedge written_clk) begin
      upper_written_data <= upper_write_data;
    end
  end else begin : gen_write_one_half
    assign write_table_half = 2'b01;
  end

  lke_clock_gate u_written_gate (
    .clk       (clk),
    .enable    (write_way_enable != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_data <= write_data;
  end

  // Register the responses
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_code <= 2'd0;
      rsp_release <= 1'b0;
      rsp_lp <= 1'b0;
      rsp_ctx <= 8'd0;
      rsp_tag <= 6'd0;
      rsp_release_error <= 1'b0;
      rsp_parity_error <= 1'b0;
      dfr_valid <= 1'b0;
      dfr_lp <= 1'b0;
      dfr_ctx <= 8'd0;
      inject_taken <= 1'b0;
    end else begin
      rsp_valid <= compare_valid;
      dfr_valid <= decide_handoff;
      inject_taken <= decide_inject;
      if (compare_valid) begin
        rsp_code <= decide_code;
        rsp_release <= compare_operation[1];
        rsp_lp <= compare_lock_point;
        rsp_ctx <= compare_context;
        rsp_tag <= compare_tag;
        rsp_release_error <= decide_release_error;
        rsp_parity_error <= decide_parity_error;
      end
      if (decide_handoff) begin
        dfr_lp <= compare_lock_point;
        dfr_ctx <= compare_oldest_context;
      end
    end
  end

  // Check the set invariants
  logic [3:0] compare_held;

  assign compare_held = selected_way_valid & selected_way_lock_match & ~selected_way_parity_error;

  one_entry_per_lock: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    compare_valid |-> (compare_held & (compare_held - 4'd1)) == 4'd0);

  ahead_is_other_lock: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    compare_valid && compare_ahead_same_set && (write_way_enable != 4'd0) && write_data[31]
    |-> {write_data[30:11], write_data[2]} != {compare_hash[27:8], compare_lock_point});

  waiter_bit_has_waiters: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    compare_valid && ((compare_held & selected_way_waiter & ~({4{compare_ahead_same_set}} & write_way_enable)) != 4'd0)
    |-> compare_has_waiters);

  handoff_writes_one_way: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    decide_handoff |-> (decide_way_write != 4'd0) && ((decide_way_write & (decide_way_write - 4'd1)) == 4'd0));

  entry_parity_even: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    (write_way_enable != 4'd0) |-> (^write_data) == write_inject);

  period_high_in_step: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    period_high_before == period_count[19:4] - 16'd1);

  one_oldest_waiter: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !reset_seen)
    compare_valid |-> (compare_waiter_oldest & (compare_waiter_oldest - 32'd1)) == 32'd0);

endmodule
