# -----------------------------------------------------------------------------
# power.mk
# Gate simulation, workload power and clock gate share
# -----------------------------------------------------------------------------

GATESIM_WORK        ?= $(PROJECT_ROOT)/build/checks/gatesim
POWER_WORK          ?= $(PROJECT_ROOT)/build/checks/power
GATESIM_JOBS        ?= 3

# The routed netlists and their parasitics. Before routing, the synthesized
# netlists can be given with POWER_ARGS=--no-parasitics, and then the power
# run reports estimates and fails.
GATESIM_TOP_NETLIST  ?= $(TOP_FINAL_VIEW_DIR)/rast_top.v
GATESIM_PART_NETLIST ?= $(PROJECT_ROOT)/build/rast_part/views_final/rast_part.v
POWER_TOP_SPEF       ?= $(TOP_FINAL_VIEW_DIR)/rast_top.spef
POWER_PART_SPEF      ?= $(PROJECT_ROOT)/build/rast_part/views_final/rast_part.spef
POWER_ARGS           ?=

GATESIM_NETLISTS = --top-netlist $(GATESIM_TOP_NETLIST) --part-netlist $(GATESIM_PART_NETLIST)

.PHONY: gatesim-model gate-latency power-workloads gated-share power-table

# ===== Gate simulation ========================================================

# One Verilator model serves the latency run and the power workloads.
gatesim-model:
	mkdir -p $(GATESIM_WORK)
	python3 scripts/gatesim/gatesim.py build $(GATESIM_NETLISTS) --out $(GATESIM_WORK) --jobs $(GATESIM_JOBS)

gate-latency: gatesim-model
	python3 scripts/gatesim/gatesim.py latency $(GATESIM_NETLISTS) --out $(GATESIM_WORK) \
	    --jobs $(GATESIM_JOBS) 2>&1 | tee $(GATESIM_WORK)/latency.log

# ===== Power ==================================================================

power-workloads: gatesim-model
	mkdir -p $(POWER_WORK)
	python3 scripts/power/power.py $(GATESIM_NETLISTS) --top-spef $(POWER_TOP_SPEF) \
	    --part-spef $(POWER_PART_SPEF) --out $(POWER_WORK) --gatesim-out $(GATESIM_WORK) \
	    --jobs $(GATESIM_JOBS) $(POWER_ARGS) 2>&1 | tee $(POWER_WORK)/power.log

gated-share:
	mkdir -p $(POWER_WORK)/gated_share
	python3 scripts/power/gated_share.py $(GATESIM_NETLISTS) --out $(POWER_WORK)/gated_share \
	    2>&1 | tee $(POWER_WORK)/gated_share/gated_share.log

# The hand-off table from the two runs above, without running them again.
# POWER_TABLE_ARGS passes limits, for example --partial-pct=30.
POWER_TABLE_ARGS ?=

power-table:
	python3 scripts/power/report.py --power-work $(POWER_WORK) $(POWER_TABLE_ARGS)
