# A spare flop behind a spare clock gate, used by the metal-only stage: spare_c17_ff0 of
# the top's south-east corner, behind spare_c17_cg0, samples the output of the register
# u_ssit.g_copy[3].u_sram.check_pending 14 um away, its own output left open. A
# measurement on a copy of the release 1.2 database (make metal-gated), never made for
# good.
metal_connect spare_c17_ff0 D _04622_
