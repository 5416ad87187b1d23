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

# ===== Stages =================================================================

# Stamps are named after a hash of each stage's inputs, as for the partition.
# The placed partition's views follow from its placement stage and the view
# script, so their stage hash stands for their content.
TOP_SYNTH_HASH     := $(call stage_hash,top-synth $(PART_PLACE_HASH),$(TOP_OWN_RTL) design.json \
                          flow/rast_top/config.mk $(COMMON_FLOW) constraints/rast_top_func.sdc \
                          flow/common/views.tcl)
TOP_FLOORPLAN_HASH := $(call stage_hash,$(TOP_SYNTH_HASH),flow/rast_top/floorplan.tcl \
                          flow/rast_top/registers.tcl flow/rast_top/pins.tcl flow/rast_top/rows.tcl flow/rast_top/pdn.tcl \
                          flow/common/sram_grid.tcl)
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
	mkdir -p $(TOP_STAMPS)
	$(call stage_digest,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.odb)

$(TOP_FLOORPLAN_STAMP): | $(TOP_SYNTH_STAMP)
	rm -f $(TOP_STAMPS)/[2-4]-*
	$(TOP_ORFS) do-floorplan
	$(call stage_digest,$(TOP_RESULTS)/2_floorplan.odb)

$(TOP_GPLACE_STAMP): | $(TOP_FLOORPLAN_STAMP)
	rm -f $(TOP_STAMPS)/[3-4]-*
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_digest,$(TOP_RESULTS)/3_1_place_gp_skip_io.odb $(TOP_RESULTS)/3_3_place_gp.odb)

$(TOP_PLACE_STAMP): | $(TOP_GPLACE_STAMP)
	rm -f $(TOP_STAMPS)/4-*
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	CELLS_ODB=$(TOP_PLACE_ODB) openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(TOP_WORK)/place_cells.txt
	$(call stage_digest,$(TOP_PLACE_ODB))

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

# ===== Clock tree to GDS ======================================================

# The later stages read backend_config.mk, which takes the routed partition's
# views, and write to the same ORFS work folder.
TOP_BACKEND_CONFIG = $(PROJECT_ROOT)/flow/rast_top/backend_config.mk
TOP_BACKEND_ORFS   = $(ORFS) DESIGN_CONFIG=$(TOP_BACKEND_CONFIG)

# The later stages follow the content of the routed partition's views. For
# a goal that reaches them, make builds the views' digest first and then
# reads it, so a partition ECO that leaves its views as they were leaves the
# top's stamps valid.
TOP_FRONT_GOALS = all test hash-check xstate ci-flow check-floorplan scan-shift-part part-% model model-% \
                  top-synth top-floorplan top-place top-early top-early-synth top-image top-grt \
                  part-settings top-settings lef-pins gds-merged xbar-bound
ifneq ($(filter-out $(TOP_FRONT_GOALS),$(or $(MAKECMDGOALS),all)),)
include $(PART_VIEW_DIGEST)
endif

TOP_CTS_HASH    := $(call stage_hash,$(TOP_PLACE_HASH) $(PART_VIEW_CONTENT),flow/rast_top/backend_config.mk \
                      flow/rast_top/post_cts.tcl flow/common/post_cts.tcl flow/common/views.tcl)
TOP_GROUTE_HASH := $(call stage_hash,$(TOP_CTS_HASH),flow/rast_top/pre_global_route.tcl \
                      flow/rast_top/global_route.tcl flow/common/diodes.tcl)
TOP_ROUTE_HASH  := $(call stage_hash,$(TOP_GROUTE_HASH),)
TOP_FINAL_HASH  := $(call stage_hash,$(TOP_ROUTE_HASH),)

TOP_CTS_STAMP    = $(TOP_STAMPS)/5-cts-$(TOP_CTS_HASH)
TOP_GROUTE_STAMP = $(TOP_STAMPS)/6-groute-$(TOP_GROUTE_HASH)
TOP_ROUTE_STAMP  = $(TOP_STAMPS)/7-route-$(TOP_ROUTE_HASH)
TOP_FINAL_STAMP  = $(TOP_STAMPS)/8-final-$(TOP_FINAL_HASH)

TOP_FINAL_ODB    = $(TOP_RESULTS)/6_final.odb

.PHONY: top-cts top-groute top-route top-final top-signoff

top-cts: $(TOP_CTS_STAMP)
top-groute: $(TOP_GROUTE_STAMP)
top-route: $(TOP_ROUTE_STAMP)
top-final: $(TOP_FINAL_STAMP)

$(TOP_CTS_STAMP): | $(TOP_PLACE_STAMP) $(PART_FINAL_VIEW_FILES)
	rm -f $(TOP_STAMPS)/[5-8]-*
	$(TOP_BACKEND_ORFS) clean_cts
	$(TOP_BACKEND_ORFS) do-4_1_cts do-4_cts
	$(call stage_digest,$(TOP_RESULTS)/4_cts.odb)

$(TOP_GROUTE_STAMP): | $(TOP_CTS_STAMP)
	rm -f $(TOP_STAMPS)/[6-8]-*
	$(TOP_BACKEND_ORFS) clean_route
	$(TOP_BACKEND_ORFS) do-5_1_grt
	$(call stage_digest,$(TOP_RESULTS)/5_1_grt.odb)

# Detailed routing with the antenna repair after it
$(TOP_ROUTE_STAMP): | $(TOP_GROUTE_STAMP)
	rm -f $(TOP_STAMPS)/[7-8]-*
	$(TOP_BACKEND_ORFS) do-5_2_route
	$(call stage_digest,$(TOP_RESULTS)/5_2_route.odb)

$(TOP_FINAL_STAMP): | $(TOP_ROUTE_STAMP)
	rm -f $(TOP_STAMPS)/8-*
	$(TOP_BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(TOP_BACKEND_ORFS) do-gds
	CELLS_ODB=$(TOP_FINAL_ODB) openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(TOP_WORK)/final_cells.txt
	$(call stage_digest,$(TOP_FINAL_ODB))

top-signoff: $(TOP_FINAL_STAMP)
	signoff run signoff/rast_top.toml --out $(TOP_WORK)/signoff_full

# ===== ECO ====================================================================

# Slew, capacitance, hold and antenna repair on the routed top, with the
# parasitics extracted at the sign-off corners. Each pass starts from a fresh
# extraction of the one before and estimates the nets that its own edits make.
# eco_1 makes every repair. The next two only resize, which leaves every
# net's connections as they were: eco_2 at the repair's own margin, and the
# last, which writes 6_1_fill of variant eco for the final views, at a 0.2 ns
# setup margin. The two resizing passes delay the clock of a register that
# still misses, where its other paths allow.
#
# The GDS merges the partition from a copy of its GDS without the library
# cells, which the kit's GDS files already give, because KLayout adds the
# shapes of a second cell of the same name to the first. The header's write
# dates are cleared, so that the same database always gives the same GDS.
TOP_ECO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/rast_top/eco
TOP_ECO_WORK    = $(TOP_WORK)/eco
TOP_ECO_ORFS    = $(TOP_BACKEND_ORFS)
TOP_ECO_HASH   := $(call stage_hash,$(TOP_FINAL_HASH),flow/rast_top/eco.tcl flow/rast_top/eco_shift.tcl \
                      flow/rast_top/eco_load.tcl flow/rast_top/eco_diodes.tcl flow/common/diodes.tcl \
                      flow/common/eco_parasitics.tcl flow/common/eco_record.tcl flow/common/eco_finish.tcl \
                      flow/rast_top/part_clock.tcl constraints/rast_top_shift.sdc)
TOP_ECO_STAMP   = $(TOP_STAMPS)/9-eco-$(TOP_ECO_HASH)
TOP_ECO_ODB     = $(TOP_ECO_RESULTS)/6_final.odb
TOP_ECO_FIRST   = $(TOP_WORK)/results/ihp-sg13g2/rast_top/eco_1
TOP_ECO_SECOND  = $(TOP_WORK)/results/ihp-sg13g2/rast_top/eco_2

# Settings of one ECO pass: variant, source database, resizing only, setup
# margin and the slack under which a register's clock is delayed
top_eco_env = ECO_SOURCE_ODB=$(2) ECO_SOURCE_SDC=$(TOP_RESULTS)/6_final.sdc ECO_SIZING_ONLY=$(3) \
              ECO_SETUP_MARGIN=$(4) ECO_CAPTURE_SLACK=$(5) \
              ECO_SLOW_SPEF=$(TOP_ECO_WORK)/$(1)/slow.spef ECO_FAST_SPEF=$(TOP_ECO_WORK)/$(1)/fast.spef \
              ECO_SHIFT_ENDPOINTS=$(TOP_ECO_WORK)/$(1)/shift_endpoints.txt ECO_HOLD_MARGIN=0.05 ECO_SHIFT_MARGIN=0.15 \
              ECO_ANTENNA_ROUNDS=5 ECO_MAX_FANOUT=8 SHIFT_SDC=$(PROJECT_ROOT)/constraints/rast_top_shift.sdc \
              ECO_PART_CLOCK=$(TOP_ECO_WORK)/part_clock.txt

# Mean clock arrival of the partition's registers from its clock port at
# the sign-off corners, one session a corner, for the hold of the top's
# inputs against the whole block
define top_part_clock
	mkdir -p $(TOP_ECO_WORK)
	for corner in slow fast; do \
	    PART_CLOCK_SETTINGS=$(PART_FINAL_VIEW_DIR)/settings.txt PART_CLOCK_VIEWS=$(PART_FINAL_VIEW_DIR) \
	    PART_CLOCK_SDC=constraints/rast_part_func.sdc PART_CLOCK_CORNER=$$corner \
	        sta -no_init -no_splash -exit flow/rast_top/part_clock.tcl > $(TOP_ECO_WORK)/part_clock_$$corner.log 2>&1 \
	        || { tail -n 20 $(TOP_ECO_WORK)/part_clock_$$corner.log; exit 1; }; \
	done
	grep -h '^PART_CLOCK ' $(TOP_ECO_WORK)/part_clock_slow.log $(TOP_ECO_WORK)/part_clock_fast.log \
	    > $(TOP_ECO_WORK)/part_clock.txt
endef

# One ECO pass, with the settings above. Its first session takes the diodes
# off the nets over the fanout limit of the SDC and writes the pass's source.
define top_eco_pass
	mkdir -p $(TOP_ECO_WORK)/$(1)
	ECO_SOURCE_ODB=$(2) ECO_STRIPPED_ODB=$(TOP_ECO_WORK)/$(1)/source.odb ECO_MAX_FANOUT=8 \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/eco_diodes.tcl RUN_LOG_NAME_STEM=6_0_eco_diodes
	ECO_SOURCE_ODB=$(TOP_ECO_WORK)/$(1)/source.odb ECO_PARASITICS=$(TOP_ECO_WORK)/$(1) \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_0_eco_parasitics
	$(call top_eco_env,$(1),$(TOP_ECO_WORK)/$(1)/source.odb,$(3),$(4),$(5)) $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift
	$(call top_eco_env,$(1),$(TOP_ECO_WORK)/$(1)/source.odb,$(3),$(4),$(5)) $(TOP_ECO_ORFS) FLOW_VARIANT=$(1) \
	    run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
endef

.PHONY: top-eco top-signoff-eco
top-eco: $(TOP_ECO_STAMP)

$(TOP_ECO_STAMP): | $(TOP_FINAL_STAMP)
	rm -f $(TOP_STAMPS)/9-*
	rm -rf $(TOP_ECO_FIRST) $(TOP_ECO_SECOND) $(TOP_ECO_RESULTS) $(TOP_ECO_WORK)
	$(call top_part_clock)
	$(call top_eco_pass,eco_1,$(TOP_FINAL_ODB),0,0.05,0.0)
	$(call top_eco_pass,eco_2,$(TOP_ECO_FIRST)/6_1_fill.odb,1,0.05,0.0)
	$(call top_eco_pass,eco,$(TOP_ECO_SECOND)/6_1_fill.odb,1,0.2,0.2)
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco print-GDS_FILES > $(TOP_ECO_WORK)/gds_files.txt
	$(HANDOFF_PYTHON) flow/common/gds_block_cells.py $(PART_FINAL_VIEW_DIR)/rast_part.gds rast_part \
	    $(TOP_ECO_WORK)/rast_part.gds $$(sed 's/^GDS_FILES://' $(TOP_ECO_WORK)/gds_files.txt)
	$(TOP_ECO_ORFS) FLOW_VARIANT=eco PART_GDS=$(TOP_ECO_WORK)/rast_part.gds do-gds
	python3 flow/common/gds_fixed_date.py $(TOP_ECO_RESULTS)/6_final.gds
	CELLS_ODB=$(TOP_ECO_ODB) openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(TOP_WORK)/eco_cells.txt
	$(call stage_digest,$(TOP_ECO_ODB))

top-signoff-eco: $(TOP_ECO_STAMP)
	signoff run signoff/rast_top.toml -D variant=eco $(SIGNOFF_RECORD) --out $(TOP_WORK)/signoff_eco

# ===== Hand-off views =========================================================

# Abstract, timing views one corner a session, netlist, parasitics and
# constraints of the routed top after its ECO. The abstract's obstruction
# is cut clear of every pin, and on TopMetal2 it is the grid's own straps,
# so that a chip router can reach the supply taps. The SPEF's date line is
# left empty, so that the same database always gives the same SPEF.
TOP_FINAL_VIEW_DIR   = $(TOP_WORK)/views_final
TOP_FINAL_VIEW_FILES = $(addprefix $(TOP_FINAL_VIEW_DIR)/,rast_top.lef rast_top.gds rast_top.v \
                           rast_top.spef rast_top_func.sdc rast_top_shift.sdc rast_top_slow.lib \
                           rast_top_typ.lib rast_top_fast.lib)

.PHONY: top-views-final
top-views-final: $(TOP_FINAL_VIEW_FILES)

$(TOP_FINAL_VIEW_FILES) &: $(TOP_ECO_STAMP) $(VIEW_SCRIPT_STAMP)
	$(call block_views,$(TOP_ECO_ODB),routed,constraints/rast_top_func.sdc,$(TOP_FINAL_VIEW_DIR),$(TOP_BACKEND_ORFS))
	LEF_ODB=$(TOP_ECO_ODB) LEF_FILE=$(TOP_FINAL_VIEW_DIR)/rast_top.lef LEF_SHAPE_LAYERS=TopMetal2 \
	    openroad -no_init -no_splash -exit flow/common/lef_obstruction.tcl > $(TOP_FINAL_VIEW_DIR)/lef.log 2>&1 \
	    || { tail -n 20 $(TOP_FINAL_VIEW_DIR)/lef.log; exit 1; }
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_FINAL_VIEW_DIR)/rast_top.gds
	sed 's/^\*DATE .*/*DATE ""/' $(TOP_ECO_RESULTS)/6_final.spef > $(TOP_FINAL_VIEW_DIR)/rast_top.spef
	cp constraints/rast_top_func.sdc $(TOP_FINAL_VIEW_DIR)/rast_top_func.sdc
	cp constraints/rast_top_shift.sdc $(TOP_FINAL_VIEW_DIR)/rast_top_shift.sdc

# Layout picture of the routed top
.PHONY: top-image-final
top-image-final: $(TOP_ECO_STAMP) top-settings
	mkdir -p runs
	LAYOUT_ODB=$(TOP_ECO_ODB) LAYOUT_SETTINGS=$(TOP_SETTINGS) LAYOUT_WORK=$(TOP_WORK) \
	LAYOUT_PNG=$(PROJECT_ROOT)/runs/rast_top_final.png \
	    openroad -no_init -no_splash -exit flow/common/layout_image.tcl
