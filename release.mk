# SIGN-OFF
# Every level from a clean build to GDS, then the sign-off command on each level and the
# project's own checks. A whole run of a level can take most of the machine's memory,
# so the levels run one after the other.
.PHONY: signoff handoff

# SIGNOFF_FLAGS passes --release or --record to both runs.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) LEVEL=mdu_slice synth place route gds views picture scan-report
	signoff run signoff/mdu_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/mdu_slice
	$(MAKE) LEVEL=mdu_top synth place route gds picture scan-report
	signoff run signoff/mdu_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/mdu_top
	$(MAKE) own-checks

# HAND-OFF VIEWS
HANDOFF := $(BUILD_ROOT)/handoff

handoff: $(BUILD_ROOT)/mdu_top/final.gds $(BUILD_ROOT)/mdu_slice/final.gds \
    $(BUILD_ROOT)/mdu_top/mdu_top.lef $(BUILD_ROOT)/mdu_slice/mdu_slice.lef \
    $(foreach level,$(LEVELS),$(VIEW_CORNERS:%=$(BUILD_ROOT)/$(level)/$(level)_%.lib)) \
    $(foreach level,$(LEVELS),$(MODES:%=$(BUILD_ROOT)/$(level)/sdc/%.sdc))
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/sdc
	cp $(BUILD_ROOT)/mdu_top/final.gds $(HANDOFF)/gds/mdu_top.gds
	cp $(BUILD_ROOT)/mdu_slice/final.gds $(HANDOFF)/gds/mdu_slice.gds
	cp $(BUILD_ROOT)/mdu_top/mdu_top.lef $(BUILD_ROOT)/mdu_slice/mdu_slice.lef $(HANDOFF)/lef/
	cp $(foreach level,$(LEVELS),$(VIEW_CORNERS:%=$(BUILD_ROOT)/$(level)/$(level)_%.lib)) $(HANDOFF)/lib/
	cp $(BUILD_ROOT)/mdu_top/final.v $(HANDOFF)/netlist/mdu_top.v
	cp $(BUILD_ROOT)/mdu_slice/final.v $(HANDOFF)/netlist/mdu_slice.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(BUILD_ROOT)/mdu_top/final_$$corner.spef $(HANDOFF)/spef/mdu_top_$$corner.spef; \
	  cp $(BUILD_ROOT)/mdu_slice/final_$$corner.spef $(HANDOFF)/spef/mdu_slice_$$corner.spef; \
	done
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/sdc/$$level && cp $(BUILD_ROOT)/$$level/sdc/*.sdc $(HANDOFF)/sdc/$$level/; \
	done
	@echo "hand-off views in $(HANDOFF)"
