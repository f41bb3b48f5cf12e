Flow correlation
================

In signoff-1 the sign-off read a capture hold path at FF 1.4 ps worse than the
flow did, and the ECO has since buffered every test-mode end under 2 ps to
allow for it. This record finds where the flow's timing and the sign-off's part,
moves the flow's extraction to the sign-off's extractor, and sets the ECO's
margins from what is left.

Comparison
----------

``make compare-slack`` times each mode on the last layout as the ECO does (both
corners in one session, SPEF read before the constraints, propagated clocks)
and joins the slack of every end with the sign-off's ``timing/MODE/CORNER/sta.tsv``
of the run named in ``COMPARE_SIGNOFF``. It compares the union of both sides'
100 worst setup and 100 worst hold ends for each mode at SS and FF, and fails
on an end that either side does not time, an unparsed line or a missing
report. ``make compare-slack-bad`` drops the flow's worst capture hold end from a
copy and must fail on it, and without a sign-off folder the target stops at
the first report:

.. code-block:: text

   compare_slack: 1 ends not timed on both sides, such as u_record_writer.copy_beat[1][69]$_DFF_P_/D
   compare_slack: cannot read build/signoff/tianguan_ccc/timing/func/SS/sta.tsv

TT is not compared, since the flow has no typical corner.

Causes
------

Extraction. The router's own extractor read the nets of the signoff-2 layout
with a median of 17% more capacitance than the sign-off's extraction (209.7
against 192.8 pF over 129,810 nets) and 2% less resistance. Neither its older
engine versions nor a coupling reach and context depth like the sign-off's
came nearer than 12%. This was the main cause: on the flow's parasitics
setup read 5 to 20 ps worse than the sign-off's at SS on the worst ends, and
hold up to 6 ps better at macro pins in capture at FF. The sign-off runs
OpenROAD's extraction with the kit's rules after it sets the cut layers'
resistance, which the technology LEF lacks, to the kit's RC set-up
(``setRC.tcl``: 17.2 ohms for V1 to V3, 11.8 for V4 and V5, 8.2 for V6 and V7,
6.3 for V8). Without them that extraction gives the nets 42% of the
resistance. With them, from the flow's DEF, it wrote a SPEF identical to the
sign-off's apart from its date.

Timer. On identical parasitics, Liberty and constraints in one corner,
OpenROAD's timer gave the sign-off's slack exactly (shift setup at SS,
``u_bank_g1_p0.tile[63]``, 1.823196 ns), and the router's read 1.815702 ns.
The router's timer takes 9.3 ps more on one arc of an OA332x1 and 3.9 ps
more on an AO32x1, cells with several conditional arcs from one input, so
these setup paths read worse in the flow. On the AO22 clock muxes it differs
by up to 1.6 ps the other way: at the reset synchronizers' removal check in
shift at SS the capturing clock arrived 1.6 ps early in the router's timer.

Corners in one session. The constraints hold no generated or divided clock, so
the latency mixing that a several-corner session gives those does not arise.
The port budgets do move, though: ``at_mean_arrival`` picks one register for
both corners in the flow's session, and the sign-off picks one at each corner
in its own. The three registers picked below have mean latencies within
0.07 ps of each other, so the pick is close to arbitrary, and the pessimism removed on the clock path
that the pick shares with the launching register then sets the slack of the
port paths. ``scan_out[5]`` read at hold, capture, FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Reference register
     - Slack (ps)
   * - sign-off, FF alone
     - ``u_bank_g0_p4.energies[30]``
     - 109.5
   * - flow, SS and FF
     - ``g_lane[2]...select_sum_b[3]``
     - 98.4
   * - flow, FF alone
     - ``g_lane[3]...select_majority_a[9]``
     - 78.5

Among the 200 worst ends of each list, one session for both corners against
one for each changed no path between registers at all. Paths from input ports
moved by up to 1.4 ps and output ports by up to 17 ps (``rec_data[64]``, hold
in capture at FF). With the AO22 arcs above, the pick gives the reset
synchronizers' removal in shift 3.3 ps more slack in the flow at SS (0.8 ps
from the pick in one corner, 1.6 ps from the muxes, 0.9 ps from the second
corner).

Ruled out: the sign-off's copies of the sequential Liberty (the clock gates'
falling arc has no condition there) and reading the SPEF again after the
constraints, which changed no slack. Both sides take the derates from
``constraints/common.tcl``, macro derate included.

Fix
---

The final and ECO stages extract in OpenROAD (``flow/extract.tcl``) on the DEF
that ``flow/final.tcl`` writes, with the kit's cut resistances set on the
technology, and ``flow/timing.tcl`` times the result. The ECO rounds read that
SPEF.

Spread
------

Flow slack less sign-off slack in ps on the signoff-2 layout (positive: the
flow reads better), before (run corr-before, the flow's own extraction) and
after (run corr-after, the new extraction on the same routed database). "Mean"
is over the compared ends, "10 worst" is the largest difference among the
sign-off's 10 worst ends.

.. list-table::
   :header-rows: 1

   * - Mode, corner, side
     - Mean before
     - 10 worst before
     - Mean after
     - 10 worst after
     - Worst end after (flow / sign-off)
   * - func SS setup
     - -5.0
     - -10.6
     - -0.5
     - -4.5
     - 10.5 / 9.5
   * - func SS hold
     - -0.2
     - -1.4
     - -0.4
     - +0.1
     - 19.4 / 19.4
   * - func FF setup
     - -1.3
     - +4.7
     - +0.1
     - +0.7
     - 141.7 / 141.7
   * - func FF hold
     - +0.3
     - +1.2
     - 0.0
     - 0.0
     - 6.1 / 6.1
   * - shift SS setup
     - -12.1
     - -17.6
     - -0.2
     - -7.5
     - 1815.7 / 1823.2
   * - shift SS hold
     - +0.1
     - +3.5
     - 0.0
     - +3.3
     - 6.5 / 3.2
   * - shift FF setup
     - -5.7
     - -7.2
     - -1.1
     - -1.3
     - 2099.6 / 2099.0
   * - shift FF hold
     - +0.2
     - +1.2
     - 0.0
     - +1.3
     - 4.1 / 3.5
   * - capture SS setup
     - -20.3
     - -21.6
     - -1.0
     - -1.5
     - 3303.5 / 3305.0
   * - capture SS hold
     - +0.7
     - -3.7
     - +0.3
     - +0.7
     - 7.5 / 8.1
   * - capture FF setup
     - -5.7
     - -6.7
     - +0.2
     - +0.1
     - 4020.1 / 4020.0
   * - capture FF hold
     - +0.9
     - +2.2
     - +0.1
     - +0.2
     - 1.0 / 0.9

The goal of 1 ps at hold and 2 ps at setup on the worst ends is met except at
the reset synchronizers in shift (removal from ``core_rst_n``, the port paths
above, +3.3 ps at SS and +1.3 ps at FF) and on setup paths through the
conditional arcs (func at SS, -4.5 ps at ``u_record_mem0`` write data; shift
at SS, -7.5 ps with 1.8 ns of slack). At functional setup the worst end, a port
path from ``rec_ready``, reads 1.0 ps better in the flow.

ECO margins
-----------

With the new extraction the ECO works to 3 ps of hold and 10.5 ps of
functional setup at SS, the sign-off's 2 and 9.5 ps with 1 ps for what is
left above, and to 6 ps of hold at ends whose worst hold path starts at an
input port, for the reset synchronizers. The router's hold repair pads some
2,200 ends that meet hold as soon as its margin is 0 or more, so it stays at
-0.1 ps (misses only) and runs in the functional round alone. Every end under its
margin at either corner then gets buffers of its own, up to four passes, and
the 30 ps guard on functional setup still holds for them. All trials start
from the final stage with the new extraction (functional setup -4.4 ps at SS,
hold +6.1 ps at FF).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - eco-margin-3a
     - hold repair to 3 ps in the functional round, misses only in the test
       rounds, one buffer per end to 3 ps
     - 1,679 hold buffers and 274 resized cells in the functional round,
       where 2,212 ends that met hold were padded. Rejected.
   * - eco-margin-3b
     - hold repair of misses in every round, one buffer per end to 3 ps
     - the capture round's repair (43 buffers, 16 resized cells), which cannot
       see functional setup, took the path from ``rec_ready`` to the write
       enable of ``u_record_mem0`` from +14.0 to -7.6 ps. Rejected.
   * - eco-corr-a
     - hold repair of misses in the functional round only, one buffer per
       end to 3 ps in every round
     - 2 cells changed (func), 4 buffers (shift), 39 (capture). Sign-off
       (``--only slack``): 69 of 69 items pass, setup +12.1 ps (func, SS),
       but the reset synchronizer's removal from ``core_rst_n`` in shift at
       SS has +0.006 ps, where the flow read +3.3 ps.
   * - eco-corr-b
     - as eco-corr-a, ends from input ports to 6 ps
     - the reset synchronizers stayed at +3.3 ps in the flow: one buffer a
       round was not enough.
   * - eco-corr
     - as eco-corr-b, up to four passes of buffers
     - 2 cells changed (func), 9 buffers (shift), 38 (capture), one end kept
       under 3 ps for its functional setup:
       ``u_record_mem0.u_macro/wen_in`` (1.7 ps at FF in capture, a path from
       ``rec_ready`` that the sign-off read at 5.4 ps in eco-corr-a).
       Sign-off (``--only slack``): 69 of 69 items pass, setup +11.1 ps
       (func, SS), hold +2.9 ps (capture, FF), reset synchronizers +17.0 ps
       (shift, SS). Kept.

Worst slack of eco-corr-a and eco-corr in ps, the flow's (``make
compare-slack``) against the sign-off's (``signoff run ... --only slack``).
The flow has no typical corner, so TT gives the sign-off's setup and hold.

.. list-table::
   :header-rows: 1

   * - Run, mode
     - Setup SS
     - Hold SS
     - Setup / hold TT (sign-off)
     - Setup FF
     - Hold FF
   * - eco-corr-a, func
     - +12.3 / +12.1
     - +19.4 / +19.4
     - +94.5 / +11.7
     - +141.7 / +141.7
     - +6.1 / +6.1
   * - eco-corr-a, shift
     - +1815.7 / +1823.2
     - +3.3 / +0.006
     - +2002.9 / +4.3
     - +2099.6 / +2099.0
     - +3.2 / +2.6
   * - eco-corr-a, capture
     - +3303.5 / +3305.0
     - +4.3 / +4.9
     - +3787.1 / +6.0
     - +4020.1 / +4020.0
     - +1.7 / +2.9
   * - eco-corr, func
     - +11.4 / +11.1
     - +19.4 / +19.4
     - +94.6 / +11.7
     - +141.7 / +141.7
     - +6.1 / +6.1
   * - eco-corr, shift
     - +1815.7 / +1823.2
     - +19.4 / +17.0
     - +2002.9 / +11.7
     - +2099.6 / +2099.0
     - +6.1 / +6.1
   * - eco-corr, capture
     - +3303.5 / +3305.0
     - +14.1 / +13.6
     - +3787.1 / +7.5
     - +4020.1 / +4020.0
     - +1.7 / +2.9

Not checked
-----------

TT was not compared, since the flow has no typical corner. On eco-corr only
``--only slack`` of the sign-off and ``make scan-sim`` (pass, 32 chains,
24,006 bits) were run; the rest of the sign-off, equivalence, the other own
checks and the views were not. The port paths keep the spread described above,
and the ECO covers it by margin, not by a fix in the timing.
