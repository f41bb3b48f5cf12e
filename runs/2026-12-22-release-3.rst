Release run release-3
=====================

``make release`` from a clean clone of commit 7e44a13, with ``build/``
empty, on a newly laid machine: the flow to the ECO's layout and GDS, the
hand-off set under the run's name, then the whole sign-off command at
``-j 6`` with its release bars beside the own checks, then the worst paths.
It took 2 h 3 min 50 s (13.4 GB of memory at most) and ended in SIGNOFF PASS:
every check ran, nothing is listed as not run, and the record check compared
the run's figures with runs/signoff.csv, which run signoff-4 wrote. This run
is release 1.1.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  structure    7 of 7 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 64 s
   PASS  crossings    9 of 9 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 227 s
   PASS  placement    4 of 4 items passed, 240 s
   PASS  bench        20 of 20 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 405 s
   PASS  rtl          6 of 6 items passed, 637 s
   PASS  lvs          7 of 7 items passed, 715 s
   PASS  grid         7 of 7 items passed, 882 s
   PASS  parasitics   3 of 3 items passed, 1036 s
   PASS  electrical   19 of 19 items passed, 1036 s
   PASS  slack        69 of 69 items passed, 1041 s
   PASS  corners      14 of 14 items passed, 1041 s
   PASS  power        4 of 4 items passed, 1064 s
   PASS  gatesim      24 of 24 items passed, 1379 s
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  macros       15 of 15 items passed, 1678 s
   PASS  routing      6 of 6 items passed, 2111 s
   PASS  drc          3 of 3 items passed, 2612 s
   PASS  mutants      2 of 2 items passed, 2617 s
   PASS  exceptions   3 of 3 items passed, 6822 s
   PASS  clocks       27 of 27 items passed, 6824 s
   PASS  sdc          34 of 34 items passed, 6826 s
   PASS  constrained  26 of 26 items passed, 6837 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tianguan_ccc: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: 11 passed, 0 failed

Record check
------------

The record check's 24 items: every figure in runs/signoff.csv was measured,
and every measured figure is in the file; each of the 22 compared figures
equals the recorded one, for example:

.. code-block:: text

   setup_slack_ns   0.011118, recorded as 0.011118 (within 0.0139)
   hold_slack_ns    0.006961, recorded as 0.006961 (within 0.0139)
   power_mw         137.11, recorded as 137.11 (within 2.74)
   cell_area_um2    18626, recorded as 18626 (within 373)
   wire_length_um   1.1874e+06, recorded as 1.1874e+06 (within 2.37e+04)
   synth_cells      89208, recorded as 89208 (within 1.78e+03)

Figures
-------

The run's figures are those of run signoff-4 (runs/2026-12-21-signoff-4.rst,
which has the slack of every mode and corner and what limits it): 113,474
placed cells, setup +11.1 / +96.7 / +144.9 ps in func at SS / TT / FF, hold
+7.0 ps at FF in every mode, power 137.1 mW at full load, static drop 1.78%
at full load. The worst-path table that ``make worst-paths`` wrote from this
run's reports (build/checks/worst_paths.rst) has every row equal to the one
in signoff-4's record. The ECO's netlist and DEF hash to

.. code-block:: text

   27c2b881a3875195d9a007b7b796976d4a2423f4fc0c417403985ebec613b6bf  build/eco/tianguan_ccc.v
   8af46fa0695f0e18a1c9c86be44f081a2c63b87b19c3f5bfd5e51b672e9021f2  build/eco/tianguan_ccc.def

signoff-4's build was not kept, so the hashes are not compared with it; its
record says only that its layout matched run capture-shape's.

The own checks on the same layout read what they read in signoff-4: SLVT
5.34% final (3.45% placed); idle power 13.26% (3.880 of 29.257 mW); static
drop at 1.25 times each mode's power func 2.13% VDD / 2.20% VSS, shift
1.46% / 1.52%, capture 2.28% / 2.30%; gated flops 97.16%;
utilization 61.72% final; the scan shift simulation, the equivalence proof
and the views check passed.

Hand-off set
------------

60 files and the manifest; the views check passed with the manifest naming
release-3. The manifest's header:

.. code-block:: text

   # Hand-off set of tianguan_ccc
   run	release-3
   commit	7e44a13faa3b4d89cf44360c7405ef563d02527b
   describe	7e44a13
   tree	clean
   layout	build/eco/tianguan_ccc.odb sha256 7789312074d74cb00a0ca627bcab703f499e40db93147a84506d42cb174d8460
   written	2026-12-21T23:51Z
