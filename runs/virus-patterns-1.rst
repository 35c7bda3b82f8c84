virus-patterns-1: four list patterns for the power virus
========================================================

The virus runs two equal lists of 40,960 elements, so every position matches
and every load and store port is busy in each cycle of its window. The
patterns differ only in the values. Patterns 0 to 2 put the element's rank in
the high sixteen bits, which leaves the low sixteen bits free to flip in
sorted order. A load slot, and the window slot behind it, sees elements four
apart (one beat). A staging entry is written once every four beats, so it sees
elements sixteen apart. No bit can flip at both distances every time, so the
patterns trade one against the other.

=======  ==============================================================
Pattern  Values
=======  ==============================================================
0        Low half flips at every beat, never between staging writes.
         This was the only virus before this run.
1        Low half follows 0, 1, 0, 1, 1, 0, 1, 0 over beats, so it skips
         every fourth beat and flips at every staging write.
2        As pattern 1, with the four slots of a beat set 0, 2, 6 and 7
         beats out of phase, so that neighbouring slots differ in the
         low half and the match comparators between slots toggle too.
3        Elements evenly spread over 32 bits (a stride of 104,857).
=======  ==============================================================

``make virus-patterns THREADS=4`` measured each pattern's tile power with the
sign-off power check (``signoff run --only power`` on a configuration written
for ``+test=virus +virus_pattern=N``), on the routed tile of ``tile-signoff-2``
and the bench of commit acddfa5, with the scripts of 1ce2001. Toggle rates are
toggles per bit per clock cycle over the same window (1,038.12 to 2,633.12 ns,
1,276 cycles), counted in an RTL run of ``scripts/virus_toggles.sv`` at the
first tile's 256 load data bits, its 1,024 staging entry bits and its two
windows of 256 bits. The window is not a register in this design, it is the
staging buffer rotated to the read pointer. For pattern 0 the power run's own
activity file gives the same load and staging rates (0.562 and 0.016).

=======  =========  =======  ======  ==========  ============  =============  ==========
Pattern  Load port  Staging  Window  Tile power  Sequential    Combinational  Load bits
                                     (mW)        (mW)          (mW)           per beat
=======  =========  =======  ======  ==========  ============  =============  ==========
0        0.562      0.016    0.562   3.363       1.088         1.870          72.0
1        0.437      0.140    0.437   3.473       1.252         1.816          56.0
2        0.437      0.140    0.437   **3.562**   1.251         1.905          56.0
3        0.370      0.092    0.370   3.227       1.147         1.674          47.3
=======  =========  =======  ======  ==========  ============  =============  ==========

Clock power is 0.406 mW and leakage 0.008 mW for every pattern, and every run
annotates all 56,763 pins. Flipping at the staging writes gains more in the
staging flops and the rotator than the quarter of load toggles that it costs,
and pattern 2 adds 0.09 mW in the comparators over pattern 1. Pattern 2 is
now the default of ``test=virus`` (commit 7025fe8), which raises the tile's
virus power by 5.9%. Its load and store ports stay 100% busy over a window of
1,276 cycles.

Sign-off at pattern 2
---------------------

With pattern 2 as the default, ``signoff run signoff/vix_tile.toml --only
bench,power,ir,lvs --record`` and then ``signoff run signoff/vix_unit.toml
--only bench,power,ir --record`` ran on the same layouts, from commit 7025fe8,
and passed. The tile's run includes LVS, since the top counts a tile with the
power of its own run only where that run has read the tile's GDS. Both runs
renewed their rows of ``runs/signoff.csv``. ``make ir-maps`` then read their
``ir`` folders. For pattern 0, the tile's drop comes from ``signoff run
--only power,ir`` on the measurement configuration of ``+virus_pattern=0``,
which gives the figures of ``tile-signoff-2`` again.

=============================  ====================  ====================
Figure                         Pattern 0             Pattern 2
=============================  ====================  ====================
Tile power                     3.363 mW              3.562 mW
Top power, tiles included      32.24 mW              33.28 mW
Tile drop, VDD                 0.216% (1.51 mV)      0.169% (1.18 mV)
Tile drop, VSS                 0.601% (4.21 mV)      0.468% (3.28 mV)
Top drop, VDD                  0.737% (5.16 mV)      0.774% (5.42 mV)
Top drop, VSS                  0.794% (5.55 mV)      0.743% (5.20 mV)
Both levels at 1.25 times      1.60% (VSS,           1.47% (VSS,
virus power, worst tile        ``u_tile_4``)         ``u_tile_4``)
=============================  ====================  ====================

The pattern 0 column of the top comes from ``unit-signoff-2``. The tile's
worst drop falls under pattern 2, although its power rises. The worst
instances (``hold1997`` on VSS and ``input797`` on VDD) sit in the rows along
the pin edge, among the input and hold buffers of the ports. Most of those
inputs carry load data, which pattern 2 toggles less (0.437 against 0.562). The static drop
at those rows follows the local load current, not the tile's total. Pattern 0
therefore remains the harder load for the tile's IR check, by 0.13 points of
the tile's 0.8%, and pattern 2 for the tile's total power and the top's VDD
drop. Sign-off judges only the default run, so the tile's IR figure of record
is now the lower one.

Not done: the top's power was not measured for patterns 1 and 3, nor its IR
drop for patterns 1 and 3, and toggle rates were counted in the first tile
only. Glitch power is left out, as in every sign-off power figure.
