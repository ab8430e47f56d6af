# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_HOOKS := tools/laypnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit
# Procedures of the router's own that an ECO's layout script calls
ECO_HOOKS := tools/laypnr_eco.tcl

# EQUIVALENCE
# eqcheck refuses paths through links and inputs in its own folder, so each job
# runs in the real build folder with its inputs one level below.
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_STAGE ?= 6_place
EQUIV_JOB = $(BUILD_REAL)/equiv/$(EQUIV_STAGE)
EQUIV_WALL_S := 1800

$(FLOW_STAMPS)/eqcheck_$(EQUIV_STAGE).sum: $(PLACE_DIR)/$(EQUIV_STAGE).v $(SYNTH_NETLIST) $(RTL_FILES) \
    tools/eqcheck_job.py FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(EQUIV_VERSION))

$(BUILD)/equiv/$(EQUIV_STAGE)/verdict: $(FLOW_STAMPS)/eqcheck_$(EQUIV_STAGE).sum
	rm -rf $(EQUIV_JOB)
	mkdir -p $(EQUIV_JOB)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_JOB)/in/ref.found -o $(EQUIV_JOB)/in/ref.v $(RTL_LIST_FLAG) \
	  2> $(EQUIV_JOB)/ref.log
	python3 tools/eqcheck_job.py --netlist $(PLACE_DIR)/$(EQUIV_STAGE).v --findings $(EQUIV_JOB)/in/ref.found \
	  --hints $(SYNTH_DIR)/hints --job $(EQUIV_JOB) --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --clock core_clk --clock ring_clk --remove-port scan_out --constant scan_en=0 \
	  --wall $(EQUIV_WALL_S) --threads $(THREADS)
	cd $(EQUIV_JOB) && $(EQUIV) --config job.yaml > eqcheck.out 2>&1 || { tail -n 20 eqcheck.out; exit 1; }
	grep -h "Verdict" $(EQUIV_JOB)/eqcheck.out | tee $@

# SIMULATION
# The kit has cell models for RVT only. The LVT and SLVT cells are logically the
# same, so their models are the RVT files with the cell names changed.
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)
SIM_THREADS := 2
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
SIM_CELL_MODELS := $(wildcard $(call settings,platform_dir)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SIM_MACRO_MODELS := $(wildcard tb/macros/*.v)
# The RTL that the simulations run, kept apart from RTL_FILE_LIST so that pointing
# them at a patched copy never touches the synthesis of the frozen sources
SIM_RTL_LIST ?= $(RTL_FILE_LIST)

# NETLIST CELL MODELS
# Flop and latch outputs get 10 ps in the models that netlists run with. With a
# zero-delay clock tree a flop deeper in the tree would otherwise take its
# neighbour's new value, so a scan chain would seem shorter than it is and a
# reset could seem to reach a register one edge early.
NETLIST_CELLS := $(BUILD)/netlist_cells

$(NETLIST_CELLS)/cells.f: $(SIM_CELL_MODELS) FORCE
	mkdir -p $(@D)/cells
	for model in $(SIM_CELL_MODELS); do \
	  for vt in R L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' \
	      $$model > $(@D)/cells/$${vt}_$$(basename $$model); \
	  done; \
	done
	printf -- '-v %s\n' $(@D)/cells/*.v > $@

# RESET SIMULATION
RESET_SIM_DIR := $(BUILD)/resetsim
RESET_SIM_NETLIST ?= $(BUILD)/route/10_final.v
RESET_SIM_TB := tb/reset_x_tb.sv

$(RESET_SIM_DIR)/rtl.f: $(SIM_RTL_LIST) $(RESET_SIM_TB) FORCE
	mkdir -p $(@D)
	{ cat $(SIM_RTL_LIST); printf -- '-v %s\n' $(SIM_CELL_MODELS); \
	  printf '%s\n' $(SIM_MACRO_MODELS) $(RESET_SIM_TB); } > $@

$(RESET_SIM_DIR)/netlist.f: $(RESET_SIM_NETLIST) $(RESET_SIM_TB) $(NETLIST_CELLS)/cells.f FORCE
	mkdir -p $(@D)
	{ cat $(NETLIST_CELLS)/cells.f; printf '%s\n' $(SIM_MACRO_MODELS) $(RESET_SIM_NETLIST) $(RESET_SIM_TB); } > $@

# $(1) file list, $(2) log, $(3) options
define reset_sim_run
	$(SIM_RUN) $(3) -f $(RESET_SIM_DIR)/$(1).f --top reset_x_tb > $(RESET_SIM_DIR)/$(2).log 2>&1 \
	  || { grep -H -e "^RESET X" -e "^ERROR" $(RESET_SIM_DIR)/$(2).log | head -n 12; exit 1; }
	grep -H -e "^RESET X" -e ": unknown in" $(RESET_SIM_DIR)/$(2).log
	grep -q "^RESET X PASS" $(RESET_SIM_DIR)/$(2).log
endef

.PHONY: reset-sim reset-sim-fault
reset-sim: $(RESET_SIM_DIR)/rtl.f $(RESET_SIM_DIR)/netlist.f
	$(call reset_sim_run,rtl,rtl,)
	$(call reset_sim_run,rtl,rtl_ready_low,+cce_ready_low)
	$(call reset_sim_run,netlist,netlist,-nospecify)
	$(call reset_sim_run,netlist,netlist_ready_low,-nospecify +cce_ready_low)

# The check must fail on a netlist whose core reset synchronizer drives nothing,
# on RTL whose re_tready ignores the core reset until the next clock edge, and,
# with cce_ready low, on RTL whose output valid register has lost its reset.
reset-sim-fault: $(RESET_SIM_DIR)/rtl.f $(RESET_SIM_DIR)/netlist.f
	sed '/u_core_reset_sync\.stage_q\[1\]/,/;/s/\.QN([^)]*)/.QN()/' $(RESET_SIM_NETLIST) > $(RESET_SIM_DIR)/cut_reset.v
	! cmp -s $(RESET_SIM_NETLIST) $(RESET_SIM_DIR)/cut_reset.v
	sed 's#^$(RESET_SIM_NETLIST)$$#$(RESET_SIM_DIR)/cut_reset.v#' $(RESET_SIM_DIR)/netlist.f > $(RESET_SIM_DIR)/cut_reset.f
	! $(SIM_RUN) -nospecify -f $(RESET_SIM_DIR)/cut_reset.f --top reset_x_tb > $(RESET_SIM_DIR)/cut_reset.log 2>&1
	grep "^RESET X FAIL" $(RESET_SIM_DIR)/cut_reset.log
	grep -q "re_tready is x at core cycle 0 " $(RESET_SIM_DIR)/cut_reset.log
	sed 's/^\(  assign re_tready = ingest_tready\) & core_rst_sync_n;/\1;/' rtl/pdcch.sv > $(RESET_SIM_DIR)/no_ready_reset.sv
	! cmp -s rtl/pdcch.sv $(RESET_SIM_DIR)/no_ready_reset.sv
	sed 's#^rtl/pdcch.sv$$#$(RESET_SIM_DIR)/no_ready_reset.sv#' $(RESET_SIM_DIR)/rtl.f > $(RESET_SIM_DIR)/no_ready_reset.f
	! $(SIM_RUN) -f $(RESET_SIM_DIR)/no_ready_reset.f --top reset_x_tb > $(RESET_SIM_DIR)/no_ready_reset.log 2>&1
	grep "^RESET X FAIL" $(RESET_SIM_DIR)/no_ready_reset.log
	grep -q "re_tready is 1 at .* after the core reset was asserted" $(RESET_SIM_DIR)/no_ready_reset.log
	sed 's/^      out_valid <= 1.b0;/      out_valid <= out_load || (out_valid \&\& !cce_ready);/' rtl/pdcch_crossbar.sv \
	  > $(RESET_SIM_DIR)/no_valid_reset.sv
	! cmp -s rtl/pdcch_crossbar.sv $(RESET_SIM_DIR)/no_valid_reset.sv
	sed 's#^rtl/pdcch_crossbar.sv$$#$(RESET_SIM_DIR)/no_valid_reset.sv#' $(RESET_SIM_DIR)/rtl.f > $(RESET_SIM_DIR)/no_valid_reset.f
	! $(SIM_RUN) +cce_ready_low -f $(RESET_SIM_DIR)/no_valid_reset.f --top reset_x_tb > $(RESET_SIM_DIR)/no_valid_reset.log 2>&1
	grep "^RESET X FAIL" $(RESET_SIM_DIR)/no_valid_reset.log
	grep -q "cce_valid is x at core cycle" $(RESET_SIM_DIR)/no_valid_reset.log

# SCAN SHIFT SIMULATION
SCAN_SIM_DIR := $(BUILD)/scansim
SCAN_SIM_TB := tb/scan_shift_tb.sv
SCAN_SIM_TIMEOUT_S := 1800
NETLIST ?= $(BUILD)/route/10_final.v
# The chains are put in their final order on the clock tree.
SCAN_CHAINS ?= $(BUILD)/route/7_cts.chains

# $(1) netlist, $(2) run name
define scan_sim_list
	test -s $(1) || { echo "missing netlist $(1)"; exit 1; }
	test -s $(SCAN_CHAINS) || { echo "missing chain list $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_SIM_DIR)
	{ cat $(NETLIST_CELLS)/cells.f; printf '%s\n' $(SIM_MACRO_MODELS) $(1) $(SCAN_SIM_TB); } > $(SCAN_SIM_DIR)/$(2).f
endef

# $(1) run name
scan_sim_run = timeout $(SCAN_SIM_TIMEOUT_S) $(SIM_RUN) -nospecify -f $(SCAN_SIM_DIR)/$(1).f \
  --top scan_shift_tb +chains=$(SCAN_CHAINS) > $(SCAN_SIM_DIR)/$(1).log 2>&1

.PHONY: scan-sim scan-sim-fault
scan-sim: $(NETLIST_CELLS)/cells.f
	$(call scan_sim_list,$(NETLIST),netlist)
	$(call scan_sim_run,netlist) || { grep -h "^chain\|^SCAN SHIFT" $(SCAN_SIM_DIR)/netlist.log \
	  || tail -n 20 $(SCAN_SIM_DIR)/netlist.log; exit 1; }
	grep -h "^chain\|^SCAN SHIFT" $(SCAN_SIM_DIR)/netlist.log
	grep -q "^SCAN SHIFT PASS: 16 chains$$" $(SCAN_SIM_DIR)/netlist.log

# The check must fail on a netlist whose chain 3 skips two flops. The chain keeps
# its inversion, so only its length tells the fault.
SCAN_FAULT := --chain 3 --position 100 --skip 2

scan-sim-fault: $(NETLIST_CELLS)/cells.f
	mkdir -p $(SCAN_SIM_DIR)
	python3 scripts/scan_fault.py --netlist $(NETLIST) $(SCAN_FAULT) --out $(SCAN_SIM_DIR)/skipped_flops.v
	$(call scan_sim_list,$(SCAN_SIM_DIR)/skipped_flops.v,skipped_flops)
	! $(call scan_sim_run,skipped_flops)
	grep -h "^chain\|^SCAN SHIFT" $(SCAN_SIM_DIR)/skipped_flops.log
	grep -q "^SCAN SHIFT FAIL: 1 of 16 chains$$" $(SCAN_SIM_DIR)/skipped_flops.log
	grep -Eq "^chain +3: the stream comes back after [0-9]+ cycles" $(SCAN_SIM_DIR)/skipped_flops.log

# SCAN CAPTURE SIMULATION
SCAN_CAPTURE_DIR := $(BUILD)/scancapture
SCAN_CAPTURE_TB := tb/scan_capture_tb.sv

$(SCAN_CAPTURE_DIR)/netlist.f: $(NETLIST_CELLS)/cells.f FORCE
	test -s $(NETLIST) || { echo "missing netlist $(NETLIST)"; exit 1; }
	test -s $(SCAN_CHAINS) || { echo "missing chain list $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(@D)
	{ cat $(NETLIST_CELLS)/cells.f; printf '%s\n' $(SIM_MACRO_MODELS) $(NETLIST) $(SCAN_CAPTURE_TB); } > $@

# $(1) run name, $(2) options
scan_capture_run = timeout $(SCAN_SIM_TIMEOUT_S) $(SIM_RUN) -nospecify $(2) -f $(SCAN_CAPTURE_DIR)/netlist.f \
  --top scan_capture_tb +chains=$(SCAN_CHAINS) > $(SCAN_CAPTURE_DIR)/$(1).log 2>&1

.PHONY: scan-capture-sim scan-capture-sim-fault
scan-capture-sim: $(SCAN_CAPTURE_DIR)/netlist.f
	$(call scan_capture_run,netlist,) || { grep -h "^chain\|^[a-z]* capture: \|^SCAN CAPTURE" $(SCAN_CAPTURE_DIR)/netlist.log \
	  || tail -n 20 $(SCAN_CAPTURE_DIR)/netlist.log; exit 1; }
	grep -h "^[a-z]* capture: \|^SCAN CAPTURE" $(SCAN_CAPTURE_DIR)/netlist.log
	grep -q "^SCAN CAPTURE PASS: " $(SCAN_CAPTURE_DIR)/netlist.log

# The check must fail when the ring capture pulses core_clk as well, which changes
# core bits while the core capture before it stays correct. It must also fail when
# scan_en stays high through both captures, so that the pulsed flops shift instead
# of taking D.
scan-capture-sim-fault: $(SCAN_CAPTURE_DIR)/netlist.f
	! $(call scan_capture_run,both_clocks,+both_clocks_in_ring_capture)
	grep -h "FAIL" $(SCAN_CAPTURE_DIR)/both_clocks.log
	grep -q "^SCAN CAPTURE FAIL: [1-9][0-9]* checks failed$$" $(SCAN_CAPTURE_DIR)/both_clocks.log
	! grep -q "^chain .*: core capture.*FAIL$$" $(SCAN_CAPTURE_DIR)/both_clocks.log
	grep -Eq "^chain +[0-9]+: ring capture, .* [1-9][0-9]* changed, .*FAIL$$" $(SCAN_CAPTURE_DIR)/both_clocks.log
	! $(call scan_capture_run,scan_en_high,+scan_en_high_in_capture)
	grep -h "FAIL" $(SCAN_CAPTURE_DIR)/scan_en_high.log
	grep -q "^SCAN CAPTURE FAIL: 2 checks failed$$" $(SCAN_CAPTURE_DIR)/scan_en_high.log
	grep -q "^core capture: no pulsed flop took D, FAIL$$" $(SCAN_CAPTURE_DIR)/scan_en_high.log
	grep -q "^ring capture: no pulsed flop took D, FAIL$$" $(SCAN_CAPTURE_DIR)/scan_en_high.log

# PRESENCE
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM) openroad verilator python3 signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION); $(SIM_VERSION)"

# HASHING CARRY-OVER CHECK
# The bench's runs again with tb/pdcch_hash_check.sv bound into the candidate unit.
# The sign-off's bench may not reach inside the design, so this check runs beside it.
HASH_CHECK_DIR := $(BUILD)/hashcheck
BENCH_ROOT ?= .
DESIGN_JSON ?= design.json
HASH_CHECK_TB := $(addprefix $(BENCH_ROOT)/,model/pdcch_model.sv tb/pdcch_tb_pkg.sv tb/pdcch_tb.sv) tb/pdcch_hash_check.sv

.PHONY: hash-check
hash-check:
	mkdir -p $(HASH_CHECK_DIR)
	{ cat $(SIM_RTL_LIST); printf -- '-v %s\n' $(SIM_CELL_MODELS); \
	  printf '%s\n' $(SIM_MACRO_MODELS) $(HASH_CHECK_TB); } > $(HASH_CHECK_DIR)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) \
	  > $(HASH_CHECK_DIR)/runs.txt
	run=0; while read -r args; do \
	  run=$$((run + 1)); \
	  $(SIM_RUN) -f $(HASH_CHECK_DIR)/files.f --top pdcch_tb $$args +period_ns=0.941 \
	    > $(HASH_CHECK_DIR)/run$$run.log 2>&1 \
	    || { echo "hash check: run $$run ($$args) failed"; grep -h -A1 "^ERROR" $(HASH_CHECK_DIR)/run$$run.log | head -n 6; exit 1; }; \
	  grep -q "^BENCH PASS" $(HASH_CHECK_DIR)/run$$run.log || { echo "hash check: run $$run ($$args) ended without BENCH PASS"; exit 1; }; \
	done < $(HASH_CHECK_DIR)/runs.txt
	echo "hash check: $$(wc -l < $(HASH_CHECK_DIR)/runs.txt) runs passed"

# SRAM READ DATA CHECK
# The bench's runs again with tb/pdcch_sram_read_check.sv bound into the SRAM wrappers, which makes
# read data unknown outside the cycle after a read, and into the top, which fails on unknown bits in
# a CCE beat. The gated macros hold their last word, so the plain bench would pass a register that
# loads a cycle late. The sign-off's bench may not reach inside the design, so this runs beside it.
SRAM_READ_CHECK_DIR ?= $(BUILD)/sramreadcheck
SRAM_READ_CHECK_TB := $(addprefix $(BENCH_ROOT)/,model/pdcch_model.sv tb/pdcch_tb_pkg.sv tb/pdcch_tb.sv) \
  tb/pdcch_sram_read_check.sv

.PHONY: sram-read-check sram-read-check-fault
sram-read-check:
	mkdir -p $(SRAM_READ_CHECK_DIR)
	{ cat $(SIM_RTL_LIST); printf -- '-v %s\n' $(SIM_CELL_MODELS); \
	  printf '%s\n' $(SIM_MACRO_MODELS) $(SRAM_READ_CHECK_TB); } > $(SRAM_READ_CHECK_DIR)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON) \
	  > $(SRAM_READ_CHECK_DIR)/runs.txt
	run=0; while read -r args; do \
	  run=$$((run + 1)); \
	  $(SIM_RUN) -f $(SRAM_READ_CHECK_DIR)/files.f --top pdcch_tb $$args +period_ns=0.941 \
	    > $(SRAM_READ_CHECK_DIR)/run$$run.log 2>&1 \
	    || { echo "sram read check: run $$run ($$args) failed"; grep -h -m 3 -A1 "^ERROR" $(SRAM_READ_CHECK_DIR)/run$$run.log; exit 1; }; \
	  grep -q "^BENCH PASS" $(SRAM_READ_CHECK_DIR)/run$$run.log \
	    || { echo "sram read check: run $$run ($$args) ended without BENCH PASS"; \
	         grep -h -m 6 -e "^ERROR" -e "^BENCH" $(SRAM_READ_CHECK_DIR)/run$$run.log; exit 1; }; \
	done < $(SRAM_READ_CHECK_DIR)/runs.txt
	echo "sram read check: $$(wc -l < $(SRAM_READ_CHECK_DIR)/runs.txt) runs passed"

# The check must fail on RTL whose equalizer loads each scale a cycle late. The scale has a cycle
# to spare and the estimate memory is idle in that cycle, so the plain bench passes that RTL.
SRAM_READ_FAULT := tests/cases/faults/late_read_load.patch
SRAM_READ_FAULT_DIR := $(BUILD)/sramreadfault

sram-read-check-fault:
	rm -rf $(SRAM_READ_FAULT_DIR)
	mkdir -p $(SRAM_READ_FAULT_DIR)
	cp -r rtl $(SRAM_READ_FAULT_DIR)/rtl
	patch -d $(SRAM_READ_FAULT_DIR) -p1 --no-backup-if-mismatch < $(SRAM_READ_FAULT)
	sed 's#^rtl/#$(SRAM_READ_FAULT_DIR)/rtl/#' $(RTL_FILE_LIST) > $(SRAM_READ_FAULT_DIR)/files.f
	! $(MAKE) --no-print-directory sram-read-check SIM_RTL_LIST=$(SRAM_READ_FAULT_DIR)/files.f \
	  SRAM_READ_CHECK_DIR=$(SRAM_READ_FAULT_DIR)/check > $(SRAM_READ_FAULT_DIR)/check.log 2>&1
	grep -h "^sram read check\|^ERROR\|^BENCH" $(SRAM_READ_FAULT_DIR)/check.log
	grep -q "^sram read check: run 1 (+test=workload) failed" $(SRAM_READ_FAULT_DIR)/check.log
	grep -q "unknown bits in a CCE beat" $(SRAM_READ_FAULT_DIR)/check.log
