Lane count from the first synthesis
===================================

The specification plans 85,000 standard cells and accepts 4 to 9 cone lanes.
We synthesized the complete RTL at three lane counts with the same script and
constraints (functional SDC, SS corner, LVT with SLVT, clock gates kept,
registers kept), changing only the ``LANES`` parameter. Cell counts include
every standard cell and exclude the 21 macros. Area includes the macros
(26,077 um2).

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2)
     - Worst slack, ideal clocks (ps)
   * - 4
     - 77,423
     - 20,029
     - 38,147
     - -187
   * - 5
     - 89,058
     - 22,590
     - 40,070
     - -181
   * - 8
     - 123,307
     - 30,273
     - 45,737
     - -217

Each lane costs about 11,600 cells, of which the cone lane itself is about
10,500 (2,144 flops) and the rest is its share of the window and claim unit and
the record writer. The plan assumed 7,000 a lane. The lane is larger because the
kit's flops and full adders have only inverted outputs (about 14% of a lane's
cells are inverters) and because every stage of the nine-input sums is
registered for the 0.693 ns clock.

LANES = 5 comes nearest the planned size (89,058 cells, 4.8% over), against
77,423 at four lanes (8.9% under). We set ``LANES`` to 5. A sector then takes
20 tracks per event, the record deadline is 8 + 2 x 5 = 18 cycles, and the
design stays well inside the sign-off's memory at this size. The design is not
padded or cut to reach the planned count.

The worst slacks above are synthesis estimates before placement and repair.
At all three sizes the worst path is a port path (``trk_ready`` or
``rec_data``), which the placement runs address.
