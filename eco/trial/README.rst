Trial change for the metal-only ECO
===================================

The trial change gives the metal-only ECO stage a real change of function to
carry out on the released layout. With it, the matched bit of a link record
(bit 4) is also cleared when the record carries the event mismatch flag
(bit 1), so a record of a flagged event never counts as a match. Scores,
slots, the found bit, the other flags and every record's timing stay as they
are.

In the output unit the port register takes the record register's matched bit
ANDed with the inverse of its mismatch flag::

   lnk_data <= {record_q[95:5], record_q[4] & ~record_q[1], record_q[3:0]};

On release 1.1 the trial gated the matched term ahead of the record register
instead. On release 2.0 that input keeps 22.4 ps of setup slack at 833 ps, and
the nearest free inverter and NOR2 lie 16.7 and 20.7 um from its pins, so the
metal-only stage mapped it there, measured -62.6 ps on the patched path and
failed. The port register's input comes straight from the record register
and has most of the period to spare.

The model clears ``matched`` in the same place where it sets the mismatch
flag of each record, so the two stay bit-exact. The change is a patch for
each (``rtl.patch`` and ``model.patch``, for ``patch -p1`` from the project's
root). Make applies them to copies in ``build/trial/src``, and ``rtl/`` and
``model/`` are never touched, so the released database still rebuilds from
them.

Why this change
---------------

We wanted a trial of the same size and shape as the fixes that the spares are
meant for. The first fault of the design review (T1) was mended by clearing
the two port valid bits in reset, a gating term on the input of each valid
register, which takes two NOR2 gates. The trial is one gating term on the
input of one register, so we expect it to take a gate or two from a spare
group, new metal and no flip-flop. It is also easy to observe, because every
flagged record that is found within the threshold shows it at the port.

From release 2.3 the trial also takes a spare flip-flop. Its data input is
the new matched term and its clock comes from the leaf of the port register
that the term feeds, and its output drives nothing. It adds one sink of about
2.5 fF to a leaf of the new tree, which the metal-only stage cannot resize or
balance, so the trial's sign-off shows whether that leaf keeps its slew and
its arrival. The change of function is the same as before.

Building and judging it
-----------------------

Every target builds under ``build/trial`` for release 2.1's product, and
under ``build/q128/trial`` for the derivative with ``PRODUCT=q128``.

=====================  ===================================================================
target                 what it does
=====================  ===================================================================
``trial-src``          copies the product's RTL list and ``model/`` to ``build/trial/src`` and
                       patches them
``trial-cases``        runs the released case generator from the copy, so that it uses the
                       patched model, then adds the trial case (``trial_case.py``)
``trial-synth``        synthesizes the patched RTL with the flow's own rule into
                       ``build/trial/synth/tklink.v``
``trial-bench``        runs the bench at eight lanes on the patched RTL with the trial's
                       cases (``+cases=``), with the trial case added to the last run
``trial-reach``        runs the trial case alone on the released RTL, and passes only when
                       the bench fails there on exactly the records whose matched bit the
                       rule clears, with no other difference
``trial-reach-bad``    runs ``trial-reach`` on the patched RTL, where the bench passes, and
                       passes only when ``trial-reach`` fails there
=====================  ===================================================================

``trial-cases`` also compares the regenerated cases with ``tests/cases``. It
fails if any stimulus or record count differs, since the rule only changes
matched bits, and it lists every released case whose records changed.

The trial case has five events (200 to 204) of 24 tracks. Event 200 loads
settings whose threshold lies at 60% of the found scores of the later
events. Cluster boundary 203 is lost, so every record of event 202 carries the
mismatch flag. Track event 203 then falls behind the open cluster event 204
and is discarded, which flags the first record of event 204. The generator's
own checks of the case (no dependence on the ambiguous readings of the
specification, on stalls or on the lane count) apply to it as to the
released cases. At both lane counts the case gives these records:

=======================================================  =====
records                                                  count
=======================================================  =====
all                                                      96
with the mismatch flag                                   25
flagged and found within the threshold (rule clears)     17
unflagged and matched, events 201 to 204                 29
=======================================================  =====

Sign-off
--------

``signoff/trial.toml`` judges the trial under the name ``tklink-trial``. It
includes the 1.2 GHz grade's limits, since release 2.0 is built for that
grade, and the settings that every configuration of the block shares
(``signoff/tklink-block.toml``: macro models, scan port budgets, the reset
crossing and the inserted scan), and repeats the grade's modes. Its design description
(``design.json`` here) names the patched RTL, the trial's case folder and the
``+cases`` plusarg. Its layout files and its ``[frozen]`` start
(``build/trial/start.def``) come from the metal-only stage, which keeps the
base layers, placement, pins and outline of the release. The record check
keeps its rows in ``runs/signoff.csv`` under ``tklink-trial``, and fails until
a whole run has recorded them.

After the sign-off, ``make trial`` runs ``trial-arrival``, which shows the
spare flip-flop's effect on its leaf. It takes the rising clock arrival at
the clock pin of ``u_link_out.lnk_data[4]``, midway between the early and the
late value as the clock report does, on the extracted parasitics of the
released and of the trial layout at SS and FF, and prints the shift. It fails
on a missing file, register, leaf or figure, and ``trial-arrival-bad`` passes
only when it fails for a register that does not exist (``lnk_data[96]``). On
release 2.3's layouts the register's leaf gains the one sink and its clock
arrives later by these amounts (runs 031 and 032):

=======================  ==========  ==========  ==========
product                  leaf sinks  SS          FF
=======================  ==========  ==========  ==========
release 2.1's product    13 to 14    +0.531 ps   +0.319 ps
derivative               22 to 23    +1.108 ps   +0.553 ps
=======================  ==========  ==========  ==========

The derivative
--------------

``make trial PRODUCT=q128`` carries out the same change on the derivative's
released layout. Its copy holds the derivative's RTL list, with the 128x64
queue and its wrapper from ``q128/rtl``, and the same three patches apply,
because the output unit is shared and synthesis names its registers alike
in both products. The metal-only stage checks the released DEF against
``eco/q128.sha256``. ``signoff/trial-q128.toml`` judges the result under the
name ``tklink-q128-trial`` with the derivative's 1.2 GHz limits and its
queue macro, and ``design-q128.json`` here names the derivative's copy and
its own case folder.

Known miss
----------

Under the rule the generator's aim check of ``copy_wait`` fails. Each group of
that case closes its first event with a lost boundary, so all of that event's
records are flagged, and the check that the third event's threshold alone
flips the first record's matched bit can no longer hold. The case's records
are still written and judged by the bench. ``case_misses.txt`` lists the
generator problems that ``trial-cases`` accepts, and any other problem fails
the target.
