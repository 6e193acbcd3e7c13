# ============================================================
# mtd_part_fast.toml : sign-off configuration of the fast partition
# ============================================================

include = "signoff/mtd_part_fast.limits.toml"
design  = "designs/mtd_part_fast.json"

[files]
synth = "build/fast/mtd_part/synth/mtd_part.v"
def   = "build/fast/mtd_part/final/mtd_part.def"
gds   = "build/fast/mtd_part/final/mtd_part.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# modes
# port budgets
# Every partition port is registered on both sides. The top's side,
# with the spine wires, takes 60% of the period and the partition keeps
# 40% between its pin and its first or last register.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 5.882]
output_ns = [0.0, 5.882]

[[timing.port]]
name      = ["*"]
modes     = ["shift", "capture"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift", "capture"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

[[mode]]
name = "func"
sdc  = ["constraints/fast/mtd_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fast/mtd_part.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/fast/mtd_part.capture.sdc"]

# scan
# Chains are stitched by the layout flow after global placement, so the
# RTL ties scan_out to 0 and the netlist drives it from the chains.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the layout flow"

# unread port
# Every clock gate's test enable is scan_en, so the partition reads
# test_mode nowhere; the port stays, as the interface gives it.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode has no load in the partition since the clock gates' test enable is scan_en"

# fault of the bank select
# A select that follows every access changes no port that the benches
# see under the store's schedule (design review, section 2.15, AE1), so
# the wrapper test stands for the rule and must catch this.
[[fault]]
patch   = "tests/cases/faults/sram_select_every_access.patch"
command = "bash tb/run_bench.sh fourstate sram directed"
says    = "FAIL mtd_sram_tb"

# A read data bit stuck behind the bank multiplexer survived the top's
# mutant draw of the fast grade (bit 23 of one map), so the wrapper test
# must catch it.
[[fault]]
patch   = "tests/cases/faults/sram_read_bit_stuck.patch"
command = "bash tb/run_bench.sh fourstate sram directed"
says    = "FAIL mtd_sram_tb"

# Macro enables with the bank bit stuck survived the fast partition's
# mutant draw (8 and 105), because the locked partition bench reads no
# word that the extra write spoils, so the wrapper test must catch each.
[[fault]]
patch   = "tests/cases/faults/sram_bank0_always.patch"
command = "bash tb/run_bench.sh fourstate sram directed"
says    = "FAIL mtd_sram_tb"

[[fault]]
patch   = "tests/cases/faults/sram_bank1_always.patch"
command = "bash tb/run_bench.sh fourstate sram directed"
says    = "FAIL mtd_sram_tb"
