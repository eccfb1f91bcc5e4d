# OWN CHECKS OF RELEASE 1.4
# The own checks of release 1.3, on the changed top of release 1.4 and the slice of release
# 1.2, in the same folder of links. The spare check reads the change lists of 1.3 and 1.4
# together, and the chain check compares the chains with release 1.2's top, as for 1.3.
REV14_CHECK_DIR ?= $(REV14_ROOT)/checks
REV14_CHECK_TOP ?= $(REV14_ROOT)/mdu_top
REV14_CHECK_SIGNOFF ?= $(REV14_ROOT)/signoff/mdu_top
REV14_CHECK_CHANGE ?= $(REV14_CHANGES)
REV14_CHECK_BASE ?= $(SPARE_ROOT)/mdu_top
REV14_CHECK_SLICE ?= $(SPARE_ROOT)/mdu_slice
REV14_CHECK_SLICE_SIGNOFF ?= $(SPARE_ROOT)/signoff/mdu_slice
REV14_CHECK_VIEW = $(REV14_CHECK_DIR)/outputs
REV14_CHECK_SDC := constraints/mdu_top_rev13

# LINKS
# The metal-only change adds, moves and removes no cell, so the top keeps the list of cells
# that release 1.2's placement lacked, and its placed layout is its final one without fill.
REV14_CHECK_SLICE_FILES := final.v final.def placed.def final_SS.spef final_TT.spef final_FF.spef \
  scan_chains.tsv scan_report.txt post_placement.txt mdu_slice.lef $(VIEW_CORNERS:%=mdu_slice_%.lib)
REV14_CHECK_TOP_FILES := final.v final.def final_SS.spef final_TT.spef final_FF.spef

# The top's DEF is no prerequisite, so that a check never starts a build of the layout it
# reads. The placed copy is written again when the DEF is newer or another top is named,
# and goes when the DEF is missing.
.PHONY: rev14-check-links
rev14-check-links:
	@mkdir -p $(REV14_CHECK_VIEW)/mdu_slice $(REV14_CHECK_VIEW)/mdu_top $(REV14_CHECK_VIEW)/signoff
	@source=$(abspath $(REV14_CHECK_TOP))/final.def; placed=$(REV14_CHECK_VIEW)/mdu_top/placed.def; \
	  if [ ! -f $$source ]; then rm -f $$placed $$placed.source; \
	  elif [ ! $$placed -nt $$source ] || [ "$$(cat $$placed.source 2>/dev/null)" != $$source ]; then \
	    python3 scripts/def_without_fill.py $$source $$placed && echo $$source > $$placed.source; fi
	@for file in $(REV14_CHECK_SLICE_FILES); do \
	  ln -sfn $(abspath $(REV14_CHECK_SLICE))/$$file $(REV14_CHECK_VIEW)/mdu_slice/$$file; done
	@for file in $(REV14_CHECK_TOP_FILES); do \
	  ln -sfn $(abspath $(REV14_CHECK_TOP))/$$file $(REV14_CHECK_VIEW)/mdu_top/$$file; done
	@ln -sfn $(abspath $(REV14_CHECK_BASE))/post_placement.txt $(REV14_CHECK_VIEW)/mdu_top/post_placement.txt
	@ln -sfn $(abspath $(REV14_CHECK_SLICE_SIGNOFF)) $(REV14_CHECK_VIEW)/signoff/mdu_slice
	@ln -sfn $(abspath $(REV14_CHECK_SIGNOFF)) $(REV14_CHECK_VIEW)/signoff/mdu_top
	@echo "release 1.4 checks: top $(REV14_CHECK_TOP) and slice $(REV14_CHECK_SLICE), sign-off runs" \
	  "$(REV14_CHECK_SIGNOFF) and $(REV14_CHECK_SLICE_SIGNOFF)"

# CHECKS
# The scan check takes the chains from the netlists, since release 1.3 joined spare flops to
# them after stitching. The reset check runs the patched RTL of 1.4, and memory BIST the
# patched models, fault package and gate-level testbench, which reads the IDCODE of 1.3 and
# 1.4. Flat timing, shift power and the spare check read the constraints of release 1.3.
REV14_CHECK_VARS = BUILD_ROOT=$(REV14_CHECK_VIEW) CHECK_DIR=$(REV14_CHECK_DIR) \
  SIGNOFF_DIR=$(REV14_CHECK_VIEW)/signoff SIM_BUILD=$(REV14_CHECK_DIR)/sim \
  FLOORPLAN_EXCLUDE=$(REV14_CHECK_VIEW)/LEVEL/post_placement.txt SCAN_INPUTS=--trace \
  FLAT_SDC_DIR=$(REV14_CHECK_SDC) SHIFT_SDC_mdu_top=$(REV14_CHECK_SDC)/shift.sdc \
  XCHECK_RTL="$(addprefix $(REV14_SRC)/,$(SIM_RTL))" SIM_MODELS="$(addprefix $(REV14_SRC)/,$(SIM_MODELS))" \
  BIST_RELEASE=1.1 BIST_MODELS="$(addprefix $(REV14_SRC)/,$(BIST_MODELS))" \
  BIST_FAULT_PACKAGE=$(REV14_SRC)/tb/mdu_fault_pkg.sv BIST_TESTBENCH=$(REV14_SRC)/tb/mdu_bist_gate_tb.sv \
  SPARE_SDC_mdu_top=$(REV14_CHECK_SDC)/func.sdc SPARE_CHANGE_LIST_mdu_top=$(REV14_CHECK_CHANGE) \
  CHAIN_BASE_TOP=$(REV14_CHECK_BASE)

.PHONY: own-checks-1.4

own-checks-1.4: $(REV14_SRC)/.patched $(REV14_CHANGES) rev14-check-links
	@status=0; $(MAKE) --no-print-directory own-checks $(REV14_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory check-chains $(REV14_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory check-spares $(REV14_CHECK_VARS) || status=1; exit $$status

check-%-1.4: $(REV14_SRC)/.patched $(REV14_CHANGES) rev14-check-links
	@$(MAKE) --no-print-directory check-$* $(REV14_CHECK_VARS)

