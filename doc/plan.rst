tianguan-ccc plan
=================

tianguan-ccc collects calorimeter energy around tracks for one 60-degree phi
sector of the endcap Level-1 trigger. The ASIC carries six of them. Every 648
cycles of the 1.443 GHz core clock (18 bunch crossings, 36 core cycles each) it
takes one event of 1,152 eta-phi bins in twelve layers, and up to 4 x LANES
tracks sorted by pT. Each track opens a 5x5-bin window, and the block sends one
shower record per track with the track's energy in each layer and its
energy-weighted eta and phi offsets. A bin inside several windows counts only
for the highest-pT track of the event. The design is one flat level,
``tianguan_ccc``, with 21 SRAM macros and ``LANES`` cone lanes. LANES is 5,
the count that comes nearest the planned 85,000 cells at the first synthesis
(89,058 cells, against 77,423 at four lanes and 123,307 at eight), so a sector
takes up to 20 tracks per event.

This page is the specification. The ports, words and registers are in
doc/interface.rst (Interface), the floorplan, power grid and clock tree in
doc/physical.rst (Physical design), and the review of the plan in
doc/design_review.rst (Design review).

Grid, tiles and banks
---------------------

The sector grid has 24 eta rows and 48 phi columns. A tile is 3x3 bins, so the
grid has 8 tile rows by 16 tile columns, 128 tiles in all, numbered row-major
(tile = 16 x tile row + tile column). Bin position ``p = 3 * (eta mod 3) + (phi
mod 3)`` selects the bank, so each tile puts exactly one bin into each of the
nine banks of a layer group, and a tile is read from all 18 banks in one cycle.

Each bank is a 256x128 single-port SRAM at address ``128 * half + tile``. The
two halves hold two events: one is written while the other is read.

The stored word holds the six thresholded energies of its group in bits 95:0
(layer ``6g + k`` in bits ``16k+15:16k``), the group total (sum of the six
thresholded energies, 19 bits) in bits 114:96 and zeros above. Thresholds and
totals are applied on the write side, because writes are not latency-critical
and the read path is.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Job
   * - bin writer
     - ``bin_writer``
     - Registers each beat at the west edge, aligns the streams on their tags, checks framing and steers each beat into the tile registers of its three banks. Commits a tile to all 18 banks once both groups have it.
   * - bank slice (18)
     - ``bank_slice``
     - One 256x128 SRAM. Write side: tile register, threshold stage, total stage. Read side: the 115-bit capture register.
   * - bank scheduler
     - ``bank_scheduler``
     - Owns the two halves, pairs bin and track events by tag, starts batches, finds the next touched tile and keeps the batch spacing.
   * - track store
     - ``track_store``
     - 64x64 1R1W memory used as a FIFO of tracks, and the staging register that holds the next batch.
   * - window and claim unit
     - ``window_claim``
     - Holds the lanes' windows, finds the owner of each bin of the tile being read and keeps the 1,152-bit claim map.
   * - cone lane (LANES)
     - ``cone_lane``
     - Two halves, one per layer group. Accumulates the owned energy per layer and the eta- and phi-weighted group totals.
   * - record writer
     - ``record_writer``
     - Copies the lane results out and sends two beats per track through an in-order FIFO on two 128x64 1R1W memories.
   * - register port
     - ``reg_port``, ``config_regs``
     - Request/acknowledge port on ``reg_clk``, and on the core side the window table, thresholds, control and counters.

Bin writer
~~~~~~~~~~

Each stream beat is registered at the west edge (the edge register) and moved
on the next edge into the tile registers of the three banks of its tile row.
A tile is *complete* when both streams have delivered its three beats, and it
is then committed to all 18 banks together. Within an event a stream may run
ahead of the other by up to one tile. At an event start both streams wait
until each shows its first beat, and their tags are compared before either is
accepted. The writer also needs a free half and no pending configuration
write to start an event. Framing and alignment follow Interface, section
"Event tags and pairing". After a core reset each stream discards beats up to
and including its next last marker.

Track store
~~~~~~~~~~~

The input stage counts the valid, on-grid tracks of each event and stores at
most 4 x LANES of them. A word with ``trk_last`` that is not stored as a track
(because it is invalid, off the grid or in excess) is stored as a *marker*
word with no track. Stored words keep the track's eta, phi, identifier, tag, a
valid bit and a last bit. An event boundary is a stored last bit, or a change
of tag between stored words. After a core reset the input stage discards
words up to and including the next ``trk_last``.

The fetcher reads stored words, one per edge, into the staging register,
which holds one batch: up to LANES tracks with the event's tag and a flag
that says whether the batch ends its event. Each staged track also gets the
tile rows and tile columns its window box touches, as two small masks, so that
the scheduler can form its tile set in one cycle.

Window and claim unit
~~~~~~~~~~~~~~~~~~~~~

At a batch load each lane takes its track's centre and the window mask of the
track's eta row. For the tile being read, the unit tests each of its nine bins
against every lane: inside the 5x5 box, mask bit set, lane valid, and bin not
yet claimed. The first such lane (lowest index, so highest pT) owns the bin,
and its eta and phi offsets (-2 to 2) go with the owner to the lanes. The bin
is then marked in the claim map, in the same edge, so a later read of the same
tile (in a later batch) sees it. The claim map is cleared when an event's first
batch is loaded. Claims follow the masks, never the energies.

Cone lane
~~~~~~~~~

Each lane has two halves, one beside each bank row. A half takes the nine
captured words of its group. For every bin that the lane owns it adds the six
energies into six layer accumulators, and the group total times the eta and
phi offsets into two weighted accumulators. The weight is a shift and a sign,
so no multiplier is needed. The nine inputs of each sum are reduced in a
carry-save tree over two stages, and the accumulators take the carry-save
result on the third. The first read of a batch loads the accumulators instead
of adding to them. A lane without a track owns no bin and sends no record.

Record writer
~~~~~~~~~~~~~

At the copy-out edge the record writer saturates the lanes' sums, adds the two
halves' weighted sums and keeps the results with the tracks' identifiers and
tags. It then sends two beats per valid lane, lane 0 first. Beats pass through
an in-order FIFO: the output register, a three-entry stage and the two 128x64
register files (the low and high halves of a beat). A beat bypasses the memory
while the memory is empty and the stage has room.

The memories' reads and writes are decided from registered state alone, so
``rec_ready`` reaches only the output register, the stage's read pointer and
the counts. A beat is written to the memory when the memory already holds one
or when the stage and a read in flight fill all three entries. A read is issued
while fewer than three beats are staged or arriving. A read takes two edges to
reach the stage, and while the memory holds beats the stage and the read in
flight always hold two or more, so the output register never waits on the
memory. A beat read out in the same cycle as a new beat is produced, and the
stage takes both. With ``rec_ready`` high no beat enters the memory, so a
batch's beats leave on consecutive edges as the schedule below gives them.

Pipeline and schedule
---------------------

The schedule below is exact. A testbench can predict from the port traffic
alone every tile read and the deadline of every batch, and it is expected to
do so. Edges are rising edges of ``core_clk``; a read is *launched* at edge
``E`` when the scheduler loads its address register at ``E``. The banks sample
it at ``E + 1``.

Read pipeline, for a read launched at edge ``E``:

.. list-table::
   :header-rows: 1
   :widths: 12 55 33

   * - Edge
     - What is registered
     - Where
   * - E + 1
     - address sampled; owners and offsets of the nine bins found; claim map updated
     - banks, window and claim unit
   * - E + 2
     - stored words captured (SRAM access 218 ps); owners delayed to match
     - bank slices, window and claim unit
   * - E + 3
     - broadcast, owner and weight select, first two compressor levels
     - lanes
   * - E + 4
     - remaining compressor levels, to carry-save form
     - lanes
   * - E + 5
     - accumulators
     - lanes
   * - E + 6
     - results copied out; first beat in the output register
     - lanes, record writer
   * - E + 7 + k
     - beat k transfers (``rec_ready`` high)
     - east port

Schedule rules:

1. **Tile writes.** A beat accepted at edge ``e`` is in the edge register after
   ``e``. Tile ``t`` is complete at edge ``C``, the edge at which the later of
   the two streams' third beats of ``t`` is accepted. All 18 banks sample the
   write of tile ``t`` at edge ``C + 4``. No read is sampled at that edge. A
   tile is not written if its event is bad by edge ``C``, including an error
   that arrives in a beat accepted at ``C``.
2. **Event complete.** A bin event is complete at the edge ``W`` at which its
   tile 127 is written (rule 1). A bad event is never complete; its half is
   released when both streams have ended it.
3. **Track store.** A track word accepted at edge ``e`` and stored is written
   to the memory at ``e + 1`` and can be read by a fetch read sampled at
   ``e + 2`` or later.
4. **Fetch.** The fetcher issues a read at each edge at which the staging is
   not full and an unread word is present (rule 3), in FIFO order. The word
   read at ``F`` is examined at ``F + 1``. It ends the batch if it is the
   LANES-th valid track, or carries a last bit (marker or track). A word whose
   tag differs from the tag of the batch's event ends the batch *before* it
   and stays in the memory. The staging is full from edge ``X + 1``, where
   ``X`` is the read edge of the word that ended the batch. Reads issued after
   ``X`` are discarded and repeated by the next fetch. The staging empties
   when its batch is loaded (rule 6), and the next fetch read can be sampled
   at the following edge.
5. **Pairing.** The first batch of an event needs the oldest complete bin event
   and a full staging. A drop happens at the first edge ``S`` at which, before
   ``S``, the previous batch has launched its last read at least one edge
   earlier (``S >= R + 2``), the oldest stored bin event is complete, the
   staging is full with the first batch of a track event, and the two tags
   differ. The older side is dropped at ``S``: a bin event releases its half,
   and a track event empties the staging and the fetcher skips the words of
   that track event that are still stored (reading them, one per edge, as in
   rule 4; there are none if the staged batch ended its event). A word of the
   next tag read while skipping is examined as the first word of the next
   track event, not read again. No load or drop follows at ``S + 1``.
6. **Batch load** happens at the first edge ``S`` at which all of these held
   before ``S``: the previous batch has launched its last read at least one
   edge earlier (``S >= R + 2`` for it); the event is complete (``S >= W + 1``); the staging is full; the
   tags are equal (first batch of an event); and, after the transfer at edge
   ``S - 1``, at most 128 - 2 x LANES beats of the batches loaded at or before
   ``S - 1`` are still to transfer at the east port (wherever they wait). Lanes 0 to ``n - 1`` take the ``n`` staged tracks in order.
   The pending tile set is the union of the valid tracks' 5x5 boxes, clipped to
   the grid (masks are not used here). The claim map is cleared if this is
   the event's first batch.
7. **Reads.** At each edge ``E >= S + 1`` with a pending tile, the scheduler
   launches the lowest-numbered pending tile and removes it from the set,
   unless the banks sample a write at ``E + 1`` (rule 1), or the tile is the
   last pending one and ``E < R' + 2 n'``. Here ``R'`` and ``n'`` are the last
   read and the track count of the most recent earlier batch with tracks.
   The batch's last read ``R`` is the launch edge of its last tile. A batch
   without tracks has no pending tile, reads nothing, sends nothing, and has
   ``R = S + 1``; it does not count as the most recent batch with tracks.
8. **Event end.** When the batch that ends its event has launched its last
   read, the event's half is released at ``R + 1`` and ``EVENTS_DONE`` counts
   it.
9. **Records.** Lane ``i`` of a batch with ``n`` tracks sends beats ``2i`` and
   ``2i + 1``. If no beat of an earlier batch is waiting at ``R + 6`` and
   ``rec_ready`` stays high, beat ``k`` is valid from edge ``R + 6 + k`` and
   transfers at edge ``R + 7 + k``. Otherwise the beats wait, in order.

Rule 7 keeps the last reads of batches with tracks at least ``2 n'`` edges
apart, which is the time the previous batch's beats need to leave. The last
beat of a batch then transfers at ``R + 6 + 2n``, at most ``6 + 2 x LANES`` (16)
edges after the last read, and the specification's bound is ``8 + 2 x LANES``
(18). The spacing only ever holds back a batch's last read, so a short batch
is measured from its real last read and cannot hide a late record.

Throughput
----------

At LANES = 5, per event:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - tile writes, both groups in the same cycle
     - 128
   * - tile reads: four batches of at most 5 x 9 = 45 tiles
     - 180 at most
   * - batch load gaps (two edges per batch, rule 6)
     - 8
   * - total, against 648
     - 316 at most
   * - if every batch read all 128 tiles
     - 648

The reads of one event fit in the 648 cycles even in the worst case, because
a batch never reads a tile twice. The writes of the next event share the banks
with these reads, and writes win, so the reads of an event can take up to
316 + 128 cycles, still inside one period.

A stream beat per cycle fills an event's 384 beats in 384 cycles. Event ``N``
is written while event ``N - 1`` is read, and event ``N + 1`` waits (ready low)
until ``N - 1``'s half is released. The full-load workload offers one event
every 648 cycles and must be taken at that rate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Words x bits
     - Use
     - Wrapper
   * - ``u_bank_g{0,1}_p{0..8}/u_sram`` (18)
     - fakeram_256x128
     - 256 x 128
     - bin store, single port
     - ``sram_256x128``
   * - ``u_track_store/u_track_mem``
     - fakeregfile_64x64
     - 64 x 64
     - track FIFO
     - ``rf_64x64``
   * - ``u_record_writer/u_record_mem0``, ``u_record_mem1``
     - fakeregfile_128x64
     - 128 x 64
     - record FIFO, low and high halves of a beat
     - ``rf_128x64``

The register files ship simulation models with other port names than their
LEF and Liberty views, so the testbench uses our own models in models/. The
Liberty views are typical only, so timing figures through the macros are
estimates and carry a 10% derate. The bank SRAM's read data is not defined
when its chip enable is low, so the capture register loads only after a read.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - 0.693 ns
     - func
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns
     - func
   * - ``shift_clk0`` to ``shift_clk3``
     - ``scan_clk0`` to ``scan_clk3``
     - 10 ns, edges at 0, 2.5, 5 and 7.5 ns
     - shift
   * - ``capture_clk``
     - ``scan_clk0``
     - 10 ns
     - capture

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - func
     - 0 (case)
     - 0 (case)
     - ``core_clk``, ``reg_clk``
   * - shift
     - 1 (case)
     - 1 (case)
     - ``shift_clk0`` to ``shift_clk3``, staggered, with no clock groups between them
   * - capture
     - 1 (case)
     - timed at 50% of ``capture_clk``
     - ``capture_clk``

Each scan group ``g`` has a clock mux at the root (wrapper ``clock_mux``). In
functional mode it passes ``core_clk``. In test mode it passes ``scan_clk<g>``
while ``scan_en`` is high and ``scan_clk0`` while ``scan_en`` is low, so a
capture pulse comes from one pin for every group and the groups cannot be
skewed by the tester. The ``reg_clk`` domain has its own mux, which passes
``scan_clk3`` in shift and ``scan_clk0`` in capture. The tester changes
``scan_en`` only in a test clock period without a pulse, one period before
capture and one after, so the mux never switches under a pulse.

Scan groups are contiguous regions with equal flop counts within 2%, and every
unit instance takes its group's clock. Each group holds eight of the 32
chains, with chain lengths within 5% of each other. No chain and no clock gate
crosses groups: a gated region that spans two groups has a gate in each.
Paths between groups that stay live in shift mode (into macros and clock gate
enables) are timed with the stagger. Clock gate test enables take ``scan_en``,
and SRAM enables are forced off while ``scan_en`` is high.

Resets
------

Both resets are asserted asynchronously at the pins, synchronized in their
own domain by a two-flop synchronizer and distributed as registered
synchronous resets, one register per unit. Datapath registers have no reset.
What each reset does alone is in Interface, section "Resets".

Clock gating
------------

Almost every register group sits behind a root clock gate whose enable is a
register loaded one cycle ahead, usually the valid bit of the stage before:
the tile, threshold, total and capture registers of each bank slice, the
select, compress and accumulate stages of each lane half, the window registers
and the owner pipeline, the claim map by tile row, the stream edge registers
(enabled by an accepted beat), the staging register, the lane result and
header registers, the record output stage and the configuration registers.
Every gate takes ``scan_en`` as its test enable. The macros' own clocks are
gated by their access enables, so an idle bank draws no clock power.

Control state that changes only on an event has a gate of its own, enabled by
that event in the same cycle, so it sees exactly the edges at which it can
change and keeps its timing cycle for cycle. Each enable includes the unit's
registered reset, so the synchronous reset still takes effect.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Enable
   * - configuration registers
     - each event counter (16 flops)
     - its increment while below the maximum, a counter clear, reset
   * - configuration registers
     - captured request (38)
     - synchronized request seen while idle
   * - configuration registers
     - request sequence and ``done`` (4)
     - synchronized request, or any state but idle, reset
   * - configuration registers
     - read data (32)
     - a read performed, reset
   * - register port
     - ``reg_rdata`` (32)
     - acknowledge rising, reset
   * - register port
     - held request (38)
     - a new request seen
   * - bank slice
     - ``threshold_valid``, ``write_valid``, ``read_sampled``
     - a commit or a read launch, or one of the three set, reset
   * - bin writer
     - stream rows and tiles (18)
     - an event start or an accepted beat, reset
   * - bin writer
     - event state and tag (19)
     - an event start or close, a framing error, a tile commit, reset
   * - bin writer
     - commit pipeline, commit address, written half and tag (23)
     - a tile commit, or one in the pipeline, reset
   * - bank scheduler
     - half tags (16)
     - an event written
   * - bank scheduler
     - halves and batch state (19)
     - an event written or finished, a bin drop, a batch load, the pending
       set's enable, spacing left, reset
   * - bank scheduler
     - read tile and address (15)
     - shares the pending set's gate
   * - track store
     - input filter state, input tag and write pointer (23)
     - a registered input word, reset
   * - track store
     - fetcher state, read, issued and consumed pointers, fetch tag (38)
     - a read issued or examined, a batch load or a track drop, reset

The scheduler's tile search is too deep to feed a gate's enable, so its
launch is not used as one. The pending set's registered enable already covers
every launch, because the pending set itself changes at each launch, and the
batch state and read address rely on that. The RTL flags a launch while that
enable is low.

The table counts flops of the synthesized netlist of commit 18367f3 at five
lanes, which adds the record writer's own gates to run event-gating-b (the
project's gating check, ``make check-gating``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Ungated
     - Behind gates
   * - cone lane halves (10)
     - 10,790
     - 20
     - 99.8%
   * - bank slices (18)
     - 7,002
     - 18
     - 99.7%
   * - record writer
     - 1,993
     - 10
     - 99.5%
   * - window and claim unit
     - 1,664
     - 3
     - 99.8%
   * - configuration registers
     - 998
     - 4
     - 99.6%
   * - bin writer
     - 694
     - 40
     - 94.2%
   * - track store
     - 311
     - 6
     - 98.1%
   * - bank scheduler
     - 187
     - 9
     - 95.2%
   * - register port and reset synchronizers
     - 79
     - 9
     - 88.6%
   * - total
     - 23,718
     - 119
     - 99.5%

The ungated flops are the reset distribution registers and the synchronizers,
the enables that other gates load a cycle ahead, and registers that take a
port or a pulse at every edge: the bin writer's stream modes, ready and view
registers and its commit and error strobes, the scheduler's load, drop and
read strobes, the track store's ready, input valid and error strobes, and the
lane stages' valid bits.

Configuration
-------------

The window table (24 masks of 25 bits) and the twelve thresholds are loaded
through the register port. Thresholds are used when a tile is written and
masks when a batch is loaded, so a write to either waits until no event is
stored or being written. The bin writer holds the next event's start while
such a write is pending (Interface, section "Register port").

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port passes ``reg_req`` on as its request once the core side has
lowered done from the request before, and holds the address, direction and
data from that edge. The request crosses into the core through a two-flop
synchronizer. The core side captures the held word when the synchronized
request rises, performs the access and raises a done flag, which crosses back
through a two-flop synchronizer. At the first ``reg_clk`` edge at which the
synchronized done is high while the request is pending, the port raises
``reg_ack``, loads ``reg_rdata`` for a read and withdraws the request, so each
done answers the request that is pending. ``reg_ack`` then stays high until
``reg_req`` falls. The core side lowers done when it sees the request fall.

The core reset reaches the port through a reset synchronizer of its own on
``reg_clk``. It clears the done synchronizer as soon as ``core_rst_n`` falls
and holds it until the second ``reg_clk`` edge after the pin rises. A done
that the port has not taken when the core goes into reset is dropped, and the
request, still pending, is performed again after the reset. An acknowledged
request is no longer pending, so the core side does not see it again. The
read data has no reset and changes only at the next read, so it is stable
whenever the port can load it. As for any asynchronous reset, a fall of
``core_rst_n`` within a flop's setup time of a ``reg_clk`` edge can act at
that edge or at the next.

A register port reset withdraws the request, and the core side abandons an
access that it has not performed. The done synchronizer is not cleared by it,
so the next request waits until the core side has finished the one before.
This relies on ``core_clk`` being much faster than ``reg_clk`` (1.443 GHz
against 100 MHz or slower), so that the core side sees a withdrawn request
long before a register port reset ends.

The core captures the request at the edge after its synchronized request
rises. A read, or a write other than to ``MASK`` and ``THRESHOLD``, is
performed and raises done at the next edge, so it completes at the fourth
core edge after the ``reg_clk`` edge that registers ``reg_req``, or at the
fifth when the first synchronizer flop resolves late.

Records counter (release 1.3)
-----------------------------

Release 1.3 adds one register, ``RECORDS_SENT`` (Interface, "Register
port"), and nothing else changes in the block's behaviour. Software compares
the difference between two reads with the count of the board that takes the
records, so a lost record shows even across clears of the error counters. At
full load the block sends 44.5 million records a second, which a 16-bit count
would pass within 1.5 ms, so the count is 32 bits wide and wraps after about
96 s.

The record writer registers a record's second beat transfer
(``rec_valid & rec_ready & rec_last``) in one flop on its ungated clock, so
``rec_ready`` reaches one D input and no gate's enable. The configuration
registers count that flop's pulse one edge later, in a 32-bit counter behind
a gate of its own that opens for the pulse or the registered reset, and the
read select takes the count as one more input. A ``CONTROL`` clear does not
reach it. The transfer flop is the one ungated flop that the change adds:
the configuration registers hold 1,030 flops (4 ungated) and the record
writer 1,994 (11 ungated), and 23,631 of 23,751 flops (99.49%) are behind
gates.

The change is made as an ECO on release 1.2's routed layout, whose RTL,
testbench, constraints and flow stay frozen. The RTL and testbench changes are
patches in ``eco/``, which the Makefile applies to copies. The patched RTL is
synthesized with the release's settings, and the cells it adds, with those of
the layout that they replace, are found by comparing the two syntheses
structurally (``eco/functional_patch.py``). The end points whose cones reach
a new register change: the 32 read data registers, beside the 33 new flops
and the counter's gate. Synthesis maps the read select anew, so its cones are
copied whole, and start nets are reused wherever the routed layout still
carries their structure. The layout's repair turned some nets round behind
inverter pairs while keeping their names, so a name alone is not enough.

``eco/patch.tcl`` then works on the routed database with every start cell
locked. It adds the cells in sites freed from fill, gives a start net with
less than 150 ps of setup slack a buffer of its own for the added loads (the
threshold registers feed both the read select and the bank slices'
compares), traces each new clock pin to its root mux and scan group, stitches
the 16 and 16 counter flops into two group 2 chains and the transfer flop into
a group 1 chain, and repairs and routes the touched nets. ``eco/repair.tcl``
repairs the extracted result once more. Both hold the start cells and every
net that no added cell touches, so that repair works on the patch's paths
alone.
``eco/test_modes.tcl`` then times the result in shift and in capture, each in
a session of its own, and puts buffers in front of every end of the patch
that has less than its hold margin there. An end is the patch's when an added
cell ends or starts it, or when its cell is one of the changed end points'
(the register port and the read data), whose places stayed. The margin is
7 ps, since this timer reads the register port's read data hold about 1 ps
better than the sign-off, or 20 ps from a port, since it counts port budgets
from one register for both corners. In capture this buffers the removal of
the register port's core reset synchronizer, whose clock arrives about 40 ps
after the mean of the groups' while ``core_rst_n`` counts from the mean with
a shortest delay of 0.
