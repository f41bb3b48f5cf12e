Own checks of the unmeasured targets
====================================

Six targets of tianguan-ccc are not measured by the sign-off command, so we
measure them with scripts of our own: control outputs known after reset, the
SLVT share, the share of flops behind clock gates, idle power, the static drop
in shift mode, and clock skew and insertion delay per clock and scan group.
Each has a make target, prints what it read and a line ``FIGURE name value``,
and exits 1 when its target is missed or an input is missing or unreadable.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 46

   * - Target
     - Make target
     - Limit
     - Method
   * - control outputs after reset
     - ``check-xstate``
     - no X or Z
     - Four-state run of the netlist from X (no random start) with the kit's
       models, renamed to their threshold at run time. Both clocks run, both
       resets are asserted and released, every input is idle, and
       ``bin0_ready``, ``bin1_ready``, ``trk_ready``, ``rec_valid``,
       ``rec_last``, ``reg_ack`` and ``scan_out`` are sampled at every falling
       edge of ``core_clk`` until 1,000 cycles after the release.
   * - SLVT share
     - ``check-slvt``
     - 28% of cells
     - Cells ending ``_SL`` over all standard cells, taps left out.
   * - flops behind clock gates
     - ``check-gating``
     - at least 92%
     - Each flop's clock net is traced up through buffers and inverters to an
       ICG or to a root mux. Ungated flops are listed by unit and by root.
   * - idle power
     - ``check-idle-power``
     - 15% of full load
     - Standard-cell power at TT from the netlist's own activity. Full load is
       the workload run between ``traffic_start_ns`` and ``traffic_end_ns``,
       idle is our own idle testbench from 100 ns on.
   * - shift-mode drop
     - ``check-shift-ir``
     - 3% per rail
     - Activity of the scan shift simulation, macros at the estimates of the
       limits file, grid analysis fed at the bump feed points, drop scaled by
       1.25.
   * - utilization, skew, insertion
     - ``check-clocks``
     - port registers within 30 ps of their clock's mean
     - Latency at every register clock pin at SS and FF, midway between
       early and late arrival, per clock and per scan group.

The simulator writes the activity of the netlist's nets but no entry for the
kit's cells, and power analysis only reads activity per pin, so
``scripts/check_activity.py`` gives every cell pin the activity of its net.
Every pin but the macros' buses was covered in each run (401,281 pins on the
placed netlist). The workload passed on every netlist before its activity was
recorded.

Databases
---------

Placement and the clock tree were rebuilt while these checks ran, so we copied
the synthesized netlist, the placed database and netlist, and the clock-tree
database after repair into ``build/checks/snapshot``. The clock-tree stage
writes no netlist, so one was written from its database. The placed chains
are still those of the first stitch (714 to 801 flops). No final database
existed. The routing stage had left a database with 593 router violations,
which we extracted with connection faults allowed and checked as a preview of
the final figures. ``make check-xstate``, ``check-slvt``, ``check-gating`` and
``check-clocks`` fail today for that reason alone (``no netlist at
build/final/tianguan_ccc.v``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - synthesis
     - placed
     - clock tree
     - routed preview
     - limit
     - result
   * - unknown control output samples
     - 0 of 1,062
     - 0
     - 0
     - 0
     - 0
     - pass
   * - SLVT share (%)
     -
     - 2.37
     - 1.80
     - 5.11
     - 28
     - pass
   * - flops behind gates (%)
     - 97.17
     - 97.17
     - 97.17
     - 97.17
     - 92
     - pass
   * - standard-cell power, full load (mW)
     -
     - 22.0
     - 27.3
     - 30.3
     -
     -
   * - standard-cell power, idle (mW)
     -
     - 2.22
     - 3.83
     - 4.81
     -
     -
   * - idle share of full load (%)
     -
     - 10.07
     - 14.04
     - 15.89
     - 15
     - **fail** on the routed preview
   * - shift drop at 1.25 times, VDD / VSS (%)
     -
     - 2.48 / 2.34
     - 2.48 / 2.36
     - 2.48 / 2.36
     - 3
     - pass
   * - port registers from the mean, SS / FF (ps)
     -
     -
     - 14.0 / 9.1
     - 25.8 / 12.6
     - 30
     - pass
   * - core_clk insertion and skew at SS (ps)
     -
     -
     - 335.6, 42.1
     - 324.9, 46.4
     -
     -
   * - scan group means apart, SS / FF (ps)
     -
     -
     - 16.1 / 6.9
     - 17.3 / 7.5
     -
     -
   * - utilization (%)
     -
     -
     - 61.15
     - 61.59
     -
     -

Of the 671 ungated flops, 206 are in the configuration registers, 100 in the
bin writer, 75 in the register port, 72 in the bank slices, 67 in the track
store, 65 in the record writer and 59 in the scheduler. By root mux, group 2
has 344 of them, group 1 has 170, groups 0 and 3 have 40 each, and the
``reg_clk`` mux has 77.

Idle power
----------

Idle power grows with every stage that adds clock wire. On the placed
database the clocks are still ideal nets and idle takes 10% of full load.
With the tree it takes 14.0%, and the routed preview reads 15.9%:

.. code-block:: text

   idle power: pins.saif, 437759 pins annotated: sequential 14.285, combinational 6.989, clock 8.986, standard cells 30.256 mW (macros 96.134 mW apart)
   idle power: pins.saif, 437759 pins annotated: sequential 1.218, combinational 0.114, clock 3.473, standard cells 4.808 mW (macros 95.742 mW apart)
   idle power: idle 4.808 mW is 15.89% of full load 30.256 mW, limit 15%

Split by cell kind with ``report_power -instances`` on the same database, the
idle power goes to the tree buffers (1.99 mW in 1,424 cells), the 51
buffers that tap the macro clock pins (1.40 mW), the flops (1.22 mW, nearly
all in the 671 ungated flops, whose clocks never stop) and the clock gates
themselves (0.07 mW). The macro taps run in every cycle whether or not a
memory is accessed, so they cost as much idle as at full load. Stopping the
memory clocks while no access is pending would take up to 1.4 mW off idle,
which would bring the routed preview to about 11%. No such change is made
here, and the figure must be read again on the final database with its own
extraction.

Shift-mode drop
---------------

The drop in shift mode comes almost all from the macros, which the limits
file sets at 3.5 mW per bank SRAM and 2 mW per register file, 69 mW in all
against 8.8 mW of standard cells. We keep them at those estimates in shift
too, although the banks' enables are forced off while ``scan_en`` is high, so
the figure is on the safe side. The worst point is the supply pin of the
track memory:

.. code-block:: text

   shift ir: VDD drops 13.90 mV at 79.60 mW, 17.38 mV at 1.25 times that, 2.48% of 0.70 V, limit 3%; worst at u_track_store.u_track_mem.u_macro (108.7290, 104.1120)
   shift ir: VDD at standard cells at most 3.54 mV, 4.43 mV at 1.25 times the power, at PHY_EDGE_ROW_578_1_Right_497 (204.8760, 158.4900)

Why that pin drops most was not looked into.

Clocks
------

On the clock-tree database our figures agree to 0.1 ps with the clock-tree
stage's own ``build/cts/skew.txt``, although the scan group of each register
is found independently, by tracing its clock net up to the root mux. The
macros' clock pins are left out, since they are tapped ahead of their
registers on purpose. The timing views do not mark the memories as macros,
and an earlier ``skew.txt`` counted their 21 clock pins as registers, which
put memory clock pins among the port registers, up to 70 ps before the mean
of ``core_clk`` at SS.

Failure tests
-------------

Each check was run once on a bad input in ``build/checks/bad`` and failed.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Bad input
     - Result
   * - ``check-xstate``
     - synthesized netlist with the ``RESETN`` pins of the core reset
       synchronizer tied high
     - 1,062 of 1,062 samples unknown
   * - ``check-slvt``
     - placed netlist with every AO32x1, NOR2x1 and INVx1 made SLVT
     - 32.04%
   * - ``check-gating``
     - synthesized netlist with the ten lane halves' accumulator gates
       replaced by buffers
     - 89.66%, 1,800 ungated flops in the lanes
   * - ``check-idle-power``
     - placed netlist with every clock gate's test enable tied high
     - the workload fails on it, so the check stops. The idle activity of
       that netlist against the good full load gives 228.61%.
   * - ``check-shift-ir``
     - feed points of one bump per rail
     - 23.93% on VDD, 19.29% on VSS
   * - ``check-clocks``
     - clock-tree database with four buffers ahead of the clock pin of
       ``u_record_writer.memory_count[0]``, a register on the ``rec_ready``
       path
     - +77.5 ps from the mean at SS

Not run
-------

- Every check on the final database and netlist, which do not exist yet.
  ``check-idle-power``, ``check-shift-ir`` and ``check-clocks`` read
  ``build/final/tianguan_ccc.spef`` there, so the final stage must write it.
- Power and drop are read at TT only, on zero-delay activity without glitches,
  as the sign-off reads power. The routed preview rests on an extraction with
  149 shorts and opens allowed.
- The idle run starts from reset and never sees traffic. Datapath registers
  behind closed gates stay X in it. That adds no toggles, and only their
  state-dependent leakage is left uncertain.
- All macro figures rest on the memories' estimated power and typical views.
