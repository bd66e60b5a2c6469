# bf_part timing ECO settings

# Sign-off's slow corner reads 0.63 ns worse than this stage's nominal
# extraction, since it scales wire capacitance by 1.12, and its fast corner
# with minimum RC found hold misses of 0.045 ns that this stage had met at
# 0.05 ns. Repair with margins that cover both.
set eco_setup_margin 0.65
set eco_hold_margin 0.1

# The ECO's repairs see no wire on a net that they create or resize
# (EST-0027), so a buf_1 chosen for a long wire passed there and drove 0.9
# to 1.0 ns into SRAM inputs at sign-off. Repaired with buf_2 and stronger,
# the same routed partition ended at -0.213 ns of setup and 5 slew pins
# (worst 0.69 ns) in the flow's own extraction, against -0.352 ns and 7
# pins (worst 0.90 ns) (run record 10)
set eco_dont_use sg13g2_buf_1
