# RELEASE 1.1 ECO OF THE TOP
# The controller runs a second, checkerboard pass: every register of the BIST controller
# takes its fan-in from the synthesized new RTL, and the new select register joins it. The
# four SSIT wrappers change as the slice's do, and each spine register to a slice clears
# the BIST write above the slices' rows. Every other register keeps its logic, which the
# equivalence check of the result proves.
eco_run {
  u_ctrl.u_mbist.*/D
  *.u_spine_out.sp_bist_write*/D
  u_ssit.*.u_macro/wd_in*
  u_ssit.*.check_expect*/D
  u_ssit.*.bist_fail*/D
}
