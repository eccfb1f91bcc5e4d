LEVEL ?= mdu_slice
LEVELS := mdu_slice mdu_top
# Placement and routing repeat exactly only at one thread count, so it is pinned.
override THREADS := 4
BUILD_ROOT ?= build
BUILD := $(BUILD_ROOT)/$(LEVEL)
export THREADS BUILD_ROOT

.DELETE_ON_ERROR:

# A bare make builds both levels to GDS and gathers the hand-off views.
.DEFAULT_GOAL := handoff
.SECONDARY:

include tools/tools.mk
include tools/views.mk
include tools/spares.mk
-include tools/sim.mk
-include tools/checks.mk
-include model/model.mk

# SOURCES
RTL_mdu_slice := rtl/mdu_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
RTL_mdu_top := $(RTL_mdu_slice) $(sort $(wildcard rtl/top/*.sv))
SDC_mdu_slice := $(sort $(wildcard constraints/mdu_slice/*.sdc))
SDC_mdu_top := $(sort $(wildcard constraints/mdu_top/*.sdc))
FLOW_SDC_mdu_slice := constraints/mdu_slice/flow.sdc
FLOW_SDC_mdu_top := constraints/mdu_top/flow.sdc
MODES := func shift capture mbist

# HARDENED BLOCKS
BLOCK_VIEWS_mdu_slice :=
BLOCK_VIEWS_mdu_top := $(BUILD_ROOT)/mdu_slice/mdu_slice.lef $(BUILD_ROOT)/mdu_slice/mdu_slice_SS.lib
VIEW_CORNERS := SS TT FF

# What a stage reads is given to key.sh, whose stamp changes date only when that content
# changes. Files that the flow itself builds are followed by date.
key = $(shell sh flow/key.sh $(BUILD_ROOT)/$(1)/keys/$(2) $(3) $(TOOL_VERSIONS) $(THREADS))

run_pnr = @mkdir -p $(BUILD_ROOT)/$(1)/logs && echo "$(1): $(2)" && \
  LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_SDC=$(FLOW_SDC_$(1)) STAGE=$(2) CORNER=$(3) \
  $(PNR) > $(BUILD_ROOT)/$(1)/logs/$(2)$(3).log 2>&1 || \
  { tail -40 $(BUILD_ROOT)/$(1)/logs/$(2)$(3).log; exit 1; }

flow_files = tools/tools.mk tools/pnr.tcl flow/common.tcl flow/platform.tcl flow/$(1)/design.tcl $(SDC_$(1)) \
  flow/$(2).tcl $(wildcard flow/$(1)/$(2).tcl)

# STAGES
define level_rules
$(BUILD_ROOT)/$(1)/synth.v: $(BLOCK_VIEWS_$(1)) $(call key,$(1),synth,tools/tools.mk tools/synth.tcl flow/platform.tcl \
    flow/$(1)/design.tcl $(SDC_$(1)) $(RTL_$(1)))
	@mkdir -p $(BUILD_ROOT)/$(1)/logs
	@echo "$(1): synthesis"
	@RTL_FILES="$(RTL_$(1))" SYNTH_SDC=$(FLOW_SDC_$(1)) $(SYNTH) $(1) $(BUILD_ROOT)/$(1) \
	  > $(BUILD_ROOT)/$(1)/logs/synth.log 2>&1 || { tail -40 $(BUILD_ROOT)/$(1)/logs/synth.log; exit 1; }
	@grep -E "cells|area|slack" $(BUILD_ROOT)/$(1)/synth_results.txt

$(BUILD_ROOT)/$(1)/1_floorplan.odb: $(BUILD_ROOT)/$(1)/synth.v $(BLOCK_VIEWS_$(1)) \
    $(call key,$(1),floorplan,$(call flow_files,$(1),floorplan))
	$(call run_pnr,$(1),floorplan)

$(BUILD_ROOT)/$(1)/2_macros.odb: $(BUILD_ROOT)/$(1)/1_floorplan.odb \
    $(call key,$(1),macros,$(call flow_files,$(1),macros))
	$(call run_pnr,$(1),macros)

$(BUILD_ROOT)/$(1)/3_taps.odb: $(BUILD_ROOT)/$(1)/2_macros.odb \
    $(call key,$(1),taps,$(call flow_files,$(1),taps))
	$(call run_pnr,$(1),taps)

$(BUILD_ROOT)/$(1)/4_grid.odb: $(BUILD_ROOT)/$(1)/3_taps.odb \
    $(call key,$(1),grid,$(call flow_files,$(1),grid))
	$(call run_pnr,$(1),grid)

$(BUILD_ROOT)/$(1)/5_pins.odb: $(BUILD_ROOT)/$(1)/4_grid.odb \
    $(call key,$(1),pins,$(call flow_files,$(1),pins))
	$(call run_pnr,$(1),pins)

$(BUILD_ROOT)/$(1)/6_scan_swap.odb: $(BUILD_ROOT)/$(1)/5_pins.odb \
    $(call key,$(1),scan_swap,$(call flow_files,$(1),scan_swap))
	$(call run_pnr,$(1),scan_swap)

$(BUILD_ROOT)/$(1)/7_global_place.odb: $(BUILD_ROOT)/$(1)/6_scan_swap.odb \
    $(call key,$(1),global_place,$(call flow_files,$(1),global_place) flow/$(1)/place.tcl)
	$(call run_pnr,$(1),global_place)

$(BUILD_ROOT)/$(1)/8_scan_stitch.odb: $(BUILD_ROOT)/$(1)/7_global_place.odb \
    $(call key,$(1),scan_stitch,$(call flow_files,$(1),scan_stitch))
	$(call run_pnr,$(1),scan_stitch)

$(BUILD_ROOT)/$(1)/9_detail_place.odb: $(BUILD_ROOT)/$(1)/8_scan_stitch.odb \
    $(call key,$(1),detail_place,$(call flow_files,$(1),detail_place) flow/$(1)/place.tcl)
	$(call run_pnr,$(1),detail_place)
	@grep -E "^(Design area|worst slack|tns)" $(BUILD_ROOT)/$(1)/logs/detail_place.log

$(BUILD_ROOT)/$(1)/placed.def $(BUILD_ROOT)/$(1)/placed.v: $(BUILD_ROOT)/$(1)/9_detail_place.odb

$(BUILD_ROOT)/$(1)/timing.txt: $(BUILD_ROOT)/$(1)/9_detail_place.odb \
    $(call key,$(1),timing,$(call flow_files,$(1),timing))
	@for mode in $(MODES); do \
	  echo "$(1): timing $$$$mode"; \
	  LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_SDC=$(FLOW_SDC_$(1)) STAGE=timing MODE=$$$$mode \
	    $(PNR) > $(BUILD_ROOT)/$(1)/logs/timing_$$$$mode.log 2>&1 || \
	    { tail -40 $(BUILD_ROOT)/$(1)/logs/timing_$$$$mode.log; exit 1; }; \
	done
	@{ printf "%-8s %10s %12s %8s\n" mode "WNS (ps)" "TNS (ps)" failing; \
	  for mode in $(MODES); do cat $(BUILD_ROOT)/$(1)/timing_$$$$mode.summary; done; } > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

-include flow/backend.mk
include eco/eco.mk
include spares/spares.mk
include spares/check.mk
include metal/metal.mk
include rev13/rev13.mk
include rev14/rev14.mk
include release.mk

# TARGETS
.PHONY: synth place views timing equiv check-floorplan scan-report chain-table early bench ci clean-level

synth: $(BUILD)/synth.v

place: $(BUILD)/9_detail_place.odb

views: $(BUILD_ROOT)/mdu_slice/mdu_slice.lef $(VIEW_CORNERS:%=$(BUILD_ROOT)/mdu_slice/mdu_slice_%.lib)

timing: $(BUILD)/timing.txt
	@cat $<

equiv: $(BUILD)/9_detail_place.odb
	$(EQUIV) $(LEVEL) $(BUILD) "$(RTL_$(LEVEL))"

check-floorplan: $(BUILD)/scan_report.txt
	LEVEL=$(LEVEL) DEF=$(BUILD)/placed.def \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

scan-report: $(BUILD)/scan_report.txt
	@cat $<

$(BUILD_ROOT)/%/scan_report.txt: $(BUILD_ROOT)/%/9_detail_place.odb scripts/scan_report.tcl
	LEVEL=$* DEF=$(BUILD_ROOT)/$*/placed.def REPORT=$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_report.tcl

# The top's report counts each slice's flops from the slice's own report.
$(BUILD_ROOT)/mdu_top/scan_report.txt: $(BUILD_ROOT)/mdu_slice/scan_report.txt

# The chain table reads the final netlists as they stand and builds nothing.
CHAIN_TABLE ?= doc/scan_chains.rst

chain-table:
	python3 scripts/chain_table.py --slice $(BUILD_ROOT)/mdu_slice --top $(BUILD_ROOT)/mdu_top --output $(CHAIN_TABLE)

EARLY_INPUT_mdu_slice := $(BUILD_ROOT)/mdu_slice/placed.def
EARLY_INPUT_mdu_top := $(BUILD_ROOT)/mdu_top/synth.v

# The top's early run times the slice by its views at every corner.
EARLY_VIEWS_mdu_top := $(BUILD_ROOT)/mdu_slice/mdu_slice.lef $(VIEW_CORNERS:%=$(BUILD_ROOT)/mdu_slice/mdu_slice_%.lib)

early: $(EARLY_INPUT_$(LEVEL)) $(EARLY_VIEWS_$(LEVEL))
	signoff run signoff/$(LEVEL).toml -j $(THREADS) --early $< --out $(BUILD_ROOT)/signoff/$(LEVEL).early

bench:
	signoff run signoff/mdu_slice.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_ROOT)/signoff/mdu_slice.bench
	signoff run signoff/mdu_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD_ROOT)/signoff/mdu_top.bench

ci: bench
	$(MAKE) bench-1.1
	$(MAKE) bench-1.3
	$(MAKE) bench-1.4
	$(MAKE) check-cell-models
	$(MAKE) check-cell-models-mutants
	$(MAKE) LEVEL=mdu_slice synth place equiv check-floorplan early
	$(MAKE) LEVEL=mdu_top synth place check-floorplan early

clean-level:
	rm -rf $(BUILD)
