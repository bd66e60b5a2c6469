# Global placement

source flow/stages/common.tcl
open_stage
set_dont_use $dont_use_cells

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage "global placement"

# Release the fences once the units sit in their channels. The legalizer
# keeps every cell outside a group out of a region, so the buffers that
# repair adds in a unit's channel could not be placed.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Move the units that the settings name into their strip by the pins, or
# into their box in the band, so that repair buffers their links. The
# legalizer spreads them.
set moved_units {}
foreach setting {strip_units band_units} {
  if {[info exists $setting]} {
    lappend moved_units {*}[set $setting]
  }
}
if {[llength $moved_units]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach {pattern box} $moved_units {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst isBlock] || ![string match $pattern [$inst getName]]} {
        continue
      }
      set x [expr {$x1 + ($moved * 2411) % ($x2 - $x1 - 20 * $dbu)}]
      set y [expr {$y1 + ($moved * 977) % ($y2 - $y1 - 4 * $dbu)}]
      $inst setLocation $x $y
      incr moved
    }
    puts "moved $moved cells of $pattern into [lmap value $box {format %.1f $value}]"
  }
  estimate_parasitics -placement
}

save_stage
