# bf_part SRAM placement

source flow/stages/common.tcl
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# Find the SRAMs by name, one per row of the stack
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set stack {}
foreach row $sram_rows {
  lassign $row pattern orientation
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "SRAM pattern $pattern matches [llength $found] instances: $found"
  }
  lappend stack [list [$block findInst [lindex $found 0]] $orientation]
}
if {[llength $stack] != [llength $srams]} {
  error "[llength $srams] SRAMs in the netlist, [llength $stack] in the stack"
}

# Stack from south to north beside the west column. Each pair faces its
# channel: raw0 and comp0 are mirrored so that their pins, on the bottom
# edge in R0, point north.
set gaps [list 0.0 $raw_channel_height $back_gap $compressed_channel_height]
set y $core_y1
set tops {}
foreach entry $stack gap $gaps {
  lassign $entry inst orientation
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set y [expr {$y + $gap}]
  set rows [expr {round(($y - $core_y1) / $row_height)}]
  set y [expr {$core_y1 + $rows * $row_height}]
  set sites [expr {int(ceil($west_column_width / $site_width))}]
  set x [expr {$core_x1 + $sites * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
  lappend tops [expr {$y + $height}]
  set y [expr {$y + $height}]
}

# Keep cells a halo away from the SRAMs: no rows for the detailed
# placer, and blockages in the halo ring that global placement respects
# too. The ring leaves the SRAM itself out, which global placement would
# otherwise count twice.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach entry $stack {
  set box [[lindex $entry 0] getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  odb::dbBlockage_create $block $x1 $y1 $x2 [$box yMin]
  odb::dbBlockage_create $block $x1 [$box yMax] $x2 $y2
  odb::dbBlockage_create $block $x1 [$box yMin] [$box xMin] [$box yMax]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] $x2 [$box yMax]
}

# Block the gap behind raw1 and comp0 as well. A cell there sits between
# two SRAMs and reaches either channel only across one of them.
set raw1_box [[lindex $stack 1 0] getBBox]
set comp0_box [[lindex $stack 2 0] getBBox]
odb::dbBlockage_create $block [expr {[$raw1_box xMin] - $halo}] [$raw1_box yMax] \
  [expr {[$raw1_box xMax] + $halo}] [$comp0_box yMin]

# Hold each unit in the channel that it serves, so that its nets never
# detour round an SRAM row: the raw channel or the compressed channel,
# which comp1 closes at the north edge. Global placement takes a region as
# its bounding box and does not count an SRAM inside it as taken, so each
# region is the channel alone. The compressed one leaves out the west
# column, and the column and the east strip hold the configuration and
# port registers, partial sums and repair buffers.
set core_x2 [expr {[$core xMax] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set sram_x1 [expr {[[[lindex $stack 0 0] getBBox] xMin] / double($dbu) - $macro_halo}]
set bottoms [lmap entry $stack {expr {[[[lindex $entry 0] getBBox] yMin] / double($dbu)}}]
set bands [dict create \
  raw [list $core_x1 [expr {[lindex $tops 0] + $macro_halo}] [expr {[lindex $bottoms 1] - $macro_halo}]] \
  compressed [list $sram_x1 [expr {[lindex $tops 2] + $macro_halo}] [expr {[lindex $bottoms 3] - $macro_halo}]]]

foreach {name patterns} $channel_groups {
  lassign [dict get $bands $name] x1 y1 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($core_x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set area [expr {($core_x2 - $x1) * ($y2 - $y1)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  puts [format "region %s from y %.2f to %.2f: %d cells, %.0f of %.0f um2 (%.0f%%)" $name $y1 $y2 $members \
    $cell_area $area [expr {100 * $cell_area / $area}]]
}

save_stage
