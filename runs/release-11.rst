release-11: the head's layouts rebuilt and signed off from a clean clone
========================================================================

``make signoff`` ran in a clean clone of 0b3818a with a build folder of its
own (a real folder, not a link), at the Makefile's thread counts. It built
both levels from the RTL, ran every project check and self-test and signed
off both configurations, with exit 0 after 4,665 s of wall time (21:04 to
22:22):

.. code-block:: text

   SIGNOFF PASS vix_tile_narrow_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN vix_unit_narrow_1000 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults
   workload power: vix_unit virus: 45.521 mW over 1276.0 ns at clk 1 ns, 100.00% of 85245 pins annotated
   workload power: vix_unit sustained: 30.487 mW over 1024.0 ns at clk 1 ns, 100.00% of 85245 pins annotated
   hold buffers: all                                    205 cells   15.70 um2 0.0554 mW

Both levels' final DEFs, netlists and the tile's GDS and SS timing view are
byte for byte those of ``drivers-signoff-1`` in the head's build folder.
The unit's GDS has the same length and the same 9,322,659 records, of
which 268 differ, all in the time stamps of their library and structure
headers. Every figure of both sign-offs equals ``drivers-signoff-1``'s:
tile setup +43.7 ps, hold +5.3 ps, 4.727 mW; top setup +75.8 ps, hold +11.3
ps, static drop 1.13%; unit 45.521 mW under the virus and 30.487 mW
sustained. So ``make`` rebuilds the head's layouts from the committed files
alone.
