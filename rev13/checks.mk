# OWN CHECKS OF RELEASE 1.3
# The own checks on the changed top of release 1.3 and the slice of release 1.2. The checks
# read BUILD_ROOT/LEVEL and SIGNOFF_DIR/LEVEL, so each run lays out a folder of links in
# $(REV13_CHECK_VIEW), one folder a level, that gathers the slice's outputs and sign-off
# run of release 1.2 and the top's of release 1.3. Every result stands in
# $(REV13_CHECK_DIR), and check-NAME-1.3 runs one check.
# To try the checks on another change of the release 1.2 top, such as the metal-only
# trial, name its outputs, sign-off run and change list in REV13_CHECK_TOP,
# REV13_CHECK_SIGNOFF and REV13_CHECK_CHANGE, and a folder for the results in
# REV13_CHECK_DIR.
REV13_CHECK_DIR ?= $(REV13_ROOT)/checks
REV13_CHECK_TOP ?= $(REV13_ROOT)/mdu_top
REV13_CHECK_SIGNOFF ?= $(REV13_ROOT)/signoff/mdu_top
REV13_CHECK_CHANGE ?= $(REV13_CHANGE)
REV13_CHECK_BASE ?= $(SPARE_ROOT)/mdu_top
REV13_CHECK_SLICE ?= $(SPARE_ROOT)/mdu_slice
REV13_CHECK_SLICE_SIGNOFF ?= $(SPARE_ROOT)/signoff/mdu_slice
REV13_CHECK_VIEW = $(REV13_CHECK_DIR)/outputs
REV13_CHECK_SDC := constraints/mdu_top_rev13

# LINKS
# The metal-only change adds, moves and removes no cell, so the top keeps the list of cells
# that release 1.2's placement lacked, and its placed layout is its final one without fill.
REV13_CHECK_SLICE_FILES := final.v final.def placed.def final_SS.spef final_TT.spef final_FF.spef \
  scan_chains.tsv scan_report.txt post_placement.txt mdu_slice.lef $(VIEW_CORNERS:%=mdu_slice_%.lib)
REV13_CHECK_TOP_FILES := final.v final.def final_SS.spef final_TT.spef final_FF.spef

# The top's DEF is no prerequisite, so that a check never starts a build of the layout it
# reads. The placed copy is written again when the DEF is newer or another top is named,
# and goes when the DEF is missing.
.PHONY: rev13-check-links
rev13-check-links:
	@mkdir -p $(REV13_CHECK_VIEW)/mdu_slice $(REV13_CHECK_VIEW)/mdu_top $(REV13_CHECK_VIEW)/signoff
	@source=$(abspath $(REV13_CHECK_TOP))/final.def; placed=$(REV13_CHECK_VIEW)/mdu_top/placed.def; \
	  if [ ! -f $$source ]; then rm -f $$placed $$placed.source; \
	  elif [ ! $$placed -nt $$source ] || [ "$$(cat $$placed.source 2>/dev/null)" != $$source ]; then \
	    python3 scripts/def_without_fill.py $$source $$placed && echo $$source > $$placed.source; fi
	@for file in $(REV13_CHECK_SLICE_FILES); do \
	  ln -sfn $(abspath $(REV13_CHECK_SLICE))/$$file $(REV13_CHECK_VIEW)/mdu_slice/$$file; done
	@for file in $(REV13_CHECK_TOP_FILES); do \
	  ln -sfn $(abspath $(REV13_CHECK_TOP))/$$file $(REV13_CHECK_VIEW)/mdu_top/$$file; done
	@ln -sfn $(abspath $(REV13_CHECK_BASE))/post_placement.txt $(REV13_CHECK_VIEW)/mdu_top/post_placement.txt
	@ln -sfn $(abspath $(REV13_CHECK_SLICE_SIGNOFF)) $(REV13_CHECK_VIEW)/signoff/mdu_slice
	@ln -sfn $(abspath $(REV13_CHECK_SIGNOFF)) $(REV13_CHECK_VIEW)/signoff/mdu_top
	@echo "release 1.3 checks: top $(REV13_CHECK_TOP) and slice $(REV13_CHECK_SLICE), sign-off runs" \
	  "$(REV13_CHECK_SIGNOFF) and $(REV13_CHECK_SLICE_SIGNOFF)"

# CHECKS
# The scan check takes the chains from the netlists, since the change joined spare flops to
# them after stitching. The reset check runs the patched RTL, and memory BIST the patched
# models, fault package and gate-level testbench, which reads the IDCODE of release 1.3.
# Flat timing, shift power and the spare check read the constraints of release 1.3.
REV13_CHECK_VARS = BUILD_ROOT=$(REV13_CHECK_VIEW) CHECK_DIR=$(REV13_CHECK_DIR) \
  SIGNOFF_DIR=$(REV13_CHECK_VIEW)/signoff SIM_BUILD=$(REV13_CHECK_DIR)/sim \
  FLOORPLAN_EXCLUDE=$(REV13_CHECK_VIEW)/LEVEL/post_placement.txt SCAN_INPUTS=--trace \
  FLAT_SDC_DIR=$(REV13_CHECK_SDC) SHIFT_SDC_mdu_top=$(REV13_CHECK_SDC)/shift.sdc \
  XCHECK_RTL="$(addprefix $(REV13_SRC)/,$(SIM_RTL))" SIM_MODELS="$(addprefix $(REV13_SRC)/,$(SIM_MODELS))" \
  BIST_RELEASE=1.1 BIST_MODELS="$(addprefix $(REV13_SRC)/,$(BIST_MODELS))" \
  BIST_FAULT_PACKAGE=$(REV13_SRC)/tb/mdu_fault_pkg.sv BIST_TESTBENCH=$(REV13_SRC)/tb/mdu_bist_gate_tb.sv \
  SPARE_SDC_mdu_top=$(REV13_CHECK_SDC)/func.sdc SPARE_CHANGE_LIST_mdu_top=$(REV13_CHECK_CHANGE) \
  CHAIN_BASE_TOP=$(REV13_CHECK_BASE)

.PHONY: own-checks-1.3 rev13-chain-table check-chains

own-checks-1.3: $(REV13_SRC)/.patched rev13-check-links
	@status=0; $(MAKE) --no-print-directory own-checks $(REV13_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory check-chains $(REV13_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory check-spares $(REV13_CHECK_VARS) || status=1; exit $$status

check-%-1.3: $(REV13_SRC)/.patched rev13-check-links
	@$(MAKE) --no-print-directory check-$* $(REV13_CHECK_VARS)

# SCAN CHAINS
# The chains of the changed top, traced in its netlist: its order is the stitching order of
# the top it was changed from with the spare flops taken out, every spare flop in use is on
# a chain, a first synchronizer stage goes straight before its second, and the lengths lie
# within 5% of each other. The table gives each chain's polarity against the top before.
CHAIN_BASE_TOP ?=

check-chains:
	@rm -rf $(CHECK_DIR)/chains.txt $(CHECK_DIR)/chains
	@mkdir -p $(CHECK_DIR)/chains
	-@python3 scripts/chain_table.py --slice $(BUILD_ROOT)/mdu_slice --top $(BUILD_ROOT)/mdu_top \
	  $(if $(CHAIN_BASE_TOP),--base-top $(CHAIN_BASE_TOP)) --output $(CHECK_DIR)/chains/scan_chains.rst \
	  --result $(CHECK_DIR)/chains.txt > $(CHECK_DIR)/chains/table.log 2>&1
	@[ -s $(CHECK_DIR)/chains.txt ] || echo "chains - 5 FAIL no verdict, see $(CHECK_DIR)/chains/table.log" \
	  > $(CHECK_DIR)/chains.txt
	@cat $(CHECK_DIR)/chains.txt
	@grep -q -w PASS $(CHECK_DIR)/chains.txt

rev13-chain-table:
	python3 scripts/chain_table.py --slice $(REV13_CHECK_SLICE) --top $(REV13_CHECK_TOP) \
	  --base-top $(REV13_CHECK_BASE) --command "make rev13-chain-table" --output $(CHAIN_TABLE)

# PLANTED FAULTS OF A CHANGE LIST
# The spare check with a change list, on a copy of the metal-only trial's top and a copy of
# its list. The layout gets a spare input of c20 on a live net that the list does not name.
# The list loses the lines of the c08 buffer, which stays in use unnamed, and one load of the
# new net of c18, moves the data pin of spare_c36_ff0 to its scan input, leaves another load
# of c18's buffer on its old net, and moves a pin of a spare that the layout lacks. A second
# list, with a command that no change list may hold, must stop the check.
REV13_MUTANT_DIR ?= $(REV13_CHECK_DIR)/spare_mutants
REV13_MUTANT_BASE ?= $(METAL_ROOT)/mdu_top
REV13_MUTANT_LIST ?= $(METAL_CHANGE_mdu_top)
REV13_MUTANT_FAULTS := unnamed:c20 unnamed:c08 list_differs:c18 list_differs:c36 list_differs:_30824_/D \
  list_differs:spare_c99_buf0/A

spare_check_1.3 = LEVEL=mdu_top BUILD_ROOT=$(SPARE_ROOT) DEF=$(REV13_MUTANT_DIR)/final.def \
  SDC=$(REV13_CHECK_SDC)/func.sdc CHANGE_LIST=$(REV13_MUTANT_DIR)/$(1).tcl \
  SPEF_SS=$(REV13_MUTANT_BASE)/final_SS.spef SPEF_FF=$(REV13_MUTANT_BASE)/final_FF.spef \
  REPORT=$(REV13_MUTANT_DIR)/$(1).txt RESULT=$(REV13_MUTANT_DIR)/$(1).result \
  openroad -exit -no_splash -threads $(THREADS) $(SPARE_CHECK_SCRIPT) > $(REV13_MUTANT_DIR)/$(1).log 2>&1

.PHONY: check-spares-mutants-1.3
check-spares-mutants-1.3:
	@rm -rf $(REV13_MUTANT_DIR) && mkdir -p $(REV13_MUTANT_DIR)
	LEVEL=mdu_top BUILD_ROOT=$(SPARE_ROOT) DEF=$(REV13_MUTANT_BASE)/final.def \
	  MUTATION="pin:spare_c20_nand2_0/A:live" OUT=$(REV13_MUTANT_DIR)/final.def \
	  openroad -exit -no_splash -threads $(THREADS) faults/spare_mutations.tcl \
	  > $(REV13_MUTANT_DIR)/mutate.log 2>&1 || { tail -20 $(REV13_MUTANT_DIR)/mutate.log; exit 1; }
	@grep "^spare mutations" $(REV13_MUTANT_DIR)/mutate.log
	{ sed -e 's/^metal_connect spare_c36_ff0 D /metal_connect spare_c36_ff0 SI /' \
	  -e 's/^metal_connect _30824_ D metal_c18_buf0$$/metal_connect _30824_ D _14963_/' \
	  -e '/spare_c08_buf0\|metal_c08_buf0/d' -e '/^metal_connect _30815_ A1 metal_c18_buf0$$/d' \
	  $(REV13_MUTANT_LIST); echo 'metal_connect spare_c99_buf0 A _14963_'; } > $(REV13_MUTANT_DIR)/list.tcl
	@edits=$$(diff $(REV13_MUTANT_LIST) $(REV13_MUTANT_DIR)/list.tcl | grep -c '^[<>]'); \
	  [ $$edits -eq 10 ] || \
	  { echo "spare mutants 1.3: FAIL, $$edits lines of $(REV13_MUTANT_LIST) changed, not 10"; exit 1; }
	{ cat $(REV13_MUTANT_DIR)/list.tcl; echo 'metal_resize spare_c20_buf0 BUFx4_ASAP7_75t_R'; } \
	  > $(REV13_MUTANT_DIR)/unreadable.tcl
	-$(call spare_check_1.3,list)
	-$(call spare_check_1.3,unreadable)
	@cat $(REV13_MUTANT_DIR)/list.result $(REV13_MUTANT_DIR)/unreadable.result
	@missing=""; for fault in $(REV13_MUTANT_FAULTS); do \
	  grep -q "^  $${fault%%:*}: $${fault#*:}: " $(REV13_MUTANT_DIR)/list.txt || \
	    missing="$$missing $$fault"; done; \
	  grep -q "^spares .* FAIL mdu_top: .*not read" $(REV13_MUTANT_DIR)/unreadable.result || \
	    missing="$$missing unreadable"; \
	  if ! grep -q "^spares .* FAIL mdu_top" $(REV13_MUTANT_DIR)/list.result || [ -n "$$missing" ]; then \
	    echo "spare mutants 1.3: FAIL, the check missed:$${missing:- its FAIL verdict}"; exit 1; fi; \
	  echo "spare mutants 1.3: PASS, the check failed on every planted fault ($(REV13_MUTANT_FAULTS) unreadable)"

# PLANTED FAULTS OF THE CHAINS
# Copies of the changed top's netlist: the register bit's scan enable on its cluster's
# tie-low, which the scan check must fail, the first synchronizer stage's scan input on the
# tie-low, which opens its chain for both checks, and the polarity inverter after the
# register bit made a buffer, which the scan check must follow and the chain check report.
REV13_SCAN_MUTANT_DIR ?= $(REV13_CHECK_DIR)/scan_mutants
REV13_SCAN_MUTANTS := enable open polarity
rev13_scan_edit_enable := /^ SDFH[^ ]* spare_c12_ff2 (/,/;/ s/\.SE([^)]*)/.SE(spare_c12_lo)/
rev13_scan_edit_open := /^ SDFH[^ ]* spare_c13_ff0 (/,/;/ s/\.SI([^)]*)/.SI(spare_c13_lo)/
rev13_scan_edit_polarity := s/^ INV[^ ]* spare_c12_inv1 (/ BUFx2_ASAP7_75t_R spare_c12_inv1 (/
REV13_SCAN_EXPECT := enable:scan:FAIL enable:chains:PASS open:scan:FAIL open:chains:FAIL \
  polarity:scan:PASS polarity:chains:PASS

.PHONY: check-scan-mutants-1.3
check-scan-mutants-1.3:
	@rm -rf $(REV13_SCAN_MUTANT_DIR)
	@$(foreach mutant,$(REV13_SCAN_MUTANTS),mkdir -p $(REV13_SCAN_MUTANT_DIR)/$(mutant) && \
	  sed '$(rev13_scan_edit_$(mutant))' $(REV13_CHECK_TOP)/final.v \
	    > $(REV13_SCAN_MUTANT_DIR)/$(mutant)/final.v;) true
	@failed=""; for mutant in $(REV13_SCAN_MUTANTS); do \
	  folder=$(REV13_SCAN_MUTANT_DIR)/$$mutant; \
	  if cmp -s $(REV13_CHECK_TOP)/final.v $$folder/final.v; then \
	    failed="$$failed $$mutant:unchanged"; continue; fi; \
	  python3 scripts/scan_shift_sim.py mdu_top --trace --netlist mdu_slice=$(REV13_CHECK_SLICE)/final.v \
	    --netlist mdu_top=$$folder/final.v --simulate '$(SCAN_SIMULATE)' --out $$folder/scan \
	    --result $$folder/scan.txt > $$folder/scan.log 2>&1; \
	  python3 scripts/chain_table.py --slice $(REV13_CHECK_SLICE) --top $$folder \
	    --base-top $(REV13_CHECK_BASE) --output $$folder/scan_chains.rst --result $$folder/chains.txt \
	    > $$folder/chains.log 2>&1; \
	  cat $$folder/scan.txt $$folder/chains.txt | sed "s/^/$$mutant: /"; \
	done; \
	for expect in $(REV13_SCAN_EXPECT); do \
	  mutant=$${expect%%:*}; check=$${expect#*:}; \
	  grep -q -w $${check#*:} $(REV13_SCAN_MUTANT_DIR)/$$mutant/$${check%%:*}.txt 2>/dev/null || \
	    failed="$$failed $$expect"; \
	done; \
	grep -q "polarity changed on [0-9]" $(REV13_SCAN_MUTANT_DIR)/polarity/chains.txt 2>/dev/null || \
	  failed="$$failed polarity:report"; \
	if [ -n "$$failed" ]; then echo "scan mutants 1.3: FAIL, not as planted:$$failed"; exit 1; fi; \
	echo "scan mutants 1.3: PASS, each planted fault gave its verdicts ($(REV13_SCAN_EXPECT))"
