include = ["signoff/marsabit_shb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/marsabit_shb.v"
def = "build/final/marsabit_shb.def"
gds = "build/final/marsabit_shb.gds"

# SRAMS
# Seven instances of four macros: u_spec_a and u_spec_b, u_matrix, u_equalizer with u_coef_0 and u_coef_1, u_map
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS BEYOND THE LOCKED BUDGETS
# The AHB reset is released synchronously to fabric_clk and takes the budget of an ahb_ input
[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Scan ports carry the budgets of their chain's clock, since chain 0 runs on fabric_clk
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks, the asynchronous core reset and the static test controls need only a driver
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"

# Scan shift runs every port at 40 ns with the spectra stream's tighter budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low"

# The workload's activity gives power. Feed points are where the chip's TopMetal2 straps would cross
# the block's TopMetal1 straps, in the generated include above.
[power]
workload = "test=workload"

# Over 10,000 cells, as at a release: the kit's extra rules are left out and the run says so
[decks]
extra_rules = false
