r15 and r16: port budget references on extracted wires, a false overflow, make signoff in one piece
=====================================================================================================

Two builds ran side by side at 8 threads with ``make -j2 signoff NUM_CORES=8``:

- r15, a fresh clone of 7295f9f, continued in the same clone at 1e52557 and
  0091e00 from the stage that each commit changed;
- r16, a fresh clone of 1e52557 with an empty ``build/``, in one piece, then
  continued in the same clone at c26ad79 from the top's routed database (r16b,
  the layout adopted).

The two are the same build up to the top's ECO stage: the partition came out
with the same figures in both, and the top's ECO rounds read the same slack
to the picosecond.

Shift misses of r14b: the reference register
--------------------------------------------

r14b's top missed in ``shift`` at slow by -0.011 ns of removal at
``core_rst_n`` and -0.017 ns of hold at ``ahb_hready``, while the flow's own
report read +0.088 ns there. A probe on the r14b layout in the flow's session
found the cause: the SDC picks the register whose clock arrival is nearest the
mean when it is read, and the flow read it before any wire was loaded. It took
``u_reg_bridge.held_rdata[2]`` (4.92 ns at slow), where sign-off, which reads
the SDC with the extraction in place, took ``u_out_stage.word_slot[0][7]``
(4.82 ns). The tester's budgets of the flow then counted from a clock 0.10 ns
later than sign-off's.

Fix (7295f9f):

- the ECO stage extracts its input database before its session opens and reads
  that extraction before the SDC (``EARLY_SPEF`` in ``open.tcl``); the final
  timing summary comes from a session that does the same;
- the top's flow constraints count the tester's budgets from a register of their
  own per direction: inputs from the latest register that arrives no later than
  sign-off's reference at any loaded corner, outputs from the earliest that
  arrives no earlier (``tester_reference`` in ``constraints/zsd_top.sdc``),
  since sign-off takes a separate reference at each corner and the flow loads
  the slow and the fast corner together.

Read that way on the r14b layout, the flow saw -0.02 ns at ``core_rst_n`` and
-0.03 ns at ``ahb_hready``. One ECO round on r14b's final database (a trial in
a separate folder, 4 threads) found 19 hold endpoints, inserted 11 hold
buffers and changed 24 cells; ``signoff run --only slack,antenna,electrical``
on it passed every slack item (setup +0.198 ns, hold +0.041 ns) and antennas,
and left ``electrical`` open on its ``tool:`` row only.

Top utilization: strip rows
---------------------------

The top's placed utilization is 45.4% against the planned 50% (its own
floorplan check allows 3 points). The band strip holds 37,800 um2 of cells in
137,500 um2 of rows (27%), the column 132,000 um2 in 217,700 um2, so the strip
is where rows can go. Trials at 4 threads from the r14 partition:

.. list-table::
   :header-rows: 1

   * - Strip rows
     - Placed utilization
     - Result
   * - 8 (flow)
     - 45.4%
     - routes
   * - 7
     - 
     - the tree's legalization failed on one buffer, ``clkbuf_2_1_1``, which
       the tree builder put at (4,956, 1,130) um, over ``u_part3`` and more
       than 100 rows and 500 sites from any row
   * - 6
     - 49.5%
     - 22 tree buffers failed legalization the same way; with a displacement
       limit of 4,000 by 300 for the tree's two legalizations it went on, and
       stopped at global route, where ``repair_design``'s repeaters over the
       partitions could not be legalized either (10 cells)

Each removed row leaves the buffers that the tree builder and the repair put
over the partitions further from a row than the legalizer searches. Closing the
item needs either those buffers kept near rows or the legalizer's reach raised
in every stage of the top; neither was tried in a full build. The item stays
open at 45.4%.

r15: global route stopped on a false overflow
---------------------------------------------

r15's partition was built and signed off (SIGNOFF PASS, 28 checks, with the
same figures as r14: 19,926 cells after synthesis, setup +0.140 ns, hold
+0.037 ns, 23.509 mW). The top stopped in stage ``12_global_route``:

::

   [ERROR GRT-0116] Global routing finished with congestion.

The full global route before had no overflow (27.3% of the resources). The
failure came from the incremental route that closes the fanout repair after
the antenna diodes, which inserted 93 buffers in 85 nets. Allowed to finish, it
reported 65,523 overflows on one Metal4 edge and 131,046 in all, with Metal4's
demand 144,000 higher than just before: a count run below zero, not
congestion. Routed again from scratch, the same database had no overflow
(28.6% of the resources, 2.595 m) and 152 antenna nets.

Fix (1e52557): when that incremental route fails, every net is routed again and
the antennas are repaired in the same pass. The partition, whose incremental
route passes, takes the same path as before.

r15a: the top at 1e52557
------------------------

The build went on in the same clone from the top's global route; the changed
script's new branch runs only where the incremental route fails, so the
partition's stages were kept (the script's date was set back). The partition's
sign-off ran again with the same verdict.

.. list-table::
   :header-rows: 1

   * - Stage (flow report, slow corner with sign-off's RC factor)
     - Setup at slow
     - Hold at slow
     - Hold at fast
   * - global route, after the antenna repair
     - -0.156 ns
     - -0.019 ns
     - -0.311 ns
   * - extracted, before the ECO
     - -0.002 ns
     - +0.079 ns
     - -0.018 ns
   * - after the first ECO round (second extraction)
     - +0.062 ns
     - +0.104 ns
     - +0.045 ns
   * - final
     - +0.162 ns
     - +0.120 ns
     - +0.054 ns

Detailed routing took 1,016 s and left no antenna miss; the ECO stage took
2,836 s (first round: 2 capture clocks delayed, 4 drivers taken one size up,
203 cells changed, 381 nets routed again; second round: 50 cells, 55 nets).
The final report still listed two slew misses and one fanout of 11 at a
``load_slew`` buffer (antenna diodes among its loads).

``signoff run signoff/zsd_top.toml``: SIGNOFF FAIL, 27 checks passed.

- ``slack`` passed all 63 items: setup +0.162 ns, hold +0.060 ns; the shift
  misses of r14b are gone;
- ``antenna`` failed on one net, ``part_cfg_wdata[119]`` on Metal3 at
  ``wire8626/A``, ratio 205.09 against 200. The ECO's last round had taken 5
  nets to 1 in its two rounds of diodes and stopped at ``ANTENNA_ROUNDS``;
  OpenROAD's own ``check_antennas`` on the final database reads the same miss;
- ``electrical`` open: besides the ``tool:`` row for the ADC ports, two slew
  misses at slow in every mode, ``wire8170/A`` 2.541 ns and its driver
  ``_5321_/Y`` 2.539 ns against 2.507 ns. The driver is an ``sg13g2_o21ai_1``,
  which has no larger size, so the ECO's upsizing had left it. Since the pending
  row covers the whole check, sign-off shows these under OPEN;
- ``record`` failed on the wire length (2.327 m against r14b's 2.275 m).

Figures: 6,657 synthesized cells, 215,260 um2, 2.327 m of wire, 115.28 mW.

Own checks (``make own-checks``): everything passed but the top's floorplan
check (utilization 45.4%) and flat timing, which failed only on the clock
windows: port window 1.266 ns (``u_part1``) against 1.0 ns at slow in
``func`` and ``bist``, shift window 1.799 ns against 1.2 ns; setup and hold
met in every mode at both corners. ``make signoff`` stops at the failing own
check, so the hand-off views were not built in that run.

Fixes: 0c067f9 (a driver of a slew or load miss with no larger size gets an
``sg13g2_buf_4`` at its output; tried on r15a's final database, it took both
misses away) and 0091e00 (the last ECO round may take twice
``ANTENNA_ROUNDS`` rounds of diodes).

r15b: the top's ECO stage again at 0091e00
------------------------------------------

The same clone was moved to 0091e00 (0c067f9, the driver buffer, and 0091e00,
the doubled antenna limit of the last round) and ``make signoff`` ran again.
The changed ECO script takes new branches only in the top (``ECO_UPSIZE``;
the partition's stage stops in its first round with nothing to repair), so
the partition's stages were kept by setting the script's date back, and the
top's ``13_eco.odb`` was removed so that the top ran again from its routed
database.

- First round: as in r15a, and 6 drivers with no larger size got a buffer
  (210 cells changed, 389 nets routed again). Two rounds of diodes took 46
  antenna nets to 2.
- Second round: the extraction read setup +0.088 ns, hold +0.080 ns at slow and
  +0.040 ns at fast, and no slew or load miss, so the round stopped before any
  change. The doubled antenna limit of its routing never ran, and the two nets
  stayed. The stage took 3,378 s.
- Final report: setup +0.088 ns, hold +0.080 ns at slow and +0.040 ns at fast,
  10,848 cells, 215,161 um2.

``signoff run signoff/zsd_top.toml``: SIGNOFF FAIL, 27 checks passed.

- ``slack`` passed all 63 items: setup +0.088 ns, hold +0.049 ns;
- ``electrical`` open only on its ``tool:`` row (27 of 28 items): every slew,
  load and fanout passes;
- ``antenna`` failed on two nets on Metal3: ``part_cfg_wdata[121]`` at
  ``wire8624/A`` (212.06) and ``part_wr_ptr[32]`` at ``hold9967/A`` (391.55),
  against 200;
- ``record`` failed on the changed layout and was renewed with ``--record``.

Figures: 6,657 synthesized cells, 215,160 um2, 2.326 m of wire, 115.26 mW.

Own checks: as in r15a, only the top's floorplan check (45.4%) and the flat
clock windows fail (port 1.274 ns, shift 1.866 ns at slow); flat setup is
+0.088 ns at slow and hold +0.037 ns at fast, in every mode. The hand-off views
were built afterwards with ``make handoff`` in the same clone.

Fix (c26ad79): the antennas that the last routed round leaves are repaired
after the rounds, in up to ``ANTENNA_ROUNDS`` more rounds of diodes, in place
of the doubled limit.

r16b: the top's ECO stage again at c26ad79, in r16's clone
-----------------------------------------------------------

r16's clone was moved to c26ad79 and ``make -j2 signoff NUM_CORES=8
SIGNOFF_THREADS=4`` ran again (81 minutes), with the ECO script's date set back
so that the partition's stages were kept (its stage stops in its first round
with nothing to repair and has no antenna miss, so it takes none of the new
branches) and the top's ``13_eco.odb`` removed. This is the layout adopted.

- The ECO's two rounds came out as in r15b (first round: 46 antenna nets to 2;
  second round: no miss, nothing changed). The new last pass took the 2 nets to
  0 in one round of diodes. The stage took 3,334 s.
- Final report: setup +0.065 ns, hold +0.071 ns at slow and +0.040 ns at fast,
  10,852 cells, 215,182 um2.

``signoff run signoff/zsd_top.toml`` on it:

::

   PASS  antenna      1 of 1 items passed, 27 s
   OPEN  electrical   27 of 28 items passed, 490 s
           fail port_buffers: 521 ports meet logic with no buffer or pad between [open: tool: ...]
   PASS  slack        63 of 63 items passed, 518 s
   FAIL  record       15 of 16 items passed, 0 s
   SIGNOFF FAIL zsd_top (not signed off): 28 passed; failed: record; open: electrical

``record`` compared against r14b's figures, which that commit still held, and
the figures were renewed with ``--record`` (size, placement, routing, power,
slack, bench, exceptions, sdc, constrained and record). Figures: 6,657
synthesized cells, 215,180 um2, 2.326 m of wire, 115.26 mW, setup +0.0653 ns,
hold +0.0495 ns. The partition's sign-off in the same run: SIGNOFF PASS, 28
checks, same figures.

A whole ``signoff run signoff/zsd_top.toml -j 8`` on the same layout at
2e86d1a, with the renewed figures:

::

   OPEN  electrical   27 of 28 items passed, 126 s
   SIGNOFF OPEN zsd_top (not signed off): 29 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults

Own checks: the top's floorplan check (utilization 45.4%) and flat timing's
clock windows fail (port 1.272 ns, shift 1.866 ns at slow); flat setup is
+0.065 ns at slow, and hold +0.075 ns at slow in ``shift`` and +0.037 ns at
fast, in every mode. Every other own check and fault case passes. The hand-off
views of both levels were built in this run, ahead of the own checks.

r16: make signoff in one piece
------------------------------

``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` in a fresh clone of
1e52557 with an empty ``build/`` ran from 23:36 to 01:49 UTC (133 minutes),
beside r15's runs on the same machine. It built the partition from synthesis
to GDS and views, signed it off (SIGNOFF PASS, 28 checks), built the top from
synthesis to GDS (the global route took the new path: the incremental route
failed and every net was routed again), ran the top's sign-off and the own
checks, and stopped with make's error at the own checks (the top's floorplan
check and flat timing failed, as in r15a); the hand-off views were therefore
not built (4e931c0 now builds them first).

Every figure of r16 equals r15a's: the ECO rounds read the same slack, and
sign-off gave the same verdict (27 passed; ``antenna`` and ``record`` failed;
``electrical`` open on the same two slew misses and the ``tool:`` row), with
the same figures (setup +0.1621 ns, hold +0.0598 ns, 215,260 um2, 2.3267 m,
115.28 mW). The flow repeats exactly at a fixed thread count here.
