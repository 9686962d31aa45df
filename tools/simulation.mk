# Four-state simulation of the RTL by poppy, through tools/four_state_sim. Included from tools/tools.mk.

.PHONY: idle-x-check

# IDLE REQUEST PINS
# Every bench run with the request payload pins unknown between requests, at the grade's core period. IDLE_X_CASE
# names a patch from tests/cases/, which is applied to a copy of the sources in the work folder.
IDLE_X_RUNS ?=
IDLE_X_SEED ?= 1
IDLE_X_CASE ?=
IDLE_X_WORK ?= $(BUILD)/idle_x_check

idle-x-check:
	scripts/idle_x_check --threads $(THREADS) --seed $(IDLE_X_SEED) --work $(IDLE_X_WORK) \
		$(if $(CORE_PERIOD_PS),--period-ps $(CORE_PERIOD_PS)) $(if $(IDLE_X_CASE),--patch $(IDLE_X_CASE)) $(IDLE_X_RUNS)
