Power recovery
==============

The base is release-3's layout, read by ``make power-breakdown``
(runs/2026-12-22-power-base.rst): 29.257 mW of standard-cell power at full
load and 3.880 mW idle, with the sign-off's own power check at 29.4 mW. The
aims were at least 10% less at full load, at least 20% less idle, idle at
most 15% of full load and at least 92% of flops behind clock gates.

The breakdown pointed at two things. At idle, the ungated flops with their
own tree (1.97 mW) and the trunk above the root gates (1.34 mW) drew 85% of
the power. At full load, the clock network drew 65%, and the five cone lanes
alone 10.5 mW, of which 8.4 mW were their gated flops' clock pins and the
buffers below their gates.

Levers
------

Each run below is the flow to the ECO with ``make check-idle-power`` and
``make power-breakdown`` on its layout (typical corner, the ECO's
extraction, the full-load workload and the idle bench as the idle check
takes them).

Record writer and register files (runs power-a and power-b). The record
writer's schedule, send sequence and output path got gates of their own and
each stage entry is clocked only when written (commit c30f443), and the
register files' gates went onto their taps (6cde66d). The record writer's
idle power fell from 0.362 to 0.075 mW and the taps ahead of the gates from
0.157 to 0.068 mW. Idle rose from 3.797 to 3.863 mW all the same, because
the trunk came out 0.23 mW larger: the tree builder put 101 trunk cells on
the paths to the gates alone, against 57 before.

Smaller leaf buffers (run cts-leaf, not kept). The tree's leaf buffers are
mostly BUFx10 and BUFx12f for about 21 flops each, so we tried BUFx6f for
every sink cluster. The tree builder then made 2,499 buffers instead of
1,528, the gated subtree buffers drew 6.22 mW at full load against 5.25 mW,
and full load rose to 29.784 mW. The trunk read 0.16 mW less idle, within
what the trunk moves from one placement to the next.

Cone lanes by owned bin (run power-c, commit 067007d). A lane half's
select, compress and accumulate stages were clocked by every tile read of a
batch. A read in which the lane owns no bin adds zero to every sum, so the
stages are now clocked only by the batch's first read, which loads the sums,
and by the reads that give the lane a bin. The full-load workload reads
about 45 tiles a batch, and a lane owns bins in at most nine of them. Full
load fell from 29.480 to 21.843 mW, the gated subtrees from 18.372 to
11.064 mW. Idle was then 15.15% of full load, over the limit, until the
event gating below came in.

Event gating (run event-gating-b, runs/2026-12-22-event-gating.rst). The
control flops that change only on an event got gates of their own in the
configuration registers, register port, bank slices, bin writer, scheduler
and track store. On its own it took idle from 3.880 to 2.810 mW.

Together (run power-d, commit 0ef23d5, and run integrated-a, commit
d11b189, which adds the hold recovery and the scan group balance):

.. list-table:: Standard-cell power by segment, in mW
   :header-rows: 1

   * - Segment
     - release-3 idle
     - power-d idle
     - integrated-a idle
     - release-3 full
     - power-d full
     - integrated-a full
   * - clock trunk to the gates
     - 1.339
     - 1.367
     - 1.639
     - 1.341
     - 1.368
     - 1.641
   * - register clock gates
     - 0.072
     - 0.096
     - 0.092
     - 0.189
     - 0.241
     - 0.238
   * - gated subtrees and flops
     - 0.072
     - 0.074
     - 0.072
     - 18.331
     - 11.394
     - 11.158
   * - macro taps and their gates
     - 0.209
     - 0.076
     - 0.076
     - 0.768
     - 0.634
     - 0.638
   * - ungated flops and their own tree
     - 1.969
     - 0.505
     - 0.520
     - 2.071
     - 0.512
     - 0.527
   * - logic, data buffers, scan
     - 0.000
     - 0.000
     - 0.000
     - 6.318
     - 6.439
     - 5.731
   * - leakage
     - 0.218
     - 0.204
     - 0.174
     - 0.240
     - 0.226
     - 0.205
   * - standard cells
     - 3.880
     - 2.322
     - 2.574
     - 29.257
     - 20.815
     - 20.138

Run integrated-d (commit 2102fa5) is the layout that went to the sign-off,
with the grid change for the macros' drop and the last hold changes. Its
trunk came out at 2.015 mW idle, so idle rose to 2.896 mW:

.. list-table:: Against the aims
   :header-rows: 1

   * - Figure
     - release-3
     - integrated-a
     - integrated-d
     - Aim
   * - full load
     - 29.257 mW
     - 20.138 mW (-31.2%)
     - 20.187 mW (-31.0%)
     - 10% less
   * - idle
     - 3.880 mW
     - 2.574 mW (-33.7%)
     - 2.896 mW (-25.4%)
     - 20% less
   * - idle share of full load
     - 13.26%
     - 12.78%
     - 14.35%
     - at most 15%
   * - flops behind clock gates
     - 97.16%
     - 99.5% (119 of 23,718 ungated)
     - 99.5%
     - at least 92%

By unit, on integrated-a, the bank slices now draw 10.9 mW of the 20.1 mW at
full load and the five lanes 3.0 mW together. By kind, the hold buffers fell
from 1.92 to 0.97 mW with the hold recovery (runs/2026-12-22-hold-recovery.rst).

What did not move
-----------------

The trunk above the root gates is the largest idle part, and it grew over
the runs: 1.34 mW in release-3, 1.37 to 1.64 mW in the runs above and
2.02 mW (246 cells) in integrated-d. It drives every gate, and the gating
work added gates for it to reach (123 in release-3, 167 now), while the 119
flops left ungated (reset registers in every bank slice, the lane halves'
stage valid bits) are spread over the whole die, so 92 trunk cells now feed
both gates and ungated flops, against 45 in release-3. Its size also moves by
a few tenths of a mW between placements of the same RTL. This leaves idle at
14.35% of full load, with little margin under the 15% limit, and is the first
thing to take up next: a tree that keeps the ungated flops off the gates'
trunk, or those flops behind gates of their own. Gates nearer the root
(runs/2026-12-21-idle-power.rst) would take the trunk's lower levels off at
idle but cost hold buffers, and were not tried again.

All figures here are the project's own power reading on the typical corner.
The sign-off's power check reads slightly higher (29.4 against 29.257 mW on
release-3), and its figure for the release is in the sign-off record.
