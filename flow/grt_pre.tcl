# clock leaves
# Leaf nets keep the default rule. With every clock net under a wider rule
# and held to M5 and M6, the global router still overflowed after 30 extra
# passes and dropped the rule net by net, while the trunk and branch nets
# alone routed without overflow. The nets of split leaves (clock_leaves.tcl),
# which drive only the group buffers, take the default rule too: with the
# rule on them, the register tree's trunk nets came out longer in trial T12
# (a global-route reading of its tree put about 12 of the 17 ps by which the
# late port register moved on the rule).
set block [ord::get_db_block]
set leaves 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]
        || [string match *_group* [[$iterm getInst] getName]]} {
      $net setNonDefaultRule NULL
      incr leaves
      break
    }
  }
}
puts "clock leaves on the default rule: $leaves"

# Global-route estimates read about 30 ps better than the extracted slack on
# the endpoints that failed in sign-off, so repair here works to a margin.
set ::env(SETUP_SLACK_MARGIN) 30

# Track reserve
# The platform reserves 25% of every layer's tracks. Run R3's first global
# route used 29% of the rest with no overflow, but the repair after it left
# one or two tracks of overflow in a few gcells at the north pins and in the
# south-east, so the reserve is lowered where the cell rows keep pin access.
set_global_routing_layer_adjustment M2-M3 0.18
set_global_routing_layer_adjustment M4-M7 0.15
