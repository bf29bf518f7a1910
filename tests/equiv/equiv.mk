# equivalence of the routed netlists with the RTL

ROUTED_TILE_NETLIST ?= $(BUILD)/trig_tile/final/trig_tile.v
ROUTED_TOP_NETLIST ?= $(BUILD)/trig_top/final/trig_top.v
ROUTED_TILE_STAGES ?= $(TILE_SYNTH)/stages
ROUTED_TILE_EQUIV ?= $(BUILD)/trig_tile/equiv_routed
ROUTED_TOP_EQUIV ?= $(BUILD)/trig_top/equiv_routed
ROUTED_BAD_EQUIV ?= $(BUILD)/trig_tile/equiv_routed_bad
ROUTED_TOP_BAD_EQUIV ?= $(BUILD)/trig_top/equiv_routed_bad

.PHONY: equiv-routed-tile equiv-routed-top equiv-routed-bad equiv-routed-top-bad

equiv-routed-tile:
	mkdir -p $(ROUTED_TILE_EQUIV)
	printf '%s\n' $(TILE_RTL) > $(ROUTED_TILE_EQUIV)/files.f
	$(call equivalence_routed,trig_tile,$(ROUTED_TILE_EQUIV)/files.f,$(ROUTED_TILE_NETLIST),$(ROUTED_TILE_STAGES),$(ROUTED_TILE_EQUIV),core_clk,)
	@echo "equiv-routed-tile: the routed tile equals its RTL"

# The top's synthesis stages name the tile, which is a black box here, so the top goes
# without them.
equiv-routed-top:
	mkdir -p $(ROUTED_TOP_EQUIV)
	printf '%s\n' $(TOP_RTL) > $(ROUTED_TOP_EQUIV)/files.f
	$(call equivalence_routed,trig_top,$(ROUTED_TOP_EQUIV)/files.f,$(ROUTED_TOP_NETLIST),,$(ROUTED_TOP_EQUIV),core_clk fabric_clk,trig_tile)
	@echo "equiv-routed-top: the routed top equals its RTL, with the tiles as black boxes"

# The first NAND2 or XNOR2 that drives a flop's D pin becomes an AND2 or an XOR2, so that flop
# loads the complement. The target passes only if the check ends with a difference, or without an answer
# but with the changed cell named as the cause.
BAD_LINE = awk 'FNR == NR { if (/^ sg13g2_sdfrbpq_/) flop = 1; \
	if (flop && match($$0, /\.D\([^)]*\)/)) { data[substr($$0, RSTART + 3, RLENGTH - 4)] = 1; flop = 0 }; next } \
	/^ sg13g2_(nand2|xnor2)_1 / && match($$0, /\.Y\([^)]*\)/) && (substr($$0, RSTART + 3, RLENGTH - 4) in data) { print FNR; exit }'

equiv-routed-bad:
	mkdir -p $(ROUTED_BAD_EQUIV)/changed
	printf '%s\n' $(TILE_RTL) > $(ROUTED_BAD_EQUIV)/files.f
	line=$$($(BAD_LINE) $(ROUTED_TILE_NETLIST) $(ROUTED_TILE_NETLIST)); \
	test -n "$$line" || { echo "equiv-routed-bad: no NAND2 or XNOR2 drives a flop's D pin"; exit 1; }; \
	sed "$${line}{s/sg13g2_nand2_1/sg13g2_and2_1/;s/sg13g2_xnor2_1/sg13g2_xor2_1/;s/\.Y(/.X(/}" $(ROUTED_TILE_NETLIST) > $(ROUTED_BAD_EQUIV)/changed/trig_tile.v
	diff $(ROUTED_TILE_NETLIST) $(ROUTED_BAD_EQUIV)/changed/trig_tile.v | grep '^[<>]' || true
	test "$$(diff $(ROUTED_TILE_NETLIST) $(ROUTED_BAD_EQUIV)/changed/trig_tile.v | grep -c '^>')" -eq 1
	cell=$$(sed -n "$$($(BAD_LINE) $(ROUTED_TILE_NETLIST) $(ROUTED_TILE_NETLIST))p" $(ROUTED_TILE_NETLIST) | awk '{ print $$2 }'); \
	test -n "$$cell" || { echo "equiv-routed-bad: no name for the changed cell"; exit 1; }; \
	status=0; \
	$(call equivalence_routed,trig_tile,$(ROUTED_BAD_EQUIV)/files.f,$(ROUTED_BAD_EQUIV)/changed/trig_tile.v,$(ROUTED_TILE_STAGES),$(ROUTED_BAD_EQUIV),core_clk,,$$cell) \
	  || status=$$?; \
	if [ $$status -ne $(EQUIV_DIFFERENT) ] && [ $$status -ne $(EQUIV_CHANGED_NAMED) ]; then \
	  echo "equiv-routed-bad: the check ended with $$status, not with a difference at $$cell"; exit 1; \
	fi
	@echo "equiv-routed-bad: the changed cell was found, as it must be"

# An inverter goes before the data pin of the flop of BAD_REGISTER, a configuration bit that
# resets to 1 and so is held inverted. The target passes only if the check ends with a
# difference, and the bit was one of those paired with their complement.
BAD_REGISTER = u_regs.gap[2]
BAD_DATA = awk -v flop='\\$(BAD_REGISTER)$$' ' \
	/^ wire / && !declared { print " wire changed_data;"; declared = 1 } \
	index($$0, " sg13g2_sdfrbpq_") == 1 { inside = (index($$2, flop) == 1) } \
	inside && match($$0, /\.D\([^)]*\)/) { data = substr($$0, RSTART + 3, RLENGTH - 4); \
		sub(/\.D\([^)]*\)/, ".D(changed_data)"); inside = 0; found++ } \
	/^endmodule/ && found == 1 { print " sg13g2_inv_1 changed_inverter (.A(" data "), .Y(changed_data));" } \
	{ print } \
	END { exit found != 1 }'

equiv-routed-top-bad:
	mkdir -p $(ROUTED_TOP_BAD_EQUIV)/changed
	printf '%s\n' $(TOP_RTL) > $(ROUTED_TOP_BAD_EQUIV)/files.f
	$(BAD_DATA) $(ROUTED_TOP_NETLIST) > $(ROUTED_TOP_BAD_EQUIV)/changed/trig_top.v \
	  || { echo "equiv-routed-top-bad: no single flop of $(BAD_REGISTER) with a data pin"; exit 1; }
	diff $(ROUTED_TOP_NETLIST) $(ROUTED_TOP_BAD_EQUIV)/changed/trig_top.v | grep '^[<>]' || true
	status=0; \
	$(call equivalence_routed,trig_top,$(ROUTED_TOP_BAD_EQUIV)/files.f,$(ROUTED_TOP_BAD_EQUIV)/changed/trig_top.v,,$(ROUTED_TOP_BAD_EQUIV),core_clk fabric_clk,trig_tile) \
	  || status=$$?; \
	if [ $$status -ne $(EQUIV_DIFFERENT) ]; then \
	  echo "equiv-routed-top-bad: the check ended with $$status, not with a difference"; exit 1; \
	fi
	grep -qxF '$(BAD_REGISTER)' $(ROUTED_TOP_BAD_EQUIV)/ref/complemented.txt \
	  || { echo "equiv-routed-top-bad: $(BAD_REGISTER) is not among the complemented bits"; exit 1; }
	@echo "equiv-routed-top-bad: the inverted data input of $(BAD_REGISTER) was found, as it must be"
