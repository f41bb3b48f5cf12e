Sign-off run signoff-4
======================

``make signoff RECORD=1`` from a clean clone of commit 37e4a41, with
``build/`` empty: the flow to the ECO's layout and GDS, then the whole
sign-off command at ``-j 6`` beside the own checks, then the worst paths. It
took 1 h 57 min 12 s (13.3 GB of memory at most) and ended in SIGNOFF PASS.
With ``--record`` the record check wrote the run's 22 figures into
runs/signoff.csv instead of comparing them, so it is listed as not
applicable; a later run compares against them. The layout is byte for byte
that of run capture-shape (runs/2026-12-21-capture-clock-shape.rst): the ECO's
netlist and DEF have the same hashes. It is the first sign-off after the
capture clock change.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 58 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 90 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  placement    4 of 4 items passed, 172 s
   PASS  crossings    9 of 9 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 555 s
   PASS  bench        20 of 20 items passed, 653 s
   PASS  equiv        6 of 6 items passed, 672 s
   PASS  rtl          6 of 6 items passed, 710 s
   PASS  grid         7 of 7 items passed, 778 s
   PASS  lvs          7 of 7 items passed, 1277 s
   PASS  parasitics   3 of 3 items passed, 1572 s
   PASS  electrical   19 of 19 items passed, 1572 s
   PASS  slack        69 of 69 items passed, 1579 s
   PASS  corners      14 of 14 items passed, 1579 s
   PASS  power        4 of 4 items passed, 1599 s
   PASS  macros       15 of 15 items passed, 1779 s
   PASS  ir           2 of 2 items passed, 2167 s
   PASS  gatesim      24 of 24 items passed, 2332 s
   PASS  routing      6 of 6 items passed, 2754 s
   PASS  drc          3 of 3 items passed, 3400 s
   PASS  mutants      2 of 2 items passed, 3438 s
   PASS  exceptions   3 of 3 items passed, 6555 s
   PASS  clocks       27 of 27 items passed, 6556 s
   PASS  sdc          34 of 34 items passed, 6560 s
   PASS  constrained  26 of 26 items passed, 6563 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tianguan_ccc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own-checks: 11 passed, 0 failed

Figures
-------

.. list-table:: Slack (ps), sign-off extraction, 5% derates
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +11.1
     - +96.7
     - +144.9
     - +17.4
     - +10.7
     - +7.0
   * - shift
     - +1,831.1
     - +2,004.5
     - +2,098.6
     - +10.4
     - +10.7
     - +7.0
   * - capture
     - +3,171.2
     - +3,694.4
     - +3,944.4
     - +14.5
     - +10.7
     - +7.0

Against signoff-3 (the layout of release 1.0): functional setup at SS
+9.4 to +11.1, hold at FF +5.0 to +7.0 in func, +5.0 to +7.0 in shift and
+2.3 to +7.0 in capture; shift hold at TT +4.0 to +10.7 (the reset
synchronizer's removal, which set it before, now has more).

Power at full load 137.1 mW (standard cells 29.4 mW, memories 107.8 mW with
the estimates); static drop at full load 1.78% (12.47 mV), so 2.23% at 1.25
times. Mutants caught 96.7% over all modules and 95.0% in control logic; the
two survivors are those that doc/verification.rst argues no input reaches.
Coverage 100% of lines and branches. 113,474 cells were placed.

The figures written into runs/signoff.csv that moved: setup slack 9.522 to
11.118 ps and hold slack 0.886 to 6.961 ps (the file still held signoff-2's
values, since signoff-3 and the release runs compared and did not write),
power 137.351 to 137.112 mW, cell area 18,642.4 to 18,626.2 um2 and wire
length 1.195 to 1.187 m. Each follows from the capture clock change: the
tree stage's repair and the ECO found a different layout, the capture round's
89 hold buffers are gone, and hold is least on a functional path that every
mode shares.

The own checks on the same layout: SLVT 5.34% final (3.45% placed); idle
power 13.26% (3.880 of 29.257 mW); static drop at 1.25 times each mode's
power func 2.13% VDD / 2.20% VSS, shift 1.46% / 1.52%, capture 2.28% /
2.30%; gated flops 97.16%; utilization 61.72% final; scan shift simulation
and the equivalence proof passed.

What limits the margins
-----------------------

Functional setup at SS is least on ``rec_ready``: its ten worst ends, from
+11.1 to +27.7 ps, are the record memories' write and read enables and the
record writer's count and pointer flops, all from that port, whose budget is
45% of the period. Every end that starts at a register has at least 30 ps;
the configuration registers' read data, which had +9.4 ps in signoff-3, is
no longer among them. A next step would move the record memories' input hold
delay off the pin that the ``rec_ready`` paths share.

Hold is least at FF, +7.0 ps, in all three modes on the same scan link
inside a lane's accumulator (``u_sum.load`` into ``u_sum.total[0]``'s scan
input), whose two flops are clocked 27.9 ps (func) to 33.3 ps (capture)
apart, with one cell between them. The
capture clock now follows the functional shape, so no capture path is
thinner than its functional twin.

Worst paths
-----------

Written by ``make worst-paths`` (scripts/worst_paths.py) from the run's
reports. Cells counts the cells on the data path; wire delay is what the
report gives the nets apart from the cells' delay.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ps)
     - Start
     - End
     - Launch clock (ps)
     - Capture clock (ps)
     - Cells
     - Cell delay (ps)
     - Wire delay (ps)
   * - func
     - SS
     - setup
     - 11.1
     - ``rec_ready``
     - ``u_record_writer.u_record_mem0.u_macro``
     - port
     - 315.6
     - 10
     - 234.5
     - 0.7
   * - func
     - SS
     - hold
     - 17.4
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.load$_DFF_P_``
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.total[0]$_DFF_P_``
     - 320.8
     - 375.3
     - 1
     - 51.8
     - 0.1
   * - func
     - TT
     - setup
     - 96.7
     - ``rec_ready``
     - ``u_record_writer.u_record_mem0.u_macro``
     - port
     - 235.9
     - 10
     - 168.9
     - 0.7
   * - func
     - TT
     - hold
     - 10.7
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.load$_DFF_P_``
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.total[0]$_DFF_P_``
     - 238.7
     - 276.6
     - 1
     - 37.5
     - 0.1
   * - func
     - FF
     - setup
     - 144.9
     - ``rec_ready``
     - ``u_record_writer.u_record_mem1.u_macro``
     - port
     - 186.0
     - 9
     - 127.2
     - 0.7
   * - func
     - FF
     - hold
     - 7.0
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.load$_DFF_P_``
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.total[0]$_DFF_P_``
     - 192.3
     - 220.2
     - 1
     - 29.5
     - 0.2
   * - shift
     - SS
     - setup
     - 1831.1
     - ``u_config_regs.threshold[9][2]$_DFFE_PP_``
     - ``u_bank_g1_p1.tile[59]$_DFF_P_``
     - 434.3
     - 345.0
     - 12
     - 524.4
     - 3.1
   * - shift
     - SS
     - hold
     - 10.4
     - ``scan_in[6]``
     - ``g_lane[2].u_lane.u_half0.g_layer[0].u_sum.total[18]$_DFF_P_``
     - port
     - 424.7
     - 2
     - 55.5
     - 11.7
   * - shift
     - TT
     - setup
     - 2004.5
     - ``u_config_regs.threshold[9][2]$_DFFE_PP_``
     - ``u_bank_g1_p1.tile[59]$_DFF_P_``
     - 322.0
     - 254.0
     - 12
     - 379.8
     - 3.2
   * - shift
     - TT
     - hold
     - 10.7
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.load$_DFF_P_``
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.total[0]$_DFF_P_``
     - 273.6
     - 315.9
     - 1
     - 37.5
     - 0.1
   * - shift
     - FF
     - setup
     - 2098.6
     - ``u_config_regs.threshold[9][2]$_DFFE_PP_``
     - ``u_bank_g1_p1.tile[59]$_DFF_P_``
     - 259.3
     - 203.4
     - 12
     - 303.7
     - 3.2
   * - shift
     - FF
     - hold
     - 7.0
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.load$_DFF_P_``
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.total[0]$_DFF_P_``
     - 220.7
     - 253.1
     - 1
     - 29.5
     - 0.2
   * - capture
     - SS
     - setup
     - 3171.2
     - ``scan_en``
     - ``u_bank_g1_p6.u_sram.u_clock_gate.u_icg``
     - port
     - 166.6
     - 19
     - 1449.1
     - 13.7
   * - capture
     - SS
     - hold
     - 14.5
     - ``scan_in[6]``
     - ``g_lane[2].u_lane.u_half0.g_layer[0].u_sum.total[18]$_DFF_P_``
     - port
     - 424.7
     - 2
     - 55.5
     - 11.7
   * - capture
     - TT
     - setup
     - 3694.4
     - ``scan_en``
     - ``u_bank_g1_p6.u_sram.u_clock_gate.u_icg``
     - port
     - 122.5
     - 19
     - 1022.2
     - 13.2
   * - capture
     - TT
     - hold
     - 10.7
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.load$_DFF_P_``
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.total[0]$_DFF_P_``
     - 276.3
     - 319.8
     - 1
     - 37.5
     - 0.1
   * - capture
     - FF
     - setup
     - 3944.4
     - ``scan_en``
     - ``u_bank_g1_p6.u_sram.u_clock_gate.u_icg``
     - port
     - 98.7
     - 19
     - 824.1
     - 12.9
   * - capture
     - FF
     - hold
     - 7.0
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.load$_DFF_P_``
     - ``g_lane[4].u_lane.u_half1.g_layer[4].u_sum.total[0]$_DFF_P_``
     - 222.6
     - 255.9
     - 1
     - 29.5
     - 0.2

Functional setup slack at SS, 49,833 endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::


       0 to   10 ps        0  
      10 to   20 ps        6  
      20 to   30 ps        4  
      30 to   40 ps       57  
      40 to   50 ps      131  
      50 to   60 ps      257  #
      60 to   70 ps      349  #
      70 to   80 ps      556  #
      80 to   90 ps      941  ##
      90 to  100 ps     1116  ##
     100 to  200 ps     9596  #####################
     200 to  300 ps     3334  #######
     300 to  400 ps     3839  ########
     400 to  500 ps     6509  ##############
     500 to  600 ps    22989  ##################################################
     600 to  700 ps        8  
     700 ps and over     141  
