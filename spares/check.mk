# SPARE CELLS
# The check of each level reads its final DEF, both parasitics files and its functional
# constraints, and leaves its verdict in $(CHECK_DIR)/spares/LEVEL.result. spares.txt takes
# the worst reach of the two levels, and fails when a level fails or gives no verdict, but
# for arrival misses of flops listed in signoff/pending (spares:LEVEL:FLOP), which leave it
# open.
# make check-spares-1.2 runs it on release 1.2's outputs.
# After a metal-only change, SPARE_CHANGE_LIST_LEVEL names the level's change list, and the
# check holds the spares in use to it. SPARE_SDC_LEVEL names other functional constraints.
# make check-spares-1.3 runs it on release 1.3's outputs with the top's change list.
.PHONY: check-spares
SPARE_SDC_mdu_slice ?= constraints/mdu_slice/func.sdc
SPARE_SDC_mdu_top ?= constraints/mdu_top/func.sdc
SPARE_CHANGE_LIST_mdu_slice ?=
SPARE_CHANGE_LIST_mdu_top ?=

check-spares:
	@rm -rf $(CHECK_DIR)/spares.txt $(CHECK_DIR)/spares
	@mkdir -p $(CHECK_DIR)/spares
	@$(foreach level,$(LEVELS),echo "spare check: $(level)"; \
	  LEVEL=$(level) DEF=$(BUILD_ROOT)/$(level)/final.def SDC=$(SPARE_SDC_$(level)) \
	    SPEF_SS=$(BUILD_ROOT)/$(level)/final_SS.spef SPEF_FF=$(BUILD_ROOT)/$(level)/final_FF.spef \
	    CHANGE_LIST=$(SPARE_CHANGE_LIST_$(level)) \
	    REPORT=$(CHECK_DIR)/spares/$(level).txt RESULT=$(CHECK_DIR)/spares/$(level).result \
	    openroad -exit -no_splash -threads $(THREADS) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/spares/$(level).log 2>&1 || true;)
	@grep -h "^spares" $(CHECK_DIR)/spares/*.result 2>/dev/null || true
	@python3 scripts/spares_verdict.py --levels $(LEVELS) --dir $(CHECK_DIR)/spares --pending signoff/pending \
	  --output $(CHECK_DIR)/spares.txt

# PLANTED FAULTS
# The check on a copy of release 1.2's slice with a flop taken out of one cluster, a third
# flop added to another, a flop behind a design clock gate, a combinational cell taken out,
# and a flop clocked from an input port that the copied constraints make a clock with no
# registers. Spare clock gates are planted too: one with correct ties in c08, whose local
# set is mostly ungated, one of the wrong cell on a far tap with nothing behind it in c13,
# and one in c03 that also clocks a flop of another cluster; and the slice's own spare gates
# get a live enable (c09), an open enable (c11) and the test enable tied high (c12). Every
# class named below must be among the failures.
SPARE_MUTANT_DIR = $(SPARE_ROOT)/checks/spare_mutants
SPARE_MUTATION = delete:spare_c07_ff1 extra:spare_c09_ff0:spare_c09_ff2 gated:spare_c10_ff1 delete:spare_c03_nand3 \
  port:spare_c12_ff1:sp_bist_write \
  gate:c08:spare_c08_cg0:spare_c08_ff0 \
  pin:spare_c09_cg0/ENA:live pin:spare_c11_cg0/ENA:open pin:spare_c12_cg0/SE:high \
  gate:c13:spare_c13_cg0::far:ICGx2_ASAP7_75t_R \
  gate:c03:spare_c03_cg0:spare_c03_ff0+spare_c01_ff1
SPARE_MUTANT_CLASSES = kinds flop_missing flop_extra clock flop_domain registers flop_gated \
  gate_unneeded gate_live gate_open gate_tie gate_cell gate_tap gate_empty gate_load
SPARE_CHECK_SCRIPT ?= scripts/check_spares.tcl

.PHONY: check-spares-mutants
check-spares-mutants:
	@rm -rf $(SPARE_MUTANT_DIR) && mkdir -p $(SPARE_MUTANT_DIR)/sdc
	LEVEL=mdu_slice DEF=$(SPARE_ROOT)/mdu_slice/final.def MUTATION="$(SPARE_MUTATION)" OUT=$(SPARE_MUTANT_DIR)/final.def \
	  openroad -exit -no_splash -threads $(THREADS) faults/spare_mutations.tcl > $(SPARE_MUTANT_DIR)/mutate.log 2>&1 || \
	  { tail -20 $(SPARE_MUTANT_DIR)/mutate.log; exit 1; }
	@grep "^spare mutations" $(SPARE_MUTANT_DIR)/mutate.log
	cp constraints/mdu_slice/func.sdc constraints/mdu_slice/mdu_slice.sdc $(SPARE_MUTANT_DIR)/sdc/
	printf '%s\n' 'create_clock -name aux -period 2000 [get_ports sp_bist_write]' >> $(SPARE_MUTANT_DIR)/sdc/func.sdc
	-LEVEL=mdu_slice BUILD_ROOT=$(SPARE_ROOT) DEF=$(SPARE_MUTANT_DIR)/final.def SDC=$(SPARE_MUTANT_DIR)/sdc/func.sdc \
	  SPEF_SS=$(SPARE_ROOT)/mdu_slice/final_SS.spef SPEF_FF=$(SPARE_ROOT)/mdu_slice/final_FF.spef \
	  REPORT=$(SPARE_MUTANT_DIR)/mdu_slice.txt RESULT=$(SPARE_MUTANT_DIR)/mdu_slice.result \
	  openroad -exit -no_splash -threads $(THREADS) $(SPARE_CHECK_SCRIPT) > $(SPARE_MUTANT_DIR)/check.log 2>&1
	@cat $(SPARE_MUTANT_DIR)/mdu_slice.result
	@missing=""; for class in $(SPARE_MUTANT_CLASSES); do \
	  grep -q "^  $$class: " $(SPARE_MUTANT_DIR)/mdu_slice.txt || missing="$$missing $$class"; done; \
	  if ! grep -q "^spares .* FAIL mdu_slice" $(SPARE_MUTANT_DIR)/mdu_slice.result || [ -n "$$missing" ]; then \
	    echo "spare mutants: FAIL, the check missed:$${missing:- its FAIL verdict}"; exit 1; fi; \
	  echo "spare mutants: PASS, the check failed on every planted class ($(SPARE_MUTANT_CLASSES))"
