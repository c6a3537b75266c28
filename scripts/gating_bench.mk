GATING_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

PYTHON ?= python3
GATING_THREADS ?= 4
GATING_BUILD ?= $(GATING_ROOT)/build/gating_bench

.PHONY: gating-bench gating-bench-self-test

# revision D's clock gating bench on the sources of make lp-sources, each run
# from a zero start as sign-off makes it and from three random starts
gating-bench:
	$(PYTHON) $(GATING_ROOT)/scripts/gating_bench.py run --work $(GATING_BUILD)/bench --threads $(GATING_THREADS)

# each patch in tb/gating_open ties one gate open in a copy of the sources,
# which the gating bench or the top bench's workload run must fail
gating-bench-self-test:
	$(PYTHON) $(GATING_ROOT)/scripts/gating_bench.py self-test --work $(GATING_BUILD)/self_test --threads $(GATING_THREADS)
