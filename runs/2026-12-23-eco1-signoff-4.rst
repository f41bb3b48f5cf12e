ECO sign-off run eco1-signoff-4
===============================

``make signoff-variant VARIANT=eco1 RECORD=1`` on a clean clone of commit
233a0ae, with ``build/`` empty: the frozen flow to release 1.2's layout
(final netlist and DEF at release-4's hashes ``d7765c24...`` and
``d4fdda00...``), the ECO with the register port repair, then the whole
sign-off command on ``signoff/tianguan_ccc_eco1.toml`` (``-j 6``) beside
every own check. It took 1 h 43 min and ended in SIGNOFF FAIL. The bench in
that commit is the records counter's alone, so the function checks were run
again on the repaired port's bench (commit 1f3e311) in run eco1-bench
(``--only lock,design,bench,coverage,mutants,gatesim,rtl,crossings``), which
passed all eight, and the bench once more after its message fix (eco1-bench2,
lock, design and bench).

.. code-block:: text

   FAIL  slack        63 of 69 items passed, 1099 s
           fail recovery/shift/SS: -0.13412 ns (at least 0), core_rst_n to u_reg_port.u_core_reset_sync.reset_n_out$_DFF_PN0_/RESETN
           fail removal/capture/SS: -0.075848 ns (at least 0), core_rst_n to u_reg_port.u_core_reset_sync.first_stage$_DFF_PN0_/RESETN
           (and the same two at TT and FF)
   FAIL  clocks       27 of 28 items passed, 6171 s
           fail pending/slew*: nothing fails under the pending row tianguan_ccc_eco1:clocks:slew*: remove the row
   FAIL  goals        11 of 14 items passed, 0 s
           fail setup_slack_ns: -0.13412 (at least 0.025)
           fail hold_slack_ns: -0.075848 (at least 0.005)
           fail pending/cells_added: nothing fails under the pending row tianguan_ccc_eco1:goals:cells_added: remove the row
   SIGNOFF FAIL tianguan_ccc_eco1 (not signed off): 27 passed; failed: slack, clocks, goals

Every other check passed: frozen (6 of 6), equiv, lvs, drc, routing, rtl,
crossings (9 of 9 with the repaired port's reasons), gatesim, power, ir and
the rest. The clock slew at the counter's flops and the added cells, open
after eco1-signoff-3, now pass, so their pending rows went. The own checks
passed 12 of 13; the routed-design check failed on the same two paths.

Cause
-----

The register port's reset synchronizer of ``core_rst_n`` is new, and the ECO
rounds time the functional mode only, where its paths are bounded to one
``reg_clk`` period and pass. In shift the constraints budget ``core_rst_n``
against ``shift_clk1``, the clock of the core's reset synchronizer in group
1, so it arrives at 7.5 ns, the edge of ``shift_clk3`` that clocks the
register port, and recovery misses by 134 ps at SS. In capture the input's
shortest arrival is 0 and no round repaired removal at the new flops, which
miss by 76 ps at SS. Functional timing is release 1.2's: setup +25.9 ps at
SS and hold +6.0 ps at FF, and the test modes' other paths keep over 1.8 ns
of setup and +6.0 ps of hold.

Figures
-------

Cells: 1,024 added, 689 removed (the replaced cells that the except part
lists), 0 moved, 0 resized. Power 128.08 mW. Mutants in eco1-bench: 28 of 30
caught (one proved equivalent) and 19 of 20 (one equivalent); coverage 766
of 766 lines and 249 of 249 branches; the register port monitor checked
1,370 acknowledges in ``core_reset``, 638 after a core reset that met the
request. The 22 figures of this run are in runs/signoff.csv under
``tianguan_ccc_eco1``; its slack figures are the misses above.

What it leaves open
-------------------

The two synchronizer flops need timing in the test modes: the ECO rounds must
time shift and capture as well, and ``core_rst_n`` needs a budget that holds
for both groups that it now reaches in shift, or a written reason why the
tester holds it in shift. signoff/pending lists the four items.
