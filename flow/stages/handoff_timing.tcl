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

# Declare the supply ports as supply pins, which the model writes as
# plain inputs
set channel [open $target]
set text [read $channel]
close $channel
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
