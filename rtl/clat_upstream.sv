module clat_upstream (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic [63:0] lan_in_tdata,
  input  logic [7:0]  lan_in_tkeep,
  input  logic        lan_in_tlast,
  input  logic        lan_in_tvalid,
  output logic        lan_in_tready,

  output logic [63:0] wan_out_tdata,
  output logic [7:0]  wan_out_tkeep,
  output logic        wan_out_tlast,
  output logic        wan_out_tvalid,
  input  logic        wan_out_tready,

  input  logic        accept,
  output logic        idle,

  input  logic [31:0] cfg_hash_seed,
  input  logic [15:0] cfg_port_base,
  input  logic [31:0] cfg_public_addr,
  input  logic [95:0] cfg_src_prefix,
  input  logic [95:0] cfg_dst_prefix,

  output logic        fwd_valid,
  output logic [6:0]  fwd_set,
  output logic [49:0] fwd_key,
  input  logic        fwd_result_valid,
  input  logic        fwd_result_hit,
  input  logic        fwd_result_evict,
  input  logic [9:0]  fwd_result_index,

  output logic        ev_packet,
  output logic        ev_drop_malformed,
  output logic        ev_drop_options,
  output logic        ev_drop_fragment,
  output logic        ev_drop_protocol,
  output logic        ev_drop_udp_zero,
  output logic        ev_insert,
  output logic        ev_evict,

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
