# Top level, functional mode

set core_period 1250
set test_controls 0
source [file join [file dirname [info script]] rxe_top.sdc]
