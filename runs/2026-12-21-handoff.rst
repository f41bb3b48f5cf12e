Hand-off set
============

Run handoff-1 is ``make handoff HANDOFF_RUN=handoff-1`` on the layout that
the sign-off passed in run signoff-2 (the ECO layout of eco-guard), from
commit 34b8a60 with the hand-off target and its scripts not yet committed.
It wrote 52 files (356 MB) into ``build/handoff/``: the views, the scan chain
description, timing reports for func, shift and capture at SS, TT and FF,
power, the shift simulation's log, the shift drop check's log and the
manifest. With the views current it took 64 s, most of it the nine timing
sessions of about 7 s each. With the GDS merge and the views written again it
took 2 minutes 23 seconds. In a fresh clone given only the flow's stages up to
the ECO, it made the GDS, the views, the power check, the shift simulation and
the shift drop check as well, in 5 minutes 16 seconds, with the same figures.
Its files were the same but for the time stamps in the GDS and the paths
that the power and drop logs name. The set is rebuilt
on the final layout and not committed, so the excerpts below are to be
regenerated with it.

Timing
------

Each mode and corner is timed in a session of its own on the flow's
extraction (one SPEF for every corner, since the kit has one rule set). The
sign-off extracts afresh, so its figures differ by a few ps. The flow reads
functional setup at SS 4.9 ps worse than the sign-off and capture hold at FF
1.1 ps better, which is the direction that the ECO's 2 ps test-mode margin
was set for (runs/2026-12-20-first-signoff.rst).

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, handoff-1
     - Setup, signoff-2
     - Hold, handoff-1
     - Hold, signoff-2
   * - func
     - SS
     - +4.6
     - +9.5
     - +18.7
     - +19.4
   * - func
     - TT
     - +91.5
     - +94.5
     - +11.5
     - +11.7
   * - func
     - FF
     - +139.1
     - +141.7
     - +6.6
     - +6.1
   * - shift
     - SS
     - +1,806.4
     - +1,823.2
     - +5.6
     - +3.2
   * - shift
     - TT
     - +1,994.6
     - +2,002.9
     - +3.0
     - +3.1
   * - shift
     - FF
     - +2,093.2
     - +2,099.0
     - +4.2
     - +3.5
   * - capture
     - SS
     - +3,283.5
     - +3,305.0
     - +8.3
     - +8.1
   * - capture
     - TT
     - +3,775.0
     - +3,787.1
     - +5.9
     - +4.8
   * - capture
     - FF
     - +4,013.4
     - +4,020.0
     - +2.0
     - +0.9

No end fails in any mode or corner, and no slew, capacitance or fanout limit
is broken. From ``timing/func/SS/summary.txt``:

.. code-block:: text

   clock        check  worst_slack total_negative  failing  worst path (start -> end)
   all          setup        4.6         0.0        0  rec_ready -> u_record_writer.u_record_mem0.u_macro/ren_in
   all          hold        18.7         0.0        0  g_lane[1].u_lane.u_half0.u_eta_sum.select_majority_b[4]$_DFF_P_/QN -> ...compress_majority[12]$_DFF_P_/SI
   reg_clk      setup      428.4         0.0        0  u_config_regs.read_data[27]$_DFFE_PP_/QN -> u_reg_port.reg_rdata[27]$_DFFE_PP_/D
   reg_clk      hold        34.0         0.0        0  u_reg_port.reg_rdata[11]$_DFFE_PP_/QN -> u_reg_port.reg_rdata[23]$_DFFE_PP_/SI

Two settings of the reports are worth knowing. The clock gating checks that
the timer infers at the clock muxes' selects are left out, as in the flow's
ECO and the routed-design check. Without that, capture reported -4,761.5 ps
of hold from ``scan_en`` to each test mux's select, a check that the sign-off
does not make. For the insertion delays, the test muxes' unselected inputs
are cut after the slack reports, and capture holds ``scan_en`` at 0. Before
that, shift_clk1 to shift_clk3 read 2.5 to 7.5 ns of clock edge as insertion,
and capture read a mean of 2,220 ps at FF, because the idle scan clock pins
and ``scan_en`` carry 5 ns input delays into the clock pins as data.

From ``timing/func/SS/clocks.txt``:

.. code-block:: text

   clock       pin        sinks       count      min     mean      max   spread
   core_clk    core_clk   registers   23509    325.2    342.1    375.3     50.0
   core_clk    core_clk   memories       21    241.9    268.1    357.8    116.0
   reg_clk     reg_clk    registers      77    372.0    373.8    375.2      3.2

These equal the own clock check's figures for the same layout at SS
(runs/2026-12-20-first-signoff.rst). doc/integration.rst, "Clocks", gives
every clock at every corner.

Scan chains
-----------

The description is traced on the final netlist from each ``scan_out`` back
to its ``scan_in``. It agrees with the stitched order in every chain: 32
chains of 734 to 743 flops, 23,578 in all, no lock-up latch, and no chain
with a flop clocked from another group. Every chain inverts exactly when its
length is odd, which is what the shift simulation expects: the 246
inverters that repair put into the chains (one of them behind
``scan_in[0]``) are even in number in every chain.

.. code-block:: text

   group 3 shift_clock scan_clk3 rise 7.5 width 5.0 drive 5.0 strobe 5.0 chains 24-31 flops 5939
   chain 24 group 3 shift_clock scan_clk3 scan_in scan_in[24] scan_out scan_out[24] length 743 lockup_latches 0 inverted 1
   flop 0 1 u_bin_writer.edge_words0[140]$_DFF_P_ 0 1
   flop 0 2 u_bin_writer.edge_words0[45]$_DFF_P_ 1 0

Manifest and check
------------------

.. code-block:: text

   run        handoff-1
   commit     34b8a600ccecc4611e38b0645cb308469b805e96
   describe   34b8a60-dirty
   tree       modified, 10 paths: Makefile README.rst doc/integration.rst ...
   layout     build/eco/tianguan_ccc.odb sha256 108bbee9...
   parasitics one extraction with the kit's single rule set serves SS, TT and FF; ...
   file                        bytes      item               mode    corner    generator
   tianguan_ccc.spef           164344019  parasitics         -       SS,TT,FF  flow/final.tcl
   timing/capture/FF/hold.rpt  34029      worst hold paths   capture FF        flow/timing_reports.tcl

``make check-views`` passed all 48 of its checks on the set. ``make
check-views-bad`` made a copy with the FF Liberty taken from SS, ``rec_ready``
misnamed in the LEF, the tenth flop of chain 5 deleted from the chain
description, the capture hold report at FF removed and an unlisted file
added. The check failed on exactly seven:

.. code-block:: text

   FAIL: LEF pins equal the netlist's 1125 ports (missing ['rec_ready'], extra [])
   FAIL: each corner has its own delays, SS > TT > FF (SS 525.0822, TT 382.3472, FF 525.0822)
   FAIL: the manifest lists every file of the folder (52) (unlisted ['notes.txt'])
   FAIL: every listed file exists and is not empty (52) (absent or empty ['timing/capture/FF/hold.rpt'])
   FAIL: every listed file has the recorded size and hash (differ ['tianguan_ccc.lef', 'tianguan_ccc_FF.lib', ...])
   FAIL: the scan chain description agrees with the netlist's chains: ... (chain 5 positions are not 1 to 734; ...)
   FAIL: timing of capture at FF: summary, setup and hold paths, insertion of capture_clk (hold.rpt absent or empty)

By hand, a flipped inversion bit (chain 7) and a chain moved to another
group (chain 9) each failed the chain check as well.

Open
----

- The IR drop reports per mode are not yet there. ``ir/`` holds the shift
  drop check's log, and ``HANDOFF_IR`` in the Makefile is the place to name
  the reports and maps of each mode instead.
- The power reports and the shift simulation's log are those of the own
  checks on the layout of signoff-2, which ``make handoff`` reuses while the
  layout is unchanged.
