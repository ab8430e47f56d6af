# SETTINGS
GRADE := 1g2
GRADE_SOURCE := grade/$(GRADE)
GRADE_DIR := $(BUILD)/grade_$(GRADE)
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_CONFIG := signoff/pdcch_1g2.toml
GRADE_PERIOD_NS := 0.833
GRADE_SETTINGS := $(GRADE_SOURCE)/settings.tcl $(GRADE_SOURCE)/route_settings.tcl \
  $(GRADE_SOURCE)/load.tcl $(GRADE_SOURCE)/route_load.tcl
GRADE_FLOW_JOINED := flow/settings.tcl flow/route_settings.tcl flow/load.tcl flow/route_load.tcl
GRADE_FLOW_LINKS := $(filter-out $(GRADE_FLOW_JOINED),$(wildcard flow/*.tcl))
GRADE_GDS_LIBS := $(GDS_LIBS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# THE GRADE'S COPY
# The grade builds release 1.2's function, so it starts from the ECO's patched
# copy of the RTL, bench and model. The flow runs inside the copy with its own
# build folder. Its scripts are links to the flow's. Its settings, and the two
# files of procedures that every stage loads, are the flow's followed by the
# grade's, so every stage sees the grade's period, Vt plan, scan enable timing
# and hold repair, and the 1.0625 GHz flow stays as it is.
$(FLOW_STAMPS)/grade_tree.sum: $(FLOW_STAMPS)/eco_tree.sum $(GRADE_SOURCE)/grade.mk FORCE
	$(call content_stamp,)

$(GRADE_DIR)/design.json: $(FLOW_STAMPS)/grade_tree.sum $(ECO_DIR)/design.json
	rm -rf $(addprefix $(GRADE_TREE)/,rtl tb model design.json)
	mkdir -p $(GRADE_TREE)/build
	cp -r $(addprefix $(ECO_TREE)/,rtl tb model design.json) $(GRADE_TREE)/
	for link in constraints tools scripts tests eco grade signoff; do ln -sfn $(CURDIR)/$$link $(GRADE_TREE)/$$link; done
	python3 -c 'import json, sys; tree = sys.argv[1]; design = json.load(open(tree + "/design.json")); \
	  design["files"] = [tree + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [tree + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = tree + "/" + design["model"]; \
	  clock = [entry for entry in design["clocks"] if entry["port"] == "core_clk"][0]; \
	  clock["period_ns"] = clock["target_ns"] = float(sys.argv[3]); \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(GRADE_TREE) $@ $(GRADE_PERIOD_NS)

.PHONY: grade-tree
grade-tree: $(GRADE_DIR)/design.json

# The pins stay release 1.2's, shape for shape, so the floorplan takes them from
# its routed layout.
$(GRADE_DIR)/pins.tcl: $(ECO_ROUTE)/10_final.odb flow/pin_table.tcl
	mkdir -p $(GRADE_DIR)
	PIN_TABLE_DB=$(ECO_ROUTE)/10_final.odb PIN_TABLE_OUT=$@ $(PNR_RUN) flow/pin_table.tcl > $(GRADE_DIR)/pins.log 2>&1 \
	  || { tail -n 20 $(GRADE_DIR)/pins.log; exit 1; }
	grep "^pin table: " $(GRADE_DIR)/pins.log

$(GRADE_TREE)/flow/settings.tcl: $(GRADE_DIR)/design.json $(GRADE_SETTINGS) $(GRADE_DIR)/pins.tcl \
    $(GRADE_FLOW_JOINED) $(GRADE_FLOW_LINKS)
	rm -rf $(GRADE_TREE)/flow
	mkdir -p $(GRADE_TREE)/flow
	for file in $(GRADE_FLOW_LINKS); do ln -sfn $(CURDIR)/$$file $(GRADE_TREE)/$$file; done
	cat flow/route_settings.tcl $(GRADE_SOURCE)/route_settings.tcl > $(GRADE_TREE)/flow/route_settings.tcl
	cat flow/load.tcl $(GRADE_SOURCE)/load.tcl > $(GRADE_TREE)/flow/load.tcl
	cat flow/route_load.tcl $(GRADE_SOURCE)/route_load.tcl > $(GRADE_TREE)/flow/route_load.tcl
	cat flow/settings.tcl $(GRADE_SOURCE)/settings.tcl $(GRADE_DIR)/pins.tcl > $@

.PHONY: grade-flow-tree
grade-flow-tree: $(GRADE_TREE)/flow/settings.tcl

# THE GRADE'S FLOW
# The same targets as release 1.1's, run in the copy. The kit's SLVT cell layouts
# join the GDS merge.
GRADE_MAKE = $(MAKE) -C $(GRADE_TREE) -f $(CURDIR)/Makefile GDS_LIBS="$(GRADE_GDS_LIBS)" \
  FLOORPLAN_LIMITS=signoff/pdcch_1g2.limits.toml
GRADE_TARGETS := synth floorplan place cts route gds views equiv clock-report cell-report

.PHONY: $(addprefix grade-,$(GRADE_TARGETS))
$(addprefix grade-,$(GRADE_TARGETS)): grade-%: grade-flow-tree
	$(GRADE_MAKE) $*

# The worst ends and the power split read the grade's last whole sign-off run.
.PHONY: grade-worst-paths grade-power-split
grade-worst-paths: grade-flow-tree
	$(GRADE_MAKE) worst-paths SIGNOFF_TIMING=$(CURDIR)/$(BUILD)/signoff/pdcch_1g2/timing

grade-power-split: scripts/power_split.py
	mkdir -p $(GRADE_DIR)
	python3 scripts/power_split.py $(BUILD)/signoff/pdcch_1g2 | tee $(GRADE_DIR)/power_split.txt

# VIEWS
# As release 1.2's: timing models of both modes at SS, TT and FF, each corner in
# a session of its own.
GRADE_ROUTE := $(GRADE_TREE)/build/route
GRADE_VIEWS := $(GRADE_TREE)/build/views
GRADE_VIEW_FILES := $(ECO_VIEW_FILES)

$(GRADE_VIEWS)/pdcch_shift_%.lib: $(GRADE_ROUTE)/10_final.odb flow/shift_model.tcl $(GRADE_VIEWS)/pdcch.spef
	cd $(GRADE_TREE) && VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_ROUTE_DIR=build/route VIEW_DIR=build/views \
	  $(PNR_RUN) flow/shift_model.tcl > build/views/pdcch_shift_$*.log 2>&1 \
	  || { tail -n 20 build/views/pdcch_shift_$*.log; exit 1; }

.PHONY: grade-all-views
grade-all-views: grade-views
	$(MAKE) $(addprefix $(GRADE_VIEWS)/,pdcch_shift_ss.lib pdcch_shift_tt.lib pdcch_shift_ff.lib)

# LEAKAGE
# The grade's and release 1.2's routed layouts at TT and SS, by Vt
GRADE_LEAKAGE := $(GRADE_DIR)/leakage.txt

$(GRADE_LEAKAGE): $(GRADE_ROUTE)/10_final.odb $(ECO_ROUTE)/10_final.odb flow/leakage_report.tcl
	rm -f $@.new
	for corner in typical slow; do \
	  LEAKAGE_CORNER=$$corner LEAKAGE_DB=$(CURDIR)/$(ECO_ROUTE)/10_final.odb $(PNR_RUN) flow/leakage_report.tcl \
	    > $(GRADE_DIR)/leakage_eco_$$corner.log 2>&1 || { tail -n 20 $(GRADE_DIR)/leakage_eco_$$corner.log; exit 1; }; \
	  { echo "release 1.2:"; grep "^leakage:" $(GRADE_DIR)/leakage_eco_$$corner.log; } >> $@.new; \
	  (cd $(GRADE_TREE) && LEAKAGE_CORNER=$$corner LEAKAGE_DB=build/route/10_final.odb $(PNR_RUN) flow/leakage_report.tcl) \
	    > $(GRADE_DIR)/leakage_grade_$$corner.log 2>&1 || { tail -n 20 $(GRADE_DIR)/leakage_grade_$$corner.log; exit 1; }; \
	  { echo "grade 1g2:"; grep "^leakage:" $(GRADE_DIR)/leakage_grade_$$corner.log; } >> $@.new; \
	done
	mv $@.new $@
	cat $@

.PHONY: grade-leakage
grade-leakage: $(GRADE_LEAKAGE)

# RELEASE 1.2 AT 833 PS
# Release 1.2's routed layout timed with the grade's constraints and release
# 1.2's sign-off parasitics, as the starting point of the grade's timing plan.
GRADE_BEFORE := $(GRADE_DIR)/before

.PHONY: grade-before
grade-before: $(ECO_ROUTE)/10_final.odb flow/retime_report.tcl
	test -s $(ECO_REPORT)/parasitics/SS.spef || { echo "grade before: no sign-off parasitics of release 1.2"; exit 1; }
	mkdir -p $(GRADE_BEFORE)
	RETIME_CORNER=slow RETIME_COUNT=20 RETIME_DB=$(ECO_ROUTE)/10_final.odb RETIME_SDC=constraints/pdcch_1g2_func.sdc \
	  RETIME_SPEF=$(ECO_REPORT)/parasitics/SS.spef $(PNR_RUN) flow/retime_report.tcl > $(GRADE_BEFORE)/retime.log 2>&1 \
	  || { tail -n 20 $(GRADE_BEFORE)/retime.log; exit 1; }
	grep "^retime: " $(GRADE_BEFORE)/retime.log | sed 's/^retime: //' | tee $(GRADE_BEFORE)/retime.txt

# OWN CHECKS ON THE GRADE'S LAYOUT
# The same targets as release 1.1's, run in the grade's copy on its layout,
# views, RTL and bench.
.PHONY: grade-own-checks
grade-own-checks: grade-all-views
	status=0; rm -f $(GRADE_DIR)/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  $(GRADE_MAKE) $$check > $(GRADE_DIR)/$$check.log 2>&1 && result=pass || { result=FAIL; status=1; }; \
	  echo "own check $$check: $$result" | tee -a $(GRADE_DIR)/own_checks.txt; \
	done; exit $$status

# SIGN-OFF OF THE GRADE ALONE
.PHONY: grade-signoff
grade-signoff: grade-gds grade-all-views
	$(MAKE) grade-equiv EQUIV_STAGE=5_scan_stitch
	mkdir -p $(BUILD)/signoff
	status=0; \
	$(MAKE) grade-own-checks > $(BUILD)/signoff/grade-own-checks.log 2>&1 & checks=$$!; \
	$(call signoff_whole,$(GRADE_CONFIG),pdcch_1g2); \
	wait $$checks || status=1; \
	cat $(GRADE_DIR)/own_checks.txt; \
	$(MAKE) grade-handoff > $(BUILD)/signoff/grade-handoff.log 2>&1 || { echo "grade handoff: FAIL"; status=1; }; \
	exit $$status

# CI
# The grade's limits and configuration are read, and its patched copy is built.
.PHONY: grade-design
grade-design: grade-tree
	$(call signoff_run,$(GRADE_CONFIG),--only lock$(comma)design,ci-grade-design)

# HAND-OFF
GRADE_HANDOFF := $(GRADE_DIR)/handoff
GRADE_REPORT := $(BUILD)/signoff/pdcch_1g2

.PHONY: grade-handoff
grade-handoff: grade-all-views grade-gds
	test -s $(GRADE_REPORT)/report.json || { echo "handoff: no whole sign-off report of the grade"; exit 1; }
	test -s $(GRADE_DIR)/own_checks.txt || { echo "handoff: no own check results of the grade"; exit 1; }
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_HANDOFF)
	cp $(addprefix $(GRADE_VIEWS)/,$(GRADE_VIEW_FILES)) $(GRADE_HANDOFF)/
	cp $(GRADE_REPORT)/report.json $(GRADE_HANDOFF)/signoff_report.json
	cp $(GRADE_REPORT).log $(GRADE_HANDOFF)/signoff.log
	cp $(GRADE_DIR)/own_checks.txt $(GRADE_HANDOFF)/
	python3 scripts/manifest.py --folder $(GRADE_HANDOFF) \
	  --note "grade 1g2: release 1.2's function with core_clk at 833 ps, in release 1.2's outline and pins" \
	  --note "pdcch.spef: extracted from the final layout with the kit's one set of RC rules" \
	  --note "pdcch_shift_*.lib: shift mode at 100 MHz, both clocks from the tester" \
	  $(GRADE_VIEW_FILES) signoff_report.json signoff.log own_checks.txt

# PICTURE
# The grade's routed block with the units in colour and the SLVT cells in red
doc/images/pdcch_1g2.png: $(GRADE_ROUTE)/10_final.odb scripts/unit_picture.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $(GRADE_ROUTE)/10_final.def \
	  $(addprefix --lef ,$(KIT_LEFS) $(SLVT_LEF)) --mark-vt SL --out $@

.PHONY: grade-picture
grade-picture: doc/images/pdcch_1g2.png
