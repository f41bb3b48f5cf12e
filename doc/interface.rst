Interface
=========

tianguan-ccc has one core clock domain (``core_clk``), one register port domain
(``reg_clk``) and four test clock pins. Every data port is synchronous to one of
the two functional clocks. This page gives everything that is seen at the pins
and through the register port. Internal timing that a testbench needs to
predict tile reads is in the plan, section "Pipeline and schedule".

Conventions
-----------

An *edge* is a rising edge of ``core_clk`` unless another clock is named. A
transfer on a valid/ready port happens at an edge where ``valid`` and
``ready`` are both high just before the edge. While ``valid`` is high and
``ready`` is low, the source must hold ``valid`` and the data stable. The block
may look at a held word before it accepts it (the bin writer compares event
tags this way). Serial-number order is used for 8-bit event tags: tag ``a`` is
*older* than tag ``b`` when ``(b - a) mod 256`` lies in 1 to 127.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.443 GHz (0.693 ns). East edge, centre.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asserted asynchronously. East edge.
   * - ``bin0_valid``, ``bin0_ready``
     - in, out
     - 1, 1
     - core
     - Bin stream of layer group 0 (layers 0 to 5). West edge, upper half.
   * - ``bin0_data``
     - in
     - 384
     - core
     - One beat: three bin words of one tile row, phi order (bin word ``j`` in bits ``128j+127:128j``).
   * - ``bin0_last``
     - in
     - 1
     - core
     - Marks the last beat (beat 384) of an event.
   * - ``bin1_*``
     - 
     - 
     - core
     - Bin stream of layer group 1 (layers 6 to 11), as ``bin0_*``. West edge, lower half.
   * - ``trk_valid``, ``trk_ready``
     - in, out
     - 1, 1
     - core
     - Track stream. South edge.
   * - ``trk_data``
     - in
     - 64
     - core
     - One track word.
   * - ``trk_last``
     - in
     - 1
     - core
     - Marks the last track word of an event.
   * - ``rec_valid``, ``rec_ready``
     - out, in
     - 1, 1
     - core
     - Shower record stream, two beats per record. East edge.
   * - ``rec_data``
     - out
     - 128
     - core
     - One record beat.
   * - ``rec_last``
     - out
     - 1
     - core
     - High on the second beat of each record.
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz or slower, asynchronous to ``core_clk``. South edge.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low.
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - reg
     - Four-phase request and acknowledge.
   * - ``reg_we``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read. Held with ``reg_req``.
   * - ``reg_addr``
     - in
     - 12
     - reg
     - Word address. Held with ``reg_req``.
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data. Held with ``reg_req``.
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high after a read.
   * - ``scan_clk0`` to ``scan_clk3``
     - in
     - 1 each
     - 
     - Test clocks, 100 MHz, one per scan group. South edge.
   * - ``scan_en``
     - in
     - 1
     - test
     - Scan shift enable.
   * - ``test_mode``
     - in
     - 1
     - 
     - Test mode select, static. 0 in functional operation.
   * - ``scan_in``
     - in
     - 32
     - test
     - Scan chain inputs, chain ``c`` in scan group ``c / 8``.
   * - ``scan_out``
     - out
     - 32
     - test
     - Scan chain outputs, held low while ``test_mode`` is 0.

Words
-----

Bin word (128 bits, in a stream beat)
   Six 16-bit layer energies in bits 95:0. In group ``g`` the energy of layer
   ``6g + k`` is in bits ``16k+15:16k``. In the first bin word of every beat
   (bits 127:0 of the beat) bits 103:96 carry the event tag. All other bits
   are reserved and ignored.

Stream beat and event
   A beat holds the three bins of one tile row in phi order. Three beats make
   a tile (eta offsets 0, 1, 2 within the tile) and 384 beats make an event,
   tile by tile in tile order. The last beat carries ``bin*_last``. Tile ``t``
   covers eta rows ``3 * (t / 16)`` to ``3 * (t / 16) + 2`` and phi columns
   ``3 * (t mod 16)`` to ``3 * (t mod 16) + 2``. So beat ``b`` of an event holds
   eta row ``3 * (b / 48) + (b mod 3)`` and phi columns ``3 * ((b / 3) mod 16)``
   to ``3 * ((b / 3) mod 16) + 2``.

Track word (64 bits)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 4:0
        - eta row of the track at shower maximum (0 to 23 on the grid)
      * - 10:5
        - phi column (0 to 47 on the grid)
      * - 18:11
        - track identifier
      * - 26:19
        - event tag
      * - 27
        - valid
      * - 63:28
        - ignored

   Tracks of one event arrive in decreasing pT. An event with no track is one
   word with valid low and ``trk_last`` high.

Shower record (256 bits, two beats)
   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 7:0
        - track identifier
      * - 15:8
        - event tag
      * - 16k+31:16k+16
        - energy of layer ``k`` (k = 0 to 11), unsigned, saturating at 65535
      * - 231:208
        - eta-weighted sum, signed, saturating at -2^23 and 2^23-1
      * - 255:232
        - phi-weighted sum, signed, saturating as the eta sum

   Beat 0 carries bits 127:0 and beat 1 bits 255:128, with ``rec_last`` high.
   Beats are counted from the core reset, so ``rec_last`` is high on every
   second beat sent.

Cone sums
---------

For a track at (``eta_t``, ``phi_t``) the window holds the grid bins with
``|eta - eta_t| <= 2`` and ``|phi - phi_t| <= 2`` whose mask bit
``5 * (eta - eta_t + 2) + (phi - phi_t + 2)`` is set in the window table entry
of row ``eta_t``. A bin belongs to the first track, in arrival order within the
event, whose window holds it. Every bin has at most one owner, and earlier
batches of the same event take precedence. With ``E(bin, k)`` the energy of
layer ``k`` after the threshold (0 where the energy is below ``THRESHOLD[k]``,
else the energy) and ``T(bin)`` the sum of all twelve ``E(bin, k)``:

- layer sum ``k`` = sum of ``E(bin, k)`` over the bins owned by the track;
- eta sum = sum of ``T(bin) * (eta - eta_t)`` over the same bins;
- phi sum = sum of ``T(bin) * (phi - phi_t)`` over the same bins.

Each is computed exactly and then saturated to its field.

Tracks that take no lane
   A valid track with eta row 24 or more, or phi column 48 or more, is dropped
   and counted in ``TRK_OFFGRID``. Valid on-grid tracks beyond the first
   4 x LANES on-grid tracks of an event are dropped and counted in
   ``TRK_EXCESS``. Neither sends a record.
   Every other valid track gets exactly one record.

Event tags and pairing
----------------------

Both bin streams and the track stream carry an 8-bit event tag. The bin
streams are aligned on their tags at every event start: both streams hold
``ready`` low until each presents the first beat of its event. Equal tags
start the event on both streams at the same edge. Otherwise the stream whose
tag is older discards its whole event, up to and including its next last
marker, while the other stream waits, and the comparison repeats
(``BIN_RESYNC`` counts each discarded event). Two tags exactly 128 apart are
neither older nor newer; alignment then discards stream 1's event. Alignment
goes on while the bin store has no free half and while a configuration write
is pending, since a discarded event needs neither. When both streams show
first beats with equal tags at an edge ``E``, each having taken its previous
last marker before ``E``, and from ``E`` on a half of the bin store is free
and no configuration write is pending, both first beats transfer at
``E + 2``.

A stored bin event is paired with the track event of the same tag. When the
oldest stored bin event and the oldest track event carry different tags, the
older of the two is dropped and counted (``BIN_DROPPED`` or ``TRK_DROPPED``).
Records are sent only for paired events, in event order. When the tags are
exactly 128 apart the bin event is dropped. A dropped track event is skipped
to its end, and the first word of the next tag is taken at once as the start
of the next track event. A track event whose words were all invalid and
whose ``trk_last`` was lost stores nothing, so its bin event finds no partner
and is dropped by pairing.

Framing errors
   A bin event is bad when a last marker arrives before beat 384 on either
   stream, when beat 384 lacks its marker, or when a beat's tag differs from
   the tag of the event's first beat. Each stream that has not yet taken a
   last marker in the bad event then discards through its next one, the event
   is counted once in ``BIN_BAD`` and never read, and its tracks are later
   dropped by pairing.

   A track word whose tag differs from the current track event's tag ends
   that event before the word, as if the previous word had carried
   ``trk_last`` (counted in ``TRK_BOUNDARY``). So a lost ``trk_last`` costs no
   event. When that word is not stored (an off-grid track), the end takes
   effect when the next stored word (an on-grid track or a marker) arrives.
   Invalid words without ``trk_last`` are ignored, tag included.

Back-pressure
   ``rec_ready`` low fills the record memory (128 beats), then holds the start
   of batches, then the bin store halves, and then ``bin*_ready`` and
   ``trk_ready``. Nothing is dropped or reordered.

Register port
-------------

A request is four-phase on ``reg_clk``. The master sets ``reg_we``,
``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until
``reg_ack`` rises. For a read ``reg_rdata`` is valid from the ``reg_clk`` edge
at which ``reg_ack`` rises until ``reg_ack`` falls, and a write leaves
``reg_rdata`` as it was. The master then lowers ``reg_req``, and ``reg_ack``
falls at the first ``reg_clk`` edge at which ``reg_req`` is low. A new request
may start once ``reg_ack`` is low.

``reg_ack`` rises once for each request, at an edge at which ``reg_req`` is
high, after the core side has performed that request. It never rises while the
core is in reset, that is at an edge at which ``core_rst_n`` is low or before
the fifth ``reg_clk`` edge after ``core_rst_n`` rises. A read returns the value
that its register holds at the core edge at which the core side performs it,
which comes after ``reg_req`` rises.

A read, or a write other than to ``MASK`` and ``THRESHOLD``, that meets no
reset is acknowledged within 8 ``reg_clk`` periods of ``reg_req`` rising.

Addresses are word addresses. An address that is not in the map reads 0 and
ignores writes; it is still acknowledged. Read-only fields ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``INFO``
     - RO
     - LANES
     - Bits 3:0: number of cone lanes.
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - Bit 0: write 1 to clear every counter; reads 0.
   * - 0x002
     - ``STATUS``
     - RO
     - 1, 1
     - Bit 0: bin store empty (no event stored or being written). Bit 1: record path empty (every beat of the batches loaded so far has transferred).
   * - 0x010
     - ``EVENTS_DONE``
     - RO
     - 0
     - Paired events whose last batch has ended.
   * - 0x011
     - ``BIN_BAD``
     - RO
     - 0
     - Bin events with a framing error.
   * - 0x012
     - ``BIN_RESYNC``
     - RO
     - 0
     - Bin events discarded by the tag alignment of the two streams.
   * - 0x013
     - ``BIN_DROPPED``
     - RO
     - 0
     - Stored bin events dropped by pairing.
   * - 0x014
     - ``TRK_DROPPED``
     - RO
     - 0
     - Track events dropped by pairing.
   * - 0x015
     - ``TRK_OFFGRID``
     - RO
     - 0
     - Valid tracks off the grid.
   * - 0x016
     - ``TRK_EXCESS``
     - RO
     - 0
     - Valid on-grid tracks beyond the first 4 x LANES on-grid tracks of an event.
   * - 0x017
     - ``TRK_BOUNDARY``
     - RO
     - 0
     - Track events ended by a tag change instead of ``trk_last``.
   * - 0x018
     - ``RECORDS_SENT``
     - RO
     - 0
     - Shower records sent: records whose second beat (``rec_last``) has transferred on the record port, 32 bits, wrapping. Release 1.3 and later; in release 1.2 the address is not in the map.
   * - 0x100 + r
     - ``MASK[r]``
     - RW
     - 0x1FFFFFF
     - Window mask for tracks in eta row ``r`` (r = 0 to 23), bits 24:0.
   * - 0x200 + k
     - ``THRESHOLD[k]``
     - RW
     - 0
     - Energy threshold of layer ``k`` (k = 0 to 11), bits 15:0.

Bits outside a register's fields read 0 and ignore writes.

The eight counters from ``EVENTS_DONE`` to ``TRK_BOUNDARY`` are 16 bits
wide, start at 0 and stop at 65535, and a ``CONTROL`` clear sets them to 0.

``RECORDS_SENT`` is 32 bits wide and wraps from 2^32 - 1 to 0, which takes
about 96 s at full load (20 records per 648 cycles at five lanes). Only a core
reset clears it; a ``CONTROL`` clear leaves it as it is. Software can
therefore compare the difference between two reads with the count of the
board that takes the records, across clears of the error counters. A record
is counted one edge after its second beat transfers: the block registers the
transfer at that edge and the counter takes it at the next. A read returns
the count as it stands before the core edge at which the read completes (the
edge at which the core side sets its done flag), so it includes every record
whose second beat transferred two or more edges before that edge, and none
after it. All 32 bits come from that one edge.

Configuration writes
   A write to ``MASK`` or ``THRESHOLD`` applies to whole events. While it is
   pending the bin writer holds the start of the next event (``bin*_ready``
   low at its first beat). Once no event is stored or being written, the
   write takes effect and is acknowledged, and the bin streams resume. So
   every event is thresholded and windowed with one configuration: the events
   before the write use the old value and the events after it the new one. A
   write to ``CONTROL``, to a read-only or an unmapped address, and every
   read complete at once.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain, then distributed by a
register. The logic behind each leaves reset at the third edge of its own
clock after the pin rises. ``bin0_ready``, ``bin1_ready``, ``trk_ready`` and
``rec_valid`` fall as soon as ``core_rst_n`` falls, and ``reg_ack`` as soon as
``reg_rst_n`` falls, without waiting for a clock edge, so no transfer is taken
by logic in reset. They rise again no earlier than the fourth edge after the
pin rises, one edge after the logic behind them has left reset, so the first
transfer after a reset can happen at the fifth edge. An input that discards
after a core reset raises its ``ready`` at the fourth edge, so its first
transfer is at the fifth edge when its ``valid`` is high before that edge.

Each reset pin must stay low for at least 0.4 of a period of its clock. A
pulse that falls and rises between two edges resets the logic behind the pin
as a longer one does, and the edge after it is the first edge after the pin
rises.

Core reset alone
   Clears every core-side control register, the counters, the window table
   and the thresholds (to the reset values above) and empties the bin store,
   the track store and the record path. Software must load the configuration
   again before it resumes traffic. While the core is in reset,
   ``bin*_ready`` and ``trk_ready`` are low, ``rec_valid`` is low, and a
   register request is not acknowledged until the core has left reset.
   After the reset each input discards words up to and including its next
   last marker, because the reset may have cut an event. A source therefore
   sends one marker (a beat with ``bin*_last``, a track word with valid low
   and ``trk_last``) after a core reset, or loses its next event. Words and
   beats discarded after a core reset are counted in no counter.

Core reset during a register request
   The outcome depends on how far the request has gone when ``core_rst_n``
   falls, and not on the reset's length.

   - Before the core side has performed the request, or with the request
     raised while the core is in reset: the request waits, the core side
     performs it after the core has left reset, and ``reg_ack`` rises then.
   - After the core side has performed the request but before ``reg_ack`` has
     risen: the register port drops that answer, the core side performs the
     request again after the reset, and ``reg_ack`` rises once, then. A read
     returns the value after the reset, and a write takes effect again.
   - After ``reg_ack`` has risen: the request is complete. ``reg_ack`` stays
     high until ``reg_req`` falls, and the core side does not perform the
     request again.

   So a write acknowledged after the reset is in force after it, and a
   configuration write acknowledged before the reset is cleared by it, as is
   all configuration.

Register port reset alone
   Clears the register port's own logic, so ``reg_ack`` is low. The core, its
   configuration and its traffic carry on. A request in progress is abandoned
   by the core side when it sees the register port's request fall; a
   configuration write that had not taken effect by then never does. The
   next request waits until the core side has finished the one before.
   ``reg_req`` must be low while ``reg_rst_n`` is low.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Configuration write while events run
     - Held as above, so each event sees one configuration. The write waits for as long as stored events wait for their tracks or for ``rec_ready``.
   * - Bin streams out of step within an event
     - A stream that has completed one more tile than the other holds ``ready`` low until the other completes it. Either stream may lead.
   * - Bin streams on different events
     - Aligned by tag at the event start, the older event discarded.
   * - ``rec_ready`` low for long
     - Back-pressure as above, nothing lost.
   * - Event tag mismatch between bins and tracks
     - The older side's event is dropped and counted, the newer one is kept for the next comparison.
   * - Framing error on a bin stream
     - The event is bad on both streams and is never read.
   * - Register request during a core reset
     - Waits, then is performed after the reset, and ``reg_ack`` rises then. A configuration write completes on the empty block at once.
   * - Core reset after the core side has finished a request but before ``reg_req`` falls
     - If ``reg_ack`` has not risen, the request is performed again after the reset and acknowledged once, then. If it has risen, the request is complete: ``reg_ack`` stays high until ``reg_req`` falls, and the request is not performed again.
   * - Register port reset during a request
     - The request is abandoned unless it had completed.
   * - Two register requests
     - Cannot meet, since the port takes one request at a time.
   * - ``CONTROL`` clear while a counter increments
     - The clear wins in that edge.
   * - Read of ``RECORDS_SENT`` while records are sent
     - A record whose second beat transfers at edge T is counted at edge T + 1. A read that completes at edge R returns the records whose second beat transferred at edge R - 2 or earlier; a record at edge R - 1 or R shows in the next read.
   * - ``CONTROL`` clear and ``RECORDS_SENT``
     - ``RECORDS_SENT`` is not changed, and a record counted at the edge of the clear is kept.
   * - Core reset alone and ``RECORDS_SENT``
     - Cleared to 0 while the core is in reset, whatever the record port does in the reset's first edges. The first read after the reset returns the records sent since the reset ended, which is 0 when that read is the first access.
   * - Register port reset alone and ``RECORDS_SENT``
     - Not changed, and counting carries on, since the counter is on the core side.
