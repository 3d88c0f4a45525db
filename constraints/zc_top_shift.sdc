# Ossipee-ZC top, scan shift mode: both clocks at 100 MHz, scan enable and test mode held on

set sdc_mode shift
source [file join [file dirname [info script]] zc_top.sdc]
