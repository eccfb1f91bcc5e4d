# SIMULATION
BUILD_ROOT ?= build
THREADS ?= 4
SIM_BUILD ?= $(BUILD_ROOT)/sim
SIM_PERIOD := 1.176
SIM_RUNS := workload resets flush wrap window training bist_tap bist_ahb backpressure same_cycle fill random
SIM_RTL ?= rtl/mdu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_CELLS := $(addprefix $(KIT_CELLS)/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
# Verilator evaluates two of the kit's DFFASRHQNx1 in series as one stage, which makes each
# reset synchronizer one edge short (check-cell-models). Its runs take the project's own
# models of the kit's sequential cells instead, and the kit's combinational ones.
SIM_CELLS_VERILATOR := models/mdu_seq_cells.v $(filter-out %_SEQ_RVT_TT_220101.v,$(SIM_CELLS))
SIM_BENCH := tb/mdu_fault_pkg.sv tb/mdu_ref_model.sv tb/mdu_tb.sv
# The memory models plant the bench's faults only with this define.
SIM_DEFINES := MDU_MACRO_FAULTS
# SIM_SRC names a patched copy of the sources, such as a later release's.
SIM_SRC ?= .
SIM_SOURCES = $(addprefix $(SIM_SRC)/,$(SIM_RTL) $(SIM_MODELS))
SIM_FILES = $(SIM_SOURCES) $(SIM_CELLS) $(addprefix $(SIM_SRC)/,$(SIM_BENCH))
SIM_FILES_VERILATOR = $(SIM_SOURCES) $(SIM_CELLS_VERILATOR) $(addprefix $(SIM_SRC)/,$(SIM_BENCH))

# A run's last line decides, as in sign-off. Verilator's closing report lines start with "- ".
sim_verdict = grep -v "^- " $(1) | tail -n 1 | grep -qx "BENCH PASS"

.PHONY: sim sim-poppy xcheck check-cell-models check-cell-models-mutants

$(SIM_BUILD)/verilator/Vmdu_tb: $(SIM_FILES_VERILATOR)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --top-module mdu_tb -j $(THREADS) --build-jobs $(THREADS) \
	  $(addprefix -D,$(SIM_DEFINES)) -Mdir $(SIM_BUILD)/verilator \
	  $(SIM_FILES_VERILATOR) > $(SIM_BUILD)/verilator/build.log 2>&1 || \
	  { grep -m 20 "%Error" $(SIM_BUILD)/verilator/build.log; exit 1; }

sim: $(SIM_BUILD)/verilator/Vmdu_tb
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_BUILD)/verilator/$$run.log; start=$$(date +%s.%N); \
	  $(SIM_BUILD)/verilator/Vmdu_tb $$( [ $$run = random ] && echo "+test=random +seed=1" || echo "+test=$$run" ) \
	    +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  if $(call sim_verdict,$$log); then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf "%-14s %s %6.2f s\n" $$run $$verdict $$(echo "$$end - $$start" | bc); \
	done; \
	printf "%-14s %6.2f s\n" total $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	grep -h "^FIGURE" $(SIM_BUILD)/verilator/workload.log; \
	exit $$failed

$(SIM_BUILD)/poppy/files.f: $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/poppy
	@printf "%s\n" $(SIM_FILES) > $@

sim-poppy: $(SIM_BUILD)/poppy/files.f
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_BUILD)/poppy/$$run.log; start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_BUILD)/poppy/files.f $(addprefix -D ,$(SIM_DEFINES)) --top mdu_tb --threads 1 --seed 1 \
	    --cache $(SIM_BUILD)/poppy/cache \
	    $$( [ $$run = random ] && echo "+test=random +seed=1" || echo "+test=$$run" ) \
	    +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; end=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  printf "%-14s %s %6.2f s\n" $$run $$verdict $$(echo "$$end - $$start" | bc); \
	done; \
	exit $$failed

# RESET CHECK
# After each reset no control output of mdu_top may be unknown. XCHECK_RTL lets a damaged copy of the
# RTL stand in, to see the check fail.
XCHECK_RTL ?= $(SIM_RTL)

xcheck:
	@mkdir -p $(SIM_BUILD)/xcheck
	@printf "%s\n" $(XCHECK_RTL) $(SIM_MODELS) $(SIM_CELLS) tb/mdu_xcheck_tb.sv > $(SIM_BUILD)/xcheck/files.f
	poppy sim -f $(SIM_BUILD)/xcheck/files.f --top mdu_xcheck_tb --threads 1 --seed 1 \
	  +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/xcheck/xcheck.log 2>&1; \
	  status=$$?; tail -n 3 $(SIM_BUILD)/xcheck/xcheck.log; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(SIM_BUILD)/xcheck/xcheck.log

# CELL MODELS
# The kit cells that the RTL instantiates, in each simulator with the models its RTL runs
# use: the project's sequential models in Verilator, the kit's in Poppy, with and without
# specify blocks (the netlist checks run without).
CELL_BUILD := $(SIM_BUILD)/cells
CELL_BENCH := tb/mdu_cell_tb.sv
cell_verdict = grep -v "^- " $(1) | tail -n 1 | grep -qx "BENCH PASS"

check-cell-models:
	@rm -rf $(CELL_BUILD) && mkdir -p $(CELL_BUILD)
	@failed=0; \
	verilator --binary --timing -Wno-fatal --top-module mdu_cell_tb -Mdir $(CELL_BUILD)/verilator \
	  $(SIM_CELLS_VERILATOR) $(CELL_BENCH) > $(CELL_BUILD)/verilator_build.log 2>&1 && \
	  $(CELL_BUILD)/verilator/Vmdu_cell_tb > $(CELL_BUILD)/verilator.log 2>&1; \
	if $(call cell_verdict,$(CELL_BUILD)/verilator.log); then echo "cell models verilator: PASS"; \
	  else echo "cell models verilator: FAIL"; grep "CELL MISS" $(CELL_BUILD)/verilator.log; failed=1; fi; \
	for variant in specify nospecify; do \
	  poppy sim $$( [ $$variant = nospecify ] && echo -nospecify ) --threads 1 --seed 1 $(SIM_CELLS) $(CELL_BENCH) \
	    --top mdu_cell_tb > $(CELL_BUILD)/poppy_$$variant.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && $(call cell_verdict,$(CELL_BUILD)/poppy_$$variant.log); then \
	    echo "cell models poppy $$variant: PASS"; \
	  else echo "cell models poppy $$variant: FAIL"; grep "CELL MISS" $(CELL_BUILD)/poppy_$$variant.log; failed=1; fi; \
	done; exit $$failed

# The check must fail on the kit's sequential models in Verilator, at the synchronizer, and on
# the project's clock gate model with its latch open on the high phase of the clock.
check-cell-models-mutants:
	@rm -rf $(CELL_BUILD)/mutants && mkdir -p $(CELL_BUILD)/mutants
	@sed 's/if (!CLK) enable_latch/if (CLK) enable_latch/' models/mdu_seq_cells.v > $(CELL_BUILD)/mutants/gate_open_high.v
	@cmp -s models/mdu_seq_cells.v $(CELL_BUILD)/mutants/gate_open_high.v && \
	  { echo "cell model mutants: FAIL, the clock gate mutant is unchanged"; exit 1; } || true
	@failed=""; \
	for mutant in kit_sequential gate_open_high; do \
	  if [ $$mutant = kit_sequential ]; then cells="$(SIM_CELLS)"; expect="synchronizer output after the first edge"; \
	  else cells="$(CELL_BUILD)/mutants/gate_open_high.v $(filter-out %_SEQ_RVT_TT_220101.v,$(SIM_CELLS))"; \
	    expect="clock gate at edge"; fi; \
	  verilator --binary --timing -Wno-fatal --top-module mdu_cell_tb -Mdir $(CELL_BUILD)/mutants/$$mutant \
	    $$cells $(CELL_BENCH) > $(CELL_BUILD)/mutants/$$mutant.build.log 2>&1 && \
	    $(CELL_BUILD)/mutants/$$mutant/Vmdu_cell_tb > $(CELL_BUILD)/mutants/$$mutant.log 2>&1; \
	  if $(call cell_verdict,$(CELL_BUILD)/mutants/$$mutant.log) || \
	      ! grep -q "CELL MISS $$expect" $(CELL_BUILD)/mutants/$$mutant.log; then failed="$$failed $$mutant"; \
	  else echo "$$mutant: $$(grep -c 'CELL MISS' $(CELL_BUILD)/mutants/$$mutant.log) cases missed, first:" \
	    "$$(grep -m1 'CELL MISS' $(CELL_BUILD)/mutants/$$mutant.log)"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "cell model mutants: FAIL, not caught:$$failed"; exit 1; fi; \
	echo "cell model mutants: PASS, the check failed on both"
