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

# Repair slew and capacitance, then hold, then setup, then slew again
# behind the hold buffers
remove_fillers
global_route -start_incremental
repair_design -verbose {*}$eco_design_args
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -verbose
repair_design -verbose {*}$eco_design_args
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -allow_congestion

# Route every signal net again from the new guides. Detailed routing of
# the touched nets alone, around the routed rest, still had 6,846 markers
# after five iterations in the trial of run record 06.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc ${stem}_drc.rpt -verbose 1

# Fill the rows again and protect what the reroute left long. Release
# 1.0's one round repaired 49 nets and its reroute left one more (net13797,
# Metal4 ratio 656), which the stage's own check wrote to its report and
# sign-off failed (run record 10): repair for up to three rounds, as the
# partition's ECO does, each stopping once the check finds no net.
filler_placement $filler_cells
source flow/stages/antenna_rounds.tcl
repair_routed_antennas $stem 3
estimate_parasitics -global_routing
report_stage "after timing ECO"
save_stage
exit 0
