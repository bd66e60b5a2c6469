# bf_part constraints for its timing views

# Leave out the input drivers, which write_timing_model would count into
# every arc, and time the paths as the flow does
source constraints/bf_part/clock_core.sdc
source constraints/bf_part/interface.sdc
source constraints/bf_part/scan.sdc
source constraints/bf_part/reset.sdc
