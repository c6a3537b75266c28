SIGNOFF_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

PYTHON ?= python3
SIGNOFF_RUNS ?= $(SIGNOFF_CHECKS_ROOT)/build/signoff
FLAT_BUILD ?= $(SIGNOFF_CHECKS_ROOT)/build/flat

# REVISION=b takes revision B's runs, each level's under its _eco name,
# REVISION=c revision C's, the lane and top under _metal and the codebook
# under _eco, REVISION=d revision D's, the lane under _metal and the
# codebook and top under _lp, and
# OUTLINE=compact the compact outline's top and codebook, under their
# _compact names
REVISION ?= a
OUTLINE ?= frozen
revision_suffix = $(if $(filter b,$(REVISION)),_eco,$(if $(filter c,$(REVISION)),$(if $(filter vqd_codebook,$(1)),_eco,_metal),$(if $(filter d,$(REVISION)),$(if $(filter vqd_lane,$(1)),_metal,_lp))))
run_name = $(1)$(if $(and $(filter-out frozen,$(OUTLINE)),$(filter-out vqd_lane,$(1))),_$(OUTLINE))$(call revision_suffix,$(1))
REVISION_RUNS = $(foreach level,vqd_top vqd_lane vqd_codebook,$(if $(filter-out $(level),$(call run_name,$(level))),--run $(level)=$(SIGNOFF_RUNS)/$(call run_name,$(level))))
REVISION_WORK = $(FLAT_BUILD)$(if $(filter-out frozen,$(OUTLINE)),/$(OUTLINE))$(if $(filter-out a,$(REVISION)),/revision_$(REVISION))

.PHONY: flat-timing ir-split flat-timing-self-test ir-split-self-test signoff-checks-self-test

# setup at SS and hold at FF over the whole hierarchy, from each level's routed run
flat-timing:
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/flat_timing.py --signoff $(SIGNOFF_RUNS) $(REVISION_RUNS) --work $(REVISION_WORK)/timing

# static IR drop of the top's grid and of each partition against their shares of the rail
ir-split:
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/ir_split.py --signoff $(SIGNOFF_RUNS) $(REVISION_RUNS) --output $(REVISION_WORK)/ir/split.tsv

# each on bad copies of the runs, where it must fail
flat-timing-self-test:
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/signoff_checks_self_test.py flat-timing --signoff $(SIGNOFF_RUNS) --work $(FLAT_BUILD)/self_test

ir-split-self-test:
	$(PYTHON) $(SIGNOFF_CHECKS_ROOT)/scripts/signoff_checks_self_test.py ir-split --signoff $(SIGNOFF_RUNS) --work $(FLAT_BUILD)/self_test

signoff-checks-self-test: flat-timing-self-test ir-split-self-test
