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
# The split of long nets and clock leaves and the wider setup margin run
# at the top only, as in the partition's release layout (run record 12,
# build A3). The partition times the fast corner at min RC too: with its
# port registers lifted into their window, build C1's inputs missed hold
# there by up to 0.13 ns behind a stage that timed both corners at max
# RC (run record 16).
set top_steps [expr {$level eq "athwart_bf"}]
set corner_factors {slow 1.12 fast 0.88}
proc extract_corners {database spef_stem} {
  foreach {corner factor} $::corner_factors {
    exec env LEVEL=$::level NUM_THREADS=$::env(NUM_THREADS) EXTRACT_CAP_FACTOR=$factor STAGE_INPUT=$database \
      STAGE_OUTPUT=${spef_stem}_$corner.spef openroad -exit -no_init -threads $::env(NUM_THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
    read_spef -corner $corner ${spef_stem}_$corner.spef
  }
}
extract_corners $::env(STAGE_INPUT) $stem
set_propagated_clock [all_clocks]

# Read the constraints again on the extracted layout, so that the port
# budgets count from a register at this view's mean clock arrival. Read
# before the parasitics, they took a register 0.49 ns before the mean in
# build C1's partition, and port registers lifted into their window then
# missed hold at 111 inputs against it (run record 16).
read_sdc $::sdc_file
set_propagated_clock [all_clocks]
report_stage "routed, extracted at max RC (slow) and min RC (fast)"
source flow/stages/reroute.tcl
note_layout
remove_fillers
global_route -start_incremental

# Size the tree's latency delay buffers down for power, within 0.02 ns of
# every clock pin's arrival in the partition, whose setup margin in
# sign-off is a few tens of picoseconds, and within 0.03 ns at the top,
# whose 372 delay buffers took 7.81 mW of its own 50.47 in build C2: on
# C2's layouts 0.02 ns left the top's own cells at 49.36 mW and 0.03 ns
# at 48.67 (run record 20)
source flow/stages/delay_buffers.tcl
size_delay_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} [expr {$top_steps ? 0.03 : 0.02}]

# Repair slew and capacitance with a small margin
repair_design -verbose -slew_margin 5 -cap_margin 5

# Give every buffer that repair added here at least buf_8's strength. The
# stage's timing repair sees no wire on the nets of new cells (EST-0027):
# in build A the repair split a fanout with fanout14649, a buf_1, on a
# compressor select that had 0.474 ns of setup slack in this view, and
# sign-off read -0.111 ns behind it (run record 12).
set added_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $::noted_masters [$inst getName]]} {
    continue
  }
  if {[regexp {^(sg13g2_buf_)(\d+)$} [[$inst getMaster] getName] -> prefix strength] && $strength < 8} {
    puts "[$inst getName]: [[$inst getMaster] getName] to ${prefix}8"
    replace_cell [get_cells [$inst getName]] ${prefix}8
    incr added_buffers
  }
}
puts "$added_buffers added buffers sized up"

# Size up each driver that repair left over its limit, or whose loads
# it left over theirs. repair_design judges the nets that it would buffer
# without their routes (EST-0027), and left place7669, a buf_1 on 700 um
# of wire, at 327 fF against 300 (run record 11).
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
report_check_types -max_capacitance -max_slew -violators -digits 4 > ${stem}_violators.rpt
set channel [open ${stem}_violators.rpt]
set drivers {}
foreach line [split [read $channel] \n] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    continue
  }
  foreach term [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      dict set drivers [[$term getInst] getName] [$term getInst]
    }
  }
}
close $channel
dict for {name inst} $drivers {
  set stronger [stronger_master [$inst getMaster]]
  if {$stronger eq ""} {
    puts "no stronger cell for $name ([[$inst getMaster] getName])"
    continue
  }
  puts "$name: [[$inst getMaster] getName] to [$stronger getName]"
  $inst swapMaster $stronger
}

# Split each long routed net whose load still misses its slew limit
# behind the strongest buffer: a buffer goes where half of the net's
# routed length lies, and drives that load. In build T6, strip-to-band
# nets that the router took around a full channel, up to 7.6 mm for 1 mm
# between their pins, left three wire buffers' inputs at up to 3.65 ns
# against 2.51 behind buf_16 drivers (run record 13).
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
proc split_long_route {name} {
  set pin [get_pins $name]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set point [half_route_point $net]
  if {$point eq ""} {
    return
  }
  lassign $point x y total
  if {$total / $::dbu < $::split_min_length} {
    puts [format "%s: %.0f um of route, not split" $name [expr {$total / $::dbu}]]
    return
  }
  incr ::split
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]] \
    -buffer_name route_split_$::split -net_name route_split_net_$::split
  puts [format "%s: %.0f um of route on %s, split by a buf_8 at (%.1f, %.1f)" $name [expr {$total / $::dbu}] \
    [$net getName] [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
}
report_check_types -max_slew -violators -digits 4 > ${stem}_slew_sized.rpt
set channel [open ${stem}_slew_sized.rpt]
foreach line [expr {$top_steps ? [split [read $channel] \n] : {}}] {
  if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  split_long_route $name
}
close $channel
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
# 8: its loads, in order along x, go behind buf_16 cells of at most 8
# each, placed at their loads' mean. repair_design leaves clock nets
# alone, and in build T7 the tree stage's wire buffers wire17303 and
# wire17304 drove 15 and 13 leaf buffers of one gated pixel-stage clock,
# which sign-off failed (run record 13). The report leaves the slack out
# where a net is one load over, so the fanout is read from its own column:
# build C2's top kept wire17806 at 9 leaf buffers that way, and sign-off
# failed it (run record 20). Antenna diodes are no fanout in sign-off.
set fanout_limit 8
report_check_types -max_fanout -violators > ${stem}_fanout.rpt
set channel [open ${stem}_fanout.rpt]
set fanout_split 0
foreach line [expr {$top_steps ? [split [read $channel] \n] : {}}] {
  if {![regexp {^(\S+)\s+\d+\s+(\d+)\s+(?:-?\d+\s+)?\(VIOLATED\)} $line -> name fanout]} {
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
  if {[llength $loads] <= $fanout_limit} {
    puts [format "%s: fanout %d with antenna diodes, %d loads without" [$net getName] $fanout [llength $loads]]
    continue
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
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $group -location [list $x $y] \
      -buffer_name clock_fanout_split -net_name clock_fanout_split_net
    incr fanout_split
  }
  puts [format "%s: %d loads behind %d buf_16 cells" [$net getName] [llength $loads] $groups]
}
close $channel
puts "$fanout_split clock fanout buffers added"

# Delay the clock of each clk port register that stands more than
# fix_port_window before the mean arrival of clk's registers at the slow
# corner, as sign-off and the port budgets take the mean, by the shortest
# cell in fix_delay_cells that brings it within fix_port_target. In the
# partition the tree reaches the pin corner first: build C1 put 141 port
# registers 0.54 to 0.71 ns before the mean of all 4,419 registers on 25
# leaves of their own, and sign-off found 139 over the specification's
# 0.5 ns after this step, measuring against the port registers' own
# mean, had delayed 2 (run record 16). The cell goes in front of the leaf
# buffer that drives the registers' clock, so one cell moves a leaf, and
# in front of the register's own pin where no buffer drives it. At the top
# the window is 0.4 ns, since this view and sign-off's differ by up to
# 0.1 ns. In the partition the cells move early port registers only just
# inside the window: lifted to 0.3 ns of the mean, build C1's took 153 hold
# buffers from the input pins, and the pin field's reroute stalled at 4,690
# router markers.
set fix_port_window [expr {$top_steps ? 0.4 : 0.42}]
set fix_port_target [expr {$top_steps ? 0.3 : 0.42}]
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
set clk_clock_pins [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]
set port_clock_pins {}
foreach pin $clk_clock_pins {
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
set mean [mean_arrival $clk_clock_pins]
puts [format "%d clk port registers, mean clock arrival of the %d clk registers %.3f ns (port registers %.3f ns)" \
  [llength $port_clock_pins] [llength $clk_clock_pins] $mean [mean_arrival $port_clock_pins]]

# Group the early port registers by the input of the buffer that drives
# their clock net
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
set early_groups [dict create]
set clock_pin_names [dict create]
foreach pin $clk_clock_pins {
  dict set clock_pin_names [get_full_name $pin] 1
}
foreach pin $port_clock_pins {
  if {[get_property $pin arrival_max_rise] >= $mean - $fix_port_window} {
    continue
  }
  set name [get_full_name $pin]
  set target $name
  set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver ne "" && [[sta::find_liberty_cell [[$driver getMaster] getName]] is_buffer]} {
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getSigType] ni {POWER GROUND}} {
        set target [$driver getName]/[[$term getMTerm] getName]
      }
    }
  }
  dict lappend early_groups $target $name
}

# The register clock pins that a clock net reaches through buffers
proc subtree_clock_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set name [string map {\\ {}} [[$term getInst] getName]/[[$term getMTerm] getName]]
      if {[dict exists $::clock_pin_names $name]} {
        lappend found $name
      } elseif {[[sta::find_liberty_cell [[[$term getInst] getMaster] getName]] is_buffer]} {
        foreach output [[$term getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Put the shortest cell that lifts the earliest register within the target
# in front of each group, short of one that would push a clock pin behind
# it past the target on the other side. Groups nearer the root go first,
# and a group that a cell above it has already lifted gets none.
proc earliest_pin {names} {
  set earliest ""
  foreach name $names {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$earliest eq "" || $arrival < $time} {
      set earliest $name
      set time $arrival
    }
  }
  return $earliest
}
set ordered [lsort -real -index 1 [lmap target [dict keys $early_groups] {
  list $target [get_property [get_pins $target] arrival_max_rise]}]]
set delayed 0
set port_delays [dict create]
foreach entry $ordered {
  set target [lindex $entry 0]
  set registers [dict get $early_groups $target]
  set earliest [earliest_pin $registers]
  set before [get_property [get_pins $earliest] arrival_max_rise]
  if {$before >= $mean - $fix_port_window} {
    puts [format "%s: %d port registers from %.3f ns, lifted by a cell above" $target [llength $registers] $before]
    continue
  }
  incr delayed
  insert_buffer -buffer_cell [lindex $fix_delay_cells 0] -load_pins [list [get_pins $target]] \
    -buffer_name port_delay_$delayed -net_name port_delay_net_$delayed
  set buffer [net_driver [[sta::sta_to_db_pin [get_pins $target]] getNet]]
  set leaf_pins [list $earliest]
  foreach output [$buffer getITerms] {
    if {[$output isOutputSignal]} {
      set leaf_pins [concat $leaf_pins [subtree_clock_pins [$output getNet]]]
    }
  }
  set chosen [lindex $fix_delay_cells 0]
  foreach cell $fix_delay_cells {
    replace_cell [$buffer getName] $cell
    set latest [tcl::mathfunc::max {*}[lmap leaf $leaf_pins {get_property [get_pins $leaf] arrival_max_rise}]]
    if {$latest > $mean + $fix_port_target} {
      replace_cell [$buffer getName] $chosen
      break
    }
    set chosen $cell
    if {[get_property [get_pins $earliest] arrival_max_rise] >= $mean - $fix_port_target} {
      break
    }
  }
  dict set port_delays [$buffer getName] $leaf_pins
  puts [format "%s: %d port registers from %.3f ns, %.3f ns before the mean, now %.3f ns behind %s (%s), %d clock pins behind it" \
    $target [llength $registers] $before [expr {$mean - $before}] [get_property [get_pins $earliest] arrival_max_rise] \
    [$buffer getName] $chosen [expr {[llength $leaf_pins] - 1}]]
}
puts "$delayed delay cells in front of [llength [concat {*}[dict values $early_groups]]] early port registers"

# Delay the clock of each register that takes an SRAM's read data
# straight from the macro and stands within 0.05 ns of missing setup, by
# the shortest cell in fix_delay_cells that clears that margin. Repair has
# no cell to size on such a path: build C1's u_comp1/read_data[35] read
# -0.021 ns here and -0.019 ns in sign-off, its clock 1.2 ns before the
# SRAM's (run record 16). The macro's clock-to-output leaves hold
# nanoseconds of room, and a cell that would take hold below 0.1 ns is not
# kept.
set read_registers {}
foreach end [sta::find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 1000 -endpoint_path_count 1] {
  set db_pin [sta::sta_to_db_pin [$end pin]]
  if {$db_pin eq "NULL" || $db_pin eq "" || [$db_pin getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver [$db_pin getNet]]
  if {$driver ne "" && [string match RM_IHPSG13_* [[$driver getMaster] getName]]} {
    lappend read_registers [list [get_full_name [$end pin]] [[$db_pin getInst] getName]/CLK [sta::time_sta_ui [$end slack]]]
  }
}

# Edit the netlist only after the search, whose path ends it invalidates
set read_delays 0
foreach entry $read_registers {
  lassign $entry data_name clock_name before
  incr read_delays
  insert_buffer -buffer_cell [lindex $fix_delay_cells 0] -load_pins [list [get_pins $clock_name]] \
    -buffer_name read_delay_$read_delays -net_name read_delay_net_$read_delays
  set buffer [net_driver [[sta::sta_to_db_pin [get_pins $clock_name]] getNet]]
  set chosen [lindex $fix_delay_cells 0]
  foreach cell $fix_delay_cells {
    replace_cell [$buffer getName] $cell
    if {[get_property [get_pins $data_name] slack_min] < 0.1} {
      replace_cell [$buffer getName] $chosen
      break
    }
    set chosen $cell
    if {[get_property [get_pins $data_name] slack_max] >= 0.05} {
      break
    }
  }
  puts [format "%s: setup %.3f ns, now %.3f ns behind %s (%s)" $data_name $before \
    [get_property [get_pins $data_name] slack_max] [$buffer getName] $chosen]
}
puts "$read_delays SRAM read registers delayed"

# Repair setup on the max RC view, which read the partition's worst path
# within 5 ps of sign-off (-0.070 against -0.065 ns, run record 11): a
# clock gate's enable behind the reset synchronizer's buf_1 fanout chain,
# which an antenna diode's load had tipped over. The margin is 0.15 ns:
# on build T6 sign-off read the APB read path u_apb/reg_addr[3] to
# u_regs/reg_rdata[13] at -0.031 ns, where this stage's repair had left
# +0.054 ns before its reroute (run record 13).
repair_timing -setup -setup_margin [expr {$top_steps ? 0.15 : 0.05}] -verbose

# Repair hold behind the drivers sized up above, with a margin for the
# fast corner's minimum RC, which this view does not time: the stage sized
# u_raw0/place5943 up to buf_4 for slew at u_raw0's address pins, and
# sign-off read hold at A_ADDR[1] at -0.080 ns (run record 12, build A)
repair_timing -hold -hold_margin 0.1 -verbose

# Legalize and reroute what changed, then fill and protect long wires
legalize_edited
reroute_edited $stem
filler_placement $filler_cells
protect_rerouted $stem 3

# Time the rerouted layout again at both corners, choose each port delay
# cell anew on its routed wires, repair the hold misses left, and route
# again, for up to two rounds. Repair above sees no wire on the nets of
# the cells that this stage adds (EST-0027): build C1's delay cell
# port_delay_1915047 was legalized 190 um from the leaf buffer that it
# drives, its 81 fF output turned a lift of 0.22 ns into 0.73 ns, and
# sign-off read hold from smp_data[16] at -0.139 ns at the slow corner,
# 13 to 22 inputs missing at each corner, where this view had read +0.1
# ns (run record 16). Hold buffers alone for those misses, 29 in the pin
# field, stalled the reroute at 3,100 router markers. A new cell keeps its
# cell's footprint or a narrower one, so that it stays where it is: of
# the cells that keep the earliest register behind it inside the window,
# the one that leaves the latest register earliest.
proc port_delay_choices {} {
  set mean [mean_arrival [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered]]
  set choices [dict create]
  dict for {name leaf_pins} $::port_delays {
    set inst [[ord::get_db_block] findInst $name]
    set current [[$inst getMaster] getName]
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach cell [concat $current {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}] {
      if {[[[ord::get_db] findMaster $cell] getWidth] > $width} {
        continue
      }
      replace_cell $name $cell
      set arrivals [lmap leaf $leaf_pins {get_property [get_pins $leaf] arrival_max_rise}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      if {$earliest >= $mean - $::fix_port_window && ($best eq "" || $latest < [lindex $best 2])} {
        set best [list $cell $earliest $latest]
      }
    }
    replace_cell $name $current
    if {$best ne "" && [lindex $best 0] ne $current} {
      dict set choices $name [lindex $best 0]
      puts [format "%s: %s to %s, registers behind it %.3f to %.3f ns, mean %.3f ns" $name $current {*}$best $mean]
    }
  }
  return $choices
}
for {set round 1} {$round <= 2} {incr round} {
  write_db ${stem}_hold$round.odb
  extract_corners ${stem}_hold$round.odb ${stem}_hold$round
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set choices [port_delay_choices]
  puts [format "hold round %d: worst hold %.3f ns on the rerouted layout, %d port delay cells to change" \
    $round $worst_hold [dict size $choices]]
  if {$worst_hold >= 0.03 && ![dict size $choices]} {
    break
  }
  note_layout
  remove_fillers
  global_route -start_incremental
  dict for {name cell} $choices {
    replace_cell $name $cell
  }
  set worst_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "hold round %d: worst hold %.3f ns with the port delay cells changed" $round $worst_hold]
  if {$worst_hold < 0.03} {
    repair_timing -hold -hold_margin 0.05 -verbose
  }
  legalize_edited
  reroute_edited ${stem}_hold$round
  filler_placement $filler_cells
  repair_routed_antennas ${stem}_hold$round 1
}

# Check the drivers again on the rerouted layout, extracted at max RC, and
# size up each driver of a net within 2% of its capacitance or slew limit;
# then legalize and reroute those cells, for up to two rounds. Repair
# above works on the layout before its reroute, and build T7b left one top
# register output, east_cfg_data[14], at 300.3 fF against 300 in
# sign-off (run record 13). The report lists the 2,000 pins nearest their
# limits, not the violators: a violators report leaves out a miss as small
# as that one, which OpenSTA compares as equal to the limit (run record
# 14). The partition checks its drivers too: build C3's left the output
# port buffer output7934 at 300.2 fF against 300 in sign-off (run record
# 20).
proc over_limit_drivers {report margin} {
  report_check_types -max_capacitance -max_slew -max_count 2000 -no_line_splits -digits 4 > $report
  set channel [open $report]
  set drivers {}
  set ::near_loads {}
  set near 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$} $line -> name limit slack]} {
      continue
    }
    if {$slack >= $margin * $limit} {
      continue
    }
    incr near
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[set port [[ord::get_db_block] findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } else {
      error "over_limit_drivers: no pin or port $name in the design"
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        dict set drivers [[$term getInst] getName] [$term getInst]
        if {[llength $pin] && [get_property $pin direction] eq "input"} {
          dict lappend ::near_loads [[$term getInst] getName] $name
        }
      }
    }
  }
  close $channel
  puts "$near pins within [expr {$margin * 100}]% of a capacitance or slew limit"
  return $drivers
}
for {set round 1} {$round <= 2} {incr round} {
  write_db ${stem}_check$round.odb
  exec env LEVEL=$level NUM_THREADS=$::env(NUM_THREADS) EXTRACT_CAP_FACTOR=1.12 STAGE_INPUT=${stem}_check$round.odb \
    STAGE_OUTPUT=${stem}_check$round.spef openroad -exit -no_init -threads $::env(NUM_THREADS) flow/stages/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow ${stem}_check$round.spef
  set drivers [over_limit_drivers ${stem}_check${round}_limits.rpt 0.02]
  puts "check round $round: [dict size $drivers] drivers near a limit after the reroute"
  if {![dict size $drivers]} {
    break
  }
  note_layout
  remove_fillers
  global_route -start_incremental
  dict for {name inst} $drivers {
    set stronger [stronger_master [$inst getMaster]]
    if {$stronger ne ""} {
      puts "$name: [[$inst getMaster] getName] to [$stronger getName]"
      $inst swapMaster $stronger
      continue
    }
    puts "no stronger cell for $name ([[$inst getMaster] getName])"

    # Split the routed net of a strongest driver in front of each load
    # near its slew limit, as above. Build C2's top left u_apb/wire7015/A
    # behind the buf_16 wire16426 at 2.531 ns against 2.507 in sign-off,
    # through both rounds (run record 20).
    foreach load [expr {[dict exists $::near_loads $name] ? [dict get $::near_loads $name] : {}}] {
      split_long_route $load
    }
  }
  legalize_edited
  reroute_edited ${stem}_check$round
  filler_placement $filler_cells
  repair_routed_antennas ${stem}_check$round 1
}
estimate_parasitics -global_routing
report_stage "after last fixes"
save_stage
