# OWN CHECKS
CHECK_DIR := $(BUILD_ROOT)/checks
SIGNOFF_DIR := $(BUILD_ROOT)/signoff
CHECK_PYTHON := python3
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# Flat timing and shift power run in laypnr, which reads the whole hierarchy with its
# parasitics in well under a minute, where sta takes several.
CHECK_PNR = laypnr -exit -no_splash -threads $(THREADS)

.PHONY: own-checks check-scan check-slvt check-ir-peak check-flat-timing check-floorplans check-reset check-bist

# Every check leaves one line in $(CHECK_DIR)/NAME.txt (name, figure, limit, verdict, note), also
# when its inputs are missing, and own-checks fails if any line says FAIL.
OWN_RESULTS := scan.txt slvt.txt ir_peak.txt flat_timing.txt floorplan.txt reset.txt bist.txt

own-checks:
	-@$(CHECK_MAKE) check-scan
	-@$(CHECK_MAKE) check-slvt
	-@$(CHECK_MAKE) check-ir-peak
	-@$(CHECK_MAKE) check-flat-timing
	-@$(CHECK_MAKE) check-floorplans
	-@$(CHECK_MAKE) check-reset
	-@$(CHECK_MAKE) check-bist
	@cd $(CHECK_DIR) && cat $(OWN_RESULTS)
	@cd $(CHECK_DIR) && ! grep -q -w FAIL $(OWN_RESULTS)

# SCAN SHIFT
# The testbench also dumps the activity of its last shift cycles for the shift power.
SCAN_INPUTS ?=
SCAN_SIMULATE = poppy sim -nospecify --threads $(THREADS) -f {files} --top {top}

check-scan:
	@rm -f $(CHECK_DIR)/scan.txt
	$(CHECK_PYTHON) scripts/scan_shift_sim.py mdu_slice mdu_top --vcd --build $(BUILD_ROOT) $(SCAN_INPUTS) \
	  --simulate '$(SCAN_SIMULATE)' --out $(CHECK_DIR)/scan --result $(CHECK_DIR)/scan.txt

# SLVT SHARE
SLVT_TOP ?= $(BUILD_ROOT)/mdu_top/final.def
SLVT_SLICE ?= $(BUILD_ROOT)/mdu_slice/final.def

check-slvt:
	@rm -f $(CHECK_DIR)/slvt.txt
	$(CHECK_PYTHON) scripts/slvt_share.py $(SLVT_TOP) --block mdu_slice=$(SLVT_SLICE) --result $(CHECK_DIR)/slvt.txt

# IR DROP AT PEAK POWER
# Shift power is measured at the corner of the sign-off power check, on its netlist and parasitics.
POWER_CORNER ?= TT
IR_REPORTS ?= $(SIGNOFF_DIR)/LEVEL/report.json
SHIFT_SDC_mdu_slice ?= constraints/mdu_slice/shift.sdc
SHIFT_SDC_mdu_top ?= constraints/mdu_top/shift.sdc

shift_power = mkdir -p $(CHECK_DIR)/shift_power && \
  LEVEL=$(1) CORNER=$(POWER_CORNER) THREADS=$(THREADS) SDC=$(SHIFT_SDC_$(1)) \
  NETLIST=$(SIGNOFF_DIR)/$(1)/layout/final.v SPEF=$(SIGNOFF_DIR)/$(1)/parasitics/$(POWER_CORNER).spef \
  BLOCK=$(2) BLOCK_NETLIST=$(if $(2),$(SIGNOFF_DIR)/$(2)/layout/final.v) \
  BLOCK_SPEF=$(if $(2),$(SIGNOFF_DIR)/$(2)/parasitics/$(POWER_CORNER).spef) \
  VCD=$(CHECK_DIR)/scan/$(1)/shift.vcd SCOPE=scan_shift_tb/dut REPORT=$(CHECK_DIR)/shift_power/$(1).txt \
  $(CHECK_PNR) scripts/shift_power.tcl > $(CHECK_DIR)/shift_power/$(1).log 2>&1 || \
  tail -3 $(CHECK_DIR)/shift_power/$(1).log

check-ir-peak:
	@rm -rf $(CHECK_DIR)/ir_peak.txt $(CHECK_DIR)/shift_power
	@$(call shift_power,mdu_slice,)
	@$(call shift_power,mdu_top,mdu_slice)
	$(CHECK_PYTHON) scripts/ir_peak.py mdu_top mdu_slice --report $(IR_REPORTS) \
	  --shift $(CHECK_DIR)/shift_power/LEVEL.txt --result $(CHECK_DIR)/ir_peak.txt

# FLAT TIMING
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= SS FF
FLAT_SDC_DIR ?= constraints/mdu_top
FLAT_TOP ?= $(SIGNOFF_DIR)/mdu_top
FLAT_SLICE ?= $(SIGNOFF_DIR)/mdu_slice
FLAT_TOP_NETLIST ?= $(FLAT_TOP)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP)/parasitics/CORNER.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE)/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SLICE)/parasitics/CORNER.spef
FLAT_RUNS = $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS)))

check-flat-timing:
	@rm -rf $(CHECK_DIR)/flat_timing.txt $(CHECK_DIR)/flat_timing
	@mkdir -p $(CHECK_DIR)/flat_timing
	@for corner in $(FLAT_CORNERS); do \
	  for mode in $(FLAT_MODES); do \
	    echo "flat timing: $$mode $$corner"; \
	    MODE=$$mode CORNER=$$corner TOP=mdu_top BLOCK=mdu_slice THREADS=$(THREADS) SDC=$(FLAT_SDC_DIR)/$$mode.sdc \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$$(echo $(FLAT_TOP_SPEF) | sed "s/CORNER/$$corner/") \
	      BLOCK_NETLIST=$(FLAT_SLICE_NETLIST) BLOCK_SPEF=$$(echo $(FLAT_SLICE_SPEF) | sed "s/CORNER/$$corner/") \
	      REPORT=$(CHECK_DIR)/flat_timing/$${mode}_$$corner.txt \
	      $(CHECK_PNR) scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing/$${mode}_$$corner.log 2>&1 || \
	      tail -3 $(CHECK_DIR)/flat_timing/$${mode}_$$corner.log; \
	  done; \
	done
	@cat $(CHECK_DIR)/flat_timing/*_*.txt 2>/dev/null | awk -v runs=$(FLAT_RUNS) ' \
	  { done++; bare += $$6; \
	    if (worst == "" || $$3 + 0 < worst) { worst = $$3 + 0; at = "setup " $$1 " " $$2 } \
	    if ($$4 + 0 < worst) { worst = $$4 + 0; at = "hold " $$1 " " $$2 } } \
	  END { ok = done == runs && bare == 0 && worst >= 0; \
	    printf "flat_timing %s 0 %s ps, worst at %s, %d of %d runs, %d nets without parasitics\n", \
	      done ? worst : "-", ok ? "PASS" : "FAIL", done ? at : "-", done, runs, bare }' \
	  > $(CHECK_DIR)/flat_timing.txt
	@cat $(CHECK_DIR)/flat_timing.txt
	@grep -q -w PASS $(CHECK_DIR)/flat_timing.txt

# FLOORPLAN AND CHAIN BALANCE
# The floorplan check of each level also judges the scan chains' count and length spread. It
# reads the placed layouts and the scan reports that the flow has written.
# FLOORPLAN_EXCLUDE names, with LEVEL for the level, a list of cells that the utilization
# leaves out, for a finished layout judged at its placement.
FLOORPLAN_EXCLUDE ?=

check-floorplans:
	@rm -f $(CHECK_DIR)/floorplan.txt
	@mkdir -p $(CHECK_DIR)/floorplan
	@for level in $(LEVELS); do \
	  UTILIZATION_EXCLUDE=$$(echo "$(FLOORPLAN_EXCLUDE)" | sed "s/LEVEL/$$level/") \
	  LEVEL=$$level DEF=$(BUILD_ROOT)/$$level/placed.def openroad -exit -no_splash -threads $(THREADS) \
	    scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan/$$level.log 2>&1 || true; \
	done
	@for level in $(LEVELS); do \
	  grep -h "^check_floorplan $$level:" $(CHECK_DIR)/floorplan/$$level.log || echo "check_floorplan $$level: no verdict"; \
	done | awk -v levels=$(words $(LEVELS)) ' \
	  $$3 ~ /^[0-9]+$$/ { done++; failed += $$3 } \
	  END { ok = done == levels && failed == 0; \
	    printf "floorplan %d 0 %s failed items over %d of %d levels, chain balance included\n", \
	      failed, ok ? "PASS" : "FAIL", done, levels }' > $(CHECK_DIR)/floorplan.txt
	@grep -h "^FAIL" $(CHECK_DIR)/floorplan/*.log || true
	@cat $(CHECK_DIR)/floorplan.txt
	@grep -q -w PASS $(CHECK_DIR)/floorplan.txt

# FOUR-STATE RESET
check-reset:
	@rm -f $(CHECK_DIR)/reset.txt
	@mkdir -p $(CHECK_DIR)
	@if $(CHECK_MAKE) xcheck > $(CHECK_DIR)/reset.log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "reset - - %s no unknown control output after each reset, four-state simulation of the RTL\n" $$verdict \
	  > $(CHECK_DIR)/reset.txt
	@cat $(CHECK_DIR)/reset.txt
	@grep -q -w PASS $(CHECK_DIR)/reset.txt

# MEMORY BIST ON THE FINAL NETLISTS
# The top and its four slices run as their final netlists with the memory models. Each start route
# takes a good run, one fault in a slice macro and one in a top macro, and a good run again. Release
# 1.1 doubles the run and adds a coupling between neighbouring bits of one word, which only its
# checkerboard pass finds. Its models and fault package come from the patched bench, and
# BIST_WORD_KIND must name that class as the patched fault package does. The 1.1 run length was
# counted on the patched RTL. Release 1.3 also takes the testbench from its patched bench,
# because the testbench reads the IDCODE before each run.
BIST_TOP_NETLIST ?= $(BUILD_ROOT)/mdu_top/final.v
BIST_SLICE_NETLIST ?= $(BUILD_ROOT)/mdu_slice/final.v
BIST_MODELS ?= models/fakeram_256x64.v models/fakeregfile_128x64.v
BIST_FAULT_PACKAGE ?= tb/mdu_fault_pkg.sv
BIST_TESTBENCH ?= tb/mdu_bist_gate_tb.sv
BIST_RELEASE ?= 1.0
BIST_CYCLES_1.0 := 2586
BIST_CYCLES_1.1 := 5147
BIST_CYCLES ?= $(BIST_CYCLES_$(BIST_RELEASE))
BIST_TOLERANCE ?= 1
BIST_TIMEOUT ?= 300
# A fault is ROUTE=KIND:MACRO:ROW:COLUMN:VALUE[:AGGRESSOR_ROW:AGGRESSOR_COLUMN:RISING], with MACRO
# numbered as in fail_map. The top's fault entry holds the store-address bank's fail flop low,
# which hides the first fault of the TAP route.
BIST_FAULTS ?= tap=stuck:9:40:13:1 tap=transition:1:200:50:0 ahb=coupling:6:77:21:0:78:21:1 ahb=decoder:3:0:5:1
BIST_WORD_KIND ?= word_coupling
# Release 1.1 adds a neighbouring-bit coupling in every macro on both routes, the victim below
# its aggressor on one route and above it on the other.
BIST_FAULTS_1.1 := tap=$(BIST_WORD_KIND):0:10:5:0:10:6:0 \
  ahb=$(BIST_WORD_KIND):0:10:5:0:10:4:0 \
  tap=$(BIST_WORD_KIND):1:19:10:0:19:9:0 \
  ahb=$(BIST_WORD_KIND):1:19:10:0:19:11:0 \
  tap=$(BIST_WORD_KIND):2:28:15:0:28:16:0 \
  ahb=$(BIST_WORD_KIND):2:28:15:0:28:14:0 \
  tap=$(BIST_WORD_KIND):3:37:20:0:37:19:0 \
  ahb=$(BIST_WORD_KIND):3:37:20:0:37:21:0 \
  tap=$(BIST_WORD_KIND):4:46:25:0:46:26:0 \
  ahb=$(BIST_WORD_KIND):4:46:25:0:46:24:0 \
  tap=$(BIST_WORD_KIND):5:55:30:0:55:29:0 \
  ahb=$(BIST_WORD_KIND):5:55:30:0:55:31:0 \
  tap=$(BIST_WORD_KIND):6:64:35:0:64:36:0 \
  ahb=$(BIST_WORD_KIND):6:64:35:0:64:34:0 \
  tap=$(BIST_WORD_KIND):7:73:40:0:73:39:0 \
  ahb=$(BIST_WORD_KIND):7:73:40:0:73:41:0 \
  tap=$(BIST_WORD_KIND):8:82:45:0:82:46:0 \
  ahb=$(BIST_WORD_KIND):8:82:45:0:82:44:0 \
  tap=$(BIST_WORD_KIND):9:91:50:0:91:49:0 \
  ahb=$(BIST_WORD_KIND):9:91:50:0:91:51:0 \
  tap=$(BIST_WORD_KIND):10:100:55:0:100:56:0 \
  ahb=$(BIST_WORD_KIND):10:100:55:0:100:54:0 \
  tap=$(BIST_WORD_KIND):11:109:60:0:109:59:0 \
  ahb=$(BIST_WORD_KIND):11:109:60:0:109:61:0
BIST_DEFINES ?= MDU_MACRO_FAULTS
BIST_SIMULATE = poppy sim -nospecify --threads $(THREADS) $(addprefix -D ,$(BIST_DEFINES)) \
  -f {files} --top {top} {plusargs}

check-bist:
	@rm -rf $(CHECK_DIR)/bist.txt $(CHECK_DIR)/bist
	$(CHECK_PYTHON) scripts/bist_gate_sim.py --top-netlist $(BIST_TOP_NETLIST) --slice-netlist $(BIST_SLICE_NETLIST) \
	  --models $(BIST_MODELS) --fault-package $(BIST_FAULT_PACKAGE) --testbench $(BIST_TESTBENCH) --cycles $(BIST_CYCLES) \
	  --tolerance $(BIST_TOLERANCE) --timeout $(BIST_TIMEOUT) $(addprefix --fault ,$(BIST_FAULTS) $(BIST_FAULTS_$(BIST_RELEASE))) \
	  --simulate '$(BIST_SIMULATE)' --out $(CHECK_DIR)/bist --result $(CHECK_DIR)/bist.txt
