Hold buffer recovery
====================

Release-3's layout holds 17,038 hold buffers among its 113,474 cells. By the
pin that each chain of them ends on, 6,469 sit on scan inputs, about 5,500 on
the bank SRAMs' write data (2,542 at ``wd_in`` and 2,976 at the inverters in
front of it) and 3,564 on SDFHx1 D inputs. We moved the hold repair onto
routed parasitics, ordered the scan chains by clock gate, and left the bin
streams' data inputs to the ECO. The aim was at most 8,000 hold buffers in
the final layout, at least +5 ps of hold in every mode and corner, and
functional setup at SS no worse than release-3's +11.1 ps.

Runs
----

Every run is the flow to the ECO (``make eco``) followed by
``make cell-breakdown`` and ``make check-route``, whose slack is OpenROAD's
timer on the sign-off's extraction. The first four ran on the RTL in which
the record memories' enables are decided from registered state (commits
9bf62e7 and e150516). The others ran after a pull that also brought the
record writer's new clock gates and the register files' gates on their taps
(c30f443 and 6cde66d), so their flops D and their placement differ from the
first four. Runs on one RTL share their placement wherever the chain order is
the same. hold-merged is the committed flow after a last pull, which brought
the event-gated control registers and the rebalanced scan groups (a7cefe1).

.. list-table:: Hold buffers by the pin that their chain ends on
   :header-rows: 1

   * - Run
     - Change
     - Scan inputs
     - Flop D inputs
     - Bank SRAM write data
     - Register files
     - Other
     - Total
   * - release-3
     - old RTL, release 1.1
     - 6,579
     - 4,060
     - 5,393
     - 641
     - 413
     - 17,038
   * - hold-base
     - committed flow
     - 5,583
     - 5,500
     - 4,004
     - 170
     - 458
     - 15,656
   * - hold-route
     - (1) hold repaired on routed parasitics
     - 4,010
     - 6,036
     - 68
     - 112
     - 62
     - 10,288
   * - hold-chains
     - (1) and (2) chains kept by clock gate
     - 307
     - 4,319
     - 281
     - 666
     - 905
     - 6,455
   * - hold-bank
     - (1), (2) and (3) bank SRAM write data left to the ECO
     - 309
     - 4,425
     - 106
     - 675
     - 941
     - 6,428
   * - hold-latest-bank
     - (1), (2) and (3), latest RTL
     - 287
     - 6,495
     - 73
     - 455
     - 225
     - 7,509
   * - hold-latest
     - (1) and (2), latest RTL
     - 285
     - 6,135
     - 456
     - 435
     - 200
     - 7,479
   * - hold-inputs
     - (1), (2) and every input port left to the ECO
     - 347
     - 4,787
     - 649
     - 482
     - 257
     - 6,434
   * - hold-inputs-bank
     - the same with (3)
     - 353
     - 4,869
     - 93
     - 476
     - 174
     - 5,889
   * - hold-stream
     - (1), (2) and (4) the bin streams' data left to the ECO
     - 290
     - 4,764
     - 525
     - 455
     - 207
     - 6,180
   * - hold-merged
     - (1), (2) and (4), event-gated RTL
     - 256
     - 4,964
     - 193
     - 460
     - 349
     - 6,176

The columns follow each chain of hold buffers to its load: a flop's SI or D
pin, a bank SRAM's ``wd_in`` directly or through the inverter in front of
it, any register file pin, or other logic. A buffer that feeds several ends
counts once for each, so a row can add up to a little more than its total,
which is ``make cell-breakdown``'s.

.. list-table:: Slack in ps (OpenROAD's timer on the sign-off's extraction)
   :header-rows: 1

   * - Run
     - Setup func SS
     - Hold func FF
     - Hold shift FF
     - Hold capture FF
     - Hold func SS
     - Hold shift SS
     - Hold capture SS
   * - release-3
     - +11.1
     - +7.0
     - +7.4
     - +7.0
     - +17.4
     - +18.8
     - +14.5
   * - hold-base
     - -207.7
     - +5.8
     - +4.6
     - +2.6
     - +11.8
     - +19.0
     - +6.2
   * - hold-route
     - -201.2
     - +6.2
     - +3.2
     - +3.1
     - +16.2
     - +19.3
     - not read
   * - hold-chains
     - +16.0
     - +5.9
     - +8.0
     - +5.9
     - +17.3
     - +17.9
     - +11.0
   * - hold-bank
     - +16.5
     - +5.6
     - +7.9
     - +5.6
     - +22.2
     - +18.5
     - +13.5
   * - hold-latest-bank
     - +24.7
     - **+0.3**
     - +8.7
     - **+0.3**
     - +17.5
     - +22.9
     - +17.5
   * - hold-latest
     - +23.8
     - +7.0
     - +8.7
     - +5.9
     - +16.5
     - +23.0
     - +16.5
   * - hold-inputs
     - +12.5
     - +7.9
     - +8.3
     - +5.9
     - +21.7
     - +22.1
     - +14.5
   * - hold-inputs-bank
     - +11.5
     - **+4.5**
     - +8.3
     - **+4.5**
     - +21.2
     - +22.1
     - +13.7
   * - hold-stream
     - +22.9
     - +7.1
     - +8.3
     - +6.1
     - +16.4
     - +22.1
     - +16.4
   * - hold-merged
     - +23.8
     - +6.1
     - +6.1
     - +5.5
     - +16.1
     - +16.1
     - +15.1

The committed flow is that of hold-stream and hold-merged: changes 1, 2 and
4. From hold-merged on, the routed-design check also times the gated
registers in shift (commit 74ea1ee), which the earlier runs' shift figures
leave out.

(1) Hold on routed parasitics
-----------------------------

On hold-base the tree stage's repair, on placement estimates, did most of
the work:

.. code-block:: text

   [INFO RSZ-0046] Found 3313 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11964 hold buffers.

Placement estimates put the macros' long clock wires at about twice their
routed delay (runs/2026-12-21-closure.rst), so the bank SRAMs' clocks looked
late and their write data was padded for a skew that routing takes away. The
tree stage now repairs setup alone. Hold is first repaired after global
routing, on its parasitics, to 5 ps (``route_hold_margin``), with scan_en
free and the crossings between core_clk and reg_clk checked, as the tree
stage did. The ECO's rounds on extraction then mend what is left. They used
to work to 3 ps (6 ps on paths from ports), which left ends at 3 ps once the
tree stage stopped overpadding, so they now work to 6 ps (9 ps from ports),
1 ps above the 5 ps aim for the part of the macro pins' hold that the ECO's
timer reads better than the sign-off.

On hold-route the routing stage found and repaired

.. code-block:: text

   [INFO RSZ-0046] Found 2523 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9743 hold buffers.

and the bank SRAMs' write data kept 68 buffers of its 4,004. The closure
trial of the same change lost 4 to 5 ps of functional setup at the record
memories' enables, which ``rec_ready`` shared with short paths from the
record writer's registers. We ran it first on the old RTL as well (run
hold-route-old, release-3's placement): 9,509 hold buffers, but the ECO had
to leave ``u_record_mem0/wen_in`` short of its hold margin (0.3 ps in its
own timer) to keep its setup, and the flow's timing read +1.4 ps of hold at
FF. On the new RTL those enables no longer see ``rec_ready``, and no mode's
worst end is at the record memories.

hold-route's setup and its shift and capture hold are those of hold-base's
placement: chain 29 starts at ``u_reg_port.reg_rdata[25]``, a register port
flop, fed from ``scan_in[29]`` over a long wire.

.. code-block:: text

   FAIL: setup slack -207.7 ps in mode func at SS, at u_reg_port.reg_rdata[25]$_DFFE_PP_/SI, not listed

The scan inputs count from core_clk, so that link falls under the crossing
bound of one core period into reg_clk. The ECO keeps that end's hold short
to spare its setup, which leaves +3.1 ps in capture at FF.

(2) Scan chains by clock gate
-----------------------------

Most scan hold buffers sit on links between gated subtrees. On release-3's
layout:

.. list-table::
   :header-rows: 1

   * - SI links
     - Links
     - With hold buffers
     - Hold buffers
   * - inside one clock gate
     - 14,749
     - 64
     - 65
   * - between two clock gates
     - 8,625
     - 6,077
     - 6,456

A link between two gates carries the skew between their subtrees at FF
(``g_lane[1]...compress_sum[15]`` into ``u_bank_g1_p1.stored_word[114]``
launched at 179.6 ps and captured at 214.3 ps in the closure record). Each
chain's part of its group is still cut by location and ordered as a
serpentine, but the flops of one gate now follow one another in the
serpentine's order, and the gates come in the order of their flops' mean
place along it. No chain starts at a register port flop: where the chosen
direction would, the chain is reversed, or its leading register port flops
go behind the next gate's run. Chain lengths and group sizes do not change
and no chain crosses groups, so no lock-up latch is needed.

.. code-block:: text

   scan stitch: 417 links between clock gates

hold-base's chains had 7,646. Scan input buffers fell from 4,010 to 307 and
the total from 10,288 to 6,455. Functional setup at SS rose to +16.0 ps,
since chain 29 no longer starts at the register port. The chains are longer
as stitched (58.8 mm against 104.2 mm from pin to pin), and the routed wire
grew by 1% (1,185 mm to 1,196 mm). Placement's own timing read -76.6 ps at
``u_record_writer.copy_beat[7][100]`` against -25.1 ps, which the tree and
routing stages' setup repair took back.

On the old RTL the same two changes gave 7,731 hold buffers (run
hold-chains-old), with functional setup at -24.2 ps in the flow's timing,
from ``rec_ready`` into the record memories.

(3) Bank SRAM write data on extraction, taken back
---------------------------------------------------

On hold-chains the routing stage's repair had put 281 buffers on the bank
SRAMs' write data, in front of 149 ends that kept this hold at FF once
extracted:

.. code-block:: text

   slack 0..10 ps: 13
   slack 10..20 ps: 49
   slack 20..30 ps: 26
   slack 30..40 ps: 54
   slack 40..50 ps: 7

Most ends with more than 30 ps are at ``u_bank_g1_p1``, whose clock pin the
global routes read 18 ps late at FF (183.6 ps against 165.3 ps extracted),
while its registers read 11 ps late. We left ``wd_in`` of every bank SRAM
out of the routing stage's hold repair, for the ECO's functional round to
pad on extraction. On hold-bank the write data's buffers fell from 281 to
106, but the total only by 27, because the routing stage's repair then put
about 150 more on flop D inputs and other logic.

On the latest RTL the change failed. The ECO judged
``u_bank_g0_p8.u_sram.u_macro/wd_in[63]`` at +6.4 ps and left it, and its own
rerouting of nearby nets then shortened that net (15.2 fF to 11.0 fF at the
inverter's output):

.. code-block:: text

   pass: hold slack 0.3 ps in mode func at FF, at u_bank_g0_p8.u_sram.u_macro/wd_in[63]

Twelve of that SRAM's inputs ended under 7 ps. With every end of the write
data padded on extraction to the ECO's margin and no more, the ECO's own
edits in the SRAM channels are enough to undo it, and the total was no lower
than without the change (7,509 against 7,479). The routing stage repairs the
write data again.

(4) The bin streams' data on extraction
---------------------------------------

Without (3), flop D inputs hold four fifths of the hold buffers, and on
hold-latest 4,314 of the 6,135 sit in front of the bin writer's edge
registers (``edge_words0`` and ``edge_words1``), which capture the bin
streams straight from the ports. Their input delays count from the mean
clock arrival with a minimum of 0, and their gated clock arrives about 30 ps
after that mean at FF, so each needs some 45 ps from its pin. The routing
stage's repair gave them about twice that (hold-latest-bank):

.. code-block:: text

   Startpoint: bin0_data[132] (input port clocked by core_clk)
   Endpoint: u_bin_writer.edge_words0[100]$_DFF_P_
      0.7  192.8 v bin0_data[132] (in)
     14.8  207.6 v port_buffer33323/Y (BUFx4_ASAP7_75t_L)
     10.8  218.4 v hold36255/Y (BUFx2_ASAP7_75t_L)
      ...  (eight more hold buffers)
          62.0   slack (MET)

The routing stage's own global routes read +54 ps at this end after its
repair, so the excess comes from the repair and not from the parasitics.
The routing stage now leaves hold from ``bin0_data`` and ``bin1_data`` to
the ECO, whose hold repair and buffers work on extraction. On hold-stream
the total fell from 7,479 to 6,180, and the edge registers' share from
4,314 to 2,531.

We tried all input ports first (hold-inputs, 6,434). There the ECO's hold
repair padded ``bin0_valid``, which also starts the setup path into
``u_bin_writer.capture_enable[0]``, and functional setup at SS fell to
+12.5 ps. The stream data reaches only the edge registers, whose setup has
room.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - hold-chains
     - hold-bank
     - hold-latest-bank
     - hold-stream
     - hold-merged
   * - ``make equiv``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``make scan-sim``
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``make check-route``
     - pass
     - pass
     - pass (+0.3 ps)
     - pass
     - pass
   * - ``make check-floorplan``
     - fails on group sizes
     - fails on group sizes
     - fails on group sizes
     - fails on group sizes
     - pass

``make check-route`` passes any slack that is not negative, so hold under
the 5 ps aim shows only in its figures. ``make check-floorplan`` failed on
every run from the record writer change up to the rebalanced groups,
hold-base included, on one check:

.. code-block:: text

   FAIL: group sizes 5876 / 6018 / 5877 / 5939 flops, spread 2.4% (limit 2%)

The record writer had 1,993 scan flops against 1,861, all in group 1, and
the groups are set by the RTL's table of units, which the chain order does
not touch. On hold-merged, with the new table, every check passes:

.. code-block:: text

   pass: chain lengths 734 to 746 flops, spread 1.6% (limit 5%)
   pass: group sizes 5964 / 5930 / 5877 / 5939 flops, spread 1.5% (limit 2%)

hold-merged's chains have 489 links between clock gates.

On hold-merged the ECO's shift round left five output ports under its 9 ps
port margin, since it buffers no port (``reg_rdata[29]`` at 0.53 ps in its
own timer). The routed-design check, whose timer picks the port reference
as the sign-off does, reads no shift hold end under +6.1 ps.

The sign-off's slack check alone (``signoff run signoff/tianguan_ccc.toml
--only slack``) on hold-merged's layout passed 69 of 69 items with the same
figures as the routed-design check:

.. code-block:: text

   PASS  slack        69 of 69 items passed, 1406 s
   figures: period_ns=0.693 setup_slack_ns=0.023773 hold_slack_ns=0.005454

Its hold at FF is +6.1 ps in func and shift and +5.5 ps in capture, at TT
+9.9 ps in every mode.

Not done: the sign-off's slack check on the other layouts, the rest of the
sign-off on any of them, hold-route's capture at SS (its
session ended without a result while two checks ran side by side, and it
was not run again), and the other own checks. Before (4) the buffers in
front of the edge registers ranged from 2,724 (hold-bank) to 4,528
(hold-latest-bank) from one placement to the next, so a single run's margin
to 8,000 was not a bound; with (4) the two runs of the latest flow gave 6,180
and 6,176 in all.
