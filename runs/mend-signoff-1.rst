mend-signoff-1: the mended layouts signed off whole
===================================================

``make signoff SIGNOFF_FLAGS=--record`` in the head's build folder, on the
sources of commit 5d937f5 (the RTL of f78a57c, the bench of b1bfd22 and the
tile margins of 473b551), built both narrow levels from the RTL (layout B of
``mend-hold-1``), ran every project check and self-test and signed off both
configurations. It ended with exit 0 after 73 minutes, most of it the
bench's build, and wrote the figures of both runs into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS vix_tile_narrow_1000: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN vix_unit_narrow_1000 (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   PASS hold floors: 33 class floors kept
   PASS hold floors: 36 class floors kept
   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000.tsv
   PASS tile pin slews: every group within constraints/tile_input_slews_narrow_1000_grt.tsv
   workload power: vix_unit virus: 46.458 mW over 1276.0 ns at clk 1 ns, 100.00% of 86249 pins annotated
   workload power: vix_unit sustained: 30.363 mW over 1024.0 ns at clk 1 ns, 100.00% of 86249 pins annotated

The goal open is the virus power, as ``signoff/pending`` lists it:

.. code-block:: text

   OPEN  goals        6 of 7 items passed, 0 s
           fail power_mw: 46.458 (at most 44.9)

=======================================  =====================  ======================
Figure                                   Tile                   Top
=======================================  =====================  ======================
Own setup, SS (inputs charged)           +33.4 ps               +70.9 ps
Own hold, FF                             +5.8 ps (scan hops)    +10.5 ps
Flat setup, SS                           +34.8 ps in every      +86.3 ps top to top,
                                         instance               +67.9 ps into tiles
Flat hold, FF                            +6.6 ps                +10.8 ps (scan hops),
                                                                +13.2 ps functional
Class floors                             36 of 36               33 of 33
Utilization, cells                       62.6% with spares      23,046 routed
Hold buffers at global route             321                    212
SLVT share                               5.8%                   12.8%
Skew (flat, SS)                          9.7 ps                 23.2 ps across
Power, virus and sustained (TT)          4.738, 3.146 mW        46.458, 30.363 mW
Static drop at virus power               0.39% (VSS)            1.05% (VSS)
Worst tile instance at 1.25 times        1.23% (``u_tile_2``,
                                         VSS)
=======================================  =====================  ======================

The tile pin arrival check read load valid 581.0 of 620 ps, load data 658.5
of 670, ``store_ready`` 593.4 of 615, ready outputs 590.4 of 605 and store
outputs 581.6 of 600. Both final layouts match the base digests written
from them before the run, and the spare tables are current. Mutants and
coverage: tile 29 of 30 (survivor 24) and 20 of 20, 100% of lines and
branches; unit 30 of 30 and 15 of 20 (survivors 96, 102, 105, 108 and 109,
the same as release 5.0's draw), 99.6% of lines and branches. The bench
passed 26 of 26 in both simulators, the four-state runs on the routed
netlists 3 of 3 and the reset spread 72 of 72.

Timing reports of the final layouts (``make timing-excerpt``), worst setup
and hold in ps, with no slew, capacitance or fanout violation:

.. code-block:: text

   level   mode    corner  setup_wns_ps   hold_wns_ps
   tile    func    SS      34.8           18.5
   tile    func    FF      161.3          6.6
   unit    func    SS      75.4           25.3
   unit    func    FF      249.7          10.8
   flat    func    SS      34.8           18.5
   flat    func    FF      250.6          6.6

Against release 5.0 (``narrow-signoff-1``)
------------------------------------------

The unit's virus power rose by 0.865 mW. ``make power-account`` on these
runs splits it: each tile draws 4.738 mW against 4.701 mW (0.30 mW over
eight), and the top's own cells 8.551 mW against 7.988 mW. Of the top's
rise, 0.37 mW is in the load data crossings (4.77 mW against 4.40 mW): the
tile's timing view gives 72 load data pins more than 2 fF of input load
against 3, the largest 12.5 fF where the tile's first buffer on
``load_a_data[8]`` stands 56 um from its pin, and the top's repair put 617
buffers on these crossings against 218. The input port buffers add 0.12 mW
and the top's logic 0.12 mW. Whether the pin loads come from the raised
hold extra or from the new synthesis was not separated. The top's SLVT
share rose from 6.8% to 12.8% in the repair at global route, where 440 cells
were newly held between lane pins and tile pins against 8.

The flat setup inside the tiles fell from +54.2 to +34.8 ps on the step
register's path into the store port's data; the tile's own sign-off setup
is +33.4 ps against +33.1 ps.
