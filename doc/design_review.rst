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
