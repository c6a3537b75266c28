# Revision D: the codebook built again from revision D's sources, with its
# clock gates placed beside their loads, and the tops of revision C taken as
# they are on its views. Revisions A to C stay as they are; these write
# build/flow/LEVEL_lp/ and build/handoff/revision_d/LEVEL/.
ifeq ($(REVISION),d)
PLACE_SCRIPT := place_gates
PLACE_GATES_INPUTS := $(FLOW_DIR)/place_gates.tcl
# the gated registers need no load multiplexers, so revision D's netlist
# starts at 36% in revision B's outline against its 44%
CHECK_OPTIONS := $(if $(filter codebook,$(LEVEL)),--utilization 36)
endif

# the top's stages count its partitions' views as inputs
rev_dir.d = $(LEVEL_DIR)
rev_stage.d = $(call late_stage_run,$(1))
rev_views.d =
rev_netlist.d = $(NETLIST)
rev_spef.d = $(FINAL_SPEF)
rev_fast_libs.d = $(FAST_LIBS)
rev_typical_libs.d = $(TYPICAL_LIBS)
rev_macro_lefs.d = $(MACRO_LEFS)
rev_partition_gds.d = $(partition_gds)
rev_handoff.d = $(HANDOFF_DIR)
rev_view_inputs.d = $(MACRO_LIBS) $(FAST_MACRO_LIBS)
rev_abstract_inputs.d = $(MACRO_LIBS) $(FAST_MACRO_LIBS) $(TYPICAL_MACRO_LIBS)
rev_abstract_variables.d =

BASE_DIR := $(BUILD)/$(LEVEL)$(call outline_suffix,$(OUTLINE))
METAL_TOP_DIR := $(BASE_DIR)_metal
RELEASED_CODEBOOK_DIR := $(BUILD)/codebook$(call outline_suffix,$(OUTLINE))_eco

.PHONY: lp_partitions lp lp_final lp_gds lp_abstract lp_handoff lp_check lp_layout lp_views lp_equivalence lp_gate_timing

lp_partitions:
	@$(MAKE) --no-print-directory LEVEL=lane OUTLINE=frozen REVISION=a metal_abstract
	@$(MAKE) --no-print-directory LEVEL=codebook OUTLINE=$(OUTLINE) REVISION=d abstract

# The codebook's outline, pins and LEF view are revision B's, so the top's
# layout starts from revision C's, copied as it stands
lp: lp_partitions
	@$(MAKE) --no-print-directory LEVEL=$(LEVEL) OUTLINE=$(OUTLINE) REVISION=a metal_final
	@mkdir -p $(LEVEL_DIR)
	@$(call late_stage_run,lp) --inputs $(METAL_TOP_DIR)/final.odb $(METAL_TOP_DIR)/final.def \
	  --outputs $(LEVEL_DIR)/lp.odb $(LEVEL_DIR)/lp.def \
	  -- cp $(METAL_TOP_DIR)/final.odb $(LEVEL_DIR)/lp.odb '&&' cp $(METAL_TOP_DIR)/final.def $(LEVEL_DIR)/lp.def

# The fix stage's repair rounds on the copy, against revision D's views: the
# codebook's tree is deeper than revision B's behind its gates, so its pins'
# hold needs rise, and the top's paths into them may miss at FF. A top with
# no miss keeps revision C's database as it is
LP_CHAINS := $(BASE_DIR)_eco/eco/chains.txt
lp_fix: lp
	@mkdir -p $(LEVEL_DIR)/lp_fix
	@$(call fix_stage,lp_fix,lp,$(LP_CHAINS),$(rev_view_inputs.d))

lp_final: lp_fix
	@mkdir -p $(LEVEL_DIR)/final
	@$(call final_stage,d,$(LEVEL_DIR)/lp_fix.odb,$(rev_view_inputs.d))

lp_gds: lp_final
	@$(call gds_stage,d)

lp_abstract: lp_gds
	@mkdir -p $(LEVEL_DIR)/abstract
	@$(call abstract_stage,d)

lp_handoff: lp_abstract
	@mkdir -p $(HANDOFF_DIR)
	@$(call handoff_stage,d)

# floorplan and scan targets on the top's routed level
lp_check: lp_final
	@MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD_PYTHON) $(ROOT)/scripts/check_floorplan.py --level $(LEVEL) \
	  --stage final --floorplan $(BASE_DIR)/pins.def \
	  --placed $(LEVEL_DIR)/final.def $(call check_spares_options,final,$(BASE_DIR)) \
	  --json $(LEVEL_DIR)/final/floorplan_check.json 2>&1 | grep -v '^\[INFO' ; exit $${PIPESTATUS[0]}

# a top: revision C's die, rows and pins, and its cells where revision C put
# them but for the fix stage's repair, held to an ECO's bounds. The codebook:
# the die, rows, pins and SRAMs of the released codebook (revision B's)
lp_layout:
	@$(if $(partition_macros), \
	  python3 $(ROOT)/scripts/frozen_layout.py --start $(METAL_TOP_DIR)/final.def --changed $(LEVEL_DIR)/final.def \
	    --fill free --max-added 150 --max-removed 0 --max-moved 400, \
	  python3 $(ROOT)/scripts/frozen_layout.py --start $(RELEASED_CODEBOOK_DIR)/final.def --changed $(LEVEL_DIR)/final.def \
	    --fill free --kept '*u_ram.u_ram')

# the codebook's LEF view is the released one, byte for byte
lp_views:
	@cmp $(RELEASED_CODEBOOK_DIR)/abstract/$(TOP).lef $(LEVEL_DIR)/abstract/$(TOP).lef \
	  && echo "$(LEVEL_NAME)-lp_views: LEF view equal to $(RELEASED_CODEBOOK_DIR)/abstract/$(TOP).lef"

# equivalence of the routed codebook with revision D's RTL
lp_equivalence: final
	@$(call EQUIVALENCE_RUN,$(LEVEL_DIR)/final.v)

# the gates' enables, the SRAM pins behind them and the paths into the
# gated entries, in func mode at SS and FF on the routed codebook
lp_gate_timing: final
	@mkdir -p $(LEVEL_DIR)/final/gates
	@SIGNOFF_MODE=func INPUT_DEF=$(LEVEL_DIR)/final.def SPEF=$(FINAL_SPEF) REPORT=$(LEVEL_DIR)/final/gates/slow.txt \
	  $(OPENROAD) $(FLOW_DIR)/gate_timing.tcl > $(LEVEL_DIR)/final/gates/slow.log 2>&1
	@SIGNOFF_MODE=func LIBS="$(FAST_LIBS)" INPUT_DEF=$(LEVEL_DIR)/final.def SPEF=$(FINAL_SPEF) \
	  REPORT=$(LEVEL_DIR)/final/gates/fast.txt $(OPENROAD) $(FLOW_DIR)/gate_timing.tcl > $(LEVEL_DIR)/final/gates/fast.log 2>&1
	@echo "$(LEVEL_NAME)-lp_gate_timing: $(LEVEL_DIR)/final/gates/slow.txt and fast.txt"
