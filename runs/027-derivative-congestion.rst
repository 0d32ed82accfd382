Run 027: three tries at the derivative's congested gcells
==========================================================

The derivative's global route leaves 36 gcells over their adjusted capacity
(run 025), where release 2.1 leaves 11. Detailed routing is clean, and the
sign-off command passes, so this is the project's own global-route target,
which ``signoff/pending`` lists for both products. This run tried three
changes of the derivative's placement, each in a build folder of its own
with 4 threads and none committed, and judged each by ``make placed-route``,
the global route of the placed database before the tree.

Cause
-----

On run 025's placement the placed global route gives 17 congested gcells,
15 of them at x = 85 to 90 um and y = 15 to 30 um, just west of the
keep-out's south-west corner, and 2 at its north-west corner. They are
horizontal. The cells under the keep-out, between the south edge and its
bottom at 30.2 um, are 2,241 of the settings unit's and 2,080 of the lanes'.
The settings unit feeds every lane, so its wires to lanes 0 to 3 leave that
strip westward past the keep-out's corner. The corridor under the keep-out
takes M5 to M7 away, so those wires share M2 and M4 there.

Tries
-----

===========================================  ==========================  ==================================
try                                          why                         placed global route
===========================================  ==========================  ==================================
run 025's placement                          reference                   17 congested gcells
placement density 0.55 instead of 0.60       the derivative fills 56%    13
                                             of the core where 2.1
                                             fills 62%, so the placer
                                             may spread further
placement blockage at 40% under the          thins the settings unit     did not run: the detailed
keep-out, from the south edge to it          in the crowded strip        placement check failed (DPL-0033)
soft placement blockage under the keep-out,  keeps the global placer     21
above a 5 um band for the south pins         out of the strip
===========================================  ==========================  ==================================

The lower density was the only try that helped, so it was taken through the
tree and routing as well. The flow's global route then left 29 congested
gcells against 36, at the same two places, and the detailed route was clean.
The tree stage's setup slack was +14.5 ps against +14.3 ps. The thinning
blockage stopped the placement stage in its detailed placement check, and
we did not pursue it. The soft blockage gave more congested gcells, and we
did not trace where it moved the cells.

Result
------

None of the three tries clears the congestion, and the best (29 gcells) was
not adopted, since it would move the released derivative for a figure that
still misses the target. The row in ``signoff/pending`` keeps the released
figure, 36 gcells, and names these tries. What limits the count is the
strip under the keep-out beside the corridor, through which the settings
unit reaches half of the lanes on M2 and M4 alone.
