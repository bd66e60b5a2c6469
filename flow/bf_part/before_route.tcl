# bf_part before global route

# Clock buffers within the fanout limit
source flow/stages/split_clock_fanout.tcl

# Legalize the split buffers
source flow/stages/clear_macros.tcl
detailed_placement -max_displacement $legalize_displacement
