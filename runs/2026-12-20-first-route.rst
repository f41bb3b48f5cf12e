First route
===========

``make final`` took the placed design of place-l5-e through the clock tree,
routing, fill and the GDS merge at full size, in about three minutes from the
placed database (CTS and repair about a minute, detailed routing 23 s on eight
threads).

Clock tree
----------

The functional tree is built from the four root muxes. The SRAM clock pins are
hung on the register tree ahead of the registers that drive them, and the port
registers are balanced to the mean arrival. From ``build/cts/skew.txt``:

.. code-block:: text

   core_clk               slow   23617   372.5   384.0   399.1    26.6
   core_clk               fast   23617   220.6   229.5   241.6    21.0
   core_clk slow   1127 port registers,   -6.8 to  +12.0 ps from the mean 384.0, 0 outside
   u_bank_g0_p0.u_sram.u_macro/clk               slow  registers  387.2  pin  296.1  lead  91.1

Routing
-------

Global routing ended with 47 tracks over the adjusted capacity on 46 gcell
edges, all with free tracks left, at 25% average use (M4 and M6, the layers of
the lane broadcast, at 32%). The detailed router started from 9,467 violations
(mostly M2 spacing) and ended with none; antenna repair found no violation.

Timing with the flow's extraction
---------------------------------

.. code-block:: text

   slow setup worst slack     4.4  total negative slack       0.0  failing endpoints 0
   slow hold  worst slack    15.4  total negative slack       0.0  failing endpoints 0
   fast setup worst slack   146.9  total negative slack       0.0  failing endpoints 0
   fast hold  worst slack     3.9  total negative slack       0.0  failing endpoints 0

These are the functional mode's figures from the flow's own extraction. The
sign-off's timing checks, with their own extraction and the shift and capture
modes, had not finished when this record was written, and the whole sign-off
has not been run on this layout. Design area after fill and repair is
45,044 um2 (62% of the core).
