module clat_bist (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        run,
  output logic        busy,
  output logic        finished,

  output logic        bist_mode,
  output logic        bist_access,
  output logic        bist_write,
  output logic [7:0]  bist_address,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_clear,
  input  logic [9:0]  macro_fail,

  output logic [9:0]  result_fail,
  output logic        result_done,
  output logic        any_fail,
  output logic        bist_done,
  output logic        bist_fail
);
endmodule
