module clat_control (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        reg_enable,
  input  logic        reg_bist_toggle,
  input  logic        reg_table_toggle,
  input  logic [9:0]  reg_table_index,
  input  logic        bist_start,

  input  logic [31:0] reg_hash_seed,
  input  logic [15:0] reg_port_base,
  input  logic [31:0] reg_public_addr,
  input  logic [95:0] reg_src_prefix,
  input  logic [95:0] reg_dst_prefix,
  input  logic [31:0] reg_reasm_tick,
  input  logic [7:0]  reg_reasm_limit,

  output logic [31:0] cfg_hash_seed,
  output logic [15:0] cfg_port_base,
  output logic [31:0] cfg_public_addr,
  output logic [95:0] cfg_src_prefix,
  output logic [95:0] cfg_dst_prefix,
  output logic [31:0] cfg_reasm_tick,
  output logic [7:0]  cfg_reasm_limit,

  input  logic        up_idle,
  input  logic        down_idle,
  input  logic        table_idle,
  output logic        accept_up,
  output logic        accept_down,
  output logic        flush_contexts,
  output logic        clear_start,
  input  logic        clear_busy,

  output logic        bist_run,
  input  logic        bist_busy,
  input  logic        bist_finished,
  input  logic        bist_any_fail,

  output logic        table_read_valid,
  output logic [9:0]  table_read_index,
  input  logic        table_read_ready,
  input  logic        table_read_done,
  input  logic [50:0] table_read_entry,
  output logic        table_ack_toggle,
  output logic [50:0] table_entry,

  input  logic        reasm_timeout,

  output logic        status_running,
  output logic        status_clearing,
  output logic        status_draining,
  output logic        status_bist_busy,
  output logic        status_bist_done,
  output logic        status_bist_fail,
  output logic        irq_ready_toggle,
  output logic        irq_bist_toggle,
  output logic        irq_timeout_toggle
);
endmodule
