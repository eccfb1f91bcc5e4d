set mode capture
source [file join [file dirname [info script]] .. mdu_top mdu_top.sdc]
source [file join [file dirname [info script]] mdu_top_rev13.sdc]
