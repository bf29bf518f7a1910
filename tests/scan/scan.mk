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

.PHONY: scan-tile scan-top scan-bad
scan-tile:
	mkdir -p $(SCAN_BUILD)/trig_tile
	$(SCAN_LENGTHS) $(TILE_CHAINS) > $(SCAN_BUILD)/trig_tile/lengths.f
	$(call scan_files,trig_tile,,$(TILE_FINAL))
	$(call scan_run,trig_tile) || $(call scan_result,trig_tile)
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/trig_tile/scan.log || $(call scan_result,trig_tile)
	grep '^scan: after' $(SCAN_BUILD)/trig_tile/scan.log

scan-top:
	mkdir -p $(SCAN_BUILD)/trig_top
	$(SCAN_LENGTHS) $(TOP_CHAINS) $(foreach tile,$(TILE_INSTANCES),--block $(tile)=$(TILE_CHAINS)) \
	  > $(SCAN_BUILD)/trig_top/lengths.f
	$(call scan_files,trig_top,+define+SCAN_TOP,$(TILE_FINAL) $(TOP_FINAL))
	$(call scan_run,trig_top) || $(call scan_result,trig_top)
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/trig_top/scan.log || $(call scan_result,trig_top)
	grep '^scan: after' $(SCAN_BUILD)/trig_top/scan.log

# The tile's chain 2 is stated one flop longer than it is, so the shift must fail on that chain.
scan-bad:
	mkdir -p $(SCAN_BUILD)/bad
	$(SCAN_LENGTHS) $(TILE_CHAINS) --wrong 2 > $(SCAN_BUILD)/bad/lengths.f
	$(call scan_files,bad,,$(TILE_FINAL))
	if $(call scan_run,bad); then echo "scan-bad: the shift passed with a wrong chain length"; exit 1; fi
	grep 'scan: chain 2 (807 flops) after the core reset: [0-9]* of [0-9]* bits differ' $(SCAN_BUILD)/bad/scan.log \
	  || { tail -20 $(SCAN_BUILD)/bad/scan.log; echo "scan-bad: the run did not fail on chain 2"; exit 1; }
	grep -q 'SCAN FAIL' $(SCAN_BUILD)/bad/scan.log
	echo "scan-bad: the shift failed on chain 2, as it must"
