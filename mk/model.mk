# ============================================================================
# model.mk
# Murphi model checks of the link and the pipeline
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_NAMES   := link pipeline
MODEL_FAULTS  := link_r3 link_r4 pipeline_r1 pipeline_r2 pipeline_r7 pipeline_gap

.PHONY: model model-bug model-tools
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout (coreutils) not found" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Faulty variants, one switch each
# ----------------------------------------------------------------------------

# The deadlock of review R3 needs four samples in the stash of core A.
$(MODEL_BUILD)/link_r3.m: $(MODEL_SOURCE)/link.m
	@mkdir -p $(@D)
	sed -e 's/^\(  BUGGY  *\): false;/\1: true;/' -e 's/^\(  SLOTS  *\): 2;/\1: 4;/' $< > $@

$(MODEL_BUILD)/link_r4.m: $(MODEL_SOURCE)/link.m
	@mkdir -p $(@D)
	sed -e 's/^\(  BUGGY_RESET  *\): false;/\1: true;/' $< > $@

$(MODEL_BUILD)/pipeline_r1.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^\(  FAULT  *\): 0;/\1: 1;/' $< > $@

$(MODEL_BUILD)/pipeline_r2.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^\(  FAULT  *\): 0;/\1: 2;/' $< > $@

$(MODEL_BUILD)/pipeline_r7.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^\(  FAULT  *\): 0;/\1: 3;/' $< > $@

# One idle issue slot fewer than the plan's eight
$(MODEL_BUILD)/pipeline_gap.m: $(MODEL_SOURCE)/pipeline.m
	@mkdir -p $(@D)
	sed -e 's/^\(  GAP  *\): 8;/\1: 7;/' $< > $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m | model-tools
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A model passes only on a complete search without error. An error, a stop
# before the search completed or the time limit fails it.
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; code=$$?; \
	  result=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*/, /'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, time limit of $(MODEL_LIMIT) s reached"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model $$name: FAIL (exit $$code)$$result"; \
	    grep -A 2 'error trace for the error' $$log | tail -n 1; status=1; \
	  else \
	    echo "model $$name: PASS$$result"; \
	  fi; \
	done; \
	exit $$status

# Every faulty variant must be caught.
model-bug: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_FAULTS); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1; code=$$?; \
	  result=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*/, /'); \
	  found=$$(grep -A 2 'error trace for the error' $$log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  steps=$$(grep -c '^Rule ' $$log); \
	  if [ $$code -ne 124 ] && [ $$code -ne 0 ] && grep -q 'error(s) found' $$log; then \
	    echo "model-bug $$name: caught, $$found, trace of $$steps rules$$result"; \
	  else \
	    echo "model-bug $$name: FAIL, fault not caught (exit $$code)"; status=1; \
	  fi; \
	done; \
	exit $$status
