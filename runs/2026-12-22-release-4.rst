Release run release-4
=====================

``make release`` from a clean clone of commit 269f04a, with ``build/``
empty, on a newly laid machine: the flow to the ECO's layout and GDS, the
hand-off timing reports (nine sessions side by side), the hand-off set under
the run's name, then the whole sign-off command at ``-j 6`` with its release
bars beside the own checks, the worst paths, and the hand-off timing held to
the sign-off's slack. It took 1 h 45 min 55 s (13.6 GB of memory at most)
and ended in SIGNOFF PASS: every check ran, nothing is listed as not run, and
the record check compared the run's figures with runs/signoff.csv, which run
signoff-5 wrote. This run is release 1.2.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  design       14 of 14 items passed, 31 s
   PASS  structure    7 of 7 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    9 of 9 items passed, 205 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  grid         7 of 7 items passed, 490 s
   PASS  rtl          6 of 6 items passed, 560 s
   PASS  bench        20 of 20 items passed, 731 s
   PASS  placement    4 of 4 items passed, 753 s
   PASS  lvs          7 of 7 items passed, 972 s
   PASS  parasitics   3 of 3 items passed, 1000 s
   PASS  electrical   19 of 19 items passed, 1000 s
   PASS  slack        69 of 69 items passed, 1006 s
   PASS  corners      14 of 14 items passed, 1006 s
   PASS  power        4 of 4 items passed, 1007 s
   PASS  macros       15 of 15 items passed, 1097 s
   PASS  ir           2 of 2 items passed, 1369 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  routing      6 of 6 items passed, 1952 s
   PASS  drc          3 of 3 items passed, 2448 s
   PASS  mutants      2 of 2 items passed, 2485 s
   PASS  exceptions   3 of 3 items passed, 5456 s
   PASS  clocks       27 of 27 items passed, 5458 s
   PASS  sdc          34 of 34 items passed, 5461 s
   PASS  constrained  26 of 26 items passed, 5465 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tianguan_ccc: 30 passed; not applicable: frozen, antenna, levels, faults
   own-checks: 11 passed, 0 failed
   handoff timing: pass, 18 worst slacks within 0.5 ps of the sign-off run's

Record check
------------

Every figure in runs/signoff.csv was measured, every measured figure is in
the file, and each of the 22 compared figures equals the one that signoff-5
wrote, for example:

.. code-block:: text

   0.025918, recorded as 0.025918 (within 0.0139)      setup slack, ns
   0.005269, recorded as 0.005269 (within 0.0139)      hold slack, ns
   128.04, recorded as 128.04 (within 2.56)            power, mW
   17766, recorded as 17766 (within 355)               cell area, um2
   1.2014e+06, recorded as 1.2014e+06 (within 2.4e+04) wire length, um
   89004, recorded as 89004 (within 1.78e+03)          synthesized cells

Slack
-----

The hand-off timing reports, written in the routed-design check's timer on
the sign-off's extraction, read the sign-off's worst slack of every mode and
corner to the 0.1 ps (``make compare-handoff-timing``, in ps):

.. code-block:: text

   mode     corner check  hand-off  sign-off   apart
   func     SS     setup      25.9      25.9    +0.0
   func     SS     hold       16.3      16.3    +0.0
   func     TT     setup     134.8     134.8    +0.0
   func     TT     hold       10.3      10.3    +0.0
   func     FF     setup     172.2     172.2    +0.0
   func     FF     hold        6.0       6.0    +0.0
   shift    SS     setup    1817.3    1817.3    +0.0
   shift    SS     hold       15.6      15.6    +0.0
   shift    TT     setup    2003.2    2003.2    +0.0
   shift    TT     hold       10.3      10.3    +0.0
   shift    FF     setup    2096.1    2096.1    +0.0
   shift    FF     hold        6.0       6.0    +0.0
   capture  SS     setup    2844.9    2844.9    +0.0
   capture  SS     hold       13.6      13.6    +0.0
   capture  TT     setup    3467.9    3467.9    +0.0
   capture  TT     hold       10.2      10.2    +0.0
   capture  FF     setup    3764.8    3764.8    +0.0
   capture  FF     hold        5.3       5.3    +0.0

These are signoff-5's figures (runs/2026-12-22-signoff-5.rst). The worst
functional setup end at SS is ``u_record_writer.copy_beat[7][101]`` (a
register-to-register path), and the least hold is at FF in capture, at a
record memory's write data.

Layout and own checks
---------------------

The ECO's netlist and DEF hash to

.. code-block:: text

   d7765c2489ebdf63673a20cc65e3ecbab778a9bbd87dcae81931109d3c91f687  build/eco/tianguan_ccc.v
   d4fdda0096bcd4c2aba0652e3e9c1e8cf05acd02176fac06abda3e0fce069229  build/eco/tianguan_ccc.def

signoff-5's build was not kept, so the hashes are not compared with it; its
figures, the record check's 22 and the own checks' below, are the same.

The final netlist holds 101,124 standard cells and 21 macros (release-3:
113,474 and 21). ``make cell-breakdown``, run on this build after the
release: 4,334 hold buffers (2,963 from the tree and routing stages, 1,371
from the ECO's single-end repair), 5,069 timing repair buffers, 1,604 clock
tree buffers and 65 delay stages, 668 port buffers, 92 slew and capacitance
repairs, 472 ties and 234 tie buffers at macro pins. By the pin that each
chain of hold buffers ends on, 3,758 sit in front of flop D inputs, 138 in
front of scan inputs, 2 at the bank SRAMs' write data and 242 at the
register files' inputs (a chain that drives pins of several kinds counts
under each, so the rows add to 4,378).

The own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - release-4
     - release-3
   * - standard-cell power at full load, TT
     - 20.187 mW
     - 29.257 mW
   * - idle standard-cell power, TT
     - 2.896 mW (14.35% of full load)
     - 3.880 mW (13.26%)
   * - flops behind clock gates
     - 99.50% (23,599 of 23,718)
     - 97.16%
   * - SLVT share, final (placed)
     - 2.64% (3.39%)
     - 5.34% (3.45%)
   * - utilization, final
     - 60.54%
     - 61.72%
   * - scan groups, flops
     - 5,964 / 5,930 / 5,877 / 5,939 (1.5%)
     - 5,876 / 5,886 / 5,877 / 5,939 (1.1%)
   * - chain lengths
     - 734 to 746 (1.6%)
     - 734 to 743 (1.2%)
   * - equivalence
     - proved, 23,909 registers and clock gates paired
     - proved, 23,733 paired

Static drop at 1.25 times each mode's power, under both macro models (each
macro's current joined at its pins, or spread evenly along them). Capture
power is derived from the shift activity (four times its switching), not
simulated, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - Mode, rail
     - Joined
     - Spread
     - Worst place (spread)
   * - func, VDD
     - 1.78%
     - 2.45%
     - u_bank_g0_p0
   * - func, VSS
     - 1.83%
     - 2.52%
     - u_bank_g1_p0
   * - shift, VDD
     - 1.23%
     - 1.72%
     - u_bank_g0_p0
   * - shift, VSS
     - 1.27%
     - 1.77%
     - u_bank_g1_p0
   * - capture, VDD (from shift)
     - 1.88%
     - 2.13%
     - u_track_mem
   * - capture, VSS (from shift)
     - 1.77%
     - 2.19%
     - u_bank_g1_p0

The sign-off's own drop check read 1.41% on VDD and 1.49% on VSS at full
load (128 mW, limit 2.4% there), at the corner banks.

Hand-off set
------------

60 files and the manifest; the views check passed with the manifest naming
release-4. The manifest's header:

.. code-block:: text

   # Hand-off set of tianguan_ccc
   run	release-4
   commit	269f04a9702e5155ab870d8d15e69093066c538f
   describe	269f04a
   tree	clean
   layout	build/eco/tianguan_ccc.odb sha256 4bfa98b80d8a4c3ba43f3ccb5640c80bfa5948d64507353a8615b68c88596e60
   written	2026-12-22T14:21Z

After the run, ``make check-clocks CLOCK_CORNERS='slow typical fast'`` and
``make power-breakdown`` ran on the same build for the integration notes and
the README. The layout picture in doc/images was drawn from this run's ECO
DEF by flow/picture.tcl.
