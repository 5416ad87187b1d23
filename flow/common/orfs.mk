# -----------------------------------------------------------------------------
# orfs.mk
# Flow settings shared by the partition and the top
# -----------------------------------------------------------------------------

ifndef PROJECT_ROOT
  PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export PROJECT_ROOT
export PLATFORM      = ihp-sg13g2
export NUM_CORES     = 8
export TMPDIR        = /tmp

# ===== Synthesis ==============================================================

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ===== SRAM views =============================================================

# The kit's files are read where they lie.
export SRAM_MASTER   = RM_IHPSG13_2P_1024x32_c2_bm_bist
SRAM_HOME            = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      += $(SRAM_HOME)/lef/$(SRAM_MASTER).lef
export ADDITIONAL_GDS       += $(SRAM_HOME)/gds/$(SRAM_MASTER).gds
export ADDITIONAL_SLOW_LIBS += $(SRAM_HOME)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS += $(SRAM_HOME)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  += $(SRAM_HOME)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib

# ===== Corners ================================================================

export CORNERS           = slow fast
export HOLD_SLACK_MARGIN = 0.05

# ===== Floorplan ==============================================================

export MAKE_TRACKS   = $(PROJECT_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl

# ===== Placement ==============================================================

# Timing-driven placement stays off, because it has not been seen to work
# on this kit with scan stitched between the placement steps.
export GPL_TIMING_DRIVEN = 0

# ===== Clock tree =============================================================

# Liberty limits every net to a fanout of 8, clock nets too. The stock
# repair after the tree is replaced by post_cts.tcl, which reads the level's
# functional SDC (FUNC_SDC) again on the built tree.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export FUNC_SDC               = $(SDC_FILE)
