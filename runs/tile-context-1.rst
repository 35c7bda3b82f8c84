tile-context-1: the tile's sign-off in the unit's port context
==============================================================

``flat-trace-1`` found that the two slow gates of the worst flat path owe
their extra delay to the router's timer, and not to the tile's constraints.
It also found the tile's own constraints kinder than the unit at the data
ports: the unit's wires reach the tile's input pins with up to 191 ps of slew
(9 ps from the tile's BUFx2 driver) and load its outputs with up to 29.6 fF
(5 fF in the tile's SDC). The tile's clock port is the other way round, with
38.6 ps at the tile's root buffer against 30.6 to 32.4 ps from the top's taps.
These runs tried to bound the port context in the tile's own sign-off, on the
layouts of release 1.0, which did not change.

Trials
------

Each trial ran ``signoff run signoff/vix_tile.toml --only`` with a second SDC,
``constraints/vix_tile.context.sdc``, read after each mode's own.

=====================  ==================================================  ==============================================
Run                    Context                                             Result
=====================  ==================================================  ==============================================
``tile-context-1``     ``set_input_transition 200`` on every input and     ``sdc`` fails: sign-off wants a driving cell on
                       ``set_load 30`` on every output, with the tile's    every input (``no set_driving_cell for both
                       drivers off (``SDC_PORT_DRIVERS=0``)                edges``). With the driver on, OpenSTA keeps the
                                                                           driver's slew and ignores the transition.
``tile-context-2``     ``set_load 32`` on every input, which gives the     ``slack`` fails: ``store_ready`` to a clock
                       BUFx2 about 190 ps, and ``set_load 30`` on every    gate's enable -14.8 ps in ``func`` at SS, and
                       output                                              ``rst_n`` to ``load_a_ready`` -51.5 ps in
                                                                           ``shift``
``tile-context-3``     ``set_load 30`` on every output                     ``slack``, ``electrical`` and ``sdc`` pass,
                                                                           setup +38.2 ps, hold +8.1 ps
=====================  ==================================================  ==============================================

An input load that gives the driver the unit's slew also adds the wire's
delay, about 70 ps at 32 fF, on top of input budgets that already count the
top's buffer and wire. The second trial's misses come from that double count,
so it bounds the inputs beyond what the unit does. The tile keeps the BUFx2
driver on its inputs, and flat timing, which times every tile input with the
unit's own wires, remains the check of the input slews. The output loads are
bounded: sign-off of the tile reads the context file in both modes, with 30 fF
on every output. The layout flow and the tile's timing views keep the tile's
own 5 fF, so release 1.0's layouts and views are unchanged.

Whole sign-off
--------------

``signoff run signoff/vix_tile.toml --record`` then passed with the context,
and so did ``signoff run signoff/vix_unit.toml --record``, whose tiles count
with the tile's new power. The tile's run was on commit 300553e and the top's
on commit a043e72, both on the layouts of ``signoff-closure-1``, which later
commits left unchanged.

===========================  =======================  ====================
Figure                       ``signoff-closure-1``    With the context
===========================  =======================  ====================
Tile setup, hold             +38.2 ps, +8.1 ps        +38.2 ps, +8.1 ps
Tile virus power             3.629 mW                 3.718 mW
Tile static drop             0.455%                   0.456%
Top setup, hold              +67.6 ps, +8.1 ps        +67.6 ps, +8.1 ps
Unit virus power             33.73 mW                 34.44 mW
Top static drop              0.791%                   0.804%
===========================  =======================  ====================

The tile's power rises by 2.5% because its output buffers now drive 30 fF.
Both whole runs gave SIGNOFF PASS, and ``runs/signoff.csv`` holds their
figures.

Not run here: the tile's hand-off views and the flat timing, which do not read
the context file.
