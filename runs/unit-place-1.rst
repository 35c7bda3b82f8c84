unit-place-1: top floorplan and placement
=========================================

``make place-unit`` placed the top against the tile's placed views. Tiles 0 to
3 are in R0 above the spine and tiles 4 to 7 in MX below it, with their pins on
track. The die is 344.682 by 123.660 um: four tiles of 79.92 um, three channels
and two side margins of about 5 um, strips of 3.24 um top and bottom, and a
25.38 um spine.

================================  ======================================
Figure                            Value
================================  ======================================
Channels                          5.040, 4.896 and 5.040 um in both rows
Lane pins                         4,272 on M7 over their tiles
Left edge pins                    218 on M4
Bumps                             21, in a checkerboard at a 50 um pitch
Cells after synthesis             13,305 (8 tiles), 3,083 flops
Cells placed                      23,739, of which 10,431 buffers
                                  (4,480 port buffers)
SLVT share                        9.7%
Worst setup slack (SS, func)      +44.8 ps
Worst hold slack (ideal clock)    +11.7 ps
Top scan chains                   1,484 and 1,485 ``clk`` flops, 114
                                  ``reg_clk`` flops
================================  ======================================

The worst paths are ``u_job_control.length_a_q[0]`` to a searcher's
``a_high_q[15]`` (+44.8 ps), ``rst_n`` to ``u_tile_3/rst_n`` (+60.9 ps,
through the reset bypass arc of the tile's first views) and ``csr_addr[4]`` to
``csr_rdata_q[11]`` (+1,319 ps).

The placer's built-in repair and the buffering pass of the setup repair were
turned off, because they buffered thousands of nets that already met timing.
Repair still adds about 6,000 buffers, mostly on the lane nets across the tiles
and on ``scan_en``, so the top's placed count is 30% over the plan's 18,000,
within the ceiling of 36,000. The tile's outputs drove 43 fF with 555 ps of
slew in these views, which the tile's next views buffer.

The flow's checks were seen to fail on a channel of 12 um, a turned tile, tile
pins off track, a lane pin under an M7 strap, a constraint on a missing port,
missing output delays, overlapping cells, an unconnected VDD pin, a port buffer
outside its strip, an SLVT share over the limit and a scan chain on the wrong
domain's ports.
