# Hand-off views of the routed block and the checks of the final netlist and database, by laypnr, openroad, sta
# and the project's scripts. Included at the end of tools/tools.mk.

VIEWS = $(BUILD)/views
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift capture bist
FINAL = $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(RESULTS)/6_final.v

# Each corner's cell libraries, the macro's last
corner_code = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

VIEW_FILES = $(VIEWS)/montbard_ft.gds $(VIEWS)/montbard_ft.v $(VIEWS)/montbard_ft.lef $(VIEWS)/montbard_ft_test_access.json \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/montbard_ft_$(corner).lib $(VIEWS)/montbard_ft_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEWS)/montbard_ft_$(mode).sdc)

.PHONY: views release-views check-views-sdc check-timing-model check-shift-exception check-clock-tree scan-check-final \
	tap-bist-check-final reset-check-final scan-check-placed reset-check-placed

views: $(VIEW_FILES)

# The first line that laypnr writes names it and its version. The views that are committed say instead which
# target writes them, and hold no date, user, host or absolute path, so that a rebuild compares equal.
VIEW_NOTE = Written by make views (tools/views.mk) from the routed block; make release-views copies it into views/.

define check_view_text
	if grep -n -E 'generated-by|laypnr|/(var|opt|home|tmp|root|work)/' $(1); then echo "$(1): tool or path named"; exit 1; fi
endef

$(VIEWS)/montbard_ft.gds: $(RESULTS)/6_final.gds scripts/copy_gds.py
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/copy_gds.py $< $@

$(VIEWS)/montbard_ft.v: $(RESULTS)/6_final.v
	mkdir -p $(VIEWS)
	cp $< $@

# LEF ABSTRACT
$(VIEWS)/montbard_ft.lef: $(FINAL) flow/write_abstract.tcl
	mkdir -p $(VIEWS)
	VIEWS=$(VIEWS) DATABASE=$(RESULTS)/6_final.odb $(PNR_EXE) -exit -no_init flow/write_abstract.tcl > $(VIEWS)/abstract.log 2>&1 \
		|| (tail -20 $(VIEWS)/abstract.log; exit 1)
	sed -i '1s|^# generated-by: laypnr .*$$|# $(VIEW_NOTE)|' $@
	$(call check_view_text,$@)

# PARASITICS
# Extracted by openroad from the final DEF, as sign-off extracts them. The kit has one set of extraction rules,
# so one extraction serves the three corners.
VIEW_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL SRAM,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef

$(BUILD)/parasitics.spef: $(FINAL) flow/write_parasitics.tcl
	LEF_FILES='$(VIEW_LEFS)' DEF=$(RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		SPEF=$@ $(VIEW_EXE) -exit -no_init flow/write_parasitics.tcl > $(BUILD)/parasitics.log 2>&1 \
		|| (tail -20 $(BUILD)/parasitics.log; exit 1)

$(VIEWS)/montbard_ft_%.spef: $(BUILD)/parasitics.spef
	mkdir -p $(VIEWS)
	cp $< $@

# TIMING MODELS
# One session for each corner, so that no other corner's delays reach its model.
$(VIEWS)/montbard_ft_%.lib: $(FINAL) $(VIEWS)/montbard_ft_%.spef flow/write_timing_view.tcl tools/timer.tcl $(SDC_DIR)/model.sdc $(CONSTRAINTS)
	mkdir -p $(VIEWS)
	TIMER_SETTINGS=tools/timer.tcl CORNER=$* VIEWS=$(VIEWS) DATABASE=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/montbard_ft_$*.spef \
		LIB_FILES='$(call corner_libs,$(call corner_code,$*))' \
		$(PNR_EXE) -exit -no_init flow/write_timing_view.tcl > $(VIEWS)/timing_$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/timing_$*.log; exit 1)
	sed -i '1s|^/\* generated-by: laypnr .* \*/$$|/* $(VIEW_NOTE) */|' $@
	$(call check_view_text,$@)

# CONSTRAINTS BY MODE
# With three corners loaded, laypnr names the slow library in each driving cell, which the other corners lack.
$(VIEWS)/montbard_ft_%.sdc: $(FINAL) $(VIEWS)/montbard_ft_slow.spef flow/write_mode_sdc.tcl $(SDC_DIR)/%.sdc $(CONSTRAINTS)
	mkdir -p $(VIEWS)
	MODE=$* VIEWS=$(VIEWS) DATABASE=$(RESULTS)/6_final.odb SPEF=$(VIEWS)/montbard_ft_slow.spef \
		LIB_FILES_SLOW='$(call corner_libs,SS)' LIB_FILES_TYPICAL='$(call corner_libs,TT)' LIB_FILES_FAST='$(call corner_libs,FF)' \
		$(PNR_EXE) -exit -no_init flow/write_mode_sdc.tcl > $(VIEWS)/sdc_$*.log 2>&1 \
		|| (tail -20 $(VIEWS)/sdc_$*.log; exit 1)
	sed -i -E 's/^(set_driving_cell) -library [^ ]+ /\1 /' $@

# SCAN DESCRIPTION
# Chains, test setup, TAP and BIST procedures in JSON, from the netlist, the stitch report and the
# specification's facts. The stitch report comes with placement.
TEST_ACCESS_FACTS ?= doc/test_access.toml
TEST_ACCESS_SOURCES = scripts/scan_description.py scripts/gate_netlist.py $(TEST_ACCESS_FACTS)

$(REPORTS)/scan_chains.txt: $(RESULTS)/3_place.odb ;

$(VIEWS)/montbard_ft_test_access.json: $(RESULTS)/6_final.v $(REPORTS)/scan_chains.txt $(TEST_ACCESS_SOURCES)
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/scan_description.py $(RESULTS)/6_final.v $(REPORTS)/scan_chains.txt $@ --facts $(TEST_ACCESS_FACTS)

# RELEASED VIEWS
# The LEF abstract and the timing models are committed in views/, and sign-off holds them to the rebuilt ones.
# Run after the final layout's views are built.
# A grade that shares the LEF and the pair table releases only its timing models, into a folder of its own.
RELEASED_DIR ?= views
RELEASED_VIEWS ?= $(VIEWS)/montbard_ft.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/montbard_ft_$(corner).lib)
RELEASED_TABLE ?= $(BUILD)/id_cells.rst

release-views: $(RELEASED_VIEWS) $(RELEASED_TABLE)
	mkdir -p $(RELEASED_DIR)
	cp $(RELEASED_VIEWS) $(RELEASED_DIR)/
	$(if $(RELEASED_TABLE),cp $(RELEASED_TABLE) doc/id_cells.rst)

# CHECKS OF THE VIEWS
# The kit's clock gate passes no rising edge in OpenSTA while its enable or test enable is held at 1, as in
# shift, so the checks take a run-time copy of its library without that arc's condition, as sign-off does. With
# the enable held at 0 and the test enable at 1, as revision D's macro gates are in shift, OpenSTA also holds the
# output low through the enable pin's gating attribute, so the copy leaves that attribute out too. The gate's setup
# and hold arcs at its enable stay.
VIEW_CHECK_WORK = $(BUILD)/views_check
GATE_LIB = asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib
check_libs = $(subst $(PLATFORM_DIR)/lib/NLDM/$(call GATE_LIB,$(1)),$(VIEW_CHECK_WORK)/liberty/$(call GATE_LIB,$(1)),$(call corner_libs,$(1)))
CHECK_LIB_FILES = $(foreach code,SS TT FF,$(VIEW_CHECK_WORK)/liberty/$(call GATE_LIB,$(code)))

$(VIEW_CHECK_WORK)/liberty/asap7sc7p5t_SEQ_RVT_%_nldm_220123.lib: $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_%_nldm_220123.lib
	mkdir -p $(dir $@)
	sed -e '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' -e '/clock_gate_enable_pin : true;/d' $< > $@
	if cmp -s $< $@; then echo "$@: no clock gate condition found"; exit 1; fi

# Each mode's SDC read back by sta with the netlist and SPEF at each corner, the corners side by side.
# VIEW_SDC_DIR lets a test case stand in.
VIEW_SDC_DIR ?= $(VIEWS)

check-views-sdc: $(VIEWS)/montbard_ft.v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/montbard_ft_$(corner).spef) $(CHECK_LIB_FILES) \
		$(filter $(VIEWS)/%,$(foreach mode,$(VIEW_MODES),$(VIEW_SDC_DIR)/montbard_ft_$(mode).sdc))
	mkdir -p $(VIEW_CHECK_WORK)
	pids=""; \
	$(foreach corner,$(VIEW_CORNERS),{ status=0; for mode in $(VIEW_MODES); do \
		LIB_FILES='$(call check_libs,$(call corner_code,$(corner)))' NETLIST=$(VIEWS)/montbard_ft.v \
		SPEF=$(VIEWS)/montbard_ft_$(corner).spef SDC=$(VIEW_SDC_DIR)/montbard_ft_$$mode.sdc \
		sta -no_init -exit scripts/read_back_sdc.tcl > $(VIEW_CHECK_WORK)/$(corner)_$$mode.log 2>&1 || status=1; \
		done; exit $$status; } & pids="$$pids $$!";) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(VIEW_CORNERS); do for mode in $(VIEW_MODES); do \
		grep -h -E "^FAULT|^worst slack|^read back" $(VIEW_CHECK_WORK)/$${corner}_$$mode.log | sed "s/^/$$corner $$mode: /" | tail -10; \
	done; done; \
	exit $$failed

# The timing model of each corner in a one-instance wrapper against the flat routed block, corners side by side.
# TIMING_MODEL_DIR and CHECK_CORNERS let a test case stand in.
TIMING_MODEL_DIR ?= $(VIEWS)
CHECK_CORNERS ?= $(VIEW_CORNERS)
TIMING_MODEL_WORK = $(BUILD)/timing_model

check-timing-model: $(VIEWS)/montbard_ft.v $(VIEWS)/montbard_ft_func.sdc $(foreach corner,$(CHECK_CORNERS),$(VIEWS)/montbard_ft_$(corner).spef) $(CHECK_LIB_FILES) \
		$(filter $(VIEWS)/%,$(foreach corner,$(CHECK_CORNERS),$(TIMING_MODEL_DIR)/montbard_ft_$(corner).lib))
	mkdir -p $(TIMING_MODEL_WORK)
	pids=""; \
	$(foreach corner,$(CHECK_CORNERS),$(PYTHON) scripts/check_timing_model.py --corner $(corner) \
		--libs $(call check_libs,$(call corner_code,$(corner))) --netlist $(VIEWS)/montbard_ft.v \
		--spef $(VIEWS)/montbard_ft_$(corner).spef --sdc $(VIEWS)/montbard_ft_func.sdc \
		--model $(TIMING_MODEL_DIR)/montbard_ft_$(corner).lib --known scripts/timing_model_differences.tsv \
		--work $(TIMING_MODEL_WORK)/$(corner) \
		> $(TIMING_MODEL_WORK)/$(corner).txt 2>&1 & pids="$$pids $$!";) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	cat $(foreach corner,$(CHECK_CORNERS),$(TIMING_MODEL_WORK)/$(corner).txt); \
	exit $$failed

# CHECKS OF THE FINAL DESIGN
# The reasons of the shift mode's hold exceptions, proved on the final database
check-shift-exception: $(FINAL)
	LIB_FILES='$(call corner_libs,SS)' DATABASE=$(RESULTS)/6_final.odb \
		$(PNR_EXE) -exit -no_init flow/check_shift_exception.tcl > $(REPORTS)/shift_exception.log 2>&1; \
		status=$$?; grep -E "^FAULT|^shift exceptions" $(REPORTS)/shift_exception.log | tail -20; exit $$status

# Slew at every clock pin in each mode, with skew and the macro branch's offset, on the hand-off SPEF of each
# corner, the corners side by side. CLOCK_CHECK_DATABASE and SINK_SLEW_LIMIT let a test case stand in.
CLOCK_CHECK_WORK ?= $(BUILD)/clock_check
CLOCK_CHECK_DATABASE ?= $(RESULTS)/6_final.odb

check-clock-tree: $(FINAL) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/montbard_ft_$(corner).spef) $(CHECK_LIB_FILES) \
		flow/check_clock_tree.tcl flow/clock_report.tcl
	mkdir -p $(CLOCK_CHECK_WORK)
	pids=""; \
	$(foreach corner,$(VIEW_CORNERS),CORNER=$(corner) MODES='$(VIEW_MODES)' LIB_FILES='$(call check_libs,$(call corner_code,$(corner)))' \
		DATABASE=$(CLOCK_CHECK_DATABASE) SPEF=$(VIEWS)/montbard_ft_$(corner).spef REPORT=$(CLOCK_CHECK_WORK)/$(corner).txt \
		$(PNR_EXE) -exit -no_init flow/check_clock_tree.tcl > $(CLOCK_CHECK_WORK)/$(corner).log 2>&1 & pids="$$pids $$!";) \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(VIEW_CORNERS); do grep -h -E "^(FAULT|NOTE|clock tree)|worst tree" $(CLOCK_CHECK_WORK)/$$corner.log | tail -30; done; \
	head -1 $(CLOCK_CHECK_WORK)/slow.txt; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do grep -h "^$$mode " $(CLOCK_CHECK_WORK)/$$corner.txt; done; done; \
	if [ $$failed = 0 ]; then echo "CLOCK TREE CHECK PASS"; else echo "CLOCK TREE CHECK FAIL"; fi; \
	exit $$failed

# The scan and TAP checks drive the netlist as its description says.
scan-check-final: $(VIEWS)/montbard_ft_test_access.json
	scripts/scan_shift_check --threads $(THREADS) --work $(BUILD)/scan_check_final --description $< $(RESULTS)/6_final.v

tap-bist-check-final: $(VIEWS)/montbard_ft_test_access.json
	scripts/tap_bist_check --threads $(THREADS) --work $(BUILD)/tap_bist_check_final --description $< $(RESULTS)/6_final.v

reset-check-final: $(RESULTS)/6_final.v
	scripts/reset_x_check --threads $(THREADS) --work $(BUILD)/reset_check_final $(RESULTS)/6_final.v

# The placed netlist gets a description of its own, beside its check.
$(BUILD)/scan_check_placed/montbard_ft_test_access.json: $(RESULTS)/3_place.v $(REPORTS)/scan_chains.txt $(TEST_ACCESS_SOURCES)
	mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_description.py $(RESULTS)/3_place.v $(REPORTS)/scan_chains.txt $@

scan-check-placed: $(BUILD)/scan_check_placed/montbard_ft_test_access.json
	scripts/scan_shift_check --threads $(THREADS) --work $(BUILD)/scan_check_placed --description $< $(RESULTS)/3_place.v

reset-check-placed: $(RESULTS)/3_place.v
	scripts/reset_x_check --threads $(THREADS) --work $(BUILD)/reset_check_placed $(RESULTS)/3_place.v
