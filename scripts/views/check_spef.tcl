# Hand-off SPEF against the hand-off netlist

# Run from the project's root in sta:
#   CHECK_SPEF="SLOW TYP FAST" CHECK_NETLIST=build/handoff/athwart_bf/athwart_bf.v sta -no_init -exit scripts/views/check_spef.tcl
# The three files are the slow, typical and fast corners' SPEF, in that
# order. HANDOFF_PARTITION_SOURCE names the partition's views, which
# stand in for its copies.
source flow/stages/handoff_common.tcl
set spefs $::env(CHECK_SPEF)
set netlist $::env(CHECK_NETLIST)

# Capacitance of each corner against the typical one, and the allowed
# relative difference
set scales {slow 1.12 typ 1.0 fast 0.88}
set tolerance 0.002
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

if {[llength $spefs] != 3} {
  puts "FAIL spef: three files expected, slow, typical and fast, not $spefs"
  exit 1
}
foreach file [concat $spefs [list $netlist]] {
  if {![file exists $file]} {
    puts "FAIL spef: $file is missing"
    exit 1
  }
}

# Annotate the netlist at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    read_liberty -corner $corner $library
  }
}
read_verilog $netlist
link_design $design
foreach corner $corners spef $spefs {
  read_spef -name $corner -corner $corner $spef
}

# Every driver that the SPEF leaves out must drive nothing: a pin with no
# net, or a net with no load
foreach corner $corners spef $spefs {
  with_output_to_variable report [list report_parasitic_annotation -name $corner -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $report -> count] \
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail "$corner: no annotation report for $spef"
    continue
  }
  set idle 0
  foreach line [lrange [split $report \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      fail "$corner: unannotated driver $name is not in the netlist"
      continue
    }
    set loads {}
    if {[llength $net] && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {[llength $loads]} {
      fail "$corner: $name drives [llength $loads] loads and has no parasitics in $spef"
    } else {
      incr idle
    }
  }
  if {$partial} {
    fail "$corner: $partial drivers partly annotated in $spef"
  }
  puts "$corner: $spef annotates every driver with a load; $idle drivers with no load have none"
}

# Read each net's total capacitance from a SPEF file, by net name
proc net_totals {file} {
  set channel [open $file]
  set names {}
  set totals {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET (\S+) (\S+)} $line -> net total]} {
      if {[dict exists $names $net]} {
        set net [dict get $names $net]
      }
      dict set totals $net $total
    } elseif {[regexp {^(\*\d+) (\S+)$} $line -> key name]} {
      dict set names $key $name
    }
  }
  close $channel
  return $totals
}

# Hold each corner's capacitance to the typical one, net by net
set typical [net_totals [lindex $spefs 1]]
foreach corner {slow fast} spef [list [lindex $spefs 0] [lindex $spefs 2]] {
  set totals [net_totals $spef]
  set scale [dict get $scales $corner]
  set worst 0.0
  set compared 0
  if {[dict size $totals] != [dict size $typical]} {
    fail "$corner: [dict size $totals] nets in $spef, [dict size $typical] in the typical SPEF"
  }
  dict for {net total} $typical {
    if {![dict exists $totals $net]} {
      fail "$corner: $net has no parasitics in $spef"
      continue
    }
    if {$total < 1e-6} {
      continue
    }
    incr compared
    set off [expr {[dict get $totals $net] / $total / $scale - 1.0}]
    if {abs($off) > abs($worst)} {
      set worst $off
    }
  }
  if {abs($worst) > $tolerance || !$compared} {
    fail [format "%s: capacitance %.4f times the typical at worst, %.2f expected" $corner [expr {$scale * (1 + $worst)}] $scale]
  } else {
    puts [format "%s: %d nets at %.2f times the typical capacitance, within %.1f%%" $corner $compared $scale [expr {100 * $tolerance}]]
  }
}

if {$failures} {
  puts "FAIL spef: $failures failures"
  exit 1
}
puts "PASS spef: [join $spefs {, }]"
