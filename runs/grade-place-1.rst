grade-place-1: both levels placed at 1.111 ns
=============================================

The 900 MHz grade was synthesized and placed at both levels on release 1.0's
outlines, pins and grid, and the worst path of each class was read before the
clock tree. The tile and the top were synthesized aiming at 80% of the period
with the high effort (``SYNTH_FIGURES``, ``SYNTH_EFFORT``), from commit
ced0153. The classes were timed by ``scripts/path_classes.tcl`` at SS with
placement estimates and ideal clocks, and the same script timed release 1.0's
placed layouts against the grade's constraints for comparison.

Synthesis
---------

Builds of the tile at 1.111 ns, by synthesis's own estimate at SS:

=======================  ==============  =============  =======
Build                    Estimate (ps)   Area (um2)     SLVT
=======================  ==============  =============  =======
Full period, medium      -35.2           1,729.6        5.9%
Full period, high        -46.8           1,725.4        3.5%
Aim 0.9, medium          +56.1           1,747.0        11.1%
Aim 0.8, medium          +89.7           1,764.1        12.5%
Aim 0.8, high            +73.6           1,736.6        6.5%
=======================  ==============  =============  =======

The tile may grow only about 2% from release 1.0 before the utilization check
fails, since its outline is fixed, so the aim of 0.8 with the high effort was
taken: 0.4% more area than the build at the full period. A layout of the
full-period build was placed beside it for comparison and reached +35.1 ps at
placement and +28.6 ps after routing, against +37.4 and +38.8 ps.

Classes at placement
--------------------

========================  ================  ==============  ===================================================
Class                     Release 1.0 (ps)  Grade (ps)      Path and cause
========================  ================  ==============  ===================================================
Frontier to store         -114.5            +181.5          ``step_hit`` through the record position adder to
                                                            ``u_store.port_data_q``. Release 1.0's netlist
                                                            used a chain of FAx1 and OR3x1 cells, built for
                                                            1.25 ns; aimed at 0.89 ns it takes faster forms.
Staging pointers          -92.4             +37.4           ``read_q`` of a staging buffer back to itself. The
                                                            pointer drives 19 to 41 select pins through INVx2
                                                            and OR3x4 (190 ps), then AO and OA gates of the
                                                            count and compare logic. Now the tile's worst path.
Staging to frontier       -70.5             +48.0           ``read_q`` to ``u_frontier.step_count``, the same
                                                            select tree.
Into compaction           +298.4            +209.7          Not critical.
Load inputs               +20.0             +65.4           ``load_b_valid`` to ``u_staging_b.ready_q``.
``store_ready``           +178.9            +179.8          Not critical.
Store outputs             +126.8            +262.5          From the reset synchronizer to ``store_valid``.
Segment bus inputs        +638.7            +631.1          The tile needs far less than its 300 ps budget.
Lane status outputs       +61.4             +110.4          ``lane_count`` to the pin, under 840 ps.
Count collector (top)     -39.5             +32.6           ``pair_sum_q`` to ``quad_sum_q``, a ripple of
                                                            AOI21 and OAI21 cells, 26 stages.
Load inputs (top)         +60.4             +156.8          Port to the tile's pin.
Store outputs (top)       +150.3            +347.5          The tile's pin to the port.
Probe port (top)          +60.2             +112.0          ``probe_req_ready`` to the skid counter.
========================  ================  ==============  ===================================================

The tile placed at 59.9% utilization with 5.2% SLVT cells (release 1.0: 60.2%
and 4.3%), and the top at 5.1% SLVT. No class needed a fix before routing, so
both levels went on to routing with the settings above, and the Vt mix was
left to repair.

After routing
-------------

The routed tile read +38.8 ps setup and +8.2 ps hold in the flow, and sign-off
timing alone (``t900-1``) gave +49.8 ps and +8.4 ps, above the 25 ps that the
tile must keep. The first routed top (``u900-1``) gave +56.5 ps and +7.9 ps in
sign-off timing. Flat timing gave +38.8 ps setup at SS in every tile instance,
but the top's port hold paths kept only 0.5 ps at FF: flat timing takes the
port budgets from the tiles' registers, whose mean arrival at FF is about 7 ps
ahead of the top's own. With the top's hold margin raised from 10 to 20 ps at
global route (18 after the tree), flat hold at FF became 8.7 ps, which is the
tile's own hold inside every instance.

What was not checked here: the classes were read at SS in ``func`` only, and
the shift mode was left to the routed runs.
