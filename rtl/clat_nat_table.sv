module clat_nat_table (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        fwd_valid,
  input  logic [6:0]  fwd_set,
  input  logic [49:0] fwd_key,
  output logic        fwd_result_valid,
  output logic        fwd_result_hit,
  output logic        fwd_result_evict,
  output logic [9:0]  fwd_result_index,

  input  logic        rev_valid,
  input  logic [9:0]  rev_index,
  output logic        rev_ready,
  output logic        rev_result_valid,
  output logic [50:0] rev_result_entry,

  input  logic        frag_write_valid,
  input  logic [5:0]  frag_write_block,
  input  logic [3:0]  frag_write_word,
  input  logic [63:0] frag_write_data,
  output logic [7:0]  frag_write_ready,

  input  logic        frag_read_valid,
  input  logic [5:0]  frag_read_block,
  input  logic [3:0]  frag_read_word,
  output logic [7:0]  frag_read_ready,
  output logic        frag_read_data_valid,
  output logic [63:0] frag_read_data,

  input  logic        table_read_valid,
  input  logic [9:0]  table_read_index,
  output logic        table_read_ready,
  output logic        table_read_done,
  output logic [50:0] table_read_entry,

  input  logic        clear_start,
  output logic        clear_busy,
  output logic        idle,

  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);
endmodule
