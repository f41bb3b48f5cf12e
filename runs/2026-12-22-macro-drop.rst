Drop at the macros under both models
====================================

The fake macros have no internal grid, so we cannot know how a macro's
current enters its M4 supply pins. The drop check judged each rail with
every macro's pins joined in one node, as the sign-off's solver does, and
printed the drop with the current spread evenly along the pins as a bound
only. Release-3's layout passed the first in every mode and missed 3% under
the second at two places: a record memory in capture and a corner bank at
full load. A real memory lies somewhere between the two models, so the
check now judges both, and the grid was strengthened where the even spread
missed.

Check
-----

``scripts/check_ir.tcl`` solves each rail twice and gives each model its own
verdict, worst place and figure (``ir_drop_pct_*`` for the joined pins,
``ir_drop_spread_pct_*`` for the even spread). A rail fails when either
model is over 3% at 1.25 times the mode's power. The macro table lists both
drops for every macro. ``make check-ir-bad`` keeps one bump per rail and
must now see all four verdicts fail (joined 37.83% and 30.89%, spread 41.29%
and 32.91% on release-3's layout). Note that our solver puts a current sink
every 0.243 um along each pin, not only at the vias, so the even spread also
carries current along the pin's own M4 to the nearest via.

On release-3's layout the check now fails (capture power derived from
shift, as everywhere below):

.. code-block:: text

   ir func: VSS spread: worst 18.34 mV, 3.27% at 1.25 times the power, fail; at u_bank_g1_p0.u_sram.u_macro (10.520, 44.280)
   ir capture: VDD spread: worst 21.07 mV, 3.76% at 1.25 times the power, fail; at u_record_writer.u_record_mem0.u_macro (210.232, 154.560)

Diagnosis
---------

We wrote each failing rail's network as a SPICE deck (``write_pg_spice``
after the check's own powers and feed points) and solved it in ngspice,
which gave the voltage of every node on every layer. The drop grows from the
bump down to the macro pin like this at the worst node of each place
(release-3's layout, mV at the mode's own power, so 16.8 mV is the limit):

.. list-table:: Drop above the worst pin node, even spread (mV)
   :header-rows: 1

   * - Level
     - ``u_record_mem0``, capture (derived power), VDD
     - ``u_bank_g1_p0``, func, VSS
   * - M9 above the macro
     - 7.9
     - 14.1
   * - M7
     - 8.5
     - 14.6
   * - M6
     - 11.8
     - 16.0
   * - M5
     - 20.8
     - 18.1
   * - M4 pin node
     - 21.1, at (206.22, 138.05)
     - 18.3, at (2.33, 2.42)

Since the network is linear, we also solved each place with only some
instances drawing current, to split the drop by source:

.. list-table:: Drop at the macro's worst pin node by source of current (mV)
   :header-rows: 1

   * - Current of
     - ``u_record_mem0``, capture (derived power), VDD
     - ``u_bank_g1_p0``, func, VSS
   * - the macro itself
     - 17.9
     - 10.4
   * - the other 20 macros
     - 2.4
     - 7.6
   * - the standard cells
     - 1.6
     - 1.8

(The parts add up to slightly more than the whole, because the worst node of
each partial solve is not exactly the same node.) The standard cells around
either place add under 2 mV.

``u_record_mem0`` is its hookup. Its grid's M5 pairs, 1.8 um apart, end at
its outline, and the core's M6 crosses it at y = 147.96, 158.76 and 169.56.
The M6 pair at 137.16 passes 0.46 um below its south edge and never meets
those straps. The south 10.3 um, a third of the memory's current, hung on
0.12 um M5 straps fed from one end. Their drop rises from 12.0 mV at the M6
crossing to 20.8 mV at the south edge, 8.8 mV in 10 um. The M6 straps
over it added another 5 mV carrying the current in from the M7 straps at
x = 201.96 and 212.76. From the bump to the M7 above it took only about
8 mV, although the memory stands 23 um east of the last bump column.

``u_bank_g1_p0`` is mostly the distance to the bumps. The south-west corner
of the die is about 100 um from the nearest VSS bumps, at (33.3, 98.2) and
(83.3, 48.2), and the south bank row's current crosses that distance on the
M8 and M9 mesh, which holds 14.1 of its 18.3 mV. The remaining 4.2 mV is the hookup,
2.1 mV of it on the M5 straps below the core's first M6 pair, which lies
5.4 um above the core's south edge, and 1.4 mV on M6 to the nearest M7.
The north-west bank ``u_bank_g0_p0`` (VDD, 2.98%) is the same case at the
other corner, with the last M6 pair within 2 um of the north edge.

Fix
---

Three changes in ``flow/pdn.tcl`` and the grid settings, none of them on the
banks' M5 or in their channels:

- The record memories get a grid of their own with M6 pairs at half the
  core's pitch, the first 0.3 um inside the south edge, joined to the core's
  M7 pair that crosses each of them. Seven pairs replace the core's three
  over each memory and stop 1.4 um short of the pin edge. The track memory
  keeps the core's M6, since the group 1 bank slices' wires pass it on M6.
- M8 and M9 straps are 2 um wide instead of 1.6, the most that the kit
  allows on M8, with 1.125 um inside a pair and between pairs (straps over
  1 um wide need 1 um). Width and spacing still add up to half the 6.25 um
  pitch, so the feed points and ``signoff/power_sources.toml`` do not move.
  These layers carry no signals.
- One more M6 pair runs along the core's south edge, 0.2 um above it, under
  the south banks' lowest pins.

Each change alone, on release-3's placement and routing with only the grid
built again (the way of run ir-regrid), shows what it buys:

.. list-table:: Worst drop at 1.25 times the mode's power, joined / spread (%), release-3's layout
   :header-rows: 1

   * - Grid
     - func VDD
     - func VSS
     - shift VDD
     - shift VSS
     - capture VDD (derived power)
     - capture VSS (derived power)
   * - release-3's
     - 2.13 / 2.99
     - 2.20 / **3.27**
     - 1.46 / 2.26
     - 1.52 / 2.30
     - 2.28 / **3.76**
     - 2.30 / 2.84
   * - record memories' M6
     - 2.13 / 2.99
     - 2.20 / **3.27**
     - 1.46 / 2.09
     - 1.52 / 2.30
     - 2.08 / 2.58
     - 1.99 / 2.84
   * - 2 um M8 and M9
     - 1.94 / 2.71
     - 2.01 / 2.97
     - 1.34 / 2.14
     - 1.39 / 2.09
     - 2.08 / **3.56**
     - 2.13 / 2.58
   * - south edge M6 pair
     - 2.13 / 2.99
     - 2.19 / **3.09**
     - 1.46 / 2.26
     - 1.51 / 2.16
     - 2.28 / **3.76**
     - 2.30 / 2.68
   * - all three
     - 1.94 / 2.71
     - 1.99 / 2.79
     - 1.34 / 1.90
     - 1.37 / 1.96
     - 1.95 / 2.34
     - 1.89 / 2.42

The wider mesh alone leaves the corner bank at 2.97%, too close to the
limit, so the south edge pair goes with it. We also tried the record
memories' M6 at the core's own pitch (four pairs, the first inside the south
edge). It cured the even spread (2.44%), but with the memory fed only from
the M7 over it the joined drop of ``u_record_mem1`` rose from 12.87 to
13.89 mV in capture, so we took the half pitch, which improves both.

Flow runs
---------

Each change was judged by a run of the flow to the ECO, then ``make
check-ir``, ``make check-route`` and the functional setup at SS. The RTL
moved on between the runs, as the record writer's and the cone lanes'
gating landed, so the runs differ in more than the grid:

.. list-table::
   :header-rows: 1

   * - Run
     - Sources
     - Grid
   * - macro-drop-0
     - 985a9f5, with ``rec_ready`` off the record memories' enables
     - release-3's
   * - macro-drop-1
     - 7517837, with the record writer's gates and the register files' gates on their taps
     - record memories' M6
   * - macro-drop-2
     - dae39be, with the cone lanes' stage gating
     - all three changes

.. list-table:: Worst drop at 1.25 times the mode's power, joined / spread (%), limit 3
   :header-rows: 1

   * - Mode, rail
     - macro-drop-0
     - macro-drop-1
     - macro-drop-2
     - Worst place in macro-drop-2, joined / spread
   * - func, VDD
     - 2.12 / 2.98
     - 2.12 / 2.98
     - 1.77 / 2.45
     - ``u_bank_g0_p0`` / ``u_bank_g0_p0``
   * - func, VSS
     - 2.22 / **3.28**
     - 2.20 / **3.27**
     - 2.00 / 2.52
     - ``clkbuf_0__026295_`` / ``u_bank_g1_p0``
   * - shift, VDD
     - 1.46 / 2.26
     - 1.46 / 2.09
     - 1.23 / 1.72
     - ``u_bank_g0_p0`` / ``u_bank_g0_p0``
   * - shift, VSS
     - 1.52 / 2.30
     - 1.52 / 2.30
     - 1.27 / 1.78
     - ``u_bank_g1_p0`` / ``u_bank_g1_p0``
   * - capture, VDD (derived power)
     - 2.28 / **3.77**
     - 2.07 / 2.58
     - 1.88 / 2.13
     - ``u_track_mem`` / ``u_track_mem``
   * - capture, VSS (derived power)
     - 2.28 / 2.85
     - 1.98 / 2.84
     - 1.72 / 2.20
     - an edge row cell at (2.2, 90.7) / ``u_bank_g1_p0``

Capture power is not simulated. It is derived from the shift activity, with
every cell's switching and internal power taken four times, so each capture
figure above is an estimate of that kind. The powers were 142.0, 141.7 and
142.7 mW in capture, 89.4, 89.3 and 89.6 mW in shift, and 135.6, 135.0 and
126.6 mW at full load (standard cells 29.9, 29.3 and 20.8 mW). The
functional gain of macro-drop-2 is therefore partly the cone lanes' gating.
The grid alone, on release-3's layout, is in the table above.

From macro-drop-2's report, the two former worst places:

.. code-block:: text

   VSS spread: worst 14.14 mV, 2.52% at 1.25 times the power, pass; at u_bank_g1_p0.u_sram.u_macro (10.520, 44.280)
   VDD spread: worst 11.92 mV, 2.13% at 1.25 times the power, pass; at u_track_store.u_track_mem.u_macro (108.297, 104.112)
     u_record_writer.u_record_mem0.u_macro    fakeregfile_128x64    4.28   8.92  1.59   9.55  1.70

Solved as a deck again on macro-drop-2, the worst pin node of
``u_record_mem0`` in capture (VDD, spread) reads 6.3 mV on M9 above it,
8.8 mV on M6, 9.3 mV on M5 and 9.6 mV at the pin, against 7.9, 11.8, 20.8
and 21.1 mV before. For ``u_bank_g1_p0`` at full load (VSS, spread) the M9
part fell from 14.1 to 10.8 mV, and the worst pin node moved from the south
edge to 11 um above it, between two M6 pairs.

.. list-table:: Layout and timing
   :header-rows: 1

   * - Run
     - Functional setup at SS (ps)
     - From ``rec_ready`` (ps)
     - Hold at FF, worst mode (ps)
     - Router violations
     - Synthesized cells (um2)
   * - macro-drop-0
     - -207.7 at ``u_reg_port.reg_rdata[25]`` SI from ``scan_in[29]``, else +26.6
     - +26.6
     - +2.6 (capture)
     - 0
     - 14,819
   * - macro-drop-1
     - +37.5 at ``u_bin_writer.capture_enable[0]``
     - +38.2
     - +2.7 (capture)
     - 0
     - 14,651
   * - macro-drop-2
     - +13.1 at ``u_record_writer.stage_count[1]``
     - +13.1
     - +5.6 (capture)
     - 0
     - 14,593

Every part of ``make check-route`` passed on macro-drop-1 and macro-drop-2.
On macro-drop-0 it failed on the one scan input path in functional mode
above, where the chain began at a reg_clk flop. That has nothing to do with
the grid. Macro-drop-1's stitching happened not to put a reg_clk flop at a
chain's head, and from macro-drop-2 on the scan stitching keeps them off the
head (6ba34f1). The worst ``rec_ready`` path of macro-drop-2 is limited by its logic.
It has 3.1 ps of wire from the pin to its port buffer, then a buffer of
fanout 19 and two full adder cells (67.7 ps on one sum output) into the
record writer's stage count, and it crosses no memory. The record memories'
grid moved M6 only over the memories themselves. Their write paths from the
record writer have +49.7 ps in macro-drop-2 against +84.8 ps in
macro-drop-1, with the same memory grid in both. We did not build a
baseline on macro-drop-2's RTL with release-3's grid, so the 25 ps between
macro-drop-1 and macro-drop-2 on ``rec_ready`` cannot be split between the
RTL and the grid by a run of its own.

Open and unchecked
------------------

- The sign-off's drc check alone on macro-drop-2 passed (3 of 3 items, in
  53 min), but the deck ran on 154 of the die's 770 windows, so most of
  the new shapes (2 um straps on M8 and M9, the edge pair, the record
  memories' M6 and their M6 to M7 vias) were not seen by it. Its markers lie
  in the rules that stock blocks break too. Against release-3's windows it
  has more V7.M8.AUX.2 markers, from the wider M8, and one M2 and one M3
  spacing marker between signal wires (at (128.6, 195.65) and
  (202.2, 147.85)) that release-3's windows did not have. No supply shape
  is involved in those two. LVS and the rest of the sign-off were not run.
- The floorplan check fails on macro-drop-2's scan group balance (2.4%,
  limit 2%), as it did on the event gating runs before the grid changed.
- The macros are still fakes. Both models are bounds, and a real memory's
  own grid could still put its worst drop elsewhere.
- Under the joined model the worst place at full load is now a clock root
  buffer (``clkbuf_0__026295_``, 2.00%), where the current of a whole clock
  net's driver meets the rails.
- Capture power is derived from shift, not simulated, and shift is judged
  on its 10 ns average.
- The diagnosis decks were solved outside the flow (``write_pg_spice`` and
  ngspice), with the check's own powers and feed points. The scripts are
  not part of the project.
