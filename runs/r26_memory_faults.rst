r26: faulty RAM models for the memory test
==========================================

Three mutants in the March C- engine survived every run, because a healthy
memory model never mismatches and the testbench cannot reach inside the design:

- ``zsd_top`` #11, ``march_engine.v:206``: the output buffer engine's ``fail``
  never sets.
- ``zsd_part`` #22, ``march_engine.v:91``: ``background`` starts at 1, so the
  solid background is skipped.
- ``zsd_part`` #112, ``march_engine.v:113``: ``background`` is set in every
  ``STATE_RUN`` cycle, which also skips the solid background.

The two RAM macros now take their simulation models from ``tb/models``. Each
model has the kit macro's name and ports and passes every port straight to the
kit's own ``SRAM_1P_behavioral_bm_bist``, except the BIST write data. With the
plusarg ``+sram_fault``, a 1 written on bit 0 over the BIST port writes bit 1 as 0
in the first memory test and as 1 in the second. The first fault (bit lines 0
and 1 shorted, bit 0 winning on a 1) shows only on the solid background, the
second only on the checkerboard. From the third test on, on the functional port,
and without the plusarg, the memory is the kit's model unchanged. Both sign-off
configurations list the models under ``[[macro]]``.

The new run ``+test=bist_fault +sram_fault`` (the twelfth of each design) starts
three memory tests and expects ``FAIL`` = 0x3FF, 0x3FF and 0. The third test
shows that an accepted start clears ``FAIL``. The run fails when the models
ignore the plusarg, as on the kit's own models:

.. code-block:: text

   $ bench +verilator+seed+1 +test=bist_fault +period_ns=8.333
   BENCH FAIL bist_fault: BIST_STATUS reads 00000002 at the end of the test,
   expected 03ff0002 (t = 86718.700 ns, core cycle 10405, fab cycle 3468)

Results
-------

``signoff run --only coverage,mutants`` and ``--only gatesim`` at ``-j 4`` on
r24b's netlists, before (c5f06d1) and after (53124f3) the change:

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before
     - After
   * - ``zsd_top``, all
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - ``zsd_top``, control
     - 14 of 20
     - 18 of 20
     - 18 of 20
   * - ``zsd_part``, all
     - 26 of 30
     - 28 of 30
     - 29 of 30
   * - ``zsd_part``, control
     - 14 of 20
     - 19 of 20
     - 20 of 20

All three target mutants are caught by ``test=bist_fault``. Coverage did not move
(top 99.902% of lines and 99.574% of branches, partition 99.821% and 99.228%).
Gate-level simulation passed at both levels with the new run, on the synthesized
and final netlists from all four starts (24 of 24 items each). The twelve runs
take 7.9 s of CPU time together at either level (the new run 0.6 to 0.8 s),
against the bench's limit of 40 s.

The top's "all" draw is not fixed by the text alone. A mutant is replaced when a
proof shows that it changes no output, and a proof that runs out of time leaves
it drawn. On the unchanged design a run on a loaded machine drew
``reg_bridge.v:183`` and caught 27 of 30 (r24b's sign-off did the same), while a
run with less load replaced it by ``cm_sub.v:72`` and caught 28 of 30. The before
column above is the second, whose draw equals the after run's. The new run does
not catch ``reg_bridge.v:183`` either.

Survivors
---------

These remain, and no run at the ports can show them:

- ``bist_seq.v:122`` (``bist_en_late`` stuck at 0): ``busy`` already holds the top
  memories' functional enable low for three cycles after the engines drop
  ``bist_en``.
- ``packer.v:312`` (``rd_addr`` changed while no read is issued): the partition
  uses the address only with a valid request.
- ``cluster_find.v:94`` and ``bank_bist.v:24`` (no reset): each copies a reset
  flop one edge later, so the first edge in reset clears it.
- ``reg_bridge.v:183`` (``cfg_`` fields reloaded on top-register accesses), when
  drawn: a partition reads them only with ``cfg_valid``.
