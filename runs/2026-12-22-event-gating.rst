Event gating of control flops
=============================

Release-3's idle check put the largest idle part of the standard cells in
the ungated flops and their own tree: 671 flops drawing 1.969 mW of the
3.880 mW idle, nearly as much as at full load (2.071 mW). Most of them were
control registers that change only on an event, such as the configuration
registers' event counters, the register port's read data and held request,
and state in the bank slices, bin writer, scheduler and track store. With
clocks running and no input, they still took every edge.

We gave each such group a clock gate of its own through the ``clock_gate``
wrapper, with ``scan_en`` as the test enable, and an enable that is the
event that changes the group. Every enable includes the unit's registered
reset, so the synchronous reset still takes effect, and no register moves by
a cycle. The registers and their enables are listed in the specification's
"Clock gating" section. The record writer was left alone, since its output
path is being reworked apart from this change.

Two enables are wider than the event itself. The bank scheduler's launch comes
out of the tile search, too deep for a gate's enable, so the batch state uses
the pending set's registered enable in its place, and the read tile and address
share the pending set's gate. That enable is high at every launch, because the
pending set itself changes at each launch and sits behind the same gate. The
RTL asserts it. The bin writer's two stream counters share one gate, enabled by
either stream's accepted beat, and keep their own per-stream condition inside.

Runs
----

Run event-gating-a holds the configuration registers, register port, bank
slices, bin writer and scheduler changes (commits f6dd91c to 6ba34f1) on
release-3's sources. Run event-gating-b adds the track store (commit 1cc28d7)
and was merged first with the record writer's new output path (9bf62e7), so
its record writer figures are that change's and not ours. Both ran
``make eco``, ``make check-gating`` and ``make check-idle-power`` (typical
corner, the ECO's extraction), the power figures below being the idle check's
breakdown.

Power by segment, in mW (idle and full load):

.. list-table::
   :header-rows: 1

   * - Segment
     - release-3 idle
     - event-gating-a idle
     - event-gating-b idle
     - release-3 full
     - event-gating-b full
   * - clock trunk to the gates
     - 1.339
     - 1.581
     - 1.536
     - 1.341
     - 1.538
   * - register clock gates
     - 0.072
     - 0.088
     - 0.093
     - 0.189
     - 0.261
   * - gated subtrees and flops
     - 0.072
     - 0.074
     - 0.074
     - 18.331
     - 19.183
   * - macro taps and their gates
     - 0.209
     - 0.218
     - 0.162
     - 0.768
     - 0.722
   * - ungated flops and their own tree
     - 1.969
     - 0.943
     - 0.740
     - 2.071
     - 0.743
   * - logic, data buffers, scan
     - 0.000
     - 0.000
     - 0.000
     - 6.318
     - 6.280
   * - leakage
     - 0.218
     - 0.246
     - 0.206
     - 0.240
     - 0.232
   * - standard cells
     - 3.880
     - 3.150
     - 2.810
     - 29.257
     - 28.960

.. list-table::
   :header-rows: 1

   * - Figure
     - release-3
     - event-gating-a
     - event-gating-b
   * - idle, share of full load
     - 13.26%
     - 10.67%
     - 9.70%
   * - flops behind a clock gate (synthesis and ECO netlists)
     - 97.16%
     - 99.00%
     - 99.25%
   * - register clock gates
     - 123
     - 159
     - 164
   * - ungated flops
     - 671
     - 235
     - 178

Idle power fell from 3.880 to 2.810 mW (28%), under the 3.10 mW aim, and the
gated share rose from 97.16% to 99.25%. The ungated flops' part fell by
1.23 mW, but about a sixth of that came back in the trunk (0.20 mW): the tree
now reaches 41 more gates, and buffers that used to feed ungated flops alone
now count as trunk because they feed gates too. The idle check's own lines:

.. code-block:: text

   segment                                           cells  flops   idle mW  % full   full mW  % full
   clock trunk, ports and root muxes to the gates      195            1.536    5.30     1.538    5.31
   register clock gates                                164            0.093    0.32     0.261    0.90
   ungated flops and their own tree                    299    178     0.740    2.55     0.743    2.57
   idle power: idle 2.810 mW is 9.70% of full load 28.960 mW, limit 15%

Ungated flops by unit, idle with their share of the tree, in mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - release-3
     - event-gating-a
     - event-gating-b
   * - configuration registers
     - 206, 0.582
     - 4, 0.026
     - 4, 0.036
   * - bank slices
     - 72, 0.287
     - 18, 0.100
     - 18, 0.116
   * - bin writer
     - 100, 0.282
     - 40, 0.131
     - 40, 0.132
   * - bank scheduler
     - 59, 0.232
     - 9, 0.070
     - 9, 0.041
   * - track store
     - 67, 0.186
     - 67, 0.228
     - 6, 0.025
   * - register port
     - 75, 0.021
     - 5, 0.004
     - 5, 0.004
   * - record writer
     - 65, 0.226
     - 65, 0.246
     - 69, 0.274
   * - lane halves, window and claim, reset synchronizers
     - 27, 0.153
     - 27, 0.138
     - 27, 0.113

At full load the ungated segment fell by 1.33 mW, and most of that shows up
again in the gated subtrees (0.85 mW), the gates (0.07 mW) and the trunk
(0.20 mW), since those flops now clock behind gates that are open in traffic.
The tree stage builds 1,876 clock buffers against 1,448. Full load fell by
0.30 mW in all, part of it from the record writer change, so we give no
full-load figure for our change alone.

What stays ungated
------------------

The 178 flops left take a new value at most edges or are part of the clocking
itself:

- the reset distribution register of each unit (one per unit, 25 in all) and
  the four reset synchronizer flops,
- the request and done synchronizers on both sides of the register port,
- enables that other gates load a cycle ahead (``table_enable``,
  ``pending_enable``),
- registers that sample a port or a pulse at every edge: the bin writer's
  stream modes, ready, view and edge flags, the scheduler's load, drop
  and read strobes, the track store's ready, input valid and error strobes,
  and the lane stages' valid bits,
- the record writer's pointers and output state, which are not part of this
  change.

Timing
------

The flow's own reports after the ECO (extraction, 25 ps uncertainty). The
register-to-register and clock-gate enable figures come from one timer session
on the ECO's database and parasitics, reading the same settings and
constraints as ``flow/timing.tcl``.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - release-3
     - event-gating-a
     - event-gating-b
   * - SS setup, worst end (``rec_ready``)
     - +11.0
     - +12.3
     - +39.1
   * - SS setup, register to register
     - +47.0
     - +36.8
     - +40.3
   * - SS setup at a clock gate enable
     - +40.3
     - +53.5
     - +39.1
   * - SS hold
     - +17.4
     - +16.1
     - +15.1
   * - FF hold
     - +7.0
     - +3.9
     - +6.8

FF hold in event-gating-a was set by a scan link into the bin writer's
``view_tag`` (+3.9 ps after the flow's hold repair), and came back to +6.8 ps in
event-gating-b. Every new gate's enable meets setup with 78 ps or more at SS in both runs, and
hold with 44 ps or more at FF. The worst enable
in event-gating-b is the track memory's own read gate, whose enable now starts
at the gated read pointer (+39.1 ps). The worst register-to-register ends are
a lane's phi total (event-gating-b) and a bank slice's tile register behind
the thresholds (event-gating-a), neither of them touched by the change, and
both stay above +30 ps. Hold buffers in the ECO's netlist went from 17,038 in
release-3 to 15,255 in event-gating-b (``make cell-breakdown``).

Scan chain head
---------------

The first layout of event-gating-a failed the reg_clk crossing bound after the
tree stage:

.. code-block:: text

   u_reg_port.reg_rdata[26]$_DFF_P_/SI (SDFHx2_ASAP7_75t_SL)  678.68  818.73 -140.05 (VIOLATED)

The stitching had put ``reg_rdata[26]`` at the head of chain 29, so its scan
input came straight from ``scan_in[29]``. That link is timed against core_clk
at the port and reg_clk at the flop, which makes it a crossing bounded to one
core period with no clock latency counted, and the shift-mode hold buffers on
it used up that bound. The stitching now moves reg_clk flops at a chain's head
behind its first core_clk flop (commit 6ba34f1). Chain 29 then began at a bank
slice flop and the bound was met in both runs. Release-3 met it only because
its chain order happened to start elsewhere.

Testbench and mutants
---------------------

``make signoff-function`` passed in both runs: lock, design, all 20 bench runs,
coverage and the mutant check. In event-gating-a the survivors were the same
two as release-3's, a clock gate's test enable inverted and a bank slice's
``threshold_valid`` without reset, both described in the verification notes.
In event-gating-b two more survived. One is a bin writer row counter bit that
was proved equivalent before, and was not tried for equivalence this time
because the prover could not model a memory cell in the merged record writer.
The other holds ``scan_en`` at 0 in the track memory's write enable, which only
shift mode with a write pending would show. Neither comes from a new gate's
enable, and the bench is locked, so both are listed here.

Equivalence
-----------

``make equiv`` passed with both proofs on each run's ECO netlist, with 23,769
registers and clock gates paired in event-gating-a and 23,906 in
event-gating-b, none left over.

We also tried to prove release-3's ECO netlist equal to the new RTL (our
changes, with release-3's record writer) in the settled proof, with registers
free. After 917 s it ended without an answer, having found no relation
between the two sets of registers, and no run that shows a difference at a
port either. The new gates have no partner in the old netlist, and the old
synthesis hints do not describe them, so this was not pursued.

Failed or not checked
---------------------

- ``make check-floorplan`` fails on event-gating-b's placement:

  .. code-block:: text

     FAIL: group sizes 5876 / 6018 / 5877 / 5939 flops, spread 2.4% (limit 2%)

  Group 1 holds the record writer, which the merged output path grew by 132
  flops (release-3 had 5,886 in group 1 and a spread of 1.1%). This change
  moves no flop between groups, so the groups need a new balance for the
  record writer change. ``make scan-sim`` passed on the same layout (32 chains
  of 734 to 753 flops).

- The new RTL is not proved equal to the old. The function is covered by the
  locked bench, and each layout by the equivalence proofs against its own RTL,
  but the one proof between the two versions was inconclusive.
- No whole sign-off run was made, and the drop, clock and views checks were
  not run on these layouts.
- The track store's input gate stays open in idle (its enable is
  ``trk_ready``), which this change leaves as it is.
