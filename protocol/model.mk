# protocol models, run by hand before the scheduler changes, not in CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_BUILD ?= build/protocol
MODEL_THREADS ?= 2
MODEL_RUNS := link pipeline pipeline_fairness

# runs that must fail, each with the error its verifier must report
MODEL_FAILURES := link_drained_1_0
link_drained_1_0_ERROR := credit pulse reached U while its clock was stopped

.PHONY: model
model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.result) $(MODEL_FAILURES:%=$(MODEL_BUILD)/%.failure)

$(MODEL_BUILD)/%.m: protocol/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

# the fairness run counts wait cycles, so it takes good low-priority cells only
$(MODEL_BUILD)/pipeline_fairness.m: protocol/pipeline.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/STARVATION_CHECK: false;/STARVATION_CHECK: true;/' -e 's/CELL_KINDS: 5;/CELL_KINDS: 3;/' $< > $@

# drained of release 1.0 lets a late credit reach a stopped clock
$(MODEL_BUILD)/link_drained_1_0.m: protocol/link.m
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/DRAINED_NEEDS_STAGING_STILL: true;/DRAINED_NEEDS_STAGING_STILL: false;/' $< > $@

# one thread, so that the states to the error are the same in every run
$(MODEL_BUILD)/link_drained_1_0.c: override MODEL_THREADS = 1

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found, install the rumur package" >&2; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# the verifier exits non-zero on an error, so a failing model fails make
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*"
	@/usr/bin/time -f "elapsed %e s, %M kB" -o $@.time $< > $@.log 2>&1 || { tail -n 80 $@.log; echo "model: $* failed" >&2; exit 1; }
	@grep -A3 "State Space Explored" $@.log | tee $@
	@cat $@.time | tee -a $@

# a run that must fail fails make when its verifier passes or reports another error
$(MODEL_BUILD)/%.failure: $(MODEL_BUILD)/%.verifier
	@echo "model: checking $*, which must fail"
	@if /usr/bin/time -f "elapsed %e s, %M kB" -o $@.time $< > $@.log 2>&1; then echo "model: $* passed, but must report: $($*_ERROR)" >&2; exit 1; fi
	@grep -qF "$($*_ERROR)" $@.log || { tail -n 80 $@.log; echo "model: $* did not report: $($*_ERROR)" >&2; exit 1; }
	@grep -A3 "State Space Explored" $@.log | tee $@
	@cat $@.time | tee -a $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
