# Flat timing across the hierarchy: trig_top linked with the tile's own netlist under
# u_tile0..u_tile3, each tile instance annotated with the tile's own parasitics.
# Included by the top Makefile after flow/flow.mk, whose level settings and libraries it uses.

FLAT_DIR := $(BUILD_DIR)/flat
FLAT_THREADS ?= 4
FLAT_CPUS ?= 0-3
STA ?= sta
FLAT_STA = taskset -c $(FLAT_CPUS) $(STA) -threads $(FLAT_THREADS) -no_init -no_splash -exit
FLAT_SDC ?= $(FUNC_SDC_trig_top)
FLAT_TILES := u_tile0 u_tile1 u_tile2 u_tile3
FLAT_CORNERS := slow fast

# placed: each level's netlist and estimated parasitics, written from its placement database.
# The export runs on the check's own cores. Only its command gets them, because a setting
# inherited by the layout stages would change their digests and rebuild them.
flat_pnr = $(let PNR_THREADS PNR_CPUS,$(FLAT_THREADS) $(FLAT_CPUS),$(PNR))
define flat_export
$(FLAT_DIR)/placed/$(1).v $(FLAT_DIR)/placed/$(1).spef &: $(BUILD_DIR)/$(1)/3_place.odb $(SDC_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)flat_export.tcl
	@mkdir -p $(FLAT_DIR)/placed
	@echo "== flat export $(1)"
	@start=$$$$(date +%s); cd $(CURDIR) && env $(ENV_$(1)) NUM_CORES=$(FLAT_THREADS) INPUT_DB=$(BUILD_DIR)/$(1)/3_place.odb \
	  NETLIST_FILE=$(FLAT_DIR)/placed/$(1).v SPEF_FILE=$(FLAT_DIR)/placed/$(1).spef \
	  $$(flat_pnr) $(FLOW_DIR)flat_export.tcl > $(FLAT_DIR)/placed/$(1).export.log 2>&1 \
	  || { tail -n 20 $(FLAT_DIR)/placed/$(1).export.log; exit 1; }; \
	  echo "   flat export $(1): $$$$(( $$$$(date +%s) - start )) s"
endef
$(eval $(call flat_export,trig_tile))
$(eval $(call flat_export,trig_top))

# The tile's input budgets as its functional constraints give them, one line a port, written by
# the timing tool from the routed tile, so that the flat check reads what the tile was closed on.
TILE_BUDGETS ?= $(FLAT_DIR)/trig_tile_budgets.sdc
TILE_BUDGETS_SHIFT ?= $(FLAT_DIR)/trig_tile_budgets_shift.sdc

$(FLAT_DIR)/trig_tile_budgets%sdc: $(BUILD_DIR)/trig_tile/final/trig_tile.v $(FUNC_SDC_trig_tile) $(call mode_sdc,trig_tile,shift) \
  $(FLOW_DIR)write_budgets.tcl
	@mkdir -p $(@D)
	@cd $(CURDIR) && env LIB_FILES='$(CELL_LIB_slow)' NETLIST=$< OUT=$@ \
	  SDC_FILE=$(if $(findstring _shift,$@),$(call mode_sdc,trig_tile,shift),$(FUNC_SDC_trig_tile)) \
	  $(FLAT_STA) $(FLOW_DIR)write_budgets.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	@echo "tile budgets: $$(grep -c '^set_input_delay' $@) input delays in $@"

# The top's layout reads the tile's slow view with the budgets in its setup arcs, less a margin
# for the difference between the layout's timing and the flat check's.
TILE_BUDGET_MARGIN = 0.25
CORE_PERIOD = 6.206
CORE_SETUP_UNCERTAINTY = 0.19

$(TILE_BUDGET_VIEW): $(call tile_view,slow) $(TILE_BUDGETS) $(FLOW_DIR)budget_view.py
	python3 $(FLOW_DIR)budget_view.py $(call tile_view,slow) $(TILE_BUDGETS) $(TILE_VIEWS)/trig_tile_slow.latency $@ \
	  --period $(CORE_PERIOD) --uncertainty $(CORE_SETUP_UNCERTAINTY) --margin $(TILE_BUDGET_MARGIN)

# The fast copy holds the minimum budgets of both modes in the hold arcs, with a margin for the
# estimate: release 4.0's first top brought hit_row[163] 23 ps before the mean clock arrival of
# u_tile0 at the fast corner, and scan_en 0.53 ns before that of u_tile2.
TILE_BUDGET_HOLD_MARGIN = 0.05

$(TILE_BUDGET_VIEW_FAST): $(call tile_view,fast) $(TILE_BUDGETS) $(TILE_BUDGETS_SHIFT) $(FLOW_DIR)budget_view.py
	python3 $(FLOW_DIR)budget_view.py $(call tile_view,fast) $(TILE_BUDGETS),$(TILE_BUDGETS_SHIFT) \
	  $(TILE_VIEWS)/trig_tile_fast.latency $@ --hold --margin $(TILE_BUDGET_HOLD_MARGIN)

# One timing session: $(call flat_session,STAGE,CORNER,TILE_NETLIST TOP_NETLIST TILE_SPEF TOP_SPEF,OUT_DIR,EXTRA_SDC[,BUDGETS[,MODE]])
# A session that stops early leaves its summary without the closing line, which the verdict counts.
flat_name = $(if $(filter shift,$(2)),$(1)_shift,$(1))
define flat_session
@mkdir -p $(4)
@echo "== flat timing $(1) $(2) $(or $(8),func)"
@rm -f $(4)/$(call flat_name,$(2),$(8)).summary
@cd $(CURDIR) && env STAGE=$(1) CORNER=$(2) MODE=$(or $(8),func) LIB_FILES='$(CELL_LIB_$(2)) $(call sram_libs,$(2))' \
  TILE_NETLIST=$(word 1,$(3)) TOP_NETLIST=$(word 2,$(3)) TILE_SPEF=$(word 3,$(3)) TOP_SPEF=$(word 4,$(3)) \
  SDC_FILE=$(if $(filter shift,$(8)),$(FLAT_SDC_SHIFT),$(FLAT_SDC)) EXTRA_SDC='$(5)' TILES='$(FLAT_TILES)' OUT_DIR=$(4) \
  TILE_BUDGETS=$(or $(6),$(TILE_BUDGETS)) \
  $(FLAT_STA) $(FLOW_DIR)flat_timing.tcl > $(4)/$(call flat_name,$(2),$(8)).log 2>&1 || true
endef

# $(call flat_verdict,OUT_DIR[,SESSIONS]): the summary of every session, and failure on any FAIL line
define flat_verdict
@for session in $(or $(2),$(FLAT_CORNERS)); do \
  if ! tail -n 1 $(1)/$$session.summary 2>/dev/null | grep -q '^checked'; then \
    echo "FAIL  run    $$session session did not finish, see $(1)/$$session.log" >> $(1)/$$session.summary; \
  fi; \
done
@cat $(foreach session,$(or $(2),$(FLAT_CORNERS)),$(1)/$(session).summary) > $(1)/summary.txt
@cat $(1)/summary.txt
@if grep -q '^FAIL' $(1)/summary.txt; then echo "flat timing: FAIL ($(1)/summary.txt)"; exit 1; fi
@echo "flat timing: PASS"
endef

# placed: ideal clocks, each level's estimated parasitics
FLAT_PLACED = $(FLAT_DIR)/placed
FLAT_PLACED_INPUTS = $(FLAT_PLACED)/trig_tile.v $(FLAT_PLACED)/trig_top.v $(FLAT_PLACED)/trig_tile.spef $(FLAT_PLACED)/trig_top.spef

flat-placed: $(FLAT_PLACED_INPUTS) $(FLAT_SDC) $(FLOW_DIR)flat_timing.tcl
	$(call flat_session,placed,slow,$(FLAT_PLACED_INPUTS),$(FLAT_PLACED),)
	$(call flat_session,placed,fast,$(FLAT_PLACED_INPUTS),$(FLAT_PLACED),)
	$(call flat_verdict,$(FLAT_PLACED))

.PHONY: flat-placed

# routed: propagated clocks, each level's parasitics from OpenROAD's extractor at the session's
# corner, as sign-off extracts them.
FLAT_ROUTED ?= $(FLAT_DIR)/routed
FLAT_TOP_LEVEL ?= trig_top
flat_routed_inputs = $(BUILD_DIR)/trig_tile/final/trig_tile.v $(BUILD_DIR)/$(FLAT_TOP_LEVEL)/final/trig_top.v \
  $(call extracted_spef,trig_tile,trig_tile,$(1)) $(call extracted_spef,$(FLAT_TOP_LEVEL),trig_top,$(1))

# The shift mode is timed as well, since the scan enable and the chains reach the tiles only there.
FLAT_SDC_SHIFT ?= $(subst _func,_shift,$(FLAT_SDC))
FLAT_ROUTED_SESSIONS = slow fast slow_shift fast_shift

flat-routed: $(foreach corner,$(FLAT_CORNERS),$(call flat_routed_inputs,$(corner))) $(FLAT_SDC) $(FLAT_SDC_SHIFT) \
  $(FLOW_DIR)flat_timing.tcl $(TILE_BUDGETS) $(TILE_BUDGETS_SHIFT)
	$(call flat_session,routed,slow,$(call flat_routed_inputs,slow),$(FLAT_ROUTED),)
	$(call flat_session,routed,fast,$(call flat_routed_inputs,fast),$(FLAT_ROUTED),)
	$(call flat_session,routed,slow,$(call flat_routed_inputs,slow),$(FLAT_ROUTED),,$(TILE_BUDGETS_SHIFT),,shift)
	$(call flat_session,routed,fast,$(call flat_routed_inputs,fast),$(FLAT_ROUTED),,$(TILE_BUDGETS_SHIFT),,shift)
	$(call flat_verdict,$(FLAT_ROUTED),$(FLAT_ROUTED_SESSIONS))

.PHONY: flat-routed

# The check must fail on a placed design whose u_tile1 is clocked 0.9 ns late: the broadcast
# into that tile then misses hold at the fast corner.
FLAT_BAD = $(FLAT_DIR)/bad
FLAT_BAD_CASE = tests/cases/tile1_clock_late.sdc

flat-bad: $(FLAT_PLACED_INPUTS) $(FLAT_SDC) $(FLOW_DIR)flat_timing.tcl $(FLAT_BAD_CASE)
	$(call flat_session,placed,fast,$(FLAT_PLACED_INPUTS),$(FLAT_BAD),$(FLAT_BAD_CASE))
	@grep '^FAIL' $(FLAT_BAD)/fast.summary || { echo "flat-bad: the check passed a tile clocked late"; exit 1; }
	@tail -n 1 $(FLAT_BAD)/fast.summary | grep -q '^checked' || { echo "flat-bad: the check did not finish"; exit 1; }
	@grep -qE '^FAIL  hold   fast +broadcast u_hub -> u_tile1 ' $(FLAT_BAD)/fast.summary \
	  || { echo "flat-bad: the check failed, but not on the broadcast into u_tile1"; exit 1; }
	@echo "flat-bad: the check failed as expected"

.PHONY: flat-bad

# The budget check must fail on release 3.0's tile budgets, which the routed top does not keep.
FLAT_BUDGET_BAD = $(FLAT_DIR)/budget_bad
FLAT_BUDGET_BAD_CASE = tests/cases/tile_budgets_release_3_0.sdc

flat-budget-bad: $(call flat_routed_inputs,slow) $(FLAT_SDC) $(FLOW_DIR)flat_timing.tcl $(FLAT_BUDGET_BAD_CASE)
	$(call flat_session,routed,slow,$(call flat_routed_inputs,slow),$(FLAT_BUDGET_BAD),,$(FLAT_BUDGET_BAD_CASE))
	@tail -n 1 $(FLAT_BUDGET_BAD)/slow.summary | grep -q '^checked' || { echo "flat-budget-bad: the check did not finish"; exit 1; }
	@grep -E '^FAIL  budget slow +max u_tile' $(FLAT_BUDGET_BAD)/slow.summary \
	  || { echo "flat-budget-bad: the check passed the tile's release 3.0 budgets"; exit 1; }
	@echo "flat-budget-bad: the check failed on release 3.0's budgets, as it must"

.PHONY: flat-budget-bad

# The lead check must fail on the routed top with one SRAM clock buffer ten times slower.
SRAM_LEAD_BAD = $(FLAT_DIR)/sram_lead_bad
SRAM_LEAD_BAD_CASE = tests/cases/sram_clock_late.sdc

sram-lead-bad: $(call flat_routed_inputs,slow) $(FLAT_SDC) $(FLOW_DIR)flat_timing.tcl $(SRAM_LEAD_BAD_CASE) $(TILE_BUDGETS)
	$(call flat_session,routed,slow,$(call flat_routed_inputs,slow),$(SRAM_LEAD_BAD),$(SRAM_LEAD_BAD_CASE))
	@tail -n 1 $(SRAM_LEAD_BAD)/slow.summary | grep -q '^checked' || { echo "sram-lead-bad: the check did not finish"; exit 1; }
	@grep -E '^FAIL  lead   slow +SRAM u_feeder1 u_sram_low B ' $(SRAM_LEAD_BAD)/slow.summary \
	  || { echo "sram-lead-bad: the check passed an SRAM clocked late"; exit 1; }
	@echo "sram-lead-bad: the check failed on the late SRAM clock, as it must"

.PHONY: sram-lead-bad
