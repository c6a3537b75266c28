SHELL := /bin/bash
ROOT := $(abspath ..)
FLOW_DIR := $(ROOT)/flow
LEVEL ?= lane
# the outline: frozen, the released one, or compact, the 2:1 derivative of at
# most 76,000 um2 with a lower codebook. A level of the compact outline builds
# in a folder of its own, named with the outline; the lanes have one outline
OUTLINE ?= frozen
export OUTLINE

include $(ROOT)/tools/tools.mk
include $(FLOW_DIR)/$(LEVEL).mk

outline_suffix = $(if $(filter-out frozen,$(1)),_$(1))
# revision D (REVISION=d) builds the codebook again from its own sources and
# takes the tops as revision C left them, in folders named with _lp
REVISION ?= a
revision_suffix = $(if $(filter d,$(REVISION)),_lp)
LEVEL_NAME := $(LEVEL)$(call outline_suffix,$(OUTLINE))$(revision_suffix)
BUILD := $(ROOT)/build/flow
LEVEL_DIR := $(BUILD)/$(LEVEL_NAME)
STAGE := python3 $(FLOW_DIR)/stage.py
OPENROAD_PYTHON := openroad -python -no_init -no_splash -threads $(THREADS) -exit
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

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
STD_GDS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# fast corner (FF, 0.77 V, 0 C) for hold from the clock tree on, and the
# typical corner (TT) for the views that power and clock slew are read at;
# the kit's SRAMs have a typical view only
FAST_STD_LIBS := $(subst _SS_,_FF_,$(STD_LIBS))
TYPICAL_STD_LIBS := $(subst _SS_,_TT_,$(STD_LIBS))

# SRAMs come from the kit, partitions from their own flow: the lanes from the
# one outline they have, the codebook from the top's outline
PARTITIONS := vqd_lane vqd_codebook
PARTITION_LEVEL.vqd_lane := lane
PARTITION_LEVEL.vqd_codebook := codebook
PARTITION_OUTLINE.vqd_lane := frozen
PARTITION_OUTLINE.vqd_codebook := $(OUTLINE)
partition_dir = $(PARTITION_LEVEL.$(1))$(call outline_suffix,$(PARTITION_OUTLINE.$(1)))
ifeq ($(REVISION),d)
partition_dir = $(if $(filter vqd_lane,$(1)),lane_metal,codebook$(call outline_suffix,$(OUTLINE))_lp)
endif
partition_make = $(MAKE) --no-print-directory LEVEL=$(PARTITION_LEVEL.$(1)) OUTLINE=$(PARTITION_OUTLINE.$(1))
kit_macros := $(filter-out $(PARTITIONS),$(MACROS))
partition_macros := $(filter $(PARTITIONS),$(MACROS))
partition_views := $(foreach macro,$(partition_macros),$(BUILD)/$(call partition_dir,$(macro))/abstract/$(macro))
MACRO_LIBS := $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _slow.lib,$(partition_views))
FAST_MACRO_LIBS := $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _fast.lib,$(partition_views))
TYPICAL_MACRO_LIBS := $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _typical.lib,$(partition_views))
partition_gds := $(foreach macro,$(partition_macros),$(BUILD)/$(call partition_dir,$(macro))/final.gds)
MACRO_LEFS := $(foreach macro,$(kit_macros),$(LEF_DIR)/$(macro).lef) $(addsuffix .lef,$(partition_views))

# tiny and x1p5 cells crowd the pins of M1 and M2; flip-flops with a Q pin
# and latches have no scan twin; scan flip-flops come in by the scan step,
# after which repair may size them
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*
SYNTH_DONT_USE := $(DONT_USE) SDF*

# placement
# setup repair aims 10 ps past the period, for the clock tree to come
SETUP_MARGIN := 10
# each cell that a level's late change rewires keeps one free site a side
ECO_ROOM_LEVELS ?= 2
ECO_ROOM_PADDING ?= 1

# scan
# chains of at most 600 flip-flops run along a curve over 2.16 um cells; no
# chain ends on the first stage of a synchronizer wrapper, and the scan_en
# port drives at most 24 pins, repair buffering the tree behind it by slew
SCAN_MAX_LENGTH := 600
SCAN_CELL := 2.16
SCAN_MAX_FANOUT := 24
SYNC_FIRST_STAGES := *sync.stage1*

# spare cells
# modules of spare gates and a scan flip-flop, tied low, over 1.5% of a
# level's logic cells; a third of them beside the cells that revision B
# rewired, the rest on a grid over the free sites
SPARE_CELLS := $(addsuffix _ASAP7_75t_L,SDFHx1 NAND2x1 NOR2x1 NOR2x1 NOR3x1 AOI21x1 OAI21x1 AOI22x1 XNOR2x1 INVx2 INVx2 BUFx4)
SPARE_TIE_CELL := TIELOx1_ASAP7_75t_L
SPARE_TIE_FANOUT := 16
SPARE_SHARE := 1.5
SPARE_DENSE_SHARE := 0.33
SPARE_TARGETS = $(ECO_ROOM_FANIN) $(ECO_ROOM_FANOUT)

# clock tree
# LVT buffers; the slew aim at the slow corner keeps clock
# pins under 60 ps at the typical one, and the skew limit keeps port
# registers near the mean arrival that the port budgets count from
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_L
CTS_MAX_SLEW := 45
CTS_MAX_SKEW := 20
# each SRAM's clock pins get a buffer of their own at the level of the leaves
CTS_SRAM_BUFFER := BUFx8_ASAP7_75t_L
# hold is repaired 10 ps past the uncertainty at the fast corner, which
# leaves room for hold that flat timing may read lower than a block alone
HOLD_MARGIN := 10

# routing
# decap cells take the free sites ahead of detailed routing, largest first,
# so that the router sees their first metal; fillers close what is left.
# Each threshold voltage has its own, since the fill matches its neighbours'
# implant
DECAP_CELLS := $(foreach vt,$(VT),$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(call vt_tag,$(vt))))
# fillers close every row for the rules deck; SRAMs ship no layout, so their
# cells stay empty in the GDS
FILL_CELLS := $(foreach vt,$(VT),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
GDS_ALLOW_EMPTY := fake.*
# extra options of the LEF view's clean-up, set by a level
ABSTRACT_OPTIONS ?=

LP_SOURCES ?= $(ROOT)/build/lp/src
RTL_ROOT := $(if $(filter d,$(REVISION)),$(LP_SOURCES)/rtl,$(ROOT)/rtl)
RTL_FILES := $(foreach dir,$(RTL_DIRS),$(sort $(wildcard $(RTL_ROOT)/$(dir)/*.sv)))
SDC := $(ROOT)/constraints/$(TOP).sdc

export LEVEL TOP FLOW_DIR PLATFORM_DIR TECH_LEF SDC THREADS PDN_STRAP_PITCH PLACE_DENSITY PLACE_SEED PARTITIONS
export SCAN_CHAINS SCAN_END_PORTS SYNC_FIRST_STAGES SCAN_CELL SCAN_MAX_LENGTH SCAN_MAX_FANOUT MAX_ROUTING_LAYER SETUP_MARGIN
export ECO_ROOM_FANIN ECO_ROOM_FANOUT ECO_ROOM_LEVELS ECO_ROOM_PADDING
export LIBS := $(STD_LIBS) $(MACRO_LIBS)
export LEFS := $(STD_LEFS) $(MACRO_LEFS)

export FAST_LIBS := $(FAST_STD_LIBS) $(FAST_MACRO_LIBS)
export TYPICAL_LIBS := $(TYPICAL_STD_LIBS) $(TYPICAL_MACRO_LIBS)
export CTS_SRAM_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW CTS_MAX_SKEW HOLD_MARGIN FILL_CELLS DECAP_CELLS GDS_ALLOW_EMPTY
export SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_SHARE SPARE_DENSE_SHARE SPARE_TARGETS

export STD_LIBS MACRO_LIBS STD_LEFS MACRO_LEFS DONT_USE SYNTH_DONT_USE BLACKBOXES LEAK_PRICE RTL_FILES

SYNTH_DIR := $(LEVEL_DIR)/synth
NETLIST := $(SYNTH_DIR)/netlist.v
SHARED := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/plan.py $(FLOW_DIR)/$(LEVEL).mk $(SDC)

# a layout stage reads the database of the stage before and writes its own
layout_run = INPUT_DB=$(if $(1),$(LEVEL_DIR)/$(1).odb) OUTPUT_DB=$(LEVEL_DIR)/$(2).odb \
  OUTPUT_DEF=$(LEVEL_DIR)/$(2).def STAGE_DIR=$(LEVEL_DIR)/$(2) NETLIST=$(NETLIST) \
  $(LAYOUT) $(FLOW_DIR)/$(or $(3),$(2)).tcl
# every exported setting counts into each stage's inputs, so an override on
# make's command line redoes the stages too
SETTINGS := LEVEL TOP PLATFORM_DIR THREADS PDN_STRAP_PITCH PLACE_DENSITY PLACE_SEED PARTITIONS \
  SCAN_CHAINS SCAN_END_PORTS SYNC_FIRST_STAGES SCAN_CELL SCAN_MAX_LENGTH SCAN_MAX_FANOUT MAX_ROUTING_LAYER SETUP_MARGIN \
  DONT_USE LIBS LEFS ECO_ROOM_FANIN ECO_ROOM_FANOUT ECO_ROOM_LEVELS ECO_ROOM_PADDING \
  SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT SPARE_SHARE SPARE_DENSE_SHARE SPARE_TARGETS
stage_base = $(STAGE) --name $(LEVEL_NAME)-$(1) --stamp $(LEVEL_DIR)/$(1).stamp --log $(LEVEL_DIR)/logs/$(1).log
stage_run = $(stage_base) --variables $(SETTINGS)
LATE_SETTINGS := FAST_LIBS CTS_SRAM_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SLEW CTS_MAX_SKEW HOLD_MARGIN HOLD_REPAIR_OPTIONS FILL_CELLS DECAP_CELLS
late_stage_run = $(stage_run) --variables $(LATE_SETTINGS)

.PHONY: synth floorplan macros pins pdn taps scan_swap place scan_stitch detail spares

# a level with partitions starts from their views
.PHONY: partitions
partitions:
	@$(foreach macro,$(partition_macros),$(call partition_make,$(macro)) abstract &&) true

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
	@$(call stage_run,place) --inputs $(LEVEL_DIR)/scan_swap.odb $(SHARED) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/eco_room.tcl \
	  $(PLACE_GATES_INPUTS) --outputs $(LEVEL_DIR)/place.odb -- $(call layout_run,scan_swap,place,$(PLACE_SCRIPT))

scan_stitch: place
	@mkdir -p $(LEVEL_DIR)/scan_stitch
	@$(call stage_run,scan_stitch) --inputs $(LEVEL_DIR)/place.odb $(SHARED) $(FLOW_DIR)/scan_stitch.tcl \
	  --outputs $(LEVEL_DIR)/scan_stitch.odb -- $(call layout_run,place,scan_stitch)

detail: scan_stitch
	@mkdir -p $(LEVEL_DIR)/detail/func
	@$(call stage_run,detail) --inputs $(LEVEL_DIR)/scan_stitch.odb $(SHARED) $(FLOW_DIR)/detail.tcl $(FLOW_DIR)/eco_room.tcl \
	  $(FLOW_DIR)/report.tcl $(FLOW_DIR)/timing.tcl \
	  --outputs $(LEVEL_DIR)/detail.odb $(LEVEL_DIR)/detail/func/summary.txt \
	  -- $(call layout_run,scan_stitch,detail) \
	  '&&' SIGNOFF_MODE=func INPUT_DB=$(LEVEL_DIR)/detail.odb STAGE_DIR=$(LEVEL_DIR)/detail/func \
	     $(LAYOUT) $(FLOW_DIR)/timing.tcl

# spare modules in the free sites of the legal placement, ahead of the tree,
# repair and the router, which all see them
spares: detail
	@mkdir -p $(LEVEL_DIR)/spares
	@$(call stage_run,spares) --inputs $(LEVEL_DIR)/detail.odb $(SHARED) $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/eco_room.tcl \
	  --outputs $(LEVEL_DIR)/spares.odb $(LEVEL_DIR)/spares/spares.txt -- $(call layout_run,detail,spares)

# clock tree, then setup and hold repair against the built tree
LATE_SHARED := $(SHARED) $(FLOW_DIR)/port_buffers.tcl $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/report_corners.tcl $(FLOW_DIR)/clock_leaves.tcl $(REPAIR_HOOK)
.PHONY: cts grt route fix final gds
cts: spares
	@mkdir -p $(LEVEL_DIR)/cts
	@$(call late_stage_run,cts) --inputs $(LEVEL_DIR)/spares.odb $(LATE_SHARED) $(FLOW_DIR)/cts.tcl \
	  --outputs $(LEVEL_DIR)/cts.odb -- $(call layout_run,spares,cts)

# global routing with repair on its wires; the stage fails on overflow
grt: cts
	@mkdir -p $(LEVEL_DIR)/grt
	@$(call late_stage_run,grt) --inputs $(LEVEL_DIR)/cts.odb $(LATE_SHARED) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/sram_access.tcl \
	  --outputs $(LEVEL_DIR)/grt.odb -- $(call layout_run,cts,grt)

# detailed routing and fill
route: grt
	@mkdir -p $(LEVEL_DIR)/route
	@$(call late_stage_run,route) --inputs $(LEVEL_DIR)/grt.odb $(LATE_SHARED) $(FLOW_DIR)/route.tcl \
	  --outputs $(LEVEL_DIR)/route.odb $(LEVEL_DIR)/route.def -- $(call layout_run,grt,route)

# the routed level's last misses, mended by the ECO stage's repair rounds.
# Misses are read as the final stage reads them, from the kit's extraction
# and OpenSTA in each mode and corner: the router's own timer reads output
# budgets some 10 to 30 ps lower, and would mend ends that meet. A level
# with no miss keeps its routed database
# (stage, stage it starts from, chain report, more inputs); revision D's
# tops take the same recipe
fix_timing = SIGNOFF_MODE=$(1) INPUT_DEF=$(LEVEL_DIR)/$(3).def SPEF=$(LEVEL_DIR)/$(4)/parasitics.spef \
  STAGE_DIR=$(LEVEL_DIR)/$(4)/$(1)/$(2) $(OPENROAD) $(FLOW_DIR)/final_timing.tcl
fix_stage = $(call late_stage_run,$(1)) --inputs $(LEVEL_DIR)/$(2).odb $(LEVEL_DIR)/$(2).def $(3) $(4) \
  $(LATE_SHARED) $(FLOW_DIR)/fix.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/final_timing.tcl \
  $(FLOW_DIR)/eco_start.tcl $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/sram_access.tcl \
  --variables ECO_REPAIR_ROUNDS ECO_REPAIR_OPTIONS ECO_HOLD_OPTIONS \
  --outputs $(LEVEL_DIR)/$(1).odb $(LEVEL_DIR)/$(1).def \
  -- INPUT_DEF=$(LEVEL_DIR)/$(2).def SPEF=$(LEVEL_DIR)/$(1)/parasitics.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl \
  $(foreach mode,$(MODES),'&&' $(call fix_timing,$(mode),slow,$(2),$(1)) '&&' LIBS='"$(FAST_LIBS)"' $(call fix_timing,$(mode),fast,$(2),$(1))) \
  '&&' awk "'"'/_wns_ps / && $$2 < 0 {count = split(FILENAME, part, "/"); print part[count - 2], part[count - 1], $$0}'"'" \
     $(foreach mode,$(MODES),$(foreach corner,slow fast,$(LEVEL_DIR)/$(1)/$(mode)/$(corner)/summary.txt)) \
     '>' $(LEVEL_DIR)/$(1)/misses.txt \
  '&&' START_DB=$(LEVEL_DIR)/$(2).odb CHAIN_REPORT=$(3) STAGE_DIR=$(LEVEL_DIR)/$(1) \
     $(LAYOUT) $(FLOW_DIR)/eco_start.tcl \
  '&&' SIGNOFF_MODE=func FIX_MISSES=$(LEVEL_DIR)/$(1)/misses.txt $(call layout_run,$(2),$(1),fix)
fix: route
	@mkdir -p $(LEVEL_DIR)/fix
	@$(call fix_stage,fix,route,$(LEVEL_DIR)/scan_stitch/chains.txt)

# The late stages of both revisions run the same recipes over a revision's
# settings: a is revision A in LEVEL_DIR, b is revision B, the ECO on
# revision A's routed level, in ECO_DIR (eco.mk). rev_views is what a
# revision's commands run with; revision B's partitions and macros are its own
rev_dir.a = $(LEVEL_DIR)
rev_dir.b = $(ECO_DIR)
rev_stage.a = $(call late_stage_run,$(1))
rev_stage.b = $(call eco_stage,$(1))
rev_views.a =
rev_views.b = $(eco_views)
rev_netlist.a = $(NETLIST)
rev_netlist.b = $(ECO_NETLIST)
rev_spef.a = $(FINAL_SPEF)
rev_spef.b = $(ECO_SPEF)
rev_fast_libs.a = $(FAST_LIBS)
rev_fast_libs.b = $(ECO_FAST_LIBS)
rev_typical_libs.a = $(TYPICAL_LIBS)
rev_typical_libs.b = $(ECO_TYPICAL_LIBS)
rev_macro_lefs.a = $(MACRO_LEFS)
rev_macro_lefs.b = $(ECO_MACRO_LEFS)
rev_partition_gds.a = $(partition_gds)
rev_partition_gds.b = $(eco_partition_gds)
rev_handoff.a = $(HANDOFF_DIR)
rev_handoff.b = $(ECO_HANDOFF_DIR)
# revision B's views are inputs of its stages, and revision A's typical
# libraries a setting of its views
rev_view_inputs.a =
rev_view_inputs.b = $(ECO_LIBS) $(ECO_FAST_LIBS)
rev_abstract_inputs.a =
rev_abstract_inputs.b = $(ECO_LIBS) $(ECO_FAST_LIBS) $(ECO_TYPICAL_LIBS)
rev_abstract_variables.a = TYPICAL_LIBS
rev_abstract_variables.b =

# a layout session of a revision: (revision, input database, stage)
rev_layout_run = $(rev_views.$(1)) INPUT_DB=$(2) OUTPUT_DB=$(rev_dir.$(1))/$(3).odb OUTPUT_DEF=$(rev_dir.$(1))/$(3).def \
  STAGE_DIR=$(rev_dir.$(1))/$(3) NETLIST=$(rev_netlist.$(1)) $(LAYOUT) $(FLOW_DIR)/$(3).tcl

# database, DEF and netlist of the routed level, then its wires extracted
# with the kit's rules and timed in each mode at each corner, one a session.
# Extraction and timing run in OpenROAD: the router's own extraction read the
# capacitance of a net 13% lower to 53% higher than the kit's extractor, and
# its timer counted an output's budget from the early clock arrival at the
# reference register, with reconvergence credit, where OpenSTA counts it from
# the late arrival. (revision, input database, more inputs, more outputs,
# more commands)
FINAL_SPEF := $(LEVEL_DIR)/final/parasitics.spef
rev_final_timing = $(rev_views.$(1)) $(4) SIGNOFF_MODE=$(2) INPUT_DEF=$(rev_dir.$(1))/final.def SPEF=$(rev_spef.$(1)) \
  STAGE_DIR=$(rev_dir.$(1))/final/$(2)/$(3) $(OPENROAD) $(FLOW_DIR)/final_timing.tcl
final_stage = $(call rev_stage.$(1),final) --inputs $(2) $(LATE_SHARED) $(FLOW_DIR)/final.tcl \
  $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/final_timing.tcl $(3) \
  --outputs $(rev_dir.$(1))/final.odb $(rev_dir.$(1))/final.def $(rev_dir.$(1))/final.v $(rev_spef.$(1)) $(4) \
  -- $(call rev_layout_run,$(1),$(2),final) \
  '&&' $(rev_views.$(1)) INPUT_DEF=$(rev_dir.$(1))/final.def SPEF=$(rev_spef.$(1)) $(OPENROAD) $(FLOW_DIR)/extract.tcl \
  $(foreach mode,$(MODES),'&&' $(call rev_final_timing,$(1),$(mode),slow) \
    '&&' $(call rev_final_timing,$(1),$(mode),fast,LIBS='"$(rev_fast_libs.$(1))"')) $(5)
final: fix
	@mkdir -p $(LEVEL_DIR)/final
	@$(call final_stage,a,$(LEVEL_DIR)/fix.odb)

# probe of the two-mode hold repair: the fix stage's own session on the
# routed level, where the shift mode's hold uncertainty goes 20 ps over the
# lane's 8 ahead of the repair rounds, which must leave hold met in both
# modes. Its database stays in the probe's folder, which nothing else reads
PROBE_SHIFT_HOLD_UNCERTAINTY := 28
PROBE_HOLD_DIR = $(LEVEL_DIR)/probe_shift_hold
.PHONY: probe_shift_hold
probe_shift_hold: final
	@mkdir -p $(PROBE_HOLD_DIR)
	@echo "shift fast hold, from the probe's uncertainty" > $(PROBE_HOLD_DIR)/misses.txt
	@START_DB=$(LEVEL_DIR)/final.odb CHAIN_REPORT=$(LEVEL_DIR)/scan_stitch/chains.txt STAGE_DIR=$(PROBE_HOLD_DIR) \
	  $(LAYOUT) $(FLOW_DIR)/eco_start.tcl > $(PROBE_HOLD_DIR)/start.log 2>&1
	@SIGNOFF_MODE=func FIX_MISSES=$(PROBE_HOLD_DIR)/misses.txt FIX_PROBE=$(FLOW_DIR)/probe_shift_hold.tcl \
	  PROBE_SHIFT_HOLD_UNCERTAINTY=$(PROBE_SHIFT_HOLD_UNCERTAINTY) INPUT_DB=$(LEVEL_DIR)/final.odb \
	  OUTPUT_DB=$(PROBE_HOLD_DIR)/fix.odb OUTPUT_DEF=$(PROBE_HOLD_DIR)/fix.def STAGE_DIR=$(PROBE_HOLD_DIR) \
	  NETLIST=$(NETLIST) $(LAYOUT) $(FLOW_DIR)/fix.tcl > $(PROBE_HOLD_DIR)/fix.log 2>&1; status=$$?; \
	  grep -E '^(probe|eco|fix):|Error' $(PROBE_HOLD_DIR)/fix.log; exit $$status
	@awk '/^hold_wns_ps / {found = 1; print "probe: the fix stage ends with hold WNS " $$2 " ps over both modes"; \
	  if ($$2 < 0) bad = 1} END {exit !found || bad}' $(PROBE_HOLD_DIR)/summary.txt

# the routed DEF and the cells' layouts merged into one GDS, the partitions'
# of the same revision among them
gds_stage = $(call rev_stage.$(1),gds) --inputs $(rev_dir.$(1))/final.def $(FLOW_DIR)/gds.py $(STD_GDS) \
  $(rev_partition_gds.$(1)) $(rev_macro_lefs.$(1)) \
  --variables GDS_ALLOW_EMPTY \
  --outputs $(rev_dir.$(1))/final.gds \
  -- klayout -zz -r $(FLOW_DIR)/gds.py -rd design_def=$(rev_dir.$(1))/final.def -rd top=$(TOP) \
     -rd lefs='"$(TECH_LEF) $(STD_LEFS) $(rev_macro_lefs.$(1))"' -rd gds='"$(STD_GDS) $(rev_partition_gds.$(1))"' \
     -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd out=$(rev_dir.$(1))/final.gds
gds: final
	@$(call gds_stage,a)

# partition views for the top, from the routed level, one corner a session:
# with several corners loaded, the fast view would take the slow corner's
# clock-to-output. The clock port's driving cell would count into every arc
# of the timing view, so the constraints go without it
rev_abstract_run = $(rev_views.$(1)) VIEW_CORNER=$(2) $(3) SDC=$(rev_dir.$(1))/abstract/views.sdc SPEF=$(rev_spef.$(1)) \
  INPUT_DB=$(rev_dir.$(1))/final.odb STAGE_DIR=$(rev_dir.$(1))/abstract $(LAYOUT) $(FLOW_DIR)/abstract.tcl
abstract_stage = $(call rev_stage.$(1),abstract) --inputs $(rev_dir.$(1))/final.odb $(rev_dir.$(1))/final.gds $(rev_spef.$(1)) \
  $(SHARED) $(FLOW_DIR)/abstract.tcl $(FLOW_DIR)/abstract_lef.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(rev_abstract_inputs.$(1)) \
  --variables $(rev_abstract_variables.$(1)) ABSTRACT_OPTIONS \
  --outputs $(rev_dir.$(1))/abstract/$(TOP).lef $(foreach corner,slow fast typical,$(rev_dir.$(1))/abstract/$(TOP)_$(corner).lib) \
  -- grep -v set_driving_cell $(SDC) '>' $(rev_dir.$(1))/abstract/views.sdc \
  '&&' $(call rev_abstract_run,$(1),slow) \
  '&&' $(call rev_abstract_run,$(1),fast,LIBS='"$(rev_fast_libs.$(1))"') \
  '&&' $(call rev_abstract_run,$(1),typical,LIBS='"$(rev_typical_libs.$(1))"') \
  '&&' python3 $(FLOW_DIR)/abstract_lef.py $(rev_dir.$(1))/abstract/$(TOP).lef --gds $(rev_dir.$(1))/final.gds \
     --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(ABSTRACT_OPTIONS)
.PHONY: abstract
abstract: gds
	@mkdir -p $(LEVEL_DIR)/abstract
	@$(call abstract_stage,a)

# hand-off views of the routed level: GDS, LEF, the netlist, Liberty and
# SPEF for each corner, and each mode's constraints with every figure
# resolved; each revision and outline has a folder of its own
HANDOFF_DIR := $(ROOT)/build/handoff/revision_$(REVISION)/$(LEVEL)$(call outline_suffix,$(OUTLINE))
CORNERS := slow fast typical
MODES := func shift
handoff_stage = $(call rev_stage.$(1),handoff) --inputs $(rev_dir.$(1))/final.odb $(rev_dir.$(1))/final.gds $(rev_dir.$(1))/final.v \
  $(rev_dir.$(1))/abstract $(SHARED) $(FLOW_DIR)/handoff_sdc.tcl \
  --outputs $(foreach mode,$(MODES),$(rev_handoff.$(1))/$(TOP)_$(mode).sdc) \
    $(foreach ext,gds v lef,$(rev_handoff.$(1))/$(TOP).$(ext)) \
    $(foreach corner,$(CORNERS),$(rev_handoff.$(1))/$(TOP)_$(corner).lib $(rev_handoff.$(1))/$(TOP)_$(corner).spef) \
  -- cp $(rev_dir.$(1))/final.gds $(rev_handoff.$(1))/$(TOP).gds \
  '&&' cp $(rev_dir.$(1))/final.v $(rev_handoff.$(1))/$(TOP).v \
  '&&' cp $(rev_dir.$(1))/abstract/$(TOP).lef $(rev_handoff.$(1))/$(TOP).lef \
  $(foreach corner,$(CORNERS),'&&' cp $(rev_dir.$(1))/abstract/$(TOP)_$(corner).lib $(rev_handoff.$(1))/$(TOP)_$(corner).lib \
    '&&' cp $(rev_spef.$(1)) $(rev_handoff.$(1))/$(TOP)_$(corner).spef) \
  $(foreach mode,$(MODES),'&&' $(rev_views.$(1)) SIGNOFF_MODE=$(mode) INPUT_DB=$(rev_dir.$(1))/final.odb SPEF=$(rev_spef.$(1)) \
    OUTPUT_SDC=$(rev_handoff.$(1))/$(TOP)_$(mode).sdc $(LAYOUT) $(FLOW_DIR)/handoff_sdc.tcl)
.PHONY: handoff
handoff: abstract
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_stage,a)

# checks of the placed design against the floorplan and scan targets. Past
# the spares stage the spare plan counts that stage's logic cells, since the
# clock tree and repair add cells after it; SPARES_USED names a list of the
# spare cells that a metal-only change connected
CHECK_STAGE ?= spares
SPARES_USED ?=
SPARE_STAGES := spares cts grt route fix final
check_spares_options = $(if $(filter $(1),$(SPARE_STAGES)),--spares-def $(2)/spares.def) $(if $(SPARES_USED),--used $(SPARES_USED))
.PHONY: check picture
check: $(CHECK_STAGE)
	@MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD_PYTHON) $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) \
	  --stage $(CHECK_STAGE) --floorplan $(LEVEL_DIR)/pins.def --placed $(LEVEL_DIR)/$(CHECK_STAGE).def \
	  $(call check_spares_options,$(CHECK_STAGE),$(LEVEL_DIR)) $(CHECK_OPTIONS) \
	  --json $(LEVEL_DIR)/$(CHECK_STAGE)/floorplan_check.json 2>&1 | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# the floorplan check must fail on each of a set of bad inputs made from
# the placed level
.PHONY: check_test
check_test: $(CHECK_STAGE)
	@mkdir -p $(LEVEL_DIR)/check_test
	@cd $(ROOT)/scripts && MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD_PYTHON) test_check_floorplan.py \
	  --level $(LEVEL) --stage $(CHECK_STAGE) --floorplan $(LEVEL_DIR)/pins.def --placed $(LEVEL_DIR)/$(CHECK_STAGE).def \
	  $(if $(filter $(CHECK_STAGE),$(SPARE_STAGES)),--spares-def $(LEVEL_DIR)/spares.def) \
	  --out $(LEVEL_DIR)/check_test 2>&1 | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# picture of the placed level with its spares, without the supply grid
picture: spares
	@PICTURE_DEF=$(LEVEL_DIR)/spares.def PICTURE=$(LEVEL_DIR)/$(LEVEL).png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/picture.tcl \
	  > $(LEVEL_DIR)/logs/picture.log 2>&1
	@echo "$(LEVEL)-picture: $(LEVEL_DIR)/$(LEVEL).png"

# picture of the routed level, without the supply grid
.PHONY: picture_routed
picture_routed: final
	@PICTURE_DEF=$(LEVEL_DIR)/final.def PICTURE=$(LEVEL_DIR)/$(LEVEL)_routed.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit $(FLOW_DIR)/picture.tcl \
	  > $(LEVEL_DIR)/logs/picture_routed.log 2>&1
	@echo "$(LEVEL)-picture_routed: $(LEVEL_DIR)/$(LEVEL)_routed.png"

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

include $(FLOW_DIR)/eco.mk
include $(FLOW_DIR)/metal.mk
include $(FLOW_DIR)/lp.mk

# level shorthands, such as ci-lane or detail-codebook
%-lane:
	@$(MAKE) --no-print-directory LEVEL=lane $*
%-codebook:
	@$(MAKE) --no-print-directory LEVEL=codebook $*
%-top:
	@$(MAKE) --no-print-directory LEVEL=top $*
%-codebook_compact:
	@$(MAKE) --no-print-directory LEVEL=codebook OUTLINE=compact $*
%-top_compact:
	@$(MAKE) --no-print-directory LEVEL=top OUTLINE=compact $*
%-codebook_lp:
	@$(MAKE) --no-print-directory LEVEL=codebook REVISION=d $*
%-codebook_compact_lp:
	@$(MAKE) --no-print-directory LEVEL=codebook OUTLINE=compact REVISION=d $*
%-top_lp:
	@$(MAKE) --no-print-directory LEVEL=top REVISION=d $*
%-top_compact_lp:
	@$(MAKE) --no-print-directory LEVEL=top OUTLINE=compact REVISION=d $*

