# Murphi protocol models, run outside CI

MODEL_SRC := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model model-mutants

model: $(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log

# The message model has no liveness property, so a state with no enabled
# rule is the deadlock check. The pipeline clock never stops, so that model
# checks that its ports can always drain instead.
$(MODEL_BUILD)/messages.c: $(MODEL_SRC)/messages.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/pipeline.c: $(MODEL_SRC)/pipeline.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/messages $(MODEL_BUILD)/pipeline: %: %.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/messages.log $(MODEL_BUILD)/pipeline.log: %.log: %
	$< > $@.run 2>&1 || { tail -40 $@.run; exit 1; }
	grep -q 'No error found' $@.run
	mv $@.run $@
	grep -A3 'State Space Explored' $@

model-mutants:
	python3 $(MODEL_SRC)/mutants.py --threads $(MODEL_THREADS) --cflags "$(MODEL_CFLAGS)" $(MODEL_SRC) $(MODEL_BUILD)/mutants
