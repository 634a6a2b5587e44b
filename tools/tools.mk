TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
empty :=
space := $(empty) $(empty)
comma := ,

# synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS := 8
SYNTH_LIBS ?= $(SLOW_LIBS)

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(call stamp,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl)
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" RTL_FILES="$(RTL_FILES)" \
	SDC_FILE=$(SDC_FUNC) SDC_DIR=/opt/signoff \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.txt $(SYNTH_DIR)/worst_stages.txt $(SYNTH_DIR)/gate_enables.txt

# simulation
# SIM_RTL and SIM_DIR can name a changed copy of the RTL and a folder of its own for the
# testbench, latency and reciprocal runs, as make sim-recip-mutants uses them.
SIM_DIR := $(BUILD)/sim
SIM_RTL := $(RTL_FILES)
SIM_THREADS := 4
bench = $(shell python3 -c 'import json; bench = json.load(open("design.json"))["bench"]; print($(1))')
BENCH_TOP := $(call bench,bench["top"])
BENCH_FILES := $(call bench," ".join(bench["files"]))
BENCH_TIMESCALE := $(call bench,bench["timescale"])
BENCH_TESTS := $(call bench," ".join(run.split()[0].split("=")[1] for run in bench["plusargs"]))
# a run that no entry names first, such as the second of "+test=special,projective_exact", runs alone
bench_plusargs = $(call bench,next((run for run in bench["plusargs"] if run.split()[0] == "+test=$(1)"), "+test=$(1)"))

POPPY := poppy sim --threads $(SIM_THREADS) --seed 1 --timescale $(BENCH_TIMESCALE) --cache $(SIM_DIR)/cache

# a log is kept only when its run passes, so that make runs a failed test again
run_poppy = $(POPPY) $(1) > $@.run 2>&1 && mv $@.run $@ || { tail -30 $@.run; exit 1; }

.PHONY: sim sim-latency sim-recip sim-test-gates sim-reset-full model-check
sim: $(BENCH_TESTS:%=$(SIM_DIR)/bench_%.log)
	grep -h FIGURE $^

sim-%: $(SIM_DIR)/bench_%.log
	tail -3 $<

# every run carries the crossing checker, whose closing lines show that it was bound
crossing_ran = grep -q '^crossings core:' $(1) && grep -q '^crossings apb:' $(1)

$(SIM_DIR)/bench_%.log: $(SIM_RTL) $(CROSSING_FILES) $(BENCH_FILES) design.json
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top $(BENCH_TOP) $(SIM_RTL) $(CROSSING_FILES) $(BENCH_FILES) $(call bench_plusargs,$*))
	$(call crossing_ran,$@) || { echo "$@: no lines from the crossing checker"; rm -f $@; exit 1; }

LATENCY_FILES := $(filter-out tb/$(BENCH_TOP).sv,$(BENCH_FILES)) tb/tcr_latency_tb.sv

sim-latency: $(SIM_DIR)/latency.log

$(SIM_DIR)/latency.log: $(SIM_RTL) $(LATENCY_FILES)
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_latency_tb $(SIM_RTL) $(LATENCY_FILES))
	tail -5 $@

# the reciprocal unit alone, against the model and exact division
# RECIP_PLUSARGS=+corrupt_bit=N flips one bit of every result, to see each check fail.
RECIP_FILES := tb/tcr_model_pkg.sv tests/recip/tcr_recip_tb.sv
RECIP_PLUSARGS ?=

sim-recip: $(SIM_DIR)/recip.log

$(SIM_DIR)/recip.log: $(SIM_RTL) $(RECIP_FILES)
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_recip_tb $(SIM_RTL) $(RECIP_FILES) $(RECIP_PLUSARGS))
	grep -E '^(latency|rcp_|RECIP)' $@

# STATUS read over APB against one quad at a time, in four states and in the Verilator mode
# STATUS_PLUSARGS=+offsets=N shortens the sweep, to see its coverage checks fail.
STATUS_FILES := $(filter-out tb/$(BENCH_TOP).sv,$(BENCH_FILES)) tests/status/tcr_status_tb.sv
STATUS_PLUSARGS ?=
STATUS_VERILATED := $(SIM_DIR)/status_verilator

.PHONY: sim-status sim-status-verilator
sim-status: $(SIM_DIR)/status.log

$(SIM_DIR)/status.log: $(SIM_RTL) $(STATUS_FILES)
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_status_tb $(SIM_RTL) $(STATUS_FILES) $(STATUS_PLUSARGS))
	grep -E '^(status_|STATUS)' $@

sim-status-verilator: $(SIM_DIR)/status_verilator.log

$(SIM_DIR)/status_verilator.log: $(SIM_RTL) $(STATUS_FILES)
	rm -rf $(STATUS_VERILATED)
	mkdir -p $(SIM_DIR)
	poppy verilate --binary --timing --timescale $(BENCH_TIMESCALE) -j $(SIM_THREADS) --top-module tcr_status_tb \
	  --Mdir $(STATUS_VERILATED) $(SIM_RTL) $(STATUS_FILES) > $@.run 2>&1 || { tail -30 $@.run; exit 1; }
	$(STATUS_VERILATED)/Vtcr_status_tb $(STATUS_PLUSARGS) >> $@.run 2>&1 && mv $@.run $@ || { tail -30 $@.run; exit 1; }
	grep -E '^(status_|STATUS)' $@
# idle workload with a checker bound to every clock gate
# IDLE_GATES names the list of gates allowed to pulse in idle, each with its reason.
IDLE_FILES := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  tests/idle/tcr_idle_pkg.sv tests/idle/tcr_idle_gate_check.sv tests/idle/tcr_idle_bind.sv tests/idle/tcr_idle_tb.sv
IDLE_GATES ?= tests/cases/idle_gates.tsv

.PHONY: sim-idle
sim-idle: $(SIM_DIR)/idle.log

$(SIM_DIR)/idle.log: $(SIM_RTL) $(IDLE_FILES) $(IDLE_GATES)
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_idle_tb $(SIM_RTL) $(IDLE_FILES) +idle_gates=$(IDLE_GATES))
	grep -q '^IDLE PASS$$' $@ || { rm -f $@; echo "$@: no IDLE PASS"; exit 1; }
	grep -E '^(idle gate|IDLE)' $@

# every clock gate passes every edge in test mode, as scan shift needs
TEST_GATES_FILES := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  tests/gating/tcr_gate_pulse_check.sv tests/gating/tcr_test_gates_tb.sv

sim-test-gates: $(SIM_DIR)/test_gates.log

$(SIM_DIR)/test_gates.log: $(SIM_RTL) $(TEST_GATES_FILES)
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_test_gates_tb $(SIM_RTL) $(TEST_GATES_FILES))
	tail -1 $@

# a core reset clears every valid bit of the stopped, full datapath
RESET_FULL_FILES := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  tests/gating/tcr_reset_full_tb.sv

sim-reset-full: $(SIM_DIR)/reset_full.log

$(SIM_DIR)/reset_full.log: $(SIM_RTL) $(RESET_FULL_FILES)
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_reset_full_tb $(SIM_RTL) $(RESET_FULL_FILES))
	tail -2 $@

# every clock gate against test_mode and scan_en at the top: open at every edge in shift,
# following its own enable in capture and in functional use
SCAN_GATES_FILES := tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  tb/tcr_model_pkg.sv tb/tcr_tb_pkg.sv tests/gating/tcr_scan_gates_pkg.sv tests/gating/tcr_scan_gate_check.sv \
  tests/gating/tcr_scan_sram_check.sv tests/gating/tcr_scan_reset_check.sv tests/gating/tcr_scan_gates_tb.sv

.PHONY: sim-scan-gates
sim-scan-gates: $(SIM_DIR)/scan_gates.log

$(SIM_DIR)/scan_gates.log: $(SIM_RTL) $(SCAN_GATES_FILES)
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_scan_gates_tb $(SIM_RTL) $(SCAN_GATES_FILES))
	grep -q '^SCAN GATES PASS$$' $@ || { rm -f $@; echo "$@: no SCAN GATES PASS"; exit 1; }
	grep -E '^(scan gates|SCAN GATES)' $@

# activity for the power report from gate-level runs of the layout's netlist
# The cells run without delays from power-up X, like the scan run. The file lists stand
# with the power report in the Makefile.
POWER_DIR := $(BUILD)/power
POWER_SIM = poppy sim --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps --cache $(POWER_DIR)/cache -nospecify

power_sim = @test -f $(POWER_NETLIST) || { echo "power $(1): FAIL, no $(POWER_NETLIST)"; exit 1; }; \
  mkdir -p $(POWER_DIR); rm -f $@; start=$$(date +%s); \
  $(POWER_SIM) $(2) --top tcr_activity_dump $(POWER_SIM_FILES) $(POWER_NETLIST) +activity_vcd=$@.run \
    > $(POWER_DIR)/$(1)_sim.log 2>&1 \
  && grep -q '^$(3)$$' $(POWER_DIR)/$(1)_sim.log \
  || { tail -20 $(POWER_DIR)/$(1)_sim.log; rm -f $@.run; echo "power $(1): FAIL, the netlist run did not pass"; exit 1; }; \
  mv $@.run $@; echo "power $(1): netlist run passed in $$(( $$(date +%s) - start )) s"

$(POWER_DIR)/busy.vcd:
	$(call power_sim,busy,--top $(BENCH_TOP) $(POWER_BUSY_FILES) $(call bench_plusargs,workload),BENCH PASS)

$(POWER_DIR)/idle.vcd:
	$(call power_sim,idle,-DTCR_DUT=tcr_idle_tb.dut --top tcr_idle_tb $(POWER_IDLE_FILES) +netlist +window_start_ns=$(IDLE_WINDOW_START_NS) +activity_from_ns=$(IDLE_WINDOW_START_NS),IDLE PASS)

# every testbench run again with a random extra edge in each synchronizer
# A check can point JITTER_RTL and JITTER_DIR at a changed copy of the RTL, and choose
# the tests, the seeds and further plusargs.
JITTER_SEEDS ?= 1 2 3
JITTER_TESTS ?= $(BENCH_TESTS)
JITTER_PLUSARGS ?=
JITTER_RTL ?= $(RTL_FILES)
JITTER_DIR ?= $(SIM_DIR)/jitter

.PHONY: sim-jitter
sim-jitter: $(JITTER_RTL) $(CROSSING_FILES) $(BENCH_FILES)
	@mkdir -p $(JITTER_DIR)
	@status=0; \
	for test in $(JITTER_TESTS); do \
	  for seed in $(JITTER_SEEDS); do \
	    log=$(JITTER_DIR)/$$test.$$seed.log; \
	    if poppy sim --threads 1 --seed $$seed --timescale $(BENCH_TIMESCALE) --cache $(JITTER_DIR)/cache \
	         -DTCR_SYNC_JITTER --top $(BENCH_TOP) $(JITTER_RTL) $(CROSSING_FILES) $(BENCH_FILES) \
	         +test=$$test +seed=$$seed $(JITTER_PLUSARGS) > $$log 2>&1 \
	       && grep -q '^BENCH PASS$$' $$log && $(call crossing_ran,$$log); then \
	      echo "jitter $$test seed $$seed: PASS"; \
	    else \
	      echo "jitter $$test seed $$seed: FAIL, see $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

model-check: $(SIM_DIR)/model.log

$(SIM_DIR)/model.log: tb/tcr_model_pkg.sv tests/model/tcr_model_check.sv tests/cases/tcr_model_vectors.svh
	mkdir -p $(SIM_DIR)
	$(call run_poppy,--top tcr_model_check -I tests/cases $(filter %.sv,$^))
	tail -1 $@

tests/cases/tcr_model_vectors.svh: tests/model/tcr_model_vectors.py
	python3 $<

# Logic power on the sustained workload, estimated by synthesis from the activity at the
# ports of the workload run. There is no clock tree, wire or macro in it, so it serves
# to compare two versions of the RTL. POWER_COMMIT names a commit whose RTL is
# estimated in place of the working tree's, with the same activity.
POWER_DIR := $(BUILD)/power
POWER_VCD := $(POWER_DIR)/workload.vcd
POWER_COMMIT ?=
POWER_OUT := $(POWER_DIR)/$(or $(POWER_COMMIT),tree)

$(POWER_VCD): $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(POWER_DIR)
	$(POPPY) --public-depth 2 -vcd $@ --top $(BENCH_TOP) $(RTL_FILES) $(BENCH_FILES) +test=workload \
	  > $(POWER_DIR)/workload.log 2>&1 && grep -q '^BENCH PASS$$' $(POWER_DIR)/workload.log \
	  || { tail -20 $(POWER_DIR)/workload.log; rm -f $@; exit 1; }

.PHONY: power-estimate
power-estimate: $(POWER_VCD)
	rm -rf $(POWER_OUT) && mkdir -p $(POWER_OUT)/source
	$(if $(POWER_COMMIT),git archive $(POWER_COMMIT) rtl design.json | tar -x -C $(POWER_OUT)/source,cp -r rtl design.json $(POWER_OUT)/source)
	cd $(POWER_OUT)/source && TOP=$(TOP) POWER_OUT=.. POWER_VCD=$(abspath $(POWER_VCD)) POWER_SCOPE=$(BENCH_TOP)/dut \
	  SYNTH_THREADS=$(SIM_THREADS) SYNTH_LIBS="$(SYNTH_LIBS)" SDC_FILE=$(abspath $(SDC_FUNC)) SDC_DIR=/opt/signoff \
	  POWER_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')" \
	  gatesyn $(abspath tools/power.tcl) > ../power.log 2>&1 || { tail -20 ../power.log; exit 1; }
	cat $(POWER_OUT)/power.txt

# equivalence of a netlist with the RTL
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQUIV_SCAN ?= 0
EQUIV_WALL := 1800
EQUIV_THREADS := 4
EQUIV_LIST := $(subst $(space),$(comma)$(space),$(SYNTH_LIBS:%='%'))

# the proof is of functional mode, so test_mode is held low; after stitching scan_en is held
# low too and the scan outputs leave both designs
ifeq ($(EQUIV_SCAN),1)
EQUIV_CONSTANTS := test_mode: 0, scan_en: 0
EQUIV_REMOVED_PORTS := scan_out
else
EQUIV_CONSTANTS := test_mode: 0
EQUIV_REMOVED_PORTS :=
endif

# The job names both resets and holds them for eight ticks of each clock (reset_cycles in
# tools/equiv.yaml), since the registers see a pin only after its synchronizer and two flops.

# where the reference holds undriven nets, x or full and parallel cases, an x of the RTL may
# take any value in the netlist, so the job gets golden_x: dont_care and the findings are shown
EQUIV_LOOSE := ^(x|undriven|full_case|parallel_case)[[:space:]]

.PHONY: equiv equiv-final
equiv: $(EQUIV_NETLIST) $(SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top $(TOP) $(SYNTH_LIBS:%=--lib %) $(EQUIV_REMOVED_PORTS:%=--remove-port %) \
	  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { cat $(EQUIV_DIR)/reference.log; exit 1; }
	python3 tools/remove_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(EQUIV_REMOVED_PORTS)
	cp -rL $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	golden_x=free; \
	if grep -E '$(EQUIV_LOOSE)' $(EQUIV_DIR)/in/reference.findings; then golden_x=dont_care; fi; \
	TOP=$(TOP) EQUIV_LIBS="$(EQUIV_LIST)" \
	EQUIV_GOLDEN_X=$$golden_x EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(EQUIV_THREADS) \
	envsubst < tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h Verdict eqcheck.out; exit $$status

# proof that a mutant which survives the sign-off mutant check changes no port
EQUIV_MUTANT_DIR ?= $(BUILD)/equiv_mutant
MUTANT_SCOPE ?= units

.PHONY: equiv-mutant
equiv-mutant:
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_LIBS="$(EQUIV_LIST)" \
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_MUTANT_DIR=$(EQUIV_MUTANT_DIR) \
	tools/equiv_mutant.sh $(MUTANT) $(MUTANT_SCOPE)

# The routed netlist is proved in two jobs: against the RTL from reset, and against the
# stitched netlist register by register, since the layout keeps every register name. Neither
# netlist is remade here, because a stale synthesis stamp would otherwise rerun the flow.
EQUIV_FINAL_DIR := $(BUILD)/equiv_final
EQUIV_STITCHED = $(FLOW_DIR)/scan_stitch.v
EQUIV_ROUTED = $(FLOW_DIR)/final.v

equiv-final:
	@test -f $(EQUIV_ROUTED) -a -f $(EQUIV_STITCHED) -a -d $(SYNTH_DIR)/stages \
	  || { echo "equiv-final: FAIL, no $(EQUIV_ROUTED), $(EQUIV_STITCHED) or $(SYNTH_DIR)/stages"; exit 1; }
	rm -rf $(EQUIV_FINAL_DIR)/registers
	mkdir -p $(EQUIV_FINAL_DIR)/registers/in
	cp $(EQUIV_STITCHED) $(EQUIV_FINAL_DIR)/registers/in/stitched.v
	cp $(EQUIV_ROUTED) $(EQUIV_FINAL_DIR)/registers/in/netlist.v
	TOP=$(TOP) EQUIV_LIBS="$(EQUIV_LIST)" EQUIV_WALL=$(EQUIV_WALL) EQUIV_THREADS=$(EQUIV_THREADS) \
	envsubst < tools/equiv_registers.yaml > $(EQUIV_FINAL_DIR)/registers/job.yaml
	cd $$(realpath $(EQUIV_FINAL_DIR)/registers) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h Verdict eqcheck.out; exit $$status
	$(MAKE) --no-print-directory -o $(EQUIV_ROUTED) -o $(SYNTH_DIR)/$(TOP).v equiv \
	  EQUIV_NETLIST=$(EQUIV_ROUTED) EQUIV_SCAN=1 EQUIV_DIR=$(EQUIV_FINAL_DIR)/rtl

# place and route, and pictures
PNR = laypnr -no_init -no_splash -threads $(THREADS) -exit
# The router's tree builder turns the latency that the clock tree stage sets on the
# sram clock pins into skew, so that the srams are clocked ahead of the registers.
export CTS_LATENCY_ARGS := -latency_as_skew
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit

# project checks: scan shift and four-state reset simulations
# Their prerequisites and settings stand with the checks at the end of the Makefile. The
# scan run writes the netlist of the layout stage afresh unless SCAN_NETLIST is given.
CHECK_SIM = poppy sim --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps --cache $(CHECKS_DIR)/cache
CAPTURE_SIM = poppy sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps -nospecify --top tcr_capture_tb

scan-sim:
	@test -f $(FLOW_DIR)/$(SCAN_STAGE).odb -a -f $(SCAN_CHAIN_LIST) \
	  || { echo "scan chains: FAIL, no stitched layout ($(FLOW_DIR)/$(SCAN_STAGE).odb, $(SCAN_CHAIN_LIST))"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/scan
	@$(if $(filter command line,$(origin SCAN_NETLIST)),, \
	  STAGE=$(SCAN_STAGE) $(PNR) flow/write_netlist.tcl > $(CHECKS_DIR)/scan/netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/scan/netlist.log; echo "scan chains: FAIL, no netlist of $(SCAN_STAGE)"; exit 1; })
	@$(CHECK_SIM) -nospecify --top tcr_scan_tb $(CELL_MODELS) $(MAPPED_CELL_MODELS) $(SRAM_MODELS) \
	  $(SCAN_NETLIST) tests/scan/tcr_scan_tb.sv +chains=$(SCAN_CHAIN_LIST) > $(CHECKS_DIR)/scan/scan_sim.log 2>&1; \
	  status=$$?; \
	  grep '^scan chain' $(CHECKS_DIR)/scan/scan_sim.log || { tail -20 $(CHECKS_DIR)/scan/scan_sim.log; status=1; }; \
	  exit $$status

xprop:
	@mkdir -p $(CHECKS_DIR)/xprop
	@status=0; \
	for order in core apb; do \
	  log=$(CHECKS_DIR)/xprop/$$order.log; \
	  $(CHECK_SIM) --top tcr_xprop_tb $(XPROP_RTL) $(XPROP_MODELS) tests/xprop/tcr_xprop_tb.sv \
	    +release=$$order > $$log 2>&1 || status=1; \
	  grep '^xprop' $$log || { tail -20 $$log; status=1; }; \
	done; \
	exit $$status

# tools that the build needs and no registry serves
TOOLS_NEEDED := signoff gatesyn laypnr poppy eqcheck openroad verilator

.PHONY: tools-present
tools-present:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
