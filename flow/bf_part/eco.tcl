# bf_part timing ECO settings

# Sign-off's slow corner reads 0.63 ns worse than this stage's nominal
# extraction, since it scales wire capacitance by 1.12, and its fast corner
# with minimum RC found hold misses of 0.045 ns that this stage had met at
# 0.05 ns. Repair with margins that cover both.
set eco_setup_margin 0.65
set eco_hold_margin 0.1
