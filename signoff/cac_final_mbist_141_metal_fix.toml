# Metal fix trial of the 141 MHz speed grade, on a copy of its routed layout
include = ["signoff/cac_141.limits.toml"]
name = "cac_final_mbist_141_metal_fix"
design = "build/final_mbist_141/design.json"

# The trial's DEF by default. The start's slack comes from the same
# configuration with -D layout=build/flow/cac_final_mbist_141/final.def.
[vars]
layout = "build/flow/cac_final_mbist_141_metal_fix/trial.def"

# Sign-off reads the trial's netlist out of its DEF. The synthesized netlist
# stays the grade's, since the spares change the function.
[files]
synth = "build/synth_final_mbist_141/cac.v"
def = "$layout"

# A metal-only change: the same cells in the same places as the grade's
# routed layout, fill cells included, with its pins and outline
[frozen]
start = "build/flow/cac_final_mbist_141/final.def"
keep = ["base_layers", "pins", "outline"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/final_mbist_141/tb/cac_sram_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func_141.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_141.sdc"]
