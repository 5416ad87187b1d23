# -----------------------------------------------------------------------------
# scan_shift.mk
# Scan shift simulation of the whole design
# -----------------------------------------------------------------------------

# Each input is a Verilog netlist or a database. The routed netlists are the
# default. The placed design is checked with
# SCAN_TOP_INPUT=$(TOP_RESULTS)/3_place.odb SCAN_PART_INPUT=$(PART_RESULTS)/3_place.odb.
SCAN_TOP_INPUT  ?= $(TOP_FINAL_VIEW_DIR)/rast_top.v
SCAN_PART_INPUT ?= $(PART_FINAL_VIEW_DIR)/rast_part.v
SCAN_TOP_WORK    = $(PROJECT_ROOT)/build/checks/scan_shift_top

# Chains 15 to 0 run through the partitions, 18 to 16 are the top's on clk
# and 19 its one on ctrl_clk.
SCAN_TOP_CLOCKS  = 0-18=clk,19=ctrl_clk

.PHONY: scan-shift-top
scan-shift-top:
	mkdir -p $(SCAN_TOP_WORK)
	python3 scripts/scan_shift/run.py $(SCAN_TOP_INPUT) $(SCAN_PART_INPUT) --top rast_top \
	    --chain-clocks $(SCAN_TOP_CLOCKS) --timeout 3600 --out $(SCAN_TOP_WORK) \
	    | tee $(SCAN_TOP_WORK)/scan.log
