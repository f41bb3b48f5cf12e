Register port repair in the ECO
===============================

The register port handshake lost its meaning under a core reset alone. A
core reset cleared ``done`` and the read data within two core edges, whatever
the register side had already sampled, so a read could be acknowledged while
the core was in reset with ``reg_rdata`` = 0. And since the port took any
high synchronized done during a registered request as its answer, the done of
a request that the core side ran again after a reset could answer the
master's next request. The repair goes into ``eco/rtl.patch`` and onto
release 1.2's routed layout through the records counter ECO
(doc/plan.rst, "Register port crossing"):

- the port passes ``reg_req`` on as its request only while ``done`` is seen
  low, withdraws it at the edge that takes the answer and holds ``reg_ack``
  until ``reg_req`` falls;
- a reset synchronizer of ``core_rst_n`` on ``reg_clk`` clears the done
  synchronizer at once and holds it until the second edge after the pin
  rises, and a register port reset no longer clears it;
- the read data has no reset, and ``reg_rdata`` loads only for a read.

Functional patch
----------------

The patch so far marked only the end points whose cones reach a new
register. The repair changes logic between registers that both syntheses
keep, so ``eco/functional_patch.py`` also takes named end points (the
register port and the read data) whose cones differ in structure. It found
39 changed end points: the 32 read data registers, ``request``,
``reg_ack``, the read gate of each side and the hold gate, and the two done
synchronizer flops' resets, which move to the new synchronizer.

.. code-block:: text

   functional patch: 39 changed end points, 77 new end points
   functional patch: 813 cells added (36 registers and gates, 777 logic), 689 removed, 39 pins reconnected

The first round stopped twice. The read gate's enable could not be moved,
since the clock tree stage keeps its gates dont_touch, so the move lifts it
for that pin alone. The synchronizer flops have an asynchronous reset and no
scan twin, so they are added as they are and stay off the chains, as the
frozen flow's synchronizers do.

Margin
------

The first complete run ended at 24.8 ps of setup at SS on the extracted
layout, on the copied read select:

.. code-block:: text

     1   11.4  147.0  103.7  831.9 ^ eco1__152109_/Y (OA332x1_ASAP7_75t_L)
     1    8.6  115.2  106.0  937.9 ^ eco1__162662_/Y (AND4x1_ASAP7_75t_L)
     ...
                              24.8   slack (MET)

The repair had reached 26.0 on global routes and stopped where further
sizing cost more area than the router's default price allows. The added cells
are about a thousand in a core with room, so the ECO's repair now prices area
at 20% for 1% of period (tools/eco_repair.tcl). The run then ended at 26.0
after routing and extraction, with 6.0 ps of hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - Removed
     - Setup SS
     - Hold FF
   * - records counter alone (eco1-f)
     - about 1,020
     - 673
     - 26.0
     - 6.0
   * - with the repair, default price
     - not counted
     - 689
     - 24.8
     - 6.0
   * - with the repair, area priced at 20
     - 1,024
     - 689
     - 26.0
     - 6.0

No start cell moved or changed size. The paired equivalence proof of the
final netlist against the patched synthesis passed in 5 s with 23,945
registers and clock gates paired.

Capture constraints
-------------------

The timer of the router infers a clock gating check at each test clock mux's
select in capture. The routed-design check's timing part, run in that timer
on release 1.2's layout at FF with each set of capture constraints and no
exception added by the script:

.. code-block:: text

   release 1.2's:  FAIL: hold slack -4769.2 ps in mode capture at FF, at u_test_clock_mux_reg.u_mux/B2, not listed
   release 1.3's:  pass: hold slack 6.0 ps in mode capture at FF, at u_bank_g0_p0.stored_word[98]$_DFF_P_/SI

The sign-off's timer infers no such check and reads +5.3 ps with either.
