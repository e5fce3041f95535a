read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc box {out group rect} {
  puts $out "$group [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
}

box $out die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master isEndCap] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {![string match SDF* [$master getName]] || ![regexp {^(u_[a-z_]+)\.} [$inst getName] -> group]} {
    set group logic
  }
  box $out $group [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  box $out channel [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    box $out pin [$pin getBBox]
  }
}
close $out
