# SPARE CELLS
# The check of each level reads its final DEF, both parasitics files and its functional
# constraints, and leaves its verdict in $(CHECK_DIR)/spares/LEVEL.result. spares.txt takes
# the worst reach of the two levels, and fails when a level fails or gives no verdict.
# make check-spares-1.2 runs it on release 1.2's outputs.
.PHONY: check-spares

check-spares:
	@rm -rf $(CHECK_DIR)/spares.txt $(CHECK_DIR)/spares
	@mkdir -p $(CHECK_DIR)/spares
	@for level in $(LEVELS); do \
	  echo "spare check: $$level"; \
	  LEVEL=$$level DEF=$(BUILD_ROOT)/$$level/final.def SDC=constraints/$$level/func.sdc \
	    SPEF_SS=$(BUILD_ROOT)/$$level/final_SS.spef SPEF_FF=$(BUILD_ROOT)/$$level/final_FF.spef \
	    REPORT=$(CHECK_DIR)/spares/$$level.txt RESULT=$(CHECK_DIR)/spares/$$level.result \
	    openroad -exit -no_splash -threads $(THREADS) scripts/check_spares.tcl \
	    > $(CHECK_DIR)/spares/$$level.log 2>&1 || true; \
	done
	@for level in $(LEVELS); do \
	  cat $(CHECK_DIR)/spares/$$level.result 2>/dev/null || echo "spares - - FAIL $$level: no verdict"; \
	done | awk -v levels=$(words $(LEVELS)) ' \
	  { level = $$1 == "spares" ? $$5 : "unreadable line"; sub(/:$$/, "", level); \
	    parsed = $$1 == "spares" && $$2 ~ /^[0-9]+(\.[0-9]+)?$$/ && $$3 ~ /^[0-9]+(\.[0-9]+)?$$/ && $$4 ~ /^(PASS|FAIL)$$/; \
	    if (parsed) { done++; passed += $$4 == "PASS"; limit = $$3; if ($$2 + 0 > worst) worst = $$2 + 0 } \
	    levels_seen = levels_seen sep level " " (parsed ? $$4 " " $$2 : "FAIL without a figure"); sep = "; " } \
	  END { ok = done == levels && passed == levels; \
	    printf "spares %s %s %s worst reach in um over %d of %d levels (%s)\n", \
	      done ? sprintf("%.2f", worst) : "-", done ? limit : "-", ok ? "PASS" : "FAIL", done, levels, levels_seen }' \
	  > $(CHECK_DIR)/spares.txt
	@grep -h "^spares" $(CHECK_DIR)/spares/*.result 2>/dev/null || true
	@cat $(CHECK_DIR)/spares.txt
	@awk '$$1 == "spares" && $$4 == "PASS" { ok = 1 } END { exit !ok }' $(CHECK_DIR)/spares.txt
