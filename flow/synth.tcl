source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# arrays as registers
# Arrays are mapped to one register per word before synth, because its memory
# pass merges the words of small arrays (queue_data[2][63] came out as
# queue_data[0][191]) and the registers then lose the RTL's names.
yosys proc
flatten
memory_collect
memory_map

# per-slice request registers
# Every slice registers the forward request beside its bank, so that only the
# match bits of the one-cycle lookup run along the strip. The eight copies
# hold equal values and would otherwise be merged into one.
setattr -set keep 1 w:*.u_slice.fwd_request_* %ci1 c:* %i

# generic synthesis, flat
# State machines keep their RTL encoding and register names.
synth -flatten -nofsm -top $::env(DESIGN_NAME) -run coarse:fine
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

chformal -remove
delete t:\$print
opt -purge

# registers keep their names
splitnets
yosys rename -wire t:*DFF*

# clock gating of register enables
# A sync reset that overrides the enable is first moved under it (the enable
# becomes enable or reset), and then into the data path. Gating the clock of
# such a register directly would let the reset act only while enabled.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFF_P??_ 01 -cell \$_SDFFCE_P??P_ 01
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01
opt_merge
opt_clean

select -set wrapper_gates t:$::env(CLOCK_GATE_CELL)
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL) @wrapper_gates %d] {
  set name [string range $gate [expr {[string first / $gate] + 1}] end]
  connect -port $name SE scan_en $::env(DESIGN_NAME)
}
select -clear

# mapping
# Synthesis maps to LVT alone, so that SLVT comes only from timing repair.
lappend lib_dont_use_args -dont_use *_ASAP7_75t_SL
lappend abc_args -dont_use *_ASAP7_75t_SL
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
