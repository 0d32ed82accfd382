Run 006: with the scan chains, taps on the trunks
=================================================

The placement was redone with the eight scan chains stitched after global
placement, and the tree stage used the tap buffers of run 005. The netlist is
the same as in runs 003 to 005. Two runs were made, one with the tree's
default non-default rules (double spacing on the upper half of the levels)
and one with the rule on the root net only.

The taps held the tree-stage skew at 17.7 to 18.1 ps, against 29.1 ps in
run 005, and the SRAM clocks came 43 to 67 ps before the registers' mean once
routed. Routing still moved the register arrivals apart: the routed skew at
SS was 30.6 and 31.0 ps. Comparing each register's arrival on the tree
stage's estimate with the extracted layout, the routed tree is 11 ps faster
on average (3.9 ps standard deviation). 99% of the registers lie within
22 ps, and the outliers are gated groups of two to four registers (the lanes'
beat flags, the select tree) whose branches come out 15 to 19 ps faster than
the estimate that the builder balanced. An estimate from the global routes
did no better (41 ps of spread, 22 ps slower than extracted), so a
correction before detailed routing has nothing reliable to work from.

Hold cells rose to about 5,000 (2,931 at the tree stage and 2,150 after
global routing), 3,352 of them on the SI pins of the scan hops,
which join neighbouring flip-flops with no logic between. SI has an
unconditioned hold check, so functional mode times the hops as well as the
shift mode does. Most hold cells are now HB1xp67.

.. code-block:: text

   Scan stitch: 6895 flops in 8 chains, scan_en on 106 clock gates
   Setup at slow: WNS 32.2 ps, TNS 0.0 ps
   Hold at fast: worst 7.7 ps, TNS 0.0 ps
     slow insertion  236.8 ps, skew  31.0 ps (earliest  205.8, mean  221.8)

The rule on the root only gave no fewer overflowing edges (35 against 23)
and 7 ps less setup slack, so the default rules stay.

=========================  ==============  ==============
figure                     root rule only  default rules
=========================  ==============  ==============
setup WNS, SS              +25.0 ps        +32.2 ps
hold WNS, SS / FF          18.3 / 9.0 ps   18.1 / 7.7 ps
edges over capacity        35              23
router violations          0               0
skew, tree stage / routed  18.1 / 30.6 ps  17.7 / 31.0 ps
insertion, routed, SS      237.8 ps        236.8 ps
cells                      40,994          41,126
cell area                  6,103.2 um2     6,117.9 um2
=========================  ==============  ==============

The skew at SS stays 1 ps over its budget. Not checked: sign-off, the scan
shift simulation on this netlist.
