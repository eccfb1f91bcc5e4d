# RELEASE 1.1 ECO OF THE SLICE
# The checkerboard background changes the write data and the read compare of the two macro
# wrappers, and adds the background select flop and each wrapper's odd-bit expected value.
# The macros' write data, the expected values and the sticky fail bits take their fan-in
# from the synthesized new RTL. Every other register keeps its logic, which the
# equivalence check of the result proves.
eco_run {
  *.u_macro/wdata_in*
  *.compare_expected*/D
  *.bist_fail*/D
}
