// Way read check
module lke_bank_way (
  input  logic [63:0] read_word,
  input  logic        upper_half,
  input  logic        forward_new,
  input  logic        forward_old,
  input  logic [31:0] new_entry,
  input  logic [31:0] old_entry,
  input  logic [19:0] tag,
  input  logic        lock_point,
  input  logic [7:0]  packet_context,
  input  logic [19:0] period,
  input  logic [15:0] period_high_before,
  output logic        entry_valid,
  output logic        waiter,
  output logic        lock_match,
  output logic        same_owner,
  output logic        parity_error,
  output logic        free,
  output logic        lost,
  output logic [7:0]  owner
);

  logic [31:0] stored;
  logic [31:0] entry;
  logic        recent;
  logic        expired;

  // Select the half word
  assign stored = upper_half ? read_word[63:32] : read_word[31:0];

  // Forward writes the macro has not returned yet
  assign entry = forward_new ? new_entry : (forward_old ? old_entry : stored);

  // Compare the entry
  assign entry_valid  = entry[31];
  assign waiter       = entry[1];
  assign lock_match   = (entry[30:11] == tag) && (entry[2] == lock_point);
  assign same_owner   = entry[10:3] == packet_context;
  assign parity_error = ^entry;
  assign owner        = entry[10:3];

  // Age a lost entry by its stamp
  // The age (period - stamp) mod 2^20 is below 16 exactly when the stamp's upper bits equal the period's and its
  // low bits are not above the period's, or its upper bits are one less and its low bits are above. Two equality
  // compares keep this as shallow as the tag compare on the late read data. Parity is left out, because a failing
  // way makes the operation RECIRC whatever the class of its ways.
  assign recent  = (entry[14:11] <= period[3:0]) ? (entry[30:15] == period[19:4]) : (entry[30:15] == period_high_before);
  assign expired = !entry[31] && entry[1] && !recent;

  // Classify the way
  assign free = !entry[31] && (!entry[1] || expired);
  assign lost = !entry[31] && entry[1] && !expired;

endmodule
