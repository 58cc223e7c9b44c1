# ============================================================================
# bench.mk
# Testbench, reference model and case generation targets
# ============================================================================

BENCH_DIR   ?= build/bench
BENCH_TOP   := dfc_core_tb
BENCH_JOBS  ?= 4
PERIOD_NS   ?= 0.889
RTL_FILES   ?= $(filter %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
               $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
KIT_FILES   := tb/kit/ICGx1_ASAP7_75t_R.sv tb/kit/fakeram7_256x256.sv tb/kit/fakeram_256x64.sv
TB_FILES    := tb/dfc_tb_pkg.sv \
               tb/dfc_tb_link_source.sv \
               tb/dfc_tb_link_sink.sv \
               tb/dfc_tb_update_engine.sv \
               tb/dfc_tb_apb_master.sv \
               tb/dfc_core_tb.sv
BENCH_RUNS  := workload idle half_rate single backpressure update numerics reset_clk reset_pclk apb stress
CASE_FILES  := tests/cases/numerics.hex tests/cases/carry.hex tests/cases/rounding.hex

.PHONY: bench bench-build cases model-test

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(TB_FILES) $(RTL_FILES) $(KIT_FILES)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	  --timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(TB_FILES) $(RTL_FILES) $(KIT_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || (tail -40 $(BENCH_DIR)/build.log; exit 1)

bench-build: | $(BENCH_DIR)
	$(MAKE) -f mk/bench.mk $(BENCH_DIR)/obj/V$(BENCH_TOP)

bench: bench-build $(CASE_FILES)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1 || true; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$run.log | tail -1 || true); \
	  printf '%-14s %6.2f s  %s\n' $$run $$(awk "BEGIN { print $$end - $$start }") "$$last"; \
	  case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; \
	exit $$status

$(BENCH_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Model and cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py tests/cases

$(CASE_FILES) &: model/gen_cases.py model/dfc_model.py
	python3 model/gen_cases.py tests/cases

model-test:
	python3 model/dfc_model.py --self-test
