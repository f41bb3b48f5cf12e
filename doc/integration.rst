Integration
===========

``tianguan_ccc`` is one flat hard block of 216.594 um by 346.410 um (75,030
um2; frozen outline), long axis
north-south, with 21 SRAM macros inside. The ASIC carries six of them, one
per 60-degree phi sector. Each one takes bins from the unpacker on its west
edge and tracks from the track matcher across the die on its south edge, and
sends shower records to the record consumer on its east edge. A register master
loads its configuration through a slow, asynchronous port on the south edge.
The outline and pin positions given here are planning figures, and the LEF
view is the reference.

Neighbours
----------

The budget is the share of the clock period that the neighbour and the wiring
to it may use, as input delay into the block and as output delay out of it.
The block meets timing with the rest. Budgets count from the mean clock
arrival at the block's registers, and the port registers sit within 30 ps of
that mean, so the chip's tree should balance each neighbour's registers
against the block's registers, not against its clock pin. Every port is timed
with a BUFx4 driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 20 10 30 20 20

   * - Neighbour
     - Edge
     - Ports
     - Budget
     - Clock
   * - unpacker
     - west
     - ``bin0_*`` (upper half), ``bin1_*`` (lower half)
     - 40%, 277 ps
     - ``core_clk``
   * - track matcher
     - south
     - ``trk_*``
     - 50%, 347 ps
     - ``core_clk``
   * - record consumer
     - east
     - ``rec_*``
     - 45%, 312 ps
     - ``core_clk``
   * - register master
     - south
     - ``reg_*``
     - 50%, 5 ns
     - ``reg_clk``
   * - tester
     - south
     - ``scan_*``, ``test_mode``
     - 50%, 5 ns
     - test clock

Unpacker
~~~~~~~~

The unpacker abuts the west edge and drives two valid/ready streams, one per
layer group, with 387 pins each. An event is 384 beats on each stream in tile
order, with ``bin*_last`` on beat 384 and the event tag in bits 103:96 of
every beat. The two streams and the track stream must carry the same tag for
the same event, and tags count up from event to event, since the block
compares them in serial-number order modulo 256. The unpacker also duplicates
the bins that a neighbouring sector shares, because the block clips every
window at the edge of its own grid.

The block takes one event every 648 cycles. A stream that offers a beat in
every cycle fills an event in 384 cycles. Either stream may run ahead of the
other by up to one tile, and ``ready`` holds the leading stream beyond that.

Track matcher
~~~~~~~~~~~~~

The track matcher sends the tracks of each event in decreasing pT, with eta
row and phi column already propagated to shower maximum on the sector grid.
``trk_last`` marks the last word of an event. Every event needs at least one
word, so an event without tracks is sent as one word with the valid bit low
and ``trk_last`` high. At most 4 x LANES valid tracks of an event (32 at
eight lanes) get a record. Tracks beyond that and tracks off the grid are
dropped and counted. The matcher sits across the die, which is why its port
has the widest budget.

Record consumer
~~~~~~~~~~~~~~~

Each record is two 128-bit beats, with ``rec_last`` on the second. Records
come in event order, and within an event in the order of the tracks that got
a lane. The last record of a batch leaves within 8 + 2 x LANES cycles (24 at
eight lanes) of the batch's last tile read only while ``rec_ready`` is high,
so the consumer must hold ``rec_ready`` high to keep the trigger's fixed
latency. A longer stall is safe but costs latency. It fills the record memory
and then holds the bin and track streams, and nothing is dropped.

Register master
~~~~~~~~~~~~~~~

The register port runs on ``reg_clk`` (100 MHz), which is asynchronous to the
core, with a four-phase request and acknowledge. The master holds ``reg_we``,
``reg_addr`` and ``reg_wdata`` with ``reg_req`` until ``reg_ack`` rises, and
starts a new request only once ``reg_ack`` is low again. ``reg_req`` must be
low while ``reg_rst_n`` is low. The register map is in Interface, section
"Register port".

Resets
------

Both resets are active low and can be asserted asynchronously. The logic
behind each pin leaves reset at the third edge of its own clock after the pin
rises. The clocks must run during reset, because the reset reaches the logic
through registers. A power-on sequence is:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Action
   * - 1
     - Hold ``core_rst_n`` and ``reg_rst_n`` low with ``core_clk`` and ``reg_clk`` running, and ``reg_req`` low.
   * - 2
     - Release both resets, in either order.
   * - 3
     - Load the configuration as below. A request made before the core has left reset waits and then completes.
   * - 4
     - Have each source send its marker word (table below).
   * - 5
     - Start traffic.

A core reset clears the counters and restores the window table and the
thresholds to their reset values, so software must load them again after
every core reset. It also empties the bin store, the track store and the
record path. While the core is in reset, ``bin*_ready`` and ``trk_ready`` are
low and ``rec_valid`` is low. A core reset can fall between the two beats of
a record, so the consumer should drop a record whose second beat has not come
when the block is reset.

After a core reset each input discards words up to and including its next
last marker, because the reset may have cut an event. Each source should
therefore send one marker before its next event, after the power-on reset as
well. The marker is accepted once ``ready`` rises and its contents are not
used.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Source
     - Marker after a core reset
   * - unpacker, group 0
     - One beat with ``bin0_valid`` and ``bin0_last`` high.
   * - unpacker, group 1
     - One beat with ``bin1_valid`` and ``bin1_last`` high.
   * - track matcher
     - One word with ``trk_valid`` and ``trk_last`` high and the valid bit of the word (bit 27) low.

A source that sends no marker loses its next event. The event tags then
realign the block within that event, and the loss shows in ``BIN_RESYNC``,
``BIN_DROPPED`` or ``TRK_DROPPED``.

A register port reset alone leaves the core, its configuration and its
traffic running. A request in progress is abandoned, and a configuration
write that had not taken effect never does, so software must repeat it.

Configuration
-------------

The block needs the window table and the thresholds before traffic. On an
empty block every write takes effect at once, and each request takes about
three ``reg_clk`` periods, so the whole load takes about a microsecond.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Step
     - Access
     - Purpose
   * - 1
     - read ``INFO``
     - Bits 3:0 give LANES. At most 4 x LANES tracks of an event get a record.
   * - 2
     - write ``MASK[0]`` to ``MASK[23]``
     - Window mask for each eta row of the track. For a track at (``eta_t``, ``phi_t``), bit ``5 * (eta - eta_t + 2) + (phi - phi_t + 2)`` includes the bin at (``eta``, ``phi``).
   * - 3
     - write ``THRESHOLD[0]`` to ``THRESHOLD[11]``
     - Energy threshold per layer. Energies below it count as zero.
   * - 4
     - write ``CONTROL`` = 1
     - Clears every counter.

For example, ``0x1FFFFFF`` (the reset value) takes the whole 5x5 box, and
``0x739C0`` takes only the 3x3 bins around the track.

A ``MASK`` or ``THRESHOLD`` write during traffic is legal but stalls the
inputs. It is held until no event is stored or being written, and the bin
streams are held at the next event's first beat meanwhile. So the write waits
for as long as stored events wait for their tracks or for ``rec_ready``.
``STATUS`` bit 0 shows when the bin store is empty.

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` are tied low, the scan
clocks are ignored and ``scan_out`` stays low. In test, ``test_mode`` is held
high, and the 32 chains form four scan groups of eight. Chain ``c`` belongs to
group ``c / 8``, and group ``g`` shifts on ``scan_clk<g>``. The chains of the
``reg_clk`` domain shift on ``scan_clk3``.

The four shift clocks run at 100 MHz with their rising edges staggered by a
quarter period (0, 2.5, 5 and 7.5 ns), so the package supplies only a quarter
of the shift current at once. The tester drives ``scan_in`` and strobes
``scan_out`` of each group at 50% of that group's own shift clock. In capture
every group's clock mux selects ``scan_clk0``, so capture pulses are given on
``scan_clk0`` only and the other three pins are ignored.

``scan_en`` switches the group muxes, so it must change only in a test clock
period without pulses. A pattern runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Periods
     - ``scan_en``
     - Pulses
   * - shift, one per flop of the longest chain
     - 1
     - ``scan_clk0`` to ``scan_clk3``, staggered
   * - one
     - falls
     - none
   * - capture
     - 0
     - ``scan_clk0``
   * - one
     - rises
     - none
   * - shift out, and in for the next pattern
     - 1
     - ``scan_clk0`` to ``scan_clk3``, staggered

The chain lengths and their order come with the netlist (see Hand-off views).

Clocks and power
----------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Hookup
   * - ``core_clk``
     - Pin at the centre of the east edge, 1.443 GHz. The block is timed at SS (0.63 V, 100 C) and FF with 25 ps of setup and 8 ps of hold uncertainty and 5% OCV.
   * - ``reg_clk``
     - South edge, 100 MHz, asynchronous to ``core_clk``.
   * - ``scan_clk0`` to ``scan_clk3``
     - South edge, 100 MHz, used in test only.
   * - signal pins
     - West and east on M4 and M6, south on M5 and M7, about 1,125 in all. The block routes its signals on M1 to M7.
   * - supplies
     - VDD and VSS bumps on a 50 um grid in a checkerboard over the block, landing on its M8 and M9 mesh.

The ``core_clk`` pin is placed at the east edge so that the trunk to the
tree root, at the centre of the die, never crosses a bank row. The chip
should bring the core clock to that pin.

The block's static drop is held to 3% per rail at 1.25 times full-load
power, counted from the bumps. Any drop ahead of the bumps is outside that
figure. Full load is roughly 60 mW of standard cells and 69 mW of macros,
about 1.8 W/mm2. These are planning estimates, and the macro figures rest on
estimated SRAM power. Idle, with clocks running and no input, the standard
cells draw at most 15% of their full-load power, which the crate's cooling
budget assumes through beam gaps.

Hand-off views
--------------

``make views`` builds the views from the routed block and writes them into
the build folder (``build/``), outside the checkout. None of them is
committed. They come from the final layout (after the ECO), the one that
the sign-off passed in run signoff-2 (README, "Status"). Each Liberty
corner and each mode's SDC is written in a session of its own, since with
several corners loaded the fast view would get the slow clock-to-output and
hide hold misses at the chip level. ``make check-views`` checks them against
each other and against the layout: every view present, the LEF macro of the
die's size with the netlist's pins, one cell per Liberty corner with an arc
to every switching output and delays falling from SS to TT to FF, and each
mode's clocks and port delays.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - View
     - One per
     - Contents
   * - GDS
     - block
     - The layout. The PDK gives the 21 memories no layout, so they stand in it as empty cells under the macro names.
   * - LEF
     - block
     - Outline, pins and routing obstructions.
   * - Liberty
     - corner (SS, TT, FF)
     - Timing at the block's pins. Arcs through the memories are estimates, because the memories' own views are typical only and the block's timing through them carries a 10% derate.
   * - netlist
     - block
     - Scan-inserted Verilog, with a scan chain description that gives each chain's group, length, ``scan_in`` and ``scan_out``.
   * - SPEF
     - block
     - Parasitics of the routed block, for flat timing at the chip level.
   * - SDC
     - mode (func, shift, capture)
     - The block's clocks, port budgets and case settings for that mode.
