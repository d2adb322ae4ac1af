r24: antenna values in the partition's abstract
===============================================

Sign-off's ``antenna`` check passed on r23's top with the note ``not checked,
for want of ANTENNAGATEAREA in the LEF: the inputs of zsd_part``. OpenROAD's
abstract of the partition carries no antenna values, so neither that check nor
the router's own antenna repair at the top saw a gate behind a partition pin.
``flow/scripts/abstract.tcl`` now writes them into the partition's LEF:

- each input gets ``ANTENNAMODEL OXIDE1`` and ``ANTENNAGATEAREA``, the gate
  area that its net reaches inside the partition, from the kit's cell LEF;
- each signal pin gets ``ANTENNAPARTIALMETALAREA`` for every layer on which
  the partition's own net has metal;
- no diffusion area is written for outputs, so the top counts a net from a
  partition output as undriven at every layer.

The r24 partition LEF carries 205 gate areas and 828 partial metal areas.

r24a
----

``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` in a fresh clone of
33fd0bc with the abstract change merged (8b76da1) ended
after 238 minutes. The partition was not changed (its final netlist is
identical to r23's) and signed off again (SIGNOFF PASS, 28 checks).

At the top, global routing found 240 antenna violations where r23 had 228, and
the router's rounds repaired them with 66 diodes (r23: 65). Before the antenna
stage the strict deck flagged far fewer gates than in r23:

.. list-table::
   :header-rows: 1

   * - Strict deck before ``13_antenna``
     - r23
     - r24a
   * - gates flagged
     - 32
     - 18
   * - nets over 220 against 200
     - 9
     - 4
   * - worst ratio
     - 422.9 (``u_part3/rd_addr[0]``)
     - 245.8 (``u_part3/rd_addr[3]``)
   * - diodes placed by ``13_antenna``
     - 14
     - 10
   * - cells moved, nets routed again
     - 399, 403
     - 222, 291

The remaining cases are the same kind as r21's: ``u_part3``'s inputs along its
lower edge and hold buffers fed by partition outputs, whose diodes the router
places where the full strip under ``u_part3`` has room.

The top's ``signoff run`` ended in SIGNOFF OPEN: 29 checks passed, with
``electrical`` open on its ``tool:`` row alone, and ``record`` passed against
r22c's figures. ``antenna`` now checks the partition's inputs and passed with
no note (``0 nets break an antenna rule``).

``make own-checks`` failed on ``strict-antenna``, the other 18 checks passed.
The strict deck on the top's final GDS flagged one input of ``u_part3``
that it had not flagged before the antenna stage:

::

   ANTENNA ERROR: gate at (5091.56, 268.34): ratio 257.7 against 200 (first flagged by Ant.b_Metal4)
   ANTENNA NOTE: gate at (5060.85, 224.03): ratio 207.6 against 200 (first flagged by Ant.b_Metal4), within 1.1 times the limit
   ANTENNA FAIL: 4 gates flagged, 2 over 1.1 times their limit, 2 within it

The gate at (5091.56, 268.34) is ``u_part3/cfg_wdata[25]`` (230.2 in r21). Its
net was routed again after the deck had run, by ``13_antenna`` around its
diodes or by the ECO rounds after it, and the router's own check, which now
sees the gate, passed it. The pass of deck, diodes and ECO rounds therefore
repeats on its own result (``ANTENNA_PASSES = 2``, dc6a240).

r24b
----

r24b continues r24a in its checkout with the flow of f4fa6ce. Its first try
stopped at once in ``13_antenna_2``: the second pass named its first diode
``strict_antenna_0``, which the first pass had taken, and
``odb::dbInst_create`` returned nothing. The stage now skips the names that
are taken (f4fa6ce). That change leaves the first pass's names, and so its
result, as they were, so r24a's ``13_antenna`` and ``13_antenna_eco``
databases and the second deck's report were kept (their dates were set
forward by hand, so that ``make`` did not run them again). The second deck
flagged the same 4 gates as ``strict-antenna`` had, and ``13_antenna_2``
placed 2 diodes, for ``u_part3/cfg_wdata[25]`` (257.7) and ``hold10057/A``
(207.6).

The router took much longer around those diodes than in the first pass. Each
needed its three sites in the full strip under ``u_part3`` (32 and 41 cells
moved by 1.44 um), and the first detailed route after them went from 1,231
violations to 105, 70 and then 0 only after a third iteration of about 20
minutes. The router's own antenna rounds then found 3 nets, 2, 2 and 0, and
placed 8, 4 and 3 diodes (the stage moved 73 cells and routed 92 nets again
in all), and the stage took 58 minutes against
14 for the first pass. ``13_antenna_2_eco`` found no miss in its first round
(setup +0.164 ns, hold +0.051 ns at fast) and stopped.

r24b sign-off and own checks
----------------------------

The same ``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=4`` then ran the
rest (90 minutes from the restart):

- ``zsd_part``: SIGNOFF PASS, 28 checks.
- ``zsd_top``: SIGNOFF OPEN, 29 checks passed, ``electrical`` open on its
  ``tool:`` row alone, ``record`` passed. ``antenna``: ``0 nets break an
  antenna rule``, with no note, so the partition's inputs were checked.
- ``own-checks: all 19 passed``. The strict deck flagged no gate at either
  level (``ANTENNA PASS: 0 gates flagged`` for ``zsd_part`` and ``zsd_top``).
- Hand-off views built.

.. list-table::
   :header-rows: 1

   * - Top
     - r23
     - r24a
     - r24b
   * - sign-off setup, worst (ns)
     - +0.270
     - +0.163
     - +0.166
   * - sign-off setup, registers (ns)
     - +0.270
     - +0.266
     - +0.268
   * - sign-off hold (ns)
     - +0.047
     - +0.052
     - +0.050
   * - flat setup, hold (ns)
     - +0.173, +0.037
     - +0.133, +0.037
     - +0.135, +0.037
   * - flat port window, shift window at slow (ns)
     - 0.966, 0.995
     - 0.926, 0.978
     - 0.929, 0.987
   * - cell area (um2)
     - 216,135
     - 215,211
     - 215,304
   * - wire length (m), vias
     - 2.4307, 93,416
     - 2.4312, 93,735
     - 2.4281, 93,385
   * - power (mW)
     - 115.88
     - 115.53
     - 115.52
   * - strict deck on the final GDS
     - clean
     - 2 gates over 220
     - clean
   * - sign-off ``antenna`` on partition inputs
     - not checked (note)
     - checked, passes
     - checked, passes

The worst setup figure since r24a is the output path from ``u_part0/scan_out[0]``
to the top port ``scan_out[0]`` in ``func`` (+0.166 ns); the worst register path (``u_ptr_band0.q[3]`` to
``u_packer.rel_ptr[13]``) is at +0.268 ns, as in r23. The figures were then
written with ``--record`` (size, placement, routing, power, slack, bench,
exceptions, sdc, constrained and record).

r24b's layout is adopted. It was not made in one piece: r24a's first-pass
databases were kept across the naming fix, as described above. A fresh-clone
``make signoff`` of the flow at f4fa6ce or later has not yet been run.
