# -----------------------------------------------------------------------------
# flat_timing.mk
# Flat timing of the top with its partitions
# -----------------------------------------------------------------------------

FLAT_WORK        = $(PROJECT_ROOT)/build/checks/flat_timing
FLAT_PART_OUT   ?= $(PROJECT_ROOT)/build/rast_part/signoff_eco
FLAT_TOP_OUT    ?= $(PROJECT_ROOT)/build/rast_top/signoff_eco
FLAT_MODES      ?= func shift
FLAT_JOBS       ?= 2

# ===== Corners ================================================================

# Sign-off's corner names. The kit's fast standard cells are at -40 C and its
# fast SRAM view at -55 C; the flow pairs the two in the same way.
FLAT_SLOW_CORNER ?= slow_1p08V_125C
FLAT_TYP_CORNER  ?= typ_1p20V_25C
FLAT_FAST_CORNER ?= fast_1p32V_m40C

# The partition's corner libraries as the flow lists them, which sign-off
# reads too: the platform's standard cells and the kit's SRAM. The kit's
# newer standard-cell files have other pin capacitances, and with them the
# top's worst setup path of top-route-5 read -0.090 ns flat against +0.213 ns
# in sign-off, where the flow's give +0.213 ns flat too.
FLAT_SLOW_LIBERTY ?= $$(sed -n 's/^SLOW_LIB_FILES: //p' $(PART_SETTINGS))
FLAT_TYP_LIBERTY  ?= $$(sed -n 's/^TYP_LIB_FILES: //p' $(PART_SETTINGS))
FLAT_FAST_LIBERTY ?= $$(sed -n 's/^FAST_LIB_FILES: //p' $(PART_SETTINGS))

# ===== Netlists and parasitics ================================================

# By default each level's whole sign-off run gives its final netlist and one
# SPEF a corner. FLAT_INPUTS=flow takes the hand-off views' netlists and
# their single nominal SPEF for both corners instead. An empty SPEF variable
# runs the sessions without parasitics, which can only fail.
ifeq ($(FLAT_INPUTS),flow)
FLAT_PART_NETLIST   ?= $(PART_FINAL_VIEW_DIR)/rast_part.v
FLAT_TOP_NETLIST    ?= $(TOP_FINAL_VIEW_DIR)/rast_top.v
FLAT_PART_SPEF_SLOW ?= $(PART_FINAL_VIEW_DIR)/rast_part.spef
FLAT_PART_SPEF_TYP  ?= $(PART_FINAL_VIEW_DIR)/rast_part.spef
FLAT_PART_SPEF_FAST ?= $(PART_FINAL_VIEW_DIR)/rast_part.spef
FLAT_TOP_SPEF_SLOW  ?= $(TOP_FINAL_VIEW_DIR)/rast_top.spef
FLAT_TOP_SPEF_TYP   ?= $(TOP_FINAL_VIEW_DIR)/rast_top.spef
FLAT_TOP_SPEF_FAST  ?= $(TOP_FINAL_VIEW_DIR)/rast_top.spef
endif
FLAT_PART_NETLIST   ?= $(FLAT_PART_OUT)/layout/final.v
FLAT_TOP_NETLIST    ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PART_SPEF_SLOW ?= $(FLAT_PART_OUT)/parasitics/$(FLAT_SLOW_CORNER).spef
FLAT_PART_SPEF_TYP  ?= $(FLAT_PART_OUT)/parasitics/$(FLAT_TYP_CORNER).spef
FLAT_PART_SPEF_FAST ?= $(FLAT_PART_OUT)/parasitics/$(FLAT_FAST_CORNER).spef
FLAT_TOP_SPEF_SLOW  ?= $(FLAT_TOP_OUT)/parasitics/$(FLAT_SLOW_CORNER).spef
FLAT_TOP_SPEF_TYP   ?= $(FLAT_TOP_OUT)/parasitics/$(FLAT_TYP_CORNER).spef
FLAT_TOP_SPEF_FAST  ?= $(FLAT_TOP_OUT)/parasitics/$(FLAT_FAST_CORNER).spef

# Constraints of each level, {mode} standing for the mode's name
FLAT_TOP_SDC  ?= constraints/rast_top_{mode}.sdc
FLAT_PART_SDC ?= constraints/rast_part_{mode}.sdc

# The partition's timing views that the top's sign-off reads
FLAT_PART_VIEWS ?= $(shell cd $(PROJECT_ROOT) && python3 -c \
    'import tomllib; print(tomllib.load(open("signoff/rast_top.toml", "rb"))["vars"]["part_views"])')

# ===== Run ====================================================================

.PHONY: flat-timing
flat-timing: part-settings
	mkdir -p $(FLAT_WORK)
	python3 scripts/flat_timing/run.py --out $(FLAT_WORK) --jobs $(FLAT_JOBS) \
	    --modes '$(FLAT_MODES)' --corners 'slow typ fast' \
	    --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
	    --top-spef slow=$(FLAT_TOP_SPEF_SLOW) --top-spef typ=$(FLAT_TOP_SPEF_TYP) \
	    --top-spef fast=$(FLAT_TOP_SPEF_FAST) \
	    --part-spef slow=$(FLAT_PART_SPEF_SLOW) --part-spef typ=$(FLAT_PART_SPEF_TYP) \
	    --part-spef fast=$(FLAT_PART_SPEF_FAST) \
	    --liberty "slow=$(strip $(FLAT_SLOW_LIBERTY))" --liberty "typ=$(strip $(FLAT_TYP_LIBERTY))" \
	    --liberty "fast=$(strip $(FLAT_FAST_LIBERTY))" \
	    --part-view slow=$(FLAT_PART_VIEWS)/rast_part_slow.lib \
	    --part-view typ=$(FLAT_PART_VIEWS)/rast_part_typ.lib \
	    --part-view fast=$(FLAT_PART_VIEWS)/rast_part_fast.lib \
	    --top-sdc '$(FLAT_TOP_SDC)' --part-sdc '$(FLAT_PART_SDC)' \
	    --instances u_part_nw,u_part_ne,u_part_sw,u_part_se \
	    2>&1 | tee $(FLAT_WORK)/flat_timing.log
