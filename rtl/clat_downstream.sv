module clat_downstream #(
  parameter int REASSEMBLY_CONTEXTS = 8
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [63:0] wan_in_tdata,
  input  logic [7:0]  wan_in_tkeep,
  input  logic        wan_in_tlast,
  input  logic        wan_in_tvalid,
  output logic        wan_in_tready,

  output logic [63:0] lan_out_tdata,
  output logic [7:0]  lan_out_tkeep,
  output logic        lan_out_tlast,
  output logic        lan_out_tvalid,
  input  logic        lan_out_tready,

  input  logic        accept,
  input  logic        flush_contexts,
  output logic        idle,

  input  logic [15:0] cfg_port_base,
  input  logic [31:0] cfg_public_addr,
  input  logic [95:0] cfg_src_prefix,
  input  logic [95:0] cfg_dst_prefix,
  input  logic [31:0] cfg_reasm_tick,
  input  logic [7:0]  cfg_reasm_limit,

  output logic        rev_valid,
  output logic [9:0]  rev_index,
  input  logic        rev_ready,
  input  logic        rev_result_valid,
  input  logic [50:0] rev_result_entry,

  output logic        frag_write_valid,
  output logic [5:0]  frag_write_block,
  output logic [3:0]  frag_write_word,
  output logic [63:0] frag_write_data,
  input  logic [7:0]  frag_write_ready,
  output logic        frag_read_valid,
  output logic [5:0]  frag_read_block,
  output logic [3:0]  frag_read_word,
  input  logic [7:0]  frag_read_ready,
  input  logic        frag_read_data_valid,
  input  logic [63:0] frag_read_data,

  output logic [1:0]  ev_packet,
  output logic [1:0]  ev_drop_malformed,
  output logic        ev_drop_address,
  output logic [1:0]  ev_drop_protocol,
  output logic [1:0]  ev_drop_port,
  output logic [1:0]  ev_drop_entry,
  output logic        ev_fragment,
  output logic        ev_reasm_done,
  output logic        ev_reasm_duplicate,
  output logic        ev_reasm_overlap,
  output logic        ev_reasm_no_context,
  output logic        ev_reasm_no_block,
  output logic        ev_reasm_oversize,
  output logic        ev_reasm_timeout,

  input  logic        bist_mode,
  input  logic        bist_access,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_clear,
  output logic        bist_fail
);
endmodule
