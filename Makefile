BLOCK ?= tern_cfl
THREADS ?= 8
DESIGN ?= design.json

# revisions
# Revision B lays out the scan netlist of the base revision again in its own
# outline. It has its own build folder and sign-off configuration, and its
# floorplan waits for the base revision's placement, which writes that
# netlist.
REVISION ?= base
BASE_DIR := build/$(BLOCK)
ifeq ($(REVISION),base)
CONFIG_NAME := $(BLOCK)
else
CONFIG_NAME := $(BLOCK)_$(REVISION)
START_NETLIST := $(BASE_DIR)/3_scan.v
export START_NETLIST
endif

# functional ECOs
# ECO=NAME builds a revision's ECO layout from that revision's signed-off
# layout, in a build folder and with a sign-off configuration of its own
# (see eco/NAME.mk).
ECO ?=
ifneq ($(ECO),)
ECO_START_DIR := build/$(CONFIG_NAME)
CONFIG_NAME := $(CONFIG_NAME)_$(ECO)
DESIGN := build/$(BLOCK)_$(ECO)/src/design.json
endif
BUILD_DIR ?= build/$(CONFIG_NAME)
CONFIG := signoff/$(CONFIG_NAME).toml
export BLOCK BUILD_DIR THREADS REVISION
export TMPDIR := /tmp

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts route final gds views power-sources picture equiv bench model early check-floorplan test ci signoff-ci signoff clean FORCE
.PHONY: own-checks check-cells check-clock check-floorplan-final check-floorplan-revb check-views signoff-all eco eco-changes eco-signoff handoff release hold-buffers
.PHONY: check-slices check-spares check-chains check-hold-margin spare-picture

SDC_FILES := $(sort $(wildcard constraints/*.sdc))
FLOW_FILES := $(sort $(wildcard flow/lib/*.tcl flow/$(BLOCK)/*.tcl))

# Stages after placement read only their own scripts, so that a change to
# them leaves the placement standing.
STAGE_COMMON := flow/lib/setup.tcl flow/lib/util.tcl flow/$(BLOCK)/setup.tcl \
  flow/lib/report_clock.tcl flow/lib/report_timing.tcl
CTS_FILES := flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl
ROUTE_FILES := flow/lib/route.tcl flow/$(BLOCK)/route.tcl
FINAL_FILES := flow/lib/finish.tcl flow/lib/extract.tcl
ECO_FILES := flow/lib/eco.tcl flow/lib/layout_sum.tcl flow/$(BLOCK)/eco.tcl
# A functional or spare-cell ECO's stage and settings serve its own build
# alone.
ECO_LOGIC_FILES := flow/lib/eco_logic.tcl flow/lib/spare_eco.tcl flow/lib/wires.tcl $(patsubst eco/%.mk,flow/$(BLOCK)/%.tcl,$(wildcard eco/*.mk))
PLACE_FLOW_FILES := $(filter-out $(CTS_FILES) $(ROUTE_FILES) $(FINAL_FILES) $(ECO_FILES) $(ECO_LOGIC_FILES) flow/lib/report%.tcl \
  flow/lib/picture.tcl flow/lib/views.tcl,$(FLOW_FILES))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null)

# stage stamps
# A stage is redone when the content of its inputs changes, not their dates.
# Its stamp holds the sums of those inputs and is rewritten only when they
# differ, so that make sees a new date on the stamp alone.
STAMPS = $(BUILD_DIR)/stamps

.SECONDEXPANSION:
$(STAMPS)/%.sha256: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# sources from the design description
$(BUILD_DIR)/rtl.f: $(DESIGN) FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; d = json.load(open("$(DESIGN)")); \
	  print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + ["+define+" + k for k in d.get("defines") or []] + d["files"]))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk

synth: $(BUILD_DIR)/1_synth.v

# floorplan, power grid and scan swap
PNR := tools/pnr.sh
PNR_FILES := $(PNR) $(wildcard tools/keep_logic.tcl)
INPUTS_floorplan = $(or $(START_NETLIST),$(BUILD_DIR)/1_synth.v) $(SDC_FILES) $(PLACE_FLOW_FILES) $(PNR_FILES)
$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(PNR) floorplan

ifdef START_NETLIST
$(START_NETLIST): FORCE
	env -u START_NETLIST $(MAKE) --no-print-directory REVISION=base BUILD_DIR=$(BASE_DIR) place
endif

floorplan: $(BUILD_DIR)/2_floorplan.odb

# global placement, scan stitching and detailed placement
INPUTS_place = $(BUILD_DIR)/2_floorplan.odb $(SDC_FILES) $(PLACE_FLOW_FILES) $(PNR_FILES)
$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha256
	$(PNR) place

place: $(BUILD_DIR)/3_place.odb

# clock trees and repair at both corners
INPUTS_cts = $(BUILD_DIR)/3_place.odb $(SDC_FILES) $(STAGE_COMMON) $(CTS_FILES) flow/lib/clock_gates.tcl $(PNR_FILES)
$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha256
	$(PNR) cts

cts: $(BUILD_DIR)/4_cts.odb

# global route, repair, detailed route
ROUTE_HOOKS := $(wildcard tools/*route*.tcl)
INPUTS_route = $(BUILD_DIR)/4_cts.odb $(SDC_FILES) $(STAGE_COMMON) $(ROUTE_FILES) $(ROUTE_HOOKS) $(PNR_FILES)
$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha256
	$(PNR) route

route: $(BUILD_DIR)/5_route.odb

# fill, final database and DEF, parasitics and reports
INPUTS_final = $(BUILD_DIR)/5_route.odb $(SDC_FILES) $(STAGE_COMMON) $(FINAL_FILES) $(PNR_FILES) $(wildcard tools/final_timing.tcl)
$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha256
	$(PNR) finish

# The final stage writes these beside its database. The recipe makes make
# look at their dates again, so that the GDS sees a new DEF in the same call.
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.spef: $(BUILD_DIR)/6_final.odb
	@test -f $@

final: $(BUILD_DIR)/6_final.odb

# ECO on the final layout
# Each revision applies its own change list to the routed and filled
# layout, and only the nets that the stage lists as touched may differ from
# the final DEF. The stage's output is the layout that is signed off and
# handed over, also when its list is empty.
ECO_CHANGES := eco/$(CONFIG_NAME).changes
INPUTS_eco = $(addprefix $(BUILD_DIR)/6_final.,odb def spef) $(ECO_CHANGES) $(SDC_FILES) $(STAGE_COMMON) \
  $(ECO_FILES) flow/lib/extract.tcl $(wildcard tools/final_timing.tcl) $(ROUTE_FILES) $(ROUTE_HOOKS) $(PNR_FILES)
$(BUILD_DIR)/7_eco.odb: $(STAMPS)/eco.sha256
	$(PNR) eco

$(BUILD_DIR)/7_eco.def $(BUILD_DIR)/7_eco.spef $(BUILD_DIR)/reports/eco.nets: $(BUILD_DIR)/7_eco.odb
	@test -f $@

ifeq ($(ECO),)
ECO_WIRES = $(BUILD_DIR)/reports/eco.wires.txt
$(ECO_WIRES): $(BUILD_DIR)/6_final.def $(BUILD_DIR)/7_eco.def $(BUILD_DIR)/reports/eco.nets scripts/def_wires.py
	python3 scripts/def_wires.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/7_eco.def \
	  --allowed $(BUILD_DIR)/reports/eco.nets > $@.new || { cat $@.new; rm $@.new; exit 1; }
	@mv $@.new $@
	@tail -n 1 $@
endif

eco: $(BUILD_DIR)/7_eco.odb $(ECO_WIRES)

# The change list comes from the sign-off command's timing of the final
# stage's layout. The command fails while an endpoint misses its margin,
# which is what the list is for, so its verdict is left to the script. The
# list names the sums of the final DEF, SPEF and database, which the ECO
# stage checks before it reads them.
ECO_SIGNOFF_OUT = build/signoff_pre/$(CONFIG_NAME)
eco-changes: $(BUILD_DIR)/6_final.def
	$(MAKE) --no-print-directory gds LAYOUT=6_final
	$(SIGNOFF_ENV) signoff run $(CONFIG) -D layout=6_final --only timing --out $(ECO_SIGNOFF_OUT) > /dev/null || true
	python3 scripts/eco_changes.py $(ECO_SIGNOFF_OUT) -o $(ECO_CHANGES) --margin-ps 6 --layout $(BUILD_DIR)/6_final
	@cat $(ECO_CHANGES)

# the layout that is signed off and handed over
LAYOUT := $(if $(ECO),8_eco,7_eco)
export LAYOUT

# GDS, merged by KLayout from the DEF and the cells' layouts
GDS_CELLS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
INPUTS_gds = $(BUILD_DIR)/$(LAYOUT).def flow/lib/gds.py
$(BUILD_DIR)/$(LAYOUT).gds: $(STAMPS)/gds.sha256
	klayout -b -r flow/lib/gds.py -rd def_file=$(BUILD_DIR)/$(LAYOUT).def -rd gds_file=$@ -rd cells="$(GDS_CELLS)" \
	  -rd allow_empty='fake.*' > $(BUILD_DIR)/logs/gds.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/gds.log; exit 1; }
	@tail -n 3 $(BUILD_DIR)/logs/gds.log

gds: $(BUILD_DIR)/$(LAYOUT).gds

# hand-off views
# Each view is written in a session of its own, because with several
# corners loaded a fast model can take the slow clock-to-output delays. The
# constraints of each mode are written as the timer resolved them.
VIEW_DIR = $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_NAMES := $(VIEW_CORNERS) $(VIEW_MODES)
$(foreach view,$(VIEW_NAMES),$(eval INPUTS_view_$(view) = $(BUILD_DIR)/$(LAYOUT).odb $(BUILD_DIR)/$(LAYOUT).spef \
  flow/lib/views.tcl $(SDC_FILES) $(STAGE_COMMON) $(PNR_FILES)))

.SECONDARY: $(foreach view,$(VIEW_NAMES),$(STAMPS)/view_$(view).sha256)

$(VIEW_DIR)/$(BLOCK)_%.lib: $(STAMPS)/view_%.sha256
	VIEW=$* $(PNR) views
	@mv $(BUILD_DIR)/logs/views.log $(BUILD_DIR)/logs/view_$*.log

$(VIEW_DIR)/$(BLOCK)_%.sdc: $(STAMPS)/view_%.sha256
	VIEW=$* $(PNR) views
	@mv $(BUILD_DIR)/logs/views.log $(BUILD_DIR)/logs/view_$*.log

$(VIEW_DIR)/$(BLOCK).lef: $(VIEW_DIR)/$(BLOCK)_slow.lib
	@test -f $@

$(VIEW_DIR)/$(BLOCK).%: $(BUILD_DIR)/$(LAYOUT).%
	@mkdir -p $(@D)
	cp $< $@

# the spare map: name, kind and place of every spare cell
# An ECO layout's map marks each spare that the ECO used with its function.
SPARES_USED := $(if $(ECO),$(BUILD_DIR)/reports/$(ECO).spares.tsv)
$(VIEW_DIR)/$(BLOCK).spares.tsv: $(BUILD_DIR)/$(LAYOUT).def $(SPARES_USED) scripts/spare_map.py
	@mkdir -p $(@D)
	python3 scripts/spare_map.py $< -o $@ $(if $(SPARES_USED),--used $(SPARES_USED))

VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(BLOCK)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(BLOCK)_$(mode).sdc) \
  $(addprefix $(VIEW_DIR)/$(BLOCK).,lef v spef gds def spares.tsv)

views: $(VIEWS)

# The abstract, the timing models, the constraints and the spare map are
# committed in handoff/, one folder a revision, and sign-off holds them
# equal to the views just built.
HANDOFF_DIR := handoff/$(CONFIG_NAME)
HANDOFF_VIEWS := $(filter %.lef %.lib %.sdc %.tsv,$(VIEWS))

handoff: $(HANDOFF_VIEWS)
	mkdir -p $(HANDOFF_DIR)
	cp $^ $(HANDOFF_DIR)/

# feed points of the grid at the bump sites over the block, for sign-off
POWER_SOURCES := signoff/$(CONFIG_NAME)_power.toml
$(POWER_SOURCES): $(BUILD_DIR)/$(LAYOUT).def flow/lib/power_sources.py
	python3 flow/lib/power_sources.py $< $@

power-sources: $(POWER_SOURCES)

# layout picture, drawn by OpenROAD from the DEF
$(BUILD_DIR)/reports/%.png: $(BUILD_DIR)/$$*.odb flow/lib/picture.tcl
	STAGE=$* PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl > $(BUILD_DIR)/logs/picture_$*.log 2>&1

STAGE ?= 3_place
picture: $(BUILD_DIR)/reports/$(STAGE).png

# the spare islands over the macros and cells of the layout
# An ECO's picture reads its start layout, which is not listed as a
# prerequisite because the rule for it lays out the start again.
$(BUILD_DIR)/reports/spares.png: $(BUILD_DIR)/$(LAYOUT).def $(SPARES_USED) scripts/spare_picture.py
	python3 scripts/spare_picture.py $< -o $@ $(if $(ECO),--used $(SPARES_USED) \
	  --nets $(BUILD_DIR)/reports/$(ECO).nets.tsv --start $(ECO_START_DIR)/7_eco.def --title "$(ECO) on $(CONFIG_NAME)")

spare-picture: $(BUILD_DIR)/reports/spares.png

# the README's picture, from the final layout
doc/layout.png: $(BUILD_DIR)/reports/$(LAYOUT).png
	cp $< $@

equiv: $(EQUIV_RESULT)

# The testbench brings its own runner. tb/bench.mk may name another one in
# BENCH_RUNNER, or add rules that it needs.
BENCH_RUNNER ?= tb/run.sh
-include tb/bench.mk

bench:
	@test -x $(BENCH_RUNNER) || { echo "bench: no runner $(BENCH_RUNNER)" >&2; exit 1; }
	$(BENCH_RUNNER)

model:
	model/murphi/run.sh

early: $(BUILD_DIR)/3_place.odb
	signoff run $(CONFIG) --early $(BUILD_DIR)/3_place.def --out build/signoff_early

# Revision B is also held to the base revision's pins and macros.
FLOORPLAN_ARGS = --revision $(REVISION) $(if $(START_NETLIST),--base $(BASE_DIR)/3_place.def)

check-floorplan: $(BUILD_DIR)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD_DIR)/3_place.def $(FLOORPLAN_ARGS)

# own checks
# Each check runs on the layout of OWN_STAGE and writes one line with its
# verdict and figure. A file that the stage lacks fails the check, so that
# an older stage is never checked in its place, and no layout is rebuilt.
OWN_STAGE ?= $(LAYOUT)
OWN_DIR = $(BUILD_DIR)/own_checks
OWN_DEF ?= $(BUILD_DIR)/$(OWN_STAGE).def
OWN_NETLIST ?= $(BUILD_DIR)/$(OWN_STAGE).v
OWN_REPORT = $(BUILD_DIR)/reports/own_checks.txt
OWN_CHECKS = scan_shift reset_netlist reset_rtl index_range cells clock slices floorplan views spares chains hold_margin

need = { test -f $(1) || { echo "summary: missing $(1)"; exit 1; }; }

# $(call own_check,NAME,INPUT,COMMAND) keeps the log of COMMAND and writes
# NAME.result from its exit status and the last line of the log that starts
# with "summary: ". A check without that line fails.
define own_check
@mkdir -p $(OWN_DIR)
@status=PASS; ( $(3) ) > $(OWN_DIR)/$(1).log 2>&1 || status=FAIL; \
summary=$$(sed -n 's/^summary: //p' $(OWN_DIR)/$(1).log | tail -n 1); \
if [ -z "$$summary" ]; then status=FAIL; summary="no figure, see $(OWN_DIR)/$(1).log"; fi; \
printf '%-14s %s  %-16s %s\n' $(1) $$status $(notdir $(2)) "$$summary" | tee $(OWN_DIR)/$(1).result; \
test $$status = PASS
endef

# A later revision keeps the base revision's chains.
ifdef START_NETLIST
SCAN_CHAIN_FILE := $(BASE_DIR)/reports/place.scan_chains.tsv
endif
include tools/checks.mk

check-cells:
	$(call own_check,cells,$(OWN_DEF),\
	  $(call need,$(OWN_DEF)) && python3 scripts/check_cells.py $(OWN_DEF))

# Clock arrivals are read from the DEF of OWN_STAGE, with the SPEF that the
# final stage extracts, or with parasitics estimated from placement at an
# earlier stage. The netlist and SPEF of another run, such as the sign-off
# run's layout/final.v and parasitics/*.spef, can be named instead in
# CLOCK_NETLIST and CLOCK_SPEF. CLOCK_IDEAL = 1 leaves the clocks ideal,
# which only tries the scripts on a design without a tree.
CLOCK_SPEF ?= $(if $(filter 6_final $(LAYOUT),$(OWN_STAGE)),$(BUILD_DIR)/$(OWN_STAGE).spef)
CLOCK_NETLIST ?=
CLOCK_IDEAL ?= 0
CLOCK_REPORT = $(OWN_DIR)/clock_arrivals.rpt
CLOCK_INPUT = $(or $(CLOCK_NETLIST),$(OWN_DEF)) $(CLOCK_SPEF)
CLOCK_DESIGN = $(if $(CLOCK_NETLIST),CLOCK_NETLIST=$(CLOCK_NETLIST),CLOCK_DEF=$(OWN_DEF))

check-clock:
	$(call own_check,clock,$(firstword $(CLOCK_INPUT)),\
	  $(foreach file,$(CLOCK_INPUT),$(call need,$(file)) &&) rm -f $(CLOCK_REPORT) && \
	  $(CLOCK_DESIGN) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_IDEAL=$(CLOCK_IDEAL) CLOCK_REPORT=$(CLOCK_REPORT) \
	  openroad -no_init -exit scripts/clock_arrivals.tcl && \
	  python3 scripts/check_clock.py $(CLOCK_REPORT))

# The gate copies of each bit slice share one clock net, so that
# consecutive stages part only below it. A later revision keeps the base
# revision's copies.
GATE_COPIES = $(if $(START_NETLIST),$(BASE_DIR),$(BUILD_DIR))/reports/place.gate_copies.tsv

check-slices:
	$(call own_check,slices,$(OWN_DEF),\
	  $(call need,$(OWN_DEF)) && $(call need,$(GATE_COPIES)) && python3 scripts/check_slices.py $(OWN_DEF) --copies $(GATE_COPIES))

# utilization as sign-off counts it, with the rest of the floorplan check
check-floorplan-final:
	$(call own_check,floorplan,$(OWN_DEF),\
	  $(call need,$(OWN_DEF)) && python3 scripts/check_floorplan.py $(OWN_DEF) --final $(FLOORPLAN_ARGS) \
	  | awk '{ print } /utilization: / { sub(/^.*utilization: /, ""); figure = $$0 } \
	    /^floorplan check: / { verdict = $$0 } END { print "summary: utilization " figure "; " verdict }')

# the hand-off views against the final DEF and each other
check-views:
	$(call own_check,views,$(VIEW_DIR),\
	  $(foreach file,$(VIEWS),$(call need,$(file)) &&) python3 scripts/check_views.py $(VIEW_DIR) --top $(BLOCK) \
	  | awk '{ print } /^view check: / { verdict = $$0 } END { print "summary: " verdict }')

# spare islands: whole, tied, on legal sites, and within reach of every
# logic cell
check-spares:
	$(call own_check,spares,$(OWN_DEF),\
	  $(call need,$(OWN_DEF)) && python3 scripts/check_spares.py $(OWN_DEF) $(if $(SPARES_USED),--used $(SPARES_USED)))

# Every chain of the netlist follows the chain file, and Revision B's
# netlist holds the base revision's chains.
BASE_NETLIST := $(BASE_DIR)/$(LAYOUT).v
CHAIN_REFERENCE := $(if $(START_NETLIST),--same-as $(BASE_NETLIST))

check-chains:
	$(call own_check,chains,$(OWN_NETLIST),\
	  $(call need,$(OWN_NETLIST)) && $(call need,$(SCAN_CHAIN_FILE)) && \
	  $(if $(CHAIN_REFERENCE),$(call need,$(BASE_NETLIST)) &&) \
	  python3 scripts/scan_order.py $(OWN_NETLIST) --chains $(SCAN_CHAIN_FILE) $(CHAIN_REFERENCE))

# Every endpoint keeps 6 ps of hold at sign-off, in both modes at FF and SS,
# where the sign-off command asks for 0.
check-hold-margin:
	$(call own_check,hold_margin,$(SIGNOFF_OUT),\
	  python3 scripts/eco_changes.py $(SIGNOFF_OUT) -o $(OWN_DIR)/hold_margin.changes --margin-ps 6 \
	  | awk '{ print } /^eco_changes: [0-9]+ of [0-9]+ endpoints/ { short = $$2; all = $$4 } \
	    END { print "summary: " short " of " all " endpoints under 6 ps of hold"; exit short != 0 }')

# hold cells of the layout, the flow's and the ECO stage's, by the paths
# that they serve
# The flow's cells are checked against the layout of its last hold repair,
# and the ECO stage's against its report.
HOLD_REPORT = $(BUILD_DIR)/reports/hold_buffers.rpt
HOLD_LOG = $(BUILD_DIR)/logs/hold_buffers.log
HOLD_REPAIRED_DEF = $(if $(filter 5_route 6_final 7_eco,$(OWN_STAGE)),$(BUILD_DIR)/5_1_grt.def)
HOLD_ECO_REPORT = $(if $(filter 7_eco,$(OWN_STAGE)),$(BUILD_DIR)/reports/eco.rpt)
hold-buffers:
	@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
	HOLD_DEF=$(OWN_DEF) HOLD_SPEF=$(BUILD_DIR)/$(OWN_STAGE).spef HOLD_REPAIRED_DEF=$(HOLD_REPAIRED_DEF) \
	  HOLD_ECO_REPORT=$(HOLD_ECO_REPORT) HOLD_REPORT=$(HOLD_REPORT) HOLD_ROWS=$(BUILD_DIR)/reports/hold_buffers.tsv \
	  openroad -no_init -exit scripts/hold_buffers.tcl > $(HOLD_LOG) 2>&1 || { tail -5 $(HOLD_LOG); \
	  grep -q '^FAIL' $(HOLD_LOG) || echo "FAIL hold_buffers: no verdict, see $(HOLD_LOG)"; exit 1; }
	@cat $(HOLD_REPORT)
	@grep '^summary: ' $(HOLD_LOG)

own-checks:
	@mkdir -p $(OWN_DIR) $(dir $(OWN_REPORT))
	@rm -f $(OWN_DIR)/*.result
	-@$(MAKE) --no-print-directory -k $(addprefix check-,$(subst _,-,$(subst floorplan,floorplan-final,$(OWN_CHECKS)))) \
	  > /dev/null
	@for name in $(OWN_CHECKS); do \
	  cat $(OWN_DIR)/$$name.result 2>/dev/null || printf '%-14s FAIL  no result\n' $$name; \
	done > $(OWN_REPORT)
	@echo "own checks of $(OWN_STAGE), in $(OWN_REPORT):"
	@cat $(OWN_REPORT)
	@! grep -qv '^[a-z_]* *PASS ' $(OWN_REPORT)

ifneq ($(ECO),)
include eco/$(ECO).mk
endif

test:
	python3 -m pytest -q tests

# continuous integration
CI_CHECKS ?= lock,design,bench,coverage,mutants

signoff-ci:
	signoff run $(CONFIG) --only $(CI_CHECKS) --out build/signoff_ci

# Revision B to placement, with its floorplan check against the base
check-floorplan-revb:
	$(MAKE) --no-print-directory REVISION=revb BUILD_DIR=build/$(BLOCK)_revb check-floorplan

# Every step runs, and the last line counts them.
CI_STEPS := test signoff-ci place equiv early check-floorplan check-floorplan-revb
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off: every stage to GDS, the sign-off command, then the
# project's own checks, which run whatever the command's verdict.
SIGNOFF_OUT ?= build/signoff/$(CONFIG_NAME)
SIGNOFF_ARGS ?=
# The sign-off command builds the planted faults with make in copies of the
# project, so it runs without this make's revision and variables, which
# would otherwise pass to those builds through the environment.
SIGNOFF_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u REVISION -u BUILD_DIR -u START_NETLIST

SIGNOFF_INPUTS ?= $(ECO_WIRES) $(POWER_SOURCES)

signoff: gds $(SIGNOFF_INPUTS) $(BUILD_DIR)/$(LAYOUT).v views
	$(MAKE) --no-print-directory picture STAGE=$(LAYOUT)
	status=0; $(SIGNOFF_ENV) signoff run $(CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The ECO stage and sign-off on its output, which is what make signoff runs.
eco-signoff: signoff

# Both revisions, one after the other, with every view and record. Each
# runs whatever the verdict of the other, and the target fails if either
# does. Revision B names its build folder, because this make exports the
# base revision's.
signoff-all:
	status=0; $(MAKE) --no-print-directory signoff || status=1; \
	$(MAKE) --no-print-directory REVISION=revb BUILD_DIR=build/$(BLOCK)_revb signoff || status=1; \
	exit $$status

# The release: both revisions from the RTL to the ECO stage's layout and
# its GDS, each signed off with the release bars and its own checks, then
# the sums of what is handed over but not committed. It is run from a clean
# checkout with build/ empty.
RELEASE_SUMS := build/release.sha256
RELEASE_FILES = $(foreach name,$(BLOCK) $(BLOCK)_revb,$(addprefix build/$(name)/7_eco.,odb def gds v spef))

release:
	status=0; $(MAKE) --no-print-directory signoff-all SIGNOFF_ARGS=--release || status=1; \
	sha256sum $(RELEASE_FILES) | tee $(RELEASE_SUMS); \
	exit $$status

clean:
	rm -rf $(BUILD_DIR) build/signoff_early build/signoff
