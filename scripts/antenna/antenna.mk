# -----------------------------------------------------------------------------
# antenna.mk
# Stricter antenna deck on the hand-off GDS
# -----------------------------------------------------------------------------

ANTENNA_WORK     = $(PROJECT_ROOT)/build/checks/antenna
ANTENNA_THREADS ?= 4
ANTENNA_PART_GDS ?= $(PART_HANDOFF_DIR)/rast_part.gds
ANTENNA_TOP_GDS  ?= $(TOP_HANDOFF_DIR)/rast_top.gds

.PHONY: antenna-strict antenna-strict-part antenna-strict-top

antenna-strict: antenna-strict-part antenna-strict-top

antenna-strict-part: $(ANTENNA_PART_GDS)
	mkdir -p $(ANTENNA_WORK)
	python3 scripts/antenna/run.py --gds $(ANTENNA_PART_GDS) --top rast_part --threads $(ANTENNA_THREADS) \
	    --out $(ANTENNA_WORK)/rast_part 2>&1 | tee $(ANTENNA_WORK)/rast_part.txt

antenna-strict-top: $(ANTENNA_TOP_GDS)
	mkdir -p $(ANTENNA_WORK)
	python3 scripts/antenna/run.py --gds $(ANTENNA_TOP_GDS) --top rast_top --threads $(ANTENNA_THREADS) \
	    --out $(ANTENNA_WORK)/rast_top 2>&1 | tee $(ANTENNA_WORK)/rast_top.txt
