# RELEASE 1.4
# The AHB-Lite address-phase registers without their synchronous reset, so that the first
# transfer after hresetn rises is carried out, made on the metal and via layers of the
# finished release 1.3 top by the metal-only stage. The slice stays release 1.2's. The RTL
# and bench changes are patches applied after release 1.3's to a copy of the sources, which
# is synthesized only as the reference for equivalence. Every output stands in $(REV14_ROOT).
REV14_ROOT := $(BUILD_ROOT)/rev14
REV14_SRC := $(REV14_ROOT)/src
REV14_RTL_PATCHES := eco/rtl.patch eco/rtl13.patch eco/rtl14.patch
REV14_BENCH_PATCHES := eco/bench.patch eco/bench13.patch $(wildcard eco/bench14.patch)
REV14_CHANGE := metal/rev14_mdu_top.tcl
# Spares in use after 1.4: those of both change lists, in order.
REV14_CHANGES := $(REV14_ROOT)/changes.tcl
# The constraints of release 1.3 hold: the change adds no crossing and no exception.
FLOW_SDC_rev14 := constraints/mdu_top_rev13/flow.sdc
SDC_rev14 := $(sort $(wildcard constraints/mdu_top_rev13/*.sdc))

# PATCHED SOURCES
$(REV14_SRC)/rtl/.patched: $(call key,rev14,src_rtl,$(REV14_RTL_PATCHES) $(filter rtl/%,$(ECO_SOURCES)))
	@echo "release 1.4: patched RTL"
	@rm -rf $(REV14_SRC)/rtl && mkdir -p $(REV14_SRC) && cp -r rtl $(REV14_SRC)/
	@for patch in $(REV14_RTL_PATCHES); do \
	  patch -d $(REV14_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

$(REV14_SRC)/.patched: $(REV14_SRC)/rtl/.patched \
    $(call key,rev14,src_bench,$(REV14_BENCH_PATCHES) $(filter-out rtl/%,$(ECO_SOURCES)))
	@echo "release 1.4: patched bench and models"
	@rm -rf $(REV14_SRC)/tb $(REV14_SRC)/models && cp -r tb models $(REV14_SRC)/
	@for patch in $(REV14_BENCH_PATCHES); do \
	  patch -d $(REV14_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# REFERENCE
# The patched RTL synthesized as release 1.0 was, against the slice's release 1.2 views.
$(REV14_ROOT)/reference/mdu_top/synth.v: $(REV14_SRC)/rtl/.patched $(METAL_VIEWS_mdu_top) \
    $(call key,rev14,reference,tools/tools.mk tools/synth.tcl flow/platform.tcl flow/mdu_top/design.tcl $(SDC_mdu_top))
	@mkdir -p $(REV14_ROOT)/reference/mdu_top/logs
	@echo "mdu_top 1.4: synthesis of the reference"
	@BUILD_ROOT=$(SPARES_ROOT) RTL_FILES="$(addprefix $(REV14_SRC)/,$(RTL_mdu_top))" SYNTH_SDC=$(FLOW_SDC_mdu_top) \
	  $(SYNTH) mdu_top $(REV14_ROOT)/reference/mdu_top > $(REV14_ROOT)/reference/mdu_top/logs/synth.log 2>&1 || \
	  { tail -40 $(REV14_ROOT)/reference/mdu_top/logs/synth.log; exit 1; }

# METAL-ONLY CHANGE
# The release 1.2 stage, with the change list of 1.4 and the flow constraints of 1.3, starts
# from the finished 1.3 top and makes the database, its parasitics and GDS in a make of its
# own, in which the metal rules build into $(REV14_ROOT).
rev14_make = $(MAKE) --no-print-directory METAL_ROOT=$(REV14_ROOT) METAL_CHANGE_mdu_top=$(REV14_CHANGE) \
  METAL_BASE_mdu_top=$(REV13_ROOT)/mdu_top FLOW_SDC_mdu_top=$(FLOW_SDC_rev14)

$(REV14_CHANGES): $(REV13_CHANGE) $(REV14_CHANGE)
	@mkdir -p $(@D) && cat $^ > $@

# VIEWS
# The top's abstract, one timing model a corner and the hand-off constraints of each mode,
# read with the constraints of 1.3 and the slice's views of 1.2.
REV14_TOP := $(REV14_ROOT)/mdu_top
rev14_run_pnr = @mkdir -p $(REV14_TOP)/logs && echo "mdu_top 1.4: $(1) $(2)$(3)" && \
  LEVEL=mdu_top BUILD_ROOT=$(SPARES_ROOT) BUILD_DIR=$(REV14_TOP) FLOW_SDC=$(FLOW_SDC_rev14) STAGE=$(1) \
  CORNER=$(2) MODE=$(3) $(4) > $(REV14_TOP)/logs/$(1)$(2)$(3).log 2>&1 || \
  { tail -40 $(REV14_TOP)/logs/$(1)$(2)$(3).log; exit 1; }

$(REV14_TOP)/mdu_top.lef: $(REV14_TOP)/14_finish.odb \
    $(call key,rev14/mdu_top,abstract_lef,$(call backend_files,mdu_top,abstract) $(SDC_rev14))
	$(call rev14_run_pnr,abstract,LEF,,$(PNR))

$(VIEW_CORNERS:%=$(REV14_TOP)/mdu_top_%.lib): $(REV14_TOP)/mdu_top_%.lib: $(REV14_TOP)/14_finish.odb \
    $(REV14_TOP)/final_%.spef $(METAL_VIEWS_mdu_top) \
    $(call key,rev14/mdu_top,timing_model,$(call backend_files,mdu_top,timing_model) tools/views.mk $(SDC_rev14))
	$(call rev14_run_pnr,timing_model,$*,,$(MODEL_PNR))

define rev14_sdc_rules
$(REV14_TOP)/sdc/$(1).sdc: $(REV14_TOP)/14_finish.odb $(METAL_VIEWS_mdu_top) \
    $(call key,rev14/mdu_top,export_sdc_$(1),$(call backend_files,mdu_top,export_sdc) $(SDC_rev14))
	@mkdir -p $(REV14_TOP)/sdc
	$(call rev14_run_pnr,export_sdc,,$(1),$(PNR))
endef
$(foreach mode,$(MODES),$(eval $(call rev14_sdc_rules,$(mode))))

# LAYOUT REPORTS
# The floorplan check reads the layout without fill and counts no cell that the earlier
# releases added after placement; the picture marks the spares that the change uses.
$(REV14_TOP)/placed.def: $(REV14_TOP)/final.def scripts/def_without_fill.py
	python3 scripts/def_without_fill.py $< $@

$(REV14_TOP)/post_placement.txt: $(SPARES_ROOT)/mdu_top/post_placement.txt
	@mkdir -p $(@D) && cp $< $@

$(REV14_TOP)/final.png: $(REV14_TOP)/final.def $(REV14_TOP)/gds_inputs.txt flow/picture.py $(REV14_CHANGES)
	@$(PYTHON_EXE) flow/picture.py --build $(REV14_TOP) --used $(REV14_CHANGES) --output $@

# SPARE LIST
# The slice's spares are release 1.2's; the top's are read from the changed layout and marked
# from the change list. The clock nets are untouched, so release 1.2's skew tables hold.
$(REV14_ROOT)/spare_cells.tsv: $(SPARES_ROOT)/mdu_slice/final.def $(REV14_TOP)/final.def \
    $(SPARES_ROOT)/mdu_slice/spare_skew.tsv $(SPARES_ROOT)/mdu_top/spare_skew.tsv $(REV14_CHANGES) scripts/spare_list.py
	python3 scripts/spare_list.py $(SPARES_ROOT)/mdu_slice/final.def $(REV14_TOP)/final.def \
	  --skew $(SPARES_ROOT)/mdu_slice/spare_skew.tsv --skew $(SPARES_ROOT)/mdu_top/spare_skew.tsv \
	  --change mdu_top=$(REV14_CHANGES) --output $@

REV14_OUTPUTS = $(addprefix $(REV14_TOP)/,final.gds final.png placed.def post_placement.txt mdu_top.lef \
  $(VIEW_CORNERS:%=mdu_top_%.lib) $(MODES:%=sdc/%.sdc)) $(REV14_ROOT)/spare_cells.tsv

.PHONY: rev14 rev14-sources rev14-reference rev14-change bench-1.4
rev14-sources: $(REV14_SRC)/.patched

rev14-reference: $(REV14_ROOT)/reference/mdu_top/synth.v

rev14-change: $(REV14_SRC)/.patched $(REV14_CHANGES)
	$(rev14_make) $(REV14_OUTPUTS)

# Every output of release 1.4: the reference and the changed top with its views.
rev14: rev14-reference rev14-change

# The release 1.4 bench on the patched sources, as CI runs it.
bench-1.4: $(REV14_SRC)/.patched
	signoff run signoff/mdu_top_rev14.toml -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD_ROOT)/signoff/mdu_top_rev14.bench


# The release 1.4 bench on the patched sources in both simulators, outside sign-off.
.PHONY: sim-1.4
sim-1.4: $(REV14_SRC)/.patched
	$(MAKE) --no-print-directory sim sim-poppy SIM_SRC=$(REV14_SRC) SIM_BUILD=$(REV14_ROOT)/sim

-include rev14/checks.mk
