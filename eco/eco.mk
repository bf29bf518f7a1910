# Release 1.1: the SRAMs held idle in scan shift, as a functional ECO on release 1.0's routed top.
# The patches change a copy of the RTL and the bench. Release 1.0's sources, scripts and
# constraints are not touched, so its databases and GDS still build byte for byte.

ECO_DIR = $(BUILD)/trig_top_eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCHES = eco/sram_idle_in_shift.patch
ECO_BENCH_PATCHES = eco/bench_shift_idle.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

# patched copies of rtl/ and tb/
.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_BENCH_PATCHES); do \
	  patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

# synthesis of the patched RTL, with the tile as a black box, as at the top
ECO_SYNTH = $(ECO_DIR)/synth
ECO_NETLIST = $(ECO_SYNTH)/trig_top.v

.PHONY: synth-eco
synth-eco: $(ECO_NETLIST)

$(ECO_SYNTH)/inputs.sha256: eco-sources $(TILE_VIEWS)/trig_tile.lef $(foreach corner,$(CORNERS),$(call tile_view,$(corner))) FORCE
	$(call stamp,$@,$(ECO_RTL) $(TOP_SDC_FUNC) tools/synth.tcl $(TOP_BOX_LIBS),$(SYNTH_SETTINGS) files $(ECO_RTL) boxes $(TOP_BOX_LIBS))

$(ECO_NETLIST): $(ECO_SYNTH)/inputs.sha256
	rm -rf $(ECO_SYNTH)/stages
	printf '%s\n' $(ECO_RTL) > $(ECO_SYNTH)/files.f
	$(call synthesize,trig_top,$(ECO_SYNTH)/files.f,$(TOP_SDC_FUNC),$(ECO_SYNTH),trig_tile,$(TOP_BOX_LIBS)) \
		> $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	cat $(ECO_SYNTH)/counts.txt

# SRAM pins whose cone gained scan_en, from the two synthesized netlists
$(ECO_DIR)/eco_pins.txt: $(TOP_NETLIST) $(ECO_NETLIST) flow/eco_cones.py
	python3 flow/eco_cones.py $(TOP_NETLIST) $(ECO_NETLIST) scan_en > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "eco: $$(wc -l < $@) SRAM pins change"

# The ECO stage starts from release 1.0's routed top and writes a level of its own, with the
# top's settings, from which finish, GDS and views go on as at the other levels.
ENV_trig_top_eco = $(ENV_trig_top)
LATE_ENV_trig_top_eco = $(LATE_ENV_trig_top)
ADDITIONAL_LEFS_trig_top_eco = $(ADDITIONAL_LEFS_trig_top)
GDS_trig_top_eco = $(GDS_trig_top)
BLOCKS_trig_top_eco = $(BLOCKS_trig_top)
VIEW_LIBS_trig_top_eco = $(VIEW_LIBS_trig_top)
SDC_trig_top_eco = $(SDC_trig_top)
FUNC_SDC_trig_top_eco = $(FUNC_SDC_trig_top)

$(ECO_DIR)/5_3_eco.digest: $(TOP_DIR)/6_final.odb $(ECO_DIR)/eco_pins.txt $(SDC_trig_top) $(FUNC_SDC_trig_top) $(LATE_INPUTS_trig_top) \
  $(FLOW_DIR)load.tcl $(FLOW_DIR)functional_eco.tcl FORCE
	$(call digest,$(ENV_trig_top) $(LATE_ENV_trig_top))
$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/5_3_eco.digest
	$(call run_stage,trig_top_eco,functional_eco,INPUT_DB=$(TOP_DIR)/6_final.odb ECO_PINS=$(ECO_DIR)/eco_pins.txt $(LATE_ENV_trig_top),5_3_eco)
	@grep '^eco:' $(ECO_DIR)/5_3_eco.log

$(ECO_DIR)/6_final.digest: $(ECO_DIR)/5_3_eco.odb $(SDC_trig_top) $(FUNC_SDC_trig_top) $(LATE_INPUTS_trig_top) $(FLOW_DIR)load.tcl \
  $(FLOW_DIR)finish.tcl $(FLOW_DIR)clock_report.tcl FORCE
	$(call digest,$(ENV_trig_top) $(LATE_ENV_trig_top))
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.digest
	$(call run_stage,trig_top_eco,finish,INPUT_DB=$(ECO_DIR)/5_3_eco.odb $(LATE_ENV_trig_top),6_final)
	@head -n 4 $(ECO_DIR)/6_final.timing.rpt
$(foreach file,trig_top.def trig_top.v trig_top_slow.spef trig_top_typ.spef trig_top_fast.spef,$(ECO_DIR)/final/$(file)): $(ECO_DIR)/6_final.odb

$(ECO_DIR)/6_gds.digest: $(ECO_DIR)/final/trig_top.def $(GDS_trig_top) $(ADDITIONAL_LEFS_trig_top) $(FLOW_DIR)merge_gds.py FORCE
	$(call digest,$(PLATFORM_DIR))
$(ECO_DIR)/final/trig_top.gds: $(ECO_DIR)/6_gds.digest
	@echo "== gds trig_top_eco"
	@$(KLAYOUT) -zz -r $(FLOW_DIR)merge_gds.py -rd def=$(ECO_DIR)/final/trig_top.def \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd gds="$(GDS_trig_top)" -rd out=$@ -rd blocks="$(BLOCKS_trig_top)" \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS_trig_top)" \
	  > $(ECO_DIR)/6_gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/6_gds.log; exit 1; }

$(ECO_DIR)/layout.png: $(ECO_DIR)/6_final.odb $(FLOW_DIR)picture.tcl
	@env $(ENV_trig_top) DEF_FILE=$(ECO_DIR)/final/trig_top.def IMAGE=$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(FLOW_DIR)picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/picture.log; exit 1; }

.PHONY: eco-trig_top final-trig_top_eco gds-trig_top_eco picture-trig_top_eco
eco-trig_top: $(ECO_DIR)/5_3_eco.odb
final-trig_top_eco: $(ECO_DIR)/6_final.odb
gds-trig_top_eco: $(ECO_DIR)/final/trig_top.gds
picture-trig_top_eco: $(ECO_DIR)/layout.png

# timing views of the ECO's top, one session a corner
define eco_view_rules
$(ECO_DIR)/views/view_$(1).digest: $(ECO_DIR)/6_final.odb $(SDC_trig_top) $(FUNC_SDC_trig_top) $(call VIEW_LIBS_trig_top,$(1)) \
  $(FLOW_DIR)load.tcl $(FLOW_DIR)views.tcl FORCE
	$$(call digest,$$(ENV_trig_top) $(1))
$(ECO_DIR)/views/trig_top_$(1).lib: $(ECO_DIR)/views/view_$(1).digest
	@mkdir -p $(ECO_DIR)/views
	$$(call run_stage,trig_top_eco,views,INPUT_DB=$(ECO_DIR)/6_final.odb CORNER=$(1) \
	  LIB_FILES='$(call VIEW_LIBS_trig_top,$(1))' SPEF_FILE=$(ECO_DIR)/final/trig_top_$(1).spef,views/view_$(1))
endef
$(foreach corner,$(CORNERS),$(eval $(call eco_view_rules,$(corner))))
$(ECO_DIR)/views/trig_top.lef: $(ECO_DIR)/views/trig_top_slow.lib

.PHONY: views-trig_top_eco eco-layout
views-trig_top_eco: $(foreach corner,$(CORNERS),$(ECO_DIR)/views/trig_top_$(corner).lib)
eco-layout: gds-trig_top_eco views-trig_top_eco extracted-trig_top_eco

# parasitics, views and routed timing as sign-off extracts, as at the other levels
$(eval $(call extract_rules,trig_top_eco,trig_top))

# own checks on the ECO's top
.PHONY: routed-eco check-final-trig_top_eco early-trig_top_eco flat-routed-eco xcheck-eco ir-total-eco test-eco
routed-eco: gds-trig_top_eco extracted-trig_top_eco
	$(ROUTED_CHECK) --level trig_top_eco --drc $(ECO_DIR)/6_final_drc.rpt --timing $(ECO_DIR)/extracted/6_final.timing.rpt \
	  --wiring $(ECO_DIR)/5_3_eco.log

check-final-trig_top_eco: $(ECO_DIR)/6_final.odb
	@$(call check_floorplan,trig_top,$(ECO_DIR)/final/trig_top.def)

early-trig_top_eco: $(ECO_DIR)/6_final.odb eco-sources
	signoff run signoff/trig_top_eco.toml --early $(ECO_DIR)/final/trig_top.def --out $(BUILD)/signoff/early-trig_top_eco

flat-routed-eco: $(ECO_DIR)/6_final.odb
	$(MAKE) --no-print-directory flat-routed FLAT_TOP_LEVEL=trig_top_eco FLAT_ROUTED=$(FLAT_DIR)/routed_eco

xcheck-eco: eco-sources
	$(MAKE) --no-print-directory xcheck TOP_RTL='$(ECO_RTL)' XCHECK_BUILD=$(ECO_DIR)/xcheck

ir-total-eco:
	python3 tests/ir/ir_total.py --tile $(IR_TILE_REPORT) --top $(BUILD)/signoff/trig_top_eco/report.json

test-eco: eco-sources
	signoff run signoff/trig_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/test-trig_top_eco

# hand-off of release 1.1's top, from the ECO's layout under the top's constraints
$(eval $(call handoff_rules,trig_top_eco,trig_top))

# the patched bench in the simulator, on the patched RTL; SEED and PLUSARGS pick the run
ECO_BENCH := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
ECO_SIM = $(ECO_DIR)/sim

.PHONY: sim-eco sim-eco-bad
sim-eco: eco-sources
	mkdir -p $(ECO_SIM)
	printf '%s\n' $(KIT_MODELS) $(ECO_RTL) $(ECO_BENCH) > $(ECO_SIM)/files.f
	$(SIM) -f $(ECO_SIM)/files.f --top trig_tb --seed $(SEED) $(PLUSARGS)

# Release 1.0's RTL lets a table write land while scan_en is high, so the run with the shift
# phase must fail there on the probe of that word.
ECO_SHIFT_RUN = +test=resets_traffic +seed=5

sim-eco-bad: eco-sources
	mkdir -p $(ECO_SIM)
	printf '%s\n' $(KIT_MODELS) $(TOP_RTL) $(ECO_BENCH) > $(ECO_SIM)/release_1_0.f
	$(SIM) -f $(ECO_SIM)/release_1_0.f --top trig_tb --seed 5 $(ECO_SHIFT_RUN) > $(ECO_SIM)/release_1_0.log 2>&1 || true
	if grep -q 'BENCH PASS' $(ECO_SIM)/release_1_0.log; then echo "sim-eco-bad: release 1.0 passed the shift phase"; exit 1; fi
	grep 'table word written in the shift: records differ from the model' $(ECO_SIM)/release_1_0.log \
	  || { tail -20 $(ECO_SIM)/release_1_0.log; echo "sim-eco-bad: the run did not fail on the table word"; exit 1; }
	echo "sim-eco-bad: release 1.0's RTL failed the shift phase, as it must"
