Power base: standard cells by unit and kind
============================================

This is the split of release 1.1's standard-cell power by unit and by kind,
at full load and idle, that later power figures of release 1.2 are set
against. It reads the layout of run release-3 (commit 7e44a13), the ECO's
database, netlist and extraction, with the two activity files of that run's
own idle power check: the testbench's ``workload`` between its first accepted
beat and its last record, and our idle testbench with both clocks running and
no input. Every figure below is from ``make power-breakdown`` on those files,
at the typical corner, in run power-base. The target ran on a build folder
that links release-3's ECO files and holds copies of its two ``pins.saif``
files, and took 57 s on one core.

Method
------

The router's timer reads the power of every instance four times in one
session: full load and idle with the activity that the idle power check
read, then each again with every pin off the clock network set to no toggles
(each pin keeps its recorded levels). The clock network is the idle check's
own walk from the clock ports through repeaters, root muxes and clock gates,
1,682 nets with 26,971 pins. In the second reading a flop keeps only the
power that its clock pin costs, so we book that as the flop's clock-pin power
and the rest of its dynamic power as flop internal and data. Note that the
internal power of a flop's clock-to-output arc, when its output changes, lands
on the data side.

Each cell of the clock network keeps the idle check's segment as its kind
(trunk, register clock gates, gated subtrees, ungated flops' own tree, macro
taps). Other cells take their kind from the layout's instance names, as
``scripts/cell_breakdown.py`` sorts them (hold buffers, repair, port
buffers), or from their master (ties), and the rest is combinational logic.
Leakage of every cell is a kind of its own.

Units come from the instance name prefix, which synthesis keeps on flops,
clock gates and macros:

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance prefix
   * - bin writer
     - ``u_bin_writer``
   * - bank slices
     - ``u_bank_g*_p*``
   * - bank scheduler
     - ``u_scheduler``
   * - window and claim unit
     - ``u_window_claim``
   * - cone lane N, both halves
     - ``g_lane[N]``
   * - record writer
     - ``u_record_writer``
   * - track store
     - ``u_track_store``
   * - configuration registers and register port
     - ``u_config_regs``, ``u_reg_port``
   * - top-level clock tree
     - ``u_clock_mux_group*``, ``u_clock_mux_reg``, ``u_test_clock_mux_reg``,
       ``g_group_clock[*]``, and every trunk cell of the clock walk
   * - top level, other
     - ``u_core_reset_sync``, ``u_reg_reset_sync``

Synthesis flattens the logic, so 88,882 cells outside the trunk carry no
prefix: its own logic, the hold, repair and port buffers and most of the
clock tree. Each is
shared out among units by the pins it drives, walking forward through other
such cells to the first prefixed ones. 88,767 cells get their share that way.
The other 115 drive output ports only and take the share of the cells that
drive them. The script fails if any cell ends without a unit, or if the rows
miss the timer's total by more than 0.1%.

Totals
------

The totals equal those of release-3's own check, since the database,
parasitics, activity and corner are the same. The sign-off's power check read
29.4 mW at full load. Its own table of instances sums to 29.361 mW. Its
clock buffers, gates and taps agree with ours to the microwatt, and the 0.104 mW
difference lies in flops (0.086 mW), logic (0.010 mW) and leakage
(0.005 mW), so it comes from the sign-off's own workload simulation and
parasitics, which we did not look into further.

.. list-table::
   :header-rows: 1

   * - Reading
     - Full load (mW)
     - Idle (mW)
   * - release-3's idle power check
     - 29.257
     - 3.880
   * - power-base, sum of the rows
     - 29.257
     - 3.880
   * - release-3's sign-off power check
     - 29.361
     - not read

By unit
-------

Cell counts hold each unit's shares of the cells without a prefix.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Full (mW)
     - Full (%)
     - Idle (mW)
     - Idle (%)
   * - bin writer
     - 4,543
     - 2.883
     - 9.85
     - 0.294
     - 7.57
   * - bank slices
     - 25,390
     - 11.639
     - 39.78
     - 0.454
     - 11.71
   * - bank scheduler
     - 1,912
     - 0.584
     - 2.00
     - 0.242
     - 6.25
   * - window and claim unit
     - 8,580
     - 0.525
     - 1.79
     - 0.044
     - 1.14
   * - cone lane 0
     - 11,573
     - 2.074
     - 7.09
     - 0.046
     - 1.18
   * - cone lane 1
     - 11,738
     - 2.097
     - 7.17
     - 0.041
     - 1.06
   * - cone lane 2
     - 11,654
     - 2.115
     - 7.23
     - 0.049
     - 1.26
   * - cone lane 3
     - 11,588
     - 2.094
     - 7.16
     - 0.045
     - 1.15
   * - cone lane 4
     - 11,547
     - 2.088
     - 7.14
     - 0.045
     - 1.15
   * - record writer
     - 8,395
     - 0.822
     - 2.81
     - 0.341
     - 8.80
   * - track store
     - 1,597
     - 0.358
     - 1.22
     - 0.318
     - 8.18
   * - configuration registers and register port
     - 4,727
     - 0.628
     - 2.15
     - 0.612
     - 15.77
   * - top-level clock tree
     - 207
     - 1.343
     - 4.59
     - 1.342
     - 34.58
   * - top level, other
     - 24
     - 0.008
     - 0.03
     - 0.008
     - 0.19
   * - standard cells
     - 113,474
     - 29.257
     - 100.00
     - 3.880
     - 100.00

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Full (mW)
     - Full (%)
     - Idle (mW)
     - Idle (%)
   * - clock trunk above the root gates
     - 149
     - 1.341
     - 4.58
     - 1.339
     - 34.52
   * - register clock gates
     - 123
     - 0.189
     - 0.65
     - 0.072
     - 1.85
   * - gated subtree buffers
     - 1,126
     - 5.351
     - 18.29
     - 0.019
     - 0.49
   * - gated flop clock pins
     - (22,915 flops)
     - 9.267
     - 31.67
     - 0.053
     - 1.36
   * - ungated flops' own tree
     - 202
     - 0.896
     - 3.06
     - 0.894
     - 23.06
   * - ungated flop clock pins
     - (671 flops)
     - 1.086
     - 3.71
     - 1.074
     - 27.69
   * - macro clock taps and their gates
     - 76
     - 0.767
     - 2.62
     - 0.210
     - 5.41
   * - flop internal and data
     - 23,586
     - 3.803
     - 13.00
     - 0.000
     - 0.00
   * - combinational logic
     - 65,000
     - 2.997
     - 10.24
     - 0.000
     - 0.00
   * - hold buffers
     - 17,038
     - 1.916
     - 6.55
     - 0.000
     - 0.00
   * - timing repair
     - 4,773
     - 1.116
     - 3.82
     - 0.000
     - 0.00
   * - port buffers
     - 669
     - 0.289
     - 0.99
     - 0.000
     - 0.00
   * - ties, scan output gates, buffers from ties to macro pins
     - 732
     - 0.000
     - 0.00
     - 0.000
     - 0.00
   * - leakage of every standard cell
     -
     - 0.240
     - 0.82
     - 0.218
     - 5.62

Unit by kind
------------

Full load, in mW. "Gated" is the gated subtree buffers with their flops'
clock pins, "ungated" the ungated flops' own tree with their clock pins, and
"repair" includes the port buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Trunk
     - Gates
     - Gated
     - Ungated
     - Macro taps
     - Flop data
     - Logic
     - Hold
     - Repair
     - Leakage
     - Sum
   * - bin writer
     - 0
     - 0.006
     - 0.866
     - 0.280
     - 0
     - 0.641
     - 0.020
     - 0.770
     - 0.292
     - 0.008
     - 2.883
   * - bank slices
     - 0
     - 0.115
     - 4.306
     - 0.283
     - 0.629
     - 2.625
     - 2.016
     - 1.013
     - 0.600
     - 0.052
     - 11.639
   * - bank scheduler
     - 0
     - 0.003
     - 0.301
     - 0.238
     - 0
     - 0.008
     - 0.020
     - 0.000
     - 0.005
     - 0.008
     - 0.584
   * - window and claim unit
     - 0
     - 0.009
     - 0.283
     - 0.019
     - 0
     - 0.040
     - 0.090
     - 0.002
     - 0.064
     - 0.019
     - 0.525
   * - cone lane 0
     - 0
     - 0.010
     - 1.686
     - 0.026
     - 0
     - 0.087
     - 0.146
     - 0.015
     - 0.084
     - 0.022
     - 2.074
   * - cone lane 1
     - 0
     - 0.010
     - 1.706
     - 0.021
     - 0
     - 0.087
     - 0.148
     - 0.017
     - 0.087
     - 0.022
     - 2.097
   * - cone lane 2
     - 0
     - 0.010
     - 1.720
     - 0.029
     - 0
     - 0.088
     - 0.155
     - 0.015
     - 0.077
     - 0.021
     - 2.115
   * - cone lane 3
     - 0
     - 0.010
     - 1.691
     - 0.025
     - 0
     - 0.089
     - 0.151
     - 0.022
     - 0.085
     - 0.022
     - 2.094
   * - cone lane 4
     - 0
     - 0.010
     - 1.685
     - 0.025
     - 0
     - 0.088
     - 0.150
     - 0.025
     - 0.083
     - 0.022
     - 2.088
   * - record writer
     - 0
     - 0.003
     - 0.286
     - 0.226
     - 0.084
     - 0.044
     - 0.095
     - 0.031
     - 0.025
     - 0.028
     - 0.822
   * - track store
     - 0
     - 0.004
     - 0.087
     - 0.186
     - 0.054
     - 0.006
     - 0.007
     - 0.005
     - 0.004
     - 0.005
     - 0.358
   * - configuration registers and register port
     - 0
     - 0.001
     - 0
     - 0.614
     - 0
     - 0
     - 0
     - 0.001
     - 0
     - 0.012
     - 0.628
   * - top-level clock tree
     - 1.341
     - 0
     - 0
     - 0.002
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.001
     - 1.343
   * - top level, other
     - 0
     - 0
     - 0
     - 0.007
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0.000
     - 0.008
   * - sum
     - 1.341
     - 0.189
     - 14.618
     - 1.982
     - 0.767
     - 3.803
     - 2.997
     - 1.916
     - 1.405
     - 0.240
     - 29.257

Idle holds no data activity at all, so its unit by kind table has only the
clock kinds and leakage. In mW:

.. list-table::
   :header-rows: 1

   * - Unit
     - Trunk
     - Gates and gated
     - Ungated tree
     - Ungated clock pins
     - Macro taps
     - Leakage
     - Sum
   * - bin writer
     - 0
     - 0.001
     - 0.109
     - 0.173
     - 0
     - 0.010
     - 0.294
   * - bank slices
     - 0
     - 0.040
     - 0.156
     - 0.133
     - 0.074
     - 0.051
     - 0.454
   * - bank scheduler
     - 0
     - 0.001
     - 0.132
     - 0.099
     - 0
     - 0.011
     - 0.242
   * - window and claim unit
     - 0
     - 0.006
     - 0.014
     - 0.005
     - 0
     - 0.019
     - 0.044
   * - cone lanes 0 to 4, each
     - 0
     - 0.003 to 0.004
     - 0.014 to 0.022
     - 0.007
     - 0
     - 0.016 to 0.017
     - 0.041 to 0.049
   * - record writer
     - 0
     - 0.002
     - 0.102
     - 0.125
     - 0.084
     - 0.029
     - 0.341
   * - track store
     - 0
     - 0.075
     - 0.070
     - 0.114
     - 0.052
     - 0.006
     - 0.318
   * - configuration registers and register port
     - 0
     - 0.001
     - 0.216
     - 0.384
     - 0
     - 0.011
     - 0.612
   * - top-level clock tree
     - 1.339
     - 0
     - 0.002
     - 0
     - 0
     - 0.001
     - 1.342
   * - top level, other
     - 0
     - 0
     - 0.003
     - 0.004
     - 0
     - 0
     - 0.008
   * - sum
     - 1.339
     - 0.144
     - 0.894
     - 1.074
     - 0.210
     - 0.218
     - 3.880

Where the power goes
--------------------

At full load the clock network takes 18.90 mW, 64.6% of the standard cells.
The largest single kind is the clock pins of the 22,915 gated flops, 9.27 mW,
with their subtree buffers another 5.35 mW. A gated flop's clock pin costs
0.40 uW on average against 1.62 uW for an ungated one, so the gates pass
roughly a quarter of the edges over the workload. By unit, the bank slices take
11.64 mW (39.8%) and the five cone lanes 10.47 mW together (2.07 to 2.12 mW
each), mostly gated clock. Hold buffers draw 1.92 mW, of which 1.01 mW sit in
the bank slices and 0.77 mW in the bin writer.

Idle, the ungated flops with their own tree take 1.968 mW (50.7%) and the
trunk above the root gates 1.339 mW (34.5%), the same two parts as the idle
check names (1.969 and 1.339 mW). By unit, the top-level clock tree is the
largest at 1.342 mW, then the configuration registers and register port at
0.612 mW, nearly all ungated flops and their tree. Every gated idle figure
comes from the track store: its input edge register's gate is enabled by
``trk_ready``, which stays high while the store has room, so its 29 flops
and their buffer are clocked in every idle cycle (0.075 mW with the gate).

Checks
------

In each clock-only reading the cells off the clock network draw 0.0000 mW of
dynamic power, so no data pin kept a toggle. The timer annotated all 429,274
pins in each of the four readings. ``make power-breakdown-bad`` leaves the
track store out of the map. The track store's share then lands in a "no
unit" row (0.358 and 0.318 mW), and the script fails:

.. code-block:: text

   power breakdown: fail, 415 cells map to no unit, below u_track_store
   power breakdown: fail, 1095 cells reach no unit through their pins, such as _105442_, _106498_, _106893_

What was not read or checked
----------------------------

- Macros stay apart, as in the idle check.
- The activity comes from a simulation without the cells' delays, so glitch
  power is not in any figure.
- A cell that drives several units is split by the count of pins it reaches
  in each, not by what the logic does for them. That holds for the scan
  enable tree and for logic shared across the banks, for example. Hold
  buffers on scan links go to the unit of the flop that they feed.
- No hierarchical netlist exists to check the shares against, since
  synthesis flattens the design.
- ``scripts/cell_breakdown.py`` labelled the 234 BUFx8 cells named
  ``*.u_macro_N`` as macro output buffers when this reading was made. All of
  them are driven by TIELO cells and drive macro inputs, so the breakdown
  books them as buffers from ties to macro pins, and the cell breakdown now
  calls them tie buffers at macro pins.
- Only the typical corner was read, and only on release-3's files. The target
  has not run inside a whole flow build.
