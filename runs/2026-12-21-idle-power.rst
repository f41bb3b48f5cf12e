Idle power by clock-tree segment
================================

Idle, with both clocks running and every input at rest, the standard cells
of the final layout (run signoff-2) drew 14.41% of their full-load power in
the own checks, against a limit of 15%. To see where that goes, the idle
power check now splits it by clock-tree segment, and we tried the tree
changes that the split points to on a copy of the clock-tree stage.

The breakdown
-------------

``make check-idle-power`` writes ``idle_breakdown.txt`` beside its power
reports, and ``make check-idle-power-report`` makes it again from the
activity of the last run. The script walks the clock nets down from the
clock ports through repeaters, root muxes and clock gates, and gives every
cell of that network a segment by what lies below it. Each cell's dynamic
power goes to its segment, switching included (the timer books a net's
switching power on its driver). Leakage is a line of its own. The check
fails if the walk misses a flop, meets a cell of no known kind, or if the
segments do not add up to the total to 0.1%.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Segment
     - Cells
   * - trunk
     - from the clock ports and root muxes down to the register clock gates:
       every cell ahead of the gates whose sinks are not only ungated flops
       or only macro taps
   * - register clock gates
     - the gates of the registers themselves
   * - gated subtrees
     - buffers and flops behind a register clock gate
   * - macro taps ahead of their gates
     - the branch and feed buffers of the macro clock pins
   * - macro clock gates
     - the memories' own gates (one per bank SRAM, a read and a write gate per
       register file)
   * - macro taps behind their gates
     - the buffer at each macro clock pin
   * - ungated flops
     - flops whose clock passes no gate, and tree cells that feed nothing else
   * - rest
     - logic, data and hold buffers, scan

The check now also propagates the clocks once a tree is built, as the timing
scripts do. Ideal clocks left the clock wires out of the placement
estimates and gave the clock pins ideal edges. On the final layout this moved
the reading from 14.41% to 14.43%. On the clock-tree database, read with
placement estimates, it moved from 12.77% to 14.78%, which is now within 0.4
points of the final figure.

Final layout
------------

Run idle-final read the layout of signoff-2 (``build/eco``) with its own
extraction at the typical corner:

.. code-block:: text

   segment                                           cells  flops   idle mW  % full   full mW  % full
   clock trunk, ports and root muxes to the gates      148            1.344    4.49     1.345    4.50
   register clock gates                                123            0.071    0.24     0.190    0.64
   gated subtrees, buffers and flops                 24041  22915     0.072    0.24    18.557   62.07
   macro taps ahead of their gates                      28            0.615    2.06     0.616    2.06
   macro clock gates                                    24            0.019    0.06     0.068    0.23
   macro taps behind their gates                        24            0.000    0.00     0.304    1.02
   ungated flops and their own tree                    873    671     1.994    6.67     2.099    7.02
   rest: logic, data buffers, scan                                    0.000    0.00     6.497   21.73
   leakage of every standard cell                                     0.200    0.67     0.222    0.74
   standard cells                                           23586     4.316   14.43    29.898  100.00

Three segments hold 91% of the idle power:

- The 671 ungated flops and their own 202 tree cells take 1.99 mW, almost as
  much idle as at full load. The configuration registers are the largest
  part (206 flops, 0.58 mW with their share of the tree), and in them the
  eight event counters (128 flops, 0.23 mW of flop power alone), the read
  data (32 flops, 0.06 mW) and the captured request (38 flops, 0.06 mW).
  Then follow the bank slices (72 flops, 0.29 mW), the bin writer (100,
  0.29 mW), the scheduler (59, 0.24 mW) and the record writer (65, 0.23 mW).
- The trunk takes 1.34 mW in 148 cells. Its largest cells are BUFx16f leaf
  buffers of 30 to 37 uW, each driving 28 to 37 fF. 82 trunk cells (0.50 mW)
  feed register gates alone, and 66 (0.84 mW) also feed ungated flops or a
  macro tap.
- The macro taps take 0.62 mW, all of it ahead of the memories' gates. Every
  macro clock pin is behind a gate of its own, enabled by the access, and the
  buffers behind those gates draw nothing in idle. But the cell that leads
  the clock out of the tree toward each macro is a BUFx12f feed buffer beside
  the tap, driving 90 to 190 um of wire (up to 27 fF) to the gate at the
  macro. The 24 feed buffers draw 19 to 27 uW each, in every cycle:

.. code-block:: text

   Largest idle cells: macro taps ahead of their gates
     cell                            master                  idle uW   switch  full uW fanout  wire fF   net fF
     macro_clock_feed33614           BUFx12f_ASAP7_75t_L       27.06    18.71    27.10     1    24.23    26.50
     macro_clock_feed33632           BUFx12f_ASAP7_75t_L       26.67    18.30    26.70     1    23.64    25.91

The gated subtrees and the gates take 0.14 mW together, so the gates close
as they should. Leakage is 0.20 mW. Note that the specification's "Clock
gating" section says an idle bank draws no clock power. That holds for the
macro pin and its buffer, not for the feed buffer ahead of the gate.

Tree trials
-----------

Each trial ran the clock-tree stage on the placed database of signoff-2's
flow (``build/place``), with four threads, and read power before routing
with placement estimates and the activity of the trial's own netlist. A
re-run of the unchanged stage with four threads gave a database identical to
``build/cts``, so that is the base. Slack is the stage's own report (SS setup,
FF hold).

.. list-table::
   :header-rows: 1
   :widths: 22 30 9 9 9 8 8 10

   * - Run
     - Change
     - Idle (mW)
     - Full (mW)
     - Idle share (%)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
   * - idle-cts
     - none (``build/cts``)
     - 4.368
     - 29.556
     - 14.78
     - +5.3
     - +3.6
     - 14,337
   * - idle-bank-gates
     - the 18 bank SRAM gates on their taps, ahead of the feed buffer
     - 3.933
     - 29.368
     - 13.39
     - +6.2
     - +5.1
     - 13,860
   * - idle-macro-gates
     - the same for all 24 macro gates
     - not read
     -
     -
     - -0.6
     - +4.5
     - 13,988
   * - idle-gates-halfway
     - register gates halfway from their registers to the root
     - 4.059
     - 29.580
     - 13.72
     - +9.5
     - +5.1
     - 16,750
   * - idle-small-buffers
     - tree built of BUFx2 to BUFx8 only
     - 3.882
     - 29.026
     - 13.38
     - +3.2
     - -51.5
     - 15,026
   * - idle-combined
     - idle-bank-gates and idle-gates-halfway
     - 3.647
     - 29.421
     - 12.40
     - +3.4
     - +5.4
     - 16,153

Moving the bank gates to the taps takes the long wire behind them, so the
feed buffer and its wire rest between accesses. The taps ahead of the gates
fall from 0.64 to 0.20 mW idle (the register files' six feed buffers and
the four branch buffers remain), and full load falls too, since a bank is
not accessed in every cycle. The tap passes calibrate the macro leads with
the gate in its new place, and the bank SRAMs lead their registers by 52 ps
on average at SS (47 ps before, target 60). The bank gates' enables had 60
to 133 ps of setup slack on the final layout (SS, the flow's extraction), so
they can take the earlier clock. The register files' gates cannot, since their enables come from
``rec_ready`` and other ports with 4 to 44 ps: with all 24 gates moved the
path from ``rec_ready`` to the write gate of ``u_record_mem1`` failed setup by
0.6 ps.

Gates halfway to the root take 0.29 mW off the trunk, but hold repair adds
2,413 buffers, which the frozen outline would have to take. The small
buffers save the most in the tree but leave hold misses of up to 52 ps at
FF after the stage's hold repair. Neither is proposed as it stands.

Proposals
---------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Gain in idle
     - Status
   * - bank SRAM gates on their taps (``flow/cts.tcl``, with a list of the
       masters in ``flow/settings.tcl``)
     - 0.44 mW, 1.4 points of the share (measured before routing)
     - proposed; measured on the clock-tree stage only
   * - clock gates for the configuration registers' counters, read data and
       captured request (RTL)
     - up to 0.56 mW (0.35 mW of flop power and 0.21 mW of their tree share
       on the final layout), about 1.9 points
     - proposed, since the RTL is frozen; this record is its reason
   * - register gates nearer the root
     - at most 0.50 mW (the trunk cells that feed gates alone); 0.31 mW
       measured halfway
     - not proposed: 2,413 more hold buffers

With the bank gates alone the final figure should come to about 13.1%, and
with the gates in the configuration unit as well to 11 to 12%. Both are
estimates from the segments above, not readings.

In ``flow/cts.tcl`` the change sits in the loop that inserts the feed
buffers. For a master listed in ``macro_gates_at_taps``, the gate's clock pin
goes onto the tapped net, the feed buffer's input onto the gate's output and
the pin buffer's input onto the feed buffer's output, and the gate takes the
feed buffer's place. The tap passes then move the gate from net to net as
they moved the feed buffer, by its clock input.

In the configuration unit, the counters would get a gate of their own,
opened for a reset, a clear or an increment. As with the table gate, the
enable should come from a register, so the increments would be registered a
cycle ahead and the counts would show a cycle later. The captured request
would be clocked when a synchronized request arrives in the idle state, and
the read data when a read is performed or on reset. That puts 198 more flops
behind gates, and the gated share goes from 97.16% to 97.99%.

Before and after
----------------

No layout was changed, since the tree belongs to ``flow/cts.tcl`` and the RTL
is frozen. The figures before routing are compared with each other only.

.. list-table::
   :header-rows: 1
   :widths: 22 40 22 16

   * - Run
     - Layout
     - Parasitics
     - Idle share (%)
   * - own checks
     - final layout of signoff-2, ideal clocks
     - extraction
     - 14.41
   * - idle-final
     - final layout of signoff-2
     - extraction
     - 14.43
   * - idle-cts
     - clock-tree stage of signoff-2's flow
     - placement estimates
     - 14.78
   * - idle-bank-gates
     - the same stage with the bank gates on their taps
     - placement estimates
     - 13.39
   * - idle-combined
     - the same with the register gates halfway to the root as well
     - placement estimates
     - 12.40

Failure test
------------

The check was run on a copy of the clock-tree database with the clock pin
of ``u_config_regs.read_data[0]`` disconnected, and failed:

.. code-block:: text

   idle power: fail, the clock walk reached 23585 of 23586 flops

Not checked
-----------

- No trial was routed. The pre-route reading of the base is 0.35 points
  above the final one, and the trials are compared with it only.
- The trials' timing is the clock-tree stage's own, at SS and FF in the
  functional mode. Shift and capture were not timed, and the test clock's
  balance was not looked at beyond the stage's own lines.
- The gain of the RTL change is an estimate from the segments. Its enables,
  and their timing, were not written or tried.
- idle-small-buffers was not looked into further, and idle-macro-gates was
  not read for power.
