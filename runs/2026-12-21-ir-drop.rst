Static drop in every mode
=========================

Our shift-mode drop check read 13.80 mV on VDD at 80.5 mW (1.97%, 2.46% at
1.25 times), while the sign-off read 12.3 mV at 137.4 mW of full load
(1.76% VDD, 1.78% VSS) on the same layout, the one of signoff-2. Less power
gave more drop, so the two grid models had to differ. Both put the worst
VDD point at the supply pins of the track memory
(``u_track_store.u_track_mem.u_macro``, 108.297, 104.112).

Comparison
----------

We gave our grid analysis exactly the sign-off's instance powers (its
instance table, 137.35 mW, with the macro estimates added as it adds them)
and its 144 feed points per rail:

.. list-table:: Worst drop with the sign-off's powers (mV)
   :header-rows: 1

   * - Model
     - VDD
     - VSS
   * - sign-off
     - 12.30 (track memory)
     - 12.48 (``u_bank_g1_p0``)
   * - our analysis as the shift check ran it
     - 17.46 (track memory)
     - 18.85 (``u_bank_g1_p0``)
   * - the same, each macro's M4 supply pins tied in one node
     - 12.46 (track memory)
     - 12.68 (``u_bank_g1_p0``)

The layer resistances agree (M8 and M9 at 0.01 kOhm/um and 0.04 um are the
sign-off's 0.4 Ohm a square, and the tech resistances set as the sign-off
sets them changed nothing), and feeding through pin shapes, as the sign-off
does, gave the same figures as our source file. The standard cells agree:
98% of them within 1.3 mV, ours 0.4 mV lower at the median on VDD and 0.1 mV
on VSS. The macros differ, ours 1.8 to 6.4 mV higher on every one of them.

Cause
-----

Two things differ. The first is where a macro's current enters the grid.
Our analysis spreads it evenly over the M4 to M5 vias on the macro's supply
pins (1/18 of the track memory's current on each of its 18 VDD vias, in its
current file), while the sign-off's joins all of a macro's supply pins in
one node at its centre and lets the current take the easiest straps. With
the pins tied in memory by an M3 strip of almost no resistance, ours came
within 0.2 mV of the sign-off's worst on both rails, at the same places,
and every macro within 1.2 mV of its figure. The second
is the power: the shift check replaced each macro's Liberty power by the
estimate of the limits file (69.0 mW in all), where the sign-off adds the
estimate to the Liberty power (107.7 mW at full load, 78.2 mW in shift).
The worst point is a local drop at the macro pins, which depends on the
macro's own current and hardly on the standard cells' power. The even
spread added about 5 mV there, more than the lower power took off, so the
shift figure came out above the full-load one.

The track memory is weak in both models. Counted from the databases of
signoff-2's layout (before) and of ir-rebuild's floorplan (after):

.. list-table:: M5 straps and M4 to M5 vias on the macros' supply pins, per rail
   :header-rows: 1

   * - Macros
     - Width (um)
     - Straps before
     - Vias before, VDD / VSS
     - Straps after
     - Vias after, VDD / VSS
   * - 14 banks
     - 16.72
     - 3
     - 327 / 330
     - 3
     - 327 / 330
   * - ``u_bank_g{0,1}_p2``
     - 16.72
     - 4
     - 436 / 440
     - 4
     - 436 / 440
   * - ``u_bank_g{0,1}_p6``
     - 16.72
     - 4
     - 436 / 330
     - 4
     - 436 / 330
   * - ``u_record_mem0``, ``u_record_mem1``
     - 8.36
     - 1
     - 44 / 44
     - 4
     - 176 / 176
   * - ``u_track_mem``
     - 8.36
     - 1
     - 18 / 19
     - 4
     - 72 / 76

Each via has two cuts. On ``u_bank_g{0,1}_p6`` the fourth VSS strap, 0.56 um
inside the west side, got no vias.

Fix
---

``scripts/check_ir.tcl`` replaces the shift check and runs in every mode.
Each macro takes its Liberty power plus the estimate, as at the sign-off.
Each rail is solved twice, first with our even spread, which is reported
as a bound, then with each macro's supply pins tied, which is judged
against 3% at 1.25 times the mode's power. Functional mode takes the
full-load workload's activity, shift the scan shift simulation's. A
capture pulse reaches all four scan groups at once, where shift staggers
them by a quarter of the 10 ns period, so capture spends a whole period's
switching energy in one quarter: four times the switching and internal
power of the shift activity, leakage and estimates unchanged (142.9 mW).
``make check-ir`` runs the three modes and writes ``report.txt`` and
``map.png`` for each into ``build/checks/ir/<mode>/``.

On signoff-2's layout capture missed the limit at the register files:

.. code-block:: text

   VDD: worst 20.13 mV, 3.59% at 1.25 times the power, fail; at u_track_store.u_track_mem.u_macro (108.297, 104.112)
   VSS: worst 19.29 mV, 3.45% at 1.25 times the power, fail; at u_track_store.u_track_mem.u_macro (108.297, 104.112)
     u_record_writer.u_record_mem1.u_macro    fakeregfile_128x64    4.28  18.48  3.30

So ``flow/pdn.tcl`` gives the register files a grid of their own, with M5
pairs at a third of the core's pitch (1.8 um), the first 1.5 um inside the
west edge, where their signal pins are, connected to M4 below and to the
core's M6 above. It has no halo: the default macro grid's 2 um halo had
removed 23 via stacks to the rails on the core strap beside the track
memory, and the grid step now ends without a warning. We measured it twice:
on signoff-2's placement and routing with only the grid built again
(run ir-regrid), and on a layout built again from the floorplan at four
threads (run ir-rebuild). The two agree within 0.02 mV.

Figures
-------

.. list-table:: Worst drop at 1.25 times the mode's power, pins joined (even spread in brackets), %
   :header-rows: 1

   * - Mode, rail
     - ir-signoff-2
     - ir-rebuild
     - Worst place after
   * - func, VDD (135.8 mW)
     - 2.22 (3.11)
     - 2.13 (2.99)
     - ``u_bank_g0_p0`` (track memory 1.36)
   * - func, VSS
     - 2.21 (3.28)
     - 2.21 (3.28)
     - ``u_bank_g1_p0``
   * - shift, VDD (89.6 mW)
     - 2.21 (3.22)
     - 1.46 (2.26)
     - ``u_bank_g0_p0``
   * - shift, VSS
     - 2.12 (3.02)
     - 1.52 (2.30)
     - ``u_bank_g1_p0``
   * - capture, VDD (142.9 mW)
     - **3.59** (5.22)
     - 2.28 (3.77)
     - ``u_record_mem0``
   * - capture, VSS
     - **3.45** (4.89)
     - 2.30 (2.85)
     - ``u_record_mem1``

The functional figures of ir-signoff-2 match the sign-off's 2.20% and
2.23%. The track memory fell from 20.13 to 11.67 mV in capture on VDD and
from 12.43 to 7.63 mV at full load (ir-regrid). With one bump per rail left in the feed
points (``make check-ir-bad``) the functional check fails on both rails, at
37.98% and 31.01%.

The rebuilt layout routes without violations, but the flow's own timing
after the ECO misses functional setup at SS by 12.7 ps on ``rec_ready`` to
``u_record_mem0/ren_in``. On signoff-2's layout that path came out of the
final stage at -9.8 ps and the ECO brought it to +5.2 ps. On the rebuild
the router stage's hold repair put two more buffers on it (``hold52754``,
``hold52553``), the final stage left it at -10.5 ps and the ECO at
-12.7 ps. The wire load at the macro pin is the same 5.9 fF in both. Two
variants, built the same way, show the trade:

.. list-table:: Variants of the register file grid, built from the floorplan
   :header-rows: 1

   * - Grid
     - Capture, VDD / VSS (%)
     - Setup at SS after the ECO (ps)
   * - register files, first pair 1.5 um in, 4 pairs (ir-rebuild, the change)
     - 2.28 / 2.30
     - -12.7
   * - register files, first pair 3.0 um in, 3 pairs
     - 2.56 / 2.51
     - -6.6
   * - track memory only
     - 3.15 / 3.30, at the record memories
     - +5.2

Every variant that touches the record memories ends with this path short,
and the one that leaves them alone leaves them over the limit. The path
(the ``rec_ready`` input delay is 45% of the period) needs its own timing
work before the grid change can be signed off.

Not checked
-----------

- The rebuilt layouts have had no sign-off and no ``check-route``, so their
  test-mode slack after the ECO is unknown. They were built in a copy of the
  worktree whose flow scripts ran at four threads instead of eight, so the
  layout tool's results may differ slightly from an eight-thread build.
- The even spread still misses 3% at the corner bank ``u_bank_g1_p0`` at
  full load (VSS 3.28%) and at the record memories in capture (VDD 3.77%).
  It is a bound for macros without an internal grid, which the fake macros
  do not model, so it is reported and not judged.
- Shift is judged on its 10 ns average. Each quarter of the period, with
  one group switching, is bounded by the capture figure but not solved on
  its own.
- Capture power is derived from the shift activity. No capture simulation
  was run, and macro accesses during capture are not modelled beyond their
  clock power.
- Power and drop are at TT only, on zero-delay activity.
