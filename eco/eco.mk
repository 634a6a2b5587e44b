# release 1.4 RTL: release 1.3 with eco/scan_enable.patch, in a copy below build/eco
ECO_DIR ?= $(BUILD)/eco
ECO_PATCH := eco/scan_enable.patch
ECO_SOURCE := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_RTL := $(addprefix $(ECO_DIR)/,$(ECO_SOURCE))
ECO_DESIGN := $(ECO_DIR)/design.json

# Every file of design.json is copied, so that the copy holds the whole design. An offset
# fails like a rejected hunk, because either means that rtl/ is no longer release 1.3.
$(ECO_RTL) &: $(call stamp,eco_rtl,$(ECO_SOURCE) $(ECO_PATCH))
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/patched
	mkdir -p $(ECO_DIR)/patched
	cp --parents $(ECO_SOURCE) $(ECO_DIR)/patched/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR)/patched < $(ECO_PATCH) > $(ECO_DIR)/patch.log 2>&1 \
	  || { cat $(ECO_DIR)/patch.log; echo "$(ECO_PATCH) does not apply to rtl/"; exit 1; }
	! grep -i 'offset' $(ECO_DIR)/patch.log || { echo "$(ECO_PATCH) applies to rtl/ only with offsets"; exit 1; }
	mv $(ECO_DIR)/patched/rtl $(ECO_DIR)/rtl
	rm -rf $(ECO_DIR)/patched
	cat $(ECO_DIR)/patch.log

# design.json with the patched copies in "files", written by this rule and never edited
$(ECO_DESIGN): design.json $(ECO_RTL)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO_DIR)/" + name for name in design["files"]]; \
	  json.dump(design, sys.stdout, indent=2); print()' > $@.new
	mv $@.new $@

.PHONY: eco-rtl eco-synth eco-test eco-against-release sim-scan-enable-mutants
eco-rtl: $(ECO_RTL) $(ECO_DESIGN)

# synthesis of the patched copy by the project's own rule, with its own stamps
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_THREADS ?= 8

eco-synth: $(ECO_RTL)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(abspath $(ECO_SYNTH_DIR)) RTL_FILES="$(ECO_RTL)" \
	  STAMP_DIR=$(abspath $(ECO_SYNTH_DIR))/stamps SYNTH_THREADS=$(ECO_SYNTH_THREADS)

# The project's RTL runs on the patched copy. The release 1.3 run sim-test-gates expects
# every gate open in capture and fails on the patched copy, so sim-scan-gates, which
# judges every gate against scan_en, takes its place here.
ECO_SIM_DIR := $(ECO_DIR)/sim
ECO_RUNS ?= sim sim-latency sim-idle sim-reset-full sim-status sim-scan-gates

eco-test: $(ECO_RTL)
	$(MAKE) --no-print-directory -k $(ECO_RUNS) SIM_RTL="$(ECO_RTL)" SIM_DIR=$(ECO_SIM_DIR)
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(ECO_RTL)" CHECKS_DIR=$(ECO_SIM_DIR)/checks

# Each run must fail with its own verdict on the RTL that it was not written for:
# sim-scan-gates on release 1.3, where capture leaves every gate open, and
# sim-test-gates on the patched copy.
ECO_RELEASE_SIM_DIR := $(ECO_DIR)/sim13

eco-against-release: $(ECO_RTL)
	@rm -f $(ECO_RELEASE_SIM_DIR)/scan_gates.log $(ECO_RELEASE_SIM_DIR)/scan_gates.log.run \
	  $(ECO_SIM_DIR)/test_gates.log $(ECO_SIM_DIR)/test_gates.log.run
	@status=0; \
	if $(MAKE) --no-print-directory sim-scan-gates SIM_DIR=$(ECO_RELEASE_SIM_DIR) > $(ECO_DIR)/scan_gates_1.3.out 2>&1; then \
	  echo "scan gates on release 1.3: FAIL, the run passed"; status=1; \
	elif grep -q '^SCAN GATES FAIL' $(ECO_RELEASE_SIM_DIR)/scan_gates.log.run; then \
	  echo "scan gates on release 1.3: PASS, the run fails as it must"; \
	  grep -E '^scan gates: (misses|[0-9]+ gates)' $(ECO_RELEASE_SIM_DIR)/scan_gates.log.run; \
	else \
	  echo "scan gates on release 1.3: FAIL, no verdict, see $(ECO_DIR)/scan_gates_1.3.out"; status=1; \
	fi; \
	if $(MAKE) --no-print-directory sim-test-gates SIM_RTL="$(ECO_RTL)" SIM_DIR=$(ECO_SIM_DIR) > $(ECO_DIR)/test_gates_1.4.out 2>&1; then \
	  echo "test gates on the patched copy: FAIL, the run passed"; status=1; \
	elif grep -q '^TEST GATES FAIL' $(ECO_SIM_DIR)/test_gates.log.run; then \
	  echo "test gates on the patched copy: PASS, the run fails as it must"; \
	  grep -E '^test gates:' $(ECO_SIM_DIR)/test_gates.log.run | tail -1; \
	else \
	  echo "test gates on the patched copy: FAIL, no verdict, see $(ECO_DIR)/test_gates_1.4.out"; status=1; \
	fi; \
	exit $$status

# Changed copies of the patched RTL run in build/eco_mutants through the scan gates run:
# each line that the patch changes, mutated, and the reset bypass and SRAM chip enables,
# which the patch must leave on test_mode. Each copy passes only when the checks named for
# it in tests/cases/scan_enable_mutants.tsv fail, and the unchanged copy only when the run
# passes. Each copy simulates on one thread, four copies at a time.
SCAN_ENABLE_MUTANTS ?=
SCAN_ENABLE_MUTANT_RUNS := scan-gates

sim-scan-enable-mutants: $(ECO_RTL)
	python3 tests/crossings/run_mutants.py --table tests/cases/scan_enable_mutants.tsv --rtl "$(ECO_RTL)" \
	  --runs "$(SCAN_ENABLE_MUTANT_RUNS)" --jobs $(SIM_THREADS) --out $(BUILD)/eco_mutants $(SCAN_ENABLE_MUTANTS)
