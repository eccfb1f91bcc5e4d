# Release 1.4 on the finished release 1.3 top: the AHB-Lite address-phase registers lose their
# synchronous reset, so that the first transfer after hresetn rises is taken. Only pins of
# design cells move, on the metal and via layers; no spare is used. Nets are named in the 1.3
# netlist: net6278 is ahb_ready_in after its port buffer, _17483_ is ahb_ready_in & rst_n and
# _17484_ is ~ahb_ready_in & rst_n, with rst_n the synchronized AHB-Lite reset (_08702_, and
# net3592 its complement).

# CAPTURE TERM
# mdu_ahb_regs: read_phase, write_phase and phase_reg[2:0] take the address phase when
# ahb_ready_in is high, and error_first takes transfer & ~access_ok then. Their capture terms
# move from _17483_ to net6278. _17483_ keeps its loads in the write data phase, which stay
# in reset.
foreach gate {_35826_ _37575_ _33333_ _33334_ _33335_} {
  metal_connect $gate A1 net6278
}
metal_connect _37641_ A net6278

# HOLD TERM
# The same five registers hold when ahb_ready_in is low. _17484_ loads only them, so its NOR2
# takes net6278 on both inputs and gives ~ahb_ready_in.
metal_connect _33332_ B net6278

# ERROR SECOND CYCLE
# error_second <= error_first: its AND2 with rst_n takes error_first on both inputs.
metal_connect _37644_ B _21828_
