unit-repair-1: the new top's hold repair, nine layouts
======================================================

Release 3.0 lays the top out again on release 2.1's tile, with the register
block's ``IGNORED`` flag in its RTL. The new top was built from synthesis to
the final layout nine times at the Makefile's thread counts, each time with
one more change of the repair, and each layout was judged at global route
(cells, hold buffers by class with ``make hold-buffers-unit``, tile pin
slews with ``make check-tile-pin-slews-grt``) and then routed, timed flat
and timed by sign-off alone (``signoff run ... --only slack``):

======  ====================================================================
Layout  Change from the one before
======  ====================================================================
A       repair copy with two references, hold margins 8 and 10 ps (after
        the tree, global route), setup margins 10 and 5 ps, tile pin slew
        limits in the repair's tile view
B       scan order stage after the tree; the top's own reference chosen on
        the same estimated wires as the unit's
C       hold margins 8.5 and 10.5 ps with the port classes' extras of
        ``flow/unit/hold_margins.tsv`` at internal floors of +5 ps
D       internal functional classes held to +10 ps flat too: hold margins
        10.5 and 12.5 ps, new extras
E       setup margins 45 ps at both stages
F       the two references ordered by arrival at each check's corner
G       F with the port extras derived again from F's own class table
        (not kept)
H       F with setup repaired to 10 ps after the tree and 45 ps at global
        route
I       H with leaf clock clusters of 30 registers instead of 20 (the
        release's layout)
======  ====================================================================

==========================  ========  ========  ========  ========  ========  ========
Figure                      A         B         C         D         E         F
==========================  ========  ========  ========  ========  ========  ========
Cells, global route         22,126    21,916    22,367    22,369    22,163    22,456
Hold buffers, global route  297       130       165       145       140       196
Scan hop hold buffers       195       26        30        28        26        30
Probe input hold buffers    98        98        124       102       101       156
Stage setup, hold (ps)      +39.1,    +86.9,    +102.4,   +39.0,    +78.2,    +74.9,
                            +10.1     +10.4     +10.6     +12.6     +12.9     +12.6
Sign-off setup, hold (ps)   +52.5,    +86.3,    +106.7,   +47.0,    +103.4,   +111.5,
                            +6.0      +6.1      +9.1      +10.7     +10.0     +10.7
Flat setup, top paths (SS)  +42.0     +73.9     +95.9     +36.8     +97.3     +105.7
Flat hold, top paths (FF)   +3.6      +6.0      +10.4     +11.9     +11.4     +12.2
==========================  ========  ========  ========  ========  ========  ========

A kept +3.6 ps of flat hold at FF on ``probe_req_ready`` with a 10 ps
margin, so the probe inputs lose about 6 ps from global route to flat
timing on the new tree, against the 7 ps that the trial's reference gained
on release 2.1's. B's scan order cut the hold buffers on scan hops from
195 to 26: 1,400 of about 1,550 hops in each core chain now join flops
under one clock-tree leaf. The class table of B (``new_top_1``) gave the
changes from which ``make hold-margins-unit`` derives the margins
(``doc/plan.rst``), and C, with them, put every class above its floor.
Counting the top's functional classes flat at +10 ps raised the repair's
margin to 12.5 ps (D), which kept every floor.

D's count collector sum (``quad_sum_q[0]`` to ``total_q[31]``) ended at
+36.8 ps flat at SS, under the top's 40 ps, while the repair stage read its
worst setup at +39.0 ps and repaired only under 5 ps. The sum is the top's
longest path and its slack moves by some 60 ps between layouts, so E
repairs setup to 45 ps, 40 ps plus the 2 to 3 ps that routing took from
it, and it ended at +97.3 ps. In F the repair copy counts each budget from
the earlier or the later reference as measured at the check's corner: the
top's own reference is the earlier at FF by 3.8 ps and at SS by 6.4 ps, so
input hold and output setup now count from it. F adds 55 hold buffers on the probe inputs, whose budget now starts
earlier, and keeps every class floor. ``make signoff`` on F
(``SIGNOFF_FLAGS=--record``, 38 minutes) gave SIGNOFF PASS at both levels,
but the sustained workload's power was 26.635 mW, over the 26.60 mW
target:

.. code-block:: text

   workload power: vix_unit sustained: 26.635 mW over 1137.7 ns at clk 1.111 ns

Against release 2.2's 26.704 mW, the hold buffers saved about 0.23 mW, but
the new tree's clock power rose from 1.230 to 1.290 mW and the rest of the
top's logic by about 0.09 mW. Three changes were then tried, each timed by
sign-off's power check alone on the sustained workload:

======  =============  ===========  =============  =====================
Layout  Power (mW)     Clock (mW)   Cells, global  Flat hold, top
                                    route          paths (FF)
======  =============  ===========  =============  =====================
F       26.635         1.290        22,456         +12.2 ps
G       26.641         --           22,415         +9.5 ps
H       26.615         1.281        22,022         --
I       26.585         1.241        22,146         +11.5 ps
======  =============  ===========  =============  =====================

G took the probe inputs' extra away, as F's own changes suggested. It left
57 fewer hold buffers but no less power, and +9.5 ps of flat hold on the
top's paths, whose class was not traced, so its margins were not kept. H
repaired setup to 45 ps only at global route, on global route's wires, and
upsized less after the tree. I built
the leaf clusters below the register roots to 30 registers, which cut the
tree's leaf buffers and 0.04 mW of clock power. I keeps every class floor
(``make check-hold-floors``), +104.7 ps of setup and +10.7 ps of hold in
sign-off's own timing, +102.6 ps and +11.5 ps flat on the top's paths, 262
hold buffers and 22,146 cells at global route, flat skew 57.7 ps at SS
(release 2.1: 53.9 ps) and clock slew 49.8 ps, and is the release's layout.

Every layout routed with no violation, and every flat view, mode and
corner that ran passed. The tile pin slews at global route stayed within
release 2.1's on the same estimate in every layout that was checked.

F to I were built in a folder of their own, and make rebuilt F there from
synthesis. The final DEFs of F and I equal those that the main build then
made. Not judged here: G's and H's own sign-off timing, and the whole
sign-off of I, which ``make signoff`` runs.
