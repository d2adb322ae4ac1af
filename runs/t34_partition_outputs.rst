t34: partition output buffers in the top's ECO (test build of 2a9d16b)
======================================================================

A test build, not a fresh-clone run: r33's build directory copied into a
clone of 2a9d16b, with the sources' times set back, so that
``make -j2 -k signoff NUM_CORES=7 SIGNOFF_THREADS=3`` reran the top from its
ECO stage (``13_eco``, whose settings changed) to the end, both sign-off
runs, the own checks and the hand-off views. Everything before the top's ECO
is r33's. It ran from 14:17 to 16:21 and ended with exit status 0.

Cause
-----

In r33 the top's two worst paths were ``u_part0``'s ``scan_out[1]`` and
``scan_out[0]`` to their ports in ``func`` (+0.107 and +0.212 ns at slow).
Both met setup with 1.21 and 1.44 ns of slew on the partition's
``sg13g2_buf_1``, which drove about 0.19 pF of wire to the first repeater,
``wire9180``, 700 um away: 4.34 ns from the partition's clock pin to its
``scan_out[1]`` pin against 3.31 ns at the view's smallest load. The ECO gave
partition outputs a buffer only when they missed setup. 2a9d16b gives one to
each output under 0.3 ns of setup slack with over 0.5 ns of slew.

Result
------

The first ECO round buffered ``u_part0``'s ``scan_out[0]`` and
``scan_out[1]`` and ``u_part1``'s ``scan_out[1]``. The last round read
+0.092 ns in the ECO's own timing (r33: +0.071 ns).

::

   SIGNOFF PASS zsd_part: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS zsd_top: 32 passed; not applicable: frozen, faults
   own-checks: all 17 passed

.. list-table::
   :header-rows: 1

   * - Item
     - r33
     - t34
   * - top setup, slow (worst path)
     - +0.109 ns (``u_part0/scan_out[1]`` to its port)
     - +0.220 ns (``u_ptr_band0.q[7]`` to ``u_packer.rel_ptr[12]``)
   * - top worst output setup, slow
     - +0.109 ns
     - +0.464 ns (``u_part0/scan_out[2]`` to its port)
   * - top hold, fast
     - +0.065 ns
     - +0.065 ns
   * - top placed cells
     - 11,076
     - 11,112
   * - top static IR drop, ``VDD``
     - 0.391%
     - 0.396%
   * - flat setup, slow (``func``, ``bist``)
     - +0.075 ns
     - +0.158 ns
   * - flat hold, slow and fast
     - +0.120, +0.037 ns
     - +0.120, +0.037 ns
   * - flat port window, slow (limit 1.0 ns)
     - 0.916 ns
     - 0.936 ns
   * - flat shift window, slow (limit 1.2 ns)
     - 0.927 ns
     - 0.947 ns

The top's ``record`` check passed against the figures recorded from r32
(setup +0.220 ns against +0.126 ns, within 0.167 ns). The top's worst path
is now the band pointer into the packer, the path that r27 read at
+0.018 ns. No fresh-clone ``make signoff`` of 2a9d16b or a later commit has
run yet.
