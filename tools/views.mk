# TIMING MODELS
# write_timing_model notes that it leaves out path exceptions with -through or -to
# (LPN-0006), and --no-guess stops there. A model holds the delays and checks at its pins,
# where the reader's own exceptions apply, so the note passes in these sessions alone.
comma := ,
MODEL_PNR = laypnr --no-guess --allow LPN-0006$(if $(PNR_ALLOW),$(comma)$(PNR_ALLOW)) -exit -no_splash \
  -threads $(THREADS) tools/pnr.tcl
