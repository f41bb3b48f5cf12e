Closure with margin
===================

Run signoff-2 passed with thin margins: +9.5 ps of functional setup at SS and
+0.9 ps of capture hold at FF. This record covers the test clocks, the
capture clock's balance, where the layout's cells and hold buffers come from,
and the flow trials that decided the final clock and grid scripts. The
flow's agreement with the sign-off, the drop in every mode and idle power
have records of their own (runs/2026-12-21-flow-correlation.rst,
runs/2026-12-21-ir-drop.rst, runs/2026-12-21-idle-power.rst).

Test clocks on their real paths
-------------------------------

The test clock muxes of groups 1 to 3 and of the register port select
between ``scan_clk0`` and their own scan clock. Their AO22 cells have no
select condition on the clock arcs, and case analysis on ``scan_en`` does
not stop a clock, so in shift the timer passed ``shift_clk0`` through all
four of them. Read on the signoff-2 layout with the old shift constraints:

.. code-block:: text

   shift_clk0 registers 23607
   shift_clk1 registers 5895
   shift_clk2 registers 5886
   shift_clk3 registers 5945

Every register of groups 1 to 3 was then also timed against group 0's edge.
The shift constraints now cut the unselected input (B1) of the four test
clock muxes, found by name and type, with ``set_disable_timing``. The root
muxes need nothing, since their other input carries ``core_clk`` or
``reg_clk``, which have no clock in shift. Endpoints timed in shift, setup
and hold alike, were 49,920 before the cut and 49,920 after it; func and
capture constraints did not change.

The clock check now reads every mode. In shift it gives each scan clock's
insertion delay and skew in its own group and the stagger between groups as
the registers see it, and it fails when a scan clock reaches another group
(``make check-clocks-bad`` runs it on the shift constraints without the cut
and fails on all four). In capture it holds ``scan_en`` at 0, as the tester
does during the pulse; without that, the clock pins also carried
``scan_en``'s data arrival through the mux selects and read 2.7 ns late.
On the signoff-2 layout, at SS:

.. code-block:: text

   shift_clk0  group 0  mean 390.7  skew 22.6
   shift_clk1  group 1  mean 401.9  skew 24.9
   shift_clk2  group 2  mean 413.3  skew 29.6
   shift_clk3  group 3  mean 376.2  skew 19.8   register port mean 394.0
   stagger at the registers 2511.2, 2511.4, 2462.9 ps (tester 2500 ps)

Capture clock balance
---------------------

In capture ``scan_clk0`` reaches every group. Group 0 takes it straight into
its root mux, groups 1 to 3 through their test mux first, and the trees
below the muxes differ: group 2's is about 17 ps longer at SS in every mode.
The clock tree script had delayed group 0 alone, to the mean of the other
three, so group 2 stayed late and group 3 early. In signoff-1 the worst
capture hold ran from a group-3 launch 37 ps ahead of a group-1 capture.

Each group now gets delay stages in front of its test clock input (group 0
at its root mux, the others at their test mux) until its registers meet the
latest group's mean arrival from ``scan_clk0`` within 6 ps at placement.
The functional clock does not pass these stages.

.. list-table:: Capture clock at the registers (ps), from the clock check
   :header-rows: 1

   * - Layout
     - Corner
     - Skew over all registers
     - Group means apart
   * - signoff-2
     - SS
     - 58.8
     - 29.0
   * - signoff-2
     - FF
     - 39.2
     - 18.5
   * - capture-balance
     - SS
     - 46.2
     - 18.9
   * - capture-balance
     - FF
     - 31.7
     - 12.6
   * - signoff-3 (final)
     - SS
     - 57.0
     - 35.5
   * - signoff-3 (final)
     - FF
     - 39.2
     - 17.9

A stage in front of a mux input adds 15 to 35 ps at placement, so a group
that is 15 ps early can't be brought nearer with this cell, and the
remaining spread is mostly group 1 against group 2. The balance is judged on
placement estimates, and on the final layout, where the bank SRAMs' gates
moved onto their taps, it did not hold: group 1 stayed 17.5 ps early at
placement and group 3's one stage came out about 18 ps late after routing,
so at SS the group means are 35.5 ps apart, more than signoff-2's 29.0, and
at FF 17.9 ps against 18.5. Balancing the groups again on the routed layout,
with a delay cell of finer steps, is the next step and is not done. Capture
hold still went from +0.9 to +2.3 ps at the sign-off, through the ECO's
margins on the sign-off's extraction. The sign-off's capture
hold at FF went from +0.9 ps to +3.9 ps on the layout capture-balance (run
signoff-slack-7), and in the flow's timing no capture hold end stayed under
+2.8 ps, where three had been under 0.

Cells added by the layout
-------------------------

``make cell-breakdown`` names the step that added each cell of the final
netlist. On the signoff-2 layout (113,793 cells against 89,208 synthesized,
taps not counted):

.. list-table::
   :header-rows: 1

   * - Added by
     - Cells
   * - hold buffers of the tree and routing stages
     - 17,627
   * - hold buffers of the ECO
     - 7
   * - timing repair buffers
     - 4,374
   * - clock tree buffers and delay stages
     - 1,515
   * - port buffers
     - 669
   * - ties
     - 465
   * - macro output buffers
     - 234
   * - slew repair, rebuilt logic, scan output gates
     - 138
   * - removed by repair
     - -444
   * - taps (in the layout only)
     - 4,032

Most of the hold buffers sit at two kinds of pins (``make cell-breakdown``
follows each chain to the pin it ends on):

.. code-block:: text

   ends on                          chains  buffers
   SDFHx1/SI                          6089     6512
   SDFHx1/D                           1304     3777
   INVx2/A                            1058     3327
   fakeram_256x128/wd_in[]             876     2844
   INVx1/A                             103      343
   fakeregfile_128x64/wdata_in[]        87      288

The scan links carry the skew between gated subtrees: a chain is stitched
by location, so neighbouring flops often hang under different clock gates,
and at FF a link from a gate whose tree arrives 35 ps before the next one's
needs a buffer (``g_lane[1]...compress_sum[15]`` into
``u_bank_g1_p1.stored_word[114]``: launch 179.6 ps, capture 214.3 ps). The
INVx2 inputs are the bank SRAMs' write data, which the RTL drives through
an inverter from the flops' QN, so with the ``wd_in`` chains about 6,200
buffers pad the bank SRAMs' 50 ps input hold. Most of those are padding for
an estimate: after routing a typical one had 72 ps of hold slack at FF
behind three buffers, because the tree stage repaired hold on placement
estimates that put the SRAMs' long clock wires at about twice their routed
delay.

Trials on the cause
-------------------

Every trial below is the full flow from the placed database (identical in
all of them) to the ECO, with the flow's own extraction; slack is the
flow's functional figure at SS (setup) and FF (hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold FF (ps)
     - Hold buffers
     - Taken
   * - base-rebuild
     - none (committed flow, new shift constraints)
     - +5.2
     - +6.6
     - 17,600
     - reference
   * - scan-domains
     - chains visit one clock net's flops before the next
     - -180.9
     - +6.2
     - 13,370
     - no
   * - hold-after-route
     - no hold repair on placement estimates, only on global routes
     - +1.3
     - +2.5
     - 9,105
     - no
   * - hold-after-route-setup
     - the same, setup repaired again after hold
     - -0.1
     - +2.7
     - 9,106
     - no
   * - bank-hold-after-route
     - only the bank SRAMs' inputs wait for the global routes
     - +0.1
     - +7.0
     - 11,841
     - no
   * - capture-balance
     - per-group capture clock balance
     - +2.0
     - +6.5
     - 17,500
     - yes
   * - record-lag-tree
     - record memories aimed 30 ps behind their registers by the tree
     - +0.7
     - +2.6
     - 17,600
     - no

Ordering the chains by clock net cut the hold buffers by a quarter, but it
made a chain start at a register port flop, so ``scan_in[27]`` reached a
``reg_clk`` flop through a long wire (-147 ps on the crossing bound), and
its placement changes cost the record writer 180 ps. Deferring the hold
repair to the global routes took 8,500 buffers out, and holding back the
bank SRAMs' inputs alone about 5,800, but each time the repair on the global
routes put its buffers in front of the record memories' enables and setup
fell by 4 to 5 ps.

Those enables set the functional setup slack in every run: ``rec_ready``,
with its 45% input budget, reaches the record memories' read and write
enables, which have 50 ps of setup and 50 ps of hold, while registers of the
record writer reach the same pins through a short path. The hold buffers sit
on the pin that both share, so the window between the two (about 25 ps of
setup and hold slack together in signoff-2) does not move with the memory's
clock. The record-lag-tree trial aimed the record memories' clocks 30 ps
later and the tree script could not tap them later than its nets allow; a
later trial brought them to a 20 ps lag with delay stages after global
routing, and setup gained 1.6 ps only, since the hold repair then padded the
enables by nearly as much. The clock pins' late arrival at the slow corner is also
55 ps after their early one (5% derates on a long path that shares little
with the reference register of ``rec_ready``'s budget), which is where most
of the window goes. Moving the hold delay off the shared pin onto the short
branches would widen it; that is the next step, and it is not done.

.. list-table:: Later trials, from the layout capture-balance on
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold FF (ps)
     - Taken
   * - register-file-align
     - register files brought to their lead after global routing
     - +3.6
     - +6.3
     - no
   * - align-grid-gates
     - with the register file grid and the bank SRAM gates on their taps
     - +0.2
     - +7.3
     - no
   * - align-early
     - register files aimed 30 ps early by the tree, then aligned
     - -48.3
     - +7.5
     - no

From here on the final and ECO stages extract as the sign-off does
(runs/2026-12-21-flow-correlation.rst), so the flow's figures and the
sign-off's agree, and the ECO works to 3 ps of hold (6 ps from ports) and
10.5 ps of functional setup. Both candidates below carry the capture balance
and the register file grid (runs/2026-12-21-ir-drop.rst); the sign-off
figures are its slack check alone (``--only slack``).

.. list-table:: Final candidates, flow / sign-off (ps)
   :header-rows: 1

   * - Run
     - Change
     - Setup func SS
     - Least hold
     - Idle power
     - Taken
   * - closure-c
     - capture balance, register file grid, ECO on the sign-off's extraction
     - +9.9 / +10.0
     - +6.0 (func FF) / +3.4 (capture FF)
     - 14.54%
     - no
   * - closure-d
     - the same, with the bank SRAMs' gates on their taps
     - +7.8 / +9.4
     - +5.0 / +2.3 (capture FF)
     - 13.20%
     - yes

closure-c left idle power 0.46 points under its limit, a little more than
signoff-2 had (14.43%). closure-d moves the bank SRAMs' gates onto their
taps (runs/2026-12-21-idle-power.rst) and takes 1.34 points off, for 0.6 ps
of functional setup and 1.1 ps of capture hold, so closure-d is the final
layout. Its setup at the sign-off, +9.4 ps, is 0.1 ps under signoff-2's, and
no hold end in any mode or corner is under +2.3 ps. Three capture hold ends
stay under the ECO's margin to spare functional setup on the same pins: the
record memories' enables from ``rec_ready``.
