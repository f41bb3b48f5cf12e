Design review
=============

The plan was reviewed in two rounds of reading before any RTL was written.
Each round read only the requirements and the plan, and nothing of the work
that led to the plan. Concrete cases were worked through it step by step, and
only faults that could be shown with a failing case were reported.
Every fix below was taken into the specification before the RTL, and no
requirement was relaxed.

The first round looked at ordinary operation (O1 to O4), at limits, errors and
mode changes (L1 to L5) and at budgets (B1 to B5). The second round (S1 to S5)
read the revised plan. The fix column gives the fix as the specification now
states it, with the document and section that hold it. The last column names
the testbench run, sign-off check or flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - 19 tracks at eight lanes. The third batch holds three tracks, but 16
       beats were sent, and lanes 3 to 7 kept their old centres, read tiles
       and claimed bins.
     - high
     - Every lane carries its track's valid bit. A lane without a track reads
       nothing, claims nothing and sends no record, so a batch of ``n`` tracks
       sends ``2n`` beats (Plan, "Cone lane" and "Pipeline and schedule",
       rules 6 and 9).
     - Testbench runs ``test=random``, ``test=directed`` and ``test=sweep``, with track counts that are not multiples of LANES
       (1 and 4 x LANES - 1 included), records checked against the model.
   * - O2
     - ``rec_ready`` low for one cycle. Beat 4 went into the record memory
       while beat 5 bypassed it and left first, and ``rec_last`` marked the
       wrong beat. The register files read synchronously, so a stored beat
       could not leave in the cycle it was needed.
     - high
     - In-order FIFO. A beat bypasses the memory only while the memory is
       empty, and memory reads are issued ahead into a three-entry output
       stage (Plan, "Record writer").
     - Testbench runs ``test=random`` and ``test=stall``, with random ``rec_ready`` stalls, checking beat order
       and ``rec_last``.
   * - O3
     - An address present in cycle 0 is sampled at edge 1, so its data can
       only be captured at edge 2. Back-to-back reads paired the owners of
       tile T with the energies of tile T - 1.
     - medium
     - Read pipeline counted from the edge that launches the address (Plan,
       "Pipeline and schedule").
     - Schedule-predicting testbench, with back-to-back reads of different
       tiles in every run.
   * - O4
     - Sums filled 240 of the 256 record bits. With batch, lane and event
       fields in the header, 3 bits were left for the event number.
     - medium
     - The header holds the track identifier (8 bits) and the event tag
       (8 bits) (Interface, "Words", shower record).
     - Every testbench run checks every header field of every record.
   * - L1
     - ``rec_ready`` held low. At eight lanes the 128-beat record memory is
       full after about two events, and later lane results overwrote stored
       beats.
     - high
     - A batch is loaded only when 2 x LANES entries are free, counting the
       beats that loaded batches will still write. The stall then holds the
       bin store halves, ``bin*_ready`` and ``trk_ready`` (Plan, "Pipeline and
       schedule", rule 6, and Interface, "Event tags and pairing").
     - Testbench run ``test=stall``, holding ``rec_ready`` low for more than two event
       periods, checking that no record is lost or reordered.
   * - L2
     - An event with no tracks, or with only off-grid tracks, read no tile.
       Its half was never freed and both stream readies stayed low. Eta rows
       24 to 31 indexed past the mask table.
     - high
     - A batch without tracks reads nothing and ends at once. A half is
       released when its event's last batch has launched its last read. An
       empty event is one track word with valid low and ``trk_last``.
       Off-grid tracks take no lane and are counted in ``TRK_OFFGRID``
       (Plan, "Pipeline and schedule", rules 7 and 8, and Interface, "Words"
       and "Cone sums").
     - Testbench run ``test=directed``, with empty events, events of off-grid tracks only, and
       single-tile batches.
   * - L3
     - Bins and tracks were paired by order alone. A lost ``trk_last`` merged
       two track events, and every later event was read with the wrong
       tracks until a reset. A core reset in mid-event did the same.
     - high
     - An 8-bit event tag on every input. Bin and track events are paired by
       tag, and on a mismatch the older side is dropped and counted. A tag
       change in the track stream ends the track event. After a core reset
       each input discards up to and including its next last marker
       (Interface, "Event tags and pairing" and "Resets", and Plan, "Pipeline
       and schedule", rule 5).
     - Testbench runs ``test=framing`` and ``test=core_reset``, with a missing ``trk_last``, an early ``bin*_last``,
       mismatched tags and a core reset in mid-event.
   * - L4
     - The shared ``scan_en`` could change inside the shift stagger, untimed.
       Falling at 5 ns, it meets the edge of ``shift_clk2``, so group 2 races
       and group 3 loads functional data.
     - medium
     - ``scan_en`` changes only in a test clock period without pulses, one
       before capture and one after. Capture mode times ``scan_en`` as an
       input, and each group's scan pins are budgeted against that group's
       shift clock (Plan, "Clocks and modes").
     - Scan shift simulation (``make scan-sim``) using this protocol, with
       the functional inputs changing at random during shift, and sign-off
       timing in shift and capture mode on the final layout (run
       signoff-2: shift hold +3.2 ps, capture hold +0.9 ps at FF).
   * - L5
     - A threshold write landing between two batches of one event gave that
       event two configurations.
     - medium
     - The first fix (writes complete only while the scheduler is between
       events) was not enough, see S2. Configuration writes now apply to
       whole events (Interface, "Register port").
     - Testbench runs ``test=config`` and ``test=reg_reset``, with configuration writes during traffic, checking
       that each event uses one configuration.
   * - B1
     - The lane stage did not close at SS. Clock to Q 78 ps, four full-adder
       levels about 417 ps and setup 22 ps, with fanout and wire on top, left
       about -100 ps. The bank slice's group total failed at the same edge.
     - high
     - One more lane stage. Thresholds and group totals move to the write
       side and are stored in the word's spare bits. The last beat of a
       batch transfers at ``R + 6 + 2n``, two cycles inside the bound (Plan,
       "Grid, tiles and banks" and "Pipeline and schedule").
     - Setup timing at SS with scan flops, clock gates, OCV and
       uncertainty, on the placed trial netlist and then at sign-off.
   * - B2
     - A 45% output budget leaves no room for a 330 ps clock tree from a
       south clock pin.
     - medium
     - Taken in part. The budgets are not changed, because sign-off counts
       them from the mean clock arrival at the registers and the insertion
       delay cancels. A trunk from a south pin would cross 84 um of banks
       with no buffer, so ``core_clk`` enters at the centre of the east edge
       and the port registers sit within 30 ps of the mean arrival
       (Interface, "Ports", and Physical design).
     - Sign-off clock and constraint checks, and the project's port skew
       script.
   * - B3
     - With the lane halves as horizontal stripes, each layer's operands span
       the 191 um row. About 2,430 carry-save wires a group cross the centre
       line, where about 60 um of M4 and M6 give about 2,190 tracks.
     - high
     - Each group's lane halves sit side by side as blocks along the row, and
       the captured words run east-west across them, about 1,035 wires a
       group (Physical design).
     - Global-route congestion and overflow on the trial placement and on
       the first full flow run.
   * - B4
     - The stream edge registers (772), window registers (288) and group
       totals (342) had no clock gate, so at most 91.2% of flops were gated
       against the 92% target.
     - medium
     - Gates added for the stream edge registers, the window registers, the
       owner pipeline and the record output stage. The gated flops are
       listed per unit (Physical design).
     - The project's gated-flop script on the final netlist.
   * - B5
     - Scan groups by quadrant could not balance. The west quadrants hold the
       772 stream registers, so their chains were about 8% longer, and a
       gate spanning two quadrants could not be clocked by one group mux.
     - medium
     - Groups are assigned by unit so that their flop counts agree within
       2%. No chain and no clock gate crosses groups (Plan, "Clocks and
       modes").
     - CI check of group sizes (2%) and chain lengths (5%) on the
       scan-inserted netlist.
   * - S1
     - A core reset while ``bin0`` has finished event N and ``bin1`` is two
       beats short of it. Each stream then discards up to its own next last
       marker, so the writer joins N + 2 on ``bin0`` with N + 1 on ``bin1``,
       and the streams stay one event apart for good.
     - high
     - The bin streams are aligned on their tags at every event start. The
       stream whose event is older discards it, and ``BIN_RESYNC`` counts
       it (Interface, "Event tags and pairing").
     - Testbench run ``test=core_reset`` with this reset case, checking ``BIN_RESYNC`` and that
       the following events pair and send correct records.
   * - S2
     - A threshold write took effect in the middle of an event. The
       scheduler is between events while the next event is already being
       written, so part of that event was thresholded with the old value.
     - medium
     - ``MASK`` and ``THRESHOLD`` writes are held until no event is stored or
       being written, and the bin writer holds the next event's start
       meanwhile (Interface, "Register port", and Plan, "Configuration").
     - Testbench run ``test=config`` with ``MASK`` and ``THRESHOLD`` writes while events are
       written and read, checking each event against one configuration.
   * - S3
     - Capture hold between scan groups relied on four tester pins switching
       within picoseconds of each other.
     - high
     - In capture every group's clock mux takes ``scan_clk0``, and
       ``capture_clk`` is defined on ``scan_clk0`` alone (Plan, "Clocks and
       modes").
     - Testbench run ``test=test_clocks`` (the design clocked from
       ``scan_clk0`` in the capture configuration) and sign-off hold in
       capture mode at FF on the final layout (run signoff-2: +0.9 ps, after
       the ECO's capture round).
   * - S4
     - Short batches could miss the record deadline. This was hidden
       because the empty search at the end of a batch counted as its last
       read.
     - high
     - The spacing rule holds back only a batch's last real read, and the
       deadline counts from that read. Only a batch without tracks uses its
       empty search (Plan, "Pipeline and schedule", rule 7).
     - Testbench run ``test=directed`` (a full batch, then eight tracks on one
       centre touching four tiles, and batches of one and two tracks right
       after full ones), with the last read predicted from the port traffic
       and the deadline checked for every batch.
   * - S5
     - The plan did not say whether a core reset keeps the window table and
       the thresholds.
     - medium
     - A core reset restores their reset values (masks all ones, thresholds
       zero), and software loads them again (Interface, "Resets").
     - Testbench run ``test=core_reset`` with a core reset alone in mid-traffic and a register
       read in the first cycle after it ends, checking the reset values and
       the reload.

Release 1.2 changes
-------------------

The plan for release 1.2 (the record memories' enables off ``rec_ready``,
power and hold-buffer recovery, the macros' supply hookup) was read in the
same way against the requirements, the plan, the records of release 1.1 and
the locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The ``rec_ready`` change fails a run of the locked testbench and is
       listed as a miss. The sign-off's release bars allow nothing open, so
       the release cannot pass.
     - high
     - A change that the locked testbench rejects changes the block's
       behaviour at its ports and stays out of the release. The attempt is
       recorded in runs/.
     - Every run of the locked testbench in the sign-off's bench check.
   * - R2
     - The record port is timed to the edge. Sending every beat through one
       more register moves beat 0 by a cycle, and a two-entry stage read
       from registered occupancy leaves a one-cycle gap in ``rec_valid``
       after a stall. The memory write depends on ``rec_ready`` as well as
       the read.
     - high
     - Both memory enables are decided from registered state, with a
       three-entry stage that takes a read-out beat and a produced beat in
       the same cycle (Plan, "Record writer"). The port timing is unchanged.
     - Testbench runs ``stall`` and ``random`` (beat order, no gap while a
       beat waits), every run's schedule check; runs/2026-12-22-rec-ready.rst.
   * - R3
     - Spare flops with a tied clock are unconstrained endpoints, escape the
       idle check's clock walk, cost idle power on the tree and are absent
       from the synthesized netlist that the equivalence proof pairs.
     - medium
     - No spare cells in this release. They belong to a later metal-only
       change, planned with the frozen-database check.
     - Not applicable.
   * - R4
     - Gates halfway up the clock tree took 0.31 mW of idle power but added
       2,413 hold buffers, and smaller trunk buffers left hold misses of
       52 ps at FF.
     - medium
     - RTL gating of the flops that change only on an event, and the
       register files' gates on their taps, come first. Tree changes count
       their hold buffers against the hold-buffer aim.
     - The idle power check and the cell breakdown of the release run.
   * - R5
     - With each macro's current spread evenly over its pins, the worst drop
       is at a record memory in capture (3.77%), which already has a grid of
       its own, and grid changes there cost ``rec_ready`` setup 6.6 to
       12.7 ps.
     - medium
     - Hookup work after the ``rec_ready`` change, with each worst place
       diagnosed as hookup or neighbouring current. Capture figures are
       marked as estimates, since capture power is derived from shift.
     - The drop check under both macro models (``make check-ir``).

Release 1.3 change
------------------

The plan for release 1.3 (the ``RECORDS_SENT`` counter added to release
1.2's routed layout as a functional ECO) was read in the same way against the
requirements, the plan and the design at release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 35 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A 16-bit count that stops cannot show a lost record. At five lanes and
       full load the block sends 20 records per 648 cycles, 44.5 million a
       second, so a 16-bit counter stops after 1.47 ms. Clearing it often
       enough clears the eight error counters too, and records sent between a
       read and a clear look lost.
     - high
     - 32 bits, wrapping after about 96 s, cleared only by a core reset.
       Software compares the differences between reads (Interface, "Register
       port").
     - Testbench run ``config`` (unchanged across a ``CONTROL`` clear while
       the error counters clear) and ``core_reset``.
   * - E2
     - Saturation cannot be simulated: reaching 65,535 takes 3,277 events,
       far past the testbench's watchdog and the run budget that the mutant
       check repeats.
     - medium
     - With E1 nothing saturates. The testbench checks the count after the
       workload, bounds on reads in traffic, no change across a clear and 0
       after a core reset. The wrap rests on the width alone (Verification,
       "Not checked").
     - Every run's final read, the bounded reads in ``random`` and ``stall``,
       and the first access after each core reset.
   * - E3
     - The nearest clock leaf is almost always gated (99.5% of flops are
       behind gates). A transfer flop on the record writer's path clock holds
       1 after the last beat, so the counter counts every edge, and a counter
       gate on the table clock never counts.
     - high
     - Each new clock pin joins the net that the patched netlist gives it,
       found on a register or gate of the same unit and clock and traced to
       its root mux and scan group before routing.
     - The ECO's log (the traced clock of each new gate and flop), the
       equivalence proofs of the ECO's netlist and the testbench on it.
   * - E4
     - The configuration registers sit beside the track store (group 1),
       while the register port's flops are on group 3 chains. A new flop
       clocked in one group on another group's chain loses its bit in shift.
       32 flops on one chain of 746 break the 5% bound.
     - medium
     - Each new flop joins a chain of its own clock's group, at most 16 to a
       chain, and the chain description is written again.
     - The scan checks and the scan shift simulation on the ECO's layout.
   * - E5
     - Release 1.2's ECO stage resizes, removes and legalizes start cells, so
       on the ECO's layout it would move start cells and fail the frozen
       check.
     - high
     - The ECO repairs with steps of its own: start cells and the nets that
       no added cell touches are held, repair adds buffers and sizes added
       cells, and the frozen check runs on the database before routing as
       well as at the sign-off.
     - The sign-off's frozen check on the ECO's layout and on each round's
       database before routing.
   * - E6
     - A core reset that falls after the core side has answered a read but
       before the register port has taken the answer clears ``done`` and the
       read data under it. The port then acknowledges the read while the core
       is in reset, with ``reg_rdata`` = 0.
     - high
     - The core reset clears the port's done synchronizer at once, through a
       reset synchronizer on ``reg_clk``, so the port drops the answer and the
       core side performs the request again after the reset. The read data
       has no reset.
     - The testbench's register port runs under a core reset, with the fall
       swept in 100 ps steps across the done crossing and the acknowledge.
   * - E7
     - The core side performs a request again when it sees it after a core
       reset, and the port takes any done during a registered request as its
       answer. The rerun's done can answer the master's next request before
       the core side has seen it.
     - high
     - The port passes a request on only after ``done`` has fallen, withdraws
       it at the edge that takes its answer, and holds ``reg_ack`` until
       ``reg_req`` falls. An acknowledged request is no longer pending, so it
       is not performed again.
     - As E6, with a master that raises its next request as soon as it sees
       ``reg_ack`` low, and every acknowledge checked against its request.
   * - E8
     - The capture constraints handed off set no clock gating exception at
       the test clock muxes. A timer that infers clock gating checks reads
       about -4.8 ns of hold at their selects, which the scripts hid by
       adding the exception themselves.
     - medium
     - Release 1.3's capture constraints carry the exception, with the
       ``scan_en`` protocol as the reason, and the scripts time them as they
       are handed off.
     - The routed-design check and the hand-off timing reports on the
       ECO's layout, which add no exception of their own.
