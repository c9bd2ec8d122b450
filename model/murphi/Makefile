RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
CPUS ?= 0-3
TIME_LIMIT ?= 300
MODEL_BUILD ?= ../../build/murphi

MODELS := lookup_slots completion
CHECKS := $(addprefix check-,$(MODELS))

.PHONY: all clean $(CHECKS)
.SECONDARY:

all: $(CHECKS)

# GENERATE AND COMPILE
$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuttering --pack-state off \
	    --set-capacity 268435456 --colour off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
# A run fails on any error or deadlock, on a cover that is never hit, and when it
# takes longer than TIME_LIMIT seconds, because a model that slow must be cut down.
$(CHECKS): check-%: $(MODEL_BUILD)/%
	@echo "model $*"
	@status=0; \
	timeout $(TIME_LIMIT) taskset -c $(CPUS) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E 'cover .* hit|states, .* rules fired' $(MODEL_BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	    grep -v 'states explored\|liveness constraints' $(MODEL_BUILD)/$*.log | tail -n 60; \
	    echo "model $* FAILED (exit $$status), log in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	if grep -q 'not hit' $(MODEL_BUILD)/$*.log; then \
	    echo "model $* FAILED: a cover was never hit"; exit 1; \
	fi

clean:
	rm -rf $(MODEL_BUILD)
