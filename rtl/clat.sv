module clat #(
  parameter int REASSEMBLY_CONTEXTS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] lan_in_tdata,
  input  logic [7:0]  lan_in_tkeep,
  input  logic        lan_in_tlast,
  input  logic        lan_in_tvalid,
  output logic        lan_in_tready,

  output logic [63:0] lan_out_tdata,
  output logic [7:0]  lan_out_tkeep,
  output logic        lan_out_tlast,
  output logic        lan_out_tvalid,
  input  logic        lan_out_tready,

  input  logic [63:0] wan_in_tdata,
  input  logic [7:0]  wan_in_tkeep,
  input  logic        wan_in_tlast,
  input  logic        wan_in_tvalid,
  output logic        wan_in_tready,

  output logic [63:0] wan_out_tdata,
  output logic [7:0]  wan_out_tkeep,
  output logic        wan_out_tlast,
  output logic        wan_out_tvalid,
  input  logic        wan_out_tready,

  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic [11:0] ctl_awaddr,
  input  logic        ctl_awvalid,
  output logic        ctl_awready,
  input  logic [31:0] ctl_wdata,
  input  logic [3:0]  ctl_wstrb,
  input  logic        ctl_wvalid,
  output logic        ctl_wready,
  output logic [1:0]  ctl_bresp,
  output logic        ctl_bvalid,
  input  logic        ctl_bready,
  input  logic [11:0] ctl_araddr,
  input  logic        ctl_arvalid,
  output logic        ctl_arready,
  output logic [31:0] ctl_rdata,
  output logic [1:0]  ctl_rresp,
  output logic        ctl_rvalid,
  input  logic        ctl_rready,
  output logic        ctl_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail
);

  logic core_reset;
  logic ctl_reset;

  // resets
  clat_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  clat_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .reset_n   (ctl_rst_n),
    .test_mode (test_mode),
    .reset     (ctl_reset)
  );

  // chains are stitched in the layout
  assign scan_out = 8'h00;

  // register file to core
  logic        reg_enable;
  logic        reg_bist_toggle;
  logic        reg_table_toggle;
  logic [9:0]  reg_table_index;
  logic [31:0] reg_hash_seed;
  logic [15:0] reg_port_base;
  logic [31:0] reg_public_addr;
  logic [95:0] reg_src_prefix;
  logic [95:0] reg_dst_prefix;
  logic [31:0] reg_reasm_tick;
  logic [7:0]  reg_reasm_limit;
  logic [4:0]  counter_select;
  logic [31:0] counter_value;

  // active configuration
  logic [31:0] cfg_hash_seed;
  logic [15:0] cfg_port_base;
  logic [31:0] cfg_public_addr;
  logic [95:0] cfg_src_prefix;
  logic [95:0] cfg_dst_prefix;
  logic [31:0] cfg_reasm_tick;
  logic [7:0]  cfg_reasm_limit;

  // core status
  logic        table_ack_toggle;
  logic [50:0] table_entry;
  logic        status_running;
  logic        status_clearing;
  logic        status_draining;
  logic        status_bist_busy;
  logic        status_bist_done;
  logic        status_bist_fail;
  logic        irq_ready_toggle;
  logic        irq_bist_toggle;
  logic        irq_timeout_toggle;

  // sequencing
  logic        up_idle;
  logic        down_idle;
  logic        table_idle;
  logic        accept_up;
  logic        accept_down;
  logic        flush_contexts;
  logic        clear_start;
  logic        clear_busy;
  logic        reasm_timeout;

  // table ports
  logic        fwd_valid;
  logic [6:0]  fwd_set;
  logic [49:0] fwd_key;
  logic        fwd_result_valid;
  logic        fwd_result_hit;
  logic        fwd_result_evict;
  logic [9:0]  fwd_result_index;
  logic        rev_valid;
  logic [9:0]  rev_index;
  logic        rev_ready;
  logic        rev_result_valid;
  logic [50:0] rev_result_entry;
  logic        frag_write_valid;
  logic [5:0]  frag_write_block;
  logic [3:0]  frag_write_word;
  logic [63:0] frag_write_data;
  logic [7:0]  frag_write_ready;
  logic        frag_read_valid;
  logic [5:0]  frag_read_block;
  logic [3:0]  frag_read_word;
  logic [7:0]  frag_read_ready;
  logic        frag_read_data_valid;
  logic [63:0] frag_read_data;
  logic        table_read_valid;
  logic [9:0]  table_read_index;
  logic        table_read_ready;
  logic        table_read_done;
  logic [50:0] table_read_entry;

  // bist bus
  logic        bist_run;
  logic        bist_busy;
  logic        bist_finished;
  logic        bist_any_fail;
  logic        bist_mode;
  logic        bist_access;
  logic        bist_write;
  logic [7:0]  bist_address;
  logic        bist_data;
  logic        bist_compare;
  logic        bist_clear;
  logic [9:0]  macro_fail;
  logic [9:0]  bist_result_fail;
  logic        bist_result_done;

  // events
  logic        up_ev_packet;
  logic        up_ev_drop_malformed;
  logic        up_ev_drop_options;
  logic        up_ev_drop_fragment;
  logic        up_ev_drop_protocol;
  logic        up_ev_drop_udp_zero;
  logic        up_ev_insert;
  logic        up_ev_evict;
  logic [1:0]  dn_ev_packet;
  logic [1:0]  dn_ev_drop_malformed;
  logic        dn_ev_drop_address;
  logic [1:0]  dn_ev_drop_protocol;
  logic [1:0]  dn_ev_drop_port;
  logic [1:0]  dn_ev_drop_entry;
  logic        dn_ev_fragment;
  logic        dn_ev_reasm_done;
  logic        dn_ev_reasm_duplicate;
  logic        dn_ev_reasm_overlap;
  logic        dn_ev_reasm_no_context;
  logic        dn_ev_reasm_no_block;
  logic        dn_ev_reasm_oversize;
  logic        dn_ev_reasm_timeout;
  logic [43:0] increment;

  assign reasm_timeout = dn_ev_reasm_timeout;

  // register file
  clat_regfile u_regfile (
    .ctl_clk            (ctl_clk),
    .ctl_reset          (ctl_reset),
    .ctl_awaddr         (ctl_awaddr),
    .ctl_awvalid        (ctl_awvalid),
    .ctl_awready        (ctl_awready),
    .ctl_wdata          (ctl_wdata),
    .ctl_wstrb          (ctl_wstrb),
    .ctl_wvalid         (ctl_wvalid),
    .ctl_wready         (ctl_wready),
    .ctl_bresp          (ctl_bresp),
    .ctl_bvalid         (ctl_bvalid),
    .ctl_bready         (ctl_bready),
    .ctl_araddr         (ctl_araddr),
    .ctl_arvalid        (ctl_arvalid),
    .ctl_arready        (ctl_arready),
    .ctl_rdata          (ctl_rdata),
    .ctl_rresp          (ctl_rresp),
    .ctl_rvalid         (ctl_rvalid),
    .ctl_rready         (ctl_rready),
    .ctl_irq            (ctl_irq),
    .core_reset         (core_reset),
    .reg_enable         (reg_enable),
    .reg_bist_toggle    (reg_bist_toggle),
    .reg_table_toggle   (reg_table_toggle),
    .reg_table_index    (reg_table_index),
    .reg_hash_seed      (reg_hash_seed),
    .reg_port_base      (reg_port_base),
    .reg_public_addr    (reg_public_addr),
    .reg_src_prefix     (reg_src_prefix),
    .reg_dst_prefix     (reg_dst_prefix),
    .reg_reasm_tick     (reg_reasm_tick),
    .reg_reasm_limit    (reg_reasm_limit),
    .counter_select     (counter_select),
    .counter_value      (counter_value),
    .table_ack_toggle   (table_ack_toggle),
    .table_entry        (table_entry),
    .status_running     (status_running),
    .status_clearing    (status_clearing),
    .status_draining    (status_draining),
    .status_bist_busy   (status_bist_busy),
    .status_bist_done   (status_bist_done),
    .status_bist_fail   (status_bist_fail),
    .bist_result_fail   (bist_result_fail),
    .bist_result_done   (bist_result_done),
    .irq_ready_toggle   (irq_ready_toggle),
    .irq_bist_toggle    (irq_bist_toggle),
    .irq_timeout_toggle (irq_timeout_toggle)
  );

  // core sequencing
  clat_control u_control (
    .clk                (clk),
    .core_reset         (core_reset),
    .reg_enable         (reg_enable),
    .reg_bist_toggle    (reg_bist_toggle),
    .reg_table_toggle   (reg_table_toggle),
    .reg_table_index    (reg_table_index),
    .bist_start         (bist_start),
    .reg_hash_seed      (reg_hash_seed),
    .reg_port_base      (reg_port_base),
    .reg_public_addr    (reg_public_addr),
    .reg_src_prefix     (reg_src_prefix),
    .reg_dst_prefix     (reg_dst_prefix),
    .reg_reasm_tick     (reg_reasm_tick),
    .reg_reasm_limit    (reg_reasm_limit),
    .cfg_hash_seed      (cfg_hash_seed),
    .cfg_port_base      (cfg_port_base),
    .cfg_public_addr    (cfg_public_addr),
    .cfg_src_prefix     (cfg_src_prefix),
    .cfg_dst_prefix     (cfg_dst_prefix),
    .cfg_reasm_tick     (cfg_reasm_tick),
    .cfg_reasm_limit    (cfg_reasm_limit),
    .up_idle            (up_idle),
    .down_idle          (down_idle),
    .table_idle         (table_idle),
    .accept_up          (accept_up),
    .accept_down        (accept_down),
    .flush_contexts     (flush_contexts),
    .clear_start        (clear_start),
    .clear_busy         (clear_busy),
    .bist_run           (bist_run),
    .bist_busy          (bist_busy),
    .bist_finished      (bist_finished),
    .bist_any_fail      (bist_any_fail),
    .table_read_valid   (table_read_valid),
    .table_read_index   (table_read_index),
    .table_read_ready   (table_read_ready),
    .table_read_done    (table_read_done),
    .table_read_entry   (table_read_entry),
    .table_ack_toggle   (table_ack_toggle),
    .table_entry        (table_entry),
    .reasm_timeout      (reasm_timeout),
    .status_running     (status_running),
    .status_clearing    (status_clearing),
    .status_draining    (status_draining),
    .status_bist_busy   (status_bist_busy),
    .status_bist_done   (status_bist_done),
    .status_bist_fail   (status_bist_fail),
    .irq_ready_toggle   (irq_ready_toggle),
    .irq_bist_toggle    (irq_bist_toggle),
    .irq_timeout_toggle (irq_timeout_toggle)
  );

  // event counters, in register order
  assign increment = {
    1'b0, dn_ev_reasm_timeout,
    1'b0, dn_ev_reasm_oversize,
    1'b0, dn_ev_reasm_no_block,
    1'b0, dn_ev_reasm_no_context,
    1'b0, dn_ev_reasm_overlap,
    1'b0, dn_ev_reasm_duplicate,
    1'b0, dn_ev_reasm_done,
    1'b0, dn_ev_fragment,
    dn_ev_drop_entry,
    dn_ev_drop_port,
    dn_ev_drop_protocol,
    1'b0, dn_ev_drop_address,
    dn_ev_drop_malformed,
    dn_ev_packet,
    1'b0, up_ev_evict,
    1'b0, up_ev_insert,
    1'b0, up_ev_drop_udp_zero,
    1'b0, up_ev_drop_protocol,
    1'b0, up_ev_drop_fragment,
    1'b0, up_ev_drop_options,
    1'b0, up_ev_drop_malformed,
    1'b0, up_ev_packet
  };

  clat_counters u_counters (
    .clk            (clk),
    .core_reset     (core_reset),
    .increment      (increment),
    .counter_select (counter_select),
    .counter_value  (counter_value)
  );

  // upstream, LAN to WAN
  clat_upstream u_upstream (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .lan_in_tdata      (lan_in_tdata),
    .lan_in_tkeep      (lan_in_tkeep),
    .lan_in_tlast      (lan_in_tlast),
    .lan_in_tvalid     (lan_in_tvalid),
    .lan_in_tready     (lan_in_tready),
    .wan_out_tdata     (wan_out_tdata),
    .wan_out_tkeep     (wan_out_tkeep),
    .wan_out_tlast     (wan_out_tlast),
    .wan_out_tvalid    (wan_out_tvalid),
    .wan_out_tready    (wan_out_tready),
    .accept            (accept_up),
    .idle              (up_idle),
    .cfg_hash_seed     (cfg_hash_seed),
    .cfg_port_base     (cfg_port_base),
    .cfg_public_addr   (cfg_public_addr),
    .cfg_src_prefix    (cfg_src_prefix),
    .cfg_dst_prefix    (cfg_dst_prefix),
    .fwd_valid         (fwd_valid),
    .fwd_set           (fwd_set),
    .fwd_key           (fwd_key),
    .fwd_result_valid  (fwd_result_valid),
    .fwd_result_hit    (fwd_result_hit),
    .fwd_result_evict  (fwd_result_evict),
    .fwd_result_index  (fwd_result_index),
    .ev_packet         (up_ev_packet),
    .ev_drop_malformed (up_ev_drop_malformed),
    .ev_drop_options   (up_ev_drop_options),
    .ev_drop_fragment  (up_ev_drop_fragment),
    .ev_drop_protocol  (up_ev_drop_protocol),
    .ev_drop_udp_zero  (up_ev_drop_udp_zero),
    .ev_insert         (up_ev_insert),
    .ev_evict          (up_ev_evict),
    .bist_mode         (bist_mode),
    .bist_access       (bist_access),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_compare      (bist_compare),
    .bist_clear        (bist_clear),
    .bist_fail         (macro_fail[8])
  );

  // downstream, WAN to LAN
  clat_downstream #(
    .REASSEMBLY_CONTEXTS (REASSEMBLY_CONTEXTS)
  ) u_downstream (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .wan_in_tdata         (wan_in_tdata),
    .wan_in_tkeep         (wan_in_tkeep),
    .wan_in_tlast         (wan_in_tlast),
    .wan_in_tvalid        (wan_in_tvalid),
    .wan_in_tready        (wan_in_tready),
    .lan_out_tdata        (lan_out_tdata),
    .lan_out_tkeep        (lan_out_tkeep),
    .lan_out_tlast        (lan_out_tlast),
    .lan_out_tvalid       (lan_out_tvalid),
    .lan_out_tready       (lan_out_tready),
    .accept               (accept_down),
    .flush_contexts       (flush_contexts),
    .idle                 (down_idle),
    .cfg_port_base        (cfg_port_base),
    .cfg_public_addr      (cfg_public_addr),
    .cfg_src_prefix       (cfg_src_prefix),
    .cfg_dst_prefix       (cfg_dst_prefix),
    .cfg_reasm_tick       (cfg_reasm_tick),
    .cfg_reasm_limit      (cfg_reasm_limit),
    .rev_valid            (rev_valid),
    .rev_index            (rev_index),
    .rev_ready            (rev_ready),
    .rev_result_valid     (rev_result_valid),
    .rev_result_entry     (rev_result_entry),
    .frag_write_valid     (frag_write_valid),
    .frag_write_block     (frag_write_block),
    .frag_write_word      (frag_write_word),
    .frag_write_data      (frag_write_data),
    .frag_write_ready     (frag_write_ready),
    .frag_read_valid      (frag_read_valid),
    .frag_read_block      (frag_read_block),
    .frag_read_word       (frag_read_word),
    .frag_read_ready      (frag_read_ready),
    .frag_read_data_valid (frag_read_data_valid),
    .frag_read_data       (frag_read_data),
    .ev_packet            (dn_ev_packet),
    .ev_drop_malformed    (dn_ev_drop_malformed),
    .ev_drop_address      (dn_ev_drop_address),
    .ev_drop_protocol     (dn_ev_drop_protocol),
    .ev_drop_port         (dn_ev_drop_port),
    .ev_drop_entry        (dn_ev_drop_entry),
    .ev_fragment          (dn_ev_fragment),
    .ev_reasm_done        (dn_ev_reasm_done),
    .ev_reasm_duplicate   (dn_ev_reasm_duplicate),
    .ev_reasm_overlap     (dn_ev_reasm_overlap),
    .ev_reasm_no_context  (dn_ev_reasm_no_context),
    .ev_reasm_no_block    (dn_ev_reasm_no_block),
    .ev_reasm_oversize    (dn_ev_reasm_oversize),
    .ev_reasm_timeout     (dn_ev_reasm_timeout),
    .bist_mode            (bist_mode),
    .bist_access          (bist_access),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .bist_compare         (bist_compare),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[9])
  );

  // lookup core and banks
  clat_nat_table u_table (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .fwd_valid            (fwd_valid),
    .fwd_set              (fwd_set),
    .fwd_key              (fwd_key),
    .fwd_result_valid     (fwd_result_valid),
    .fwd_result_hit       (fwd_result_hit),
    .fwd_result_evict     (fwd_result_evict),
    .fwd_result_index     (fwd_result_index),
    .rev_valid            (rev_valid),
    .rev_index            (rev_index),
    .rev_ready            (rev_ready),
    .rev_result_valid     (rev_result_valid),
    .rev_result_entry     (rev_result_entry),
    .frag_write_valid     (frag_write_valid),
    .frag_write_block     (frag_write_block),
    .frag_write_word      (frag_write_word),
    .frag_write_data      (frag_write_data),
    .frag_write_ready     (frag_write_ready),
    .frag_read_valid      (frag_read_valid),
    .frag_read_block      (frag_read_block),
    .frag_read_word       (frag_read_word),
    .frag_read_ready      (frag_read_ready),
    .frag_read_data_valid (frag_read_data_valid),
    .frag_read_data       (frag_read_data),
    .table_read_valid     (table_read_valid),
    .table_read_index     (table_read_index),
    .table_read_ready     (table_read_ready),
    .table_read_done      (table_read_done),
    .table_read_entry     (table_read_entry),
    .clear_start          (clear_start),
    .clear_busy           (clear_busy),
    .idle                 (table_idle),
    .bist_mode            (bist_mode),
    .bist_access          (bist_access),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .bist_compare         (bist_compare),
    .bist_clear           (bist_clear),
    .bist_fail            (macro_fail[7:0])
  );

  // memory BIST
  clat_bist u_bist (
    .clk          (clk),
    .core_reset   (core_reset),
    .run          (bist_run),
    .busy         (bist_busy),
    .finished     (bist_finished),
    .bist_mode    (bist_mode),
    .bist_access  (bist_access),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_clear   (bist_clear),
    .macro_fail   (macro_fail),
    .result_fail  (bist_result_fail),
    .result_done  (bist_result_done),
    .any_fail     (bist_any_fail),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
