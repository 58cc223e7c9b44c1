# ============================================================================
# core.mk
# Make targets of the top level
# ============================================================================

REPO_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

CORE_FLOW    := $(REPO_DIR)/flow/core
CORE_COMMON  := $(REPO_DIR)/flow/common
CORE_BUILD   := $(REPO_DIR)/build/dfc_core
CORE_RESULTS := $(CORE_BUILD)/results
CORE_STAMPS  := $(CORE_BUILD)/stamps

include $(CORE_COMMON)/settings.mk

# The tile's abstract and Liberty views come from the tile flow.
CORE_TILE_VIEWS ?= $(REPO_DIR)/build/dfc_tile/views
CORE_SDC        ?= $(REPO_DIR)/constraints/dfc_core/func.sdc

# ----------------------------------------------------------------------------
# ORFS call
# ----------------------------------------------------------------------------

CORE_CORES := 4

CORE_ORFS_VARS := DESIGN_CONFIG=$(CORE_FLOW)/config.mk \
                  FLOW_HOME=$(FLOW_HOME) \
                  WORK_HOME=$(CORE_BUILD) \
                  RESULTS_DIR=$(CORE_RESULTS) \
                  LOG_DIR=$(CORE_BUILD)/logs \
                  REPORTS_DIR=$(CORE_BUILD)/reports \
                  OBJECTS_DIR=$(CORE_BUILD)/objects \
                  NUM_CORES=$(CORE_CORES) \
                  TILE_VIEWS=$(CORE_TILE_VIEWS) \
                  SDC_FILE=$(CORE_SDC) \
                  DONT_USE_CELLS='$(DONT_USE_ON_COMMAND_LINE)'

CORE_ORFS = env TMPDIR=/tmp $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile $(CORE_ORFS_VARS)
CORE_ORFS_KEY := $(subst $(REPO_DIR),.,$(subst ',,$(CORE_ORFS_VARS)))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

CORE_RTL := $(filter-out $(REPO_DIR)/rtl/dfc_tile.sv $(REPO_DIR)/rtl/dfc_lane.sv \
              $(wildcard $(REPO_DIR)/rtl/dfc_bf16*.sv) $(wildcard $(REPO_DIR)/rtl/dfc_fp32*.sv) \
              $(wildcard $(REPO_DIR)/rtl/dfc_prefix*.sv), \
              $(sort $(wildcard $(REPO_DIR)/rtl/*.sv)))

CORE_SETTINGS := $(CORE_FLOW)/config.mk $(CORE_COMMON)/settings.mk $(CORE_COMMON)/set_rc.tcl

CORE_SYNTH_INPUTS     := $(CORE_RTL) $(CORE_SDC) $(CORE_SETTINGS) \
                         $(CORE_TILE_VIEWS)/dfc_tile_SS.lib
CORE_FLOORPLAN_INPUTS := $(CORE_FLOW)/outline.tcl $(CORE_FLOW)/macros.tcl $(CORE_FLOW)/pdn.tcl \
                         $(CORE_FLOW)/post_pdn.tcl $(CORE_FLOW)/halo_vias.tcl \
                         $(CORE_COMMON)/scan_swap.tcl $(CORE_SETTINGS) \
                         $(CORE_TILE_VIEWS)/dfc_tile.lef $(CORE_TILE_VIEWS)/dfc_tile_FF.lib
CORE_PLACE_INPUTS     := $(CORE_FLOW)/pins.tcl $(CORE_FLOW)/scan.tcl $(CORE_COMMON)/scan_stitch.tcl \
                         $(CORE_FLOW)/resize.tcl \
                         $(CORE_SETTINGS)
CORE_CTS_INPUTS       := $(CORE_FLOW)/cts.tcl $(CORE_FLOW)/post_cts.tcl $(CORE_FLOW)/clock_split.tcl \
                         $(CORE_COMMON)/clock_gates.tcl $(CORE_COMMON)/post_cts.tcl $(CORE_SETTINGS)
CORE_ROUTE_INPUTS     := $(CORE_FLOW)/global_route.tcl $(CORE_FLOW)/post_global_route.tcl $(CORE_SETTINGS)

# A stage's fingerprint is rewritten only when the content of its inputs or
# the ORFS command line changes, so make reruns a stage on content alone. A
# stage with settings of its own (CORE_<STAGE>_KEY) adds them.
define core_fingerprint
	@mkdir -p $(CORE_STAMPS)
	@{ echo "$(CORE_ORFS_KEY)"; $(if $(2),echo "$(2)";) cd $(REPO_DIR) && sha256sum $(patsubst $(REPO_DIR)/%,%,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

$(CORE_STAMPS)/%.sum: FORCE
	$(call core_fingerprint,$(CORE_$(shell echo $* | tr a-z A-Z)_INPUTS),$(subst $(REPO_DIR),.,$(subst ',,$(CORE_$(shell echo $* | tr a-z A-Z)_KEY))))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: core-synth core-floorplan core-place core-cts core-grt core-drt core-route core-final

core-synth: $(CORE_RESULTS)/1_synth.odb
core-floorplan: $(CORE_RESULTS)/2_floorplan.odb
core-place: $(CORE_RESULTS)/3_place.odb
core-cts: $(CORE_RESULTS)/4_cts.odb
core-drt: $(CORE_RESULTS)/5_2_route_drt.odb
core-route: $(CORE_RESULTS)/5_route.odb
core-final: $(CORE_RESULTS)/6_final.gds

$(CORE_RESULTS)/1_synth.odb: $(CORE_STAMPS)/synth.sum
	$(CORE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(CORE_RESULTS)/1_2_yosys.v $(CORE_RESULTS)/1_synth.v
	COUNT_DB=$@ openroad -exit -no_init $(CORE_COMMON)/count_cells.tcl | tee $(CORE_BUILD)/reports/synth_count.txt

$(CORE_RESULTS)/2_floorplan.odb: $(CORE_RESULTS)/1_synth.odb $(CORE_STAMPS)/floorplan.sum
	$(CORE_ORFS) do-floorplan

$(CORE_RESULTS)/3_place.odb: $(CORE_RESULTS)/2_floorplan.odb $(CORE_STAMPS)/place.sum
	$(CORE_ORFS) do-place

$(CORE_RESULTS)/4_cts.odb: $(CORE_RESULTS)/3_place.odb $(CORE_STAMPS)/cts.sum
	$(CORE_ORFS) do-cts

# Global routing is judged on its own before detailed routing starts. Its
# settings are given here, so that a change to them reruns routing alone.
# With the tree's non-default rules on every gated clock root, the router
# needed three sets of rounds and long detours to reach no overflow
# (core_grt_3, core_grt_4: 60 minutes; worst setup -608 ps and hold
# -131.7 ps before any repair); with two rounds, 525 tracks stayed over
# (core_grt_5). global_route.tcl now keeps the rules on the clock ports'
# own trees only (core_grt_7: no overflow after one set, 8 minutes).
# With the gcell grid at the die's corner, the gcells of the tiles' north
# chain pins at y = 229.14 um lie wholly inside the tile and kept an
# overflow of one track each to the end of core_grt_3's rounds. The grid's
# origin is moved so that the gcell of every macro pin reaches at least
# 0.10 um (x) and 0.12 um (y) past the macro's edge: 372 and 180 database
# units, found from the pin shapes of the clock-tree database. Its effect
# alone was not measured: the first rounds of core_grt_6, with the moved
# origin and the rules still on, matched core_grt_3's. The stage's repair
# is the top's own (post_global_route.tcl): hold, setup, then hold again.
# Pin access runs on eight threads.
# Hold is repaired once more after detailed routing, with extracted
# parasitics, to 3 ps (CORE_ECO_HOLD_MARGIN), so this stage's hold margins
# only need to keep that repair small. With the first pass's margin at
# 25 ps (placement parasitics), the pass found 10,084 endpoints under it and
# put 9,110 hold buffers, and setup fell to -1,229.7 ps (core_grt_19;
# core_grt_17 alike); in the earlier runs of record it had stopped on one
# endpoint that it could not mend. The first pass now takes the tree
# stage's own margin, 10 ps, and the pass with global-route parasitics
# 5 ps: 75 and 476 hold buffers, and the stage ends at -1.32 ps setup and
# -1.55 ps hold (core_grt_20; core_grt_14 at 25 and 20 ps: -11.89 ps and
# +20.03 ps).
CORE_GRT_HOLD_MARGIN := 5
# The first hold pass of the stage, with placement parasitics
# (post_global_route.tcl)
CORE_GRT_PRE_HOLD_MARGIN := 10
CORE_GRT_VARS = NUM_CORES=8 \
                PRE_GLOBAL_ROUTE_TCL=$(CORE_FLOW)/global_route.tcl \
                POST_GLOBAL_ROUTE_TCL=$(CORE_FLOW)/post_global_route.tcl \
                SKIP_INCREMENTAL_REPAIR=1 \
                GRT_HOLD_MARGIN=$(CORE_GRT_HOLD_MARGIN) \
                GRT_PRE_HOLD_MARGIN=$(CORE_GRT_PRE_HOLD_MARGIN) \
                GLOBAL_ROUTE_ARGS='-congestion_iterations 30 -congestion_report_iter_step 5 -grid_origin {372 180} -allow_congestion -verbose'
CORE_ROUTE_KEY = $(CORE_GRT_VARS)

core-grt: $(CORE_RESULTS)/5_1_grt.odb

$(CORE_RESULTS)/5_1_grt.odb: $(CORE_RESULTS)/4_cts.odb $(CORE_STAMPS)/route.sum
	$(CORE_ORFS) $(CORE_GRT_VARS) do-5_1_grt

# Detailed routing is most of the run time: 3 h 53 min on eight threads
# with 25 to 29 GB (core_route_1). It runs on twelve, which the machine's
# fifteen cores and 47 GB allow with a small job beside it. Its result
# depends on the thread count, which is therefore fixed here.
CORE_ROUTE_CORES := 12

$(CORE_RESULTS)/5_2_route_drt.odb: $(CORE_RESULTS)/5_1_grt.odb
	$(CORE_ORFS) NUM_CORES=$(CORE_ROUTE_CORES) do-5_2_route
	mv $(CORE_RESULTS)/5_2_route.odb $@

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------

# The detailed router writes its database even when violations are left
# (core_eco2_1: 75 after 64 iterations), so an ECO's result counts only when
# the router's report lists no violation; otherwise the result is renamed
# and the rule fails. scripts/drc_report_clean.sh makes the count; its fault
# run (make drc-report-fault) shows it failing on a report with violations.
core_drc_clean = scripts/drc_report_clean.sh $(1) || { mv $(2) $(2).drc_failed; exit 1; }

# eco.tcl on the routed top, with extracted parasitics. The stage mends
# the nets over the slew limit (core_signoff_9: 15 pins at SS, worst
# 0.3798 ns against 0.32, on nets whose drivers the threshold-voltage ECO
# could not swap): repair_design first, then a buffer at the driver of each
# net still over CORE_ECO_DRIVER_SLEW by the extracted parasitics, which
# the repair's placement estimate misses (eco.tcl). It then repairs hold
# to a small margin, since a resized driver is faster, and routes again
# only the nets whose pins changed or
# moved; every other net keeps the detailed router's wires. Setup is left
# to the threshold-voltage ECO, which follows and changes no wire. With
# extracted parasitics the stage read exactly sign-off's -494.5 ps and
# -12.4 ps (core_eco_1). The clock leaves are left alone: the stage's
# leaf split with a whole-top route lost 221.8 ps of setup and 130.2 ps of
# hold after routing (core_eco_6, runs/core_eco_1.rst, section 10).
CORE_ECO_HOLD_MARGIN  := 3
# 20 ps under the 320 ps limit, for the new routes
CORE_ECO_DRIVER_SLEW  := 300
CORE_ECO_SETUP_MARGIN := 20
CORE_ECO_INPUTS = $(CORE_FLOW)/eco.tcl $(CORE_FLOW)/halo_vias.tcl $(CORE_FLOW)/clock_split.tcl \
                  $(CORE_FLOW)/global_route.tcl $(CORE_SETTINGS)
CORE_ECO_VARS   = NUM_CORES=$(CORE_ROUTE_CORES) \
                  ECO_IN=5_2_route_drt.odb \
                  ECO_SPEF=5_2_route_drt.spef \
                  ECO_OUT=5_2_route_eco.odb \
                  ECO_REPAIR='design drivers hold' \
                  $(CORE_ECO_COMMON_VARS) \
                  RUN_LOG_NAME_STEM=5_2_eco
CORE_ECO_COMMON_VARS = ECO_GLOBAL_ROUTE_TCL=$(CORE_FLOW)/global_route.tcl \
                  ECO_HOLD_MARGIN=$(CORE_ECO_HOLD_MARGIN) \
                  ECO_SETUP_MARGIN=$(CORE_ECO_SETUP_MARGIN) \
                  ECO_DRIVER_SLEW=$(CORE_ECO_DRIVER_SLEW) \
                  ECO_DRIVER_BUFFER=BUFx12f_ASAP7_75t_SL \
                  ECO_REROUTE=changed \
                  ECO_CLOCK_BUFFER=BUFx12f_ASAP7_75t_L \
                  ECO_DRT_ARGS='-droute_end_iter 64' \
                  RUN_SCRIPT=$(CORE_FLOW)/eco.tcl
CORE_ECO_KEY = $(CORE_ECO_VARS)

.PHONY: core-eco
core-eco: $(CORE_RESULTS)/5_2_route_eco.odb

# The routed database's parasitics, extracted in a session that writes no
# database (extract.tcl gives the reason).
CORE_EXTRACT_INPUTS = $(CORE_FLOW)/extract.tcl $(CORE_SETTINGS)
CORE_EXTRACT_VARS   = NUM_CORES=$(CORE_CORES) \
                      ECO_IN=5_2_route_drt.odb \
                      EXTRACT_OUT=5_2_route_drt.spef \
                      RUN_SCRIPT=$(CORE_FLOW)/extract.tcl \
                      RUN_LOG_NAME_STEM=5_2_extract
CORE_EXTRACT_KEY = $(CORE_EXTRACT_VARS)

$(CORE_RESULTS)/5_2_route_drt.spef: $(CORE_RESULTS)/5_2_route_drt.odb $(CORE_STAMPS)/extract.sum
	rm -f $@
	$(CORE_ORFS) $(CORE_EXTRACT_VARS) run
	test -f $@

# The flow's run target pipes the tool through tee, which hides its exit
# status, so the result is removed first and must exist afterwards. An ECO
# round whose router stops on a pin without access point (DRT-1231) lists
# that pin's net and ends; the round then runs again in a new session, which
# takes the listed nets' wires off before routing (eco.tcl gives the
# reason), at most four sessions in all. Recipes run with -e and pipefail
# (Makefile), so a list not yet written counts as empty without a failing
# command, and the session's own status is left to the tests after it.
define core_eco_sessions
	for session in 1 2 3 4; do \
	  lines=0; \
	  if test -f $(CORE_RESULTS)/$(3)_retry_nets.txt; then lines=$$(wc -l < $(CORE_RESULTS)/$(3)_retry_nets.txt); fi; \
	  $(CORE_ORFS) $(1) run || true; \
	  test -f $(2) && break; \
	  test -f $(CORE_RESULTS)/$(3)_retry_nets.txt || break; \
	  test $$(wc -l < $(CORE_RESULTS)/$(3)_retry_nets.txt) -gt $$lines || break; \
	  echo "ECO session $$session stopped on DRT-1231; running again"; \
	done
	test -f $(2)
endef

$(CORE_RESULTS)/5_2_route_eco.odb: $(CORE_RESULTS)/5_2_route_drt.odb $(CORE_RESULTS)/5_2_route_drt.spef \
                                   $(CORE_STAMPS)/eco.sum
	rm -f $@ $(CORE_RESULTS)/5_2_route_eco_retry_nets.txt
	$(call core_eco_sessions,$(CORE_ECO_VARS),$@,5_2_route_eco)
	$(call core_drc_clean,$(CORE_BUILD)/reports/5_2_route_eco_drc.rpt,$@)

# A second round of the same repair on the first round's result, with the
# parasitics that the first round extracted after its routing. The first
# round judges the nets it creates by placement estimates, and one of them,
# a length buffer's input net, came out over the limit once routed
# (core_signoff_10: wire47978/A 0.3266 ns at SS). The second round sees
# every net by its extracted route, so it takes the limit itself, 320 ps,
# with no margin: a buffer (BUFx6f) at the driver of each net over it, then
# hold to the same margin; only the nets it changes and their neighbours
# are routed again. It leaves the straps alone (ECO_HALO=0, eco.tcl gives
# the reason).
#
# Its first runs put a BUFx12f at each net over 300 ps (13 nets) and their
# routers stalled near 75 violations (core_eco2_1: 75 after 64 iterations;
# core_eco2_2 and core_eco2_3, runs/core_eco2_2.rst), around the new buffers
# (one group at an SRAM's edge). With the limit itself and the smaller
# buffer, 5 nets changed and the router ended with no violation in 6
# iterations (core_eco2_4).
#
# On the layout with the SRAM checks derated, the round put 6 BUFx6f at
# drivers among the hold buffers near the south edge, and its router kept
# 760 violations for 64 iterations around them (core_eco2_5); the round
# therefore also takes off the wires that cross its new cells on M1 to M3
# (ECO_CLEAR_OVER_CELLS, eco.tcl gives the reason). The first round routed
# clean without it (core_eco_11) and is left as it ran. After the first
# round, 9 flops of one leaf of the update engine's skid clock read up to
# 330.3 ps of clock slew at SS, over the 320 ps limit (core_eco_11), and no
# later stage changes a clock net: this round puts the flops over 300 ps
# (the limit less 20 ps for the new routes) behind buffers of their own at
# their centres (ECO_CLOCK_SLEW, clock_split.tcl), before its hold pass.
CORE_ECO2_INPUTS = $(CORE_ECO_INPUTS)
CORE_ECO2_VARS   = NUM_CORES=$(CORE_ROUTE_CORES) \
                   $(CORE_ECO_COMMON_VARS) \
                   ECO_IN=5_2_route_eco.odb \
                   ECO_SPEF=5_2_route_eco.spef \
                   ECO_OUT=5_2_route_eco2.odb \
                   ECO_REPAIR='drivers hold' \
                   ECO_HALO=0 \
                   ECO_DRIVER_SLEW=320 \
                   ECO_DRIVER_BUFFER=BUFx6f_ASAP7_75t_SL \
                   ECO_DRIVER_PREFIX=eco2_driver \
                   ECO_CLEAR_OVER_CELLS=1 \
                   ECO_CLOCK_SLEW=300 \
                   RUN_LOG_NAME_STEM=5_2_eco2
CORE_ECO2_KEY = $(CORE_ECO2_VARS)

.PHONY: core-eco2
core-eco2: $(CORE_RESULTS)/5_2_route_eco2.odb

$(CORE_RESULTS)/5_2_route_eco2.odb: $(CORE_RESULTS)/5_2_route_eco.odb $(CORE_STAMPS)/eco2.sum
	rm -f $@ $(CORE_RESULTS)/5_2_route_eco2_retry_nets.txt
	test -f $(CORE_RESULTS)/5_2_route_eco.spef
	$(call core_eco_sessions,$(CORE_ECO2_VARS),$@,5_2_route_eco2)
	$(call core_drc_clean,$(CORE_BUILD)/reports/5_2_route_eco2_drc.rpt,$@)

# ----------------------------------------------------------------------------
# Threshold-voltage ECO on the routed top
# ----------------------------------------------------------------------------

# eco_vt.tcl swaps cells on the paths under the setup target, and the
# drivers of nets over the slew limit, to faster threshold-voltage versions
# of the same footprint, so no wire changes and no routing runs. A swap is
# kept only where the hold slack on the cell's pins stays at or above the
# guard; swaps on any path that then misses hold are taken back. The
# stage's own extraction read sign-off's figures exactly before
# (core_eco_1, runs/core_eco_vt_1.rst), so the hold guard is small. Paths
# from input ports and to output ports are judged as sign-off reads them,
# with each corner's port budgets taken from that corner's own mean clock
# arrival (port_offsets.tcl). The stage then also gives the paths under
# the hold guard slower versions of their cells where setup allows, which
# took the link transmitters' output hold and SRAM slot 2's chip enable
# from -7.71 ps to +2.01 ps as the stage reads them (core_eco_vt_11).
# The setup target leaves 10 ps for what the fill and final stages change.
CORE_VT_HOLD_GUARD   := 5
CORE_VT_SETUP_TARGET := 10
CORE_VT_INPUTS = $(CORE_FLOW)/eco_vt.tcl $(CORE_FLOW)/eco_vt_apply.tcl $(CORE_FLOW)/port_offsets.tcl \
                 $(CORE_SETTINGS)
CORE_VT_VARS   = NUM_CORES=$(CORE_CORES) \
                 ECO_IN=5_2_route_eco2.odb \
                 ECO_OUT=5_2_route_vt.odb \
                 ECO_HOLD_GUARD=$(CORE_VT_HOLD_GUARD) \
                 ECO_SETUP_TARGET=$(CORE_VT_SETUP_TARGET) \
                 RUN_SCRIPT=$(CORE_FLOW)/eco_vt.tcl \
                 RUN_LOG_NAME_STEM=5_2_vt
CORE_VT_KEY = $(CORE_VT_VARS)

.PHONY: core-vt
core-vt: $(CORE_RESULTS)/5_2_route_vt.odb

# The flow's run target pipes the tool through tee, which hides its exit
# status, so each result is removed first and must exist afterwards. The
# first session decides the swaps with extracted parasitics and lists them;
# the second makes them on the untouched routed database (eco_vt.tcl gives
# the reason).
$(CORE_RESULTS)/5_2_route_vt.odb: $(CORE_RESULTS)/5_2_route_eco2.odb $(CORE_STAMPS)/vt.sum
	rm -f $@ $(CORE_RESULTS)/5_2_route_vt_masters.txt
	$(CORE_ORFS) $(CORE_VT_VARS) run
	test -f $(CORE_RESULTS)/5_2_route_vt_masters.txt
	$(CORE_ORFS) $(CORE_VT_VARS) RUN_SCRIPT=$(CORE_FLOW)/eco_vt_apply.tcl RUN_LOG_NAME_STEM=5_2_vt_apply run
	test -f $@

# The fill stage reads the threshold-voltage ECO's database under the
# flow's name; the chain is detailed route, two rounds of physical ECO
# (slew repair), threshold-voltage ECO, fill.
$(CORE_RESULTS)/5_route.odb: $(CORE_RESULTS)/5_2_route_vt.odb
	cp $< $(CORE_RESULTS)/5_2_route.odb
	$(CORE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

$(CORE_RESULTS)/6_final.gds: $(CORE_RESULTS)/5_route.odb
	$(CORE_ORFS) do-finish do-gds

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Hand-off views of the routed top, one session a corner. The SRAMs have a
# typical view only, which serves every corner.
ASAP7_LIBS     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CORE_VIEWS     := $(CORE_BUILD)/views
core_view_libs  = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
                    $(filter-out %_250407.lib.gz,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*)))) \
                  $(ASAP7_LIBS)/fakeram7_256x256.lib $(ASAP7_LIBS)/fakeram_256x64.lib \
                  $(CORE_TILE_VIEWS)/dfc_tile_$(1).lib

CORE_VIEW_ENV = DESIGN_NAME=dfc_core \
                PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
                LAYER_PARASITICS_FILE=$(CORE_COMMON)/set_rc.tcl \
                VIEWS_WITHOUT_DRIVER=1 \
                VIEW_DB=$(CORE_RESULTS)/6_final.odb \
                VIEW_SDC=$(CORE_SDC) \
                VIEW_SPEF=$(CORE_RESULTS)/6_final.spef \
                VIEW_CLOCK_TREE_BUILT=1 \
                VIEW_DIR=$(CORE_VIEWS)

.PHONY: core-views

core-views: $(CORE_VIEWS)/dfc_core.lef

core_view = env $(CORE_VIEW_ENV) VIEW_CORNER=$(1) VIEW_ABSTRACT=$(2) VIEW_LIBS="$(call core_view_libs,$(1))" \
              openroad -exit -no_init -threads $(CORE_CORES) $(CORE_COMMON)/write_views.tcl \
              > $(CORE_BUILD)/logs/views_$(1).log

$(CORE_VIEWS)/dfc_core.lef: $(CORE_RESULTS)/6_final.gds $(CORE_COMMON)/write_views.tcl
	@mkdir -p $(CORE_VIEWS)
	$(call core_view,SS,1)
	$(call core_view,TT,0)
	$(call core_view,FF,0)
	cp $(CORE_RESULTS)/6_final.spef $(CORE_VIEWS)/dfc_core.spef
	cp $(CORE_RESULTS)/6_final.gds $(CORE_VIEWS)/dfc_core.gds

# ----------------------------------------------------------------------------
# Picture and bumps
# ----------------------------------------------------------------------------

.PHONY: core-picture core-bumps

CORE_PICTURE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef \
                    $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                    $(CORE_TILE_VIEWS)/dfc_tile.lef

# Layout picture of the latest stage that exists
core-picture:
	@stage=$$(ls $(CORE_RESULTS)/[2-6]_*.odb 2>/dev/null | grep -E '/[2-6]_[a-z]+\.odb$$' | sort | tail -1); \
	test -n "$$stage" || { echo "no placed or floorplanned database"; exit 1; }; \
	echo "picture of $$stage"; \
	echo "read_db $$stage; write_def $(CORE_BUILD)/objects/picture.def" | openroad -exit -no_init >/dev/null && \
	PICTURE_DEF=$(CORE_BUILD)/objects/picture.def PICTURE_PNG=$(CORE_BUILD)/dfc_core.png \
	PICTURE_LEFS="$(CORE_PICTURE_LEFS)" klayout -zz -r $(CORE_FLOW)/picture.py

# Wafer bump feed points on the M9 straps, for the sign-off power sources
core-bumps: $(CORE_RESULTS)/2_floorplan.odb
	BUMP_DB=$< BUMP_LIST=$(REPO_DIR)/signoff/dfc_core.bumps.toml openroad -exit -no_init $(CORE_FLOW)/bumps.tcl

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------

CORE_CHECK_DB ?= $(CORE_RESULTS)/3_place.odb

CORE_CHECK = env CHECK_DB=$(1) CHECK_EXPECT=$(CORE_FLOW)/floorplan_expect.tcl \
               CHECK_SETTINGS=$(CORE_BUILD)/objects/vars.tcl FLOW_HOME=$(FLOW_HOME) \
               openroad -exit -no_init $(REPO_DIR)/scripts/check_floorplan.tcl

.PHONY: core-check core-check-fault

core-check: $(CORE_CHECK_DB)
	$(CORE_ORFS) vars > /dev/null
	$(call CORE_CHECK,$(CORE_CHECK_DB))

# The check must fail on a database that breaks one expectation: a tile
# channel opened past its limit.
core-check-fault: $(CORE_CHECK_DB)
	$(CORE_ORFS) vars > /dev/null
	@mkdir -p $(CORE_BUILD)/faults
	env FAULT_DB=$(CORE_CHECK_DB) FAULT_OUT=$(CORE_BUILD)/faults/tile_channel.odb \
	  openroad -exit -no_init $(REPO_DIR)/tests/faults/core_tile_channel.tcl
	if $(call CORE_CHECK,$(CORE_BUILD)/faults/tile_channel.odb); then \
	  echo "floorplan check passed a faulty database"; exit 1; \
	else \
	  echo "floorplan check failed the faulty database, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Router report check, fault run
# ----------------------------------------------------------------------------

.PHONY: drc-report-fault
drc-report-fault:
	@if scripts/drc_report_clean.sh tests/faults/router_drc.rpt; then \
	  echo "router report check passed a report with violations"; exit 1; \
	else \
	  echo "router report check failed the faulty report, as it must"; \
	fi
