# Metal-only ECO on a copy of a released level, from a committed change list:
#   make eco-metal ECO=NAME   reads eco/NAME/changes.txt and eco/NAME/rtl.patch
# ECO_SOURCE names another folder of inputs. Results go to build/eco/NAME.

ECO ?=
ECO_SOURCE ?= eco/$(ECO)
ECO_DIR ?= build/eco/$(ECO)
ECO_BASE_decoder_lane := $(LANE)/6_final
ECO_BASE_decoder_pool := $(POOL)/7_eco
ECO_EQUIV_LIBS_decoder_lane := $(CELL_LIB)
# The top is compared with its lanes: the released lane netlist stands in
# for each instance, and the banks and table are compared at their pins.
ECO_EQUIV_LIBS_decoder_pool := $(CELL_LIB) $(SRAM_LIBS)
ECO_EQUIV_BLOCKS_decoder_pool := $(LANE)/6_final.v
ECO_EQUIV_BLOCK_STAGES_decoder_pool := $(LANE)/synth/stages
ECO_EQUIV_CLOCKS_decoder_lane := clk
ECO_EQUIV_CLOCKS_decoder_pool := clk reg_clk
# Layers that an ECO leaves as released. The stage draws new wire on Metal1
# to Metal3, and the DEF comparison fails on any shape that changed on these
# layers, except on nets that the change list names on an upper line.
ECO_HELD_LAYERS ?= Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2

.PHONY: eco-metal eco-metal-layout eco-metal-equivalence

ifneq ($(ECO),)
ECO_LEVEL := $(shell awk '$$1 == "level" { print $$2 }' $(ECO_SOURCE)/changes.txt 2>/dev/null)
ECO_BASE := $(ECO_BASE_$(ECO_LEVEL))
ifeq ($(ECO_BASE),)
$(error eco: $(ECO_SOURCE)/changes.txt is missing or names no level with a routed database)
endif

eco-metal: eco-metal-layout eco-metal-equivalence
eco-metal-layout: $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.gds $(ECO_DIR)/reports/eco_base_layers.rpt
eco-metal-equivalence: $(ECO_DIR)/equivalence.pass

# Rewiring and reroute on a copy of the released database. OpenROAD's own
# antenna check reads the result too, since the router's misses faults on
# nets into a hardened block.
$(ECO_DIR)/eco.sha: FORCE
	@$(call stamp,$(ECO_SOURCE)/changes.txt $(ECO_BASE).odb $(ECO_BASE).def flow/eco_metal.tcl flow/$(ECO_LEVEL).tcl \
	    $(FLOW_COMMON) constraints/$(ECO_LEVEL)_func.sdc scripts/eco_compare.py $(TECH_LEF),$(ECO_LEVEL) $(THREADS) $(ECO_HELD_LAYERS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.sha
	rm -rf $(ECO_DIR)/logs $(ECO_DIR)/reports && mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	cp $(ECO_BASE).odb $(ECO_DIR)/base.odb
	cp $(ECO_BASE).def $(ECO_DIR)/base.def
	$(call stage_env_of,$(ECO_LEVEL)) RESULTS=$(ECO_DIR) CORNERS="slow fast" ECO_CHANGES=$(ECO_SOURCE)/changes.txt \
	$(PNR) $(PNR_FLAGS) -log $(ECO_DIR)/logs/eco.log flow/eco_metal.tcl
	$(PNR_LOG_CHECK) $(ECO_DIR)/logs/eco.log
	python3 scripts/eco_compare.py --touched $(ECO_DIR)/touched_nets.txt --upper $(ECO_DIR)/upper_nets.txt \
	    --lef $(TECH_LEF) --held "$(ECO_HELD_LAYERS)" --out $(ECO_DIR)/reports/eco_compare.rpt \
	    $(ECO_DIR)/base.def $(ECO_DIR)/eco.def
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS_$(ECO_LEVEL))" DEF=$(ECO_DIR)/eco.def \
	ANTENNA_REPORT=$(ECO_DIR)/reports/eco_antenna_open.rpt ANTENNA_PINS=$(ECO_DIR)/eco_antenna_pins.txt \
	$(OPENROAD) -threads $(THREADS) -no_splash -exit scripts/antenna_pins.tcl > $(ECO_DIR)/logs/eco_antenna_open.log 2>&1 || \
	    { tail -20 $(ECO_DIR)/logs/eco_antenna_open.log; exit 1; }
	@test ! -s $(ECO_DIR)/eco_antenna_pins.txt || { echo "eco: antenna faults:"; cat $(ECO_DIR)/eco_antenna_pins.txt; exit 1; }

$(ECO_DIR)/eco_gds.sha: $(ECO_DIR)/eco.odb FORCE
	@$(call stamp,$(ECO_DIR)/eco.def scripts/stream_gds.py scripts/eco_base_layers.py $(ECO_BASE).gds $(CELL_GDS) \
	    $(MACRO_GDS_$(ECO_LEVEL)) $(LAYER_MAP),$(MACRO_LEFS_$(ECO_LEVEL)))

$(ECO_DIR)/eco.gds: $(ECO_DIR)/eco_gds.sha
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(ECO_DIR)/eco.def -rd top=$(ECO_LEVEL) -rd map=$(LAYER_MAP) \
	    -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS_$(ECO_LEVEL)))" \
	    -rd gds="$(CELL_GDS) $(MACRO_GDS_$(ECO_LEVEL))" -rd out=$@ \
	    > $(ECO_DIR)/logs/eco_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/eco_gds.log; exit 1; }

# Every layer below Metal1 must match the released GDS. Released files are
# only ever read through stamps, never named as prerequisites, so that no ECO
# can start a rebuild of a released level.
$(ECO_DIR)/reports/eco_base_layers.rpt: $(ECO_DIR)/eco.gds
	$(KLAYOUT) -zz -r scripts/eco_base_layers.py -rd before=$(ECO_BASE).gds -rd after=$(ECO_DIR)/eco.gds \
	    -rd top=$(ECO_LEVEL) -rd report=$@ -rd threads=$(THREADS) > $(ECO_DIR)/logs/eco_base_layers.log 2>&1 || \
	    { tail -5 $(ECO_DIR)/logs/eco_base_layers.log; rm -f $@; exit 1; }

# Patched copies of the RTL and the bench. rtl/ and tb/ stay as released,
# so that make still rebuilds the released level from them.
ECO_RTL = $(addprefix $(ECO_DIR)/,$(RTL_$(ECO_LEVEL)))
ECO_PATCHES = $(wildcard $(ECO_SOURCE)/rtl.patch $(ECO_SOURCE)/tb.patch)

$(ECO_DIR)/sources.sha: FORCE
	@$(call stamp,$(RTL_$(ECO_LEVEL)) $(wildcard tb/*) $(ECO_PATCHES),)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && cp -r rtl tb $(ECO_DIR)/
	for patch in $(abspath $(ECO_PATCHES)); do \
	    patch --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) -p1 -i $$patch || exit 1; \
	done
	touch $@

# Synthesis of the patched RTL, with the level's own settings, as the
# reference that the change list is read against
$(ECO_DIR)/synth.sha: $(ECO_DIR)/sources.done FORCE
	@$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) constraints/$(ECO_LEVEL)_func.sdc $(SYNTH_LIBS_$(ECO_LEVEL)),$(DONT_USE) \
	    $(BLACKBOXES_$(ECO_LEVEL)) $(SYNTH_EFFORT_$(ECO_LEVEL)) $(THREADS))

$(ECO_DIR)/synth/netlist.v: $(ECO_DIR)/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_TOP=$(ECO_LEVEL) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_BLACKBOXES="$(BLACKBOXES_$(ECO_LEVEL))" \
	SYNTH_LIBS="$(SYNTH_LIBS_$(ECO_LEVEL))" SYNTH_LEFS="$(CELL_LEF) $(filter $(KIT)/%,$(MACRO_LEFS_$(ECO_LEVEL)))" \
	SYNTH_EFFORT=$(SYNTH_EFFORT_$(ECO_LEVEL)) SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=constraints/$(ECO_LEVEL)_func.sdc \
	SYNTH_SDC_DIR=/opt/signoff $(call synth_run,$(@D))

# Parasitics of the ECO layout, one SPEF a corner
ECO_PARASITICS = $(foreach corner,slow typical fast,$(ECO_DIR)/parasitics/$(ECO_LEVEL)_$(corner).spef)

$(ECO_DIR)/parasitics.sha: $(ECO_DIR)/eco.odb FORCE
	@$(call stamp,$(ECO_DIR)/eco.odb flow/extract.tcl $(FLOW_COMMON) $(KIT_RCX) $(TECH_LEF),$(THREADS))

$(ECO_PARASITICS) &: $(ECO_DIR)/parasitics.sha
	$(call stage_env_of,$(ECO_LEVEL)) RESULTS=$(ECO_DIR) LAYOUT=$(ECO_DIR)/eco.odb PARASITICS=$(ECO_DIR)/parasitics \
	$(PNR) $(PNR_FLAGS) -log $(ECO_DIR)/logs/extract.log flow/extract.tcl
	$(PNR_LOG_CHECK) $(ECO_DIR)/logs/extract.log

# Registers whose next state the patch changes: the level's released
# synthesis against that of the patched RTL, register by register
$(ECO_DIR)/cones/changed_registers.txt: $(ECO_DIR)/synth/netlist.v $(CHANGED_REGISTERS)
	$(CHANGED_REGISTERS) $(ECO_LEVEL) $(@D) $(BUILD)/$(ECO_LEVEL)/synth/netlist.v $(ECO_DIR)/synth/netlist.v \
	    "$(ECO_EQUIV_LIBS_$(ECO_LEVEL))" $(ECO_EQUIV_BLOCKS_$(ECO_LEVEL))

.PHONY: eco-sources eco-synth eco-parasitics eco-cones
eco-cones: $(ECO_DIR)/cones/changed_registers.txt
eco-parasitics: $(ECO_PARASITICS)
eco-sources: $(ECO_DIR)/sources.done
eco-synth: $(ECO_DIR)/synth/netlist.v

# Equivalence of the ECO netlist with the patched copy of the RTL
$(ECO_DIR)/equivalence.sha: $(ECO_DIR)/eco.odb $(ECO_DIR)/sources.done FORCE
	@$(call stamp,$(ECO_DIR)/eco.v $(ECO_RTL) $(EQUIV_RUN) \
	    $(ECO_EQUIV_BLOCKS_$(ECO_LEVEL)),$(ECO_EQUIV_LIBS_$(ECO_LEVEL)) $(ECO_EQUIV_CLOCKS_$(ECO_LEVEL)))

$(ECO_DIR)/equivalence.pass: $(ECO_DIR)/equivalence.sha
	@rm -f $@
	@test -n "$(ECO_EQUIV_LIBS_$(ECO_LEVEL))" || { echo "eco: no equivalence set-up for $(ECO_LEVEL)"; exit 1; }
	EQUIV_BLOCKS="$(ECO_EQUIV_BLOCKS_$(ECO_LEVEL))" EQUIV_BLOCK_STAGES="$(ECO_EQUIV_BLOCK_STAGES_$(ECO_LEVEL))" \
	EQUIV_CLOCKS="$(ECO_EQUIV_CLOCKS_$(ECO_LEVEL))" \
	$(EQUIV_RUN) $(ECO_LEVEL) $(ECO_DIR)/equivalence $(ECO_DIR)/eco.v $(BUILD)/$(ECO_LEVEL)/synth/stages \
	    "$(ECO_EQUIV_LIBS_$(ECO_LEVEL))" $(ECO_RTL)
	touch $@
else
eco-metal eco-metal-layout eco-metal-equivalence:
	@echo "eco: name the change list, as in make $@ ECO=NAME"; exit 1
endif
