# equivalence of a mutated RTL copy with the frozen RTL
# The frozen copy is the reference. The mutated copy is synthesized with its
# registers kept and proved against it after the reset, since the checker takes
# a netlist only on the candidate side. Arguments: proof folder (real path,
# holding the copies frozen/ and mutated/), top, RTL folders, standard cell
# libraries, macro libraries, model sources, clocks, resets, reset cycles,
# and lines more for the job file where a proof needs them, each as key:value.
PROOF_THREADS ?= 4
PROOF_BUDGET ?= 1800
proof_list = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))
define MUTANT_PROOF_RUN
	rm -rf $(1)/in && mkdir -p $(1)/in
	cd $(1) && gatesyn ref --top $(2) --threads $(PROOF_THREADS) $(foreach lib,$(4) $(5),--lib $(lib)) \
	  --remove-port scan_out --findings in/findings.txt -o in/ref.v \
	  $(foreach dir,$(3),frozen/rtl/$(dir)/*.sv) $(6) > reference.log 2>&1
	cd $(1) && gatesyn --top $(2) --threads $(PROOF_THREADS) $(foreach lib,$(4) $(5),--lib $(lib)) \
	  --same-polarity --mem-max-bits 32768 --stages in/stages -o mutated.v \
	  $(foreach dir,$(3),mutated/rtl/$(dir)/*.sv) $(6) > synthesis.log 2>&1
	python3 $(PROOFS_ROOT)/flow/drop_ports.py --top $(2) --port scan_out $(1)/mutated.v $(1)/in/net.v
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(2)"; \
	  echo "verilog_design2_top: $(2)"; \
	  echo "liberty_files: [$(call proof_list,$(4) $(5))]"; \
	  echo "mode: reset"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(call proof_list,$(7))]"; \
	  $(if $(word 2,$(7)),echo "control_rule: off";) \
	  echo "reset: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(8),$(reset)=0)))}"; \
	  echo "reset_cycles: $(9)"; \
	  echo "constants: {scan_en: 0}"; \
	  $(foreach line,$(10),echo "$(subst :,: ,$(line))";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(PROOF_THREADS)"; \
	  echo "budget_wall_s: $(PROOF_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(1)/job.yaml
	cd $(1) && start=$$(date +%s); eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  echo "exit $$status after $$(( $$(date +%s) - start )) s" > $(1)/status.txt; \
	  grep -h "Verdict" $(1)/run.log | sed 's/^.*Verdict/Verdict/'; cat $(1)/status.txt; exit $$status
endef
comma := ,

# revision D's codebook against revision B's, each clock gate read as the
# enable of the registers behind it. The SRAM gates have no partner of their
# own in the reference (control-hazard), so the rule against clock pulses
# that the reference lacks is off; the gates are the kit's latch cells
LP_PROOF_OPTIONS := clock_gates:as_enables control_rule:off
