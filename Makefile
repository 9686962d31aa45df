SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build/flow
SIGNOFF_CONFIG = signoff/montbard_ft.toml
PYTHON ?= python3

include tools/tools.mk
include model/model.mk

.PHONY: all lint test-model check-floorplan check-final-targets signoff-quick signoff-early signoff-rebuilt signoff ci clean

# Every result from committed files: the layout, its picture and the hand-off views of revision A, and
# revision B's metal-only ECO with its views.
all: views $(RESULTS)/3_place.def revision

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module montbard_ft \
		$(RTL_FILES) models/ICGx1_ASAP7_75t_R.sv models/TIEHIx1_ASAP7_75t_R.sv models/TIELOx1_ASAP7_75t_R.sv \
		models/fakeram_256x128.sv

# REFERENCE MODEL
test-model:
	$(PYTHON) -m pytest -q tests

# FLOORPLAN AND SCAN TARGETS
LEF_DIR = $(PLATFORM_DIR)/lef

check-floorplan: $(RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.def --placed $(RESULTS)/3_place.def \
		--config flow/config.mk --lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_DIR)/fakeram_256x128.lef

# SIGN-OFF
SIGNOFF_OUT ?= $(dir $(BUILD))signoff

REVISION_CONFIG = signoff/montbard_ft_rev$(REVISION).toml
REVISION_VARS = -D build=$(BUILD) -D revision=$(REVISION_BUILD)
QUICK_GROUPS = lock,design,bench,coverage,mutants

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --only $(QUICK_GROUPS) --out $(SIGNOFF_OUT)/quick

signoff-quick-revision: revision-source
	signoff run $(REVISION_CONFIG) $(REVISION_VARS) -j $(THREADS) --only $(QUICK_GROUPS) --out $(SIGNOFF_OUT)/quick_rev$(REVISION)

signoff-early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early

# The committed views against the ones just built
signoff-rebuilt: views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,rebuilt --out $(SIGNOFF_OUT)/rebuilt

# The whole sign-off and the project's own checks of the final design. Every check runs, and the target fails
# if any failed. A release run also plants the faults that need the routed build, and allows no open item.
SIGNOFF_FLAGS ?= --release
FINAL_CHECKS = check-shift-exception scan-check-final tap-bist-check-final reset-check-final check-floorplan check-final-targets \
	check-views-sdc check-timing-model

# The revision's checks run on its own build folder. Its floorplan is revision A's, since the frozen check holds
# every cell and every layer above M3 to revision A's.
REVISION_CHECKS = check-shift-exception scan-check-final tap-bist-check-final reset-check-final check-final-targets \
	check-views-sdc check-timing-model

signoff: views $(RESULTS)/3_place.def revision
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(FINAL_CHECKS); do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check || { failed=1; echo "=== $$check FAILED"; }; \
	done; \
	signoff run $(REVISION_CONFIG) $(REVISION_VARS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(REVISION_CHECKS); do \
		echo "=== revision $(REVISION): $$check"; \
		$(MAKE) --no-print-directory revision-check-$$check || { failed=1; echo "=== revision $(REVISION): $$check FAILED"; }; \
	done; \
	exit $$failed

revision-check-%: revision
	$(MAKE) --no-print-directory $* BUILD=$(REVISION_BUILD) TEST_ACCESS_FACTS=$(REVISION_SOURCE)/doc/test_access.toml \
		FINAL_TARGETS_PLACED=$(RESULTS)/3_place.def $(REVISION_OLD) -o $(RESULTS)/3_place.def

# Vt share, the M7 reservation and the IDCODE pairs of the routed design. A revision's placement is revision A's.
FINAL_TARGETS_PLACED ?= $(RESULTS)/3_place.def

check-final-targets: $(FINAL_TARGETS_PLACED) $(RESULTS)/6_final.gds
	$(PYTHON) scripts/check_final_targets.py --placed $(FINAL_TARGETS_PLACED) --final $(RESULTS)/6_final.def \
		--chains $(REPORTS)/scan_chains.txt --rtl rtl/montbard_ft.sv

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/rev* build/signoff build/model
