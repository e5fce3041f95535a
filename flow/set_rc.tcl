# Against run R2's extracted parasitics, the platform's layer values estimate
# the R and C of global-routed wires over 20 um within about 5%, so they are
# kept for M1 to M7.
source $::env(PLATFORM_DIR)/setRC.tcl

# top metals
# The platform leaves M8 and M9 without resistance, which stops the drop
# analysis of the final report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.45E-03
set_layer_rc -layer M9 -resistance 8.89E-03
set_layer_rc -via V9 -resistance 6.30E-03

# placement estimates
# Values are per um of Steiner tree. Routed signal wire runs 13% longer than
# the tree, and longer still across the macro row, and its vias add a third
# or more of the resistance, so both figures lie above the routed layers' own.
set_wire_rc -signal -resistance 3.75E-02 -capacitance 2.18E-01

# Clock wire lies mostly on M2 to M5, but the tree's nets are short and
# strongly driven, and the M5 and M6 values gave clock arrivals
# closest to the extracted ones.
set_wire_rc -clock -layers {M5 M6}
