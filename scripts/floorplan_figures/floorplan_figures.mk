# -----------------------------------------------------------------------------
# floorplan_figures.mk
# Partition utilization and channel widths on final databases
# -----------------------------------------------------------------------------

FIGURES_WORK          = $(PROJECT_ROOT)/build/checks/floorplan_figures
FIGURES_PART_FINAL   ?= $(PART_ECO_ODB)
FIGURES_PART_PLACED  ?= $(PART_RESULTS)/3_place.odb
FIGURES_TOP          ?= $(TOP_ECO_ODB)
FIGURES_CHANNEL_LIMIT ?= 40

.PHONY: floorplan-figures
floorplan-figures:
	mkdir -p $(FIGURES_WORK)
	FIGURES_PART_FINAL=$(FIGURES_PART_FINAL) FIGURES_PART_PLACED=$(FIGURES_PART_PLACED) \
	FIGURES_TOP=$(FIGURES_TOP) FIGURES_CHANNEL_LIMIT=$(FIGURES_CHANNEL_LIMIT) \
	FIGURES_PART_MASTER=rast_part FIGURES_PART_COUNT=4 FIGURES_CHECK_SCRIPT=scripts/check_floorplan.tcl \
	    openroad -no_init -no_splash -exit scripts/floorplan_figures/floorplan_figures.tcl \
	    > $(FIGURES_WORK)/floorplan_figures.log 2>&1 || true
	grep -v "^\[INFO ODB" $(FIGURES_WORK)/floorplan_figures.log
	grep -q "^FLOORPLAN-FIGURES PASS" $(FIGURES_WORK)/floorplan_figures.log
