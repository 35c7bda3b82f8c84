mend-power-1: why the mended unit drew more under the virus, and what mends it
==============================================================================

The mended layouts (``mend-signoff-1``) drew 46.458 mW under the virus,
against 45.593 mW for release 5.0's (``narrow-signoff-1``). This run record
finds the cause and tries what mends it. Every layout's power below is
sign-off's power check alone, run on the level's final layout with a folder of its own,
for example:

.. code-block:: text

   signoff run signoff/vix_tile_narrow_1000.toml --only power -j 4 --out build/so-power-b
   signoff run signoff/vix_unit_narrow_1000.toml --only power -j 8 --out build/so-power-unit-b

The unit's figure is the top's own power plus eight times the tile's, as
``power_mw`` counts it, and the split by kind of cell is ``make
power-account`` (``scripts/power_account.py``) on those runs. Release 5.0
was built again from its commit (9c08815) in a build folder of its own; its
tile and top gave 4.7007 and 7.988 mW, release 5.0's own figures.

The cause
---------

In the head's tile, 94 of the 256 load data pins did not meet their port
buffer first:

===============================  =====================  ======================
Cell on the pin's own net         After placement       Routed tile
===============================  =====================  ======================
The port buffer                  249                    162
A hold buffer                    0                      87 (35 ``load_a``,
                                                        52 ``load_b``)
A buffer of placement's repair   7                      7
serving as port buffer
===============================  =====================  ======================

The port buffers are held from repairs, so the hold repair of the load data
inputs (40 buffers at the clock tree stage, 47 more at global route) put its
buffer on the pin's own net, before the port buffer, and placed it where it
chose, 20 to 26 um from the pin. Seven of placement's buffers had taken the
port buffer's place, one of them 65 um from ``load_a_data[8]``. All that wire
counts in the pin's load in the tile's timing view: 72 pins had more than
2 fF (3 in release 5.0). The top then repaired those crossings with 617
buffers (218 in release 5.0), and its load data crossings switched 4.77 mW
(4.40 mW). The hold repair had more to do than in release 5.0 because the
load inputs' extra rose from 4.4 to 6.1 ps (``mend-hold-1``).

The attempts
------------

Each attempt is a new layout of both levels from the RTL by the head's flow
with the change named, in the head's build folder or one of its own.

============  ==========================================  ===========  ==========  ============
Layout        Change                                      Tile (mW)    Top (mW)    Unit (mW)
============  ==========================================  ===========  ==========  ============
Release 5.0   (rebuilt from 9c08815)                      4.7007       7.988       45.593
Head          (``mend-signoff-1``)                        4.7384       8.551       46.458
A             input buffers at their pins, the pins'      not routed   --          --
              nets held from repair
B             A, with HB2xp67 as the data inputs' delay   4.7325       8.0692      45.929
              cell
C             B, input buffers fixed after legalization,  4.7696       8.0566      46.213
              the trial's tree and sizing recovery
E             B, input buffers fixed, synthesis weighs    4.6697       not built   --
              power at 0.3
F             B, input buffers fixed, synthesis weighs    4.7268       8.0618      45.876
              power at 0.18
============  ==========================================  ===========  ==========  ============

A. The input buffers stand at the core point nearest their pins, and the
pins' nets are held from every later repair. The hold repair then had to
pad behind the port buffer, at each staging register: 353 hold buffers at
the clock tree stage (165 at the head), ending at 4.3 ps against its 6.8 ps
margin, and the spare check stopped the flow at global route at 63.70% of the core, over its
63%.

B. The data inputs' delay cell at the pin is HB2xp67 instead of HB1xp67:
about 6.6 ps more at FF and 13 ps more at SS at a light load, enough for the
load inputs' raised margin. The tile took 212 hold buffers by global route
(321 at the head), its load data inputs kept at worst +53.4 ps of setup and
+9.5 ps of hold in its own view, and no hold buffer stood on a pin's net. The top's
load data crossings switched 4.40 mW with 193 repair buffers, release 5.0's
figure. Legalization after later repairs had pushed a few input buffers up
to 24 um from their pins, so from C on they are fixed once placed; in F
every input buffer stands within 3.2 um of its pin.

C. The clock tree of BUFx4 and BUFx6f and the sizing recovery at 70 ps, the
best within the tile's limits in ``tile-power-trial-1``, on B. The tile drew
0.037 mW more: its tree 0.561 mW against 0.535, and its logic the same
(1.743 against 1.742 mW; the recovery changed 637 of the 1,543 cells with 70
ps or more). On release 5.0 the trial's saving had come mostly from hold
buffers (402 to 284), which B already left at 212.

E and F. Synthesis weighs power by what moves at ``u_tile_0``'s ports in the
bench's virus run on the RTL (``tools/activity.mk``, ``TILE_SYNTH_POWER``),
with its clock gating off. Synthesis's own estimate under that activity, at
SS without wires or tree, for several weights:

===========  ==========  =====  ==================  ==================
Weight       Area (um2)  SLVT   Slack at aim (ps)   Dynamic, estimate
                                                    (mW)
===========  ==========  =====  ==================  ==================
none         1751.2      9.5%   +19.7               1.784
0.1          1755.0      6.0%   +29.6               1.765
0.18         1756.9      4.6%   +52.3               1.753
0.2          1761.1      3.7%   +49.4               1.761
0.3          1765.2      2.4%   +47.7               1.722
none, RTL    1742.8      8.6%   +48.2               1.769
of 5.0
===========  ==========  =====  ==================  ==================

The floorplan check holds the scan netlist to 62 +/- 1% of the core at the
1.12 growth allowance, which allows 1759.1 um2 from synthesis. At 0.3 the
scan netlist took 1933.3 um2, 63.2% of the core, and the check failed,
though the routed tile grew only 7.0% and drew 4.6697 mW (layout E, which
the flow stopped after its final stage). 0.18 is the largest weight tried
within the check; its tile (F) drew 4.7268 mW, not the 0.031 mW less that
the estimate gave. The tree alone differs by up to 0.03 mW between layouts
of one netlist (B and C: 0.535 and 0.561 mW; E and F: 0.558 and 0.565 mW).

A weight on the top's synthesis turned on synthesis's clock gating, which
added 17 clock gates; with it off, the estimate of the top's logic did not
fall, so the top is built as before.

Where F stands
--------------

The tile and the top of F against release 5.0, by kind of cell (mW):

=====================  ===========  ======  ======
Tile                   Release 5.0  Head    F
=====================  ===========  ======  ======
Logic                  1.673        1.755   1.719
Registers              1.586        1.584   1.574
Clock tree             0.530        0.550   0.565
Repair and slew        0.493        0.495   0.625
repair buffers
Hold buffers           0.148        0.063   0.001
Port buffers           0.238        0.258   0.210
Tile                   4.7007       4.7384  4.7268
=====================  ===========  ======  ======

=====================  ===========  ======  ======
Top                    Release 5.0  Head    F
=====================  ===========  ======  ======
Load data crossings    4.40         4.77    4.48
Repair buffers on      218          617     244
them
Clock tree             1.176        1.188   1.143
Registers              1.123        1.127   1.125
Top                    7.988        8.551   8.062
=====================  ===========  ======  ======

F's top failed the tile pin slew check on global route's wires, which
``make signoff`` runs before the sign-off itself: ``test_mode`` reached
176.8 ps at ``u_tile_0`` against the 105 ps allowed. The constraints hold
``test_mode`` at 0, so the top's repair saw only a nominal slew on its net.
With the repair of slew and load reading it free at placement, after the
tree and on the global routes, the placement moved and a load B crossing
reached 136.2 ps against its 130 ps; with it free on the global routes
alone, every group kept its table (``test_mode`` 66.8 ps, load B 114.1 ps).

That top then failed the tile pin arrival check: a ``store_ready`` crossing
needed 621.0 of the tile's 615 ps (top delay 100.8 ps on the check's
extraction, 82.7 ps on global route's wires). The repair after the tree had
put a BUFx3 on it, and the crossing cells are held from then on; on the
head's top the same buffer had come from the repair on the global routes,
as a BUFx6f in SLVT. Sizing that buffer up within its threshold, step by
step, gave no gain (the port buffer's wire over the tile sets most of the
delay), so the top's repair on the global routes now gives each crossing
within 25 ps of its budget the SLVT buffer of the least delay. Two
``store_ready`` buffers took BUFx6f, and the crossing needs 608.6 ps. That
top, on F's tile, is the layout signed off whole in ``mend-signoff-2``. It is 0.58 mW under the head and 0.28 mW over release
5.0's 45.593 mW. What separates them is the tile's logic, 0.046 mW a tile
(the mended frontier step's synthesis), and 0.07 mW in the top's own
cells. The weight that would
take the tile under release 5.0 (E) needs more cell area than the floorplan
check allows.
