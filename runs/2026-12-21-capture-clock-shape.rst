Capture clock shaped like the functional clocks
===============================================

In capture ``scan_clk0`` clocks the four scan groups and the register port,
and their registers exchange data over the same paths as in functional mode.
Up to release 1.0 the tree stage (flow/cts.tcl) gave each group's test
clock input delay stages until the groups' capture means were equal on
placement estimates. On the routed layout of release-2 they were 35.5 ps
apart at SS and 17.9 ps at FF, capture hold between groups leaned on 89 hold
buffers of the ECO's capture round, and the least hold margin of the design
was +2.3 ps, in capture at FF.

Run capture-shape is ``make eco`` at 8 threads per stage from an empty
build, on the flow of commit 37e4a41; the own clock check and the
routed-design check then read its layout. Its sign-off is run signoff-4
(runs/2026-12-21-signoff-4.rst).

Cause
-----

Three things put the groups apart. The tree stage balanced with whole BUFx4
stages, so group 1, for which one stage overshot, got none. The timing
repair that follows the balance sized the stages down to BUFx2 and buffered
the long ``scan_clk0`` net to the die centre, which moved groups 0 and 3
behind the others. Routing then grew group 3's tree 7.8 ps more than
group 1's (runs/2026-12-21-capture-balance-routed.rst traces each part).

The target was wrong as well. The functional clock does not reach the
groups with equal means either: on the release-2 layout its group means lie
20.1 ps apart at SS and 12.8 ps at FF, group 2 the latest. The tree stage's
hold repair, which times the functional clocks, meets hold on every path
between groups with that skew. A path that leaves a late group for an early
one (group 2 into group 1) has more hold margin in functional mode than with
equal capture means, and a trial that made the capture means equal on the
routed layout missed capture hold on exactly those paths by up to 7.7 ps.

Fix
---

The capture clock now reaches each branch (the four groups and the register
port) as the functional clock does, later by one offset that is common to
all of them. Every capture path between branches then sees the skew of its
functional twin, whose hold the tree stage's repair meets. In the tree stage:

- the register port's stages below its root mux, which both reg_clk and the
  capture clock pass, set reg_clk's mean to core_clk's at SS (it was
  33.6 ps later on release-2), so that the register port follows the core
  in both modes;
- the functional means of each branch are read at SS and FF, then the
  capture means; the offset at each corner is the largest capture-minus-
  functional difference, and every other branch takes stages in front of its
  test clock input, where the functional clocks do not pass, each chosen
  among six buffers (BUFx2 to BUFx4f in two thresholds) for the least error
  at the worse corner, and only where it gains 1 ps;
- the stages and every buffer and net from the ``scan_clk0`` pin to the test
  clock inputs are kept from the repair (4 buffers and 5 nets in this run).

The trial script that balanced the means on the routed layout
(flow/test_clock_balance.tcl, ``make balance-trial``) was removed with this
change; it stands in commit fb0ed42.

Figures
-------

The tree stage's log, placement estimates, capture minus functional mean
arrival per branch (ps):

.. code-block:: text

   before slow  group0 +69.7  group1 +90.4  group2 +89.8  group3 +73.7  register_port +60.1  spread 30.3
   before fast  group0 +52.0  group1 +62.3  group2 +62.1  group3 +52.8  register_port +47.0  spread 15.3
   after  slow  group0 +89.5  group1 +90.4  group2 +90.0  group3 +88.6  register_port +87.0  spread  3.5
   after  fast  group0 +63.5  group1 +62.3  group2 +62.2  group3 +63.8  register_port +66.2  spread  4.0

Group 0 took a BUFx3 (L), group 3 a BUFx2 (SL) and the register port a
BUFx4 (SL) in front of their test clock inputs; groups 1 and 2 took none.
The register port has 5 stages below its root mux (6 before).

On the routed layout, the own clock check's group means (midway between
early and late arrival, ps):

.. list-table:: Capture minus functional mean arrival, SS / FF
   :header-rows: 1

   * - Branch
     - release-2
     - capture-shape
   * - group 0
     - +82.3 / +45.3
     - +55.2 / +33.5
   * - group 1
     - +59.3 / +33.5
     - +57.2 / +33.5
   * - group 2
     - +57.8 / +32.7
     - +55.4 / +32.5
   * - group 3
     - +88.9 / +48.3
     - +54.7 / +34.0
   * - register port
     - +26.6 / +16.8
     - +49.6 / +33.7
   * - spread, groups
     - 31.1 / 15.6
     - 2.5 / 1.5
   * - spread, with the register port
     - 62.3 / 31.5
     - 7.6 / 1.5

.. list-table:: Group means apart (ps), SS / FF
   :header-rows: 1

   * - Mode
     - release-2
     - capture-shape
   * - capture
     - 35.5 / 17.9
     - 18.2 / 14.6
   * - functional
     - 19.7 / 12.6
     - 20.1 / 12.8
   * - shift
     - 18.5 / 16.2
     - 1.9 / 4.4

In capture the groups now lie apart by what the functional tree puts between
them, which is the point: the capture skew between two registers equals
their functional skew plus at most 2.5 ps at SS and 1.5 ps at FF. The shift
clocks, which pass group 0's stage and the register port's, came closer
together as well; the stagger between groups at the registers is 2501.2,
2509.6 and 2473.8 ps at SS against the tester's 2500 (2480.6, 2517.1 and
2461.2 before).

.. list-table:: Routed-design check, slack in the sign-off's timer (ps)
   :header-rows: 1

   * - Mode and check
     - release-2
     - capture-shape
   * - func setup SS
     - +9.4
     - +11.1
   * - func hold FF
     - +5.0
     - +7.0
   * - shift hold FF
     - +4.2
     - +7.4
   * - capture hold SS
     - +14.2
     - +14.5
   * - capture hold FF
     - +2.3
     - +7.0

Capture hold at FF is now least on the same end as functional hold at FF (a
lane's accumulator into the next flop's scan input, +7.0 ps in both), so no
capture path is thinner than its functional twin. The router reports no
violation.

Hold buffers
~~~~~~~~~~~~

The ECO's rounds added 2 hold buffers in capture (89 before), 7 in shift
(15) and 1 in functional mode (0), and its functional round found 9 ends
under 30 ps of setup (284). The capture round left two ends short of its
margin, the record memories' write enables from ``rec_ready`` (5.9 and
6.0 ps against 6 ps from ports); run signoff-4's slack check reads every
capture end at +7.0 ps or more.

Over the whole layout the hold buffers went from 16,636 to 17,038
(``make cell-breakdown``): the tree and routing stages' repairs, whose
buffers that count does not tell apart, added 496 more, 369 of them on scan
links (SDFHx1/SI), and the ECO 94 fewer. The tree stage's
repair times the functional clocks only, which this change does not move
for the groups; the register port's earlier reg_clk and the placement's
small moves change what it finds. Counted on the tree stage's own database
(``scripts/hold_buffers.tcl``), that stage inserted 13,720 against 13,423:
324 more on flops' D inputs and 17 more on scan links, so most of the scan
links' increase came in the routing stage's repair. Why was not traced.

Not run here
------------

Run capture-shape had no sign-off, GDS check, scan simulation, equivalence
run, drop or power check: those ran in signoff-4 on the same flow.
