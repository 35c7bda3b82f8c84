virus-power-account-1: where the narrow part's virus power goes
================================================================

Release 5.0's unit draws 45.593 mW under the virus against the goal of
44.9 mW (``narrow-signoff-1``). Before any trial, the virus power of its
released layouts was split by ``make power-account`` in the head's build
folder, which holds ``narrow-signoff-1``'s layouts and the sign-off runs of
``release-9`` (both equal):

.. code-block:: text

   make power-account

``scripts/power_account.py`` reads each level's power check (its table of
instances, the run's netlist and figures); ``scripts/power_crossings.tcl``
walks every crossing between a die pin and a tile pin on the unit's layout
at TT with the run's own extraction and activity, and times each tile output
net's load at SS. Every power below is the sign-off power check's own, per
instance, at TT under the virus window (``workload_ns`` 1,276). The
crossing script takes power from the check's table and only the
capacitances and the tiles' pin activities from the layout.

What each level's figure counts
-------------------------------

``power_mw`` of the unit is the top's own cells (7.988 mW) plus each of the
eight tile instances at its own run's power (4.7007 mW, 37.605 mW for
eight). In the top's table the tile instances draw 0: the top counts no
power for a net that a tile pin drives, and a tile pin's input capacitance
is counted on the top's net that drives it. The tile's run loads every
output with the context's 30 fF (``constraints/vix_tile.context.sdc``), so
the nets that the tiles drive into the top (store data, mask and valid,
the ready outputs, lane status and scan outputs) reach ``power_mw`` only
through the tile's figure, at 30 fF each. On the extracted layout the
store data nets switch 0.492 mW for all eight tiles, where the tiles count
0.939 mW for them at 30 fF. The load crossings (data, valid, ``store_ready``)
are driven by the top's port buffers and count in the top's figure in full.

The top by crossing group
-------------------------

For each group, all eight tiles. A net's switching power is the driver's,
split by the share of the net's capacitance: the wire, the tile pins and
other cells' pins. The driver is the port buffer at the die pin (internal
power), and repair buffers on the way are counted with their own internal
power. Groups that do not switch in the virus window draw nothing.

=====================  =========  =========  =======  ==========  ========  ========  ========  =======
Group                  Crossings  Wire       Wire     Tile pins   Port      Repair    Repair    Top
                                  (fF, sum)  (mW)     (mW)        buffers,  buffers   buffers,  (mW)
                                                                  internal            internal
                                                                  (mW)                (mW)
=====================  =========  =========  =======  ==========  ========  ========  ========  =======
load A data            1,024      14,285     1.506    0.084       0.460     75        0.068     2.130
load B data            1,024      14,142     1.527    0.091       0.459     143       0.165     2.272
load valid             16         206        0        0           0         1         0         0.000
``store_ready``        8          110        0        0           0         8         0         0
=====================  =========  =========  =======  ==========  ========  ========  ========  =======

The 0.013 and 0.031 mW left in the load data groups is the port buffers'
switching into the repair buffers' input pins. A load data crossing carries
14.0 fF of wire on average, against a tile pin of 0.55 fF, so the wire takes
94% of the crossing's switching.

The output crossings: the tile drives the net, and the top's cells on it
are the output port buffers at the die pins.

=====================  =========  =========  ============  ============  ==============
Group                  Crossings  Wire       Top's output  Top's output  Tile-driven
                                  (fF, sum)  buffers,      buffers,      net, extracted
                                             internal      switching     (tile's 30 fF)
                                             (mW)          (mW)          (mW)
=====================  =========  =========  ============  ============  ==============
load ready             16         196        0             0             0 (0.000)
store data             2,048      31,566     0.072         0.168         0.492 (0.939)
store mask             128        1,926      0             0             0 (0)
store valid            8          132        0             0             0 (0)
lane status            264        636        0.351         0.045         0.013 (0.117)
=====================  =========  =========  ============  ============  ==============

The rest of the top by kind of cell:

=========================  ======  ========
Kind                       Cells   mW
=========================  ======  ========
Crossing cells (above)     5,218   5.174
Clock tree                 354     1.176
Registers                  2,860   1.123
Logic                      11,996  0.245
Spares                     928     0.118
Hold buffers               184     0.050
Clock gates                48      0.038
Slew repair buffers        376     0.031
Input port buffers         80      0.017
Repair buffers             498     0.014
Output port buffers        71      0.002
Top's own                          7.988
=========================  ======  ========

The crossing cells are the port buffers and repair buffers on the crossings
of every group, the segment inputs' 289 repair buffers and the lane status
outputs' cells among them. The load data crossings alone are 4.40 mW, 55%
of the top, and their wires 3.03 mW. The spares draw 0.118 mW, nearly all
in the clock pins of their flops.

The tile
--------

Sign-off figures of the tile's run: 4.7007 mW, of it clock 0.5425,
sequential 1.6061 and combinational 2.5521 mW; internal 2.589, switching
2.093 and leakage 0.019 mW.

=====================  ======  ========  =========  =======  =======
Kind                   Cells   Internal  Switching  Leakage  Total
                               (mW)      (mW)       (mW)     (mW)
=====================  ======  ========  =========  =======  =======
Logic                  8,725   0.706     0.963      0.004    1.673
Registers              2,307   1.417     0.167      0.002    1.586
Clock tree             159     0.181     0.349      0.001    0.530
Repair buffers         897     0.100     0.368      0.010    0.479
Output port buffers    316     0.027     0.134      0.001    0.162
Hold buffers           402     0.098     0.049      0.000    0.148
Input port buffers     301     0.026     0.050      0.000    0.076
Spares                 153     0.021     0           0.001    0.021
Slew repair buffers    86      0.003     0.011      0.000    0.014
Clock gates            16      0.010     0.002      0.000    0.012
=====================  ======  ========  =========  =======  =======

By module, a gate counted with the module whose registers most of its loads
reach:

==============================  ======  =======
Module                          Cells   mW
==============================  ======  =======
``u_frontier`` gates            4,360   1.097
``u_staging_b`` registers       559     0.475
``u_staging_a`` registers       559     0.475
``u_store`` registers           857     0.420
``u_staging_a`` gates           1,316   0.339
``u_staging_b`` gates           779     0.167
``u_compact`` registers         64      0.087
``u_control`` registers         232     0.084
``u_store`` gates               1,404   0.050
``u_frontier`` registers        34      0.042
``u_compact`` gates             190     0.008
==============================  ======  =======

By cell and size, the largest: SDFHx1 RVT (2,113 cells) 1.315 mW, BUFx6f
LVT (426: the output port buffers and the clock tree's leaves) 0.458, AO32x1
RVT (1,959) 0.260, AO221x1 LVT and RVT (490) 0.403, SDFHx2 RVT (162) 0.188,
XNOR2x2 RVT (987) 0.179, BUFx3 and BUFx2 SLVT (204) 0.235 mW. A register's
clock pin takes about 0.5 uW at 1 GHz, so the 2,307 registers' clock pins
are about 1.15 mW that only clock gating in the RTL could lower.

Loads on the tile's outputs
---------------------------

The largest total capacitance on each tile output net in the unit, at SS on
the unit's extraction, against the 30 fF with which the tile's own sign-off
and repair load every output:

==================  ========  =========================  ===========
Output group        Largest   Pin                        Over 30 fF
                    (fF)
==================  ========  =========================  ===========
``lane_count``      11.3      ``u_tile_7``, bit 29       no
``lane_done``       12.1      ``u_tile_2``               no
``load_a_ready``    19.5      ``u_tile_0``               no
``load_b_ready``    17.7      ``u_tile_6``               no
``scan_out``        22.7      ``u_tile_7``, bit 4        no
``store_data``      35.2      ``u_tile_0``, bit 141      yes
``store_mask``      29.0      ``u_tile_4``, bit 4        no
``store_valid``     28.2      ``u_tile_6``               no
==================  ========  =========================  ===========

The store data outputs exceed the context's 30 fF by up to 5.2 fF; the
context's comment cited the 900 MHz wide top's 29.6 fF. What covers them is
flat timing, which times every tile instance with the top's extraction
(``narrow-signoff-1``: +54.2 ps setup in every tile, +5.5 ps flat FF hold),
and ``make check-tile-pin-arrivals``, which holds the store outputs'
arrival at the tile pins within their 600 ps budget on the routed top. The
tile's own sign-off does not see the extra load, and its power counts the
store outputs at 30 fF, twice their extracted mean. Both are listed in the
README.

What was not accounted
----------------------

The split of switching power by capacitance share is exact only where the
driver's switching power is linear in its load, which the power check's
model is. The unit's extraction at TT holds 787,226 coupling capacitors
beside 271,302 grounded ones; the power check reads the SPEF with the
timer's default, which grounds each coupling capacitor at its full value,
so coupling counts as plain load, and the wire figures above include it. The module of a gate is
an attribution by its loads, not a hierarchy that the netlist keeps.
