SHELL := /bin/bash
.DEFAULT_GOAL := all

PYTHON ?= python3

# GRADES
# The 1.125 GHz grade is the default. GRADE=1250 selects the 1.25 GHz grade, built by the same scripts in a
# folder of its own. Its mode constraints are the committed ones with its core period set ahead of them, written
# into that folder with its design description and test facts whenever make reads this file.
GRADE ?= 1125
ifeq ($(DESIGN_REVISION),d)
BUILD ?= build/revd
DESIGN_FILE = $(BUILD)/source/design.json
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error $(DESIGN_FILE) is missing: make revd-source writes it)
endif
SIGNOFF_CONFIG = signoff/montbard_ft_revd.toml
SIGNOFF_NAME = montbard_ft_revd
RELEASED_DIR = views/revd
RELEASED_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/montbard_ft_$(corner).lib)
RELEASED_TABLE =
TEST_ACCESS_FACTS = $(BUILD)/source/doc/test_access.toml
FINAL_TARGETS_RTL = $(BUILD)/source/rtl/montbard_ft.sv
SDC_DIR = constraints
else ifeq ($(GRADE),1125)
BUILD ?= build/flow
SDC_DIR = constraints
SIGNOFF_CONFIG = signoff/montbard_ft.toml
SIGNOFF_NAME = montbard_ft
REVISION_BASE = $(if $(filter c,$(REVISION)),$(dir $(BUILD))revb,$(BUILD))
REVISION_BASE_REVISION = b
else ifeq ($(GRADE),1250)
BUILD ?= build/g1250
CORE_PERIOD_PS = 800
SDC_DIR = $(BUILD)/constraints
SIGNOFF_CONFIG = signoff/montbard_ft_1250mhz.toml
SIGNOFF_NAME = montbard_ft_1250mhz
RELEASED_DIR = views/1250mhz
RELEASED_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/montbard_ft_$(corner).lib)
RELEASED_TABLE =
TEST_ACCESS_FACTS = $(BUILD)/test_access.toml
REVISION_BUILD ?= $(dir $(BUILD))g1250_rev$(REVISION)
REVISION_FACTS = $(REVISION_BUILD)/grade/test_access.toml
REVISION_DESIGN = $(REVISION_BUILD)/grade/design.json
REVISION_RELEASED_DIR = views/1250mhz_rev$(REVISION)
GRADE_FILES_ERROR := $(shell $(PYTHON) scripts/grade_files.py --period-ps $(CORE_PERIOD_PS) --out $(BUILD) 2>&1)
ifneq ($(GRADE_FILES_ERROR),)
$(error $(GRADE_FILES_ERROR))
endif
else
$(error GRADE is 1125 or 1250)
endif
export SDC_DIR

# Revision D's sources are revision C's with its own patch applied after C's.
ifeq ($(REVISION),d)
REVISION_PATCH = eco/revision_c.patch eco/revision_d.patch
endif

include tools/tools.mk
include model/model.mk
include flow/power.mk

.PHONY: all lint test-model mutant-proofs check-floorplan check-final-targets signoff-quick signoff-design signoff-early signoff-rebuilt signoff-grade \
	signoff-revision signoff ci clean counter-unit macro-race-check

# Every result from committed files: the layouts and hand-off views of both grades, revision B's metal-only
# ECO of the 1.125 GHz grade, and revision C's functional ECO of both grades, with their views.
GRADE_1250_BUILD = $(dir $(BUILD))g1250
GRADE_1250 = $(MAKE) --no-print-directory GRADE=1250 BUILD=$(GRADE_1250_BUILD)

ifeq ($(DESIGN_REVISION),d)
all: views $(RESULTS)/3_place.def
else ifeq ($(GRADE),1125)
all: views $(RESULTS)/3_place.def revision revision-c grade-1250 revd-all
else
all: views $(RESULTS)/3_place.def revision-c
endif

revision-c:
	$(MAKE) --no-print-directory revision REVISION=c

grade-1250:
	$(GRADE_1250) views layout-defs revision-c

# Any target of the 1.25 GHz grade, such as grade-1250-check-place
grade-1250-%:
	$(GRADE_1250) $*

.PHONY: grade-1250 revision-c

# REVISION D
# Revision D is built again from its patched RTL through the whole flow, in a folder of its own, by the same
# scripts as revision A. make revd-<target> writes the patched copy and then makes the target there (revd-place,
# revd-views, revd-signoff-grade); DESIGN_REVISION=d makes a target on a copy that is already written.
REVD_BUILD = $(dir $(BUILD))revd

revd-source:
	$(MAKE) --no-print-directory revision-source REVISION=d REVISION_BUILD=$(REVD_BUILD)

revd-%: revd-source
	$(MAKE) --no-print-directory DESIGN_REVISION=d BUILD=$(REVD_BUILD) $*

.PHONY: revd-source

# REVISION D AGAINST REVISION C
# Register correspondence by name between revision D's RTL and revision C's, with scan_en and the clock-gate force
# free. Revision C is read with IDCODE version 4, the one difference allowed, and both copies must then give
# revision D's IDCODE. Each fault is revision D with one patch of tests/cases that the proof must catch.
REVD_EQUIVALENCE = $(REVD_BUILD)/rtl_equivalence
REVD_EQUIVALENCE_FAULTS = seed_gate_reset seed_hold_gate macro_gate_maint
REVD_CORRESPONDENCE = $(PYTHON) scripts/register_correspondence.py --reference $(dir $(BUILD))revc/source \
	--reference-parameter IDCODE_VERSION=4 --idcode 0x44d46001

# The cases are read side by side and their proofs run side by side, three threads in all.
REVD_EQUIVALENCE_CASES = $(foreach case,proof $(REVD_EQUIVALENCE_FAULTS),$(REVD_EQUIVALENCE)/$(case)/miter.il)

revd-rtl-equivalence: revd-source
	$(MAKE) --no-print-directory revision-source REVISION=c
	rm -rf $(REVD_EQUIVALENCE)
	$(MAKE) --no-print-directory -j 3 $(REVD_EQUIVALENCE_CASES)
	CORRESPONDENCE=$(abspath $(REVD_EQUIVALENCE)) sby -j 3 -f tests/cases/revd_rtl_equivalence.sby \
		--prefix $(REVD_EQUIVALENCE)/sby > $(REVD_EQUIVALENCE)/sby.log 2>&1 || { tail -20 $(REVD_EQUIVALENCE)/sby.log; exit 1; }
	grep -h 'DONE\|Assert failed' $(REVD_EQUIVALENCE)/sby.log

$(REVD_EQUIVALENCE)/proof/miter.il:
	$(REVD_CORRESPONDENCE) --revision $(REVD_BUILD)/source --out $(@D)

$(REVD_EQUIVALENCE)/%/miter.il: tests/cases/revd_%.patch
	$(PYTHON) scripts/revision_source.py --patch eco/revision_c.patch --patch eco/revision_d.patch --patch $< \
		--out $(@D)/source > /dev/null
	$(REVD_CORRESPONDENCE) --revision $(@D)/source --out $(@D)

.PHONY: revd-rtl-equivalence

# A mutant of revision D that changes only when a clock gate opens, and still opens it at every load event, keeps
# every register's value, so revision D with it must still equal revision C by the same proof. Each one has a twin
# whose gate also misses a load event, and that twin must fail.
REVD_MUTANT_PROOFS = $(REVD_BUILD)/mutant_proofs
REVD_MUTANTS = macro_test_enable macro_test_enable_narrow

revd-mutant-proofs: revd-source
	$(MAKE) --no-print-directory revision-source REVISION=c
	rm -rf $(REVD_MUTANT_PROOFS)
	$(MAKE) --no-print-directory -j 2 $(REVD_MUTANTS:%=$(REVD_MUTANT_PROOFS)/%/miter.il)
	CORRESPONDENCE=$(abspath $(REVD_MUTANT_PROOFS)) sby -j 2 -f tests/cases/revd_mutants.sby \
		--prefix $(REVD_MUTANT_PROOFS)/sby > $(REVD_MUTANT_PROOFS)/sby.log 2>&1 || { tail -20 $(REVD_MUTANT_PROOFS)/sby.log; exit 1; }
	grep -h 'DONE\|Assert failed' $(REVD_MUTANT_PROOFS)/sby.log

$(REVD_MUTANT_PROOFS)/%/miter.il: tests/cases/revd_mutant_%.patch
	$(PYTHON) scripts/revision_source.py --patch eco/revision_c.patch --patch eco/revision_d.patch --patch $< \
		--out $(@D)/source > /dev/null
	$(REVD_CORRESPONDENCE) --revision $(@D)/source --out $(@D)

.PHONY: revd-mutant-proofs

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module montbard_ft \
		$(RTL_FILES) models/ICGx1_ASAP7_75t_R.sv models/ICGx8DC_ASAP7_75t_R.sv models/TIEHIx1_ASAP7_75t_R.sv models/TIELOx1_ASAP7_75t_R.sv \
		models/fakeram_256x128.sv

# REFERENCE MODEL
test-model:
	$(PYTHON) -m pytest -q tests

# COUNTER UNIT BENCH
# Saturation is 2^32 events away, out of the top-level bench's reach, so the revision's counter has a bench of its
# own, which starts the count near the top.
counter-unit: revision-source
	rm -rf $(REVISION_BUILD)/counter_unit
	verilator --binary --timing -Wno-fatal --top-module ft_counter_tb -Mdir $(REVISION_BUILD)/counter_unit \
		$(REVISION_SOURCE)/rtl/ft_icg.sv models/ICGx1_ASAP7_75t_R.sv $(REVISION_SOURCE)/rtl/ft_counter.sv \
		$(REVISION_SOURCE)/tb/ft_counter_tb.sv > $(REVISION_BUILD)/counter_unit.log 2>&1 \
		|| (tail -20 $(REVISION_BUILD)/counter_unit.log; exit 1)
	$(REVISION_BUILD)/counter_unit/Vft_counter_tb > $(REVISION_BUILD)/counter_unit/run.log 2>&1; \
		grep -E '^UNIT (PASS|FAIL)' $(REVISION_BUILD)/counter_unit/run.log; \
		grep -qx 'UNIT PASS' $(REVISION_BUILD)/counter_unit/run.log && ! grep -q -E 'UNIT FAIL|%Error' $(REVISION_BUILD)/counter_unit/run.log

# MACRO CLOCK RACE
# The kit's register models update in the time step of their clock edge, ahead of a gated macro clock that rises some
# delta cycles later. The macro model must still take its pins as they were before the edge. MACRO_MODEL runs the
# same check on another copy of the model.
MACRO_MODEL ?= models/fakeram_256x128.sv
KIT_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell

macro-race-check:
	rm -rf $(BUILD)/macro_race
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --x-initial unique --x-assign unique \
		--top-module macro_clock_race_tb -Mdir $(BUILD)/macro_race tb/macro_clock_race_tb.sv $(MACRO_MODEL) \
		$(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
		> $(BUILD)/macro_race.log 2>&1 || (tail -20 $(BUILD)/macro_race.log; exit 1)
	$(BUILD)/macro_race/Vmacro_clock_race_tb +verilator+rand+reset+2 > $(BUILD)/macro_race/run.log 2>&1; \
		grep -E '^(cycle|MACRO RACE)' $(BUILD)/macro_race/run.log; \
		grep -q '^MACRO RACE PASS' $(BUILD)/macro_race/run.log && ! grep -q -E 'MACRO RACE FAIL|%Error' $(BUILD)/macro_race/run.log

# MUTANT PROOFS
# Each file proves a mutant equivalent to the RTL, or one piece of such a proof, by the engine it names. Tasks that
# expect a failure (a wrong mutant, a dropped assumption, a shorter reset) must fail, and sby then exits with 0.
# window_force, window_unknown, window_reservation and walk_take_window are undecided and stay out of the list.
MUTANT_PROOFS = slot_queue_mutant channel_key_mutant way_read_mutant resolve_compare request_sync_mutant window_location_mutant \
	clear_order_mutant clear_order_quiet walk_take_lemma walker_read_force func_ce_mutant resolve_force force_ports force_walker \
	force_idle walk_window_bound walk_queue_lemma

# The files run side by side, since each engine takes one thread, and each file runs two tasks at a time.
MUTANT_PROOF_JOBS ?= 8

mutant-proofs:
	rm -rf $(BUILD)/mutant_proofs
	mkdir -p $(BUILD)/mutant_proofs
	$(MAKE) --no-print-directory -j $(MUTANT_PROOF_JOBS) $(MUTANT_PROOFS:%=$(BUILD)/mutant_proofs/%.passed)

$(BUILD)/mutant_proofs/%.passed: tests/cases/%.sby
	sby -j 2 -f $< --prefix $(BUILD)/mutant_proofs/$* > $(BUILD)/mutant_proofs/$*.log 2>&1 \
		|| { tail -20 $(BUILD)/mutant_proofs/$*.log; exit 1; }
	grep -h 'DONE' $(BUILD)/mutant_proofs/$*.log
	touch $@

# FLOORPLAN AND SCAN TARGETS
LEF_DIR = $(PLATFORM_DIR)/lef

check-floorplan: $(RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --floorplan $(RESULTS)/2_1_floorplan.def --placed $(RESULTS)/3_place.def \
		--config flow/config.mk --lef $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LEF_DIR)/fakeram_256x128.lef

# SIGN-OFF
SIGNOFF_OUT ?= $(dir $(BUILD))signoff

REVISION_CONFIG = signoff/$(SIGNOFF_NAME)_rev$(REVISION).toml
REVISION_VARS = -D build=$(BUILD) -D revision=$(REVISION_BUILD) $(if $(filter c,$(REVISION)),-D base=$(REVISION_BASE))
QUICK_GROUPS = lock,design,bench,coverage,mutants

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --only $(QUICK_GROUPS) --out $(SIGNOFF_OUT)/quick_$(SIGNOFF_NAME)

# The lock and the design's own checks, which need no build
signoff-design:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,design --out $(SIGNOFF_OUT)/design_$(SIGNOFF_NAME)

signoff-quick-revision: revision-source
	signoff run $(REVISION_CONFIG) $(REVISION_VARS) -j $(THREADS) --only $(QUICK_GROUPS) --out $(SIGNOFF_OUT)/quick_rev$(REVISION)

signoff-early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --early $(RESULTS)/3_place.def --out $(SIGNOFF_OUT)/early_$(SIGNOFF_NAME)

# The committed views against the ones just built
signoff-rebuilt: views
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) --only lock,rebuilt --out $(SIGNOFF_OUT)/rebuilt_$(SIGNOFF_NAME)

# The whole sign-off and the project's own checks of the final design. Every check runs, and the target fails
# if any failed. A release run also plants the faults that need the routed build, and allows no open item.
SIGNOFF_FLAGS ?= --release
FINAL_CHECKS = check-shift-exception scan-check-final tap-bist-check-final reset-check-final check-floorplan check-final-targets \
	check-views-sdc check-timing-model check-clock-tree $(if $(filter d,$(DESIGN_REVISION)),,idle-x-check)

# The revision's checks run on its own build folder. Its floorplan is revision A's, since the frozen check holds
# every cell and every layer above M3 to revision A's.
REVISION_CHECKS = check-shift-exception scan-check-final tap-bist-check-final reset-check-final check-final-targets \
	check-views-sdc check-timing-model check-clock-tree

# One grade's sign-off and the project's checks of its final design. The idle-X check simulates revision A's RTL,
# so revision D's build skips it.
signoff-grade: views $(RESULTS)/3_place.def
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(FINAL_CHECKS); do \
		echo "=== $(SIGNOFF_NAME): $$check"; \
		$(MAKE) --no-print-directory $$check || { failed=1; echo "=== $(SIGNOFF_NAME): $$check FAILED"; }; \
	done; \
	exit $$failed

# One revision's sign-off and the project's checks of its final design
signoff-revision: revision
	failed=0; \
	signoff run $(REVISION_CONFIG) $(REVISION_VARS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(REVISION_CHECKS); do \
		echo "=== $(SIGNOFF_NAME) revision $(REVISION): $$check"; \
		$(MAKE) --no-print-directory revision-check-$$check || { failed=1; echo "=== $(SIGNOFF_NAME) revision $(REVISION): $$check FAILED"; }; \
	done; \
	exit $$failed

# Both grades, their revisions and revision D
ifeq ($(DESIGN_REVISION),d)
signoff: signoff-grade
else ifeq ($(GRADE),1125)
signoff: all
	failed=0; \
	$(MAKE) --no-print-directory signoff-grade || failed=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=b || failed=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=c || failed=1; \
	$(GRADE_1250) signoff-grade || failed=1; \
	$(GRADE_1250) signoff-revision REVISION=c || failed=1; \
	$(MAKE) --no-print-directory revd-signoff-grade || failed=1; \
	exit $$failed
else
signoff: signoff-grade
endif

revision-check-%: revision
	$(MAKE) --no-print-directory $* BUILD=$(REVISION_BUILD) TEST_ACCESS_FACTS=$(REVISION_FACTS) \
		FINAL_TARGETS_PLACED=$(RESULTS)/3_place.def $(REVISION_OLD) -o $(RESULTS)/3_place.def

# Vt share, the M7 reservation and the IDCODE pairs of the routed design. A revision's placement is revision A's.
FINAL_TARGETS_PLACED ?= $(RESULTS)/3_place.def
FINAL_TARGETS_RTL ?= rtl/montbard_ft.sv

check-final-targets: $(FINAL_TARGETS_PLACED) $(RESULTS)/6_final.gds
	$(PYTHON) scripts/check_final_targets.py --placed $(FINAL_TARGETS_PLACED) --final $(RESULTS)/6_final.def \
		--chains $(REPORTS)/scan_chains.txt --rtl $(FINAL_TARGETS_RTL)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/rev* build/g1250* build/signoff build/model
