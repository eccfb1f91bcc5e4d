# SPARE STAGE
# The stage reads the start layout's parasitics to choose clock leaves, then joins spare
# flops to those leaves. The timer notes that a net's parasitics lack the new pin
# (STA-3192) and estimates that net until the stage's own extraction, which follows the
# routing; --no-guess would stop there.
SPARE_PNR = laypnr --no-guess --allow STA-3192$(if $(PNR_ALLOW),$(comma)$(PNR_ALLOW)) -exit -no_splash \
  -threads $(THREADS) tools/pnr.tcl
