# clock tree stage with the drawn tree in place of the tree builder
utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

source $::env(CLAT_ROOT)/flow/clock_tree.tcl
report_metrics 4 "cts final"
source $::env(CLAT_ROOT)/flow/cts_post.tcl

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
