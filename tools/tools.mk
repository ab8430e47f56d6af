# SYNTHESIS
SYNTH := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_HOOKS := tools/laypnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -exit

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

# PRESENCE
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) openroad verilator python3 signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION); $(PNR_VERSION); $(EQUIV_VERSION)"
