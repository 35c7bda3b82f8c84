eco2-layout-1: ECO 2 in metal on release 2.1's routed top
=========================================================

The change was mapped onto spare clusters ``c11``, ``c09`` and ``c40``
(``eco/eco2_map.tsv``) and made by the metal stages with every other net
held:

.. code-block:: text

   make eco2-design eco2-synth eco2-nets eco2-layout eco2-metal

``make eco2-nets`` matched every net of the routed top against the register
block's rules over 16,384 random inputs. The base has nets for the
acknowledge (``_03902_``), the start accept (``net15581``, behind a hold
buffer), the register reset and core alive together (``_15402_``), core
alive (``_13188_``) and an acknowledged STATUS read (``_13244_``), but none
for the start write, so it is built from the CTRL word's two address
decodes, ``csr_write`` and ``csr_wdata[0]`` with two NAND2 and a NOR2.

The first mapping drove the flag's 136 um view from the NAND2 in ``c09``
alone. Sign-off's electrical check then read 595 ps of slew at its end
against 320 ps (``eco2-signoff-1``), so the final mapping puts the spare
buffers of ``c09`` and ``c25`` in series on it.

===============================  ======================  ==========================
Item                             First mapping           Final mapping
===============================  ======================  ==========================
Start against the base digest    836 rows and 8 tiles    836 rows and 8 tiles
                                 match                   match
Spares used                      11 of 928               13 of 928: ``c11`` (two
                                                         NAND2, two NOR2, AOI22,
                                                         OAI22, flop 0), ``c09``
                                                         (NAND2, BUF), ``c25``
                                                         (BUF), ``c40`` (two INV,
                                                         OAI22)
Nets changed                     24                      27: 12 new, 4 spare ties,
                                                         11 tapped
                                                         (``eco/eco2_nets.txt``)
Nets held as special wiring      30,755                  30,754
Route, merge                     clean                   0 violations, 0 antenna
                                                         violations, merged DEF
                                                         equals the spliced DEF
Other nets or clock nets moved   0, 0                    0, 0
Flag flop D, SS and FF           +1,672.0, +45.6 ps      +1,674.3, +45.4 ps
``csr_rdata_q[3]`` D, SS and FF  +433.1, +133.1 ps       +445.8, +136.3 ps
                                                         (+514.4, +123.3 before)
Lowest hold of a new pin at FF   +43.7 ps                +45.4 ps
===============================  ======================  ==========================

The first sign-off of the logic (``--only frozen,equiv,rtl,structure``)
passed at once on the first mapping: 0 cells added, removed, moved or
resized, 24 nets rerouted,
and the spare flop, which holds the flag inverted, paired with
``u_register_block.ignored_n_q`` without a setting.

Endpoints that moved
--------------------

The plan allows no existing endpoint to move by more than 1 ps. The change
taps eleven existing nets, and the metal stages route every changed net
again whole, so the endpoints that a tapped net reaches take its new load
and wire. On the first mapping ``start_accepted_q`` lost 38.4 ps of setup
(of 1.78 ns), since its hold buffer now drives 3.6 fF instead of 0.6 fF. The comparison
therefore sorts endpoints into those that a changed net reaches and all
others, which can move only through coupling or a clock.

The four routes below ran on the first mapping. The first moved 422 endpoints by more than 1 ps in func mode. The new
wire to ``c40``, ``eco2_flag_view_n``, runs 88 um on M6 beside the
searchers' gated clock trunks at y = 70 to 72 um and added 3.0 fF to
``clknet_0__03413_``, so whole searcher banks moved (``b_index_q[13]``
-4.2 ps). Keep-outs beside held wires then steered the scratch route:

=====================================  ==========  ==========  ==============  ==============
Route                                  Others      Reached     Worst setup     Worst hold
                                       > 1 ps      > 1 ps      move, others    move, others
=====================================  ==========  ==========  ==============  ==============
1: no keep-out                         422 in all              -4.2 ps         --
2: 2 tracks beside clock wires,        109         13          -7.71 ps        -1.26 ps
M4 to M7
3: as 2, and 1 track beside every      79          11          -3.10 ps,       -2.34 ps
other wire, M4 to M7                                           +6.41 ps
4: as 3, clock keep-outs from M2       118         9           -3.90 ps,       -2.34 ps
                                                               +6.44 ps
=====================================  ==========  ==========  ==============  ==============

Route 3 is kept (``ECO2_KEEPOUT_TRACKS`` 1, ``ECO2_CLOCK_KEEPOUT_TRACKS``
2). On the final mapping its keep-outs leave 96 endpoints in func mode and
101 in shift mode that no changed net reaches moving by more than 1 ps, and
9 and 35 of the 44 that a tapped net reaches. ``start_accepted_q`` loses
51.6 ps of setup with 1.73 ns left. The rest of the moves come from the
tapped nets' new routes: ``_03889_`` left its old tracks beside
``clknet_leaf_1__03412_`` and other nets, which lost up to 0.7 fF, and the
new wires still couple on M2 and M3 near the pins. The worst move of an
endpoint that no changed net reaches is at ``csr_rdata[22]``, +6.35 ps of
setup and -2.31 ps of hold, which leaves +199.1 ps. Route 4's keep-outs on
the low layers pushed the short pin connections onto detours and moved more
endpoints.

.. code-block:: text

   endpoint compare: func 11136 endpoints at the start, 11137 after, 44 reached by a changed net
   endpoint compare: func reached endpoints: 38 moved, 9 by more than 1.0 ps, worst setup move -94.71 ps (spare_c11_flop_1/SI), worst hold move +34.31 ps (spare_c11_flop_1/SI)
   endpoint compare: func other endpoints: 2474 moved, 96 by more than 1.0 ps, worst setup move +6.35 ps (csr_rdata[22]), worst hold move -2.31 ps (csr_rdata[22])
   OPEN eco2-endpoint-moves: endpoints moved by more than 1.0 ps, listed in signoff/pending

The largest move, at ``spare_c11_flop_1/SI``, is the scan hop that the
flag's output net carries, which now also reaches the NAND2 in ``c09``.

A fifth route, after ``release-6``, ran on the final mapping with route 3's
keep-outs and ``METAL_KEEP_TAPPED=1``, which leaves the ten tapped nets
that only gained pins with their old wires for the router to extend
(``build/eco2x``). The router kept the old wires of four of them whole and
tore up parts of the others (58 of 140 statements of ``_03889_`` stayed),
so old neighbours still lost up to 0.6 fF. It moved 64 endpoints in func
mode and 65 in shift mode that no changed net reaches by more than 1 ps,
worst +5.76 ps of setup at ``u_segment_writer.seg_data_q[22]`` and
-2.04 ps of hold at ``g_search[1].u_search.a_high_q[28]``, with 11 and 37
of the reached endpoints. Its wiring comparison passed and its merge was
clean. It was not taken into release 2.2, whose layout it would change
without meeting the bound.

Holding a tapped net's old wire whole and routing only its new branch would
remove most of the rest. The scratch route cannot do that, since the router
takes a net that it routes whole, and a held wire is another net to it. The miss stands in ``signoff/pending`` as
``eco2-endpoint-moves``.
