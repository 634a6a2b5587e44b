# capture fault run
# The routed netlist is simulated at gate level through one capture edge with test_mode
# at 1 and scan_en at 0, without faults and with each stuck-at fault on a clock gate's
# enable pin or on a net of the enable cones. The chain record is read from the netlist's
# folder, and each netlist and setting gets a folder under build/capture unless
# CAPTURE_OUT names one.
CAPTURE_NETLIST ?= $(FLOW_DIR)/final.v
CAPTURE_CHAINS ?= $(dir $(CAPTURE_NETLIST))scan_chains.txt
CAPTURE_LIMIT := 95

# patterns
# The default is 256 random patterns of seed 1 without preload, which takes about two
# minutes. Other settings that were tried on the release 1.4 netlist:
#   CAPTURE_PATTERNS=2048 CAPTURE_SEED=2   more patterns for the enables that random
#                                          loads seldom set, about six minutes
#   CAPTURE_PRELOAD=1                      a functional write and read of every bank
#                                          before the patterns, so that the macros hold
#                                          known read data, about two minutes
# The preload is a change of the test procedure, which a test program would have to
# repeat before its patterns.
CAPTURE_PATTERNS ?= 256
CAPTURE_SEED ?= 1
CAPTURE_PRELOAD ?= 0
CAPTURE_SETTING = $(CAPTURE_PATTERNS)_seed$(CAPTURE_SEED)$(if $(filter 1,$(CAPTURE_PRELOAD)),_preload)

capture_folder = $(BUILD)/capture/$(subst /,_,$(patsubst $(BUILD)/%,%,$(patsubst %/,%,$(dir $(1)))))_$(CAPTURE_SETTING)
CAPTURE_OUT ?= $(call capture_folder,$(CAPTURE_NETLIST))

# a sample is drawn when the cones hold more faults than the limit
CAPTURE_CONE_LIMIT ?= 4000
CAPTURE_CONE_SAMPLE ?= 2000

# The fault list is cut into shards that run beside the shift check, three simulations
# at a time, because each simulation keeps two threads busy.
CAPTURE_SHARDS ?= 6
CAPTURE_JOBS ?= 3

# the kit's combinational models, and the project's sequential ones in their place
# These are expanded late, because the cell models are named further down the Makefile.
CAPTURE_CELLS := $(BUILD)/capture/cells
CAPTURE_SEQUENTIAL = $(foreach file,$(CELL_MODELS),$(if $(findstring _SEQ_,$(notdir $(file))),$(file)))
CAPTURE_COMBINATIONAL = $(filter-out $(CAPTURE_SEQUENTIAL),$(CELL_MODELS))
CAPTURE_MODELS = --models $(CAPTURE_COMBINATIONAL) --sequential-models $(CAPTURE_SEQUENTIAL) --macro-models $(SRAM_MODELS)
CAPTURE_MAPPED := $(CAPTURE_CELLS)/cells_L.v $(CAPTURE_CELLS)/cells_SL.v
CAPTURE_FILES = $(CAPTURE_COMBINATIONAL) $(CAPTURE_MAPPED) $(SRAM_MODELS) tests/capture/tcr_capture_pkg.sv \
  tests/capture/tcr_capture_cells.sv $(CAPTURE_OUT)/tcr_capture_wrappers.sv $(CAPTURE_OUT)/netlist.v \
  $(CAPTURE_OUT)/tcr_capture_sites.sv tests/capture/tcr_capture_tb.sv

$(CAPTURE_CELLS)/cells_%.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CAPTURE_COMBINATIONAL) > $@

# every clock gate's test enable traced to its port
.PHONY: capture-test-enables
capture-test-enables:
	@test -f $(CAPTURE_NETLIST) || { echo "capture test enables: FAIL, no $(CAPTURE_NETLIST)"; exit 1; }
	@output=$$(python3 -B tests/capture/capture_test_enables.py --netlist $(CAPTURE_NETLIST) $(CAPTURE_MODELS) \
	  --port scan_en 2>&1); status=$$?; \
	echo "$$output" | grep '^capture test enables: ' \
	  || { echo "$$output" | tail -5; echo "capture test enables: FAIL, no result"; status=1; }; \
	exit $$status

# CAPTURE_BESIDE names another run's summary, whose figures the summary lines repeat
CAPTURE_BESIDE ?=

.PHONY: capture-faults
capture-faults: $(CAPTURE_MAPPED)
	@test -f $(CAPTURE_NETLIST) -a -f $(CAPTURE_CHAINS) \
	  || { echo "capture enable pins: FAIL, no $(CAPTURE_NETLIST) or $(CAPTURE_CHAINS)"; exit 1; }
	@rm -rf $(CAPTURE_OUT) && mkdir -p $(CAPTURE_OUT)
	@cp $(CAPTURE_NETLIST) $(CAPTURE_OUT)/netlist.v && cp $(CAPTURE_CHAINS) $(CAPTURE_OUT)/scan_chains.txt \
	  || { echo "capture enable pins: FAIL, $(CAPTURE_NETLIST) was not copied"; exit 1; }
	@python3 -B tests/capture/capture_netlist.py --netlist $(CAPTURE_OUT)/netlist.v --chain-list $(CAPTURE_OUT)/scan_chains.txt \
	  $(CAPTURE_MODELS) --cone-limit $(CAPTURE_CONE_LIMIT) --cone-sample $(CAPTURE_CONE_SAMPLE) --seed $(CAPTURE_SEED) \
	  --out $(CAPTURE_OUT) > $(CAPTURE_OUT)/netlist.log 2>&1 \
	  || { tail -5 $(CAPTURE_OUT)/netlist.log; echo "capture enable pins: FAIL, the netlist was not read"; exit 1; }
	@cat $(CAPTURE_OUT)/netlist.log
	@start=$$(date +%s); \
	{ echo shift; seq 0 $$(( $(CAPTURE_SHARDS) - 1 )); } | xargs -P $(CAPTURE_JOBS) -I RUN sh -c \
	  '$(CAPTURE_SIM) $(CAPTURE_FILES) +chains=$(CAPTURE_OUT)/chains.txt +faults=$(CAPTURE_OUT)/faults.tsv \
	    +seed=$(CAPTURE_SEED) +patterns=$(CAPTURE_PATTERNS) +shards=$(CAPTURE_SHARDS) \
	    $(if $(filter 1,$(CAPTURE_PRELOAD)),+preload) \
	    $$(if [ RUN = shift ]; then echo +shift; else echo +shard=RUN; fi) > $(CAPTURE_OUT)/run_RUN.log 2>&1'; \
	python3 -B tests/capture/capture_report.py --out $(CAPTURE_OUT) --netlist $(CAPTURE_NETLIST) \
	  --shards $(CAPTURE_SHARDS) --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) --limit $(CAPTURE_LIMIT) \
	  $(if $(filter 1,$(CAPTURE_PRELOAD)),--preload) $(if $(CAPTURE_BESIDE),--beside "$(CAPTURE_BESIDE)") \
	  --seconds $$(( $$(date +%s) - start )) > $(CAPTURE_OUT)/summary.txt 2>&1; \
	status=$$?; cat $(CAPTURE_OUT)/summary.txt; \
	grep -q '^capture enable pins: ' $(CAPTURE_OUT)/summary.txt || { echo "capture enable pins: FAIL, no report"; status=1; }; \
	exit $$status

# the release 1.4 check, with release 1.3's figures beside its own
# Release 1.3's run is done again only when its netlist, its chains, these scripts or the
# setting change. It fails the enable pin limit by design, so only its figures are kept.
CAPTURE_START_NETLIST ?= $(BUILD)/flow/final.v
CAPTURE_START_CHAINS := $(dir $(CAPTURE_START_NETLIST))scan_chains.txt
CAPTURE_START_OUT := $(call capture_folder,$(CAPTURE_START_NETLIST))
CAPTURE_START_NAME := release 1.3
CAPTURE_FIGURES := ^capture (enable pins: [A-Z]+,|cones:) [0-9,]+ of [0-9,]+ detected
CAPTURE_SOURCES := $(wildcard tests/capture/*.mk tests/capture/*.py tests/capture/*.sv)

.PHONY: capture-start capture-check
capture-start:
	@mkdir -p $(BUILD)/capture
	@key=$$({ cat $(CAPTURE_START_NETLIST) $(CAPTURE_START_CHAINS) $(CAPTURE_SOURCES); echo $(CAPTURE_SETTING); } | md5sum); \
	if [ "$$key" = "$$(cat $(CAPTURE_START_OUT)/key 2>/dev/null)" ] \
	  && [ "$$(grep -cE '$(CAPTURE_FIGURES)' $(CAPTURE_START_OUT)/summary.txt 2>/dev/null)" = 2 ]; then \
	  echo "capture $(CAPTURE_START_NAME): figures of $(CAPTURE_START_OUT) kept"; \
	else \
	  $(MAKE) --no-print-directory capture-faults CAPTURE_NETLIST=$(CAPTURE_START_NETLIST) \
	    CAPTURE_CHAINS=$(CAPTURE_START_CHAINS) CAPTURE_OUT=$(CAPTURE_START_OUT) CAPTURE_BESIDE= \
	    > $(CAPTURE_START_OUT).log 2>&1; \
	  if [ "$$(grep -cE '$(CAPTURE_FIGURES)' $(CAPTURE_START_OUT)/summary.txt 2>/dev/null)" = 2 ]; then \
	    echo "$$key" > $(CAPTURE_START_OUT)/key; \
	    echo "capture $(CAPTURE_START_NAME): figures of $(CAPTURE_START_OUT) written"; \
	  else \
	    tail -5 $(CAPTURE_START_OUT).log; \
	    echo "capture $(CAPTURE_START_NAME): FAIL, no figures, see $(CAPTURE_START_OUT).log"; exit 1; \
	  fi; \
	fi

capture-check:
	@status=0; \
	$(MAKE) --no-print-directory capture-test-enables || status=1; \
	$(MAKE) --no-print-directory capture-start || status=1; \
	$(MAKE) --no-print-directory capture-faults CAPTURE_BESIDE="$(CAPTURE_START_NAME)=$(CAPTURE_START_OUT)/summary.txt" \
	  || status=1; \
	exit $$status
