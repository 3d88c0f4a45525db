Slice SRAM clock pins on the register tree
==========================================

The layout notes for this kit say that the tree builder puts SRAM clock pins
on a macro tree of their own, which clocked the SRAMs of another design
150 ps ahead of its flops and cost hold buffers. The fix they give is to take
the SRAM clock pins off their net before clock tree synthesis and to hang
them on the register tree afterwards. We tried that on the slice at the clock
tree stage, on one netlist (7,427 register clock pins), and
kept the tree builder's own handling.

What we saw
-----------

Our tree builder has no separate macro tree. It treats the 22 SRAM clock
pins (``rclk`` and ``wclk`` of 11 macros) as ordinary sinks and balances
them with the registers: on the routed slice, with extracted wires at SS,
the pins were clocked 193.0 to 218.8 ps after the source against a register
mean of 208.9 ps. Each pin got a leaf buffer of its own, since no register
stands within a cluster's reach of the SRAM columns.

The fix, as a script run around ``clock_tree_synthesis``, joined each pin
after the tree was built to the nearest leaf net, below the ungated root,
that clocks a register or a clock gate. Since more than nine in ten of the
slice's flops sit behind clock gates, those leaves stood 14 to 56 um from
the pins, and several SRAMs shared one leaf.

==========================================  ==================  ==================
Figure (same netlist)                       Tree builder        Pins re-hung
==========================================  ==================  ==================
SRAM clock arrival at SS                    193.0 to 218.8 ps   292.8 to 517.7 ps
Register clock arrival at SS, mean          208.9 ps            200.9 ps
Hold buffers inserted at the clock stage    2,730               7,299
Hold WNS after the clock stage's repair     +7.8 ps             -123.2 ps
Setup WNS after the clock stage's repair    +7.3 ps             +3.7 ps
==========================================  ==================  ==================

The tree builder's arrivals were read on the routed slice with extracted
wires, and those of the re-hung pins at the clock tree stage with estimated
wires. The re-hung slice was not routed.

Decision
--------

The SRAM clock pins stay on the tree as plain sinks. The clock stage now
writes ``reports/4_cts.sram_clock_arrival.txt`` and the final stage
``reports/final.sram_clock_arrival.txt``, which give each pin's arrival
beside the registers' mean and spread, so a change of tree builder shows.
On the current netlist (9,142 register clock pins) the final slice clocks
the SRAM pins at 220.5 to 234.5 ps against a register mean of 227.0 ps.

Most of the slice's hold buffers are not at the SRAMs. On the first routed
slice, 2,985 of 3,627 hold buffers drove a scan input (``SI``) and another
286 fed further hold buffers, against 59 at SRAM inputs. The flow times the
shift paths in the functional mode, with the scan enable left free, so that
they get hold repair.
