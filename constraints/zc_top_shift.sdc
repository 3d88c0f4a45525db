# Ossipee-ZC top, scan shift mode: both clocks at 100 MHz, every scan flop loading its scan input, resets held inactive

set sdc_mode shift
source [file join [file dirname [info script]] zc_top.sdc]

# Resets held inactive during shift
#
# The scan protocol holds rst_n and ring_rst_n high for the whole of a shift,
# so in this mode they are constants, and no reset assertion or release
# happens to be timed. The functional mode keeps the synchronizers' bounds on
# both pins. (Reset is not held in every mode: the functional mode leaves it
# free.)
# ring_rst_n held high for the shift: no release of the ring's reset to time in this mode
set_case_analysis 1 [get_ports ring_rst_n]
# rst_n held high for the shift: no release of the core's reset to time in this mode
set_case_analysis 1 [get_ports rst_n]
