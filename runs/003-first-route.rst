Run 003: first route to GDS
===========================

The flow of run 002 was carried through global and detailed routing, fill,
the final report on extracted parasitics and the GDS merge. The netlist is
that of the RTL at commit 667a46b, before scan stitching. Timing closed at
both corners and the router left no violation. The keep-out and the corridor
carry no signal shape, which the route stage's own check counts shape by
shape on the routed database.

The global router left 22 gcell edges one track over their adjusted
capacity, each with the track itself free, and the detailed router left no
violation.

.. code-block:: text

   Route report: 798009 signal shapes; cells in the keep-out 0, signal shapes over the keep-out 0, in the corridor 0, above M7 0
   Setup at slow: WNS 14.5 ps, TNS 0.0 ps
   Hold at slow: worst 30.1 ps, TNS 0.0 ps
   Hold at fast: worst 11.3 ps, TNS 0.0 ps
     slow insertion  259.5 ps, skew  26.3 ps
     fast insertion  157.3 ps, skew  22.6 ps

One fault remained. The SRAM clock pins had 80 ps of slew at SS and 72 to
74 ps at the typical corner, against the sign-off limit of 60 ps at typical.
The router had already put the channel wire on M7, the layer with the least
resistance, and the rule of double width that the script gave it was drawn at
the least width, since 0.064 um is not in M7's table of widths. The pin's
25 fF behind 86 um of thin M7 sets the slew, so a stronger driver cannot cure
it. The next run gives that wire M7's next legal width, 0.16 um.

Hold repair added 861 cells at the tree stage and 1,363 after global routing,
720 of them before the stream port registers, whose inputs have no minimum
delay. The platform bars the delay cells HB1xp67 to HB4xp67 with its other
weak cells, so every hold cell was a BUFx2.

The 22 edges over the adjusted capacity lie south of the keep-out, where the
corridor leaves east-west wires only M2 and M4 and the tree's trunks leave
the clock pin. Each is over by one track, with the track itself free, and
detailed routing finished clean.

Not checked: slew at the typical corner by a project script (measured in a
separate timing session), sign-off.
