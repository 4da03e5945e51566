// ============================================================================
// key_hash.sv : key fold to bank and bucket
// ============================================================================
module key_hash
  import tag_matcher_pkg::*;
(
  input  logic [KEY_WIDTH-1:0] key,
  output logic [1:0]           bank,
  output logic [7:0]           bucket
);

  logic [9:0] folded;

  assign folded = key[9:0] ^ key[19:10] ^ key[29:20] ^ key[39:30] ^ key[49:40] ^ {1'b0, key[58:50]};
  assign bank   = folded[9:8];
  assign bucket = folded[7:0];

endmodule
