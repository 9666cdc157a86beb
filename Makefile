# Synthesis and layout of the decoder pool

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_HOME ?= /opt/orfs/flow

export THREADS
export TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export KIT_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export KIT_RCX := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
CELL_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYPICAL := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
BANK := RM_IHPSG13_1P_256x64_c2_bm_bist
TABLE := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/lef/$(ram).lef)
SRAM_LIBS := $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/lib/$(ram)_slow_1p08V_125C.lib)

BUILD := build/flow
LANE := $(BUILD)/decoder_lane
POOL := $(BUILD)/decoder_pool
LEVEL_lane := decoder_lane
LEVEL_pool := decoder_pool

# Sources, package first
LANE_RTL ?= rtl/decoder_pkg.sv rtl/clock_gate.sv $(sort $(wildcard rtl/demap_*.sv rtl/decode_*.sv)) \
            rtl/lane_demapper.sv rtl/lane_decoder.sv rtl/decoder_lane.sv
POOL_RTL ?= rtl/decoder_pkg.sv $(sort $(filter-out rtl/decoder_pkg.sv,$(wildcard rtl/*.sv)))

# Per level
RTL_decoder_lane = $(LANE_RTL)
RTL_decoder_pool = $(POOL_RTL)
BLACKBOXES_decoder_lane :=
BLACKBOXES_decoder_pool := decoder_lane
SYNTH_LIBS_decoder_lane := $(CELL_LIB)
SYNTH_LIBS_decoder_pool := $(CELL_LIB) $(SRAM_LIBS)
MACRO_LEFS_decoder_lane :=
MACRO_LEFS_decoder_pool = $(SRAM_LEFS) $(LANE)/views/decoder_lane.lef
SLOW_LIBS_decoder_lane := $(CELL_LIB)
SLOW_LIBS_decoder_pool = $(CELL_LIB) $(SRAM_LIBS) $(LANE)/views/decoder_lane_budget_slow.lib
FAST_LIBS_decoder_lane := $(CELL_LIB_FAST)
TYPICAL_LIBS_decoder_lane := $(CELL_LIB_TYPICAL)
DONT_USE := sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_lgcp_1 \
            sg13g2_sighold sg13g2_antennanp sg13g2_decap* sg13g2_fill*

FLOW_COMMON := flow/libraries.tcl flow/scan.tcl
FLOORPLAN_decoder_lane := flow/decoder_lane_outline.tcl flow/decoder_lane_pins.tcl
FLOORPLAN_decoder_pool := flow/decoder_pool_outline.tcl flow/decoder_pool_macros.tcl flow/decoder_pool_pins.tcl $(LANE)/views/decoder_lane.lef
GRID_decoder_lane := flow/decoder_lane_grid.tcl
GRID_decoder_pool := flow/decoder_pool_grid.tcl
PLACE_decoder_lane := flow/decoder_lane_scan.tcl flow/spares.tcl flow/decoder_lane_spares.tcl
PLACE_decoder_pool := flow/decoder_pool_scan.tcl flow/spares.tcl flow/decoder_pool_spares.tcl \
                      $(LANE)/views/decoder_lane_budget_slow.lib $(LANE)/views/decoder_lane_budget_fast.lib
CTS_SCRIPT_decoder_lane := flow/cts.tcl
CTS_SCRIPT_decoder_pool := flow/decoder_pool_cts.tcl
CTS_INPUTS_decoder_lane :=
CTS_INPUTS_decoder_pool = $(LANE)/views/decoder_lane_slow_budget.csv
ROUTE_SCRIPT_decoder_lane := flow/route.tcl
ROUTE_SCRIPT_decoder_pool := flow/decoder_pool_route.tcl
FINAL_SCRIPT_decoder_lane := flow/final.tcl
FINAL_SCRIPT_decoder_pool := flow/decoder_pool_final.tcl
MACRO_GDS_decoder_lane :=
MACRO_GDS_decoder_pool = $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/gds/$(ram).gds) $(LANE)/6_final.gds
FAST_LIBS_decoder_pool = $(CELL_LIB_FAST) $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/lib/$(ram)_fast_1p32V_m55C.lib) \
                         $(LANE)/views/decoder_lane_budget_fast.lib

# A stage reruns when the content of its inputs changes, not their dates:
# each stage depends on a stamp of their checksums, rewritten only when the
# checksums differ.
stamp = mkdir -p $(@D) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

stage_env_of = DESIGN=$(1) RESULTS=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/netlist.v \
               SDC=constraints/$(1)_func.sdc MACRO_LEFS="$(MACRO_LEFS_$(1))" SLOW_LIBS="$(SLOW_LIBS_$(1))" \
               FAST_LIBS="$(FAST_LIBS_$(1))" TYPICAL_LIBS="$(TYPICAL_LIBS_$(1))"
stage_env = $(call stage_env_of,$*)

.PHONY: all lane-synth lane-place lane-cts lane-route lane-final lane-views lane-check pool-synth pool-place pool-cts pool-route pool-final pool-eco pool-flat pool-check \
        ci-flow lane-equivalence pictures FORCE
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

all: lane-final lane-views pool-final pool-eco

lane-synth: $(LANE)/synth/netlist.v
lane-place: $(LANE)/3_place.odb $(BUILD)/decoder_lane.png
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb $(BUILD)/decoder_lane_routed.png
lane-final: $(LANE)/6_final.odb $(LANE)/6_final.gds
lane-views: $(LANE)/views/decoder_lane.lef $(foreach corner,slow typical fast,$(LANE)/views/decoder_lane_$(corner).lib) \
            $(foreach corner,slow fast,$(LANE)/views/decoder_lane_budget_$(corner).lib)
pool-synth: $(POOL)/synth/netlist.v
pool-place: $(POOL)/3_place.odb $(BUILD)/decoder_pool.png
pool-cts: $(POOL)/4_cts.odb
pool-route: $(POOL)/5_route.odb $(BUILD)/decoder_pool_routed.png
pool-final: $(POOL)/6_final.odb $(POOL)/6_final.gds
pictures: $(BUILD)/decoder_lane.png $(BUILD)/decoder_pool.png

# Cell area by class, final database against the floorplan's netlist
.PHONY: cell-area
cell-area: $(LANE)/reports/cell_area_classes.txt $(POOL)/reports/cell_area_classes.txt
$(BUILD)/%/reports/cell_area_classes.txt: $(BUILD)/%/6_final.odb scripts/cell_list.tcl scripts/cell_area_classes.py
	DB=$(BUILD)/$*/1_floorplan.odb OUT=$(BUILD)/$*/reports/cells_floorplan.tsv $(PNR) $(PNR_FLAGS) scripts/cell_list.tcl > /dev/null
	DB=$(BUILD)/$*/6_final.odb OUT=$(BUILD)/$*/reports/cells_final.tsv $(PNR) $(PNR_FLAGS) scripts/cell_list.tcl > /dev/null
	python3 scripts/cell_area_classes.py $(BUILD)/$*/reports/cells_floorplan.tsv $(BUILD)/$*/reports/cells_final.tsv > $@
	cat $@

# Hold cells of the top by the stage that added them and the pins they serve
HOLD_STAGES := 4_cts 5_route 6_final 7_eco
.PHONY: hold-cells
hold-cells: $(POOL)/reports/hold_cells.txt
$(POOL)/reports/hold_cells.txt: $(foreach stage,$(HOLD_STAGES),$(POOL)/$(stage).odb) scripts/hold_cell_groups.tcl \
                                scripts/hold_cell_groups.py
	$(foreach stage,$(HOLD_STAGES),DB=$(POOL)/$(stage).odb OUT=$(POOL)/reports/hold_cells_$(stage).tsv \
	    $(PNR) $(PNR_FLAGS) -log $(POOL)/logs/hold_cells_$(stage).log scripts/hold_cell_groups.tcl > /dev/null &&) true
	python3 scripts/hold_cell_groups.py $(foreach stage,$(HOLD_STAGES),$(stage)=$(POOL)/reports/hold_cells_$(stage).tsv) > $@
	cat $@

# Synthesis
$(BUILD)/%/synth.sha: FORCE
	@$(call stamp,$(RTL_$*) $(SYNTH_SCRIPT) constraints/$*_func.sdc $(SYNTH_LIBS_$*),$(DONT_USE) $(BLACKBOXES_$*) $(SYNTH_EFFORT_$*) $(THREADS))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=$* SYNTH_SOURCES="$(RTL_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
	SYNTH_LIBS="$(SYNTH_LIBS_$*)" SYNTH_LEFS="$(CELL_LEF) $(filter $(KIT)/%,$(MACRO_LEFS_$*))" \
	SYNTH_EFFORT=$(SYNTH_EFFORT_$*) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=constraints/$*_func.sdc SYNTH_SDC_DIR=/opt/signoff \
	$(call synth_run,$(@D))

# Floorplan, power grid and placement
$(BUILD)/%/floorplan.sha: $(BUILD)/%/synth/netlist.v $$(FLOORPLAN_$$*) FORCE
	@$(call stamp,$(BUILD)/$*/synth/netlist.v flow/floorplan.tcl flow/$*.tcl $(FLOW_COMMON) $(FLOORPLAN_$*) constraints/$*_func.sdc,$(THREADS))

# Every stage reads the level's timing libraries, the top's from the lane's
# views, so they are built first (order only, since the stages that time
# with them stamp them).
$(BUILD)/%/1_floorplan.odb: $(BUILD)/%/floorplan.sha | $$(SLOW_LIBS_$$*)
	@mkdir -p $(@D)/logs
	$(stage_env) $(PNR) $(PNR_FLAGS) -log $(@D)/logs/1_floorplan.log flow/floorplan.tcl
	$(PNR_LOG_CHECK) $(@D)/logs/1_floorplan.log

$(BUILD)/%/power.sha: $(BUILD)/%/1_floorplan.odb FORCE
	@$(call stamp,$(BUILD)/$*/1_floorplan.odb flow/power.tcl flow/$*.tcl $(FLOW_COMMON) $(GRID_$*),$(THREADS))

$(BUILD)/%/2_power.odb: $(BUILD)/%/power.sha
	$(stage_env) $(PNR) $(PNR_FLAGS) -log $(@D)/logs/2_power.log flow/power.tcl
	$(PNR_LOG_CHECK) $(@D)/logs/2_power.log

$(BUILD)/%/place.sha: $(BUILD)/%/2_power.odb $$(PLACE_$$*) FORCE
	@$(call stamp,$(BUILD)/$*/2_power.odb flow/place.tcl flow/$*.tcl $(FLOW_COMMON) $(PLACE_$*),$(THREADS))

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.sha
	$(stage_env) $(PNR) $(PNR_FLAGS) -log $(@D)/logs/3_place.log flow/place.tcl
	$(PNR_LOG_CHECK) $(@D)/logs/3_place.log

# Clock tree and timing repair, with the slow and the fast corner loaded.
# Both can share a session because neither level has a generated clock, whose
# latency would mix the corners.
$(BUILD)/%/cts.sha: $(BUILD)/%/3_place.odb $$(FAST_LIBS_$$*) $$(CTS_INPUTS_$$*) FORCE
	@$(call stamp,$(BUILD)/$*/3_place.odb $(CTS_SCRIPT_$*) flow/$*.tcl $(FLOW_COMMON) constraints/$*_func.sdc $(CTS_INPUTS_$*),$(THREADS))

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.sha
	$(stage_env) LANE_BUDGET_FIGURES="$(CTS_INPUTS_$*)" CORNERS="slow fast" $(PNR) $(PNR_FLAGS) -log $(@D)/logs/4_cts.log $(CTS_SCRIPT_$*)
	$(PNR_LOG_CHECK) $(@D)/logs/4_cts.log

# Global route, antennas and detailed route
$(BUILD)/%/route.sha: $(BUILD)/%/4_cts.odb FORCE
	@$(call stamp,$(BUILD)/$*/4_cts.odb $(ROUTE_SCRIPT_$*) flow/$*.tcl $(FLOW_COMMON) constraints/$*_func.sdc,$(THREADS))

$(BUILD)/%/5_route.odb: $(BUILD)/%/route.sha
	$(stage_env) CORNERS="slow fast" $(PNR) $(PNR_FLAGS) -log $(@D)/logs/5_route.log $(ROUTE_SCRIPT_$*)
	$(PNR_LOG_CHECK) $(@D)/logs/5_route.log

# Fill and the final database
$(BUILD)/%/final.sha: $(BUILD)/%/5_route.odb FORCE
	@$(call stamp,$(BUILD)/$*/5_route.odb $(FINAL_SCRIPT_$*) flow/$*.tcl $(FLOW_COMMON) constraints/$*_func.sdc,$(THREADS))

$(BUILD)/%/6_final.odb: $(BUILD)/%/final.sha
	$(stage_env) CORNERS="slow fast" $(PNR) $(PNR_FLAGS) -log $(@D)/logs/6_final.log $(FINAL_SCRIPT_$*)
	$(PNR_LOG_CHECK) $(@D)/logs/6_final.log

# GDS: the final DEF with the kit's cell layouts, streamed by KLayout
KLAYOUT := klayout

$(BUILD)/%/gds.sha: $(BUILD)/%/6_final.odb FORCE | $$(MACRO_GDS_$$*)
	@$(call stamp,$(BUILD)/$*/6_final.def scripts/stream_gds.py $(CELL_GDS) $(MACRO_GDS_$*) $(LAYER_MAP),$(MACRO_LEFS_$*))

$(BUILD)/%/6_final.gds: $(BUILD)/%/gds.sha
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(BUILD)/$*/6_final.def -rd top=$* -rd map=$(LAYER_MAP) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$*))" -rd gds="$(CELL_GDS) $(MACRO_GDS_$*)" -rd out=$@ \
	    > $(BUILD)/$*/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$*/logs/6_gds.log; exit 1; }

# ECO on the routed top: OpenROAD's antenna check on the final DEF lists the
# gate pins over the ratio, the ECO stage puts a diode beside each, and the
# check runs again on the result and must find none
OPENROAD := openroad
antenna_check = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_decoder_pool)" DEF=$(1) \
                ANTENNA_REPORT=$(2) ANTENNA_PINS=$(3) $(OPENROAD) -threads $(THREADS) -no_splash -exit \
                scripts/antenna_pins.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }

pool-eco: $(POOL)/7_eco.odb $(POOL)/7_eco.gds

$(POOL)/eco.sha: $(POOL)/6_final.odb FORCE
	@$(call stamp,$(POOL)/6_final.def flow/decoder_pool_eco.tcl scripts/antenna_pins.tcl flow/decoder_pool.tcl $(FLOW_COMMON),$(THREADS))

$(POOL)/7_eco.odb: $(POOL)/eco.sha
	$(call antenna_check,$(POOL)/6_final.def,$(POOL)/reports/6_final_antenna_open.rpt,$(POOL)/eco_antenna_pins.txt,$(POOL)/logs/7_antenna_before.log)
	$(call stage_env_of,decoder_pool) CORNERS="slow fast" ANTENNA_PINS=$(POOL)/eco_antenna_pins.txt \
	$(PNR) $(PNR_FLAGS) -log $(POOL)/logs/7_eco.log flow/decoder_pool_eco.tcl
	$(PNR_LOG_CHECK) $(POOL)/logs/7_eco.log
	$(call antenna_check,$(POOL)/7_eco.def,$(POOL)/reports/7_eco_antenna_open.rpt,$(POOL)/eco_antenna_left.txt,$(POOL)/logs/7_antenna_after.log)
	@test ! -s $(POOL)/eco_antenna_left.txt || { echo "eco: antenna faults left:"; cat $(POOL)/eco_antenna_left.txt; exit 1; }

$(POOL)/eco_gds.sha: $(POOL)/7_eco.odb FORCE | $(MACRO_GDS_decoder_pool)
	@$(call stamp,$(POOL)/7_eco.def scripts/stream_gds.py $(CELL_GDS) $(MACRO_GDS_decoder_pool) $(LAYER_MAP),$(MACRO_LEFS_decoder_pool))

$(POOL)/7_eco.gds: $(POOL)/eco_gds.sha
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(POOL)/7_eco.def -rd top=decoder_pool -rd map=$(LAYER_MAP) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_decoder_pool))" -rd gds="$(CELL_GDS) $(MACRO_GDS_decoder_pool)" \
	    -rd out=$@ > $(POOL)/logs/7_gds.log 2>&1 || { tail -20 $(POOL)/logs/7_gds.log; exit 1; }

# Parasitics of each level's final layout, one SPEF a corner
PARASITIC_LAYOUT_decoder_lane := $(LANE)/6_final.odb
PARASITIC_LAYOUT_decoder_pool := $(POOL)/7_eco.odb
parasitic_files = $(foreach corner,slow typical fast,$(BUILD)/$(1)/parasitics/$(1)_$(corner).spef)

.PHONY: lane-parasitics pool-parasitics
lane-parasitics: $(call parasitic_files,decoder_lane)
pool-parasitics: $(call parasitic_files,decoder_pool)

$(BUILD)/%/parasitics.sha: $$(PARASITIC_LAYOUT_$$*) FORCE
	@$(call stamp,$(PARASITIC_LAYOUT_$*) flow/extract.tcl $(FLOW_COMMON) $(KIT_RCX) $(TECH_LEF),$(THREADS))

$(call parasitic_files,decoder_lane) &: $(LANE)/parasitics.sha
	$(call stage_env_of,decoder_lane) LAYOUT=$(LANE)/6_final.odb PARASITICS=$(LANE)/parasitics \
	$(PNR) $(PNR_FLAGS) -log $(LANE)/logs/extract.log flow/extract.tcl
	$(PNR_LOG_CHECK) $(LANE)/logs/extract.log

$(call parasitic_files,decoder_pool) &: $(POOL)/parasitics.sha
	$(call stage_env_of,decoder_pool) LAYOUT=$(POOL)/7_eco.odb PARASITICS=$(POOL)/parasitics \
	$(PNR) $(PNR_FLAGS) -log $(POOL)/logs/extract.log flow/extract.tcl
	$(PNR_LOG_CHECK) $(POOL)/logs/extract.log

# Views of the final lane for the top: the abstract, and a timing model for
# each corner, each in a session of its own with that corner alone loaded
# and the lane's parasitics of that corner
VIEW_SDC := $(LANE)/views/decoder_lane_views.sdc

$(LANE)/views.sha: $(LANE)/6_final.odb $(call parasitic_files,decoder_lane) FORCE
	@$(call stamp,$(LANE)/6_final.odb $(call parasitic_files,decoder_lane) flow/views.tcl flow/lane_budgets.tcl flow/abstract.tcl $(FLOW_COMMON) \
	    constraints/decoder_lane_func.sdc $(CELL_LIB) $(CELL_LIB_FAST) $(CELL_LIB_TYPICAL),$(THREADS))

# The timing model would count the port driver into every arc
$(VIEW_SDC): $(LANE)/views.sha
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/decoder_lane_func.sdc > $@

$(LANE)/views/decoder_lane.lef: $(LANE)/views.sha
	@mkdir -p $(@D)
	$(call stage_env_of,decoder_lane) $(PNR) $(PNR_FLAGS) -log $(LANE)/logs/abstract.log flow/abstract.tcl
	$(PNR_LOG_CHECK) $(LANE)/logs/abstract.log

$(LANE)/views/decoder_lane_%.lib $(LANE)/views/decoder_lane_%_budget.csv: $(LANE)/views.sha $(VIEW_SDC)
	$(call stage_env_of,decoder_lane) SDC=$(VIEW_SDC) CORNERS=$* SPEF=$(LANE)/parasitics/decoder_lane_$*.spef \
	BUDGET_SDC=constraints/decoder_lane_func.sdc \
	$(PNR) $(PNR_FLAGS) -log $(LANE)/logs/views_$*.log flow/views.tcl
	$(PNR_LOG_CHECK) $(LANE)/logs/views_$*.log

# Budget views of the lane for the top's flow: the real view of each corner
# with every port arc set to the lane's share of the period
$(LANE)/views/decoder_lane_budget_%.lib: $(LANE)/views/decoder_lane_%.lib $(LANE)/views/decoder_lane_%_budget.csv \
        scripts/budget_view.py
	python3 scripts/budget_view.py $(LANE)/views/decoder_lane_$*.lib $(LANE)/views/decoder_lane_$*_budget.csv \
	    --library decoder_lane_budget_$* --out $@

# Pictures
$(BUILD)/%.png: $(BUILD)/%/3_place.odb flow/picture.tcl
	DESIGN=$* RESULTS=$(BUILD)/$* DEF=$(BUILD)/$*/3_place.def MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(VIEWER_FLAGS) flow/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1

$(BUILD)/%_routed.png: $(BUILD)/%/5_route.odb flow/picture.tcl
	DESIGN=$* RESULTS=$(BUILD)/$* DEF=$(BUILD)/$*/5_route.def MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE=$@ \
	QT_QPA_PLATFORM=offscreen $(VIEWER) $(VIEWER_FLAGS) flow/picture.tcl > $(BUILD)/$*/logs/picture_routed.log 2>&1

# Flat timing of the top across both levels, on the netlists and parasitics
# that each level's sign-off wrote, one corner a session
SIGNOFF_LANE := build/signoff/decoder_lane
SIGNOFF_POOL := build/signoff/decoder_pool
FLAT_LIBS_slow = $(CELL_LIB) $(SRAM_LIBS)
FLAT_LIBS_fast = $(CELL_LIB_FAST) $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/lib/$(ram)_fast_1p32V_m55C.lib)
FLAT_SPEF_slow := slow_1p08V_125C.spef
FLAT_SPEF_fast := fast_1p32V_m40C.spef

FLAT_DIR := $(POOL)
# Registers whose slack each run also gives by name (a file of names, one a
# line, such as an ECO's changed registers); none by default
FLAT_CHANGED_REGISTERS ?=
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))
FLAT_REPORTS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/reports/flat_$(run).rpt)
FLAT_BUDGETS := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/reports/flat_budgets_$(run).csv)
pool-flat: $(FLAT_REPORTS) $(FLAT_DIR)/reports/flat_budgets.rst $(FLAT_DIR)/reports/flat_paths.rst

flat_mode = $(firstword $(subst _, ,$(1)))
flat_corner = $(lastword $(subst _, ,$(1)))

$(FLAT_DIR)/reports/flat_%.rpt $(FLAT_DIR)/reports/flat_budgets_%.csv: scripts/flat_timing.tcl flow/lane_budgets.tcl \
        constraints/decoder_pool_func.sdc constraints/decoder_pool_shift.sdc constraints/decoder_lane_func.sdc \
        constraints/decoder_lane_shift.sdc $(SIGNOFF_LANE)/layout/final.v $(SIGNOFF_POOL)/layout/final.v \
        $(FLAT_CHANGED_REGISTERS)
	@mkdir -p $(FLAT_DIR)/reports $(FLAT_DIR)/logs
	MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" \
	LANE_NETLIST=$(SIGNOFF_LANE)/layout/final.v POOL_NETLIST=$(SIGNOFF_POOL)/layout/final.v \
	LANE_SPEF=$(SIGNOFF_LANE)/parasitics/$(FLAT_SPEF_$(call flat_corner,$*)) \
	POOL_SPEF=$(SIGNOFF_POOL)/parasitics/$(FLAT_SPEF_$(call flat_corner,$*)) \
	REPORT=$(FLAT_DIR)/reports/flat_$*.rpt BUDGETS=$(FLAT_DIR)/reports/flat_budgets_$*.csv \
	CHANGED_REGISTERS=$(FLAT_CHANGED_REGISTERS) \
	$(PNR) $(PNR_FLAGS) -log $(FLAT_DIR)/logs/flat_$*.log scripts/flat_timing.tcl
	$(PNR_LOG_CHECK) $(FLAT_DIR)/logs/flat_$*.log
	@awk '/^worst slack (max|min)/ { n++; if ($$4 < 0) bad++ } END { exit (n == 2 && !bad) ? 0 : 1 }' $(FLAT_DIR)/logs/flat_$*.log || \
	    { echo "flat timing $*: negative slack, or a slack line missing"; \
	      rm -f $(FLAT_DIR)/reports/flat_$*.rpt $(FLAT_DIR)/reports/flat_budgets_$*.csv; exit 1; }

# Both sides' margins against the lane's port budgets, all four runs in one
# table; fails on a missing lane, port group or run and on any line it can't read
$(FLAT_DIR)/reports/flat_budgets.rst: scripts/budget_table.py $(FLAT_BUDGETS)
	python3 scripts/budget_table.py --out $@ $(FLAT_BUDGETS)

# The five worst paths of each path group of the four runs, as an excerpt
$(FLAT_DIR)/reports/flat_paths.rst: scripts/flat_paths.py $(FLAT_REPORTS)
	python3 scripts/flat_paths.py $(FLAT_REPORTS) > $@.new && mv $@.new $@

# Floorplan and scan checks
CHECK_LEFS_decoder_lane := $(CELL_LEF)
CHECK_LEFS_decoder_pool = $(CELL_LEF) $(SRAM_LEFS) $(LANE)/views/decoder_lane.lef

lane-check pool-check: %-check: $(BUILD)/$$(LEVEL_$$*)/3_place.odb
	python3 scripts/check_floorplan.py $(BUILD)/$(LEVEL_$*)/3_place.def --settings flow/$(LEVEL_$*).tcl \
	    $(foreach lef,$(CHECK_LEFS_$(LEVEL_$*)),--lef $(lef))

# Equivalence of the placed lane netlist with its RTL
lane-equivalence: $(LANE)/3_place.odb
	$(EQUIV_RUN) decoder_lane $(LANE)/equivalence $(LANE)/3_place.v $(LANE)/synth/stages "$(CELL_LIB)" $(LANE_RTL)

ci-flow: lane-check lane-equivalence

include ci.mk
include checks.mk
include handoff.mk
include eco.mk
