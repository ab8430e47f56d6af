SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD := build
comma := ,

.PHONY: help
help:
	@echo "make synth        synthesize rtl/ into $(BUILD)/synth/pdcch.v and count its cells"
	@echo "make floorplan    outline, macros, pins, taps and power grid"
	@echo "make place        scan insertion, placement, repair and reports"
	@echo "make cts          clock trees, SRAM clock taps and repair on the tree"
	@echo "make route        global and detailed routing, fill, final database, DEF and netlist"
	@echo "make gds          the routed layout merged with the kit's cell layouts"
	@echo "make views        GDS, LEF, Liberty at SS, TT and FF, SDC, netlist and SPEF of the routed block"
	@echo "make handoff      the views, the last sign-off report and own check results, with a manifest"
	@echo "make clock-report clock latency and port register skew of the routed block at SS, TT and FF"
	@echo "make check-abstract  a small top finds access to every pin of the abstract LEF"
	@echo "make worst-paths  the worst ends of the last sign-off run, with logic depth and wire delay"
	@echo "make cell-report  placed cells by origin, hold cells by the ends they protect, with their timing at FF"
	@echo "make power-split  the last sign-off run's power by SRAM, clock tree, registers and logic"
	@echo "make picture      pictures of the placed and the routed design in doc/images"
	@echo "make equiv        prove the placed netlist equal to the RTL"
	@echo "make ci-flow      the flow through global placement with its checks, for CI"
	@echo "make bench        lock, design, bench, mutant and coverage checks of the sign-off"
	@echo "make model-check  the reference model's own check"
	@echo "make hash-check   the bench's runs with the hashing carry-over check bound into the candidate unit"
	@echo "make sram-read-check  the bench's runs with SRAM read data unknown outside the cycle after a read"
	@echo "make early        the sign-off's early constraint and tap check on the stitched layout"
	@echo "make ci           everything that CI runs"
	@echo "make signoff      releases 1.1, 1.2 and the 1.2 GHz grade rebuilt, three whole sign-offs and the own checks"
	@echo "make eco-route    release 1.2: the status counter ECO on release 1.1's routed layout"
	@echo "make eco-views    release 1.2's hand-off views, with timing models of both modes"
	@echo "make eco-bench    release 1.2's lock, design and bench checks on its patched copy"
	@echo "make grade-route  the 1.2 GHz grade's flow to the routed layout (grade-synth, grade-place and so on)"
	@echo "make grade-before release 1.2's routed layout timed at 833 ps with its sign-off parasitics"
	@echo "make grade-signoff  the grade's whole sign-off, own checks and hand-off folder"
	@echo "make grade-leakage  leakage of release 1.2 and of the grade at TT and SS, by Vt"
	@echo "make scan-enable-timing  scan_en into every scan enable pin of releases 1.1 and 1.2, at SS and FF"

# ============================================================================
# FLOW
# ============================================================================
# Each stage is redone when the content of its inputs changes: its stamp holds the
# sums of the inputs and is replaced only when they differ.

TOP := pdcch
BUILD_REAL = $(shell cd $(BUILD) && pwd -P)
SYNTH_DIR := $(BUILD)/synth
PLACE_DIR := $(BUILD)/place
FLOW_STAMPS := $(BUILD)/flow/stamps
SYNTH_NETLIST := $(SYNTH_DIR)/pdcch.v
SDC_FILES := constraints/pdcch_func.sdc constraints/pdcch_shift.sdc /opt/signoff/sdc.tcl
RTL_FILE_LIST ?= rtl/files.f
RTL_FILES = $(RTL_FILE_LIST) $(sort $(wildcard rtl/*.sv rtl/*.svh rtl/*.v))
RTL_LIST_FLAG = -f $(RTL_FILE_LIST)

# Kit files and thread count, as the flow's settings give them
settings = $(shell echo 'source flow/settings.tcl; puts [concat $(foreach name,$(1),$$$(name))]' | tclsh)
SLOW_LIBS := $(call settings,slow_libs macro_libs)
KIT_LEFS := $(call settings,tech_lef cell_lefs macro_lefs)
THREADS := $(call settings,threads)
FLOW_COMMON := flow/settings.tcl flow/load.tcl constraints/pdcch_func.sdc /opt/signoff/sdc.tcl

define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(FLOW_STAMPS)/synth.sum: tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(RTL_FILES) FORCE
	$(call content_stamp,$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(FLOW_STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	RTL_FILE_LIST=$(RTL_FILE_LIST) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/results.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# $(1) stage, $(2) script in flow/, $(3) the stage's input
define layout_stage
$(FLOW_STAMPS)/$(1).sum: flow/$(2).tcl $(FLOW_COMMON) $(3) FORCE
	$$(call content_stamp,$$(PNR_VERSION) $$(PNR_HOOKS) $$(shell cat $$(PNR_HOOKS)))

$(PLACE_DIR)/$(1).odb: $(FLOW_STAMPS)/$(1).sum
	mkdir -p $(PLACE_DIR)
	$$(PNR_RUN) flow/$(2).tcl > $(PLACE_DIR)/$(1).log 2>&1 || { tail -n 20 $(PLACE_DIR)/$(1).log; exit 1; }
	grep -h "^[a-z]*: " $(PLACE_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_power_grid,power_grid,$(PLACE_DIR)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(PLACE_DIR)/2_power_grid.odb))
$(eval $(call layout_stage,4_global_place,global_place,$(PLACE_DIR)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,$(PLACE_DIR)/4_global_place.odb))
$(eval $(call layout_stage,5_spare_cells,spare_cells,$(PLACE_DIR)/5_scan_stitch.odb))
$(eval $(call layout_stage,6_place,place,$(PLACE_DIR)/5_spare_cells.odb))

$(PLACE_DIR)/%.def $(PLACE_DIR)/%.v: $(PLACE_DIR)/%.odb ;

.PHONY: floorplan place
floorplan: $(PLACE_DIR)/2_power_grid.odb

place: $(PLACE_DIR)/6_place.odb
	cat $(PLACE_DIR)/reports/6_place_summary.rpt

# ROUTING STAGES
# The stages after placement repair at the slow and fast corners together and
# keep their own settings, so a change there redoes only them.
ROUTE_DIR := $(BUILD)/route
ROUTE_COMMON := flow/settings.tcl flow/route_settings.tcl flow/route_load.tcl flow/reports.tcl \
  constraints/pdcch_func.sdc constraints/pdcch_shift.sdc /opt/signoff/sdc.tcl
PLATFORM_DIR := $(call settings,platform_dir)
GDS_LIBS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(1) stage, $(2) script in flow/, $(3) the stage's input
define route_stage
$(FLOW_STAMPS)/$(1).sum: flow/$(2).tcl $(ROUTE_COMMON) $(3) FORCE
	$$(call content_stamp,$$(PNR_VERSION) $$(PNR_HOOKS) $$(shell cat $$(PNR_HOOKS)))

$(ROUTE_DIR)/$(1).odb: $(FLOW_STAMPS)/$(1).sum
	mkdir -p $(ROUTE_DIR)
	$$(PNR_RUN) flow/$(2).tcl > $(ROUTE_DIR)/$(1).log 2>&1 || { tail -n 20 $(ROUTE_DIR)/$(1).log; exit 1; }
	grep -h "^[0-9a-z_]*: " $(ROUTE_DIR)/$(1).log || true
endef

$(eval $(call route_stage,7_cts,cts,$(PLACE_DIR)/6_place.odb))
$(eval $(call route_stage,8_global_route,global_route,$(ROUTE_DIR)/7_cts.odb))
$(eval $(call route_stage,9_route,detail_route,$(ROUTE_DIR)/8_global_route.odb))
$(eval $(call route_stage,9_eco,eco,$(ROUTE_DIR)/9_route.odb))
$(eval $(call route_stage,10_final,finish,$(ROUTE_DIR)/9_eco.odb))

$(ROUTE_DIR)/%.def $(ROUTE_DIR)/%.v $(ROUTE_DIR)/%.spef $(ROUTE_DIR)/reports/%_summary.rpt: $(ROUTE_DIR)/%.odb ;

# Clock pin slew is judged at TT, in a session of that corner alone.
$(ROUTE_DIR)/reports/10_final_typical.rpt: $(ROUTE_DIR)/10_final.odb flow/typical_report.tcl $(ROUTE_COMMON)
	$(PNR_RUN) flow/typical_report.tcl > $(ROUTE_DIR)/10_final_typical.log 2>&1 \
	  || { tail -n 20 $(ROUTE_DIR)/10_final_typical.log; exit 1; }

$(ROUTE_DIR)/pdcch.gds: $(ROUTE_DIR)/10_final.odb scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(ROUTE_DIR)/10_final.def --lyt $(LAYER_MAP) \
	  $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(GDS_LIBS)) --allow-empty 'fakeram.*' --out $@

.PHONY: cts route gds
cts: $(ROUTE_DIR)/7_cts.odb
	head -n 1 $(ROUTE_DIR)/reports/7_cts_summary.rpt

ROUTE_REPORTS := $(addprefix $(ROUTE_DIR)/reports/,7_cts_summary.rpt 8_global_route_summary.rpt \
  9_route_summary.rpt 9_eco_summary.rpt 10_final_summary.rpt 10_final_typical.rpt)

route: $(ROUTE_DIR)/10_final.odb $(ROUTE_REPORTS)
	head -q -n 1 $(ROUTE_REPORTS)

gds: $(ROUTE_DIR)/pdcch.gds

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, and every model
# is timed with the SPEF that the layout view extracts.
VIEW_DIR := $(BUILD)/views
VIEW_INPUTS := $(ROUTE_DIR)/10_final.odb flow/views.tcl $(ROUTE_COMMON)
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast
# The own checks of a layout name its folders, so that they can judge another build's.
CHECK_ROUTE_DIR ?= $(ROUTE_DIR)
CHECK_VIEW_DIR ?= $(VIEW_DIR)

$(VIEW_DIR)/pdcch.lef $(VIEW_DIR)/pdcch.sdc $(VIEW_DIR)/pdcch_shift.sdc $(VIEW_DIR)/pdcch.v $(VIEW_DIR)/pdcch.spef &: \
    $(VIEW_INPUTS)
	mkdir -p $(VIEW_DIR)
	VIEW_KIND=layout VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/layout.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/layout.log; exit 1; }

$(VIEW_DIR)/pdcch_%.lib: $(VIEW_INPUTS) $(VIEW_DIR)/pdcch.spef
	VIEW_CORNER=$(VIEW_CORNER_$*) VIEW_DIR=$(VIEW_DIR) $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/pdcch_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/pdcch_$*.log; exit 1; }

$(VIEW_DIR)/pdcch.gds: $(ROUTE_DIR)/pdcch.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

.PHONY: views
views: $(addprefix $(VIEW_DIR)/pdcch,.gds .lef _ss.lib _tt.lib _ff.lib .sdc _shift.sdc .v .spef)

# ABSTRACT ACCESS
# check-abstract places the abstract alone in a small top, finds access on every
# signal pin and routes a port to each. The fault target writes the abstract with
# the cover left whole over the pins, which the check must fail.
ABSTRACT_FAULT_DIR := $(BUILD)/abstract_fault

.PHONY: check-abstract check-abstract-fault
check-abstract: $(CHECK_VIEW_DIR)/pdcch.lef flow/check_abstract.tcl
	VIEW_DIR=$(CHECK_VIEW_DIR) $(PNR_RUN) flow/check_abstract.tcl > $(CHECK_VIEW_DIR)/check_abstract.log 2>&1 \
	  || { grep "^ABSTRACT ACCESS" $(CHECK_VIEW_DIR)/check_abstract.log || tail -n 20 $(CHECK_VIEW_DIR)/check_abstract.log; exit 1; }
	grep "^ABSTRACT ACCESS" $(CHECK_VIEW_DIR)/check_abstract.log
	grep -q "^ABSTRACT ACCESS PASS: [1-9][0-9]* of [1-9][0-9]* pins$$" $(CHECK_VIEW_DIR)/check_abstract.log

check-abstract-fault: $(VIEW_INPUTS) flow/check_abstract.tcl
	mkdir -p $(ABSTRACT_FAULT_DIR)
	VIEW_KIND=abstract VIEW_WHOLE_COVER=1 VIEW_DIR=$(ABSTRACT_FAULT_DIR) $(PNR_RUN) flow/views.tcl \
	  > $(ABSTRACT_FAULT_DIR)/abstract.log 2>&1 || { tail -n 20 $(ABSTRACT_FAULT_DIR)/abstract.log; exit 1; }
	! VIEW_DIR=$(ABSTRACT_FAULT_DIR) $(PNR_RUN) flow/check_abstract.tcl > $(ABSTRACT_FAULT_DIR)/check_abstract.log 2>&1
	grep "^ABSTRACT ACCESS FAIL" $(ABSTRACT_FAULT_DIR)/check_abstract.log
	grep -q "^ABSTRACT ACCESS FAIL: [1-9][0-9]* of [1-9][0-9]* pins without access$$" $(ABSTRACT_FAULT_DIR)/check_abstract.log
	grep -q "runs into the cover" $(ABSTRACT_FAULT_DIR)/check_abstract.log

# CLOCK REPORT
# Latency and port register skew of the routed block, one session per corner.
CLOCK_REPORT_DIR := $(BUILD)/clock_report
CLOCK_CORNERS := slow typical fast

$(CLOCK_REPORT_DIR)/%.rpt: $(ROUTE_DIR)/10_final.odb $(VIEW_DIR)/pdcch.spef flow/clock_report.tcl $(ROUTE_COMMON)
	mkdir -p $(CLOCK_REPORT_DIR)
	CLOCK_CORNER=$* $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_REPORT_DIR)/$*.log 2>&1 \
	  || { tail -n 20 $(CLOCK_REPORT_DIR)/$*.log; exit 1; }
	grep -h "^clock report: " $(CLOCK_REPORT_DIR)/$*.log

.PHONY: clock-report clock-report-fault
clock-report: $(addprefix $(CLOCK_REPORT_DIR)/,$(addsuffix .rpt,$(CLOCK_CORNERS)))

# The report must fail on an interface whose pattern matches no port.
clock-report-fault: $(ROUTE_DIR)/10_final.odb $(VIEW_DIR)/pdcch.spef
	mkdir -p $(CLOCK_REPORT_DIR)
	! CLOCK_CORNER=typical CLOCK_INTERFACES='ring {ring_x_*}' $(PNR_RUN) flow/clock_report.tcl \
	  > $(CLOCK_REPORT_DIR)/fault.log 2>&1
	grep -q "clock report: ring: no port matches ring_x_" $(CLOCK_REPORT_DIR)/fault.log

# WORST PATHS
# The worst ends of the last whole sign-off run, retimed on the final layout to
# split cell and wire delay: ten setup ends at SS in func mode, five hold ends
# at FF in each mode.
PATHS_DIR := $(BUILD)/paths
SIGNOFF_TIMING := $(BUILD)/signoff/$(TOP)/timing

# $(1) corner, $(2) mode, $(3) sign-off corner, $(4) setup or hold, $(5) count
define worst_paths
	test -s $(SIGNOFF_TIMING)/$(2)/$(3)/sta.tsv || { echo "worst paths: no sign-off timing of $(2) at $(3)"; exit 1; }
	PATHS_CORNER=$(1) PATHS_MODE=$(2) PATHS_KIND=$(4) PATHS_COUNT=$(5) PATHS_FACTS=$(SIGNOFF_TIMING)/$(2)/$(3)/sta.tsv \
	  PATHS_SPEF=$(VIEW_DIR)/pdcch.spef $(PNR_RUN) flow/worst_paths.tcl > $(PATHS_DIR)/$(4)_$(2)_$(3).log 2>&1 \
	  || { tail -n 20 $(PATHS_DIR)/$(4)_$(2)_$(3).log; exit 1; }
	sed -n '/^signoff /,$$p' $(PATHS_DIR)/$(4)_$(2)_$(3).log | tee $(PATHS_DIR)/$(4)_$(2)_$(3).txt
endef

.PHONY: worst-paths
worst-paths: $(ROUTE_DIR)/10_final.odb $(VIEW_DIR)/pdcch.spef flow/worst_paths.tcl
	mkdir -p $(PATHS_DIR)
	$(call worst_paths,slow,func,SS,setup,10)
	$(call worst_paths,fast,func,FF,hold,5)
	$(call worst_paths,fast,shift,FF,hold,5)

# The placed cells by origin and the hold cells by the ends that they protect,
# with the timing of those ends at FF in each mode, and the power of the last
# whole sign-off run by SRAM, clock tree, registers and logic.
CELLS_DIR := $(BUILD)/cells

.PHONY: cell-report cell-report-fault power-split power-split-fault
cell-report: $(ROUTE_DIR)/10_final.odb flow/hold_ends.tcl scripts/cell_report.py
	mkdir -p $(CELLS_DIR)
	python3 scripts/cell_report.py --def $(ROUTE_DIR)/10_final.def --ends $(CELLS_DIR)/hold_ends.txt \
	  > $(CELLS_DIR)/structure.txt
	for mode in func shift; do \
	  HOLD_MODE=$$mode HOLD_DESIGN=$(ROUTE_DIR)/10_final.odb HOLD_SPEF=$(ROUTE_DIR)/10_final.spef \
	  HOLD_ENDS=$(CELLS_DIR)/hold_ends.txt $(PNR_RUN) flow/hold_ends.tcl > $(CELLS_DIR)/hold_ends_$$mode.log 2>&1 \
	    || { tail -n 20 $(CELLS_DIR)/hold_ends_$$mode.log; exit 1; }; \
	done
	python3 scripts/cell_report.py --def $(ROUTE_DIR)/10_final.def \
	  --timing $(CELLS_DIR)/hold_ends_func.log --timing $(CELLS_DIR)/hold_ends_shift.log | tee $(CELLS_DIR)/cell_report.txt

# The report must fail on a layout with a cell whose name tells no origin.
cell-report-fault:
	mkdir -p $(CELLS_DIR)
	! python3 scripts/cell_report.py --def tests/cases/cell_report/unknown_origin.def > $(CELLS_DIR)/unknown_origin.log 2>&1
	grep -q "mystery_fix_0 .* has a name of no known origin" $(CELLS_DIR)/unknown_origin.log

power-split: scripts/power_split.py
	mkdir -p $(CELLS_DIR)
	python3 scripts/power_split.py $(BUILD)/signoff/$(TOP) | tee $(CELLS_DIR)/power_split.txt

# The split must fail on a power table that lacks most of its instances.
power-split-fault:
	mkdir -p $(CELLS_DIR)
	! python3 scripts/power_split.py tests/cases/cell_report/power_truncated > $(CELLS_DIR)/power_truncated.log 2>&1
	grep -q "the split adds up to .* not the sign-off's" $(CELLS_DIR)/power_truncated.log

# The hand-off folder takes the views, the report of the last whole sign-off run
# and the results of the project's own checks, with a manifest of them all.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_VIEWS := pdcch.gds pdcch.lef pdcch_ss.lib pdcch_tt.lib pdcch_ff.lib pdcch.v pdcch.spef pdcch.sdc pdcch_shift.sdc
HANDOFF_REPORTS := signoff_report.json signoff.log own_checks.txt

.PHONY: handoff
handoff: views
	test -s $(BUILD)/signoff/$(TOP)/report.json || { echo "handoff: no whole sign-off report"; exit 1; }
	test -s $(BUILD)/signoff/own_checks.txt || { echo "handoff: no own check results"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/
	cp $(BUILD)/signoff/$(TOP)/report.json $(HANDOFF_DIR)/signoff_report.json
	cp $(BUILD)/signoff/$(TOP).log $(HANDOFF_DIR)/signoff.log
	cp $(BUILD)/signoff/own_checks.txt $(HANDOFF_DIR)/own_checks.txt
	python3 scripts/manifest.py --folder $(HANDOFF_DIR) \
	  --note "pdcch.spef: extracted from the final layout with the kit's one set of RC rules" \
	  --note "pdcch.sdc and pdcch_shift.sdc: func and shift modes, as the router writes them" \
	  $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)

# PICTURE
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
doc/images/pdcch_place.png: $(PLACE_DIR)/6_place.odb flow/picture.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }

doc/images/pdcch_route.png: $(ROUTE_DIR)/10_final.odb flow/picture.tcl
	mkdir -p $(@D)
	PICTURE_STAGE=route QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(ROUTE_DIR)/picture.log 2>&1 || { tail -n 20 $(ROUTE_DIR)/picture.log; exit 1; }

# The README's picture: the routed block with the registers of each unit in colour
doc/images/pdcch_units.png: $(ROUTE_DIR)/10_final.odb scripts/unit_picture.py
	mkdir -p $(@D)
	$(KLAYOUT_PYTHON) scripts/unit_picture.py --def $(ROUTE_DIR)/10_final.def \
	  $(addprefix --lef ,$(KIT_LEFS)) --out $@

.PHONY: picture
picture: doc/images/pdcch_place.png doc/images/pdcch_route.png doc/images/pdcch_units.png

# CHECKS
# flow-check finds unconstrained endpoints and unmatched names in each mode, illegal
# macros and unconnected supplies. check-floorplan holds the layout to the floorplan
# and scan targets.
CHECK_STAGE ?= 6_place
FLOORPLAN_LIMITS ?= signoff/pdcch.limits.toml

.PHONY: flow-check flow-check-fault check-floorplan check-floorplan-fault check-routed check-slvt-fault check-crossbar-routes \
  check-crossbar-routes-fault equiv ci-flow
flow-check: $(PLACE_DIR)/$(CHECK_STAGE).odb
	@for mode in func shift; do \
	  CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode $(PNR_RUN) flow/check_flow.tcl \
	    > $(PLACE_DIR)/check_$(CHECK_STAGE)_$$mode.log 2>&1 || status=1; \
	  grep -h "^FLOW CHECK" $(PLACE_DIR)/check_$(CHECK_STAGE)_$$mode.log; \
	done; exit $${status:-0}

# The flow check must fail on constraints that name a port the design lacks.
flow-check-fault: $(PLACE_DIR)/$(CHECK_STAGE).odb
	mkdir -p $(BUILD)/flow
	sed 's/re_tuser\[\*\]}\]/re_tuser[*] re_tkeep[*]}]/' constraints/pdcch_func.sdc > $(BUILD)/flow/unmatched.sdc
	! CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=$(BUILD)/flow/unmatched.sdc $(PNR_RUN) flow/check_flow.tcl \
	  > $(BUILD)/flow/unmatched.log 2>&1
	grep "^FLOW CHECK" $(BUILD)/flow/unmatched.log
	grep -q "re_tkeep" $(BUILD)/flow/unmatched.log

check-floorplan: $(PLACE_DIR)/$(CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(CHECK_STAGE).def $(addprefix --lef ,$(KIT_LEFS))

# The check must fail on a layout whose LLR bank 2 is turned by 90 degrees.
check-floorplan-fault: $(PLACE_DIR)/$(CHECK_STAGE).odb
	mkdir -p $(BUILD)/flow
	sed -E '/^ +- u_llr_bank_2\.u_macro /s/\) N ;/) E ;/' $(PLACE_DIR)/$(CHECK_STAGE).def > $(BUILD)/flow/turned_macro.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/flow/turned_macro.def $(addprefix --lef ,$(KIT_LEFS)) \
	  | tee $(BUILD)/flow/turned_macro.log
	grep -q "u_llr_bank_2.u_macro is turned E" $(BUILD)/flow/turned_macro.log

# The routed layout against the same targets, and the SLVT share.
check-routed: $(CHECK_ROUTE_DIR)/10_final.odb
	python3 scripts/check_floorplan.py --routed --def $(CHECK_ROUTE_DIR)/10_final.def $(addprefix --lef ,$(KIT_LEFS)) \
	  --limits $(FLOORPLAN_LIMITS)

# The SLVT count must fail on a layout whose LVT cells are all swapped to SLVT.
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
check-slvt-fault: $(PLACE_DIR)/$(CHECK_STAGE).odb
	mkdir -p $(BUILD)/flow
	sed -E '/^ +- /s/(_ASAP7_75t)_L /\1_SL /' $(PLACE_DIR)/$(CHECK_STAGE).def > $(BUILD)/flow/slvt_swap.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/flow/slvt_swap.def $(addprefix --lef ,$(KIT_LEFS) $(SLVT_LEF)) \
	  | tee $(BUILD)/flow/slvt_swap.log
	grep -q "SLVT share .* over 32%" $(BUILD)/flow/slvt_swap.log

check-crossbar-routes: $(CHECK_ROUTE_DIR)/10_final.odb
	python3 scripts/check_crossbar_routes.py --def $(CHECK_ROUTE_DIR)/10_final.def $(addprefix --lef ,$(KIT_LEFS))

# The route check must fail on crossbar nets that detour far from their Manhattan length.
check-crossbar-routes-fault:
	mkdir -p $(BUILD)/flow
	! python3 scripts/check_crossbar_routes.py --def tests/cases/crossbar_detour.def $(addprefix --lef ,$(KIT_LEFS)) \
	  | tee $(BUILD)/flow/crossbar_detour.log
	grep -q "^CROSSBAR ROUTES FAIL: median ratio" $(BUILD)/flow/crossbar_detour.log
	sed 's/u_llr_bank_2\.u_macro/u_llr_bank_2.u_ram/g' tests/cases/crossbar_detour.def > $(BUILD)/flow/crossbar_no_bank.def
	! python3 scripts/check_crossbar_routes.py --def $(BUILD)/flow/crossbar_no_bank.def $(addprefix --lef ,$(KIT_LEFS)) \
	  | tee $(BUILD)/flow/crossbar_no_bank.log
	grep -q "bank u_llr_bank_2.u_macro is missing" $(BUILD)/flow/crossbar_no_bank.log

equiv: $(BUILD)/equiv/$(EQUIV_STAGE)/verdict

ci-flow:
	$(MAKE) flow-check flow-check-fault check-floorplan check-floorplan-fault check-slvt-fault \
	  check-crossbar-routes-fault CHECK_STAGE=5_scan_stitch
	$(MAKE) equiv EQUIV_STAGE=5_scan_stitch

# ============================================================================
# VERIFICATION AND CI
# ============================================================================
SIGNOFF_CONFIG := signoff/pdcch.toml
SIGNOFF_CORES ?= 8

# A sign-off run passes here only with its verdict line and no failed group.
# $(1) configuration, $(2) options, $(3) run name
define signoff_run
	mkdir -p $(BUILD)/signoff
	signoff run $(1) $(2) --out $(BUILD)/signoff/$(3) -j $(SIGNOFF_CORES) \
	  | tee $(BUILD)/signoff/$(3).log
	grep -q "^SIGNOFF \(PARTIAL\|OPEN\|PASS\)" $(BUILD)/signoff/$(3).log
	! grep -q "^FAIL" $(BUILD)/signoff/$(3).log
endef

.PHONY: bench model-check early ci
bench:
	$(call signoff_run,$(SIGNOFF_CONFIG),--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage,ci-bench)

model-check:
	mkdir -p $(BUILD)/model
	verilator --binary --timing -j $(THREADS) --top-module pdcch_model_check -Mdir $(BUILD)/model/obj \
	  model/pdcch_model.sv model/pdcch_model_check.sv > $(BUILD)/model/build.log 2>&1 \
	  || { tail -n 20 $(BUILD)/model/build.log; exit 1; }
	$(BUILD)/model/obj/Vpdcch_model_check | tee $(BUILD)/model/check.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/model/check.log

early: $(PLACE_DIR)/5_scan_stitch.odb
	$(call signoff_run,$(SIGNOFF_CONFIG),--early $(PLACE_DIR)/5_scan_stitch.def,early)

ci: model-check bench eco-bench grade-design hash-check sram-read-check ci-flow early cell-report-fault \
  power-split-fault map-spares-fault

# ============================================================================
# SIGN-OFF
# ============================================================================
# make signoff rebuilds release 1.1's layout, the ECO of release 1.2 on it and the
# 1.2 GHz grade, runs the whole sign-off command on each, one after the other,
# with the project's own checks on the ECO's and the grade's layouts beside them,
# and writes both hand-off folders. Every step runs even after a failure, and the
# target passes only with SIGNOFF PASS from all three configurations and every own
# check passing.
# RECORD=1 renews runs/signoff.csv, and RELEASE=1 applies the release bars.
OWN_CHECKS := check-routed check-crossbar-routes check-abstract scan-sim scan-capture-sim reset-sim hash-check sram-read-check
SIGNOFF_FLAGS := $(if $(RECORD),--record) $(if $(RELEASE),--release)

# $(1) configuration, $(2) run name
define signoff_whole
	signoff run $(1) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(2) -j $(SIGNOFF_CORES) \
	  | tee $(BUILD)/signoff/$(2).log || status=1; \
	grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$(2).log || status=1
endef

.PHONY: signoff
signoff:
	$(MAKE) route gds views eco-route eco-gds eco-views grade-gds grade-all-views
	$(MAKE) equiv grade-equiv EQUIV_STAGE=5_scan_stitch
	mkdir -p $(BUILD)/signoff
	status=0; \
	{ $(MAKE) eco-own-checks > $(BUILD)/signoff/eco-own-checks.log 2>&1; echo $$? > $(BUILD)/signoff/eco-own-checks.status; \
	  $(MAKE) grade-own-checks > $(BUILD)/signoff/grade-own-checks.log 2>&1; } & checks=$$!; \
	$(call signoff_whole,$(SIGNOFF_CONFIG),$(TOP)); \
	$(call signoff_whole,$(ECO_CONFIG),pdcch-eco); \
	$(call signoff_whole,$(GRADE_CONFIG),pdcch_1g2); \
	wait $$checks || status=1; \
	grep -qx 0 $(BUILD)/signoff/eco-own-checks.status || status=1; \
	$(MAKE) scan-enable-timing scan-enable-timing-fault > $(BUILD)/signoff/scan-enable-timing.log 2>&1 \
	  && echo "scan enable timing of 1.1 and 1.2: pass" || { echo "scan enable timing of 1.1 and 1.2: FAIL"; status=1; }; \
	cat $(ECO_DIR)/own_checks.txt $(GRADE_DIR)/own_checks.txt; \
	$(MAKE) eco-handoff > $(BUILD)/signoff/eco-handoff.log 2>&1 || { echo "eco handoff: FAIL"; status=1; }; \
	$(MAKE) grade-handoff > $(BUILD)/signoff/grade-handoff.log 2>&1 || { echo "grade handoff: FAIL"; status=1; }; \
	exit $$status

# ============================================================================
# ECO
# ============================================================================
include eco/status_saturate/eco.mk

# ============================================================================
# SPEED GRADE
# ============================================================================
include grade/1g2/grade.mk

# ============================================================================
# SCAN ENABLE TIMING
# ============================================================================
# Sign-off holds scan_en by case analysis in both modes, and the flow of
# releases 1.1 and 1.2 times it only into core_clk registers. So the tester's
# change between shift and capture is timed here on both routed layouts, at SS
# and FF, with each sign-off run's parasitics, in shift mode with scan_en free.
SCAN_TIMING_DIR := $(BUILD)/scan_timing
SCAN_TIMING_LAYOUTS = pdcch:$(ROUTE_DIR)/10_final.odb pdcch-eco:$(ECO_ROUTE)/10_final.odb
SCAN_TIMING_SPEF_NAMES := slow:SS fast:FF

.PHONY: scan-enable-timing scan-enable-timing-fault
scan-enable-timing: flow/scan_enable_timing.tcl constraints/pdcch_shift.sdc
	mkdir -p $(SCAN_TIMING_DIR)
	status=0; \
	for layout in $(SCAN_TIMING_LAYOUTS); do \
	  for corner in $(SCAN_TIMING_SPEF_NAMES); do \
	    log=$(SCAN_TIMING_DIR)/$${layout%%:*}_$${corner%%:*}.log; \
	    SCAN_TIMING_CORNER=$${corner%%:*} SCAN_TIMING_DB=$${layout#*:} SCAN_TIMING_SDC=constraints/pdcch_shift.sdc \
	      SCAN_TIMING_SPEF=$(BUILD)/signoff/$${layout%%:*}/parasitics/$${corner#*:}.spef \
	      $(PNR_RUN) flow/scan_enable_timing.tcl > $$log 2>&1 || status=1; \
	    echo "$${layout%%:*}:"; grep "^scan enable timing: \|rror" $$log || status=1; \
	  done; \
	done; exit $$status

# A tester that changes scan_en too late and too early must fail the timing.
scan-enable-timing-fault: $(ROUTE_DIR)/10_final.odb flow/scan_enable_timing.tcl
	mkdir -p $(SCAN_TIMING_DIR)
	! SCAN_TIMING_CORNER=slow SCAN_TIMING_DB=$(ROUTE_DIR)/10_final.odb SCAN_TIMING_SPEF=$(ROUTE_DIR)/10_final.spef \
	  SCAN_TIMING_SDC="constraints/pdcch_shift.sdc tests/cases/scan_enable_timing/late_enable.sdc" \
	  $(PNR_RUN) flow/scan_enable_timing.tcl > $(SCAN_TIMING_DIR)/late_enable.log 2>&1
	grep -q "^scan enable timing: ring_clk SE flop .* -[0-9.]* .* -[0-9.]*$$" $(SCAN_TIMING_DIR)/late_enable.log
	grep -q "^scan enable timing: FAIL$$" $(SCAN_TIMING_DIR)/late_enable.log
