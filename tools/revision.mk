# Revisions of the routed block by ECO scripts run in laypnr through OpenROAD-flow-scripts, and the revision's
# own synthesis and views. Included at the end of tools/tools.mk. Revision B moves IDCODE bits in metal
# (flow/revision.tcl) on revision A's final database. Revision C first adds the counters' clearing reads
# (flow/clearing_read_eco.tcl) to the final database of REVISION_BASE, then sets the IDCODE version.
# eco/revision_REVISION.patch sets the same values in the RTL, the testbench and the documents.

REVISION ?= b
REVISION_VERSION ?= $(if $(filter c,$(REVISION)),3,2)
REVISION_MANUFACTURER ?= 0
REVISION_SCRIPT ?= flow/revision.tcl
REVISION_PATCH ?= eco/revision_$(REVISION).patch
REVISION_BUILD ?= $(dir $(BUILD))rev$(REVISION)
REVISION_SOURCE = $(REVISION_BUILD)/source
REVISION_DESIGN ?= $(REVISION_SOURCE)/design.json
REVISION_FACTS ?= $(REVISION_SOURCE)/doc/test_access.toml
REVISION_RESULTS = $(REVISION_BUILD)/results/asap7/montbard_ft/base
REVISION_REPORTS = $(REVISION_BUILD)/reports/asap7/montbard_ft/base
REVISION_LOG = $(REVISION_BUILD)/logs/asap7/montbard_ft/base/6_0_revision.log
REVISION_BASE ?= $(BUILD)
REVISION_BASE_RESULTS = $(REVISION_BASE)/results/asap7/montbard_ft/base
REVISION_ECO_SCRIPT = $(if $(filter c,$(REVISION)),flow/clearing_read_eco.tcl)
REVISION_ECO_LOG = $(REVISION_BUILD)/logs/asap7/montbard_ft/base/6_0_eco.log
ECO_PLAN_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib.gz)
REVISION_OLD = $(foreach file,6_final.gds 6_final.odb 6_final.v 6_final.def,-o $(REVISION_RESULTS)/$(file)) \
	-o $(REVISION_REPORTS)/scan_chains.txt

REVISION_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(REVISION_BUILD)) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' \
	SET_RC_TCL=$(CURDIR)/flow/set_rc.tcl \
	ID_NET_LAYERS_TCL=$(CURDIR)/tools/id_net_layers.tcl \
	-o $(abspath $(REVISION_RESULTS))/6_1_fill.odb \
	-o $(abspath $(REVISION_RESULTS))/6_1_fill.sdc

.PHONY: revision revision-source revision-synth revision-views revision-layout revision-equivalence revision-release-views

# A make called on the revision's own build folder (its views and checks) has none of these rules.
ifneq ($(abspath $(BUILD)),$(abspath $(REVISION_BUILD)))

# PATCHED SOURCES
# A copy of the RTL, testbench and documents with the revision's patch applied, and a design description
# that names the copy. Revision A's sources are never touched.
$(REVISION_SOURCE)/design.json: $(REVISION_PATCH) scripts/revision_source.py design.json $(RTL_FILES) tb/montbard_ft_tb.sv \
		$(wildcard doc/*.rst doc/*.toml)
	$(PYTHON) scripts/revision_source.py $(foreach patch,$(REVISION_PATCH),--patch $(patch)) --out $(REVISION_SOURCE)

revision-source: $(REVISION_DESIGN)

# A grade's revision times its sources at the grade's period.
ifneq ($(REVISION_DESIGN),$(REVISION_SOURCE)/design.json)
$(REVISION_DESIGN): $(REVISION_SOURCE)/design.json scripts/grade_files.py
	$(PYTHON) scripts/grade_files.py --period-ps $(CORE_PERIOD_PS) --out $(dir $@) --design $< \
		--facts $(REVISION_SOURCE)/doc/test_access.toml
endif

# SYNTHESIS OF THE PATCHED RTL
# The equivalence checks compare the revision's netlist with this one. Its operators are built as in the grade's
# own synthesis, from which the routed netlist comes.
REVISION_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REVISION_SOURCE)/design.json"))["files"]))' 2>/dev/null)

revision-synth: $(REVISION_SOURCE)/design.json $(NETLIST)
	mkdir -p $(REVISION_BUILD)
	cmp -s $(BUILD)/synth/synth_choices.txt $(REVISION_BUILD)/base_choices.txt \
		|| cp $(BUILD)/synth/synth_choices.txt $(REVISION_BUILD)/base_choices.txt
	$(MAKE) --no-print-directory synth BUILD=$(REVISION_BUILD) RTL_FILES='$(REVISION_RTL)'

# ECO
# Starts from the base's final database. A functional ECO writes 6_0_eco.odb, from which the IDCODE script
# starts; only the nets that either changes are routed again.
ifneq ($(abspath $(REVISION_BASE)),$(abspath $(BUILD)))
$(REVISION_BASE_RESULTS)/6_final.gds: FORCE
	$(MAKE) --no-print-directory revision-layout REVISION=$(REVISION_BASE_REVISION) REVISION_BUILD=$(REVISION_BASE)
endif

REVISION_STAMP_SOURCES = $(REVISION_BASE_RESULTS)/6_final.odb $(REVISION_SCRIPT) flow/config.mk flow/layout.mk \
	$(if $(REVISION_ECO_SCRIPT),$(REVISION_ECO_SCRIPT) scripts/counter_eco_plan.py $(ECO_PLAN_LIBS) flow/write_parasitics.tcl \
	tools/timer.tcl $(CONSTRAINTS) $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc)

$(REVISION_BUILD)/stamps/revision.sha: $(REVISION_BASE_RESULTS)/6_final.gds FORCE
	@mkdir -p $(dir $@)
	$(call update_stamp,$(REVISION_STAMP_SOURCES),$(PNR_EXE) -version; echo '$(REVISION_VERSION) $(REVISION_MANUFACTURER)')

REVISION_START = $(abspath $(if $(REVISION_ECO_SCRIPT),$(REVISION_RESULTS)/6_0_eco.odb,$(REVISION_BASE_RESULTS)/6_final.odb))

$(REVISION_RESULTS)/6_1_fill.odb: $(REVISION_BUILD)/stamps/revision.sha
	rm -rf $(REVISION_BUILD)/results $(REVISION_BUILD)/reports $(REVISION_BUILD)/logs $(REVISION_BUILD)/objects
	mkdir -p $(REVISION_RESULTS) $(REVISION_REPORTS) $(dir $(REVISION_LOG))
	cp $(BUILD)/floorplan.mk $(BUILD)/floorplan.tcl $(REVISION_BUILD)/
	cp $(RESULTS)/6_final.sdc $(REVISION_RESULTS)/6_1_fill.sdc
	cp $(REPORTS)/scan_chains.txt $(REVISION_REPORTS)/scan_chains.txt
ifneq ($(REVISION_ECO_SCRIPT),)
	$(PYTHON) scripts/counter_eco_plan.py $(REVISION_BASE_RESULTS)/6_final.v --liberty $(ECO_PLAN_LIBS) \
		--out $(REVISION_BUILD)/eco_plan.tcl > $(REVISION_REPORTS)/eco_plan.txt
	ECO_START=$(abspath $(REVISION_BASE_RESULTS))/6_final.odb ECO_PLAN=$(abspath $(REVISION_BUILD))/eco_plan.tcl \
		ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)' TIMER_SETTINGS=$(abspath tools/timer.tcl) ECO_EXTRACT_EXE='$(VIEW_EXE)' \
		ECO_EXTRACT_LEFS='$(VIEW_LEFS)' \
		$(REVISION_FLOW) run RUN_SCRIPT=$(abspath $(REVISION_ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco > /dev/null 2>&1 \
		|| (tail -30 $(REVISION_ECO_LOG); exit 1)
	cat $(REVISION_REPORTS)/eco_revision_c.txt
endif
	REVISION_START=$(REVISION_START) REVISION_VERSION=$(REVISION_VERSION) \
		REVISION_MANUFACTURER=$(REVISION_MANUFACTURER) $(REVISION_FLOW) run RUN_SCRIPT=$(abspath $(REVISION_SCRIPT)) \
		RUN_LOG_NAME_STEM=6_0_revision > /dev/null 2>&1 || (tail -30 $(REVISION_LOG); exit 1)
	cat $(REVISION_REPORTS)/revision.txt

# Final report and GDS of the revision, as revision A's finishing writes them
$(REVISION_RESULTS)/6_final.gds: $(REVISION_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(REVISION_RESULTS)/6_final.sdc
	$(REVISION_FLOW) do-6_report
	$(REVISION_FLOW) do-gds

revision-layout: $(REVISION_RESULTS)/6_final.gds

# VIEWS
# The views' rules run on the revision's build folder and never reach back to its layout. They take its final
# files as old, so the views of an earlier revision layout are removed first.
$(REVISION_BUILD)/views.done: $(REVISION_RESULTS)/6_final.gds $(REVISION_DESIGN)
	rm -rf $(REVISION_BUILD)/views $(REVISION_BUILD)/parasitics.spef $@
	$(MAKE) --no-print-directory views BUILD=$(REVISION_BUILD) TEST_ACCESS_FACTS=$(REVISION_FACTS) \
		$(REVISION_OLD)
	touch $@

revision-views: $(REVISION_BUILD)/views.done

revision: revision-synth revision-views

# The revision's timing models into views/, for sign-off's rebuilt check
REVISION_RELEASED_DIR ?= views/rev$(REVISION)

revision-release-views: revision-views
	$(MAKE) --no-print-directory release-views BUILD=$(REVISION_BUILD) RELEASED_DIR=$(REVISION_RELEASED_DIR) RELEASED_TABLE= \
		RELEASED_VIEWS='$(foreach corner,$(VIEW_CORNERS),$(REVISION_BUILD)/views/montbard_ft_$(corner).lib)' $(REVISION_OLD)

# The revision's final netlist against the patched RTL, in two steps: the patched synthesis against the RTL with
# its own hints, then the final netlist against the patched synthesis, register by register.
revision-equivalence: revision-synth $(REVISION_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory equivalence BUILD=$(REVISION_BUILD) RTL_FILES='$(REVISION_RTL)' \
		EQUIVALENCE_NETLIST=$(REVISION_BUILD)/synth/montbard_ft.v
	$(MAKE) --no-print-directory netlist-equivalence BUILD=$(REVISION_BUILD) RTL_FILES='$(REVISION_RTL)' \
		EQUIVALENCE_NETLIST=$(REVISION_RESULTS)/6_final.v EQUIVALENCE_GOLDEN=$(REVISION_BUILD)/synth/montbard_ft.v $(REVISION_OLD)

endif
