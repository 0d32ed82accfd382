Run 014: hand-off views read back as the chip's top reads them
==============================================================

``make views-check`` was written on a copy of run 013's final database (its
final summary and mean clock arrival, 257.06 ps at SS, equal run 013's) and
then ran inside ``make signoff`` on run 014's layout. It times a top that
holds only the block's LEF and Liberty model against the routed block at
each corner, compares the netlist's scan chains with the scan definition and
the shift bench, and compares the LEF's pins and obstructions with the GDS
and the database.

Faults found in the views
-------------------------

Read back, the abstract of run 013 had every one of its 286 pin shapes under
an obstruction of the pin's own layer, left 1,507 openings over the block
outside the keep-out, the corridor and the pins, and left parts of all nine
SRAMs unobstructed on the upper layers:

.. code-block:: text

   FAIL pin clu_data[0] lies under the LEF's obstruction on M4
   FAIL the LEF leaves M7 open at (88.624, 70.740) to (91.840, 76.085)
   Abstract: FAIL, 2161 differences

The abstract is now written with every used layer obstructed over the die,
and the keep-out (M1 to M8 and the threshold implants), the corridor (M5 to
M7) and each pin, grown by its layer's spacing, are cut out of it. The model
sessions now read the SPEF before the constraints as well, so the budgets'
reference register is chosen on extracted timing, and a shift-mode SDC joined
the views. The slow model came out byte-identical to the old script's. The
models carry the OCV derates in their setup and hold arcs but not in their
clock-to-output arcs or clock figures, so the check applies 5% derates to
them at the top, as the integration notes ask of the top.

Bad views
---------

``make views-check-bad`` passes only when each part fails on its fault:

.. code-block:: text

   slow model written without the parasitics:
     FAIL adv_en setup slack 226.78 ps through the model, 114.09 ps in the block (+112.68 ps, 3.43 allowed)
     Model timing at slow: FAIL, 480 items
   LEF with lnk_data[0] moved up by 1 um:
     FAIL pin lnk_data[0] has [('M4', (211974, 61384, 212058, 61408))] in the LEF, [('M4', (211974, 60384, ...
     Abstract: FAIL, 2 differences
   netlist with elements 737 and 738 of chain 0 swapped:
     FAIL chain 0: the netlist has 1475 elements, the scan definition 1475, first difference at position 737
     Scan netlist: FAIL, 2 differences

An empty view folder failed all three parts, each naming the missing file.

Good views, run 014
-------------------

.. code-block:: text

   Model timing at slow: 488 port checks, budgets from CLK at 229.433 to 272.450 ps
     trk_data   setup      293.00     291.26      -1.75  trk_data[4]
     trk_data   hold        62.93      65.27      +2.34  trk_data[4]
     clock latest        273.00     273.71      +0.72
   Model timing at slow: PASS, every difference within 1.5 ps and its wires (clock port 2.35 ps)
   Model timing at fast: PASS, every difference within 1.5 ps and its wires (clock port 2.56 ps)
   Scan netlist: PASS, 8 chains equal in the netlist, the scan definition and the shift bench
   Abstract: PASS, the LEF's pins and obstructions agree with the GDS and the database

The tolerance and the figures of both layouts are in the plan (Read-back of
the views). Not read back: the shift mode through the models, and the
``rst_n`` and ``scan_en`` ports. The one walk through buffers and inverters
that the scan stitch and the scan definition now share gave an identical
scan definition on run 013's routed and placed databases.
