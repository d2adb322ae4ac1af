r33: release 1.0, make signoff in one piece from a fresh clone of 1a604ca
=========================================================================

``make -j2 -k signoff NUM_CORES=7 SIGNOFF_THREADS=3`` in a fresh clone of
1a604ca on an empty build. It ran from 06:20 to 09:02 (2 h 42 min) and ended
with exit status 0. Then, on the same build, ``signoff run
signoff/zsd_part.toml --release`` and ``signoff run signoff/zsd_top.toml
--release``, each with an ``--out`` of its own::

   SIGNOFF PASS zsd_part: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS zsd_top: 32 passed; not applicable: frozen, faults

1a604ca differs from r32's commit in the partitions' clock trims (a
``sg13g2_buf_4`` driver may be chosen), the flat reference fault case, and the
top's figures recorded from r32. Up to the ECO's third round r33 reads the same
figures as the test build t33 (r32's database from ``13_eco`` on, with the same
trims), which had shown the flat windows passing before r33 reached them.

Sign-off (the command's last lines)
-----------------------------------

::

   zsd_part:
   PASS  goals        1 of 1 items passed
   PASS  record       15 of 15 items passed
   SIGNOFF PASS zsd_part: 31 passed; not applicable: frozen, levels, faults

   zsd_top:
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS zsd_top: 32 passed; not applicable: frozen, faults

``record`` passes at the top against the figures recorded from r32: the trims
moved none of them by 2%. No pending list exists.

Own checks: ``own-checks: all 17 passed`` (floorplan and scan targets of both
levels with their fault case, scan shift of both final netlists and its fault
case, the four-state reset simulation and its fault case, flat timing and its
three fault cases, TopMetal2 spacing and its fault case, the hand-off writers'
fault cases, the strict antenna deck on both levels and its fault case).

Top figures
-----------

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r32
     - r33
   * - setup, slow (worst path)
     - +0.126 ns
     - +0.109 ns (``u_part0/scan_out[1]`` to ``scan_out[1]``)
   * - setup, slow, worst path into a register
     - +0.195 ns
     - +0.299 ns (``trig_valid`` to ``u_trig_unit.event_count[18]``)
   * - hold, fast
     - +0.067 ns
     - +0.065 ns (``ahb_hwdata[6]`` to ``u_reg_bridge.held_wdata[6]``)
   * - placed cells (standard cells and diodes)
     - 11,085
     - 11,076 (8,721 at placement)
   * - cell area
     - 213,379 um2
     - 213,266 um2
   * - wire length
     - 2.337 m
     - 2.334 m
   * - power (estimate, typical SRAM model)
     - 114.6 mW
     - 114.6 mW (clock 9.29 mW)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.395%, 0.177%
     - 0.391% (4.69 mV), 0.177% (2.13 mV)
   * - ``core_clk`` mean at the registers, slow; port skew
     - 5.150 ns; 0.101 ns
     - 5.261 ns; 0.105 ns (105 port registers)
   * - ``scan_clk`` port skew, slow
     - 0.285 ns
     - 0.273 ns over 1,676 registers (limit 1.2 ns)

The partition's figures are those recorded since r25 (setup +0.140 ns, hold
+0.037 ns, 26,169 placed cells, 609,156 um2, 23.51 mW).

The top's setup goal of +0.1 ns holds with +0.009 ns to spare, on a
partition output through the top to ``scan_out[1]`` in ``func`` (4.2 ns
budget). The band pointer path into the packer, r27's worst, is no longer
among the worst.

Flat timing
-----------

``make flat-timing`` on r33's final netlists and SPEF of both levels passes in
every mode:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
     - Window, slow (limit)
   * - ``func``
     - +0.075 ns
     - +0.120 ns
     - +0.037 ns
     - port 0.916 ns (1.0)
   * - ``bist``
     - +0.075 ns
     - +0.120 ns
     - +0.037 ns
     - port 0.916 ns (1.0)
   * - ``shift``
     - +6.440 ns
     - +0.120 ns
     - +0.037 ns
     - shift 0.927 ns (1.2)

Port windows at slow by partition: 0.910, 0.835, 0.740 and 0.666 ns (r32:
0.897, 0.997, 0.984, 0.702; across all four 1.030 ns). The worst flat setup
path is the one that sign-off's top reads at +0.109 ns, ``u_part0``'s
``scan_out[1]`` to the port, here through the partition's netlist.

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
     - 2.427 / 2.761 / 1.053
     - 3.715 / 1.939 / 0.861
     - 4.520 / 1.324 / 0.523
     - 4.571 / 1.347 / 0.469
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
     - 3.662 / 0.740 / 0.204
     - 3.368 / 0.658 / 0.107
     - 3.379 / 0.913 / 0.195
     - 5.481 / 1.044 / 0.366
   * - 6 packer
     - 2.212 / 2.288 / 0.888
     - 3.345 / 2.317 / 0.877
     - 4.102 / 1.962 / 0.715
     - 5.318 / 0.633 / 0.193

Hand-off views
--------------

``make handoff`` wrote the views of both levels; their manifests, with sizes
and sha256 sums, are in ``runs/r33_manifest.txt``.

Stage times
-----------

From the files' times, 7 threads, with the partition's sign-off, CI in a
fresh clone and the test build t33 beside it for parts of the run: the
partition's flow 18 minutes, the top's flow 1 h 47 min (detailed routing
done at 06:59, ECO at 07:47, GDS at 08:26), the top's sign-off and the own
checks about 35 minutes after the GDS.
