r19 to r21: the stepped strip from a fresh clone, and clock trims sized on the extracted wires
============================================================================================

Two open items of r16b were taken up again: the top's placed utilization and the
flat clock windows (port 1.272 ns against 1.0 ns, shift 1.866 ns against 1.2 ns
at slow).

- r19: ``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` in a fresh clone of
  dda8321, which is the stepped strip of bee6b72 with up to four rounds of
  antenna diodes at each step (r17a had stopped at two with one net over). It
  ran in one piece in 174 minutes.
- r20: a trial of the clock trims below, built at 6 threads in a copy of r18's
  checkout, on r18's partition (SIGNOFF PASS, the netlist of r16). The top was
  built from synthesis with the flow of the trial branch. The tree stage and
  the ECO stage were run again as the scripts changed, as listed below, so
  r20a and r20b share everything up to the routed database.
- r21: ``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` in a fresh clone of
  the merged flow (f794c8a), in one piece, 177 minutes.

r19: the stepped strip alone
----------------------------

The partition was signed off again (SIGNOFF PASS, 28 checks). The top placed at
49.1% of its 345,876 um2 region (floorplan check: pass), routed without
overflow, and its ECO stage needed no antenna round after the last one.
``signoff run signoff/zsd_top.toml`` ended in SIGNOFF OPEN: 29 checks passed,
``antenna``, DRC and LVS among them, and ``electrical`` open on its ``tool:``
row. Under that row sign-off also listed a real miss, read from the report:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_ptr_band0.q[3]$_DFF_P_/Q 302.8 fF (at most 300)

The same pin is over in ``bist`` and ``shift``, and the flow's final report
lists it at its limit. The own
checks passed except flat timing, which failed on both windows (port 1.164 ns,
shift 1.916 ns, slow). Figures: setup +0.218 ns, hold +0.030 ns, 215,630 um2 of
cells, 2.319 m of wire, 115.25 mW.

Clock trims
-----------

In r16b to r18 the tree stage set the partitions' lead and the shift balance on
estimated wires, and the extraction moved them by 0.5 to 0.8 ns. Correcting them
in the ECO stage with new cells (r17b, r18) left the new nets without
extraction until the next round, so each correction landed up to 0.26 ns off.
The trims change masters only, so every net keeps its extraction and each
reading in the ECO stage is exact:

- The tree stage puts a pair of cells in front of each partition's ``clk`` (a
  ``sg13g2_dlygate4sd1_1`` and a ``sg13g2_buf_8`` driving the pin), then the
  lead chain at the root of the top's register tree for a lead of 0.5 ns.
- The ECO stage's first two rounds try each rung of the delay ladder for the
  lead chain and each pair of masters for every partition, and keep the set in
  which the partition farthest from 0.5 ns comes nearest to it. The shift chain
  at ``u_fab_clk_mux`` is stepped along the same ladder.
- The clock wire estimate is r16b's extracted value (``CLOCK_WIRE_RC``).
- A partition output that misses setup with over 0.5 ns of slew gets a
  ``sg13g2_buf_8`` at its pin in the ECO stage (r20b).

Two repeater trials at placement were taken out again. A repeater at each of
the 304 partition outputs whose nearest load lay over 100 um away left five
cells that global route's legalization could not place. Limited to the 24 scan
outputs, it took the output hold to -0.549 ns (``scan_out[22]``) and global
route's hold repair stopped on ``GRT-0232`` (congestion).

r20: what the trims did
-----------------------

The tree stage read the lead at 0.016 ns and one ``sg13g2_dlygate4sd3_1`` took
it to 0.700 ns on the estimate. The extraction at the first ECO round read it at
0.845 to 1.106 ns. The pairs alone could not come down to 0.5 ns (0.453 to
0.725 ns, with every delay cell at the top of the ladder), so the lead chain is
sized with them:

::

   eco round 1: partition clocks: chain sg13g2_buf_8, leads 0.506 0.443 0.501 0.446 ns
   eco round 1: partition clocks: chain sg13g2_dlygate4sd1_1, leads 0.549 0.640 0.567 0.471 ns
   eco round 1: partition clocks: chain sg13g2_dlygate4sd2_1, leads 0.629 0.420 0.648 0.540 ns
   eco round 1: partition clocks: chain sg13g2_dlygate4sd3_1, leads 0.629 0.725 0.651 0.453 ns

The second round's extraction, after the nets of the changed cells had been
routed again, read 0.414 to 0.508 ns in r20b (0.449 to 0.513 ns in r20a). The fabric tree's lag in shift went from
0.889 to 0.062 ns in five steps and to 0.045 ns in the second round.

In r20a ``u_part0/scan_out[1]`` missed setup at its port by 0.158 ns: it drove
0.234 pF to a repeater 670 um away with 1.47 ns of slew. r20b ran the ECO stage
again from the same routed database with the output buffers, which went to six
scan outputs in the first round.

.. list-table::
   :header-rows: 1

   * - Figure (slow unless noted)
     - r16b
     - r19
     - r20a
     - r20b
   * - Setup and hold, sign-off
     - +0.065, +0.050
     - +0.218, +0.030
     - not run (flow's report: -0.158, +0.049 at fast)
     - +0.260, +0.048
   * - Flat port window (limit 1.0 ns)
     - 1.272
     - 1.164
     - 0.971
     - 0.958
   * - Flat shift window (limit 1.2 ns)
     - 1.866
     - 1.916
     - 1.003
     - 0.991
   * - Flat setup
     - +0.065
     - +0.062
     - -0.176
     - +0.173

``signoff run signoff/zsd_top.toml -j 6 --record`` on r20b ended in SIGNOFF
OPEN: 28 checks passed (DRC, LVS, ``antenna``, ``slack`` with setup +0.260 ns
and hold +0.048 ns, gate-level simulation, equivalence and mutants among them),
``electrical`` open on its ``tool:`` row alone, and ``record`` not applicable
since the run wrote the figures (215,919 um2 of cells, 2.432 m of wire,
115.87 mW). The flow's own final report counts antenna diodes as fanout and
lists ``eco_drive_1_510741`` with 11 loads, 8 of them diodes; sign-off notes
that it counts diodes as capacitance and not as fanout. Flat timing passed in
every mode and corner, and so did the own checks run on r20b one by one: the
floorplan check (49.1%), port buffers, the scan shift on the top's final
netlist, the four-state simulation, the TopMetal2 spacing and the fault cases
of all of these and of flat timing. The hand-off views were not built.

r21
---

r21 built both levels from the sources in one piece and gave r20b's figures
again: the same top netlist (identical file), the same ECO log lines, setup
+0.260 ns and hold +0.048 ns in sign-off, port window 0.958 ns and shift window
0.991 ns. The partition signed off (SIGNOFF PASS, 28 checks), ``own-checks``
reported ``all 17 passed``, and the hand-off views were built. The top's sign-off
passed 28 checks, with ``electrical`` open on its ``tool:`` row alone, and ended
in SIGNOFF FAIL on ``record``:

::

   fail setup_slack_ns: 0.25966, recorded as 0.065277 (within 0.167)
   fail wire_length_um: 2.4319e+06, recorded as 2.3257e+06 (within 4.65e+04)

f794c8a still held r16b's figures, which r20b's record replaced in 2af5318.
With that file, ``signoff run signoff/zsd_top.toml --only
size,placement,routing,power,slack,bench,exceptions,sdc,constrained,record`` on
r21's layout passed all ten, ``record`` among them (15 of 15 items). r21's
layout is the adopted one.
