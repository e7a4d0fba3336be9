# ----------------------------------------------------------------------------
# ci.mk  Checks run on every landing
# ----------------------------------------------------------------------------

# Each check of a level runs as NAME@LEVEL. The sign-off command's bench,
# mutant and coverage checks (ci-bench) take the longest and run beside
# the rest from the start: the 16-slot level's set, then the 12-slot
# level's, which shares the bench and the flow. The lockstep check against
# release 2.1's RTL runs in make signoff alone (sim-lockstep and its bad
# case at 12 slots), which keeps CI near 20 minutes.
CI_LEVEL_TARGETS := ci-place ci-floorplan ci-gates ci-early ci-equiv ci-attitude ci-enables ci-handover ci-mbist ci-registers
CI_TARGETS       := ci-model $(CI_LEVEL_TARGETS:%=%@wce_s16) ci-place-bad \
                    $(CI_LEVEL_TARGETS:%=%@wce) ci-checks
CI_LOG           := build/ci

.PHONY: ci ci-model ci-bench ci-place-bad ci-lockstep ci-checks $(CI_LEVEL_TARGETS)

# Every check runs, and the summary counts the ones that failed
ci:
	@mkdir -p $(CI_LOG); \
	start=$$(date +%s); \
	( $(MAKE) --no-print-directory ci-bench > $(CI_LOG)/ci-bench.log 2>&1; echo $$? > $(CI_LOG)/ci-bench.status ) & \
	passed=0; failed=0; \
	for entry in $(CI_TARGETS); do \
	  target=$${entry%@*}; level=$${entry#*@}; \
	  [ "$$level" = "$$entry" ] && level=$(LEVEL); \
	  echo "=== $$entry"; \
	  if $(MAKE) --no-print-directory LEVEL=$$level $$target; then \
	    passed=$$((passed + 1)); echo "=== $$entry: pass"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$entry: FAIL"; \
	  fi; \
	done; \
	wait; \
	echo "=== ci-bench"; cat $(CI_LOG)/ci-bench.log; \
	if [ "$$(cat $(CI_LOG)/ci-bench.status)" = 0 ]; then \
	  passed=$$((passed + 1)); echo "=== ci-bench: pass"; \
	else \
	  failed=$$((failed + 1)); echo "=== ci-bench: FAIL"; \
	fi; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

# The self-test must pass, and fail when one hand value is wrong
ci-model:
	python3 model/test_model.py
	mkdir -p build/ci
	! python3 model/test_model.py --wrong > build/ci/model_wrong.log 2>&1

# ---------------------------------------------------------------------------
# Specification checks of the sign-off command
# ---------------------------------------------------------------------------

# Both levels side by side, each on half the machine. In CI the mutants
# and coverage run on the 16-slot level alone, and make signoff runs them on
# both.
CI_SIGNOFF_CHECKS_wce     ?= lock,design,bench
CI_SIGNOFF_CHECKS_wce_s16 ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS           ?= 7

ci-bench:
	mkdir -p build/ci
	status=0; \
	for level in $(LEVELS); do \
	  checks=$(CI_SIGNOFF_CHECKS_wce); [ $$level = wce_s16 ] && checks=$(CI_SIGNOFF_CHECKS_wce_s16); \
	  ( signoff run signoff/$$level.toml --only $$checks -j $(CI_SIGNOFF_JOBS) \
	      --out build/signoff/ci-bench-$$level > build/ci/bench_$$level.log 2>&1; \
	    echo $$? > build/ci/bench_$$level.status ) & \
	done; \
	wait; \
	for level in $(LEVELS); do \
	  echo "--- $$level"; tail -4 build/ci/bench_$$level.log; \
	  [ "$$(cat build/ci/bench_$$level.status)" = 0 ] || status=1; \
	done; \
	exit $$status

# Constraints and taps of the placed design in every mode and corner
ci-early: place
	signoff run signoff/$(LEVEL).toml --early $(RESULTS)/3_place.def -j $(THREADS) --out build/signoff/ci-early-$(LEVEL)

# The RTL against release 2.1's, and the check on its bad copies
ci-lockstep:
	$(MAKE) --no-print-directory LEVEL=wce sim-lockstep
	$(MAKE) --no-print-directory LEVEL=wce sim-lockstep-bad

# Attitude write during a scan, and the bench on its bad copy
ci-attitude:
	$(MAKE) --no-print-directory sim-attitude
	$(MAKE) --no-print-directory sim-attitude-bad

# Macro enables in idle cycles, and the bench on its bad copy
ci-enables:
	$(MAKE) --no-print-directory sim-enables
	$(MAKE) --no-print-directory sim-enables-bad

# Table hand-over at a period boundary, and the bench on its bad copy
ci-handover:
	$(MAKE) --no-print-directory sim-handover
	$(MAKE) --no-print-directory sim-handover-bad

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
ci-place-bad:
	$(MAKE) --no-print-directory LEVEL=wce_s16 place
	mkdir -p build/ci
	! env ODB_FILE=build/wce_s16/orfs/results/$(PLATFORM_ID)/wce_s16/base/3_place.odb $(STAGE_ENV) \
	  SDC_FILE=tests/cases/place_bad/wce_bad.sdc $(PNR_CMD) flow/report_place.tcl > build/ci/place_bad.log 2>&1
	grep -q 'pix_missing' build/ci/place_bad.log

ci-floorplan: place
	$(MAKE) --no-print-directory check_floorplan
	$(MAKE) --no-print-directory check_floorplan_bad

# No register behind two clock gates in the synthesized netlist
ci-gates: place
	$(MAKE) --no-print-directory gate-groups
	$(MAKE) --no-print-directory gate-groups-bad
	$(MAKE) --no-print-directory check-raw-resets

ci-equiv: place
	$(MAKE) --no-print-directory equiv-place

ci-checks:
	$(MAKE) --no-print-directory check-scripts-fail
	$(MAKE) --no-print-directory check-raw-resets-bad
