Release run release-5
=====================

``make release-variant VARIANT=eco1`` from a clean clone of commit af03169,
with ``build/`` empty: the frozen flow to release 1.2's layout (DEF
``d4fdda00...``, release-4's), the ECO with its functional and test mode
rounds (DEF ``0c099ab4...``, the same as in the working tree that runs
eco1-slack-2 and eco1-slack-3 judged), the hand-off timing reports, the
hand-off set under the run's name, then the whole sign-off command on
``signoff/tianguan_ccc_eco1.toml`` at ``-j 6`` with its release bars beside
the own checks, the worst paths, and the hand-off timing held to the
sign-off's slack. It took 2 h 18 min 44 s and ended in SIGNOFF PASS. This run is
release 1.3. The record check compared
all 24 figures with runs/signoff.csv, where runs eco1-signoff-4, eco1-slack-2
and eco1-slack-3 wrote them, and every one lay within its 2%.

.. code-block:: text

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  bench        20 of 20 items passed, 244 s
   PASS  equiv        6 of 6 items passed, 384 s
   PASS  crossings    9 of 9 items passed, 389 s
   PASS  coverage     3 of 3 items passed, 397 s
   PASS  placement    4 of 4 items passed, 439 s
   PASS  frozen       6 of 6 items passed, 488 s
   PASS  lvs          7 of 7 items passed, 697 s
   PASS  rtl          6 of 6 items passed, 934 s
   PASS  power        4 of 4 items passed, 1072 s
   PASS  grid         7 of 7 items passed, 1180 s
   PASS  parasitics   3 of 3 items passed, 1221 s
   PASS  electrical   19 of 19 items passed, 1222 s
   PASS  slack        69 of 69 items passed, 1229 s
   PASS  corners      14 of 14 items passed, 1229 s
   PASS  ir           2 of 2 items passed, 1686 s
   PASS  macros       15 of 15 items passed, 1815 s
   PASS  gatesim      24 of 24 items passed, 2585 s
   PASS  routing      6 of 6 items passed, 2827 s
   PASS  drc          3 of 3 items passed, 3409 s
   PASS  mutants      2 of 2 items passed, 3447 s
   PASS  exceptions   3 of 3 items passed, 6893 s
   PASS  clocks       27 of 27 items passed, 6894 s
   PASS  sdc          34 of 34 items passed, 6898 s
   PASS  constrained  26 of 26 items passed, 6909 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tianguan_ccc_eco1: 31 passed; not applicable: antenna, levels, faults
   own-checks: 13 passed, 0 failed
   handoff timing: pass, 18 worst slacks within 0.5 ps of the sign-off run's

The second half of ``make release``, the sign-off of release 1.2's layout,
was not run again here. That layout is rebuilt to release-4's hashes, its
sign-off configuration changed only in the text of one crossing reason, and
release-4 signed it off.

Mutant survivors
----------------

The three survivors are those that Verification lists: the clock gate's
test enable inverted at one gate, the request synchronizer's unreset first
stage, and a bank slice's reset stuck low in a control condition.

What was not checked
--------------------

The bench runs at LANES = 5 alone, as in every earlier run. The memories'
timing views are typical only, so every path through them is an estimate.
