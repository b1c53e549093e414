# Continuous integration and whole sign-off
.PHONY: ci model-test doc-check function-tile function-top function-eco signoff signoff-tile signoff-top own-checks

# checks of the RTL and bench that every landing runs
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci: model-test doc-check function-tile function-top function-eco tile gate-tile flow-gate-bad-routes eqcheck-tile top \
    gate-top eqcheck-top check-floorplan-top eco-layout gate-eco eqcheck-eco

# Hold the top to its floorplan targets: outline, channels, pin sides and order, macro orientation, thresholds
check-floorplan-top: check-targets

model-test:
	$(PYTHON) -m pytest -q model

doc-check:
	@for file in doc/*.rst; do \
	  echo "doc-check $$file"; \
	  $(PYTHON) -m docutils --halt=warning $$file /dev/null || exit 1; \
	done

function-tile:
	signoff run signoff/bagan_tile.toml --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/ci_tile

function-top:
	signoff run signoff/bagan_spu.toml --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/ci_top

function-eco: eco-source
	signoff run signoff/bagan_spu_eco.toml --only $(FUNCTION_CHECKS) --out $(BUILD_DIR)/signoff/ci_eco

# Build every level to GDS, sign each off whole, tile first, then run the project's own checks and write the
# hand-off folder. Release 1.5.1 signs off release 1.5's tile and the top with its metal-only change, whose base
# is release 1.5's top. Give SIGNOFF_ARGS=--record to record the whole runs.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

# Take the build's source record before any step runs, because --record rewrites runs/signoff.csv in the
# checkout and the reports at the end must still name the commit that the build started from.
signoff:
	$(PYTHON) scripts/build_source.py take --stamp $(BUILD_SOURCE) --records $(BUILD_RECORDS)
	$(MAKE) own-checks-eco BUILD_SOURCE_TAKEN=yes
	$(MAKE) handoff-eco BUILD_SOURCE_TAKEN=yes

signoff-tile: tile
	signoff run signoff/bagan_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-top: top signoff-tile
	signoff run signoff/bagan_spu.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

own-checks: signoff-top
	$(MAKE) scan-tile scan-top xcheck-tile xcheck-top flat-timing checks hold-report layout-report
