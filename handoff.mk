# Hand-off of both levels to the chip team: views, manifest and receipt checks

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := decoder_lane decoder_pool
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast

HANDOFF_LAYOUT_decoder_lane := $(LANE)/6_final.odb
HANDOFF_LAYOUT_decoder_pool := $(POOL)/7_eco.odb
HANDOFF_GDS_decoder_pool := $(POOL)/7_eco.gds
HANDOFF_SPEF_decoder_lane = $(call parasitic_files,decoder_lane)
HANDOFF_SPEF_decoder_pool = $(call parasitic_files,decoder_pool)

# Liberty of each corner
HANDOFF_CELL_LIB_slow := $(CELL_LIB)
HANDOFF_CELL_LIB_typical := $(CELL_LIB_TYPICAL)
HANDOFF_CELL_LIB_fast := $(CELL_LIB_FAST)
HANDOFF_SRAM_LIBS_slow := $(SRAM_LIBS)
HANDOFF_SRAM_LIBS_typical := $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/lib/$(ram)_typ_1p20V_25C.lib)
HANDOFF_SRAM_LIBS_fast := $(foreach ram,$(BANK) $(TABLE),$(KIT)/sg13g2_sram/lib/$(ram)_fast_1p32V_m55C.lib)
HANDOFF_UPPER_slow := SLOW
HANDOFF_UPPER_typical := TYPICAL
HANDOFF_UPPER_fast := FAST

# Level and corner from a stem such as func_slow
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# Libraries that time a level's layout at a corner: the top takes the lane's own view
handoff_layout_libs = $(HANDOFF_CELL_LIB_$(2)) $(if $(filter decoder_pool,$(1)),$(HANDOFF_SRAM_LIBS_$(2)) $(LANE)/views/decoder_lane_$(2).lib)

# With HANDOFF_FROZEN=1 the layouts are taken as they stand and never
# remade, for a hand-off while the flow runs elsewhere in the same tree.
# Their content still goes into the stamps below.
handoff_layout = $(if $(HANDOFF_FROZEN),,$(1))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).gds $(HANDOFF)/$(level)/$(level).lef \
                    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib) \
                    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)) \
                    $(HANDOFF_WORK)/$(level)/layout.done $(HANDOFF_WORK)/$(level)/model_slow.sdc)

.PHONY: handoff handoff-views handoff-check handoff-trials

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_FILES)
	python3 scripts/handoff_manifest.py $(HANDOFF) --output $(HANDOFF)/manifest.json

# Netlists and parasitics
# Both netlists come from one session on the final database, and the three
# SPEF files from the flow's extraction stage.
$(HANDOFF_WORK)/%/layout.sha: $$(call handoff_layout,$$(HANDOFF_LAYOUT_$$*) $$(HANDOFF_SPEF_$$*)) FORCE
	@$(call stamp,$(HANDOFF_LAYOUT_$*) $(HANDOFF_SPEF_$*) flow/handoff_layout.tcl flow/$*.tcl $(FLOW_COMMON),$(THREADS))

$(HANDOFF_WORK)/%/layout.done: $(HANDOFF_WORK)/%/layout.sha
	@mkdir -p $(HANDOFF)/$* $(HANDOFF_WORK)/logs
	$(call stage_env_of,$*) LAYOUT=$(HANDOFF_LAYOUT_$*) HANDOFF_OUT=$(HANDOFF)/$* \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/logs/$*_layout.log flow/handoff_layout.tcl
	$(PNR_LOG_CHECK) $(HANDOFF_WORK)/logs/$*_layout.log
	cp $(HANDOFF_SPEF_$*) $(HANDOFF)/$*/
	touch $@

# Views of the flow, copied
HANDOFF_COPIES_decoder_lane = $(LANE)/6_final.gds $(LANE)/views/decoder_lane.lef \
                              $(foreach corner,$(HANDOFF_CORNERS),$(LANE)/views/decoder_lane_$(corner).lib)
HANDOFF_COPIES_decoder_pool = $(HANDOFF_GDS_decoder_pool)

$(HANDOFF_WORK)/%/copies.sha: $$(call handoff_layout,$$(HANDOFF_COPIES_$$*)) FORCE
	@$(call stamp,$(HANDOFF_COPIES_$*),)

# The top's stream step merges the lanes and the SRAMs in; a copy without
# them would pass for a GDS, so each is looked for before the copy.
$(HANDOFF)/decoder_lane/decoder_lane.gds: $(HANDOFF_WORK)/decoder_lane/copies.sha scripts/handoff_gds.py
	@mkdir -p $(@D)
	python3 scripts/handoff_gds.py $(LANE)/6_final.gds --top decoder_lane
	cp $(LANE)/6_final.gds $@

$(HANDOFF)/decoder_pool/decoder_pool.gds: $(HANDOFF_WORK)/decoder_pool/copies.sha scripts/handoff_gds.py
	@mkdir -p $(@D)
	python3 scripts/handoff_gds.py $(HANDOFF_GDS_decoder_pool) --top decoder_pool --cells decoder_lane $(BANK) $(TABLE)
	cp $(HANDOFF_GDS_decoder_pool) $@

# Abstracts: the lane's as the top was built with, the top's written here
$(HANDOFF)/decoder_lane/decoder_lane.lef: $(HANDOFF_WORK)/decoder_lane/copies.sha
	@mkdir -p $(@D)
	cp $(LANE)/views/decoder_lane.lef $@

$(HANDOFF_WORK)/decoder_pool/abstract.sha: $(call handoff_layout,$(HANDOFF_LAYOUT_decoder_pool)) FORCE
	@$(call stamp,$(HANDOFF_LAYOUT_decoder_pool) flow/handoff_abstract.tcl flow/decoder_pool.tcl $(FLOW_COMMON) $(MACRO_LEFS_decoder_pool),$(THREADS))

$(HANDOFF)/decoder_pool/decoder_pool.lef: $(HANDOFF_WORK)/decoder_pool/abstract.sha
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	$(call stage_env_of,decoder_pool) LAYOUT=$(HANDOFF_LAYOUT_decoder_pool) HANDOFF_OUT=$(@D) \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/logs/decoder_pool_abstract.log flow/handoff_abstract.tcl
	$(PNR_LOG_CHECK) $(HANDOFF_WORK)/logs/decoder_pool_abstract.log

# Constraints
# The committed constraints count port budgets from the clock arrival at a
# register near the mean, which the sign-off command's SDC procedure finds in the session.
# A session for each mode and corner measures it on the final layout, and
# the hand-off constraints carry the resulting numbers.
define handoff_constraints
$(HANDOFF_WORK)/$(1)/arrivals_%.sha: $(HANDOFF_WORK)/$(1)/layout.done FORCE
	@$$(call stamp,$(HANDOFF_LAYOUT_$(1)) $(HANDOFF)/$(1)/$(1)_$$(call handoff_corner,$$*).spef flow/handoff_arrival.tcl \
	    $(FLOW_COMMON) constraints/$(1)_$$(call handoff_mode,$$*).sdc \
	    $$(call handoff_layout_libs,$(1),$$(call handoff_corner,$$*)),$(THREADS))

$(HANDOFF_WORK)/$(1)/arrivals_%.txt: $(HANDOFF_WORK)/$(1)/arrivals_%.sha
	$$(call stage_env_of,$(1)) CORNERS=$$(call handoff_corner,$$*) \
	$$(HANDOFF_UPPER_$$(call handoff_corner,$$*))_LIBS="$$(call handoff_layout_libs,$(1),$$(call handoff_corner,$$*))" \
	LAYOUT=$(HANDOFF_LAYOUT_$(1)) SPEF=$(HANDOFF)/$(1)/$(1)_$$(call handoff_corner,$$*).spef \
	SDC=constraints/$(1)_$$(call handoff_mode,$$*).sdc ARRIVALS=$$@ \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/logs/$(1)_arrivals_$$*.log flow/handoff_arrival.tcl
	$(PNR_LOG_CHECK) $(HANDOFF_WORK)/logs/$(1)_arrivals_$$*.log

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/arrivals_%.txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/$(1)_$$(call handoff_mode,$$*).sdc --arrivals $$< \
	    --corner $$(call handoff_corner,$$*) --output $$@

# Functional constraints without the port driving cell, for timing models
$(HANDOFF_WORK)/$(1)/model_%.sdc: $(HANDOFF_WORK)/$(1)/arrivals_func_%.txt scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py constraints/$(1)_func.sdc --arrivals $$< --corner $$* --no-driving-cell --output $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints,$(level))))

# Timing models
# The lane's are those that the top was built with. The top's come from its
# netlist linked with the lanes' netlist, each lane with its own parasitics,
# one corner a session.
$(HANDOFF)/decoder_lane/decoder_lane_%.lib: $(HANDOFF_WORK)/decoder_lane/copies.sha
	@mkdir -p $(@D)
	cp $(LANE)/views/decoder_lane_$*.lib $@

$(HANDOFF_WORK)/decoder_pool/liberty_%.sha: $(HANDOFF_WORK)/decoder_lane/layout.done $(HANDOFF_WORK)/decoder_pool/layout.done \
                                           $(HANDOFF_WORK)/decoder_pool/model_%.sdc FORCE
	@$(call stamp,$(HANDOFF)/decoder_lane/decoder_lane.v $(HANDOFF)/decoder_pool/decoder_pool.v \
	    $(HANDOFF)/decoder_lane/decoder_lane_$*.spef $(HANDOFF)/decoder_pool/decoder_pool_$*.spef \
	    $(HANDOFF_WORK)/decoder_pool/model_$*.sdc flow/handoff_liberty.tcl $(HANDOFF_CELL_LIB_$*) $(HANDOFF_SRAM_LIBS_$*),$(THREADS))

$(HANDOFF)/decoder_pool/decoder_pool_%.lib: $(HANDOFF_WORK)/decoder_pool/liberty_%.sha
	DESIGN=decoder_pool CORNER=$* LIBS="$(HANDOFF_CELL_LIB_$*) $(HANDOFF_SRAM_LIBS_$*)" \
	LANE_NETLIST=$(HANDOFF)/decoder_lane/decoder_lane.v POOL_NETLIST=$(HANDOFF)/decoder_pool/decoder_pool.v \
	SDC=$(HANDOFF_WORK)/decoder_pool/model_$*.sdc LANE_SPEF=$(HANDOFF)/decoder_lane/decoder_lane_$*.spef \
	POOL_SPEF=$(HANDOFF)/decoder_pool/decoder_pool_$*.spef LIBERTY=$@ \
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF_WORK)/logs/decoder_pool_liberty_$*.log flow/handoff_liberty.tcl
	$(PNR_LOG_CHECK) $(HANDOFF_WORK)/logs/decoder_pool_liberty_$*.log

# Receipt checks
# Each runs on the files that it is given, so that the trials below can hand
# it a damaged copy.

# Pins of LEF, netlist and Liberty, and the abstract's supplies and blockages
HANDOFF_LEF_RULES_decoder_lane := --supply-layers Metal5 --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_LEF_RULES_decoder_pool := --supply-layers TopMetal1 TopMetal2 --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5 \
                                  --open-layers TopMetal1 TopMetal2
handoff_pins = python3 scripts/handoff_check.py pins --cell $(1) --netlist $(HANDOFF)/$(1)/$(1).v \
               --pg-netlist $(HANDOFF)/$(1)/$(1).pg.v --lef $(2) $(foreach lib,$(3),--liberty $(lib)) $(HANDOFF_LEF_RULES_$(1))

# Timing model against flat timing at the slow corner, port by port. The
# sign-off judges no block's Liberty against its layout, so the tolerance is
# our own (doc/integration.rst, section Receipt checks). The resets are
# left out: their set_max_delay -ignore_clock_latency holds no Liberty arc.
HANDOFF_TOLERANCE := 0.010
HANDOFF_UNMODELLED_decoder_pool := rst_n reg_rst_n
HANDOFF_FLAT_decoder_lane = NETLISTS="$(HANDOFF)/decoder_lane/decoder_lane.v" SPEF=$(HANDOFF)/decoder_lane/decoder_lane_slow.spef \
                            LIBS="$(CELL_LIB)"
HANDOFF_FLAT_decoder_pool = NETLISTS="$(HANDOFF)/decoder_lane/decoder_lane.v $(HANDOFF)/decoder_pool/decoder_pool.v" \
                            SPEF=$(HANDOFF)/decoder_pool/decoder_pool_slow.spef LANE_SPEF=$(HANDOFF)/decoder_lane/decoder_lane_slow.spef \
                            LIBS="$(CELL_LIB) $(SRAM_LIBS)"
handoff_model = mkdir -p $(3) && \
    python3 scripts/handoff_check.py shell --cell $(1) --netlist $(HANDOFF)/$(1)/$(1).v --output $(3)/shell.v && \
    TOP=$(1) $(HANDOFF_FLAT_$(1)) SDC=$(HANDOFF_WORK)/$(1)/model_slow.sdc REPORT=$(3)/flat.txt \
    $(PNR) $(PNR_FLAGS) -log $(3)/flat.log scripts/handoff_port_slack.tcl > /dev/null && \
    TOP=$(1)_shell LIBS="$(2)" NETLISTS=$(3)/shell.v SDC=$(HANDOFF_WORK)/$(1)/model_slow.sdc REPORT=$(3)/model.txt \
    $(PNR) $(PNR_FLAGS) -log $(3)/model.log scripts/handoff_port_slack.tcl > /dev/null && \
    python3 scripts/handoff_check.py slacks --label "$(1) $(notdir $(2))" --flat $(3)/flat.txt --model $(3)/model.txt \
        --tolerance $(HANDOFF_TOLERANCE) --skip $(HANDOFF_UNMODELLED_$(1))

# Each constraints file read into a fresh session with the level's views
HANDOFF_VIEWS_decoder_lane = TOP=decoder_lane NETLISTS=$(HANDOFF)/decoder_lane/decoder_lane.v \
                             LIBS="$(HANDOFF_CELL_LIB_$(1))" SPEF=$(HANDOFF)/decoder_lane/decoder_lane_$(1).spef
HANDOFF_VIEWS_decoder_pool = TOP=decoder_pool NETLISTS=$(HANDOFF)/decoder_pool/decoder_pool.v \
                             LIBS="$(HANDOFF_CELL_LIB_$(1)) $(HANDOFF_SRAM_LIBS_$(1)) $(HANDOFF)/decoder_lane/decoder_lane_$(1).lib" \
                             SPEF=$(HANDOFF)/decoder_pool/decoder_pool_$(1).spef
handoff_read = mkdir -p $(dir $(4)) && \
    { $(call HANDOFF_VIEWS_$(1),$(2)) SDC=$(3) $(PNR) $(PNR_FLAGS) -log $(4) scripts/handoff_sdc_read.tcl > /dev/null 2>&1; \
      python3 scripts/handoff_check.py read --label $(notdir $(3)) --log $(4); }

HANDOFF_CHECK := $(HANDOFF_WORK)/check

handoff-check: $(HANDOFF_FILES)
	@status=0; \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_pins,$(level),$(HANDOFF)/$(level)/$(level).lef,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level)_$(corner).lib)) || status=1;) \
	$(foreach level,$(HANDOFF_LEVELS),$(call handoff_model,$(level),$(HANDOFF)/$(level)/$(level)_slow.lib,$(HANDOFF_CHECK)/$(level)) || status=1;) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_read,$(level),$(corner),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc,$(HANDOFF_CHECK)/sdc_$(level)_$(mode)_$(corner).log) || status=1;))) \
	exit $$status

# Trials: each check on a damaged view must fail. The lane LEF loses a pin,
# the top's slow Liberty gets one clock-to-output delay 50 ps longer, and a
# copy of the top's constraints names a port that does not exist.
HANDOFF_TRIALS := $(HANDOFF_WORK)/trials

handoff-trials: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_TRIALS)
	awk '/^  PIN rd_valid$$/ { skip = 1 } !skip { print } /^  END rd_valid$$/ { skip = 0 }' \
	    $(HANDOFF)/decoder_lane/decoder_lane.lef > $(HANDOFF_TRIALS)/decoder_lane.lef
	python3 scripts/handoff_trial.py liberty $(HANDOFF)/decoder_pool/decoder_pool_slow.lib --pin out_valid --add 0.050 \
	    --output $(HANDOFF_TRIALS)/decoder_pool_slow.lib
	sed 's/\[get_ports out_ready\]/[get_ports out_ready_n]/' $(HANDOFF)/decoder_pool/decoder_pool_func_slow.sdc \
	    > $(HANDOFF_TRIALS)/decoder_pool_func_slow.sdc
	@! cmp -s $(HANDOFF)/decoder_lane/decoder_lane.lef $(HANDOFF_TRIALS)/decoder_lane.lef || { echo "trial: LEF unchanged"; exit 1; }
	@! cmp -s $(HANDOFF)/decoder_pool/decoder_pool_func_slow.sdc $(HANDOFF_TRIALS)/decoder_pool_func_slow.sdc || \
	    { echo "trial: constraints unchanged"; exit 1; }
	! $(call handoff_pins,decoder_lane,$(HANDOFF_TRIALS)/decoder_lane.lef,$(HANDOFF)/decoder_lane/decoder_lane_slow.lib)
	! { $(call handoff_model,decoder_pool,$(HANDOFF_TRIALS)/decoder_pool_slow.lib,$(HANDOFF_TRIALS)/model); }
	! { $(call handoff_read,decoder_pool,slow,$(HANDOFF_TRIALS)/decoder_pool_func_slow.sdc,$(HANDOFF_TRIALS)/sdc_read.log); }
	@echo "trials: each check failed on its damaged view"

# Outline and pins of both abstracts against another release's hand-off
# folder, such as that of the release whose floorplan a new spin keeps
.PHONY: check-abstracts
check-abstracts: $(HANDOFF_FILES)
	@test -n "$(ABSTRACT_REFERENCE)" || { echo "check-abstracts: set ABSTRACT_REFERENCE to a hand-off folder"; exit 1; }
	for level in decoder_lane decoder_pool; do \
	    python3 scripts/compare_abstracts.py $(ABSTRACT_REFERENCE)/$$level/$$level.lef $(HANDOFF)/$$level/$$level.lef || exit 1; \
	done
