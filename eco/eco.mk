# Release 3.2: the table address wraps within its page and ID reads 0x4D540101, as a metal-only
# ECO on release 3.1's routed top. The patches change copies of the RTL and the bench; release
# 3.1's sources, scripts and constraints stay as they are, so its databases still build.

ECO_DIR = $(BUILD)/trig_top_eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL_PATCHES = eco/table_page_wrap.patch
ECO_BENCH_PATCHES = eco/bench_table_page_wrap.patch
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_BENCH := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))

# patched copies of rtl/ and tb/
.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb $(ECO_SRC).new/
	@for patch in $(ECO_RTL_PATCHES) $(wildcard $(ECO_BENCH_PATCHES)); do \
	  patch -s -d $(ECO_SRC).new -p1 --no-backup-if-mismatch < $$patch || { echo "eco-sources: $$patch does not apply"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

# the patched bench in the simulator, on the patched RTL; SEED and PLUSARGS pick the run
ECO_SIM = $(ECO_DIR)/sim

.PHONY: sim-eco
sim-eco: eco-sources
	mkdir -p $(ECO_SIM)
	printf '%s\n' $(KIT_MODELS) $(ECO_RTL) $(ECO_BENCH) > $(ECO_SIM)/files.f
	$(SIM) -f $(ECO_SIM)/files.f --top trig_tb --seed $(SEED) $(PLUSARGS)

# the patched bench on release 3.1's RTL: PLUSARGS pick the run
.PHONY: sim-eco-old
sim-eco-old: eco-sources
	mkdir -p $(ECO_SIM)
	printf '%s\n' $(KIT_MODELS) $(TOP_RTL) $(ECO_BENCH) > $(ECO_SIM)/release_3_1.f
	$(SIM) -f $(ECO_SIM)/release_3_1.f --top trig_tb --seed $(SEED) $(PLUSARGS)

# The patched bench must fail on release 3.1's RTL at the wrap and at the ID.
ECO_BAD_RUN = +test=registers +seed=12

.PHONY: sim-eco-bad
sim-eco-bad: eco-sources
	mkdir -p $(ECO_SIM)
	printf '%s\n' $(KIT_MODELS) $(TOP_RTL) $(ECO_BENCH) > $(ECO_SIM)/release_3_1.f
	$(SIM) -f $(ECO_SIM)/release_3_1.f --top trig_tb --seed 12 $(ECO_BAD_RUN) > $(ECO_SIM)/release_3_1.log 2>&1 || true
	if grep -q 'BENCH PASS' $(ECO_SIM)/release_3_1.log; then echo "sim-eco-bad: release 3.1 passed the patched bench"; exit 1; fi
	for check in 'TABLE_ADDR wrap in page 0' 'TABLE_ADDR wrap in page 1' 'ID: read'; do \
	  grep -m 1 "$$check" $(ECO_SIM)/release_3_1.log || { tail -20 $(ECO_SIM)/release_3_1.log; echo "sim-eco-bad: no failure at $$check"; exit 1; }; \
	done
	echo "sim-eco-bad: release 3.1's RTL failed the patched bench at the wrap in both pages and at the ID, as it must"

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

# where the change attaches to release 3.1's routed netlist, found by function
ECO_LIBERTY = $(CELL_LIB_typ)

$(ECO_DIR)/eco_edits.tcl: $(TOP_DIR)/final/trig_top.v $(ECO_LIBERTY) flow/eco_patch.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py $(TOP_DIR)/final/trig_top.v $(ECO_LIBERTY) $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The ECO stage starts from release 3.1's routed top and writes a level of its own, with the
# top's settings, from which finish, GDS and views go on as at the other levels.
ENV_trig_top_eco = $(ENV_trig_top)
LATE_ENV_trig_top_eco = $(LATE_ENV_trig_top)
ADDITIONAL_LEFS_trig_top_eco = $(ADDITIONAL_LEFS_trig_top)
GDS_trig_top_eco = $(GDS_trig_top)
BLOCKS_trig_top_eco = $(BLOCKS_trig_top)
VIEW_LIBS_trig_top_eco = $(VIEW_LIBS_trig_top)
SDC_trig_top_eco = $(SDC_trig_top)
FUNC_SDC_trig_top_eco = $(FUNC_SDC_trig_top)

$(ECO_DIR)/5_3_eco.digest: $(TOP_DIR)/6_final.odb $(ECO_DIR)/eco_edits.tcl $(SDC_trig_top) $(FUNC_SDC_trig_top) $(LATE_INPUTS_trig_top) \
  $(FLOW_DIR)load.tcl $(FLOW_DIR)spare_eco.tcl FORCE
	$(call digest,$(ENV_trig_top) $(LATE_ENV_trig_top))
$(ECO_DIR)/5_3_eco.odb: $(ECO_DIR)/5_3_eco.digest
	$(call run_stage,trig_top_eco,spare_eco,INPUT_DB=$(TOP_DIR)/6_final.odb ECO_EDITS=$(ECO_DIR)/eco_edits.tcl $(LATE_ENV_trig_top),5_3_eco)
	@grep '^spare eco:' $(ECO_DIR)/5_3_eco.log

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
.PHONY: routed-eco check-final-trig_top_eco early-trig_top_eco flat-routed-eco xcheck-eco ir-total-eco test-eco \
  scan-top-eco signoff-trig_top_eco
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

# The ECO leaves the chains as they are, so the top's chain list serves its netlist.
scan-top-eco:
	$(MAKE) --no-print-directory scan-top TOP_FINAL=$(ECO_DIR)/final/trig_top.v SCAN_BUILD=$(BUILD)/scan_eco

test-eco: eco-sources
	signoff run signoff/trig_top_eco.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/test-trig_top_eco

signoff-trig_top_eco: eco-layout handoff-trig_top_eco eco-sources synth-eco
	signoff run signoff/trig_top_eco.toml

# hand-off of release 3.2's top, from the ECO's layout under the top's constraints
$(eval $(call handoff_rules,trig_top_eco,trig_top))

# GDS layers that differ between release 3.1's top and the ECO's: the masks to make again, none of
# them a base layer
ECO_LAYERS = $(ECO_DIR)/layers_changed.txt
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: eco-layers eco-layers-bad
eco-layers: $(ECO_DIR)/final/trig_top.gds $(TOP_DIR)/final/trig_top.gds flow/gds_layers.py
	$(KLAYOUT) -zz -r flow/gds_layers.py -rd before=$(TOP_DIR)/final/trig_top.gds -rd after=$(ECO_DIR)/final/trig_top.gds \
	  -rd layers=$(KIT_LAYERS) -rd out=$(ECO_LAYERS) > $(ECO_DIR)/layers.log 2>&1 \
	  || { cat $(ECO_LAYERS) $(ECO_DIR)/layers.log; exit 1; }
	cat $(ECO_LAYERS)

# An Activ box planted in the ECO's top must make the comparison fail.
eco-layers-bad: $(ECO_DIR)/final/trig_top.gds $(TOP_DIR)/final/trig_top.gds flow/gds_layers.py
	if $(KLAYOUT) -zz -r flow/gds_layers.py -rd before=$(TOP_DIR)/final/trig_top.gds -rd after=$(ECO_DIR)/final/trig_top.gds \
	  -rd layers=$(KIT_LAYERS) -rd out=$(ECO_DIR)/layers_bad.txt -rd plant=Activ.drawing > $(ECO_DIR)/layers_bad.log 2>&1; then \
	  echo "eco-layers-bad: the comparison passed a changed Activ layer"; exit 1; fi
	grep 'base layers among them: Activ.drawing' $(ECO_DIR)/layers_bad.txt
	echo "eco-layers-bad: the planted Activ box failed the comparison, as it must"

# The ECO starts from release 3.1's routed top with release 3.1's tile in it. The top's frozen
# table compares the top's own cells, so the tile and top GDS that the build gives are held to
# release 3.1's recorded checksums.
ECO_BASE = eco/release_3_1.sha256

.PHONY: eco-release-base eco-release-base-bad
eco-release-base: $(TILE_DIR)/final/trig_tile.gds $(TOP_DIR)/final/trig_top.gds
	grep -v '^#' $(ECO_BASE) | sed 's|  build/|  $(BUILD)/|' | sha256sum -c \
	  || { echo "eco-release-base: the build is not release 3.1's"; exit 1; }

# A record with one digit changed must fail.
eco-release-base-bad: $(TILE_DIR)/final/trig_tile.gds $(TOP_DIR)/final/trig_top.gds
	if grep -v '^#' tests/cases/release_3_1_altered.sha256 | sed 's|  build/|  $(BUILD)/|' | sha256sum -c; then \
	  echo "eco-release-base-bad: an altered checksum passed"; exit 1; fi
	echo "eco-release-base-bad: the altered checksum failed, as it must"
