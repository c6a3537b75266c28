# Revision C: a metal-only ECO on revision B's routed lane, whose spare
# cells take the change, and the tops on its views. Revisions A and B stay
# as they are; these write build/flow/LEVEL_metal/ and
# build/handoff/revision_c/LEVEL/.
METAL_SOURCES ?= $(ROOT)/build/metal/src
METAL_DIR := $(BUILD)/$(LEVEL_NAME)_metal
METAL_RTL_FILES := $(foreach dir,$(RTL_DIRS),$(sort $(wildcard $(METAL_SOURCES)/rtl/$(dir)/*.sv)))
METAL_NETLIST := $(METAL_DIR)/synth/netlist.v

# The lane's edit rewires spare cells; a top has none and takes the
# revision C lane with revision B's codebook
METAL_EDIT_lane := $(FLOW_DIR)/metal_edit_lane.tcl
METAL_EDIT := $(METAL_EDIT_$(LEVEL))
METAL_PARTITION.vqd_lane := lane_metal
METAL_PARTITION.vqd_codebook := $(call partition_dir,vqd_codebook)_eco
metal_partition_views := $(foreach macro,$(partition_macros),$(BUILD)/$(METAL_PARTITION.$(macro))/abstract/$(macro))
metal_partition_gds := $(foreach macro,$(partition_macros),$(BUILD)/$(METAL_PARTITION.$(macro))/final.gds)
METAL_LIBS := $(STD_LIBS) $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _slow.lib,$(metal_partition_views))
METAL_FAST_LIBS := $(FAST_STD_LIBS) $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _fast.lib,$(metal_partition_views))
METAL_TYPICAL_LIBS := $(TYPICAL_STD_LIBS) $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _typical.lib,$(metal_partition_views))
METAL_MACRO_LEFS := $(foreach macro,$(kit_macros),$(LEF_DIR)/$(macro).lef) $(addsuffix .lef,$(metal_partition_views))
metal_views = LIBS='"$(METAL_LIBS)"' FAST_LIBS='"$(METAL_FAST_LIBS)"' LEFS='"$(STD_LEFS) $(METAL_MACRO_LEFS)"'

metal_stage = $(STAGE) --name $(LEVEL_NAME)-metal_$(1) --stamp $(METAL_DIR)/$(1).stamp --log $(METAL_DIR)/logs/$(1).log \
  --variables $(SETTINGS) $(LATE_SETTINGS) ECO_MAX_MOVED ECO_REPAIR_ROUNDS ECO_REPAIR_OPTIONS ECO_HOLD_OPTIONS

rev_dir.c = $(METAL_DIR)
rev_stage.c = $(call metal_stage,$(1))
rev_views.c = $(metal_views)
rev_netlist.c = $(METAL_NETLIST)
rev_spef.c = $(METAL_DIR)/final/parasitics.spef
rev_fast_libs.c = $(METAL_FAST_LIBS)
rev_typical_libs.c = $(METAL_TYPICAL_LIBS)
rev_macro_lefs.c = $(METAL_MACRO_LEFS)
rev_partition_gds.c = $(metal_partition_gds)
rev_handoff.c = $(METAL_HANDOFF_DIR)
rev_view_inputs.c = $(METAL_LIBS) $(METAL_FAST_LIBS)
rev_abstract_inputs.c = $(METAL_LIBS) $(METAL_FAST_LIBS) $(METAL_TYPICAL_LIBS)
rev_abstract_variables.c =

.PHONY: metal_partitions metal_synth metal_reference metal metal_final metal_gds metal_abstract metal_handoff metal_check metal_equivalence metal_masks metal_layout

# a top takes the revision C lane and the revision B codebook
metal_partitions:
	@$(if $(partition_macros),$(MAKE) --no-print-directory LEVEL=lane OUTLINE=frozen metal_abstract && \
	  $(call partition_make,vqd_codebook) eco_abstract,true)

# the revised RTL through the same synthesis as revisions A and B, the
# reference of the equivalence checks
metal_synth:
	@test -n "$(METAL_RTL_FILES)" || { echo "$(LEVEL)-metal_synth: no RTL in $(METAL_SOURCES)/rtl (make metal-sources)"; exit 1; }
	@mkdir -p $(METAL_DIR)
	@OUT_DIR=$(METAL_DIR)/synth SDC_DIR=$(SDC_DIR) RTL_FILES='"$(METAL_RTL_FILES)"' $(STAGE) --name $(LEVEL_NAME)-metal_synth \
	  --stamp $(METAL_DIR)/synth.stamp --log $(METAL_DIR)/logs/synth.log \
	  --inputs $(METAL_RTL_FILES) $(SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(FLOW_DIR)/$(LEVEL).mk $(MACRO_LIBS) \
	  --variables STD_LIBS MACRO_LIBS SYNTH_DONT_USE BLACKBOXES LEAK_PRICE EFFORT THREADS \
	  --outputs $(METAL_NETLIST) \
	  -- $(SYNTHESIS)

# The reference netlist of the equivalence checks: revision C's changed
# registers' cones from its synthesis brought into revision B's routed
# netlist, as revision B's edit was made, and checked against that
# synthesis. The routed lane descends from revision A's synthesis through two
# ECOs, and its proof against revision C's own synthesis left four stage 3
# registers undecided, in logic that revision C doesn't touch
METAL_REFERENCE_DIR := $(METAL_DIR)/reference
metal_reference: metal_synth eco_final
	@mkdir -p $(METAL_REFERENCE_DIR)
	@$(call metal_stage,reference) --inputs $(ECO_DIR)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.odb $(METAL_NETLIST) \
	  $(FLOW_DIR)/eco_patch.py $(FLOW_DIR)/eco_edit.tcl \
	  --outputs $(METAL_REFERENCE_DIR)/edits.tcl $(METAL_REFERENCE_DIR)/eco.v \
	  -- python3 $(FLOW_DIR)/eco_patch.py plan --routed $(ECO_DIR)/final.v --def $(ECO_DIR)/final.def \
	     --revised $(METAL_NETLIST) --out $(METAL_REFERENCE_DIR) \
	  '&&' INPUT_DB=$(ECO_DIR)/final.odb ECO_EDITS=$(METAL_REFERENCE_DIR)/edits.tcl OUTPUT_DB=$(METAL_REFERENCE_DIR)/eco.odb \
	     OUTPUT_DEF=$(METAL_REFERENCE_DIR)/eco.def OUTPUT_VERILOG=$(METAL_REFERENCE_DIR)/eco.v $(LAYOUT) $(FLOW_DIR)/eco_edit.tcl \
	  '&&' python3 $(FLOW_DIR)/eco_patch.py check --edited $(METAL_REFERENCE_DIR)/eco.v --revised $(METAL_NETLIST)

# A partition's edit rewires spares on revision B's routed level and routes
# the nets whose pins changed; the session fails if any cell or fill cell of
# the base changed. A top takes revision B's routed level as it is, since a
# metal-only revision allows it no repair, and the final stage times it on
# the revision C views
metal_start = START_DB=$(ECO_DIR)/final.odb CHAIN_REPORT=$(ECO_DIR)/eco/chains.txt STAGE_DIR=$(METAL_DIR)/metal \
  $(LAYOUT) $(FLOW_DIR)/eco_start.tcl
metal_run = $(metal_views) INPUT_DB=$(ECO_DIR)/final.odb OUTPUT_DB=$(METAL_DIR)/metal.odb OUTPUT_DEF=$(METAL_DIR)/metal.def \
  STAGE_DIR=$(METAL_DIR)/metal NETLIST=$(METAL_NETLIST) START_DB=$(ECO_DIR)/final.odb CHAIN_REPORT=$(ECO_DIR)/eco/chains.txt
metal_prerequisites = $(if $(partition_macros),metal_partitions eco_final,metal_reference eco_final)
metal: $(metal_prerequisites)
	@mkdir -p $(METAL_DIR)/metal
	@$(call metal_stage,metal) --inputs $(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/eco/chains.txt $(METAL_EDIT) \
	  $(LATE_SHARED) $(FLOW_DIR)/metal.tcl $(FLOW_DIR)/eco_start.tcl $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/sram_access.tcl \
	  $(METAL_LIBS) $(METAL_FAST_LIBS) \
	  --outputs $(METAL_DIR)/metal.odb $(METAL_DIR)/metal.def \
	  -- $(if $(partition_macros), \
	    cp $(ECO_DIR)/final.odb $(METAL_DIR)/metal.odb '&&' cp $(ECO_DIR)/final.def $(METAL_DIR)/metal.def, \
	    $(metal_start) '&&' METAL_EDIT='"$(METAL_EDIT)"' $(metal_run) $(LAYOUT) $(FLOW_DIR)/metal.tcl)

# database, DEF and netlist of revision C, extracted and timed in each mode
# at each corner as the other revisions are
metal_final: metal
	@mkdir -p $(METAL_DIR)/final
	@$(call final_stage,c,$(METAL_DIR)/metal.odb,$(rev_view_inputs.c))

metal_gds: metal_final
	@$(call gds_stage,c)

metal_abstract: metal_gds
	@mkdir -p $(METAL_DIR)/abstract
	@$(call abstract_stage,c)

METAL_HANDOFF_DIR := $(ROOT)/build/handoff/revision_c/$(LEVEL_NAME)
metal_handoff: metal_abstract
	@mkdir -p $(METAL_HANDOFF_DIR)
	@$(call handoff_stage,c)

# floorplan, scan and spare targets on revision C's routed level, with the
# spares that its edit used
metal_check: metal_final
	@MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD_PYTHON) $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) \
	  --stage final --floorplan $(LEVEL_DIR)/pins.def --placed $(METAL_DIR)/final.def \
	  $(call check_spares_options,final,$(LEVEL_DIR)) $(if $(METAL_EDIT),--used $(METAL_DIR)/metal/used_spares.txt) \
	  --json $(METAL_DIR)/final/floorplan_check.json 2>&1 | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# equivalence of revision C's routed netlist with its RTL
metal_equivalence: private LEVEL_DIR := $(METAL_DIR)
metal_equivalence: private SYNTH_DIR := $(METAL_DIR)/synth
metal_equivalence: private RTL_FILES := $(METAL_RTL_FILES)
metal_equivalence: metal_final
	@$(call EQUIVALENCE_RUN,$(METAL_DIR)/final.v)

# die, rows, pins and every cell, fill and decap included, where revision
# B placed it: no cell added, removed, resized or moved
metal_layout: metal_final eco_final
	@python3 $(ROOT)/scripts/frozen_layout.py --start $(ECO_DIR)/final.def --changed $(METAL_DIR)/final.def \
	  --fill same --max-added 0 --max-removed 0 --max-moved 0 --max-resized 0

# every mask below the layers that a metal-only change may redraw is
# revision B's, shape for shape
metal_masks: metal_gds eco_gds
	@$(or $(PYTHON_EXE),python3) $(ROOT)/scripts/base_masks.py --start $(ECO_DIR)/final.gds --changed $(METAL_DIR)/final.gds \
	  --top $(TOP) --kind $(if $(partition_macros),top,partition)

# Probe of a spare flip-flop's metal join on the lane: revision C's edit,
# then a spare flip-flop joined to a clock leaf, the scan enable and a chain,
# routed in build/flow/lane_probe/ and held to revision B's base as
# revision C is. The scan shift reads it through a tree of its own, whose
# revision B chain report is the probe's. Nothing else reads the probe.
PROBE_DIR := $(BUILD)/$(LEVEL_NAME)_probe
PROBE_SCAN := $(BUILD)/$(LEVEL_NAME)_probe_scan
include $(ROOT)/tools/checks.mk
.PHONY: metal_probe
metal_probe:
	@$(MAKE) --no-print-directory metal_layout metal_masks LEVEL=$(LEVEL) OUTLINE=$(OUTLINE) METAL_DIR=$(PROBE_DIR) \
	  METAL_EDIT_$(LEVEL)="$(METAL_EDIT) $(FLOW_DIR)/probe_spare_flop.tcl"
	@for mode in $(MODES); do for corner in slow fast; do \
	  printf '%s %s: ' $$mode $$corner; cat $(PROBE_DIR)/final/$$mode/$$corner/summary.txt | tr '\n' ' '; echo; done; done
	@rm -rf $(PROBE_SCAN) && mkdir -p $(PROBE_SCAN)/flow/$(LEVEL_NAME)_eco/eco \
	  && ln -s $(PROBE_DIR) $(PROBE_SCAN)/flow/$(LEVEL_NAME)_metal \
	  && cp $(PROBE_DIR)/metal/chains.txt $(PROBE_SCAN)/flow/$(LEVEL_NAME)_eco/eco/chains.txt
	@python3 $(ROOT)/scripts/scan_shift.py --build $(PROBE_SCAN) --stage final --levels $(LEVEL) --revision c \
	  --work $(PROBE_SCAN)/scan_shift
