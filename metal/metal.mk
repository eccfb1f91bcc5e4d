# RELEASE 1.2 METAL-ONLY CHANGES
# A change list reconnects spare cells and existing nets of the finished release 1.2
# database, which the spares stage leaves in $(SPARES_ROOT). Only the touched nets are
# routed again; the base layers stay. Every output stands in $(METAL_ROOT).
METAL_ROOT := $(BUILD_ROOT)/metal
SPARES_ROOT ?= $(BUILD_ROOT)/spares
METAL_CHANGE_mdu_slice ?= metal/trial_mdu_slice.tcl
METAL_CHANGE_mdu_top ?= metal/trial_mdu_top.tcl
METAL_VIEWS_mdu_slice :=
METAL_VIEWS_mdu_top := $(SPARES_ROOT)/mdu_slice/mdu_slice.lef \
  $(VIEW_CORNERS:%=$(SPARES_ROOT)/mdu_slice/mdu_slice_%.lib)
METAL_GDS_mdu_slice :=
METAL_GDS_mdu_top := $(SPARES_ROOT)/mdu_slice/final.gds

# A later change starts from an earlier change's finished top (release 1.4 from 1.3's).
METAL_BASE_mdu_slice ?= $(SPARES_ROOT)/mdu_slice
METAL_BASE_mdu_top ?= $(SPARES_ROOT)/mdu_top

# The top reads the slice's release 1.2 views, which stand beside the slice's database
# under $(SPARES_ROOT).
metal_run_pnr = @mkdir -p $(METAL_ROOT)/$(1)/logs && echo "$(1) metal: $(2)" && \
  LEVEL=$(1) BUILD_ROOT=$(SPARES_ROOT) BUILD_DIR=$(METAL_ROOT)/$(1) FLOW_SDC=$(FLOW_SDC_$(1)) STAGE=$(2) \
  START_DB=$(METAL_BASE_$(1))/14_finish.odb METAL_CHANGE=$(METAL_CHANGE_$(1)) $(3) \
  $(PNR) > $(METAL_ROOT)/$(1)/logs/$(2).log 2>&1 || \
  { tail -40 $(METAL_ROOT)/$(1)/logs/$(2).log; exit 1; }

# A change that reads constraints of its own (release 1.3) follows them too.
metal_files = $(call backend_files,$(1),$(2)) eco/eco.tcl metal/metal.tcl \
  $(if $(filter-out $(SDC_$(1)),$(FLOW_SDC_$(1))),$(wildcard $(dir $(FLOW_SDC_$(1)))*.sdc))

# Each build folder keeps its own keys, so that the trial, its variants and release 1.3
# do not redo each other's stages.
define metal_rules
# The change: predicted, made, routed and timed on extracted wires.
$(METAL_ROOT)/$(1)/13_eco.odb: $(METAL_BASE_$(1))/14_finish.odb $(VIEW_CORNERS:%=$(METAL_BASE_$(1))/final_%.spef) \
    $(METAL_VIEWS_$(1)) $(call key,$(patsubst $(BUILD_ROOT)/%,%,$(METAL_ROOT))/$(1),change,$(call metal_files,$(1),metal_change) $(METAL_CHANGE_$(1)))
	$(call metal_run_pnr,$(1),metal_change)
	@grep -E "^metal" $(METAL_ROOT)/$(1)/logs/metal_change.log

$(METAL_ROOT)/$(1)/metal_prediction.tsv $(METAL_ROOT)/$(1)/metal_delays.tsv $(METAL_ROOT)/$(1)/metal_pins.tsv: \
    $(METAL_ROOT)/$(1)/13_eco.odb

$(METAL_ROOT)/$(1)/14_finish.odb: $(METAL_ROOT)/$(1)/13_eco.odb $(call key,$(patsubst $(BUILD_ROOT)/%,%,$(METAL_ROOT))/$(1),finish,$(call metal_files,$(1),finish))
	$(call metal_run_pnr,$(1),finish)
	@grep -E "^(finish:|final (SS|FF):)" $(METAL_ROOT)/$(1)/logs/finish.log

$(METAL_ROOT)/$(1)/final.def $(METAL_ROOT)/$(1)/final.v $(METAL_ROOT)/$(1)/gds_inputs.txt \
$(VIEW_CORNERS:%=$(METAL_ROOT)/$(1)/final_%.spef): $(METAL_ROOT)/$(1)/14_finish.odb

$(METAL_ROOT)/$(1)/final.gds: $(METAL_ROOT)/$(1)/final.def $(METAL_ROOT)/$(1)/gds_inputs.txt $(METAL_GDS_$(1)) flow/gds.py
	@echo "$(1) metal: gds"
	@$(PYTHON_EXE) flow/gds.py --inputs $(METAL_ROOT)/$(1)/gds_inputs.txt --tech $(LAYOUT_TECH) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(METAL_ROOT)/$(1)/logs/gds.log 2>&1 || \
	  { tail -20 $(METAL_ROOT)/$(1)/logs/gds.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call metal_rules,$(level))))

# TARGETS
.PHONY: metal-trial metal-trial-lists $(LEVELS:%=metal-trial-list-%)

metal-trial: $(foreach level,$(LEVELS),$(METAL_ROOT)/$(level)/final.gds)

# The trial's change lists are written from the finished release 1.2 databases and
# committed; metal-trial does not rewrite them. METAL_LISTS names another folder for them.
METAL_LISTS ?= metal
define metal_list_rules
metal-trial-list-$(1): $(SPARES_ROOT)/$(1)/14_finish.odb $(VIEW_CORNERS:%=$(SPARES_ROOT)/$(1)/final_%.spef) $(METAL_VIEWS_$(1))
	$(call metal_run_pnr,$(1),metal_trial_list,METAL_LIST=$(METAL_LISTS)/trial_$(1).tcl)
	@grep "^trial list" $(METAL_ROOT)/$(1)/logs/metal_trial_list.log
endef
$(foreach level,$(LEVELS),$(eval $(call metal_list_rules,$(level))))

metal-trial-lists: $(LEVELS:%=metal-trial-list-%)

# Long hops into spare flops of the top, predicted and extracted, on which the stage's
# margin for hops over 25 um rests.
.PHONY: metal-long-hops
metal-long-hops:
	$(MAKE) --no-print-directory METAL_ROOT=$(BUILD_ROOT)/metal-long METAL_CHANGE_mdu_top=metal/long_hops_mdu_top.tcl \
	  $(BUILD_ROOT)/metal-long/mdu_top/13_eco.odb

# A spare flop behind a spare clock gate, predicted and extracted on a copy of the top's
# database: the stage times it with the gate's enable opened.
.PHONY: metal-gated
metal-gated:
	$(MAKE) --no-print-directory METAL_ROOT=$(BUILD_ROOT)/metal-gated METAL_CHANGE_mdu_top=metal/gated_mdu_top.tcl \
	  $(BUILD_ROOT)/metal-gated/mdu_top/13_eco.odb

# Changes that the stage must refuse, predicted on a copy of the top's database: the
# target passes only when the stage stops before the change and writes no database.
.PHONY: metal-refusal
metal-refusal:
	@rm -rf $(BUILD_ROOT)/metal-refused
	@if $(MAKE) --no-print-directory METAL_ROOT=$(BUILD_ROOT)/metal-refused \
	    METAL_CHANGE_mdu_top=metal/refused_mdu_top.tcl $(BUILD_ROOT)/metal-refused/mdu_top/13_eco.odb \
	    > $(BUILD_ROOT)/metal-refusal.log 2>&1; then \
	  echo "metal refusal: FAIL, the stage made the change"; exit 1; fi
	@grep "refused:" $(BUILD_ROOT)/metal-refused/mdu_top/logs/metal_change.log
	@if [ -e $(BUILD_ROOT)/metal-refused/mdu_top/13_eco.odb ] || \
	    ! grep -q "nothing was changed" $(BUILD_ROOT)/metal-refused/mdu_top/logs/metal_change.log; then \
	  echo "metal refusal: FAIL, no refusal before the change"; exit 1; fi
	@echo "metal refusal: PASS, $$(grep -c 'refused:' $(BUILD_ROOT)/metal-refused/mdu_top/logs/metal_change.log) predictions refused, no database written"
