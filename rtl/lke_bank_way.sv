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
  output logic        entry_valid,
  output logic        waiter,
  output logic        lock_match,
  output logic        same_owner,
  output logic        parity_error,
  output logic [7:0]  owner
);

  logic [31:0] stored;
  logic [31:0] entry;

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

endmodule
