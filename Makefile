BUILD := build
THREADS ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/tcr_func.sdc
SDC_SHIFT := constraints/tcr_shift.sdc
CROSSING_FILES := $(addprefix tests/crossings/,tcr_core_crossing_check.sv tcr_apb_crossing_check.sv tcr_crossing_bind.sv)

# content stamps: a target that lists $(call stamp,NAME,FILES) is redone only when
# the names or contents of FILES change, whatever their dates
STAMP_DIR := $(BUILD)/stamps
stamp = $(shell mkdir -p $(STAMP_DIR) && md5sum $(2) | md5sum | cut -d' ' -f1 > $(STAMP_DIR)/$(1).new && (cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).md5 || mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).md5) && echo $(STAMP_DIR)/$(1).md5)

include flow/platform.mk
include flow/config.mk
include tools/tools.mk
include eco/eco.mk
include eco/config.mk
include tests/capture/capture.mk

.PHONY: all
all: place

# layout
FLOW_DIR := $(BUILD)/flow
NETLIST ?= $(BUILD)/synth/$(TOP).v
export RESULTS := $(FLOW_DIR)
export NETLIST SDC_FUNC SDC_SHIFT
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS TYPICAL_LIBS RC_TCL RCX_RULES TRACKS_TCL SITE TAP_CELL

FLOW_SETTINGS := flow/common.tcl flow/config.mk flow/platform.mk

# A stage reads the database of the one before it. It is run again when its script,
# the settings or the constraints change in content, or when that database is rewritten.
run_stage = $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

# A build that only reads a finished layout, such as the checks of the ECO's, sets
# LAYOUT_KEPT=1, so that no stage of this flow runs again in its folder.
ifneq ($(LAYOUT_KEPT),1)
$(FLOW_DIR)/floorplan.odb: $(NETLIST) $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_SETTINGS) $(SDC_FUNC))
	mkdir -p $(FLOW_DIR)/logs
	$(call run_stage,floorplan)
	cat $(FLOW_DIR)/reports/floorplan.rpt

define stage_rule
$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(1).odb $(call stamp,$(2),flow/$(2).tcl $(FLOW_SETTINGS) $(3))
	$$(call run_stage,$(2))
endef
$(eval $(call stage_rule,floorplan,scan_replace))
$(eval $(call stage_rule,scan_replace,pins))
$(eval $(call stage_rule,pins,taps))
$(eval $(call stage_rule,taps,grid))
$(eval $(call stage_rule,grid,global_place,$(SDC_FUNC)))
$(eval $(call stage_rule,global_place,scan_stitch))
$(eval $(call stage_rule,scan_stitch,spares))
$(eval $(call stage_rule,spares,detail_place,$(SDC_FUNC)))

# clock tree to the final database
STAGE_TIMING := flow/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(eval $(call stage_rule,detail_place,cts,$(STAGE_TIMING) flow/scan_order.tcl))
$(eval $(call stage_rule,cts,global_route,$(STAGE_TIMING)))
$(eval $(call stage_rule,global_route,detail_route,$(SDC_FUNC) $(SDC_SHIFT)))

# eco on the routed database, one mode and corner a session: power recovery at the slow
# corner, hold in both modes at the fast corner, then setup at the slow one
define eco_rule
$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(1).odb $(call stamp,$(2),flow/eco.tcl flow/eco_route.tcl $(FLOW_SETTINGS) $(STAGE_TIMING))
	ECO_FROM=$(1) ECO_STAGE=$(2) ECO_MODE=$(3) ECO_CORNER=$(4) ECO_CHECK=$(5) \
	  $$(PNR) flow/eco.tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }
	grep -h '^$(2)' $(FLOW_DIR)/logs/$(2).log
endef
$(eval $(call eco_rule,detail_route,eco_power,func,slow,power))
$(eval $(call eco_rule,eco_power,eco_hold_func,func,fast,hold))
$(eval $(call eco_rule,eco_hold_func,eco_hold_shift,shift,fast,hold))
$(eval $(call eco_rule,eco_hold_shift,eco_setup,func,slow,setup))
$(eval $(call stage_rule,eco_setup,fill))
$(eval $(call stage_rule,fill,final))

endif
$(FLOW_DIR)/detail_route.odb $(FLOW_DIR)/eco_power.odb $(FLOW_DIR)/eco_hold_func.odb $(FLOW_DIR)/eco_hold_shift.odb $(FLOW_DIR)/eco_setup.odb: private THREADS = 8
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# GDS with the cells' own layouts; the SRAMs have none and stay empty
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/merge_gds.py
	$(GDS_PYTHON) flow/merge_gds.py --def $(FLOW_DIR)/final.def --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
	  --empty fakeram --top $(TOP) --output $@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	tail -2 $(FLOW_DIR)/logs/gds.log

# timing on the extracted layout, one corner a session
define route_timing_rule
$(FLOW_DIR)/reports/route_$(1)_$(2).timing: $(FLOW_DIR)/final.odb $(call stamp,route_timing,flow/route_timing.tcl $(FLOW_SETTINGS) $(STAGE_TIMING))
	MODE=$(1) CORNER=$(2) $(PNR) flow/route_timing.tcl > $(FLOW_DIR)/logs/route_timing_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/route_timing_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep -h "setup WNS" $(FLOW_DIR)/logs/route_timing_$(1)_$(2).log
endef
ROUTE_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast,$(FLOW_DIR)/reports/route_$(mode)_$(corner).timing))
$(foreach mode,func shift,$(foreach corner,slow fast,$(eval $(call route_timing_rule,$(mode),$(corner)))))

# scan_en timed in the shift mode like the tester's other inputs, one corner a session;
# the sign-off modes hold it constant
.PHONY: scan-en-timing
scan-en-timing: $(FLOW_DIR)/final.odb flow/scan_en_timing.tcl $(SDC_SHIFT)
	@for corner in slow fast; do \
	  CORNER=$$corner $(PNR) flow/scan_en_timing.tcl > $(FLOW_DIR)/logs/scan_en_timing_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/scan_en_timing_$$corner.log; exit 1; }; \
	  grep '^scan_en' $(FLOW_DIR)/logs/scan_en_timing_$$corner.log; \
	done

# constraint checks and placed timing, at the slow corner in both modes
define timing_rule
$(FLOW_DIR)/reports/$(1)_$(2).timing: $(FLOW_DIR)/$(1).odb $(call stamp,timing,flow/timing.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT))
	STAGE=$(1) MODE=$(2) $(PNR) flow/timing.tcl > $(FLOW_DIR)/logs/timing_$(1)_$(2).log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/timing_$(1)_$(2).log; rm -f $$@; exit 1; }
	grep -h "setup WNS" $(FLOW_DIR)/logs/timing_$(1)_$(2).log
endef
$(foreach stage,global_place detail_place,$(foreach mode,func shift,$(eval $(call timing_rule,$(stage),$(mode)))))

# the shift run checks the inputs that the func run leaves untimed
$(FLOW_DIR)/reports/global_place_shift.timing: $(FLOW_DIR)/reports/global_place_func.timing
$(FLOW_DIR)/reports/detail_place_shift.timing: $(FLOW_DIR)/reports/detail_place_func.timing

.PHONY: floorplan gpl place cts route eco final gds route-timing picture picture-routed picture-congestion check-floorplan
floorplan: $(FLOW_DIR)/floorplan.odb

gpl: $(FLOW_DIR)/reports/global_place_func.timing $(FLOW_DIR)/reports/global_place_shift.timing

place: $(FLOW_DIR)/reports/detail_place_func.timing $(FLOW_DIR)/reports/detail_place_shift.timing

cts: $(FLOW_DIR)/cts.odb

route: $(FLOW_DIR)/detail_route.odb

eco: $(FLOW_DIR)/eco_setup.odb

final: $(FLOW_DIR)/final.odb

route-timing: $(ROUTE_TIMING)

gds: $(FLOW_DIR)/final.gds route-timing

PICTURE_WIDTH ?= 960
picture: $(FLOW_DIR)/tcr_placed.png

$(FLOW_DIR)/tcr_placed.png: $(FLOW_DIR)/detail_place.odb flow/picture.tcl
	DEF=$(FLOW_DIR)/detail_place.def IMAGE=$@ WIDTH=$(PICTURE_WIDTH) $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/picture.log; exit 1; }

picture-routed: $(FLOW_DIR)/tcr_routed.png

$(FLOW_DIR)/tcr_routed.png: $(FLOW_DIR)/final.def flow/picture.tcl
	DEF=$(FLOW_DIR)/final.def IMAGE=$@ WIDTH=$(PICTURE_WIDTH) $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/picture_routed.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/picture_routed.log; exit 1; }

# routing use at global route, in tiles of four gcells, and the units that cross the
# fullest tiles
CONGESTION_TILE ?= 4
CONGESTION_TILES ?= 8

picture-congestion: $(FLOW_DIR)/tcr_congestion.png

$(FLOW_DIR)/tcr_congestion.png: $(FLOW_DIR)/global_route.odb flow/congestion.tcl flow/congestion_picture.py
	CONGESTION_TILE=$(CONGESTION_TILE) CONGESTION_TILES=$(CONGESTION_TILES) $(PNR) flow/congestion.tcl \
	  > $(FLOW_DIR)/logs/congestion.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/congestion.log; exit 1; }
	python3 flow/congestion_picture.py --csv $(FLOW_DIR)/reports/global_route_congestion.csv --output $@
	cat $(FLOW_DIR)/reports/global_route_congestion.rpt

# release 1.0, rebuilt from its own commit
# Release 1.2 keeps its pins, pin order and outline, and sign-off's frozen check compares
# the new layout with this one. Its RTL and scripts are taken from that commit and built
# as they stood. Tags do not travel with clones, so the release is named by its commit.
RELEASE_1_0 := 6fe75b7e9df098cf6cbae22bed622166d9dee83c
START_DIR := $(BUILD)/release-1.0
START_SOURCE := $(START_DIR)/source
START_FLOW := $(START_DIR)/flow
START_RESULTS := $(addprefix $(START_FLOW)/,final.def pin_order.txt)

.PHONY: release-1.0
release-1.0: $(START_RESULTS)

# the build of that commit runs in a clean environment, since this one exports its own
# netlist and result paths
START_COMMIT := $(shell mkdir -p $(START_DIR) && { [ "$$(cat $(START_DIR)/commit 2>/dev/null)" = $(RELEASE_1_0) ] \
  || echo $(RELEASE_1_0) > $(START_DIR)/commit; } && echo $(START_DIR)/commit)

$(START_RESULTS) &: $(START_COMMIT)
	rm -rf $(START_SOURCE) && mkdir -p $(START_SOURCE)
	git archive $(RELEASE_1_0) | tar -x -C $(START_SOURCE)
	cd $(START_SOURCE) && env -u NETLIST -u RESULTS -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  $(MAKE) BUILD=$(abspath $(START_DIR)) THREADS=$(THREADS) final \
	  > $(abspath $(START_DIR))/build.log 2>&1 || { tail -30 $(START_DIR)/build.log; exit 1; }
	grep -h '^eco' $(START_DIR)/build.log | tail -3

# release 1.4: the clock gates' test enables from scan_en, as a metal-only ECO on the
# routed and filled release 1.3 database, which the rules above rebuild from rtl/. The
# patched RTL is built by eco/eco.mk. Fill, extraction, GDS, views and checks of the ECO
# follow in a folder of their own, by the rules above with FLOW_DIR set to it.
ECO_DIR := $(BUILD)/eco
ECO_FLOW := $(ECO_DIR)/flow
ECO_VIEWS := $(ECO_DIR)/views
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS) CHECKS_DIR=$(ECO_DIR)/checks \
  POWER_DIR=$(ECO_DIR)/power LAYOUT_KEPT=1

ifneq ($(abspath $(FLOW_DIR)),$(abspath $(ECO_FLOW)))

.PHONY: eco-layout eco-gds eco-route-timing eco-views eco-views-commit eco-checks

$(ECO_FLOW)/fill.odb: $(FLOW_DIR)/final.odb $(call stamp,eco_scan_enable,eco/scan_enable.tcl eco/config.mk $(FLOW_SETTINGS))
	mkdir -p $(ECO_FLOW)/logs
	RESULTS=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/final.odb $(PNR) eco/scan_enable.tcl > $(ECO_FLOW)/logs/scan_enable.log 2>&1 \
	  || { tail -30 $(ECO_FLOW)/logs/scan_enable.log; exit 1; }
	grep -h '^scan_enable' $(ECO_FLOW)/logs/scan_enable.log

$(ECO_FLOW)/fill.odb: private THREADS = 8

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef &: $(ECO_FLOW)/fill.odb \
  $(call stamp,eco_final,flow/final.tcl $(FLOW_SETTINGS))
	RESULTS=$(ECO_FLOW) $(PNR) flow/final.tcl > $(ECO_FLOW)/logs/final.log 2>&1 || { tail -30 $(ECO_FLOW)/logs/final.log; exit 1; }

# the pins, chains, taps and clock tree of the start, which the ECO keeps
ECO_KEPT := pin_order.txt scan_chains.txt taps.odb cts.odb

$(addprefix $(ECO_FLOW)/,$(ECO_KEPT)): $(ECO_FLOW)/%: $(FLOW_DIR)/%
	mkdir -p $(@D) && cp $< $@

eco-layout: $(ECO_FLOW)/final.odb $(addprefix $(ECO_FLOW)/,$(ECO_KEPT))

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/merge_gds.py
	$(ECO_MAKE) $@

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-route-timing: eco-layout
	$(ECO_MAKE) route-timing scan-en-timing

eco-views: eco-layout $(ECO_FLOW)/final.gds
	$(ECO_MAKE) views

# the abstract and pin order stay release 1.3's in views/, and the ECO's timing views and
# constraints go to views/1.4
ECO_VIEWS_COMMITTED := $(addprefix $(TOP),_ss.lib _ff.lib _func.sdc _shift.sdc)

eco-views-commit: eco-views
	mkdir -p views/1.4
	cp $(addprefix $(ECO_VIEWS)/,$(ECO_VIEWS_COMMITTED)) views/1.4/
	git status --short views

# port arcs of the ECO's timing views against release 1.3's committed ones
.PHONY: eco-liberty-compare
eco-liberty-compare: eco-views
	@for corner in $(VIEW_CORNERS); do \
	  echo "$$corner:"; python3 eco/compare_liberty.py views/$(TOP)_$$corner.lib $(ECO_VIEWS)/$(TOP)_$$corner.lib || exit 1; \
	done

# the project checks on the ECO's layout and the patched RTL, with the hold buffers of
# release 1.3, since the ECO adds no cell
eco-checks: eco-layout $(ECO_RTL)
	$(ECO_MAKE) checks LAYOUT_STAGE=final SCAN_NETLIST=$(ECO_FLOW)/final.v HOLD_BUFFERS_MAX=2023 \
	  XPROP_RTL="$(ECO_RTL)" SIM_RTL="$(ECO_RTL)" SIM_DIR=$(ECO_DIR)/sim

endif

CHECK_DEF ?= $(FLOW_DIR)/detail_place.def

check-floorplan: $(CHECK_DEF) $(FLOW_DIR)/scan_replace.def
	DEF=$(CHECK_DEF) FLOORPLAN_DEF=$(FLOW_DIR)/scan_replace.def openroad -no_init -no_splash -threads 1 -exit flow/check_floorplan.tcl

$(FLOW_DIR)/detail_place.def: $(FLOW_DIR)/detail_place.odb
$(FLOW_DIR)/scan_stitch.def: $(FLOW_DIR)/scan_stitch.odb
$(FLOW_DIR)/scan_replace.def: $(FLOW_DIR)/scan_replace.odb

# netlist of a stage, without taps and fill
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb flow/write_netlist.tcl
	STAGE=$* $(PNR) flow/write_netlist.tcl > $(FLOW_DIR)/logs/netlist_$*.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/netlist_$*.log; exit 1; }

.PHONY: test
test:
	tests/run_ci.sh

# proof that mutant 20 of the cube front changes no port of the datapath
.PHONY: prove-mutant20
prove-mutant20:
	tests/formal/mutant20.sh

# The crossing checker runs against changed copies of the RTL in build/crossings, and
# each copy passes only when the assertions or testbench checks named for it fail.
CROSSING_MUTANTS ?=

.PHONY: sim-crossing-mutants
sim-crossing-mutants:
	python3 tests/crossings/run_mutants.py --table tests/cases/crossing_mutants.tsv --rtl "$(RTL_FILES)" \
	  --out $(BUILD)/crossings $(CROSSING_MUTANTS)

# Changed copies of the reciprocal array and its pipe run in build/recip_mutants through
# the testbench runs that send projective and cube quads and through the reciprocal unit
# run. A copy passes only when every run named for it in the table fails, and the unchanged
# copy only when every run passes. Each copy simulates on one thread, four copies at a time.
RECIP_MUTANTS ?=
RECIP_MUTANT_RUNS := modes cube special,projective_exact workload random recip

.PHONY: sim-recip-mutants
sim-recip-mutants:
	python3 tests/crossings/run_mutants.py --table tests/cases/recip_mutants.tsv --rtl "$(RTL_FILES)" \
	  --runs "$(RECIP_MUTANT_RUNS)" --jobs $(SIM_THREADS) --out $(BUILD)/recip_mutants $(RECIP_MUTANTS)

# Changed copies of the status logic run in build/status_mutants through the status run,
# and each passes only when the checks named for it in tests/cases/status_mutants.tsv fail.
# Row idle_without_array leaves the reciprocal array out of the datapath's busy.
STATUS_MUTANTS ?=

.PHONY: sim-status-mutants
sim-status-mutants:
	python3 tests/crossings/run_mutants.py --table tests/cases/status_mutants.tsv --rtl "$(RTL_FILES)" \
	  --runs status --jobs $(SIM_THREADS) --out $(BUILD)/status_mutants $(STATUS_MUTANTS)

# Changed copies of the clock gates and their enables run in build/gating_mutants through
# every testbench run and the test gates, reset full and idle runs. A gate enable stuck at
# 1 changes no result, so only the idle run, which watches the gates, can fail on it. Each
# copy simulates on one thread, four copies at a time.
GATING_MUTANTS ?=
GATING_MUTANT_RUNS := $(BENCH_TESTS) test-gates reset-full idle

.PHONY: sim-gating-mutants
sim-gating-mutants:
	python3 tests/crossings/run_mutants.py --table tests/cases/gating_mutants.tsv --rtl "$(RTL_FILES)" \
	  --runs "$(GATING_MUTANT_RUNS)" --jobs $(SIM_THREADS) --out $(BUILD)/gating_mutants $(GATING_MUTANTS)

# Registers on a free-running clock, from a synthesis of the RTL (SIM_RTL may name a
# changed copy), against tests/cases/free_clock_registers.tsv. A register group moved
# off its clock gate changes no result and no gate pulse, so no simulation sees it.
FREE_CLOCKS_DIR = $(SIM_DIR)/free_clocks

.PHONY: sim-free-clocks sim-free-clock-mutants
sim-free-clocks: $(SIM_DIR)/free_clocks.log
	tail -2 $<

$(SIM_DIR)/free_clocks.log: $(SIM_RTL) $(SDC_FUNC) tests/gating/free_clocks.py tests/cases/free_clock_registers.tsv
	mkdir -p $(FREE_CLOCKS_DIR)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(abspath $(FREE_CLOCKS_DIR)) RTL_FILES="$(SIM_RTL)" \
	  STAMP_DIR=$(abspath $(FREE_CLOCKS_DIR))/stamps SYNTH_THREADS=2 > $(FREE_CLOCKS_DIR)/synth.out 2>&1 \
	  || { tail -20 $(FREE_CLOCKS_DIR)/synth.out; exit 1; }
	python3 tests/gating/free_clocks.py --netlist $(FREE_CLOCKS_DIR)/$(TOP).v \
	  --table tests/cases/free_clock_registers.tsv > $@.run 2>&1 && mv $@.run $@ || { tail -20 $@.run; exit 1; }

# the gating mutants that move a register group back onto the free-running clock,
# each of which must fail the free clock check, two copies at a time
FREE_CLOCK_MUTANTS ?=

sim-free-clock-mutants:
	python3 tests/crossings/run_mutants.py --table tests/cases/free_clock_mutants.tsv --rtl "$(RTL_FILES)" \
	  --runs free-clocks --jobs 2 --out $(BUILD)/free_clock_mutants $(FREE_CLOCK_MUTANTS)

# project checks
# Each check judges what is built and never rebuilds the layout. Every item prints one
# line with PASS or FAIL and its figure.
CHECKS_DIR := $(BUILD)/checks
LAYOUT_STAGES := scan_stitch detail_place cts
LAYOUT_STAGE ?= $(lastword $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(FLOW_DIR)/$(stage).odb),$(stage))))

# scan shift through every chain
# The kit models RVT cells only, so LVT and SLVT cells take the same models under their
# own names, in copies made below build/.
SCAN_STAGE ?= $(LAYOUT_STAGE)
SCAN_NETLIST ?= $(FLOW_DIR)/$(SCAN_STAGE).v
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/scan_chains.txt
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)) $(PLATFORM_DIR)/verilog/stdcell/empty.v
MAPPED_CELL_MODELS := $(CHECKS_DIR)/scan/cells_L.v $(CHECKS_DIR)/scan/cells_SL.v
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv

$(CHECKS_DIR)/scan/cells_%.v: $(CELL_MODELS)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

.PHONY: scan-sim xprop clock-report design-report checks
scan-sim: $(MAPPED_CELL_MODELS) $(SRAM_MODELS) tests/scan/tcr_scan_tb.sv

# four-state reset simulation of the RTL
XPROP_RTL ?= $(RTL_FILES)
XPROP_MODELS := tb/models/ICGx1_ASAP7_75t_R.sv $(SRAM_MODELS)
xprop: $(XPROP_MODELS) tests/xprop/tcr_xprop_tb.sv

# clock tree figures, one corner per session
CLOCK_STAGE ?= cts
CLOCK_MODE = $(if $(filter cts,$(CLOCK_STAGE)),propagated,ideal)

clock-report:
	@test -f $(FLOW_DIR)/$(CLOCK_STAGE).odb || { echo "clock tree: FAIL, no $(FLOW_DIR)/$(CLOCK_STAGE).odb"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock
	@status=0; \
	for corner in slow fast; do \
	  log=$(CHECKS_DIR)/clock/$(CLOCK_STAGE)_$$corner.log; \
	  STAGE=$(CLOCK_STAGE) CORNER=$$corner CLOCKS=$(CLOCK_MODE) CLOCK_REPORT_DIR=$(CHECKS_DIR)/clock \
	    $(PNR) flow/clock_report.tcl > $$log 2>&1 || status=1; \
	  grep '^clock ' $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# threshold voltage mix of the latest layout, utilization and aspect of the floorplan with taps
design-report:
	@mkdir -p $(CHECKS_DIR)/design
	@status=0; \
	for part in floorplan:taps vt:$(LAYOUT_STAGE); do \
	  stage=$${part#*:}; \
	  log=$(CHECKS_DIR)/design/$${part%%:*}.log; \
	  if [ -z "$$stage" ] || [ ! -f $(FLOW_DIR)/$$stage.odb ]; then \
	    echo "design $${part%%:*}: FAIL, no layout database"; status=1; continue; \
	  fi; \
	  PART=$${part%%:*} STAGE=$$stage $(PNR) flow/design_report.tcl > $$log 2>&1 || status=1; \
	  grep '^design ' $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# release 1.3 targets that sign-off doesn't measure: hold cells at most half of release
# 1.2's 4,187, and in idle nine in ten register clock pins behind a gate that is off
export HOLD_BUFFERS_MAX := 2093
export IDLE_GATED_MIN := 90

# all checks that apply to what is built, then the count of items
CHECK_TARGETS := xprop \
  $(if $(wildcard tb/tcr_latency_tb.sv),sim-latency) \
  $(if $(wildcard $(FLOW_DIR)/taps.odb),design-report) \
  $(if $(and $(LAYOUT_STAGE),$(wildcard $(SCAN_CHAIN_LIST))),scan-sim) \
  $(if $(wildcard $(FLOW_DIR)/cts.odb),clock-report) \
  $(if $(wildcard $(FLOW_DIR)/final.odb),hold-report power-idle)
# the capture fault run judges the ECO's netlist alone, since release 1.3's fails by design
CHECK_TARGETS += $(if $(filter $(abspath $(ECO_FLOW)),$(abspath $(FLOW_DIR))),capture-check)

checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	for target in $(CHECK_TARGETS); do \
	  out=$(CHECKS_DIR)/$$target.out; \
	  $(MAKE) --no-print-directory $$target > $$out 2>&1; status=$$?; \
	  items=$$(grep -cE ': (PASS|FAIL)' $$out); \
	  grep -E ': (PASS|FAIL)|^capture cones:' $$out; \
	  passed=$$((passed + $$(grep -cE ': PASS' $$out))); \
	  failed=$$((failed + $$(grep -cE ': FAIL' $$out))); \
	  if [ $$items -eq 0 ]; then \
	    figure=$$(tail -1 $(SIM_DIR)/$${target#sim-}.log 2>/dev/null); \
	    if [ $$status -eq 0 ]; then echo "$$target: PASS$${figure:+, $$figure}"; passed=$$((passed + 1)); \
	    else echo "$$target: FAIL, exit $$status, see $$out"; failed=$$((failed + 1)); fi; \
	  elif [ $$status -ne 0 ] && ! grep -qE ': FAIL' $$out; then \
	    echo "$$target: FAIL, exit $$status, see $$out"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# hold buffers of the routed layout by region and by the pin that each chain serves
.PHONY: hold-report
hold-report: $(FLOW_DIR)/final.odb flow/hold_report.tcl
	$(PNR) flow/hold_report.tcl > $(FLOW_DIR)/logs/hold_report.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/hold_report.log; exit 1; }
	cat $(FLOW_DIR)/reports/hold_buffers.rpt
	grep '^hold buffers: [PF]' $(FLOW_DIR)/logs/hold_report.log

# power at TT on the busy or the idle workload
# The activity comes from a gate-level run of the layout's netlist. The layout's files are
# only read, never made, so that this target cannot start a rebuild of the layout.
# POWER_LAYOUT can name another folder that holds final.odb, final.v and final.spef.
POWER_WORKLOAD ?= busy
POWER_LAYOUT ?= $(FLOW_DIR)
POWER_NETLIST := $(POWER_LAYOUT)/final.v
POWER_SIM_FILES := $(CELL_MODELS) $(MAPPED_CELL_MODELS) $(SRAM_MODELS) tests/power/tcr_activity_dump.sv
POWER_BUSY_FILES := rtl/tcr_pkg.sv $(filter-out tb/models/%,$(BENCH_FILES))
POWER_IDLE_FILES := tests/idle/tcr_idle_pkg.sv tests/idle/tcr_idle_tb.sv
POWER_NETLIST_STAMP := $(if $(wildcard $(POWER_NETLIST)),$(call stamp,power_netlist,$(POWER_NETLIST)))
IDLE_WINDOW_START_NS := 2000
POWER_SCOPE_busy := $(BENCH_TOP)/dut
POWER_SCOPE_idle := tcr_idle_tb/dut

$(POWER_DIR)/busy.vcd: $(POWER_SIM_FILES) $(POWER_BUSY_FILES) $(POWER_NETLIST_STAMP)
$(POWER_DIR)/idle.vcd: $(POWER_SIM_FILES) $(POWER_IDLE_FILES) $(POWER_NETLIST_STAMP)

.PHONY: power-report power-idle
power-report: $(POWER_DIR)/$(POWER_WORKLOAD).vcd flow/power_report.tcl $(FLOW_SETTINGS) $(SDC_FUNC)
	@for file in final.odb final.spef; do \
	  test -f $(POWER_LAYOUT)/$$file || { echo "power $(POWER_WORKLOAD): FAIL, no $(POWER_LAYOUT)/$$file"; exit 1; }; \
	done
	@mkdir -p $(FLOW_DIR)/logs
	@POWER_WORKLOAD=$(POWER_WORKLOAD) POWER_LAYOUT=$(POWER_LAYOUT) POWER_VCD=$< \
	  POWER_SCOPE=$(POWER_SCOPE_$(POWER_WORKLOAD)) POWER_LIMITS=signoff/$(TOP).limits.toml IDLE_GATES=$(IDLE_GATES) \
	  $(PNR) flow/power_report.tcl > $(FLOW_DIR)/logs/power_$(POWER_WORKLOAD).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/power_$(POWER_WORKLOAD).log; echo "power $(POWER_WORKLOAD): FAIL"; exit 1; }
	@grep '^power ' $(FLOW_DIR)/logs/power_$(POWER_WORKLOAD).log

power-idle:
	$(MAKE) --no-print-directory power-report POWER_WORKLOAD=idle

# worst setup paths of the reciprocal chain and the replay path on the extracted layout
.PHONY: chain-report
chain-report: $(FLOW_DIR)/final.odb flow/chain_report.tcl
	$(PNR) flow/chain_report.tcl > $(FLOW_DIR)/logs/chain_report.log 2>&1 || { tail -30 $(FLOW_DIR)/logs/chain_report.log; exit 1; }
	grep '^chain ' $(FLOW_DIR)/logs/chain_report.log

# the checks on the routed layout, as sign-off runs them
.PHONY: layout-checks
layout-checks: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v
	$(MAKE) --no-print-directory checks LAYOUT_STAGE=final SCAN_NETLIST=$(FLOW_DIR)/final.v

# hand-off views
# They are written from the final database. A trial on an earlier stage names it in
# VIEWS_DB and passes VIEWS_EXTRACT_OPTIONS=-allow_connection_faults, and VIEWS_CLOCKS=ideal
# before the tree. Its read back can fail on nets that have no wires yet.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_PIN_ORDER ?= $(FLOW_DIR)/pin_order.txt
VIEWS_CLOCKS ?= propagated
VIEWS_EXTRACT_OPTIONS ?=
VIEW_CORNERS := ss ff
VIEW_ROLE_ss := slow
VIEW_ROLE_ff := fast

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(TOP),.v _lvs.v _func.sdc _shift.sdc $(VIEW_CORNERS:%=_%.spef))
VIEWS_MODELS := $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(TOP)_%.lib)
VIEWS := $(VIEWS_LAYOUT) $(VIEWS_DIR)/$(TOP).lef $(VIEWS_MODELS) $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP)_pin_order.txt

VIEWS_ENV := TOP=$(TOP) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_CLOCKS=$(VIEWS_CLOCKS) \
  VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_ROLES="$(foreach corner,$(VIEW_CORNERS),$(VIEW_ROLE_$(corner)))"

run_views = $(VIEWS_ENV) $(2) $(PNR) flow/$(1).tcl > $(VIEWS_WORK)/$(1)$(3).log 2>&1 \
  || { tail -30 $(VIEWS_WORK)/$(1)$(3).log; rm -f $@; exit 1; }

$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/views_layout.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	rm -f $(VIEWS_LAYOUT)
	mkdir -p $(VIEWS_WORK)
	$(call run_views,views_layout,VIEWS_EXTRACT_OPTIONS="$(VIEWS_EXTRACT_OPTIONS)")

$(VIEWS_DIR)/$(TOP).lef: $(VIEWS_DB) flow/views_abstract.tcl $(FLOW_SETTINGS)
	mkdir -p $(VIEWS_WORK)
	$(call run_views,views_abstract)

# The models come from a copy of the functional constraints without driving cells,
# because a driver on the clock port can be counted into every arc, and the chip
# brings its own.
$(VIEWS_WORK)/$(TOP)_model.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# one session a corner, because a model written with several corners loaded takes
# the slow clock-to-output at the fast corner too
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.spef $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_WORK)/$(TOP)_model.sdc $(VIEWS_DB) \
  flow/views_timing.tcl $(FLOW_SETTINGS)
	$(call run_views,views_timing,VIEW_CORNER=$* VIEW_ROLE=$(VIEW_ROLE_$*) VIEW_SDC=$(VIEWS_WORK)/$(TOP)_model.sdc,_$*)

$(VIEWS_DIR)/$(TOP).gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_pin_order.txt: $(VIEWS_PIN_ORDER)
	mkdir -p $(@D)
	cp $< $@

# read back, and the slow model against the port budgets in its header
$(VIEWS_WORK)/check.log: $(VIEWS) flow/views_check.tcl flow/views_budgets.tcl flow/views_gds.py
	$(call run_views,views_check,,_run)
	$(call run_views,views_budgets,VIEW_CORNER=ss)
	$(GDS_PYTHON) flow/views_gds.py --gds $(VIEWS_DIR)/$(TOP).gds --lef $(VIEWS_DIR)/$(TOP).lef \
	  --top $(TOP) >> $(VIEWS_WORK)/views_check_run.log 2>&1 || { tail -5 $(VIEWS_WORK)/views_check_run.log; exit 1; }
	grep -h '^views ' $(VIEWS_WORK)/views_check_run.log $(VIEWS_WORK)/views_budgets.log > $@

.PHONY: views views-commit
views: $(VIEWS_WORK)/check.log
	cat $<

# The small views are committed in views/, where sign-off compares them with those of the
# clean rebuild. After a new layout this target refreshes them from the checked build.
VIEWS_COMMITTED := $(addprefix $(TOP),.lef _ss.lib _ff.lib _func.sdc _shift.sdc _pin_order.txt)

views-commit: $(VIEWS_WORK)/check.log
	cp $(addprefix $(VIEWS_DIR)/,$(VIEWS_COMMITTED)) views/
	git status --short views

# sign-off
# The products of synthesis, layout, views, simulation and checks are removed and made
# again from the RTL. Every configuration in signoff/ is then run in full, one after
# another, and the project checks follow. A lock keeps a second sign-off from starting
# on the same tree.
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_CONFIGS := $(filter-out %.limits.toml,$(wildcard signoff/*.toml))
SIGNOFF_INPUTS = $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(path for name in sys.argv[1:] for path in tomllib.load(open(name, "rb")).get("files", {}).values()))' \
  $(SIGNOFF_CONFIGS))
SIGNOFF_CLEAN := $(SYNTH_DIR) $(FLOW_DIR) $(START_DIR) $(VIEWS_DIR) $(SIM_DIR) $(CHECKS_DIR) $(STAMP_DIR) $(SIGNOFF_LOGS) \
  $(ECO_DIR)

# four jobs keep a whole run within the machine's memory
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-locked
signoff:
	mkdir -p $(BUILD) && flock --nonblock --conflict-exit-code 3 $(BUILD)/signoff.lock \
	  $(MAKE) --no-print-directory signoff-locked \
	  || { status=$$?; [ $$status -ne 3 ] || echo "sign-off: FAIL, another sign-off holds $(BUILD)/signoff.lock"; exit $$status; }

signoff-locked:
	rm -rf $(SIGNOFF_CLEAN)
	mkdir -p $(SIGNOFF_LOGS) && { $(MAKE) --no-print-directory synth gds views release-1.0 eco-rtl eco-synth eco-gds eco-views \
	  $(SIGNOFF_INPUTS) 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/rebuild.status; } | tee $(SIGNOFF_LOGS)/rebuild.log
	for config in $(SIGNOFF_CONFIGS); do \
	  log=$(SIGNOFF_LOGS)/$$(basename $$config .toml); \
	  if [ "$$(cat $(SIGNOFF_LOGS)/rebuild.status)" = 0 ]; then \
	    { signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1; echo $$? > $$log.status; } | tee $$log.log; \
	  else \
	    echo "not run, the rebuild failed" > $$log.log; echo 1 > $$log.status; \
	  fi; \
	done
	for checks in layout-checks eco-checks; do \
	  mkdir -p $(SIGNOFF_LOGS) && { $(MAKE) --no-print-directory $$checks 2>&1; \
	    echo $$? > $(SIGNOFF_LOGS)/$$checks.status; } | tee $(SIGNOFF_LOGS)/$$checks.log; \
	done
	@status=0; open=0; \
	echo; echo "sign-off summary"; \
	rebuild=$$(cat $(SIGNOFF_LOGS)/rebuild.status); \
	if [ "$$rebuild" = 0 ]; then echo "  rebuild: PASS"; \
	else echo "  rebuild: FAIL, exit $$rebuild, see $(SIGNOFF_LOGS)/rebuild.log"; status=1; fi; \
	for config in $(SIGNOFF_CONFIGS); do \
	  log=$(SIGNOFF_LOGS)/$$(basename $$config .toml); \
	  verdict=$$(grep '^SIGNOFF ' $$log.log | tail -1); \
	  code=$$(cat $$log.status); \
	  echo "  $$config: $${verdict:-$$(tail -1 $$log.log)}, exit $$code"; \
	  case "$$verdict" in \
	    "SIGNOFF PASS"*) ;; \
	    "SIGNOFF OPEN"*) open=1 ;; \
	    *) status=1 ;; \
	  esac; \
	  [ "$$code" = 0 ] || status=1; \
	done; \
	for checks in layout-checks eco-checks; do \
	  log=$(SIGNOFF_LOGS)/$$checks; \
	  counts=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log.log | tail -1); \
	  echo "  project checks, $$checks: $${counts:-no count}, exit $$(cat $$log.status)"; \
	  python3 tests/checks_verdict.py $$log.log signoff/pending; verdict=$$?; \
	  case "$$verdict" in 0) [ "$$(cat $$log.status)" = 0 ] || status=1 ;; 2) open=1 ;; *) status=1 ;; esac; \
	done; \
	if [ $$status -ne 0 ]; then echo "  result: FAIL"; \
	elif [ $$open -ne 0 ]; then echo "  result: OPEN, not signed off while items stand in the pending list"; \
	else echo "  result: PASS"; fi; \
	exit $$status
