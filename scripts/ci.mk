# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------

CI_TARGETS := ci-model ci-bench ci-lockstep ci-attitude ci-enables ci-mbist ci-registers ci-place ci-place-bad ci-floorplan ci-gates ci-early ci-equiv \
              ci-checks

.PHONY: ci $(CI_TARGETS)

# Every check runs, and the summary counts the ones that failed
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	  echo "=== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); echo "=== $$target: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$target: FAIL"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

# The self-test must pass, and fail when one hand value is wrong
ci-model:
	python3 model/test_model.py
	mkdir -p $(BUILD)/ci
	! python3 model/test_model.py --wrong > $(BUILD)/ci/model_wrong.log 2>&1

# ---------------------------------------------------------------------------
# Specification checks of the sign-off command
# ---------------------------------------------------------------------------

ci-bench:
	signoff run signoff/wce.toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/ci-bench

CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# Constraints and taps of the placed design in every mode and corner
ci-early: place
	signoff run signoff/wce.toml --early $(RESULTS)/3_place.def -j $(THREADS) --out build/signoff/ci-early

# The RTL against release 1.1's, and the check on its bad copies
ci-lockstep:
	$(MAKE) --no-print-directory sim-lockstep
	$(MAKE) --no-print-directory sim-lockstep-bad

# Attitude write during a scan, and the bench on its bad copy
ci-attitude:
	$(MAKE) --no-print-directory sim-attitude
	$(MAKE) --no-print-directory sim-attitude-bad

# Macro enables in idle cycles, and the bench on its bad copy
ci-enables:
	$(MAKE) --no-print-directory sim-enables
	$(MAKE) --no-print-directory sim-enables-bad

# Memory BIST on the RTL against a faulty macro of each kind and against
# forced read bits, and their bad cases
ci-mbist:
	$(MAKE) --no-print-directory sim-mbist-fault-rtl
	$(MAKE) --no-print-directory sim-mbist-fault-bad
	$(MAKE) --no-print-directory sim-mbist-force
	$(MAKE) --no-print-directory sim-mbist-force-bad

# Register map after reset and written, on the RTL
ci-registers:
	$(MAKE) --no-print-directory sim-registers-rtl

# ---------------------------------------------------------------------------
# Layout through placement
# ---------------------------------------------------------------------------

# Placement stops on an unconstrained endpoint, an unmatched constraint,
# an illegal macro or an open supply pin
ci-place: place

# The same report must fail on constraints that name a missing port
ci-place-bad: place
	mkdir -p $(BUILD)/ci
	! env ODB_FILE=$(RESULTS)/3_place.odb $(STAGE_ENV) SDC_FILE=tests/cases/place_bad/wce_bad.sdc \
	  $(PNR_CMD) flow/report_place.tcl > $(BUILD)/ci/place_bad.log 2>&1
	grep -q 'pix_missing' $(BUILD)/ci/place_bad.log

ci-floorplan: place
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory check_floorplan_bad

# No register behind two clock gates in the synthesized netlist
ci-gates: place
	$(MAKE) --no-print-directory gate-groups
	$(MAKE) --no-print-directory gate-groups-bad

ci-equiv: place
	$(MAKE) --no-print-directory equiv-place

ci-checks:
	$(MAKE) --no-print-directory check-scripts-fail
