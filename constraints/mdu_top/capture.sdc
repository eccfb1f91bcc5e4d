set mode capture
source [file join [file dirname [info script]] mdu_top.sdc]
