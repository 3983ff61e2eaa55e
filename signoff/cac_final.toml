# Final revision of cac: the base with fringe desaturation, in the base's outline
include = ["signoff/cac.limits.toml", "signoff/power_sources.toml"]
name = "cac_final"
design = "build/final/design.json"

[files]
synth = "build/synth_final/cac.v"
def = "build/flow/cac_final/final.def"
gds = "build/flow/cac_final/final.gds"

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.need", "u_cfg_sync.offer", "u_cfg_sync.take", "u_cfg_sync.status_request", "u_cfg_sync.status_ack"]
reason = "request and acknowledge levels of the settings and status handshakes, each through a cac_sync"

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
        "u_cfg_sync.held_brightness_floor", "u_cfg_sync.held_desat_threshold",
        "u_cfg_sync.held_desat_activity", "u_cfg_sync.held_desat_gain"]
reason = "the held set stays unchanged while the offer is up; the pixel domain loads it only on its synchronized offer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.transfer_events", "u_cfg_sync.transfer_count"]
reason = "events and frame count load only with a new status request and have no reset, so they stay unchanged while the register domain's synchronized request can be high, through a pixel reset too; the register domain loads them only on that request"

# Growth of the logic over the base's synthesis (26,506 logic cells), recorded
[[goal]]
figure = "logic_growth"
value = "logic_cells / 26506.0"
