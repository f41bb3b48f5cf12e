Release run release-2
=====================

``make release`` from a clean clone of commit 7270560, with ``build/``
empty, as in run release-1 (runs/2026-12-21-release-1.rst), now with the
release run's name passed to the own checks, so that the hand-off set's
manifest names the run. It took 2 h 45 min 51 s (13.1 GB of memory at most) and
ended in SIGNOFF PASS with the release bars: every check ran, nothing is
listed as not run, and the record check compared its figures with
runs/signoff.csv. This run is release 1.0.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  design       14 of 14 items passed, 46 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 74 s
   PASS  placement    4 of 4 items passed, 166 s
   PASS  bench        20 of 20 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 271 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  crossings    9 of 9 items passed, 328 s
   PASS  lvs          7 of 7 items passed, 617 s
   PASS  grid         7 of 7 items passed, 743 s
   PASS  rtl          6 of 6 items passed, 835 s
   PASS  power        4 of 4 items passed, 1423 s
   PASS  parasitics   3 of 3 items passed, 1699 s
   PASS  electrical   19 of 19 items passed, 1700 s
   PASS  slack        69 of 69 items passed, 1715 s
   PASS  corners      14 of 14 items passed, 1715 s
   PASS  gatesim      24 of 24 items passed, 1774 s
   PASS  macros       15 of 15 items passed, 1830 s
   PASS  ir           2 of 2 items passed, 1934 s
   PASS  routing      6 of 6 items passed, 2904 s
   PASS  mutants      2 of 2 items passed, 3858 s
   PASS  drc          3 of 3 items passed, 3880 s
   PASS  exceptions   3 of 3 items passed, 9252 s
   PASS  clocks       27 of 27 items passed, 9255 s
   PASS  sdc          34 of 34 items passed, 9261 s
   PASS  constrained  26 of 26 items passed, 9274 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tianguan_ccc: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks' log ends in ``own-checks: 11 passed, 0 failed``, and the
views check passed with the manifest naming release-2.

Figures
-------

The ECO's netlist is byte for byte that of release-1, and every slack,
the power, the drop and the cell counts of the sign-off's report equal
release-1's, and so signoff-3's (runs/2026-12-21-signoff-3.rst has the slack
of every mode and corner and the worst paths). The own checks read the same
figures as in release-1.

Hand-off set
------------

60 files. The manifest's header:

.. code-block:: text

   # Hand-off set of tianguan_ccc
   run	release-2
   commit	727056026bdb736017d7fdabd40b127332586f06
   describe	7270560
   tree	clean
   layout	build/eco/tianguan_ccc.odb sha256 e5212b1befffbb8f847b04592fbea08632ed49f6e73990525873865f483d8903
   written	2026-12-21T16:36Z
