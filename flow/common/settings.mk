# ============================================================================
# settings.mk
# ORFS settings shared by the tile and the core
# ============================================================================

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR   := $(abspath $(COMMON_DIR)/../..)

export PLATFORM = asap7

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT first, so that flops and clock buffers are LVT, and SLVT last.
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis maps at SS, the corner that sets the clock.
export CORNER = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# Clock wires are estimated on M5 rather than the platform's average layer.
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/set_rc.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# The stock adder map and ABC's generic pass leave the FP32 adder too slow.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow reads the functional SDC with scan_en and test_mode left free.
export SCAN_CONTROLS_FREE = 1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export SCAN_ENABLE      = scan_en
export SCAN_MAX_LENGTH  = 2000
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL = $(COMMON_DIR)/clock_gates.tcl

# Port budgets follow the clock tree, so repair waits for the SDC to be read
# again after the tree is built.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(COMMON_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Make command line
# ----------------------------------------------------------------------------

# The platform assigns DONT_USE_CELLS after this file is read, so the list is
# given on make's command line. DFFHQx4 has no scan twin.
DONT_USE_ON_COMMAND_LINE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
