Physical design
===============

tianguan-ccc is laid out flat, as one level, in ASAP7. The die stands on its
long axis, north to south, with the 18 bin-store SRAMs in two rows along the
north and south edges and the logic in the band between them. Bin streams
enter on the west edge, records leave on the east edge, and tracks, the
register port and the test pins come in on the south edge. Signals route on
M2 to M7 (M1 holds the cells' own pins and rails), and M8 and M9 carry only
the supply mesh under the bumps.

The outline is frozen in rows and sites (flow settings), so a change of the
netlist no longer moves the die, the macros or the bumps.

Die and core
------------

The core was sized once, from the netlist of the first full sign-off run,
for 56% utilization of the synthesized cells plus the macros, before scan,
taps, tie cells and repair buffers, at an aspect of 1.6. The core is the die
less a margin of 2.16 um (eight rows) on every side. The figures below are
those of that netlist (floorplan step of the sign-off layout).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized standard cells
     - 14,602 um2
   * - macros: 18 x fakeram_256x128, fakeregfile_64x64, 2 x fakeregfile_128x64
     - 26,077 um2 (18 x 1,404.5 + 234.1 + 2 x 280.9)
   * - core, 3,931 sites by 1,267 rows
     - 212.274 x 342.090 um, 72,617 um2
   * - die
     - 216.594 x 346.410 um, 75,030 um2
   * - utilization at the floorplan
     - 56.0%
   * - utilization of the final layout, with scan flops, clock tree, repair
       and hold buffers, taps and tie cells
     - 62%

Widths are rounded to the 0.054 um site and heights to the 0.27 um row.

Bands
-----

Each SRAM is 16.72 um wide and 84 um tall, with every pin on one long side:
read data in the lower 36.6 um, write data above it, then address and
control. The banks stand upright. Two neighbours face each other across a
channel, one mirrored (MY) beside one upright (R0), so a row is four pairs
and a ninth bank that faces a channel of its own. In the north band (group 0)
the read pins therefore sit at the bottom of each bank, toward the middle of
the die. The south band (group 1) is the north band mirrored about the x
axis, so its banks are R180 and MX and their read pins face north. Both rows
are flush with the west edge.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - north
     - 84 um and a 2 um halo
     - u_bank_g0_p0 to u_bank_g0_p8, west to east
   * - middle
     - 170.1 um
     - bank slices, lane halves, scheduler, window and claim unit, bin writer, track store, register port, record writer
   * - south
     - 84 um and a 2 um halo
     - u_bank_g1_p0 to u_bank_g1_p8, west to east

The channel width is what the core leaves beside the nine banks, shared by
the five channels: (212.274 - 9 x 16.72) / 5 = 12.36 um, or 12.336 um on the
0.048 um track. The floor is 8 um. A channel serves two banks, 2 x 267 = 534
pins, which leave on M4 and turn onto the vertical layers. M3, M5 and M7 give
27.8, 20.8 and 15.6 tracks a micron, so an 8 um channel holds about 510
vertical tracks and the rest must climb over the banks, which block only M1
to M4. At 12.336 um there are about 790 tracks, enough for every pin and
the supply straps; the sign-off layout routes with no router violation. A
narrower channel
would also leave a strip of rows at the end of each bank row, far from
everything, into which global placement drifts logic; one such strip cost
about 400 ps on a bank slice's total path in a trial. Channels are blocked
for placement, and rows in them are dropped, since a row piece under 14 um
gets no tap.

The track memory sits in the middle of the die just north of the south band,
beside the track pins. The two record memories stand on the east edge, one
above and one below its centre, with a 4 um gap between them for core_clk and
core_rst_n. Their west edge, where their pins are, stands on the vertical
M5 track grid; off it, the router left about 625 violations at their pins.
Every macro is found by its master and its instance path, never
by a fixed list of places.

Pins
----

Pins are placed by the layout tool within regions of their edge, on the
layers of that edge. The stream pins keep to the middle band, because the
banks block M4 in front of the north and south bands.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Span
     - Layers
   * - ``bin0_*``
     - 387
     - west
     - die centre to the north band
     - M4, M6
   * - ``bin1_*``
     - 387
     - west
     - south band to the die centre
     - M4, M6
   * - ``core_clk``, ``core_rst_n``
     - 2
     - east
     - within 2 um of the centre
     - M4, M6
   * - ``rec_*``
     - 131
     - east
     - the record memories' span and 10 um beyond
     - M4, M6
   * - ``trk_*``
     - 67
     - south
     - centre, 40 um
     - M5, M7
   * - ``reg_*``
     - 81
     - south
     - the 40 um east of the track pins
     - M5, M7
   * - ``scan_*``, ``test_mode``
     - 70
     - south
     - anywhere on the edge
     - M5, M7

Port budgets
------------

Port delays are shares of the clock of their port and count from the mean
clock arrival at the registers, so the tree's insertion delay cancels. What
the logic has inside is the period less the outside share and the 25 ps setup
uncertainty, before the flop's own setup time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Outside (ps)
     - Inside (ps)
   * - ``bin*``
     - core_clk, 693 ps
     - 40%
     - 277.2
     - 390.8
   * - ``rec_*``
     - core_clk
     - 45%
     - 311.9
     - 356.2
   * - ``trk_*``
     - core_clk
     - 50%
     - 346.5
     - 321.5
   * - ``reg_*``
     - reg_clk, 10,000 ps
     - 50%
     - 5,000
     - 4,975
   * - every port in shift and capture
     - test clock, 10,000 ps
     - 50%
     - 5,000
     - 4,975

Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 5 fF. The two
asynchronous resets and the register port crossing are bounded by
set_max_delay instead, as the constraints note.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pair pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over core and macros, which join them from their M4 pins
     - 0.12
     - 5.4
   * - M5 over the register files
     - extra vertical straps, from 1.5 um inside the west edge
     - 0.12
     - 1.8
   * - M6
     - horizontal straps, and one more pair along the core's south edge
     - 0.288
     - 10.8
   * - M6 over the record memories
     - horizontal straps in place of the core's, from 0.3 um inside the south edge
     - 0.288
     - 5.4
   * - M7
     - vertical straps
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh
     - 2.0
     - 6.25
   * - M9
     - vertical mesh, fed by the bumps
     - 2.0
     - 6.25

A pair is one VDD and one VSS strap. Bumps stand on a 50 um grid centred on
the die, VDD and VSS in a checkerboard: 4 columns by 6 rows, 12 bumps for
each rail. The M8 and M9 pair pitch divides the bump pitch eight times, and
the grid puts the middle of one pair under every bump column and row, so a
16 um bump pad covers three M9 straps of its own net. The power grid step
writes the feed points, four along each of those straps under every pad, as
``sources.VDD`` and ``sources.VSS`` for the sign-off configuration's [power]
table, to ``build/floorplan/power_sources.toml``. They move with the die.

The kit's via arrays break the cut spacing above M6, so M6 to M7 vias have a
cut pitch of 0.078 um and M8 to M9 vias one of 0.114 um.

The pitches follow from the drop budget. The limit is 2.4% of 0.7 V at the
workload's power, 16.8 mV. Full load is about 60 mW of standard cells and
69 mW of macros, so 86 mA of cell current spread over some 44,000 um2 of
rows, about 1.9 uA/um2, and 2.2 uA/um2 over the whole core with the macros.
With the kit's wire resistance (M1 and M2 together 27.9 ohm/um at rail width,
M5 3.9 ohm/um, M6 1.3 ohm/um, M7 0.74 ohm/um at the widths above), a wire fed
from both ends drops I R L^2 / 8 between feeds, with I and R the current it
collects and its resistance per micron:

.. list-table::
   :header-rows: 1

   * - Layer
     - Current per um
     - Span between feeds
     - Drop
   * - M1 and M2 rail
     - 1.0 uA (0.54 um of rows)
     - 5.4 um (M5)
     - 0.1 mV
   * - M5 strap
     - 10.3 uA (5.4 um)
     - 10.8 um (M6)
     - 0.6 mV
   * - M6 strap
     - 20.5 uA (10.8 um)
     - 10.8 um (M7)
     - 0.4 mV
   * - M7 strap
     - 20.5 uA (10.8 um)
     - 6.25 um (M8)
     - 0.1 mV

The top mesh does most of the work. M9 is thin (0.4 ohm a square), and each
rail has its straps at 2.0 um in every 6.25 um, so it acts as a sheet of
1.25 ohm a square in each direction. A bump feeds the 6,000 um2 around it,
about 13 mA. Spreading from a 16 um pad to the 44 um radius of that area
drops I Rs (ln(b/a) - 1/2) / 2 pi, about 3.1 mV. The whole stack then drops
about 4.6 mV, under a third of the limit, which leaves room for the denser
current under the macros and at the clock root. The straps were 1.6 um wide
(1.56 ohm a square) until the corner banks read over 3% with their current
spread along their pins. 2.0 um is the widest M8 that the kit allows, and
straps over 1 um wide need 1 um to their neighbours, so a pair is 2.0,
1.125 and 2.0 um with 1.125 um to the next. Width and spacing still add up
to half the pitch, so the pairs' midpoints and the feed points are where
they were. A solve of an earlier
placement with the layout tool's grid analysis, at 0.7 V, 200 mW in all (an
activity of 0.2 on every net, so about half again the planned load) and the
macro powers above, gave 7 to 10 mV over most of the die. Its peaks, up to
62 mV, sit at the root clock muxes and clock gates, which drive their whole
clock nets alone until the tree is built. Sign-off judges the drop after
routing, on the workload's own power.

The macros join the grid only through the M5 straps that cross their M4
supply pins. A bank (16.72 um wide) gets three or four pairs of the core's,
with 327 to 440 vias for each rail. A register file is 8.36 um wide and gets
one pair, so all of the track memory's current went through one strap and 18
vias (44 on each record memory). That made the track memory the worst point
of VDD in every mode, and in capture it missed the limit (3.59% on VDD,
3.45% on VSS, run ir-signoff-2). The register files therefore have a grid of
their own, with pairs at a third of the core's pitch. The first pair stands
1.5 um inside the west edge, which leaves the tracks to the signal pins
free, and the grid has no halo, so the core's straps beside the memories
keep their vias to the rails (the default halo had removed 23 via stacks next
to the track memory). Each register file now has four pairs, 72 vias on the
track memory's VDD and 176 on each record memory's.

Those M5 straps end at the memory's outline and reach the core's M6 only
where it crosses the memory. On the core's pitch the south 10.3 um of
``u_record_mem0`` lay below its lowest M6 crossing, so a third of its current
ran down thin M5 straps fed from one end. In capture (power derived from
shift), with the current spread along the pins, that alone took 8.8 of its
21.1 mV (3.77%, run macro-drop-0). The record memories therefore carry M6
pairs of their own at half the core's pitch, the first 0.3 um inside the
south edge, joined to the core's M7 pair that crosses each of them. They
take the place of the core's M6 over the memories, 7 pairs instead of 3 in
the 33.6 um height, and stop 1.4 um short of the west edge, where the pins
are. The 66 signal wires that
crossed ``u_record_mem0`` on M6 in release-3 still have over 400 tracks. A
record memory must lie under an M7 pair of the core, or the grid check of
the power grid step finds its straps unconnected. The track memory keeps
the core's M6, since the group 1 bank slices' wires pass it on M6.

The corner banks are another case. ``u_bank_g1_p0`` sits in the south-west
corner of the die, about 100 um from the nearest VSS bumps, and at full load
14.1 of its 18.3 mV (3.28% with the current spread, run macro-drop-0) were
already on the M8 and M9 mesh above it, mostly the south bank row's own
current. Of the 4.2 mV left, 2.1 mV lay on the M5 straps below the core's
first M6 pair, which is 5.4 um above the core's south edge. The wider mesh
above takes the first part down, and one more M6 pair along the core's
south edge (0.2 um above it) the second. The north edge needs no such pair,
since the last pair of the pitch lies within 2 um of it. Neither change
touches the banks' M5 or their channels, and M8 and M9 carry no signals.

The drop depends on how a macro's current enters its pins. The fake macros
have no internal grid, and our grid analysis spreads each macro's current
evenly along its M4 supply pins (a node every 0.243 um), while the
sign-off's joins all of a macro's supply pins in one node. A real memory
lies somewhere between the two, so ``make check-ir`` judges both against
the limit and names the worst place of each. On release-3's layout the two
differ by 5 to 9 mV at the worst macro, and by less than 0.7 mV at 99% of
the standard cells.

.. list-table:: Worst static drop at 1.25 times each mode's power, pins joined / current spread (%), limit 3
   :header-rows: 1

   * - Mode, rail
     - Release-3
     - Run macro-drop-2
   * - func, VDD
     - 2.13 / 2.99
     - 1.77 / 2.45
   * - func, VSS
     - 2.20 / **3.27**
     - 2.00 / 2.52
   * - shift, VDD
     - 1.46 / 2.26
     - 1.23 / 1.72
   * - shift, VSS
     - 1.52 / 2.30
     - 1.27 / 1.78
   * - capture, VDD (power derived from shift)
     - 2.28 / **3.76**
     - 1.88 / 2.13
   * - capture, VSS (power derived from shift)
     - 2.30 / 2.84
     - 1.72 / 2.20

Run macro-drop-2 has the grid above and the RTL with the cone lanes' stage
gating, whose standard cells draw 20.8 mW at full load against 29.4 mW in
release-3, so part of its functional gain is the RTL's. On release-3's own
layout the grid alone brings func VSS to 2.79% and capture VDD to 2.34%
(power derived from shift) with the current spread (run record "Drop at the macros under both
models").

Functional power is the full-load workload's activity (standard cells
30.1 mW) with each macro at its Liberty power plus the estimate of the
limits file (3.5 mW for a bank, 2 mW for a register file), as the sign-off
adds them. Shift takes the scan shift simulation's activity averaged over
the 10 ns test period. A capture pulse reaches all four groups at once,
where shift staggers them by a quarter period. Every cell and macro then
spends the energy of a whole shift period within one quarter, so capture
takes four times the switching and internal power of the shift activity,
with leakage and the estimates unchanged. That also bounds any quarter of a
shift period.

Clocks and gating
-----------------

core_clk enters at the middle of the east edge, between the record memories,
so its trunk to the root at the middle of the die crosses no bank row. The
RTL builds the root from clock_mux cells, which give each scan group core_clk
or its test clock and give the register port reg_clk or a test clock. The
layout keeps these cells as the RTL chose them. The tree is built
after placement, so timing here takes the clocks as ideal.

The tree script (flow/cts.tcl) builds each group's register tree a few
buffers after its root mux and hangs the macros' clock pins on it afterwards,
each through a buffer at the rows nearest the pin and a feed buffer on the
tree net that brings it nearest its lead (60 ps ahead of its registers for a
bank SRAM, none for a register file). A bank SRAM's own clock gate sits on
that tap, ahead of the feed buffer and the long wire up the macro's side, so
the wire rests between accesses; the register files keep their gates at the
macro, since their enables come from ``rec_ready`` with little slack. In
capture ``scan_clk0`` reaches every group and the register port, group 0
straight into its root mux and the others through a test mux first, and
their registers exchange data over the paths of functional mode. So the
capture clock is made to reach each of them as the functional clocks do,
later by one offset common to all: the register port's stages below its
root mux first set reg_clk's mean to core_clk's, then each branch's test
clock input takes delay stages, chosen among six buffers for the least error
at the worse corner, until its capture mean lies that offset after its
functional mean at SS and FF. Every capture path between groups then has
the clock skew of its functional twin, whose hold the repair after global
routing meets. The functional clocks do not pass these stages, and the stages and
the capture clock's buffers and nets are kept from the repair. On the
routed layout the capture-minus-functional offsets of the four groups lie
within 2.5 ps at SS and 1.5 ps at FF (runs/2026-12-21-capture-clock-shape.rst).
In shift the constraints cut the unselected ``scan_clk0`` input of the test
muxes, whose AO22 arcs carry no select condition, so that each group is timed
on its own scan clock alone. ``make check-clocks`` reports every mode: in
shift each scan clock's insertion delay and skew in its group and the
stagger between groups at the registers, in capture the capture clock per
group (runs/2026-12-21-closure.rst).

The RTL instantiates 141 clock gates (ICGx2), each with scan_en on its test
enable, and synthesis keeps every one of them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers behind them
   * - bank slice (18)
     - 4 each, 72
     - tile, threshold, total and capture registers
   * - cone lane half (16)
     - 3 each, 48
     - select, compressor and accumulator stages
   * - window and claim unit
     - 11
     - windows, matches, owners, and the claim map by tile row (8)
   * - record writer
     - 4
     - headers, queue, result copies and output stage
   * - bin writer
     - 2
     - the two streams' edge registers
   * - track store
     - 2
     - input stage and staging slots
   * - bank scheduler
     - 1
     - pending tile set
   * - configuration registers
     - 1
     - window table and thresholds

Scan
----

After the floorplan every flop with a scan twin becomes that scan flop of the
same size and threshold: DFFHQNx1 to x3 become SDFHx1 to x3, and DFFLQN would
become SDFL. ASAP7's scan flops have QN only, like the flops they replace, so
the swap keeps each register's polarity and name. 31,183 flops are swapped.
The eight flops of the reset and crossing synchronizers have an asynchronous
reset, which no scan flop has, and stay plain. SE goes to scan_en, which
placement buffers into a tree. SI is tied low, one tie cell per flop, until
the chains are stitched by location after a first global placement.

Each group's flops are split by location into eight compact parts of equal
size, one per chain, and each part is ordered as a serpentine. Within a part
the flops of one clock gate then follow one another, in the serpentine's
order, and the gates come in the order of their flops' mean place along it.
A link between two gates carries the skew between their subtrees, which
hold repair must pad, while a link inside one gate almost never needs a
buffer: on the release-3 layout 6,077 of the 8,625 links between gates had
hold buffers, and 64 of the 14,749 links inside a gate. With the gates kept
together a chain crosses between gates about 15 times
(runs/2026-12-22-hold-recovery.rst). No chain starts at a register port
flop, since scan_in counts from core_clk and its link into a reg_clk flop
falls under the crossing bound of one core period.

Hold repair
-----------

Hold is repaired on routed parasitics only. The tree stage repairs setup
alone, because placement estimates put the macros' long clock wires at about
twice their routed delay. The routing stage repairs hold on the global
routes' parasitics to 5 ps, with scan_en free so that shift paths are
covered. The bin streams' data is left out there: it runs straight into the
bin writer's edge registers, whose gated clock comes about 30 ps after the
mean arrival that the input delays count from, and the repair on global
routes gave those paths about twice the delay they need. The ECO then works
on extraction to 6 ps (9 ps on paths from input ports) in every mode, which
leaves at least 5 ps at the sign-off, and pads the stream data there.

Placement
---------

Synthesis builds for 93% of the period, because placement read the deepest
paths (the bank slices' group totals and the rec_ready path) 50 to 90 ps
slower than the synthesis estimate did. Global placement is timing driven, at
a target density of 0.70, while the middle band's cells need 58% of its free
area. At 0.60 the cells spread to fill the band, and the owner broadcast into
the lanes and the lanes' accumulate paths spent up to 400 ps of their 693 ps in
wire and buffers. Design repair then mends slew, capacitance and fanout, and
detailed placement legalizes. Timing is read at the slow corner (SS, 0.63 V,
100 C) on placement parasitics, with the SDC's 5% derates, 10% on the macros
and 25 ps of setup uncertainty.

Global routing of the placement (signals on M2 to M7) ends without overflow.
Across the die's vertical centre line, where the captured words run east and
west to the lane halves, the lane rows use 58% of the M4 tracks and 48% of the
M6 tracks, and at most 82% of M4 in any 20 um strip. The tightest spot is the
track memory, which blocks M1 to M4 on the centre line, so the group 1 bank
slices' east-west wires pass it on M6 (70% of that strip's M6 tracks). Its
worst gcell reaches 121% of what detailed routing can fill, and 0.6% of the
die is above 100%.

Checks
------

``make check-floorplan`` holds the floorplan DEF and the placed DEF to this
page: die aspect within 0.05 of 1.6 and utilization within one point of 56%
at the floorplan, each bank in its band with the planned orientation, read
pins toward the middle band and a keep-out over the channel on its pin side,
the register files upright and the record memories on the east edge, every
signal pin on its edge and layers, no routing layer above M7 in the settings,
and after placement every flop with a scan twin swapped and every SE fed from
scan_en. Scan chains are not checked yet, since they are not stitched.
