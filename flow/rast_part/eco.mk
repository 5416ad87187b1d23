# -----------------------------------------------------------------------------
# eco.mk
# Timing ECO on the routed partition
# -----------------------------------------------------------------------------

# The ECO reads the base variant's 6_final.odb and writes 6_1_fill of its own
# variant in the same work folder, from which ORFS writes the final views.
PART_ECO_RESULTS = $(PART_WORK)/results/ihp-sg13g2/rast_part/eco
PART_ECO_ORFS    = $(PART_BACKEND_ORFS) FLOW_VARIANT=eco NUM_CORES=8

PART_ECO_HASH   := $(call stage_hash,$(PART_FINAL_HASH),flow/rast_part/eco.tcl flow/common/eco_parasitics.tcl \
                       flow/common/eco_record.tcl flow/common/eco_finish.tcl flow/common/diodes.tcl)
PART_ECO_STAMP   = $(PART_STAMPS)/9-eco-$(PART_ECO_HASH)
PART_ECO_ODB     = $(PART_ECO_RESULTS)/6_final.odb

PART_ECO_PARASITICS = $(PART_WORK)/eco_parasitics

.PHONY: part-eco

part-eco: $(PART_ECO_STAMP)

# ===== Reset tree, setup and hold =============================================

# The GDS header's write dates are cleared, so that the same database always
# gives the same GDS.
$(PART_ECO_STAMP): | $(PART_FINAL_STAMP)
	rm -f $(PART_STAMPS)/9-*
	rm -rf $(PART_ECO_RESULTS) $(PART_ECO_PARASITICS)
	mkdir -p $(PART_ECO_PARASITICS)
	ECO_SOURCE_ODB=$(PART_FINAL_ODB) ECO_PARASITICS=$(PART_ECO_PARASITICS) \
	    $(PART_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/common/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_0_eco_parasitics
	ECO_SOURCE_ODB=$(PART_FINAL_ODB) ECO_SOURCE_SDC=$(PART_RESULTS)/6_final.sdc \
	ECO_SLOW_SPEF=$(PART_ECO_PARASITICS)/slow.spef ECO_FAST_SPEF=$(PART_ECO_PARASITICS)/fast.spef \
	ECO_ANTENNA_ROUNDS=5 \
	    $(PART_ECO_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/rast_part/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(PART_ECO_ORFS) do-6_final.sdc do-6_report
	$(PART_ECO_ORFS) do-gds
	python3 flow/common/gds_fixed_date.py $(PART_ECO_RESULTS)/6_final.gds
	CELLS_ODB=$(PART_ECO_ODB) openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(PART_WORK)/eco_cells.txt
	$(call stage_digest,$(PART_ECO_ODB))

# ===== Sign-off ===============================================================

.PHONY: part-signoff-eco
part-signoff-eco: $(PART_ECO_STAMP)
	signoff run signoff/rast_part.toml -D variant=eco $(SIGNOFF_RECORD) --out $(PART_WORK)/signoff_eco

# ===== Final views ============================================================

# Abstract and timing views of the partition after its ECO for the top, one
# session a corner, because with several corners loaded every view takes the
# slow clock-to-output. Their script is timing_model.tcl, with a stamp of its
# own, so the placed views and the top's synthesis keep views.tcl. The SPEF's
# date line is left empty, so that the same database always gives the same
# SPEF.
PART_MODEL_SCRIPT_HASH  := $(call stage_hash,model,flow/rast_part/timing_model.tcl flow/common/settings.tcl)
PART_MODEL_SCRIPT_STAMP  = $(PROJECT_ROOT)/build/stamps/model-$(PART_MODEL_SCRIPT_HASH)

$(PART_MODEL_SCRIPT_STAMP):
	rm -f $(PROJECT_ROOT)/build/stamps/model-*
	mkdir -p $(dir $@) && touch $@

PART_FINAL_VIEW_DIR   = $(PART_WORK)/views_final
PART_FINAL_VIEW_FILES = $(addprefix $(PART_FINAL_VIEW_DIR)/,rast_part.lef rast_part.gds rast_part.v \
                            rast_part.spef rast_part.sdc rast_part_slow.lib rast_part_typ.lib \
                            rast_part_fast.lib)

.PHONY: part-views-final
part-views-final: $(PART_FINAL_VIEW_FILES)

$(PART_FINAL_VIEW_FILES) &: $(PART_ECO_STAMP) $(PART_MODEL_SCRIPT_STAMP)
	$(call block_views,$(PART_ECO_ODB),routed,constraints/rast_part_func.sdc,$(PART_FINAL_VIEW_DIR),$(PART_BACKEND_ORFS),flow/rast_part/timing_model.tcl)
	cp $(PART_ECO_RESULTS)/6_final.gds $(PART_FINAL_VIEW_DIR)/rast_part.gds
	sed 's/^\*DATE .*/*DATE ""/' $(PART_ECO_RESULTS)/6_final.spef > $(PART_FINAL_VIEW_DIR)/rast_part.spef
	cp constraints/rast_part_func.sdc $(PART_FINAL_VIEW_DIR)/rast_part.sdc

# Digest of the views that the top's later stages read. The GDS is left out,
# because only the top's GDS step reads it, and so is the SPEF's date line.
PART_VIEW_DIGEST = $(PART_FINAL_VIEW_DIR)/digest.mk

$(PART_VIEW_DIGEST): $(PART_FINAL_VIEW_FILES)
	cd $(PART_FINAL_VIEW_DIR) && \
	    digest=$$({ cat rast_part.lef rast_part.v rast_part.sdc rast_part_slow.lib rast_part_typ.lib \
	                 rast_part_fast.lib; grep -v '^\*DATE' rast_part.spef; } | sha256sum | cut -c1-16) && \
	    echo "PART_VIEW_CONTENT := $$digest" > $@
