# ============================================================================
# Makefile
# Build, test and sign-off targets of Polegate-DFC
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := all

# The flow's settings export SCAN_CONTROLS_FREE to every recipe; sign-off
# reads the SDC as the modes define it, without that switch.
SIGNOFF      ?= env -u SCAN_CONTROLS_FREE signoff
SIGNOFF_JOBS ?= 8

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Function at both levels
# ----------------------------------------------------------------------------

FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function function-core function-tile

function: function-tile function-core

function-core:
	$(SIGNOFF) run signoff/dfc_core.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function_core

function-tile:
	$(SIGNOFF) run signoff/dfc_tile.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function_tile

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

.PHONY: early early-tile early-core ci-core-synth

early: early-tile early-core

early-tile: tile-place
	$(SIGNOFF) run signoff/dfc_tile.toml -j $(SIGNOFF_JOBS) --early build/dfc_tile/results/3_place.odb

# The top's synthesis reads the tile's timing view; before the tile is
# routed, the view comes from its placed database.
ci-core-synth: tile-place
	$(MAKE) tile-views TILE_VIEW_STAGE=3_place
	$(MAKE) core-synth

early-core: ci-core-synth
	$(SIGNOFF) run signoff/dfc_core.toml -j $(SIGNOFF_JOBS) --early build/dfc_core/results/1_synth.v

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci all

ci: model-test function tile-place tile-check tile-check-fault mix-tile mix-fault drc-report-fault early

# The top reads the routed tile's views, so the levels are built in order.
all:
	$(MAKE) tile-final
	$(MAKE) tile-views
	$(MAKE) core-place
	$(MAKE) pictures

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------

# Every level is rebuilt to GDS and views, the sign-off command runs on the
# tile and then on the top, and the project's own checks run on the final
# databases. A failing step does not stop the ones after it; the list of
# failed steps is printed at the end and fails the target. The parts of a
# step joined by '+' read the same inputs, write apart and run side by
# side in one make: the tile's sign-off beside the top's ECO and final
# stages, the top's sign-off beside the checks and simulations that read
# only the final netlist and database, and then the reports that read the
# sign-off run's netlist, parasitics and drop.
SIGNOFF_STEPS = tile-final tile-views \
                signoff-tile+core-final \
                core-views \
                signoff-core+tile-check-final+core-check-final+mix-tile-final+mix-core-final+scan-flush+reset-four-state+power-activity+scan-flush-fault+reset-four-state-fault \
                flat-timing+power-loads+clock-report+ir-levels+flat-timing-fault+power-loads-fault+clock-report-fault+ir-levels-fault+drc-report-fault
SIGNOFF_SIDE_JOBS ?= 4

.PHONY: signoff signoff-tile signoff-core tile-check-final core-check-final mix-tile-final mix-core-final

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  $(MAKE) --no-print-directory -k -j $(SIGNOFF_SIDE_JOBS) $$(echo $$step | tr + ' ') || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF STEPS FAILED:$$failed"; exit 1; fi; \
	echo "SIGNOFF STEPS PASSED"

signoff-tile:
	$(SIGNOFF) run signoff/dfc_tile.toml -j $(SIGNOFF_JOBS) --out build/signoff/dfc_tile

signoff-core:
	$(SIGNOFF) run signoff/dfc_core.toml -j $(SIGNOFF_JOBS) --out build/signoff/dfc_core

tile-check-final:
	$(MAKE) tile-check TILE_CHECK_DB=build/dfc_tile/results/6_final.odb

core-check-final:
	$(MAKE) core-check CORE_CHECK_DB=build/dfc_core/results/6_final.odb

mix-tile-final:
	$(call MIX,build/dfc_tile/results/6_final.odb)

mix-core-final:
	$(call MIX,build/dfc_core/results/6_final.odb)

# ----------------------------------------------------------------------------
# Layout pictures for runs/
# ----------------------------------------------------------------------------

.PHONY: pictures

pictures:
	PICTURE_GDS=build/dfc_tile/results/6_final.gds PICTURE_PNG=runs/dfc_tile_final.png \
	  klayout -zz -r scripts/layout_picture.py
	$(MAKE) core-picture
	cp build/dfc_core/dfc_core.png runs/dfc_core.png

# ----------------------------------------------------------------------------
# Clock-gating and Vt mix
# ----------------------------------------------------------------------------

MIX = env MIX_MIN_GATED_PCT=92 MIX_MAX_SLVT_PCT=32 MIX_DB=$(1) openroad -exit -no_init scripts/cell_mix.tcl

.PHONY: mix-tile mix-core mix-fault

mix-tile: tile-place
	$(call MIX,build/dfc_tile/results/$(or $(MIX_STAGE),3_place).odb)

mix-core:
	$(call MIX,build/dfc_core/results/$(or $(MIX_STAGE),3_place).odb)

# The check must fail on a tile whose flops take the clock around the gates.
mix-fault: tile-place
	@mkdir -p build/faults
	env FAULT_DB=build/dfc_tile/results/3_place.odb FAULT_OUT=build/faults/bypass_clock_gates.odb \
	  openroad -exit -no_init tests/faults/bypass_clock_gates.tcl > build/faults/bypass_clock_gates.log
	if $(call MIX,build/faults/bypass_clock_gates.odb); then \
	  echo "cell mix check passed a faulty database"; exit 1; \
	else \
	  echo "cell mix check failed the faulty database, as it must"; \
	fi
