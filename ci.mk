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
	diff -r -x README.rst build/cases tests/cases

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
