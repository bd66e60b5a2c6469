# Netlist from a database

read_db $::env(NETSIM_DATABASE)

# Find the physical-only masters from the LEF data, since no Liberty is
# read: fillers, decaps, tap and antenna cells, and any master without a
# signal pin
set physical_types {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    set type [$master getType]
    set physical_type 0
    foreach pattern $physical_types {
      if {[string match $pattern $type]} {
        set physical_type 1
      }
    }
    if {$physical_type || $signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
puts "left out: [lsort $physical]"

write_verilog -remove_cells $physical $::env(NETSIM_NETLIST)
puts "wrote $::env(NETSIM_NETLIST)"
