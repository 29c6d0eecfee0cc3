set mode shift
source [file join [file dirname [info script]] dssm.sdc]
