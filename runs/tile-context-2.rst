tile-context-2: the unit's input slews and the tile's sign-off
==============================================================

``tile-context-1`` gave the tile's sign-off the unit's output loads and left
the input slews to flat timing, because the tile's SDC drives every input with
a BUFx2 and sign-off wants that driver. These runs measured the slews at the
tile pins of the 900 MHz grade's routed unit and tried each form of bounding
them that OpenSTA offers, on the layouts of release 2.0. The tile was rebuilt
from the same sources with ``THREADS=4``, and its synthesized netlist,
``final.def`` and ``final.v`` equal the release's byte for byte.

Slews at the tile pins
----------------------

``make tile-pin-slews`` runs ``scripts/tile_pin_slews.tcl`` in the router on
the routed top (``build/vix_unit/final.odb``) with sign-off's own SS
extraction of it (``build/signoff/vix_unit_900/parasitics/SS.spef``), the kit's
SS libraries, the tile's SS view and ``constraints/vix_unit.func.sdc``. It takes
the worst max transition at the input pins of ``u_tile_0`` to ``u_tile_7`` for
each group of ports and writes ``constraints/tile_slews_900.tcl``, rounded up
to 5 ps. The router's timer gives a net held by case analysis a nominal slew
(52.8 ps on ``test_mode`` and 28.7 ps on ``scan_en``), so the script frees both
test controls first. The data groups read the same in both modes. The table
was measured again after a later sign-off of the same layout had written that
run folder anew, with the same result. ``tile-slews-1`` later made the table a
stage of make, ``build/slews/tile_slews_900.tcl``, and removed the committed
copy.

===============  =====  =========  =========  ===============================
Group            Pins   Rise (ps)  Fall (ps)  Worst pin
===============  =====  =========  =========  ===============================
``load_a_*``     1,032  167.0      129.9      ``u_tile_1/load_a_data[127]``
``load_b_*``     1,032  182.1      144.5      ``u_tile_4/load_b_data[7]``
``store_ready``  8      81.6       63.7       ``u_tile_0/store_ready``
``seg_*``        288    75.3       61.4       ``u_tile_1/seg_valid``
``rst_n``        8      111.7      88.1       ``u_tile_1/rst_n`` (rise),
                                              ``u_tile_2/rst_n`` (fall)
``scan_en``      8      113.9      96.1       ``u_tile_5/scan_en``
``scan_in*``     64     150.7      126.9      ``u_tile_1/scan_in[4]``
``test_mode``    8      201.3      155.5      ``u_tile_0/test_mode``
===============  =====  =========  =========  ===============================

OpenROAD's timer, run with the same script on sign-off's export of the top,
gave every figure within 0.3 ps and the same bounds. The 191 ps of
``flat-trace-1`` was on release 1.0's layouts. In the tile's own sign-off the
BUFx2 driver gives 8 to 14 ps at these ports. ``make tile-pin-slews-selftest``
failed as it should on the group ``lane_*``, which holds only outputs::

  Error: tile_pin_slews.tcl, 83 tile pin slews: lane_* matches no input pin of the tiles
  the slew measurement fails on a group without pins as expected

Forms tried
-----------

Each form was read after ``constraints/vix_tile.func.sdc`` and
``constraints/vix_tile.shift.sdc`` with ``SDC_PORT_DRIVERS=1``, first in
OpenROAD on the routed tile with sign-off's SS extraction and then, where the
slews moved, in ``signoff run signoff/vix_tile_900.toml --only
sdc,slack,electrical`` with its own ``--out``.

==================================================  ============================================  =================================================
Form                                                OpenSTA                                       Sign-off's ``sdc`` check
==================================================  ============================================  =================================================
``set_input_transition`` on the ports               ignored beside the driving cell: 8 to 14      not run
                                                    ps at the ports and the pins behind them
``set_assigned_transition`` on the ports            ignored beside the driving cell               not run
``set_assigned_transition -max`` behind the ports   honoured: 85 to 205 ps at the pins, the       fails ``no_help``: ``set_assigned_transition
                                                    ports and hold keep the driver's 8 to 14 ps   replaces what the layout and libraries give``
driver for ``-min``, ``set_input_transition -max``  honoured: the measured slews at the ports,    fails ``driver``: ``no set_driving_cell for
                                                    hold keeps the driver's 8 to 14 ps            both edges, min and max``
driver with the measured ``-input_transition_*``    honoured at the driver's input only: 12 to    passes, but the slack is as before
                                                    21 ps at the ports, 0.1 ps more delay
``set_load 32`` on every input                      the slew, and about 70 ps of the top's wire   not run again (``slack`` failed in
                                                    delay counted a second time                   ``tile-context-1``)
==================================================  ============================================  =================================================

The assigned transitions on the pins are the only form that gives the first
cells the unit's edges and adds nothing else. In OpenROAD, on ``store_ready``
in ``func`` at SS, the port keeps the driver's edge and its own delay, and the
port buffer takes 14.1 ps longer::

  before  store_ready port 9.5/9.2  input909/A max 9.5/9.2   min 8.8/8.7
  after   store_ready port 9.5/9.2  input909/A max 85.0/65.0 min 8.8/8.7

     Cap   Slew  Delay   Time   Description
     0.7    9.2    1.9  764.7 v store_ready (in)
     1.9   14.5   24.5  789.3 v input909/Y (BUFx2_ASAP7_75t_L)     before
           65.0    0.0  764.7 v input909/A (BUFx2_ASAP7_75t_L)     after
     1.9   17.0   38.6  803.4 v input909/Y (BUFx2_ASAP7_75t_L)     after

Sign-off's own setup report in ``func`` at SS shows the same on ``rst_n``
(times in ns), where the pin behind the port has 115 ps rising::

     1    0.7838    0.0101    0.0025    0.1804 ^ rst_n (in)
     2    7.8274    0.0530    0.0380    0.2184 ^ input863/Y (BUFx2_ASAP7_75t_L)   before
     2    7.8274    0.0551    0.0555    0.2358 ^ input863/Y (BUFx2_ASAP7_75t_L)   assigned

Timing
------

Setup and hold are the worst of sign-off's ``slack`` check in ps. The
``slack`` and ``electrical`` checks passed in every run, so the tile meets
timing and the Liberty slew limits with the unit's slews at its first cells.

=====================  ========  =============  ===============  ===============  =========
Figure                 Before    Assigned on    Driver for       Driver input     Committed
                                 the pins       ``-min`` only    transition
=====================  ========  =============  ===============  ===============  =========
Setup, func, SS        +49.8     +34.4          +36.3            +49.8            +49.8
Setup, func, FF        +155.0    +136.0         +137.2           +154.5           +155.0
Setup, shift, SS       +6,778.9  +6,756.4       +6,758.7         +6,776.9         +6,778.9
Setup, shift, FF       +6,874.0  +6,855.0       +6,856.2         +6,873.5         +6,874.0
Hold, SS, both modes   +28.8     +28.8          +28.8            +28.8            +28.8
Hold, FF, both modes   +8.4      +8.4           +8.4             +8.4             +8.4
``sdc``                pass      fail           fail             pass             pass
=====================  ========  =============  ===============  ===============  =========

The runs are ``build/signoff/slew-before``, ``slew-after``,
``slew-trial-min-driver``, ``slew-trial-driver-edge`` and ``slew-final``.
With the slews assigned the worst path starts at ``load_a_valid``, whose port
buffer takes 50.9 ps with 130 ps falling at its input. No figure went below
zero or below the 25 ps of setup that the tile keeps, so the layout was not
changed.

Cost as delay
-------------

A form that sign-off accepts could charge each group the delay that the slow
edges add, as a larger ``-max`` input delay. In OpenROAD the worst slack from
each input port fell by the amounts below when the slews were assigned, in
``func`` at SS. The valid ports pass through the BUFx2 port buffer, and most
data ports through a delay cell (HB1xp67) or a hold buffer, which slow down
more.

=====================================  ==============  =========================
Ports                                  Cost (ps)       Worst from the group,
                                                       worst cost on every port
=====================================  ==============  =========================
``load_a_valid``, ``load_b_valid``     23.0 to 27.8    +34.4, +36.9
``load_a_data*``, ``load_b_data*``     32.3 to 52.2    +145.5, +140.3
``store_ready``                        14.6 to 15.2    +94.3
``seg_*``                              14.5 to 21.4    +524.6
``rst_n``                              17.9 to 19.5    +430.7
``scan_in*``                           22.3 to 26.6    +33.3
=====================================  ==============  =========================

With one cost for all of ``load_*`` the worst would fall to +12.6 ps. This was
not committed. It charges delay and not slew, the costs hold only for the
present first cells of the tile, and the context SDC would have to set each
mode's input budgets again.

Result
------

The tile's sign-off cannot bound the input slews while it keeps the BUFx2
driver. OpenSTA takes the driver's slew at a port that has one, sign-off wants
the driver in both the min and the max analysis, and it refuses the one
command that sets a slew behind the port. The committed context
therefore sets no slew. Its comment gives the measured slews and the reason,
``constraints/tile_slews_900.tcl`` keeps the table with its generator, and
flat timing remains the check of the tile's inputs. With the slews assigned,
sign-off's own slack check gives +34.4 ps of setup and unchanged hold.

Not checked
-----------

The slews were measured at SS only and assigned to ``-max`` analysis at every
corner, so setup at FF was timed with SS edges, and hold kept the driver's
sharper edge. The slew grows a little more on the tile's own wire from the
pin to its first cells in the unit, which was not measured. The ``clk`` pin
was not measured or bounded. Flat timing and the whole sign-off were not run
again, and the OpenROAD sessions and the cost figures came from scratch
scripts that are not committed.
