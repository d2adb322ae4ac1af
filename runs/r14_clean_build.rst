r14: make signoff from a clean checkout
=======================================

``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=4`` ran in a fresh clone of
commit 3307be9 with an empty ``build/``. It carried the RTL change of bf0531d
(the simulation checks start after a clock edge in reset, for r13's gate-level
stop), every data port of the top with the tester's budget in the flow
constraints (as in r13), and the ECO settings of 3307be9 (four top rounds at
0.15 ns setup margin, useful skew in the first two, drivers of the slew and load
misses that ``repair_design`` leaves taken one size up).

Partition
---------

The partition was built from synthesis to GDS and its views, and
``signoff run signoff/zsd_part.toml`` ended in SIGNOFF PASS with 28 checks. A
second ``signoff run`` on the same layout, in the run below, gave the same
verdict and the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - cells after synthesis
     - 20,055
     - 19,926
   * - setup at slow (sign-off)
     - +0.008 ns
     - +0.140 ns
   * - hold (sign-off)
     - +0.055 ns
     - +0.037 ns
   * - cell area
     - 607,468 um2
     - 609,160 um2
   * - wire length
     - 1.657 m
     - 1.690 m
   * - power
     - 23.795 mW
     - 23.509 mW

The extracted routed database met setup and hold before the ECO stage (setup
+0.139 ns, hold +0.021 ns at fast in the flow's report), so its first round
stopped with nothing to repair.

The cell count fell from 20,055 to 19,926 because of bf0531d, which put the
simulation checks of ``bank_port``, ``event_fifo``, ``flow_control`` and
``beat_in`` inside ``ifndef SYNTHESIS``. Yosys defines ``SYNTHESIS``, so until
then the ``assert`` blocks were elaborated into ``$check`` cells (six of them),
and the ORFS script removes those (``chformal -remove``) only after the coarse
passes, in which their logic took part. The function is the same, which
sign-off's equivalence check shows at each level. The note above that both
commits elaborate to the same cells was wrong: read with ``proc; flatten``,
dc99b81's sources give 2,063 cells with the six checks and bef1bbc's give 2,022.
Partition synthesis alone, run again on 2026-12-26 with today's tools (Yosys
0.69+post), in clean clones:

.. list-table::
   :header-rows: 1

   * - Sources
     - Cells after synthesis (SRAMs not counted)
   * - dc99b81 (r11)
     - 20,055
   * - bef1bbc
     - 19,926
   * - bef1bbc with dc99b81's ``bank_port``, ``event_fifo`` and ``flow_control``
     - 20,055
   * - the same with one of the three files only
     - 19,864 to 19,960

The tools and the flow settings are not involved: the partition's synthesis
settings and SDC are the same at both commits, and each commit gives its own
recorded count on today's tools.

Top, first attempt: global route did not converge
-------------------------------------------------

The top stopped at global route: 115,085 overflows after 50 iterations and
4,000 s, with Metal3 at 89% of its resources and 5.9 m of wire. Read by region,
the overflow sat in the column under ``u_out_buf`` (x 5,250 to 5,690 um, y 0 to
450 um), mostly on vertical edges, and spread thinly over ``u_part3``.

The placement explained it. Timing-driven global placement kept the buffers of
its own ``repair_design`` (``keep resizer changes at: 1`` in its log): 20,877
um2, 15% more cell area than synthesis gave it, before stage ``9_repair``
buffered the same long nets again (705 more buffers). The clock tree stage then
inserted 724 hold buffers, and the column logic reached 60 to 100% of its rows.
The longest global routes were buffered nets of three to seven pins at 5 to
8 mm, longer than the die is wide.

Two probes on that placement settled that routing resources were not the cause:
global route with the Metal3 derating lowered from 0.5 to 0.3 still ended at
64,630 overflows after eight iterations, and with every derating about halved
at 39,401.

The flow now runs global placement with ``-keep_resize_below_overflow 0``
(``PLACE_KEEP_RESIZE``, top only), so that the placer's repair only weights the
nets (f2c5514). Built that way at 4 threads, the top placed with no area added
by the placer, took 259 hold buffers at the tree and routed with 0 overflows
after 18 extra iterations in 63 s, with 2.48 m of wire. A build with the same
placement setting and the flow constraints of r12 routed after 6 extra
iterations with 2.47 m. r13, built on another machine with the same
constraints as this run and without the setting, had routed; why the placer's
buffers grew so much here was not traced.

Top, second attempt
-------------------

The build went on in the same clone at f2c5514 from the top's synthesis, with
the partition of the first attempt. ``flow/scripts/global_place.tcl`` had
changed there, but only by a setting that the partition leaves unset, so the
partition's stages were not run again (their files were kept by their dates).

.. list-table::
   :header-rows: 1

   * - Stage (flow report, slow corner with sign-off's RC factor)
     - Setup at slow
     - Hold at slow
     - Hold at fast
   * - after the tree and repair
     - -0.378 ns
     - -0.046 ns
     - -0.012 ns
   * - global route, repaired
     - +0.020 ns
     - +0.011 ns
     - -0.266 ns
   * - extracted, before the ECO
     - -0.436 ns
     - -0.162 ns
     - -0.066 ns
   * - after one ECO round (next extraction)
     - -0.004 ns
     - +0.156 ns
     - +0.048 ns
   * - final
     - -0.004 ns
     - +0.087 ns
     - +0.038 ns

Detailed routing took 1,712 s. The ECO's first round delayed six capture
clocks, took one driver one size up, changed 247 cells and routed 1,132 nets
again, which with its two antenna passes took about 45 minutes. The stage was
set for four rounds and was stopped after the second round's extraction, to
save time. Two layouts came of it:

- r14a, one round (ECO_ROUNDS = 1, ef4d7a0): the first round's database
  (``eco_round_1.odb``, copied to ``13_eco.odb``), taken through fill and GDS;
- r14b, two rounds (ECO_ROUNDS = 2, 60d5e12): the same stage run again at 8
  threads in a second folder from the same routed database, whose first round
  came out as before and whose second round changed 22 cells and 47 nets in
  about 15 minutes. Its stage outputs were copied into the build folder of the
  clone, where ``make gds-top`` then found nothing to do. The flow's final
  report read setup +0.198 ns at slow, hold +0.088 ns at slow and +0.039 ns at
  fast, 10,787 cells and 213,894 um2.

r14b is the layout adopted; r14a is kept here for its figures.

``signoff run signoff/zsd_top.toml`` on r14a:

- passed 26 checks, DRC, LVS, gate-level simulation of both netlists,
  equivalence, the RTL match, crossings, clocks, IR, levels and goals among them;
- ``slack`` (open): setup -0.004 ns at slow in ``func`` and ``bist``
  (``u_ptr_band0.q[10]`` to ``u_packer.rel_ptr[13]``, 2 of 4,296 endpoints); in
  ``shift`` at slow, removal -0.012 ns (``core_rst_n`` to
  ``u_reg_bridge.u_core_alive.stages[0]``, 2 endpoints) and hold -0.018 ns
  (``ahb_hready`` to ``u_ahb_slave.dp_state[1]``, 1 of 6,006 endpoints). In r12
  the shift hold missed by 0.479 ns at 114 endpoints;
- ``electrical`` (open): one load, ``u_packer.rel_ptr[31]`` Q at 302 fF against
  300 fF, and the 521 ADC ports (the ``tool:`` reason, unchanged in signoff
  1.6d);
- ``antenna`` (failed, now pending): three nets at hold buffer inputs on Metal3
  over the ratio of 200 (420.78, 253.31 and 234.27), which the round's antenna
  repair left;
- ``record`` failed against r12's figures (cell area 213,750 um2, wire
  2.276 m, power 115.25 mW, hold -0.018 ns) and was renewed with ``--record``.

The project's own checks on this layout and the partition above
(``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan, partition and fault case
     - pass; the fault case fails as expected
   * - floorplan, top
     - fails one item of 39: utilization 45.4% of 373,737 um2 at placement,
       against 50% within 3 points. Without the placer's buffers the placed top
       is smaller than r10's 51.1%
   * - ``make port-buffers`` and fault case
     - pass: 520 ADC ports reach one partition pin each, 130 partition inputs
       meet one buffer each, 99 other inputs one buffer each
   * - scan shift, both levels and fault case
     - pass: 6 partition chains (5,323 flops), and at the top 30 chains (22,968
       flops) in 1,144 shift cycles
   * - four-state, both levels and fault case
     - pass
   * - ``make flat-timing``
     - fails: setup -0.004 ns in ``func`` and ``bist`` at slow, hold -0.018 ns
       in ``shift`` at slow; fast passes in every mode. Port window 1.225 ns
       (``u_part1``) against 1.0 ns, shift window 2.013 ns against 1.2 ns
   * - flat timing and clock arrival fault cases
     - fail as expected
   * - ``make tm2-spacing`` and fault case
     - pass; the fault case fails as expected
   * - hand-off SDC and Liberty fault cases
     - fail as expected

Flat timing now counts the top's port budgets from a register chosen among the
top's own registers, as the top's sign-off does (78199f4). The flat worst
setup (-0.004 ns) and shift hold (-0.018 ns) now equal the level run's, where
r12's flat run read -0.378 ns of setup at a port. The windows are open; the
``func`` window includes the planned 0.6 ns lead of the partitions' registers,
and its make-up beyond that was not analysed in this pass.

Not done: the reference choice in flat timing has no fault case of its own;
its two failure paths (no register arrival, no top register outside the
partitions) were not exercised.

r14b: the top with two ECO rounds
---------------------------------

``signoff run signoff/zsd_top.toml --record`` on r14b passed 26 checks, DRC,
LVS, antennas (no net over its ratio), gate-level simulation of both netlists,
equivalence, the RTL match, crossings, clocks, IR and mutants among them, and
ended in SIGNOFF FAIL only because the pending row for ``antenna`` had nothing
left to hold. With that row removed, ``--only antenna,slack,electrical`` gives
antenna PASS, and ``slack`` and ``electrical`` OPEN:

- ``slack``: setup +0.198 ns at slow; ``func`` and ``bist`` meet at every
  corner. In ``shift`` at slow, removal -0.011 ns (``core_rst_n`` to
  ``u_reg_bridge.u_core_alive.stages[0]``, 2 of 647 endpoints) and hold
  -0.017 ns (``ahb_hready`` to ``u_ahb_slave.dp_state[1]``, 1 of 6,006). The
  flow's own report at slow reads hold +0.088 ns, so its repair does not see
  these two; why the flow's session and sign-off's ``shift`` session differ at
  these ports was not traced.
- ``electrical``: only the 521 ADC ports (the ``tool:`` reason); every slew,
  load and fanout passes.

Figures: 6,657 cells after synthesis, cell area 213,890 um2, wire 2.275 m,
power 115.25 mW (recorded in ``runs/signoff.csv``).

The own checks on r14b gave the same results as on r14a, except flat timing:
``func`` and ``bist`` meet setup and hold at both corners, ``shift`` misses
hold by 0.017 ns at slow, and the windows read 1.227 ns (port, against 1.0 ns)
and 2.013 ns (shift, against 1.2 ns). The top's floorplan check still fails on
utilization (45.4%). The hand-off views were written by ``make handoff``.
