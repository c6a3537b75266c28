CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECKS_ROOT)/tools/checks.mk

PYTHON ?= python3
CHECKS_BUILD ?= $(CHECKS_ROOT)/build
CHECKS_STAGE ?= detail
# REVISION=b or c checks revision B's or C's routed levels (CHECKS_STAGE=final), and
# OUTLINE=compact the compact outline's
REVISION ?= a
OUTLINE ?= frozen
CHECKS_OPTIONS = --build $(CHECKS_BUILD) --stage $(CHECKS_STAGE)
CHECKS_WORK = $(CHECKS_BUILD)/checks$(if $(filter-out frozen,$(OUTLINE)),/$(OUTLINE))$(if $(filter-out a,$(REVISION)),/revision_$(REVISION))

.PHONY: scan-shift reset-x metal-gaps scan-shift-self-test reset-x-self-test layout-checks-self-test checks-self-test checks-netlists

# shift through every chain of the stitched netlists
scan-shift:
	OUTLINE=$(OUTLINE) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_OPTIONS) --revision $(REVISION) --work $(CHECKS_WORK)/scan_shift

# control outputs known after a minimum reset from an unknown state
reset-x:
	OUTLINE=$(OUTLINE) $(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py $(CHECKS_OPTIONS) --revision $(REVISION) --work $(CHECKS_WORK)/reset_x

# every gap below the smallest spacing on M1 to M3, and every M4 line end
# closer than M4.S.2's 40 nm along the track, over the whole routed GDS of
# one level under the flow's build folder (GAPS_LEVEL=top_compact_eco, say),
# line ends and via landings included, which sign-off's sampled DRC leaves
# out; the check measures the GDS's one top cell
GAPS_LEVEL ?= top
metal-gaps:
	mkdir -p $(CHECKS_BUILD)/checks/metal_gaps
	$(PYTHON) $(CHECKS_ROOT)/scripts/metal_gaps.py --gds $(CHECKS_BUILD)/flow/$(GAPS_LEVEL)/final.gds \
	  --markers $(CHECKS_BUILD)/checks/metal_gaps/$(GAPS_LEVEL).txt

# each check on bad copies of the netlists, where it must fail
scan-shift-self-test:
	$(PYTHON) $(CHECKS_ROOT)/scripts/checks_self_test.py scan-shift $(CHECKS_OPTIONS) --work $(CHECKS_BUILD)/checks/self_test

reset-x-self-test:
	$(PYTHON) $(CHECKS_ROOT)/scripts/checks_self_test.py reset-x $(CHECKS_OPTIONS) --work $(CHECKS_BUILD)/checks/self_test

# the ECO revisions' layout comparisons on a small layout and bad copies
layout-checks-self-test:
	$(PYTHON) $(CHECKS_ROOT)/scripts/layout_checks_self_test.py --work $(CHECKS_BUILD)/checks/self_test/layout

checks-self-test: scan-shift-self-test reset-x-self-test layout-checks-self-test

# the netlists that the checks read, brought up to date by the flow
checks-netlists:
	$(MAKE) -C $(CHECKS_ROOT)/flow detail-lane detail-codebook detail-top THREADS=8
