# Scan chain definitions

source [file join [file dirname [info script]] .. netsim common.tcl]

set usage "usage: tclsh scripts/chains/write_chains.tcl bf_part NETLIST OUTPUT | athwart_bf NETLIST PARTITION_NETLIST OUTPUT"
set level [lindex $argv 0]
if {$level eq "bf_part" && [llength $argv] == 3} {
  lassign $argv level netlist output
  set sources [list $netlist]
} elseif {$level eq "athwart_bf" && [llength $argv] == 4} {
  lassign $argv level netlist partition_netlist output
  set sources [list $netlist $partition_netlist]
} else {
  puts $usage
  exit 2
}
set check "write chains $level"
set script scripts/chains/write_chains.tcl

proc fail {message} {
  verdict $::check 0 $message
}

# Cell functions from the kit's Liberty
proc read_cells {path} {
  global cells
  require_file $::check $path
  set stack {}
  set cell ""
  set pin ""
  foreach line [lines_of $path] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\((.*)\)\s*\{$} $line -> group name]} {
      set name [string trim $name {" }]
      lappend stack $group
      set depth [llength $stack]
      if {$group eq "cell" && $depth == 2} {
        set cell $name
        dict set cells $cell {}
      } elseif {$group eq "pin" && $depth == 3} {
        set pin $name
      } elseif {$group in {ff latch} && $depth == 3} {
        dict set cells $cell $group {}
      }
      continue
    }
    if {[regexp {^(\w+)\s*\{} $line -> group]} {
      lappend stack $group
      continue
    }
    if {[string match "\}*" $line]} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {$cell eq "" || ![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
      continue
    }
    set depth [llength $stack]
    set owner [lindex $stack end]
    if {$depth == 3 && $owner eq "pin" && $key in {direction function clock_gate_out_pin clock_gate_clock_pin}} {
      dict set cells $cell pins $pin $key [string trim $value]
    } elseif {$depth == 3 && $owner in {ff latch} && $key in {clocked_on next_state enable data_in}} {
      dict set cells $cell $owner $key [string map {" " ""} $value]
    }
  }
  if {![dict exists $cells sg13g2_sdfrbpq_1 ff]} {
    fail "no scan flip-flop read from $path"
  }
}

proc cell_pins {master} {
  if {![dict exists $::cells $master pins]} {
    return {}
  }
  return [dict get $::cells $master pins]
}

# Role of a cell on a scan or clock path, with the input it passes on
proc role {master output} {
  global cells
  if {![dict exists $cells $master]} {
    return [list other]
  }
  set pins [cell_pins $master]
  if {[dict exists $cells $master ff]} {
    return [list flop]
  }
  if {[dict exists $cells $master latch]} {
    return [list latch]
  }
  if {[dict exists $pins $output clock_gate_out_pin]} {
    dict for {name attributes} $pins {
      if {[dict exists $attributes clock_gate_clock_pin]} {
        return [list gate $name]
      }
    }
  }
  if {![dict exists $pins $output function]} {
    return [list other]
  }
  set function [string map {" " ""} [dict get $pins $output function]]
  if {[regexp {^\(?(\w+)\)?$} $function -> input] && [dict exists $pins $input]} {
    return [list buffer $input]
  }
  if {[regexp {^!\(?(\w+)\)?$} $function -> input] && [dict exists $pins $input]} {
    return [list inverter $input]
  }
  return [list other]
}

# Netlist names: an escaped identifier that needs no escape is the plain one
proc net_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
    if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $text]} {
      return "\\$text"
    }
  }
  return $text
}

# The bits that a connection names, most significant first
proc connection_bits {text width} {
  set text [string trim $text]
  if {[regexp {^\{(.*)\}$} $text -> inner]} {
    return [lmap part [split $inner ,] {net_name $part}]
  }
  if {$width == 1 || $text eq ""} {
    return [list [net_name $text]]
  }
  set name [net_name $text]
  return [lmap bit [lreverse [lsearch -all [lrepeat $width x] x]] {string cat $name "\[$bit\]"}]
}

# Read a flat netlist into the array netlist_KEY
proc read_netlist {key path} {
  upvar #0 netlist_$key netlist
  note "reading $path"
  set text [join [lines_of $path] " "]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {\(\*.*?\*\)} $text {} text
  if {[regexp {\\[^\s]*;} $text]} {
    fail "$path has an escaped name with a semicolon, which this reader cannot split"
  }
  set netlist(instances) {}
  set netlist(ports) {}
  set instances 0
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    regsub {^endmodule\s*} $statement {} statement
    if {$statement eq ""} {
      continue
    }
    if {[regexp {^module\s+(\S+)} $statement -> name]} {
      set netlist(module) $name
      continue
    }
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> direction msb lsb names]} {
      foreach name [split $names ,] {
        set name [net_name $name]
        if {$msb eq ""} {
          set bits [list $name]
        } else {
          set step [expr {$msb >= $lsb ? -1 : 1}]
          set bits {}
          for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
            lappend bits "$name\[$bit\]"
          }
        }
        dict set netlist(ports) $name [list $direction $bits]
        if {$direction eq "input"} {
          foreach bit $bits {
            set netlist(driver,$bit) [list port $bit]
          }
        }
      }
      continue
    }
    if {[regexp {^(wire|reg|supply0|supply1|tri)\s} $statement]} {
      continue
    }
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
      set netlist(driver,[net_name $left]) [list assign [net_name $right]]
      continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
      fail "cannot read the statement '[string range $statement 0 80]' in $path"
    }
    set name [string trimleft [net_name $name] \\]
    set pins {}
    foreach {match pin connection} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
      dict set pins $pin [string trim $connection]
    }
    set netlist(master,$name) $master
    set netlist(pins,$name) $pins
    lappend netlist(instances) $name
    incr instances
  }
  if {![info exists netlist(module)] || $instances == 0} {
    fail "no module with instances in $path"
  }
  note "$netlist(module): $instances instances, [dict size $netlist(ports)] ports"
}

# Register every output pin as its net's driver. A partition instance
# takes its pins' directions and widths from the partition's own netlist.
proc index_drivers {key {blocks {}}} {
  upvar #0 netlist_$key netlist
  foreach name $netlist(instances) {
    set master $netlist(master,$name)
    set expanded {}
    if {[dict exists $blocks $master]} {
      dict for {pin connection} $netlist(pins,$name) {
        if {![dict exists $blocks $master $pin]} {
          fail "$name ($master) has a pin $pin that $master does not declare"
        }
        lassign [dict get $blocks $master $pin] direction bits
        set nets [connection_bits $connection [llength $bits]]
        if {[llength $nets] != [llength $bits]} {
          fail "$name/$pin connects [llength $nets] bits to a port of [llength $bits]"
        }
        foreach bit $bits net $nets {
          dict set expanded $bit $net
          if {$direction eq "output" && $net ne ""} {
            set netlist(driver,$net) [list pin $name $bit]
          }
        }
      }
      set netlist(pins,$name) $expanded
      continue
    }
    set pins [cell_pins $master]
    dict for {pin connection} $netlist(pins,$name) {
      set net [net_name $connection]
      dict set expanded $pin $net
      if {$net ne "" && [dict exists $pins $pin direction] && [dict get $pins $pin direction] eq "output"} {
        set netlist(driver,$net) [list pin $name $pin]
      }
    }
    set netlist(pins,$name) $expanded
  }
}

proc pin_net {key name pin} {
  upvar #0 netlist_$key netlist
  if {![dict exists $netlist(pins,$name) $pin]} {
    return ""
  }
  return [dict get $netlist(pins,$name) $pin]
}

# Trace a clock pin back to an input port through buffers, inverters and
# clock gates. Returns the port and the number of inversions on the way.
proc clock_root {key name pin} {
  upvar #0 netlist_$key netlist
  set net [pin_net $key $name $pin]
  set inversions 0
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "" || ![info exists netlist(driver,$net)]} {
      fail "the clock of $name stops at net '$net', which has no driver"
    }
    lassign $netlist(driver,$net) kind driver output
    switch $kind {
      port {
        return [list $driver $inversions]
      }
      assign {
        set net $driver
        continue
      }
    }
    set master $netlist(master,$driver)
    lassign [role $master $output] action input
    switch $action {
      buffer -
      gate {
      }
      inverter {
        incr inversions
      }
      default {
        fail "the clock of $name passes through $driver ($master), which is not a buffer, inverter or clock gate"
      }
    }
    set net [pin_net $key $driver $input]
  }
  fail "the clock of $name is not traced to a port within 64 cells"
}

# Follow buffers back to a flip-flop, latch, partition pin or input port
proc scan_driver {key net} {
  upvar #0 netlist_$key netlist
  for {set step 0} {$step < 256} {incr step} {
    if {$net eq "" || ![info exists netlist(driver,$net)]} {
      fail "the chain breaks at net '$net', which has no driver"
    }
    lassign $netlist(driver,$net) kind driver output
    switch $kind {
      port {
        return [list port $driver]
      }
      assign {
        set net $driver
        continue
      }
    }
    set master $netlist(master,$driver)
    lassign [role $master $output] action input
    switch $action {
      buffer {
        set net [pin_net $key $driver $input]
      }
      flop -
      latch {
        if {[dict get [cell_pins $master] $output function] ne "IQ"} {
          fail "the chain leaves $driver ($master) at its inverted output $output"
        }
        return [list $action $driver]
      }
      inverter {
        fail "the chain inverts at $driver ($master), which the chain file does not describe"
      }
      default {
        if {[info exists ::blocks] && [dict exists $::blocks $master]} {
          return [list block $driver $output]
        }
        fail "the chain passes through $driver ($master), which is not a buffer"
      }
    }
  }
  fail "the chain is not traced through 256 buffers from net '$net'"
}

# Data pin of a scan element in shift
proc scan_input {master kind} {
  if {$kind eq "latch"} {
    return [dict get $::cells $master latch data_in]
  }
  if {[dict exists [cell_pins $master] SCD]} {
    return SCD
  }
  fail "$master is a flip-flop without a scan input on a chain"
}

# Clock port and active edge of a flip-flop, or transparent level of a latch
proc element_clock {key name kind} {
  upvar #0 netlist_$key netlist
  set master $netlist(master,$name)
  if {$kind eq "flop"} {
    set active [dict get $::cells $master ff clocked_on]
  } else {
    set active [dict get $::cells $master latch enable]
  }
  set inverted [regsub {^!} $active {} pin]
  lassign [clock_root $key $name $pin] port inversions
  return [list $port [expr {($inversions + $inverted) % 2}]]
}

# Walk a segment back from its scan output. Returns the start and the
# elements in shift order, each as kind, instance, clock port and edge
# parity (1 for a falling edge or a latch open while its clock is low).
proc trace_segment {key out_net} {
  upvar #0 netlist_$key netlist
  set elements {}
  set seen {}
  set net $out_net
  while 1 {
    set found [scan_driver $key $net]
    lassign $found kind name pin
    if {$kind eq "port"} {
      return [list $name [lreverse $elements]]
    }
    if {$kind eq "block"} {
      return [list [list block $name $pin] [lreverse $elements]]
    }
    if {[dict exists $seen $name]} {
      fail "the chain through $name loops"
    }
    dict set seen $name 1
    lassign [element_clock $key $name $kind] port inverted
    lappend elements [list $kind $name $port $inverted]
    set net [pin_net $key $name [scan_input $netlist(master,$name) $kind]]
  }
}

# Read the kit's cells and the netlists
read_cells $cell_library
set level_netlist [netlist_of $check $netlist $level]
read_netlist level $level_netlist
if {$netlist_level(module) ne $level} {
  fail "$level_netlist holds module $netlist_level(module), not $level"
}
set blocks {}
if {$level eq "athwart_bf"} {
  set part_netlist [netlist_of $check $partition_netlist bf_part]
  read_netlist part $part_netlist
  if {$netlist_part(module) ne "bf_part"} {
    fail "$part_netlist holds module $netlist_part(module), not bf_part"
  }
  index_drivers part
  dict set blocks bf_part $netlist_part(ports)
}
index_drivers level $blocks

# Scan ports of the level
set chains [llength [lindex [dict get $netlist_level(ports) scan_out] 1]]
set expected [dict get {bf_part 4 athwart_bf 16} $level]
if {$chains != $expected} {
  fail "$level has $chains scan outputs, not $expected"
}

# Trace each chain back from its scan output, entering a partition
# through its scan_out pin. A partition's segments are traced once in its
# own netlist and serve every instance.
set own_block [expr {$level eq "bf_part" ? "bf_part" : "top"}]
set partition_segments {}
set records {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set segments {}
  set net "scan_out\[$chain\]"
  set to $net
  while 1 {
    lassign [trace_segment level $net] start elements
    if {[llength $start] == 1} {
      set segments [linsert $segments 0 [list $own_block $start $to $elements]]
      break
    }
    lassign $start - instance pin
    if {[llength $elements]} {
      set segments [linsert $segments 0 [list $own_block "$instance/$pin" $to $elements]]
    }
    if {![dict exists $partition_segments $pin]} {
      lassign [trace_segment part $pin] part_start part_elements
      if {[llength $part_start] != 1} {
        fail "segment $pin of bf_part does not start at a port"
      }
      dict set partition_segments $pin [list $part_start $part_elements]
    }
    lassign [dict get $partition_segments $pin] part_start part_elements
    lassign [clock_root level $instance clk] top_port top_inversions
    set block_elements {}
    foreach element $part_elements {
      lassign $element kind name port flip
      if {$port ne "clk"} {
        fail "$name in bf_part is clocked from $port, not clk"
      }
      lappend block_elements [list $kind $name $top_port [expr {($flip + $top_inversions) % 2}]]
    }
    set segments [linsert $segments 0 [list $instance "$instance/$part_start" "$instance/$pin" $block_elements]]
    set net [pin_net level $instance $part_start]
    set to "$instance/$part_start"
  }
  if {[lindex $segments 0 1] ne "scan_in\[$chain\]"} {
    fail "the chain to scan_out\[$chain\] starts at [lindex $segments 0 1], not at scan_in\[$chain\]"
  }
  dict set records $chain $segments
}

# Time at which an element takes a bit, in half periods of the shift clock
# with rising edges at even times. scan_in changes after a falling edge
# (time -1). A flip-flop takes its input at its next edge strictly later,
# and a latch passes it at once while open, else when it opens.
proc shift_time {previous kind flip} {
  if {$kind eq "flop"} {
    set time [expr {$previous + 1}]
    if {($time & 1) != $flip} {
      incr time
    }
    return $time
  }
  if {($previous & 1) == $flip} {
    return $previous
  }
  return [expr {$previous + 1}]
}

# Collect lines
set lines {}
lappend lines "# $level scan chains"
lappend lines "# Generated by $script from [join $sources { and }]."
lappend lines "# Do not edit. The format is described in the Athwart-BF interface, section Scan chain file."
lappend lines "design $level"
lappend lines "chains $chains"
foreach source $sources {
  lappend lines "source $source"
}
lappend lines ""
lappend lines "# test settings"
set settings [dict get {
  bf_part {
    pin {shift {scan_mode 1 scan_en 1 rst_n 1} capture {scan_mode 1 scan_en 0 rst_n 1}}
    reset {{rst_n bypass u_reset_sync clk}}
  }
  athwart_bf {
    pin {
      shift {scan_mode 1 scan_en 1 rst_n 1 presetn 1 trst_n 1}
      capture {scan_mode 1 scan_en 0 rst_n 1 presetn 1 trst_n 1}
    }
    reset {
      {rst_n bypass u_core_reset clk}
      {rst_n bypass u_part0/u_reset_sync clk}
      {rst_n bypass u_part1/u_reset_sync clk}
      {rst_n bypass u_part2/u_reset_sync clk}
      {rst_n bypass u_part3/u_reset_sync clk}
      {rst_n bypass u_apb/u_core_reset pclk}
      {presetn bypass u_apb/u_apb_reset pclk}
      {trst_n direct u_tap tck}
    }
  }
} $level]

# Hold the pin settings to the case analysis of each mode's constraints
foreach mode {shift capture} {
  set sdc constraints/$level/mode_$mode.sdc
  require_file $check $sdc
  set pins [dict get $settings pin $mode]
  foreach {match value ports} [regexp -all -inline {set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} [join [lsearch -all -inline -not -regexp [lines_of $sdc] {^\s*#}] "\n"]] {
    foreach port $ports {
      if {![dict exists $pins $port] || [dict get $pins $port] != $value} {
        fail "$sdc sets $port to $value, which the chain file's $mode settings do not"
      }
    }
  }
  dict for {pin value} $pins {
    lappend lines "pin $mode $pin $value"
  }
}

# Take each mode's clocks from its constraints, with the waveform that
# create_clock gives by default
foreach {mode sdc} [list shift constraints/$level/clock_shift.sdc capture constraints/$level/clock_core.sdc] {
  require_file $check $sdc
  set found 0
  foreach line [lines_of $sdc] {
    if {![regexp {^\s*create_clock\s+(.*)$} $line -> arguments]} {
      continue
    }
    if {![regexp {\-name\s+(\S+)} $arguments -> clock] || ![regexp {\-period\s+([0-9.]+)} $arguments -> period]} {
      fail "cannot read '$line' in $sdc"
    }
    if {![regexp {\-waveform\s+\{\s*([0-9.]+)\s+([0-9.]+)\s*\}} $arguments -> rise fall]} {
      set rise 0.0
      set fall [expr {$period / 2.0}]
    }
    lappend lines "clock $mode $clock [expr {double($period)}] [expr {double($rise)}] [expr {double($fall)}]"
    incr found
  }
  if {$found == 0} {
    fail "no clock in $sdc"
  }
}

# Check each bypassed synchronizer against the netlist: both stages must
# be there, in the partition's netlist for a partition's own
foreach entry [dict get $settings reset] {
  lassign $entry port kind path clock
  if {$kind eq "bypass"} {
    set key level
    set local $path
    if {[regexp {^(u_part\d)/(.*)$} $path -> instance local]} {
      set key part
    }
    upvar #0 netlist_$key search
    foreach stage {stage1 stage2} {
      if {[lsearch -glob $search(instances) "$local/$stage\$*"] < 0} {
        fail "no $stage of the reset synchronizer $path in the netlist"
      }
    }
  }
  lappend lines "reset $port $kind $path $clock"
}

# Chains and cells
set total_flops 0
set total_latches 0
foreach chain [dict keys $records] {
  set time -1
  set position 0
  set flops 0
  set latches 0
  set cell_lines {}
  set segment_lines {}
  foreach segment [dict get $records $chain] {
    lassign $segment block from to elements
    set segment_flops 0
    set segment_latches 0
    foreach element $elements {
      lassign $element kind name port flip
      set time [shift_time $time $kind $flip]
      set cycle [expr {$time / 2 + 1}]
      if {$kind eq "flop"} {
        set edge [expr {$flip ? "fall" : "rise"}]
        incr segment_flops
      } else {
        set edge [expr {$flip ? "low" : "high"}]
        incr segment_latches
      }
      lappend cell_lines "cell $chain $position $cycle $block $kind $port $edge $name"
      incr position
    }
    lappend segment_lines "segment $chain $block $from $to $segment_flops $segment_latches"
    incr flops $segment_flops
    incr latches $segment_latches
  }
  set length [expr {$time / 2 + 1}]
  lappend lines ""
  lappend lines "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $flops $latches"
  lappend lines {*}$segment_lines {*}$cell_lines
  note "chain $chain: $length shift cycles, $flops flip-flops, $latches latches"
  incr total_flops $flops
  incr total_latches $latches
}

# Every flip-flop and latch of the netlists must be on a chain
set counted 0
foreach key [expr {$level eq "bf_part" ? {level} : {level part}}] copies [expr {$level eq "bf_part" ? {1} : {1 4}}] {
  upvar #0 netlist_$key search
  set count 0
  foreach name $search(instances) {
    if {[lindex [role $search(master,$name) Q] 0] in {flop latch}} {
      incr count
    }
  }
  incr counted [expr {$copies * $count}]
}
if {$counted != $total_flops + $total_latches} {
  fail "the chains hold [expr {$total_flops + $total_latches}] flip-flops and latches, the netlists $counted"
}

file mkdir [file dirname $output]
set handle [open $output.tmp w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $output.tmp $output
verdict $check 1 "$output: $chains chains, $total_flops flip-flops and $total_latches lockup latches, from [join $sources {, }]"
