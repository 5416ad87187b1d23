# -----------------------------------------------------------------------------
# handoff_sdc.mk
# Hand-off SDC read alone against sign-off
# -----------------------------------------------------------------------------

HANDOFF_SDC_WORK      ?= $(PROJECT_ROOT)/build/checks/handoff_sdc
HANDOFF_SDC_PART_DIR  ?= $(PART_HANDOFF_DIR)
HANDOFF_SDC_TOP_DIR   ?= $(TOP_HANDOFF_DIR)
HANDOFF_SDC_PART_JSON ?= $(PART_WORK)/signoff_eco/report.json
HANDOFF_SDC_TOP_JSON  ?= $(TOP_WORK)/signoff_eco/report.json
HANDOFF_SDC_MODES     ?= func shift
HANDOFF_SDC_JOBS      ?= 2

# ===== Libraries ==============================================================

# Standard cells and SRAM as the partition's final views list them, and the
# partition's hand-off Liberty inside the top
HANDOFF_SDC_SETTINGS     ?= $(PART_FINAL_VIEW_DIR)/settings.txt
HANDOFF_SDC_SLOW_LIBERTY ?= $$(sed -n 's/^SLOW_LIB_FILES: //p' $(HANDOFF_SDC_SETTINGS))
HANDOFF_SDC_TYP_LIBERTY  ?= $$(sed -n 's/^TYP_LIB_FILES: //p' $(HANDOFF_SDC_SETTINGS))
HANDOFF_SDC_FAST_LIBERTY ?= $$(sed -n 's/^FAST_LIB_FILES: //p' $(HANDOFF_SDC_SETTINGS))

# ===== Parasitics =============================================================

# The hand-off SPEF of each level and corner by default.
# HANDOFF_SDC_PARASITICS=signoff reads the sign-off runs' own extraction of
# each corner instead, which separates the SDC from the parasitics.
HANDOFF_SDC_PARASITICS ?= handoff
HANDOFF_SDC_CORNER_slow = slow_1p08V_125C
HANDOFF_SDC_CORNER_typ  = typ_1p20V_25C
HANDOFF_SDC_CORNER_fast = fast_1p32V_m40C
ifeq ($(HANDOFF_SDC_PARASITICS),signoff)
HANDOFF_SDC_SPEF = $(foreach level,rast_part rast_top,$(foreach corner,slow typ fast, \
    --spef $(level):$(corner)=$(dir $(HANDOFF_SDC_$(if $(filter rast_part,$(level)),PART,TOP)_JSON))parasitics/$(HANDOFF_SDC_CORNER_$(corner)).spef))
endif

# ===== Run ====================================================================

.PHONY: handoff-sdc
handoff-sdc: part-handoff top-handoff
	mkdir -p $(HANDOFF_SDC_WORK)
	python3 scripts/handoff_sdc/run.py --out $(HANDOFF_SDC_WORK) --jobs $(HANDOFF_SDC_JOBS) \
	    --modes '$(HANDOFF_SDC_MODES)' --corners 'slow typ fast' \
	    --level rast_part=$(HANDOFF_SDC_PART_DIR),$(HANDOFF_SDC_PART_JSON) \
	    --level rast_top=$(HANDOFF_SDC_TOP_DIR),$(HANDOFF_SDC_TOP_JSON) \
	    --liberty "slow=$(strip $(HANDOFF_SDC_SLOW_LIBERTY))" --liberty "typ=$(strip $(HANDOFF_SDC_TYP_LIBERTY))" \
	    --liberty "fast=$(strip $(HANDOFF_SDC_FAST_LIBERTY))" \
	    --block-view rast_top:slow=$(HANDOFF_SDC_PART_DIR)/rast_part_slow.lib \
	    --block-view rast_top:typ=$(HANDOFF_SDC_PART_DIR)/rast_part_typ.lib \
	    --block-view rast_top:fast=$(HANDOFF_SDC_PART_DIR)/rast_part_fast.lib \
	    $(HANDOFF_SDC_SPEF) 2>&1 | tee $(HANDOFF_SDC_WORK)/handoff_sdc.log
