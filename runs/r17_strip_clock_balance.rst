r17 and r18: a stepped band strip, and the clocks balanced on the extracted wires
================================================================================

Two open items of r16b were taken up: the top's placed utilization (45.4%
against 50% +/- 3 points) and the flat clock windows (port 1.272 ns against
1.0 ns, shift 1.866 ns against 1.2 ns, at slow).

- r17a: the stepped strip (bee6b72) on r16's partition, in a copy of r16's
  checkout whose flow, constraint, RTL and sign-off files equal bee6b72's: the
  top from synthesis to GDS at 6 threads, then the top's sign-off and its own
  checks. Its ECO stage was started once, stopped in its first round, and run
  again from the same routed database. The strip was taken out again (1f45b93)
  on its antenna miss (below), and r16b's layout stays adopted.
- r17b: the stepped strip and the clock balance (0c153bd, with the lead at
  0.3 ns), the same way, to the final database and flat timing. Its tree stage
  balanced the partition pins with an earlier form of the loop (a cell at every
  early pin at once, tolerance 0.05 ns), and its ECO stage ran two rounds.
- r18: ``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` in a fresh clone of
  0c153bd, pulled to 6f9ce31 (the lead at 0.5 ns, three ECO rounds, which
  change only the top's config.mk and documents) while its partition was being
  routed and before any top stage began. The clock balance was taken out again
  (60a79e5) on r18's ECO figures below.

Utilization: why the strip held 45.4%
-------------------------------------

r16b's cells in the band strip, in 100 um bins along it (eight rows, 30.2 um):
under ``u_part0`` and ``u_part1`` (x from 1,138 to 3,000 um) the bins held 1%
to 29% and one 56%, 7,800 um2 in all; from 3,000 um on, where the band
registers of all four partitions stand, most bins held 78% to 100%. The earlier
trials took rows off the whole strip (r15), and cells of the tree and of the
repair beside the band registers could then not be legalized; in the six-row
trial the ten cells that global route's legalization failed on stood at x =
4,115 to 4,252 um in the strip, where 200 um bins were 95% to 98% full.

In bee6b72 the strip is three rows high left of ``u_part2``'s halo
(``STRIP_NARROW_ROWS``, ``STRIP_STEP_PART``) and eight rows right of it, and the
band channel's blockage reaches up to the narrow part.

.. list-table::
   :header-rows: 1

   * - Run
     - Region
     - Placed utilization
     - Global route
   * - r16 (eight rows along the strip)
     - about 373,700 um2
     - 45.4%
     - no overflow; setup -0.156 ns and hold -0.311 ns at fast after repair
   * - r17a (stepped)
     - 345,900 um2
     - 49.1% (floorplan check: 39 passed, 0 failed)
     - no overflow, 2,514 mm of wire; setup +0.245 ns, hold -0.228 ns (slow)
       and -0.123 ns (fast) after the antenna repair; the tree's and global
       route's legalizations placed every cell

In r17b's final layout the narrow strip's 100 um bins held 2% to 77% of
their three rows.

r17a went on with r16b's clocks: two ECO rounds (the second started at setup
-0.050 ns, hold +0.046 ns at fast), and the last antenna pass, whose two rounds
took the antenna nets from 1 to 3 to 1. Final report: setup +0.083 ns, hold
+0.032 ns at slow and +0.015 ns at fast. ``signoff run signoff/zsd_top.toml -j 8
--record`` in that checkout ended in SIGNOFF FAIL: 27 checks passed, DRC
(0), LVS, ``slack`` (setup +0.083 ns, hold +0.026 ns), gate-level simulation,
equivalence, mutants and IR among them; ``antenna`` failed on
``part_cfg_rdata[65]`` (Metal3 at ``hold9894/A``, ratio 377.5 against 200); and
``electrical`` was open on its ``tool:`` row alone. Its figures: 215,570 um2 of
cells, 2.319 m of wire, 115.24 mW. The own checks run on it passed (the
floorplan check with its placed utilization of 49.1%, port buffers, scan shift,
the four-state simulation, the TopMetal2 spacing, each with its fault case, and
the hand-off views were built) but flat timing, which failed on the port window,
1.176 ns at slow, as with r16b's clocks before.

Since sign-off's ``antenna`` failed on r17a and passed on r16b, and no run of
the strip with more antenna rounds was made, the strip was taken out of main
again (1f45b93).

Flat windows: where the time went
---------------------------------

Probes on r16b's databases (OpenROAD, the flow's own SDC, ``scan_clk`` and
``core_clk`` at slow):

- The tree stage balanced the partitions' clk pins, the lead and the shift
  trees on placement estimates. Against the extraction the estimate put the
  partition pins 0.6 to 0.8 ns late at slow (``u_part0`` 3.195 ns at the tree,
  2.429 ns extracted; ``u_part3`` 3.140 and 2.565 ns), and the top's core
  registers 0.5 ns late (5.539 and 5.028 ns).
- The last net to ``u_part0/clk`` read 1.103 ns of slew and 0.576 ns of delay
  on the estimate and 0.394 and 0.166 ns extracted. The platform's clock wire
  estimate is 2.49 ohm and 0.145 fF a micron; r16b's 175 clock nets extract to
  59.9 kohm and 9.5 pF (typical) over 89.9 mm, 0.67 ohm and 0.106 fF a micron.
- In shift the fabric tree was balanced to the core tree within 0.061 ns at the
  tree; extracted, the core registers' mean was 5.241 ns and the fabric's
  6.054 ns: 0.81 ns apart, since the core tree shrank and the fabric tree's
  delay cells did not.
- In flat timing the partitions' registers led the top's port registers by
  0.52 to 0.85 ns instead of 0.6 ns.

Changes (0c153bd, 6f9ce31): the top's clock wires are estimated at r16b's
extracted values (``CLOCK_WIRE_RC``); the tree stage balances the partition
pins (``PARTITION_BALANCE``, one buffer at a time at the earliest pin); and the
ECO stage measures the three on the extracted wires in its first two rounds and
corrects them to within 0.1 ns (``ECO_BALANCE_ROUNDS``, ``ECO_BALANCE_TOLERANCE``).
The lead went from 0.6 to 0.3 ns and, after r17b, to 0.5 ns, and the ECO stage
to three rounds.

r17b
----

With the calibrated clock wires the tree still read the partition pins 0.37 ns
apart (3.037, 2.666, 2.696 and 3.031 ns); after balancing, 2.97 to 3.00 ns.
Extracted, at the first ECO round, they were 2.454, 2.771, 2.804 and 2.549 ns:
the estimate was still off by up to 0.5 ns and 0.35 ns apart. The first round
then put six buffers at early pins (2.715 to 2.788 ns) and measured the lead at
0.631 ns against 0.3 ns.

Two faults of the first ECO version were seen here and fixed before r18. With
a cell at every early pin at once, the pins overtook each other by a buffer's
delay in turn and the loop stopped at 21 cells; it now delays the earliest pin
only. A ``sg13g2_dlygate4sd1_1`` that drove a partition's clk pin itself moved
the lead from 0.631 to -0.350 ns; a delay cell now always has a
``sg13g2_buf_8`` after it to drive the pin, and the same step then took the
lead to 0.306 ns. In shift one step of the chain took the fabric's lag to
-0.087 ns.

.. list-table::
   :header-rows: 1

   * - r17b
     - Figure
   * - Final, flow report
     - setup -0.274 ns at slow (``u_part0/scan_out[1]`` to its port), hold
       -0.037 ns at fast (``adc_data`` into ``u_part1``)
   * - Beats' hold at fast, ``func`` constraints as in sign-off
     - +0.069 to +0.098 ns
   * - ``scan_out[1]``
     - 0.912 ns in r16b, where ``u_part0`` led by 0.83 ns and its pin drove
       0.146 pF; -0.274 ns here with a lead of about 0.4 ns and 0.233 pF
   * - Flat port window, slow
     - 0.774 ns (``u_part0``), 0.652 to 0.699 ns for the others; 0.390 to
       0.417 ns at fast
   * - Flat shift window
     - 0.786 ns at slow (core mean 5.298 ns, fabric 5.611 ns), 0.423 ns at fast
   * - Flat setup and hold
     - setup -0.307 ns in ``func`` and ``bist`` at slow (``scan_out[1]``),
       +3.853 ns in ``shift``; hold +0.013 ns or more in every mode

Both windows came inside their limits for the first time, but with the lead at about 0.26 ns by
the ECO's measure the beats' hold and the ``scan_out`` paths lost what the lead
had given them. The lead is therefore 0.5 ns from 6f9ce31, which by r17b's
figures takes the port window of ``u_part0`` to about 1.0 ns, and a third ECO
round repairs what the clock edits of the first two leave.

r18
---

The partition was built and signed off again from the fresh clone: SIGNOFF
PASS, 28 checks. A first start of the same command in another fresh clone of
0c153bd had stopped 24 s in, at the partition's synthesis, with no message in
the log after Yosys finished; run by hand in that clone the same ORFS command
passed, and the clone was deleted and made anew for r18. The cause was not
found.

The top's tree stage read the lead at 0.042 ns and one delay cell took it to
0.727 ns. Its ECO stage then read, on the extracted wires:

.. list-table::
   :header-rows: 1

   * - Round
     - Start of round (flow)
     - Clock edits
   * - 1
     - setup -1.453 ns, hold -0.207 ns at fast
     - 5 buffers at early partition pins; the lead, over 1.0 ns (the loop took
       its largest cell, for an excess over 0.5 ns), taken to an estimated
       0.435 ns by a ``sg13g2_dlygate4sd3_1`` and a driver at every partition
       pin; the fabric's lag in shift to 0.113 ns in 3 steps
   * - 2
     - setup -0.492 ns, hold -0.078 ns at fast
     - 3 more buffers at partition pins; the lead then read 0.171 ns, 0.26 ns
       under the first round's estimate, and its chain,
       one ``sg13g2_dlygate4sd3_1`` already at the top of the ladder, could not
       raise it; fabric lag 0.097 ns
   * - 3
     - setup -0.505 ns (one endpoint), hold -0.070 ns
     - none; 4 cells changed

Before round 3, ``u_part0/scan_out[1]`` to its port read -0.512 ns of setup at
slow, and the beats' hold at fast read +0.026 ns (``u_part3``) with ``func``
constraints as in sign-off and -0.059 ns with the flow's. The new nets of the
first round's cells had no extraction until the second round; and the ECO stage
could lower the lead but not raise it once its chain was at the top of the
ladder.

r18's top went on to GDS, hand-off views, sign-off and the own checks. Its
final report read setup -0.509 ns and hold -0.053 ns at slow, -0.055 ns at fast.
``signoff run signoff/zsd_top.toml`` ended in SIGNOFF FAIL (27 passed; failed:
``slack``, ``record``; open: ``electrical`` on its ``tool:`` row). ``slack``
failed on four items: output setup -0.512 ns in ``func`` and ``bist`` at slow
(``u_part0/scan_out[1]`` to ``scan_out[1]``), and hold in ``shift`` at typical
(-0.052 ns, 14 endpoints) and fast (-0.071 ns, 19 endpoints), all on
``adc_data`` into ``u_part3``, whose budget in ``shift`` is the tester's. With
the stepped strip, DRC (0), LVS and ``antenna`` passed there. Flat timing failed
on the same setup (-0.548 ns) and beats' hold (-0.060 ns); its port window was
0.557 ns at slow. The run was stopped during flat timing's ``shift`` sessions,
once the top's sign-off had failed.

The lead that the beats' hold and the partitions' ``scan_out`` paths need (0.5
ns or more at slow) and the 1.0 ns port window leave little room, and the ECO's
corrections land up to 0.26 ns off. The top's clocks are therefore back to
r16b's (60a79e5) and the windows stay open; r17b is the evidence that balancing
on the extracted wires closes them where the lead allows. A next attempt needs
the ECO to raise the lead as well as lower it, the inserted cells' wires
estimated before the next extraction, and ``u_part0``'s ``scan_out`` pins
buffered at the pin, whose unbuffered scan flop drove 0.233 pF with 1.47 ns of
slew in r17b.
