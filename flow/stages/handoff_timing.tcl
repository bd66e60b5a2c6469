# Hand-off timing view of one corner

# Write one corner per session, since with several corners loaded every
# view gets the slow corner's clock-to-output
source flow/stages/handoff_common.tcl
set corner $::env(CORNER)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $top_source/6_final.odb

# Read the func mode's hand-off constraints without their input drivers.
# write_timing_model would count the clock port's driving cell into every
# arc.
set channel [open $output/constraints/${design}_func.sdc]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set lines [lmap line [split $text \n] {
  expr {[lindex [split [string trim $line]] 0] eq "set_driving_cell" ? [continue] : $line}
}]
set views_channel [file tempfile views_sdc view.sdc]
puts $views_channel [join $lines \n]
close $views_channel
read_sdc $views_sdc
file delete $views_sdc

# Read the parasitics after the loads, which are timed wrongly when set
# after them
read_spef $output/${design}_$corner.spef

set target $output/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $target
report_clock_latency

# Write each clock tree path as this session times it, without derates.
# write_timing_model gave release 1.0's slow view a latest rising clk
# path of 2.58 ns, the partitions' clock pins alone, where the top's
# registers and SRAMs reach 5.73 ns; its 15 other clock tree path values
# matched this session's own to 0.01 ps (run record 12).
unset_timing_derate
set tree_paths [clock_tree_paths]
proc rewrite_clock_tree_paths {text} {
  set pin ""
  set sense ""
  set type ""
  set table ""
  set lines {}
  set compared 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
      set sense ""
      set type ""
    } elseif {[regexp {^\s*timing_sense : (\w+);$} $line -> sense]} {
    } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(scalar\) \{$} $line -> table]} {
    } elseif {[string match *_clock_tree_path $type] && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
      set key [list $pin $type $sense [string range $table 5 end]]
      if {![dict exists $::tree_paths $key]} {
        error "the model's clock tree path $key is not timed in this session"
      }
      set measured [dict get $::tree_paths $key]
      incr compared
      if {abs($measured - $value) > 0.001} {
        puts [format "clock tree path %s: %.5f ns in the model, %.5f ns in this session, written" $key $value $measured]
        set line [format "%s%.5f%s" $head $measured $tail]
      }
    }
    lappend lines $line
  }
  if {$compared != [dict size $::tree_paths]} {
    error "the model has $compared clock tree path values, this session times [dict size $::tree_paths]"
  }
  puts "compared $compared clock tree path values with this session's"
  return [join $lines \n]
}

# Declare the supply ports as supply pins, which the model writes as
# plain inputs
set channel [open $target]
set text [read $channel]
close $channel
set text [rewrite_clock_tree_paths $text]
regexp {nom_voltage\s*:\s*([\d.]+)\s*;} $text -> voltage
set text [regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n"]
foreach {pin type} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$pin\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regsub $pattern $text "pg_pin(\"$pin\") {\n      voltage_name : $pin;\n      pg_type : $type;\n    }" text]} {
    error "$target has no plain input pin $pin to declare as a supply"
  }
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "wrote $target"
