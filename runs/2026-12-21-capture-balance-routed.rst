Capture clock balance on the routed layout
==========================================

In capture ``scan_clk0`` clocks the four scan groups and the register port.
The clock tree stage balances them with BUFx4 delay stages on placement
estimates, and on the final layout (run release-1, commit 67a1d57) the group
means came out 35.5 ps apart at SS and 17.9 ps at FF. These trials balance
the groups again on the routed layout, as a scripted ECO step
(flow/test_clock_balance.tcl, ``make balance-trial`` for one pass). They
start from the ECO's layout of release-1 and were not taken into the flow.

Cause of each offset
--------------------

The capture clock leaves its port buffer on net33595 (119 um to the die
centre), which feeds the test muxes of groups 1 and 2 and of the register
port, and a BUFx12f that the tree's repair added after the balance. That
buffer drives a second 115 um net to the delay stages of groups 0 and 3,
which the repair had cut from BUFx4 to BUFx2. Arrivals at SS, in ps:

.. list-table::
   :header-rows: 1

   * - Branch
     - Test clock input
     - Root mux output
     - Register mean
     - From group 3
   * - group 0
     - 143.7
     - 177.1
     - 419.0
     - -9.8
   * - group 1
     - 88.8
     - 154.6
     - 393.3
     - -35.5
   * - group 2
     - 88.6
     - 154.5
     - 411.5
     - -17.3
   * - group 3
     - 143.6
     - 201.5
     - 428.8
     - 0
   * - register port
     - 88.8
     - 142.5
     - 401.3
     - -27.5

Group 3 is latest because its clock passes the BUFx12f, the second long net,
its own stage and its test mux. Group 1 has no stage, since a whole BUFx4
would have overshot at the tree stage, and routing grew group 3's tree by
7.8 ps more than group 1's. Group 0 skips the test mux. Cell delay is 1.7 to
1.9 times larger at SS than at FF while wire delay is the same at both
(one extraction), so a trim that fits SS overshoots FF.

The trial
---------

The script reads the routed database with the sign-off's extraction at both
corners in capture mode, times every candidate trim in front of each
branch's test clock input (BUFx2, x3, x4 or x4f in L or SL, or a threshold
swap of a branch's own stage) and takes it back, and then keeps the set that
leaves the least spread at the worse corner. It legalizes the new cells
alone and routes their nets again. A first version rerouted the two long
nets as well, which moved them by 2 to 6 ps, so the swaps are now made
outside the routing session. Pass 2 ran the same script on pass 1's finished
and extracted layout. Then the flow's capture ECO round (flow/eco.tcl) ran on
pass 2 to mend hold. Each layout was finished and extracted as the flow does,
and the clock check and routed-design check timed it.

.. list-table:: Group means apart and slack (ps), SS / FF
   :header-rows: 1

   * - Layout
     - Group means apart
     - Capture hold
     - Func setup SS
     - Func hold FF
     - Router DRC
   * - release-1 (before)
     - 35.5 / 17.9
     - +14.2 / +2.3
     - +9.4
     - +5.0
     - 0
   * - balance-routed-1 (one pass)
     - 2.2 / 7.6
     - +0.7 / -5.0
     - not timed
     - not timed
     - 0
   * - balance-routed-2 (two passes)
     - 6.1 / 3.8
     - -0.2 / -7.7
     - +9.4
     - +5.0
     - 0
   * - balance-routed-hold (two passes, then the capture hold round)
     - 6.1 / 3.8
     - +14.3 / +2.7
     - -14.3
     - +5.0
     - 0

Two passes balance the groups to 6.1 ps at SS and 3.8 ps at FF, and the
script's own prediction came within about 1 ps. The functional clock check
is unchanged, since no edit lies on the functional clock's path, and so is
shift hold. Group 0's shift clock, which is also ``scan_clk0``, arrives
30 ps later in shift.

Why it was not taken
--------------------

Balanced groups miss capture hold. The worst end at FF is
``u_record_writer.copy_beat[9][24]`` in group 1, launched in group 2 through
43 ps of logic, and ``rec_ready``'s paths to the record memories, whose
clocks come from group 1's tree. With group 1 about 12 ps early at FF those
paths met hold, and level with group 2 they miss by 5 to 8 ps. The capture
hold round mends them with 210 buffers, but the buffers on ``rec_ready``'s
paths to the record memories' write enables cost 23.7 ps of functional
setup, since the round's setup guard spares only ends that meet hold.

So the balance alone does not take the hold buffers out. The next step is
either to leave group 1 about 10 ps early at FF, or to mend those ends off
the ``rec_ready`` paths (for example on the record memories' clock side).
Neither was tried.

The step taken instead is in runs/2026-12-21-capture-clock-shape.rst: equal
capture means were the wrong target, since the functional group means are
apart as well, and the tree stage now shapes the capture clock like the
functional clocks. The trial script and ``make balance-trial`` were removed
with that change (commit 37e4a41); they stand in commit fb0ed42.

Not run
-------

No sign-off, GDS, scan simulation, equivalence, drop, power or views check
ran on these layouts. On balance-routed-1 only capture slack was timed, and
on balance-routed-hold only capture and functional slack and the layout
check. The router's own timer reads capture hold at FF about 4 ps worse
than the sign-off's timer on the release-1 layout (-1.9 against +2.3 ps).
