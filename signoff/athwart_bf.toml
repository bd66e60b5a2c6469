# Athwart-BF top-level sign-off
include = "signoff/athwart_bf.limits.toml"
design = "design.json"

[files]
synth = "build/athwart_bf/synth.v"
odb = "build/athwart_bf/6_final.odb"
gds = "build/athwart_bf/6_final.gds"

# The mbist and tap modes share func's case analysis, because the BIST
# and TAP data-register selects are registers
[[mode]]
name = "func"
sdc = ["constraints/athwart_bf/clock_core.sdc", "constraints/athwart_bf/mode_func.sdc", "constraints/athwart_bf/partitions.sdc", "constraints/athwart_bf/crossings.sdc", "constraints/athwart_bf/drivers.sdc", "constraints/athwart_bf/interface.sdc", "constraints/athwart_bf/scan.sdc", "constraints/athwart_bf/reset.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/athwart_bf/clock_shift.sdc", "constraints/athwart_bf/mode_shift.sdc", "constraints/athwart_bf/partitions.sdc", "constraints/athwart_bf/drivers.sdc", "constraints/athwart_bf/interface.sdc", "constraints/athwart_bf/scan.sdc", "constraints/athwart_bf/reset_scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/athwart_bf/clock_core.sdc", "constraints/athwart_bf/mode_capture.sdc", "constraints/athwart_bf/partitions.sdc", "constraints/athwart_bf/crossings.sdc", "constraints/athwart_bf/drivers.sdc", "constraints/athwart_bf/interface.sdc", "constraints/athwart_bf/scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/athwart_bf/clock_core.sdc", "constraints/athwart_bf/mode_func.sdc", "constraints/athwart_bf/partitions.sdc", "constraints/athwart_bf/crossings.sdc", "constraints/athwart_bf/drivers.sdc", "constraints/athwart_bf/interface.sdc", "constraints/athwart_bf/scan.sdc", "constraints/athwart_bf/reset.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/athwart_bf/clock_core.sdc", "constraints/athwart_bf/mode_func.sdc", "constraints/athwart_bf/partitions.sdc", "constraints/athwart_bf/crossings.sdc", "constraints/athwart_bf/drivers.sdc", "constraints/athwart_bf/interface.sdc", "constraints/athwart_bf/scan.sdc", "constraints/athwart_bf/reset.sdc"]

# Ports that the locked limits leave out, budgeted from the requirements:
# in shift the functional interfaces keep their own budgets, and every other
# pin (irq with APB, trst_n with the TAP, the resets, the scan pins outside
# shift, and the clocks' drivers) takes 45% of its clock's period
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axis_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v"]

# The partition, hardened and placed four times
[[macro]]
name = "bf_part"
lef = "build/bf_part/abstract/bf_part.lef"
gds = "build/bf_part/6_final.gds"
lib = { slow = "build/bf_part/abstract/bf_part_slow.lib", typical = "build/bf_part/abstract/bf_part_typ.lib", fast = "build/bf_part/abstract/bf_part_fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "the APB slave follows the transfer phases from apb_psel and its registers are 32-bit words, so the access phase and the byte offset are not read (Athwart-BF specification, section Resets)"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches (sg13g2_dllrq_1) where a chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement; the RTL ties scan_out low"
