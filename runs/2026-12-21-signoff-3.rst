Sign-off run signoff-3
======================

``make signoff`` from a clean clone of commit b0b054b, with ``build/``
empty: the flow to the ECO's layout and GDS, then the whole sign-off command
at ``-j 6`` beside the own checks, then the worst paths. It took 2 h 31 min
in all (the constraint audits of the three modes, one thread each, set the
length) and ended in SIGNOFF PASS, with the record check comparing the run's
figures with runs/signoff.csv. The layout is that of run closure-d (the
flow is deterministic, and the run's slack equals closure-d's to the
figure). Later commits change only the equivalence proof and documents; the
synthesized netlist stays byte-identical.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  structure    7 of 7 items passed, 70 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 305 s
   PASS  crossings    9 of 9 items passed, 307 s
   PASS  grid         7 of 7 items passed, 528 s
   PASS  lvs          7 of 7 items passed, 601 s
   PASS  bench        20 of 20 items passed, 816 s
   PASS  coverage     3 of 3 items passed, 821 s
   PASS  rtl          6 of 6 items passed, 1059 s
   PASS  macros       15 of 15 items passed, 1431 s
   PASS  parasitics   3 of 3 items passed, 1509 s
   PASS  electrical   19 of 19 items passed, 1509 s
   PASS  slack        69 of 69 items passed, 1516 s
   PASS  corners      14 of 14 items passed, 1516 s
   PASS  gatesim      24 of 24 items passed, 1816 s
   PASS  power        4 of 4 items passed, 2250 s
   PASS  ir           2 of 2 items passed, 3124 s
   PASS  routing      6 of 6 items passed, 3721 s
   PASS  drc          3 of 3 items passed, 3956 s
   PASS  mutants      2 of 2 items passed, 4028 s
   PASS  exceptions   3 of 3 items passed, 8571 s
   PASS  clocks       27 of 27 items passed, 8574 s
   PASS  sdc          34 of 34 items passed, 8578 s
   PASS  constrained  26 of 26 items passed, 8588 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS tianguan_ccc: 30 passed; not applicable: frozen, antenna, levels, faults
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
     - +9.4
     - +97.1
     - +143.8
     - +19.3
     - +10.5
     - +5.0
   * - shift
     - +1,804.0
     - +1,993.2
     - +2,091.5
     - +8.8
     - +4.0
     - +5.0
   * - capture
     - +3,182.8
     - +3,697.2
     - +3,941.7
     - +14.2
     - +9.5
     - +2.3

Power at full load 137.1 mW (standard cells 29.3 mW, memories 107.7 mW with
the estimates); static drop at full load 1.78% (12.47 mV), so 2.23% at 1.25
times. Mutants caught 96.7% over all modules and 95.0% in control logic;
the two survivors are those that doc/verification.rst argues no input
reaches. Coverage 100% of lines and branches. The record check compared 24
figures with runs/signoff.csv, every one within its 2%.

What limits the margins
-----------------------

The ECO repairs functional setup to 10.5 ps in the router's timer, which
reads some complex gates slower than the sign-off does, so the sign-off's
worst ends sit between +9.4 and +12.7 ps: the configuration registers' read
data (launch 379.4 ps, capture 324.2 ps: 55 ps of skew between two gated
subtrees of the configuration registers), a record memory's read enable
from ``rec_ready``, a lane's accumulator, the scheduler's pending set and
the bin writer's capture enable. A next step would balance the
configuration registers' gated subtrees and move the hold delay at the
record memories' enables onto their short branches. Hold is least in
capture at FF, +2.3 ps from the track store's staging slots into the
scheduler, whose clocks arrive 58 ps apart over three cells of data path;
the ECO's own timer read it above its 3 ps margin.
Shift hold at TT, +4.0 ps, is the reset synchronizer's removal from
``core_rst_n``.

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
     - 9.4
     - ``u_config_regs.captured_address[0]$_DFFE_PP_``
     - ``u_config_regs.read_data[2]$_DFFE_PP_``
     - 379.4
     - 324.2
     - 13
     - 635.1
     - 0.1
   * - func
     - SS
     - hold
     - 19.3
     - ``u_bank_g0_p1.stored_word[85]$_DFF_P_``
     - ``u_bank_g0_p2.read_sampled$_DFF_P_``
     - 310.2
     - 372.0
     - 1
     - 61.7
     - 0.2
   * - func
     - TT
     - setup
     - 97.1
     - ``rec_ready``
     - ``u_record_writer.u_record_mem1.u_macro``
     - port
     - 232.1
     - 10
     - 164.0
     - 0.6
   * - func
     - TT
     - hold
     - 10.5
     - ``u_bank_g0_p1.stored_word[85]$_DFF_P_``
     - ``u_bank_g0_p2.read_sampled$_DFF_P_``
     - 230.6
     - 273.0
     - 1
     - 42.6
     - 0.2
   * - func
     - FF
     - setup
     - 143.8
     - ``rec_ready``
     - ``u_record_writer.u_record_mem1.u_macro``
     - port
     - 186.8
     - 10
     - 128.6
     - 0.6
   * - func
     - FF
     - hold
     - 5.0
     - ``u_bank_g1_p0.group_total[14]$_DFF_P_``
     - ``u_bank_g1_p0.pair_sums[50]$_DFF_P_``
     - 191.8
     - 227.3
     - 1
     - 31.1
     - 0.1
   * - shift
     - SS
     - setup
     - 1804.0
     - ``g_lane[2].u_lane.u_half0.u_eta_sum.total[0]$_DFF_P_``
     - ``u_record_writer.copy_beat[5][100]$_DFF_P_``
     - 455.7
     - 365.4
     - 17
     - 555.7
     - 0.1
   * - shift
     - SS
     - hold
     - 19.3
     - ``u_bank_g0_p1.stored_word[85]$_DFF_P_``
     - ``u_bank_g0_p2.read_sampled$_DFF_P_``
     - 388.6
     - 458.1
     - 1
     - 61.7
     - 0.2
   * - shift
     - TT
     - setup
     - 1993.2
     - ``g_lane[2].u_lane.u_half0.u_eta_sum.total[0]$_DFF_P_``
     - ``u_record_writer.copy_beat[5][100]$_DFF_P_``
     - 331.4
     - 263.8
     - 18
     - 398.1
     - 0.1
   * - shift
     - TT
     - hold
     - 10.5
     - ``u_bank_g0_p1.stored_word[85]$_DFF_P_``
     - ``u_bank_g0_p2.read_sampled$_DFF_P_``
     - 286.1
     - 334.1
     - 1
     - 42.6
     - 0.2
   * - shift
     - FF
     - setup
     - 2091.5
     - ``g_lane[2].u_lane.u_half0.u_eta_sum.total[0]$_DFF_P_``
     - ``u_record_writer.copy_beat[5][100]$_DFF_P_``
     - 261.6
     - 207.1
     - 18
     - 316.2
     - 0.1
   * - shift
     - FF
     - hold
     - 5.0
     - ``u_bank_g1_p0.group_total[14]$_DFF_P_``
     - ``u_bank_g1_p0.pair_sums[50]$_DFF_P_``
     - 210.7
     - 249.6
     - 1
     - 31.1
     - 0.1
   * - capture
     - SS
     - setup
     - 3182.8
     - ``scan_en``
     - ``u_bank_g1_p6.u_sram.u_clock_gate.u_icg``
     - port
     - 168.2
     - 19
     - 1404.7
     - 27.3
   * - capture
     - SS
     - hold
     - 14.2
     - ``u_reg_port.reg_rdata[19]$_DFFE_PP_``
     - ``u_window_claim.g_lane[2].u_window.image[11]$_DFF_P_``
     - 373.9
     - 459.2
     - 2
     - 110.5
     - 0.0
   * - capture
     - TT
     - setup
     - 3697.2
     - ``scan_en``
     - ``u_bank_g1_p6.u_sram.u_clock_gate.u_icg``
     - port
     - 123.3
     - 19
     - 991.6
     - 27.4
   * - capture
     - TT
     - hold
     - 9.5
     - ``u_track_store.slot_phi[3][5]$_DFFE_PP_``
     - ``u_window_claim.g_lane[3].u_window.centre_column[3]$_DFF_P_``
     - 268.8
     - 333.3
     - 3
     - 83.6
     - 0.1
   * - capture
     - FF
     - setup
     - 3941.7
     - ``scan_en``
     - ``u_bank_g1_p6.u_sram.u_clock_gate.u_icg``
     - port
     - 98.2
     - 19
     - 800.4
     - 27.2
   * - capture
     - FF
     - hold
     - 2.3
     - ``u_track_store.slot_columns[4][10]$_DFFE_PP_``
     - ``u_scheduler.pending[74]$_DFFE_PP_``
     - 212.9
     - 270.7
     - 3
     - 70.2
     - 0.0

Functional setup slack at SS, 49,833 endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

       0 to   10 ps        1  
      10 to   20 ps       75  
      20 to   30 ps      179  
      30 to   40 ps      233  #
      40 to   50 ps      172  
      50 to   60 ps      241  #
      60 to   70 ps      357  #
      70 to   80 ps      537  #
      80 to   90 ps      794  ##
      90 to  100 ps     1033  ##
     100 to  200 ps     9627  #####################
     200 to  300 ps     3132  #######
     300 to  400 ps     3778  ########
     400 to  500 ps     6768  ###############
     500 to  600 ps    22760  ##################################################
     600 to  700 ps        5  
     700 ps and over     141  

