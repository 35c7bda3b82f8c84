eco2-signoff-1: whole sign-off of ECO 2's changed top
=====================================================

The changed top of ``eco2-layout-1``, with the flag's view driven through two
spare buffers, was signed off whole with ``--record``, after a first whole
run that passed every check but ``record``, which then had no row:

.. code-block:: text

   SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_unit_900_eco2.toml --record
   SIGNOFF PASS vix_unit_900_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... power_mw=38.933 period_ns=1.111 setup_slack_ns=0.0531 hold_slack_ns=0.01544 ...

Before the buffers went in, an ``--only`` run failed ``electrical`` on one
pin, the OAI22 input at the end of the 136 um view, at 595 ps of slew at SS
against 320 ps. With a spare BUF in ``c09`` and one in ``c25`` in series
the check passed, and the change grew from 24 to 27 nets.

=======================================  ======================  ======================
Item                                     Release 2.1             ECO 2
=======================================  ======================  ======================
Sign-off setup, hold (SS, FF)            +53.1 ps, +15.2 ps      +53.1 ps, +15.4 ps
``csr_rdata_q[3]`` D, setup at SS        +522.9 ps               +459.8 ps
``csr_rdata_q[3]`` D, hold at FF         +121.2 ps               +125.4 ps
Worst ``clk`` to ``reg_clk`` read path   +254.0 ps               +254.0 ps
(``csr_rdata_q[28]``, 1,111 ps bound)
Flag flop D, setup at SS and hold at FF  --                      +1,674 ps, +45.4 ps
Flat, all paths, SS and FF               +41.9 ps, +3.6 ps       +41.9 ps, +3.6 ps
Cells added, removed, moved, resized     --                      0, 0, 0, 0
Nets rerouted                            --                      27, the goal
Virus power                              38.932 mW               38.933 mW
Bench runs, gatesim                      11, 22                  12, 24 (patched bench)
Coverage, lines and branches             99.6%, 99.5%            99.6%, 99.5%
Mutants                                  30 of 30, 16 of 20      30 of 30, 16 of 20
=======================================  ======================  ======================

The flat figures come from ``make eco2-metal``, which timed the changed top
with release 2.1's tile at SS and FF in both modes. The rest of release
2.1's targets were measured on the changed top with ``make eco2-checks``
(``runs/eco2-checks-1.rst``): the flush of all 35 chains, the four-state
runs with the patched bench (3 of 3), skew of 12.6 ps in a tile and 53.9 ps
across the unit, 51.9 ps of clock slew, sustained power of 26.704 mW, and a
static drop of 1.422% in the worst tile instance (``u_tile_4``, VSS) and
0.899% over the top at 1.25 times virus power. The changed top's base layers
match ``doc/handoff/vix_unit_base.tsv`` in all 836 rows.

The hand-off ran on the changed top with ``make eco2-handoff``. Its views
read back, its LEF pins equal release 1.0's (4,505 items), and its netlists
differ from release 2.1's in exactly the 27 changed nets. Its stream differs
from release 2.1's in 11 layers, M1 to M6 and V1 to V5, and in no base
layer. The change uses 13 of the 928 spares. With them gone, a free NAND2,
NOR2, AOI22 or OAI22 lies at most 17.69 um from any row site of the control
region, against 9.10 um before, since both NAND2, both NOR2, the AOI22 and
the OAI22 of ``c11`` are used and the sites around it now reach ``c07``.

The endpoint comparison stays open (``eco2-endpoint-moves``,
``runs/eco2-layout-1.rst``).
