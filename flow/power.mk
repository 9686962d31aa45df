# POWER BASELINE
# Power of each configuration's final netlist with its extracted parasitics at the typical corner, with the
# activity that sign-off's power check reads, by group, unit and threshold voltage. Revision A of each grade is
# also simulated in an idle run and a lookup-only run of the power bench, and so are revisions C and D where
# revision D is built. The layouts and sign-off records are read from POWER_LAYOUTS (the build folder's layout:
# flow, g1250, revc, g1250_revc, revd and signoff), and every result goes to POWER_OUT. Included from the Makefile.

POWER_LAYOUTS ?= build
POWER_OUT ?= build/power
POWER_CONFIGS = flow g1250 revc g1250_revc
POWER_SIMULATED = flow g1250

POWER_RUNS = idle lookups
POWER_CYCLES = 4000
POWER_SAIF_SCOPE = montbard_ft_power_tb/dut

POWER_NAME_flow = montbard_ft
POWER_NAME_g1250 = montbard_ft_1250mhz
POWER_NAME_revc = montbard_ft-revc
POWER_NAME_g1250_revc = montbard_ft_1250mhz-revc
POWER_NAME_revd = montbard_ft_revd
POWER_PERIOD_PS_flow = 889
POWER_PERIOD_PS_g1250 = 800
POWER_PERIOD_PS_revc = 889
POWER_PERIOD_PS_g1250_revc = 800
POWER_PERIOD_PS_revd = 889

# Revision D's sign-off adds macro_mw of its locked limits to each macro's power.
POWER_MACRO_MW_revd := $(shell $(PYTHON) -c 'import tomllib; limits = tomllib.load(open("signoff/montbard_ft_revd.limits.toml", "rb")); \
	print(" ".join(f"--macro-mw {master}={value}" for master, value in limits["power"]["macro_mw"].items()))')

power_results = $(POWER_LAYOUTS)/$(1)/results/asap7/montbard_ft/base
power_period_ns = $(shell $(PYTHON) -c 'print($(POWER_PERIOD_PS_$(1)) / 1000)')
power_inputs = $(call power_results,$(1))/6_final.def $(call power_results,$(1))/6_final.v $(POWER_LAYOUTS)/$(1)/parasitics.spef \
	$(foreach file,activity/activity.tcl report.json timing/func/SS/sta.tsv,$(POWER_LAYOUTS)/signoff/$(POWER_NAME_$(1))/$(file))

# Revision D joins once its layout, parasitics and sign-off record are all in POWER_LAYOUTS, and revision C is
# then simulated too, for the comparison of the two. POWER_REVD=yes asks for it whether or not they are there,
# and the run then stops at the first missing file.
POWER_REVD ?= $(if $(filter-out $(wildcard $(call power_inputs,revd)),$(call power_inputs,revd)),no,yes)
ifeq ($(POWER_REVD),yes)
POWER_CONFIGS += revd
POWER_SIMULATED += revc revd
endif

# The kit's macro Liberty gives the read data a rising_edge arc on a cell with no register, and the power
# calculation then leaves the read data pins without activity or switching power. The copy read here gives that
# arc as combinational, which changes no other figure.
POWER_MACRO_LIB = $(POWER_OUT)/lib/fakeram_256x128.lib
POWER_LIBS = $(filter-out %/fakeram_256x128.lib,$(call corner_libs,TT)) $(POWER_MACRO_LIB)

$(POWER_MACRO_LIB): $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
	mkdir -p $(dir $@)
	sed '/bus(rd_out)/,/timing_type/ s/timing_type : rising_edge;/timing_type : combinational;/' $< > $@.new
	grep -A12 'bus(rd_out)' $@.new | grep -q 'timing_type : combinational;' || { echo "$<: no read data arc"; exit 1; }
	mv $@.new $@

# Content stamps, as for the layout's stages
define power_stamp
	@mkdir -p $(POWER_OUT)/stamps
	@{ $(2); sha256sum $(1) | cut -d ' ' -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

POWER_TCL_INPUTS = flow/power_breakdown.tcl constraints/montbard_ft.sdc $(POWER_MACRO_LIB)

# One power run: configuration, run name, activity file, output folder. Its clock pin report is written last, so
# the rules name that file.
define power_run
	mkdir -p $(4)
	LIB_FILES='$(POWER_LIBS)' LEF_FILES='$(VIEW_LEFS)' DEF=$(call power_results,$(1))/6_final.def \
		SPEF=$(POWER_LAYOUTS)/$(1)/parasitics.spef CORE_PERIOD_PS=$(POWER_PERIOD_PS_$(1)) ACTIVITY=$(3) \
		SAIF_SCOPE=$(POWER_SAIF_SCOPE) OUT=$(4) $(VIEW_EXE) -no_init -no_splash -threads 1 -exit flow/power_breakdown.tcl \
		> $(4)/power.log 2>&1 || (grep -v WARNING $(4)/power.log | tail -20; exit 1)
endef

# WORKLOAD OF EVERY CONFIGURATION
define power_config
$(POWER_OUT)/stamps/$(1)_workload.sha: FORCE $(POWER_MACRO_LIB)
	@for file in $(call power_inputs,$(1)); do [ -f $$$$file ] || { echo "$$$$file: missing"; exit 1; }; done
	$$(call power_stamp,$(call power_results,$(1))/6_final.def $(POWER_LAYOUTS)/$(1)/parasitics.spef \
		$(POWER_LAYOUTS)/signoff/$(POWER_NAME_$(1))/activity/activity.tcl $(POWER_TCL_INPUTS),$(VIEW_EXE) -version)

$(POWER_OUT)/$(1)/workload/clock_pins.json: $(POWER_OUT)/stamps/$(1)_workload.sha
	$$(call power_run,$(1),workload,$(POWER_LAYOUTS)/signoff/$(POWER_NAME_$(1))/activity/activity.tcl,$(POWER_OUT)/$(1)/workload)

# Worst setup slack of every low-Vt cell in func at the slow corner, for the Vt recovery estimate. The slack at
# every endpoint must equal sign-off's timing of the same layout in func at SS, or the table is not written.
$(POWER_OUT)/$(1)/slack/slack.tsv: $(POWER_OUT)/stamps/$(1)_workload.sha flow/power_slack.tcl scripts/power_slack_check.py
	mkdir -p $(POWER_OUT)/$(1)/slack
	rm -f $$@
	LIB_FILES='$(call corner_libs,SS)' LEF_FILES='$(VIEW_LEFS)' DEF=$(call power_results,$(1))/6_final.def \
		SPEF=$(POWER_LAYOUTS)/$(1)/parasitics.spef CORE_PERIOD_PS=$(POWER_PERIOD_PS_$(1)) OUT=$(POWER_OUT)/$(1)/slack \
		$(VIEW_EXE) -no_init -no_splash -threads 1 -exit flow/power_slack.tcl > $(POWER_OUT)/$(1)/slack/slack.log 2>&1 \
		|| (grep -v WARNING $(POWER_OUT)/$(1)/slack/slack.log | tail -20; exit 1)
	$(PYTHON) scripts/power_slack_check.py --run $(POWER_OUT)/$(1)/slack/endpoints.tsv \
		--signoff $(POWER_LAYOUTS)/signoff/$(POWER_NAME_$(1))/timing/func/SS/sta.tsv --out $(POWER_OUT)/$(1)/slack/agreement.json \
		|| { rm -f $$@; exit 1; }

$(POWER_OUT)/$(1)/workload.json: $(POWER_OUT)/$(1)/workload/clock_pins.json $(POWER_OUT)/$(1)/slack/slack.tsv \
		scripts/power_breakdown.py scripts/gate_netlist.py
	$(PYTHON) scripts/power_breakdown.py --netlist $(call power_results,$(1))/6_final.v --power $(POWER_OUT)/$(1)/workload \
		--period-ns $(call power_period_ns,$(1)) --name '$(POWER_NAME_$(1)) workload' \
		--reference $(POWER_LAYOUTS)/signoff/$(POWER_NAME_$(1))/report.json $(POWER_MACRO_MW_$(1)) \
		--slack $(POWER_OUT)/$(1)/slack/slack.tsv --libs $(call corner_libs,TT) --out $$@
endef

# IDLE AND LOOKUP-ONLY RUNS
define power_simulated
$(POWER_OUT)/stamps/$(1)_activity.sha: FORCE
	$$(call power_stamp,$(call power_results,$(1))/6_final.v tb/montbard_ft_power_tb.sv models/fakeram_256x128.sv tb/asap7_registers.sv \
		$(wildcard models/ICG*_ASAP7_75t_R.sv) \
		scripts/power_activity.py scripts/gate_netlist.py,verilator --version; echo $(POWER_CYCLES) $(POWER_RUNS))

$(POWER_OUT)/$(1)/activity/done: $(POWER_OUT)/stamps/$(1)_activity.sha
	rm -f $$@
	$(PYTHON) scripts/power_activity.py --rebuild --netlist $(call power_results,$(1))/6_final.v --work $(POWER_OUT)/$(1)/activity \
		--period-ns $(call power_period_ns,$(1)) --cycles $(POWER_CYCLES) --threads $(THREADS) $(POWER_RUNS)
	touch $$@

$(POWER_OUT)/$(1)/%/clock_pins.json: $(POWER_OUT)/$(1)/activity/done $(POWER_OUT)/stamps/$(1)_workload.sha
	$$(call power_run,$(1),$$*,$(POWER_OUT)/$(1)/activity/$$*.saif,$(POWER_OUT)/$(1)/$$*)

$(POWER_OUT)/$(1)/%.json: $(POWER_OUT)/$(1)/%/clock_pins.json scripts/power_breakdown.py scripts/gate_netlist.py
	$(PYTHON) scripts/power_breakdown.py --netlist $(call power_results,$(1))/6_final.v --power $(POWER_OUT)/$(1)/$$* \
		--period-ns $(call power_period_ns,$(1)) --name '$(POWER_NAME_$(1)) $$*' --out $$@
endef

$(foreach config,$(POWER_CONFIGS),$(eval $(call power_config,$(config))))
$(foreach config,$(POWER_SIMULATED),$(eval $(call power_simulated,$(config))))

# The simulated runs' reports come from a pattern rule, and make would delete them as intermediate files
.SECONDARY: $(foreach config,$(POWER_SIMULATED),$(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(config)/$(run)/clock_pins.json))

POWER_SUMMARIES = $(foreach config,$(POWER_CONFIGS),$(POWER_OUT)/$(config)/workload.json) \
	$(foreach config,$(POWER_SIMULATED),$(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(config)/$(run).json))

$(POWER_OUT)/tables.rst: $(POWER_SUMMARIES) scripts/power_tables.py
	$(PYTHON) scripts/power_tables.py --out $@ $(POWER_SUMMARIES)

# REVISION C AGAINST REVISION D
# Each run of revision C is followed by the same run of revision D.
POWER_PAIRS = $(foreach run,workload $(POWER_RUNS),$(POWER_OUT)/revc/$(run).json $(POWER_OUT)/revd/$(run).json)

$(POWER_OUT)/revisions.rst: $(POWER_PAIRS) scripts/power_tables.py
	$(PYTHON) scripts/power_tables.py --pairs --out $@ $(POWER_PAIRS)

.PHONY: power-baseline
power-baseline: $(POWER_OUT)/tables.rst $(if $(filter revd,$(POWER_CONFIGS)),$(POWER_OUT)/revisions.rst)
