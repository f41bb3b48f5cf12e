Release run release-1
=====================

``make release`` from a clean clone of commit 67a1d57, with ``build/``
empty: the flow to the ECO's layout and GDS, the hand-off set, then the whole
sign-off command with ``--release`` at ``-j 6`` beside the own checks, then
the worst paths. It took 2 h 43 min 27 s (12.8 GB of memory at most) and
ended in SIGNOFF PASS with the release bars: every check ran, nothing is
listed as not run, and the record check compared its figures with
runs/signoff.csv. The flow to the GDS took about 12 minutes and the
constraint audits of the three modes, one thread each, set the rest of the
length (func and shift side by side for about an hour, then capture).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 100 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        20 of 20 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 322 s
   PASS  crossings    9 of 9 items passed, 443 s
   PASS  coverage     3 of 3 items passed, 585 s
   PASS  lvs          7 of 7 items passed, 709 s
   PASS  placement    4 of 4 items passed, 853 s
   PASS  rtl          6 of 6 items passed, 956 s
   PASS  grid         7 of 7 items passed, 1045 s
   PASS  macros       15 of 15 items passed, 1646 s
   PASS  parasitics   3 of 3 items passed, 1655 s
   PASS  electrical   19 of 19 items passed, 1656 s
   PASS  power        4 of 4 items passed, 1666 s
   PASS  slack        69 of 69 items passed, 1668 s
   PASS  corners      14 of 14 items passed, 1668 s
   PASS  gatesim      24 of 24 items passed, 1966 s
   PASS  ir           2 of 2 items passed, 2271 s
   PASS  routing      6 of 6 items passed, 2895 s
   PASS  mutants      2 of 2 items passed, 3825 s
   PASS  drc          3 of 3 items passed, 3828 s
   PASS  exceptions   3 of 3 items passed, 8972 s
   PASS  clocks       27 of 27 items passed, 8974 s
   PASS  sdc          34 of 34 items passed, 8979 s
   PASS  constrained  26 of 26 items passed, 8988 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tianguan_ccc: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks' log (``build/own-checks.log``) ends in ``own-checks: 11
passed, 0 failed``. CI (``.ci/run`` on a clean clone of the same commit,
with an empty HOME) ran beside the run's constraint audits and ended in
``ci: 8 passed, 0 failed`` after 22 min 11 s.

Figures
-------

The layout is the one of runs closure-d and signoff-3: 112,973 cells in the
final netlist against 89,208 synthesized, and the same ECO netlist. Every
slack of the sign-off's report equals signoff-3's to the figure
(runs/2026-12-21-signoff-3.rst has the table and the worst paths), and the
worst-path table that ``make worst-paths`` wrote equals that record's
table line by line. The layout picture drawn from this run's DEF is the same,
pixel for pixel, as doc/images/layout.png.

.. list-table:: Least slack of each mode at the sign-off (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold, least over SS, TT and FF
   * - func
     - +9.4
     - +5.0 (FF)
   * - shift
     - +1,804.0
     - +4.0 (TT)
   * - capture
     - +3,182.8
     - +2.3 (FF)

Power at full load 137.1 mW and static drop 1.78% at full load in the
sign-off. The own checks read the same figures as on closure-d: idle power
13.20% of full load (3.861 of 29.245 mW), drop at 1.25 times the power 2.13%
VDD and 2.20% VSS in func, 1.46% and 1.52% in shift, 2.27% and 2.29% in
capture, SLVT 4.89% of the final cells, 97.16% of flops behind clock gates,
and both equivalence proofs (23,733 registers and clock gates paired).

Hand-off set
------------

The set was built from the same layout, 60 files. Its manifest header:

.. code-block:: text

   # Hand-off set of tianguan_ccc
   run	unnamed
   commit	67a1d576fe23736dcdeef2311572e06a1315641b
   describe	67a1d57
   tree	clean
   layout	build/eco/tianguan_ccc.odb sha256 e5212b1befffbb8f847b04592fbea08632ed49f6e73990525873865f483d8903
   written	2026-12-21T13:50Z

The release built the set under the name release-1 first, but the own
checks then build it again, because the power, drop and shift simulation
files that go into it are their own outputs, and they ran without the run's
name. So the manifest that the run left names ``unnamed``, and the views
check did not look at the name. Commit 7270560 passes the release run's name
to the own checks and lets the views check demand it (``check-views-bad``
now asks for another run and fails on it). Nothing else of the set depends on
the name. The release's log also showed the last line of the own checks'
log, which is make's own, not the count; commit 028d763 prints the count
line and fails without it.
