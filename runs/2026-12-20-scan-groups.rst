Scan groups and chains
======================

The specification wants four scan groups with flop counts within 2% and 32
chains, eight a group, with lengths within 5%. The chains are stitched by
location after the first global placement (``flow/scan_stitch.tcl``), and
``scripts/check_floorplan.tcl`` traces every link in the placed DEF.

The first stitch used the RTL's group table as first written, with whole bank
rows in one group. It missed both targets:

.. code-block:: text

   group 0 flops 5713
   group 1 flops 5782
   group 2 flops 6405
   group 3 flops 5786
   # chains 714 to 801 flops (spread 12.2%), groups 5713 to 6405 flops (spread 12.1%)

Group 2 carried the record writer (1,861 flops), the configuration registers
(996), the track store (311) and three lane halves (1,079 each). With a whole
bank row (nine slices of 395 flops) tied to one group, no table gets under
3.4%. We gave each bank slice its own entry and chose the table by counting:
north banks 0 to 4, lane halves 0 of lanes 0 to 2 and the bin writer in group
0; north banks 5 to 8, the other two lane halves 0, the track store and the
record writer in group 1; south banks 2 to 8, lane halves 1 of lanes 3 and 4
and the configuration registers in group 2; south banks 0 and 1, the other
lane halves 1, the scheduler, the window and claim unit and the register port
in group 3.

.. code-block:: text

   pass: chain lengths 738 to 744 flops, spread 0.8% (limit 5%)
   pass: group sizes 5906 / 5910 / 5919 / 5951 flops, spread 0.8% (limit 2%)
   check_floorplan: all checks passed on build/place/tianguan_ccc.def

The scan shift simulation (``make scan-sim``) loads a random stream into every
chain with the four staggered shift clocks, keeps ``scan_en`` still in periods
without pulses, and compares every bit that comes out, with the inversion of
each SDFH flop. It passed on all 32 chains of the placed netlist in 46 s, and
it failed on a copy with the links into the middle flops of chains 0 and 1
swapped (``make scan-sim-swapped`` expects exactly that). Capture is not
simulated, because nothing predicts the captured values. Shift-mode hold on
the chain links is left to the clock tree stage, which times ``shift.sdc``.
