# Revisions of the routed block by a metal-only ECO (flow/revision.tcl), by laypnr running
# OpenROAD-flow-scripts, and the revision's own synthesis and views. Included at the end of tools/tools.mk.
#   make revision REVISION=c REVISION_VERSION=3 REVISION_MANUFACTURER=0x123
# needs eco/revision_c.patch, which sets the same values in the RTL, the testbench and the documents.

REVISION ?= b
REVISION_VERSION ?= 2
REVISION_MANUFACTURER ?= 0
REVISION_SCRIPT ?= flow/revision.tcl
REVISION_PATCH = eco/revision_$(REVISION).patch
REVISION_BUILD ?= $(dir $(BUILD))rev$(REVISION)
REVISION_SOURCE = $(REVISION_BUILD)/source
REVISION_RESULTS = $(REVISION_BUILD)/results/asap7/montbard_ft/base
REVISION_REPORTS = $(REVISION_BUILD)/reports/asap7/montbard_ft/base
REVISION_LOG = $(REVISION_BUILD)/logs/asap7/montbard_ft/base/6_0_revision.log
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

.PHONY: revision revision-source revision-synth revision-views revision-layout

# A make called on the revision's own build folder (its views and checks) has none of these rules.
ifneq ($(abspath $(BUILD)),$(abspath $(REVISION_BUILD)))

# PATCHED SOURCES
# A copy of the RTL, testbench and documents with the revision's patch applied, and a design description
# that names the copy. Revision A's sources are never touched.
$(REVISION_SOURCE)/design.json: $(REVISION_PATCH) scripts/revision_source.py design.json $(RTL_FILES) tb/montbard_ft_tb.sv \
		$(wildcard doc/*.rst doc/*.toml)
	$(PYTHON) scripts/revision_source.py --patch $(REVISION_PATCH) --out $(REVISION_SOURCE)

revision-source: $(REVISION_SOURCE)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The equivalence checks compare the revision's netlist with this one.
REVISION_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REVISION_SOURCE)/design.json"))["files"]))' 2>/dev/null)

revision-synth: $(REVISION_SOURCE)/design.json
	$(MAKE) --no-print-directory synth BUILD=$(REVISION_BUILD) RTL_FILES='$(REVISION_RTL)'

# METAL-ONLY ECO
# Starts from revision A's final database; only the moved bits' nets are routed again.
$(REVISION_BUILD)/stamps/revision.sha: $(RESULTS)/6_final.gds FORCE
	@mkdir -p $(dir $@)
	$(call update_stamp,$(RESULTS)/6_final.odb $(REVISION_SCRIPT) flow/config.mk flow/layout.mk,$(PNR_EXE) -version; \
		echo '$(REVISION_VERSION) $(REVISION_MANUFACTURER)')

$(REVISION_RESULTS)/6_1_fill.odb: $(REVISION_BUILD)/stamps/revision.sha
	rm -rf $(REVISION_BUILD)/results $(REVISION_BUILD)/reports $(REVISION_BUILD)/logs $(REVISION_BUILD)/objects
	mkdir -p $(REVISION_RESULTS) $(REVISION_REPORTS) $(dir $(REVISION_LOG))
	cp $(BUILD)/floorplan.mk $(BUILD)/floorplan.tcl $(REVISION_BUILD)/
	cp $(RESULTS)/6_final.sdc $(REVISION_RESULTS)/6_1_fill.sdc
	cp $(REPORTS)/scan_chains.txt $(REVISION_REPORTS)/scan_chains.txt
	REVISION_START=$(abspath $(RESULTS))/6_final.odb REVISION_VERSION=$(REVISION_VERSION) \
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
$(REVISION_BUILD)/views.done: $(REVISION_RESULTS)/6_final.gds $(REVISION_SOURCE)/design.json
	rm -rf $(REVISION_BUILD)/views $(REVISION_BUILD)/parasitics.spef $@
	$(MAKE) --no-print-directory views BUILD=$(REVISION_BUILD) TEST_ACCESS_FACTS=$(REVISION_SOURCE)/doc/test_access.toml \
		$(REVISION_OLD)
	touch $@

revision-views: $(REVISION_BUILD)/views.done

revision: revision-synth revision-views

endif
