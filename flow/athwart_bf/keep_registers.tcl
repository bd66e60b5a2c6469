# athwart_bf synthesis hook: keep every register

# Yosys merges registers that always hold the same value. Across the
# distribution branches it left one register of each broadcast and pixel
# pipeline stage to serve all four partitions, where the plan gives each
# branch its own near its partition, and sign-off's comparison with the
# RTL found 21 registers of the RTL without a partner (run record 06).
# Elaborate the processes (Tcl has a proc of its own) and mark every
# register to be kept as written.
yosys proc
setattr -set keep 1 t:*dff* t:*dffe* t:*aldff* t:*adff*
