workload-power-4: both workloads after the tile's output loads, and on ECO 1
=============================================================================

``make workload-power workload-power-eco`` measured the virus and sustained
workloads by sign-off's power check, at both levels of release 1.0 with the
tile's sign-off context of ``tile-context-1`` (30 fF on every output), and on
the ECO's top with each tile at its power under the same workload. The ECO's
layout is that of commit baab72e.

=============  ==========  ==========  ===============  =============
Level          Workload    Power (mW)  Clock (mW)       Pins annotated
=============  ==========  ==========  ===============  =============
vix_tile       virus       3.718       0.432            100%
vix_tile       sustained   2.475       0.432            100%
vix_unit       virus       34.441      1.002            100%
vix_unit       sustained   23.182      1.002            100%
vix_unit_eco1  virus       34.505      1.014            100%
vix_unit_eco1  sustained   23.245      1.014            100%
=============  ==========  ==========  ===============  =============

The tile draws 2.5% more than in ``workload-power-3`` (3.629 and 2.347 mW),
since its output buffers now drive 30 fF. The ECO adds 0.06 mW to the unit
under both workloads, 0.012 mW of it in the new clock leaf and its 32
registers, which count in every cycle. The windows are those of the bench's
figures: 1,038.1 to 2,633.1 ns for the virus and 1,356.9 to 2,636.9 ns for
the sustained workload.
