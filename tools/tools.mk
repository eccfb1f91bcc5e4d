# SYNTHESIS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH = gatesyn tools/synth.tcl

# PLACE AND ROUTE
# --no-guess stops a stage at anything dropped or guessed, such as a constraint that
# matches nothing. PNR_ALLOW lets named message codes pass for a trial run.
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_ALLOW ?=
PNR = laypnr --no-guess $(if $(PNR_ALLOW),--allow $(PNR_ALLOW)) -exit -no_splash -threads $(THREADS) tools/pnr.tcl

# EQUIVALENCE
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV = sh tools/equiv.sh

# Tool versions join every content key, so a new release rebuilds what it made.
TOOL_VERSIONS = $(SYNTH_VERSION) $(PNR_VERSION) $(EQUIV_VERSION)
