PYTHON_EXE ?= python3
LAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

# The kit's register files and RAMs come without a layout.
GDS_ALLOW_EMPTY := fake.*

# HARDENED BLOCKS
# The top times the slice at SS and FF and streams in its GDS.
BACKEND_VIEWS_mdu_slice :=
BACKEND_VIEWS_mdu_top := $(BUILD_ROOT)/mdu_slice/mdu_slice.lef \
  $(VIEW_CORNERS:%=$(BUILD_ROOT)/mdu_slice/mdu_slice_%.lib)
BLOCK_GDS_mdu_slice :=
BLOCK_GDS_mdu_top := $(BUILD_ROOT)/mdu_slice/final.gds

backend_files = $(wildcard tools/tools.mk tools/pnr.tcl tools/layout_hooks.tcl) flow/common.tcl \
  flow/platform.tcl flow/backend.tcl flow/$(1)/design.tcl $(SDC_$(1)) flow/$(2).tcl \
  $(wildcard flow/$(1)/cts.tcl flow/$(1)/route.tcl)

# STAGES
define backend_rules
$(BUILD_ROOT)/$(1)/10_cts.odb: $(BUILD_ROOT)/$(1)/9_detail_place.odb $(BACKEND_VIEWS_$(1)) \
    $(call key,$(1),cts,$(call backend_files,$(1),cts))
	$(call run_pnr,$(1),cts)
	@grep -E "^(clock tree:|cts (SS|FF):)" $(BUILD_ROOT)/$(1)/logs/cts.log

$(BUILD_ROOT)/$(1)/11_global_route.odb: $(BUILD_ROOT)/$(1)/10_cts.odb \
    $(call key,$(1),global_route,$(call backend_files,$(1),global_route))
	$(call run_pnr,$(1),global_route)
	@grep -E "^(global route:|global_route (SS|FF):)|GRT-9010|GRT-0018" $(BUILD_ROOT)/$(1)/logs/global_route.log

$(BUILD_ROOT)/$(1)/12_detail_route.odb: $(BUILD_ROOT)/$(1)/11_global_route.odb \
    $(call key,$(1),detail_route,$(call backend_files,$(1),detail_route))
	$(call run_pnr,$(1),detail_route)
	@grep -E "^(detail_route (SS|FF):)|DRT-0199|DRT-9910" $(BUILD_ROOT)/$(1)/logs/detail_route.log | tail -3

$(BUILD_ROOT)/$(1)/13_eco.odb: $(BUILD_ROOT)/$(1)/12_detail_route.odb \
    $(call key,$(1),eco,$(call backend_files,$(1),eco))
	$(call run_pnr,$(1),eco)
	@grep -E "^(eco:|eco (SS|FF):)" $(BUILD_ROOT)/$(1)/logs/eco.log

$(BUILD_ROOT)/$(1)/14_finish.odb: $(BUILD_ROOT)/$(1)/13_eco.odb \
    $(call key,$(1),finish,$(call backend_files,$(1),finish))
	$(call run_pnr,$(1),finish)
	@grep -E "^(finish:|final (SS|FF):)" $(BUILD_ROOT)/$(1)/logs/finish.log

$(BUILD_ROOT)/$(1)/final.def $(BUILD_ROOT)/$(1)/final.v $(BUILD_ROOT)/$(1)/gds_inputs.txt \
$(VIEW_CORNERS:%=$(BUILD_ROOT)/$(1)/final_%.spef): $(BUILD_ROOT)/$(1)/14_finish.odb

$(BUILD_ROOT)/$(1)/final.gds: $(BUILD_ROOT)/$(1)/final.def $(BUILD_ROOT)/$(1)/gds_inputs.txt \
    $(BLOCK_GDS_$(1)) flow/gds.py
	@echo "$(1): gds"
	@$(PYTHON_EXE) flow/gds.py --inputs $(BUILD_ROOT)/$(1)/gds_inputs.txt --tech $(LAYOUT_TECH) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(BUILD_ROOT)/$(1)/logs/gds.log 2>&1 || \
	  { tail -20 $(BUILD_ROOT)/$(1)/logs/gds.log; exit 1; }
	@tail -1 $(BUILD_ROOT)/$(1)/logs/gds.log

$(BUILD_ROOT)/$(1)/final.png: $(BUILD_ROOT)/$(1)/final.def $(BUILD_ROOT)/$(1)/gds_inputs.txt flow/picture.py
	@$(PYTHON_EXE) flow/picture.py --build $(BUILD_ROOT)/$(1) --output $$@
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# SLICE VIEWS
# The abstract and one timing model a corner, each in a session of its own, from the
# finished slice and its extracted parasitics.
$(BUILD_ROOT)/mdu_slice/mdu_slice.lef: $(BUILD_ROOT)/mdu_slice/14_finish.odb \
    $(call key,mdu_slice,abstract_lef,$(call backend_files,mdu_slice,abstract))
	$(call run_pnr,mdu_slice,abstract,LEF)

$(VIEW_CORNERS:%=$(BUILD_ROOT)/mdu_slice/mdu_slice_%.lib): $(BUILD_ROOT)/mdu_slice/mdu_slice_%.lib: \
    $(BUILD_ROOT)/mdu_slice/14_finish.odb $(BUILD_ROOT)/mdu_slice/final_%.spef \
    $(call key,mdu_slice,abstract_lib,$(call backend_files,mdu_slice,abstract))
	$(call run_pnr,mdu_slice,abstract,$*)

# TOP VIEWS
# The top's abstract, for the parent's floorplan.
$(BUILD_ROOT)/mdu_top/mdu_top.lef: $(BUILD_ROOT)/mdu_top/14_finish.odb \
    $(call key,mdu_top,abstract_lef,$(call backend_files,mdu_top,abstract))
	$(call run_pnr,mdu_top,abstract,LEF)

# One timing model a corner for a level (1) in its build folder (2), each in a session of
# its own, from the finished layout, its extracted parasitics and the models of the blocks
# inside it. Another build calls it with its own folder.
timing_model_key = $(shell sh flow/key.sh $(2)/keys/timing_model tools/views.mk \
  $(call backend_files,$(1),timing_model) $(TOOL_VERSIONS) $(THREADS))

define timing_model_rules
$(VIEW_CORNERS:%=$(2)/$(1)_%.lib): $(2)/$(1)_%.lib: $(2)/14_finish.odb $(2)/final_%.spef \
    $(BACKEND_VIEWS_$(1)) $(call timing_model_key,$(1),$(2))
	@mkdir -p $(2)/logs && echo "$(1): timing model $$*" && \
	  LEVEL=$(1) BUILD_DIR=$(2) FLOW_SDC=$(FLOW_SDC_$(1)) STAGE=timing_model CORNER=$$* \
	  $(MODEL_PNR) > $(2)/logs/timing_model_$$*.log 2>&1 || \
	  { tail -40 $(2)/logs/timing_model_$$*.log; exit 1; }
endef
$(eval $(call timing_model_rules,mdu_top,$(BUILD_ROOT)/mdu_top))

# HAND-OFF CONSTRAINTS
define sdc_rules
$(BUILD_ROOT)/$(1)/sdc/$(2).sdc: $(BUILD_ROOT)/$(1)/14_finish.odb $(BACKEND_VIEWS_$(1)) \
    $(call key,$(1),export_sdc_$(2),$(call backend_files,$(1),export_sdc))
	@mkdir -p $(BUILD_ROOT)/$(1)/logs && echo "$(1): constraints $(2)" && \
	  LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) FLOW_SDC=$(FLOW_SDC_$(1)) STAGE=export_sdc MODE=$(2) \
	  $(PNR) > $(BUILD_ROOT)/$(1)/logs/export_sdc_$(2).log 2>&1 || \
	  { tail -40 $(BUILD_ROOT)/$(1)/logs/export_sdc_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call sdc_rules,$(level),$(mode)))))

# TARGETS
.PHONY: route gds picture

route: $(BUILD)/13_eco.odb

gds: $(BUILD)/final.gds

picture: $(BUILD)/final.png
