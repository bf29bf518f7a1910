# Tool commands for synthesis (gatesyn), place and route (laypnr), simulation (poppy) and
# equivalence (eqcheck). The rest of the build names only the variables below.

THREADS ?= 4

# synthesis
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES,BOX_LIBERTY)
SYNTH_TOOL = gatesyn
synthesize = $(SYNTH_TOOL) tools/synth.tcl top $(1) files $(2) sdc $(3) out $(4) \
	threads $(THREADS) boxes "$(5)" box_libs "$(6)"
SYNTH_VERSION = $(shell $(SYNTH_TOOL) --version)

# place and route: an OpenROAD Tcl script from flow/, run as $(PNR) SCRIPT, on its own cores
PNR_THREADS ?= 6
PNR_CPUS ?= 8-13
PNR = taskset -c $(PNR_CPUS) laypnr -threads $(PNR_THREADS) -no_init -no_splash -exit

# simulation: $(SIM) -f FILE_LIST +PLUSARGS
SIM = poppy sim --threads $(THREADS)

# equivalence
# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,WORK_DIR,CLOCKS)
equivalence = bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(THREADS) "$(6)"

# a routed netlist with its scan chains held off, where STAGES may be empty
# $(call equivalence_routed,TOP,FILE_LIST,NETLIST,STAGES,WORK_DIR,CLOCKS,BLACK_BOXES[,CHANGED_CELL])
equivalence_routed = bash tools/equiv.sh --scan $(EQUIV_ROUTED_OPTIONS_$(1)) $(if $(8),--changed $(8)) $(1) $(2) $(3) \
	"$(4)" $(5) $(THREADS) "$(6)" "$(7)"

# The top's registers that reset to 1 (the configuration defaults) are held inverted in the
# kit's flop, which resets to 0. polarity: either would pair them, but it needs plain controls,
# and the core reset comes from unreset synchronizer flops through the test-mode multiplexer.
# So the paired job reads a reference with these bits complemented, and a settled job checks
# the netlist against the reference as written.
EQUIV_ROUTED_OPTIONS_trig_top = --complement

# exit status of a check that found a difference, and of one that named the changed cell as its
# cause without an answer
EQUIV_DIFFERENT = 1
EQUIV_CHANGED_NAMED = 7

# gate-level runs of a routed netlist: cell timing off, so the netlist starts from X and runs
# with zero delays
SIM_NETLIST = -nospecify --timescale 1ns/1ps
