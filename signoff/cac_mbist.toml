# Test revision of the base: the base with the memory self-test, in the base's outline
include = ["signoff/cac.limits.toml", "signoff/power_sources.toml"]
name = "cac_mbist"
design = "build/base_mbist/design.json"

# The power check takes the functional workload over its whole run. The
# memory test's own power comes from the same configuration with
# -D power_run=test=mbist, over the fault-free test of that run. Both runs
# print the window as power_start_ns and power_end_ns.
[vars]
power_run = "test=workload"

[power]
workload = "$power_run"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/synth_mbist/cac.v"
def = "build/flow/cac_mbist/final.def"
gds = "build/flow/cac_mbist/final.gds"

# Outline and pins as the base revision's routed layout, which the chip's
# floorplan already holds
[frozen]
start = "build/flow/cac/final.def"
keep = ["pins", "pin_order", "outline"]

# The kit's density rules hold each layer to a minimum over the whole die.
# TopMetal2 is the chip's and every layer's global figure is the chip's
# average, so the block runs the main and extra rules without the density deck
# and gives its figures to the chip (integration notes, Fill). Fill on Metal1
# to Metal5 stays in the layout and in the extraction.
[decks]
density = false

# The memory test's bench plants its faults in this model of the macro
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/base_mbist/tb/cac_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[25]", "reg_wdata[26]",
         "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field in these bits; writes to them are ignored as the interface states"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.need", "u_cfg_sync.offer", "u_cfg_sync.take", "u_cfg_sync.status_request", "u_cfg_sync.status_ack",
        "u_cfg_sync.start_request", "u_cfg_sync.start_ack", "u_cfg_sync.result_need"]
reason = "request and acknowledge levels of the settings, status and test start handshakes, and the request to send the test result again, each through a cac_sync"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous resets, released through a cac_reset_sync in their own domain"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.held_enable", "u_cfg_sync.held_bypass", "u_cfg_sync.held_line_width",
        "u_cfg_sync.held_frame_height", "u_cfg_sync.held_gain_r", "u_cfg_sync.held_gain_g",
        "u_cfg_sync.held_gain_b", "u_cfg_sync.held_vote_margin", "u_cfg_sync.held_vote_hysteresis",
        "u_cfg_sync.held_brightness_floor"]
reason = "the held set stays unchanged while the offer is up; the pixel domain loads it only on its synchronized offer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.transfer_events", "u_cfg_sync.transfer_count", "u_cfg_sync.transfer_result"]
reason = "events, frame count and test result load only with a new status request and have no reset, so they stay unchanged while the register domain's synchronized request can be high, through a pixel reset too; the register domain loads them only on that request"

# Growth of the logic over the base's (26,499 logic cells in run release-1.0), recorded
[[goal]]
figure = "logic_growth"
value = "logic_cells / 26499.0"
