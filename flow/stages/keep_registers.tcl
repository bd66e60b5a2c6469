# Synthesis hook: keep every register

# Yosys merges registers that always hold the same value. At the top it
# left one register of each distribution branch's pipeline stage to serve
# all four partitions (21 RTL registers without a partner in sign-off's
# comparison, run record 06), and in the partition sign-off's comparison
# found 4 RTL registers without a partner (run record 07). Elaborate the
# processes (Tcl has a proc of its own) and mark every register to be kept
# as written.
#
# Map the register arrays to flip-flops here as well, before the memory
# passes can run opt_mem: it removed the always-zero bit 0 of the
# partition's one-word arrays part_real and part_imag, so that the
# netlist's part_real[0][k] held the RTL's bit k+1 and sign-off's
# comparison, which pairs registers by name, found 206 registers differing
# (run record 08).
yosys proc
yosys memory_collect
yosys memory_map
setattr -set keep 1 t:*dff* t:*dffe* t:*aldff* t:*adff*
