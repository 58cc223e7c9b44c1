# ============================================================================
# config.mk
# ORFS settings of the hardened tile
# ============================================================================

TILE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TILE_DIR)/../common/settings.mk

export DESIGN_NAME     = dfc_tile
export DESIGN_NICKNAME = dfc_tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES = $(REPO_DIR)/rtl/dfc_clock_gate.sv \
                       $(sort $(wildcard $(REPO_DIR)/rtl/dfc_bf16*.sv)) \
                       $(sort $(wildcard $(REPO_DIR)/rtl/dfc_fp32*.sv)) \
                       $(REPO_DIR)/rtl/dfc_prefix_add.sv \
                       $(REPO_DIR)/rtl/dfc_lane.sv \
                       $(REPO_DIR)/rtl/dfc_tile.sv

export SDC_FILE        = $(REPO_DIR)/constraints/dfc_tile/func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TILE_UTILIZATION  = 58
export TILE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_DIR)/floorplan.tcl
export FOOTPRINT_TCL     = $(TILE_DIR)/pins.tcl
export PDN_TCL           = $(TILE_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chain k runs from scan_in[k] to scan_out[k], all on clk. Four tile chains
# join in series in a column, so each holds at most a quarter of 2,000 flops.
export SCAN_CHAINS     = clk:0 clk:1 clk:2 clk:3 clk:4 clk:5 clk:6 clk:7
export SCAN_MAX_LENGTH = 500

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY_LB_ADDON = 0.15
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M5
