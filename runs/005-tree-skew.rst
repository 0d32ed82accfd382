Run 005: skew limit of 10 ps, and where the skew came from
==========================================================

The tree builder's skew limit was lowered from 20 to 10 ps. The builder
reached 14.4 ps in place of 15.3 ps with 694 buffers in place of 531, and the
routed skew at SS fell from 30.8 to 28.1 ps. That was too little for the
change, so the tree stage was replayed step by step on the same placement,
measuring the spread of the registers' clock arrivals after each step.

.. code-block:: text

   after tree: spread 15.4 ps
   after SRAM feeds: spread 30.3 ps
   after setup repair: spread 29.3 ps
   after hold repair: spread 29.3 ps

Moving the SRAM gates onto tree nets had doubled the skew. Each gate hung its
40 to 80 um wire on a net that also clocks registers, and those registers
came 15 ps late. The fix takes the two gates of a bank (and the queue's two
port gates) through one tap buffer beside the driver of a trunk net, a net
that drives buffers alone, so the long wire loads only the tap. The queue,
north of the keep-out, needs a reach of 150 um to find a trunk early enough.
Replayed on the same placement, the spread after the feeds was 16.9 ps, and
the SRAM clocks came 41 to 57 ps before the registers' mean in the estimate.

======================  ===========  ===========  ============
figure (SS)             run 004      run 005      taps, replay
======================  ===========  ===========  ============
tree builder's skew     15.3 ps      14.4 ps      14.4 ps
spread after the feeds  n/a          30.3 ps      16.9 ps
routed skew             30.8 ps      28.1 ps      not routed
setup WNS, routed       +11.8 ps     +10.2 ps     n/a
======================  ===========  ===========  ============
