# Engine partition, layout

# Functional clocks with scan_en free and timed at the shift period, so
# that placement and repair see the shift paths too
set core_period 1250
set shift_period 10000
set test_controls free
source [file join [file dirname [info script]] rxe_engine.sdc]
