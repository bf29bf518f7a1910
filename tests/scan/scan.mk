# scan shift on the routed netlists, in test mode, after each reset

SCAN_BUILD = $(BUILD)/scan
TILE_FINAL = $(BUILD)/trig_tile/final/trig_tile.v
TOP_FINAL = $(BUILD)/trig_top/final/trig_top.v
TILE_CHAINS = $(BUILD)/trig_tile/scan_chains.txt
TOP_CHAINS = $(BUILD)/trig_top/scan_chains.txt
SCAN_LENGTHS = python3 tests/scan/chain_lengths.py
TILE_INSTANCES = u_tile0 u_tile1 u_tile2 u_tile3

# $(call scan_files,RUN,DEFINES,NETLISTS)
scan_files = printf '%s\n' $(2) $(addprefix -v ,$(KIT_MODELS)) $(3) tests/scan/scan_shift_tb.sv \
	> $(SCAN_BUILD)/$(1)/files.f

# $(call scan_run,RUN): the bench with the lengths in build/scan/RUN/lengths.f
scan_run = $(SIM) -f $(SCAN_BUILD)/$(1)/files.f -f $(SCAN_BUILD)/$(1)/lengths.f $(SIM_NETLIST) \
	--top scan_shift_tb --seed $(SEED) > $(SCAN_BUILD)/$(1)/scan.log 2>&1

# $(call scan_result,RUN)
scan_result = { tail -20 $(SCAN_BUILD)/$(1)/scan.log; echo "scan: $(1) failed"; exit 1; }

# $(call scan_top_files,RUN,NETLIST,CHAINS): the top with the tiles' routed netlist and chains
scan_top_files = mkdir -p $(SCAN_BUILD)/$(1) && \
	$(SCAN_LENGTHS) $(3) $(foreach tile,$(TILE_INSTANCES),--block $(tile)=$(TILE_CHAINS)) \
	  > $(SCAN_BUILD)/$(1)/lengths.f && \
	$(call scan_files,$(1),+define+SCAN_TOP,$(TILE_FINAL) $(2))

.PHONY: scan-tile scan-top scan-top-sram-bad scan-bad
scan-tile:
	mkdir -p $(SCAN_BUILD)/trig_tile
	$(SCAN_LENGTHS) $(TILE_CHAINS) > $(SCAN_BUILD)/trig_tile/lengths.f
	$(call scan_files,trig_tile,,$(TILE_FINAL))
	$(call scan_run,trig_tile) || $(call scan_result,trig_tile)
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/trig_tile/scan.log || $(call scan_result,trig_tile)
	grep '^scan: after' $(SCAN_BUILD)/trig_tile/scan.log

scan-top:
	test -f $(TOP_FINAL) || { echo "scan-top: no netlist $(TOP_FINAL)"; exit 1; }
	$(call scan_top_files,trig_top,$(TOP_FINAL),$(TOP_CHAINS))
	$(call scan_run,trig_top) || $(call scan_result,trig_top)
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/trig_top/scan.log || $(call scan_result,trig_top)
	grep '^scan: after' $(SCAN_BUILD)/trig_top/scan.log

# The top built from the RTL without the SRAM gating drives its SRAM enables from shifting flops,
# so the shift must fail there on the SRAMs alone: every chain still returns its pattern.
# The copy goes through synthesis and the top's layout rules up to the stitched chains, in a build
# folder of its own. It takes the tile's views and routed netlist from the main build, and fails
# if they are missing rather than build them again.
SRAM_BAD_TOP = $(SRAM_BAD_DIR)/trig_top
SRAM_BAD_NETLIST = $(SRAM_BAD_TOP)/3_2_stitch.v
SRAM_BAD_CHAINS = $(SRAM_BAD_TOP)/scan_chains.txt
SRAM_BAD_LOG = $(SCAN_BUILD)/sram_bad/scan.log

scan-top-sram-bad: sram-bad-sources
	$(MAKE) --no-print-directory BUILD=$(SRAM_BAD_DIR) BUILD_DIR=$(SRAM_BAD_DIR) TOP_RTL='$(SRAM_BAD_RTL)' \
	  TILE_VIEWS=$(TILE_VIEWS) TILE_VIEW_SLOW=$(TILE_VIEW_SLOW) $(SRAM_BAD_TOP)/3_2_stitch.odb
	cd $(CURDIR) && env $(ENV_trig_top) INPUT_DB=$(SRAM_BAD_TOP)/3_2_stitch.odb NETLIST_FILE=$(SRAM_BAD_NETLIST) \
	  $(PNR) tests/scan/stitched_netlist.tcl > $(SRAM_BAD_TOP)/3_2_stitch_netlist.log 2>&1 \
	  || { tail -20 $(SRAM_BAD_TOP)/3_2_stitch_netlist.log; echo "scan-top-sram-bad: no stitched netlist"; exit 1; }
	$(call scan_top_files,sram_bad,$(SRAM_BAD_NETLIST),$(SRAM_BAD_CHAINS))
	if $(call scan_run,sram_bad); then echo "scan-top-sram-bad: the shift passed with the SRAMs running"; exit 1; fi
	grep -q 'SCAN FAIL' $(SRAM_BAD_LOG) || $(call scan_result,sram_bad)
	chains=$$(grep -c '^chain ' $(SRAM_BAD_CHAINS)); \
	test "$$(grep -c "^scan: after the .* reset, $$chains of $$chains chains returned" $(SRAM_BAD_LOG))" -eq 3 \
	  || { grep '^scan: .*chain' $(SRAM_BAD_LOG) | head; echo "scan-top-sram-bad: a chain failed"; exit 1; }
	test "$$(grep -c 'scan: after the .* reset, an SRAM enable was high or unknown in' $(SRAM_BAD_LOG))" -eq 3 \
	  || { tail -20 $(SRAM_BAD_LOG); echo "scan-top-sram-bad: not every phase found an SRAM enable high"; exit 1; }
	test "$$(grep -c 'scan: after the .* reset, [0-9]* of [0-9]* SRAM words changed in the shift' $(SRAM_BAD_LOG))" -eq 3 \
	  || { tail -20 $(SRAM_BAD_LOG); echo "scan-top-sram-bad: not every phase found SRAM words changed"; exit 1; }
	grep 'scan: SRAM .* pin ' $(SRAM_BAD_LOG) | head -8
	grep 'scan: after the .* reset, .*SRAM' $(SRAM_BAD_LOG)
	echo "scan-top-sram-bad: the top without the SRAM gating failed on its SRAM enables, as it must"

# The tile's chain 2 is stated one flop longer than it is, so the shift must fail on that chain.
scan-bad:
	mkdir -p $(SCAN_BUILD)/bad
	$(SCAN_LENGTHS) $(TILE_CHAINS) --wrong 2 > $(SCAN_BUILD)/bad/lengths.f
	$(call scan_files,bad,,$(TILE_FINAL))
	if $(call scan_run,bad); then echo "scan-bad: the shift passed with a wrong chain length"; exit 1; fi
	grep 'scan: chain 2 ([0-9]* flops) after the core reset: [0-9]* of [0-9]* bits differ' $(SCAN_BUILD)/bad/scan.log \
	  || { tail -20 $(SCAN_BUILD)/bad/scan.log; echo "scan-bad: the run did not fail on chain 2"; exit 1; }
	grep -q 'SCAN FAIL' $(SCAN_BUILD)/bad/scan.log
	echo "scan-bad: the shift failed on chain 2, as it must"
