PROOFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(PROOFS_ROOT)/tools/proofs.mk

PROOF_BUILD ?= $(PROOFS_ROOT)/build/mutant-proofs

# the real path of the build folder, which may be a link
proof_folder = $(or $(shell mkdir -p $(PROOF_BUILD) && realpath $(PROOF_BUILD)),$(error no folder $(PROOF_BUILD)))/$(1)
PROOF_PLATFORM ?= /opt/orfs/flow/platforms/asap7
proof_lib_dir := $(PROOF_PLATFORM)/lib/NLDM
PROOF_STD_LIBS := $(proof_lib_dir)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                  $(proof_lib_dir)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
                  $(proof_lib_dir)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
                  $(proof_lib_dir)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
                  $(proof_lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# survivors that the ports can't show, each a patch in tb/mutants that a copy
# of rtl/ takes; a patch NAME.frozen.patch, where there is one, changes only
# the structure of the frozen copy
PROOFS := vqd_top_105 vqd_lane_16 vqd_codebook_91

# a mutant that changes the outputs, on which the proof must fail
PROOF_CONTROL := vqd_lane_101

# SRAMs are boxes compared at their pins. A mutant that changes a RAM's pins
# needs that RAM's model, which a patch of both copies binds under the model's
# name with _model added, so that the other RAMs stay boxes.
proof_top.vqd_top_105 := vqd_codebook
proof_dirs.vqd_top_105 := common codebook
proof_macros.vqd_top_105 := $(proof_lib_dir)/fakeram_256x128.lib
proof_models.vqd_top_105 := fakeram_256x128
proof_clocks.vqd_top_105 := clk_core
proof_resets.vqd_top_105 := rst_core_n
proof_cycles.vqd_top_105 := 3

proof_top.vqd_lane_101 := vqd_lane
proof_dirs.vqd_lane_101 := common lane
proof_macros.vqd_lane_101 := $(proof_lib_dir)/fakeregfile_128x64.lib
proof_models.vqd_lane_101 :=
proof_clocks.vqd_lane_101 := clk_core
proof_resets.vqd_lane_101 := rst_core_n
proof_cycles.vqd_lane_101 := 3

# whole top, for mutants that only the other units rule out
proof_top_settings = $(eval proof_top.$(1) := vqd_top) \
  $(eval proof_dirs.$(1) := common lane codebook top) \
  $(eval proof_macros.$(1) := $(proof_lib_dir)/fakeregfile_128x64.lib $(proof_lib_dir)/fakeram_256x128.lib) \
  $(eval proof_models.$(1) :=) \
  $(eval proof_clocks.$(1) := clk_core clk_fab) \
  $(eval proof_resets.$(1) := rst_core_n rst_fab_n) \
  $(eval proof_cycles.$(1) := 24)
$(call proof_top_settings,vqd_lane_16)
$(call proof_top_settings,vqd_codebook_91)

.PHONY: mutant-proofs mutant-proofs-self-test

# outside CI; each proof takes up to half an hour
mutant-proofs: $(addprefix mutant-proof-,$(PROOFS))

mutant-proof-%:
	test -f $(PROOFS_ROOT)/tb/mutants/$*.patch
	rm -rf $(call proof_folder,$*) && mkdir -p $(call proof_folder,$*)/frozen $(call proof_folder,$*)/mutated
	cp -r $(PROOFS_ROOT)/rtl $(call proof_folder,$*)/frozen/
	cp -r $(PROOFS_ROOT)/rtl $(call proof_folder,$*)/mutated/
	if [ -f $(PROOFS_ROOT)/tb/mutants/$*.frozen.patch ]; then \
	  patch -p1 -s -d $(call proof_folder,$*)/frozen < $(PROOFS_ROOT)/tb/mutants/$*.frozen.patch; fi
	patch -p1 -s -d $(call proof_folder,$*)/mutated < $(PROOFS_ROOT)/tb/mutants/$*.patch
	$(foreach model,$(proof_models.$*),sed 's/^module $(model) /module $(model)_model /' $(PROOFS_ROOT)/models/$(model).sv \
	  > $(call proof_folder,$*)/$(model)_model.sv &&) true
	$(call MUTANT_PROOF_RUN,$(call proof_folder,$*),$(proof_top.$*),$(proof_dirs.$*),$(PROOF_STD_LIBS),$(proof_macros.$*),$(foreach model,$(proof_models.$*),$(call proof_folder,$*)/$(model)_model.sv),$(proof_clocks.$*),$(proof_resets.$*),$(proof_cycles.$*))

# the control mutant must end as a difference, not as a pass or an undecided run
mutant-proofs-self-test:
	$(MAKE) -C $(PROOFS_ROOT) mutant-proof-$(PROOF_CONTROL); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "mutant proof passed on $(PROOF_CONTROL), which changes the outputs"; exit 1; fi
	grep -q "^exit 1 " $(call proof_folder,$(PROOF_CONTROL))/status.txt
	echo "mutant proof fails on $(PROOF_CONTROL) as it must"

# revision D's codebook RTL equal to revision B's, its clock gates taken as
# enables and its SRAMs as boxes compared at their pins. A box's clock pin
# can't be read as an enable, so the reference copy takes revision D's gate
# on each SRAM's clock, whose enable is the SRAM's own ce_in: the SRAM does
# nothing on an edge without ce_in, so the gate changes no state of it
LP_PROOF_REFERENCE ?= $(PROOFS_ROOT)/build/eco/src
LP_PROOF_SOURCES ?= $(PROOFS_ROOT)/build/lp/src
.PHONY: lp-equivalence
lp-equivalence:
	test -d $(LP_PROOF_REFERENCE)/rtl/codebook && test -d $(LP_PROOF_SOURCES)/rtl/codebook
	rm -rf $(call proof_folder,lp) && mkdir -p $(call proof_folder,lp)/frozen $(call proof_folder,lp)/mutated
	cp -r $(LP_PROOF_REFERENCE)/rtl $(call proof_folder,lp)/frozen/
	cp -r $(LP_PROOF_SOURCES)/rtl $(call proof_folder,lp)/mutated/
	patch -p1 -s -d $(call proof_folder,lp)/frozen < $(PROOFS_ROOT)/tb/proofs/codebook_gating.reference.patch
	$(call MUTANT_PROOF_RUN,$(call proof_folder,lp),vqd_codebook,common codebook,$(PROOF_STD_LIBS),$(proof_lib_dir)/fakeram_256x128.lib,,clk_core,rst_core_n,3,$(LP_PROOF_OPTIONS))

# the proof must end as a difference on a copy whose queue entry gate is
# tied open, not as a pass or an undecided run
LP_PROOF_BAD := $(PROOFS_ROOT)/build/lp-proof-bad/src
.PHONY: lp-equivalence-self-test
lp-equivalence-self-test:
	rm -rf $(LP_PROOF_BAD) && mkdir -p $(LP_PROOF_BAD) && cp -r $(LP_PROOF_SOURCES)/rtl $(LP_PROOF_BAD)/
	patch -p1 -s -d $(LP_PROOF_BAD) < $(PROOFS_ROOT)/tb/gating_open/entry_gate.patch
	$(MAKE) -C $(PROOFS_ROOT) lp-equivalence LP_PROOF_SOURCES=$(LP_PROOF_BAD); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "revision D proof passed with an entry gate tied open"; exit 1; fi
	grep -q "^exit 1 " $(call proof_folder,lp)/status.txt
	echo "revision D proof fails with an entry gate tied open, as it must"
