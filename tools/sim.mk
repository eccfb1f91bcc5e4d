# SIMULATION
BUILD_ROOT ?= build
THREADS ?= 4
SIM_BUILD ?= $(BUILD_ROOT)/sim
SIM_PERIOD := 1.176
SIM_RUNS := workload resets flush wrap window training bist_tap bist_ahb backpressure same_cycle fill random
SIM_RTL ?= rtl/mdu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
SIM_MODELS := models/fakeram_256x64.v models/fakeregfile_128x64.v
SIM_CELLS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
  asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v)
SIM_BENCH := tb/mdu_fault_pkg.sv tb/mdu_ref_model.sv tb/mdu_tb.sv
# The memory models plant the bench's faults only with this define.
SIM_DEFINES := MDU_MACRO_FAULTS
SIM_FILES = $(SIM_RTL) $(SIM_MODELS) $(SIM_CELLS) $(SIM_BENCH)

# A run's last line decides, as in sign-off. Verilator's closing report lines start with "- ".
sim_verdict = grep -v "^- " $(1) | tail -n 1 | grep -qx "BENCH PASS"

.PHONY: sim sim-poppy xcheck

$(SIM_BUILD)/verilator/Vmdu_tb: $(SIM_FILES)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator --binary --timing -Wno-fatal --top-module mdu_tb -j $(THREADS) --build-jobs $(THREADS) \
	  $(addprefix -D,$(SIM_DEFINES)) -Mdir $(SIM_BUILD)/verilator \
	  $(SIM_FILES) > $(SIM_BUILD)/verilator/build.log 2>&1 || \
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
