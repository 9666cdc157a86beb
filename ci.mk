# Checks that run on every landing

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-model ci-cases ci-bench ci-early cases model

ci: ci-model ci-cases ci-bench ci-flow ci-early

# Reference model unit tests
ci-model:
	python3 -m unittest discover -s tests -p 'test_*.py'

# The committed cases must equal what the generator writes now
cases:
	python3 model/generate_cases.py

ci-cases:
	rm -rf build/cases
	python3 model/generate_cases.py --output build/cases
	diff -r -x README.rst -x eco_metal_lane -x eco_metal_pool build/cases tests/cases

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
DRC_JOBS ?= 6
.PHONY: pool-drc-extra
pool-drc-extra: $(DRC_EXTRA_LAYOUT).gds
	mkdir -p build/config
	sed -e 's/^extra_rules = false$$/extra_rules = true/' -e 's/^patience = .*/patience = $(DRC_EXTRA_PATIENCE)/' \
	    -e 's|^def = "$(POOL)/7_eco.def"$$|def = "$(DRC_EXTRA_LAYOUT).def"|' \
	    -e 's|^gds = "$(POOL)/7_eco.gds"$$|gds = "$(DRC_EXTRA_LAYOUT).gds"|' \
	    signoff/decoder_pool.toml > build/config/decoder_pool.toml
	grep -qx 'extra_rules = true' build/config/decoder_pool.toml
	grep -qx 'patience = $(DRC_EXTRA_PATIENCE)' build/config/decoder_pool.toml
	grep -qx 'gds = "$(DRC_EXTRA_LAYOUT).gds"' build/config/decoder_pool.toml
	$(SIGNOFF) run build/config/decoder_pool.toml --only drc --out $(DRC_EXTRA_OUT) -j $(DRC_JOBS)
