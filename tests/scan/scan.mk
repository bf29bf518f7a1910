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

# The routed top runs with the tiles' netlist and the top's chains. Release 1.1 adds no flop,
# so its chains are those of release 1.0.
SCAN_ECO_NETLIST ?= $(BUILD)/trig_top_eco/final/trig_top.v

# $(call scan_top_files,RUN,NETLIST)
scan_top_files = mkdir -p $(SCAN_BUILD)/$(1) && \
	$(SCAN_LENGTHS) $(TOP_CHAINS) $(foreach tile,$(TILE_INSTANCES),--block $(tile)=$(TILE_CHAINS)) \
	  > $(SCAN_BUILD)/$(1)/lengths.f && \
	$(call scan_files,$(1),+define+SCAN_TOP,$(TILE_FINAL) $(2))

.PHONY: scan-tile scan-eco scan-top-sram-fault scan-top scan-bad
scan-tile:
	mkdir -p $(SCAN_BUILD)/trig_tile
	$(SCAN_LENGTHS) $(TILE_CHAINS) > $(SCAN_BUILD)/trig_tile/lengths.f
	$(call scan_files,trig_tile,,$(TILE_FINAL))
	$(call scan_run,trig_tile) || $(call scan_result,trig_tile)
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/trig_tile/scan.log || $(call scan_result,trig_tile)
	grep '^scan: after' $(SCAN_BUILD)/trig_tile/scan.log

scan-eco:
	test -f $(SCAN_ECO_NETLIST) || { echo "scan-eco: no netlist $(SCAN_ECO_NETLIST)"; exit 1; }
	$(call scan_top_files,trig_top_eco,$(SCAN_ECO_NETLIST))
	$(call scan_run,trig_top_eco) || $(call scan_result,trig_top_eco)
	grep -qx 'SCAN PASS' $(SCAN_BUILD)/trig_top_eco/scan.log || $(call scan_result,trig_top_eco)
	grep '^scan: after' $(SCAN_BUILD)/trig_top_eco/scan.log

# Release 1.0's routed top drives its SRAM enables from shifting flops, so the shift must fail
# there on the SRAMs alone: every chain still returns its pattern.
SRAM_FAULT_LOG = $(SCAN_BUILD)/trig_top/scan.log

scan-top-sram-fault:
	$(call scan_top_files,trig_top,$(TOP_FINAL))
	if $(call scan_run,trig_top); then echo "scan-top-sram-fault: the shift passed with the SRAMs enabled"; exit 1; fi
	grep -q 'SCAN FAIL' $(SRAM_FAULT_LOG) || $(call scan_result,trig_top)
	test "$$(grep -c '^scan: after the .* reset, 24 of 24 chains returned' $(SRAM_FAULT_LOG))" -eq 3 \
	  || { grep '^scan: .*chain' $(SRAM_FAULT_LOG) | head; echo "scan-top-sram-fault: a chain failed"; exit 1; }
	test "$$(grep -c 'scan: after the .* reset, an SRAM enable was high or unknown in' $(SRAM_FAULT_LOG))" -eq 3 \
	  || { tail -20 $(SRAM_FAULT_LOG); echo "scan-top-sram-fault: not every phase found an SRAM enable high"; exit 1; }
	test "$$(grep -c 'scan: after the .* reset, [0-9]* of [0-9]* SRAM words changed in the shift' $(SRAM_FAULT_LOG))" -eq 3 \
	  || { tail -20 $(SRAM_FAULT_LOG); echo "scan-top-sram-fault: not every phase found SRAM words changed"; exit 1; }
	grep 'scan: SRAM .* pin ' $(SRAM_FAULT_LOG) | head -8
	grep 'scan: after the .* reset, .*SRAM' $(SRAM_FAULT_LOG)
	echo "scan-top-sram-fault: release 1.0's top failed on its SRAM enables, as it must"

# release 1.0's name for the top's run
scan-top: scan-top-sram-fault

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
