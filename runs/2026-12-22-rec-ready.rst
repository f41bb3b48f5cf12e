rec_ready off the record memories' enables
==========================================

In signoff-4 and release-3 the functional setup slack at SS rested on one
input port. The ten worst ends, +11.1 to +27.7 ps, all started at
``rec_ready``, whose budget is 45% of the period, and ended at the record
memories' read and write enables and at the record writer's count and
pointer flops. Every end that started at a register had +30 ps or more. The
closure trials (runs/2026-12-21-closure.rst) had also shown these pins
blocking the hold repair on routed parasitics, since the repair padded the
enables that ``rec_ready`` shares with short paths from the record writer's
own registers.

Cause
-----

The output path decided every step twice, for ``rec_ready`` low and high,
and let the port pick one at the end. Both memory enables came out of that
pick: a produced beat went to the memory when the two-entry stage would be
full after this edge's transfer, and a read was issued when the stage would
have room after it. So the port reached the macros' enable pins, their clock
gates and the memory counts within 55% of the cycle.

Fix
---

The memories' accesses are now decided from registered state alone, and the
stage has three entries (commit 9bf62e7, with the explicit stage select of
e150516). A produced beat goes to the memory when the memory holds a beat or
when the stage and a read in flight fill all three entries. A read is issued
while fewer than three beats are staged or arriving. Because a read takes two
edges to reach the stage, and while the memory holds beats the stage and the
read in flight together hold at least two, the output register never waits
on the memory. When the last stored beat arrives in the cycle a new beat is
produced, the stage takes both. ``rec_ready`` now only picks whether the
output register takes the next beat, so it reaches the output register's
load, the stage's read pointer, the counts and ``rec_valid``.

A two-entry stage read from registered occupancy was not tried in RTL: it
leaves a one-cycle gap in ``rec_valid`` after a stall (a read issued at a
count of one arrives a cycle too late), which the locked testbench fails.

The port timing is unchanged. The locked testbench (``make
signoff-function``: lock, design, bench, coverage and mutants) passed every
run on 9bf62e7 with ``batch_latency`` 16 and ``event_capacity_cycles`` 386,
and the mutant check found the same four survivors as before. A probe copy of
the record writer (not committed) counted the memory's fill and any cycle
with ``rec_ready`` high, ``rec_valid`` low and a beat waiting: the ``stall``
run filled the memory to 116 beats and the stage to 3, with no such cycle.
The case where the stage takes a read-out beat and a produced beat together
did not occur in ``stall`` or ``random``, so the bench does not exercise it;
the argument above is all that covers it.

Results
-------

The layout of commits c30f443 and 6cde66d (this change, the record writer's
own clock gates and the register files' gates on their taps), timed by the
sign-off command's slack check alone (``signoff run --only slack``, run
slack-b) on the flow's ECO layout:

.. list-table::
   :header-rows: 1

   * - Functional setup at SS
     - release-3
     - slack-b
   * - Worst end
     - +11.1 ps (``rec_ready`` to ``u_record_mem0``)
     - +41.3 ps (lane 0's eta sum to ``copy_beat[1]``)
   * - Worst end from ``rec_ready``
     - +11.1 ps
     - above +45.9 ps (not among the report's worst paths)
   * - Functional setup at TT
     - +96.7 ps
     - +131.7 ps (``rec_ready`` to ``outstanding[7]``)
   * - Functional setup at FF
     - +144.9 ps
     - +170.7 ps

Hold at FF read +6.6 ps in func, +6.0 ps in shift and +5.9 ps in capture on
that layout. The check ran out of memory in three of its nine sessions
(shift at TT, capture at SS and TT), beside other jobs on the machine, so
those were not read. The whole sign-off of release 1.2 gives the full set.

The flow's own timer, after the ECO on the layout of 9bf62e7 alone (run
rec-ready-a), read ``rec_ready`` at +26.5 ps into ``rec_data`` and the bin
stream's ``bin0_valid`` at +26.1 ps, with a different placement. On that
layout one scan chain began at a register-port flop and its link from
``scan_in`` missed its one-period bound by 208 ps; the scan stitch now keeps
register-port flops off the head of a chain.
