ECO test mode rounds
====================

Run eco1-signoff-4 failed on the register port's new reset synchronizer of
``core_rst_n``, whose two flops the ECO rounds had timed in functional mode
alone. Both misses were read again in the router's timer on the rebuilt ECO
layout (DEF ``0c58733e...``, the same as eco1-signoff-4's), one corner a
session:

.. code-block:: text

   capture FF  removal  core_rst_n -> u_core_reset_sync.first_stage/RESETN  -52.9 ps
   capture SS  removal                                                        -74.1 ps
   func    SS  recovery (one core period, clock latency ignored)            +674.2 ps

Shift
-----

``core_rst_n`` is budgeted at half a period against ``shift_clk1``, for the
core's own reset synchronizer in group 1. The register port's synchronizer
takes ``scan_clk3``, whose edge comes half a period after group 1's. A window
of half a period after any of the four shift edges then contains an edge of
one of the two groups, so no budget of the specification's width meets both,
and no buffer can mend it. The synchronizer takes the reset asynchronously, as
in functional mode, so release 1.3's shift constraints
(``eco/constraints/shift.sdc``, now the shift file of the ECO's sign-off
configuration) bound the pin's paths to these two flops to one test period,
clock latency ignored, and leave their removal timed. The core's
synchronizer stays timed against ``shift_clk1`` as in release 1.2.

Capture
-------

In capture ``core_rst_n`` counts from the mean clock arrival with a shortest
delay of 0, and the register port's clock arrives about 40 ps after the mean
of the groups' (275 against 233 ps at FF), with 23 ps of removal time and
8 ps of uncertainty on top. The ECO gets a third step, ``eco/test_modes.tcl``,
run in shift and then in capture on the extracted second round, each in a
session of its own with that mode's constraints. It puts buffers in front of
the patch's ends under their hold margin, one more in each pass, and routes
the touched nets.

The first version (run eco1-slack-1) judged an end the patch's when an added
cell ended or started it, with 6 ps of margin, and 20 from ports. It added
eight buffers in capture and none in shift, and the sign-off's slack check
passed every mode and corner, but capture hold at FF came to 5.007 ps against
the 5 ps goal, at the register port's read data register:

.. code-block:: text

   hold/capture/FF  0.005007 ns, u_config_regs.read_data[15]/QN to u_reg_port.reg_rdata[15]/D

That path's cells all stayed, but it belongs to the repaired crossing, and
the router's timer read it at 5.9 ps, 0.9 ps better than the sign-off. The
round now also counts the cells that the changed end points' expressions name
(the register port and the read data) as the patch's, and works to 7 ps.
In capture it then put 43 buffers in: eight in front of the synchronizer's
reset pins, seven at the read data register, one at the core's captured
write data and 35 on the register port's request word from ``reg_addr``,
``reg_wdata`` and ``reg_we``, which are port paths under 20 ps in this
session. Shift needed none.

Results
-------

Run eco1-slack-2 is the sign-off command with ``--only
slack,electrical,frozen,goals --record`` on the final ECO layout; its figures
replaced eco1-signoff-4's in runs/signoff.csv.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - eco1-signoff-4
     - eco1-slack-1
     - eco1-slack-2
   * - setup_slack_ns (sign-off, every mode)
     - -134.1 ps (shift recovery, SS)
     - +25.9 ps (func, SS)
     - +25.9 ps (func, SS)
   * - hold_slack_ns (sign-off, every mode)
     - -75.8 ps (capture removal, SS)
     - +5.007 ps (capture, FF)
     - +5.237 ps (capture, FF)
   * - recovery at the register port's synchronizer, shift, SS (router's timer)
     - -134.1 ps (sign-off)
     - +4,363.9 ps
     - not read
   * - removal there, capture, FF and SS (router's timer)
     - -52.8 and -75.8 ps (sign-off)
     - +18.6 and +53.7 ps
     - +19.2 and +52.5 ps
   * - cells added, nets rerouted
     - 1,024, not read
     - 1,032, 3,618
     - 1,067, 3,699

Both slack runs passed all 69 slack items (every check of every mode and
corner), the 19 electrical items and the 6 frozen items, and eco1-slack-2
passed the seven layout goals. Its goals check could not judge the bench's
five figures, since ``--only`` ran no bench, so it reads as an error there.
Functional timing is release 1.2's: setup +25.9 ps at SS and hold +6.0 ps at
FF, in shift +6.0 ps at FF too. Neither run covered the function, layout,
power or decks checks, which the release run makes.

Run eco1-slack-3 (``--only sdc,exceptions,constrained --record``, 69 min)
passed all 26 constrained items on the same layout. The shift bound adds one
exception, so the ECO now has 16 exceptions over 172 ends against 15 over 170,
and those figures were recorded too, since a count of 16 against 15 lies
outside the record check's 2%.
