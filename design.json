{
  "top": "clat",
  "files": [
    "rtl/clat_reset_sync.sv",
    "rtl/clat_clock_gate.sv",
    "rtl/clat_bank.sv",
    "rtl/clat_beat_buffer.sv",
    "rtl/clat_hash.sv",
    "rtl/clat_bank_slice.sv",
    "rtl/clat_pending_inserts.sv",
    "rtl/clat_lookup_core.sv",
    "rtl/clat_nat_table.sv",
    "rtl/clat_lan_input.sv",
    "rtl/clat_up_parser.sv",
    "rtl/clat_up_checksum.sv",
    "rtl/clat_up_translate.sv",
    "rtl/clat_wan_output.sv",
    "rtl/clat_upstream.sv",
    "rtl/clat_wan_input.sv",
    "rtl/clat_dn_parser.sv",
    "rtl/clat_dn_fifo.sv",
    "rtl/clat_dn_buffer.sv",
    "rtl/clat_dn_lookup.sv",
    "rtl/clat_dn_checksum.sv",
    "rtl/clat_dn_rebuild.sv",
    "rtl/clat_reasm_pool.sv",
    "rtl/clat_reasm_readout.sv",
    "rtl/clat_reasm.sv",
    "rtl/clat_lan_output.sv",
    "rtl/clat_downstream.sv",
    "rtl/clat_counters.sv",
    "rtl/clat_regfile.sv",
    "rtl/clat_control.sv",
    "rtl/clat_bist.sv",
    "rtl/clat.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ctl_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "clat_tb",
    "files": ["tb/clat_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stall +seed=1",
      "+test=table",
      "+test=reassembly",
      "+test=control",
      "+test=reset_core +seed=2",
      "+test=reset_ctl",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+5",
      "+test=bist",
      "+test=bist_fault +stuck_ram=g_slice[4] +stuck_regfile=u_upstream",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clat_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/clat.sdc"]},
  "goal": {"figure": "ir_drop_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
