Run 004: SRAM clock wire at M7's next width, delay cells for hold
=================================================================

Three changes followed run 003. The SRAM clock wires got a rule of 0.16 um
on M7 with the 0.072 um spacing that M7's table asks for that width. The
delay cells HB1xp67 to HB4xp67 were freed for hold repair, while the
platform's other weak cells stay barred. The tree's nets got a non-default
rule at the root only, in the hope of freeing tracks south of the keep-out.

The SRAM clock pins' slew fell from 80 to 49 ps at SS (36 to 45 ps at the
typical corner in a later run with the same wire). The tree stage needed 456
hold cells in place of 861, but global routing added 1,564, about as many as
before, so the delay cells did not cut the total. The rule at the root only
freed no tracks (24 edges over the adjusted capacity against 22). The skew,
measured on the extracted layout, went over its budget at SS.

In run 003 the router had drawn 783 um of the ten SRAM clock wires at the
least width. In this run only 1 um of wire with a rule was drawn so, near the
pins.

.. code-block:: text

     slow insertion  261.7 ps, skew  30.8 ps (earliest  230.9, mean  245.6)
     FAIL slow skew 30.8 ps is over 30.0 ps
     worst clock pin slew 35.5 ps at the registers, 49.0 ps at the SRAMs

The earliest registers sat behind the link output's record gate and the
latest behind the bank writer's pending gate, so the gated branches had
moved apart. Run 005 follows that.

======================  ==========  ==========
figure                  run 003     run 004
======================  ==========  ==========
SRAM clock slew, SS     80.3 ps     49.0 ps
skew, SS / FF           26.3/22.6   30.8/24.0
setup WNS, SS           +14.5 ps    +11.8 ps
hold WNS, SS / FF       30.1/11.3   29.8/11.3
hold cells              2,224       2,020
cells                   38,140      37,974
======================  ==========  ==========
