# SETTINGS
ECO := status_saturate
ECO_SOURCE := eco/$(ECO)
ECO_DIR := $(BUILD)/eco/$(ECO)
ECO_TREE := $(ECO_DIR)/tree
ECO_ROUTE := $(ECO_DIR)/route
ECO_VIEWS := $(ECO_DIR)/views
ECO_SYNTH := $(ECO_TREE)/build/synth/pdcch.v
ECO_PATCHES := $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/bench.patch
ECO_REGISTERS := u_config_sync.frames_dropped_q u_config_sync.al_skipped_q
ECO_CONFIG := signoff/pdcch_eco.toml
ECO_BENCH_SOURCES := design.json $(sort $(wildcard tb/*.sv tb/macros/*.v model/*.sv))

# PATCHED COPY
# The RTL, bench and model are copied under build/ and patched there, so that the
# frozen sources stay as release 1.1 has them. Synthesis runs inside the copy,
# which reaches the flow's settings through links. The sign-off's design.json and
# the simulators' file list name the copy's files from the project's root.
$(FLOW_STAMPS)/eco_tree.sum: $(ECO_PATCHES) $(RTL_FILES) $(ECO_BENCH_SOURCES) FORCE
	$(call content_stamp,)

$(ECO_DIR)/design.json $(ECO_DIR)/rtl_files.f &: $(FLOW_STAMPS)/eco_tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/build
	cp -r rtl tb model design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch; done
	for link in flow constraints tools; do ln -s $(CURDIR)/$$link $(ECO_TREE)/$$link; done
	python3 -c 'import json, sys; tree = sys.argv[1]; design = json.load(open(tree + "/design.json")); \
	  design["files"] = [tree + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [tree + "/" + name for name in design["bench"]["files"]]; \
	  design["model"] = tree + "/" + design["model"]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(ECO_TREE) $(ECO_DIR)/design.json
	sed 's#^rtl/#$(ECO_TREE)/rtl/#' $(ECO_TREE)/rtl/files.f > $(ECO_DIR)/rtl_files.f

.PHONY: eco-tree
eco-tree: $(ECO_DIR)/design.json

# SYNTHESIS OF THE PATCHED RTL
# The netlist is the reference of the sign-off's equivalence check and the source
# of the new logic.
$(FLOW_STAMPS)/eco_synth.sum: tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(FLOW_STAMPS)/eco_tree.sum FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(ECO_SYNTH): $(FLOW_STAMPS)/eco_synth.sum $(ECO_DIR)/design.json
	cd $(ECO_TREE) && RTL_FILE_LIST=rtl/files.f $(SYNTH_RUN) > build/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_TREE)/build/synth.log; exit 1; }
	cat $(ECO_TREE)/build/synth/results.rpt

# SPARE MAPPING
# The changed registers' cones of release 1.1's routed netlist and of the patched
# synthesis are compared, and the difference is mapped onto the nearest spares.
$(ECO_DIR)/mapping.tcl: $(ECO_SYNTH) $(ROUTE_DIR)/10_final.odb $(ECO_SOURCE)/map_spares.py
	python3 $(ECO_SOURCE)/map_spares.py --old $(ROUTE_DIR)/10_final.v --new $(ECO_SYNTH) \
	  --def $(ROUTE_DIR)/10_final.def $(addprefix --liberty ,$(filter-out $(call settings,macro_libs),$(SLOW_LIBS))) \
	  $(addprefix --registers ,$(ECO_REGISTERS)) --tcl $@ | tee $(ECO_DIR)/mapping.txt

# The mapping must refuse a change whose only edit points also feed a register
# that the change leaves alone.
.PHONY: map-spares-fault
map-spares-fault:
	mkdir -p $(ECO_DIR)
	! python3 $(ECO_SOURCE)/map_spares.py --old tests/cases/map_spares/old.v --new tests/cases/map_spares/new.v \
	  --def tests/cases/map_spares/old.def $(addprefix --liberty ,$(filter-out $(call settings,macro_libs),$(SLOW_LIBS))) \
	  --registers grp.r_q --tcl $(ECO_DIR)/outside_load.tcl > $(ECO_DIR)/outside_load.log 2>&1
	grep -q "no single pin or net of the grp.r_q cone can be changed .* leaving other loads as they are" \
	  $(ECO_DIR)/outside_load.log

# LAYOUT
$(FLOW_STAMPS)/eco_route.sum: $(ECO_SOURCE)/eco.tcl $(ECO_HOOKS) $(ROUTE_COMMON) $(ECO_DIR)/mapping.tcl \
    $(ROUTE_DIR)/10_final.odb FORCE
	$(call content_stamp,$(PNR_VERSION) $(PNR_HOOKS) $(shell cat $(PNR_HOOKS)))

$(ECO_ROUTE)/10_final.odb: $(FLOW_STAMPS)/eco_route.sum
	mkdir -p $(ECO_ROUTE)
	ECO_DIR=$(ECO_DIR) ECO_MAPPING=$(ECO_DIR)/mapping.tcl ECO_HOOKS=$(ECO_HOOKS) $(PNR_RUN) $(ECO_SOURCE)/eco.tcl \
	  > $(ECO_ROUTE)/eco.log 2>&1 \
	  || { tail -n 20 $(ECO_ROUTE)/eco.log; exit 1; }
	grep -h "^eco: \|^10_final: " $(ECO_ROUTE)/eco.log

$(ECO_ROUTE)/10_final.def $(ECO_ROUTE)/10_final.v $(ECO_ROUTE)/10_final.spef: $(ECO_ROUTE)/10_final.odb ;

$(ECO_ROUTE)/pdcch.gds: $(ECO_ROUTE)/10_final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(ECO_ROUTE)/10_final.def --lyt $(LAYER_MAP) \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(GDS_LIBS)) --allow-empty 'fakeram.*' --out $@

.PHONY: eco-route eco-gds
eco-route: $(ECO_ROUTE)/10_final.odb
eco-gds: $(ECO_ROUTE)/pdcch.gds

# The ECO's corner of the routed block for the run record: counters in yellow,
# used spares in red, other spares in magenta, the touched nets by layer.
doc/images/pdcch_eco.png: $(ECO_ROUTE)/10_final.odb $(ECO_SOURCE)/eco_picture.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) $(ECO_SOURCE)/eco_picture.py --def $(ECO_ROUTE)/10_final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --mapping $(ECO_DIR)/mapping.tcl --out $@

.PHONY: eco-picture
eco-picture: doc/images/pdcch_eco.png

# VIEWS
# As release 1.1's, and timing models of shift mode beside those of func mode.
ECO_VIEW_INPUTS := $(ECO_ROUTE)/10_final.odb flow/views.tcl $(ROUTE_COMMON)

$(ECO_VIEWS)/pdcch.lef $(ECO_VIEWS)/pdcch.sdc $(ECO_VIEWS)/pdcch_shift.sdc $(ECO_VIEWS)/pdcch.v $(ECO_VIEWS)/pdcch.spef &: \
    $(ECO_VIEW_INPUTS)
	mkdir -p $(ECO_VIEWS)
	VIEW_KIND=layout VIEW_ROUTE_DIR=$(ECO_ROUTE) VIEW_DIR=$(ECO_VIEWS) $(PNR_RUN) flow/views.tcl \
	  > $(ECO_VIEWS)/layout.log 2>&1 || { tail -n 20 $(ECO_VIEWS)/layout.log; exit 1; }

$(ECO_VIEWS)/pdcch_%.lib: $(ECO_VIEW_INPUTS) $(ECO_VIEWS)/pdcch.spef
	VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_ROUTE_DIR=$(ECO_ROUTE) VIEW_DIR=$(ECO_VIEWS) $(PNR_RUN) flow/views.tcl \
	  > $(ECO_VIEWS)/pdcch_$*.log 2>&1 || { tail -n 20 $(ECO_VIEWS)/pdcch_$*.log; exit 1; }

$(ECO_VIEWS)/pdcch_shift_%.lib: $(ECO_VIEW_INPUTS) flow/shift_model.tcl $(ECO_VIEWS)/pdcch.spef
	VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_ROUTE_DIR=$(ECO_ROUTE) VIEW_DIR=$(ECO_VIEWS) $(PNR_RUN) flow/shift_model.tcl \
	  > $(ECO_VIEWS)/pdcch_shift_$*.log 2>&1 || { tail -n 20 $(ECO_VIEWS)/pdcch_shift_$*.log; exit 1; }

$(ECO_VIEWS)/pdcch.gds: $(ECO_ROUTE)/pdcch.gds
	mkdir -p $(ECO_VIEWS)
	cp $< $@

ECO_VIEW_FILES := pdcch.gds pdcch.lef pdcch_ss.lib pdcch_tt.lib pdcch_ff.lib pdcch_shift_ss.lib pdcch_shift_tt.lib \
  pdcch_shift_ff.lib pdcch.sdc pdcch_shift.sdc pdcch.v pdcch.spef

.PHONY: eco-views
eco-views: $(addprefix $(ECO_VIEWS)/,$(ECO_VIEW_FILES))

# OWN CHECKS ON THE ECO LAYOUT
# The same targets as for release 1.1, pointed at the ECO's layout, views, patched
# RTL and patched bench, with folders of their own.
ECO_CHECK_VARS := CHECK_ROUTE_DIR=$(ECO_ROUTE) CHECK_VIEW_DIR=$(ECO_VIEWS) NETLIST=$(ECO_ROUTE)/10_final.v \
  RESET_SIM_NETLIST=$(ECO_ROUTE)/10_final.v SIM_RTL_LIST=$(ECO_DIR)/rtl_files.f DESIGN_JSON=$(ECO_DIR)/design.json \
  BENCH_ROOT=$(ECO_TREE) SCAN_SIM_DIR=$(ECO_DIR)/scansim SCAN_CAPTURE_DIR=$(ECO_DIR)/scancapture \
  RESET_SIM_DIR=$(ECO_DIR)/resetsim HASH_CHECK_DIR=$(ECO_DIR)/hashcheck SRAM_READ_CHECK_DIR=$(ECO_DIR)/sramreadcheck

.PHONY: eco-own-checks
eco-own-checks: eco-views
	status=0; rm -f $(ECO_DIR)/own_checks.txt; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check $(ECO_CHECK_VARS) > $(ECO_DIR)/$$check.log 2>&1 && result=pass || { result=FAIL; status=1; }; \
	  echo "own check $$check: $$result" | tee -a $(ECO_DIR)/own_checks.txt; \
	done; exit $$status

# CI
# The patched bench under the ECO's configuration, on the patched copy
.PHONY: eco-bench
eco-bench: eco-tree
	$(call signoff_run,$(ECO_CONFIG),--only lock$(comma)design$(comma)bench,ci-eco-bench)

# HAND-OFF
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_REPORT := $(BUILD)/signoff/pdcch-eco

.PHONY: eco-handoff
eco-handoff: eco-views
	test -s $(ECO_REPORT)/report.json || { echo "handoff: no whole sign-off report of the ECO"; exit 1; }
	test -s $(ECO_DIR)/own_checks.txt || { echo "handoff: no own check results of the ECO"; exit 1; }
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEW_FILES)) $(ECO_HANDOFF)/
	cp $(ECO_REPORT)/report.json $(ECO_HANDOFF)/signoff_report.json
	cp $(ECO_REPORT).log $(ECO_HANDOFF)/signoff.log
	cp $(ECO_DIR)/own_checks.txt $(ECO_DIR)/mapping.txt $(ECO_HANDOFF)/
	python3 scripts/manifest.py --folder $(ECO_HANDOFF) \
	  --note "release 1.2: release 1.1's layout with the status counter ECO made in spare cells and metal" \
	  --note "$$(python3 $(ECO_SOURCE)/changed_layers.py --before $(ROUTE_DIR)/10_final.def \
	      --after $(ECO_ROUTE)/10_final.def --report $(ECO_REPORT)/report.json)" \
	  --note "$$(grep '^spares used\|^spares left' $(ECO_DIR)/mapping.txt | paste -sd ';' -)" \
	  --note "pdcch.spef: extracted from the final layout with the kit's one set of RC rules" \
	  --note "pdcch_shift_*.lib: shift mode at 100 MHz, both clocks from the tester" \
	  $(ECO_VIEW_FILES) signoff_report.json signoff.log own_checks.txt mapping.txt
