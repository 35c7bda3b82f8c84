eco-layout-1: ECO 1 on the routed top of release 1.0
====================================================

``make eco`` added the job cycle count to ``build/vix_unit/final.odb`` of
release 1.0 and checked the result with the release's own rules. Sign-off's
layout, logic and timing checks then ran on it (``eco-layout-check-2``, every
check but the function checks). This record follows the runs that decided the
procedure, on commits f47ed56 to baab72e.

The edit
--------

The patched top synthesized to 14,073 cells (13,705 for release 1.0's RTL in
the same run of synthesis). ``eco/eco_cells.py`` took from it the 32 counter
registers and the 138 gates of their cones, which end at seven start nets:
the core reset bypass, the job controller's acknowledge and state registers
and the outputs of its two synchronizers. The edit added those, the read
term (6 decode gates and 32 AO21s beside the ``csr_rdata_q`` registers) and
a BUFx8 clock leaf beside the job controller's own, 209 cells in all, and
placed them with every start cell locked. The new registers follow
``u_job_control.state_q[0]`` in the top's first ``clk`` chain, which grows
from 1,484 to 1,516 flops.

What the runs found
-------------------

* The first round repaired on wires estimated from the placement and gave
  the counter's carry chain (26 OR gates from ``cycles_q[1]`` to
  ``cycles_q[31]``) +54 ps. Routed and extracted it missed by 29.2 ps. A
  second round, repaired on the extracted wires, brought it to +25.8 ps, and
  a third, which times the second's own repairs with their wires, to
  +45.3 ps in the flow's timing. The ECO now always runs three rounds.
* The AO21s first went to the mean place of their pins, far from their
  registers, and 17 pins on the read data path broke the 320 ps slew limit.
  Each AO21 now starts beside its register.
* Sign-off read the new scan hop from ``cycles_q[31]`` into
  ``g_search[2].u_search.b_index_q[0]`` at +2.3 ps of hold at FF, where the
  flow read more than 10 ps. The capture register is clocked through a clock
  gate about 29 ps after the new leaf. The hold buffers that the release had
  on the old hop into that register now stay in front of it, and the new
  registers take the neighbour's output directly. Sign-off's hold went to
  +7.9 ps.
* Written with a plain ``[`` in their names, the new registers had other
  names in the DEF than in the netlist, and sign-off's extraction left 67
  nets without parasitics (``eco-layout-check-1``, which also could not run
  ``power`` and ``ir``). They are now named with the escaped index, as every
  other register is.
* The flow's timing report then found the count bit into the OR gate of
  read data bit 23 at 321.3 ps, against the 320 ps slew limit, where
  sign-off's extraction read it within. The repair now keeps 10% of the slew
  and load limits in hand, which buffers the long count nets, and the setup
  of the carry chain settled at +40.0 ps in the flow's timing.
* Each round routed 274 to 280 changed nets. The router also moved
  neighbouring wires: sign-off counts 684 nets rerouted, with no routing
  violation. Fill that the ECO took out and laid again does not count as a
  moved or removed start cell.

Figures
-------

``frozen`` reads the ECO against release 1.0's DEF: 226 cells added, 0
removed, 0 resized, 0 moved, 684 nets rerouted. Ports, pins, pin order,
outline, placement and the clock tree are unchanged but for the listed leaf
and registers.

===================================  ==========================  ==========================
Figure                               Release 1.0                 ECO 1
===================================  ==========================  ==========================
Sign-off setup, ``func`` SS          +67.6 ps                    +67.6 ps
Sign-off hold, ``func`` FF           +8.1 ps                     +7.9 ps
Sign-off hold, ``func`` SS and TT    +21.9 ps, +14.1 ps          +18.9 ps, +12.0 ps
Sign-off setup, ``shift`` SS         +6,252 ps                   +6,203 ps
Flow's setup, hold (top)             +61.3 ps, +8.6 ps           +40.0 ps, +7.6 ps
Flat setup, SS (``func``)            +15.4 ps                    +15.4 ps
Flat hold, FF (both modes)           +5.7 ps                     +5.4 ps
Skew, flat at SS                     35.2 ps                     39.2 ps
Sign-off clock skew                  40.0 ps                     43.2 ps
Clock slew, worst tree pin           52.7 ps (clk), 50.5 ps      52.7 ps (clk), 51.1 ps
                                     (reg_clk)                   (reg_clk)
SLVT share of the top                10.6%                       10.6%
Top cells, cell area                 20,414, 2,877.1 um2         20,640, 2,906.0 um2
Outline                              344.682 x 132.840 um        unchanged
Top ``clk`` chains                   1,484 and 1,485 flops       1,516 and 1,485 flops
Virus power, unit                    34.44 mW                    34.51 mW
Static drop, top (VDD)               0.804%                      0.806%
===================================  ==========================  ==========================

The release's figures are those of ``tile-context-1`` and of the release's
flat and clock checks. The hold figures at SS and TT fell by about 3 ps on
the same scan hops of the searchers' registers, which the new leaf's load on
its parent net moved; every one meets. The flat hold of +5.4 ps at FF is the
hop from a tile's ``scan_out`` into a top register, as in release 1.0, 0.3 ps
lower. ``make eco`` also passed the floorplan check on the routed layout, the
clock checks at SS, TT and FF in both modes and the scan flush of all 35
chains.

Not run here: the function checks, which need the testbench patch, and the
whole sign-off, both in ``eco-signoff-1``.
