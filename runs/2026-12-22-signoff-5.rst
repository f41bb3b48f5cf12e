Sign-off of the release 1.2 layout (signoff-5)
==============================================

``make signoff RECORD=1`` ran from a clean checkout of commit 7d757af, with
``build/`` empty: the flow to the ECO, then the whole sign-off command at
``-j 6`` beside every own check. It ended in **SIGNOFF PASS** after 1 h 40 min
(29 checks passed; frozen, antenna, levels and faults not applicable; the
record check wrote its 22 figures into runs/signoff.csv instead of comparing
them), and ``own-checks: 11 passed, 0 failed``.

A first start on commit 2102fa5 was stopped after the RTL check failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 163 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The record writer's three stage entries were an array written under three
gated clocks, which the sign-off's RTL reading keeps as a memory that it
cannot map. Commit 4b616b4 makes them three registers, with the same
function (the locked testbench's stall, random and workload runs passed),
and the same reading then maps every register.

Slack, in ps, by the sign-off's timer and extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +25.9 (release-3: +11.1)
     - +134.8
     - +172.2
     - +16.3
     - +10.3
     - +6.0 (release-3: +7.0)
   * - shift
     - +1,817.3
     - +2,003.2
     - +2,096.1
     - +15.6
     - +10.3
     - +6.0
   * - capture
     - +2,844.9
     - +3,467.9
     - +3,764.8
     - +13.6
     - +10.2
     - +5.3 (release-3: +7.0)

Every functional end keeps at least +25.9 ps of setup at SS, the
``rec_ready`` ends included, and every hold end at least +5.3 ps (capture at
FF, a record memory's write data). The figures that moved against signoff-4
in runs/signoff.csv: setup slack 11.1 to 25.9 ps, hold slack 7.0 to 5.3 ps,
power 137.1 to 128.0 mW (standard cells 29.4 to 20.2 mW by the power check's
instance table; the macros' estimates did not change), cell area 18,626 to
17,766 um2, synthesized cells 89,208 to 89,004, wire length 1.187 to
1.201 m.

The own checks on the same layout: idle power 2.896 mW, 14.35% of full load
(20.187 mW); the drop at 1.25 times each mode's power at most 2.52% under
either macro model (func VSS, each macro's current spread along its pins, at
u_bank_g1_p0), capture figures from power derived from shift; scan groups
5,964 / 5,930 / 5,877 / 5,939 flops; the flow run integrated-d of the same
commit's layout counted 4,334 hold buffers.
