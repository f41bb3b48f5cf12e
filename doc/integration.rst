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

Figures from the layout name their run (runs/). The layout is the final one
of release 1.2, which run signoff-5 built from a clean checkout of commit
7d757af and signed off, and which run release-4, release 1.2 (commit
269f04a), built again from a clean checkout and signed off with the same
figures. Releases 1.0 and 1.1 (runs release-2 and release-3) have layouts of
their own, with the figures of their records. The hand-off timing reports are written in the
sign-off's timer on the sign-off's extraction, and their worst slack of every
mode and corner is checked against the sign-off run's ("Hand-off set",
below).

Neighbours
----------

The budget is the share of the clock period that the neighbour and the wiring
to it may use, as input delay into the block and as output delay out of it.
The block meets timing with the rest. Budgets count from the mean clock
arrival at the block's registers, and the port registers sit within 30 ps of
that mean, so the chip's tree should balance each neighbour's registers
against the block's registers, not against its clock pin. Every port is timed
with a BUFx4 driver and a 5 fF load, and every minimum delay is 0.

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

Budgets by mode
~~~~~~~~~~~~~~~

The test modes reuse the functional ports, so each port has a budget in
every mode. In shift each port counts against the shift clock of the scan
group whose registers it meets. In capture every port counts against
``capture_clk`` on ``scan_clk0``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - Edge
     - Ports
     - func
     - shift
     - capture
   * - west
     - ``bin0_*``, ``bin1_*``
     - 277 ps, ``core_clk``
     - 5 ns, ``shift_clk0``
     - 5 ns
   * - east
     - ``rec_*``
     - 312 ps, ``core_clk``
     - 5 ns, ``shift_clk1``
     - 5 ns
   * - east
     - ``core_rst_n``
     - at most 693 ps to every register, no hold check
     - 5 ns, ``shift_clk1``
     - 5 ns
   * - south
     - ``trk_*``
     - 347 ps, ``core_clk``
     - 5 ns, ``shift_clk1``
     - 5 ns
   * - south
     - ``reg_*``
     - 5 ns, ``reg_clk``
     - 5 ns, ``shift_clk3``
     - 5 ns
   * - south
     - ``reg_rst_n``
     - at most 10 ns to every register, no hold check
     - 5 ns, ``shift_clk3``
     - 5 ns
   * - south
     - ``scan_in[8g+i]``, ``scan_out[8g+i]``
     - ``scan_in`` 347 ps against ``core_clk``, ``scan_out`` held low
     - 5 ns, ``shift_clk<g>``
     - 5 ns
   * - south
     - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1
     - ``test_mode`` held at 1, ``scan_en`` 5 ns
   * - south
     - ``scan_clk1`` to ``scan_clk3``
     - not used
     - clocks
     - data, 5 ns

In shift, ``rec_ready`` has no setup check against ``shift_clk3``, because
scan_en holds every flop on its scan input. The constraints of each mode come
with the views.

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
core, with a four-phase request and acknowledge on ``reg_clk`` edges:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until ``reg_ack`` rises.
2. For a read, ``reg_rdata`` is valid from the edge at which ``reg_ack``
   rises until ``reg_ack`` falls.
3. The master lowers ``reg_req``, and ``reg_ack`` falls at the first edge at
   which ``reg_req`` is low.
4. A new request may start once ``reg_ack`` is low.

``reg_ack`` rises once for each request and never while the core is in
reset. A read, or a write other than to ``MASK`` and ``THRESHOLD``, that meets
no reset is acknowledged within 8 ``reg_clk`` periods. A ``MASK`` or
``THRESHOLD`` write waits for the stored events, which is long during traffic
(see Configuration). Addresses are word addresses, an address outside the map
reads 0, ignores writes and is still acknowledged, and ``reg_req`` must be
low while ``reg_rst_n`` is low. The register map is in Interface, section
"Register port".

Inside the block the request and done flags cross between the two clocks
through two-flop synchronizers, while address, data and read data are held
by the handshake. The constraints bound every path between ``reg_clk`` and
``core_clk`` to one core period, so the port needs nothing from the chip's
tree beyond its own budget.

Resets
------

Both resets are active low and can be asserted asynchronously. The logic
behind each pin leaves reset at the third edge of its own clock after the pin
rises. The clocks must run during reset, because the reset reaches the logic
through registers. ``bin0_ready``, ``bin1_ready``, ``trk_ready`` and
``rec_valid`` fall as soon as ``core_rst_n`` falls, and ``reg_ack`` as soon
as ``reg_rst_n`` falls, without a clock edge. They rise again no earlier than
the fourth edge after the pin rises, so the first transfer can happen at the
fifth edge (Interface, section "Resets"). A power-on sequence is:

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

A core reset alone clears the counters and restores the window table and the
thresholds to their reset values, so software must load them again after
every core reset. It also empties the bin store, the track store and the
record path. While the core is in reset, ``bin*_ready`` and ``trk_ready`` are
low, ``rec_valid`` is low, and a register request is not acknowledged until
the core has left reset. A request that the core reset meets before its
``reg_ack`` has risen is performed after the reset, and a write then takes
effect after it. A request already acknowledged stays complete, and the reset
clears a configuration write with the rest (Interface, "Core reset during a
register request"). A core reset can fall between the two beats of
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

A register port reset alone clears only the port's own logic, so ``reg_ack``
is low. The core, its configuration and its traffic carry on. A request in
progress is abandoned by the core side when it sees the port's request fall,
and a configuration write that had not taken effect by then never does, so
software must repeat it.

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

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Clock pin
     - Hookup
   * - ``core_clk``
     - Pin at the centre of the east edge, 1.443 GHz. The block is timed at SS (0.63 V, 100 C) and FF with 25 ps of setup and 8 ps of hold uncertainty and 5% OCV.
   * - ``reg_clk``
     - South edge, 100 MHz, asynchronous to ``core_clk``.
   * - ``scan_clk0`` to ``scan_clk3``
     - South edge, 100 MHz, used in test only.

The ``core_clk`` pin is placed at the east edge so that the trunk to the
tree root, at the centre of the die, never crosses a bank row. The chip
should bring the core clock to that pin.

The insertion delay below runs from the clock pin to the clock pins of the
block's registers, midway between early and late arrival with the 5%
derates. The chip's tree balances against the mean. Spread is the largest
less the smallest insertion over all registers of the clock. The memories'
clock pins are tapped ahead of the registers on purpose, by up to 60 ps at
the bank SRAMs, and are left out. Each corner was timed in a session of its
own (``make check-clocks CLOCK_CORNERS='slow typical fast'`` on the layout of
run release-4).

.. list-table:: Insertion delay at the registers, mean (spread), ps
   :header-rows: 1
   :widths: 16 16 12 18 18 18

   * - Mode
     - Clock
     - Registers
     - SS
     - TT
     - FF
   * - func
     - ``core_clk``
     - 23,641
     - 359.9 (30.1)
     - 266.8 (19.9)
     - 214.3 (17.6)
   * - func
     - ``reg_clk``
     - 77
     - 360.8 (9.9)
     - 265.9 (8.5)
     - 211.2 (8.4)
   * - shift
     - ``shift_clk0``
     - 5,964
     - 422.4 (22.8)
     - 312.2 (14.9)
     - 250.9 (15.0)
   * - shift
     - ``shift_clk1``
     - 5,932
     - 414.7 (20.2)
     - 305.3 (15.9)
     - 244.2 (16.4)
   * - shift
     - ``shift_clk2``
     - 5,879
     - 427.5 (19.3)
     - 315.0 (16.8)
     - 251.5 (15.6)
   * - shift
     - ``shift_clk3``
     - 5,943
     - 408.5 (53.5)
     - 305.5 (42.3)
     - 247.7 (38.1)
   * - capture
     - ``capture_clk``
     - 23,718
     - 424.2 (30.0)
     - 313.4 (19.2)
     - 251.3 (18.2)

The test clocks pass the clock muxes, which the timer crosses on every input
whatever the select. For the shift and capture rows the report cuts the
muxes' unselected inputs, so that each register sees only the clock that its
mux passes in that mode. The register counts include the eight flops of the
reset, request and done synchronizers, which are in no chain. The register
port's 77 flops shift on ``scan_clk3``, whose tree reaches them about 40 ps
at SS (26 ps at FF) before group 3's own flops, so that row's spread is
wider; group 3 alone spreads 18.6 ps at SS and 14.8 ps at FF.

In capture ``scan_clk0`` reaches each scan group and the register port as
the functional clocks do, later by one common offset: 62.5 to 66.5 ps at SS
and 35.8 to 37.9 ps at FF for the four groups (56.3 and 36.3 ps for the
register port), so every capture path between groups has nearly the clock
skew of its functional twin (runs/2026-12-21-capture-clock-shape.rst).

Test
----

In functional operation ``test_mode`` and ``scan_en`` are tied low, the scan
clocks are ignored and ``scan_out`` stays low. In test, ``test_mode`` is held
high, and the 32 chains form four scan groups of eight. Chain ``c`` belongs to
group ``c / 8``, and group ``g`` shifts on ``scan_clk<g>``. The chains of the
``reg_clk`` domain shift on ``scan_clk3``. No chain crosses a group, so the
chains need no lock-up latches and have none.

The four shift clocks run at 100 MHz with their rising edges staggered by a
quarter period (0, 2.5, 5 and 7.5 ns), so the package supplies only a quarter
of the shift current at once. The tester drives ``scan_in`` and strobes
``scan_out`` of each group at 50% of that group's own shift clock. In capture
every group's clock mux selects ``scan_clk0``, so capture pulses are given on
``scan_clk0`` only and the other three pins are ignored.

``test_mode`` and ``scan_en`` switch the clock muxes, so they must change only
in a test clock period without pulses on any scan clock. ``test_mode`` is set
before the first pattern and kept. The capture constraints therefore set no
clock gating check at the selects of the four test clock muxes, where a timer
would otherwise infer one against ``scan_en`` (about -4.8 ns of hold). A
pattern runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Periods
     - ``scan_en``
     - Pulses
   * - shift, one per flop of the longest chain (746)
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

.. list-table:: Scan groups (traced on the final netlist)
   :header-rows: 1
   :widths: 10 16 14 14 20 26

   * - Group
     - Shift clock
     - Rising edge
     - Chains
     - Chain lengths
     - Flops
   * - 0
     - ``scan_clk0``
     - 0 ns
     - 0 to 7
     - 745 to 746
     - 5,964
   * - 1
     - ``scan_clk1``
     - 2.5 ns
     - 8 to 15
     - 741 to 742
     - 5,930
   * - 2
     - ``scan_clk2``
     - 5 ns
     - 16 to 23
     - 734 to 735
     - 5,877
   * - 3
     - ``scan_clk3``
     - 7.5 ns
     - 24 to 31
     - 742 to 743
     - 5,939

The scan flops have only an inverted output, so every link inverts. With the
buffers and inverters that repair put into the chains, ``scan_out[c]`` gives
the complement of the bit shifted in at ``scan_in[c]`` exactly when chain
``c`` is odd in length, and the chain description gives each flop's
inversion from ``scan_in`` and to ``scan_out``. The shift simulation of the
final netlist passes through every chain with the functional inputs changing
at random (scan-sim, in the own checks of run release-4).

Supplies and power
------------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Hookup
   * - signal pins
     - West and east on M4 and M6, south on M5 and M7, 1,125 in all. The block routes its signals on M2 to M7.
   * - supplies
     - VDD and VSS bumps with 16 um pads on a 50 um grid in a checkerboard over the block, landing on its M8 and M9 mesh. The LEF gives VDD and VSS as the M9 straps over the whole block, not as edge pins.

The bumps stand in six rows 50 um apart (y = 48.2 to 298.2 um) and four
columns, 12 for each rail. Each pad covers three M9 straps of its own net,
and the analyses feed the grid at four points along each of them. The power
grid step writes the feed points with the die (``build/floorplan/power_sources.toml``,
committed as ``signoff/power_sources.toml``), and these points are where the
chip's bumps must land.

The block's static drop is held to 3% per rail at 1.25 times full-load
power, counted from the bumps. Any drop ahead of the bumps is outside that
figure. The macros' views give no usable power, so the plan and the own
drop check add an estimate for each macro to its Liberty power: 3.5 mW for each 256x128
bank SRAM (18 of them, 63 mW) and 2 mW for each 1R1W register file (the track memory
and the two record memories, 6 mW), 69 mW in all. The sign-off's full-load
drop analysis counted 107.7 mW for the memories in its 137 mW (signoff-2),
more than these estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Value
     - Run
   * - static drop at 1.25 times full load (126.0 mW), VDD and VSS
     - 1.78% and 1.83% with each macro's current joined at its pins, 2.45% and 2.52% spread along them, at the corner banks
     - own checks in run release-4
   * - static drop at 1.25 times shift power (88.7 mW), VDD and VSS
     - 1.23% and 1.27% joined, 1.72% and 1.77% spread, at the corner banks
     - own checks in run release-4
   * - static drop at 1.25 times capture power (139.4 mW, all four groups in one quarter period, derived from shift), VDD and VSS
     - 1.88% and 1.77% joined, 2.13% and 2.19% spread, at the track memory on VDD, and on VSS at cells on the west edge (joined) and the south-west corner bank (spread); estimates
     - own checks in run release-4
   * - standard-cell power at full load and idle, TT
     - 20.187 mW and 2.896 mW (14.35%, limit 15%)
     - own checks in run release-4

Full load is the testbench's workload. Idle, with clocks running and no
input, the standard cells draw at most 15% of their full-load power, which
the crate's cooling budget assumes through beam gaps.

Hand-off set
------------

``make handoff`` writes the hand-off set into ``build/handoff/`` from the
layout after the ECO (``build/eco``), the final one. None
of it is committed. From a clean checkout it builds the whole flow first. On
a built layout most of its time goes to the nine timing sessions, one for
each mode and corner, which take about four and a half minutes and 2.4 GB
each and run side by side under ``make -j``. The GDS, the views and the
power, shift simulation and drop checks add about four minutes when they are
made again.
``HANDOFF_RUN=name`` names the run in the manifest. The GDS carries the time
it was written, so its hash changes whenever it is made again.

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - Files
     - One per
     - Contents
   * - ``tianguan_ccc.gds``
     - block
     - The layout. The PDK gives the 21 memories no layout, so they stand in it as empty cells under the macro names.
   * - ``tianguan_ccc.lef``
     - block
     - Outline, pins and routing obstructions.
   * - ``tianguan_ccc_<corner>.lib``
     - corner (SS, TT, FF)
     - Timing at the block's pins, each corner from a session of its own. Arcs through the memories are estimates, because the memories' own views are typical only and the block's timing through them carries a 10% derate.
   * - ``tianguan_ccc.v``
     - block
     - Scan-inserted netlist, without fill and tap cells.
   * - ``tianguan_ccc.spef``
     - block
     - Parasitics of the routed block. The kit has one set of extraction rules, so one extraction serves SS, TT and FF.
   * - ``tianguan_ccc_<mode>.sdc``
     - mode (func, shift, capture)
     - The block's clocks, port budgets and case settings for that mode.
   * - ``tianguan_ccc_scan_chains.txt``
     - block
     - Scan chains for the tester, in plain words (below).
   * - ``timing/<mode>/<corner>/``
     - mode and corner
     - ``summary.txt`` (worst setup and hold by clock, total negative slack, failing ends, electrical violations), ``setup.rpt`` and ``hold.rpt`` (the ten worst paths of each path group), ``clocks.txt`` (insertion delay and skew per clock).
   * - ``power/``
     - block
     - Power at full load and at idle, and the log of the check.
   * - ``scan/shift.log``
     - block
     - Result of the shift simulation.
   * - ``ir/``
     - as given
     - Static drop of each mode (``func``, ``shift``, ``capture``): the check's log, a report of each rail's worst drop and its place, and a map.
   * - ``MANIFEST``
     - set
     - Each file with its size, SHA-256, item, mode, corner and the script that wrote it, under the run name, the commit, ``git describe``, whether the tree was clean, and the layout's hash.

The chain description has one item a line, in words separated by blanks,
and ``#`` starts a comment. ``group`` lines give each group's shift clock,
its rising edge within the 10 ns period, the pulse width and when
``scan_in`` is driven and ``scan_out`` strobed after that edge. ``chain``
lines give the group, shift clock, ports, length, the number of lock-up
latches and whether the chain inverts. ``flop`` lines give chain, position,
instance and the flop's inversion from ``scan_in`` and to ``scan_out``.
Position 1 is next to ``scan_in``, so the first bit shifted in ends in the
last position. For example::

   group 1 shift_clock scan_clk1 rise 2.5 width 5.0 drive 5.0 strobe 5.0 chains 8-15 flops 5930
   chain 8 group 1 shift_clock scan_clk1 scan_in scan_in[8] scan_out scan_out[8] length 741 lockup_latches 0 inverted 1
   flop 8 1 u_record_writer.reset$_DFF_P_ 0 1

The description is traced on the final netlist, from each ``scan_out``
through the test mode gate, the buffers and inverters back to its
``scan_in``, and must agree with the order that the scan stitching wrote.

The timing reports are written in OpenROAD's timer on the DEF and the SPEF
of the final layout, the timer and extraction that the sign-off runs, so that
they read the sign-off's slack. Our earlier reports came from the router's
timer, which on release-3's layout read capture hold at FF 2.1 ps worse and
functional setup at SS 0.7 ps worse than the sign-off
(runs/2026-12-22-handoff-timing.rst). In release-4 every pair agreed to the
0.1 ps. After the sign-off command, ``make
release`` runs ``make compare-handoff-timing``, which reads the worst setup
and hold slack of every mode and corner from the summaries and from the
sign-off run's timing results. It fails if any pair is more than 0.5 ps
apart, if a mode or corner is missing on either side, or if the sign-off run
judged another DEF than the one the reports were written from. ``make
compare-handoff-timing-bad`` runs it on a copy whose capture hold at FF reads
1 ps better and which lacks the shift summary at TT, and it must fail on
exactly those two.

``make check-views`` checks the set: every view present, the LEF macro of
the die's size with the netlist's pins, one cell per Liberty corner with an
arc to every switching output and delays falling from SS to TT to FF, each
mode's clocks and port delays, a manifest that names the run given as
``HANDOFF_RUN``, lists every file with its size and hash and covers every item, the chain description against the
chains traced on the netlist, a summary, paths and insertion delays for
every mode and corner, the passing shift simulation and both power totals.
``make check-views-bad`` runs it on a copy with six faults, asking for
another run than the manifest names, and it must fail on exactly those.

Release 1.3: records counter
----------------------------

Release 1.3 adds the read-only register ``RECORDS_SENT`` at 0x018
(Interface, "Register port"). It counts the records whose second beat has
transferred, wraps at 2^32 and is cleared only by a core reset, so software
reads it twice and compares the difference with the record consumer's own
count over the same interval. A ``CONTROL`` clear leaves it as it is. Nothing
else changes at the ports: the outline, the pins (shapes, layers and order),
the port budgets and the supplies are release 1.2's, and so is every other
register.

The change is an ECO on release 1.2's routed layout, and no cell of release
1.2 moved. The cells that the change adds (804, with 141 buffers that keep
the added loads off start nets with little slack, and the repair's buffers)
stand in sites that held fill, and 673 cells of the old read select were
removed. Signal wiring changed on 3,628 nets, on M1 to M7, and the power grid
(M1 rails to M9 straps) is unchanged. The front-end layers change where cells
were added or removed, so the GDS must be taken whole, not as a metal-only
update.

Three scan chains grew. The 32 counter flops are in group 2, on chains 16
and 17 (735 to 751 flops each), and the transfer flop is in group 1, on chain
11 (742 to 743). Chains now hold 734 to 751 flops (2.3% apart) and groups
5,909 to 5,964 (0.9% apart). The chain description of release 1.3 replaces
release 1.2's, and test patterns must be generated again for the three
chains.

Register port repair
~~~~~~~~~~~~~~~~~~~~

Release 1.3 also repairs the register port handshake under a core reset
alone and the capture constraints of the hand-off set. Releases 1.0 to 1.2
carry these faults:

- A read whose answer the core side had given just before a core reset could
  be acknowledged while the core was in reset, with ``reg_rdata`` = 0.
- After a core reset that met a request before ``reg_req`` fell, the core side
  performed the request again and its second acknowledge could answer the
  master's next request before the core side had seen it.
- The capture constraints lacked the exception at the test clock muxes, so a
  timer that infers clock gating checks reported about -4.8 ns of capture
  hold at their selects.

Software for those releases should not make register requests around a core
reset, and should read ``reg_rdata`` only for a request raised after the last
core reset has ended. Their capture constraints need the exception above
added by the integrator.

The repair adds a reset synchronizer of ``core_rst_n`` on ``reg_clk`` inside
the register port. In shift its two flops are in group 3 and take
``scan_clk3``, while ``core_rst_n`` is budgeted against ``shift_clk1`` for the
core's own reset synchronizer in group 1. The two groups' edges are half a
period apart, so no tester window of half a period ends before both. Release
1.3's shift constraints therefore bound the pin's paths to these two flops to
one test period, as the functional constraints bound every reset path, and
keep their removal check. In capture the two reset pins have buffers in
front of them, added by the ECO for removal.

Known weaknesses and open items
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 45 20

   * - Item
     - Figure
     - Run
   * - Thin timing margins
     - functional setup +25.9 ps at SS, on a register path into the record writer, and hold +5.3 ps at least (capture, FF, at a record memory's write data; +6.0 ps in func and shift at FF), at the sign-off's slack check. Release 1.3 has the same setup and +5.2 ps of hold at the same place
     - release-4, eco1-slack-2
   * - Capture clock
     - the capture clock follows the functional clocks' shape, one common offset later for the four groups (62.5 to 66.5 ps at SS); the register port's capture offset is 6 to 10 ps shorter than the groups' at SS
     - release-4 (own clock check)
   * - Hold inside the block at the chip level
     - not yet timed flat with the chip; the block's smallest hold margin is +5.3 ps (capture, FF)
     - release-4
   * - Memory timing
     - the memories have typical views only, so every path through them carries a 10% derate and the Liberty arcs through them are estimates
     - signoff-2
   * - Timing model
     - the Liberty views leave out path exceptions with ``-through`` or ``-to``, so arcs of the register port crossing may be tighter than the block needs
     - handoff-1
   * - Memory power is estimated
     - 69 mW for the 21 macros by the planning estimates, 107.7 mW in the sign-off's power analysis; neither rests on a measured memory
     - signoff-2
   * - Drop at the macros
     - the fake macros do not model how current enters their pins, so the drop check judges both models. Release-3's layout read up to 3.76% with the current spread along the pins (a record memory in capture); release 1.2's grid holds every mode within 2.52% under both models, capture's figures resting on power derived from shift
     - release-3, release-4
   * - Single extraction
     - SS, TT and FF share one SPEF, since the kit has one rule set
     - handoff-1
   * - Equivalence
     - proved register by register against a reference that synthesis writes in the same run as the netlist, and in settled mode from the RTL read apart from synthesis, which can't pair registers by name (Verification, "Equivalence"); neither proof covers scan mode or glitches on clocks and resets
     - own checks in run release-4
   * - Mutants
     - two mutants of the RTL survive the sign-off's draw and a third survived an earlier one; none changes anything at the ports (Verification, "Coverage and mutants")
     - signoff-2, release-4
   * - Turnaround
     - the whole sign-off takes about one and three quarter hours on six cores, and a change to any flow setting reruns the flow from synthesis (about ten minutes)
     - signoff-5, release-4
