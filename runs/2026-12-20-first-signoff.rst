First sign-off
==============

Two whole runs of ``signoff run signoff/tianguan_ccc.toml`` on the final
layout (after the ECO), at four cores each, and the trials between them.

signoff-1
---------

The layout of the flow with the clock tree's test clock balance, the
record memories on the M5 track grid and ECO rounds in every mode, whose
outline was then frozen unchanged. Figures from its report (excerpts):

.. code-block:: text

   PASS  size, design, bench (19 of 19), coverage (3 of 3)
   FAIL  rebuilt      signoff/power_sources.toml differs from build/floorplan/power_sources.toml
   OPEN  structure    219 unread inputs not listed under [[allow]] what = "unread_input"
   OPEN  crossings    5 of 7: u_reg_port.request_address[0] to u_config_regs.captured_address[0]:
                      stage 1 of 2 must feed one flip-flop of its own clock and nothing else ...
                      u_config_regs.read_data[0] to u_reg_port.reg_rdata[0]: stage 1 of 2 ...
   FAIL  slack        68 of 70: hold/capture/FF -0.000953 ns, g_lane[0].u_lane.u_half1.g_layer[4]
                      .u_sum.total[5]$_DFF_P_/QN to u_record_writer.copy_beat[1][53]$_DFF_P_/D;
                      2 of 73487 endpoints miss, by 0.001073 ns in all
   setup_slack_func_SS +5.3 ps, shift setup met (the rec_ready false path), shift hold met
   ir                 1.76% VDD, 1.78% VSS at 137 mW (limit 2.4% at full load)
   every other check  passed apart from its pending row ("remove the row")

Diagnosis and fixes:

- rebuilt: the die had moved from 217.080 x 347.490 um to 216.594 x 346.410
  um with the netlist (the floorplan derived it from the cell area). The
  outline is now frozen at 3,931 sites by 1,267 rows, the values of this
  run, and the bump list was written again. A rebuild from the frozen
  outline gave a DEF identical to this run's, byte for byte.
- structure: the 219 inputs are the interface's reserved bits (bin words
  127:104 and 127:96, track word 63:28, write data 31:25). They are listed
  under [[allow]] with that reason.
- crossings: the request word and the read data are held by the handshake and
  were matched by the synchronizer entries, which covered whole units. They
  now have qualified entries of their own, and the synchronizer entries name
  only the request and done flags. ``--only crossings`` then passed (10 of 10
  items, pending row aside).
- capture hold at FF: the flow's extraction read this path at +0.4 ps, the
  sign-off's at -1.0 ps. The group 3 clock reaches the launching lane 37 ps
  before group 1's reaches the record writer at FF in capture, where both come
  from ``scan_clk0``.

ECO trials on the test modes
----------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - eco-margin-3
     - hold repair in the shift and capture rounds to a margin of 3 ps
     - 1,552 and 2,268 cells added; functional setup at SS fell from +5.2 to
       -79.1 ps (282 ends). Rejected.
   * - eco-guard
     - in the shift and capture rounds, a buffer in front of each end under
       2 ps of hold at FF, unless the functional round listed it among the
       35 ends with less than 30 ps of setup
     - 0 buffers in shift and 7 in capture, functional setup unchanged
       (+5.2 ps with the flow's extraction). ``signoff --only slack``: all 71
       items pass, setup +9.5 ps (func, SS), hold +0.9 ps (capture, FF).
       Kept.

Own checks on the final layout
------------------------------

``make own-checks`` on the layout of eco-guard, 10 passed, 0 failed:

.. code-block:: text

   scan shift: pass, 32 chains of 734 to 743 flops, 24006 bits compared, 1486 shift periods,
               seed 1, functional inputs changed 5954 times
   check_route: layout checks passed; timing checks passed in func, shift and capture
   note: 219 input bits read nothing and time nothing in mode func
   equiv: pass (settled, scan_en = test_mode = 0)
   FIGURE unknown_control_samples_final 0
   slvt: final: 3.97% SLVT, limit 28%
   gating: 22915 of 23586 flops (97.16%) behind a clock gate, limit 92%
   idle power: idle 4.333 mW is 14.41% of full load 30.061 mW, limit 15%
   shift ir: VDD 2.46%, VSS 2.32% of 0.70 V at 1.25 times shift power, limit 3%
   clocks: utilization 61.74%; core_clk at SS: registers 325.2 to 375.3 ps, skew 50.0 ps,
           groups 337.9 / 333.8 / 355.2 / 341.6 ps (spread 21.4 ps), port registers 18.7 ps
           from the mean

The routed-design check was then run with the track inputs' delays taken out
of the functional constraints, and failed on 29 unconstrained endpoints
(``u_track_store.input_word[*]``), as it must.

signoff-2
---------

The whole run on the layout of eco-guard, as committed, at six cores, with
``--record`` (runs/signoff.csv). Excerpts of its report:

.. code-block:: text
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 44 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 72 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  crossings    9 of 9 items passed, 329 s
   PASS  bench        19 of 19 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 659 s
   PASS  rtl          6 of 6 items passed, 1022 s
   PASS  grid         7 of 7 items passed, 1324 s
   PASS  parasitics   3 of 3 items passed, 1392 s
   PASS  electrical   19 of 19 items passed, 1392 s
   PASS  corners      14 of 14 items passed, 1398 s
   PASS  slack        69 of 69 items passed, 1401 s
   PASS  power        4 of 4 items passed, 2062 s
   PASS  gatesim      22 of 22 items passed, 2108 s
   PASS  macros       15 of 15 items passed, 2366 s
   PASS  ir           2 of 2 items passed, 2380 s
   PASS  routing      6 of 6 items passed, 3476 s
   PASS  drc          3 of 3 items passed, 3957 s
   PASS  mutants      2 of 2 items passed, 3968 s
   PASS  exceptions   3 of 3 items passed, 8339 s
   PASS  clocks       27 of 27 items passed, 8341 s
   PASS  sdc          34 of 34 items passed, 8345 s
   PASS  constrained  26 of 26 items passed, 8351 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.009522 hold_slack_ns=0.000886 power_mw=137.35 die_area_um2=75030
            synth_cells=89208 cell_area_um2=18642 timed_endpoints=169050 exceptions=13
   SIGNOFF PASS tianguan_ccc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run started from commit a747861 (sign-off configuration and the empty
pending list), on the layout that the flow of commit 41702e5 builds; no
input of the sign-off changed in the commits after it, which touched the
Makefile's own-check targets, scripts and documents. It took 2 hours 19
minutes on six cores: DRC in 154 windows ended after 66 minutes, and the
constraint audit of each mode took about an hour, capture's last. The
mutants' survivors are the same three as before (doc/verification.rst).
runs/signoff.csv holds its 21 recorded figures, so the next whole run is
compared against them.
