Runs
====

One row per run that decided something. Timing is at the slow corner with 5% OCV
and the specified uncertainty; placed figures use ideal clocks. "Hold" is the
worst hold slack. Overflow and DRC columns stay empty until a run reaches global
and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - ``zsd_part``
     - Yosys count
     - 
     - 
     - 
     - 
     - 
     - 
     - `r01_sizing.rst <r01_sizing.rst>`_
   * - r02
     - ``zsd_part``
     - detailed placement
     - +0.425
     - 0
     - -0.266
     - 
     - 
     - 518,617
     - `r02_part_placement.rst <r02_part_placement.rst>`_
   * - r03
     - ``zsd_part``
     - detailed placement
     - +0.201
     - 0
     - -0.251
     - 
     - 
     - 491,080
     - `r02_part_placement.rst <r02_part_placement.rst>`_
   * - r04
     - ``zsd_top``
     - detailed placement
     - +0.132
     - 0
     - -0.391
     - 
     - 
     - 169,149
     - `r04_top_placement.rst <r04_top_placement.rst>`_
   * - r05
     - ``zsd_part``
     - GDS, sign-off
     - -0.597
     - -8.535
     - -0.013
     - 0
     - 0
     - 601,348
     - `r05_part_first_signoff.rst <r05_part_first_signoff.rst>`_
   * - r06
     - both
     - RTL reading
     - 
     - 
     - 
     - 
     - 
     - 
     - `r06_slang_reading.rst <r06_slang_reading.rst>`_
   * - r07
     - both
     - mutation check
     - 
     - 
     - 
     - 
     - 
     - 
     - `r07_mutants.rst <r07_mutants.rst>`_
   * - r08
     - ``zsd_top``
     - GDS
     - -2.092
     - -25.517
     - -0.143
     - 0
     - 0 (router)
     - 208,632
     - `r08_top_route.rst <r08_top_route.rst>`_
   * - r09
     - both
     - sign-off
     - +0.408 / -2.901
     - 0 / -67.07
     - +0.010 / -0.866
     - 0 / 0
     - 0 / not run
     - 608,700 / 208,632
     - `r09_signoff_both.rst <r09_signoff_both.rst>`_
   * - r10
     - ``zsd_top``
     - clock tree (failed)
     - +0.080 placed
     - 0
     - -0.415
     - 
     - 
     - 
     - `r10_top_rebuild.rst <r10_top_rebuild.rst>`_
   * - r11
     - ``zsd_part``
     - GDS, ECO, sign-off
     - +0.008
     - 0
     - +0.055
     - 0
     - 0
     - 607,468
     - `r11_part_eco.rst <r11_part_eco.rst>`_
   * - r12
     - ``zsd_top``
     - GDS, ECO, sign-off
     - +0.156
     - 0
     - -0.479 (``shift``)
     - 0
     - 0
     - 218,637
     - `r12_top_signoff.rst <r12_top_signoff.rst>`_
   * - r13
     - ``zsd_top``
     - GDS, ECO, sign-off (not adopted)
     - -0.017
     - -0.017
     - -0.036 (``shift``)
     - 0
     - 0
     - 221,527
     - `r13_top_shift_budgets.rst <r13_top_shift_budgets.rst>`_
   * - r14
     - ``zsd_part``
     - clean build, GDS, sign-off
     - +0.140
     - 0
     - +0.037
     - 0
     - 0
     - 609,160
     - `r14_clean_build.rst <r14_clean_build.rst>`_
   * - r14
     - ``zsd_top``
     - global route (failed, 115,085 overflows)
     - 
     - 
     - 
     - 115,085
     - 
     - 
     - `r14_clean_build.rst <r14_clean_build.rst>`_
   * - r14a
     - ``zsd_top``
     - GDS, one ECO round, sign-off
     - -0.004
     - -0.008
     - -0.018 (``shift``)
     - 0
     - 0
     - 213,750
     - `r14_clean_build.rst <r14_clean_build.rst>`_
   * - r14b
     - ``zsd_top``
     - GDS, two ECO rounds, sign-off
     - +0.198
     - 0
     - -0.017 (``shift``)
     - 0
     - 0
     - 213,894
     - `r14_clean_build.rst <r14_clean_build.rst>`_
   * - r15
     - ``zsd_part``
     - GDS, sign-off (SIGNOFF PASS)
     - +0.140
     - 0
     - +0.037
     - 0
     - 0
     - 609,160
     - `r15_reference_eco.rst <r15_reference_eco.rst>`_
   * - r15
     - ``zsd_top``
     - global route (failed on a false overflow of the incremental route)
     - 
     - 
     - 
     - 131,046
     - 
     - 
     - `r15_reference_eco.rst <r15_reference_eco.rst>`_
   * - r15a
     - ``zsd_top``
     - GDS, two ECO rounds, sign-off
     - +0.162
     - 0
     - +0.060
     - 0
     - 0
     - 215,260
     - `r15_reference_eco.rst <r15_reference_eco.rst>`_
   * - r16
     - both
     - ``make signoff`` in one piece; same figures as r15 and r15a
     - +0.162
     - 0
     - +0.060
     - 0
     - 0
     - 215,260
     - `r15_reference_eco.rst <r15_reference_eco.rst>`_
   * - r15b
     - ``zsd_top``
     - GDS, two ECO rounds, sign-off
     - +0.088
     - 0
     - +0.049
     - 0
     - 0
     - 215,160
     - `r15_reference_eco.rst <r15_reference_eco.rst>`_
   * - r16b
     - ``zsd_top``
     - GDS, two ECO rounds and a last antenna pass, sign-off (28 checks pass)
     - +0.065
     - 0
     - +0.050
     - 0
     - 0
     - 215,180
     - `r15_reference_eco.rst <r15_reference_eco.rst>`_
   * - r17a
     - ``zsd_top``
     - stepped strip: GDS, two ECO rounds and a last antenna pass, sign-off (27 checks pass; ``antenna`` fails on one net)
     - +0.083
     - 0
     - +0.026
     - 0
     - 0
     - 215,570
     - `r17_strip_clock_balance.rst <r17_strip_clock_balance.rst>`_
   * - r17b
     - ``zsd_top``
     - stepped strip and clock balance: final database, flat timing (both windows met); flow report figures
     - -0.274
     - -0.274
     - -0.037
     - 0
     - 
     - 
     - `r17_strip_clock_balance.rst <r17_strip_clock_balance.rst>`_
   * - r18
     - both
     - ``make signoff`` in a fresh clone with the clock balance: partition SIGNOFF PASS (same netlist as r16); top SIGNOFF FAIL on ``slack``
     - -0.512
     - 
     - -0.071
     - 0
     - 0
     - 215,590
     - `r17_strip_clock_balance.rst <r17_strip_clock_balance.rst>`_
   * - r19
     - both
     - ``make signoff`` in a fresh clone with the stepped strip: partition SIGNOFF PASS; top SIGNOFF OPEN (29 checks pass, ``antenna`` among them), flat windows failed
     - +0.218
     - 0
     - +0.030
     - 0
     - 0
     - 215,630
     - `r19_strip_clock_trims.rst <r19_strip_clock_trims.rst>`_
   * - r20a
     - ``zsd_top``
     - clock trims: final database and flat timing (both windows met, setup missed at ``scan_out[1]``)
     - -0.158
     - -0.158
     - +0.049
     - 0
     - 
     - 215,618
     - `r19_strip_clock_trims.rst <r19_strip_clock_trims.rst>`_
   * - r20b
     - ``zsd_top``
     - clock trims and output buffers: GDS, three ECO rounds, sign-off, flat timing (both windows met)
     - +0.272
     - 0
     - +0.053
     - 0
     - 0
     - 215,919
     - `r19_strip_clock_trims.rst <r19_strip_clock_trims.rst>`_
   * - r21
     - both
     - ``make signoff`` in a fresh clone with the strip and clock trims: partition SIGNOFF PASS; top 28 checks pass, ``record`` failed on the old figures and passed on a second run; all own checks pass
     - +0.260
     - 0
     - +0.048
     - 0
     - 0
     - 215,919
     - `r19_strip_clock_trims.rst <r19_strip_clock_trims.rst>`_
   * - r22a
     - ``zsd_top``
     - strict antenna deck and diodes on r21's routed database: deck clean, hold missed at fast
     - +0.258
     - 0
     - -0.042
     - 0
     - 
     - 216,082
     - `r22_strict_antennas.rst <r22_strict_antennas.rst>`_
   * - r22c
     - ``zsd_top``
     - r22a and up to three ECO rounds: SIGNOFF OPEN (29 checks pass, ``electrical`` open on its ``tool:`` row), all 19 own checks pass, strict deck clean
     - +0.270
     - 0
     - +0.047
     - 0
     - 0
     - 216,135
     - `r22_strict_antennas.rst <r22_strict_antennas.rst>`_
   * - r23
     - both
     - ``make signoff`` in a fresh clone of 7d68d31: partition SIGNOFF PASS; top final netlist identical to r22c's, SIGNOFF OPEN (29 checks pass, ``electrical`` open on its ``tool:`` row), all 19 own checks pass
     - +0.270
     - 0
     - +0.047
     - 0
     - 0
     - 216,135
     - `r22_strict_antennas.rst <r22_strict_antennas.rst>`_
   * - r24a
     - both
     - ``make signoff`` in a fresh clone with antenna values in the partition's abstract: partition SIGNOFF PASS; top SIGNOFF OPEN (29 checks pass, ``antenna`` with the partition's inputs checked), own check ``strict-antenna`` fails on one gate at 257.7
     - +0.163
     - 0
     - +0.052
     - 0
     - 0
     - 215,211
     - `r24_abstract_antennas.rst <r24_abstract_antennas.rst>`_
   * - r24b
     - both
     - second antenna pass on r24a's database: partition SIGNOFF PASS; top SIGNOFF OPEN (29 checks pass, ``electrical`` open on its ``tool:`` row, ``antenna`` with the partition's inputs checked), all 19 own checks pass, strict deck clean
     - +0.166
     - 0
     - +0.050
     - 0
     - 0
     - 215,304
     - `r24_abstract_antennas.rst <r24_abstract_antennas.rst>`_
   * - r25
     - both
     - ``make signoff`` in a fresh clone of c5f06d1, exit status 0, equal to r24b to the file: partition SIGNOFF PASS; top SIGNOFF OPEN (29 checks pass, ``electrical`` open on its ``tool:`` row), all 19 own checks pass
     - +0.166
     - 0
     - +0.050
     - 0
     - 0
     - 215,304
     - `r25_clean_build.rst <r25_clean_build.rst>`_
   * - r26
     - both
     - mutation check with faulty RAM models (on r24b's netlists)
     - 
     - 
     - 
     - 
     - 
     - 
     - `r26_memory_faults.rst <r26_memory_faults.rst>`_
   * - r27
     - ``zsd_top``
     - buffer at each clock port; ``make signoff`` at 288082b on r25's partition: partition SIGNOFF PASS; top SIGNOFF OPEN (29 checks pass, ``electrical`` open on its ``tool:`` row, now 520 ADC ports); flat timing passes in every mode after the leg search fix
     - +0.018
     - 0
     - +0.057
     - 0
     - 0
     - 214,921
     - `r27_clock_port_buffers.rst <r27_clock_port_buffers.rst>`_
   * - r28
     - ``zsd_top``
     - ADC strip: a buffer of the top's own at each ADC port, die 5,690.2 x 1,150.14 um; test build on r25's partition: top SIGNOFF FAIL with ``electrical`` and ``slack`` passing and ``grid``, ``lvs``, ``ir`` failing on the strip's supply (fixed in 7e94381), ``record`` on cell area; flat shift window 1.608 ns failing
     - +0.169
     - 0
     - +0.023
     - 0
     - 0
     - 224,019
     - `r28_adc_strip.rst <r28_adc_strip.rst>`_
   * - r30
     - both
     - ``make signoff`` in one piece, fresh clone of a2e8194 (3 h 1 min): partition SIGNOFF PASS (30 checks); top SIGNOFF FAIL with 30 checks passing (``grid``, ``lvs``, ``ir`` among them) and ``record`` failing on cell area; own checks all pass but ``flat-timing`` (shift window 1.608 ns)
     - +0.169
     - 0
     - +0.023
     - 0
     - 0
     - 224,019
     - `r30_fresh_clone.rst <r30_fresh_clone.rst>`_
   * - r32
     - both
     - ``make signoff`` in one piece, fresh clone of 4fd6cd5 (2 h 37 min): partition SIGNOFF PASS (31 checks, also with ``--release``); top SIGNOFF FAIL with 31 checks passing and ``record`` failing on wire length, then SIGNOFF PASS with ``--record``; own checks all pass but ``flat-timing`` (port window 1.030 ns against 1.0) and ``flat-reference-faults`` (a renamed net), both addressed in 1a604ca; shift window 1.041 ns passes
     - +0.126
     - 0
     - +0.067
     - 0
     - 0
     - 213,379
     - `r32_fresh_clone.rst <r32_fresh_clone.rst>`_
   * - r33
     - both
     - release 1.0: ``make signoff`` in one piece, fresh clone of 1a604ca (2 h 42 min, exit 0): partition SIGNOFF PASS (31 checks), top SIGNOFF PASS (32 checks, ``record`` passing), all 17 own checks passing, flat windows 0.916 and 0.927 ns; ``--release`` SIGNOFF PASS at both levels
     - +0.109
     - 0
     - +0.065
     - 0
     - 0
     - 213,266
     - `r33_release.rst <r33_release.rst>`_
   * - t34
     - top
     - test build of 2a9d16b on r33's build, rerun from the top's ECO: partition outputs under 0.3 ns of slack buffered at the pin; SIGNOFF PASS at both levels (``record`` passing), all 17 own checks, flat setup +0.158 ns, windows 0.936 and 0.947 ns
     - +0.220
     - 0
     - +0.065
     - 0
     - 0
     - 213,546
     - `t34_partition_outputs.rst <t34_partition_outputs.rst>`_
   * - r35
     - both
     - ``make signoff`` of 1169693 (packer header hold), partition built at 4e5a95c in the same clone: partition SIGNOFF PASS (31 checks); the top stopped in its ECO, whose routing stayed at 1 to 3 TopMetal1 spacing misses over ``u_out_buf`` (setup and hold at global route, before the ECO)
     - +0.164
     - 0
     - -0.276
     - 0
     - 3
     - 
     - `r35_packer_hold.rst <r35_packer_hold.rst>`_
   * - r36
     - both
     - ``make signoff`` in one piece, fresh clone of 353b874 (TopMetal1 tracks at 3.28 um, the packer's header hold; 1 h 37 min): partition SIGNOFF PASS (31 checks); top SIGNOFF FAIL with 31 checks passing and ``record`` failing on synthesized cells (+3.1%) and wire length (-2.6%), then recorded with ``--record``; all 17 own checks pass, flat windows 0.907 and 0.917 ns; the top's ECO routed clean in 4 iterations
     - +0.222
     - 0
     - +0.007
     - 0
     - 0
     - 211,327
     - `r36_topmetal1_tracks.rst <r36_topmetal1_tracks.rst>`_
