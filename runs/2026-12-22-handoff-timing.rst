Hand-off timing in the sign-off's timer
=======================================

The hand-off timing reports of release-3 were written in the router's timer,
on the flow's extraction. On port paths and some complex gates that timer
reads a few ps apart from the sign-off (runs/2026-12-21-flow-correlation.rst),
so the summaries read capture hold at FF +4.9 ps where the sign-off reads
+7.0 ps, and functional setup at SS +10.4 ps against +11.1 ps. A receiving
team takes those summaries for the signed-off figures.

Run handoff-timing writes the reports again with ``make -j 9
timing-reports`` on release-3's layout and sign-off results (commit 7e44a13,
``build/eco`` and ``build/signoff`` of that run), and compares them with
``make compare-handoff-timing``. The layout was not rebuilt: every stage's
input hashes equalled release-3's.

Fix
---

``flow/timing_reports.tcl`` now runs in OpenROAD's timer on the DEF and on
the SPEF that the final stage's extraction wrote, as the routed-design check
does, one session for each mode and corner. The reports keep their contents
(summary, worst setup and hold paths, each clock's insertion delay and skew
at the registers). Three things had to change on the way.

- The kit's clock gates carry the condition ``(ENA) + (!ENA * SE)`` on their
  falling CLK to GCLK arc. With SE held at 1 by ``scan_en`` in shift, the
  timer passed no edge through the gates, and every gated register went
  untimed. The session reads the sequential views from a copy without that
  condition, which is how the sign-off times them. Before this, shift at SS
  read setup +1,948.3 ps and hold +18.8 ps, against the sign-off's +1,831.1
  and +10.4. The routed-design check had the same fault in shift, and its
  slack sessions now read the same copies.
- In shift the timer holds a clock gate's output at 0 wherever its enable is
  0, and takes no account of SE, which is 1 there and passes the clock. The
  memories' gates (``ce_in`` is 0 in shift) then gave their clock pins no
  arrival. For the insertion delays only, such an enable is set to 1, which
  passes the clock as SE does. A first try set ``scan_en`` free instead, but
  the root muxes then passed ``scan_clk0`` to every group as well, and the
  insertion of ``shift_clk1`` to ``shift_clk3`` came out wrong by hundreds
  of ps.
- Each path search frees the paths of the search before, so the first
  version crashed reading a freed path. The summary now reads the worst path
  before it searches the failing ends.

The insertion delays and skews in ``clocks.txt`` agree with the router's
timer's reports of release-3 within 0.7 ps for every clock, mode and corner.

Each session took about 4.5 minutes and 2.4 GB alone on two cores (read the
DEF, the SPEF and the constraints, then the reports). Nine side by side on
two cores took 21 minutes. In shift, setting the enables takes a few minutes
more, because each one makes the timer propagate its constants again. The
router's timer had taken about 7 s a session.

Results
-------

.. list-table:: Worst slack, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - release-3 hand-off (router's timer)
     - handoff-timing
     - release-3 sign-off
   * - func
     - SS
     - setup
     - +10.4
     - +11.1
     - +11.1
   * - func
     - SS
     - hold
     - +17.4
     - +17.4
     - +17.4
   * - func
     - TT
     - setup
     - +96.4
     - +96.7
     - +96.7
   * - func
     - TT
     - hold
     - +10.7
     - +10.7
     - +10.7
   * - func
     - FF
     - setup
     - +144.5
     - +144.9
     - +144.9
   * - func
     - FF
     - hold
     - +7.0
     - +7.0
     - +7.0
   * - shift
     - SS
     - setup
     - +1,830.1
     - +1,831.1
     - +1,831.1
   * - shift
     - SS
     - hold
     - +11.8
     - +10.4
     - +10.4
   * - shift
     - TT
     - setup
     - +2,003.2
     - +2,004.5
     - +2,004.5
   * - shift
     - TT
     - hold
     - +10.7
     - +10.7
     - +10.7
   * - shift
     - FF
     - setup
     - +2,097.5
     - +2,098.6
     - +2,098.6
   * - shift
     - FF
     - hold
     - +7.0
     - +7.0
     - +7.0
   * - capture
     - SS
     - setup
     - +3,169.9
     - +3,171.2
     - +3,171.2
   * - capture
     - SS
     - hold
     - +14.6
     - +14.5
     - +14.5
   * - capture
     - TT
     - setup
     - +3,693.4
     - +3,694.4
     - +3,694.4
   * - capture
     - TT
     - hold
     - +10.7
     - +10.7
     - +10.7
   * - capture
     - FF
     - setup
     - +3,944.0
     - +3,944.4
     - +3,944.4
   * - capture
     - FF
     - hold
     - +4.9
     - +7.0
     - +7.0

Check
-----

``make compare-handoff-timing`` read all 18 figures::

   mode     corner check  hand-off  sign-off   apart
   func     SS     setup      11.1      11.1    +0.0
   func     SS     hold       17.4      17.4    +0.0
   func     TT     setup      96.7      96.7    +0.0
   func     TT     hold       10.7      10.7    +0.0
   func     FF     setup     144.9     144.9    +0.0
   func     FF     hold        7.0       7.0    +0.0
   shift    SS     setup    1831.1    1831.1    +0.0
   shift    SS     hold       10.4      10.4    +0.0
   shift    TT     setup    2004.5    2004.5    +0.0
   shift    TT     hold       10.7      10.7    +0.0
   shift    FF     setup    2098.6    2098.6    +0.0
   shift    FF     hold        7.0       7.0    +0.0
   capture  SS     setup    3171.2    3171.2    +0.0
   capture  SS     hold       14.5      14.5    +0.0
   capture  TT     setup    3694.4    3694.4    +0.0
   capture  TT     hold       10.7      10.7    +0.0
   capture  FF     setup    3944.4    3944.4    +0.0
   capture  FF     hold        7.0       7.0    +0.0
   handoff timing: pass, 18 worst slacks within 0.5 ps of the sign-off run's

``make compare-handoff-timing-bad`` runs the comparison on a copy whose
capture hold at FF reads 1 ps better and which lacks the shift summary at TT.
It failed on exactly those two (the table's other rows as above)::

   capture  FF     hold        8.0       7.0    +1.0  FAIL
   FAIL: shift TT: cannot read build/handoff_timing_bad/shift/TT/summary.txt ([Errno 2] No such file or directory: 'build/handoff_timing_bad/shift/TT/summary.txt')
   FAIL: capture FF hold: hand-off 8.0 ps, sign-off 7.0 ps, +1.0 ps apart
   handoff timing: fail, 2 faults

Not checked
-----------

- The hand-off set was gathered again with the new reports but without
  making the views again (``make check-views HANDOFF_RUN=release-3`` with
  ``-o`` on the views and the ECO's layout, since the views rule goes by the
  dates of the checkout's files). ``make check-views`` passed on it. The
  views themselves are release-3's.
- The routed-design check was run in shift at SS and FF only, with the
  recipe's own environment, and not as a whole ``make check-route``.
- After the last change to the shift clock section, only the three shift
  sessions were run again. The func and capture reports come from the
  script before it, which differed in shift alone.
- Paths other than the worst of each mode and corner were not compared with
  the sign-off's.
- These results are on release-3's layout. The next layout needs its own
  sign-off run before ``make compare-handoff-timing`` can pass on it.
