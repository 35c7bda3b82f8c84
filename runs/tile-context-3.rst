tile-context-3: the unit's input slews charged in the tile's sign-off
=====================================================================

``tile-context-2`` showed that the tile's sign-off cannot set the unit's input
slews beside the BUFx2 driver, and that with the slews assigned behind the
ports the tile keeps +34.4 ps of setup. In these runs each input group is
charged the setup slack that its measured slews cost, as a larger max input
delay that only sign-off reads. The layouts are those of ``tile-context-2``,
equal to release 2.0's, and the layout flow and the timing views do not read
the new files, so the tile's database and everything after it are unchanged.

Charges
-------

``make tile-slew-charges`` runs ``scripts/tile_slew_charges.tcl`` in the router
on ``build/vix_tile/final.odb`` with the SS libraries and sign-off's SS
extraction, once for each mode. It reads the mode's SDC and the context as
sign-off does (``SDC_SCAN_FREE=0``, ``SDC_PORT_DRIVERS=1``) and takes the worst
setup slack from every input on both edges. Then it assigns the bounds of
``constraints/tile_slews_900.tcl`` to the pins behind the ports, takes the
slacks again and charges each group its worst loss on one port, rounded up to
1 ps, into ``constraints/tile_slew_charges_900.tcl``. The extraction was that
of ``build/signoff/slew-before`` (``CHARGES_TILE_RUN``), whose ``SS.spef``
equals that of ``slew-charges-2`` apart from its date line. ``tile-slews-1``
later made the charges a stage of make,
``build/slews/tile_slew_charges_900.tcl``, and removed the committed copy.

The load groups are charged with valid and data ports apart. The data ports
pass through delay cells that lose up to 52 ps, while the valid ports lose at
most 28 ps and have the least slack, so one charge for all of ``load_b_*``
would take 25 ps more from ``load_b_valid`` than its slews do. The costs are
the same in ``func`` and ``shift``.

================  =====  =========  ===========
Group             Ports  Cost (ps)  Charge (ps)
================  =====  =========  ===========
``load_a_valid``  1      25.4       26
``load_a_data*``  128    39.7       40
``load_b_valid``  1      27.9       28
``load_b_data*``  128    52.2       53
``store_ready``   1      15.2       16
``seg_*``         36     21.4       22
``rst_n``         1      19.5       20
``scan_in*``      8      26.5       27
``scan_en``       1      --         0
``test_mode``     1      --         0
================  =====  =========  ===========

``test_mode`` is held by case analysis in both modes, and sign-off holds
``scan_en`` in both (low in ``func`` with ``SDC_SCAN_FREE=0``, high in
``shift``), so neither has a path and both are charged 0. The script fails
where one of them has a path, where any other input lacks one on either edge,
where a group matches no input port and where a slack can't be read.

Form in sign-off
----------------

``signoff/vix_tile_900.toml`` reads ``constraints/vix_tile.func.slews.sdc`` and
``constraints/vix_tile.shift.slews.sdc`` after each mode's SDC and the context.
Each sets the ``-max`` input delay of every charged group again to the mode's
budget plus the charge, against the mode SDC's ``$outside``. Sign-off sources
every SDC at the global level, so that reference and the grade's budgets are
still set, and the file stops with an error where they are not. The ``-min``
delays and the driving cells stay as they were.

``rst_n`` is timed by its ``set_max_delay`` from an input delay of 0, so its
charge is added to that input delay, which shortens the bound by the same
20 ps. The first run, ``slew-charges``, set the bound again with a second
``set_max_delay`` instead. The slack was the same, but sign-off counted 9
exceptions and 729 excepted endpoints against the 7 and 486 of
``runs/signoff.csv``. Sign-off's constraints as read in ``func``::

  set_input_delay 0.000000 -clock clocks:clk -min -add_delay -reference_pin ... ports:load_a_valid
  set_input_delay 0.656000 -clock clocks:clk -max -add_delay -reference_pin ... ports:load_a_valid
  set_input_delay 0.020000 -clock clocks:clk -max -add_delay -reference_pin ... ports:rst_n
  set_max_delay -ignore_clock_latency -from ports:rst_n 0.710000

Sign-off
--------

``SDC_SCAN_FREE=0 SDC_PORT_DRIVERS=1 signoff run signoff/vix_tile_900.toml
--only sdc,slack,electrical,constrained,exceptions --out
build/signoff/slew-charges-2`` passed::

  PASS  slack        30 of 30 items passed, 33 s
  PASS  electrical   13 of 13 items passed, 33 s
  PASS  constrained  19 of 19 items passed, 82 s
          note: timed by set_max_delay alone, with no port budget: rst_n
  PASS  exceptions   3 of 3 items passed, 82 s
  PASS  sdc          20 of 20 items passed, 82 s
  figures: period_ns=1.111 setup_slack_ns=0.032884 hold_slack_ns=0.008396 timed_endpoints=9893 exceptions=7 excepted_endpoints=486 max_delays_ns=10.31
  SIGNOFF PARTIAL vix_tile_900 (not signed off): 5 passed; not run: ...

Setup and hold are the worst of sign-off's ``slack`` check in ps. Before is
``slew-final`` (the committed context), assigned is ``slew-after`` (the slews
behind the ports, which ``sdc`` refuses), and charged is ``slew-charges-2``.

=====================  ========  ========  ========
Figure                 Before    Assigned  Charged
=====================  ========  ========  ========
Setup, func, SS        +49.8     +34.4     +32.9
Setup, func, FF        +155.0    +136.0    +128.7
Setup, shift, SS       +6,778.9  +6,756.4  +6,751.9
Setup, shift, FF       +6,874.0  +6,855.0  +6,847.7
Hold, SS, both modes   +28.8     +28.8     +28.8
Hold, FF, both modes   +8.4      +8.4      +8.4
``sdc``                pass      fail      pass
=====================  ========  ========  ========

The worst path in ``func`` at SS now starts at ``scan_in[0]`` (+32.9 ps to
``u_store.port_data_q[27]$_DFF_P_/SI``), followed by ``load_a_valid``
(+33.7 ps). Hold is unchanged, because the charges touch only the max
analysis.

Charged against assigned
------------------------

The worst setup slack from each group in sign-off's endpoint lists
(``sta.tsv``) with the slews assigned and with the charges, in ps:

================  ===============  ===============  ===================  ===================
Group             func, SS         func, FF         shift, SS            shift, FF
================  ===============  ===============  ===================  ===================
``load_a_valid``  +34.4 / +33.7    +223.0 / +216.5  +8,923.4 / +8,922.7  +9,112.0 / +9,105.5
``load_a_data*``  +148.7 / +145.3  +310.9 / +289.9  +9,037.7 / +9,034.3  +9,199.9 / +9,178.9
``load_b_valid``  +37.9 / +36.8    +221.6 / +215.0  +8,926.9 / +8,925.8  +9,110.6 / +9,104.0
``load_b_data*``  +141.6 / +139.5  +299.0 / +275.8  +9,030.6 / +9,028.5  +9,188.0 / +9,164.8
``store_ready``   +94.9 / +93.5    +290.3 / +285.8  +8,983.9 / +8,982.5  +9,179.3 / +9,174.8
``seg_*``         +531.5 / +524.0  +651.0 / +640.8  +9,420.5 / +9,413.0  +9,540.0 / +9,529.8
``rst_n``         +432.3 / +430.2  +558.7 / +549.0  +8,518.0 / +8,515.8  +8,741.5 / +8,736.8
``scan_in*``      +37.4 / +32.9    +136.0 / +128.7  +6,756.4 / +6,751.9  +6,855.0 / +6,847.7
================  ===============  ===============  ===================  ===================

Every charged figure is at or below the assigned one. ``make
tile-slew-charges-check`` makes the same comparison for every input and edge
in the router, at SS and FF in both modes, and passed. At FF the charges,
measured at SS, take 4 to 23 ps more than the slews do. The router takes
another register than sign-off as the mean clock arrival's reference, so its
slacks differ from sign-off's by up to 4 ps. The reference moves every input
path alike, so the costs do not depend on it.

``make tile-slew-charges-selftest`` failed as it should::

  Error: tile_slew_charges.tcl, 50 tile slew charges, func SS: lane_* matches no input port of the tile
  the charges fail on a group without ports as expected
  Error: tile_slew_charges.tcl, 208 tile slew charges, func SS: no rise path from test_mode (driver slews)
  the charges fail on a port without paths as expected
  Error: tile_slew_charges.tcl, 255 tile slew charges, func SS: the charges time some ports more easily than the assigned slews
  the check fails on the tile without charges as expected

Not checked
-----------

The whole sign-off and flat timing were not run again. The next whole run
will move ``setup_slack_ns`` from the 0.04981 of ``runs/signoff.csv`` to about
0.0329, beyond the ``record`` check's 2%, so it must be recorded. The charges
hold for the present first cells of the tile and the present slews table, and
nothing checks that they are current after either changes (run ``make
tile-slew-charges`` again). They charge delay and not slew, so the slews'
effect on the Liberty limits is not checked, although ``electrical`` passed
with them assigned in ``tile-context-2``. Hold keeps the driver's sharper
edges, ``clk`` is not charged, and the self-test is not part of ``make ci``.
