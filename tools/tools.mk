# Synthesis by gatesyn, layout by laypnr running OpenROAD-flow-scripts, pictures by openroad, equivalence by eqcheck,
# simulation by poppy.
# Include from the project's Makefile, or run alone from the project's root: make -f tools/tools.mk place

THREADS ?= 8
BUILD ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

SYNTH_EXE = gatesyn
PNR_EXE = /usr/local/bin/laypnr
VIEW_EXE = openroad
EQUIVALENCE_EXE = eqcheck
PYTHON = python3

DESIGN_FILE ?= design.json
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
NETLIST = $(BUILD)/synth/montbard_ft.v
STAGES_DIR = $(BUILD)/synth/stages
RESULTS = $(BUILD)/results/asap7/montbard_ft/base
REPORTS = $(BUILD)/reports/asap7/montbard_ft/base
STAMPS = $(BUILD)/stamps

# Flops without a scan twin, flops and latches outside LVT, and the platform's own list less its ban on scan
# flops, so that repair can size them in LVT. The platform overwrites DONT_USE_CELLS unless it is given on
# make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DHL* DLL* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* \
           DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(BUILD)) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='$(DONT_USE)' \
	SET_RC_TCL=$(CURDIR)/flow/set_rc.tcl \
	ID_NET_LAYERS_TCL=$(CURDIR)/tools/id_net_layers.tcl \
	-o $(abspath $(RESULTS))/1_2_yosys.v \
	-o $(abspath $(RESULTS))/1_2_yosys.sdc

.PHONY: synth floorplan-plan floorplan place layout-defs placed-netlist check-place timing picture equivalence \
	netlist-equivalence FORCE

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes, whatever their dates. Each stamp holds that hash and is
# rewritten only when it differs, so make sees a newer stamp exactly when the inputs' content has changed.
# Arguments: the input files, then a command whose output joins the hash (tool versions and settings).
define update_stamp
	@mkdir -p $(STAMPS)
	@{ $(2); sha256sum $(1) | cut -d ' ' -f 1; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

SDC_DIR ?= constraints
export SDC_DIR
CONSTRAINTS = $(SDC_DIR)/flow.sdc constraints/montbard_ft.sdc
LAYOUT_SCRIPTS = flow/config.mk flow/set_rc.tcl

# A revision's build folder holds the choices of its base's synthesis (tools/revision.mk).
SYNTH_LIKE ?= $(wildcard $(BUILD)/base_choices.txt)

$(STAMPS)/synth.sha: FORCE
	$(call update_stamp,$(RTL_FILES) tools/synth.tcl $(CONSTRAINTS) $(SYNTH_LIKE),$(SYNTH_EXE) --version)

$(STAMPS)/floorplan-plan.sha: $(NETLIST) FORCE
	$(call update_stamp,$(NETLIST) flow/floorplan.py flow/outline.tcl,echo '$(PLATFORM_DIR)')

$(STAMPS)/floorplan.sha: $(BUILD)/floorplan.tcl FORCE
	$(call update_stamp,$(NETLIST) $(BUILD)/floorplan.tcl $(BUILD)/floorplan.mk $(CONSTRAINTS) $(LAYOUT_SCRIPTS) \
		flow/scan_swap.tcl flow/check_taps.tcl flow/pdn.tcl tools/id_net_layers.tcl,$(PNR_EXE) -version; echo '$(DONT_USE)')

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call update_stamp,$(STAMPS)/floorplan.sha flow/post_global_place.tcl flow/port_buffers.tcl flow/scan_stitch.tcl \
		flow/channel_groups.tcl flow/channel_release.tcl \
		$(LAYOUT_SCRIPTS),$(PNR_EXE) -version)

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth.sha
	mkdir -p $(dir $@)
	rm -rf $(STAGES_DIR)
	SYNTH_LIKE=$(abspath $(SYNTH_LIKE)) THREADS=$(THREADS) $(SYNTH_EXE) --run-record $(BUILD)/synth/run.txt tools/synth.tcl $@ $(BUILD)/synth $(STAGES_DIR) \
		$(SDC_DIR)/flow.sdc $(RTL_FILES) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log

synth: $(NETLIST)

# FLOORPLAN SIZE
# The die, core and pins are release 1.0's (flow/outline.tcl); the netlist is checked to fit them.
$(BUILD)/floorplan.tcl: $(STAMPS)/floorplan-plan.sha
	$(PYTHON) flow/floorplan.py $(NETLIST) $(BUILD) --platform $(PLATFORM_DIR) --outline flow/outline.tcl

floorplan-plan: $(BUILD)/floorplan.tcl

# LAYOUT
# The flow's own make goes by dates, so a stage whose stamp is newer is cleaned and run again in full. Each call
# names the results it starts from as old files (-o), so that the flow's make never runs an earlier stage again
# because a script or a checkout is newer than that stage's result: such a rerun inside a later stage's call
# would also skip the post-route ECO.
flow_from = $(foreach file,$(1),-o $(abspath $(RESULTS))/$(file))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_DIR)/flow.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb
	$(FLOW) clean_floorplan
	$(FLOW) floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(FLOW) clean_place
	$(FLOW) $(call flow_from,2_floorplan.odb 2_floorplan.sdc) place

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb

# One DEF for each stage's database, for the checks and for tools that can't read the flow's databases.
STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 3_place

$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb
	for stage in $(STAGES); do \
		RESULTS=$(RESULTS) STAGE=$$stage $(PNR_EXE) -exit -no_init flow/write_defs.tcl > $(RESULTS)/$$stage.def.log 2>&1 || exit 1; \
	done

layout-defs: $(RESULTS)/3_place.def

# The placed, scan-stitched netlist, the last one that CI builds
$(RESULTS)/3_place.v: $(RESULTS)/3_place.odb
	RESULTS=$(RESULTS) STAGE=3_place $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $(RESULTS)/3_place.v.log 2>&1 \
		|| (tail -20 $(RESULTS)/3_place.v.log; exit 1)

placed-netlist: $(RESULTS)/3_place.v

# PLACEMENT CHECKS
# Constraints in every mode and in the flow's own, legal placement, connected supplies and legal macros. Every
# mode is checked before the target fails. CHECK_DATABASE and CHECK_SDC_DIR let a test case stand in.
CHECK_MODES = func shift capture bist flow
CHECK_DATABASE ?= $(RESULTS)/3_place.odb
CHECK_SDC_DIR ?= $(SDC_DIR)
CHECK_DIR ?= $(REPORTS)/checks

check-place: $(if $(filter $(RESULTS)/%,$(CHECK_DATABASE)),$(CHECK_DATABASE))
	mkdir -p $(CHECK_DIR)
	failed=0; \
	for mode in $(CHECK_MODES); do \
		MODE=$$mode SDC=$(CHECK_SDC_DIR)/$$mode.sdc DATABASE=$(CHECK_DATABASE) CHECK_DIR=$(CHECK_DIR) \
		PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=flow/set_rc.tcl \
		$(PNR_EXE) -exit -no_init flow/check_place.tcl > $(CHECK_DIR)/$$mode.log 2>&1 || failed=1; \
		grep -h -E "^FAULT|^placement checks" $(CHECK_DIR)/$$mode.log | sed "s/^/$$mode: /"; \
	done; \
	exit $$failed

timing:
	RESULTS=$(RESULTS) $(PNR_EXE) -exit -no_init flow/report_timing.tcl | tee $(REPORTS)/func_slow_place.txt

picture:
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def IMAGE=$(BUILD)/montbard_ft_place.png $(VIEW_EXE) -exit -no_init flow/picture.tcl

# EQUIVALENCE
# The placed netlist against the RTL. scan_en is held at 0, and the scan outputs are taken off the reference
# and off a copy of the netlist, since the RTL ties them low. With three clocks the rule on pulses is off, so
# glitches and crossings are left to the timing and crossing checks. Every flop is resetless, so the designs
# are compared from a reset of both reset pins. The reference holds an x where two reads can pass the end of
# their arrays (see findings.txt), and with golden_x free no relation was found in 18 minutes, so such an x
# may take any value. The checker refuses paths through links and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below.
EQUIVALENCE_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
EQUIVALENCE_WALL = 1500
comma = ,

EQUIVALENCE_NETLIST ?= $(RESULTS)/3_place.v

equivalence: $(EQUIVALENCE_NETLIST) $(NETLIST)
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	$(SYNTH_EXE) ref --top montbard_ft $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
		--findings $(BUILD)/equivalence/findings.txt -o $(BUILD)/equivalence/in/reference.v $(RTL_FILES) \
		> $(BUILD)/equivalence/reference.log 2>&1 || (tail -20 $(BUILD)/equivalence/reference.log; exit 1)
	$(PYTHON) scripts/equivalence_netlist.py $(EQUIVALENCE_NETLIST) $(BUILD)/equivalence/in/netlist.v
	cp -r $(STAGES_DIR) $(BUILD)/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'montbard_ft'"; \
	  echo "verilog_design2_top: 'montbard_ft'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0, apb_presetn: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'apb_pclk', 'tap_tck']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > $(BUILD)/equivalence/job.yaml
	cd $$(realpath $(BUILD)/equivalence) && $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -15 run.log; echo "equivalence exit status $$status"; exit $$status

# NETLIST AGAINST NETLIST
# An ECO's final netlist against the synthesized netlist of the RTL it was made to, register by register under
# the same names. The RTL's reference can't pair registers by name (its X needs free registers), and with free
# registers no relation between the ECO's netlist and the RTL was found within 18 minutes, so the proof is taken in
# two steps: make equivalence for the synthesized netlist, then this. The lockup latches feed only scan inputs,
# which scan_en held at 0 deselects, so the candidate's copy has them as buffers.
EQUIVALENCE_GOLDEN ?= $(NETLIST)

netlist-equivalence: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_GOLDEN)
	rm -rf $(BUILD)/netlist_equivalence
	mkdir -p $(BUILD)/netlist_equivalence/in
	$(PYTHON) scripts/equivalence_netlist.py $(EQUIVALENCE_GOLDEN) $(BUILD)/netlist_equivalence/in/golden.v
	$(PYTHON) scripts/equivalence_netlist.py --lockups-as-buffers $(EQUIVALENCE_NETLIST) $(BUILD)/netlist_equivalence/in/netlist.v
	{ echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: 'montbard_ft'"; \
	  echo "verilog_design2_top: 'montbard_ft'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIVALENCE_LIBS),'$(lib)'))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk', 'apb_pclk', 'tap_tck']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > $(BUILD)/netlist_equivalence/job.yaml
	cd $$(realpath $(BUILD)/netlist_equivalence) && $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1; \
		status=$$?; tail -15 run.log; echo "netlist equivalence exit status $$status"; exit $$status

FORCE:

include tools/layout.mk
include tools/views.mk
include tools/reports.mk
include tools/revision.mk
include tools/simulation.mk
