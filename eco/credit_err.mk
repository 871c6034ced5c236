# metal-only ECO credit_err
# The patch is applied to a copy of the sources in the base ECO's build
# folder, and that copy is synthesized with the project's synthesis script,
# for sign-off's equivalence check. Each revision then connects spare cells
# of its 1.3 layout (7_eco) to build the change (8_eco): no cell is added,
# removed, resized or moved, and only M2 to M4 and the vias V1 to V3 change. The 1.3
# sources, flow and layouts stay as they are.
CREDIT_ERR_DIR := build/$(BLOCK)_credit_err
CREDIT_ERR_SRC := $(CREDIT_ERR_DIR)/src
CREDIT_ERR_SYNTH := $(CREDIT_ERR_DIR)/synth
CREDIT_ERR_PATCH := eco/credit_err.patch
CREDIT_ERR_COPIED := rtl tb model models tests

# patched copy
CREDIT_ERR_SOURCES := $(CREDIT_ERR_PATCH) design.json $(sort $(shell find $(CREDIT_ERR_COPIED) -type f -not -path '*/__pycache__/*'))

$(CREDIT_ERR_DIR)/stamps/source.sha256: $(CREDIT_ERR_SOURCES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CREDIT_ERR_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(CREDIT_ERR_SRC)/design.json: $(CREDIT_ERR_DIR)/stamps/source.sha256 scripts/patched_design.py
	rm -rf $(CREDIT_ERR_SRC).new
	mkdir -p $(CREDIT_ERR_SRC).new
	cp -r $(CREDIT_ERR_COPIED) $(CREDIT_ERR_SRC).new/
	patch -p1 -s --no-backup-if-mismatch -d $(CREDIT_ERR_SRC).new < $(CREDIT_ERR_PATCH)
	python3 scripts/patched_design.py design.json $(CREDIT_ERR_SRC) --folders $(CREDIT_ERR_COPIED) > $(CREDIT_ERR_SRC).new/design.json
	rm -rf $(CREDIT_ERR_SRC)
	mv $(CREDIT_ERR_SRC).new $(CREDIT_ERR_SRC)

eco-source: $(CREDIT_ERR_SRC)/design.json

# The copy is synthesized by the base flow's rule, which redoes it only when
# the content of its inputs changes.
$(CREDIT_ERR_SYNTH)/1_synth.v: $(CREDIT_ERR_SRC)/design.json FORCE
	env -u START_NETLIST $(MAKE) --no-print-directory ECO= REVISION=base DESIGN=$(CREDIT_ERR_SRC)/design.json \
	  BUILD_DIR=$(CREDIT_ERR_SYNTH) synth

eco-synth: $(CREDIT_ERR_SYNTH)/1_synth.v

# the revision's 1.3 layout
# ECO_START_READY = 1 takes it as it stands, for a copy of the project that
# holds only the built files that the ECO stage reads.
ifeq ($(ECO_START_READY),1)
$(ECO_START_DIR)/7_eco.odb $(ECO_START_DIR)/7_eco.spef $(ECO_START_DIR)/7_eco.def:
	@test -f $@
else
$(ECO_START_DIR)/7_eco.odb $(ECO_START_DIR)/7_eco.spef $(ECO_START_DIR)/7_eco.def &: FORCE
	$(MAKE) --no-print-directory ECO= REVISION=$(REVISION) BUILD_DIR=$(ECO_START_DIR) eco
endif

# ECO stage
# The stage stops unless its start database is release 1.3's.
INPUTS_spare_eco = $(ECO_START_DIR)/7_eco.odb $(ECO_START_DIR)/7_eco.spef flow/lib/spare_eco.tcl flow/lib/wires.tcl \
  flow/$(BLOCK)/$(ECO).tcl flow/lib/extract.tcl $(SDC_FILES) $(STAGE_COMMON) $(ROUTE_FILES) $(ROUTE_HOOKS) \
  $(PNR_FILES) $(wildcard tools/final_timing.tcl) tools/eco_routing.tcl
$(BUILD_DIR)/8_eco.odb: $(STAMPS)/spare_eco.sha256
	ECO_NAME=$(ECO) ECO_START=$(ECO_START_DIR) $(PNR) spare_eco

$(BUILD_DIR)/8_eco.def $(BUILD_DIR)/8_eco.spef $(BUILD_DIR)/reports/$(ECO).nets \
  $(BUILD_DIR)/reports/$(ECO).spares.tsv $(BUILD_DIR)/reports/$(ECO).nets.tsv \
  $(BUILD_DIR)/reports/$(ECO).connections.tsv $(BUILD_DIR)/reports/$(ECO).pin_vias.tsv: $(BUILD_DIR)/8_eco.odb
	@test -f $@

eco-spares: $(BUILD_DIR)/8_eco.odb

# Only the touched nets' wires may differ from the start layout's, and
# those of neighbours that the router moved, on M2 to M4 and their vias
# alone, with no via on a cell pin.
ECO_WIRES = $(BUILD_DIR)/reports/eco.wires.txt
ECO_NEIGHBOUR_LAYERS := M2 M3 M4 VIA23 VIA34
$(ECO_WIRES): $(ECO_START_DIR)/7_eco.def $(BUILD_DIR)/8_eco.def $(BUILD_DIR)/reports/$(ECO).nets scripts/def_wires.py
	python3 scripts/def_wires.py $(ECO_START_DIR)/7_eco.def $(BUILD_DIR)/8_eco.def \
	  --allowed $(BUILD_DIR)/reports/$(ECO).nets --neighbours-on $(ECO_NEIGHBOUR_LAYERS) > $@.new \
	  || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@

# checks of the ECO layout
# The chains are the start layout's: the spare flop keeps its scan link. The
# grid's feed points are generated from the ECO layout's DEF, whose grid is
# the start layout's.
SCAN_CHAIN_FILE := $(ECO_START_DIR)/reports/place.scan_chains.tsv
ifneq ($(REVISION),base)
SCAN_CHAIN_FILE := $(BASE_DIR)/reports/place.scan_chains.tsv
endif
SIGNOFF_INPUTS = $(ECO_WIRES) $(POWER_SOURCES) $(CREDIT_ERR_SRC)/design.json $(CREDIT_ERR_SYNTH)/1_synth.v $(MASKS) \
  $(ECO_EXCEPT)

# sign-off's exceptions: every net of the stage's connections that gains or
# loses a via on a cell pin's M1. make ECO=credit_err eco-except writes the
# committed copy, which sign-off holds equal to this one.
ECO_EXCEPT = $(BUILD_DIR)/reports/except.toml
$(ECO_EXCEPT): $(BUILD_DIR)/reports/$(ECO).connections.tsv $(BUILD_DIR)/reports/$(ECO).pin_vias.tsv scripts/eco_except.py
	python3 scripts/eco_except.py $(BUILD_DIR)/reports/$(ECO).connections.tsv $(BUILD_DIR)/reports/$(ECO).pin_vias.tsv -o $@

eco-except: $(ECO_EXCEPT)
	cp $< signoff/$(CONFIG_NAME)_except.toml

# The held layers V4 to M9 of every net, the excepted ones among them, by the
# sign-off command's frozen check with no exception, and the strap faults
# that the main configuration's except lets pass (signoff/pending). Only
# frozen and faults run, so the verdict is PARTIAL when both pass.
HELD_CONFIG = signoff/$(CONFIG_NAME)_held.toml
HELD_OUT = build/signoff/$(CONFIG_NAME)_held
signoff-held: gds $(BUILD_DIR)/8_eco.def
	$(SIGNOFF_ENV) signoff run $(HELD_CONFIG) --only frozen,faults --out $(HELD_OUT)

# hold cells of the ECO layout: the flow's, as in the start layout's last
# hold repair, and the 1.3 ECO stage's, as its report lists them. The spare
# ECO adds none.
HOLD_REPAIRED_DEF = $(ECO_START_DIR)/5_1_grt.def
HOLD_ECO_REPORT = $(ECO_START_DIR)/reports/eco.rpt

# Revision B's chains are the base ECO layout's, which its chain check
# builds first if it is not there.
BASE_NETLIST := build/$(BLOCK)_$(ECO)/$(LAYOUT).v
ifneq ($(REVISION),base)
check-chains: base-eco-netlist
base-eco-netlist:
	env -u START_NETLIST $(MAKE) --no-print-directory ECO=$(ECO) REVISION=base BUILD_DIR=build/$(BLOCK)_$(ECO) $(BASE_NETLIST)
.PHONY: base-eco-netlist
endif

.PHONY: eco-source eco-synth eco-spares eco-except signoff-held
CHAIN_REFERENCE := $(if $(filter-out base,$(REVISION)),--same-as $(BASE_NETLIST))

# masks that change from 1.3
# A layer-by-layer comparison of the two GDS files, which lists every layer
# whose geometry or labels differ.
ifeq ($(ECO_START_READY),1)
$(ECO_START_DIR)/7_eco.gds:
	@test -f $@
else
$(ECO_START_DIR)/7_eco.gds: FORCE
	$(MAKE) --no-print-directory ECO= REVISION=$(REVISION) BUILD_DIR=$(ECO_START_DIR) gds
endif

MASKS := $(BUILD_DIR)/reports/masks.tsv
$(MASKS): $(ECO_START_DIR)/7_eco.gds $(BUILD_DIR)/$(LAYOUT).gds scripts/mask_diff.py
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	$(or $(PYTHON_EXE),python3) scripts/mask_diff.py $(ECO_START_DIR)/7_eco.gds $(BUILD_DIR)/$(LAYOUT).gds \
	  --jobs 4 -o $@ > $(BUILD_DIR)/logs/mask_diff.log || { tail -5 $(BUILD_DIR)/logs/mask_diff.log; exit 1; }
	@tail -n 1 $(BUILD_DIR)/logs/mask_diff.log

mask-diff: $(MASKS)

# Own check masks: only M2 to M4 and the vias V1 to V3 may change, so the
# base layers, M1 and every layer from V4 up stay as in 1.3. It holds M1 on
# the nets that sign-off's frozen layers leave out, whose vias land on cell
# pins.
MASKS_MAY_CHANGE := M2 M3 M4 V1 V2 V3
OWN_CHECKS += masks
check-masks:
	$(call own_check,masks,$(BUILD_DIR)/$(LAYOUT).gds,\
	  $(call need,$(ECO_START_DIR)/7_eco.gds) && $(call need,$(BUILD_DIR)/$(LAYOUT).gds) && \
	  $(or $(PYTHON_EXE),python3) scripts/mask_diff.py $(ECO_START_DIR)/7_eco.gds $(BUILD_DIR)/$(LAYOUT).gds \
	  --jobs 4 -o $(MASKS) --may-change $(MASKS_MAY_CHANGE))

.PHONY: mask-diff check-masks
