# Simulator runs of the project's own checks (scripts/checks.mk)

POPPY ?= poppy
SIM_SEED ?= 1
SIM_WALL_S ?= 600

# $(call sim_rtl,FILE_LIST,TOP,LOG,PLUSARGS)
# Four-state, with the SRAM model's functional view.
sim_rtl = timeout $(SIM_WALL_S) $(POPPY) sim -f $(1) -DFUNCTIONAL --top $(2) --seed $(SIM_SEED) $(4) > $(3) 2>&1

# $(call sim_netlist,FILE_LIST,TOP,LOG,PLUSARGS)
# The kit's cell models run without their specify blocks, whose delays are
# all zero; every flop starts unknown.
sim_netlist = timeout $(SIM_WALL_S) $(POPPY) sim -f $(1) -DFUNCTIONAL -nospecify --top $(2) --seed $(SIM_SEED) $(4) > $(3) 2>&1

# $(call sim_assertion_failed,FILE): what the simulator prints for a failed
# concurrent assertion in FILE, as an extended regular expression
sim_assertion_failed = $(1):[0-9]+: \[ProcAssertFail\] concurrent assertion failed
