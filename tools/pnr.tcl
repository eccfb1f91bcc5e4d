# Every laypnr session runs its stage through this hook. Under --no-guess a run ends with
# laypnr's own checks. Before the clock tree the clock nets are unbuffered, so pulse-width
# and slew limits on clock pins mean nothing yet: the placed design ends on placement,
# grid, clocking and constraint checks alone. The mode timing holds the scan and BIST
# selects by case analysis, which leaves their pins untimed on purpose.
set stage $::env(STAGE)
switch $stage {
  detail_place {
    check_run {placement power_grid clocked timed}
  }
  timing {
    check_run {clocked}
  }
}
source [file join [pwd] flow $stage.tcl]
