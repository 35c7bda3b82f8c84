Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row below is a case that failed on the plan as first written,
with the fix that the plan now carries and the testbench run or layout run
that fails on the unfixed behaviour. Runs are the plusargs of
``tb/vix_unit_tb.sv`` (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With ``na = 5``, ``nb = 3`` and B wholly below A, edge 2 converges at
       ``i = 0`` and probes ``A[-1]``. With ``j = nb`` it reads ``B[nb]``. A
       stale equal word gives a record for a pair that does not exist.
     - high
     - An edge with ``i(k) = 0`` or ``j(k) = nb`` sends no probe and has no
       pair.
     - ``directed`` (case ``b_wholly_below_a``), and the probe model in every
       run, which fails on an index outside the lists
   * - 2
     - With A = B = {5}, edges 4 to 7 converge at ``i = 1``, ``j = 0``, and
       four lanes write record (0, 0), so the total is 4.
     - high
     - An edge whose diagonal equals the one below it has no pair of its
       own. The pair goes once to the lane that owns ``d(k) - 1``.
     - ``directed`` (cases ``a_equals_b_single`` and the short lists with repeated diagonals)
   * - 3
     - The listed stages take exactly 8 cycles, so any backlog after a store
       stall, a first B beat one cycle after the first A beat, or a pair split
       across a step boundary gives 9 to 12 cycles.
     - high
     - Ready comes from a register and a credit count. A step retires every
       position that the present entries settle, and its last A element is
       compared with the first unretired B element. The store buffer is
       passed through when empty. The tile's count is 3 cycles plus one per
       step of backlog, at most 5 (6 for an edge record).
     - Every run that holds ``store_ready`` high asserts the bound.
       ``directed`` (``step_boundary_1002``, ``first_pair_then_gap``,
       ``b_meets_a15_waiting``), ``sustained``, ``virus``
   * - 4
     - A probe is outstanding when ``rst_n`` alone is asserted. The next
       job starts right after release and takes the old response as its first
       read.
     - high
     - Responses return within 64 cycles, the core reset's minimum length is
       128 cycles, and responses during reset are dropped.
     - ``core_reset`` (a reset with 8 probe responses outstanding, and the
       next job started as soon as it ends)
   * - 5
     - The core acknowledges a start and ``rst_n`` alone is asserted before
       the register side sees the acknowledge. After release the request is
       still high and the aborted job restarts.
     - medium
     - A reset of either domain cancels a pending start. Each half of the
       handshake is cleared by its own reset and by the other domain's reset
       through a synchronizer.
     - ``handshake`` (47 core, 16 register and 5 combined reset positions
       over the handshake), ``core_reset``, ``reg_reset``
   * - 6
     - Through spine registers, ready and valid stay active for several cycles
       of reset, and a FIFO pointer behind a closed clock gate keeps its old
       value into the next job.
     - medium
     - Each tile synchronizes the raw ``rst_n`` itself, gates its port ready
       and valid with it, and forces every clock gate open during reset.
     - ``core_reset`` (ports idle from the reset edge, next job exact)
   * - 7
     - Three beats with one record each, written at 32-byte offsets, leave
       holes, so software reading three records gets one.
     - medium
     - The sink appends only marked halfwords, and the testbench's store model
       does the same.
     - Every run (the store model), ``backpressure``
   * - 8
     - Positions divided by stepping cycles always gives the full rate, even
       for a tile that refills only every other cycle.
     - medium
     - The figure counts positions over a fixed run of at least 1,000
       consecutive cycles in mid-job, stalls included.
     - ``sustained``
   * - 9
     - With the tile's M6 pins ideal, the drop along a tile's M6 strap between
       feeds 50 um apart, about 1.1%, is counted at neither level.
     - medium
     - The top's M7 straps are pairs at a fixed 10.8 um pitch aligned to the
       tile's origin, and the tile's IR run is fed only at those crossings.
     - The tile's sign-off IR run, fed only at the crossing points
       (``tile-signoff-1``: 0.60% on VSS after the grid was tightened)
   * - 10
     - A ``clk`` pin on the left edge gives about 280 ps of trunk, whose
       derate and spread eat into the 450 ps output budget.
     - medium
     - The ``clk`` pin is on the top edge above the middle channel, so the
       tree starts at the spine's midpoint.
     - Top floorplan (pin side checked by the flow) and the top's sign-off
       timing (``unit-signoff-1``: slack, clocks and port budgets pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lists that toggle many bits between consecutive elements toggle only
       about 2 bits per load slot per cycle, because each slot sees elements
       four apart.
     - medium
     - The virus flips the low sixteen bits of each slot at three beats of
       four and at every write of a staging entry, which sees elements
       sixteen apart, the most that sorted order allows at both together.
       The run reports the toggles it measures on the load ports.
     - ``virus`` (``load_toggle_bits_per_beat``), ``virus-patterns-1``
   * - 2
     - An asynchronously asserted reset changes ready and valid between clock
       edges, where the running memory controller samples them.
     - high
     - Both resets are synchronized on assertion as well as release, and the
       registered reset gates the ports.
     - Every run checks that ready, valid and the probe request change only
       at clock edges. The check fires in ``core_reset`` and ``reg_reset``.
   * - 3
     - With the full-window rule, a list with a gap blocks every step, and a
       waiting list of 16 entries needs two extra steps, so the record takes
       9 cycles or more.
     - high
     - Steps retire every position that the present entries settle, empty
       staging is bypassed, and the credits bound the backlog. The count is
       at most 5 cycles.
     - ``directed`` (``first_pair_then_gap``, ``b_meets_a15_waiting``)
   * - 4
     - A status read right after a start still shows the previous job as
       partitioned, so software reads the old bounds.
     - high
     - PARTITIONED and DONE are cleared in the ``reg_clk`` domain in the cycle
       that acknowledges the start, and stay clear until the core reports the
       new job.
     - Every job checks STATUS right after its start, and ``registers``
       reads it in the first cycle after the acknowledge
   * - 5
     - "Beats past a segment's end" lets a source send extra beats, which
       the next job takes as its first data.
     - medium
     - Each list's stream is exactly ``ceil(n / 4)`` beats, none for an empty
       segment, and the lane accepts no more.
     - ``backpressure``, ``registers`` and ``core_reset`` (an extra beat is
       offered and must not be taken)
   * - 6
     - A start written just after the core reset ends is acknowledged while
       the register half of the handshake is still held clear, and is lost.
     - high
     - A start write is not acknowledged until the register side has seen the
       core leave reset, and is then accepted.
     - ``core_reset``

Third review
------------

The third review worked cases through the tile pipeline as built and the
testbench around it. Rows that name a ``make`` target are covered by the
project's own checks, which ``make signoff`` also runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The plan's latency table registers the compaction result at edge
       ``t + 2`` and loads the store port at ``t + 3``, but the RTL has no
       compaction register and loads the port at ``t + 2``, as the virus
       run's 3 cycles show. The store buffer's depth of 2 and its almost-full
       threshold hold only with one beat between the step and the buffer.
       Built as documented, a stall from cycle ``m`` lets the beats of cycles
       ``m - 1`` and ``m`` arrive at ``m + 1`` and ``m + 2``, the fill reaches
       3 and the write pointer overwrites a beat not yet sent.
     - low
     - The table loads the port at ``t + 2``. The plan and a comment at the
       flag state the one-beat assumption, and an assertion in the store
       buffer fails any run in which a beat is written to a full buffer.
     - Every run (the assertion). ``make store-overflow-selftest``: a copy
       with the register fires it in ``backpressure`` and loses records, and
       the plain copy passes.
   * - 2
     - The interface and the crossing reason said that every tile stops its
       ports at the edge at which the core reset takes effect. Each tile and
       the top resolve ``rst_n`` in their own two flops, and tiles about
       250 um apart can take its fall one edge apart, so lane 3 can accept a
       beat one cycle after lane 0 has stopped. The testbench, written to the
       single edge, failed on such a unit.
     - low
     - Each synchronizer takes effect at the second or third edge, lanes stop
       and restart within one cycle of each other, and every core port is
       idle from the third edge. The testbench checks that, and the register
       port's acknowledge has the same cycle.
     - ``make reset-spread`` (``core_reset``, ``reg_reset`` and
       ``handshake`` under 18 selections of late synchronizers),
       ``make reset-spread-selftest`` (tile 3 eight cycles late must fail)
   * - 3
     - Nothing bounded the time from a start to a lane's first load ready,
       which the memory controller loses at every start. A segment writer
       that spends seven cycles a lane instead of five delays lane 7 by 14
       cycles and passed every run (mutant 6).
     - medium
     - Lane ``k`` is ready by the ``(15 + 5k)``-th edge of ``clk`` after the
       job's last probe response, or the ``(20 + 5k)``-th after the start's
       acknowledge for a job without probe reads.
     - Every run, at each lane's first ready (``first_ready_lane7_cycles``).
       The mutant is now caught (``bench-2``).
   * - 4
     - The interface said the latency bound applies again 32 cycles after a
       stall, once the lane has drained. With the source offering a beat in
       every cycle the lane retires positions no faster than they arrive, so
       the backlog need not drain, and the reason was wrong although the
       bound holds.
     - low
     - The reason rests on the load credits, which cap the backlog at what
       the 8-cycle bound allows for.
     - ``backpressure`` (the one-stall jobs assert the bound from 32 cycles
       after the stall)
   * - 5
     - The interface did not say whether store data while ``store_valid`` is
       low, or the order of the probe reads, are specified. A store port
       clock gate that ignores reset changes only the first, and a probe
       arbiter that never moves its round-robin pointer changes only the
       second (mutants 109 and 96), and both survived.
     - low
     - The interface says both are free, and the two survivors are listed
       with that reason in ``runs/bench-2.rst``.
     - --
   * - 6
     - The flow tied off a redundant term that synthesis adds to each reset
       synchronizer's test bypass, by editing the netlist at the floorplan of
       both levels. Such an edit breaks with any change of synthesis, and
       without it the raw reset reaches the reset net in functional mode.
     - medium
     - The bypass is an inverter and an and-or cell of the kit, instantiated
       in ``vix_reset_sync``, which synthesis keeps. The netlist edit is gone.
     - Equivalence of the placed and routed tile, and sign-off's ``equiv``,
       ``rtl`` and ``crossings`` at both levels. ``make xcheck``.
   * - 7
     - The CI's floorplan check held the tile only. Run on the top, it found
       124 load B pins per side up to 2.1 um past their tile, pushed right at
       two M7 tracks apart.
     - low
     - The top's check runs in CI after placement, and the lane pins stand
       one M7 track apart, all over their tile.
     - ``make check-unit``, ``make check-final-unit``,
       ``make check-floorplan-unit-selftest`` (``unit-floorplan-check-1``)
   * - 8
     - The top's constraints set no clock slew limit, and flat timing read
       69.6 ps on ``clk`` and 80.2 ps on ``reg_clk`` at SS, against the
       tile's 60 ps.
     - medium
     - Both top SDCs limit both clocks to 60 ps. The tree is built to it at
       SS, with the clock gates moved to their registers and repeaters on
       the trunk.
     - ``make check-clock-unit`` and flat timing at SS, TT and FF in both
       modes, ``make check-clock-unit-selftest`` (``unit-clock-1``)
   * - 9
     - Hold repair at the top's global route padded ends that already met
       their margin, about 1,200 buffers, 767 of them on store outputs,
       while the top's worst hold stayed at +5.2 ps.
     - low
     - Hold repair fixes only ends under the margin, at 10 ps after global
       route. The top has 5,852 buffers instead of 7,260.
     - ``unit-clock-1``, the top's sign-off timing
   * - 10
     - The virus toggled 72 of 128 load bits a beat, but no other sorted
       pattern that meets the virus definition was compared, so it was not
       shown to draw the most power.
     - medium
     - Four patterns were measured by sign-off's power check. Pattern 2,
       whose slots flip out of phase and whose staging entries flip at every
       write, gives the highest tile power (3.562 mW against 3.363 mW for
       the earlier pattern) and is the default of ``test=virus``. The earlier
       pattern toggles the load ports more and gives a higher local drop in
       the tile's pin-edge rows (0.601% against 0.468% at virus power), and
       both are within the limit.
     - ``make virus-patterns`` (``virus-patterns-1``), the ``virus`` run
       (``bench_virus_pattern``, ``load_toggle_bits_per_beat``)
   * - 11
     - The interface said only that the reset pins bypass their
       synchronizers while ``test_mode`` is 1, and no run set it. A bypass
       whose inverter input is stuck at 0 still waits for the register
       port's synchronizer, and it passed every run (mutant 15).
     - low
     - The Scan section says a reset in test mode takes effect at the first
       edge at which its pin is sampled low and ends as the pin rises.
       ``core_reset`` and ``reg_reset`` take each reset in test mode and
       check that.
     - ``core_reset`` and ``reg_reset``. The mutant is now caught
       (``bench-2``).

Review of ECO 1
---------------

The plan's section on ECO 1, the job cycle count, was reviewed against the
statement of work, the interface of release 1.0 and the top's RTL and
sign-off configuration. The register's behaviour held in every case worked
through: DONE rising, a start after DONE, a core reset just after DONE, a
start while busy, a cancelled start, the first access after each reset, and
both resets. The faults were in the layout procedure and in verification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - The plan routed and filled before it repaired timing. Fill takes every
       free site, so a hold buffer added afterwards has no legal site and its
       nets stay unrouted, and routing again changes the parasitics that the
       repair timed.
     - medium
     - Each round takes the fill out, edits or repairs with every start cell
       locked, destroys the wires of the changed nets and routes them
       incrementally, checks antennas, fills again and is timed on its
       extracted wires. A second round repairs on the first round's
       extraction.
     - ``make eco`` (``eco/edit.tcl``, ``eco/repair.tcl``,
       ``eco/route.tcl``), sign-off's ``frozen``, ``placement`` and
       ``routing`` on the ECO (``eco-layout-1``)
   * - 14
     - Repair limited to the touched nets misses hold that moves elsewhere.
       The new registers load the ``clk`` tree at the left end, and the
       router moves neighbouring wires and clock trunks, so capture clocks
       shift on paths that the ECO never touched. Release 1.0 had +8.1 ps of
       sign-off hold and +5.7 ps flat at FF.
     - medium
     - The new registers hang from a leaf buffer of their own. After routing
       every endpoint is timed flat in both modes at SS and FF by the
       release's flat timing, and the clock checks run at every corner.
     - ``make eco`` (flat timing and ``check-clock-unit`` on
       ``build/eco``), sign-off's ``slack`` and ``clocks`` on the ECO
       (``eco-layout-1``)
   * - 15
     - Copying the changed registers' fan-in cones takes the whole read
       multiplexer, since every bit of ``csr_rdata_q`` gets a new next-state
       function. That sweeps and replaces about 1,000 cells along the spine
       and turns each one into a removed start cell.
     - medium
     - Address 0x18 already reads 0, so the old multiplexer stays. One AO21
       beside each ``csr_rdata_q`` register ORs in a read of word 6, the
       synchronized DONE and the counter bit. No start cell is removed.
     - sign-off's ``equiv`` against the resynthesized patched RTL and ``rtl``
       against the patched RTL, register by register, and ``frozen``
       (``eco-layout-1``)
   * - 16
     - Saturation needs 2\ :sup:`32` cycles and the longest bench job runs
       21,224 (the long list of ``probe``), so bits 15 to 31 never change in
       simulation and the saturation logic is never exercised.
     - low
     - Saturation, hold while DONE is up and the increment are proved on the
       job controller by k-induction on smtbmc with z3. The interface and
       this table say that the bench checks the count below 2\ :sup:`15`
       cycles only.
     - ``make eco-formal`` and ``make eco-formal-selftest``
       (``eco-formal-1``), now ``make cycles-proof`` and
       ``make cycles-proof-selftest``, every bench run that reaches DONE

The review left three questions to the layout, which answered them
(``eco-layout-1``, ``eco-signoff-1``). The frozen placement check does not
count fill that the ECO takes out and lays again: placement passed with
every round removing and refilling the rows. No gate is swept, since the read
multiplexer stays, so no removed cell needs listing, and the only exceptions
are the clock tree's new leaf and the 32 registers that it clocks, each named.
The new clock load moved hold on the searchers' scan hops at the left end by
about 3 ps at SS and TT, and the new hop into a register behind a clock gate
read +2.3 ps at FF until the release's hold buffers were kept in front of
that register. Sign-off's worst hold is then +7.9 ps, against +8.1 ps in
release 1.0.

Review of the 900 MHz grade
---------------------------

The plan's section on the 900 MHz grade was reviewed against release 1.1's
layouts timed at 1.111 ns, the tile's port budgets, the utilization check
and the bench's settings. The function does not change, so the faults were
in the constraints, the closure plan and verification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The tile's port budgets were the unit's plus a fixed 150 ps. At
       1.111 ns the tile's worst input path reads -49.2 ps and its worst
       output path -35.9 ps, while the same crossings keep +11.4 and
       +49.4 ps flat, so the tile fails where the unit passes.
     - high
     - The budgets are derived again from the top's delays measured on
       release 1.0's routed top (115 ps into the tile on the load ports,
       69 ps on ``store_ready``, 63 and 104 ps out) plus the derate on the
       tiles' deeper clock, in ``doc/plan.rst``, and held in
       ``constraints/grade_900.tcl``. Flat timing reports every crossing
       and every tile instance.
     - sign-off's ``slack`` on ``vix_tile_900``, flat timing's
       ``top_to_tile`` and ``tile_to_top`` classes (``make flat-unit``),
       ``grade-place-1``
   * - 18
     - The worst flat path, ``step_hit`` through the record position
       adder to ``u_store.port_data_q``, would be -123.6 ps at 1.111 ns,
       and flat timing reads it about 20 ps worse than the tile alone. No
       register can be added.
     - high
     - Synthesis aims at 80% of the period with the high effort, which
       took that class to +181.5 ps at placement for 0.4% more area. The
       tile keeps at least 25 ps of setup slack in its own timing, and
       flat setup and hold are reported per instance.
     - ``grade-place-1`` (every class, release 1.0 against the grade),
       sign-off's ``slack`` on ``vix_tile_900``, flat timing per instance
   * - 19
     - The tile is at 62.0% in a fixed outline, so upsizing the frontier
       and staging cones or a few hundred hold buffers would break the
       utilization check.
     - medium
     - The outline is fixed in the settings, not sized from the netlist.
       Synthesis takes the speed, with SLVT cells where they pay, and the
       repairs in the tile keep their margins. The floorplan check holds
       the scan netlist and the placed cells to 62% within one point, and
       the top takes the crossings' buffering and 20 ps of hold margin.
     - ``make check-tile check-final-tile`` (placed utilization,
       sized utilization, SLVT share), ``grade-place-1``
   * - 20
     - Nothing set the bench to 900 MHz, so the virus window, power and
       IR would be read at 800 MHz, about 11% low.
     - medium
     - The grade's design file gives ``clk`` at 1.111 ns, so sign-off's
       bench runs at that period, and make exports the grade's period to
       every bench run, whose logs print it. Power and IR are read only
       from those runs.
     - ``make bench-period``, sign-off's ``power`` and ``ir``
   * - 21
     - The SDCs bounded both ``clk``/``reg_clk`` crossings and ``rst_n`` to
       1,250 ps as one core period, which at 1.111 ns allows 139 ps more
       than a cycle, and the tile's shift SDC reused the functional bound.
     - low
     - Every bound that stands for a core period reads the grade's period.
       The tile's ``rst_n`` bounds are the unit's less the top's measured
       398 ps, 710 ps in ``func`` and 9,600 ps in ``shift``.
     - ``constraints/grade_900.tcl``, sign-off's ``sdc`` and
       ``constrained`` on both configurations
   * - 22
     - The bench's clocks took their first half period from the declared
       1.25 ns before the bench read ``+period_ns``. At 1.111 ns every
       ``clk`` edge lay 69 ps after the bench's edge arithmetic, so a start
       acknowledged in that gap was expected one edge late and ``CYCLES``
       failed on correct RTL in ``test=handshake,seed=7``. The 555.5 ps
       half period also ran as 556 ps.
     - high
     - Both clocks wait for the run's period and ``reg_clk`` phase. ``clk``
       is a 555 ps high and 556 ps low phase at 1.111 ns, and the edge
       count, ``on_edge`` and the window figures use the same first edge
       and period. Every run faults on a ``clk`` edge that its arithmetic
       does not give.
     - the bench's clock edge check in every run, ``make
       bench-clock-selftest``, ``make bench-period``, ``bench-4``

Review of the spare cells
-------------------------

The plan's section on spare cells for changes in metal, release 2.1, was
reviewed against the requirements, the tile's floorplan and scan scripts and
sign-off's treatment of frozen layers. By the kit's footprints a first-draft
tile cluster was about 1.6 um2, and twelve of them put the routed tile at
about 62.65% of its core.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Every spare flop was a ``clk`` sink, but the register block runs on
       ``reg_clk`` in a chain of its own. A new register bit or a two-flop
       synchronizer there would put a ``reg_clk`` flop on an unbalanced leaf
       inside a ``clk`` chain.
     - high
     - The top's clusters over the register block hang their flops on
       ``reg_clk``, 12 clusters and 24 flops, stitched as pairs next to each
       other inside the ``reg_clk`` chain and at least 8 flops from its ends.
       The spare check counts the flops by the clock that their pins trace
       to.
     - the scan stitch's pair check and the spare check on every checkpoint
       of the top (92 ``clk`` and 24 ``reg_clk`` flops), the scan flush of
       the routed top, ``unit-spares-1``
   * - 24
     - The trial routed the changed nets incrementally, and the router also
       moves neighbouring nets and clock wires, which a change in metal
       cannot repair with a buffer. With +8.4 ps of hold at FF in the tile,
       a moved clock leaf could leave a miss.
     - high
     - The changed nets are routed in a scratch session in which every other
       net is held as special wiring, and only their wires are merged back.
       The trial passes only if exactly the changed nets are rerouted, no
       clock net moved, sign-off's frozen check with the base layers kept
       passes, and equivalence and flat timing at SS and FF hold.
     - ``make metal-tile metal-unit`` (``eco/metal.mk``), ``make
       metal-places-selftest metal-nets-selftest``, ``metal-trial-1``,
       ``metal-trial-2``
   * - 25
     - Every cluster cell was protected from sizing, buffering and removal,
       and a protected flop stops the tree builder at both levels.
     - medium
     - Only the gates and the tie cells are protected. The spare flops are
       free, and the spare check runs on every checkpoint from the spares
       stage on and fails if a spare's count, cell or place changed.
     - ``make check-spares`` (a stage cannot start on a checkpoint that
       fails it), ``make check-spares-selftest`` (a moved spare flop, a
       missing cluster and an inverted scan enable), ``make check-spares-unit-selftest``
   * - 26
     - The reach came from the area budget. An x1 gate 18 um away costs
       about 50 ps at SS, and the tile keeps +32.9 ps against its 25 ps
       floor, so no fix on the frontier, match or compaction paths could use
       a spare at that reach.
     - medium
     - ``doc/plan.rst`` derives the reach from measured slack and the
       measured cost of a spare gate. The tile's nine SLVT clusters stand
       within 10 um of every site over the frontier and window logic, the
       other eight within 20 um elsewhere, and the top's three clusters over
       the count collector have SLVT gates.
     - ``spare-reach-1``, the spare check's reach items on both levels,
       ``tile-spares-1``
   * - 27
     - A change in metal starts from the database that make rebuilds, and
       the frozen check compares with that rebuild, not with the base on the
       masks. A rebuild that differs by one filler cell would still pass.
     - medium
     - Each level's base digest (every instance's name, cell, orientation
       and place, fill included) is committed, and the first stage of every
       change in metal compares its start with it and stops on any
       difference. ``make signoff`` compares the rebuilt layouts with the
       digests too.
     - ``make check-base-digests``, ``make base-digest-selftest`` (one
       filler moved, one removed), the first stage of ``make metal-tile`` and
       ``make metal-unit``, ``base-rebuild-1``

Review of ECO 2
---------------

The plan's section on ECO 2, the dropped-start flag made in metal alone for
release 2.2, was reviewed against the requirements, the register block, the
bench's ``STATUS`` checks, the register port's constraints, the spare tables
and the records of the trial change in metal. The flag's function held for
starts acknowledged while busy, accepted starts and resets. The faults were
in the bench patch, the rule for held-back starts, the timing budgets, the
count of rerouted nets and the hand-off. The make targets named in this
section build from commit 9731733, release 2.2. Release 3.0 writes the flag
into the register block, so its checks there are the locked bench's
``test=ignored``, ``make ignored-flag-proof`` and ``make
register-equivalence``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - The ``registers`` run writes a start three times while BUSY reads 1
       and then expects ``STATUS`` to be exactly 0x6, which reads 0xE with
       the flag. The four-state runs read the locked bench, which faults on
       any bit above DONE, and a core reset with the flag set would read 0x8.
     - medium
     - The bench patch lists every exact ``STATUS`` expectation that the
       flag changes and takes bit 3 from its own model of the flag. The
       register block clears the flag while it sees the core in reset and
       reads bit 3 as 0 then. The four-state runs of the changed netlist use
       the patched bench.
     - ``eco/eco2_bench.patch`` (its header lists the expectations), ``make
       eco2-bench``, the ECO 2 sign-off's bench and gatesim checks,
       ``make eco2-xcheck``, ``eco2-bench-1``
   * - 29
     - A start held back after a register reset is acknowledged two edges
       later while BUSY reads 1 and ignored. A rule that a held-back start
       never sets the flag fails a correct block and hides this dropped
       start.
     - medium
     - The flag is set by every start acknowledged while BUSY reads 1,
       whether or not it was first held back.
     - ``test=ignored`` (the held-back case among its directed steps), ``make
       eco2-bench-selftest`` (a block that flags a held-back start, and one
       without the set term), ``make eco2-flag-proof`` with its cover of
       the held-back case, ``eco2-flag-proof-1``
   * - 30
     - ``csr_rdata_q[3]`` also ends the ``clk`` to ``reg_clk`` read paths of
       bit 3, bounded at 1,111 ps with +314.1 ps left, and the plan let new
       paths close at +10 ps of hold while saying that the top's +15.2 ps
       must not fall.
     - low
     - The OR term comes from ``c40``, 2.5 um from ``csr_rdata_q[3]``, and is
       timed against the bound. New paths close with at least 10 ps of hold
       at FF, release 2.1's flat figures must not fall, and every endpoint's
       slack is compared before and after.
     - ``make eco2-metal`` (new pins' slack, flat timing, endpoint
       comparison), the ECO 2 sign-off, ``eco2-layout-1``. The endpoint
       bound of 1 ps is missed and open (``eco2-endpoint-moves``)
   * - 31
     - The metal stages route again every net that a spare pin joins, so a
       goal counted from the plan's list of new nets and cut ties is short
       by one for each tapped net and the frozen goal fails.
     - low
     - The change's net list holds every tapped net, the flag flop's output
       with its scan hop among them, and the goal on rerouted nets equals
       its length.
     - ``eco/eco2_nets.txt`` (27 nets), ``make check-eco2-net-list`` and its
       self-test, the ECO 2 sign-off's frozen check and goals
   * - 32
     - The views were built from release 2.1's top, so release 2.2's GDS
       with release 2.1's netlist fails LVS and release 2.1's Liberty hides
       the new paths. A spare table marked for release 2.2 fails the currency
       check of release 2.1's.
     - medium
     - The changed top gets its own views built by make, and release 2.2's
       spare table is a file of its own.
     - ``make eco2-views`` (read back, pins against release 1.0's, netlists
       differing from release 2.1's in exactly the changed nets) and its
       self-test, ``doc/handoff/vix_unit_spares_eco2.tsv`` with ``make
       check-eco2-tables``, ``eco2-handoff-1``

The review could not settle three questions by reading. The base netlist has
nets for the acknowledge, the start accept, the reset and core alive
together, core alive and an acknowledged ``STATUS`` read, but none for the
start write, which two NAND2 and a NOR2 build from the address decodes,
``csr_write`` and ``csr_wdata[0]`` (``make eco2-nets``). Every spare pin kept
an access point with all other wiring held, and the route had no violation.
Equivalence paired the spare flop, which holds the flag inverted, with the
patched RTL's register without a setting.

Review of release 3.0
---------------------

The plan's section on release 3.0, a new top with the ``IGNORED`` flag in
its RTL and the top's hold repair at its cause, was reviewed against the
register block, ECO 2's patches, the unit's constraints and flow settings,
the hold margin study and the records of releases 2.1 and 2.2. The flag as
planned matches release 2.2's function, the clear winning over the set. The
faults were in the hold margins, the tile's sign-off context and the port
reference.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - A margin set to a class's change from global route to sign-off
       alone lands the class near 0 ps, under the floors of +5 ps (own)
       and +10 ps (flat), and a class that moves more than on the old
       layouts repeats the -1.9 ps miss of ``unit-spares-2``.
     - high
     - A margin is the class's floor in its judging view plus its measured
       change, counted on layouts whose repair timed the class against the
       same reference. The repair takes the largest internal margin and
       the port classes carry the rest in the repair copy's budgets. The
       buffer and cell targets follow: at most 1,400 and 24,000.
     - ``make hold-classes-unit``, ``make hold-margins-unit``
       (``flow/unit/hold_margins.tsv``), ``make check-hold-floors`` and its
       self-test in ``make signoff``, ``hold-classes-1``,
       ``unit-repair-1``
   * - 34
     - The new top re-places and re-buffers the nets into the tile pins,
       and a group whose slew grows by about 19 ps takes the frozen tile's
       +44.1 ps of setup under its 25 ps floor with nothing left to repair
       in the tile.
     - medium
     - The repair reads a tile view whose input pins are limited to
       release 2.1's slews, the groups are checked at global route against
       release 2.1's figures on the same estimate, and the routed top
       against its extracted figures. The tile is signed off again on the
       new charges.
     - ``make check-tile-pin-slews-grt``, ``make
       check-tile-pin-slews-routed``, the tile's sign-off in ``make
       signoff``, ``tile-pin-slews-grt-1``
   * - 35
     - A unit constraint that names a top register at the unit's mean
       counts the ``clk`` ports 11 to 14 ps early in sign-off, whose mean
       skips the tiles, and fails the top's sign-off. Before routing no
       register can be chosen on routed wires either.
     - low
     - The unit's constraints keep sign-off's rule. The unit's mean goes
       only into the repair copy, chosen again at each repair stage, and
       the copy's offset from flat timing is measured in each class's
       change.
     - ``make unit-mean-sdc`` (``scripts/repair_sdc.py``), the port
       references in the repair logs, ``unit-repair-1``

Of the questions that the review left open, one repair session times a
port's minimum and maximum against different references: the copy gives
the minimum and maximum budgets of a port different reference registers,
and OpenSTA keeps both. The repair takes one margin, so a port class above
it carries the rest as a lower minimum budget. The reordered scan chains
keep the ``reg_clk`` spare pairs as placed, and equivalence pairs the
inverted register of release 2.2 with the new one
(``register-equivalence-1``). The new placement and tree took about 0.16
mW of what the hold buffers saved, so the first new top drew 26.635 mW.
Repairing setup to 45 ps at global route alone and building the leaf clock
clusters of 30 registers brought it to 26.585 mW (``unit-repair-1``).

Review of the 1 GHz grade
-------------------------

The plan's section on the 1 GHz grade, release 4.0, was reviewed against
the requirements, the grade's limits and the records of release 3.0's
sign-off, placement, tile spares and top repair. Power, static drop, skew,
clock slew, the crossing bounds, reset lengths, scan chains and the top's
cell and buffer counts held when scaled to 1.0 ns. The faults were in the
tile's area, its hold, the split across its pins and the loops that take
no stage.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The floorplan check holds the sized scan netlist within 63% of the
       tile's core, about 16 um2 over release 2.1's, and placed
       utilization leaves about 24 um2. A synthesis aimed at 80% of a
       shorter period, replicated registers, faster forms and sizing can
       trip either check before the tile is closed.
     - high
     - One area ledger of the tile at 1.0 ns counts synthesis, each RTL
       form, setup sizing and hold buffers on placed and routed trials
       that report both checks. The forms that were not needed at 1.0 ns
       were left out for their area.
     - ``doc/plan.rst`` (the tile's repair and area ledger), the floorplan
       check and the spare check at every stage in ``make signoff``,
       ``grade-1000-measure-1``, ``grade-1000-tile-1``, ``tile-hold-1``
   * - 37
     - The tile's hold is a few ps over its +5 ps floors and each ps costs
       about 5 um2 of buffers. Faster thresholds on the frontier and
       staging cones shorten their hold paths, scan hops included, and
       hold buffers after every swap eat the area left.
     - high
     - The tile's hold is repaired by path class, with margins derived
       from the grade's own layouts before the swaps are judged. A
       threshold that setup repair makes faster stays only where the
       cell's hold slack at FF covers the delay it removes, and each
       pass's hold buffers are counted.
     - ``make hold-classes-tile``, ``make hold-margins-tile``
       (``flow/tile/hold_margins.tsv``), ``make check-hold-floors-tile``
       and ``make thresholds-selftest`` in ``make signoff``,
       ``tile-hold-1``
   * - 38
     - The tile is closed near its 25 ps floor on budgets and a slew
       allowance taken from a top that is then rebuilt, and the new top is
       held only to release 2.1's slews, which are looser than the
       allowance. A top as slow as release 2.1's passes them and takes the
       tile's sign-off under 25 ps.
     - high
     - The tile's budgets and allowance are derived again from release
       3.0's routed top at 1.0 ns, and the new top's repair limits, its
       slew checks at global route and routed, and a check of its delays
       into and out of the tile pins read those budgets and that allowance.
     - ``make check-tile-pin-slews-grt``, ``make
       check-tile-pin-slews-routed`` (``constraints/tile_input_slews_1000*.tsv``),
       ``make check-tile-pin-arrivals`` and its self-test,
       ``tile-budgets-1000-1``
   * - 39
     - Both tile classes measured short sit in loops that take no stage: a
       registered ``load_*_valid`` cuts the credit limit to about 12
       entries in effect (6.7 positions a cycle in a lane), and a register
       after compaction puts two beats in flight into the two-entry store
       buffer.
     - medium
     - The credit loop takes a form that keeps every register's cycle
       behaviour (both outcomes of the beat computed ahead, ``load_valid``
       selecting last), proved equal to release 3.0's RTL; the store side
       was not short at 1.0 ns and is release 3.0's RTL. No stage was
       added.
     - ``make rtl-equivalence`` and its self-test (a credit limit one
       higher fails), the locked bench at 1.0 ns (64 positions a cycle,
       latency 3)

The review left open how far forms that keep cycle behaviour shorten the
staging pointer's select tree within the area left, and whether the top's
count collector closes with a faster adder form or needs its sum split
over two cycles. Laid out anew at 1.0 ns, release 3.0's RTL kept the step
loop at +36.7 ps flat and the count collector over +40 ps in the top's own
and flat views (``grade-1000-measure-1``), so neither changed: a copy of
the read pointer for the rotation gained nothing, and the collector's
faster sums were left out for their 25.5 um2.

Review of the power recovery plan
---------------------------------

A plan to recover power on the 1 GHz grade (clock gates inferred by
synthesis, downsizing and slower thresholds after repair, the trees built
again for power) was reviewed against the requirements and the records of
release 4.0. The plan was dropped on finding 40 before any work, and the
section "Power recovery, not taken" of the architecture gives the figures.
Findings 41 and 42 bind any later pass that resizes the top or spends
slack.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - The plan's baseline, release 1.0 scaled by the clock, was measured
       with the tile's outputs at 5 fF. Measured as release 4.0 is, at
       sign-off's 30 fF, release 1.0 and release 3.0 scaled to 1 GHz draw
       within 0.1 mW of release 4.0 under the sustained workload, against a
       recovery that asked for 1.78 mW.
     - high
     - The recovery is not taken. No layout or setting changed for it.
     - No run: the plan was withdrawn.
   * - 41
     - The top's port buffers are not held. It times the paths through the
       tile pins against the tile's view with over 90 ps to spare, so a pass
       that downsizes cells picks them first, and one step slows them by
       more than the tile pin budgets leave.
     - high
     - In the narrow part every cell between a lane pin and a tile pin is
       dont-touch before each of the top's repairs
       (``plan::hold_crossings``, ``UNIT_HOLD_CROSSINGS``), and the clock
       trunk and taps stay dont-touch from the tree on. ``make
       check-tile-pin-arrivals`` runs on every routed top in ``make
       signoff``.
     - ``narrow-trial-1``: the first narrow top, not held, downsized its
       input port buffers to BUFx2 and needed 607.3 ps of the store
       outputs' 600; held, every group passed
   * - 42
     - A spare gate costs 15.6 ps plus 2.18 ps a um in the tile and 30.8
       ps plus 1.39 ps a um in the top, so a pass that spends slack down to
       a floor plus a small margin leaves the fixed clusters unable to
       serve a change.
     - medium
     - No pass spends slack below the repair's setup targets (20 ps in the
       tile, 45 ps in the top at global route), and no power recovery is
       run. ``make spare-reach`` measures each class on the narrow layouts.
     - ``spare-reach-3``: every class keeps the cost of a gate at its
       planned reach but the tile's staging logic (158 of 1,108 endpoints
       served at 20 um), a weakness listed in the README

Review of the narrow outline
----------------------------

The plan's section on the narrow outline, release 5.0, was reviewed
against the requirements, its two limits files and the records of release
4.0's floorplan, tile budgets, spare reach and reset bounds. The tile fits
3,700 um2 at 62%, the unit fits 260 um, the tile's pins fit a 54 um edge,
the bump array becomes 5 by 4 and the limits say what the plan says. The
faults were in the outline's arithmetic and in the order of the budget
split.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - On the tile's 1.08 by 0.54 um steps the widest tile for 260 um is
       58.32 um, and a core as large as release 4.0's then needs 63.18 um.
       The die is 258.282 um wide and 132.84 um plus the spine tall, so
       45,788 um2 allows at most 164 spine rows; the planned spine of about
       45 um rounds to 167 rows and 45,956 um2. The plan also gave the top
       a utilization that counts the tiles.
     - medium
     - The plan states a 58.32 by 63.18 um tile and a 164-row spine of
       44.28 um (die 258.282 by 177.12 um, 45,746.9 um2), and the top's own
       area and cell share.
     - ``doc/plan.rst`` (outline), the floorplan figures of every narrow
       top and the limits' ``die_width_um`` and ``die_area_um2`` in
       ``narrow-signoff-1``
   * - 44
     - The tile's budgets were to be derived from the narrow top, which is
       built on the narrow tile's abstract, and each change of the tile's
       constraints moves its synthesis. On release 4.0's budgets the first
       narrow top fails the arrival check, and the plan gave no order or
       margin to end the loop.
     - medium
     - The budgets, slew tables, allowance and ``rst_n`` bounds are derived
       before the tile's synthesis from a trial narrow top on a placeholder
       tile (release 4.0's timing views with the narrow outline and pins),
       at least 5 ps over the trial, and held. The real top confirms them.
     - ``narrow-trial-1`` (four of release 4.0's five budgets failed on the
       trial), ``make check-tile-pin-arrivals``, ``make
       check-tile-pin-slews-grt`` and ``-routed`` on the narrow top

Review of the virus power plan
------------------------------

The plan's section on the narrow part's virus power, release 5.1, was
reviewed against the requirements, the narrow limits with the goal of 44.9
mW on ``power_mw`` and the records of release 5.0's trial top, power
attempts and sign-off. The faults were in what the top's levers can be
worth, in a lever that the fixed pin plans rule out, and in the margins.
The trial of the tile that the review asked for came first and stopped the
release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The plan put the top's levers first and the tile last. Without the
       repair's buffers on the crossings the unit drew 0.37 mW less, but
       the slew tables then failed, and the buffer size that meets them
       costs about 0.2 mW, so the top's lever is worth about 0.17 mW; 0.6
       mW of the rise is the crossings' length, which no lever in the top
       touches. The tiles had to give at least 0.065 mW each, with no
       figure or trial for it.
     - high
     - Each lever's worth is stated, and a routed trial of the tile with
       sizing recovery and a clock tree built for power, inside the tile's
       floors, spare costs and area checks, comes first: the release goes
       on only at 0.08 mW a tile or more.
     - ``virus-power-account-1`` (the account); ``tile-power-trial-1``:
       at most 0.0750 mW a tile within the tile's limits (0.0776 mW with
       its hold at +4.9 ps, under the floor), so release 5.1 was not made
       and the goal stays open in ``signoff/pending``
   * - 46
     - The lever that gave the most active crossings a free track beside
       them cannot work: the lane pins sit straight across from the tile
       pins on M7, the top's only signal layer over a tile, so each
       crossing's track is fixed by its pins, and a free neighbour needs M6
       jogs where global route reads 136%.
     - medium
     - The lever is dropped; the M7 straps and both pin plans stay as
       release 5.0's.
     - No layout was changed for it. ``virus-power-account-1`` puts the
       load data crossings' wires at 3.03 mW of the top's 7.988 mW, 14.0
       fF each on average
   * - 47
     - A port buffer sized on the released layout to pass the global route
       estimate table has no room for the estimate's spread between
       layouts (up to 15 ps), and no repair buffer may mend a miss.
     - medium
     - Each group's buffer is sized against the table less 15 ps, sized
       again after the tile changes, and its internal power is charged to
       the lever.
     - ``crossing-drivers-1``: each load data port buffer is sized crossing
       by crossing, not by group, against the global route table less
       15 ps at placement and again on the global routes, with no repair
       buffer on the crossing (``flow/unit/drivers.tcl``); 26 of 2,048
       grew, two stay over the margin at BUFx16f and within the table, and
       both slew tables hold on the routed top. The larger buffers' power
       is in the top's figure, 0.300 mW lower than the head's
       (``drivers-signoff-1``)
   * - 48
     - The aim of 44.7 mW took as a spread between layouts what was one
       lever's own effect; the flow rebuilds its layouts byte for byte.
     - low
     - The spread figure is dropped, and the aim is 44.8 mW, stated as room
       for a later change in metal.
     - Not reached: no layout was made for release 5.1. The goal of 44.9
       mW stands in the limits and the pending row gives 45.593 mW

Review of the probe arbiter proof plan
--------------------------------------

The plan to prove the probe arbiter's service rule was reviewed against the
requirements, the arbiter and searcher RTL, the interface's probe port, the
mutant records of earlier draws and the existing proofs. Both survivors of the
current draw act on the arbiter's pointer, the bound of six pairs to others
holds from reset and is tight, and each mutant breaks it within 15 steps. The
faults were at reset, in a self-test fault, in the proof's closure and in
names.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 49
     - With ``rst_n`` free, searcher 0, served last, requests again while 1
       to 6 request; pairs go to 1 to 5, a core reset sets the pointer to 0
       while the request stays high, and pairs go to 1 to 6 again, so the
       correct RTL gives 11 pairs to others. ``grant`` is also driven in the
       first reset cycle, since the second read's issue has no reset term.
     - high
     - The wait is counted from the later of the request's rise and the end
       of reset. A cycle with ``rst_n`` low ends it, and its grants are not
       counted.
     - ``arbiter-proof-1``: the proof counts only cycles with ``rst_n``
       high after a first reset and restarts the count at every reset; it
       passes with ``rst_n`` free
   * - 50
     - The offered fault, a pointer set from the first read's pick, is
       equivalent to the design from reset: the pointer is read only through
       the pick while no pair is in progress, and the owner holds that pick
       until the second grant. It fails only from the unreachable pointer
       value 7.
     - medium
     - The fault is dropped. The hand-written fault is ``>=`` for ``>`` in
       the pick, and every self-test failure comes with a trace from reset.
     - ``arbiter-proof-1``: the proof fails on the ``>=`` copy, and the rule
       alone fails on it at step 14 of a trace that starts in reset
   * - 51
     - Probe stalls have no bound, so plain k-induction finds an unreachable
       state (six counted, a pair in progress for the next searcher) that
       stalls and then grants, and the proof stays undecided. A tightness
       check run as a proof below depth 13 fails only in induction, which
       reads as unknown rather than as a failure.
     - medium
     - The induction carries the invariant that ties the count to the
       searchers between the pointer, or the owner of a pair in progress,
       and the waiting searcher, with the pointer and owner within 0 to 6.
       The cover runs at depth 13 or more, the tightness check is a bounded
       run of depth 13 or more that must fail with a trace, and the
       self-tests run at depth 15 or more.
     - ``arbiter-proof-1``: induction closes at its second step; cover of
       the bound for every searcher at step 12 (depth 16); the bound of 5
       fails at step 12 (bounded run, depth 16); self-tests at depth 20
   * - 52
     - "109" names a tile's store port clock gate in the earlier draws, in
       the store port proof and in row 5, and 96 was described two ways.
       Adding the arbiter proof to the survivor proofs would contradict
       their stated purpose, that survivors reach no port that the
       interface fixes.
     - low
     - The draw is named by configuration and seed, with each mutant's
       place and change as sign-off lists it, each patch is named by its
       change, and the arbiter proof has a target of its own.
     - ``arbiter-proof-1`` (draw of ``signoff/vix_unit_narrow_1000.toml``
       at the default seed; patches
       ``arbiter_pointer_first_issue_stuck.patch`` and
       ``arbiter_pointer_second_issue_inverted.patch``); ``make
       arbiter-proof`` apart from ``make mutant-proofs``
   * - Mutants 96, 109
     - The unit's control mutants 96 and 109 of the current draw survive
       the locked bench with no test or proof. Both change only the order
       in which the arbiter serves its searchers, which the interface
       leaves free.
     - medium
     - The arbiter's service rule is stated in the plan and proved on the
       RTL, and the proof must fail on both mutants. Sign-off's mutant check
       still counts both as survivors of the bench, which is locked.
     - ``arbiter-proof-1``: the proof and the rule alone fail on both
       mutants, the rule at step 14 of a 15-step trace from reset; ``make
       arbiter-proof-selftest`` in CI and ``make signoff``

Review of what landed after the arbiter proof
---------------------------------------------

The arbiter proof's checker, configuration, script, patches and record, the
README's arbiter section and mutant rows, rows 49 to 52 above and the other
proofs' configurations were reviewed. The proof is as planned. The one fault
was in a record.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - The arbiter proof's configuration and record said that the installed
       Yices "can pass a false property on sums", with no run that shows
       it, while the three proofs of ``make mutant-proofs`` prove on Yices.
       If the claim held, three landed proofs rested on that solver alone;
       if not, a record stated a tool fault that no run supports.
     - medium
     - The claim is reproduced or withdrawn, and every proof task under
       ``formal/`` runs once on each solver, a replayed trace deciding any
       disagreement. No reproduction was found, so the sentence left the
       configuration and the record, with a correction at the record's end.
       ``make solver-crosscheck`` runs every proof script in both modes on
       both solvers and fails on a disagreement, an error, a time-out or an
       unknown; its self-test shows it failing on each of those.
     - ``solver-crosscheck-1`` at e50e37b: all 25 tasks give the same
       verdict at the same step on Yices 2.7.0 and z3 4.13.3, the eight
       broken copies fail on both, and the arbiter's checker with 32-bit
       and 5-bit sums gives the same verdicts again; the landing checks keep
       one solver per task

Review of what landed after the solvers' cross-check
----------------------------------------------------

The cross-check's scripts, the proof scripts' solver settings, the arbiter
configuration's comment, the records ``solver-crosscheck-1`` and ``ci-14``,
the correction at the end of ``arbiter-proof-1``, the README's arbiter
section and row 53 above were read. Finding 53 is answered, and no new fault
of medium or high severity was found, so no row is added. Three low points
stand as weaknesses:

* The cross-check's self-test shows it failing on a time-out, a
  disagreement and a run filed under another solver. Its paths for a task
  missing on one solver and for an unreadable line are not seen to fail.
* The arbiter proof stays on z3 (48 s), where Yices gives the same verdict
  in 2 s, as its first record chose.
* ``ci-14`` took 1,359 s, over the budget of about 20 minutes, and was put
  down to the machine's speed without a second measurement.
