# athwart_bf partition and SRAM placement

source flow/stages/common.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {[$core xMin] / double($dbu)}]
set core_y1 [expr {[$core yMin] / double($dbu)}]
set core_y2 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Partitions in a row along the south edge, all in R0
foreach {name origin} $partition_origins {
  place_macro -macro_name $name -location $origin -orientation R0 -exact
  [find_macro $name] setPlacementStatus FIRM
}

# SRAMs against the north edge of the band, pins facing south into it
foreach entry $sram_places {
  lassign $entry pattern orientation x
  set inst [find_macro $pattern]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {$core_x1 + round(($x - $core_x1) / $site_width) * $site_width}]
  set y [expr {$core_y1 + floor(($core_y2 - $height - $core_y1) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-40s %s at (%.2f, %.2f)" [$inst getName] $orientation $x $y]
}

# Keep cells a halo away from every macro
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# Block the fuse keep-out to cells and to every routing layer below TopMetal2
lassign [lmap value $fuse_keepout {expr {round($value * $dbu)}}] x1 y1 x2 y2
odb::dbBlockage_create $block $x1 $y1 $x2 $y2
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}
puts [format "fuse keep-out (%.2f, %.2f) to (%.2f, %.2f)" {*}$fuse_keepout]

# Keep global placement out of the channels between partitions, which
# belong to the wires that rise through them. The blockages are soft, so
# the legalizer may still put repair buffers there.
set partitions [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $partition ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]] : [continue]}
}]]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set blockage [odb::dbBlockage_create $block [lindex $west 1] [lindex $west 2] [lindex $east 0] [lindex $west 3]]
  $blockage setSoft
}

# Keep every cell out of the channels' mouths, where the strip's wires
# turn up into them among the channels' supply vias
set mouth [expr {round($channel_mouth * $dbu)}]
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  odb::dbBlockage_create $block [lindex $west 1] [lindex $west 2] [lindex $east 0] [expr {[lindex $west 2] + $mouth}]
}

save_stage
