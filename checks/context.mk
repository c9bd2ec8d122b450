SCAN_SIM_CMD ?= tools/scan_sim.sh
FOUR_STATE_CMD ?= tools/four_state.sh
export BUILD PNR_CMD SCAN_SIM_CMD FOUR_STATE_CMD

.PHONY: run-check
run-check:
	@$(CHECK_COMMAND)
