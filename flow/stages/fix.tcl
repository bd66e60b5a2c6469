# Last fixes on the routed layout

source flow/stages/common.tcl
open_stage
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set stem [file rootname $::env(STAGE_OUTPUT)]

# Time the layout with wire capacitance at sign-off's max RC at the slow
# corner and its min RC at the fast corner. The timing ECO's nominal
# extraction left one partition net at 293 fF on a buf_1, which sign-off
# read as 327 fF against 300 (run record 11). With the max RC view for
# both corners, the stage left build T6's hold at part0_cmp_data[43]'s
# scan input at -0.039 ns in sign-off's fast corner (run record 13).
#
# Release 1.1's partition ran without the top's corner views, long-net
# split and driver check after the reroute, so that its layout repeated
# build A3's (run record 12). It is now built again, and both levels take
# the same steps except these:
# - The partition times both corners at max RC. On release 1.1's
#   partition, rebuilt to its ECO result, the min RC view made hold
#   repair insert 41 buffers instead of 16, and the final layout read
#   hold +0.025 ns and setup +0.11 ns, against +0.038 and +0.20 ns with
#   the max RC view (the flow's extraction at max and min RC).
# - The clock leaf and clock fanout splits run at the top only, since the
#   partition's trees meet clock-pin slew and fanout without them.
# - The setup margin differs (below).
set top_steps [expr {$level eq "athwart_bf"}]
set corner_factors [expr {$top_steps ? {slow 1.12 fast 0.88} : {max 1.12}}]
foreach {corner factor} $corner_factors {
  exec env LEVEL=$level NUM_THREADS=$::env(NUM_THREADS) EXTRACT_CAP_FACTOR=$factor STAGE_INPUT=$::env(STAGE_INPUT) \
    STAGE_OUTPUT=${stem}_$corner.spef openroad -exit -no_init -threads $::env(NUM_THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
  if {$corner eq "max"} {
    read_spef ${stem}_$corner.spef
  } else {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
set_propagated_clock [all_clocks]
report_stage "routed, extracted at max RC[expr {$top_steps ? { (slow) and min RC (fast)} : {}}]"
source flow/stages/reroute.tcl

# List the pins within a margin of their capacitance or slew limit, as
# fractions of the limit. The report lists the pins nearest their limits,
# not OpenSTA's violators: a violators report leaves out a miss as small
# as 0.3 fF, which OpenSTA compares as equal to the limit, and build T7b
# kept east_cfg_data[14] at 300.3 fF against 300 that way (run record
# 14). A section whose every listed pin is within the margin may have
# been cut short, so the stage stops there rather than miss a pin.
proc near_limit_pins {report checks margin} {
  set count 2000
  report_check_types {*}$checks -max_count $count -no_line_splits -digits 4 > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set names {}
  set section ""
  set listed 0
  set last_near 0
  foreach line $lines {
    if {[regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $line -> name limit slack]} {
      incr listed
      set last_near [expr {$slack < $margin * $limit}]
      if {$last_near} {
        lappend names $name
      }
    } elseif {[regexp {^max (slew|capacitance)$} $line]} {
      set section $line
      set listed 0
      set last_near 0
    } elseif {[string trim $line] ne "" && ![regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line] && ![regexp {^-+$} $line]} {
      error "near_limit_pins: unexpected line in $report: $line"
    }
    if {$listed == $count && $last_near} {
      error "near_limit_pins: all $count pins of the $section section in $report are within the margin"
    }
  }
  set names [lsort -unique $names]
  puts "[llength $names] pins within [expr {$margin * 100}]% of a limit ($checks), see $report"
  return $names
}

# The net of a pin or port name from such a report
proc limit_net {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  error "limit_net: no pin or port $name in the design"
}

# The driving cells of the nets of the given pins and ports
proc limit_drivers {names} {
  set drivers {}
  foreach name $names {
    foreach term [[limit_net $name] getITerms] {
      if {[$term isOutputSignal]} {
        dict set drivers [[$term getInst] getName] [$term getInst]
      }
    }
  }
  return $drivers
}

# The next stronger cell of a driver's family
proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} [$master getName] -> prefix size]} {
    return ""
  }
  foreach factor {2 4 8} {
    set stronger [[ord::get_db] findMaster $prefix[expr {$size * $factor}]]
    if {$stronger ne "NULL"} {
      return $stronger
    }
  }
  return ""
}

# Size each driver up by one step
proc size_up {drivers} {
  dict for {name inst} $drivers {
    set stronger [stronger_master [$inst getMaster]]
    if {$stronger eq ""} {
      puts "no stronger cell for $name ([[$inst getMaster] getName])"
      continue
    }
    puts "$name: [[$inst getMaster] getName] to [$stronger getName]"
    $inst swapMaster $stronger
  }
}

note_layout
remove_fillers
global_route -start_incremental

# Repair slew and capacitance with a small margin
repair_design -verbose -slew_margin 5 -cap_margin 5

# Size each buffer that repair added to its load. Repair sees no wire on
# the nets that it makes or edits (EST-0027): in build A it split a fanout
# with fanout14649, a buf_1, on a compressor select that had 0.474 ns of
# setup slack in this view, and sign-off read -0.111 ns behind it (run
# record 12). The edited nets are therefore routed globally and every net
# left without parasitics gets its wire estimated from its global route,
# which the checks and timing repairs below then see as well. Each buffer
# becomes the smallest that keeps every pin of its output net within
# load_margin of its slew and capacitance limits at the slow corner.
# Release 1.1 made each one at least a buf_8 instead, which cost power on
# short nets.
set buffer_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set load_margin 0.2
set added_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $::noted_masters [$inst getName]] && [[$inst getMaster] getName] in $buffer_sizes} {
    lappend added_buffers $inst
  }
}
puts "[llength $added_buffers] buffers added by repair"
global_route -end_incremental -allow_congestion
est::set_parasitics_src global_routing

# Estimate the wire of every net whose driver has no parasitics, from its
# global route
proc estimate_unannotated {report} {
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  set partial 0
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
      set net [limit_net $name]
      if {$net ne "NULL"} {
        dict set nets [$net getName] 1
      }
    } elseif {[string trim $line] ne "" && !($section eq "partial" && [regexp {^ {1,2}\S+$} $line])} {
      error "estimate_unannotated: unexpected line in $report: $line"
    }
  }
  foreach name [dict keys $nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  puts "[dict size $nets] nets without parasitics estimated from their global routes, $partial drivers partly annotated"
  return [dict size $nets]
}
estimate_unannotated ${stem}_unannotated.rpt

# Whether every pin of a net keeps the margin to its slew and
# capacitance limits at the slow corner
proc within_limits {net margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -scenes slow -net $net -max_count 1000 -no_line_splits -digits 4
  set report [sta::redirect_string_end]
  set checked 0
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $line -> name limit slack]} {
      incr checked
      if {$slack < $margin * $limit} {
        return 0
      }
    }
  }
  if {!$checked} {
    error "within_limits: no slew or capacitance limit reported on [get_full_name $net]"
  }
  return 1
}

# Size from the smallest up, then step up again where a buffer's load
# grew behind another one sized up later
set sized {}
foreach pass {1 2} {
  foreach inst $added_buffers {
    set output [get_nets -of_objects [get_pins [$inst getName]/X]]
    set master [[$inst getMaster] getName]
    set start [expr {$pass == 1 ? 0 : [lsearch $buffer_sizes $master]}]
    if {$pass == 2 && [within_limits $output $load_margin]} {
      continue
    }
    set fits 0
    foreach size [lrange $buffer_sizes $start end] {
      if {[[$inst getMaster] getName] ne $size} {
        replace_cell [get_cells [$inst getName]] $size
      }
      if {[within_limits $output $load_margin]} {
        set fits 1
        break
      }
    }
    if {!$fits} {
      puts "[$inst getName]: no buffer keeps [get_full_name $output] within its limits, left at $size"
    }
    dict set sized [$inst getName] $size
  }
}
set counts {}
dict for {name size} $sized {
  dict incr counts $size
}
puts "added buffers sized to their loads: [lmap size $buffer_sizes {format "%s %d" $size [expr {[dict exists $counts $size] ? [dict get $counts $size] : 0}]}]"

# Estimate the nets that the repairs below edit from their placement.
# With global-route estimates each move is routed again, and timing
# repair on the placed partition stood at its first iteration for
# minutes.
est::set_parasitics_src placement
global_route -start_incremental

# Size up each driver that repair left within 2% of its limit, or whose
# loads it left so. repair_design judges the nets that it would buffer
# without their routes (EST-0027), and left place7669, a buf_1 on 700 um
# of wire, at 327 fF against 300 (run record 11).
size_up [limit_drivers [near_limit_pins ${stem}_limits.rpt {-max_capacitance -max_slew} 0.02]]

# Split each long routed net whose load is still within 2% of its slew
# limit behind a buf_8: the buffer goes where half of the net's
# routed length lies, and drives that load. In build T6, strip-to-band
# nets that the router took around a full channel, up to 7.6 mm for 1 mm
# between their pins, left three wire buffers' inputs at up to 3.65 ns
# against 2.51 behind buf_16 drivers (run record 13). The partition's
# nets detour around its SRAM strips in the same way.
proc half_route_point {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set total 0
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set last ""
    } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        lassign $last x0 y0
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$length > 0} {
          lappend segments [list $x0 $y0 $x $y $length]
          incr total $length
        }
      }
      set last [list $x $y]
    }
  }
  set half [expr {$total / 2.0}]
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 length
    if {$half <= $length} {
      set fraction [expr {$half / $length}]
      return [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}] $total]
    }
    set half [expr {$half - $length}]
  }
  return ""
}
set split_min_length 1000.0
set split 0
set dbu [expr {double([$block getDbUnitsPerMicron])}]
foreach name [near_limit_pins ${stem}_slew_sized.rpt -max_slew 0.02] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set point [half_route_point $net]
  if {$point eq ""} {
    continue
  }
  lassign $point x y total
  if {$total / $dbu < $split_min_length} {
    puts [format "%s: %.0f um of route, not split" $name [expr {$total / $dbu}]]
    continue
  }
  incr split
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
    -buffer_name route_split_$split -net_name route_split_net_$split
  puts [format "%s: %.0f um of route on %s, split by a buf_8 at (%.1f, %.1f)" $name [expr {$total / $dbu}] \
    [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
puts "$split long nets split"

# Split each clock leaf net whose register clock pins stand over 0.15 ns
# of slew at the slow corner, about 0.12 ns at the typical corner where
# the specification allows 0.15 ns: a buf_8 halfway between the leaf
# buffer and the sinks in the farther half of its reach drives those
# sinks. The tree builder gave a gated pixel-stage leaf of build T6 four
# sinks from x 1,522 to 2,057 um behind one buffer, 1,319 um of route, and
# sign-off read 185 ps at the typical corner on three of them (run
# record 13).
set clock_pin_slew 0.15
set leaf_nets {}
foreach pin [expr {$top_steps ? [all_registers -clock_pins -edge_triggered] : {}}] {
  if {[get_property $pin slew_max] > $clock_pin_slew} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set leaf_nets [$net getName] $net
  }
}
set leaf_split 0
dict for {name net} $leaf_nets {
  set driver ""
  set sinks {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal] && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
      lappend sinks $term
    }
  }
  if {$driver eq "" || ![llength $sinks]} {
    continue
  }
  lassign [$driver getLocation] driver_x driver_y
  set reach 0
  foreach term $sinks {
    lassign [[$term getInst] getLocation] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  set group {}
  set sum_x 0
  set sum_y 0
  foreach term $sinks {
    lassign [[$term getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach / 2.0} {
      lappend group [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr {($driver_x + $sum_x / double([llength $group])) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / double([llength $group])) / 2.0 / $dbu}]
  incr leaf_split
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $group -location [list $x $y] \
    -buffer_name clock_leaf_split_$leaf_split -net_name clock_leaf_split_net_$leaf_split
  puts [format "%s: %d of %d sinks within %.0f um, behind a buf_8 at (%.1f, %.1f)" $name [llength $group] \
    [llength $sinks] [expr {$reach / $dbu}] $x $y]
}
puts "$leaf_split clock leaf nets split"

# Split each clock net whose driver exceeds the library's fanout limit of
# 8: its loads, in order along x, go behind root buffers of the tree
# (clock_root_buffer) of at most 8 each, placed at their loads' mean. repair_design leaves clock nets
# alone, and in build T7 the tree stage's wire buffers wire17303 and
# wire17304 drove 15 and 13 leaf buffers of one gated pixel-stage clock,
# which sign-off failed (run record 13).
set fanout_limit 8
report_check_types -max_fanout -violators > ${stem}_fanout.rpt
set channel [open ${stem}_fanout.rpt]
set fanout_split 0
foreach line [expr {$top_steps ? [split [read $channel] \n] : {}}] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "output"} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]} {
      lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group {}
    set sum_x 0
    set sum_y 0
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set term [lindex $load 1]
      lappend group [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      lassign [[$term getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / double([llength $group]) / $dbu}]
    set y [expr {$sum_y / double([llength $group]) / $dbu}]
    insert_buffer -buffer_cell $clock_root_buffer -load_pins $group -location [list $x $y] \
      -buffer_name clock_fanout_split -net_name clock_fanout_split_net
    incr fanout_split
  }
  puts [format "%s: %d loads behind %d %s cells" [$net getName] [llength $loads] $groups $clock_root_buffer]
}
close $channel
puts "$fanout_split clock fanout buffers added"

# Delay the clock of each clk port register that stands more than
# fix_port_window before the mean arrival of clk's registers at the slow
# corner, by the shortest cell in fix_delay_cells that brings it within
# fix_port_target. In the partition the tree reaches the pin corner
# first, and one port register stood 0.618 ns early against the 0.5 ns
# that the specification allows (run record 11). The mean is that of
# every clk register, as sign-off and the port budgets take it: with most
# registers behind gates, build B2's port registers averaged 3.177 ns
# against 3.313 ns for all of them, and sign-off found 34 of them over
# 0.5 ns early after this step had delayed 2 (run record 15). The window
# is 0.4 ns, since the step's view and sign-off's differ by up to 0.1 ns.
set fix_port_window [expr {[info exists fix_port_window] ? $fix_port_window : 0.4}]
set fix_port_target 0.3
set fix_delay_cells {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] {^(clk|pclk|tck|rst_n|presetn|trst_n|scan_.*)$}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] {^scan_.*$}]
set port_cells {}
foreach pin [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat] \
    [get_fanin -to [get_ports $data_outputs] -startpoints_only -flat]] {
  if {![catch {get_full_name [$pin instance]} name]} {
    dict set port_cells $name 1
  }
}
set port_clock_pins {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  if {[dict exists $port_cells [get_full_name [$pin instance]]]} {
    lappend port_clock_pins $pin
  }
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set clk_clock_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
set mean [mean_arrival $clk_clock_pins]
puts [format "%d clk port registers, mean clock arrival of the %d clk registers %.3f ns (port registers %.3f ns)" \
  [llength $port_clock_pins] [llength $clk_clock_pins] $mean [mean_arrival $port_clock_pins]]
set delayed 0
foreach pin $port_clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival >= $mean - $fix_port_window} {
    continue
  }
  incr delayed
  set name [get_full_name $pin]
  insert_buffer -buffer_cell [lindex $fix_delay_cells 0] -load_pins [list $pin] \
    -buffer_name port_delay_$delayed -net_name port_delay_net_$delayed
  set buffer ""
  foreach term [[[sta::sta_to_db_pin [get_pins $name]] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set buffer [[$term getInst] getName]
    }
  }
  foreach cell $fix_delay_cells {
    replace_cell $buffer $cell
    set now [get_property [get_pins $name] arrival_max_rise]
    if {$now >= $mean - $fix_port_target} {
      break
    }
  }
  puts [format "%s: %.3f ns, %.3f ns before the mean, now %.3f ns behind %s (%s)" $name $arrival [expr {$mean - $arrival}] \
    $now $buffer $cell]
}
puts "$delayed port registers delayed"

# Repair setup on the max RC view, which read the partition's worst path
# within 5 ps of sign-off (-0.070 against -0.065 ns, run record 11): a
# clock gate's enable behind the reset synchronizer's buf_1 fanout chain,
# which an antenna diode's load had tipped over. The margin is 0.15 ns:
# on build T6 sign-off read the APB read path u_apb/reg_addr[3] to
# u_regs/reg_rdata[13] at -0.031 ns, where this stage's repair had left
# +0.054 ns before its reroute (run record 13). The partition keeps
# 0.05 ns: its nets are short, build A3 signed off at +0.194 ns with it
# (run record 12), and a wider margin costs power in every copy.
repair_timing -setup -setup_margin [expr {$top_steps ? 0.15 : 0.05}] -verbose

# Repair hold behind the drivers sized up above, with 0.1 ns in hand for
# the reroute and, in the partition, for the fast corner's minimum RC,
# which its view does not time: the stage sized u_raw0/place5943 up to
# buf_4 for slew at u_raw0's address pins, and sign-off read hold at
# A_ADDR[1] at -0.080 ns (run record 12, build A)
repair_timing -hold -hold_margin 0.1 -verbose

# Legalize and reroute what changed, then fill and protect long wires
legalize_edited
reroute_edited $stem
filler_placement $filler_cells
protect_rerouted $stem 3

# Check the drivers again on the rerouted layout, extracted at max RC, and
# size up each driver of a net within 2% of its capacitance or slew limit;
# then legalize and reroute those cells, for up to two rounds. Repair
# above works on the layout before its reroute, and build T7b left one top
# register output, east_cfg_data[14], at 300.3 fF against 300 in
# sign-off (run record 13).
for {set round 1} {$round <= 2} {incr round} {
  write_db ${stem}_check$round.odb
  exec env LEVEL=$level NUM_THREADS=$::env(NUM_THREADS) EXTRACT_CAP_FACTOR=1.12 STAGE_INPUT=${stem}_check$round.odb \
    STAGE_OUTPUT=${stem}_check$round.spef openroad -exit -no_init -threads $::env(NUM_THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow ${stem}_check$round.spef
  set drivers [limit_drivers [near_limit_pins ${stem}_check${round}_limits.rpt {-max_capacitance -max_slew} 0.02]]
  puts "check round $round: [dict size $drivers] drivers near a limit after the reroute"
  if {![dict size $drivers]} {
    break
  }
  note_layout
  remove_fillers
  global_route -start_incremental
  size_up $drivers
  legalize_edited
  reroute_edited ${stem}_check$round
  filler_placement $filler_cells
  repair_routed_antennas ${stem}_check$round 1
}
estimate_parasitics -global_routing
report_stage "after last fixes"
save_stage
