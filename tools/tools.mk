# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis: the script reads its settings from the environment
SYNTH_CMD = $(SYNTH) tools/synth.tcl

# Layout: one script a stage, run to its end
PNR_CMD = $(PNR) -no_splash -threads $(THREADS) -exit

# Simulation: cell and SRAM models, sources, then plusargs; four-state
SIM_RUN = $(SIM) sim --threads $(THREADS) --timescale $(BENCH_TIMESCALE) --top
SIM_CMD = $(SIM_RUN) $(BENCH_TOP)

# Gate-level simulation: the scripts in tests/ add the top, the files and the plusargs
GATESIM_CMD = $(SIM) sim --threads $(THREADS) --timescale $(BENCH_TIMESCALE) -nospecify

# Equivalence reference: the RTL read word by word, without the scan outputs, which only
# the layout drives
EQUIV_REF_CMD = $(SYNTH) ref --top $(DESIGN_TOP) --remove-port scan_out --threads $(THREADS) \
	$(addprefix --lib ,$(EQUIV_LIBS)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt

# Equivalence job, run in the real folder with its inputs one folder below
# Registers pair by their behaviour after both resets have been held, with scan held off.
# Both clocks count, so glitches and crossings are left to sign-off.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))]
mode: replace
coarse_cells: true
clock: ['clk', 'db_clk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, db_rst_n: 0}
reset_cycles: 4
threads: $(THREADS)
hints: ['in/stages']
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
endef
comma := ,
export EQUIV_JOB

# Let an x of the reference take any value where its findings name one
EQUIV_X_RULE = if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/findings.txt; \
	then echo "golden_x: dont_care"; else echo "golden_x: free"; fi
EQUIV_CMD = $(EQUIV) --config job.yaml

