Run 008: first whole sign-off of the routed block
=================================================

The whole sign-off command ran on the routed block of run 007 (flow and
constraints of commit 1c42e47, RTL of commit 917b1a0) in both modes at SS, TT
and FF. It took 19 minutes. The verdict was SIGNOFF FAIL, with 24 checks
passed and five failed: ir, drc, electrical, sdc and record. SRAM timing rests
on typical-only views derated by 10%, and SRAM power on the specification's
figures, so those figures are estimates.

What passed, in short:

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
         pass setup/func/SS: 0.020251 ns, g_lane[5].u_lane.eta_term[4] to g_lane[5].u_lane.position_shape[16]
         pass hold/func/SS: 0.025547 ns, trk_data[63] to u_ports.trk_data_q[63]
   PASS  clocks       10 of 10 items passed
         pass port_skew/func/SS/core_clk: 0.011022 ns (at most 0.04715)
         pass slew/func/TT: 27.604 ps (at most 60)
   PASS  power        3 of 3 items passed
         pass total: 41.53 mW on the run test=workload, mode func, corner TT

What failed:

.. code-block:: text

   FAIL  electrical   5 of 13 items passed
         fail slew/func/SS: 15 pins over; worst hold8611/Y 0.4358 ns (at most 0.32)
         fail capacitance/func/SS: 1 pins over; worst hold8611/Y 23.24 fF (at most 23.04)
   FAIL  sdc          18 of 20 items passed
         fail input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 117 of 'Max. vertical width of M6 : 640nm' at (39.37, 14.38) ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 4.0184 % (at most 3), 28.1 mV at g_bank[0].u_bank.g_buffer[0].u_sram.u_ram
         fail drop/VSS: 4.347 % (at most 3), 30.4 mV at g_bank[1].u_bank.g_buffer[0].u_sram.u_ram
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for tklink

Diagnosis and the fix that followed each:

* electrical: a few of the delay cells that hold repair inserts after global
  routing drive more than their slew and capacitance limits. The repair is
  made to keep the limits, and a scripted ECO stage on the routed database
  repairs what remains.
* sdc: the scan ports had budgets in the functional SDC but no limit entry in
  the sign-off configuration for that mode. The configuration now gives them
  the same 30% share as in shift mode.
* drc: the M6 landing pads of the M5-to-M8 supply stacks are as tall as the
  1.6 um M8 straps, above the 640 nm width limit of M6. The grid is revised.
* ir: the SRAMs of banks 0 and 1 draw their 3.5 mW through thin M5 straps
  over the macros and a sparse M8/M9 mesh. The grid is revised.
* record: no run had been recorded yet. It is recorded once the other checks
  pass.

Not run here: nothing was skipped, but the DRC deck judged 71 of the die's
352 windows, drawn at random, and left 31,814 markers of 14 rules that stock
blocks also break.
