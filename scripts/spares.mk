# ----------------------------------------------------------------------------
# spares.mk  Spare cell check of the final layout
# ----------------------------------------------------------------------------

SPARES_DEF           ?= $(RESULTS)/6_final.def
SPARES_LEF           ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARES_BOUND         ?= 400
SPARES_BLOCKED_BOUND ?= 600
CHECKS_DIR           ?= $(BUILD)/checks
CHECK_PYTHON         ?= $(or $(PYTHON_EXE),python3)
SPARES_CHECK          = $(CHECK_PYTHON) scripts/check_spares.py --lef $(SPARES_LEF) \
                        --bound $(SPARES_BOUND) --blocked-bound $(SPARES_BLOCKED_BOUND)

.PHONY: check-spares check-spares-bad

check-spares:
	mkdir -p $(CHECKS_DIR)
	$(SPARES_CHECK) --def $(SPARES_DEF) > $(CHECKS_DIR)/spares.rpt; \
	  status=$$?; cat $(CHECKS_DIR)/spares.rpt; exit $$status

# Three copies of the same layout must fail: one without the east region's
# spares, which leaves the east logic out of reach, one with the first
# spare input that a tie net holds taken off it, and one with a nand2_1
# input moved from its tie low to a tie high.
check-spares-bad:
	mkdir -p $(CHECKS_DIR)/cases
	grep -v '^ *- spare_east_' $(SPARES_DEF) > $(CHECKS_DIR)/cases/spares_no_east.def
	! $(SPARES_CHECK) --def $(CHECKS_DIR)/cases/spares_no_east.def \
	  > $(CHECKS_DIR)/cases/spares_no_east.log
	grep '^FAIL .* spares are .* um from .*, over $(SPARES_BOUND) um' $(CHECKS_DIR)/cases/spares_no_east.log
	sed '0,/\(- tie_spare_.*\) ( spare_[a-z]*_[0-9]*_[a-z0-9_]* A )/s//\1/' $(SPARES_DEF) \
	  > $(CHECKS_DIR)/cases/spares_open_input.def
	! $(SPARES_CHECK) --def $(CHECKS_DIR)/cases/spares_open_input.def \
	  > $(CHECKS_DIR)/cases/spares_open_input.log
	grep '^FAIL 1 spare inputs are open' $(CHECKS_DIR)/cases/spares_open_input.log
	pin=$$(grep -m1 '^ *- tie_spare_[a-z]*_[0-9]*_lo_net .*( spare_[a-z]*_[0-9]*_nand2_1 A )' $(SPARES_DEF) \
	  | grep -o '( spare_[a-z]*_[0-9]*_nand2_1 A )' | head -1); \
	test -n "$$pin" && sed -e "0,/$$pin/s///" -e "0,/\( L_HI )\)/s//\1 $$pin/" $(SPARES_DEF) \
	  > $(CHECKS_DIR)/cases/spares_tied_high.def
	! $(SPARES_CHECK) --def $(CHECKS_DIR)/cases/spares_tied_high.def \
	  > $(CHECKS_DIR)/cases/spares_tied_high.log
	grep '^FAIL 1 spare inputs sit on the wrong tie level' $(CHECKS_DIR)/cases/spares_tied_high.log
	! grep '^check_spares: PASS' $(CHECKS_DIR)/cases/spares_no_east.log $(CHECKS_DIR)/cases/spares_open_input.log \
	  $(CHECKS_DIR)/cases/spares_tied_high.log
