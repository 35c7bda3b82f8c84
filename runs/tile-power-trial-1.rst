tile-power-trial-1: what the tile can give of the unit's virus power
====================================================================

The narrow unit draws 45.593 mW under the virus against the goal of 44.9
mW. The top's own levers are worth about 0.17 mW and the crossings' length
is fixed by the outline and both pin plans, so release 5.1 was to go on only
if a trial of the tile, routed and extracted, took at least 0.08 mW from
each tile, inside the tile's limits: the 25 ps setup floor in its own
sign-off with the slews charged, +5 ps of hold, every hold class floor, the
spare cost at each class's planned reach with no slack spent in the staging
logic, and both area checks. The account (``virus-power-account-1``) showed
where the tile's 4.7007 mW go: registers 1.586 mW (about 1.15 mW of it
their clock pins), logic 1.673 mW (the frontier step's gates 1.097 mW),
clock tree 0.530, repair buffers 0.479, hold buffers 0.148 and port buffers
0.238 mW. The trial aimed at the tree, the hold buffers behind it and the
cells with slack to spare.

How it was run
--------------

Each attempt is release 5.0's tile netlist (the same synthesis, floorplan,
placement and spares) laid out again from the clock tree on, in a build
folder of its own seeded with the head's build of release 5.0, by the
head's flow with settings on the command line, for example:

.. code-block:: text

   make TILE_CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L" \
     TILE_RECOVERY_KEEP=70 TILE_ROUTED_RECOVERY=70 final-tile

The tile's virus power is ``make workload-power``'s tile run on the virus
alone (sign-off's power check with the run's own activity, outputs at the
context's 30 fF, as release 5.0 is measured), and the timing is sign-off's
``slack``, ``clocks``, ``placement`` and ``size`` checks with the measured
slew charges. The settings, all off in both parts at the head
(``flow/tile/settings.mk``):

* ``TILE_CTS_BUFFERS``: the buffers of the clock tree below its BUFx12
  root; release 5.0 gives BUFx4, BUFx6f, BUFx8 and BUFx12.
* ``TILE_RECOVERY_KEEP``: after the repairs on the global routes, each cell
  whose every path keeps this much setup slack (70 ps: the 25 ps floor and
  an SLVT gate 20 um away on ``spare-reach-3``'s fit, 45.4 ps) takes the smallest size and
  slowest threshold of its function that still keeps it, with its output
  slew under 100 ps and hold at the fast corner at the stage's margin or
  what it had (``flow/common/power_recovery.tcl``). Hold is repaired again
  after it. The tree, port buffers, spares, XOR and XNOR gates and every
  cell in the fan-in of the staging registers are held, so the staging
  logic, already under its spare cost (``spare-reach-3``), loses nothing.
* ``TILE_ROUTED_RECOVERY``: the same on the routed wires with their
  extraction, thresholds only, so that no wire changes.
* ``TILE_RECOVERY_DENSE_KEEP``: the figure in the spares' dense region
  instead.

Attempts
--------

======  ==========================================  ===========  ============  =========  =========  ==========  ============
#       Tree; recovery                              Tile virus   Saved a tile  Setup,     Hold,      Hold        Utilization
                                                    power (mW)   (mW)          own (ps)   own (ps)   buffers at  at global
                                                                                                     global      route
                                                                                                     route
======  ==========================================  ===========  ============  =========  =========  ==========  ============
--      Release 5.0 (``narrow-signoff-1``)          4.7007       --            +33.1      +5.5       402         62.51%
1       BUFx4 alone; 70 ps on global routes         not routed   --            --         --         604         63.36%
2       BUFx4 and BUFx6f; 70 ps on global routes    4.6294       0.0713        +40.4      +6.3       284         62.15%
3       as 2, and 70 ps on the routed wires         4.6257       0.0750        +40.4      +6.3       284         62.15%
4       as 3 at 92 ps, 56 ps in the dense region    4.6231       0.0776        +39.5      +4.9       284         62.15%
--      release 5.0's tree; 70 ps at both stages    4.6804       0.0203        +30.4      +5.9       402         62.45%
======  ==========================================  ===========  ============  =========  =========  ==========  ============

1. A tree of BUFx4 alone, for the smallest clock buffers: 260 buffers
   (release 5.0: 159), and the repairs after it left 604 hold buffers by
   global route. The tile filled 63.36% of its core with the spares there,
   over the spare check's 63%, and the flow stopped.
2. BUFx4 and BUFx6f: 192 buffers, 172 of them leaves, nearly all BUFx4.
   The repairs after it left 284 hold buffers against release 5.0's 402. The recovery on the global routes changed 716 of
   the 1,469 cells that had 70 ps or more. The tile saved 0.0713 mW.
3. The second attempt with the threshold recovery on the routed wires at
   70 ps as well, which changed 164 of the 1,017 cells with 70 ps or more
   to a slower threshold. The tile saved 0.0750 mW, the most within its
   limits, with the same slacks as the second.
4. The spare cost of each region instead of one figure: an RVT gate 20
   um away in the sparse region (67.2 ps on the fit in ``doc/plan.rst``,
   92 ps with the 25 ps floor) and an SLVT gate 10 um away in the dense
   region (31.0 ps on ``spare-reach-3``'s fit, 56 ps). The frontier logic
   in the dense region could then give slack down to 56 ps.
   The tile saved 0.0776 mW, but its own hold fell to +4.9 ps, under the
   +5 ps floor, so the attempt is outside the tile's limits.

The last row keeps release 5.0's tree and recovers at 70 ps at both
stages, which shows what sizing alone is worth.

Where the saving came from
--------------------------

Attempt 2 against release 5.0, by kind of cell (``scripts/power_account.py
tile`` on both runs):

=====================  ===========  ==========  ========
Kind                   Release 5.0  Attempt 2   Change
                       (mW)         (mW)        (mW)
=====================  ===========  ==========  ========
Logic                  1.673        1.747       +0.074
Registers              1.586        1.570       -0.016
Clock tree             0.530        0.505       -0.025
Repair buffers         0.479        0.419       -0.060
Hold buffers           0.148        0.068       -0.080
Input port buffers     0.076        0.110       +0.034
Other                  0.209        0.211       +0.002
Tile                   4.7007       4.6294      -0.0713
=====================  ===========  ==========  ========

The tree of small buffers saves 0.025 mW in itself. Most of the saving is
the hold buffers (0.080 mW), of which the repairs after the new tree needed
284 against 402, then the repair buffers (0.060 mW) and the registers
(0.016 mW) that the recovery and the repairs left smaller. Against it, the
setup repair after the new tree, which started 30.4 ps short where release
5.0's started 8.4 ps short, made 734 cells faster (463 in release 5.0) and
rebuilt cones of logic, so the logic and the input port buffers that drive
it switch 0.108 mW more. "Other" is the output port buffers, spares, slew
repair buffers and clock gates. Sizing alone, on release 5.0's tree, is
worth 0.0203 mW a tile (the last row of the table).

Cause
-----

The trial took at most 0.0750 mW a tile within the tile's limits, and 0.0776
mW when the tile's hold fell under its floor, against the 0.08 mW a tile
on which the release was to go on, so release 5.1 was not made. A third of
the tile's virus power is its registers' clock pins and the tree, which
only clock gating in the RTL would lower. The largest block of logic, the
frontier step, runs with 56 to 90 ps of slack, inside the spare costs, so
sizing can take little from it; the rest of the tile's slack lies in logic
that draws little under the virus. A tree that needs fewer hold buffers
saves the most, but the repairs that follow a slower tree give much of it
back in the staging logic.

Meeting 44.9 mW needs either shorter load crossings, whose wires alone draw
3.03 mW of the top's 7.988 mW, which new pin plans on both levels would
give, or tile power that the RTL's clock gating sets. Neither is within
this release's plan.

What was not run
----------------

The hold class floors, spare reach, the threshold check of finding 37, the
tile's DRC and LVS and the top were not run on any attempt, since none
reached the figure on which the release was to go on. Two further trees
were tried with a draft of the same scripts and not kept: BUFx4 to BUFx8
(0.070 mW saved) and leaves of 16 registers (0.008 mW more); they were
not run again at the head.
