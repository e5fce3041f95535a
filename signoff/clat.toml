include = "signoff/clat.limits.toml"
design = "design.json"

# about 75,000 instances after routing, so every tool gets three times its usual time
patience = 3

# clk and ctl_clk come from one generator with aligned rising edges
related_clocks = [["clk", "ctl_clk"]]

# the flow's WORK_HOME; -D flow_work=... judges a trial build
[vars]
flow_work = "build/flow"

[files]
synth = "$flow_work/results/asap7/clat/base/1_2_yosys.v"
odb = "$flow_work/results/asap7/clat/base/6_final.odb"
gds = "$flow_work/results/asap7/clat/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/clat.sdc"]
vars = { CLAT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/clat.sdc"]
vars = { CLAT_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/clat.sdc"]
vars = { CLAT_MODE = "bist" }

# the functional interfaces keep their budgets in shift
[[timing.port]]
name = "lan_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "wan_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# test pins take 40% of their clock's period in every mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "bist_*"
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads of every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset pin, synchronized to clk by two flops for assertion and release"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
modes = ["func", "bist"]
reason = "control reset pin, synchronized to ctl_clk by two flops for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, and the tester changes a reset pin only while the shift clocks are stopped"

# structure
[[allow]]
what = "unread_input"
names = ["ctl_awaddr[0]", "ctl_awaddr[1]", "ctl_araddr[0]", "ctl_araddr[1]", "lan_in_tkeep", "wan_in_tkeep"]
reason = "register addresses ignore bits 1:0, and packet lengths come from the IP header, not from the input tkeep"

[[allow]]
what = "constant_output"
names = ["wan_out_tkeep[0]"]
reason = "byte 0 of every beat belongs to the packet, and the upstream output holds its tkeep bit high"

# constant registers
# These registers have no reset and only ever load 1: the valid bit of an
# entry that the pending inserts hold, the same bit of the insert register
# that takes such an entry, and byte 0's keep bit in the WAN output skid
# buffer. Synthesis replaces each by its constant, which the random runs then
# confirm.
[[retimed]]
registers = [
  "u_table.u_core.u_pending.slot_entry[*][50]",
  "u_table.g_slice[0].u_slice.insert_entry[50]",
  "u_upstream.u_wan_output.skid[*][1]",
  "wan_out_tkeep[0]",
]
reason = "registers that have no reset and load only the constant 1 are replaced by that constant in synthesis"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched on the placed database"

# hand-off views, written by make handoff
[[rebuilt]]
committed = "views/clat.lef"
built = "build/handoff/clat.lef"

[[rebuilt]]
committed = "views/clat_*.lib"
built = "build/handoff/clat_*.lib"

# Release 1.2 holds the virus power 10% below release 1.1's 46.34 mW (run
# R8), from the same workload run, with the clock tree drawn along the
# macro row in place of the tree builder's.
[[goal]]
figure = "power_mw"
max = 41.7

[power]
workload = "test=workload"
# The bump array is centred on the die (355.320 x 88.830 um) at a 40 um pitch,
# with columns 20 um either side of the centre line and VDD just east of it.
# Only bumps 10 um or more inside the outline feed the block, which leaves
# 8 columns in 2 rows (y 24.415 and 64.415 um), each on its M9 strap.
sources.VDD = [
  ["M9", 37.660, 24.415], ["M9", 37.660, 64.415],
  ["M9", 117.660, 24.415], ["M9", 117.660, 64.415],
  ["M9", 197.660, 24.415], ["M9", 197.660, 64.415],
  ["M9", 277.660, 24.415], ["M9", 277.660, 64.415],
]
sources.VSS = [
  ["M9", 77.660, 24.415], ["M9", 77.660, 64.415],
  ["M9", 157.660, 24.415], ["M9", 157.660, 64.415],
  ["M9", 237.660, 24.415], ["M9", 237.660, 64.415],
  ["M9", 317.660, 24.415], ["M9", 317.660, 64.415],
]
