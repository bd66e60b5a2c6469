# athwart_bf timing ECO settings

# Leave the routed top unrepaired. Its incremental global route stops on
# the congestion by the south pins (GRT-0232), and the misses there are
# detours of a few nets through the strip, which repair cannot mend.
set eco_repair 0
