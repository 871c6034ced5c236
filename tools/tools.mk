# libraries at SS: LVT first, macros last
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
SYNTH_LIBS := $(SS_LIBS) $(MACRO_LIBS)

# synthesis
SYNTH_SDC ?= constraints/$(BLOCK)_func.sdc
INPUTS_synth = $(BUILD_DIR)/rtl.f $(RTL_FILES) tools/synth.tcl $(SDC_FILES)

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(BUILD_DIR)/reports
	@echo "synthesis of $(BLOCK)"
	@LIB_FILES="$(SYNTH_LIBS)" RTL_LIST=$(BUILD_DIR)/rtl.f SDC_FILE=$(SYNTH_SDC) \
	  gatesyn --run-record $(BUILD_DIR)/reports/synth_run.json tools/synth.tcl > $(BUILD_DIR)/reports/synth.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/reports/synth.log; exit 1; }
	@grep -E "FLOW-04[0-6]" $(BUILD_DIR)/reports/synth.log || true

$(BUILD_DIR)/1_synth.cells: $(BUILD_DIR)/1_synth.v

# netlist of a layout stage
$(BUILD_DIR)/%.v: $(BUILD_DIR)/%.odb tools/write_netlist.tcl
	DB=$< NETLIST=$@ laypnr -exit -no_splash tools/write_netlist.tcl > $(BUILD_DIR)/reports/$*_netlist.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/reports/$*_netlist.log; exit 1; }

# equivalence of a netlist with the RTL
# The reference and the netlist copy lose scan_out, which the RTL ties low,
# and the netlist's copies of clock gates are merged back into their gates,
# since eqcheck pairs no register across copies of a gate.
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
EQUIV_NETLIST ?= $(BUILD_DIR)/3_place.v
EQUIV_DIR = $(BUILD_DIR)/eqcheck
EQUIV_RESULT = $(EQUIV_DIR)/equivalent
EQUIV_BUDGET_S ?= 1800
INPUTS_eqcheck = $(EQUIV_NETLIST) $(BUILD_DIR)/1_synth.v $(BUILD_DIR)/rtl.f $(RTL_FILES) tools/eqcheck.yaml tools/drop_outputs.py \
  tools/merge_gate_copies.py

$(EQUIV_RESULT): $(STAMPS)/eqcheck.sha256
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(BLOCK) $(addprefix --lib ,$(SYNTH_LIBS)) -f $(BUILD_DIR)/rtl.f --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top $(BLOCK) --port scan_out
	python3 tools/merge_gate_copies.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/net.v
	cp -r $(BUILD_DIR)/1_synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@TOP@|$(BLOCK)|g' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,\]|]|' tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1 \
	  || { status=$$?; tail -5 eqcheck.out; echo "eqcheck: exit $$status" >&2; exit 1; }
	grep -h "Verdict" $(EQUIV_DIR)/eqcheck.out
	touch $@

# simulation
# One bench run on the RTL in four states, for example
# make sim SIM_RUN='+test=credit' SIM_SEED=3
SIM_DIR = build/sim
SIM_RUN ?= +test=workload
SIM_SEED ?= 1
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["clocks"][0]["period_ns"])')

$(SIM_DIR)/bench.f: $(DESIGN) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, glob; d = json.load(open("$(DESIGN)")); b = d["bench"]; \
	  incs = (d.get("inc") or []) + (b.get("inc") or []); \
	  print("\n".join(["+incdir+" + i for i in incs] + sorted(glob.glob("models/*.sv")) + d["files"] + b["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The kit ships its cell models in RVT only, so the LVT clock gate of the RTL
# takes a renamed run-time copy.
$(SIM_DIR)/kit_cells.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

sim: $(SIM_DIR)/bench.f $(SIM_DIR)/kit_cells.v
	poppy sim -f $< -v $(SIM_DIR)/kit_cells.v --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(SIM_SEED) \
	  $(SIM_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(SIM_DIR)/sim.log 2>&1 || { tail -20 $(SIM_DIR)/sim.log; exit 1; }
	@tail -1 $(SIM_DIR)/sim.log | grep -x "BENCH PASS"

.PHONY: sim
