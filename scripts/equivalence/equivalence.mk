# -----------------------------------------------------------------------------
# equivalence.mk
# Hand-off netlists proved equal to release 1.0
# -----------------------------------------------------------------------------

EQUIV_WORK = $(PROJECT_ROOT)/build/checks/equivalence

# ===== Release 1.0 ============================================================

# RELEASE_1_0_BUILD names the build folder of a release 1.0 build (its
# handoff/ holds the netlists). Without it, release 1.0 is built from its
# commit in a worktree under build/, which takes as long as make signoff.
# The script checks the netlists against the committed digests either way.
RELEASE_1_0_COMMIT = 26a0d82
RELEASE_1_0_TREE   = $(PROJECT_ROOT)/build/release-1.0
RELEASE_1_0_BUILD ?= $(RELEASE_1_0_TREE)/build

EQUIV_REFERENCE_PART = $(RELEASE_1_0_BUILD)/handoff/rast_part/rast_part.v
EQUIV_REFERENCE_TOP  = $(RELEASE_1_0_BUILD)/handoff/rast_top/rast_top.v

$(RELEASE_1_0_TREE)/build/handoff/rast_part/rast_part.v $(RELEASE_1_0_TREE)/build/handoff/rast_top/rast_top.v &:
	if [ ! -e $(RELEASE_1_0_TREE)/.git ]; then \
	    git -C $(PROJECT_ROOT) worktree prune; \
	    git -C $(PROJECT_ROOT) worktree add --detach $(RELEASE_1_0_TREE) $(RELEASE_1_0_COMMIT); \
	fi
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_TREE) handoff

# ===== Revised netlists =======================================================

# The hand-off netlists of this build, which make handoff writes. Other
# netlists can be given, for example EQUIV_REVISED_PART=FILE.
EQUIV_REVISED_PART ?= $(PROJECT_ROOT)/build/handoff/rast_part/rast_part.v
EQUIV_REVISED_TOP  ?= $(PROJECT_ROOT)/build/handoff/rast_top/rast_top.v

EQUIV_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
EQUIV_SRAM    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

EQUIV_COMMON = --digests scripts/equivalence/release-1.0.sha256 --reference-root $(RELEASE_1_0_BUILD) \
               --liberty $(EQUIV_LIBERTY) --macro-liberty $(EQUIV_SRAM)

# ===== Proof ==================================================================

# The partition is proved first, since the top takes its instances as cut
# points and so relies on the partition's proof.
.PHONY: equivalence
equivalence: $(EQUIV_REFERENCE_PART) $(EQUIV_REFERENCE_TOP)
	mkdir -p $(EQUIV_WORK)
	python3 scripts/equivalence/run.py --level rast_part --out $(EQUIV_WORK)/rast_part $(EQUIV_COMMON) \
	    --reference $(EQUIV_REFERENCE_PART) --revised $(EQUIV_REVISED_PART) \
	    | tee $(EQUIV_WORK)/rast_part.log
	python3 scripts/equivalence/run.py --level rast_top --out $(EQUIV_WORK)/rast_top $(EQUIV_COMMON) \
	    --reference $(EQUIV_REFERENCE_TOP) --revised $(EQUIV_REVISED_TOP) \
	    --reference-block $(EQUIV_REFERENCE_PART) --revised-block $(EQUIV_REVISED_PART) \
	    | tee $(EQUIV_WORK)/rast_top.log
