Verification
============

The top-level testbench ``tianguan_ccc_tb`` drives every pin of
``tianguan_ccc`` and checks everything that comes out against a reference
model, ``ccc_model_pkg``. Both were written from Interface and from the plan's
section "Pipeline and schedule", without the RTL. The bench never looks inside
the design and never overrides its parameter. It reads the lane count from
``INFO`` at start-up and sizes every test from it. A run is chosen with
``+test=NAME`` (and ``+seed=N`` where it is random), takes ``+period_ns`` for
``core_clk``, runs ``reg_clk`` at 10 ns, and ends with ``BENCH PASS`` or
``BENCH FAIL``. A watchdog fails any run still going after 100 us of simulated
time (``+limit_us`` changes it).

Release 1.3 adds the register ``RECORDS_SENT``. The RTL and the bench of
release 1.2 stay locked in ``rtl/`` and ``tb/``, and the ECO's changes are the
patches ``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco1-sources``
applies to copies in ``build/eco1/src``. This page describes the patched bench,
which the release 1.3 sign-off runs on the patched RTL. The locked bench still
runs unchanged on release 1.2's RTL.

Testbench
---------

Two bin stream sources, the track source, the record sink and a register
master make up the bench. Inputs change on the falling edge of their clock and
every port is sampled just before the rising edge, so a transfer is seen at
exactly the edge where it happens. Once a source raises ``valid``, it
keeps it and the data until the word is taken.
They react to ``ready`` and never predict it. Energies are random per bin and
layer. Outside the workload the reserved bits of bin words and the ignored bits
of track words carry random values, so the design must ignore them.

The bench follows the clock that times each side of the block in each mode
(Plan, "Clocks and modes"). The core ports are sampled on ``core_clk``, or on
``scan_clk0`` in test mode. The register port is sampled on ``reg_clk``, on
``scan_clk0`` in capture and on ``scan_clk3`` in shift. A clock is stopped low
while ``test_mode`` or ``scan_en`` changes, as the clock muxes need. The scan
clocks run at 10 ns with rising edges at 0, 2.5, 5 and 7.5 ns, all four in
both test modes, and only in the ``test_clocks`` run.

Every input sends one marker after each core reset, including the one at
start-up, because Interface ("Resets") makes every input discard up to its next
last marker.

A monitor judges every ``reg_ack`` against the request that it answers
(Interface, "Register port" and "Core reset during a register request"). It
must rise once per request, at an edge at which ``reg_req`` is high, no
earlier than the core side could have performed the request, never at an
edge at which ``core_rst_n`` is low nor before the fifth ``reg_clk`` edge
after it rises, and it must fall at the first edge at which ``reg_req`` is
low. A request must be acknowledged within 8 ``reg_clk`` periods of
``reg_req`` rising or of the end of the core reset that met it. Every read
value the bench knows is checked, and a write met by a core reset before its
acknowledge must be in force after the reset. In the ``core_reset`` run of
run eco1-bench the monitor checked 1,370 acknowledges, 638 of them after a
core reset that met the request, and 673 read values. On release 1.2's
register port the same run fails: ``reg_ack`` rose at an edge with
``core_rst_n`` low, before the fifth edge after it rose, and while
``reg_req`` was low, and it stayed high after ``reg_req`` fell.

Reference model
---------------

The model takes the port samples of each edge and has three parts.

- **Records.** A bin event is rebuilt from the beats as they were accepted, and
  the shower records follow Interface ("Cone sums") directly. Windows claim
  bins in arrival order with one claim map per event, and the sums are exact
  before they saturate.
- **Port-level model.** The bin streams' alignment and framing, the track input
  stage (tag boundaries, off-grid and excess tracks, markers) and the pairing
  of bin and track events by tag. Tags exactly 128 apart follow Interface
  ("Event tags and pairing"): alignment discards the event on ``bin1``, and
  pairing drops the bin event. The model gives the records to expect, in
  order, and the value of every counter. It also counts the records sent,
  every transfer with ``rec_last`` high since the last core reset, modulo
  2^32 as ``RECORDS_SENT`` wraps.
- **Cycle model of the read schedule.** Rules 1 to 9 of "Pipeline and schedule"
  run edge by edge from the accepted beats, the accepted track words and the
  record transfers. It predicts every drop and batch load ``S``, every tile
  read and every batch's last read ``R``. A batch loads no earlier than
  ``R + 2`` of the batch before it, no load or drop follows a drop at the next
  edge, and the record space counts every beat of the batches loaded up to
  the edge before that has not yet transferred. The bench then holds each
  batch's record beats against ``R``.

Each ``MASK`` or ``THRESHOLD`` write makes a new configuration version. An event
may have used any version that was requested before its first beat was
accepted and is not older than the last one acknowledged by then. Its records
must all match one version, and never an older one than the event before it.
A write that was abandoned is never a candidate.

Records sent
~~~~~~~~~~~~

A read of ``RECORDS_SENT`` returns the count as it stood two edges before the
core edge at which the read completes, and the bench cannot see that edge.
It bounds the read instead, between the model's count when ``reg_req`` rises
and its count when ``reg_ack`` is seen. The core side takes the count after
the request has crossed into the core and before its done flag rises, which
``reg_ack`` follows through a two-flop synchronizer, so both bounds hold. A
core reset between the two brings the lower bound to 0. When no record
transfers during the read, the two bounds are equal and the read is exact, as
it is at every idle point.
The wrap at 2^32 cannot be reached in simulation (about 96 s at full load), so
it rests on the width of the count and on the comparison modulo 2^32.

Record memory drain
~~~~~~~~~~~~~~~~~~~

Plan ("Record writer") has the stage take a beat read out of the record
memory and a newly produced beat at the same edge. That happens only when the
memory's last read is in flight at the edge at which a batch's first beat is
produced, while the stage holds at most one beat. The last part of ``stall``
sets this up from the schedule alone. The sink keeps eight beats waiting
(``rec_ready`` is high only while more than eight wait), which fills the
output register and the three stage entries and leaves four in the memory.
Once every beat still to come is waiting, it takes them all. When the
model sees a batch make its last read at ``R``, and every earlier batch has
produced all its beats, the sink takes one beat at each of ``R + 1`` to
``R + 5``. The memory's last read is then issued at ``R + 5`` and reaches the
stage at ``R + 6``, the edge at which the batch's first beat is produced. The
bench counts the batches met this way and fails below four.

The bench cannot see the case itself, so it was confirmed with a probe, a
line in a copy of the patched RTL that printed every edge at which the stage
took both beats, which is not kept. In both simulators the probe fired seven
times in ``stall``, once for each batch that the bench counted, and no run
failed. It fired by chance in one ``random`` run as well (seed 1 once in the
four-state simulator, seed 2 twice in the two-state one) and in no other run.
With the locked bench the same probe fired once, in ``test_clocks`` in the
four-state simulator.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Check
     - Applies to
     - From
   * - Each record beat equal to the model (both beats, every field,
       ``rec_last`` on the second), in order, none missing and none extra
     - every beat
     - Interface, "Words" and "Cone sums"
   * - Beat ``k`` of a batch is produced at ``R + 6 + k``. It never transfers
       before ``R + 7 + k``, and from then on it transfers at the first edge
       with ``rec_ready`` high once the beat before it has gone
     - every beat
     - Plan, rule 9 and "Record writer"
   * - The last beat within ``8 + 2 x LANES`` of ``R``
     - every batch that met no ``rec_ready`` low and no delayed batch
     - Plan, rule 9
   * - The record's track and tag equal to those of the scheduled batch
     - every beat
     - Plan, rules 6 and 9
   * - ``rec_valid`` and the beat held while ``rec_ready`` is low
     - every edge
     - Interface, "Conventions"
   * - Both bin streams start an event at the same edge with equal tags, a
       lone first beat only when its stream's tag is older (or on ``bin1``
       when the tags are exactly 128 apart), and never more than one tile
       apart
     - every beat
     - Interface, "Event tags and pairing"
   * - ``bin*_ready``, ``trk_ready`` and ``rec_valid`` low as soon as
       ``core_rst_n`` falls, at every edge while it is low and at the first
       four edges after it rises, also after a pulse between two edges. All
       three inputs ready at the fifth edge, unless a table write is open
     - every core reset
     - Interface, "Resets"
   * - ``reg_ack`` low as soon as ``reg_rst_n`` falls and at the first four
       ``reg_clk`` edges after it rises
     - every register port reset
     - Interface, "Resets"
   * - ``reg_ack`` rises only with ``reg_req``, stays high until it falls,
       holds ``reg_rdata``, and does not rise for a request waiting on a core
       reset
     - every access
     - Interface, "Register port" and "Resets"
   * - ``reg_ack`` seen no earlier than three edges after the first edge at
       which the port, out of reset, registers ``reg_req``
     - every access
     - Plan, "Register port crossing"
   * - ``reg_ack`` seen no earlier than the fourth ``reg_clk`` edge after the
       sixth core edge after ``core_rst_n`` rises
     - every access
     - Interface, "Resets", and Plan, "Register port crossing"
   * - ``reg_ack`` and ``reg_rdata`` change only at a rising edge of the
       register port's clock in the current mode, or when ``reg_rst_n`` falls
     - every change, in every run and mode
     - Plan, "Clocks and modes"
   * - Reads and ``CONTROL`` writes acknowledged within 8 ``reg_clk`` periods
     - every such access in functional mode
     - Interface, "Register port"
   * - A configuration write held by a stored event and abandoned never takes
       effect
     - ``reg_reset``
     - Interface, "Resets"
   * - Counters equal to the model
     - end of every run, and after a clear
     - Interface, "Register map"
   * - ``STATUS`` is 3 when idle and 2 while a stored event waits for tracks
     - every run, ``reg_reset``
     - Interface, "Register map"
   * - ``INFO`` gives 4 to 9 lanes and ignores writes, unused addresses read 0,
       read-back of ``MASK`` and ``THRESHOLD``
     - ``config``, ``test_clocks``, reset runs
     - Interface, "Register map"
   * - ``scan_out`` low
     - every edge in functional mode
     - Interface, "Ports"
   * - ``RECORDS_SENT`` equal to the model's count of records sent since the
       last core reset
     - with the counters, at the end of every run and at the idle points of
       ``config``, ``core_reset``, ``reg_reset`` and ``test_clocks``
     - Interface, "Register map"
   * - ``RECORDS_SENT`` read while records are sent lies between the records
       seen at the request and at ``reg_ack``
     - both ``random`` runs and ``stall``, every 2 to 12 ``reg_clk`` periods
     - Interface, "Register map" and "Where requests meet"
   * - ``RECORDS_SENT`` unchanged by a ``CONTROL`` clear that clears the eight
       16-bit counters
     - ``config``
     - Interface, "Where requests meet"
   * - ``RECORDS_SENT`` 0 at the first access after a core reset, also when a
       record's second beat transfers at the edge before the reset
     - start-up of every run, ``core_reset`` (the reset in mid-traffic and the
       reset between two edges), ``test_clocks``
     - Interface, "Where requests meet"
   * - ``RECORDS_SENT`` not changed by a register port reset in mid-traffic
     - ``reg_reset``
     - Interface, "Where requests meet"
   * - ``RECORDS_SENT`` ignores a write
     - ``config``
     - Interface, "Register map"
   * - Records in order and on time when the stage takes a beat from the
       memory and a produced beat at the same edge
     - ``stall``, seven batches
     - Plan, "Record writer"

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Run
     - What it drives
     - Review cases
   * - ``test=workload``
     - Full load. Ten events, one offered every 648 cycles on both bin streams
       and the tracks, every bin of every layer nonzero, ``4 x LANES`` tracks
       per event centred so that each window touches 3x3 tiles and no two
       windows of a batch share one. ``rec_ready`` high. Prints the figures
       below and gives the activity for power.
     - O3, O4
   * - ``test=random +seed=1``, ``+seed=2``
     - Twenty events with random masks and thresholds, random valid gaps on
       all three inputs and random ``rec_ready`` (65% and 45% high). Track
       counts 0, 1, LANES - 1, LANES, LANES + 1, 2 x LANES - 1,
       2 x LANES + 3, 3 x LANES, 4 x LANES - 1, 4 x LANES and 4 x LANES + 2,
       then random. Some off-grid tracks, and invalid words with random tags
       between tracks. ``RECORDS_SENT`` read every 2 to 12 ``reg_clk``
       periods until the records have drained.
     - O1, O2, O3
   * - ``test=directed``
     - ``rec_ready`` high. Track counts 1, LANES - 1, LANES + 1,
       2 x LANES + 1 and 4 x LANES - 1. An empty event, an event of off-grid
       tracks only, single-tile batches at both corners, a full batch followed
       by eight tracks on one centre touching four tiles, batches of one and
       two tracks right after full ones, tracks that arrive after their bins
       are complete, 4 x LANES + 3 tracks, a marker on an invalid word,
       saturating layer and weighted sums on one-sided masks, and energies
       one below, at and one above the thresholds. Tags wrap from 255 to 0.
     - O1, O4, L2, S4
   * - ``test=stall``
     - Seven full events at 648 cycles with ``rec_ready`` held low for three
       event periods, then five events with ``rec_ready`` low in 30% of the
       cycles. Last, two full events whose batches meet the record memory
       drain (see above). ``RECORDS_SENT`` is read every 2 to 12 ``reg_clk``
       periods from the end of the long stall on.
     - L1, O2
   * - ``test=framing``
     - A missing ``trk_last`` on tracks that arrive after their bins are
       complete, an early ``bin0_last`` (at beat 200), a bin
       event without tracks, a track event without bins (LANES + 4 tracks, so
       some are skipped unread), and ``bin0`` one event ahead of ``bin1``.
       Then tags exactly 128 apart: ``bin1`` offers an event 128 tags from
       the one on ``bin0``, and a stored bin event meets a track event 128
       tags away, with the bin event of the tracks' tag behind it.
     - L3
   * - ``test=config``
     - Nine events at 648 cycles. ``THRESHOLD`` writes while an event is being
       written, ``MASK`` writes while events run, reads, writes to read-only
       and unused addresses (``RECORDS_SENT`` read after its write), and a
       counter clear.
     - L5, S2
   * - ``test=core_reset``
     - A core reset with a configuration loaded, when ``bin0`` has finished
       an event and ``bin1`` is two beats short of it, with a register read
       waiting through it. ``bin1`` then ends its cut event and ``bin0`` sends
       no marker, so the streams must realign by tag. That reset is released
       so that a ``reg_clk`` edge falls between the fifth and sixth core
       edges after the pin rises. Then a core reset in mid-traffic, a read of
       ``RECORDS_SENT`` in the first ``reg_clk`` period after it, and the
       configuration loaded again while events flow. Last, two events offered
       at once, so that the first one's records leave while the second is
       written, and ``core_rst_n`` low for 0.4 of a period between two edges
       just after a record's second beat has transferred. ``RECORDS_SENT`` is
       read right after it, and one more event follows. Then register
       requests met by core resets on an idle block: an ``INFO`` read whose
       done the core raised before ``core_rst_n`` fell 0.05 ns after the
       second ``reg_clk`` edge, a ``MASK[3]`` write met by a reset just before
       that edge and followed at once by an ``INFO`` read, and falls swept in
       0.1 ns steps from the edge that registers the request to just after
       the acknowledge, each with a read and a write (table entries, a
       ``CONTROL`` clear, a counter), with reset lengths of one core period,
       one shorter than the crossing and two longer. Requests raised in
       reset, and falls after ``reg_ack`` while the master holds ``reg_req``,
       follow. The master raises its next request as soon as it sees
       ``reg_ack`` low.
     - L3, S1, S5
   * - ``test=reg_reset``
     - A register port reset in mid-traffic, once records have been sent, and
       a read in the first ``reg_clk`` period after it. ``RECORDS_SENT`` is
       read before the reset and after that read. Then, with an event stored
       and waiting for its tracks, a ``THRESHOLD`` write abandoned by the fall
       of ``reg_req``, and a ``MASK[9]`` write abandoned by a register port
       reset that comes with the fall of ``reg_req``. Half the tracks of that event
       and of the two after it sit on row 9. Last, the threshold write again
       on an empty block.
     - L5
   * - ``test=sweep``
     - Twelve events of ``4 x LANES`` tracks with random masks. Lane ``l`` of
       batch ``b`` sits at eta row ``(b + 5l) mod 24`` and phi column
       ``(b + 10l) mod 48``, so over the 48 batches every lane takes every
       row and every column of the grid.
     - O1
   * - ``test=test_clocks``
     - Capture configuration (``test_mode`` 1, ``scan_en`` 0, every group and
       the register port on ``scan_clk0``, all four scan clocks running): a
       configuration loaded and read back, and two events with ``rec_ready``
       high in 80% of the cycles.
       Then shift (``scan_en`` 1) with a register read on ``scan_clk3``, of
       which only the clocking is judged, because the port's flops shift with
       the chains in the netlist. Then functional mode again through both
       resets, ``RECORDS_SENT`` read after ``INFO``, and one more event.
     - S3
   * - ``test=capacity``
     - Eight events as in the workload (energies, tracks, mask and
       thresholds), all offered at once on both bin streams and the tracks,
       so each is taken as soon as the block can take it. ``rec_ready`` high.
       Prints ``event_capacity_cycles``, the mean spacing of the event starts
       after the first two, which fill an empty bin store.
     - none

Back-to-back reads of different tiles (O3) and the header fields (O4) are
checked in every run. Every run also reads ``RECORDS_SENT`` after the reset
at start-up, before any traffic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Edges
     - Events paired
     - Records
     - Batches unhindered
     - Wall time (s)
   * - workload
     - pass
     - 13,788
     - 10
     - 200
     - 40 of 40
     - 0.26
   * - random, seed 1
     - pass
     - 18,074
     - 20
     - 197
     - 1 of 46
     - 0.34
   * - random, seed 2
     - pass
     - 21,003
     - 20
     - 220
     - 0 of 50
     - 0.25
   * - directed
     - pass
     - 14,062
     - 17
     - 121
     - 30 of 30
     - 0.27
   * - stall
     - pass
     - 11,479
     - 14
     - 252
     - 16 of 53
     - 0.24
   * - framing
     - pass
     - 7,973
     - 8
     - 40
     - 11 of 11
     - 0.10
   * - config
     - pass
     - 19,459
     - 11
     - 91
     - 20 of 20
     - 0.32
   * - core_reset
     - pass
     - 27,684
     - 10
     - 115
     - 23 of 23
     - 0.41
   * - reg_reset
     - pass
     - 14,466
     - 8
     - 69
     - 15 of 15
     - 0.15
   * - sweep
     - pass
     - 12,100
     - 12
     - 240
     - 48 of 48
     - 0.25
   * - test_clocks
     - pass
     - 6,131
     - 3
     - 29
     - 3 of 8
     - 0.23
   * - capacity
     - pass
     - 10,642
     - 8
     - 160
     - 32 of 32
     - 0.19

The table comes from the bench check of the release 1.3 sign-off
configuration, run with only the design and bench checks on the patched RTL
and bench. The twelve runs take about 3.0 s together in the sign-off bench's
two-state simulator (48 s for the check with its build), and they also pass in
the four-state simulator, where the random streams differ. Edges are those of
``core_clk``, and of ``scan_clk0`` while ``test_clocks`` is in test mode. A
batch is unhindered when its beats met no ``rec_ready`` low and no beat of an
earlier batch. Every beat of every batch is still timed exactly from ``R`` and
the ``rec_ready`` pattern. The register reads took at most four ``reg_clk``
periods, and six and seven for the reads that waited for the register port to
leave reset. The threshold writes issued while events ran waited up to 29
periods. The locked bench still passes all twelve runs on release 1.2's RTL,
in the release 1.2 sign-off configuration's lock, design and bench checks.

.. list-table:: Reads of ``RECORDS_SENT`` bounded in traffic, and the drain
   :header-rows: 1

   * - Run
     - Bounded reads
     - With a record sent during the read
     - Batches met by the drain
   * - random, seed 1
     - 44
     - 7
     - 0
   * - random, seed 2
     - 58
     - 9
     - 0
   * - stall
     - 27
     - 8
     - 7
   * - config
     - 1
     - 0
     - 0
   * - reg_reset
     - 2
     - 0
     - 0

The bounds are equal, and the read exact, when no record is sent during it.
Every other read of ``RECORDS_SENT`` comes at an idle point or right after a
reset and is compared exactly.

The ``test_clocks``, ``reg_reset``, ``core_reset`` and ``workload`` runs of
the locked bench also pass on the placed netlist of release 1.2 with its scan
chains stitched, in the four-state simulator with the kit's cell models, and
``test_clocks`` there from three random start states as well. That was before
``core_reset`` gained its aligned release and its reset between two edges, and
the sign-off's netlist simulation has not been run on the new cases or on the
patched bench.

The checks were seen to fail. With the model broken in one rule at a time
(tile writes, the spacing of last reads, the load edge, the fetch edge, the
staging edge after a last bit and after a tag change, the event complete
edge, the threshold compare, the claim map and the sign of the eta weight),
at least one run failed for each of the ten variants. The model's earlier
load edge (``R + 1``) failed the workload run by one edge on every batch.
With the earlier model, which dropped only the older side and so read tags
128 apart as the track side being older, ``framing`` failed at the lone first
beat of ``bin1`` and then at records that it did not expect. The
new checks were each seen to fail on a copy of the RTL with one fault, as the
next section lists.

The checks of release 1.3 were seen to fail on copies of the patched RTL with
one fault each, run in the four-state simulator. With the count cleared by a
``CONTROL`` clear, ``config`` failed at the read after the clear. With
``rec_ready`` left out of the transfer flop, both ``random`` runs, ``stall``
and ``test_clocks`` failed, and with ``rec_last`` left out every run failed.
With the count never cleared by a core reset (and starting from 0), every run
failed at the read after the reset at start-up. With the stage's write pointer
stepped once instead of twice when the stage takes a memory beat and a
produced beat at the same edge, ``stall`` failed at the first batch that met
the drain, and ``random`` seed 1 failed as well. The locked bench caught that
fault only in ``test_clocks``, which meets the case once by chance of its
random ``rec_ready``. With the register port's test clock mux passing
``scan_clk3`` in capture as well (its select held at 1 at the gate of
``scan_clk3``), ``test_clocks`` failed at the first change of ``reg_ack``,
7.5 ns after a rising edge of ``scan_clk0``. It passed while ``scan_clk3``
stood still in capture, as the locked bench has it.

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``event_cycles``
     - 648.00
     - at most 648
   * - ``batch_latency``
     - 16
     - at most 8 + 2 x ``lanes`` (18)
   * - ``lanes``
     - 5
     - 4 to 9
   * - ``tracks_per_event``
     - 20
     - at least 4 x ``lanes`` (20)
   * - ``traffic_start_ns``
     - 4081.1
     - first accepted beat (start of the busy window)
   * - ``traffic_end_ns``
     - 8531.5
     - last record (end of the busy window)

The read of ``RECORDS_SENT`` at start-up moves the busy window 100.5 ns later
than under the locked bench (3980.6 to 8431.0 ns), and leaves its length as
it was.

The ``capacity`` run measures how fast the block takes events when they come
back to back. Each event after the first starts 386 edges after the one
before it, so the bin streams set the rate: 384 beats and two edges between
events. The reads of the event before, 180 tile reads at most, fit in that
time beside the next event's 128 tile writes (Plan, "Throughput"), and every
batch of the run went unhindered. The margin under the 648-cycle period is
262 cycles, or 40%.

.. list-table:: Figure of the capacity run
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``event_capacity_cycles``
     - 386.00
     - at most 648 (the event period)

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over all runs, and injects faults
into the RTL one at a time (a bit of an operator, condition, constant or
register inverted or stuck, or a lost reset), drawn over all modules and
again over control logic. A fault is caught when some run fails. Run
signoff-2 had the first eleven runs, runs signoff-3 and release-4 all
twelve, release-4 on the RTL of release 1.2 with its two survivors of the
kinds listed below (a clock gate's test enable inverted, and
``threshold_valid`` of ``u_bank_g0_p7`` without reset). The three faults
that signoff-2 missed were also put into copies of the RTL by hand. The
patched copies of release 1.3 were measured the same way, with the release
1.3 sign-off configuration and its own draw, and had the same two survivors.

.. list-table::
   :header-rows: 1

   * - Measure
     - Bar
     - signoff-2, eleven runs
     - signoff-3, twelve runs
     - release-4, twelve runs
     - release 1.3 patches, twelve runs
   * - Lines covered
     - 90%
     - 100% (748 of 748)
     - 100% (748 of 748)
     - 100% (760 of 760)
     - 100% (769 of 769)
   * - Branches covered
     - 90%
     - 100% (234 of 234)
     - 100% (234 of 234)
     - 100% (248 of 248)
     - 100% (251 of 251)
   * - Faults caught, all modules
     - 26 of 30
     - 28 of 30
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Faults caught, control logic
     - 14 of 20
     - 19 of 20
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)

Nothing is left uncovered, so no code is excluded. Each fault that a draw
missed was put into a copy of the RTL and run through the bench. The first
five below were run through the eleven runs of the time, and two of them are
no longer drawn, because the RTL has changed after that draw. The last three are the
survivors of signoff-2. They were run through all twelve runs, each from a
start of zeros and from a start of ones, as the fault check runs them, and
``core_reset`` also from three random starts.

The sign-off's draw on the release 1.3 copies took no fault in the new
counter, its read select or the transfer flop, and neither did the second
draw below, so the faults put into those by hand (see Results) stand for
them. Its control draw held the send gate fault of the table below, which the
sign-off proved to change no output and drew again. A second draw on the same
copies (``--seed 2``, for review) caught 27 of 30 faults over all modules and
20 of 20 in control logic. Its survivor in the register port's test clock mux
(the select held at 1 at the gate of ``scan_clk3``) passed while
``test_clocks`` stopped ``scan_clk3`` in capture. The run now keeps all four
scan clocks running there and catches it. Three survivors of that draw
remain. ``BIN_DROPPED`` stopping at 65527 instead of 65535 needs a saturated
counter, which no run reaches. The low record memory's write enable held at
1 writes a word that holds no unread beat, since the load rule (Plan, rule 6)
keeps at most 124 of its 128 words in use, so it changes no value. With
``event_bad`` dropped from the bin writer's ``bad_any``, a tile whose other
stream completes it one edge after a framing error on the first is written
for the bad event. The bad half is never read, so the write shows only by
holding back one read launch of the event before, and no run puts a framing
error in that edge while such reads are due.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Outcome
   * - Register port reset lost (``reg_port`` never resets)
     - Caught in ``reg_reset`` and ``test_clocks``. A request raised right
       after the reset pin rises is registered three edges early, so
       ``reg_ack`` is seen two edges after the first edge at which the port
       may register it.
   * - Core reset synchronizer's first stage stuck at 1
     - Caught in every run. The handshake outputs rise at the third edge
       after the pin rises, one early.
   * - Lane 4's phi column compare with one bit stuck
     - Caught in every run but ``framing``, and in ``sweep`` by design.
   * - Record writer's stage write stuck at 0
     - Caught in both ``random`` runs, ``stall`` and ``test_clocks``, by the
       record contents. With the stage bypassed instead, the beats leave a
       bubble after a stall, which the FIFO timing check catches in the same
       runs.
   * - Register port's test clock input inverted
     - Caught in ``test_clocks``. ``reg_ack`` changes 5 ns after the rising
       edge of ``scan_clk3`` in shift.
   * - The core request synchronizer's first stage without reset
       (``u_config_regs.u_request_sync``)
     - Survives the sign-off's draw on release 1.3's register port (run
       eco1-bench). The first stage follows the request through the reset,
       so a request that waits on a core reset reaches the core one edge
       early. The repaired port holds its done synchronizer cleared until
       the second ``reg_clk`` edge after ``core_rst_n`` rises, long after the
       core side has performed the request either way, so the early edge
       shows at no port. On release 1.2's port the ``core_reset`` run catches
       it, since there ``reg_ack`` followed the first done that crossed.
   * - A clock gate's test enable inverted (the capture gate of
       ``u_bank_g1_p6``)
     - Not observable at the pins, and it passes every run. The capture
       register then loads at every edge, but the lanes take it only at the
       edge after a read, when it holds the read word either way, so the
       fault costs power and changes no value. A check that the gated clock
       stays still while its enable is low would have to look inside the
       design, which the sign-off does not allow a bench to do, and the
       fault check builds its faults without the RTL's assertions. The idle
       gate check (below) sees it, but the fault stays a survivor of the
       sign-off's draw.
   * - The record writer's send gate enabled at every edge (``produce``
       held at 1 in the gate's enable)
     - Not observable by any stimulus. The send sequence's registers change
       only under reset, copy-out or sending, which make up the gate's
       enable, so an edge that the gate passes beyond those leaves them as
       they are, in every mode (in shift the test enable opens the gate
       anyway). It shows only as power (eleven flops clocked at every edge),
       well inside the idle check's limit. Found by the mutant check on the
       gated record writer. In the draw on the release 1.3 copies the
       sign-off proved that it changes no output and drew another fault. The
       idle gate check (below) kills it: ``check-idle-gates-bad`` holds the
       gate open and fails on it.
   * - A bank slice's ``threshold_valid`` without reset (``u_bank_g0_p7``)
     - Not observable, and it passes every run. ``threshold_valid`` takes
       ``tile_commit``, which the bin writer clears at the first edge of the
       same registered core reset that the slice uses. So a commit can leave
       ``threshold_valid`` high for one edge inside the reset, which
       ``core_reset`` reaches at its first reset. The slice's reset lasts at
       least two edges, even for a pin pulse between two edges, so the next
       edge clears it while ``write_valid`` is still held, and no stale write
       reaches the SRAM. The reset between two edges in ``core_reset`` passes
       with the fault as well.

Clock gates in idle
-------------------

``make check-idle-gates`` is an own check on the patched RTL in
``build/eco1/src``. It runs the idle bench of the X-state check
(``scripts/check_idle_tb.sv``: clocks running, both resets pulsed, every input
at rest, ``rec_ready`` high) with a second top,
``scripts/check_idle_gates.sv``, which binds an edge counter to every instance
of ``clock_gate``. From 200 core cycles after the core reset is released it
counts the rising edges of each gated clock for 1,500 core cycles (104
``reg_clk`` edges), and it fails if any gate but one passes an edge. That one
is the track store's input gate, whose enable is ``trk_ready``, so it stays
open through idle by design, as the run record "Power base: standard cells
by unit and kind" found. Unlike the bench, this check looks inside the
design, which the sign-off allows own checks and forbids its bench.

On the patched RTL it watched 192 gates and passed. ``make
check-idle-gates-bad`` makes a copy of that RTL whose record writer send gate
has the enable 1 in place of ``reset | produce``, and passes only if the check
fails there on that gate alone, which it does (1,500 edges). Run once more by
hand with the capture gate of ``u_bank_g1_p6`` held open, as its inverted test
enable holds it while ``scan_en`` is low, the check failed on that gate alone.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Covers
     - Does not cover
   * - Every gate held closed in functional mode once both resets are done
       and the inputs rest: an enable stuck at 1, an enable that takes a
       term which is high in idle, a test enable inverted
     - Gates that open too often only while traffic runs, gates in the test
       modes, the gates of the netlist (the check runs the RTL with the
       kit cell's behavioural model), edges that a gate fails to pass (the
       bench sees those as wrong values), and anything that shows only after
       1,500 idle cycles
   * - The two faults above that no pin shows: the send gate enabled at
       every edge and the capture gate's test enable inverted
     - The sign-off's fault score, which counts its own bench only, so the
       test enable fault stays a survivor there

Equivalence
-----------

``make equiv`` proves the netlist of the last layout (after the ECO: scan
chains, clock tree, hold buffers and resizing included) equal to the RTL in
two proofs, and passes only if both do. Each holds ``scan_en`` and
``test_mode`` at 0, so the claim covers functional mode only, and compares
the macros at their pins. ``scan_out`` stays compared, since the RTL ties it
low and the netlist gates it with ``test_mode``. Glitches on clocks and resets
are not looked for, since six clocks reach the design. The sign-off command
runs an equivalence check of its own as well.

The first proof pairs the registers. Its reference is the design as synthesis
read it, in word-level operators, with every flip-flop and clock gate under
the instance name that it has in the netlist. Each register and clock gate of
the netlist is paired by name with one of the reference, and the next values
and outputs are compared from any state, so the proof goes register by
register. The reference keeps an x where the RTL leaves a value open, and the
netlist must agree whatever the x holds.

Synthesis writes that reference in the same run as the netlist, and takes on
trust the register bits that it leaves out (bits 31 to 25 of
``captured_data`` and ``request_data``, which nothing reads). The second proof
therefore starts from a reference that is read from the RTL apart from the
synthesis run. That reference names its word registers by operator rather
than by net, so nothing pairs by name, and the proof is of the settled kind:
both designs agree a few clocks after any start. The inner stages that
synthesis writes guide it.

On the netlist of run closure-d, on 4 threads:

.. list-table::
   :header-rows: 1

   * - Proof
     - Registers
     - Result
     - Time
   * - paired
     - 23,733 paired (23,586 registers and 147 clock gates), none left over
     - equivalent
     - 8 s
   * - settled
     - free
     - equivalent
     - 33 s

``make equiv-bad`` runs both proofs on a copy of the netlist in which the
buffer that drives ``reg_rdata[0]`` is an inverter, and passes only if each
finds the difference. The paired proof named ``reg_rdata[0]`` and the
inverter after 8 seconds, the settled one after 2 minutes 29 seconds. Pairing
also catches a fault that the settled proof could not. With the inverter that
drives ``rec_data[5]`` made a buffer, the settled proof ended with no answer
after 14 minutes (it found no relation between the registers), because that
port's net also feeds the record writer's own hold logic, so the fault
changes state as well as the pin. The paired proof found it in 5 seconds, at
the port and at the data pin of ``u_record_writer.rec_data[5]``. That fault
was a single run and is not part of the make target.

Test inputs
-----------

No test of the project reads a fixed input file. The testbench and our own
benches make their stimulus as they run, and every bad input that a ``-bad``
or mutant target needs is made from a build output by its make target. The
other files that the checks read are the design's own: the constraints, the
list of open items in signoff/pending, the specification's limits and the
feed points that the power grid step writes. The cell models that the
simulations need are read from the PDK where it is installed and copied into
``build/`` at run time. The project therefore has no ``tests/`` folder. A
fixed input that a test comes to need goes into ``tests/cases/`` if the
project writes it and into ``tests/fixtures/`` if it comes from elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Where its inputs come from
   * - Testbench runs, coverage and mutants (``make signoff-function``)
     - ``tb/tianguan_ccc_tb.sv`` makes every stimulus itself from ``+test``
       and ``+seed``, and ``tb/ccc_model_pkg.sv`` gives the expected
       values. The sign-off draws the mutants from the RTL. For release 1.3
       the same files with ``eco/tb.patch`` applied, in ``build/eco1/src``.
   * - Scan shift simulation (``scan-sim``)
     - ``scripts/scan_shift_sim.py`` writes the bench's file list from the
       last netlist and the chain order that the scan stitching wrote
       (``build/place/scan_chains.txt``). ``scripts/scan_shift_sim.sv`` draws
       the shift patterns and the functional inputs from ``+seed``.
   * - Swapped scan links (``scan-sim-swapped``)
     - A copy of the netlist with two links swapped, which
       ``scripts/scan_shift_sim.py --swap-links`` writes into ``build/scan``.
   * - X-state after reset (``check-xstate``)
     - ``scripts/check_idle_tb.sv`` drives the clocks and resets itself, on
       the synthesized and final netlists.
   * - Clock gates in idle, and the send gate held open
       (``check-idle-gates``, ``check-idle-gates-bad``)
     - ``scripts/check_idle_tb.sv`` as above with ``scripts/check_idle_gates.sv``
       beside it, on the patched RTL that ``make eco1-sources`` writes. The
       bad copy of that RTL is made by the make target.
   * - Idle power (``check-idle-power``)
     - Full load is the testbench's workload run, with the window of
       ``scripts/check_power_window.sv``. Idle is ``scripts/check_idle_tb.sv``.
   * - Static drop (``check-ir``)
     - Activity from the workload and the scan shift simulation, and the feed
       points that the power grid step writes
       (``build/floorplan/power_sources.toml``).
   * - One bump per rail (``check-ir-bad``)
     - A copy of those feed points that keeps one bump of each rail, made by
       the make target.
   * - Power breakdown, and the track store left out (``power-breakdown``,
       ``power-breakdown-bad``)
     - The activity of the last idle power check and the final database. The
       bad run leaves the track store out of the unit map by an option of
       ``scripts/power_breakdown.py``.
   * - Clocks, and the shift cut removed (``check-clocks``, ``check-clocks-bad``)
     - The final database, and a copy of ``constraints/shift.sdc`` without
       the cut at the test clock muxes, made by the make target.
   * - Floorplan, SLVT share, gated flops, routed design (``check-floorplan``,
       ``check-slvt``, ``check-gating``, ``check-route``)
     - The build's netlists, DEF, databases, SPEF and router report, and
       signoff/pending for the routed design.
   * - Equivalence and the inverted output (``equiv``, ``equiv-bad``)
     - The last netlist, the synthesis reference and the RTL, and a copy of
       the netlist with one buffer made an inverter by
       ``scripts/mutate_netlist.py``.
   * - Hand-off set and its faults (``check-views``, ``check-views-bad``)
     - The hand-off set, and a copy with six faults made by the make target.
   * - Flow slack and hand-off timing against the sign-off
       (``compare-slack``, ``compare-handoff-timing`` and their ``-bad``
       targets)
     - The flow's slack or the hand-off timing reports, and the timing
       results of the sign-off run in ``build/signoff``. The bad copies are
       made from them by the make targets.

Readings of the specification
-----------------------------

Where Interface allows more than one reading, the bench takes the one below.
The RTL agrees with each.

- The record FIFO holds a produced beat back only while ``rec_ready`` is
  low, because stored beats leave at one per cycle (Plan, "Record writer").
  Rule 9 gives the unhindered case, and the bench applies the same timing
  after every stall.
- The reset at power-on is a core reset like any other, so the inputs discard
  up to their first marker.
- ``reg_rdata`` has no reset value in Interface, so the bench reads it only
  while ``reg_ack`` is high.
- The request synchronizer is core-side logic, so a core reset clears it and
  it takes a waiting request at the third edge after the pin rises at the
  earliest. Plan ("Register port crossing") has the core capture the request
  when the synchronized request rises and then perform it and raise done.
  The bench takes these as two edges, so done is high from the sixth edge at
  the earliest. With two ``reg_clk`` flops and the acknowledge register
  behind it, ``reg_ack`` is seen no earlier than the fourth ``reg_clk`` edge
  after that sixth core edge. The RTL meets this bound exactly for a read.
- ``RECORDS_SENT`` counts the records whose second beat transfers at the
  pins, so nothing that happens at the record port while ``rec_valid`` is
  held low by a core reset counts. The bench sets its count to 0 at the first
  edge at which it sees the reset (as for the other counters), so a record
  whose second beat transferred at the edge before is counted and then
  cleared with the rest.

Not checked
-----------

- Counter saturation at 65535, and a ``CONTROL`` clear in the same edge as an
  increment.
- A tag change inside a bin event, and beat 384 without its marker.
- The skip of a dropped track event that ends on a tag change, which no run
  reaches.
- Lane counts other than the default in sign-off, since the bench never
  overrides the parameter.
- The scan chains themselves, which the scan shift simulation covers. In
  shift the bench judges only when ``reg_ack`` and ``reg_rdata`` change.
- Clock gating while traffic runs. A gate that passes every edge changes no
  value at the pins (see the surviving faults above), and the bench does not
  look inside the design. The idle gate check covers the gates in idle only.
- The wrap of ``RECORDS_SENT`` from 2^32 - 1 to 0, which takes about 96 s at
  full load. It rests on the width of the count, and the bench compares
  modulo 2^32.
- The edge at which a read takes ``RECORDS_SENT``, and the one-edge lag of
  the count. The bench bounds a read by the records seen at the request and
  at ``reg_ack``, tens of edges apart, so a count taken a few edges early or
  late passes.
- A ``CONTROL`` clear in the same edge as a record count. The clear in
  ``config`` comes at an idle point.
