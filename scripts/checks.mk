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

.PHONY: scan-shift reset-x scan-shift-self-test reset-x-self-test layout-checks-self-test checks-self-test checks-netlists

# shift through every chain of the stitched netlists
scan-shift:
	OUTLINE=$(OUTLINE) $(PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py $(CHECKS_OPTIONS) --revision $(REVISION) --work $(CHECKS_WORK)/scan_shift

# control outputs known after a minimum reset from an unknown state
reset-x:
	OUTLINE=$(OUTLINE) $(PYTHON) $(CHECKS_ROOT)/scripts/reset_x_check.py $(CHECKS_OPTIONS) --revision $(REVISION) --work $(CHECKS_WORK)/reset_x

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
