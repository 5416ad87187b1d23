# -----------------------------------------------------------------------------
# config.mk
# ORFS settings for the partition rast_part
# -----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common/orfs.mk

PART_FLOW            = $(PROJECT_ROOT)/flow/rast_part

export DESIGN_NAME   = rast_part
export WORK_HOME     = $(PROJECT_ROOT)/build/rast_part

# ===== Synthesis ==============================================================

# The RTL list is the one in the partition's design file.
ifndef PART_RTL
  PART_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(PROJECT_ROOT)/designs/rast_part.json)
endif

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(PART_RTL))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/rast_part_func.sdc

# ===== Floorplan ==============================================================

# The core is sized again from the scan netlist in the floorplan script, so
# this figure only seeds the first rows.
export CORE_UTILIZATION     = 52
export CORE_ASPECT_RATIO    = 0.667
export PART_UTILIZATION     = 52
export PART_ASPECT          = 1.5
export PART_MACRO_HALO      = 20
export PART_CORE_MARGIN     = 10
export MACRO_PLACE_HALO     = 20 20

export POST_FLOORPLAN_TCL   = $(PART_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(PART_FLOW)/read_data.tcl
export PDN_TCL              = $(PART_FLOW)/pdn.tcl

# ===== Scan ===================================================================

# Four chains of the partition's own, each on its own scan port
export DFT_SCAN_CHAINS = 4
export DFT_SCAN_PORTS  = 4

# ===== Placement ==============================================================

export MAX_ROUTING_LAYER             = Metal5
export PLACE_DENSITY                 = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PART_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/global_connect.tcl
export POST_DETAIL_PLACE_TCL         = $(PROJECT_ROOT)/flow/common/global_connect.tcl
