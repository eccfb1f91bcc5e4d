# SIGN-OFF
# Release 1.4 is signed off: every level of release 1.0 from a clean build to GDS, release
# 1.1's ECO of each level on it, release 1.2's spare stage on that, the metal-only changes
# of the top of releases 1.3 and 1.4, then the sign-off command on the slice's release 1.2
# configuration and the top's release 1.4 configuration, and the project's own checks on the
# 1.4 outputs. signoff-1.3, signoff-1.2, signoff-1.1 and signoff-1.0 sign off the earlier
# releases alone. A whole run
# of a level can take most of the machine's memory, so the levels run one after the other.
.PHONY: build-1.0 signoff signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0 handoff handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0

# SIGNOFF_FLAGS passes --release or --record to both runs.
SIGNOFF_FLAGS ?=

build-1.0:
	$(MAKE) LEVEL=mdu_slice synth place route gds views picture scan-report
	$(MAKE) LEVEL=mdu_top synth place route gds picture scan-report

signoff: build-1.0
	$(MAKE) eco
	$(MAKE) spares
	$(MAKE) rev13
	$(MAKE) rev14
	signoff run signoff/mdu_slice_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SPARE_ROOT)/signoff/mdu_slice
	signoff run signoff/mdu_top_rev14.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(REV14_ROOT)/signoff/mdu_top
	$(MAKE) own-checks-1.4

signoff-1.3: build-1.0
	$(MAKE) eco
	$(MAKE) spares
	$(MAKE) rev13
	signoff run signoff/mdu_slice_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SPARE_ROOT)/signoff/mdu_slice
	signoff run signoff/mdu_top_rev13.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(REV13_ROOT)/signoff/mdu_top
	$(MAKE) own-checks-1.3

signoff-1.2: build-1.0
	$(MAKE) eco
	$(MAKE) spares
	signoff run signoff/mdu_slice_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SPARE_ROOT)/signoff/mdu_slice
	signoff run signoff/mdu_top_spares.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SPARE_ROOT)/signoff/mdu_top
	$(MAKE) own-checks-1.2

# The metal-only trial on copies of the release 1.2 databases, signed off on its own
# configurations; it tests the base and is not released. The top's run reads the slice's
# release 1.2 sign-off report, which make signoff writes.
.PHONY: signoff-metal-trial
signoff-metal-trial: build-1.0
	$(MAKE) eco
	$(MAKE) spares
	$(MAKE) metal-trial
	signoff run signoff/mdu_slice_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(METAL_ROOT)/signoff/mdu_slice
	signoff run signoff/mdu_top_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(METAL_ROOT)/signoff/mdu_top

signoff-1.1: build-1.0
	$(MAKE) eco
	signoff run signoff/mdu_slice_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_ROOT)/signoff/mdu_slice
	signoff run signoff/mdu_top_eco.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_ROOT)/signoff/mdu_top
	$(MAKE) own-checks-1.1

signoff-1.0: build-1.0
	signoff run signoff/mdu_slice.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/mdu_slice
	signoff run signoff/mdu_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD_ROOT)/signoff/mdu_top
	$(MAKE) own-checks

# HAND-OFF VIEWS
# handoff gathers release 1.4's views: the changed top's, the slice's of release 1.2 and the
# spare list of 1.4. handoff-1.3, handoff-1.2, handoff-1.1 and handoff-1.0 gather the
# earlier releases'.
HANDOFF := $(BUILD_ROOT)/handoff
HANDOFF_1.3 := $(BUILD_ROOT)/handoff-1.3
HANDOFF_1.2 := $(BUILD_ROOT)/handoff-1.2
HANDOFF_1.1 := $(BUILD_ROOT)/handoff-1.1
HANDOFF_1.0 := $(BUILD_ROOT)/handoff-1.0

handoff_views = $(1)/mdu_top/final.gds $(1)/mdu_slice/final.gds $(1)/mdu_top/mdu_top.lef $(1)/mdu_slice/mdu_slice.lef \
  $(foreach level,$(LEVELS),$(VIEW_CORNERS:%=$(1)/$(level)/$(level)_%.lib) $(MODES:%=$(1)/$(level)/sdc/%.sdc))

define gather_handoff
	@mkdir -p $(2)/gds $(2)/lef $(2)/lib $(2)/netlist $(2)/spef $(2)/sdc
	for level in $(LEVELS); do \
	  root=$(1); [ $$level = mdu_slice ] && root=$(or $(3),$(1)); \
	  cp $$root/$$level/final.gds $(2)/gds/$$level.gds && \
	  cp $$root/$$level/$$level.lef $(2)/lef/ && \
	  cp $(VIEW_CORNERS:%=$$root/$$level/$${level}_%.lib) $(2)/lib/ && \
	  cp $$root/$$level/final.v $(2)/netlist/$$level.v && \
	  for corner in $(VIEW_CORNERS); do cp $$root/$$level/final_$$corner.spef $(2)/spef/$${level}_$$corner.spef || exit 1; done && \
	  mkdir -p $(2)/sdc/$$level && cp $$root/$$level/sdc/*.sdc $(2)/sdc/$$level/ || exit 1; \
	done
	@echo "hand-off views in $(2): $$(find $(2) -type f | wc -l) files"
endef

# The tops of 1.3 and 1.4 are built in makes of their own (rev13, rev14), so their views are
# gathered from there.
handoff: $(call handoff_views,$(SPARE_ROOT))
	$(MAKE) rev13
	$(MAKE) rev14
	@rm -rf $(HANDOFF)
	$(call gather_handoff,$(REV14_ROOT),$(HANDOFF),$(SPARE_ROOT))
	cp $(REV14_ROOT)/spare_cells.tsv $(HANDOFF)/
	@echo "hand-off views in $(HANDOFF): $$(find $(HANDOFF) -type f | wc -l) files"

handoff-1.3: $(call handoff_views,$(SPARE_ROOT))
	$(MAKE) rev13
	@rm -rf $(HANDOFF_1.3)
	$(call gather_handoff,$(REV13_ROOT),$(HANDOFF_1.3),$(SPARE_ROOT))
	cp $(REV13_ROOT)/spare_cells.tsv $(HANDOFF_1.3)/
	@echo "hand-off views in $(HANDOFF_1.3): $$(find $(HANDOFF_1.3) -type f | wc -l) files"

handoff-1.2: $(call handoff_views,$(SPARE_ROOT)) $(SPARE_ROOT)/spare_cells.tsv
	$(call gather_handoff,$(SPARE_ROOT),$(HANDOFF_1.2))
	cp $(SPARE_ROOT)/spare_cells.tsv $(HANDOFF_1.2)/
	@echo "hand-off views in $(HANDOFF_1.2): $$(find $(HANDOFF_1.2) -type f | wc -l) files"

handoff-1.1: $(call handoff_views,$(ECO_ROOT))
	$(call gather_handoff,$(ECO_ROOT),$(HANDOFF_1.1))

handoff-1.0: $(call handoff_views,$(BUILD_ROOT))
	$(call gather_handoff,$(BUILD_ROOT),$(HANDOFF_1.0))
