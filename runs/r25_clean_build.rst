r25: the two-pass antenna flow built in one piece
=================================================

``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` ran in a fresh clone of
c5f06d1, the flow of r24b (annotated partition abstract, two antenna passes),
from 05:29 to 10:37 (308 minutes), and ended with exit status 0. r24b had
been built as a continuation of r24a in r24a's checkout, so this run is the
first of that flow in one piece.

The result equals r24b's to the file: the partition's and the top's final DEF
and Verilog netlists are identical, as were the top's routed DEF and the strict
deck's list of flagged gates before each antenna pass.

.. list-table::
   :header-rows: 1

   * - Item
     - r24b
     - r25
   * - partition sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - top sign-off
     - SIGNOFF OPEN, 29 checks pass, ``electrical`` open
     - SIGNOFF OPEN, 29 checks pass, ``electrical`` open
   * - top setup slack, slow
     - +0.166 ns
     - +0.166 ns
   * - top hold slack
     - +0.050 ns
     - +0.050 ns
   * - partition setup and hold slack
     - +0.139 and +0.037 ns
     - +0.139 and +0.037 ns
   * - top cell area
     - 215,304 um2
     - 215,304 um2
   * - top wire length
     - 2.428 m
     - 2.428 m
   * - top power (estimate, typical SRAM model)
     - 115.5 mW
     - 115.5 mW
   * - own checks
     - all 19 passed
     - all 19 passed
   * - strict antenna deck, final GDS
     - no gate flagged at either level
     - no gate flagged at either level
   * - flat timing reports, every mode and corner
     - 
     - identical to r24b's
   * - top mutants, all
     - 27 of 30
     - 28 of 30

Stage times at the top (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - ``13_detail_route``
     - 12
   * - ``13_eco``
     - 71
   * - strict deck, ``13_antenna`` and its ECO rounds
     - 15, 10 and 10
   * - strict deck, ``13_antenna_2`` and its ECO rounds
     - 11, 59 and 1

As in r24b, most of ``13_antenna_2`` is one detailed route in the full strip
under ``u_part3``, where the router's guide-tile iteration works on its last
violations in a single thread. The partition flow took about an hour, because
other simulation runs shared the machine during its global placement.

Sign-off ran with signoff 1.6d. The top's ``electrical`` check was retried
there and found the same 521 ADC ports as before, so its ``tool:`` row stays.
Of the 97 figures in the top's sign-off report only two differ from r24b's: the
bench's simulation time, and the mutants caught in the "all" draw. That draw
varies with the machine's load, because a mutant whose equivalence proof times
out stays drawn (r26 explains it). The figures recorded from r24b passed
sign-off's ``record`` check, so they were not recorded again, and the layout
picture is unchanged.

The bench and sign-off configuration of main changed after this clone
(53124f3, faulty RAM models and the ``bist_fault`` run). r26 ran bench,
coverage, mutants and gate-level simulation with them on r24b's netlists, which
equal r25's to the file.
