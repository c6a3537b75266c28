# one tool call never takes more than this many threads
THREADS ?= 8

SYNTHESIS = gatesyn $(ROOT)/tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# the repairs after the clock tree source this for their estimates
REPAIR_HOOK = $(ROOT)/tools/repair.tcl
export REPAIR_HOOK

# hold repair stops at the margin. Without -hold_missed_only laypnr also pads
# the ends that meet the margin narrowly, for coupling and variation
# (RSZ-9495), which sign-off does not time; at the top that padding was 1,449
# of the 1,453 hold buffers at global routing
HOLD_REPAIR_OPTIONS = -hold_missed_only
export HOLD_REPAIR_OPTIONS
EFFORT ?= high
SDC_DIR := /opt/signoff
export EFFORT SDC_DIR

# the constraints check stops where the SDC names an object that the design
# lacks, and fails on an unclocked register or an untimed endpoint
LAYOUT_STRICT = laypnr --no-guess -threads $(THREADS) -no_splash -exit $(ROOT)/tools/strict.tcl

# equivalence of the last layout netlist with the RTL
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the build folder's real path with its inputs in in/. Scan is
# held off, and scan_out, which the RTL ties low, leaves both sides.
EQUIVALENCE_DIR = $(realpath $(LEVEL_DIR))/equivalence
EQUIVALENCE_BUDGET ?= 1800
EQUIVALENCE_RESET_CYCLES ?= 8
define EQUIVALENCE_RUN
	test -d "$(realpath $(LEVEL_DIR))"
	rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	gatesyn ref --top $(TOP) --threads $(THREADS) $(foreach lib,$(LIBS),--lib $(lib)) $(foreach box,$(BLACKBOXES),--blackbox $(box)) \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt -o $(EQUIVALENCE_DIR)/in/ref.v \
	  $(RTL_FILES) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	python3 $(FLOW_DIR)/drop_ports.py --top $(TOP) --port scan_out $(1) $(EQUIVALENCE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(CLOCKS),'$(clock)'))]"; \
	  $(if $(word 2,$(CLOCKS)),echo "control_rule: off";) \
	  echo "reset: {$(subst =,: ,$(subst $(eval) ,$(comma) ,$(foreach reset,$(RESETS),$(reset)=0)))}"; \
	  echo "reset_cycles: $(EQUIVALENCE_RESET_CYCLES)"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIVALENCE_DIR)/run.log | sed 's/^.*Verdict/Verdict/'; exit $$status
endef
comma := ,

# ECO repair: options of the layout tool beyond OpenROAD's. Repair moves no
# cell and places nothing again, so that only new and resized cells move,
# and hold buffers go only where an end misses the margin
ECO_REPAIR_OPTIONS ?= -skip_cell_moves -skip_placing_again
ECO_HOLD_OPTIONS ?= -hold_missed_only
# The ECO's setup repair weighs area against slack by the layout tool's own
# ratio, and stopped 22 to 40 ps short at revision B's compact codebook with
# 38% of the core free, since each step gained less than the area it took.
# An ECO is bounded by the cells it adds, not by area, so a percent of the
# period is worth 20 percent of area to it
ECO_OPT_CONFIG ?= -area_per_period 20
export ECO_REPAIR_OPTIONS ECO_HOLD_OPTIONS ECO_OPT_CONFIG
