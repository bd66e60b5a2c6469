# bf_part pin placement

source flow/stages/common.tcl
open_stage

# Put every pin in one field at the west end of the north edge, where the
# top's wires arrive beside the partition's west column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_x1 [expr {[[$block getDieArea] xMin] / double($dbu)}]
set field_start [expr {$die_x1 + $pin_field_start}]
set field_end [expr {$field_start + $pin_field_length}]
set_io_pin_constraint -pin_names [get_ports *] -region top:$field_start-$field_end
place_pins -hor_layers Metal3 -ver_layers $pin_layers

save_stage
