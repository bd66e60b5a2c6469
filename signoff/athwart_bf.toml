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
reason = "lockup latches (sg13g2_dllrq_1, and sg13g2_dlhrq_1 before a falling-edge register) where a chain passes from one clock tree to another"

# Crossings at the top (Athwart-BF specification, section Clocks, resets
# and modes). Test modes come first: in scan mode the reset synchronizers
# pass the tester's reset straight through.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_apb.u_core_reset.stage1", "u_apb.u_core_reset.stage2", "u_apb.core_reset_seen"]
modes = ["shift", "capture"]
reason = "in scan mode bf_reset_sync passes rst_n to the pclk side directly, so the tester's reset reaches these flops and core_reset_seen, which samples the synchronizer's output; the tester holds rst_n steady through shift and capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_regs.irq_core", "u_mbist.mbist_status_toggle", "u_tap.mbist_request", "u_tap.mbist_status_ack"]
reason = "single-bit handshake levels and the interrupt, each into a two-stage bf_sync of the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func", "mbist", "tap"]
reason = "rst_n is asynchronous to clk; the top's synchronizer releases it after two clk edges"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb.u_apb_reset.stage1", "u_apb.u_apb_reset.stage2"]
modes = ["func", "mbist", "tap"]
reason = "presetn is asynchronous to pclk; the APB slave's synchronizer releases it after two pclk edges"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
to = ["u_apb.u_core_reset.stage1", "u_apb.u_core_reset.stage2"]
modes = ["func", "mbist", "tap"]
reason = "the core reset reaches the pclk side through a reset synchronizer of pclk, which asserts at once and releases after two pclk edges"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_part*.rst_n"]
modes = ["func", "mbist", "tap"]
reason = "each partition releases the rst_n it receives through its own synchronizer u_reset_sync, whose reset crossing is checked at the partition's level"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.mbist_status"]
to = ["u_tap.status"]
reason = "held data: bf_mbist holds the status word and toggles mbist_status_toggle, and the TAP loads it only when the synchronized toggle differs from its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_start", "u_tap.mbist_clear"]
to = ["u_mbist.command_start", "u_mbist.command_clear"]
reason = "held data: the TAP holds the command bits and toggles mbist_request, and bf_mbist loads them only on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["apb_pwrite", "apb_paddr", "apb_pwdata"]
to = ["u_apb.reg_write", "u_apb.reg_addr", "u_apb.reg_wdata"]
reason = "held data: the APB master holds address, data and direction from apb_psel until apb_pready, and the core side captures them through a clock gate enabled by the synchronized request (u_apb.u_request_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_data", "u_apb.response_error"]
to = ["u_apb.read_data", "u_apb.error"]
reason = "held data: the core side holds the response until the request falls, and the pclk side takes it only on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_part0/scan_in[0]" = 0, "u_part0/scan_in[1]" = 0, "u_part0/scan_in[2]" = 0, "u_part0/scan_in[3]" = 0, "u_part1/scan_in[0]" = 0, "u_part1/scan_in[1]" = 0, "u_part1/scan_in[2]" = 0, "u_part1/scan_in[3]" = 0, "u_part2/scan_in[0]" = 0, "u_part2/scan_in[1]" = 0, "u_part2/scan_in[2]" = 0, "u_part2/scan_in[3]" = 0, "u_part3/scan_in[0]" = 0, "u_part3/scan_in[1]" = 0, "u_part3/scan_in[2]" = 0, "u_part3/scan_in[3]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement; the RTL ties scan_out low and ties the partitions' scan inputs low, which stitching joins to chain ends, so equiv and rtl hold those pins at 0 (scripts/check_scan_paths.tcl proves that they reach only SCD pins of flip-flops whose SCE follows scan_en)"

# The kit's extra rules on the top's 11.6 mm2 die take over an hour; a
# release run of over 10,000 cells leaves them out as well
[decks]
extra_rules = false
