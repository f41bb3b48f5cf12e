Runs
====

One line for each run that decided something. Slack is setup at SS with the
flow's own parasitics (placement estimates before routing, extraction after),
25 ps uncertainty and 5% derates, scan flops and clock gates in. Hold is at FF. Overflow is from global routing.
Records of the deciding runs are beside this file.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 10 10 10 10 8 12 24

   * - Run
     - LANES
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-l4
     - 4
     - synthesis
     - -187
     -
     -
     -
     -
     - 12,070
     - lane count
   * - synth-l8
     - 8
     - synthesis
     - -217
     - -56,069
     -
     -
     -
     - 19,660
     - lane count
   * - place-l8
     - 8
     - placement
     - -79.9
     - -1,485
     - not run
     - 0
     - not run
     - 20,828
     - placement timing
   * - place-l5-a
     - 5
     - placement
     - -73.8
     - -393.2
     - not run
     - 1 edge
     - not run
     - 18,355
     - placement timing
   * - place-l5-b
     - 5
     - placement
     - -98.8
     - -1,345.8
     - not run
     - 1 edge
     - not run
     - 18,355
     - placement timing
   * - place-l5-c
     - 5
     - placement
     - -11.7
     - -22.2
     - not run
     - 1 edge
     - not run
     - 18,355
     - placement timing

   * - place-l5-d
     - 5
     - placement, scan stitched
     - +11.0
     - 0
     - not run
     -
     - not run
     - 18,355
     - scan groups

   * - place-l5-e
     - 5
     - placement, scan stitched
     - +2.4
     - 0
     - not run
     -
     - not run
     - 17,175
     - placement timing

   * - route-l5
     - 5
     - final (routed, filled, GDS)
     - +4.4
     - 0
     - +3.9 (FF)
     - 47 tracks over the adjusted capacity, none over the raw
     - 0
     - 18,967
     - first route

   * - signoff-1
     - 5
     - whole sign-off on the ECO layout
     - +5.3 (sign-off)
     - 0
     - -0.95 (capture, FF)
     -
     - 0
     - 14,602
     - first sign-off
   * - eco-margin-3
     - 5
     - ECO, hold margin 3 ps in the test rounds
     - -79.1
     - -8,621.6
     - +8.7 (FF)
     -
     - 0
     - 14,602
     - first sign-off
   * - eco-guard
     - 5
     - ECO, guarded buffers in the test rounds
     - +9.5 (sign-off)
     - 0
     - +0.9 (capture, FF)
     -
     - 0
     - 14,602
     - first sign-off
   * - signoff-2
     - 5
     - whole sign-off on the layout of eco-guard
     - +9.5 (sign-off)
     - 0
     - +0.9 (capture, FF)
     -
     - 0
     - 14,602
     - first sign-off
   * - handoff-1
     - 5
     - hand-off set on the layout of signoff-2
     - +4.6
     - 0
     - +2.0 (capture, FF)
     -
     -
     - 14,602
     - hand-off set
   * - idle-final
     - 5
     - own idle power check on the layout of signoff-2
     - +9.5 (sign-off)
     - 0
     - +0.9 (capture, FF)
     -
     - 0
     - 14,602
     - idle power
   * - idle-cts
     - 5
     - clock tree, as built (trial base)
     - +5.3
     - 0
     - +3.6 (FF)
     -
     - not run
     - 14,602
     - idle power
   * - idle-bank-gates
     - 5
     - clock tree trial, bank SRAM gates on their taps
     - +6.2
     - 0
     - +5.1 (FF)
     -
     - not run
     - 14,602
     - idle power
   * - idle-macro-gates
     - 5
     - clock tree trial, all macro gates on their taps
     - -0.6
     - -1.3
     - +4.5 (FF)
     -
     - not run
     - 14,602
     - idle power
   * - idle-gates-halfway
     - 5
     - clock tree trial, register gates halfway to the root
     - +9.5
     - 0
     - +5.1 (FF)
     -
     - not run
     - 14,602
     - idle power
   * - idle-small-buffers
     - 5
     - clock tree trial, tree of BUFx2 to BUFx8
     - +3.2
     - 0
     - -51.5 (FF)
     -
     - not run
     - 14,602
     - idle power
   * - idle-combined
     - 5
     - clock tree trial, idle-bank-gates and idle-gates-halfway
     - +3.4
     - 0
     - +5.4 (FF)
     -
     - not run
     - 14,602
     - idle power

   * - ir-signoff-2
     - 5
     - own drop check in every mode on the layout of signoff-2
     -
     -
     -
     -
     -
     - 14,602
     - ir drop
   * - ir-regrid
     - 5
     - layout of signoff-2 with the register file grid built in its place
     -
     -
     -
     -
     -
     - 14,602
     - ir drop
   * - ir-rebuild
     - 5
     - ECO layout from the floorplan with the register file grid, four threads
     - -12.7
     - -12.7
     - +6.3 (FF)
     -
     - 0
     - 14,602
     - ir drop
   * - eco-corr-a
     - 5
     - ECO on the sign-off's extraction, hold margin 3 ps
     - +12.1 (sign-off)
     - 0
     - +0.006 (shift, SS)
     -
     - 0
     - 14,602
     - flow correlation
   * - eco-corr
     - 5
     - ECO on the sign-off's extraction, hold margin 3 ps, 6 ps from ports
     - +11.1 (sign-off)
     - 0
     - +2.9 (capture, FF)
     -
     - 0
     - 14,602
     - flow correlation
   * - base-rebuild
     - 5
     - ECO, committed flow with the shift cut
     - +5.2
     - 0
     - +6.6 (FF)
     -
     - 0
     - 14,602
     - closure
   * - scan-domains
     - 5
     - ECO, chains ordered by clock net
     - -180.9
     - -10,010.7
     - +6.2 (FF)
     -
     - 0
     - 14,602
     - closure
   * - hold-after-route
     - 5
     - ECO, hold repaired on global routes only
     - +1.3
     - 0
     - +2.5 (FF)
     -
     - 0
     - 14,602
     - closure
   * - hold-after-route-setup
     - 5
     - ECO, the same with setup repaired after hold
     - -0.1
     - -0.1
     - +2.7 (FF)
     -
     - 0
     - 14,602
     - closure
   * - bank-hold-after-route
     - 5
     - ECO, bank SRAM inputs' hold on global routes
     - +0.1
     - 0
     - +7.0 (FF)
     -
     - 0
     - 14,602
     - closure
   * - capture-balance
     - 5
     - ECO, per-group capture clock balance
     - +2.0; +6.8 (sign-off)
     - 0
     - +1.9 (shift, FF, sign-off)
     -
     - 0
     - 14,602
     - closure
   * - record-lag-tree
     - 5
     - ECO, record memories aimed 30 ps late by the tree
     - +0.7
     - 0
     - +2.6 (FF)
     -
     - 0
     - 14,602
     - closure
   * - register-file-align
     - 5
     - ECO, register files brought to their lead on global routes
     - +3.6
     - 0
     - +6.3 (FF)
     -
     - 0
     - 14,602
     - closure
   * - align-grid-gates
     - 5
     - ECO, with the register file grid and the bank gates on taps
     - +0.2
     - 0
     - +7.3 (FF)
     -
     - 0
     - 14,602
     - closure
   * - align-early
     - 5
     - ECO, register files aimed 30 ps early, then aligned
     - -48.3
     - -489.5
     - +7.5 (FF)
     -
     - 0
     - 14,602
     - closure
   * - closure-c
     - 5
     - ECO on the sign-off's extraction, capture balance, register file grid
     - +10.0 (sign-off)
     - 0
     - +3.4 (capture, FF, sign-off)
     -
     - 0
     - 14,602
     - closure
   * - closure-d
     - 5
     - closure-c with the bank SRAMs' gates on their taps (final layout)
     - +9.4 (sign-off)
     - 0
     - +2.3 (capture, FF, sign-off)
     -
     - 0
     - 14,602
     - closure
   * - signoff-3
     - 5
     - whole sign-off from a clean checkout, layout of closure-d
     - +9.4 (sign-off)
     - 0
     - +2.3 (capture, FF)
     -
     - 0
     - 14,602
     - sign-off
   * - release-1
     - 5
     - ``make release`` from a clean checkout of 67a1d57, layout of closure-d
     - +9.4 (sign-off)
     - 0
     - +2.3 (capture, FF)
     -
     - 0
     - 14,602
     - release-1
   * - release-2
     - 5
     - ``make release`` from a clean checkout of 7270560, layout of closure-d
     - +9.4 (sign-off)
     - 0
     - +2.3 (capture, FF)
     -
     - 0
     - 14,602
     - release-2
   * - balance-routed-2
     - 5
     - capture clock balanced after routing (two passes), not taken
     - +9.4 (sign-off timer)
     -
     - -7.7 (capture, FF)
     -
     - 0
     -
     - capture balance routed
   * - balance-routed-hold
     - 5
     - the same, then the capture hold round, not taken
     - -14.3 (sign-off timer)
     -
     - +2.7 (capture, FF)
     -
     - 0
     -
     - capture balance routed
   * - capture-shape
     - 5
     - capture clock shaped like the functional clocks at the tree stage (commit 37e4a41), ``make eco``
     - +11.1 (sign-off timer)
     - 0
     - +7.0 (FF, every mode, sign-off timer)
     -
     - 0
     - 14,602
     - capture clock shape
   * - signoff-4
     - 5
     - whole sign-off from a clean checkout of 37e4a41, ``RECORD=1``, layout of capture-shape
     - +11.1 (sign-off)
     - 0
     - +7.0 (FF, every mode)
     -
     - 0
     - 14,602
     - signoff-4
   * - release-3
     - 5
     - ``make release`` from a clean checkout of 7e44a13, layout of capture-shape; release 1.1
     - +11.1 (sign-off)
     - 0
     - +7.0 (FF, every mode)
     -
     - 0
     - 14,602
     - release-3
   * - event-gating-a
     - 5
     - ECO, idle power and gating checks; release-3's sources with the configuration registers, register port, bank slices, bin writer and scheduler gated
     - +12.3
     - 0
     - +3.9
     -
     - 0
     - 14,550
     - event gating
   * - event-gating-b
     - 5
     - ECO, idle power and gating checks; the track store gated as well, with the record writer's new output path
     - +39.1
     - 0
     - +6.8
     -
     - 0
     - 14,594
     - event gating
   * - handoff-timing
     - 5
     - hand-off timing reports in the sign-off's timer on the layout of release-3
     - +11.1 (sign-off timer)
     - 0
     - +7.0 (FF, every mode, sign-off timer)
     -
     -
     - 14,602
     - hand-off timing
   * - macro-drop-0
     - 5
     - ECO and drop checks; release-3's grid with ``rec_ready`` off the record memories' enables
     - -207.7
     - -207.7
     - +2.6
     -
     - 0
     - 14,819
     - macro drop
   * - macro-drop-1
     - 5
     - ECO and drop checks; the record memories' own M6, with the record writer's gates
     - +37.5
     - 0
     - +2.7
     -
     - 0
     - 14,651
     - macro drop
   * - macro-drop-2
     - 5
     - ECO and drop checks; the 2 um top mesh and the south edge M6 pair as well, with the cone lanes' gating
     - +13.1
     - 0
     - +5.6
     -
     - 0
     - 14,593
     - macro drop
   * - hold-base
     - 5
     - committed flow on the RTL with the record memories' enables off ``rec_ready``, ``make eco``
     - -207.7 (sign-off timer)
     -
     - +2.6 (capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-route
     - 5
     - hold repaired on routed parasitics only, same placement; 10,288 hold buffers
     - -201.2 (sign-off timer)
     -
     - +3.1 (capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-chains
     - 5
     - and scan chains kept by clock gate; 6,455 hold buffers
     - +16.0 (sign-off timer)
     -
     - +5.9 (func and capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-bank
     - 5
     - and the bank SRAMs' write data left to the ECO; 6,428 hold buffers
     - +16.5 (sign-off timer)
     -
     - +5.6 (func and capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-latest-bank
     - 5
     - the same on the record writer's gated RTL; 7,509 hold buffers, not taken
     - +24.7 (sign-off timer)
     -
     - +0.3 (func and capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-latest
     - 5
     - routed hold repair and chains alone on that RTL; 7,479 hold buffers
     - +23.8 (sign-off timer)
     -
     - +5.9 (capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-inputs
     - 5
     - and every input port left to the ECO; 6,434 hold buffers, not taken
     - +12.5 (sign-off timer)
     -
     - +5.9 (capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-stream
     - 5
     - and the bin streams' data alone left to the ECO; 6,180 hold buffers
     - +22.9 (sign-off timer)
     -
     - +6.1 (capture, FF)
     -
     - 0
     -
     - hold recovery
   * - hold-merged
     - 5
     - the committed flow on the event-gated RTL; 6,176 hold buffers
     - +23.8 (sign-off timer)
     -
     - +5.5 (capture, FF)
     -
     - 0
     -
     - hold recovery
   * - slack-b
     - 5
     - ECO; ``rec_ready`` off the record memories' enables, the record writer's gates and the register files' gates on their taps, timed by the sign-off's slack check alone
     - +41.3 (sign-off timer)
     - 0
     - +5.9 (capture, FF)
     -
     - 0
     -
     - rec-ready
   * - cts-leaf
     - 5
     - ECO and idle check; BUFx6f for every sink cluster, not kept (2,499 clock buffers, full load 29.784 mW)
     - +27.4 (flow)
     - 0
     - +5.5 (FF)
     -
     - 0
     -
     - power recovery
   * - power-c
     - 5
     - ECO and idle check; cone lanes clocked by owned bins (full load 21.843 mW, idle 3.308 mW)
     -
     -
     - +6.1 (FF)
     -
     - 0
     -
     - power recovery
   * - integrated-a
     - 5
     - every own check but the drop; lanes, event gating, hold recovery, scan groups rebalanced (6,304 hold buffers, full load 20.138 mW, idle 2.574 mW)
     - +17.9 (routed-design check)
     - 0
     - +5.4 (func and capture, FF)
     -
     - 0
     -
     - power recovery
   * - integrated-b
     - 5
     - every own check; ``rec_valid`` selected by ``rec_ready`` last, the first grid change; the drop check fails at a corner bank (func VSS 3.27% spread)
     - +22.8 (routed-design check)
     - 0
     - +6.2 (capture, FF)
     -
     - 0
     -
     - power recovery
   * - integrated-c
     - 5
     - ECO with 26 ps of setup margin on integrated-b
     - +29.5 (routed-design check)
     - 0
     - +6.2 (capture, FF)
     -
     - 0
     -
     - power recovery
   * - integrated-d
     - 5
     - every own check; the whole grid change and the bin streams' hold in the ECO (4,334 hold buffers, full load 20.187 mW, idle 2.896 mW, drop 2.52% at worst under both macro models)
     - +25.9 (routed-design check)
     - 0
     - +5.3 (capture, FF)
     -
     - 0
     - 14,177
     - power recovery
   * - signoff-5
     - 5
     - SIGNOFF PASS from a clean checkout of 7d757af, with RECORD=1; 11 own checks passed
     - +25.9 (sign-off)
     - 0
     - +5.3 (capture, FF, sign-off)
     -
     - 0
     - 14,177
     - signoff-5
   * - release-4
     - 5
     - ``make release`` from a clean checkout of 269f04a, figures equal to signoff-5's; release 1.2; 11 own checks passed, hand-off timing equal to the sign-off's
     - +25.9 (sign-off)
     - 0
     - +5.3 (capture, FF, sign-off)
     -
     - 0
     - 14,177
     - release-4
   * - eco1-a
     - 5
     - records counter ECO, first round on release 1.2's layout (797 added, 672 replaced); added loads on the threshold registers' nets
     - +14.5
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-flow
   * - eco1-b
     - 5
     - taps on start nets with under 150 ps, second round on the extracted layout; the sign-off's equivalence check failed on 40 registers (nets turned round behind inverter pairs)
     - +26.1
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-flow
   * - eco1-c
     - 5
     - reuse only where the layout keeps the structure (804 added, 673 replaced), paired proof passes
     - +25.0
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-flow
   * - eco1-d
     - 5
     - repair on the patch's own nets to 30 ps; frozen check passes (950 added, 673 removed, 0 moved, 3,627 nets rerouted); escaped register names then moved the clean build to +24.0
     - +26.1
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-flow
   * - eco1-e
     - 5
     - fanout bound of 16 on the patch's nets; the patch's paths at +32.2 or more
     - +26.1
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-flow
   * - eco1-signoff-3
     - 5
     - ECO sign-off from a clean checkout of cd84a57, RECORD=1: SIGNOFF FAIL on clock slew at the counter flops (100.15 ps at TT, limit 60) and the added-cells goal (1,017, bound 1,000); 28 checks and 13 own checks passed
     - +25.9 (sign-off)
     - 0
     - +5.3 (capture, FF, sign-off)
     -
     - 0
     - 14,190
     - eco1-signoff-3
   * - eco1-f
     - 5
     - two clock leaf buffers below the counter's gate (18.6 ps of slew at TT in the flow's timer); not yet signed off
     - +26.0
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-signoff-3
   * - eco1-g
     - 5
     - register port repair added to the ECO (39 changed end points, 813 cells added, 689 replaced), ECO routed and extracted
     - +24.8
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-repair
   * - eco1-h
     - 5
     - the ECO's setup repair prices area at 20% per 1% of period; 1,024 cells added, 689 removed, none moved or resized
     - +26.0
     - 0
     - +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-repair
   * - eco1-signoff-4
     - 5
     - ECO sign-off from a clean checkout of 233a0ae, RECORD=1: SIGNOFF FAIL on recovery in shift (-134.1 ps at SS) and removal in capture (-75.8 ps at SS) at the register port's new reset synchronizer of core_rst_n, and the two pending rows that now pass; 27 checks and 12 of 13 own checks passed
     - +25.9 (sign-off, func)
     - 0
     - -75.8 (capture removal, SS, sign-off); +6.0 (func, FF)
     -
     - 0
     - 14,190
     - eco1-signoff-4
   * - eco1-slack-1
     - 5
     - test mode rounds (patch ends to 6 ps, 20 from ports; 8 buffers at the synchronizer's resets) and release 1.3's shift bound on core_rst_n; sign-off slack, electrical and frozen checks pass, capture hold 5.007 ps at the read data register
     - +25.9 (sign-off, func)
     - 0
     - +5.0 (capture, FF, sign-off)
     -
     - 0
     -
     - eco1-test-modes
   * - eco1-slack-2
     - 5
     - the register port and read data count as the patch's, 7 ps of margin (43 buffers, 1,067 cells added); slack, electrical, frozen and the layout goals pass, figures recorded
     - +25.9 (sign-off, func)
     - 0
     - +5.2 (capture, FF, sign-off)
     -
     - 0
     - 14,219
     - eco1-test-modes
   * - eco1-slack-3
     - 5
     - sign-off's constraint checks on eco1-slack-2's layout: 26 of 26 constrained items, 16 exceptions over 172 ends recorded
     -
     -
     -
     -
     -
     - 14,219
     - eco1-test-modes
   * - release-5
     - 5
     - ``make release-variant VARIANT=eco1`` from a clean checkout of af03169: SIGNOFF PASS on the ECO's configuration with the release bars; release 1.3; 13 own checks passed
     - +25.9 (sign-off)
     - 0
     - +5.2 (capture, FF, sign-off)
     -
     - 0
     - 14,219
     - release-5

From signoff-1 on, slack is the sign-off's (its own extraction) where the
column says so, and the layout has the frozen outline.

Cell areas are the synthesized standard cells without macros (26,077 um2 of
macros come on top). Hold is not judged before the clock tree.
