# simulation checks of the netlist and the RTL, run by Poppy

SIM_THREADS ?= 4
MACRO_MODELS = $(sort $(wildcard models/fake*.sv))
POPPY_CELLS = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) -v $(SIM_CELLS)

# cell models
# The kit ships its models in RVT only, so the LVT and SLVT cells are
# renamed copies.
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS = $(SIM_DIR)/asap7_cells.v

$(SIM_CELLS): $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	@for vt in R L SL; do \
	  for model in $^; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model; \
	  done; \
	done > $@.new
	@mv $@.new $@

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(OWN_NETLIST)
SCAN_CHAIN_FILE ?= $(BUILD_DIR)/reports/place.scan_chains.tsv

check-scan-shift: $(SIM_CELLS)
	$(call own_check,scan_shift,$(SCAN_NETLIST),\
	  $(call need,$(SCAN_NETLIST)) && $(call need,$(SCAN_CHAIN_FILE)) && \
	  chains=$$(python3 scripts/scan_chains.py $(SCAN_CHAIN_FILE) --netlist $(SCAN_NETLIST)) && \
	  $(POPPY_CELLS) $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb $$chains)

# control outputs after reset, netlist and RTL from X
RESET_NETLIST ?= $(OWN_NETLIST)
RESET_RTL_LIST ?= $(BUILD_DIR)/rtl.f

check-reset-netlist: $(SIM_CELLS)
	$(call own_check,reset_netlist,$(RESET_NETLIST),\
	  $(call need,$(RESET_NETLIST)) && \
	  $(POPPY_CELLS) $(MACRO_MODELS) $(RESET_NETLIST) tests/reset_x_tb.sv --top reset_x_tb +label=$(notdir $(RESET_NETLIST)))

check-reset-rtl: $(SIM_CELLS) $(RESET_RTL_LIST)
	$(call own_check,reset_rtl,rtl,\
	  $(POPPY_CELLS) $(MACRO_MODELS) -f $(RESET_RTL_LIST) tests/reset_x_tb.sv --top reset_x_tb +label=rtl)

# indices at and above SLOTS, RTL at 768 slots
INDEX_RANGE_LIST ?= $(BUILD_DIR)/rtl.f

check-index-range: $(SIM_CELLS) $(INDEX_RANGE_LIST)
	$(call own_check,index_range,rtl,\
	  $(POPPY_CELLS) $(MACRO_MODELS) -f $(INDEX_RANGE_LIST) tests/index_range_tb.sv --top index_range_tb)

.PHONY: check-scan-shift check-reset-netlist check-reset-rtl check-index-range
