# ============================================================================
# tile.mk
# Make targets of the hardened tile
# ============================================================================

REPO_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

TILE_FLOW    := $(REPO_DIR)/flow/tile
TILE_COMMON  := $(REPO_DIR)/flow/common
TILE_BUILD   := $(REPO_DIR)/build/dfc_tile
TILE_RESULTS := $(TILE_BUILD)/results
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_VIEWS   := $(TILE_BUILD)/views

include $(TILE_COMMON)/settings.mk

# ----------------------------------------------------------------------------
# ORFS call
# ----------------------------------------------------------------------------

TILE_CORES := 4

TILE_ORFS_VARS := DESIGN_CONFIG=$(TILE_FLOW)/config.mk \
                  FLOW_HOME=$(FLOW_HOME) \
                  WORK_HOME=$(TILE_BUILD) \
                  RESULTS_DIR=$(TILE_RESULTS) \
                  LOG_DIR=$(TILE_BUILD)/logs \
                  REPORTS_DIR=$(TILE_BUILD)/reports \
                  OBJECTS_DIR=$(TILE_BUILD)/objects \
                  NUM_CORES=$(TILE_CORES) \
                  DONT_USE_CELLS='$(DONT_USE_ON_COMMAND_LINE)'

TILE_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile $(TILE_ORFS_VARS)
TILE_ORFS_KEY := $(subst $(REPO_DIR),.,$(subst ',,$(TILE_ORFS_VARS)))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

TILE_RTL := $(REPO_DIR)/rtl/dfc_clock_gate.sv \
            $(sort $(wildcard $(REPO_DIR)/rtl/dfc_bf16*.sv)) \
            $(sort $(wildcard $(REPO_DIR)/rtl/dfc_fp32*.sv)) \
            $(REPO_DIR)/rtl/dfc_prefix_add.sv \
            $(REPO_DIR)/rtl/dfc_lane.sv \
            $(REPO_DIR)/rtl/dfc_tile.sv

TILE_SETTINGS := $(TILE_FLOW)/config.mk $(TILE_COMMON)/settings.mk $(TILE_COMMON)/set_rc.tcl

TILE_SYNTH_INPUTS     := $(TILE_RTL) $(REPO_DIR)/constraints/dfc_tile/func.sdc $(TILE_SETTINGS)
TILE_FLOORPLAN_INPUTS := $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl \
                         $(TILE_COMMON)/scan_swap.tcl $(TILE_SETTINGS)
TILE_PLACE_INPUTS     := $(TILE_COMMON)/scan_stitch.tcl $(TILE_SETTINGS)
TILE_CTS_INPUTS       := $(TILE_COMMON)/clock_gates.tcl $(TILE_COMMON)/post_cts.tcl $(TILE_SETTINGS)
TILE_ROUTE_INPUTS     := $(TILE_SETTINGS)
TILE_VIEW_INPUTS      := $(TILE_COMMON)/write_views.tcl $(REPO_DIR)/constraints/dfc_tile/func.sdc

# A stage's fingerprint is rewritten only when the content of its inputs or
# the ORFS command line changes, so make reruns a stage on content alone.
define tile_fingerprint
	@mkdir -p $(TILE_STAMPS)
	@{ echo "$(TILE_ORFS_KEY)"; cd $(REPO_DIR) && sha256sum $(patsubst $(REPO_DIR)/%,%,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(TILE_STAMPS)/%.sum: FORCE
	$(call tile_fingerprint,$(TILE_$(shell echo $* | tr a-z A-Z)_INPUTS))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sum
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.v
	COUNT_DB=$@ openroad -exit -no_init $(TILE_COMMON)/count_cells.tcl | tee $(TILE_BUILD)/reports/synth_count.txt

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_STAMPS)/floorplan.sum
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_STAMPS)/place.sum
	$(TILE_ORFS) do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_STAMPS)/cts.sum
	$(TILE_ORFS) do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_STAMPS)/route.sum
	$(TILE_ORFS) do-route

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS) do-finish do-gds

# The finishing step writes the final database beside the GDS.
$(TILE_RESULTS)/6_final.odb: $(TILE_RESULTS)/6_final.gds ;

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Views come from the final database by default. An earlier one serves the
# top before the tile is routed (make tile-views TILE_VIEW_STAGE=3_place).
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_TREE  := $(if $(filter 2_% 3_%,$(TILE_VIEW_STAGE)),0,1)

ASAP7_LIBS     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
tile_view_libs  = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                    $(filter-out %_250407.lib.gz,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))))

TILE_VIEW_ENV = DESIGN_NAME=dfc_tile \
                PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                LAYER_PARASITICS_FILE=$(TILE_COMMON)/set_rc.tcl \
                VIEWS_WITHOUT_DRIVER=1 \
                VIEW_DB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb \
                VIEW_SDC=$(REPO_DIR)/constraints/dfc_tile/func.sdc \
                VIEW_SPEF=$(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(TILE_RESULTS)/6_final.spef) \
                VIEW_CLOCK_TREE_BUILT=$(TILE_VIEW_TREE) \
                VIEW_DIR=$(TILE_VIEWS)

tile-views: $(TILE_VIEWS)/dfc_tile.lef

$(TILE_VIEWS)/dfc_tile.lef: $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_STAMPS)/view.sum
	@mkdir -p $(TILE_VIEWS) $(TILE_BUILD)/logs
	env $(TILE_VIEW_ENV) VIEW_CORNER=SS VIEW_ABSTRACT=1 VIEW_LIBS="$(call tile_view_libs,SS)" \
	  openroad -exit -no_init -threads $(TILE_CORES) $(TILE_COMMON)/write_views.tcl > $(TILE_BUILD)/logs/views_SS.log
	env $(TILE_VIEW_ENV) VIEW_CORNER=TT VIEW_ABSTRACT=0 VIEW_LIBS="$(call tile_view_libs,TT)" \
	  openroad -exit -no_init -threads $(TILE_CORES) $(TILE_COMMON)/write_views.tcl > $(TILE_BUILD)/logs/views_TT.log
	env $(TILE_VIEW_ENV) VIEW_CORNER=FF VIEW_ABSTRACT=0 VIEW_LIBS="$(call tile_view_libs,FF)" \
	  openroad -exit -no_init -threads $(TILE_CORES) $(TILE_COMMON)/write_views.tcl > $(TILE_BUILD)/logs/views_FF.log
	if [ -f $(TILE_RESULTS)/6_final.spef ]; then cp $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/dfc_tile.spef; fi

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

TILE_CHECK_DB ?= $(TILE_RESULTS)/3_place.odb

TILE_CHECK = env CHECK_DB=$(1) CHECK_EXPECT=$(TILE_FLOW)/expect.tcl \
               CHECK_SETTINGS=$(TILE_BUILD)/objects/vars.tcl FLOW_HOME=$(FLOW_HOME) \
               openroad -exit -no_init $(REPO_DIR)/scripts/check_floorplan.tcl

.PHONY: tile-check tile-check-fault

# The check reads whatever database is there and fails without one, so CI
# builds tile-place first.
tile-check:
	$(TILE_ORFS) vars > /dev/null
	$(call TILE_CHECK,$(TILE_CHECK_DB))

# The check must fail on a database that breaks one expectation.
tile-check-fault:
	$(TILE_ORFS) vars > /dev/null
	@mkdir -p $(TILE_BUILD)/faults
	env FAULT_DB=$(TILE_CHECK_DB) FAULT_OUT=$(TILE_BUILD)/faults/pin_side.odb \
	  openroad -exit -no_init $(REPO_DIR)/tests/faults/tile_pin_side.tcl
	if $(call TILE_CHECK,$(TILE_BUILD)/faults/pin_side.odb); then \
	  echo "floorplan check passed a faulty database"; exit 1; \
	else \
	  echo "floorplan check failed the faulty database, as it must"; \
	fi
