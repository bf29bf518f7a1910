# hand-off timing: each level's hand-off folder alone in OpenSTA against its sign-off figures

STA ?= sta
HANDOFF_STA_THREADS ?= 4
HANDOFF_STA_CPUS ?= 0-3
HANDOFF_STA = taskset -c $(HANDOFF_STA_CPUS) $(STA) -threads $(HANDOFF_STA_THREADS) -no_init -no_splash -exit
HANDOFF_STA_DIR = $(BUILD)/handoff-sta
HANDOFF_STA_CORNERS = slow fast

# One session for each mode and corner, because with several corners loaded the generated clocks
# and latencies of one corner leak into another. The hand-off Liberty of every block that the
# level places stands for it. The cells are the flow's copy of the kit's library (revision 0.1.3),
# with which the block was closed and signed off, not the kit's libs.ref copy (0.1.4), whose
# tables differ. BLOCK_VIEWS, when given, holds the blocks' views in place of the hand-off folder,
# in one subfolder for each block as there.
# $(call handoff_sta_session,LEVEL,FOLDER,MODE,CORNER,OUT_DIR[,CELL_LIBRARY[,BLOCK_VIEWS]])
handoff_sta_session = mkdir -p $(5) && rm -f $(5)/$(3)_$(4).summary && \
  echo "== hand-off timing $(1) $(3) $(4)" && cd $(CURDIR) && \
  env LEVEL=$(HANDOFF_DESIGN_$(1)) HANDOFF=$(2) MODE=$(3) CORNER=$(4) SIGNOFF_CORNER=$(CELL_CORNER_$(4)) \
  LIB_FILES='$(or $(6),$(CELL_LIB_$(4))) $(call sram_libs,$(4)) $(foreach block,$(BLOCKS_$(HANDOFF_DESIGN_$(1))),$(or $(7),$(HANDOFF_DIR))/$(block)/$(block)_$(4).lib)' \
  SIGNOFF_REPORT=$(SIGNOFF_REPORT_$(1)) OUT_DIR=$(5) \
  $(HANDOFF_STA) tests/handoff/handoff_sta.tcl > $(5)/$(3)_$(4).log 2>&1

handoff_sta_sessions = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_STA_CORNERS),$(mode)_$(corner)))

# $(call handoff_sta_verdict,LEVEL): every session's summary, and failure on a FAIL line or on a
# session that stopped before its closing line
define handoff_sta_verdict
for session in $(handoff_sta_sessions); do \
  if ! tail -n 1 $(HANDOFF_STA_DIR)/$(1)/$$session.summary 2>/dev/null | grep -q '^checked'; then \
    echo "FAIL  run    $(1) $$session did not finish, see $(HANDOFF_STA_DIR)/$(1)/$$session.log" \
      >> $(HANDOFF_STA_DIR)/$(1)/$$session.summary; \
  fi; \
done; \
cat $(foreach session,$(handoff_sta_sessions),$(HANDOFF_STA_DIR)/$(1)/$(session).summary) > $(HANDOFF_STA_DIR)/$(1)/summary.txt; \
cat $(HANDOFF_STA_DIR)/$(1)/summary.txt; \
if grep -q '^FAIL' $(HANDOFF_STA_DIR)/$(1)/summary.txt; then echo "hand-off timing $(1): FAIL"; false; \
else echo "hand-off timing $(1): PASS"; fi
endef

define handoff_sta_rules
SIGNOFF_REPORT_$(1) ?= $(BUILD)/signoff/$(1)/report.json
handoff-sta-sessions-$(1): handoff-$(1) $(foreach block,$(BLOCKS_$(HANDOFF_DESIGN_$(1))),handoff-$(block)) tests/handoff/handoff_sta.tcl
	@$(foreach session,$(handoff_sta_sessions),{ $$(call handoff_sta_session,$(1),$(HANDOFF_DIR)/$(1),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(HANDOFF_STA_DIR)/$(1)) || true; };) true
handoff-sta-$(1): handoff-sta-sessions-$(1)
	@$$(call handoff_sta_verdict,$(1))
.PHONY: handoff-sta-sessions-$(1) handoff-sta-$(1)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sta_rules,$(level))))

# Every level is checked even when one before it fails.
.PHONY: handoff-sta
handoff-sta: $(foreach level,$(HANDOFF_LEVELS),handoff-sta-sessions-$(level))
	@status=0; $(foreach level,$(HANDOFF_LEVELS),{ $(call handoff_sta_verdict,$(level)); } || status=1;) exit $$status

# The check must fail on a copy of the top's hand-off folder whose functional SDC sources a file
# that is not there.
HANDOFF_STA_BAD = $(HANDOFF_STA_DIR)/bad
HANDOFF_STA_BAD_LEVEL ?= trig_top

.PHONY: handoff-sta-bad
handoff-sta-bad: handoff-$(HANDOFF_STA_BAD_LEVEL) \
  $(foreach block,$(BLOCKS_$(HANDOFF_DESIGN_$(HANDOFF_STA_BAD_LEVEL))),handoff-$(block)) tests/handoff/handoff_sta.tcl
	@rm -rf $(HANDOFF_STA_BAD) && mkdir -p $(HANDOFF_STA_BAD)
	@cp -r $(HANDOFF_DIR)/$(HANDOFF_STA_BAD_LEVEL) $(HANDOFF_STA_BAD)/handoff
	@sed -i '1a source sdc_procedures_not_handed_off.tcl' $(HANDOFF_STA_BAD)/handoff/$(HANDOFF_DESIGN_$(HANDOFF_STA_BAD_LEVEL))_func.sdc
	@if $(call handoff_sta_session,$(HANDOFF_STA_BAD_LEVEL),$(HANDOFF_STA_BAD)/handoff,func,slow,$(HANDOFF_STA_BAD)); then \
	  echo "handoff-sta-bad: the check passed an SDC that sources a missing file"; exit 1; fi
	@grep '^FAIL' $(HANDOFF_STA_BAD)/func_slow.summary
	@grep -q '^FAIL  sdc .*sdc_procedures_not_handed_off.tcl' $(HANDOFF_STA_BAD)/func_slow.summary \
	  || { echo "handoff-sta-bad: the check failed, but not on the missing file"; exit 1; }
	@echo "handoff-sta-bad: the check failed as expected"

# The hand-off folders timed with the kit's libs.ref cells (revision 0.1.4) in place of the
# flow's copy (0.1.3), for the integration notes. The tile's view inside the top stays as it was
# written, from the flow's cells. This is a measurement, so differences from sign-off's figures
# are printed and fail nothing, but a session that does not finish fails.
KIT_CELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib
HANDOFF_STA_KIT = $(HANDOFF_STA_DIR)/kit_cells

.PHONY: handoff-sta-kit-cells
handoff-sta-kit-cells: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) tests/handoff/handoff_sta.tcl
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach session,$(handoff_sta_sessions),{ $(call handoff_sta_session,$(level),$(HANDOFF_DIR)/$(level),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(HANDOFF_STA_KIT)/$(level),$(call KIT_CELL_LIB,$(word 2,$(subst _, ,$(session))))); } > /dev/null || true;)) true
	@status=0; for level in $(HANDOFF_LEVELS); do \
	  for session in $(handoff_sta_sessions); do \
	    summary=$(HANDOFF_STA_KIT)/$$level/$$session.summary; \
	    tail -n 1 $$summary 2>/dev/null | grep -q '^checked' || { echo "FAIL  $$level $$session did not finish"; status=1; continue; }; \
	    grep -E '^(PASS|FAIL)  (setup|hold) ' $$summary | sed 's/^\(PASS\|FAIL\)  //'; \
	  done; \
	done; exit $$status

# The same with the kit's cells throughout. The tile's views are written again with them from its
# routed database and hand-off parasitics, and the top reads these in place of the hand-off views.
# Each view is removed before its session, so that a failed session leaves no stale view behind.
KIT_VIEWS = $(HANDOFF_STA_DIR)/kit_views
KIT_VIEWS_TIMING = $(HANDOFF_STA_DIR)/kit_views_timing
kit_view_session = mkdir -p $(KIT_VIEWS)/trig_tile && rm -f $(KIT_VIEWS)/trig_tile/trig_tile_$(1).lib && \
  cd $(CURDIR) && env $(ENV_trig_tile) RESULTS_DIR=$(TILE_DIR) INPUT_DB=$(TILE_DIR)/6_final.odb CORNER=$(1) \
  LIB_FILES='$(call KIT_CELL_LIB,$(1))' SPEF_FILE=$(HANDOFF_DIR)/trig_tile/trig_tile_$(1).spef \
  VIEWS_DIR=$(KIT_VIEWS)/trig_tile $(PNR) $(FLOW_DIR)views.tcl > $(KIT_VIEWS)/trig_tile/view_$(1).log 2>&1

.PHONY: handoff-sta-kit-views
handoff-sta-kit-views: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) tests/handoff/handoff_sta.tcl $(FLOW_DIR)views.tcl
	@status=0; \
	$(foreach corner,$(CORNERS),( $(call kit_view_session,$(corner)) ) \
	  || { echo "FAIL  views trig_tile $(corner) did not finish, see $(KIT_VIEWS)/trig_tile/view_$(corner).log"; status=1; };) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach session,$(handoff_sta_sessions),{ $(call handoff_sta_session,$(level),$(HANDOFF_DIR)/$(level),$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))),$(KIT_VIEWS_TIMING)/$(level),$(call KIT_CELL_LIB,$(word 2,$(subst _, ,$(session)))),$(KIT_VIEWS)); } > /dev/null || true;)) \
	for level in $(HANDOFF_LEVELS); do \
	  for session in $(handoff_sta_sessions); do \
	    grep -E '^(PASS|FAIL)  (setup|hold) ' $(KIT_VIEWS_TIMING)/$$level/$$session.summary 2>/dev/null | sed 's/^\(PASS\|FAIL\)  //' \
	      || { echo "FAIL  $$level $$session did not finish, see $(KIT_VIEWS_TIMING)/$$level/$$session.log"; status=1; }; \
	  done; \
	done; exit $$status
