# Athwart-BF partition sign-off
include = "signoff/bf_part.limits.toml"
design = "designs/bf_part.json"

[files]
synth = "build/bf_part/synth.v"
odb = "build/bf_part/6_final.odb"
gds = "build/bf_part/6_final.gds"

# The mbist and tap modes share func's case analysis, because their
# selects are registers inside the partition
[[mode]]
name = "func"
sdc = ["constraints/bf_part/clock_core.sdc", "constraints/bf_part/mode_func.sdc", "constraints/bf_part/drivers.sdc", "constraints/bf_part/interface.sdc", "constraints/bf_part/scan.sdc", "constraints/bf_part/reset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bf_part/clock_shift.sdc", "constraints/bf_part/mode_shift.sdc", "constraints/bf_part/drivers.sdc", "constraints/bf_part/interface.sdc", "constraints/bf_part/scan.sdc", "constraints/bf_part/reset_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bf_part/clock_core.sdc", "constraints/bf_part/mode_capture.sdc", "constraints/bf_part/drivers.sdc", "constraints/bf_part/interface.sdc", "constraints/bf_part/scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bf_part/clock_core.sdc", "constraints/bf_part/mode_func.sdc", "constraints/bf_part/drivers.sdc", "constraints/bf_part/interface.sdc", "constraints/bf_part/scan.sdc", "constraints/bf_part/reset.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/bf_part/clock_core.sdc", "constraints/bf_part/mode_func.sdc", "constraints/bf_part/drivers.sdc", "constraints/bf_part/interface.sdc", "constraints/bf_part/scan.sdc", "constraints/bf_part/reset.sdc"]

# The partition's share of each boundary path is 40% of the period, so
# the top takes 60% outside it
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# Memories of the top, which the bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

# The partition's reset enters through its own two-stage synchronizer,
# asserted at once and released on clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func", "mbist", "tap"]
reason = "rst_n is asynchronous to clk; the synchronizer releases it after two clk edges"

[[allow]]
what = "constant_output"
names = ["psum_data[56]", "psum_data[113]"]
reason = "the top bit of each 19-bit amplitude field (fields 2 and 5) is its zero extension: amplitudes add unsigned"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

# Bits 0 to 8 of the fourth stream's next-word accumulator keep the low
# bits of ROUND_BIAS (256) from the first shot start on, and synthesis
# replaced them by constants despite the keep attribute. Bit 8 is 1, so
# the register that the RTL keeps there has no partner, and the
# current-word accumulator's bit 8, which takes it at each word's end, is
# compared on the random runs.
[[retimed]]
registers = ["g_frontend*.u_frontend.acc_next[3][8]"]
reason = "synthesis replaces the register by the constant 1 that it holds from the first shot start (bit 8 of ROUND_BIAS)"

# The sign extension of each signed field of the partial sums (bits 18, 37,
# 75 and 94) is a register of its own in the RTL that always holds the
# same value as the field's sign bit one place below; synthesis merged each
# into the sign bit's register, whose output drives both ports through a
# buffer, and the ECO's repair may clone that register. The ports then
# rest on the random runs.
[[retimed]]
registers = ["psum_data[18]", "psum_data[37]", "psum_data[75]", "psum_data[94]"]
reason = "synthesis merges each sign-extension register into the sign bit's register, which holds the same value"
