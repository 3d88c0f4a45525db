# Slice constraints of the flat timing check's self-test; the flat run reads only the crossings

if {![info exists sdc_mode]} {
  set sdc_mode func
}

# Crossings between ring_clk and clk
#
# The stand-in has none.

unset sdc_mode
