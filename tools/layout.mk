# Clock tree, routing, finishing and the routed design's reports, by laypnr running OpenROAD-flow-scripts.
# Included at the end of tools/tools.mk.

CLOCK_TREE_SCRIPTS = flow/layout.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_report.tcl flow/scan_reorder.tcl

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call update_stamp,$(STAMPS)/place.sha $(CLOCK_TREE_SCRIPTS) $(CONSTRAINTS),$(PNR_EXE) -version)

# CLOCK TREE
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(FLOW) clean_cts
	$(FLOW) $(call flow_from,3_place.odb 3_place.sdc) cts

cts: $(RESULTS)/4_cts.odb

# ROUTING
# Global routing is judged (overflow, congestion, timing) before detailed routing is started. Its stamp holds
# the tree's database, so any change to the tree reroutes.
$(STAMPS)/global-route.sha: $(RESULTS)/4_cts.odb FORCE
	$(call update_stamp,$(RESULTS)/4_cts.odb flow/layout.mk flow/global_route_prepare.tcl flow/global_route_finish.tcl,$(PNR_EXE) -version)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/global-route.sha
	$(FLOW) clean_route
	$(FLOW) $(call flow_from,4_cts.odb 4_cts.sdc) grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW) $(call flow_from,5_1_grt.odb 5_1_grt.sdc) route

global-route: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

# POST-ROUTE ECO
# Setup and hold repaired on the routed database with extracted parasitics at both corners, and the changes
# routed again. The router's result stays as 5_route_pre_eco.odb, and the ECO writes 5_route.odb, which the
# finishing stage reads. The ECO runs again when the router writes 5_3_fillcell.odb anew or its own inputs
# change. It never writes that file, so its own result does not start it again.
# laypnr's repair moves cells, places a crowded die again and pads hold ends that already meet the margin. On
# a routed database that reroutes far more nets (1,892 hold buffers against 172 on caa13d8's layout), so the
# ECO keeps cells in place and pads only the ends that miss. ECO_SCRIPT lets a test case stand in.
ECO_REPAIR_ARGS = -skip_cell_moves -skip_placing_again -hold_missed_only
ECO_SCRIPT ?= flow/eco.tcl
ECO_CONSTRAINTS = $(CONSTRAINTS) $(SDC_DIR)/func.sdc $(SDC_DIR)/shift.sdc

$(STAMPS)/eco.sha: $(RESULTS)/5_route.odb FORCE
	$(call update_stamp,flow/eco.tcl flow/write_parasitics.tcl flow/layout.mk flow/set_rc.tcl tools/timer.tcl $(ECO_CONSTRAINTS),$(PNR_EXE) -version; $(VIEW_EXE) -version; echo '$(ECO_REPAIR_ARGS)')

# The time goes into the log in the flow's own format, so that make elapsed lists the stage.
ECO_LOG = $(BUILD)/logs/asap7/montbard_ft/base/5_4_eco.log
ECO_TIME = /usr/bin/time -a -o $(ECO_LOG) -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.'

$(RESULTS)/5_3_fillcell.odb: | $(RESULTS)/5_route.odb

$(REPORTS)/eco.txt: $(STAMPS)/eco.sha $(RESULTS)/5_3_fillcell.odb
	rm -f $@
	cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route_pre_eco.odb
	ECO_REPAIR_ARGS='$(ECO_REPAIR_ARGS)' TIMER_SETTINGS=$(abspath tools/timer.tcl) ECO_EXTRACT_EXE='$(VIEW_EXE)' ECO_EXTRACT_LEFS='$(VIEW_LEFS)' $(ECO_TIME) $(FLOW) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) \
		RUN_LOG_NAME_STEM=5_4_eco > /dev/null 2>&1 || (tail -30 $(ECO_LOG); exit 1)
	sed -n 1,16p $@

$(RESULTS)/6_final.gds: $(REPORTS)/eco.txt

eco: $(REPORTS)/eco.txt

.PHONY: eco

# FINISHING
# Filler, the final report with parasitics read for each corner, and the GDS merged with the cells' layouts.
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final_prepare.tcl flow/final_timing.tcl flow/clock_report.tcl
	$(FLOW) clean_finish
	$(FLOW) $(call flow_from,5_route.odb 5_route.sdc) finish

final: $(RESULTS)/6_final.gds

# One picture of the routed design, from the final DEF
route-picture: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def IMAGE=$(BUILD)/montbard_ft_route.png $(VIEW_EXE) -exit -no_init flow/picture.tcl

# Where an ECO's cells went, from the final DEF
eco-picture: $(RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/6_final.def IMAGE=$(BUILD)/montbard_ft_eco.png HIGHLIGHT='eco_rc_*' WIDTH=700 \
		$(VIEW_EXE) -exit -no_init flow/picture.tcl

# Run times of every stage
elapsed:
	$(FLOW) elapsed

.PHONY: cts global-route route final route-picture eco-picture elapsed
