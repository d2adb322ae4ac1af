r32: make signoff in one piece with the column and band subtrees
================================================================

``make -j2 -k signoff NUM_CORES=7 SIGNOFF_THREADS=3`` in a fresh clone of
4fd6cd5 (flow inputs of 054ca03), in a build folder of its own, on a new
machine with an empty build. It ran from 03:30 to 06:06 (2 h 37 min) and ended
with exit status 2 (``record`` at the top and two own checks, below).

r31, the same command on a fresh clone of 054ca03, had reached the top's
``13_antenna`` stage when its machine was replaced; up to the third ECO round
its log reads the same figures as r32's, and it left no results.

Results
-------

- ``zsd_part``: SIGNOFF PASS, 31 checks (``lock`` now among them). Its figures
  equal the recorded ones (``record`` 15 of 15). ``signoff run
  signoff/zsd_part.toml --release`` on the same build: SIGNOFF PASS, 31 checks.
- ``zsd_top``: SIGNOFF FAIL, 31 checks passing, ``record`` failing on the wire
  length only::

     PASS  grid         7 of 7 items passed
     PASS  lvs          12 of 12 items passed
     PASS  electrical   28 of 28 items passed
     PASS  slack        63 of 63 items passed
     PASS  clocks       21 of 21 items passed
     PASS  ir           2 of 2 items passed
     PASS  drc          3 of 3 items passed
     PASS  mutants      2 of 2 items passed
     PASS  goals        2 of 2 items passed
     FAIL  record       15 of 16 items passed
           fail wire_length_um: 2.3367e+06, recorded as 2.404e+06 (within 4.81e+04)
     SIGNOFF FAIL zsd_top (not signed off): 31 passed; failed: record; not applicable: frozen, faults

  The column and band subtrees of 054ca03 shortened the top's wires by 2.8%.
  ``signoff run signoff/zsd_top.toml --record`` on the same build then gave
  SIGNOFF PASS with 31 checks, and its ``runs/signoff.csv`` is committed in
  1a604ca.
- Own checks: all pass but two.

  - ``flat-timing`` fails the port window at slow in ``func`` and ``bist``::

       FLAT FAIL: port_window of all is 1.030 ns, over 1.0 ns, in zsd_top func slow
       (u_part1/u_beat_in.beat_data[60]$_DFF_P_/CLK to u_ptr_band2.q[1]$_DFF_P_/CLK)

    The shift window, 1.608 ns in r30, is now 1.041 ns (limit 1.2 ns) and
    passes. Cause of the port window below.
  - ``flat-reference-faults`` stopped before its run: the case names the clock
    net that it slows, ``clknet_1_0_0_core_clk_tree_regs``, one half of the
    tree builder's H-tree, and 054ca03 replaced that net with the column and
    band subtrees. 1a604ca slows the column subtree (``clknet_column_*``)
    instead; on r32's files the case then fails as it must (the reference
    register 1.520 ns from the mean).

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r30
     - r32
   * - setup, slow (worst path)
     - +0.169 ns
     - +0.126 ns (``u_part0/scan_out[1]`` to ``scan_out[1]``)
   * - setup, slow, register to register
     - not recorded
     - +0.195 ns (``u_ptr_band0.q[10]`` to ``u_packer.rel_ptr[20]``)
   * - hold, fast
     - +0.023 ns
     - +0.067 ns
   * - placed cells (standard cells and diodes)
     - 11,689
     - 11,085 (8,721 at placement)
   * - cell area
     - 224,019 um2
     - 213,379 um2
   * - wire length
     - 2.399 m
     - 2.337 m
   * - power (estimate, typical SRAM model)
     - 117.3 mW
     - 114.6 mW (clock 9.28 mW)
   * - static IR drop (``VDD``, ``VSS``)
     - 0.18% (2.18 mV, the worse supply)
     - 0.395% (4.74 mV), 0.177% (2.13 mV)
   * - ``core_clk`` mean at the registers, slow
     - not recorded
     - 5.150 ns (port skew 0.101 ns over 105 port registers)
   * - ``scan_clk`` port skew, slow
     - not recorded
     - 0.285 ns over 1,676 registers (limit 1.2 ns)

The band pointer path
---------------------

The band pointer into the packer, ``u_ptr_band0.q[10]`` to
``u_packer.rel_ptr[20]``, was the top's worst path in r27 at +0.018 ns and
+0.730 ns in r28. In r32 it reads +0.195 ns at slow (sign-off and the same
path reported on the final database with its slow SPEF). The launch clock
arrives at 5.697 ns, through ``clkbuf_band_1_25`` (408 fF), and the capture
clock at 4.864 ns, through ``clkbuf_band_1_26``: the path pays 0.83 ns of
skew between two branches of the band subtree. The band register, a
``sg13g2_sdfrbpq_1``, drives 279 fF of wire itself (1.535 ns, slew 1.75 ns) to a
``sg13g2_buf_8`` repeater (0.60 ns and 0.23 ns of wire after it), and the
packer's logic takes 4.67 ns. The ``sg13g2_buf_1`` repeater of r27 and r28 is
gone. The path keeps more than the 0.1 ns aimed at, so it was not changed
further. The top's worst setup path is now the partition's ``scan_out[1]``
through the top to its port in ``func``, at +0.126 ns.

Flat timing
-----------

``make flat-timing`` on r32's final netlists and SPEF of both levels:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Window, slow (limit)
   * - ``func``
     - +0.092 ns
     - +0.120 ns
     - +0.037 ns
     - port 1.030 ns (1.0), failing
   * - ``bist``
     - +0.092 ns
     - +0.120 ns
     - +0.037 ns
     - port 1.030 ns (1.0), failing
   * - ``shift``
     - +6.391 ns
     - +0.086 ns
     - +0.037 ns
     - shift 1.041 ns (1.2)

The worst flat setup path is the one that sign-off's top reads at
+0.126 ns, ``u_part0/u_bank_port.read_data0[29]`` to ``scan_out[1]``, here
timed through the partition's netlist instead of its Liberty view.

Port windows at slow, by partition: ``u_part0`` 0.897, ``u_part1`` 0.997,
``u_part2`` 0.984 and ``u_part3`` 0.702 ns. Across all four the window runs
from ``u_part1``'s earliest port register (4.417 ns) to ``u_ptr_band2.q[1]``
(5.447 ns). The ECO's trims had left ``u_part1``'s lead at 0.642 ns against
its target of 0.5 ns, since the trim pair of ``sg13g2_dlygate4sd2_1`` and
``sg13g2_buf_8`` read 0.623 ns on the final database and the next delay cell
0.323 ns; a ``sg13g2_buf_16`` driver gives almost the same lead as a
``sg13g2_buf_8``. With a ``sg13g2_buf_4`` driver the pair reads 0.509 ns
there. 1a604ca lets the ECO choose that driver; in the test build t33 (r32's
database from ``13_eco`` on) its first round set all four leads within
0.011 ns of 0.5 ns, against 0.111 ns before.

The packer read path of each partition (requirement 7), leg by leg, in
``func`` (setup at slow, hold at slow and at fast, ns). The six legs are the
six cycles from the request to the packer register:

.. list-table::
   :header-rows: 1

   * - Leg (cycle)
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - 1 request
     - 2.447 / 2.789 / 1.059
     - 3.490 / 2.116 / 0.905
     - 4.317 / 1.552 / 0.620
     - 4.573 / 1.421 / 0.458
   * - 2 bank address
     - 3.499 / 0.415 / 0.078
     - 3.499 / 0.415 / 0.078
     - 3.499 / 0.415 / 0.078
     - 3.499 / 0.415 / 0.078
   * - 3 bank read
     - 0.909 / 6.063 / 2.201
     - 0.909 / 6.063 / 2.201
     - 0.909 / 6.063 / 2.201
     - 0.909 / 6.063 / 2.201
   * - 4 read select
     - 3.860 / 1.221 / 0.406
     - 3.860 / 1.221 / 0.406
     - 3.860 / 1.221 / 0.406
     - 3.860 / 1.221 / 0.406
   * - 5 return
     - 3.620 / 0.746 / 0.195
     - 2.519 / 0.634 / 0.108
     - 3.598 / 0.733 / 0.120
     - 5.499 / 1.012 / 0.380
   * - 6 packer
     - 2.312 / 2.281 / 0.889
     - 3.304 / 2.236 / 0.845
     - 4.110 / 1.975 / 0.698
     - 5.309 / 0.618 / 0.190

Stage times
-----------

From the files' times, 7 threads, with the partition's sign-off beside the
top's flow: the partition's flow 21 minutes (detailed routing 13), the top's
flow 1 h 49 min (global routing 4, detailed routing 15, ECO 48, the two
antenna passes with their decks and ECO rounds 38), the top's sign-off
20 minutes and the own checks about 25 after the top's GDS.
