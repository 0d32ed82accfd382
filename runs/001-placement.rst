Run 001: first placement of the full block
==========================================

The full design (eight lanes, nine macros, both settings copies, both touched
bitmaps) was synthesized and placed on the designed floorplan at 943 ps. The
RTL is that of commit 7a494a5 and the flow that of commit a89f797. Figures are
from placement with ideal clocks, 5% OCV and 28 ps setup uncertainty, and the
SRAM paths rest on typical-only views derated by 10%, so they are estimates.

Two earlier placements of the same flow decided its shape.

* At -36.5 ps the worst path ran from a settings register of the
  configuration unit (``u_config.g_copy[1].w_eta_q[6]``) into all eight lanes'
  weight multipliers. Setup repair after global placement was then added to
  the placement stage, which recovered this path class.
* At -23.8 ps the worst path was ``u_writer.write_buffer`` to the address pins
  of bank 3's SRAM. Legalization had pushed the drivers out of the 8 um pin
  channels. Placement blockages over the macro halos fixed it.

The third placement met setup.

.. code-block:: text

   Standard cells 35293, 5657.4 um2; SLVT 3149 (8.9%)
   Taps 58.5 um2, macros 11469.9 um2, core 31453.1 um2
   Utilization 54.64% (cells, taps and macros over the core)
   Setup at slow: WNS 33.1 ps, TNS 0.0 ps
         33.1  25  g_lane[1].u_lane.energy_mantissa[11] -> g_lane[1].u_lane.cluster_log[4]
         40.4  24  u_config.g_copy[1].w_phi_q[2] -> g_lane[7].u_lane.phi_term[23]
         44.1  24  u_fetch.track[38] -> u_fetch.log_q[3]
   Hold at slow: worst 11.3 ps, TNS 0.0 ps
   Hold at fast: worst -3.8 ps, TNS -16.0 ps

=================  ==========  ==========  ==========
placement          WNS (ps)    TNS (ps)    cells
=================  ==========  ==========  ==========
first              -36.5       n/a         n/a
second             -23.8       n/a         n/a
third (this run)   +33.1       0           35,293
=================  ==========  ==========  ==========

The two failed placements' totals and cell counts were not recorded.

Size
----

The planned size is about 48,000 placed cells. At eight lanes, the largest
legal size, the block places 35,293 cells, so it stays 27% under the plan
with the size parameter at its limit. No logic was added to make up the
difference. The count by unit:

==================  ======  ==========
unit                cells   area (um2)
==================  ======  ==========
lanes (8)           21,030  3,252
configuration       3,162   781
bank writer         2,424   433
repair buffers      2,184   242
top level           1,975   126
fetch               1,563   240
track queue         1,009   205
link output         863     209
select              591     89
port registers      144     51
port buffers        228     17
banks (4)           120     14
==================  ======  ==========

The lanes are about 2,630 cells each, and the configuration unit's three
copies of 580 settings bits come to 1,740 flip-flops.

Not checked in this run: clock tree, routing, scan chains, hold at FF after
repair, and any sign-off check beyond the bench.

.. image:: 001-placement.png
