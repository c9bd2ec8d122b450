# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the closing line counts them.
CI_OUT := build/ci
CI_STEPS := model-tests engine-function cluster-function own-bench sram-clocks engine-flow cluster-early

.PHONY: test $(addprefix ci-step-,$(CI_STEPS))

test:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/*.result
	@for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory ci-step-$$step > $(CI_OUT)/$$step.log 2>&1; then \
	        echo pass > $(CI_OUT)/$$step.result; tail -n 3 $(CI_OUT)/$$step.log; \
	    else \
	        echo fail > $(CI_OUT)/$$step.result; tail -n 40 $(CI_OUT)/$$step.log; \
	    fi; \
	done
	@passed=$$(grep -l pass $(CI_OUT)/*.result | wc -l); failed=$$(grep -l fail $(CI_OUT)/*.result | wc -l); \
	    for f in $(CI_OUT)/*.result; do echo "$$(basename $$f .result): $$(cat $$f)"; done; \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0

ci-step-model-tests:
	python3 tests/test_model.py

ci-step-engine-function:
	signoff run signoff/npc_engine.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-engine

ci-step-cluster-function:
	signoff run signoff/npc_cluster.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/signoff-cluster

# The same twelve runs with the clock-gate check bound in, which the
# sign-off bench may not hold, and the engine bench's run.
ci-step-own-bench:
	BENCH_BUILD=$(CI_OUT)/bench tb/run.sh

# Every chip enable has an SRAM clock edge, edges without one stay in their
# bound, and the SRAM gates pass the glitch check.
ci-step-sram-clocks:
	$(MAKE) --no-print-directory -s check-sram-clocks

ci-step-engine-flow:
	$(MAKE) --no-print-directory ci-engine

# The top's synthesis reads the routed engine's timing view.
ci-step-cluster-early:
	$(MAKE) --no-print-directory abstract-engine
	$(MAKE) --no-print-directory synth-cluster
	signoff run signoff/npc_cluster.toml --early build/npc_cluster/1_synth.v --out $(CI_OUT)/signoff-cluster-early

# SIGN-OFF OF EVERY LEVEL
# Base and ECO of both levels from the committed files, then the project's
# own scripts and the hand-off views. Two chains run side by side: the
# engine's runs beside the top's layout, then the top's two runs. Each
# sign-off run takes SIGNOFF_CORES, so that the two fill the machine without
# crowding it. RECORD=1 writes the runs' figures to runs/signoff.csv, and
# RELEASE=1 applies the release bars, which compare the figures with that
# record, so a release follows a recorded run. Each step runs its own make
# serially, and every step runs whatever an earlier one gave, as in CI: a
# step only notes its result, and the closing line counts them. A step after
# a failed layout fails on its own for the missing files.
# Outside CI: about two and a half hours.
SIGNOFF_CORES ?= 7
SIGNOFF_FLAGS := -j $(SIGNOFF_CORES) $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
export SIGNOFF_FLAGS
SIGNOFF_STEP_OUT := build/signoff-steps
SIGNOFF_STEPS := flow-engine flow-cluster views-engine-eco flow-cluster-eco \
    signoff-step-engine signoff-step-engine-eco signoff-step-cluster signoff-step-cluster-eco \
    signoff-step-checks signoff-step-checks-eco signoff-step-views
.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@mkdir -p $(SIGNOFF_STEP_OUT); rm -f $(SIGNOFF_STEP_OUT)/*.result
	@$(MAKE) --no-print-directory -j 2 signoff-step-views
	@passed=$$(grep -l pass $(SIGNOFF_STEP_OUT)/*.result | wc -l); failed=$$(grep -l fail $(SIGNOFF_STEP_OUT)/*.result | wc -l); \
	    for step in $(SIGNOFF_STEPS); do echo "$$step: $$(cat $(SIGNOFF_STEP_OUT)/$$step.result 2>/dev/null || echo 'did not run')"; done; \
	    echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $(words $(SIGNOFF_STEPS))

# One step: its own make, its log, and a result that the closing line reads.
signoff_step = @if $(MAKE) --no-print-directory -j 1 $(1) > $(SIGNOFF_STEP_OUT)/$@.log 2>&1; then \
	    echo pass > $(SIGNOFF_STEP_OUT)/$@.result; echo "== $@: pass"; tail -n 3 $(SIGNOFF_STEP_OUT)/$@.log; \
	else \
	    echo fail > $(SIGNOFF_STEP_OUT)/$@.result; echo "== $@: FAIL"; tail -n 40 $(SIGNOFF_STEP_OUT)/$@.log; \
	fi

flow-engine:
	$(call signoff_step,gds-engine abstract-engine)

flow-cluster: flow-engine
	$(call signoff_step,gds-cluster)

views-engine-eco: flow-engine
	$(call signoff_step,eco-gds-engine eco-abstract-engine)

flow-cluster-eco: flow-cluster views-engine-eco
	$(call signoff_step,eco-gds-cluster)

signoff-step-engine: flow-engine
	$(call signoff_step,signoff-engine)

signoff-step-engine-eco: signoff-step-engine views-engine-eco
	$(call signoff_step,eco-signoff-engine)

signoff-step-cluster: signoff-step-engine flow-cluster
	$(call signoff_step,signoff-cluster)

signoff-step-cluster-eco: signoff-step-engine-eco flow-cluster-eco
	$(call signoff_step,eco-signoff-cluster)

signoff-step-checks: signoff-step-cluster signoff-step-cluster-eco
	$(call signoff_step,checks)

signoff-step-checks-eco: signoff-step-checks
	$(call signoff_step,checks-eco)

signoff-step-views: signoff-step-checks-eco
	$(call signoff_step,views)
