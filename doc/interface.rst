fumarole-vix interface
======================

fumarole-vix intersects two strictly increasing lists of 32-bit column
indices, list A with ``na`` elements and list B with ``nb`` elements. You start
a job over the register port. The unit then reads single elements over the
probe port to split the merged order of the two lists into eight segments of
equal length, and publishes each lane's bounds. Your memory controller streams
each lane's part of both lists into that lane's load ports, and each lane
writes one 64-bit record for every equal pair on its store port. This page
gives everything that is visible at the unit's ports and registers.

Clocks and resets
-----------------

=============  ==========  =============================================================
Signal         Frequency   Use
=============  ==========  =============================================================
``clk``        1 GHz       Core clock, the memory controller's clock. Load, store and
                           probe ports are synchronous to it.
``reg_clk``    200 MHz     Register port clock, asynchronous to ``clk``.
``rst_n``      --          Core reset, active low, asynchronous at the pin.
``reg_rst_n``  --          Register port reset, active low, asynchronous at the pin.
=============  ==========  =============================================================

Both clocks must run while their reset is asserted. In scan shift both clocks
run at 100 MHz.

Ports
-----

Lane ``k`` (0 to 7) uses bits ``[128k+127:128k]`` of each load data bus,
``[256k+255:256k]`` of ``store_data``, ``[16k+15:16k]`` of ``store_mask`` and
bit ``k`` of each valid and ready signal.

=====================  =====  ======  ==========  ==================================================
Port                   Dir    Width   Clock       Description
=====================  =====  ======  ==========  ==================================================
``load_a_valid``       in     8       clk         Lane has a beat of list A
``load_a_ready``       out    8       clk         Lane accepts the beat
``load_a_data``        in     1024    clk         Four elements of list A per lane
``load_b_valid``       in     8       clk         As for list A
``load_b_ready``       out    8       clk
``load_b_data``        in     1024    clk
``store_valid``        out    8       clk         Lane has a beat of records
``store_ready``        in     8       clk         Sink accepts the beat
``store_data``         out    2048    clk         Up to four 64-bit records per lane
``store_mask``         out    128     clk         Valid 16-bit halfwords of ``store_data``
``probe_req_valid``    out    1       clk         Element read request
``probe_req_ready``    in     1       clk         Memory accepts the request
``probe_req_list``     out    1       clk         0 reads list A, 1 reads list B
``probe_req_index``    out    32      clk         Element index in that list
``probe_rsp_valid``    in     1       clk         Element read response
``probe_rsp_data``     in     32      clk         The element
``csr_req``            in     1       reg_clk     Register request
``csr_write``          in     1       reg_clk     1 for a write
``csr_addr``           in     8       reg_clk     Byte address
``csr_wdata``          in     32      reg_clk     Write data
``csr_ack``            out    1       reg_clk     Request done, one cycle
``csr_rdata``          out    32      reg_clk     Read data, valid with ``csr_ack``
``scan_en``            in     1       --          Scan shift enable, 0 in functional use
``test_mode``          in     1       --          Test mode, 0 in functional use
``scan_in``            in     35      --          Scan chain inputs
``scan_out``           out    35      --          Scan chain outputs
=====================  =====  ======  ==========  ==================================================

Every transfer on a valid/ready pair happens at a rising edge of ``clk`` at
which both are high. The unit never requires a source to hold ``valid`` until
``ready``, and it holds its own ``valid`` and data stable until ``ready``.
While ``store_valid`` is low, ``store_data`` and ``store_mask`` are undefined
and can change at any edge of ``clk``. The same holds for ``probe_req_list``
and ``probe_req_index`` while ``probe_req_valid`` is low.

A job
-----

In normal operation a job runs as follows.

1. Write ``LEN_A`` and ``LEN_B``, then write 1 to ``CTRL.START``. From the
   acknowledge of that write, ``STATUS`` reads ``BUSY`` = 1,
   ``PARTITIONED`` = 0, ``DONE`` = 0 and ``IGNORED`` = 0.
2. The unit reads elements over the probe port and finds the lane bounds.
3. ``STATUS.PARTITIONED`` rises. Read each lane's ``A_BEGIN``, ``A_END``,
   ``B_BEGIN`` and ``B_END``.
4. Stream ``A[A_BEGIN(k)]`` to ``A[A_END(k) - 1]`` into lane ``k``'s load A
   port and the B segment into its load B port. Collect each lane's records
   from its store port.
5. ``STATUS.DONE`` rises when every lane has written its last record and
   ``BUSY`` falls. Read ``LANE_COUNT``, ``TOTAL`` and ``CYCLES``.

The lists must be strictly increasing and ``na + nb`` must be below
2\ :sup:`32`. With lists that break either rule the records and bounds are
undefined, but the job still ends. A lane whose bounds come out in reverse
order takes its segment as empty.

Partitioning
~~~~~~~~~~~~

Merged position ``p`` is the ``p``-th element (from 0) of the merged order of
A and B, in which an element of A goes before an equal element of B. For each
edge ``k`` = 1 to 7 the unit finds the diagonal and its co-rank:

* ``d(k) = floor(k * (na + nb) / 8)``, and ``d(0) = 0``, ``d(8) = na + nb``.
* ``i(k)`` is the number of elements of A among the first ``d(k)`` merged
  positions, and ``j(k) = d(k) - i(k)``. ``i(0) = j(0) = 0``,
  ``i(8) = na`` and ``j(8) = nb``.

Lane ``k`` owns merged positions ``d(k)`` to ``d(k+1) - 1``, which are
``A[i(k)]`` to ``A[i(k+1) - 1]`` and ``B[j(k)]`` to ``B[j(k+1) - 1]``. Its
bounds registers read ``A_BEGIN = i(k)``, ``A_END = i(k+1)``,
``B_BEGIN = j(k)`` and ``B_END = j(k+1)``. A segment can be empty.

Edge ``k`` has an edge pair when ``A[i(k) - 1] = B[j(k)]``, because that pair
is split between lane ``k - 1`` and lane ``k``. Lane ``k - 1`` writes the
record ``(i(k) - 1, j(k))`` as its last record and counts it. The unit reads
both elements over the probe port, except in three cases, in which the edge
has no pair and sends no probe for the check:

* ``i(k) = 0``,
* ``j(k) = nb``,
* ``d(k) = d(k - 1)``. Short lists can leave segments empty, and the pair then
  belongs to the lowest edge with that diagonal only.

``EDGES`` bit ``k - 1`` shows that lane ``k - 1`` writes an edge record.

Probe port
~~~~~~~~~~

The unit sends read requests with ``probe_req_valid``, ``probe_req_list`` and
``probe_req_index``. The memory accepts a request with ``probe_req_ready``,
and may hold it low for any number of cycles. Each accepted request gets
exactly one response on ``probe_rsp_valid`` and ``probe_rsp_data``, 1 to 64
cycles after the cycle in which the request was accepted, in request order.
The response channel has no ready: the unit takes a response in every cycle,
and never has more than 8 requests outstanding. A request is outstanding from
the edge that accepts it up to and including the edge that takes its
response. Requests can be accepted back to back, and two responses can
arrive in consecutive cycles.

The unit only reads indices inside the lists (``probe_req_index`` below
``na`` for list A and below ``nb`` for list B). Only the bounds and edge flags
that the reads give are specified. The order of the reads, the edge that each
one serves and the time that partitioning takes are free. A job's
partitioning needs at most 33 search steps of two reads for each of the seven
edges, and two reads for each edge check.

Load ports
~~~~~~~~~~

A beat holds four consecutive elements of one list, the lowest index in bits
31:0. Lane ``k``'s first beat of list A holds ``A[A_BEGIN(k)]`` to
``A[A_BEGIN(k) + 3]``, the next beat the four after, and so on. A segment of
``n`` elements is exactly ``ceil(n / 4)`` beats, and none for an empty segment.
Only the last beat can hold elements beyond the segment's end, in its upper
slots, and the lane ignores them.

A lane raises ``load_a_ready`` and ``load_b_ready`` only after the job's
partitioning has configured it and only for the number of beats its segment
needs. A source must send no more than that. A beat offered at any other time
is not accepted, and stays offered into the next job, where it would be taken
as the first beat. Ready can drop in any cycle. The two lists of a lane are
independent, and a lane can take a beat of each list in every cycle.

The unit configures the lanes one at a time, lane 0 first and each further
lane 5 cycles later. Lane ``k`` raises its ready for each list whose segment
is not empty, so that it can take its first beat, at the latest at the
``N``-th rising edge of ``clk`` after the event in the table. Lane 7 can
therefore wait 50 cycles after the last probe response, which your memory
controller loses once a job.

=====================  ================================================  =============
Job                    Event                                             ``N`` for
                                                                         lane ``k``
=====================  ================================================  =============
With probe reads       The edge of ``clk`` that takes the job's last     ``15 + 5k``
                       probe response
Without probe reads    The rising edge of ``reg_clk`` that ends the      ``20 + 5k``
                       cycle in which ``csr_ack`` acknowledges the
                       start
=====================  ================================================  =============

A job sends no probe reads when every edge's search range is a single
position, for example when ``na`` or ``nb`` is 0.

Store ports
~~~~~~~~~~~

A record is 64 bits: the position of the pair's element in A (its global
index) in bits 31:0 and the position in B in bits 63:32. A beat carries one to
four records packed from bit 0 upwards, record ``r`` in bits
``[64r+63:64r]``, and ``store_mask`` has a 1 for each 16-bit halfword that
holds a record, so a beat's mask is ``0x000F``, ``0x00FF``, ``0x0FFF`` or
``0xFFFF``. Each lane writes its records in increasing position order.

The store sink appends only the marked halfwords of each beat to the lane's
output region, so a beat with fewer than four records leaves no gap. The
lane's region then holds ``LANE_COUNT(k)`` records, and the regions of lanes 0
to 7 in order hold all pairs of the job in increasing position order.

The sink can hold ``store_ready`` low in any cycle. The lane then stalls, and
its load ports fill and drop ready. No record is lost or repeated.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

A lane retires ``MERGE_WIDTH`` merged positions per cycle, so the unit retires
``8 * MERGE_WIDTH`` positions per cycle when every lane has full segments,
every load port offers a beat in every cycle and every store port is ready.
This holds for any lists whose merged order alternates between A and B, and
for two equal lists.

With ``store_ready`` high throughout, the record of a pair is on the store
port, with ``store_valid`` high, at most 8 cycles after the later of the two
beats holding the pair was accepted. If that beat was accepted at the rising
edge that ends cycle ``t``, the record is on the port in cycle ``t + 8`` or
earlier. For an edge record the count starts from the later of the beats that
hold the lane's last element of A and its last element of B.

Job cycle count
~~~~~~~~~~~~~~~

``CYCLES`` gives the length of the last job in ``clk`` cycles. It counts the
rising edges of ``clk`` after the edge at which the core takes the start, up to
and including the edge at which the core sets DONE. The count stops at
0xFFFFFFFF, which a job reaches after about 4.3 s.

Both edges follow from events at the ports, and all the edges below are rising
edges of ``clk``.

* The core takes the start at the third edge after the rising edge of
  ``reg_clk`` that ends the cycle in which ``csr_ack`` acknowledges the start
  write. It takes it at the fourth when the request synchronizer resolves late,
  which it can only do when the two clock edges fall close together.
* DONE is set at the fifth edge after the last lane with elements finishes. A
  lane with an empty segment always finishes before that lane.
* A lane finishes at the edge after its last merge step or at the edge after
  its last store transfer, whichever is later.
* A job with ``na`` and ``nb`` both 0 has no lane work, and ``CYCLES`` reads 56.

A lane merges its segment in steps, at most one at each edge. A step retires
the next positions of the segment in merged order, up to ``MERGE_WIDTH`` (8)
of them, and stops at the first position that the lane has not yet settled.
The lane settles a position only from elements that it accepted at earlier
edges, and only once it has accepted the position's own element:

* an element of A once the lane has accepted its whole B segment, or holds an
  element of B that is equal or greater,
* an element of B once the lane has accepted its whole A segment, or holds an
  element of A that is greater.

The lane holds an element from the edge that accepts it until the step that
retires it. A step that retires an element of A with an equal element in the
lane's own B segment forms a record beat at the next edge. When the lane's
``EDGES`` bit is 1, the lane makes one more step for the edge record once every
position is retired, and that step forms a beat as well. The lane makes no
step at an edge if, by the edge before, it has formed at least two beats that
its store port has not transferred.

With ``store_ready`` held high a lane never waits for its store port. A lane
that holds at most eight positions after its last load beat retires them at
the next edge, so it finishes two edges after that beat unless a store
transfer comes later. The testbench checks ``CYCLES`` against these rules for
every job that it runs to DONE, and all its jobs take fewer than 2\ :sup:`15`
cycles. The saturation, the hold while DONE is 1 and through a core reset, and
the step of one at each edge are proved on the job controller (``make
cycles-proof``).

``CYCLES`` reads as follows when requests or resets meet a job.

=======================================  ===============================================
Event                                    ``CYCLES`` reads
=======================================  ===============================================
Start while busy                         The running job's count once it sets DONE. The
                                         ignored start changes nothing.
Core reset in mid-job or after DONE      0 from 4 ``reg_clk`` cycles after the reset
                                         takes effect, until a later job sets DONE.
                                         Before then, a read after DONE gives the
                                         job's count or 0, and the count up to the
                                         second ``reg_clk`` edge after the reset
                                         takes effect (see Core reset alone).
Register reset in mid-job                0 until the job sets DONE, then the job's whole
                                         count, which the core keeps counting through
                                         the reset.
Both resets in mid-job                   0 once both have ended, until a later job sets
                                         DONE.
Start cancelled by a core reset          0 until a later job sets DONE.
Start cancelled by a register reset      From the second access after the reset, the
                                         count of the job before it if that job set
                                         DONE, and 0 otherwise.
First access after a core reset          0 until a later job sets DONE.
First access after a register reset      0, or the value that the second access reads.
=======================================  ===============================================

Register port
-------------

The requester drives ``csr_req`` high with ``csr_write``, ``csr_addr`` and
``csr_wdata`` and keeps them stable until ``csr_ack`` is high for one cycle.
The request ends in that cycle, and ``csr_rdata`` is valid in it for a read
(it is 0 for a write). The acknowledge comes in the cycle after the request is
first presented, except for a start write that must wait (see below). A new
request can be presented in the cycle after the acknowledge.

``csr_addr[7:2]`` selects a 32-bit register and ``csr_addr[1:0]`` is ignored.
A write to a read-only or unused address, and a write to ``LEN_A`` or
``LEN_B`` while ``STATUS.BUSY`` is 1, is acknowledged and has no effect. A
read of an unused address returns 0.

=============  ===========  ======  ======  ====================================================
Address        Register     Access  Reset   Contents
=============  ===========  ======  ======  ====================================================
0x00           CTRL         W       --      Bit 0 START: write 1 to start a job. Reads 0.
0x04           STATUS       R       0       Bit 0 BUSY, bit 1 PARTITIONED, bit 2 DONE,
                                            bit 3 IGNORED (since release 2.2). Bits
                                            31:4 read 0.
0x08           LEN_A        RW      0       ``na``
0x0C           LEN_B        RW      0       ``nb``
0x10           TOTAL        R       0       Sum of the eight lane counts, when DONE is 1.
0x14           EDGES        R       0       Bit ``k``: lane ``k`` writes an edge record
                                            (bits 6:0), when PARTITIONED is 1.
0x18           CYCLES       R       0       ``clk`` cycles of the job, when DONE is 1.
                                            New in release 1.1.
0x20 + 4k      LANE_COUNT   R       0       Records written by lane ``k``, when DONE is 1.
0x40 + 16k     A_BEGIN      R       0       ``i(k)``, when PARTITIONED is 1.
0x44 + 16k     A_END        R       0       ``i(k+1)``, when PARTITIONED is 1.
0x48 + 16k     B_BEGIN      R       0       ``j(k)``, when PARTITIONED is 1.
0x4C + 16k     B_END        R       0       ``j(k+1)``, when PARTITIONED is 1.
=============  ===========  ======  ======  ====================================================

While PARTITIONED is 0 the bounds and ``EDGES`` read 0, and while DONE is 0
the counts and ``CYCLES`` read 0. These registers hold their values until the
next start is acknowledged.

=================  ====================================================================
STATUS bit         Meaning
=================  ====================================================================
BUSY               A job has been started and has not ended.
PARTITIONED        The current job's bounds and edge flags can be read. It stays 1
                   to the end of the job and after it.
DONE               Every lane has written its last record, and the counts can be
                   read. It stays 1 until the next start. STATUS shows DONE to a
                   read whose request is first sampled 4 ``reg_clk`` cycles or more
                   after the edge at which the core sets DONE.
IGNORED            A start write was acknowledged while BUSY read 1 and was ignored,
                   after the last accepted start and the last reset. Since release
                   2.2.
=================  ====================================================================

Dropped starts
~~~~~~~~~~~~~~

A start write while BUSY is 1 is acknowledged and ignored. ``IGNORED``,
STATUS bit 3 since release 2.2, tells your driver that its job never ran, so
that it does not take the running job's DONE and counts for its own. Read
STATUS after the acknowledge of your start write. ``IGNORED`` = 1 means that
your start was dropped and that the job running is not yours.

``IGNORED`` is set by every start write that is acknowledged while BUSY reads
1, whether or not the handshake first held the start back (see First access
after a reset). It is cleared by an accepted start, by the register reset,
and while the register side sees the core in reset, so STATUS still reads 0
after a core reset. Reads do not clear it, and the ignored start changes
nothing else. A start that a reset cancels does not set it.

``IGNORED`` reads as follows when requests or resets meet a job.

=======================================  ===============================================
Event                                    ``IGNORED`` reads
=======================================  ===============================================
Start while busy                         1 from the cycle that acknowledges it, until
                                         the next accepted start or reset.
Start in the cycle after an accepted     1, since BUSY reads 1 from the acknowledge of
start                                    the accepted start.
Start held back after a reset, then      1, as for any start while busy.
acknowledged while busy
Start held back after a reset, then      0 from the cycle that acknowledges it.
accepted
Accepted start                           0 from the cycle that acknowledges it.
Other writes and every read              Unchanged.
Core reset in mid-job or after DONE      0 from 4 ``reg_clk`` cycles after the reset
                                         takes effect, until a later start is ignored.
Register reset in mid-job or after DONE  0 from the first access after the reset, until
                                         a later start is ignored.
Start cancelled by a reset               0, cleared by the reset.
=======================================  ===============================================

Requests that meet
------------------

Start while busy
   A start write while BUSY is 1 is acknowledged and ignored. The running job
   goes on. From release 2.2 the start sets ``STATUS.IGNORED`` (see Dropped
   starts).

Status right after a start
   BUSY, PARTITIONED, DONE and, from release 2.2, IGNORED change in the cycle
   that acknowledges an accepted start. No read after that acknowledge shows
   the previous job's PARTITIONED, DONE, bounds, counts or ``CYCLES``, unless
   a reset cancels the start (see Job cycle count).

Register writes during a job
   ``LEN_A`` and ``LEN_B`` are read-only while BUSY is 1, so a job keeps the
   lengths it was started with.

Bounds before partitioning ends
   Reads return 0 until PARTITIONED is 1, whichever lane is read.

Probe requests
   Back-to-back requests, a ready held low for any time and any mix of
   latencies from 1 to 64 cycles give the same bounds. Only the order of the
   reads depends on them.

Store backpressure
   Holding ``store_ready`` low on any lane for any time changes only when the
   records appear, never which records or their order. The latency bound only
   applies while ``store_ready`` is high, and to pairs whose later beat is
   accepted 32 cycles or more after a stall ends. That margin is not the time
   the lane needs to drain. With the source offering a beat of each list in
   every cycle, the lane retires positions no faster than they arrive, so a
   backlog that a stall leaves in staging can stay. The bound holds with it,
   because the load credits cap that backlog at what the 8-cycle bound
   already allows for.

Resets
------

Each reset is synchronized inside the unit on its own clock, on assertion as
well as on release. A reset takes effect at the second rising edge of its
clock at which the pin is sampled low, or at the third, because a
synchronizer can need one more cycle to resolve a pin that changes close to a
clock edge. It ends in the same way at the second or third rising edge at
which the pin is sampled high, and the logic acts again from the next rising
edge. While a part of the unit is in reset none of its ports accepts or
offers a transfer. Every output of a domain changes only at its clock edges.

The core reset is synchronized nine times, once in the top for the probe port
and the job control, and once in each lane for its load and store ports. Each
synchronizer resolves on its own. The lanes can therefore stop, and restart, one cycle
apart. Lane 3 can still accept a load beat or give a store beat at the edge
after lane 0 has stopped. Such a transfer belongs to the job that the reset
cancels and is dropped with it. From the third rising edge at which
``rst_n`` is sampled low, every port of the core is idle. The register
port's one synchronizer can resolve late in the same way, so ``csr_ack`` can
still be high in the cycle after the second rising edge at which
``reg_rst_n`` is sampled low, for a request presented before the reset.

=============  ========================  ===================================================
Reset          Minimum length            Why
=============  ========================  ===================================================
``rst_n``      128 ``clk`` cycles        The synchronizers, the 64-cycle probe latency of a
                                         request sent just before the reset, and the crossing
                                         of the reset into the ``reg_clk`` domain.
``reg_rst_n``  8 ``reg_clk`` cycles      The synchronizers of both domains and the start
                                         handshake.
=============  ========================  ===================================================

Core reset alone
   ``load_*_ready``, ``store_valid`` and ``probe_req_valid`` fall at the edge
   at which the reset takes effect. The job is cancelled, beats that were
   offered but not taken are never taken, so your source must withdraw them,
   and records not yet taken by the sink are dropped.
   Probe responses that arrive during the reset are dropped. Within 4
   ``reg_clk`` cycles of the reset taking effect, STATUS reads 0, with
   ``IGNORED`` cleared, and a start not yet taken by the core is cancelled.
   A read whose request is first sampled at the first or second rising edge
   of ``reg_clk`` after the reset takes effect still shows the job as before
   the reset, with its STATUS, bounds, counts and ``CYCLES``. The register
   values ``LEN_A`` and ``LEN_B`` are kept.

Register reset alone
   ``csr_ack`` stays low, and ``LEN_A``, ``LEN_B``, ``STATUS.IGNORED`` and a
   start not yet taken by the core are cleared. A request presented during
   the reset is acknowledged after it ends if it is still presented. A start acknowledged
   up to 4 ``clk`` cycles before the reset takes effect can still be cleared
   before the core takes it, and is then lost. A job that the core has already
   taken runs on. From the second access after the reset ends, STATUS shows it
   as in the core (BUSY until it ends, then DONE), with its bounds and counts.
   The first access may still read STATUS, the bounds, ``EDGES``, the counts
   and ``CYCLES`` as 0.

First access after a reset
   The register side sees a core reset up to 4 ``reg_clk`` cycles after it
   takes effect. A start write acknowledged in that time is cancelled, and
   STATUS then reads 0. A start write that arrives once the register side has
   seen the core reset, and before it has seen the core leave reset, is not
   acknowledged until then, and is then accepted. For its first cycles after
   ``reg_rst_n`` ends, the register side also sees the core as in reset, so a
   start write that arrives then is held back in the same way. It is accepted
   if no job is running, and if a job that the core took before the register
   reset is still running, it is acknowledged while BUSY reads 1, ignored,
   and sets ``STATUS.IGNORED`` (new in release 2.2). A start write is
   acknowledged within 8 ``reg_clk`` cycles after either reset ends. Every
   other register access is acknowledged as usual in the first cycle after
   ``reg_rst_n`` ends, and ``LEN_A`` and ``LEN_B`` show their reset values.
   A write to ``LEN_A`` or ``LEN_B`` as the first access after ``reg_rst_n``
   ends can take effect while a job runs, which keeps its own lengths.
   The load, store and probe ports can transfer from the first cycle after the
   core reset ends, which in practice means after the next start.

Both resets
   The unit is idle with STATUS 0 once both have ended.

Scan
----

``scan_en`` and ``test_mode`` must be 0 in functional use. In shift mode both
are 1, both clocks run at 10 ns, and each ``scan_in[c]`` shifts into chain
``c``, which leaves on ``scan_out[c]``. Chains 0 to 31 run through the tiles,
chains 32 and 33 through the top's ``clk`` registers and chain 34 through its
``reg_clk`` registers. No chain crosses a clock domain, and none is longer
than 2,500 registers. The scan flops invert, so a chain with an odd number of
registers delivers the complement of what was shifted in. While
``test_mode`` is 1 the reset pins reach the registers directly, without their
synchronizers. A reset then takes effect at the first rising edge of its clock
at which the pin is sampled low, and ends as the pin rises. The outputs that a
reset holds idle can then change with its pin between clock edges. Otherwise,
with ``scan_en`` at 0, the resets behave as described in Resets, and their
minimum lengths still apply.
