// Pattern table hash

module sf_hash (
  input  logic [63:0] vector,
  input  logic [31:0] seed,
  output logic [7:0]  set,
  output logic [15:0] signature,
  output logic [1:0]  rotation
);

  logic [31:0] mixed;

  // Fold vector and seed
  assign mixed = vector[31:0] ^ {vector[47:32], vector[63:48]} ^ seed;

  // Derive set and signature
  assign set = mixed[7:0] ^ mixed[15:8] ^ mixed[23:16] ^ mixed[31:24];
  assign signature = mixed[31:16] ^ {mixed[10:0], mixed[15:11]};

  // Derive first way from every folded bit
  // Bit i moves the rotation by 1, 2, 3 or 0 as i mod 4 is 0 to 3, so single-core patterns use all four ways.
  assign rotation[0] = ^(mixed & 32'h5555_5555);
  assign rotation[1] = ^(mixed & 32'h6666_6666);

endmodule
