# Layout picture

# Write the die, the macros, the pins, the keep-outs and every cell's box
# with its top-level module, for flow/stages/picture.py to draw
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(STAGE_OUTPUT) w]

proc box {kind box {label ""}} {
  puts $::channel [format "%s %.2f %.2f %.2f %.2f %s" $kind [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}] $label]
}

box die [$block getDieArea]
box core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  box blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    box macro [$inst getBBox] [[$inst getMaster] getName]
  } elseif {[[$inst getMaster] isCore] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    set name [$inst getName]
    set module [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "top"}]
    box cell [$inst getBBox] [regsub -all {\\\[[0-9]+\\\]} $module ""]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    box pin [$pin getBBox] [$bterm getName]
  }
}
close $channel
