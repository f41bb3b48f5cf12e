Placement timing at SS
======================

The target for the trial netlist is placed setup slack at SS within 5% of the
0.693 ns period (worst slack no worse than -35 ps), with scan flops, clock
gates, 5% OCV and 25 ps uncertainty in. Each run below is ``make place`` on the
full design: synthesis, floorplan at 56% utilization, power grid, scan flop
swap, timing-driven global placement, repair and detailed placement. Figures
are from ``build/place/timing.txt`` and ``failing_paths.tsv``.

place-l8 (eight lanes)
----------------------

The first placement missed by 79.9 ps. The worst paths were in the lane
accumulators: the first-read flag, one register per lane half, drove every
accumulator bit of that half across about 190 um (144 ps of buffers, 98 ps of
wire). Next came the record writer's FIFO bookkeeping after ``rec_ready``,
which arrives 45% into the cycle and then met 14 gates, the bank slice's
six-input group total, and the configuration read mux.

Fixes: each lane sum keeps its own copy of the first-read flag; the bank slice
makes its threshold compares as a row is loaded and adds the group total in
pairs over the two write stages. We also set LANES to 5 (see the lane count
record), which shrinks the die.

place-l5-a and place-l5-b
-------------------------

At five lanes the worst path became the scheduler's batch load decision
(-73.8 ps). The decision was made from the next state of every condition, so
a 128-bit tile search, the spacing counter and the drop of a half all lay in
front of it. Loading a batch two edges after the previous batch's last read
instead of one took the tile search out (the specification's rule 6 moved with
it, and the throughput budget keeps 332 cycles to spare). The next run,
place-l5-b, showed the rest of the chain: from a drop through the half select
and the tag compare (-68.3 ps, 198 ps of wire), and the record writer's
copy-out select, which drives 128 bits of beat mux (-98.8 ps, 219 ps of
buffers).

Fixes: the batch decision reads the registered halves and nothing is decided
in the cycle of a load or a drop (one more quiet edge after a drop, also in
rule 5); the beat select is kept in eight copies, one for every 16 bits; the
record writer computes every output-path decision for both values of
``rec_ready`` and lets the port pick one at the end.

place-l5-c
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-l8
     - place-l5-a
     - place-l5-b
     - place-l5-c
   * - worst slack (ps)
     - -79.9
     - -73.8
     - -98.8
     - -11.7
   * - total negative slack (ps)
     - -1,485
     - -393.2
     - -1,345.8
     - -22.2
   * - failing endpoints
     - 73
     - 6
     - 40
     - 2
   * - cells after synthesis
     - 129,114 (macros in)
     - 89,629
     - 89,629
     - 91,693
   * - utilization after placement
     - 61.3%
     - 61%
     - 61%
     - 61%

Two endpoints remain, both in bank slices' pair sums (-11.7 and -10.6 ps),
with 165 to 170 ps of wire from the tile register. The target is met. Global
routing of place-l5-c shows one gcell edge short of a track, at the track
memory on the centre line. Hold is not judged before the clock tree.

place-l5-d and place-l5-e
-------------------------

With the scan chains stitched and the memory clocks gated, the bank slices'
pair sums came back (-38.6 ps): the six threshold flags, each selecting 16
bits of the threshold stage, needed 204 ps of buffers. The tile register now
stores the thresholded energies, so the compare sits on the path from the
stream edge register and the threshold stage only adds. place-l5-e ends at
+2.4 ps worst slack with no failing endpoint (90,606 cells, 59% utilization
after placement). Placed slack moves by up to 40 ps between runs of the same
design with small changes elsewhere, so the margin here is thin.
