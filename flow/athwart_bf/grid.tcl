# athwart_bf power grid

source flow/stages/common.tcl
open_stage

# Supply connections, partitions and SRAM array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails, TopMetal1 straps up the band and channels, and TopMetal2
# straps across the die, with a ring in the margin. With 4.8 um straps the
# grid sat 24 mV below the taps (2.44%), most of it on the way out of the
# five taps, so the TopMetal2 straps are 16 um wide: 9.2 um apart, over the
# 5 um that TM2.bR asks beside lines wider than 5 um, and 63% of the layer.
# The ring stays at 4.8 um, within the margin at 2 um spacing.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {4.8 4.8} -spacings {2.0 2.0} -core_offsets {3.0 3.0}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 16.0 -pitch 50.4 -offset 25.2 -extend_to_core_ring
# The via stacks from the cell rails to TopMetal1 are four cuts wide
# (1.5 um). Stacks as wide as the strap (14 cuts, 5.6 um) closed about 24
# of the 62 upright tracks on Metal2 and Metal4 in each 29.76 um channel
# between partitions, and strip-to-band nets detoured up to 7.6 mm (build
# T6); two cuts (0.7 um) put 40 ohms of vias under each channel row, and a
# row of wire buffers in the u_part1/u_part2 channel sat 1.2 mV below its
# neighbours, 1.0198% in all (build T7). With the grid rebuilt on build
# T7b's final layout and its drop solved with the same sources and cell
# powers, two cuts read 1.02%, three 0.98%, four 0.98% (that row 0.964%,
# the worst point then u_part3 at 0.975%), six 0.97% and fourteen 0.96%
# (run record 14).
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 stripes across their upright Metal4 supply pins, close
# enough to cross the replica's short array-supply pins
define_pdn_grid -name sram -macro -cells $srams -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 3.15
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Supply taps: five per rail on TopMetal2, three on the ring's south side
# and two where straps meet the ring's west side. Each is 40 um long, the
# size of a pad's landing, since the drop gathers where the current leaves
# a tap. The south taps stand at half, three quarters and 95% of the width,
# towards the east partitions, which the west taps do not reach: on the
# layout of run record 07 this took the drop from 1.02% to 0.94%, against
# 1.03% with the taps at 30, 60 and 90% and 1.01% at 60, 82 and 97%.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set layer [[ord::get_db_tech] findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $layer && ![$box isVia]} {
        lappend shapes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      }
    }
  }
  set south [lindex [lsort -real -index 1 [lmap shape $shapes {expr {[lindex $shape 2] - [lindex $shape 0] > 1000.0 ? $shape : [continue]}}]] 0]
  set taps {}
  foreach fraction {0.5 0.75 0.95} {
    lassign $south x1 y1 x2 y2
    set x [expr {$x1 + $fraction * ($x2 - $x1)}]
    lappend taps [list [expr {$x - 20.0}] $y1 [expr {$x + 20.0}] $y2]
  }
  set west_ends [lsort -real -index 1 [lmap shape $shapes {
    expr {[lindex $shape 2] - [lindex $shape 0] > 1000.0 && [lindex $shape 1] > $die_height * 0.3 ? $shape : [continue]}
  }]]
  foreach fraction {0.33 0.67} {
    set shape [lindex $west_ends [expr {int($fraction * [llength $west_ends])}]]
    lassign $shape x1 y1 x2 y2
    lappend taps [list $x1 $y1 [expr {$x1 + 40.0}] $y2]
  }
  foreach tap $taps {
    set pin [odb::dbBPin_create $bterm]
    # Snap to the kit's 5 nm drawing grid, which the deck checks on pins too
    lassign [lmap value $tap {expr {round($value * $dbu / 5.0) * 5}}] x1 y1 x2 y2
    odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
    $pin setPlacementStatus FIRM
    puts [format "%s tap on TopMetal2 at (%.1f, %.1f)" $net_name [expr {([lindex $tap 0] + [lindex $tap 2]) / 2}] [expr {([lindex $tap 1] + [lindex $tap 3]) / 2}]]
  }
}

save_stage
