# Timing ECO on the routed layout, in rounds

# The repairs see no wire on a net that they create or resize (EST-0027):
# release 1.0's partition ECO read +0.277 ns of setup on its own view,
# and the flow's extraction of its result -0.352 ns, with buf_1 wire
# buffers driving 0.9 to 1.0 ns into SRAM inputs (run record 10). So the
# stage runs as rounds, each a session of its own on the routed result
# of the round before, which it extracts again: the second round sees the
# wires of the first one's repairs.
set eco_rounds 2
if {![info exists ::env(ECO_ROUND)]} {
  set input $::env(STAGE_INPUT)
  set stem [file rootname $::env(STAGE_OUTPUT)]
  for {set round 1} {$round <= $eco_rounds} {incr round} {
    set output [expr {$round == $eco_rounds ? $::env(STAGE_OUTPUT) : "${stem}_eco$round.odb"}]
    puts "== timing ECO round $round of $eco_rounds: $input to $output"
    exec env ECO_ROUND=$round STAGE_INPUT=$input STAGE_OUTPUT=$output \
      openroad -exit -no_init -threads $::env(NUM_THREADS) flow/stages/eco.tcl >@ stdout 2>@ stderr
    set input $output
  }
  exit 0
}

source flow/stages/common.tcl
open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set stem [file rootname $::env(STAGE_OUTPUT)]

# Time the routed layout with parasitics extracted in another session
exec env LEVEL=$level NUM_THREADS=$::env(NUM_THREADS) STAGE_INPUT=$::env(STAGE_INPUT) STAGE_OUTPUT=${stem}_routed.spef \
  openroad -exit -no_init -threads $::env(NUM_THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
read_spef ${stem}_routed.spef
set_propagated_clock [all_clocks]
report_stage "routed, extracted"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# Both levels' design repairs keep a margin below each pin's slew and
# capacitance limit, since the antenna rounds after them add diodes and
# reroute, and sign-off's extraction reads a little more than the
# stage's own: run record 09's partition ended with 17 SRAM BIST data
# inputs 1 to 2% over the SRAM's 0.595 ns limit and two data inputs,
# behind one buf_1 with six diodes on its net, 0.3 ns over.
set eco_design_args [expr {[info exists eco_design_repair_args] ? $eco_design_repair_args : {-slew_margin 20 -cap_margin 20}}]

# A round is needed while setup or hold misses its level's margin, or a
# pin breaks its slew or capacitance limit. The fanout count is left out:
# sta::max_fanout_violation_count crashed on the routed partition
# (signal 11 in sta::CheckFanouts::check).
proc eco_needed {setup_margin hold_margin} {
  set setup [sta::time_sta_ui $::setup_slack]
  set hold [sta::time_sta_ui $::hold_slack]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts [format "round %s: setup %.3f ns (margin %.3f), hold %.3f ns (margin %.3f), %d slew and %d capacitance pins over the limit" \
    $::env(ECO_ROUND) $setup $setup_margin $hold $hold_margin $slews $caps]
  return [expr {$setup < $setup_margin || $hold < $hold_margin || $slews + $caps > 0}]
}

# Leave a layout that meets timing as it is, or one whose level's
# settings turn the repair off
if {[file exists flow/$level/eco.tcl]} {
  source flow/$level/eco.tcl
}
set eco_hold_margin [expr {[info exists eco_hold_margin] ? $eco_hold_margin : $hold_margin}]
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 0.0}]
if {![eco_needed $eco_setup_margin $eco_hold_margin]} {
  puts "no timing ECO needed"
  save_stage
  exit 0
}
if {[info exists eco_repair] && !$eco_repair} {
  puts "timing ECO turned off for $level"
  save_stage
  exit 0
}

# Note every cell's place, so that edited cells can be found
source flow/stages/reroute.tcl
note_layout

# Repair slew and capacitance, then hold, then setup, in the row space
# that fillers leave. Sign-off found slew and capacitance misses on routed
# nets at both levels that placement's estimates had not shown.

remove_fillers
global_route -start_incremental
if {[info exists eco_dont_use]} {
  set_dont_use $eco_dont_use
}
repair_design -verbose {*}$eco_design_args
repair_timing -hold -hold_margin $eco_hold_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -verbose

# Repair slew again behind the hold buffers. Sign-off found 2.05 ns at
# an SRAM data input behind a chain of them (run record 07).
repair_design -verbose {*}$eco_design_args

# Legalize the new and resized cells, and reroute their nets
legalize_edited
reroute_edited $stem

# Fill the rows again and protect what the reroute left long
filler_placement $filler_cells
protect_rerouted $stem 3
estimate_parasitics -global_routing
report_stage "after timing ECO"

save_stage
