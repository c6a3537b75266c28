SHELL := /bin/bash
ROOT := $(abspath ..)
FLOW_DIR := $(ROOT)/flow
LEVEL ?= lane

include $(ROOT)/tools/tools.mk
include $(FLOW_DIR)/$(LEVEL).mk

BUILD := $(ROOT)/build/flow
LEVEL_DIR := $(BUILD)/$(LEVEL)
STAGE := python3 $(FLOW_DIR)/stage.py
OPENROAD_PYTHON := openroad -python -no_init -no_splash -threads $(THREADS) -exit

# kit
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef

# slow corner (SS, 0.63 V, 100 C), where the targets are set; the first
# library gives the time unit, ps
vt_tag = $(patsubst %VT,%,$(1))
vt_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
STD_LIBS := $(foreach vt,$(VT),$(call vt_libs,$(vt)))
STD_LEFS := $(foreach vt,$(VT),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# SRAMs come from the kit, partitions from their own flow
PARTITIONS := vqd_lane vqd_codebook
PARTITION_LEVEL.vqd_lane := lane
PARTITION_LEVEL.vqd_codebook := codebook
kit_macros := $(filter-out $(PARTITIONS),$(MACROS))
partition_macros := $(filter $(PARTITIONS),$(MACROS))
partition_views := $(foreach macro,$(partition_macros),$(BUILD)/$(PARTITION_LEVEL.$(macro))/abstract/$(macro))
MACRO_LIBS := $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix .lib,$(partition_views))
MACRO_LEFS := $(foreach macro,$(kit_macros),$(LEF_DIR)/$(macro).lef) $(addsuffix .lef,$(partition_views))

# tiny and x1p5 cells crowd the pins of M1 and M2; flip-flops with a Q pin
# and latches have no scan twin; scan flip-flops come in by the scan step,
# after which repair may size them
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# placement
# setup repair aims 10 ps past the period, for the clock tree to come
SETUP_MARGIN := 10

# scan
# chains of at most 600 flip-flops run along a curve over 2.16 um cells; no
# chain ends on the first stage of a synchronizer wrapper, and scan_en gets
# a buffer tree of fanout 24 at most
SCAN_MAX_LENGTH := 600
SCAN_CELL := 2.16
SCAN_MAX_FANOUT := 24
SYNC_FIRST_STAGES := *stage1*

RTL_FILES := $(foreach dir,$(RTL_DIRS),$(sort $(wildcard $(ROOT)/rtl/$(dir)/*.sv)))
SDC := $(ROOT)/constraints/$(TOP).sdc

export LEVEL TOP FLOW_DIR PLATFORM_DIR TECH_LEF SDC THREADS PDN_STRAP_PITCH PLACE_DENSITY PLACE_SEED PARTITIONS
export SCAN_CHAINS SYNC_FIRST_STAGES SCAN_CELL SCAN_MAX_LENGTH SCAN_MAX_FANOUT MAX_ROUTING_LAYER SETUP_MARGIN
export LIBS := $(STD_LIBS) $(MACRO_LIBS)
export LEFS := $(STD_LEFS) $(MACRO_LEFS)

export STD_LIBS MACRO_LIBS STD_LEFS MACRO_LEFS DONT_USE SYNTH_DONT_USE BLACKBOXES LEAK_PRICE RTL_FILES

SYNTH_DIR := $(LEVEL_DIR)/synth
NETLIST := $(SYNTH_DIR)/netlist.v
SHARED := $(FLOW_DIR)/Makefile $(FLOW_DIR)/load.tcl $(FLOW_DIR)/plan.py $(FLOW_DIR)/$(LEVEL).mk $(SDC)

# a layout stage reads the database of the stage before and writes its own
layout_run = INPUT_DB=$(if $(1),$(LEVEL_DIR)/$(1).odb) OUTPUT_DB=$(LEVEL_DIR)/$(2).odb \
  OUTPUT_DEF=$(LEVEL_DIR)/$(2).def STAGE_DIR=$(LEVEL_DIR)/$(2) NETLIST=$(NETLIST) \
  $(LAYOUT) $(FLOW_DIR)/$(2).tcl
# every exported setting counts into each stage's inputs, so an override on
# make's command line redoes the stages too
SETTINGS := LEVEL TOP PLATFORM_DIR THREADS PDN_STRAP_PITCH PLACE_DENSITY PLACE_SEED PARTITIONS \
  SCAN_CHAINS SYNC_FIRST_STAGES SCAN_CELL SCAN_MAX_LENGTH SCAN_MAX_FANOUT MAX_ROUTING_LAYER SETUP_MARGIN \
  DONT_USE LIBS LEFS
stage_base = $(STAGE) --name $(LEVEL)-$(1) --stamp $(LEVEL_DIR)/$(1).stamp --log $(LEVEL_DIR)/logs/$(1).log
stage_run = $(stage_base) --variables $(SETTINGS)

.PHONY: synth floorplan macros pins pdn taps scan_swap place scan_stitch detail

# a level with partitions starts from their views
.PHONY: partitions
partitions:
	@$(foreach macro,$(partition_macros),$(MAKE) --no-print-directory LEVEL=$(PARTITION_LEVEL.$(macro)) abstract &&) true

synth: partitions
	@OUT_DIR=$(SYNTH_DIR) SDC_DIR=$(SDC_DIR) $(call stage_base,synth) \
	  --inputs $(RTL_FILES) $(SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(FLOW_DIR)/$(LEVEL).mk $(MACRO_LIBS) \
	  --variables STD_LIBS MACRO_LIBS SYNTH_DONT_USE BLACKBOXES LEAK_PRICE EFFORT THREADS \
	  --outputs $(NETLIST) \
	  -- $(SYNTHESIS)

floorplan: synth
	@mkdir -p $(LEVEL_DIR)/floorplan
	@$(call stage_run,floorplan) \
	  --inputs $(NETLIST) $(SHARED) $(FLOW_DIR)/floorplan.py $(FLOW_DIR)/floorplan.tcl $(MACRO_LEFS) \
	  --outputs $(LEVEL_DIR)/floorplan.odb \
	  -- python3 $(FLOW_DIR)/floorplan.py --level $(LEVEL) --netlist $(NETLIST) --lefs $(LEFS) \
	     --tcl $(LEVEL_DIR)/floorplan/floorplan_size.tcl --json $(LEVEL_DIR)/floorplan/outline.json \
	  '&&' $(call layout_run,,floorplan)

macros: floorplan
	@mkdir -p $(LEVEL_DIR)/macros
	@$(call stage_run,macros) \
	  --inputs $(LEVEL_DIR)/floorplan.odb $(SHARED) $(FLOW_DIR)/macros.py $(FLOW_DIR)/macros.tcl \
	  --outputs $(LEVEL_DIR)/macros.odb \
	  -- LEVEL_DEF=$(LEVEL_DIR)/floorplan.def OUTPUT_TCL=$(LEVEL_DIR)/macros/macro_places.tcl \
	     $(OPENROAD_PYTHON) $(FLOW_DIR)/macros.py \
	  '&&' $(call layout_run,floorplan,macros)

pins: macros
	@mkdir -p $(LEVEL_DIR)/pins
	@$(call stage_run,pins) \
	  --inputs $(LEVEL_DIR)/macros.odb $(SHARED) $(FLOW_DIR)/pins.py $(FLOW_DIR)/pins.tcl \
	  --outputs $(LEVEL_DIR)/pins.odb \
	  -- LEVEL_DEF=$(LEVEL_DIR)/macros.def OUTPUT_TCL=$(LEVEL_DIR)/pins/pin_places.tcl \
	     $(OPENROAD_PYTHON) $(FLOW_DIR)/pins.py \
	  '&&' $(call layout_run,macros,pins)

pdn: pins
	@$(call stage_run,pdn) --inputs $(LEVEL_DIR)/pins.odb $(SHARED) $(FLOW_DIR)/pdn.tcl \
	  --outputs $(LEVEL_DIR)/pdn.odb -- $(call layout_run,pins,pdn)

taps: pdn
	@$(call stage_run,taps) --inputs $(LEVEL_DIR)/pdn.odb $(SHARED) $(FLOW_DIR)/taps.tcl \
	  --outputs $(LEVEL_DIR)/taps.odb -- $(call layout_run,pdn,taps)

scan_swap: taps
	@$(call stage_run,scan_swap) --inputs $(LEVEL_DIR)/taps.odb $(SHARED) $(FLOW_DIR)/scan_swap.tcl \
	  --outputs $(LEVEL_DIR)/scan_swap.odb -- $(call layout_run,taps,scan_swap)

place: scan_swap
	@mkdir -p $(LEVEL_DIR)/place
	@$(call stage_run,place) --inputs $(LEVEL_DIR)/scan_swap.odb $(SHARED) $(FLOW_DIR)/place.tcl \
	  --outputs $(LEVEL_DIR)/place.odb -- $(call layout_run,scan_swap,place)

scan_stitch: place
	@mkdir -p $(LEVEL_DIR)/scan_stitch
	@$(call stage_run,scan_stitch) --inputs $(LEVEL_DIR)/place.odb $(SHARED) $(FLOW_DIR)/scan_stitch.tcl \
	  --outputs $(LEVEL_DIR)/scan_stitch.odb -- $(call layout_run,place,scan_stitch)

detail: scan_stitch
	@mkdir -p $(LEVEL_DIR)/detail/func
	@$(call stage_run,detail) --inputs $(LEVEL_DIR)/scan_stitch.odb $(SHARED) $(FLOW_DIR)/detail.tcl \
	  $(FLOW_DIR)/report.tcl $(FLOW_DIR)/timing.tcl \
	  --outputs $(LEVEL_DIR)/detail.odb $(LEVEL_DIR)/detail/func/summary.txt \
	  -- $(call layout_run,scan_stitch,detail) \
	  '&&' SIGNOFF_MODE=func INPUT_DB=$(LEVEL_DIR)/detail.odb STAGE_DIR=$(LEVEL_DIR)/detail/func \
	     $(LAYOUT) $(FLOW_DIR)/timing.tcl

# partition views for the top; the clock port's driving cell would count
# into every arc of the timing view, so its constraints go without
.PHONY: abstract
abstract: detail
	@mkdir -p $(LEVEL_DIR)/abstract
	@$(call stage_run,abstract) --inputs $(LEVEL_DIR)/detail.odb $(SHARED) $(FLOW_DIR)/abstract.tcl \
	  --outputs $(LEVEL_DIR)/abstract/$(TOP).lef $(LEVEL_DIR)/abstract/$(TOP).lib \
	  -- grep -v set_driving_cell $(SDC) '>' $(LEVEL_DIR)/abstract/views.sdc \
	  '&&' SDC=$(LEVEL_DIR)/abstract/views.sdc INPUT_DB=$(LEVEL_DIR)/detail.odb STAGE_DIR=$(LEVEL_DIR)/abstract \
	     $(LAYOUT) $(FLOW_DIR)/abstract.tcl

# checks of the placed design against the floorplan and scan targets
CHECK_STAGE ?= detail
.PHONY: check picture
check: $(CHECK_STAGE)
	@MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD_PYTHON) $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) \
	  --floorplan $(LEVEL_DIR)/pins.def --placed $(LEVEL_DIR)/$(CHECK_STAGE).def \
	  --json $(LEVEL_DIR)/$(CHECK_STAGE)/floorplan_check.json 2>&1 | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# the floorplan check must fail on each of a set of bad inputs made from
# the placed level
.PHONY: check_test
check_test: $(CHECK_STAGE)
	@mkdir -p $(LEVEL_DIR)/check_test
	@cd $(ROOT)/scripts && MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD_PYTHON) test_check_floorplan.py \
	  --level $(LEVEL) --floorplan $(LEVEL_DIR)/pins.def --placed $(LEVEL_DIR)/$(CHECK_STAGE).def \
	  --out $(LEVEL_DIR)/check_test 2>&1 | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# picture of the placed level, without the supply grid
picture: detail
	@PICTURE_DEF=$(LEVEL_DIR)/detail.def PICTURE=$(LEVEL_DIR)/$(LEVEL).png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/picture.tcl \
	  > $(LEVEL_DIR)/logs/picture.log 2>&1
	@echo "$(LEVEL)-picture: $(LEVEL_DIR)/$(LEVEL).png"

# continuous integration: the flow to the stitched placement, then its checks
.PHONY: ci check_design
check_design: scan_stitch
	@mkdir -p $(LEVEL_DIR)/ci
	@INPUT_DB=$(LEVEL_DIR)/scan_stitch.odb STAGE_DIR=$(LEVEL_DIR)/ci CHECK_SCRIPT=$(FLOW_DIR)/check_design.tcl \
	  $(LAYOUT_STRICT) > $(LEVEL_DIR)/logs/check_design.log 2>&1 \
	  || { grep -v '^read' $(LEVEL_DIR)/logs/check_design.log | tail -20; echo "$(LEVEL)-check_design: failed"; exit 1; }
	@grep '^check:' $(LEVEL_DIR)/logs/check_design.log

ci: check_design
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) CHECK_STAGE=scan_stitch check check_test

# equivalence of the stitched netlist, the last of the CI flow, with the RTL
EQUIVALENCE_STAGE ?= scan_stitch
EQUIVALENCE_NETLIST ?= $(LEVEL_DIR)/$(EQUIVALENCE_STAGE)/netlist.v
.PHONY: equivalence
equivalence: $(EQUIVALENCE_STAGE)
	@$(call EQUIVALENCE_RUN,$(EQUIVALENCE_NETLIST))

# level shorthands, such as ci-lane or detail-codebook
%-lane:
	@$(MAKE) --no-print-directory LEVEL=lane $*
%-codebook:
	@$(MAKE) --no-print-directory LEVEL=codebook $*
%-top:
	@$(MAKE) --no-print-directory LEVEL=top $*

