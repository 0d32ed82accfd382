Run 002: first clock tree, with the SRAM gates on the register leaves
=====================================================================

The first tree was built on the placement of run 001's flow, with the ten
SRAM clock pins taken off their gates during the build and connected again
afterwards, as planned. The gates had been moved to the south mouths of
their pin channels. Timing was not repaired yet. The tree itself was sound
(latency 243 to 259 ps at SS, 15 ps of skew, 531 buffers), but the SRAM
clocks were not.

The tree builder treated each SRAM gate's clock input as a register sink and
hung it on a leaf net. Each ICGx1 then drove its macro's clock pin, 86 um up
the pin channel, on its own. The macros were clocked 220 to 290 ps after the
registers, and hold into them failed by up to 257 ps.

.. code-block:: text

   Clock finish: g_bank[0]...u_gate.u_icg fed by clknet_leaf_46_core_clk (4 pins)
   Clock finish: g_bank[3]...u_gate.u_icg fed by clknet_leaf_62_core_clk (2 pins)
   Clock finish: u_queue.u_ring.u_write_gate.u_icg fed by clknet_leaf_58_core_clk (2 pins)

The timer put the latest SRAM clock (bank 3, buffer 1) at 550 ps at SS, with
the worst setup slack at +8.7 ps and the worst hold slack at -257 ps.

The fix, in the tree stage's closing script: a BUFx12f after each gate drives
the channel wire, and each gate's clock input moves to the tree net nearby
that brings the macro clock closest to 50 ps before the registers' mean
arrival (the macros' hold time). With a reach of 40 um the outer banks and
the queue found no net early enough. A reach of 80 um put every SRAM clock
within 33 to 54 ps before the registers' mean, and the repair that followed
closed setup and hold.

=========================  ====================  ===================
figure (SS)                SRAM gates on leaves  gates moved, 80 um
=========================  ====================  ===================
SRAM clock latency         474 to 550 ps         199 to 221 ps
register mean latency      about 250 ps          253.0 ps
setup WNS                  +8.7 ps (no repair)   +20.1 ps
hold WNS, worst corner     -257 ps (no repair)   +10.1 ps (FF)
hold cells added           none                  861
=========================  ====================  ===================

Not checked here: routing, the SRAM clock pins' slew once routed.
