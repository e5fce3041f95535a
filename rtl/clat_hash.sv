module clat_hash (
  input  logic [49:0] key,
  input  logic [31:0] seed,
  output logic [6:0]  set
);

  logic [49:0] mixed;

  assign mixed = key ^ {seed[17:0], seed[31:0]};

  assign set = mixed[6:0]
             ^ mixed[13:7]
             ^ mixed[20:14]
             ^ mixed[27:21]
             ^ mixed[34:28]
             ^ mixed[41:35]
             ^ mixed[48:42]
             ^ {6'd0, mixed[49]};

endmodule
