# RELEASE 1.3
# The training disable bit and the revision fields, made on the metal and via layers of the
# finished release 1.2 top by the metal-only stage. The slice stays release 1.2's. The RTL
# and bench changes are patches applied after release 1.1's to a copy of the sources, which
# is synthesized only as the reference for equivalence. Every output stands in $(REV13_ROOT).
REV13_ROOT := $(BUILD_ROOT)/rev13
REV13_SRC := $(REV13_ROOT)/src
REV13_RTL_PATCHES := eco/rtl.patch eco/rtl13.patch
REV13_BENCH_PATCHES := eco/bench.patch $(wildcard eco/bench13.patch)
REV13_CHANGE := metal/rev13_mdu_top.tcl
FLOW_SDC_rev13 := constraints/mdu_top_rev13/flow.sdc
SDC_rev13 := $(sort $(wildcard constraints/mdu_top_rev13/*.sdc))

# PATCHED SOURCES
$(REV13_SRC)/rtl/.patched: $(call key,rev13,src_rtl,$(REV13_RTL_PATCHES) $(filter rtl/%,$(ECO_SOURCES)))
	@echo "release 1.3: patched RTL"
	@rm -rf $(REV13_SRC)/rtl && mkdir -p $(REV13_SRC) && cp -r rtl $(REV13_SRC)/
	@for patch in $(REV13_RTL_PATCHES); do \
	  patch -d $(REV13_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(REV13_SRC)/.patched: $(REV13_SRC)/rtl/.patched \
    $(call key,rev13,src_bench,$(REV13_BENCH_PATCHES) $(filter-out rtl/%,$(ECO_SOURCES)))
	@echo "release 1.3: patched bench and models"
	@rm -rf $(REV13_SRC)/tb $(REV13_SRC)/models && cp -r tb models $(REV13_SRC)/
	@for patch in $(REV13_BENCH_PATCHES); do \
	  patch -d $(REV13_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# REFERENCE
# The patched RTL synthesized as release 1.0 was, against the slice's release 1.2 views.
$(REV13_ROOT)/reference/mdu_top/synth.v: $(REV13_SRC)/rtl/.patched $(METAL_VIEWS_mdu_top) \
    $(call key,rev13,reference,tools/tools.mk tools/synth.tcl flow/platform.tcl flow/mdu_top/design.tcl $(SDC_mdu_top))
	@mkdir -p $(REV13_ROOT)/reference/mdu_top/logs
	@echo "mdu_top 1.3: synthesis of the reference"
	@BUILD_ROOT=$(SPARES_ROOT) RTL_FILES="$(addprefix $(REV13_SRC)/,$(RTL_mdu_top))" SYNTH_SDC=$(FLOW_SDC_mdu_top) \
	  $(SYNTH) mdu_top $(REV13_ROOT)/reference/mdu_top > $(REV13_ROOT)/reference/mdu_top/logs/synth.log 2>&1 || \
	  { tail -40 $(REV13_ROOT)/reference/mdu_top/logs/synth.log; exit 1; }

# METAL-ONLY CHANGE
# The release 1.2 stage, with the change list of 1.3 and the flow constraints of 1.3, makes
# the database, its parasitics and GDS in a make of its own, in which the metal rules build
# into $(REV13_ROOT).
rev13_make = $(MAKE) --no-print-directory METAL_ROOT=$(REV13_ROOT) METAL_CHANGE_mdu_top=$(REV13_CHANGE) \
  FLOW_SDC_mdu_top=$(FLOW_SDC_rev13)

# VIEWS
# The top's abstract, one timing model a corner and the hand-off constraints of each mode,
# read with the constraints of 1.3 and the slice's views of 1.2.
REV13_TOP := $(REV13_ROOT)/mdu_top
rev13_run_pnr = @mkdir -p $(REV13_TOP)/logs && echo "mdu_top 1.3: $(1) $(2)$(3)" && \
  LEVEL=mdu_top BUILD_ROOT=$(SPARES_ROOT) BUILD_DIR=$(REV13_TOP) FLOW_SDC=$(FLOW_SDC_rev13) STAGE=$(1) \
  CORNER=$(2) MODE=$(3) $(4) > $(REV13_TOP)/logs/$(1)$(2)$(3).log 2>&1 || \
  { tail -40 $(REV13_TOP)/logs/$(1)$(2)$(3).log; exit 1; }

$(REV13_TOP)/mdu_top.lef: $(REV13_TOP)/14_finish.odb \
    $(call key,rev13/mdu_top,abstract_lef,$(call backend_files,mdu_top,abstract) $(SDC_rev13))
	$(call rev13_run_pnr,abstract,LEF,,$(PNR))

$(VIEW_CORNERS:%=$(REV13_TOP)/mdu_top_%.lib): $(REV13_TOP)/mdu_top_%.lib: $(REV13_TOP)/14_finish.odb \
    $(REV13_TOP)/final_%.spef $(METAL_VIEWS_mdu_top) \
    $(call key,rev13/mdu_top,timing_model,$(call backend_files,mdu_top,timing_model) tools/views.mk $(SDC_rev13))
	$(call rev13_run_pnr,timing_model,$*,,$(MODEL_PNR))

define rev13_sdc_rules
$(REV13_TOP)/sdc/$(1).sdc: $(REV13_TOP)/14_finish.odb $(METAL_VIEWS_mdu_top) \
    $(call key,rev13/mdu_top,export_sdc_$(1),$(call backend_files,mdu_top,export_sdc) $(SDC_rev13))
	@mkdir -p $(REV13_TOP)/sdc
	$(call rev13_run_pnr,export_sdc,,$(1),$(PNR))
endef
$(foreach mode,$(MODES),$(eval $(call rev13_sdc_rules,$(mode))))

# LAYOUT REPORTS
# The floorplan check reads the layout without fill and counts no cell that the earlier
# releases added after placement; the picture marks the spares that the change uses.
$(REV13_TOP)/placed.def: $(REV13_TOP)/final.def scripts/def_without_fill.py
	python3 scripts/def_without_fill.py $< $@

$(REV13_TOP)/post_placement.txt: $(SPARES_ROOT)/mdu_top/post_placement.txt
	@mkdir -p $(@D) && cp $< $@

$(REV13_TOP)/final.png: $(REV13_TOP)/final.def $(REV13_TOP)/gds_inputs.txt flow/picture.py $(REV13_CHANGE)
	@$(PYTHON_EXE) flow/picture.py --build $(REV13_TOP) --used $(REV13_CHANGE) --output $@

# SPARE LIST
# The slice's spares are release 1.2's; the top's are read from the changed layout and marked
# from the change list. The clock nets are untouched, so release 1.2's skew tables hold.
$(REV13_ROOT)/spare_cells.tsv: $(SPARES_ROOT)/mdu_slice/final.def $(REV13_TOP)/final.def \
    $(SPARES_ROOT)/mdu_slice/spare_skew.tsv $(SPARES_ROOT)/mdu_top/spare_skew.tsv $(REV13_CHANGE) scripts/spare_list.py
	python3 scripts/spare_list.py $(SPARES_ROOT)/mdu_slice/final.def $(REV13_TOP)/final.def \
	  --skew $(SPARES_ROOT)/mdu_slice/spare_skew.tsv --skew $(SPARES_ROOT)/mdu_top/spare_skew.tsv \
	  --change mdu_top=$(REV13_CHANGE) --output $@

REV13_OUTPUTS = $(addprefix $(REV13_TOP)/,final.gds final.png placed.def post_placement.txt mdu_top.lef \
  $(VIEW_CORNERS:%=mdu_top_%.lib) $(MODES:%=sdc/%.sdc)) $(REV13_ROOT)/spare_cells.tsv

.PHONY: rev13 rev13-sources rev13-reference rev13-change bench-1.3
rev13-sources: $(REV13_SRC)/.patched

rev13-reference: $(REV13_ROOT)/reference/mdu_top/synth.v

rev13-change: $(REV13_SRC)/.patched
	$(rev13_make) $(REV13_OUTPUTS)

# Every output of release 1.3: the reference and the changed top with its views.
rev13: rev13-reference rev13-change

# The release 1.3 bench on the patched sources, as CI runs it.
bench-1.3: $(REV13_SRC)/.patched
	signoff run signoff/mdu_top_rev13.toml -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD_ROOT)/signoff/mdu_top_rev13.bench

-include rev13/checks.mk
