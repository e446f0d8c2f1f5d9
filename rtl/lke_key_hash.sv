// Key hash
module lke_key_hash (
  input  logic [31:0] key,
  output logic [30:0] hash
);

  // Fold eight key bits per hash bit in three XOR levels
  always_comb begin
    for (int i = 0; i < 31; i++) begin
      hash[i] = ((key[i] ^ key[(i + 5) % 32]) ^ (key[(i + 9) % 32] ^ key[(i + 14) % 32]))
              ^ ((key[(i + 18) % 32] ^ key[(i + 23) % 32]) ^ (key[(i + 27) % 32] ^ key[(i + 31) % 32]));
    end
  end

endmodule
