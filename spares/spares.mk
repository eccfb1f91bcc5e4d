# RELEASE 1.2
# Spare clusters in the base layers of both levels, placed on the finished release 1.1
# databases. Function, pins, outline, floorplan, grid and scan chains stay those of release
# 1.1, whose reference netlist and chain lists serve 1.2 too. Every output of release 1.2
# stands in $(SPARE_ROOT).
SPARE_ROOT := $(BUILD_ROOT)/spares
SPARE_VIEWS_mdu_slice :=
SPARE_VIEWS_mdu_top := $(SPARE_ROOT)/mdu_slice/mdu_slice.lef $(VIEW_CORNERS:%=$(SPARE_ROOT)/mdu_slice/mdu_slice_%.lib)
SPARE_GDS_mdu_slice :=
SPARE_GDS_mdu_top := $(SPARE_ROOT)/mdu_slice/final.gds

spare_run_pnr = @mkdir -p $(SPARE_ROOT)/$(1)/logs && echo "$(1) 1.2: $(2) $(3)" && \
  LEVEL=$(1) BUILD_ROOT=$(SPARE_ROOT) BUILD_DIR=$(SPARE_ROOT)/$(1) FLOW_SDC=$(FLOW_SDC_$(1)) STAGE=$(2) CORNER=$(3) \
  MODE=$(4) START_DB=$(ECO_ROOT)/$(1)/14_finish.odb $(5) > $(SPARE_ROOT)/$(1)/logs/$(2)$(3)$(4).log 2>&1 || \
  { tail -40 $(SPARE_ROOT)/$(1)/logs/$(2)$(3)$(4).log; exit 1; }

define spare_rules
# The clusters on the finished 1.1 database, routed, extracted and, where a corner misses,
# repaired without moving or removing a cell.
$(SPARE_ROOT)/$(1)/13_eco.odb: $(ECO_ROOT)/$(1)/14_finish.odb $(VIEW_CORNERS:%=$(ECO_ROOT)/$(1)/final_%.spef) \
    $(SPARE_VIEWS_$(1)) $(call key,spares/$(1),v12_spares,$(call backend_files,$(1),spares) eco/eco.tcl \
    spares/spares.tcl $(wildcard spares/$(1).tcl) scripts/spare_plan.py tools/spares.mk)
	$(call spare_run_pnr,$(1),spares,,,$(SPARE_PNR))
	@grep -E "^(spares|spare plan)" $(SPARE_ROOT)/$(1)/logs/spares.log

# The leaves whose own registers the spare flops' branches moved by more than 3 ps, and the
# registers behind the design's clock gates on the spare gates' tap nets.
$(SPARE_ROOT)/$(1)/spare_leaf_shift.txt $(SPARE_ROOT)/$(1)/spare_gate_shift.txt &: $(SPARE_ROOT)/$(1)/13_eco.odb \
    scripts/spare_leaf_shift.py
	python3 scripts/spare_leaf_shift.py --before $(SPARE_ROOT)/$(1)/spare_clocks_before.tsv \
	  --after $(SPARE_ROOT)/$(1)/spare_clocks_after.tsv --limit 3 --output $(SPARE_ROOT)/$(1)/spare_leaf_shift.txt \
	  --gated-before $(SPARE_ROOT)/$(1)/spare_gated_before.tsv --gated-after $(SPARE_ROOT)/$(1)/spare_gated_after.tsv \
	  --gated-output $(SPARE_ROOT)/$(1)/spare_gate_shift.txt

$(SPARE_ROOT)/$(1)/14_finish.odb: $(SPARE_ROOT)/$(1)/13_eco.odb $(call key,spares/$(1),v12_finish,$(call backend_files,$(1),finish))
	$(call spare_run_pnr,$(1),finish,,,$(PNR))
	@grep -E "^(finish:|final (SS|FF):)" $(SPARE_ROOT)/$(1)/logs/finish.log

$(SPARE_ROOT)/$(1)/final.def $(SPARE_ROOT)/$(1)/final.v $(SPARE_ROOT)/$(1)/gds_inputs.txt \
$(VIEW_CORNERS:%=$(SPARE_ROOT)/$(1)/final_%.spef): $(SPARE_ROOT)/$(1)/14_finish.odb

# The chains and the reference are release 1.1's.
$(SPARE_ROOT)/$(1)/scan_chains.tsv: $(ECO_ROOT)/$(1)/scan_chains.tsv
	@mkdir -p $$(@D) && cp $$< $$@

$(SPARE_ROOT)/$(1)/placed.def: $(SPARE_ROOT)/$(1)/final.def scripts/def_without_fill.py
	python3 scripts/def_without_fill.py $$< $$@

$(SPARE_ROOT)/$(1)/final.gds: $(SPARE_ROOT)/$(1)/final.def $(SPARE_ROOT)/$(1)/gds_inputs.txt $(SPARE_GDS_$(1)) flow/gds.py
	@echo "$(1) 1.2: gds"
	@$(PYTHON_EXE) flow/gds.py --inputs $(SPARE_ROOT)/$(1)/gds_inputs.txt --tech $(LAYOUT_TECH) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(SPARE_ROOT)/$(1)/logs/gds.log 2>&1 || \
	  { tail -20 $(SPARE_ROOT)/$(1)/logs/gds.log; exit 1; }

$(SPARE_ROOT)/$(1)/final.png: $(SPARE_ROOT)/$(1)/final.def $(SPARE_ROOT)/$(1)/gds_inputs.txt flow/picture.py
	@$(PYTHON_EXE) flow/picture.py --build $(SPARE_ROOT)/$(1) --output $$@

$(SPARE_ROOT)/$(1)/scan_report.txt: $(SPARE_ROOT)/$(1)/placed.def $(SPARE_ROOT)/$(1)/scan_chains.tsv scripts/scan_report.tcl
	BUILD_ROOT=$(SPARE_ROOT) LEVEL=$(1) DEF=$(SPARE_ROOT)/$(1)/placed.def REPORT=$$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_report.tcl

$(SPARE_ROOT)/$(1)/post_placement.txt: $(ECO_ROOT)/$(1)/post_placement.txt
	@mkdir -p $$(@D) && cp $$< $$@

$(SPARE_ROOT)/$(1)/$(1).lef: $(SPARE_ROOT)/$(1)/14_finish.odb \
    $(call key,spares/$(1),v12_abstract_lef,$(call backend_files,$(1),abstract))
	$(call spare_run_pnr,$(1),abstract,LEF,,$(PNR))
endef
$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

define spare_sdc_rules
$(SPARE_ROOT)/$(1)/sdc/$(2).sdc: $(SPARE_ROOT)/$(1)/14_finish.odb $(SPARE_VIEWS_$(1)) \
    $(call key,spares/$(1),v12_export_sdc_$(2),$(call backend_files,$(1),export_sdc))
	@mkdir -p $(SPARE_ROOT)/$(1)/sdc
	$(call spare_run_pnr,$(1),export_sdc,,$(2),$(PNR))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call spare_sdc_rules,$(level),$(mode)))))

$(SPARE_ROOT)/mdu_top/scan_report.txt: $(SPARE_ROOT)/mdu_slice/scan_report.txt

# TIMING VIEWS
# One corner a session, at both levels.
$(VIEW_CORNERS:%=$(SPARE_ROOT)/mdu_slice/mdu_slice_%.lib): $(SPARE_ROOT)/mdu_slice/mdu_slice_%.lib: \
    $(SPARE_ROOT)/mdu_slice/14_finish.odb $(SPARE_ROOT)/mdu_slice/final_%.spef \
    $(call key,spares/mdu_slice,v12_abstract_lib,$(call backend_files,mdu_slice,abstract))
	$(call spare_run_pnr,mdu_slice,abstract,$*,,$(PNR))

$(VIEW_CORNERS:%=$(SPARE_ROOT)/mdu_top/mdu_top_%.lib): $(SPARE_ROOT)/mdu_top/mdu_top_%.lib: \
    $(SPARE_ROOT)/mdu_top/14_finish.odb $(SPARE_ROOT)/mdu_top/final_%.spef $(SPARE_VIEWS_mdu_top) \
    $(call key,spares/mdu_top,v12_timing_model,$(call backend_files,mdu_top,timing_model) tools/views.mk)
	$(call spare_run_pnr,mdu_top,timing_model,$*,,$(MODEL_PNR))

# SPARE LIST
# The DEFs are side outputs of the finishing stage, so the list waits on its database too.
# Each spare flop's skew to the registers about it is timed on the finished layout.
define spare_skew_rules
$(SPARE_ROOT)/$(1)/spare_skew.tsv: $(SPARE_ROOT)/$(1)/14_finish.odb $(VIEW_CORNERS:%=$(SPARE_ROOT)/$(1)/final_%.spef) \
    $(SPARE_VIEWS_$(1)) $(call key,spares/$(1),v12_spare_skew,$(call backend_files,$(1),spare_skew) spares/spares.tcl)
	$(call spare_run_pnr,$(1),spare_skew,,,$(PNR))
	@grep "^spare skew" $(SPARE_ROOT)/$(1)/logs/spare_skew.log
endef
$(foreach level,$(LEVELS),$(eval $(call spare_skew_rules,$(level))))

$(SPARE_ROOT)/spare_cells.tsv: $(foreach level,$(LEVELS),$(SPARE_ROOT)/$(level)/final.def $(SPARE_ROOT)/$(level)/14_finish.odb \
    $(SPARE_ROOT)/$(level)/spare_skew.tsv) scripts/spare_list.py
	python3 scripts/spare_list.py $(foreach level,$(LEVELS),$(SPARE_ROOT)/$(level)/final.def) \
	  $(foreach level,$(LEVELS),--skew $(SPARE_ROOT)/$(level)/spare_skew.tsv) --output $@

# TARGETS
.PHONY: spares own-checks-1.2

SPARE_OUTPUTS = $(foreach level,$(LEVELS),$(addprefix $(SPARE_ROOT)/$(level)/,final.gds final.png scan_report.txt spare_leaf_shift.txt \
  spare_gate_shift.txt \
  post_placement.txt $(level).lef $(VIEW_CORNERS:%=$(level)_%.lib) $(MODES:%=sdc/%.sdc)))

spares: $(ECO_SRC)/.patched $(SPARE_OUTPUTS) $(SPARE_ROOT)/spare_cells.tsv

# OWN CHECKS
# The own checks on the outputs of release 1.2, with release 1.1's patched RTL, models and BIST
# expectations, and the spare-cluster check. check-NAME-1.2 runs one of them.
SPARE_CHECK_VARS = BUILD_ROOT=$(SPARE_ROOT) FLOORPLAN_EXCLUDE=$(SPARE_ROOT)/LEVEL/post_placement.txt \
  XCHECK_RTL="$(addprefix $(ECO_SRC)/,$(SIM_RTL))" SIM_MODELS="$(addprefix $(ECO_SRC)/,$(SIM_MODELS))" BIST_RELEASE=1.1 \
  BIST_MODELS="$(addprefix $(ECO_SRC)/,$(BIST_MODELS))" BIST_FAULT_PACKAGE=$(ECO_SRC)/tb/mdu_fault_pkg.sv

own-checks-1.2: $(ECO_SRC)/.patched
	@status=0; $(MAKE) --no-print-directory own-checks $(SPARE_CHECK_VARS) || status=1; \
	  $(MAKE) --no-print-directory check-spares $(SPARE_CHECK_VARS) || status=1; exit $$status

check-%-1.2: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory check-$* $(SPARE_CHECK_VARS)
