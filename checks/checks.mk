# SPECIFICATION LIMITS
SLVT_LIMIT_PCT := 25
ENGINE_UTILIZATION_PCT := 54
# Points either side of the engine's target.
UTILIZATION_TOLERANCE_PCT := 2
ENGINE_ASPECT := 1.5
CLUSTER_ASPECT := 2.5
CHANNEL_LIMIT_UM := 12
CLOCK_INSERTION_LIMIT_PS := 600
CLOCK_SKEW_LIMIT_PS := 100
# Cycles of the engine's own part, beside the store's latency.
REFILL_OWN_LIMIT := 12
export SLVT_LIMIT_PCT ENGINE_UTILIZATION_PCT UTILIZATION_TOLERANCE_PCT ENGINE_ASPECT CLUSTER_ASPECT \
    CHANNEL_LIMIT_UM CLOCK_INSERTION_LIMIT_PS CLOCK_SKEW_LIMIT_PS REFILL_OWN_LIMIT BUILD

# VARIANT
# base judges the stages up to the final one, eco the ECO's own stage.
CHECK_VARIANT ?= base
export CHECK_VARIANT

# The drivers run inside the engine's make context, which gives the
# platform folder, the Liberty lists and the tool commands. Every level
# reads the same kit, so the cluster's checks use it too.
in_flow = $(MAKE) --no-print-directory -s -f Makefile -f checks/context.mk DESIGN=npc_engine CHECK_COMMAND='$(1)' run-check

CHECK_TARGETS := check-scan check-unknowns check-flat-timing check-clock check-cells check-targets check-sram-gates check-sram-clocks
.PHONY: checks checks-eco $(CHECK_TARGETS)

check-scan:
	@status=0; \
	$(call in_flow,checks/scan_shift.sh npc_engine) || status=1; \
	$(call in_flow,checks/scan_shift.sh npc_cluster) || status=1; \
	exit $$status

check-unknowns:
	@$(call in_flow,checks/reset_unknowns.sh)

check-flat-timing:
	@$(call in_flow,checks/flat_timing.sh)

check-clock:
	@$(call in_flow,checks/clock_tree.sh)

check-cells:
	@status=0; \
	$(call in_flow,checks/cell_mix.sh npc_engine) || status=1; \
	$(call in_flow,checks/cell_mix.sh npc_cluster) || status=1; \
	exit $$status

check-targets:
	@$(call in_flow,checks/floorplan_targets.sh)

# SRAMs stand only in the engine. SRAM_GATE_DATABASE names a stage of its own
# in place of the variant's final one.
check-sram-gates:
	@$(call in_flow,checks/sram_clock_gates.sh npc_engine $(SRAM_GATE_DATABASE))

# SRAM clock edges against the chip enables, and the glitch check on the
# SRAM gates, in the RTL bench.
check-sram-clocks:
	@$(call in_flow,checks/sram_clocks.sh)

# A target that stops without a verdict line counts as failed.
CHECK_LOGS := $(BUILD)/checks/$(CHECK_VARIANT)
checks:
	@mkdir -p $(CHECK_LOGS)
	@for target in $(CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory -s $$target > $(CHECK_LOGS)/$$target.out 2>&1; \
	    status=$$?; \
	    grep -v '^make' $(CHECK_LOGS)/$$target.out; \
	    if ! grep -q -e '^PASS ' -e '^FAIL ' $(CHECK_LOGS)/$$target.out \
	            || { [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(CHECK_LOGS)/$$target.out; }; then \
	        echo "FAIL $$target: stopped with status $$status and no verdict"; \
	    fi; \
	done | tee $(CHECK_LOGS)/summary.txt; \
	passed=$$(grep -c '^PASS ' $(CHECK_LOGS)/summary.txt); \
	failed=$$(grep -c '^FAIL ' $(CHECK_LOGS)/summary.txt); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

checks-eco:
	@$(MAKE) --no-print-directory checks CHECK_VARIANT=eco

# Clock arrivals at SS at the engine's registers, SRAM pins and SRAM gates,
# for the run records. A report with no limit, so it stays out of the list.
.PHONY: sram-arrivals
sram-arrivals:
	@$(call in_flow,checks/sram_arrivals.sh)

# Buffer counts by class for the run records. The counts have no limit of
# the specification, so the target stays out of the checks list; it fails
# on a buffer in no class and on a delay cell outside the hold classes.
.PHONY: buffer-classes
buffer-classes:
	@status=0; \
	$(call in_flow,checks/buffer_classes.sh npc_engine) || status=1; \
	$(call in_flow,checks/buffer_classes.sh npc_cluster) || status=1; \
	exit $$status
