PYTHON ?= python3
LEVELS := vqd_lane vqd_codebook vqd_top
BUILD := build
FLOW ?= $(BUILD)/flow

include scripts/checks.mk
include scripts/signoff_checks.mk
include scripts/mutant_proofs.mk
include scripts/gating_bench.mk

.PHONY: test model-test cases cases-check bench mutants model picture picture-spares signoff handoff eco-sources metal-sources lp-sources decap-leakage fill-report gate-activity picture-gates

# everything that CI runs
test:
	bash scripts/run_tests.sh

# every level rebuilt to GDS, each whole sign-off run and the own checks on
# the routed levels; it runs outside CI
signoff:
	bash scripts/make_signoff.sh

# views for chip integration of every revision and both outlines, from the
# routed levels, in build/handoff/revision_a/LEVEL to revision_d/LEVEL
# (revision C: the lane and both tops; revision D: the codebook and both
# tops), the compact outline's codebook and top as codebook_compact and
# top_compact
handoff: eco-sources metal-sources lp-sources
	$(MAKE) -C flow handoff-lane handoff-codebook handoff-top eco_handoff-lane eco_handoff-codebook eco_handoff-top \
	  handoff-codebook_compact handoff-top_compact eco_handoff-codebook_compact eco_handoff-top_compact \
	  metal_handoff-lane metal_handoff-top metal_handoff-top_compact \
	  handoff-codebook_lp handoff-codebook_compact_lp lp_handoff-top_lp lp_handoff-top_compact_lp

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_cases.py --revision b
	$(PYTHON) model/gen_cases.py --revision c

# the committed cases of every revision must equal a fresh generation
cases-check:
	rm -rf $(BUILD)/cases-check
	mkdir -p $(BUILD)/cases-check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases-check
	$(PYTHON) model/gen_cases.py --revision b --out $(BUILD)/cases-check/revision_b
	$(PYTHON) model/gen_cases.py --revision c --out $(BUILD)/cases-check/revision_c
	diff -r tests/cases $(BUILD)/cases-check

# the decap cells' leakage, which the Liberty files lack, against the
# committed figures
decap-leakage:
	$(PYTHON) scripts/decap_leakage.py $(BUILD)/decap_leakage.csv --work $(BUILD)/decap_leakage
	diff runs/decap_leakage.csv $(BUILD)/decap_leakage.csv

# decap and filler area and decap leakage of each routed level under FLOW
fill-report:
	@defs="$(wildcard $(FLOW)/*/final.def)"; \
	if [ -z "$$defs" ]; then echo "fill-report: no routed level under $(FLOW)" >&2; exit 1; fi; \
	mkdir -p $(BUILD) && $(PYTHON) scripts/fill_report.py $$defs --csv $(BUILD)/fill_report.csv

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff-bench/$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants --out $(BUILD)/signoff-mutants/$$level || exit 1; \
	done

model:
	$(MAKE) -C model/murphi

# the README's pictures, from the routed tops of both outlines
picture:
	$(MAKE) -C flow picture_routed-top picture_routed-top_compact
	convert $(BUILD)/flow/top/top_routed.png -resize 900x doc/images/vqd_top_routed.png
	convert $(BUILD)/flow/top_compact/top_routed.png -resize 600x doc/images/vqd_top_compact_routed.png

# the lane's spare cells on its placed picture, those that revision C used
# in red
picture-spares:
	$(MAKE) -C flow picture-lane metal_final-lane THREADS=4
	$(PYTHON) scripts/spare_picture.py --def $(BUILD)/flow/lane_metal/final.def --picture $(BUILD)/flow/lane/lane.png \
	  --resolution 0.08 --used $(BUILD)/flow/lane_metal/metal/used_spares.txt doc/images/vqd_lane_spares.png

# revision B sources: the frozen RTL, models and testbench with the ECO
# patches applied in order, where a reject or a fuzzy hunk fails
ECO_SOURCES := $(BUILD)/eco/src
ECO_PATCHES := eco/lane_rate.patch eco/codebook_arbiter.patch $(wildcard eco/bench.patch)

eco-sources:
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl models tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 -d $(ECO_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done

# revision C sources: revision B's with the lanes' shift steps and the
# revision C bench patch applied after them
METAL_SOURCES := $(BUILD)/metal/src
METAL_PATCHES := $(ECO_PATCHES) eco/lane_steps.patch $(wildcard eco/bench_steps.patch)

metal-sources:
	rm -rf $(METAL_SOURCES)
	mkdir -p $(METAL_SOURCES)
	cp -r rtl models tb $(METAL_SOURCES)/
	for patch in $(METAL_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 -d $(METAL_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done

# revision D sources: revision C's with the codebook's clock gates applied
# after them
LP_SOURCES := $(BUILD)/lp/src
LP_PATCHES := $(METAL_PATCHES) eco/codebook_gating.patch

lp-sources:
	rm -rf $(LP_SOURCES)
	mkdir -p $(LP_SOURCES)
	cp -r rtl models tb $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 -d $(LP_SOURCES) -i $(CURDIR)/$$patch || exit 1; \
	done

# share of cycles in which each of revision D's clock gates opens, from the
# workload activity of the codebooks' whole sign-off runs
gate-activity:
	for run in vqd_codebook_lp vqd_codebook_compact_lp; do \
	  echo "$$run:"; $(PYTHON) scripts/gate_activity.py $(BUILD)/signoff/$$run --csv $(BUILD)/signoff/$$run/gate_activity.csv || exit 1; \
	done

# revision D's compact codebook, placed, with its clock gates in red
picture-gates:
	$(MAKE) -C flow picture-codebook_compact_lp THREADS=4
	$(PYTHON) scripts/spare_picture.py --def $(BUILD)/flow/codebook_compact_lp/spares.def \
	  --picture $(BUILD)/flow/codebook_compact_lp/codebook.png --resolution 0.15 --mark 'u_icg$$' --width 700 \
	  doc/images/vqd_codebook_compact_lp_gates.png
