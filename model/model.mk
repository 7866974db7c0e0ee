# Murphi models, run by make model outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_VERIFIERS := $(patsubst model/%.m,$(MODEL_BUILD)/%,$(wildcard model/*.m))

.PHONY: model

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): %: %.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# One model at a time, so that two threads are never exceeded.
# A time-out, a crash or an uncovered cover fails like an error.
model: $(MODEL_VERIFIERS)
	for verifier in $^; do \
	  timeout $(MODEL_TIME_LIMIT) $$verifier > $$verifier.log 2>&1 || { tail -n 60 $$verifier.log; echo "FAIL $$verifier"; exit 1; }; \
	  grep -q "No error found" $$verifier.log || { tail -n 60 $$verifier.log; echo "FAIL $$verifier"; exit 1; }; \
	  echo "PASS $$verifier: $$(tail -n 1 $$verifier.log | sed 's/^[[:space:]]*//')"; \
	done
