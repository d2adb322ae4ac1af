r07: mutation check and the surviving mutants
=============================================

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The first passing runs
(zsd_top 262 s, zsd_part 72 s at 8 threads) left nine survivors. Two of them got
better tests:

- ``cluster_find.v:90``, ``kept[5]`` stuck at 1 in the amplitude-word starts. The
  corner run now holds 64 events with runs of 1 to 16 strips at every start
  offset in every partition, so every ``kept`` bit from 2 to 31 changes a word
  count when forced.
- ``bist_seq.v:89``, ``busy`` stuck at 0 in the start condition. The memory test
  run now writes a second start while the test runs, expects ``REFUSED``, and
  checks that the end of the test falls within two cycles of an undisturbed one.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - ``zsd_top``, all
     - 27 of 30
     - 27 of 30
   * - ``zsd_top``, control
     - 17 of 20
     - 18 of 20
   * - ``zsd_part``, all
     - 28 of 30
     - 28 of 30
   * - ``zsd_part``, control
     - 19 of 20
     - 19 of 20

The top's "all" draw changed by one mutant although no RTL changed (the case files
did): ``cm_sub.v:72`` dropped out and ``reg_bridge.v:183`` came in.

Survivors that no test at the ports can show, kept as known weaknesses of the
bench:

- ``bist_seq.v:122`` (``bist_en_late`` stuck at 0): ``busy`` already holds the top
  memories' functional enable low for three cycles after the engines drop
  ``bist_en``.
- ``march_engine.v:206`` (``fail`` not cleared): healthy memory models never
  mismatch, and the ports cannot inject a fault during the test.
- ``march_engine.v:91`` and ``:113`` (background register stuck): a good memory
  passes either background, and the top's ``DONE`` waits for the longer output
  buffer test.
- ``packer.v:292`` (``rd_addr`` changed while ``rd_valid`` is 0): the partition
  uses the address only with a valid request.
- ``cluster_find.v:94`` and ``bank_bist.v:24`` (no reset): each copies a reset
  flop one edge later, so the first edge in reset clears it.
- ``reg_bridge.v:183`` (``cfg_`` fields reloaded on top-register accesses): a
  partition reads them only with ``cfg_valid``.

A fault-injecting memory model would catch the three engine survivors. r26 added
one (`r26_memory_faults.rst <r26_memory_faults.rst>`_), and the run
``+test=bist_fault`` now catches them.
