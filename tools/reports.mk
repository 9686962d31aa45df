# Reports on the routed design by openroad: worst paths by class in every mode and corner, and the cell count of
# every stage. Included from the project's Makefile after tools/tools.mk.

STA_EXE = openroad
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: timing-excerpt cell-count

# TIMING EXCERPT
# One openroad session for each mode and corner, side by side under make -j. Sign-off's parasitics are used
# where its last record names this very final DEF, since they are what it judged; otherwise each session extracts
# its own. EXCERPT_CASE names a test case's script, run on the design before it is timed.
EXCERPT_MODES = func shift capture bist
EXCERPT_CORNERS = SS FF
EXCERPT_DIR ?= $(REPORTS)/timing_excerpt
EXCERPT_SUMMARIES = $(foreach mode,$(EXCERPT_MODES),$(foreach corner,$(EXCERPT_CORNERS),$(EXCERPT_DIR)/summary_$(mode)_$(corner).txt))
SIGNOFF_NAME ?= montbard_ft
SIGNOFF_RECORD = $(SIGNOFF_OUT)/$(SIGNOFF_NAME)

# The clock gate's clock arc holds a condition on its enable and SE pins, and with scan_en cased to 1 the timer
# drops the arc, which leaves every register behind a gate unclocked in shift. Sign-off reads the cell
# libraries without that condition on the gate's clock arcs, and so do these sessions, from copies in the
# build folder.
EXCERPT_LIBS = $(EXCERPT_DIR)/liberty
excerpt_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(EXCERPT_LIBS)/$(notdir $(lib)),$(lib)))

$(EXCERPT_LIBS)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(EXCERPT_LIBS)
	awk '/^ *(pin|cell) \(/ { gated = /pin \(GCLK\)/ } /^ *timing \(\) \{/ { arc = 1 } /^ *internal_power \(/ { arc = 0 } \
		!(gated && arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/)' $< > $@
	test $$(diff $< $@ | grep -c '^<') -gt 0

timing-excerpt: $(EXCERPT_SUMMARIES)
	{ printf 'mode\tcorner\tcheck\tclass\tendpoints\tfailing\testimates\tworst_ps\tworst\tpath\n'; cat $(EXCERPT_SUMMARIES); } \
		> $(EXCERPT_DIR)/classes.txt
	column -t -s "$$(printf '\t')" $(EXCERPT_DIR)/classes.txt | cut -c 1-150

EXCERPT_SEQ_LIBS = $(foreach corner,$(EXCERPT_CORNERS),$(filter $(EXCERPT_LIBS)/%,$(call excerpt_libs,$(corner))))

$(EXCERPT_DIR)/summary_%.txt: $(RESULTS)/6_final.gds flow/report_paths.tcl $(CONSTRAINTS) $(SDC_DIR)/func.sdc \
		$(SDC_DIR)/shift.sdc $(SDC_DIR)/capture.sdc $(SDC_DIR)/bist.sdc $(EXCERPT_SEQ_LIBS)
	mkdir -p $(EXCERPT_DIR)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	spef=$(SIGNOFF_RECORD)/parasitics/$$corner.spef; \
	hash=$$(sha256sum $(RESULTS)/6_final.def | cut -d ' ' -f 1); \
	grep -qs "6_final.def\": \"$$hash\"" $(SIGNOFF_RECORD)/report.json && [ -f $$spef ] || spef=; \
	echo "$$mode $$corner: parasitics $${spef:-extracted}"; \
	MODE=$$mode CORNER=$$corner OUT_DIR=$(EXCERPT_DIR) DEF=$(RESULTS)/6_final.def SPEF=$$spef \
		RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LEF_FILES='$(LAYOUT_LEFS)' \
		LIB_FILES='$(call excerpt_libs,$(word 2,$(subst _, ,$*)))' CASE_TCL=$(EXCERPT_CASE) \
		$(STA_EXE) -no_splash -no_init -threads 1 -exit flow/report_paths.tcl > $(EXCERPT_DIR)/log_$*.txt 2>&1 \
		|| { tail -20 $(EXCERPT_DIR)/log_$*.txt; rm -f $@; exit 1; }

# CELL COUNT
# Every stage's DEF, the missing ones written by the router's tool from its databases, counted by kind. The
# synthesized netlist is the first database, and the final DEF the last.
COUNT_STAGES = 1_synth 2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_1_grt 5_route 6_final

cell-count: $(RESULTS)/3_place.def $(RESULTS)/6_final.gds
	for stage in 1_synth 4_cts 5_1_grt 5_route; do \
		[ $(RESULTS)/$$stage.def -nt $(RESULTS)/$$stage.odb ] && continue; \
		RESULTS=$(RESULTS) STAGE=$$stage $(PNR_EXE) -exit -no_init flow/write_defs.tcl > $(RESULTS)/$$stage.def.log 2>&1 \
			|| { tail -20 $(RESULTS)/$$stage.def.log; exit 1; }; \
	done
	$(PYTHON) flow/count_cells.py --lef $(LAYOUT_LEFS) -- $(foreach stage,$(COUNT_STAGES),$(RESULTS)/$(stage).def) \
		> $(REPORTS)/cell_count.txt
	cat $(REPORTS)/cell_count.txt
