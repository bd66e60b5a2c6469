# Synthesis hook: keep every register

# Yosys merges registers that always hold the same value. At the top it
# left one register of each distribution branch's pipeline stage to serve
# all four partitions (21 RTL registers without a partner in sign-off's
# comparison, run record 06), and in the partition sign-off's comparison
# found 4 RTL registers without a partner (run record 07). Elaborate the
# processes (Tcl has a proc of its own) and mark every register to be kept
# as written.
yosys proc
setattr -set keep 1 t:*dff* t:*dffe* t:*aldff* t:*adff*
