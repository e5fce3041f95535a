module clat_counters (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [43:0] increment,
  input  logic [4:0]  counter_select,
  output logic [31:0] counter_value
);
endmodule
