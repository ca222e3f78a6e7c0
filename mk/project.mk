SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/volturno_prs.toml
SIGNOFF_CORES ?= 8
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: ci ci-function ci-flow ci-early model cases bench-contexts xcheck signoff

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# checks run on every landing
ci: ci-function ci-flow ci-early xcheck
	@echo "ci: 4 passed, 0 failed"

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) --out build/signoff/ci_function

ci-flow: check-floorplan

ci-early: $(FLOW_BUILD)/global_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early

# bench inputs from the reference model
cases:
	python3 tests/cases/generate.py

# the bench at every legal CONTEXTS, outside sign-off
bench-contexts:
	bash tests/bench_contexts.sh

# four-state run: no control output unknown after reset
xcheck:
	bash tests/xcheck/run.sh

# every stage to GDS and the hand-off views, then the sign-off command and
# the project's own scripts side by side; both run to the end, and either
# failing fails the target
signoff: views
	@mkdir -p build/own
	$(MAKE) own-checks > build/own/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out build/signoff/volturno_prs; \
	status=$$?; \
	wait $$own || status=1; \
	cat build/own/own_checks.log; \
	exit $$status

include mk/own_checks.mk
