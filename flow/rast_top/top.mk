# -----------------------------------------------------------------------------
# top.mk
# Build targets of the top rast_top
# -----------------------------------------------------------------------------

TOP_WORK     = $(PROJECT_ROOT)/build/rast_top
TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/rast_top/base
TOP_STAMPS   = $(TOP_WORK)/stamps
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG)
TOP_RTL     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                   $(PROJECT_ROOT)/design.json)

# The partition's own modules reach the top only through its views.
TOP_OWN_RTL  = $(filter-out rtl/rast_part.sv rtl/rast_part_sort.sv rtl/rast_part_frame.sv rtl/rast_bank.sv,$(TOP_RTL))

# The partition's abstract and timing views, as config.mk reads them
TOP_PART_VIEWS = build/rast_part/views
TOP_PART_LEF   = $(TOP_PART_VIEWS)/rast_part.lef
TOP_PART_LIBS  = $(TOP_PART_VIEWS)/rast_part_slow.lib $(TOP_PART_VIEWS)/rast_part_fast.lib \
                 $(TOP_PART_VIEWS)/rast_part_typ.lib

# ===== Stages =================================================================

# Stamps are named after a hash of each stage's inputs, as for the partition.
TOP_SYNTH_HASH     := $(call stage_hash,top-synth,$(TOP_OWN_RTL) design.json flow/rast_top/config.mk \
                          $(COMMON_FLOW) constraints/rast_top_func.sdc $(wildcard $(TOP_PART_LIBS)))
TOP_FLOORPLAN_HASH := $(call stage_hash,$(TOP_SYNTH_HASH),flow/rast_top/floorplan.tcl \
                          flow/rast_top/registers.tcl flow/rast_top/pins.tcl flow/rast_top/pdn.tcl flow/common/sram_grid.tcl $(wildcard $(TOP_PART_LEF)))
TOP_GPLACE_HASH    := $(call stage_hash,$(TOP_FLOORPLAN_HASH),flow/rast_top/scan.tcl \
                          flow/common/scan.tcl flow/common/global_connect.tcl)
TOP_PLACE_HASH     := $(call stage_hash,$(TOP_GPLACE_HASH),flow/rast_top/place_repair.tcl)

TOP_SYNTH_STAMP     = $(TOP_STAMPS)/1-synth-$(TOP_SYNTH_HASH)
TOP_FLOORPLAN_STAMP = $(TOP_STAMPS)/2-floorplan-$(TOP_FLOORPLAN_HASH)
TOP_GPLACE_STAMP    = $(TOP_STAMPS)/3-gplace-$(TOP_GPLACE_HASH)
TOP_PLACE_STAMP     = $(TOP_STAMPS)/4-place-$(TOP_PLACE_HASH)

TOP_PLACE_ODB       = $(TOP_RESULTS)/3_place.odb

.PHONY: top-synth top-floorplan top-place top-early top-early-synth top-image

top-synth: $(TOP_SYNTH_STAMP)
top-floorplan: $(TOP_FLOORPLAN_STAMP)
top-place: $(TOP_PLACE_STAMP)

# Synthesis reads the partition as its Liberty view, like the SRAM.
$(TOP_SYNTH_STAMP): | $(PART_VIEW_FILES)
	rm -f $(TOP_STAMPS)/[1-4]-*
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	CELLS_ODB=$(TOP_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(TOP_WORK)/synth_cells.txt
	mkdir -p $(TOP_STAMPS) && touch $@

$(TOP_FLOORPLAN_STAMP): | $(TOP_SYNTH_STAMP)
	rm -f $(TOP_STAMPS)/[2-4]-*
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_GPLACE_STAMP): | $(TOP_FLOORPLAN_STAMP)
	rm -f $(TOP_STAMPS)/[3-4]-*
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_PLACE_STAMP): | $(TOP_GPLACE_STAMP)
	rm -f $(TOP_STAMPS)/4-*
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	CELLS_ODB=$(TOP_PLACE_ODB) openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(TOP_WORK)/place_cells.txt
	touch $@

# ===== Trial global route =====================================================

# The placed top routed globally with the later stages' layer settings, so
# the floorplan is judged before the clock tree exists
TOP_GRT_WORK = $(TOP_WORK)/grt

.PHONY: top-grt
top-grt: $(TOP_PLACE_STAMP)
	mkdir -p $(TOP_GRT_WORK)
	$(TOP_ORFS) print-NUM_CORES print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER \
	    print-GLOBAL_ROUTE_ARGS > $(TOP_GRT_WORK)/settings.txt
	ROUTE_ODB=$(TOP_PLACE_ODB) ROUTE_SETTINGS=$(TOP_GRT_WORK)/settings.txt \
	ROUTE_REPORT=$(TOP_GRT_WORK)/congestion.rpt \
	    openroad -no_init -no_splash -exit flow/rast_top/trial_route.tcl > $(TOP_GRT_WORK)/global_route.log 2>&1 \
	    || { tail -n 20 $(TOP_GRT_WORK)/global_route.log; exit 1; }
	grep -A 12 "GRT-0096" $(TOP_GRT_WORK)/global_route.log

# ===== Checks and pictures ====================================================

# Constraints and taps of the placed top against its limits
top-early: $(TOP_PLACE_STAMP)
	signoff run signoff/rast_top.toml --early $(TOP_PLACE_ODB) --out $(TOP_WORK)/early

# Constraints of the synthesized top, for CI, which places only the partition
top-early-synth: $(TOP_SYNTH_STAMP)
	signoff run signoff/rast_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_WORK)/early_synth

# Layout picture of the placed top
top-image: $(TOP_PLACE_STAMP) top-settings
	mkdir -p runs
	LAYOUT_ODB=$(TOP_PLACE_ODB) LAYOUT_SETTINGS=$(TOP_SETTINGS) LAYOUT_WORK=$(TOP_WORK) \
	LAYOUT_PNG=$(PROJECT_ROOT)/runs/rast_top_place.png \
	    openroad -no_init -no_splash -exit flow/common/layout_image.tcl
