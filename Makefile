# -----------------------------------------------------------------------------
# Makefile
# Lairg-RAST flows, checks and hand-off views
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
.DEFAULT_GOAL := all

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT
export TMPDIR = /tmp

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

# A stage runs again when the content of its inputs changes. Its stamp is
# named after a hash of those inputs and of the stage before, so dates
# never count. Running a stage removes its own and every later stamp.
stage_hash = $(shell { echo $(1); $(if $(2),cd $(PROJECT_ROOT) && sha256sum $(2);) } | sha256sum | cut -c1-16)

# A stamp holds the digest of the databases its stage wrote, without their
# folder, so two builds compare stage by stage with diff -r of their stamps.
# Only databases and netlists count.
stage_digest = sha256sum $(1) | sed 's|  .*/|  |' > $@

# ===== Partition rast_part ====================================================

PART_CONFIG   = $(PROJECT_ROOT)/flow/rast_part/config.mk
PART_WORK     = $(PROJECT_ROOT)/build/rast_part
PART_RESULTS  = $(PART_WORK)/results/ihp-sg13g2/rast_part/base
PART_STAMPS   = $(PART_WORK)/stamps
PART_ORFS     = $(ORFS) DESIGN_CONFIG=$(PART_CONFIG)
PART_RTL     := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                    $(PROJECT_ROOT)/designs/rast_part.json)

COMMON_FLOW   = flow/common/orfs.mk flow/common/make_tracks.tcl flow/common/fastroute.tcl

PART_SYNTH_HASH     := $(call stage_hash,synth,$(PART_RTL) designs/rast_part.json \
                          flow/rast_part/config.mk $(COMMON_FLOW) constraints/rast_part_func.sdc)
PART_FLOORPLAN_HASH := $(call stage_hash,$(PART_SYNTH_HASH),flow/rast_part/floorplan.tcl \
                          flow/rast_part/read_data.tcl flow/rast_part/pdn.tcl flow/common/sram_grid.tcl)
PART_GPLACE_HASH    := $(call stage_hash,$(PART_FLOORPLAN_HASH),flow/rast_part/scan_stitch.tcl \
                          flow/common/scan.tcl flow/common/global_connect.tcl)
PART_PLACE_HASH     := $(call stage_hash,$(PART_GPLACE_HASH),)

PART_SYNTH_STAMP     = $(PART_STAMPS)/1-synth-$(PART_SYNTH_HASH)
PART_FLOORPLAN_STAMP = $(PART_STAMPS)/2-floorplan-$(PART_FLOORPLAN_HASH)
PART_GPLACE_STAMP    = $(PART_STAMPS)/3-gplace-$(PART_GPLACE_HASH)
PART_PLACE_STAMP     = $(PART_STAMPS)/4-place-$(PART_PLACE_HASH)

PART_GPLACE_ODB      = $(PART_RESULTS)/3_3_place_gp.odb
PART_PLACE_ODB       = $(PART_RESULTS)/3_place.odb

.PHONY: all part-synth part-floorplan part-place part-early part-image

all: part-place

part-synth: $(PART_SYNTH_STAMP)
part-floorplan: $(PART_FLOORPLAN_STAMP)
part-place: $(PART_PLACE_STAMP)

$(PART_SYNTH_STAMP):
	rm -f $(PART_STAMPS)/[1-4]-*
	$(PART_ORFS) clean_synth
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	CELLS_ODB=$(PART_RESULTS)/1_synth.odb openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(PART_WORK)/synth_cells.txt
	mkdir -p $(PART_STAMPS)
	$(call stage_digest,$(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_synth.odb)

$(PART_FLOORPLAN_STAMP): | $(PART_SYNTH_STAMP)
	rm -f $(PART_STAMPS)/[2-4]-*
	$(PART_ORFS) do-floorplan
	$(call stage_digest,$(PART_RESULTS)/2_floorplan.odb)

$(PART_GPLACE_STAMP): | $(PART_FLOORPLAN_STAMP)
	rm -f $(PART_STAMPS)/[3-4]-*
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call stage_digest,$(PART_RESULTS)/3_1_place_gp_skip_io.odb $(PART_GPLACE_ODB))

$(PART_PLACE_STAMP): | $(PART_GPLACE_STAMP)
	rm -f $(PART_STAMPS)/4-*
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call stage_digest,$(PART_PLACE_ODB))

# Constraints and taps of the placed partition against its limits
part-early: $(PART_PLACE_STAMP)
	signoff run signoff/rast_part.toml --early $(PART_PLACE_ODB) --out $(PART_WORK)/early

# The view scripts' content, as a stamp that every set of views depends on,
# so that views are written again when the scripts change
VIEW_SCRIPT_HASH  := $(call stage_hash,views,flow/common/views.tcl flow/common/settings.tcl \
                         flow/common/lef_obstruction.tcl)
VIEW_SCRIPT_STAMP  = $(PROJECT_ROOT)/build/stamps/views-$(VIEW_SCRIPT_HASH)

$(VIEW_SCRIPT_STAMP):
	rm -f $(PROJECT_ROOT)/build/stamps/views-*
	mkdir -p $(dir $@) && touch $@

# Views of a block with one corner a session: database, stage, SDC, folder,
# the block's ORFS command, which lists the libraries in settings.txt, and
# the view script if not views.tcl
define block_views
mkdir -p $(4)
$(5) print-PLATFORM_DIR print-SLOW_LIB_FILES print-TYP_LIB_FILES print-FAST_LIB_FILES \
    print-RCX_RULES > $(4)/settings.txt
for corner in slow typ fast; do \
    VIEW_ODB=$(1) VIEW_STAGE=$(2) VIEW_SDC=$(3) VIEW_CORNER=$$corner \
    VIEW_SETTINGS=$(4)/settings.txt VIEW_DIR=$(4) \
        openroad -no_init -no_splash -exit $(or $(6),flow/common/views.tcl) > $(4)/$$corner.log 2>&1 \
        || { tail -n 20 $(4)/$$corner.log; exit 1; }; \
done
endef

# Abstract and timing views of the placed partition for the top, one
# session a corner
PART_VIEW_DIR   = $(PART_WORK)/views
PART_VIEW_FILES = $(addprefix $(PART_VIEW_DIR)/,rast_part.lef rast_part_slow.lib rast_part_typ.lib rast_part_fast.lib)

.PHONY: part-views
part-views: $(PART_VIEW_FILES)

$(PART_VIEW_FILES) &: $(PART_PLACE_STAMP) $(VIEW_SCRIPT_STAMP)
	$(call block_views,$(PART_PLACE_ODB),placed,constraints/rast_part_func.sdc,$(PART_VIEW_DIR),$(PART_ORFS))

# Layout picture of the placed partition
part-image: $(PART_PLACE_STAMP) part-settings
	mkdir -p runs
	LAYOUT_ODB=$(PART_PLACE_ODB) LAYOUT_SETTINGS=$(PART_SETTINGS) LAYOUT_WORK=$(CHECK_WORK) \
	LAYOUT_PNG=$(PROJECT_ROOT)/runs/rast_part_place.png \
	    openroad -no_init -no_splash -exit flow/common/layout_image.tcl

# ===== Flow settings ==========================================================

# The settings that the checks and pictures read, as ORFS evaluates them
FLOW_SETTINGS = DESIGN_NAME PLATFORM_DIR CORNERS SLOW_LIB_FILES TYP_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF \
                ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER DFT_SCAN_CHAINS DFT_SCAN_PORTS SRAM_MASTER
TOP_CONFIG    = $(PROJECT_ROOT)/flow/rast_top/config.mk
CHECK_WORK    = $(PART_WORK)/check
PART_SETTINGS = $(CHECK_WORK)/part_settings.txt
TOP_SETTINGS  = $(CHECK_WORK)/top_settings.txt

.PHONY: part-settings top-settings
part-settings:
	mkdir -p $(CHECK_WORK)
	$(PART_ORFS) $(addprefix print-,$(FLOW_SETTINGS)) > $(PART_SETTINGS)

top-settings:
	mkdir -p $(CHECK_WORK)
	$(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) $(addprefix print-,$(FLOW_SETTINGS)) > $(TOP_SETTINGS)

# ===== Continuous integration =================================================

# The partition through global placement, then its database is held in each
# mode to the CI rules. ci_check.tcl names every failure that it finds.
.PHONY: ci-flow
ci-flow: $(PART_GPLACE_STAMP) part-settings
	for mode in func shift; do \
	    CI_ODB=$(PART_GPLACE_ODB) CI_SDC=constraints/rast_part_$$mode.sdc CI_MODE=$$mode \
	    CI_SETTINGS=$(PART_SETTINGS) \
	        openroad -no_init -no_splash -exit flow/common/ci_check.tcl > $(CHECK_WORK)/ci_$$mode.log 2>&1 \
	        || tail -n 5 $(CHECK_WORK)/ci_$$mode.log; \
	done
	grep -h "^CI " $(CHECK_WORK)/ci_func.log $(CHECK_WORK)/ci_shift.log
	grep -q "^CI PASS func" $(CHECK_WORK)/ci_func.log
	grep -q "^CI PASS shift" $(CHECK_WORK)/ci_shift.log

# ===== Floorplan and scan targets =============================================

.PHONY: check-floorplan
check-floorplan: $(PART_PLACE_STAMP) part-settings top-settings
	FLOORPLAN_ODB=$(PART_PLACE_ODB) PART_SETTINGS=$(PART_SETTINGS) TOP_SETTINGS=$(TOP_SETTINGS) \
	    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(CHECK_WORK)/floorplan.log 2>&1 \
	    || tail -n 5 $(CHECK_WORK)/floorplan.log
	grep "^FLOORPLAN" $(CHECK_WORK)/floorplan.log
	grep -q "^FLOORPLAN PASS" $(CHECK_WORK)/floorplan.log

# ===== Other levels and models ================================================

-include flow/rast_part/backend.mk
-include flow/rast_part/eco.mk
-include flow/rast_top/top.mk
-include flow/handoff.mk
-include model/model.mk
-include $(wildcard $(PROJECT_ROOT)/scripts/*/*.mk)

# ===== Project checks =========================================================

CHECKS_WORK = $(PROJECT_ROOT)/build/checks

.PHONY: xstate xbar-bound scan-shift-part hash-check
xstate:
	python3 scripts/xstate/run.py --out $(CHECKS_WORK)/xstate

# The crossbar alone, since its wait bound does not show at the top's ports
xbar-bound:
	python3 scripts/xbar_bound/run.py --out $(CHECKS_WORK)/xbar_bound

scan-shift-part: $(PART_PLACE_STAMP)
	python3 scripts/scan_shift/run.py $(PART_PLACE_ODB) --top rast_part --out $(CHECKS_WORK)/scan_shift_part

hash-check:
	python3 model/rast_model.py check-hash

# ===== Sign-off ===============================================================

# Both levels from a clean checkout to GDS, the whole sign-off run of each
# level's ECO variant, the hand-off views, and the project's own checks on
# the routed netlists. The routed bases, which the ECOs repair, have their
# own targets (part-signoff, top-signoff). The partition's sign-off run goes
# in the background while the top is built, and the top's, which reads the
# partition's report, after it and beside the checks. Flat timing reads the
# sign-off runs' extraction and the hand-off SDC check their figures, so both
# come last. Every step runs, and the summary names each one that failed.
# SIGNOFF_RECORD=--record renews runs/signoff.csv from both runs. The
# stricter antenna deck reads each level's hand-off GDS, the partition's
# beside the other checks and the top's beside the top's sign-off run.
# RELEASE_1_0_BUILD names a release 1.0 build folder for the proof of the
# hand-off netlists against release 1.0. Without it, release 1.0 is built
# again from its commit first.
SIGNOFF_WORK       = $(PROJECT_ROOT)/build/signoff_all
SIGNOFF_RECORD    ?=
SIGNOFF_PART_RUNS  = part-signoff-eco
SIGNOFF_TOP_RUNS   = top-signoff-eco antenna-strict-top
SIGNOFF_CHECKS     = xstate xbar-bound scan-shift-part scan-shift-top floorplan-figures gate-latency \
                     power-workloads gated-share power-table ir-drop antenna-strict-part
SIGNOFF_LATE       = flat-timing handoff-sdc

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_WORK) && mkdir -p $(SIGNOFF_WORK)
	@run_step() { \
	    if $(MAKE) --no-print-directory $$1 > $(SIGNOFF_WORK)/$$1.log 2>&1; then \
	        echo "PASS" > $(SIGNOFF_WORK)/$$1.status; \
	    else \
	        echo "FAIL" > $(SIGNOFF_WORK)/$$1.status; \
	    fi; \
	}; \
	run_step part-views-final; \
	part_jobs=""; \
	for step in $(SIGNOFF_PART_RUNS); do run_step $$step & part_jobs="$$part_jobs $$!"; done; \
	run_step top-views-final; \
	wait $$part_jobs; \
	run_step top-handoff; \
	for step in $(SIGNOFF_TOP_RUNS); do run_step $$step & done; \
	for step in $(SIGNOFF_CHECKS); do run_step $$step; done; \
	wait; \
	for step in $(SIGNOFF_LATE); do run_step $$step; done; \
	passed=0; failed=0; \
	for step in part-views-final $(SIGNOFF_PART_RUNS) top-views-final top-handoff $(SIGNOFF_TOP_RUNS) \
	            $(SIGNOFF_CHECKS) $(SIGNOFF_LATE); do \
	    status=$$(cat $(SIGNOFF_WORK)/$$step.status 2>/dev/null || echo FAIL); \
	    echo "$$status  $$step"; \
	    if [ "$$status" = PASS ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    grep -hE "^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)" $(SIGNOFF_WORK)/$$step.log || true; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ===== Tests ==================================================================

# What CI runs on every landing. The sign-off runs of the bench and its
# mutants go in the background beside the partition flow, and every step's
# verdict is collected before the summary line.
CI_WORK = $(PROJECT_ROOT)/build/ci

.PHONY: test
test:
	@rm -rf $(CI_WORK) && mkdir -p $(CI_WORK)
	@signoff lock
	@signoff run signoff/rast_top.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/top \
	    > $(CI_WORK)/top.log 2>&1 & top_job=$$!; \
	signoff run signoff/rast_part.toml --only lock,design,bench,mutants,coverage --out $(CI_WORK)/part \
	    > $(CI_WORK)/part.log 2>&1 & part_job=$$!; \
	passed=0; failed=0; \
	for step in hash-check xstate xbar-bound ci-flow part-early check-floorplan scan-shift-part top-early-synth; do \
	    if $(MAKE) --no-print-directory $$step > $(CI_WORK)/$$step.log 2>&1; then \
	        echo "PASS  $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$step"; tail -30 $(CI_WORK)/$$step.log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	for level in top part; do \
	    if [ $$level = top ]; then job=$$top_job; else job=$$part_job; fi; \
	    if wait $$job; then \
	        echo "PASS  signoff $$level"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  signoff $$level"; failed=$$((failed + 1)); \
	    fi; \
	    grep -E "^(PASS|FAIL|SIGNOFF)|survivor|fail " $(CI_WORK)/$$level.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
