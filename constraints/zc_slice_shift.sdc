# Ossipee-ZC slice, scan shift mode: both clocks at 100 MHz, every scan flop loading its scan input

set sdc_mode shift
source [file join [file dirname [info script]] zc_slice.sdc]
