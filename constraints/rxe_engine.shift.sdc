# Engine partition, scan shift mode

set core_period 10000
set test_controls 1
source [file join [file dirname [info script]] rxe_engine.sdc]
