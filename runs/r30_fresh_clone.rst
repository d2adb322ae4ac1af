r30: make signoff in one piece on the ADC strip floorplan
=========================================================

``make -j2 -k signoff NUM_CORES=8 SIGNOFF_THREADS=3`` in a fresh clone of
a2e8194 (flow inputs of 10566f4), in a build folder of its own. It ran from
23:28 to 02:29 (3 h 1 min) and ended with exit status 2.

It is the first build of the ADC strip floorplan in one piece. r29 had
stopped at the top's global route (GRT-0232), and the test build of r28 had
found the strip's supply cut off from the grid. Both fixes (7e94381, 10566f4)
are in.

Results
-------

- ``zsd_part``: SIGNOFF PASS, 30 checks (``rebuilt`` now among them, with the
  partition's pin-order table). The partition is the same byte for byte as
  r25's and r29's (``final.def`` and ``final.v`` compared with ``cmp``).
- ``zsd_top``: SIGNOFF FAIL, 30 checks passing, ``record`` failing::

     PASS  grid         7 of 7 items passed
     PASS  electrical   28 of 28 items passed
     PASS  slack        63 of 63 items passed
     PASS  lvs          12 of 12 items passed
     PASS  power        5 of 5 items passed
     FAIL  record       15 of 16 items passed
           fail cell_area_um2: 2.2402e+05, recorded as 2.1492e+05 (within 4.3e+03)
     SIGNOFF FAIL zsd_top (not signed off): 30 passed; failed: record; not applicable: lock, frozen, faults

  ``grid``, ``lvs`` and ``ir`` now pass: the strip's supply is joined to the
  grid (static IR drop 0.18% of VDD, 2.18 mV, limit 1%). ``record`` fails on
  the top's cell area, 4.2% over r27's recorded figure, from the 520 strip
  buffers and the rebuilt top's repair. The top's figures are the same as
  those of r28's test build: setup +0.169 ns at slow, hold +0.023 ns at fast,
  11,689 placed cells, 224,019 um2 of cells, 117.3 mW (estimate, typical SRAM
  power model).
- Own checks: every one passes except ``flat-timing``, which fails the shift
  window as in r28::

     FLAT FAIL: shift_window of all is 1.608 ns, over 1.2 ns, in zsd_top shift slow
     (u_part2/u_cm_sub.common_mode[3]$_DFF_P_/CLK to queue_rdata[0]$_DFF_P_/CLK)

  Flat timing passes setup (+0.169 ns) and hold (+0.120 ns at slow,
  +0.023 ns at fast) in ``func``, ``bist`` and ``shift``, with a port window
  of 0.997 ns at slow (limit 1.0 ns). In ``shift`` the core tree's scan
  registers have a mean clock arrival of 4.656 ns at slow and the fabric
  tree's 5.109 ns.

Stage times (``/usr/bin/time``, 8 threads, two builds side by side for most
of the top's run): the partition's detailed routing 21 minutes; the top's
global routing 7, detailed routing 24, ECO 30 and strict antenna stage 19
minutes.

The shift window has the cause that r28 gave: the tree builder's H-tree over
the top's L hangs the column's leaves, the SRAM read registers among them, on
branch points in the band. 054ca03 rebuilds the register tree's upper levels
as a column and a band subtree; r31 is the build of it.
