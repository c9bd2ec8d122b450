# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the closing line counts them.
CI_OUT := build/ci
CI_STEPS := model-tests engine-function cluster-function engine-flow cluster-early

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

ci-step-engine-flow:
	$(MAKE) --no-print-directory ci-engine

# The top's synthesis reads the routed engine's timing view.
ci-step-cluster-early:
	$(MAKE) --no-print-directory abstract-engine
	$(MAKE) --no-print-directory synth-cluster
	signoff run signoff/npc_cluster.toml --early build/npc_cluster/1_synth.v --out $(CI_OUT)/signoff-cluster-early

# SIGN-OFF OF EVERY LEVEL
# Base and ECO of both levels from the committed files, then the project's
# own scripts. Outside CI: the top's whole run takes about an hour.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory signoff-engine
	$(MAKE) --no-print-directory signoff-cluster
	$(MAKE) --no-print-directory eco-signoff-engine
	$(MAKE) --no-print-directory eco-signoff-cluster
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-eco
