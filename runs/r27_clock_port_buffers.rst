r27: a buffer at each top clock port
====================================

The top's ``electrical`` check had flagged 521 ports with "no buffer or pad
between" the port and logic. Our pending row named them the ADC ports, but
the top has 520 ADC inputs (``adc_valid[3:0]``, ``adc_first[3:0]``,
``adc_data[511:0]``). The extra port was a clock port. In r25's netlist
``fab_clk`` meets the A0 input of the fabric clock mux and ``scan_clk`` the A1
inputs of both clock muxes, with no buffer between. ``buffer_ports`` passes
over clock ports, and ``repair_design`` had buffered only ``core_clk``, for its
long wire. ``make port-buffers`` left the clock ports out, so it missed this.

Fix (288082b):

- Stage ``9_repair`` gives each port in ``CLOCK_PORT_BUFFERS`` a
  ``sg13g2_buf_4`` at its pin, unless the port already drives exactly one
  buffer. The top lists ``core_clk``, ``fab_clk`` and ``scan_clk``, and all
  three got one, because at that stage ``core_clk`` still met its mux
  directly. The partition lists none, since its tree's buffers stand at
  ``clk``.
- ``make port-buffers`` now requires one buffer at each clock port. On r25's
  netlists it fails and names ``fab_clk`` and ``scan_clk``.

The run
-------

``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` ran in a clone of 288082b
from 11:24 to 14:25. The build folder held a copy of r25's partition, whose
inputs are unchanged in content, so the partition was not rebuilt, but its
sign-off ran again. The top was built from its sources. Two earlier starts
stopped at ``9_repair`` on Tcl errors in the new step (a bracket, then
``get_nets -of_objects`` on a port).

.. list-table::
   :header-rows: 1

   * - Item
     - r25
     - r27
   * - partition sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 28 checks
   * - top sign-off
     - SIGNOFF OPEN, 29 checks pass
     - SIGNOFF OPEN, 29 checks pass
   * - top ``port_buffers`` item
     - 521 ports
     - 520 ports, the ADC inputs
   * - top setup and hold slack (sign-off)
     - +0.166 and +0.050 ns
     - +0.018 and +0.057 ns
   * - top placed WNS, ideal clocks
     - -0.987 ns
     - -0.987 ns
   * - flat setup and hold, every mode
     - +0.135 and +0.037 ns
     - +0.018 and +0.037 ns
   * - flat port window, slow (limit 1.0 ns)
     - 0.929 ns
     - 0.822 ns
   * - flat shift window, slow (limit 1.2 ns)
     - 0.987 ns
     - 0.915 ns
   * - top cell area
     - 215,304 um2
     - 214,921 um2
   * - top wire length
     - 2.428 m
     - 2.404 m
   * - top power (estimate, typical SRAM model)
     - 115.5 mW
     - 115.6 mW
   * - top utilization at placement
     - 49.1%
     - 49.1%
   * - strict antenna deck, final GDS
     - no gate flagged
     - no gate flagged
   * - top mutants
     - 28 of 30 and 18 of 20
     - 29 of 30 and 18 of 20

The worst setup path at the top is now the band pointer into the packer
(``u_ptr_band0.q[5]`` to ``u_packer.rel_ptr[20]``, +0.018 ns at slow). The
timing is met, but with less margin than r25's.

The sign-off figures were recorded again with ``--record`` on r27's build.
That second top run ended in SIGNOFF OPEN with 28 checks passing and
``record`` not applicable, as the command does when it writes the figures.

Flat timing
-----------

Own checks passed 18 of 19. ``flat-timing`` failed because its run in
``shift`` at fast never ended. The timer had written the hold report and
then spun in its worker threads for 50 minutes, and a second try hung in the
same place until a 20-minute time-out stopped it. Progress lines showed
where. The packer read leg of ``u_part0`` searches
``find_timing_paths -from`` the 32 ``u_rd_return0`` registers to the
packer's 622. Taken one start at a time, each search took about 25 ms until
``u_rd_return0.q[30]``, which never returned. That register is the port
budget reference for ``scan_clk`` in this run. Switching the timer's clock
pessimism removal off did not help.

``scripts/flat_timing.tcl`` now takes each leg's paths through the output
pins of the launching cells, which only those cells drive, and keeps
``-from`` for ports. On r27's files the five runs that had passed give the
same summary, line for line, as with ``-from``. The ``shift`` run at fast now
passes (hold +0.037 ns, shift window 0.463 ns), and so do the three flat
fault cases. Every flat run also has a time-out now (``FLAT_TIMEOUT``, 1,200
s). With ``FLAT_TIMEOUT=5`` all six runs fail with "ended without a
verdict".

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage (top, 8 threads)
     - r25, minutes
     - r27, minutes
   * - ``13_detail_route``
     - 12
     - 22
   * - ``13_eco``
     - 71
     - 29
   * - strict deck, ``13_antenna``, its ECO rounds
     - 15, 10, 10
     - 15, 10, 1
   * - strict deck, ``13_antenna_2``, its ECO rounds
     - 11, 59, 1
     - 13, 4, 1

The second antenna stage took 4 minutes. r25's long single-threaded
detailed route under ``u_part3`` did not recur on this layout. Nothing was
changed to get there, so the stage time may return with another layout.

Not run
-------

- No ``make signoff`` of 288082b in one piece from a fresh clone. The
  partition came from r25.
- After the flat-timing fix, ``make own-checks`` ran again on r27's files at
  d4631e8. It took 35 minutes and ended with ``own-checks: all 19 passed``.
