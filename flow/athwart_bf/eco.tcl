# athwart_bf timing ECO

# Sign-off's slow corner scales wire capacitance by 1.12 over this stage's
# nominal extraction, which costs the top's long nets more than the
# partition's, and its fast corner reads minimum RC. Repair with margins
# for both.
set eco_setup_margin 0.5
set eco_hold_margin 0.08
if {![eco_needed $eco_setup_margin $eco_hold_margin]} {
  return
}

# Size up each inverter that clocks falling-edge registers and move it to
# them. The tree builder leaves such a net alone: in release 1.0 an inv_1
# drove u_tap/tap_tdo and tap_tdo_en from 264 um away, at 210.55 ps of
# clock-pin slew at the typical corner against 150 (run record 10).
source flow/stages/reroute.tcl
note_layout
remove_fillers
set strong_inverter [[ord::get_db] findMaster sg13g2_inv_4]
foreach inst [$block getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set clock_pins {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK"} {
      lappend clock_pins $term
    }
  }
  if {![llength $clock_pins]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach term $clock_pins {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[[$inst getMaster] getName] ni {sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}} {
    $inst swapMaster $strong_inverter
  }
  $inst setLocation [expr {$sum_x / [llength $clock_pins]}] [expr {$sum_y / [llength $clock_pins]}]
  puts "clock inverter [$inst getName]: [[$inst getMaster] getName] beside its [llength $clock_pins] registers"
}

# Repair slew and capacitance, then hold, then setup, then slew again
# behind the hold buffers
global_route -start_incremental
repair_design -verbose {*}$eco_design_args
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_design -verbose {*}$eco_design_args

# Reroute only the nets of new, resized and moved cells, since a reroute
# of every net stalled at four markers after three hours (run record 19).
# Hold every other cell where it is first. Legalization clears the
# channels of all but buffers, and with the rest free it sent 111 antenna
# diodes from the channels to the south strip, so that net8004 crossed
# u_part1's corner.
set held {}
foreach inst [$block getInsts] {
  if {![edited $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
legalize_edited
foreach inst $held {
  $inst setPlacementStatus PLACED
}
reroute_edited $stem

# Fill the rows again and protect what the reroute left long. Release
# 1.0's one round repaired 49 nets and its reroute left one more (net13797,
# Metal4 ratio 656), which the stage's own check wrote to its report and
# sign-off failed (run record 10): repair for up to three rounds, as the
# partition's ECO does, each stopping once the check finds no net.
filler_placement $filler_cells
source flow/stages/antenna_rounds.tcl
repair_routed_antennas $stem 3

# Keep the antenna diodes where they are through the last-fix stage's
# legalization, which would clear them from the channels too
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -global_routing
report_stage "after timing ECO"
save_stage
exit 0
