# markaryd-trig build. Stages rerun when the content of their inputs changes, not their dates:
# each stage has a stamp that holds a hash of its inputs and settings, and the stamp is
# rewritten only when that hash changes.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := test

# installed kit and flow platform
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

BUILD = build
LEVELS = trig_tile trig_top

# sources, from the design files
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_RTL := $(call design_files,designs/trig_tile.json)
TOP_RTL := $(call design_files,design.json)

# constraints: one file per level and mode, and one for layout with the test inputs free
TILE_SDC_FLOW = constraints/trig_tile.sdc
TOP_SDC_FLOW = constraints/trig_top.sdc
TILE_SDC_FUNC = constraints/trig_tile_func.sdc
TILE_SDC_SHIFT = constraints/trig_tile_shift.sdc
TOP_SDC_FUNC = constraints/trig_top_func.sdc
TOP_SDC_SHIFT = constraints/trig_top_shift.sdc

# netlists
TILE_SYNTH = $(BUILD)/trig_tile/synth
TOP_SYNTH = $(BUILD)/trig_top/synth
TILE_NETLIST = $(TILE_SYNTH)/trig_tile.v
TOP_NETLIST = $(TOP_SYNTH)/trig_top.v

# The top reads the tile's slow timing view once the flow has written it.
TILE_VIEW_SLOW = $(BUILD)/trig_tile/views/trig_tile_slow.lib
TOP_BOX_LIBS = $(wildcard $(TILE_VIEW_SLOW))

export TILE_NETLIST TOP_NETLIST TILE_SDC_FUNC TILE_SDC_SHIFT TOP_SDC_FUNC TOP_SDC_SHIFT

# content stamps
# $(call stamp,FILE,INPUT_FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

.PHONY: FORCE
FORCE:

# synthesis
.PHONY: synth-tile synth-top synth
synth: synth-tile synth-top
synth-tile: $(TILE_NETLIST)
synth-top: $(TOP_NETLIST)

TILE_SYNTH_INPUTS = $(TILE_RTL) $(TILE_SDC_FUNC) tools/synth.tcl
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl $(TOP_BOX_LIBS)
SYNTH_SETTINGS = $(SYNTH_VERSION) $(subst $$,,$(value synthesize)) threads $(THREADS)

$(TILE_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$@,$(TILE_SYNTH_INPUTS),$(SYNTH_SETTINGS) files $(TILE_RTL))

$(TOP_SYNTH)/inputs.sha256: FORCE
	$(call stamp,$@,$(TOP_SYNTH_INPUTS),$(SYNTH_SETTINGS) files $(TOP_RTL) boxes $(TOP_BOX_LIBS))

$(TILE_NETLIST): $(TILE_SYNTH)/inputs.sha256
	rm -rf $(TILE_SYNTH)/stages
	printf '%s\n' $(TILE_RTL) > $(TILE_SYNTH)/files.f
	$(call synthesize,trig_tile,$(TILE_SYNTH)/files.f,$(TILE_SDC_FUNC),$(TILE_SYNTH),,) \
		> $(TILE_SYNTH)/synth.log 2>&1 || { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	cat $(TILE_SYNTH)/counts.txt

$(TOP_NETLIST): $(TOP_SYNTH)/inputs.sha256
	rm -rf $(TOP_SYNTH)/stages
	printf '%s\n' $(TOP_RTL) > $(TOP_SYNTH)/files.f
	$(call synthesize,trig_top,$(TOP_SYNTH)/files.f,$(TOP_SDC_FUNC),$(TOP_SYNTH),trig_tile,$(TOP_BOX_LIBS)) \
		> $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	cat $(TOP_SYNTH)/counts.txt

# equivalence of the tile's netlist with its RTL
.PHONY: equiv-tile
TILE_EQUIV = $(BUILD)/trig_tile/equiv

equiv-tile: $(TILE_EQUIV)/passed

$(TILE_EQUIV)/passed: $(TILE_NETLIST) tools/equiv.sh
	rm -f $@
	$(call equivalence,trig_tile,$(TILE_SYNTH)/files.f,$(TILE_NETLIST),$(TILE_SYNTH)/stages,$(TILE_EQUIV),core_clk)
	touch $@

# testbench in the simulator, four-state; SEED and PLUSARGS pick the run
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SEED ?= 1
PLUSARGS ?=

# Every bench run takes the core clock's period, since the bench's own default is an older one.
BENCH_PERIOD = +period_ns=6.206

.PHONY: sim
sim:
	mkdir -p $(BUILD)/sim
	printf '%s\n' $(KIT_MODELS) $(TOP_RTL) $(BENCH_FILES) > $(BUILD)/sim/files.f
	$(SIM) -f $(BUILD)/sim/files.f --top trig_tb --seed $(SEED) $(BENCH_PERIOD) $(PLUSARGS)

# copy of rtl/ without the SRAM idle gating, the bad input of the bench and of the scan shift
SRAM_BAD_DIR = $(BUILD)/sram_bad
SRAM_BAD_SRC = $(SRAM_BAD_DIR)/src
SRAM_BAD_PATCH = tests/cases/sram_gating_removed.patch
SRAM_BAD_RTL := $(patsubst rtl/%,$(SRAM_BAD_SRC)/rtl/%,$(TOP_RTL))

.PHONY: sram-bad-sources
sram-bad-sources:
	@rm -rf $(SRAM_BAD_SRC).new && mkdir -p $(SRAM_BAD_SRC).new
	@cp -r rtl $(SRAM_BAD_SRC).new/
	@patch -s -d $(SRAM_BAD_SRC).new -p1 --no-backup-if-mismatch < $(SRAM_BAD_PATCH) \
	  || { echo "sram-bad-sources: $(SRAM_BAD_PATCH) does not apply to rtl/"; exit 1; }
	@rm -rf $(SRAM_BAD_SRC) && mv $(SRAM_BAD_SRC).new $(SRAM_BAD_SRC)

# Without the gating a table write lands while scan_en is high, so the run with the shift phase
# must fail on the probe of that word.
SHIFT_RUN = +test=resets_traffic +seed=5 $(BENCH_PERIOD)
SRAM_BAD_SIM = $(SRAM_BAD_DIR)/sim

.PHONY: sim-sram-bad
sim-sram-bad: sram-bad-sources
	mkdir -p $(SRAM_BAD_SIM)
	printf '%s\n' $(KIT_MODELS) $(SRAM_BAD_RTL) $(BENCH_FILES) > $(SRAM_BAD_SIM)/files.f
	$(SIM) -f $(SRAM_BAD_SIM)/files.f --top trig_tb --seed 5 $(SHIFT_RUN) > $(SRAM_BAD_SIM)/shift.log 2>&1 || true
	if grep -q 'BENCH PASS' $(SRAM_BAD_SIM)/shift.log; then echo "sim-sram-bad: the shift phase passed without the SRAM gating"; exit 1; fi
	grep 'table word written in the shift: records differ from the model' $(SRAM_BAD_SIM)/shift.log \
	  || { tail -20 $(SRAM_BAD_SIM)/shift.log; echo "sim-sram-bad: the run did not fail on the table word"; exit 1; }
	echo "sim-sram-bad: the RTL without the SRAM gating failed the shift phase, as it must"

# unit testbenches of the tile and hub, the control unit and the top's datapath
UNIT_BENCHES = trig_loop_tb trig_ctrl_tb trig_top_smoke_tb
UNIT_SEEDS ?= 1 2

.PHONY: unit
unit:
	mkdir -p $(BUILD)/unit
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(KIT_MODELS)) $(TOP_RTL) > $(BUILD)/unit/files.f
	@for bench in $(UNIT_BENCHES); do \
	  for seed in $(UNIT_SEEDS); do \
	    $(SIM) -f $(BUILD)/unit/files.f tests/unit/$$bench.sv --top $$bench --seed $$seed \
	      --timescale 1ns/1ps > $(BUILD)/unit/$$bench.$$seed.log 2>&1 \
	      || { tail -20 $(BUILD)/unit/$$bench.$$seed.log; echo "unit: $$bench seed $$seed failed"; exit 1; }; \
	    echo "unit: $$bench seed $$seed passed"; \
	  done; \
	done

# copy of rtl/ in which a fabric reset during the drain ends the apply without a load, which the
# control unit's bench must fail
APPLY_BAD_DIR = $(BUILD)/apply_bad
APPLY_BAD_SRC = $(APPLY_BAD_DIR)/src
APPLY_BAD_PATCH = tests/cases/apply_drop_aborts.patch
APPLY_BAD_RTL := $(patsubst rtl/%,$(APPLY_BAD_SRC)/rtl/%,$(TOP_RTL))
APPLY_BAD_LOG = $(APPLY_BAD_DIR)/trig_ctrl_tb.log

.PHONY: unit-apply-bad
unit-apply-bad:
	rm -rf $(APPLY_BAD_SRC) && mkdir -p $(APPLY_BAD_SRC)
	cp -r rtl $(APPLY_BAD_SRC)/
	patch -s -d $(APPLY_BAD_SRC) -p1 --no-backup-if-mismatch < $(APPLY_BAD_PATCH) \
	  || { echo "unit-apply-bad: $(APPLY_BAD_PATCH) does not apply to rtl/"; exit 1; }
	printf '%s\n' +define+FUNCTIONAL $(addprefix -v ,$(KIT_MODELS)) $(APPLY_BAD_RTL) > $(APPLY_BAD_DIR)/files.f
	$(SIM) -f $(APPLY_BAD_DIR)/files.f tests/unit/trig_ctrl_tb.sv --top trig_ctrl_tb --seed 1 \
	  --timescale 1ns/1ps > $(APPLY_BAD_LOG) 2>&1 || true
	if grep -q 'UNIT PASS' $(APPLY_BAD_LOG); then echo "unit-apply-bad: the bench passed an apply dropped in its drain"; exit 1; fi
	grep -m 3 'dropped an apply the core had taken' $(APPLY_BAD_LOG) \
	  || { tail -20 $(APPLY_BAD_LOG); echo "unit-apply-bad: the bench did not fail on the dropped apply"; exit 1; }
	echo "unit-apply-bad: the RTL that drops a taken apply failed the control unit's bench, as it must"

# scan shift simulation on the final netlists, the four-state check after reset, and the
# equivalence of the routed netlists with the RTL
include tests/scan/scan.mk
include tests/xcheck/xcheck.mk
include tests/equiv/equiv.mk

# static IR drop of the two levels together, from their whole sign-off runs
IR_TILE_REPORT ?= $(BUILD)/signoff/trig_tile/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/trig_top/report.json

.PHONY: ir-total ir-total-bad
ir-total:
	python3 tests/ir/ir_total.py --tile $(IR_TILE_REPORT) --top $(IR_TOP_REPORT)

# A tile at its whole share under a top just over its own must fail.
ir-total-bad:
	@if python3 tests/ir/ir_total.py --tile tests/cases/ir_tile_share.json --top tests/cases/ir_top_over.json; then \
	  echo "ir-total-bad: the sum passed at 3.1 %"; exit 1; fi

# sign-off checks that need only the sources
.PHONY: test test-tile test-top test-levels
test: test-top test-tile

# the tile and the top side by side, for CI
test-levels:
	$(MAKE) --no-print-directory -j 2 test-top test-tile

test-top:
	signoff run signoff/trig_top.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/test-trig_top

test-tile:
	signoff run signoff/trig_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/test-trig_tile

# constraints and taps on each level's placed design, before routing
.PHONY: early-trig_tile early-trig_top
early-trig_tile: $(BUILD)/trig_tile/3_place.def
	signoff run signoff/trig_tile.toml --early $< --out $(BUILD)/signoff/early-trig_tile

early-trig_top: $(BUILD)/trig_top/3_place.def
	signoff run signoff/trig_top.toml --early $< --out $(BUILD)/signoff/early-trig_top

# flat timing on the routed levels; a miss passes only while signoff/pending lists its key
.PHONY: flat-routed-ci
flat-routed-ci:
	@rm -f $(BUILD)/flat/routed/summary.txt
	@$(MAKE) --no-print-directory flat-routed || true
	@test "$$(grep -c '^checked' $(BUILD)/flat/routed/summary.txt)" -eq 4 \
	  || { echo "flat-routed-ci: the flat timing did not finish at both corners in both modes"; exit 1; }
	@status=0; \
	for key in $$(awk '$$1 == "FAIL" {print "flat_" $$2 "_" $$3}' $(BUILD)/flat/routed/summary.txt | sort -u); do \
	  if grep -q "^$$key " signoff/pending; then echo "open: $$key, listed in signoff/pending"; \
	  else echo "FAIL: $$key is not listed in signoff/pending"; status=1; fi; \
	done; \
	exit $$status

# routed levels: router DRC markers, the routed slack on the parasitics that sign-off's extraction
# also gives, and wiring faults; a miss passes only while signoff/pending lists its key
ROUTED_CHECK = python3 tests/routed/routed_check.py

.PHONY: routed-ci routed-bad
routed-ci: layout
	$(foreach level,$(LEVELS),$(ROUTED_CHECK) --level $(level) --drc $(BUILD)/$(level)/6_final_drc.rpt \
	  --timing $(BUILD)/$(level)/extracted/6_final.timing.rpt --wiring $(BUILD)/$(level)/5_3_eco.log &&) true

# a router report with one short must fail
routed-bad:
	@if $(ROUTED_CHECK) --level trig_top --drc tests/cases/routed_drc_short.rpt \
	  --timing $(BUILD)/trig_top/extracted/6_final.timing.rpt --wiring $(BUILD)/trig_top/5_3_eco.log; then \
	  echo "routed-bad: a DRC marker passed"; exit 1; fi

# continuous integration: every step runs, each in its own log, and the summary line counts them
CI_STEPS = unit unit-apply-bad test-levels synth equiv-tile layout routed-ci routed-bad check-trig_tile check-trig_top \
	check-final-trig_tile check-final-trig_top \
	check-bad-pin check-bad-chain check-bad-outline check-bad-tile-pin check-bad-spares check-bad-feeder-spares early-trig_tile early-trig_top \
	flat-routed-ci flat-bad flat-budget-bad sram-lead-bad \
	scan-tile scan-top scan-top-sram-bad scan-bad xcheck xcheck-bad \
	equiv-routed-tile equiv-routed-top equiv-routed-bad equiv-routed-top-bad ir-total-bad \
	handoff-sta-bad sim-sram-bad

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "ci: $$step passed ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "ci: $$step FAILED ($$(( $$(date +%s) - start )) s)"; \
	    tail -n 30 $(BUILD)/ci/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: both levels rebuilt to GDS and their hand-off views, the whole sign-off run of each,
# tile first, and the project's own checks on the same build. Each step runs even if one before
# it failed, and the summary line counts them.
SIGNOFF_STEPS = signoff-trig_tile signoff-trig_top unit flat-routed \
	scan-tile scan-top xcheck \
	equiv-routed-tile equiv-routed-top ir-total handoff-sta

.PHONY: signoff signoff-trig_tile signoff-trig_top
signoff-trig_tile signoff-trig_top: signoff-%: layout handoff
	signoff run signoff/$*.toml

signoff: layout handoff
	@mkdir -p $(BUILD)/signoff-log
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/signoff-log/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "signoff: $$step passed ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "signoff: $$step FAILED ($$(( $$(date +%s) - start )) s)"; \
	  fi; \
	  tail -n 3 $(BUILD)/signoff-log/$$step.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# place and route
SYNTH_NETLIST_trig_tile = $(TILE_NETLIST)
SYNTH_NETLIST_trig_top = $(TOP_NETLIST)
SDC_trig_tile = $(TILE_SDC_FLOW)
SDC_trig_top = $(TOP_SDC_FLOW)
-include flow/flow.mk
-include flow/flat.mk

# the hand-off folders timed alone against sign-off's figures
include tests/handoff/handoff.mk

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth $(BUILD)/$(level)/equiv)
