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
