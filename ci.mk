# Checks that run on every landing

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-model ci-cases ci-bench ci-early cases model

ci: ci-model ci-cases ci-bench ci-flow ci-early check-reset-cut

# Reference model unit tests
ci-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# The committed cases must equal what the generator writes now
cases:
	python3 model/generate_cases.py

ci-cases:
	rm -rf build/cases
	python3 model/generate_cases.py --output build/cases
	diff -r -x README.rst -x eco_metal_lane -x eco_metal_pool -x eco_metal_pool_r15 build/cases tests/cases

# Specification lock, design description, bench, coverage and mutants at both levels
ci-bench:
	$(SIGNOFF) run signoff/decoder_pool.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_pool
	$(SIGNOFF) run signoff/decoder_lane.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_lane

# Constraints of both levels before routing: the lane on its placed DEF, the top on its netlist
ci-early: $(LANE)/3_place.odb $(POOL)/synth/netlist.v
	$(SIGNOFF) run signoff/decoder_lane.toml --early $(LANE)/3_place.def --out $(SIGNOFF_OUT)/ci_lane_early
	$(SIGNOFF) run signoff/decoder_pool.toml --early $(POOL)/synth/netlist.v --out $(SIGNOFF_OUT)/ci_pool_early

# Protocol models, outside CI
model:
	$(MAKE) -C murphi

# Whole sign-off of both levels, the lane first since the top's checks read
# its run, then flat timing across both levels and the project's own checks
.PHONY: signoff
signoff: all
	$(SIGNOFF) run signoff/decoder_lane.toml
	$(SIGNOFF) run signoff/decoder_pool.toml
	$(MAKE) pool-flat checks

# The top's DRC with the kit's extra rules, which the release setting leaves
# out above 10,000 cells: a copy of the top's configuration with them on and
# a patience that lets the deck finish, in a folder of its own. DRC_EXTRA_LAYOUT
# names a copy of the top's final DEF and GDS (without extension) to check
# instead, so that the flow can go on meanwhile.
DRC_EXTRA_OUT := $(SIGNOFF_OUT)/decoder_pool_drc_extra
DRC_EXTRA_PATIENCE ?= 24
DRC_EXTRA_LAYOUT ?= $(POOL)/7_eco
DRC_EXTRA_CONFIG ?= build/config/decoder_pool.toml
DRC_JOBS ?= 6
.PHONY: pool-drc-extra
pool-drc-extra: $(DRC_EXTRA_LAYOUT).gds
	mkdir -p $(dir $(DRC_EXTRA_CONFIG))
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = $(DRC_EXTRA_PATIENCE)/' \
	    -e 's|^def = "$(POOL)/7_eco.def"$$|def = "$(DRC_EXTRA_LAYOUT).def"|' \
	    -e 's|^gds = "$(POOL)/7_eco.gds"$$|gds = "$(DRC_EXTRA_LAYOUT).gds"|' \
	    signoff/decoder_pool.toml > $(DRC_EXTRA_CONFIG)
	grep -qx 'extra_rules = true' $(DRC_EXTRA_CONFIG)
	grep -qx 'patience = $(DRC_EXTRA_PATIENCE)' $(DRC_EXTRA_CONFIG)
	grep -qx 'gds = "$(DRC_EXTRA_LAYOUT).gds"' $(DRC_EXTRA_CONFIG)
	$(SIGNOFF) run $(DRC_EXTRA_CONFIG) --only drc --out $(DRC_EXTRA_OUT) -j $(DRC_JOBS)
	python3 scripts/drc_markers.py $(DRC_EXTRA_OUT)/drc/*.lyrdb --boxes $(DRC_EXTRA_LAYOUT).def

# The kit's extra rule deck inside the lanes of the assembled GDS. The
# sign-off's top run takes each lane as a black box, drawn from part of its
# shapes, and counts no marker inside a lane's box, so this check clips the
# assembled GDS around each lane, with 5 um of the top around it, and runs
# the deck on the four clips side by side. A marker inside a lane's box
# fails; one in the margin is listed, since the cut can make it and the
# sign-off judges that part of the top. The banks lie 20 um away, outside
# every clip. Each clip takes about 20 minutes on one core.
DRC_ASSEMBLED_LAYOUT ?= $(DRC_EXTRA_LAYOUT)
DRC_ASSEMBLED_OUT ?= build/checks/drc_assembled
DRC_ASSEMBLED_MARGIN ?= 5.0
DRC_ASSEMBLED_TIMEOUT_S ?= 5400
KIT_DRC_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
LANE_SIZE := 588.96 593.46
LANE_INSTANCES := u_lane0 u_lane1 u_lane2 u_lane3
.PHONY: check-drc-assembled
check-drc-assembled: $(DRC_ASSEMBLED_LAYOUT).gds
	rm -rf $(DRC_ASSEMBLED_OUT) && mkdir -p $(DRC_ASSEMBLED_OUT)
	$(KLAYOUT) -zz -r scripts/clip_boxes.py -rd gds=$(DRC_ASSEMBLED_LAYOUT).gds -rd top=decoder_pool \
	    -rd layout_def=$(DRC_ASSEMBLED_LAYOUT).def -rd cell=decoder_lane -rd size="$(LANE_SIZE)" \
	    -rd margin=$(DRC_ASSEMBLED_MARGIN) -rd out=$(DRC_ASSEMBLED_OUT)
	pids=""; for lane in $(LANE_INSTANCES); do \
	    timeout $(DRC_ASSEMBLED_TIMEOUT_S) $(KLAYOUT) -b -r $(KIT_DRC_DECKS)/sg13g2_maximal.drc \
	        -rd input=$(abspath $(DRC_ASSEMBLED_OUT))/$$lane.gds -rd topcell=clip_$$lane \
	        -rd report=$(abspath $(DRC_ASSEMBLED_OUT))/$$lane.lyrdb -rd log=$(abspath $(DRC_ASSEMBLED_OUT))/$$lane.log \
	        -rd threads=1 -rd run_mode=deep > $(DRC_ASSEMBLED_OUT)/$$lane.out 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	test $$failed -eq 0 || { tail -3 $(DRC_ASSEMBLED_OUT)/*.out; echo "check-drc-assembled: the deck failed"; exit 1; }
	python3 scripts/drc_markers.py $(foreach lane,$(LANE_INSTANCES),$(DRC_ASSEMBLED_OUT)/$(lane).lyrdb) \
	    $(foreach lane,$(LANE_INSTANCES),--log $(DRC_ASSEMBLED_OUT)/$(lane).log) --last-line "completed in" \
	    --boxes $(DRC_ASSEMBLED_LAYOUT).def --fail-on-any --inside-only
