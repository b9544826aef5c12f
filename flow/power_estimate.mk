# workload power estimate of a placed, clocked or routed database
# The stage is named POWER_STAGE, since STAGE is the flow's stage runner. The database
# is taken as it is, without making the stage first.
POWER_STAGE ?= 4_cts
POWER_SPEF ?=

.PHONY: power-estimate
power-estimate:
	BUILD_DIR=$(BUILD) POWER_STAGE=$(POWER_STAGE) POWER_SPEF=$(POWER_SPEF) scripts/power_estimate.sh
