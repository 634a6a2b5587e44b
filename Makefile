BUILD := build
THREADS ?= 4
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC := constraints/tcr_func.sdc
SDC_SHIFT := constraints/tcr_shift.sdc

# content stamps: a target that lists $(call stamp,NAME,FILES) is redone only when
# the names or contents of FILES change, whatever their dates
STAMP_DIR := $(BUILD)/stamps
stamp = $(shell mkdir -p $(STAMP_DIR) && md5sum $(2) | md5sum | cut -d' ' -f1 > $(STAMP_DIR)/$(1).new && (cmp -s $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).md5 || mv $(STAMP_DIR)/$(1).new $(STAMP_DIR)/$(1).md5) && echo $(STAMP_DIR)/$(1).md5)

include flow/platform.mk
include flow/config.mk
include tools/tools.mk

.PHONY: all
all: place

# layout
FLOW_DIR := $(BUILD)/flow
NETLIST ?= $(BUILD)/synth/$(TOP).v
export RESULTS := $(FLOW_DIR)
export NETLIST SDC_FUNC SDC_SHIFT
export TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS FAST_LIBS RC_TCL RCX_RULES TRACKS_TCL SITE TAP_CELL

FLOW_SETTINGS := flow/common.tcl flow/config.mk flow/platform.mk

# A stage reads the database of the one before it. It is run again when its script,
# the settings or the constraints change in content, or when that database is rewritten.
run_stage = $(PNR) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; exit 1; }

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
$(eval $(call stage_rule,scan_stitch,detail_place,$(SDC_FUNC)))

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

.PHONY: floorplan gpl place picture check-floorplan
floorplan: $(FLOW_DIR)/floorplan.odb

gpl: $(FLOW_DIR)/reports/global_place_func.timing $(FLOW_DIR)/reports/global_place_shift.timing

place: $(FLOW_DIR)/reports/detail_place_func.timing $(FLOW_DIR)/reports/detail_place_shift.timing

PICTURE_WIDTH ?= 960
picture: $(FLOW_DIR)/tcr_placed.png

$(FLOW_DIR)/tcr_placed.png: $(FLOW_DIR)/detail_place.odb flow/picture.tcl
	DEF=$(FLOW_DIR)/detail_place.def IMAGE=$@ WIDTH=$(PICTURE_WIDTH) $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/picture.log; exit 1; }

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
