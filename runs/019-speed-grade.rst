Run 019: closing the 1.2 GHz grade at placement and global route
=================================================================

Release 1.1 closes at 943 ps. This run took the block to 833 ps in three
tries, each built by ``make final`` in a fresh clone with an empty build
folder and judged first at placement and global route (design plan, Speed
grades). Each try kept the flow's scripts and settings of release 1.1 and the
functional constraints at 833 ps.

Release 1.1 first
-----------------

Before any change, a fresh clone of b7c0210, the last commit before this
work, rebuilt release 1.1 with ``make eco-release`` and checked its DEF
against ``eco/release.sha256``:

.. code-block:: text

   cd build/flow/final && sha256sum --check eco/release.sha256
   tklink.def: OK

Its final database timed at 833 ps (``make timing-classes``) gave the
starting table of the plan: WNS -78.0 ps, TNS -2.54 ns, 112 failing endpoints
in 18 classes, and at 800 ps 285 endpoints at -111.0 ps. The same at 943 ps
gave +38.5 ps on the sign-off extraction, and its placed database +34.1 ps,
against the sign-off command's +40.9 ps. The placed-to-sign-off loss at 943
ps is therefore a gain of 6.8 ps, and the bar at placement is 0 ps.

The clock-gate enables lose more. Timing each of the 169 gate enables on
release 1.1 placed and routed at 833 ps (``make timing-classes
CLASSES_GATES=1``, routed on the sign-off extraction) gave losses of 45.6 to
246.8 ps, 132.9 ps in the median. The gates are clocked from the trunk,
ahead of the leaf
buffers of the registers that launch their enables. The settings copy gates
had 92.7 to 115.5 ps at placement and -51.5 to -36.8 ps routed.

Tries
-----

============================================  ===========  ================  ============  ==========
try                                           placed WNS   congested gcells  routed WNS    cells
                                                                             (flow)        routed
============================================  ===========  ================  ============  ==========
release 1.1 at 943 ps (run 017)               +34.1 ps     17                +38.5 ps      57,924
1: synthesis and repair for 833 ps            +44.0 ps     108, quick        not routed    n/a
2: and registered copy loads (a6d5e11)        +12.6 ps     86                +23.1 ps      59,124
3: and one settings copy for lanes (a184ec0)  +18.7 ps     9                 +5.8 ps       55,339
============================================  ===========  ================  ============  ==========

Try 1 changed only the clock. Synthesis gave 43,420 cells (42,890 at 943 ps)
and placement 10.3% SLVT cells (7.4%), with no class failing at placement. A
global route of the placed database, without the tree (``make
placed-route``), left 108 congested gcells, where release 1.1's placed
database gives 12 by the same command against the flow's 17. Try 1 failed the congestion bar and was not routed.

Try 2 added the registered copy-load decisions, so that no queue state
reaches the settings copy gates. It placed at +12.6 ps, with the fetch's
bank-buffer select into lane 5's first rank as the worst path. The flow's
global route left 86 congested gcells, so it failed the bar too. It was
routed to see the slack: +23.1 ps setup, 18.5 and 9.0 ps hold, no router
violation.

.. image:: 019-congestion-try2.png
   :width: 420

The picture shows the cause (lanes blue, settings unit orange, queue green,
bank writer violet, fetch cyan, link output pink, select olive, congested
gcells red). The settings unit, which release 1.1 placed in the south-east,
sat between the lane halves and across the corridor below the keep-out, where
only M2 and M4 run east to west. Each lane read both settings copies, 1,128
bits, and at 833 ps the placer pulled their source toward all eight lanes.
Of the 86 congested gcells, 24 lay along the corridor, 60 in the gaps at the
keep-out's north corners and 2 elsewhere.

Try 3 removes the broadcast's second copy. The settings unit keeps the copy
bit of each lane rank and sends each setting once, 564 bits a lane. The
lanes lost their multiplexers, so synthesis gave 40,307 cells, 3,119 fewer
than try 2. Placement put the settings unit back in the south-east, global
routing left 9 congested gcells, all in the gaps north of the keep-out, and
the wires came to 474,447 um against 508,119 um in release 1.1.

.. image:: 019-congestion-try3.png
   :width: 420

No class failed at placement or after routing in any try. At try 3 the
closest classes on the flow's extraction were these (``make timing-classes
CLASSES_SLACK_MAX=30``):

.. code-block:: text

   Setup at SS, period 833 ps, extracted
   WNS 5.8 ps, TNS 0.0 ps, 0 failing endpoints of 25396
    worst ps  count  from -> to
         5.8     14  lane phi_term[] -> lane position_shape[]
        14.7     30  lane energy_mantissa[] -> lane cluster_log[]
        20.6      6  lane penalty[] -> lane total[]
        21.8      6  u_fetch.track[] -> u_fetch.log_q[]
        22.4     47  u_config.rank_copy[] -> lane phi_term[]

The worst path is the lane's three-term sum, a ripple of full adders in one
rank, and its capturing rank's gate sits 33 ps earlier on the tree than the
launching one. Try 3 went on to sign-off as the candidate for release 2.0
(run 020).

What was not checked here
-------------------------

The tries were not signed off. Try 1's congestion figure comes from a global
route without the clock tree, which read 12 where the flow reads 17 on
release 1.1.
