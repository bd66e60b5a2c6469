# athwart_bf timing ECO settings

# Leave the routed top unrepaired in this pass. A trial on the previous
# layout repaired its misses (-2.575 ns in the flow) and had to route every
# net again, since the touched nets alone did not converge around the
# routed rest; with its antenna rounds that took over an hour.
set eco_repair 0
