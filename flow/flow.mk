# Layout stages of trig_tile and trig_top, included by the top Makefile after tools/tools.mk.
# PNR (the place-and-route command that runs one script) comes from tools/tools.mk.
# A stage is redone when the content of its inputs or settings changes, not their dates.

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
BUILD_DIR ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
NUM_CORES ?= $(or $(PNR_THREADS),6)
TOP_UTILIZATION := 60
OPENROAD ?= openroad

TILE_DIR := $(BUILD_DIR)/trig_tile
TOP_DIR := $(BUILD_DIR)/trig_top
TILE_VIEWS := $(TILE_DIR)/views
tile_view = $(TILE_VIEWS)/trig_tile_$(1).lib
# the tile's slow view with its input budgets, for the top's layout (flow/flat.mk)
TILE_BUDGET_VIEW := $(TILE_VIEWS)/trig_tile_slow_budget.lib
TILE_BUDGET_VIEW_FAST := $(TILE_VIEWS)/trig_tile_fast_budget.lib

SYNTH_NETLIST_trig_tile ?= $(or $(TILE_NETLIST),$(TILE_DIR)/synth/trig_tile.v)
SYNTH_NETLIST_trig_top ?= $(or $(TOP_NETLIST),$(TOP_DIR)/synth/trig_top.v)
SDC_trig_tile ?= $(or $(TILE_SDC_FLOW),constraints/trig_tile.sdc)
SDC_trig_top ?= $(or $(TOP_SDC_FLOW),constraints/trig_top.sdc)
FUNC_SDC_trig_tile ?= $(or $(TILE_SDC_FUNC),constraints/trig_tile_func.sdc)
FUNC_SDC_trig_top ?= $(or $(TOP_SDC_FUNC),constraints/trig_top_func.sdc)

# libraries by corner
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CORNERS := slow typ fast
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_typ := typ_1p20V_25C
CELL_CORNER_fast := fast_1p32V_m40C
CELL_LIB_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_slow).lib
CELL_LIB_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_typ).lib
CELL_LIB_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_fast).lib
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
sram_libs = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_$(SRAM_CORNER_$(1)).lib)

# settings common to both levels
COMMON_ENV = FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  PLACE_SITE=CoreSite MACRO_PLACE_HALO='10 10' MIN_ROUTING_LAYER=Metal2 TOP_UTILIZATION=$(TOP_UTILIZATION) \
  TABLE_STRIP_ROWS=$(TABLE_STRIP_ROWS)

ADDITIONAL_LEFS_trig_tile = $(SRAM_LEFS)
ADDITIONAL_LEFS_trig_top = $(SRAM_LEFS) $(TILE_VIEWS)/trig_tile.lef

# Outlines, fixed from release 2.0's routed netlist (the specification derives them): the tile at
# 66 % of its core and the top at 60 % of its placeable area. The west SRAM column sets the top's
# height, with the table strips three rows taller than the stream strips for the row words that
# leave them, and the two tile rows and their channel fill that height. Cores stand 16 sites and
# 2 rows inside the die.
DIE_AREA_trig_tile = 0 0 651.84 850.5
CORE_AREA_trig_tile = 7.68 7.56 644.16 842.94
DIE_AREA_trig_top = 0 0 2525.28 1742.58
CORE_AREA_trig_top = 7.68 7.56 2517.6 1735.02
TABLE_STRIP_ROWS := 3

# tile: 66 % of its core, signals on Metal2 to Metal4. Eight spare clusters stand along the claim
# registers, which spread 344 um along the north edge at 6.206 ns: five round their middle left
# g_entry[10]'s p_claim 12 spare ANDs within reach, of the 18 needed, and six along them 16 (run F17).
ENV_trig_tile = $(COMMON_ENV) DESIGN_NAME=trig_tile \
  DIE_AREA='$(DIE_AREA_trig_tile)' CORE_AREA='$(CORE_AREA_trig_tile)' \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_trig_tile) SDC_FILE=$(SDC_trig_tile) \
  CORE_UTILIZATION=66 MAX_ROUTING_LAYER=Metal4 PLACE_DENSITY=0.72 SPARE_PITCH=170 \
  SPARE_SERVED='.' SPARE_DENSE='u_entry[.](claimed|p_claim|d_claim)[^a-z_] 8' \
  ADDITIONAL_LEFS='$(ADDITIONAL_LEFS_trig_tile)' LIB_FILES='$(CELL_LIB_slow)'
INPUTS_trig_tile = $(SYNTH_NETLIST_trig_tile) $(SDC_trig_tile) $(FUNC_SDC_trig_tile)

# top: 60 % of its placeable area, signals on Metal2 to Metal5, tiles as macros
ENV_trig_top = $(COMMON_ENV) DESIGN_NAME=trig_top \
  DIE_AREA='$(DIE_AREA_trig_top)' CORE_AREA='$(CORE_AREA_trig_top)' \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST_trig_top) SDC_FILE=$(SDC_trig_top) \
  CORE_UTILIZATION=$(TOP_UTILIZATION) MAX_ROUTING_LAYER=Metal5 PLACE_DENSITY=0.68 SPARE_PITCH=240 \
  SPARE_SERVED='.' \
  ADDITIONAL_LEFS='$(ADDITIONAL_LEFS_trig_top)' \
  LIB_FILES='$(CELL_LIB_slow) $(call sram_libs,slow) $(TILE_BUDGET_VIEW)'
INPUTS_trig_top = $(SYNTH_NETLIST_trig_top) $(SDC_trig_top) $(FUNC_SDC_trig_top) $(TILE_VIEWS)/trig_tile.lef $(TILE_BUDGET_VIEW)

# From the clock tree on, stages time the slow and the fast corner together. The tree's trunk
# gets a buffer at least every CTS_BUF_DISTANCE um. Hold into the SRAMs needs 0.1 ns of margin
# over the placement estimate, and the tile takes the same, since its routed hold came out
# 0.08 ns below the estimate. Global routing keeps back a share of each layer for what it does not
# see, the pin access and the wires inside a gcell. The tile keeps most of Metal2 back and Metal3
# open. At the top the shares are three times what the routed top of run R5 used that way in its
# densest area, the spine: wires shorter than a gcell took 9.4 % of the Metal2 tracks and 6.1 %
# of the Metal3 tracks (runs/congestion_top.rst). The top's tree is held to 0.15 ns of skew, as the
# tile's was up to release 3.2: at 0.25 ns it spent the limit on skew on purpose and clocked the feeders' gated input
# registers 0.66 ns after the tiles' earliest flops (run M10), over the 0.6 ns that the claim
# loop allows across tiles and top.
LATE_ENV = CTS_BUF_DISTANCE=160 SRAM_LEAD=0.25 SRAM_LEAD_MAX=0.6 HOLD_SLACK_MARGIN=0.1 ECO_HOLD_MARGIN=0.1 RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
# The tile's repairs keep 0.35 ns of setup margin, so that it keeps positive slack with the kit's
# 0.1.4 cells too: at 0.05 ns its E1 compare came out 0.17 ns short with them (run K7). The
# tile's tree may take 0.2 ns of skew: at 6.206 ns and 0.15 ns the tree builder's tree with skew
# on purpose passed the limit by 2 ps, and the balanced tree that it built instead was 0.65 ns
# longer (run F17). The top then needed a tree 1 ns longer, and scan_en reached u_tile2 0.53 ns
# before the tile's mean clock arrival at the fast corner.
LATE_ENV_trig_tile = $(LATE_ENV) FAST_LIB_FILES='$(CELL_LIB_fast)' CTS_MAX_SKEW=0.2 SETUP_MARGIN=0.35 ECO_SETUP_MARGIN=0.35 \
  GRT_ADJUSTMENTS='Metal2 0.65 Metal3 0.15 Metal4 0.15'
LATE_ENV_trig_top = $(LATE_ENV) FAST_LIB_FILES='$(CELL_LIB_fast) $(call sram_libs,fast) $(TILE_BUDGET_VIEW_FAST)' SETUP_MARGIN=0.05 ECO_SETUP_MARGIN=0.1 \
  CTS_MAX_SKEW=0.15 GRT_ADJUSTMENTS='Metal2 0.3 Metal3 0.2 Metal4 0.15 Metal5 0.15'
LATE_INPUTS_trig_tile =
LATE_INPUTS_trig_top = $(TILE_BUDGET_VIEW_FAST)

# cell layouts for the GDS, blocks first
GDS_trig_tile = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
GDS_trig_top = $(TILE_DIR)/final/trig_tile.gds $(GDS_trig_tile) $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# hardened blocks that the top places, turned by their DEF orientation
BLOCKS_trig_tile =
BLOCKS_trig_top = trig_tile
KLAYOUT ?= klayout

# Writes the digest of a stage's inputs and settings, and touches it only when that changes.
define digest
@mkdir -p $(@D)
@{ md5sum $(filter-out FORCE,$^); echo "$(subst ",\",$(1))"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one flow script with a level's settings; the log stays beside the database.
define run_stage
@echo "== $(2) $(1)"
@start=$$(date +%s); cd $(CURDIR) && env $(ENV_$(1)) RESULTS_DIR=$(BUILD_DIR)/$(1) $(3) \
  $(PNR) $(FLOW_DIR)$(2).tcl > $(BUILD_DIR)/$(1)/$(4).log 2>&1 \
  || { tail -n 30 $(BUILD_DIR)/$(1)/$(4).log; exit 1; }; \
  echo "   $(2) $(1): $$(( $$(date +%s) - start )) s"
endef

FORCE:
.PHONY: FORCE

define level_rules
$(BUILD_DIR)/$(1)/2_1_floorplan.digest: $(INPUTS_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)geometry.tcl $(FLOW_DIR)floorplan.tcl FORCE
	$$(call digest,$$(ENV_$(1)))
$(BUILD_DIR)/$(1)/2_1_floorplan.odb: $(BUILD_DIR)/$(1)/2_1_floorplan.digest
	$$(call run_stage,$(1),floorplan,,2_1_floorplan)

$(BUILD_DIR)/$(1)/2_2_scan.digest: $(BUILD_DIR)/$(1)/2_1_floorplan.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)scan_swap.tcl FORCE
	$$(call digest,$$(ENV_$(1)))
$(BUILD_DIR)/$(1)/2_2_scan.odb: $(BUILD_DIR)/$(1)/2_2_scan.digest
	$$(call run_stage,$(1),scan_swap,INPUT_DB=$(BUILD_DIR)/$(1)/2_1_floorplan.odb,2_2_scan)

$(BUILD_DIR)/$(1)/2_3_pdn.digest: $(BUILD_DIR)/$(1)/2_2_scan.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)pdn.tcl FORCE
	$$(call digest,$$(ENV_$(1)))
$(BUILD_DIR)/$(1)/2_3_pdn.odb: $(BUILD_DIR)/$(1)/2_3_pdn.digest
	$$(call run_stage,$(1),pdn,INPUT_DB=$(BUILD_DIR)/$(1)/2_2_scan.odb,2_3_pdn)

$(BUILD_DIR)/$(1)/3_place.digest: $(BUILD_DIR)/$(1)/2_3_pdn.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)place.tcl $(FLOW_DIR)spares.tcl FORCE
	$$(call digest,$$(ENV_$(1)))
$(BUILD_DIR)/$(1)/3_place.odb: $(BUILD_DIR)/$(1)/3_place.digest
	$$(call run_stage,$(1),place,INPUT_DB=$(BUILD_DIR)/$(1)/2_3_pdn.odb,3_place)

$(BUILD_DIR)/$(1)/3_2_stitch.digest: $(BUILD_DIR)/$(1)/3_place.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)scan_stitch.tcl FORCE
	$$(call digest,$$(ENV_$(1)))
$(BUILD_DIR)/$(1)/3_2_stitch.odb: $(BUILD_DIR)/$(1)/3_2_stitch.digest
	$$(call run_stage,$(1),scan_stitch,INPUT_DB=$(BUILD_DIR)/$(1)/3_place.odb,3_2_stitch)

$(BUILD_DIR)/$(1)/4_cts.digest: $(BUILD_DIR)/$(1)/3_2_stitch.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(LATE_INPUTS_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)cts.tcl $(FLOW_DIR)clock_report.tcl FORCE
	$$(call digest,$$(ENV_$(1)) $$(LATE_ENV_$(1)))
$(BUILD_DIR)/$(1)/4_cts.odb: $(BUILD_DIR)/$(1)/4_cts.digest
	$$(call run_stage,$(1),cts,INPUT_DB=$(BUILD_DIR)/$(1)/3_2_stitch.odb $$(LATE_ENV_$(1)),4_cts)

$(BUILD_DIR)/$(1)/5_2_route.digest: $(BUILD_DIR)/$(1)/4_cts.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(LATE_INPUTS_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)route.tcl FORCE
	$$(call digest,$$(ENV_$(1)) $$(LATE_ENV_$(1)))
$(BUILD_DIR)/$(1)/5_2_route.odb: $(BUILD_DIR)/$(1)/5_2_route.digest
	$$(call run_stage,$(1),route,INPUT_DB=$(BUILD_DIR)/$(1)/4_cts.odb $$(LATE_ENV_$(1)),5_route)

$(BUILD_DIR)/$(1)/5_3_eco.digest: $(BUILD_DIR)/$(1)/5_2_route.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(LATE_INPUTS_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)eco.tcl FORCE
	$$(call digest,$$(ENV_$(1)) $$(LATE_ENV_$(1)))
$(BUILD_DIR)/$(1)/5_3_eco.odb: $(BUILD_DIR)/$(1)/5_3_eco.digest
	$$(call run_stage,$(1),eco,INPUT_DB=$(BUILD_DIR)/$(1)/5_2_route.odb $$(LATE_ENV_$(1)),5_3_eco)
	@grep '^eco:' $(BUILD_DIR)/$(1)/5_3_eco.log

$(BUILD_DIR)/$(1)/6_final.digest: $(BUILD_DIR)/$(1)/5_3_eco.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(LATE_INPUTS_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)finish.tcl $(FLOW_DIR)clock_report.tcl FORCE
	$$(call digest,$$(ENV_$(1)) $$(LATE_ENV_$(1)))
$(BUILD_DIR)/$(1)/6_final.odb: $(BUILD_DIR)/$(1)/6_final.digest
	$$(call run_stage,$(1),finish,INPUT_DB=$(BUILD_DIR)/$(1)/5_3_eco.odb $$(LATE_ENV_$(1)),6_final)
	@head -n 4 $(BUILD_DIR)/$(1)/6_final.timing.rpt
$(foreach file,$(1).def $(1).v $(1)_slow.spef $(1)_typ.spef $(1)_fast.spef,$(BUILD_DIR)/$(1)/final/$(file)): $(BUILD_DIR)/$(1)/6_final.odb

# GDS: the final DEF with the cells' own layouts, merged by KLayout
$(BUILD_DIR)/$(1)/6_gds.digest: $(BUILD_DIR)/$(1)/final/$(1).def $(GDS_$(1)) $(ADDITIONAL_LEFS_$(1)) $(FLOW_DIR)merge_gds.py FORCE
	$$(call digest,$(PLATFORM_DIR))
$(BUILD_DIR)/$(1)/final/$(1).gds: $(BUILD_DIR)/$(1)/6_gds.digest
	@echo "== gds $(1)"
	@cd $(CURDIR) && $(KLAYOUT) -zz -r $(FLOW_DIR)merge_gds.py -rd def=$(BUILD_DIR)/$(1)/final/$(1).def \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd gds="$(GDS_$(1))" -rd out=$$@ -rd blocks="$(BLOCKS_$(1))" \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $$(ADDITIONAL_LEFS_$(1))" \
	  > $(BUILD_DIR)/$(1)/6_gds.log 2>&1 || { tail -n 20 $(BUILD_DIR)/$(1)/6_gds.log; exit 1; }

$(BUILD_DIR)/$(1)/layout.png: $(BUILD_DIR)/$(1)/6_final.odb $(FLOW_DIR)picture.tcl
	@cd $(CURDIR) && env $(ENV_$(1)) DEF_FILE=$(BUILD_DIR)/$(1)/final/$(1).def IMAGE=$$@ \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(FLOW_DIR)picture.tcl > $(BUILD_DIR)/$(1)/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(1)/picture.log; exit 1; }

# cells by unit and the gcell edges over capacity after the first global route
$(BUILD_DIR)/$(1)/congestion.png: $(BUILD_DIR)/$(1)/5_2_route.odb $(FLOW_DIR)congestion_map.py
	@python3 $(FLOW_DIR)congestion_map.py $(BUILD_DIR)/$(1)/5_1_grt.def "$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS_$(1))" \
	  $(BUILD_DIR)/$(1)/5_1_congestion.rpt $$@

# the routed level with its spare clusters marked
$(BUILD_DIR)/$(1)/spares.png: $(BUILD_DIR)/$(1)/6_final.odb $(FLOW_DIR)spare_map.py $(FLOW_DIR)congestion_map.py
	@python3 $(FLOW_DIR)spare_map.py $(BUILD_DIR)/$(1)/final/$(1).def "$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS_$(1))" $$@

# placed timing with the flow's constraints and with the functional ones
$(BUILD_DIR)/$(1)/3_place.timing.rpt: $(BUILD_DIR)/$(1)/3_place.odb $(FLOW_DIR)report.tcl $(SDC_$(1)) $(FUNC_SDC_$(1))
	$$(call run_stage,$(1),report,INPUT_DB=$(BUILD_DIR)/$(1)/3_place.odb REPORT=$(BUILD_DIR)/$(1)/3_place.flow.rpt,3_place.flow_report)
	$$(call run_stage,$(1),report,INPUT_DB=$(BUILD_DIR)/$(1)/3_place.odb SDC_FILE=$(FUNC_SDC_$(1)) REPORT=$$@,3_place.func_report)
	@head -n 8 $(BUILD_DIR)/$(1)/3_place.flow.rpt $$@

floorplan-$(1): $(BUILD_DIR)/$(1)/2_1_floorplan.odb
scan-$(1): $(BUILD_DIR)/$(1)/2_2_scan.odb
pdn-$(1): $(BUILD_DIR)/$(1)/2_3_pdn.odb
place-$(1): $(BUILD_DIR)/$(1)/3_place.odb
picture-$(1): $(BUILD_DIR)/$(1)/layout.png
spares-picture-$(1): $(BUILD_DIR)/$(1)/spares.png
congestion-$(1): $(BUILD_DIR)/$(1)/congestion.png
report-$(1): $(BUILD_DIR)/$(1)/3_place.timing.rpt
stitch-$(1): $(BUILD_DIR)/$(1)/3_2_stitch.odb
cts-$(1): $(BUILD_DIR)/$(1)/4_cts.odb
route-$(1): $(BUILD_DIR)/$(1)/5_2_route.odb
eco-$(1): $(BUILD_DIR)/$(1)/5_3_eco.odb
final-$(1): $(BUILD_DIR)/$(1)/6_final.odb
gds-$(1): $(BUILD_DIR)/$(1)/final/$(1).gds

# a script of one's own on a saved stage, for looking into a database:
# make run-LEVEL SCRIPT=FILE STAGE=4_cts
run-$(1):
	cd $(CURDIR) && env $(ENV_$(1)) $(LATE_ENV_$(1)) RESULTS_DIR=$(BUILD_DIR)/$(1) \
	  INPUT_DB=$(BUILD_DIR)/$(1)/$$(STAGE).odb $(PNR) $$(SCRIPT)

# floorplan and scan targets on the placed and stitched design
check-$(1): $(BUILD_DIR)/$(1)/3_2_stitch.odb
	@$$(call check_floorplan,$(1),$(BUILD_DIR)/$(1)/3_2_stitch.def)

# the same on the routed design, whose utilization fixes the outline
check-final-$(1): $(BUILD_DIR)/$(1)/6_final.odb
	@$$(call check_floorplan,$(1),$(BUILD_DIR)/$(1)/final/$(1).def)

.PHONY: floorplan-$(1) scan-$(1) pdn-$(1) place-$(1) picture-$(1) spares-picture-$(1) congestion-$(1) report-$(1) check-$(1) \
  check-final-$(1) stitch-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) run-$(1)
endef

# Every register that the spares serve must lie within this distance of a cluster and of a spare
# flop of its clock (Manhattan, um). In the tile, each claim register must find an AND within
# that distance for each of the 18 entries.
SPARE_REACH_trig_tile = 190
SPARE_REACH_trig_top = 300
SPARE_DENSE_NEED = 18

check_floorplan = cd $(CURDIR) && env $(ENV_$(1)) SPARE_REACH=$(SPARE_REACH_$(1)) SPARE_DENSE_NEED=$(SPARE_DENSE_NEED) DEF_FILE=$(2) \
  $(OPENROAD) -no_splash -exit $(FLOW_DIR)check_floorplan.tcl

$(eval $(call level_rules,trig_tile))
$(eval $(call level_rules,trig_top))

# Timing views and abstract from a routed level, one session per corner: with several corners
# loaded, the fast view would get the slow clock-to-output. The tile's feed the top; the top's
# are for chip integration.
VIEW_LIBS_trig_tile = $(CELL_LIB_$(1))
VIEW_LIBS_trig_top = $(CELL_LIB_$(1)) $(call sram_libs,$(1)) $(call tile_view,$(1))
define view_rules
$(BUILD_DIR)/$(1)/views/view_$(2).digest: $(BUILD_DIR)/$(1)/6_final.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) $(call VIEW_LIBS_$(1),$(2)) $(FLOW_DIR)load.tcl $(FLOW_DIR)views.tcl FORCE
	$$(call digest,$$(ENV_$(1)) $(2))
$(BUILD_DIR)/$(1)/views/$(1)_$(2).lib: $(BUILD_DIR)/$(1)/views/view_$(2).digest
	@mkdir -p $(BUILD_DIR)/$(1)/views
	$$(call run_stage,$(1),views,INPUT_DB=$(BUILD_DIR)/$(1)/6_final.odb CORNER=$(2) \
	  LIB_FILES='$(call VIEW_LIBS_$(1),$(2))' SPEF_FILE=$(BUILD_DIR)/$(1)/final/$(1)_$(2).spef,views/view_$(2))
endef
$(foreach level,trig_tile trig_top,$(foreach corner,$(CORNERS),$(eval $(call view_rules,$(level),$(corner)))))
$(foreach level,trig_tile trig_top,$(eval $(BUILD_DIR)/$(level)/views/$(level).lef: $(BUILD_DIR)/$(level)/views/$(level)_slow.lib))

views-trig_tile: $(foreach corner,$(CORNERS),$(call tile_view,$(corner)))
views-trig_top: $(foreach corner,$(CORNERS),$(TOP_DIR)/views/trig_top_$(corner).lib)
.PHONY: views-trig_tile views-trig_top

# Parasitics for sign-off's figures: OpenROAD's extractor on the final DEF, as sign-off extracts.
# Up to release 1.2 the router's own extraction carried about a third of their resistance, because
# the platform's RC settings left the vias almost without it (runs/extraction_views.rst). Since
# the layout stages take the LEF's resistance it comes within 0.5 % of it, with up to 4 % more
# capacitance (run M10). The tile's views from these parasitics stand for it in the top's sign-off
# and in the hand-off. The top's layout stages read the views written from the router's
# extraction at the tile's final stage.
# $(call extract_rules,LEVEL,DESIGN) for the layout in $(BUILD_DIR)/LEVEL of the block DESIGN
extracted_spef = $(BUILD_DIR)/$(1)/extracted/$(2)_$(3).spef
extracted_view = $(BUILD_DIR)/$(1)/extracted/views/$(2)_$(3).lib
extracted_tile_view = $(call extracted_view,trig_tile,trig_tile,$(1))
EXTRACTED_VIEW_LIBS_trig_tile = $(CELL_LIB_$(1))
EXTRACTED_VIEW_LIBS_trig_top = $(CELL_LIB_$(1)) $(call sram_libs,$(1)) $(call extracted_tile_view,$(1))
EXTRACTED_LIBS_trig_tile =
EXTRACTED_LIBS_trig_top = LIB_FILES='$(call EXTRACTED_VIEW_LIBS_trig_top,slow)' \
  FAST_LIB_FILES='$(call EXTRACTED_VIEW_LIBS_trig_top,fast)'
EXTRACT = taskset -c $(PNR_CPUS) $(OPENROAD) -no_splash -exit

define extract_rules
$(BUILD_DIR)/$(1)/extracted/extract.digest: $(BUILD_DIR)/$(1)/final/$(2).def $(ADDITIONAL_LEFS_$(1)) $(FLOW_DIR)extract.tcl FORCE
	$$(call digest,$$(ENV_$(1)) $$(LATE_ENV_$(1)) $(CORNERS))
$(foreach corner,$(CORNERS),$(call extracted_spef,$(1),$(2),$(corner))) &: $(BUILD_DIR)/$(1)/extracted/extract.digest
	@echo "== extract $(1)"
	@start=$$$$(date +%s); cd $(CURDIR) && env $(ENV_$(1)) $(LATE_ENV_$(1)) DEF_FILE=$(BUILD_DIR)/$(1)/final/$(2).def \
	  EXTRACTED_DIR=$(BUILD_DIR)/$(1)/extracted CORNERS='$(CORNERS)' \
	  $(EXTRACT) $(FLOW_DIR)extract.tcl > $(BUILD_DIR)/$(1)/extracted/extract.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(1)/extracted/extract.log; exit 1; }; \
	  echo "   extract $(1): $$$$(( $$$$(date +%s) - start )) s"

$(foreach corner,$(CORNERS),$$(eval $$(call extracted_view_rules,$(1),$(2),$(corner))))

# routed timing and clock arrivals on these parasitics
$(BUILD_DIR)/$(1)/extracted/6_final.timing.rpt: $(BUILD_DIR)/$(1)/6_final.odb \
  $(foreach corner,slow fast,$(call extracted_spef,$(1),$(2),$(corner)) $(call EXTRACTED_VIEW_LIBS_$(2),$(corner))) \
  $(SDC_$(1)) $(FLOW_DIR)load.tcl $(FLOW_DIR)extracted_report.tcl $(FLOW_DIR)clock_report.tcl
	$$(call run_stage,$(1),extracted_report,INPUT_DB=$(BUILD_DIR)/$(1)/6_final.odb $$(LATE_ENV_$(1)) \
	  $$(EXTRACTED_LIBS_$(2)) EXTRACTED_DIR=$(BUILD_DIR)/$(1)/extracted,extracted/report)
	@head -n 4 $$@

extracted-$(1): $(BUILD_DIR)/$(1)/extracted/6_final.timing.rpt \
  $(foreach corner,$(CORNERS),$(call extracted_view,$(1),$(2),$(corner)))
.PHONY: extracted-$(1)
endef

# $(call extracted_view_rules,LEVEL,DESIGN,CORNER): one session a corner, as for the views above
define extracted_view_rules
$(BUILD_DIR)/$(1)/extracted/views/view_$(3).digest: $(BUILD_DIR)/$(1)/6_final.odb $(SDC_$(1)) $(FUNC_SDC_$(1)) \
  $(call extracted_spef,$(1),$(2),$(3)) $(call EXTRACTED_VIEW_LIBS_$(2),$(3)) $(FLOW_DIR)load.tcl $(FLOW_DIR)views.tcl FORCE
	$$(call digest,$$(ENV_$(1)) $(3))
$(call extracted_view,$(1),$(2),$(3)): $(BUILD_DIR)/$(1)/extracted/views/view_$(3).digest
	@mkdir -p $(BUILD_DIR)/$(1)/extracted/views
	$$(call run_stage,$(1),views,INPUT_DB=$(BUILD_DIR)/$(1)/6_final.odb CORNER=$(3) \
	  LIB_FILES='$(call EXTRACTED_VIEW_LIBS_$(2),$(3))' SPEF_FILE=$(call extracted_spef,$(1),$(2),$(3)) \
	  VIEWS_DIR=$(BUILD_DIR)/$(1)/extracted/views,extracted/views/view_$(3))
endef
$(eval $(call extract_rules,trig_tile,trig_tile))
$(eval $(call extract_rules,trig_top,trig_top))

# Hand-off views of each level in one folder: GDS, abstract, Liberty and parasitics at each
# corner, netlist, and the constraints of both modes. The constraints are the level's SDC with
# the port budgets' reference pins taken from the routed database, so that a chip flow reads them
# without sign-off's SDC procedures. $(call handoff_rules,LEVEL,DESIGN) hands off the layout in
# $(BUILD_DIR)/LEVEL of the block DESIGN, under the constraints of DESIGN.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_MODES := func shift
HANDOFF_LEVELS :=
mode_sdc = $(subst _func,_$(2),$(FUNC_SDC_$(1)))

define handoff_sdc_rules
$(BUILD_DIR)/$(1)/handoff/$(2)_$(3).digest: $(BUILD_DIR)/$(1)/6_final.odb $(call mode_sdc,$(2),$(3)) \
  $(foreach corner,$(CORNERS),$(call extracted_spef,$(1),$(2),$(corner)) $(call EXTRACTED_VIEW_LIBS_$(2),$(corner))) \
  $(FLOW_DIR)handoff_sdc.tcl FORCE
	$$(call digest,$(CORNERS))
$(BUILD_DIR)/$(1)/handoff/$(2)_$(3).sdc: $(BUILD_DIR)/$(1)/handoff/$(2)_$(3).digest
	$$(call run_stage,$(1),handoff_sdc,DESIGN_NAME=$(2) INPUT_DB=$(BUILD_DIR)/$(1)/6_final.odb CORNERS='$(CORNERS)' \
	  $(foreach corner,$(CORNERS),LIB_FILES_$(corner)='$(call EXTRACTED_VIEW_LIBS_$(2),$(corner))' \
	  SPEF_FILE_$(corner)=$(call extracted_spef,$(1),$(2),$(corner))) \
	  SOURCE_SDC=$(call mode_sdc,$(2),$(3)) HANDOFF_SDC=$$@,handoff/$(2)_$(3))
endef

define handoff_rules
HANDOFF_LEVELS += $(1)
HANDOFF_DESIGN_$(1) := $(2)
$$(foreach mode,$(HANDOFF_MODES),$$(eval $$(call handoff_sdc_rules,$(1),$(2),$$(mode))))
handoff-$(1): $(BUILD_DIR)/$(1)/final/$(2).gds $(BUILD_DIR)/$(1)/final/$(2).v $(BUILD_DIR)/$(1)/views/$(2).lef \
  $(foreach corner,$(CORNERS),$(call extracted_view,$(1),$(2),$(corner)) $(call extracted_spef,$(1),$(2),$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(BUILD_DIR)/$(1)/handoff/$(2)_$(mode).sdc)
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	@cp $$^ $(HANDOFF_DIR)/$(1)/
	@cd $(HANDOFF_DIR)/$(1) && sha256sum * > SHA256SUMS && ls -l
handoff: handoff-$(1)
.PHONY: handoff-$(1)
endef
$(eval $(call handoff_rules,trig_tile,trig_tile))
$(eval $(call handoff_rules,trig_top,trig_top))
.PHONY: handoff

# The check must fail on a stitched top whose register port has a pin moved to the south edge.
check-bad-pin: $(TOP_DIR)/3_2_stitch.odb tests/cases/pin_on_wrong_edge.tcl
	@cd $(CURDIR) && env $(ENV_trig_top) DEF_FILE=$(TOP_DIR)/3_2_stitch.def BAD_DEF=$(TOP_DIR)/bad_pin.def \
	  $(OPENROAD) -no_splash -exit tests/cases/pin_on_wrong_edge.tcl > $(TOP_DIR)/bad_pin.log 2>&1
	@if $(call check_floorplan,trig_top,$(TOP_DIR)/bad_pin.def) > $(TOP_DIR)/bad_pin.check.log 2>&1; then \
	  echo "check-bad-pin: the check passed a pin on the wrong edge"; exit 1; fi
	@grep -h "FAIL" $(TOP_DIR)/bad_pin.check.log
	@grep -q "FAIL pin ahb_hsel" $(TOP_DIR)/bad_pin.check.log
.PHONY: check-bad-pin

# The check must fail on a stitched tile with one scan data pin left open.
check-bad-chain: $(TILE_DIR)/3_2_stitch.odb tests/cases/chain_cut.tcl
	@cd $(CURDIR) && env $(ENV_trig_tile) DEF_FILE=$(TILE_DIR)/3_2_stitch.def BAD_DEF=$(TILE_DIR)/bad_chain.def \
	  $(OPENROAD) -no_splash -exit tests/cases/chain_cut.tcl > $(TILE_DIR)/bad_chain.log 2>&1
	@if $(call check_floorplan,trig_tile,$(TILE_DIR)/bad_chain.def) > $(TILE_DIR)/bad_chain.check.log 2>&1; then \
	  echo "check-bad-chain: the check passed an open chain"; exit 1; fi
	@grep -h "FAIL" $(TILE_DIR)/bad_chain.check.log
	@grep -q "FAIL scan_chains" $(TILE_DIR)/bad_chain.check.log
.PHONY: check-bad-chain

# The check must fail on a stitched tile whose die is one site wider than the frozen outline.
check-bad-outline: $(TILE_DIR)/3_2_stitch.odb tests/cases/outline_wider.tcl
	@cd $(CURDIR) && env $(ENV_trig_tile) DEF_FILE=$(TILE_DIR)/3_2_stitch.def BAD_DEF=$(TILE_DIR)/bad_outline.def \
	  $(OPENROAD) -no_splash -exit tests/cases/outline_wider.tcl > $(TILE_DIR)/bad_outline.log 2>&1
	@if $(call check_floorplan,trig_tile,$(TILE_DIR)/bad_outline.def) > $(TILE_DIR)/bad_outline.check.log 2>&1; then \
	  echo "check-bad-outline: the check passed a die off the frozen outline"; exit 1; fi
	@grep -h "FAIL outline" $(TILE_DIR)/bad_outline.check.log
.PHONY: check-bad-outline

# The check must fail on a stitched tile whose trigger pin lies low on the edge, off the corner
# and level with the keep-out.
check-bad-tile-pin: $(TILE_DIR)/3_2_stitch.odb tests/cases/tile_pin_low.tcl
	@cd $(CURDIR) && env $(ENV_trig_tile) DEF_FILE=$(TILE_DIR)/3_2_stitch.def BAD_DEF=$(TILE_DIR)/bad_tile_pin.def \
	  $(OPENROAD) -no_splash -exit tests/cases/tile_pin_low.tcl > $(TILE_DIR)/bad_tile_pin.log 2>&1
	@if $(call check_floorplan,trig_tile,$(TILE_DIR)/bad_tile_pin.def) > $(TILE_DIR)/bad_tile_pin.check.log 2>&1; then \
	  echo "check-bad-tile-pin: the check passed a claim-loop pin beside the keep-out"; exit 1; fi
	@grep -h "FAIL" $(TILE_DIR)/bad_tile_pin.check.log
	@grep -q "FAIL pin_corner" $(TILE_DIR)/bad_tile_pin.check.log
	@grep -q "FAIL pin_keepout" $(TILE_DIR)/bad_tile_pin.check.log
.PHONY: check-bad-tile-pin

# The check must fail on a stitched tile whose west spare clusters were moved east.
check-bad-spares: $(TILE_DIR)/3_2_stitch.odb tests/cases/spares_removed_west.tcl
	@cd $(CURDIR) && env $(ENV_trig_tile) DEF_FILE=$(TILE_DIR)/3_2_stitch.def BAD_DEF=$(TILE_DIR)/bad_spares.def \
	  $(OPENROAD) -no_splash -exit tests/cases/spares_removed_west.tcl > $(TILE_DIR)/bad_spares.log 2>&1
	@grep '^moved' $(TILE_DIR)/bad_spares.log
	@if $(call check_floorplan,trig_tile,$(TILE_DIR)/bad_spares.def) > $(TILE_DIR)/bad_spares.check.log 2>&1; then \
	  echo "check-bad-spares: the check passed a tile without spares in its west half"; exit 1; fi
	@grep -h "FAIL" $(TILE_DIR)/bad_spares.check.log
	@grep -q "FAIL spare_reach" $(TILE_DIR)/bad_spares.check.log
.PHONY: check-bad-spares

# The check must fail on a stitched top whose FIFO strips lost their spare clusters to the east.
check-bad-feeder-spares: $(TOP_DIR)/3_2_stitch.odb tests/cases/spares_removed_feeders.tcl
	@cd $(CURDIR) && env $(ENV_trig_top) DEF_FILE=$(TOP_DIR)/3_2_stitch.def BAD_DEF=$(TOP_DIR)/bad_spares.def \
	  $(OPENROAD) -no_splash -exit tests/cases/spares_removed_feeders.tcl > $(TOP_DIR)/bad_spares.log 2>&1
	@grep '^moved' $(TOP_DIR)/bad_spares.log
	@if $(call check_floorplan,trig_top,$(TOP_DIR)/bad_spares.def) > $(TOP_DIR)/bad_spares.check.log 2>&1; then \
	  echo "check-bad-feeder-spares: the check passed a top without spares beside its feeders"; exit 1; fi
	@grep -h "FAIL" $(TOP_DIR)/bad_spares.check.log
	@grep -q "FAIL spare_reach.* u_feeder" $(TOP_DIR)/bad_spares.check.log
.PHONY: check-bad-feeder-spares

# The top's netlist links the tile's slow view, so its synthesis waits for the views.
$(BUILD)/trig_top/synth/inputs.sha256: $(TILE_VIEWS)/trig_tile.lef $(foreach corner,$(CORNERS),$(call tile_view,$(corner)))

layout: gds-trig_tile views-trig_tile gds-trig_top extracted-trig_tile extracted-trig_top
.PHONY: layout
