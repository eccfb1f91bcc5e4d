# RELEASE 1.1
# The checkerboard background of memory BIST, as a functional ECO on the routed release 1.0
# databases. The RTL and bench changes are patches that apply to a copy of the sources;
# the copy is synthesized only as the reference for the ECO and for equivalence. Every
# output of release 1.1 stands in $(ECO_ROOT), beside release 1.0's in $(BUILD_ROOT).
ECO_ROOT := $(BUILD_ROOT)/eco
ECO_SRC := $(ECO_ROOT)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv models/*.v))
ECO_VIEWS_mdu_slice :=
ECO_VIEWS_mdu_top := $(ECO_ROOT)/mdu_slice/mdu_slice.lef $(VIEW_CORNERS:%=$(ECO_ROOT)/mdu_slice/mdu_slice_%.lib)
ECO_GDS_mdu_slice :=
ECO_GDS_mdu_top := $(ECO_ROOT)/mdu_slice/final.gds

# PATCHED SOURCES
# The RTL copy takes the RTL patch; the bench's and the memory models' copies take the bench
# patch. Synthesis reads only the first.
$(ECO_SRC)/rtl/.patched: $(call key,eco,src_rtl,eco/rtl.patch $(filter rtl/%,$(ECO_SOURCES)))
	@echo "release 1.1: patched RTL"
	@rm -rf $(ECO_SRC)/rtl && mkdir -p $(ECO_SRC) && cp -r rtl $(ECO_SRC)/
	@patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < eco/rtl.patch
	@touch $@

$(ECO_SRC)/.patched: $(ECO_SRC)/rtl/.patched $(call key,eco,src_bench,$(ECO_PATCHES) $(filter-out rtl/%,$(ECO_SOURCES)))
	@echo "release 1.1: patched bench and models"
	@rm -rf $(ECO_SRC)/tb $(ECO_SRC)/models && cp -r tb models $(ECO_SRC)/
	@for patch in $(filter-out eco/rtl.patch,$(ECO_PATCHES)); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco_run_pnr = @mkdir -p $(ECO_ROOT)/$(1)/logs && echo "$(1) 1.1: $(2) $(3)" && \
  LEVEL=$(1) BUILD_ROOT=$(ECO_ROOT) BUILD_DIR=$(ECO_ROOT)/$(1) FLOW_SDC=$(FLOW_SDC_$(1)) STAGE=$(2) CORNER=$(3) \
  MODE=$(4) START_DB=$(BUILD_ROOT)/$(1)/14_finish.odb $(5) > $(ECO_ROOT)/$(1)/logs/$(2)$(3)$(4).log 2>&1 || \
  { tail -40 $(ECO_ROOT)/$(1)/logs/$(2)$(3)$(4).log; exit 1; }

eco_files = $(call backend_files,$(1),$(2))

define eco_rules
# The reference: the patched RTL, synthesized as release 1.0 was.
$(ECO_ROOT)/$(1)/synth.v: $(ECO_SRC)/rtl/.patched $(ECO_VIEWS_$(1)) $(call key,eco/$(1),v11_synth,tools/tools.mk \
    tools/synth.tcl flow/platform.tcl flow/$(1)/design.tcl $(SDC_$(1)))
	@mkdir -p $(ECO_ROOT)/$(1)/logs
	@echo "$(1) 1.1: synthesis of the reference"
	@BUILD_ROOT=$(ECO_ROOT) RTL_FILES="$(addprefix $(ECO_SRC)/,$(RTL_$(1)))" SYNTH_SDC=$(FLOW_SDC_$(1)) \
	  $(SYNTH) $(1) $(ECO_ROOT)/$(1) > $(ECO_ROOT)/$(1)/logs/synth.log 2>&1 || \
	  { tail -40 $(ECO_ROOT)/$(1)/logs/synth.log; exit 1; }

# The change on the routed and finished 1.0 database, routed and repaired.
$(ECO_ROOT)/$(1)/12_detail_route.odb: $(ECO_ROOT)/$(1)/synth.v $(BUILD_ROOT)/$(1)/14_finish.odb \
    $(BUILD_ROOT)/$(1)/final.def $(BUILD_ROOT)/$(1)/final.v $(ECO_VIEWS_$(1)) \
    $(call key,eco/$(1),v11_eco_patch,$(call eco_files,$(1),eco_patch) eco/eco.tcl eco/$(1).tcl scripts/eco_patch.py)
	$(call eco_run_pnr,$(1),eco_patch,,,$(PNR))
	@grep -E "^(eco patch:|eco:|eco round)" $(ECO_ROOT)/$(1)/logs/eco_patch.log

$(ECO_ROOT)/$(1)/scan_chains.tsv: $(ECO_ROOT)/$(1)/12_detail_route.odb

$(ECO_ROOT)/$(1)/13_eco.odb: $(ECO_ROOT)/$(1)/12_detail_route.odb $(call key,eco/$(1),v11_eco,$(call eco_files,$(1),eco))
	$(call eco_run_pnr,$(1),eco,,,$(PNR))

$(ECO_ROOT)/$(1)/14_finish.odb: $(ECO_ROOT)/$(1)/13_eco.odb $(call key,eco/$(1),v11_finish,$(call eco_files,$(1),finish))
	$(call eco_run_pnr,$(1),finish,,,$(PNR))
	@grep -E "^(finish:|final (SS|FF):)" $(ECO_ROOT)/$(1)/logs/finish.log

$(ECO_ROOT)/$(1)/final.def $(ECO_ROOT)/$(1)/final.v $(ECO_ROOT)/$(1)/gds_inputs.txt \
$(VIEW_CORNERS:%=$(ECO_ROOT)/$(1)/final_%.spef): $(ECO_ROOT)/$(1)/14_finish.odb

# The floorplan and scan reports read the finished layout without its fill.
$(ECO_ROOT)/$(1)/placed.def: $(ECO_ROOT)/$(1)/final.def scripts/def_without_fill.py
	python3 scripts/def_without_fill.py $$< $$@

$(ECO_ROOT)/$(1)/final.gds: $(ECO_ROOT)/$(1)/final.def $(ECO_ROOT)/$(1)/gds_inputs.txt $(ECO_GDS_$(1)) flow/gds.py
	@echo "$(1) 1.1: gds"
	@$(PYTHON_EXE) flow/gds.py --inputs $(ECO_ROOT)/$(1)/gds_inputs.txt --tech $(LAYOUT_TECH) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $$@ > $(ECO_ROOT)/$(1)/logs/gds.log 2>&1 || \
	  { tail -20 $(ECO_ROOT)/$(1)/logs/gds.log; exit 1; }

$(ECO_ROOT)/$(1)/final.png: $(ECO_ROOT)/$(1)/final.def $(ECO_ROOT)/$(1)/gds_inputs.txt flow/picture.py
	@$(PYTHON_EXE) flow/picture.py --build $(ECO_ROOT)/$(1) --output $$@

$(ECO_ROOT)/$(1)/scan_report.txt: $(ECO_ROOT)/$(1)/placed.def $(ECO_ROOT)/$(1)/scan_chains.tsv scripts/scan_report.tcl
	BUILD_ROOT=$(ECO_ROOT) LEVEL=$(1) DEF=$(ECO_ROOT)/$(1)/placed.def REPORT=$$@ \
	  openroad -exit -no_splash -threads $(THREADS) scripts/scan_report.tcl

$(ECO_ROOT)/$(1)/$(1).lef: $(ECO_ROOT)/$(1)/14_finish.odb \
    $(call key,eco/$(1),v11_abstract_lef,$(call eco_files,$(1),abstract))
	$(call eco_run_pnr,$(1),abstract,LEF,,$(PNR))
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

define eco_sdc_rules
$(ECO_ROOT)/$(1)/sdc/$(2).sdc: $(ECO_ROOT)/$(1)/14_finish.odb $(ECO_VIEWS_$(1)) \
    $(call key,eco/$(1),v11_export_sdc_$(2),$(call eco_files,$(1),export_sdc))
	@mkdir -p $(ECO_ROOT)/$(1)/sdc
	$(call eco_run_pnr,$(1),export_sdc,,$(2),$(PNR))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call eco_sdc_rules,$(level),$(mode)))))

$(ECO_ROOT)/mdu_top/scan_report.txt: $(ECO_ROOT)/mdu_slice/scan_report.txt

# TIMING VIEWS
# The slice's, as release 1.0 writes them; the top's, one corner a session.
$(VIEW_CORNERS:%=$(ECO_ROOT)/mdu_slice/mdu_slice_%.lib): $(ECO_ROOT)/mdu_slice/mdu_slice_%.lib: \
    $(ECO_ROOT)/mdu_slice/14_finish.odb $(ECO_ROOT)/mdu_slice/final_%.spef \
    $(call key,eco/mdu_slice,v11_abstract_lib,$(call eco_files,mdu_slice,abstract))
	$(call eco_run_pnr,mdu_slice,abstract,$*,,$(PNR))

$(VIEW_CORNERS:%=$(ECO_ROOT)/mdu_top/mdu_top_%.lib): $(ECO_ROOT)/mdu_top/mdu_top_%.lib: \
    $(ECO_ROOT)/mdu_top/14_finish.odb $(ECO_ROOT)/mdu_top/final_%.spef $(ECO_VIEWS_mdu_top) \
    $(call key,eco/mdu_top,v11_timing_model,$(call eco_files,mdu_top,timing_model) tools/views.mk)
	$(call eco_run_pnr,mdu_top,timing_model,$*,,$(MODEL_PNR))

# TARGETS
.PHONY: eco eco-sources eco-chain-table signoff-1.0 own-checks-1.1

ECO_OUTPUTS = $(foreach level,$(LEVELS),$(addprefix $(ECO_ROOT)/$(level)/,final.gds final.png scan_report.txt \
  post_placement.txt $(level).lef $(VIEW_CORNERS:%=$(level)_%.lib) $(MODES:%=sdc/%.sdc)))

eco-sources: $(ECO_SRC)/.patched

eco: $(ECO_SRC)/.patched $(ECO_OUTPUTS)

eco-chain-table:
	python3 scripts/chain_table.py --slice $(ECO_ROOT)/mdu_slice --top $(ECO_ROOT)/mdu_top --output $(CHAIN_TABLE)

# The own checks on the outputs of release 1.1: its netlists, layouts and sign-off runs, the
# patched RTL for the reset check and the patched models for the BIST runs. check-NAME-1.1
# runs one of them.
ECO_CHECK_VARS = BUILD_ROOT=$(ECO_ROOT) FLOORPLAN_EXCLUDE=$(ECO_ROOT)/LEVEL/post_placement.txt XCHECK_RTL="$(addprefix $(ECO_SRC)/,$(SIM_RTL))" \
  SIM_MODELS="$(addprefix $(ECO_SRC)/,$(SIM_MODELS))" BIST_RELEASE=1.1 \
  BIST_MODELS="$(addprefix $(ECO_SRC)/,$(BIST_MODELS))" BIST_FAULT_PACKAGE=$(ECO_SRC)/tb/mdu_fault_pkg.sv

# The floorplan check judges each ECO layout at its placement: the cells that release 1.0's
# clock tree and repairs added after placement are not counted.

$(ECO_ROOT)/%/post_placement.txt: $(BUILD_ROOT)/%/placed.def $(BUILD_ROOT)/%/final.def scripts/post_placement_cells.py
	python3 scripts/post_placement_cells.py $(BUILD_ROOT)/$*/placed.def $(BUILD_ROOT)/$*/final.def $@

own-checks-1.1: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS)

check-%-1.1: $(ECO_SRC)/.patched
	@$(MAKE) --no-print-directory check-$* $(ECO_CHECK_VARS)

# FROZEN TABLES
# The sign-off configurations of release 1.1 include these, written from the ECO's outputs.
FROZEN_REASON_mdu_slice := the removed cells are the gates of the old write data and compare cones of the two macro wrappers, and the moved ones those that timing repair displaced
FROZEN_REASON_mdu_top := the removed cells are the gates of the old BIST controller and of the write data and compare cones of the SSIT wrappers, and the moved ones those that timing repair displaced

.PHONY: frozen-tables
frozen-tables: $(foreach level,$(LEVELS),$(ECO_ROOT)/$(level)/final.def)
	for level in $(LEVELS); do \
	  python3 scripts/frozen_table.py --start build/$$level/final.def --start-file $(BUILD_ROOT)/$$level/final.def \
	    --final $(ECO_ROOT)/$$level/final.def --summary $(ECO_ROOT)/$$level/eco_summary.json \
	    --reason "release 1.1 is a functional ECO on the routed 1.0 layout, whose outline, pins and cell places stay; $$(case $$level in mdu_slice) echo '$(FROZEN_REASON_mdu_slice)';; *) echo '$(FROZEN_REASON_mdu_top)';; esac)" \
	    --output signoff/$${level}_eco.frozen.toml || exit 1; \
	done

# The release 1.1 bench on the patched sources, as CI runs it.
.PHONY: bench-1.1
bench-1.1: $(ECO_SRC)/.patched
	signoff run signoff/mdu_top_eco.toml -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD_ROOT)/signoff/mdu_top_eco.bench
