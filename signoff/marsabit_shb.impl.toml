# The implementation that both speed grades share: one netlist, one layout, one set of modes, crossings,
# scan and power. Each grade's configuration includes this file with its own limits and sets
# core_period_ns, which the functional SDC takes as CORE_PERIOD_NS.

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
vars = { CORE_PERIOD_NS = "$core_period_ns" }   # the grade's core_clk period, from its configuration

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The capture mode runs on the 25 MHz test clock of shift, with the same uncertainties
[[timing.clock]]
name = "core_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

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

# Scan shift runs every port at 40 ns with at least the spectra stream's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

# Capture takes the tester timing of the test procedure at every port: inputs 20 ns after an edge,
# outputs strobed 5 ns before the next
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "four-phase handshake levels, each through two flops into the other clock"

# The toggles take a third stage so that the core's reset state always arrives first
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.frame_toggle", "u_cdc.error_toggle"]
stages = 3
reason = "event toggles of the core, through three flops into fabric_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.payload_address", "u_cdc.payload_write", "u_cdc.payload_write_data"]
reason = "held stable by the fabric side while the request is high, and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.response_data", "u_cdc.response_error"]
reason = "held stable by the core side while the acknowledge is high, and sampled only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset pin, synchronized in assertion and release by three flops without a clear"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage[2]"]
reason = "the core's reset state, through two flops into fabric_clk, where it answers core accesses with ERROR"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS bit 0 tells SEQ from NONSEQ, which this slave of single-word transfers treats alike"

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

# FROZEN BASE
# Release 1.3 is release 1.2's base layers with new metal. The start is release 1.2's final DEF, rebuilt
# from its commit by eco/eco.mk and held to release run R16's hash there. Its pins are release 1.0's,
# which the chip floorplan took.
[frozen]
start = "build/release_1.2/build/final/marsabit_shb.def"
keep = ["base_layers", "pins", "pin_order", "outline"]

# METAL-ONLY TARGETS
# The change may rewire and reroute, but no cell of the base may be added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS
# spec_ready one Metal3 track up the notch edge, written to a new file so that the start copy stays whole
[[fault]]
name = "pin_moved_one_track"
build = "awk -f scripts/move_pin_track.awk -v pin=spec_ready build/final/marsabit_shb.def > build/final/moved.def && mv build/final/moved.def build/final/marsabit_shb.def"
fails = "frozen:pins"

# An unused spare cell one site to the right
[[fault]]
name = "spare_moved_one_site"
build = "awk -v cell=spare_core_00_nand2_0 -v dx=480 -f scripts/move_cell.awk build/final/marsabit_shb.def > build/final/moved.def && mv build/final/moved.def build/final/marsabit_shb.def"
fails = "frozen:base_layers"
