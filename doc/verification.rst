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

Every input sends one marker after each core reset, including the one at
start-up, because Interface ("Resets") makes every input discard up to its next
last marker.

Reference model
---------------

The model takes the port samples of each edge and has three parts.

- **Records.** A bin event is rebuilt from the beats as they were accepted, and
  the shower records follow Interface ("Cone sums") directly. Windows claim
  bins in arrival order with one claim map per event, and the sums are exact
  before they saturate.
- **Port-level model.** The bin streams' alignment and framing, the track input
  stage (tag boundaries, off-grid and excess tracks, markers) and the pairing
  of bin and track events by tag. It gives the records to expect, in order,
  and the value of every counter.
- **Cycle model of the read schedule.** Rules 1 to 9 of "Pipeline and schedule"
  run edge by edge from the accepted beats, the accepted track words and the
  record transfers. It predicts every batch load ``S``, every tile read and
  every batch's last read ``R``. The bench then holds each batch's record beats
  against ``R``.

Each ``MASK`` or ``THRESHOLD`` write makes a new configuration version. An event
may have used any version that was requested before its first beat was
accepted and is not older than the last one acknowledged by then. Its records
must all match one version, and never an older one than the event before it.
A write that a register port reset abandoned is never a candidate.

The cycle model stops predicting in four cases that the specification leaves
open, and picks up again at the next idle point (every record out, nothing
stored). Records are still checked in full meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - What the specification leaves open
   * - A batch load while the record memory is within three entries of
       2 x LANES free
     - Whether beats in the two-entry output stage count as used entries.
   * - Tags of bin and track events differ while the previous batch or the
       record memory would still hold a batch load
     - At which edge the older side is dropped (rule 5 names ``S``, but not
       which conditions of rule 6 it waits for).
   * - A dropped track event whose unread words end on a tag change
     - Whether the word with the new tag is read once or twice.
   * - A read meeting the write of a tile completed by the beat that makes
       an event bad
     - Whether that tile is written.

Only the stall run reaches one of these (the first case, after ``rec_ready``
returns with the record memory full).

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
   * - Beat ``k`` of a batch transfers at ``R + 7 + k``, and its last beat
       within ``8 + 2 x LANES`` of ``R``
     - every batch whose earlier beats are out by ``R + 6`` and that sees
       ``rec_ready`` high throughout
     - Plan, rule 9
   * - No beat before ``R + 7 + k``, and the record's track and tag equal to
       those of the scheduled batch
     - every beat
     - Plan, rules 6 and 9
   * - ``rec_valid`` and the beat held while ``rec_ready`` is low
     - every edge
     - Interface, "Conventions"
   * - Both bin streams start an event at the same edge with equal tags, a
       lone first beat only when its stream's tag is older, and never more
       than one tile apart
     - every beat
     - Interface, "Event tags and pairing"
   * - No transfer, ``bin*_ready``, ``trk_ready`` and ``rec_valid`` low, from
       the second edge after ``core_rst_n`` falls to the third after it rises
     - every core reset
     - Interface, "Resets"
   * - ``reg_ack`` rises only with ``reg_req``, stays high until it falls,
       holds ``reg_rdata``, stays low in a register port reset and does not
       rise for a request waiting on a core reset
     - every access
     - Interface, "Register port" and "Resets"
   * - Reads and ``CONTROL`` writes acknowledged within 8 ``reg_clk`` periods
     - every such access
     - Interface, "Register port"
   * - Counters equal to the model
     - end of every run, and after a clear
     - Interface, "Register map"
   * - ``STATUS`` is 3 when idle and 2 while a stored event waits for tracks
     - every run, ``reg_reset``
     - Interface, "Register map"
   * - ``INFO`` gives 4 to 9 lanes and ignores writes, unused addresses read 0,
       read-back of ``MASK`` and ``THRESHOLD``
     - ``config``, reset runs
     - Interface, "Register map"
   * - ``scan_out`` low
     - every edge
     - Interface, "Ports"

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
       between tracks.
     - O1, O2, O3
   * - ``test=directed``
     - ``rec_ready`` high. Track counts 1, LANES - 1, LANES + 1,
       2 x LANES + 1 and 4 x LANES - 1. An empty event, an event of off-grid
       tracks only, single-tile batches at both corners, a full batch followed
       by eight tracks on one centre touching four tiles, batches of one and
       two tracks right after full ones, tracks that arrive after their bins
       are complete, 4 x LANES + 3 tracks, a marker on an invalid word, saturating layer and weighted sums on one-sided masks,
       and energies one below, at and one above the thresholds. Tags wrap
       from 255 to 0.
     - O1, O4, L2, S4
   * - ``test=stall``
     - Seven full events at 648 cycles with ``rec_ready`` held low for three
       event periods, then five events with ``rec_ready`` low in 30% of the
       cycles.
     - L1, O2
   * - ``test=framing``
     - A missing ``trk_last`` on tracks that arrive after their bins are
       complete, an early ``bin0_last`` (at beat 200), a bin
       event without tracks, a track event without bins (12 tracks, so some
       are skipped unread), and ``bin0`` one event ahead of ``bin1``.
     - L3
   * - ``test=config``
     - Nine events at 648 cycles. ``THRESHOLD`` writes while an event is being
       written, ``MASK`` writes while events run, reads, writes to read-only
       and unused addresses, and a counter clear.
     - L5, S2
   * - ``test=core_reset``
     - A core reset with a configuration loaded, when ``bin0`` has finished
       an event and ``bin1`` is two beats short of it, with a register read
       waiting through it. ``bin1`` then ends its cut event and ``bin0`` sends
       no marker, so the streams must realign by tag. Then a core reset in
       mid-traffic, a read in the first ``reg_clk`` period after it, and the
       configuration loaded again while events flow.
     - L3, S1, S5
   * - ``test=reg_reset``
     - A register port reset in mid-traffic and a read in the first
       ``reg_clk`` period after it. Then a ``THRESHOLD`` write held by a
       stored event and abandoned by a register port reset, and the same
       write again on an empty block.
     - L5

Back-to-back reads of different tiles (O3) and the header fields (O4) are
checked in every run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Core cycles
     - Events paired
     - Records
     - Batches timed exactly
     - Wall time (s)
   * - workload
     - pass
     - 13,615
     - 10
     - 320
     - 40 of 40
     - 0.2
   * - random, seed 1
     - pass
     - 17,771
     - 20
     - 357
     - 0 of 51
     - 0.2
   * - random, seed 2
     - pass
     - 20,758
     - 20
     - 325
     - 2 of 47
     - 0.3
   * - directed
     - pass
     - 13,831
     - 17
     - 184
     - 30 of 30
     - 0.2
   * - stall
     - pass
     - 9,646
     - 12
     - 356
     - 4 of 31
     - 0.2
   * - framing
     - pass
     - 5,996
     - 6
     - 35
     - 7 of 7
     - 0.1
   * - config
     - pass
     - 18,622
     - 11
     - 124
     - 20 of 20
     - 0.2
   * - core_reset
     - pass
     - 26,068
     - 8
     - 167
     - 21 of 21
     - 0.2
   * - reg_reset
     - pass
     - 13,470
     - 8
     - 99
     - 13 of 13
     - 0.2

The nine runs take about 2 s together in the sign-off bench's two-state
simulator, and they also pass in the four-state simulator, where the random
streams differ. Batches that are not timed exactly met ``rec_ready`` low in
their window, or followed a batch that did. Their beats are still checked for
order, content and the earliest edge. The register reads took at most four
``reg_clk`` periods, and seven for the read that waited for the register port
to leave reset. The threshold writes issued while events ran waited up to 29
periods.

The checks were seen to fail. With the model broken in one rule at a time
(tile writes, the spacing of last reads, the load edge, the fetch edge, the
staging edge after a last bit and after a tag change, the event complete
edge, the threshold compare, the claim map and the sign of the eta weight),
at least one run failed for each of the ten variants.

.. list-table:: Figures of the workload run
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - ``event_cycles``
     - 648.00
     - at most 648
   * - ``batch_latency``
     - 22
     - at most 8 + 2 x ``lanes`` (24)
   * - ``lanes``
     - 8
     - 4 to 9
   * - ``tracks_per_event``
     - 32
     - at least 4 x ``lanes`` (32)
   * - ``traffic_start_ns``
     - 3980.6
     - first accepted beat (start of the busy window)
   * - ``traffic_end_ns``
     - 8508.0
     - last record (end of the busy window)

Readings of the specification
-----------------------------

Where Interface allows more than one reading, the bench takes the one below.
The RTL agrees with each.

- A core reset is asserted asynchronously at the pin but distributed by a
  register, and Interface does not say at which edge the ports go quiet. The
  RTL still shows ``trk_ready`` and ``bin*_ready`` high at the first edge after
  the one where the pin is first seen low, so the bench judges the ports from
  the second edge on. Anything accepted at the first two edges is lost with
  the reset. The same holds for ``reg_ack`` and ``reg_rst_n``.
- The reset at power-on is a core reset like any other, so the inputs discard
  up to their first marker.
- An early ``bin*_last`` ends its own stream's discard. The other stream
  discards up to its own next last marker.
- ``TRK_EXCESS`` counts valid on-grid tracks beyond the first 4 x LANES.
  The tests never mix off-grid tracks into an event with excess tracks, so the
  other reading is not exercised.

Not checked
-----------

- Counter saturation at 65535, and a ``CONTROL`` clear in the same edge as an
  increment.
- The exact load edge of a batch that waits for the last free record
  entries (see above).
- A tag change inside a bin event, and beat 384 without its marker.
- Tags that differ by exactly 128, which are neither older nor newer.
- Lane counts other than the default in sign-off, since the bench never
  overrides the parameter. A copy of the bench that instantiated 5 and 9 lanes
  passed the workload, directed, random, stall and framing runs.
- Test mode and scan, which the scan shift simulation covers.
