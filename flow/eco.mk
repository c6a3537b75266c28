# Revision B: each partition's ECO on its routed revision A, and the top on
# the ECO partitions' views. Revision A's stages stay as they are; these
# write build/flow/LEVEL_eco/ and build/handoff/revision_b/LEVEL/, where
# LEVEL carries the outline as in revision A.
ECO_SOURCES ?= $(ROOT)/build/eco/src
ECO_DIR := $(BUILD)/$(LEVEL_NAME)_eco
ECO_RTL_FILES := $(foreach dir,$(RTL_DIRS),$(sort $(wildcard $(ECO_SOURCES)/rtl/$(dir)/*.sv)))
ECO_NETLIST := $(ECO_DIR)/synth/netlist.v

# The logic edit of a partition is a stage of its own, whose database the
# ECO starts from. ECO_EDIT_lane or ECO_EDIT_codebook can name Tcl edits to
# source on revision A's database in its place; the top's RTL does not
# change, so it has no edit.
ECO_EDIT_DIR := $(ECO_DIR)/edit
ECO_EDIT := $(ECO_EDIT_$(LEVEL))
# A level with partitions has no edit: it takes their revision B views
ifneq ($(ECO_EDIT),)
ECO_START := final
ECO_INPUT_DB := $(LEVEL_DIR)/final.odb
else ifneq ($(partition_macros),)
ECO_START := eco_partitions final
ECO_INPUT_DB := $(LEVEL_DIR)/final.odb
else
ECO_START := eco_edit
ECO_INPUT_DB := $(ECO_EDIT_DIR)/eco.odb
endif

# at most 150 cells added and 400 moved in each partition; legalization frees
# neighbours of the new cells only up to the second bound
ECO_MAX_ADDED := 150
ECO_MAX_MOVED := 400
ECO_REPAIR_ROUNDS := 3
export ECO_MAX_MOVED ECO_REPAIR_ROUNDS

# views of the revision B partitions, where the level has any
eco_partition_views := $(foreach macro,$(partition_macros),$(BUILD)/$(call partition_dir,$(macro))_eco/abstract/$(macro))
eco_partition_gds := $(foreach macro,$(partition_macros),$(BUILD)/$(call partition_dir,$(macro))_eco/final.gds)
ECO_LIBS := $(STD_LIBS) $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _slow.lib,$(eco_partition_views))
ECO_FAST_LIBS := $(FAST_STD_LIBS) $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _fast.lib,$(eco_partition_views))
ECO_TYPICAL_LIBS := $(TYPICAL_STD_LIBS) $(foreach macro,$(kit_macros),$(LIB_DIR)/$(macro).lib) $(addsuffix _typical.lib,$(eco_partition_views))
ECO_MACRO_LEFS := $(foreach macro,$(kit_macros),$(LEF_DIR)/$(macro).lef) $(addsuffix .lef,$(eco_partition_views))
eco_views = LIBS='"$(ECO_LIBS)"' FAST_LIBS='"$(ECO_FAST_LIBS)"' LEFS='"$(STD_LEFS) $(ECO_MACRO_LEFS)"'

eco_stage = $(STAGE) --name $(LEVEL_NAME)-eco_$(1) --stamp $(ECO_DIR)/$(1).stamp --log $(ECO_DIR)/logs/$(1).log \
  --variables $(SETTINGS) $(LATE_SETTINGS) ECO_MAX_MOVED ECO_REPAIR_ROUNDS ECO_REPAIR_OPTIONS ECO_HOLD_OPTIONS ECO_OPT_CONFIG
eco_layout_run = $(eco_views) INPUT_DB=$(1) OUTPUT_DB=$(ECO_DIR)/$(2).odb OUTPUT_DEF=$(ECO_DIR)/$(2).def \
  STAGE_DIR=$(ECO_DIR)/$(2) NETLIST=$(ECO_NETLIST) $(LAYOUT) $(FLOW_DIR)/$(2).tcl

.PHONY: eco_partitions eco_synth eco_edit eco eco_final eco_gds eco_abstract eco_handoff

# a level with partitions takes their revision B views
eco_partitions:
	@$(foreach macro,$(partition_macros),$(call partition_make,$(macro)) eco_abstract &&) true

# the patched RTL through the same synthesis script and settings as
# revision A
eco_synth:
	@test -n "$(ECO_RTL_FILES)" || { echo "$(LEVEL)-eco_synth: no RTL in $(ECO_SOURCES)/rtl (make eco-sources)"; exit 1; }
	@mkdir -p $(ECO_DIR)
	@OUT_DIR=$(ECO_DIR)/synth SDC_DIR=$(SDC_DIR) RTL_FILES='"$(ECO_RTL_FILES)"' $(STAGE) --name $(LEVEL_NAME)-eco_synth \
	  --stamp $(ECO_DIR)/synth.stamp --log $(ECO_DIR)/logs/synth.log \
	  --inputs $(ECO_RTL_FILES) $(SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/tools.mk $(FLOW_DIR)/$(LEVEL).mk $(MACRO_LIBS) \
	  --variables STD_LIBS MACRO_LIBS SYNTH_DONT_USE BLACKBOXES LEAK_PRICE EFFORT THREADS \
	  --outputs $(ECO_NETLIST) \
	  -- $(SYNTHESIS)

# the logic edit: the changed registers' fan-in cones of the revised
# netlist brought into the routed netlist, what is left dead swept, the
# edit made on revision A's database and the edited netlist checked against
# the revised one
eco_edit: eco_synth final
	@mkdir -p $(ECO_EDIT_DIR)
	@$(call eco_stage,edit) --inputs $(LEVEL_DIR)/final.v $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.odb $(ECO_NETLIST) \
	  $(FLOW_DIR)/eco_patch.py $(FLOW_DIR)/eco_edit.tcl \
	  --outputs $(ECO_EDIT_DIR)/edits.tcl $(ECO_EDIT_DIR)/eco.odb $(ECO_EDIT_DIR)/eco.v \
	  -- python3 $(FLOW_DIR)/eco_patch.py plan --routed $(LEVEL_DIR)/final.v --def $(LEVEL_DIR)/final.def \
	     --revised $(ECO_NETLIST) --out $(ECO_EDIT_DIR) \
	  '&&' INPUT_DB=$(LEVEL_DIR)/final.odb ECO_EDITS=$(ECO_EDIT_DIR)/edits.tcl OUTPUT_DB=$(ECO_EDIT_DIR)/eco.odb \
	     OUTPUT_DEF=$(ECO_EDIT_DIR)/eco.def OUTPUT_VERILOG=$(ECO_EDIT_DIR)/eco.v $(LAYOUT) $(FLOW_DIR)/eco_edit.tcl \
	  '&&' python3 $(FLOW_DIR)/eco_patch.py check --edited $(ECO_EDIT_DIR)/eco.v --revised $(ECO_NETLIST)

# the edit placed with every other cell held, new flip-flops on their clock
# gate's leaves and on the chains, setup and hold repaired, the changed nets
# routed again and the rows filled; floorplan, pins, macros, grid and clock
# tree stay as revision A built them. A first session records revision A's
# level, which the ECO session compares with. The ECO times the func and
# shift modes, as sign-off does: the flow mode leaves scan_en free and so
# times the scan ports' setup at the functional clock, which the func mode
# cuts and the shift mode times at its own slow clock
eco: $(ECO_START)
	@mkdir -p $(ECO_DIR)/eco
	@$(call eco_stage,eco) --inputs $(LEVEL_DIR)/final.odb $(ECO_INPUT_DB) $(ECO_EDIT) $(LEVEL_DIR)/scan_stitch/chains.txt \
	  $(LEVEL_DIR)/final/func/slow/summary.txt $(LEVEL_DIR)/final/func/fast/summary.txt \
	  $(LEVEL_DIR)/final/shift/fast/summary.txt $(LATE_SHARED) \
	  $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_start.tcl $(FLOW_DIR)/eco_procs.tcl $(FLOW_DIR)/sram_access.tcl $(ECO_LIBS) $(ECO_FAST_LIBS) \
	  --outputs $(ECO_DIR)/eco.odb $(ECO_DIR)/eco.def $(ECO_DIR)/eco/summary.txt $(ECO_DIR)/eco/chains.txt \
	  -- START_DB=$(LEVEL_DIR)/final.odb CHAIN_REPORT=$(LEVEL_DIR)/scan_stitch/chains.txt STAGE_DIR=$(ECO_DIR)/eco \
	     $(LAYOUT) $(FLOW_DIR)/eco_start.tcl \
	  '&&' SIGNOFF_MODE=func ECO_EDIT='"$(ECO_EDIT)"' START_DB=$(LEVEL_DIR)/final.odb CHAIN_REPORT=$(LEVEL_DIR)/scan_stitch/chains.txt \
	     REFERENCE_SLOW=$(LEVEL_DIR)/final/func/slow/summary.txt REFERENCE_FAST=$(LEVEL_DIR)/final/func/fast/summary.txt \
	     REFERENCE_SHIFT_FAST=$(LEVEL_DIR)/final/shift/fast/summary.txt \
	     $(call eco_layout_run,$(ECO_INPUT_DB),eco)

# database, DEF and netlist of revision B, then its wires extracted with
# the kit's rules and timed in each mode at each corner, as for revision A;
# a partition's frozen table is written from the ECO's own change list
ECO_SPEF := $(ECO_DIR)/final/parasitics.spef
eco_frozen_table = $(if $(partition_macros),,$(ECO_DIR)/frozen.toml)
eco_frozen_command = $(if $(partition_macros),,'&&' python3 $(FLOW_DIR)/eco_frozen.py --start build/flow/$(LEVEL_NAME)/final.def \
  --changes $(ECO_DIR)/eco/changes.txt --new-flops $(ECO_EDIT_DIR)/new_flops.tsv --out $(ECO_DIR)/frozen.toml)
eco_final: eco
	@mkdir -p $(ECO_DIR)/final
	@$(call final_stage,b,$(ECO_DIR)/eco.odb,$(FLOW_DIR)/eco_frozen.py $(rev_view_inputs.b),$(eco_frozen_table),$(eco_frozen_command))

# the top's GDS merges the revision B partitions
eco_gds: eco_final
	@$(call gds_stage,b)

# views of revision B, one corner a session, from constraints without the
# clock port's driving cell, as for revision A
eco_abstract: eco_gds
	@mkdir -p $(ECO_DIR)/abstract
	@$(call abstract_stage,b)

# hand-off views of revision B
ECO_HANDOFF_DIR := $(ROOT)/build/handoff/revision_b/$(LEVEL_NAME)
.PHONY: eco_handoff
eco_handoff: eco_abstract
	@mkdir -p $(ECO_HANDOFF_DIR)
	@$(call handoff_stage,b)

# floorplan and scan targets on revision B's routed level
.PHONY: eco_check
eco_check: eco_final
	@MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD_PYTHON) $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) \
	  --stage final --floorplan $(LEVEL_DIR)/pins.def --placed $(ECO_DIR)/final.def \
	  $(call check_spares_options,final,$(LEVEL_DIR)) \
	  --json $(ECO_DIR)/final/floorplan_check.json 2>&1 | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# die, rows, pins and cell places against revision A's routed level, at
# the ECO's bounds on added and moved cells; its cells take fill and decap
# sites, and removed and resized cells are counted
.PHONY: eco_layout
eco_layout: eco_final
	@python3 $(ROOT)/scripts/frozen_layout.py --start $(LEVEL_DIR)/final.def --changed $(ECO_DIR)/final.def \
	  --fill free --max-added $(ECO_MAX_ADDED) --max-moved $(ECO_MAX_MOVED)

# equivalence of revision B's routed netlist with the patched RTL, by the
# same job as revision A's
.PHONY: eco_equivalence
eco_equivalence: private LEVEL_DIR := $(ECO_DIR)
eco_equivalence: private SYNTH_DIR := $(ECO_DIR)/synth
eco_equivalence: private RTL_FILES := $(ECO_RTL_FILES)
eco_equivalence: eco_final
	@$(call EQUIVALENCE_RUN,$(ECO_DIR)/final.v)
