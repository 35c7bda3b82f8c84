tile-slews-1: the tile's input slews and charges as make stages
===============================================================

The input slews table of ``tile-context-2`` and the charges of
``tile-context-3`` were committed in ``constraints/`` and made again by hand
(``make tile-pin-slews tile-slew-charges``) from the extraction of the last
whole sign-off runs. ``make signoff`` builds the layouts before it signs them
off, so a stage that it runs first cannot read those runs. Both files are now
stages of make in ``build/slews``, each stamped on the content of its inputs,
and ``make signoff`` builds them before the tile's run. The committed copies
are removed, and the slews SDCs read ``build/slews/tile_slew_charges_900.tcl``
and stop with an error where it is missing.

All runs here used ``THREADS=4`` on the layouts of release 2.0, copied into
this build. Their ``final.def`` and ``final.odb`` equal those of the release
build byte for byte, and the release's whole runs in
``/var/cache/fumarole-vix/release5/build/signoff`` gave the sign-off
extraction to compare with.

Extraction
----------

The layout flow's own extraction (``build/vix_unit/final.spef``,
``build/vix_tile/final.spef``) was tried first, with the same scripts and
settings run by hand. The layout tool extracts with its own engine, and its
slews differ from those of sign-off's extraction, up to 12.3 ps lower on
``load_b_*`` and up to 6.2 ps higher on ``scan_in*``:

===============  ======================  ======================  ===========  ===========
Group            Sign-off's extraction,  Layout tool's,          Bounds,      Bounds,
                 rise and fall (ps)      rise and fall (ps)      sign-off's   layout's
===============  ======================  ======================  ===========  ===========
``load_a_*``     167.0, 129.9            165.6, 127.5            170/130      170/130
``load_b_*``     182.1, 144.5            170.2, 132.2            185/145      175/135
``store_ready``  81.6, 63.7              77.4, 59.4              85/65        80/60
``seg_*``        75.3, 61.4              79.7, 66.3              80/65        80/70
``rst_n``        111.7, 88.1             117.7, 93.0             115/90       120/95
``scan_en``      113.9, 96.1             116.7, 98.7             115/100      120/100
``scan_in*``     150.7, 126.9            156.8, 133.1            155/130      160/135
``test_mode``    201.3, 155.5            204.4, 157.6            205/160      205/160
===============  ======================  ======================  ===========  ===========

With the tile's ``final.spef`` as well, the charges came out 1 ps lower on
``load_b_valid`` and ``store_ready``, 2 ps lower on ``load_b_data*`` and 1 ps
higher on ``rst_n`` and ``scan_in*``, in both modes. The charges check on
sign-off's extraction then failed in both modes at SS (it passed at FF)::

  tile slew charges, func SS: load_b_data[17] rise has 204.7 ps charged against 203.9 ps assigned
  tile slew charges, func SS: store_ready rise has 121.5 ps charged against 121.3 ps assigned
  Error: tile_slew_charges.tcl, 255 tile slew charges, func SS: the charges time some ports more easily than the assigned slews

The stages therefore extract each level's routed DEF in OpenROAD, as sign-off
does, with ``scripts/slews_extraction.tcl``: the kit's technology and cell
LEFs (and the tile's abstract for the top), the kit's ``rcx_patterns.rules``,
and the cut resistances that sign-off gives the kit's vias (``SLEWS_CUT_OHMS``,
the kit's ``setRC.tcl`` values in ohms, with V8's for V9). Both SPEFs equal
the release's ``SS.spef`` of each level apart from the ``*DATE`` line. The
top takes about 13 s and the tile 5 s.

Stages
------

==========================================  ==================================================
File in ``build/slews``                     Stamped on
==========================================  ==================================================
``vix_unit_SS.spef``                        the top's ``final.def``, the tile's abstract, the
                                            extraction script, LEFs, rules and cut ohms
``tile_slews_900.tcl``                      the top's ``final.odb``, ``vix_unit_SS.spef``, the
                                            tile's SS view, ``vix_unit.func.sdc``, the script,
                                            groups, step and libraries
``vix_tile_SS.spef``                        the tile's ``final.def``, the extraction script, LEFs,
                                            rules and cut ohms
``tile_slew_charges_900.tcl``               the tile's ``final.odb``, ``vix_tile_SS.spef``, the
                                            slews table, the mode and context SDCs, the script,
                                            groups and libraries
==========================================  ==================================================

Every stamp also holds the grade's file. ``make tile-pin-slews`` and ``make
tile-slew-charges`` name the two tables. After the whole runs, ``make
check-tile-slews`` measures the slews again on the top's sign-off extraction
(``SLEWS_UNIT_RUN``) into ``build/slews/signoff`` and compares the tables, and
``make tile-slew-charges-check`` times the tile on its sign-off extraction
(``CHARGES_TILE_RUN``) with those slews assigned and with the charges. Both
stop where the run holds no extraction. ``make slews-extraction-selftest`` is
new.

Results on release 2.0
----------------------

The first ``make tile-pin-slews tile-slew-charges`` took 23 s. Its table and
charges equal the removed ``constraints/tile_slews_900.tcl`` and
``constraints/tile_slew_charges_900.tcl`` apart from one comment line each,
which names the new extraction and path::

  < # top's extraction SS.spef of the sign-off run vix_unit_900, rounded up to 5 ps.
  > # top's extraction vix_unit_SS.spef of build/vix_unit/final.def, rounded up to 5 ps.
  < # Setup slack in ps that the slews of constraints/tile_slews_900.tcl cost each group
  > # Setup slack in ps that the slews of build/slews/tile_slews_900.tcl cost each group

The checks, pointed at the release's whole runs with
``SLEWS_UNIT_RUN=.../release5/build/signoff/vix_unit_900`` and
``CHARGES_TILE_RUN=.../release5/build/signoff/vix_tile_900``, passed::

  build/slews/tile_slews_900.tcl gives the slews of /var/cache/fumarole-vix/release5/build/signoff/vix_unit_900
  tile slew charges, func SS: every charged slack is at or below the assigned one
  tile slew charges, shift SS: every charged slack is at or below the assigned one
  tile slew charges, func FF: every charged slack is at or below the assigned one
  tile slew charges, shift FF: every charged slack is at or below the assigned one

Pointed at a folder whose ``parasitics/SS.spef`` is the top's
``build/vix_unit/final.spef``, ``make check-tile-slews`` failed on the six
groups whose bounds differ in the first table::

  build/slews/tile_slews_900.tcl differs from the slews of /tmp/slews_exp/flow_run

The worst slack from each group in ``func`` in the router, in ps, with the
slews assigned and with the charges:

================  ===============  ===============
Group             SS               FF
================  ===============  ===============
``load_a_valid``  +30.6 / +30.0    +221.1 / +214.6
``load_a_data*``  +148.6 / +145.1  +310.9 / +289.9
``load_b_valid``  +34.5 / +34.4    +219.8 / +213.2
``load_b_data*``  +141.4 / +139.3  +299.0 / +275.8
``store_ready``   +94.4 / +93.0    +290.2 / +285.7
``seg_*``         +531.3 / +523.8  +651.0 / +640.8
``rst_n``         +432.2 / +430.1  +558.7 / +549.0
``scan_in*``      +37.3 / +32.8    +136.1 / +128.7
================  ===============  ===============

``SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_tile_900.toml -j 4
--only sdc,slack,electrical,constrained,exceptions --out
build/signoff/slews-stage`` read the charges from ``build/slews`` (0.656 ns on
``load_a_valid`` in ``func``) and gave the figures of ``tile-context-3``::

  PASS  slack        30 of 30 items passed, 70 s
  PASS  sdc          20 of 20 items passed, 120 s
  figures: period_ns=1.111 setup_slack_ns=0.032884 hold_slack_ns=0.008396 timed_endpoints=9893 exceptions=7 excepted_endpoints=486 max_delays_ns=10.31

``make ci`` runs ``make early-tile`` on the placed tile, before any routed
layout exists. Its sign-off command, run with
``build/slews/tile_slew_charges_900.tcl`` moved away and ``--out
build/signoff/slews-early``, stopped on the missing charges::

  ERROR sdc          0 of 1 items passed, 14 s
          error run: openroad exited with 1: Error: constraints/vix_tile.func.slews.sdc:16: build/slews/tile_slew_charges_900.tcl is missing: run make tile-slew-charges; ...

It now sets ``SDC_SLEW_CHARGES=0``, and the slews SDCs then keep the mode's
budgets. With the charges moved away again, ``make early-tile`` passed, with
the exceptions and excepted endpoints of the ``--only`` run above::

  PASS  sdc          20 of 20 items passed, 31 s
  figures: timed_endpoints=9893 exceptions=7 excepted_endpoints=486 max_delays_ns=10.31

The whole run in ``make signoff`` and the charges' runs set it to 1. The
``--only`` run above was made again with ``SDC_SLEW_CHARGES=1`` and gave the
same figures.

The three self-tests failed as they should::

  Error: tile_pin_slews.tcl, 83 tile pin slews: lane_* matches no input pin of the tiles
  Error: slews_extraction.tcl, 31 extraction: nothing was extracted from 6_place.def
  Error: slews_extraction.tcl, 20 extraction: M1 is not a cut layer of the technology
  Error: tile_slew_charges.tcl, 50 tile slew charges, func SS: lane_* matches no input port of the tile
  Error: tile_slew_charges.tcl, 208 tile slew charges, func SS: no rise path from test_mode (driver slews)
  Error: tile_slew_charges.tcl, 255 tile slew charges, func SS: the charges time some ports more easily than the assigned slews

Rebuilds
--------

Each case below ran ``make tile-pin-slews tile-slew-charges THREADS=4``.

=========================================  ==========================================
Case                                       What ran
=========================================  ==========================================
Second make                                nothing, no output touched (1.2 s)
``touch`` on both levels' ``final.def``    nothing, no output touched
and ``final.odb``
A comment line added to the top's          the top's extraction and the table; the
``final.def``                              table's content was unchanged, so the
                                           charges did not run
A comment line added to the tile's         the tile's extraction and the charges
``final.def``
Both lines removed, dates set back         both extractions, the table and the
                                           charges, equal to the first results
=========================================  ==========================================

Not checked
-----------

A whole ``make signoff`` was not run, so the order of the stages before the
tile's run rests on ``make -n signoff``, which lists both tables ahead of the
first ``signoff run``. No new layout was built, and the changes of content
were comment lines in the DEF with the databases unchanged. The extraction
follows sign-off 1.6d's own settings, and a later sign-off that extracts
otherwise would show up only in ``make check-tile-slews`` after the runs. The
layout tool's extraction was compared by hand on release 2.0's layouts alone,
and those runs are not committed. A whole ``make ci`` was not run, and of
its checks only ``make early-tile`` was tried. ``make ci`` does not run the
stages or their self-tests.
