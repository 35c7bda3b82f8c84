grade-signoff-1000-3: the 1 GHz grade signed off whole
======================================================

``make signoff SIGNOFF_FLAGS=--record`` on commit 54ea3f7, the head's
layouts of both levels with both base digests renewed for them, ran at the
Makefile's thread counts in 32.4 minutes and ended with exit 0: SIGNOFF
PASS of ``vix_tile_1000`` and ``vix_unit_1000``, and every project check
and self-test passed. ``runs/signoff.csv`` was renewed from it.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS vix_tile_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vix_unit_1000: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ========================  ========================
Figure                             ``vix_tile_1000``         ``vix_unit_1000``
=================================  ========================  ========================
Setup, worst (SS; shift)           +39.6 ps; +6,781.8 ps     +70.8 ps; +6,091.0 ps
Hold, worst (FF), both modes       +5.3 ps                   +10.2 ps
Utilization                        62.76%                    71.24%
Placed cells; synthesis            13,305; 11,283            22,946; 15,399
SLVT share                         7.2%                      10.5%
Skew, clock slew                   10.6 ps, 26.8 ps          45.6 ps, 32.2 ps
Static drop at virus power         0.562% (VSS)              1.073% (VSS)
Virus power; sustained             4.700 mW; 3.145 mW        43.982 mW; 29.629 mW
Throughput (peak; sustained job)   64; 42.78 positions       (the same bench)
Match latency                      3 cycles                  3 cycles
Mutants, all; control              29 of 30; 20 of 20        30 of 30; 15 of 20
Lines, branches                    100%, 100%                99.6%, 99.6%
=================================  ========================  ========================

Project checks
--------------

* Flat timing of the unit at SS, FF and TT in both modes: setup in every
  tile instance +62.2 ps and on the top's paths +65.4 ps (the layout tool's
  extraction); skew 45.8 ps across the unit and 10.4 ps in each tile, clock
  slew under 60 ps at every corner.
* Hold by class at FF: the top's 33 class floors and the tile's 36 kept.
  The top's functional paths keep +11.7 ps flat (probe inputs), its scan
  hops +10.2 ps own and +10.4 ps flat; the tile's scan hops +5.3 ps in its
  own and sign-off views and +6.2 ps in every tile instance flat, and its
  load data inputs +8.9 ps.
* Hold buffers at the top's global route: 172 (100 probe inputs, 45 scan
  hops, 12 ``scan_in``, 10 register port inputs, 3 registers to registers,
  2 tiles to store outputs).
* Tile pins: every group's slew within the grade's tables at global route
  and routed, and the top's delays within the tile's budgets (load valid
  583.6 of 585 ps, load data 671.8 of 680, ``store_ready`` 567.4 of 595,
  ready outputs 580.7 of 585, store outputs 575.0 of 585).
* Static drop at 1.25 times virus power: at most 1.822% in a tile instance
  (``u_tile_4``, VSS, tile and top together), 2.044% summed over the worst
  of each level; limit 3%.
* RTL equivalence of the staging buffer with release 3.0 and its self-tests
  on the credit limit one higher and on mutant 24; the register block's
  equivalence with release 2.2; the job counter, mutant and flag proofs;
  bench in both simulators at 1.0 ns, reset spread and four-state runs;
  scan flush of 35 chains; views, pins against release 1.0 (both LEF
  abstracts equal); spare checks and tables; base digests.

Placed timing and reset spread
------------------------------

Before routing, the layout's own view at SS with the scan flops, clock
gates, derates and uncertainty in read +14.3 ps of setup on the placed
tile (ideal clock) and +38.3 ps on the placed top, both within 5% of the
period. ``make reset-spread`` at 1.0 ns on the same RTL, outside ``make
signoff``, passed 72 of 72 runs with each reset synchronizer a cycle late
in turn.

Survivors
---------

The tile's mutant 24 holds bit 2 of the staging buffer's space count
without a beat at 1, so that ready falls with 9 to 11 entries in use, which
the interface allows at any time and the locked bench does not see; the
RTL equivalence with release 3.0 fails on it. The unit's control survivors
102, 105 and 108 are release 3.0's 103, 107 and 109 in the new draw, and
``make mutant-proofs`` proves each changes no port value that the
interface fixes. 96 and 109 change only the order in which the probe
arbiter serves its searchers (``first_issue`` held, ``second_issue``
inverted as the condition of ``last_q``), which the interface leaves free;
neither has a test or proof that catches it.

Timing reports
--------------

``make timing-excerpt`` on the same layouts, each level at SS and FF with the
layout tool's own extraction and the SDC without the tile's slew charges
(so the tile reads higher than in its sign-off):

.. code-block:: text

   level  mode   corner  setup_wns_ps  setup_tns_ps  setup_endpoints  hold_wns_ps  hold_tns_ps  hold_endpoints  max_slew  max_capacitance  max_fanout
   tile   func   SS      62.2          0.0           0                22.7         0.0          0               0         0                0
   tile   func   FF      153.2         0.0           0                6.2          0.0          0               0         0                0
   tile   shift  SS      6790.5        0.0           0                22.7         0.0          0               0         0                0
   tile   shift  FF      6873.2        0.0           0                6.2          0.0          0               0         0                0
   unit   func   SS      65.4          0.0           0                26.2         0.0          0               0         0                0
   unit   func   FF      253.3         0.0           0                10.4         0.0          0               0         0                0
   unit   shift  SS      6059.8        0.0           0                26.2         0.0          0               0         0                0
   unit   shift  FF      6676.9        0.0           0                10.4         0.0          0               0         0                0
   flat   func   SS      62.2          0.0           0                23.7         0.0          0               0         0                0
   flat   func   FF      263.9         0.0           0                6.2          0.0          0               0         0                0
   flat   shift  SS      6059.8        0.0           0                23.7         0.0          0               0         0                0
   flat   shift  FF      6687.5        0.0           0                6.2          0.0          0               0         0                0
