# scan shift of the 1.47 GHz bin runs at the base's tester rate
source [file join [file dirname [info script]] dwe_top_shift.sdc]
