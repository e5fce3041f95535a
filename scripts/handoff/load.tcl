# The kit's libraries put timing groups on output pins, which the reader
# reports once for every such cell.
suppress_message STA 1212

set library_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner $::env(CORNER)
foreach flavour {LVT SLVT RVT} {
  foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $library_dir/asap7sc7p5t_[format $pattern $flavour $corner]
  }
}
# the macros ship one typical view, read at every corner
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_128x64.lib

read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
