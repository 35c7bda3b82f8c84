grade-signoff-1000-1: the first whole sign-off at 1.0 ns, and the top's hold margins
====================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit f5df0f7
with both base digests renewed for its layouts, at the Makefile's thread
counts, in 33 minutes. The tile was that of ``grade-1000-tile-1``, variant
E, before its hold repair by class. Both configurations gave SIGNOFF PASS
and every project check passed.

=================================  ========================  ========================
Figure                             ``vix_tile_1000``         ``vix_unit_1000``
=================================  ========================  ========================
Setup, worst (SS)                  +41.6 ps                  +77.0 ps
Hold, worst (FF)                   +5.5 ps                   +10.8 ps
Utilization                        62.95%                    71.18%
Placed cells                       13,296                    22,713
Skew, clock slew                   13.1 ps, 28.6 ps          42.8 ps, 28.7 ps
Static drop at virus power         0.397%                    1.103%
Virus power                        4.644 mW                  43.824 mW
Sustained power                    3.126 mW                  29.564 mW
Mutants, all; control              29 of 30; 20 of 20        30 of 30; 15 of 20
Lines, branches                    100%, 100%                99.6%, 99.6%
=================================  ========================  ========================

The top's hold buffers at global route were 180 (121 on probe inputs, 43
on scan hops, 10 on ``scan_in``, 5 on register port inputs, 1 on
``scan_en``), and every one of the top's 33 class floors held. The tile's
mutant 24 survived (bit 2 of the staging buffer's space count without a
beat held at 1); the RTL equivalence's self-test now fails on it. The
unit's control survivors are release 3.0's 96, 103, 107 and 109 renumbered
96, 102, 105 and 108, the draw having moved with the tile's RTL, and a new
one, 109, which inverts the probe arbiter's ``second_issue`` as the
condition of ``last_q``.

The top's hold margins
----------------------

The top's class table of this run (``make hold-classes-unit``) was fed to
``scripts/hold_margins.py`` as a layout of its own. Its stage view reads
the repair copy, whose port budgets carry the extras, so a port class's
derived margin falls short of its true one by its extra; the last column
adds it back.

=========================  =============  ==================  ================
Class                      Committed      Derived at 1.0 ns   With the extra
                           margin (ps)    (ps)                (ps)
=========================  =============  ==================  ================
probe inputs               21.0           12.5                21.0
register port inputs       10.9           10.0                10.0
load inputs                21.5           14.4                23.4
``store_ready`` inputs     22.7           13.8                24.0
``scan_in`` to registers   15.6           5.0                 21.0
register port outputs      14.9           11.2                13.6
registers to registers     12.5           9.5                 9.5
scan hops                  8.5            6.7                 6.7
tiles to registers         9.4            5.7                 5.7
registers to tiles         11.9           12.4                12.4
=========================  =============  ==================  ================

The repair's 12.5 ps covers every internal class at 1.0 ns. The load and
``store_ready`` inputs read 1.9 and 1.3 ps over their committed margins
once the extra is added, and kept +15.3 and +28.4 ps of flat hold against
their 10 ps floors, because their paths met the margin without buffers;
no margin was raised, since no class missed its floor.
