Records counter ECO: first runs
===============================

The first runs of the records counter ECO (``make eco1``) on release 1.2's
routed layout, which ``make`` rebuilt from a clean checkout of cd0876c to
release-4's hashes:

.. code-block:: text

   d7765c2489ebdf63673a20cc65e3ecbab778a9bbd87dcae81931109d3c91f687  build/eco/tianguan_ccc.v
   d4fdda0096bcd4c2aba0652e3e9c1e8cf05acd02176fac06abda3e0fce069229  build/eco/tianguan_ccc.def

Slack below is the flow's functional timing on the extracted layout
(``timing.txt`` of each finish), in ps. Before the patch it read 26.1 of
setup at SS and 6.0 of hold at FF.

Which end points change
-----------------------

The first patch marked an end point as changed wherever its cone differed in
structure between the two syntheses. That gave 14,535 changed end points and
36,971 cells to copy, from the lanes to the window unit. Synthesis maps the
whole design anew, so structure differs far from the patch. The fix marks the
end points whose cones reach a new register or gate, since the patch only
adds: the 32 read data registers, beside the 33 new flops and the counter's
gate. The equivalence proofs cover both netlists in full, so nothing rests on
this choice.

Added loads on start nets
-------------------------

The first full round read -1,384.5 ps right after the patch:

.. code-block:: text

     32   46.5  110.1   78.4  552.0 v _113230_/Y (AND2x4_ASAP7_75t_L)
     69  243.6 2909.6 1337.1 1889.1 ^ _113231_/Y (INVx1_ASAP7_75t_L)
      1    4.0  129.4  300.7 2189.8 ^ eco1__155256_/Y (OA332x1_ASAP7_75t_L)

A start inverter of the address decode drove the copied read select's 69
loads. Repair buffered it, and the round ended at 22.6 before routing but 14.5
after extraction, on a start path:

.. code-block:: text

      3   14.8  190.2  143.7  541.1 ^ u_config_regs.threshold[6][6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      ...
                                      u_bank_g1_p8.tile[5]$_DFF_P_/D    14.5 slack

The threshold registers feed both the read select and the bank slices'
compares, and the added pins and wires slowed the compares. The fix gives
each start net with less than 150 ps of setup slack before the patch a buffer
of its own beside its driver for the added loads (141 such taps). The round
then ended at 10.6, on the copied read select itself (12 stages from
``captured_address`` to ``read_data``), which a second round on the extracted
layout (``eco/repair.tcl``) took to 26.1.

Equivalence
-----------

The sign-off's equivalence check then failed on 40 registers, every read data
bit and eight counter bits, and eqcheck named the read data's whole input as
the complement of the reference's. The patch reused a start net by its name
and its driver's name, but the layout's repair had turned some nets round
behind inverter pairs and kept their names:

.. code-block:: text

   synthesis: _028487_ = _107195_ INVx6 (A = _023451_)   ~reset_n
   layout:    _028487_ = _107195_ INVx2 (A = net24958)    net24958 = rebuffer24958 INVx2 (A = _023451_)

The fix compares the structure of the layout's net with the synthesized one,
buffers and inverter pairs aside, before a net is reused. The patch grew to
804 cells added and 673 replaced, and a netlist made from it alone passed the
paired proof (5 s) before it went into the layout.

Margin
------

With the fixed patch the second round ended at 25.0, on the read select
(``captured_address[1]`` to ``read_data[15]``). Release 1.2 worked to 26 ps
and kept 25.9 at the sign-off, so this end would likely miss the +25 ps aim.
The repair could not work to more than 26 ps while start paths sat at 26.1,
since it would then touch them too. The fix holds every net that no added
cell touches, beside the start cells, and works to 30 ps; the round ended at
26.1, the start layout's own worst path.

.. list-table::
   :header-rows: 1

   * - Run
     - Added
     - Replaced
     - Setup SS
     - Hold FF
     - Equivalence
   * - release 1.2
     - 0
     - 0
     - 26.1
     - 6.0
     - passes
   * - structural end points
     - 36,971
     - not placed
     - not placed
     - not placed
     - not run
   * - first round
     - 797
     - 672
     - 14.5
     - 6.0
     - not run
   * - taps, second round
     - 797 + 136 taps
     - 672
     - 26.1
     - 6.0
     - fails, 40 registers
   * - structure checked on reuse
     - 804 + 141 taps
     - 673
     - 25.0
     - 6.0
     - passes (patch alone)
   * - patch nets alone, 30 ps
     - 804 + 141 taps
     - 673
     - 26.1
     - 6.0
     - passes (``make equiv``, both proofs)
   * - escaped names, clean build
     - 804 + 141 taps
     - 673
     - 24.0
     - 6.0
     - passes (sign-off's check)
   * - fanout bound 16
     - 804 + 141 taps
     - 673
     - 26.1
     - 6.0
     - see the sign-off run

Names and fanout
----------------

The hand-off timing sessions, which read the DEF and SPEF in OpenROAD,
warned 4,650 times that the new flops' pins were not found (STA-1648,
STA-1650): the added registers carried bare brackets in the database, which
those readers take for a bus bit, while every start register has its
brackets escaped. With the names escaped, the clean build that followed
(run eco1-signoff-2, stopped) ended the second round at 24.0 instead of 26.1:

.. code-block:: text

     21   15.3   63.8   47.7  560.0 v eco1__128605_/Y (AND2x2_ASAP7_75t_SL)
     45   41.9  262.1  131.3  691.4 ^ eco1__128606_/Y (INVx2_ASAP7_75t_L)
                                      u_config_regs.read_data[1]$_DFF_P_/D    24.0 slack

The copied address decode drives 45 loads, whose slew the estimates before
routing read far under extraction, so a repair to 30 ps there ended 6 ps
short. The repair now bounds the fanout of the patch's own nets at 16 (start
nets stay held), and the second round ended at 26.1, with the patch's paths
at 32.2 or more.

Frozen check
------------

The sign-off's frozen check on the final ECO layout passed its six items once
the 673 replaced cells were named in ``signoff/tianguan_ccc_eco1_except.toml``,
which the patch step writes and the configuration holds to the built copy.
Fill taken out and put back is not counted. Its figures, the first ECO run's,
set the configuration's goals:

.. code-block:: text

   cells_added 950   cells_removed 673   cells_resized 0   cells_moved 0   nets_rerouted 3627

Each round's database before routing passed the same check
(``make check-frozen-unrouted``). The scan check at first failed on all 32
chains of the routed layout, since a port buffer sits between each
``scan_out`` gate and its pin there; it now follows the pin through its
buffer, and still passes on release 1.2's placement.

The own checks ran once on the eco1-d layout (``make own-checks
VARIANT=eco1``): 10 passed and the scan check failed as above, which is now
mended. Not checked here: the sign-off's timer on these layouts, which the
ECO's sign-off run reads.
