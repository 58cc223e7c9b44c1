# ============================================================================
# config.mk
# ORFS settings of the top level
# ============================================================================

CORE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CORE_DIR)/../common/settings.mk

export DESIGN_NAME     = dfc_core
export DESIGN_NICKNAME = dfc_core

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The tile is a hardened block, a black box here through its Liberty view.
TILE_RTL = $(REPO_DIR)/rtl/dfc_tile.sv $(REPO_DIR)/rtl/dfc_lane.sv \
           $(wildcard $(REPO_DIR)/rtl/dfc_bf16*.sv) $(wildcard $(REPO_DIR)/rtl/dfc_fp32*.sv) \
           $(wildcard $(REPO_DIR)/rtl/dfc_prefix*.sv)

export VERILOG_FILES   = $(filter-out $(TILE_RTL),$(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))
export SDC_FILE        = $(REPO_DIR)/constraints/dfc_core/func.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

TILE_VIEWS ?= $(REPO_DIR)/build/dfc_tile/views
SRAM_LEFS   = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_VIEWS)/dfc_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/dfc_tile_SS.lib

# The tile's layout is merged into the top's GDS. The SRAMs are abstracts
# without layout.
TILE_GDS ?= $(REPO_DIR)/build/dfc_tile/results/6_final.gds
export ADDITIONAL_GDS  = $(TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*

# The SRAMs have a typical view only, used at both corners.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/dfc_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/dfc_tile_FF.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export TOP_UTILIZATION   = 54
export TOP_ASPECT_RATIO  = 1.2
export TOP_MARGIN        = 2.16

export PRE_FLOORPLAN_TCL   = $(CORE_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(CORE_DIR)/macros.tcl
export PDN_TCL             = $(CORE_DIR)/pdn.tcl
export POST_PDN_TCL        = $(CORE_DIR)/post_pdn.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own flops form eight chains on clk (scan_in[39:32]) and one on
# pclk (scan_in[40]). Chains 0 to 31 run through the tile columns.
export SCAN_CHAINS     = clk:32 clk:33 clk:34 clk:35 clk:36 clk:37 clk:38 clk:39 pclk:40
export SCAN_NEVER_LAST = *u_to_pclk.stage* *u_to_clk.stage*

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL  = $(CORE_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(CORE_DIR)/scan.tcl
export POST_RESIZE_TCL       = $(CORE_DIR)/resize.tcl

# The top's own cells fill about a seventh of the area left by the macros, so
# a low density spreads the link queues' mux trees, which the placer's
# congestion estimate otherwise marks as hot.
export PLACE_DENSITY = 0.45

# The placer's congestion loop ran 27 to over 45 rounds without settling,
# while global routing of such a placement had no overflow at 14.8% of the
# tracks, so placement is driven by timing alone.
export GPL_ROUTABILITY_DRIVEN = 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(CORE_DIR)/cts.tcl
export POST_CTS_TCL = $(CORE_DIR)/post_cts.tcl

# Leaves whose flops span more than 45 um get a buffer for each group of at
# most 30 um on a side (post_cts.tcl). The ECO's trial of the same grouping
# on the routed top, for the flops over 50 ps at SS, left 22 of 14,736 flop
# clock pins over 60 ps (runs/core_eco_1.rst, section 7).
export LEAF_SPLIT_SPAN   = 45
export LEAF_SPLIT_EXTENT = 30
export LEAF_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(CORE_DIR)/final.tcl
