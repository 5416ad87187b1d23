# -----------------------------------------------------------------------------
# config.mk
# ORFS settings for the top rast_top
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common/orfs.mk

TOP_FLOW             = $(PROJECT_ROOT)/flow/rast_top

export DESIGN_NAME   = rast_top
export WORK_HOME     = $(PROJECT_ROOT)/build/rast_top
export NUM_CORES     = 6

# ===== Partition views ========================================================

# The partition is a hardened block: its abstract and one timing view for
# each corner come from make part-views, its GDS from the partition build.
PART_VIEWS          ?= $(PROJECT_ROOT)/build/rast_part/views
PART_LEF            ?= $(PART_VIEWS)/rast_part.lef
PART_GDS            ?= $(PROJECT_ROOT)/build/rast_part/results/ihp-sg13g2/rast_part/base/6_final.gds

export ADDITIONAL_LEFS      += $(PART_LEF)
export ADDITIONAL_GDS       += $(PART_GDS)
export ADDITIONAL_SLOW_LIBS += $(PART_VIEWS)/rast_part_slow.lib
export ADDITIONAL_FAST_LIBS += $(PART_VIEWS)/rast_part_fast.lib
export ADDITIONAL_TYP_LIBS  += $(PART_VIEWS)/rast_part_typ.lib

# ===== Synthesis ==============================================================

# The RTL list is the one in the top's design file, without the partition's
# own modules: the partition is read as its timing view, like the SRAM.
ifndef TOP_RTL
  TOP_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
endif
PART_ONLY_RTL        = rtl/rast_part.sv rtl/rast_part_sort.sv rtl/rast_part_frame.sv rtl/rast_bank.sv

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out $(PART_ONLY_RTL),$(TOP_RTL)))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/rast_top_func.sdc
export TOP_SDC       = $(SDC_FILE)

# LANES sizes the front end (6 to 10). Without it the RTL default holds.
ifdef LANES
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# ===== Floorplan ==============================================================

# floorplan.tcl derives the die from the partition outline again, so this
# outline only seeds the first rows.
export DIE_AREA           = 0 0 5760 2880
export CORE_AREA          = 10 10 5750 2870

export POST_FLOORPLAN_TCL   = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/registers.tcl
export TAPCELL_TCL          = $(TOP_FLOW)/rows.tcl
export IO_CONSTRAINTS       = $(TOP_FLOW)/pins.tcl
export PDN_TCL              = $(TOP_FLOW)/pdn.tcl
export MACRO_PLACE_HALO     = 20 20

# ===== Placement ==============================================================

export MAX_ROUTING_LAYER             = TopMetal1
export PLACE_DENSITY                 = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/global_connect.tcl
export POST_RESIZE_TCL               = $(TOP_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/global_connect.tcl

# ===== Global route ===========================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# ===== Scan ===================================================================

# The top's own chains are three on clk and one on ctrl_clk, on scan port
# bits 19 to 16. Bits 15 to 0 carry the partitions' chains.
export DFT_SCAN_CHAINS = 4
export DFT_SCAN_PORTS  = 20
