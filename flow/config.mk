# Layout settings for cac on IHP SG13G2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
ROOT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export DESIGN_NAME = cac
export DESIGN_NICKNAME = cac
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT ?= base
export WORK_HOME ?= $(ROOT_DIR)/build/flow

SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# Netlist and constraints
# flow.mk hands both to the flow as its synthesis results, with the
# revision as FLOW_VARIANT.
export SYNTH_NETLIST_FILES ?= $(ROOT_DIR)/build/synth/cac.v
export SDC_FILE ?= $(ROOT_DIR)/constraints/flow.sdc

# Libraries and corners
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_TYP_LIBS = $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib

# Floorplan
# The die and core are sized by floorplan.tcl from the netlist, so no
# CORE_UTILIZATION or DIE_AREA is set here.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# Core width and height frozen at RTL freeze: 50% utilization of the base
# revision's scan netlist at an aspect ratio of 1.6.
export FROZEN_CORE_SIZE = 1893.12 1183.14
# Signal pins as the signed-off base placed them (pins.tcl)
export FROZEN_PINS = $(FLOW_DIR)/frozen_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Macros, rows and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
# Regions hold the datapath in the pixel band and each SRAM's registers in
# front of its pins during global placement, and are lifted after it.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Timing repair
# Estimates take the wires of each corner as sign-off extracts them. Hold
# into the SRAM inputs needs a margin of its own, and setup and the
# electrical limits keep a small one for what routing adds.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc_corners.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# Clock tree
# The library's fanout limit of 8 binds the tree's leaves too. No buffer
# distance is given: at 160 um the tree builder put repeater chains 20 to
# 31 buffers deep between the south pins and the sinks (2.8 ns of latency),
# where its own spacing gives 6 to 15 levels with every fanout at 8 or less.
# The SRAM clock pins stay off the tree and get a branch of their own
# (sram_clock.tcl), two fanouts at each level.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_setup.tcl
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# flow.mk passes the revision's SDC on the command line.
export CAC_SDC_FILE = $(ROOT_DIR)/constraints/flow.sdc

# Routing
# route_setup.tcl sets the capacity for global routing and puts antenna
# diodes at the SRAM pins. Overflow is accepted so that the congestion map
# is always written: the global_route target of flow.mk stops there, and
# its map is read before detailed routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -allow_congestion -verbose
export OR_SEED = 7

# Fill without decap cells, which break rule M1.b of the kit's deck
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Metal fill
# The ECO fills after its own routing, so the finish stage leaves metal fill
# out. TopMetal1 and TopMetal2 get none, as the chip fills them.
export USE_FILL = 0
export CAC_FILL_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5

# Speed grade
# Settings of the 141 MHz grade alone, so that the released revisions lay
# out as they were released. The grade skips the repair after global
# routing. With the pixel band's rows 91% full, that repair's setup moves
# pushed about 100 cells from the band's edge rows across an SRAM row into
# a channel, whose nets then ran round the SRAMs; the tree's repair and
# the ECO on extracted wires close the grade without it. The ECO keeps
# the reset release nets out of its repair (eco.tcl).
# Without that repair, the tree's repair is the last before routing. It
# keeps 1.0 ns in hand (cts_repair.tcl): 0.3 ns for what routing adds, which
# on the pixel band's stages reached 0.3 to 0.55 ns, and 0.7 ns for what a
# one-gate metal fix with a far spare costs a stage (run record eco-01). The
# ECO keeps the 0.7 ns (eco.tcl). With 0.3 ns for both, eight stages could
# not take the far spare (run record signoff-09). The tree's repair moves
# registers away from their leaves to make room, so leaves that end up slow
# get larger buffers or a buffer of their own for the far registers
# (cts_repair.tcl).
ifeq ($(FLOW_VARIANT),final_mbist_141)
export SKIP_INCREMENTAL_REPAIR = 1
export CAC_ECO_KEEP_RESET_TREES = 1
export CAC_REPAIR_SETUP_MARGIN = 1.0
export CAC_ECO_SETUP_MARGIN = 0.7
export CAC_LEAF_SLEW = 0.15
endif

# Stage inputs
# The flow knows only some of its hook scripts as inputs, so the rest are
# listed here to have a changed hook redo its stage and the ones after it.
FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(FLOW_VARIANT)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) \
  $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(FLOW_RESULTS)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL) $(FROZEN_PINS)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scan_stitch.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/scan_enable.tcl $(LAYER_PARASITICS_FILE) \
  $(FLOW_DIR)/sram_clock.tcl $(FLOW_DIR)/clock_report.tcl \
  $(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/buffer_loads.tcl $(wildcard $(ROOT_DIR)/constraints/*.sdc)
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_DIR)/macro_antennas.tcl

# Speed grade's spare and revision cells
# Spare clusters are placed and fixed ahead of global placement (place_regions.tcl),
# with every standard cell within CAC_SPARE_RADIUS um of one. Their clock
# buffer is the master that the clock tree builder uses most in the grade. The
# revision bit cells, found by the instance pattern, are kept through the
# floorplan step (floorplan.tcl) and fixed in pairs after global placement
# (global_place_post.tcl).
ifeq ($(FLOW_VARIANT),final_mbist_141)
export CAC_SPARE_CELLS = 1
export CAC_SPARE_RADIUS = 120
export CAC_SPARE_CLOCK_BUFFER = sg13g2_buf_4
export CAC_REVISION_CELLS = u_regs.u_revision_bit_*
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_DIR)/revision_cells.tcl $(FLOW_DIR)/free_spots.tcl
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_DIR)/spare_cells.tcl $(FLOW_DIR)/revision_cells.tcl $(FLOW_DIR)/free_spots.tcl
endif
