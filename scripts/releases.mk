# ----------------------------------------------------------------------------
# releases.mk  Earlier releases rebuilt from their commits
# ----------------------------------------------------------------------------

# Each earlier release is built from its own commit in a folder of its own,
# and its final DEF must be that of its sign-off run, byte for byte. The
# clone must hold both commits.
RELEASE_1_0_COMMIT     := fc71b1c
RELEASE_1_0_DEF_SHA256 := 9c033e3cfb358811db3109851f4326344aab760cc868c6d0b8d9a92f8be8c1d8
RELEASE_1_1_COMMIT     := 33d28cc
RELEASE_1_1_DEF_SHA256 := 32df8e05d8dd6f1f5a028a343ff1ff4c0fa4c0c5f4810f223ce0f768f2470b0a
RELEASE_2_0_COMMIT     := 5b40907
RELEASE_2_0_DEF_SHA256 := 4c20ab84e3c7fe1ed78bd9087e0665ed0baef8b64e23a377ca06e9944cd8b71f
RELEASE_2_1_COMMIT     := e118790
RELEASE_2_1_DEF_SHA256 := 49d1326327ccde5ae3b97c554b2549e9869377a15f16e96fc270231f581ff077

RELEASE_1_0_DIR        := build/release_1_0
RELEASE_1_0_SOURCE     := $(RELEASE_1_0_DIR)/src
RELEASE_1_0_RESULTS    := $(RELEASE_1_0_SOURCE)/build/flow/orfs/results/ihp-sg13g2/wce/base

RELEASE_1_1_DIR        := build/release_1_1
RELEASE_1_1_SOURCE     := $(RELEASE_1_1_DIR)/src
RELEASE_1_1_RESULTS    := $(RELEASE_1_1_SOURCE)/build/flow/orfs/results/ihp-sg13g2/wce/eco

RELEASE_2_0_DIR        := build/release_2_0
RELEASE_2_0_SOURCE     := $(RELEASE_2_0_DIR)/src
RELEASE_2_0_RESULTS    := $(RELEASE_2_0_SOURCE)/build/flow/orfs/results/ihp-sg13g2/wce/base

RELEASE_2_1_DIR        := build/release_2_1
RELEASE_2_1_SOURCE     := $(RELEASE_2_1_DIR)/src
RELEASE_2_1_RESULTS    := $(RELEASE_2_1_SOURCE)/build/flow/orfs/results/ihp-sg13g2/wce/eco

.PHONY: release-1.0 release-1.0-check release-1.1 release-1.1-check release-2.0 release-2.0-check \
        release-2.1 release-2.1-check

# ---------------------------------------------------------------------------
# Release 1.0
# ---------------------------------------------------------------------------

$(RELEASE_1_0_SOURCE)/Makefile:
	rm -rf $(RELEASE_1_0_SOURCE)
	mkdir -p $(RELEASE_1_0_SOURCE)
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_SOURCE)

$(RELEASE_1_0_RESULTS)/6_final.def: $(RELEASE_1_0_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(RELEASE_1_0_SOURCE) finish THREADS=$(THREADS) \
	  > $(RELEASE_1_0_DIR)/finish.log 2>&1 || (tail -30 $(RELEASE_1_0_DIR)/finish.log; false)

release-1.0: $(RELEASE_1_0_RESULTS)/6_final.def
	$(MAKE) --no-print-directory release-1.0-check

release-1.0-check:
	echo "$(RELEASE_1_0_DEF_SHA256)  $(RELEASE_1_0_RESULTS)/6_final.def" | sha256sum -c

# ---------------------------------------------------------------------------
# Release 1.1
# ---------------------------------------------------------------------------

# Release 1.1 is the ECO of release 1.0 and takes release 1.0's source from
# git, which its extracted copy is not. Its copy of release 1.0 is
# therefore extracted here first.
RELEASE_1_1_BASE := $(RELEASE_1_1_SOURCE)/build/base/src

$(RELEASE_1_1_SOURCE)/Makefile:
	rm -rf $(RELEASE_1_1_SOURCE)
	mkdir -p $(RELEASE_1_1_SOURCE) $(RELEASE_1_1_BASE)
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_1_BASE)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_SOURCE)

$(RELEASE_1_1_RESULTS)/6_final.def: $(RELEASE_1_1_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_SOURCE) eco THREADS=$(THREADS) \
	  > $(RELEASE_1_1_DIR)/eco.log 2>&1 || (tail -30 $(RELEASE_1_1_DIR)/eco.log; false)

release-1.1: $(RELEASE_1_1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory release-1.1-check

release-1.1-check:
	echo "$(RELEASE_1_1_DEF_SHA256)  $(RELEASE_1_1_RESULTS)/6_final.def" | sha256sum -c

# ---------------------------------------------------------------------------
# Release 2.0
# ---------------------------------------------------------------------------

# Release 2.0 is laid out by its own flow, with no earlier release inside.
# Its final database is the start of release 2.1's metal-only change.
$(RELEASE_2_0_SOURCE)/Makefile:
	rm -rf $(RELEASE_2_0_SOURCE)
	mkdir -p $(RELEASE_2_0_SOURCE)
	git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_0_SOURCE)

$(RELEASE_2_0_RESULTS)/6_final.def: $(RELEASE_2_0_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(RELEASE_2_0_SOURCE) finish THREADS=$(THREADS) \
	  > $(RELEASE_2_0_DIR)/finish.log 2>&1 || (tail -30 $(RELEASE_2_0_DIR)/finish.log; false)

release-2.0: $(RELEASE_2_0_RESULTS)/6_final.def
	$(MAKE) --no-print-directory release-2.0-check

release-2.0-check:
	echo "$(RELEASE_2_0_DEF_SHA256)  $(RELEASE_2_0_RESULTS)/6_final.def" | sha256sum -c

# ---------------------------------------------------------------------------
# Release 2.1
# ---------------------------------------------------------------------------

# Release 2.1 is the metal-only change of release 2.0 and takes release
# 2.0's source from git, which its extracted copy is not. Its copy of
# release 2.0 is therefore extracted here first.
RELEASE_2_1_BASE := $(RELEASE_2_1_SOURCE)/build/release_2_0/src

$(RELEASE_2_1_SOURCE)/Makefile:
	rm -rf $(RELEASE_2_1_SOURCE)
	mkdir -p $(RELEASE_2_1_SOURCE) $(RELEASE_2_1_BASE)
	git archive $(RELEASE_2_0_COMMIT) | tar -x -C $(RELEASE_2_1_BASE)
	git archive $(RELEASE_2_1_COMMIT) | tar -x -C $(RELEASE_2_1_SOURCE)

$(RELEASE_2_1_RESULTS)/6_final.def: $(RELEASE_2_1_SOURCE)/Makefile
	$(MAKE) --no-print-directory -C $(RELEASE_2_1_SOURCE) eco THREADS=$(THREADS) \
	  > $(RELEASE_2_1_DIR)/eco.log 2>&1 || (tail -30 $(RELEASE_2_1_DIR)/eco.log; false)

release-2.1: $(RELEASE_2_1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory release-2.1-check

release-2.1-check:
	echo "$(RELEASE_2_1_DEF_SHA256)  $(RELEASE_2_1_RESULTS)/6_final.def" | sha256sum -c

# The frozen check loads its start under the level's top, so the 16-slot
# level's start is release 2.1's final DEF with only its DESIGN statement
# named wce_s16. The copy must differ from the checked DEF in that line
# alone.
RELEASE_2_1_START_S16 := $(RELEASE_2_1_DIR)/wce_s16_start.def

$(RELEASE_2_1_START_S16): $(RELEASE_2_1_RESULTS)/6_final.def
	$(MAKE) --no-print-directory release-2.1-check
	sed 's/^DESIGN wce ;$$/DESIGN wce_s16 ;/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^[<>]')" = 2
	grep -q '^DESIGN wce_s16 ;$$' $@.tmp
	mv $@.tmp $@

release-2.1-start: $(if $(filter wce_s16,$(LEVEL)),$(RELEASE_2_1_START_S16))
.PHONY: release-2.1-start
