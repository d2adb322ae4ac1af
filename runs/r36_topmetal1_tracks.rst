r36: TopMetal1 tracks at their legal pitch, and the packer's header hold laid out
==================================================================================

``make -j2 -k signoff NUM_CORES=7 SIGNOFF_THREADS=3`` in a fresh clone of
353b874 on an empty build, from 03:23 to 05:00 (1 h 37 min). It lays out and
signs off the packer's header hold (1169693) for the first time, with the
TopMetal1 track change of 353b874 that lets the top's ECO routing finish.

Cause
-----

The technology LEF gives TopMetal1 a pitch of 2.28 um, but its minimum width
and spacing are 1.64 um each, so two wires on neighbouring tracks stand
0.64 um apart and break the spacing rule. The router therefore works with
tracks that it may not fill side by side, and it also takes off-track
coordinates from the wires and access points of other layers. In r35 the
top's ECO rerouted 842 nets, and detailed routing stayed at one to three
TopMetal1 spacing misses over ``u_out_buf`` for 64 iterations. The wire next
to a VSS strap had its centre at 5,428.80 um, on the lower metals' 0.48 um
grid and between two TopMetal1 tracks, and ended 1.58 um from the strap. The
global router also counts TopMetal1 capacity from these tracks, which is why
the layer had needed an adjustment of 0.5 to route over the macro at all.

Fix
---

353b874 makes the TopMetal1 tracks 3.28 um apart from 1.64 um, so that every
track can carry a wire beside its neighbour's. The top's global-route
adjustment for TopMetal1 goes from 0.5 to 0.28, which keeps the layer's
capacity per micron (0.72 / 3.28 = 0.5 / 2.28). The partition routes only up
to Metal5, but the router uses the TopMetal1 tracks for Metal5's wrong-way
jogs, so the partition's routing changed too. Against the partition built at
5f6271f, its LEF differs in antenna areas and its slow view's arcs by a few
picoseconds. Its netlist equals r33's.

Before the fresh run, test build x39 took the top alone through the change,
on the partition built at 5f6271f. Its global route read 34,686 TopMetal1
resources against 34,232 before, with no overflow, and its ECO round 1 routed
clean in four iterations (3,778, 150, 146, 0). It was stopped in ECO round 2
once r36 had started with the same change.

Top ECO
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r35 (tracks 2.28 um)
     - r36 (tracks 3.28 um)
   * - global route, after repair (slow setup, fast hold)
     - +0.164 ns, -0.310 ns
     - +0.205 ns, -0.114 ns
   * - global route, TopMetal1 use
     - 7.55%, no overflow
     - 6.67%, no overflow
   * - first detailed route, iterations to zero
     - 9
     - 5
   * - ECO round 1
     - 347 cells changed, 842 nets rerouted
     - 263 cells changed, 714 nets rerouted
   * - ECO round 1, detailed route
     - 4,294, 294, 305, 125, 117 ... 1 after 64 iterations
     - 4,552, 160, 120, 3, 0
   * - ECO
     - stopped after about 1 h 40 min
     - 2 rounds, 435 s, round 2 with nothing to repair

Sign-off
--------

::

   SIGNOFF PASS zsd_part: 31 passed; not applicable: frozen, levels, faults
   FAIL  record       14 of 16 items passed
           fail synth_cells: 6863, recorded as 6657 (within 133)
           fail wire_length_um: 2.2767e+06, recorded as 2.3368e+06 (within 4.67e+04)
   SIGNOFF FAIL zsd_top (not signed off): 31 passed; failed: record; not applicable: frozen, faults
   own-checks: all 17 passed

Every check but ``record`` passed at the top. The two figures moved for the
reasons above. The header hold adds registers and logic to the packer
(206 cells, 3.1%), and the new tracks and the rerouted design give 2.6% less
wire. ``signoff run signoff/zsd_top.toml --record`` on this build wrote the
top's figures of r36 to runs/signoff.csv, and the next commit carries them.
The partition's ``record`` passed against its figures recorded from r32.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item (sign-off, unless named)
     - r33 (release 1.0)
     - r36
   * - top setup, slow (worst path)
     - +0.109 ns (``u_part0/scan_out[1]``)
     - +0.222 ns (``u_part1/scan_out[1]`` to ``scan_out[7]``)
   * - top setup, slow, worst path into a register
     - +0.299 ns
     - +0.396 ns (``u_packer.write_state[0]`` to ``u_packer.buf_wr_data[21]``)
   * - top hold, fast
     - +0.065 ns
     - +0.007 ns (``u_part1/cfg_rdata[9]`` to ``u_cfg_band1.q[9]``)
   * - partition setup, slow / hold, fast
     - +0.140 / +0.037 ns
     - +0.167 / +0.042 ns
   * - flat timing setup, slow / hold, fast
     - +0.075 / +0.037 ns
     - +0.125 / +0.034 ns
   * - flat port window / shift window
     - 0.916 / 0.927 ns
     - 0.907 / 0.917 ns
   * - top cells after synthesis (``synth_cells``)
     - 6,657
     - 6,863
   * - top placed cells at the end
     - 11,076
     - 10,863
   * - top wire length
     - 2.334 m
     - 2.277 m
   * - top power, workload, typical (estimate, typical SRAM model)
     - 114.6 mW
     - 115.0 mW (clock 9.55 mW)
   * - top static IR drop, ``VDD`` and ``VSS``
     - 0.391%, 0.177%
     - 0.254% (3.04 mV), 0.169% (2.03 mV)

The partition's ECO buffers at ``u_part0``'s ``scan_out[0]`` to ``[2]``
(2a9d16b) are in this run, which is why the top's worst path moved off
``u_part0``. The top's hold at fast is small. The ECO repairs hold only below
0 ns and read 0.000 ns after its second round, while flat timing, with the
partition's own netlist, reads +0.034 ns at fast.

Not checked
-----------

- The 2.28 um TopMetal1 tracks were not rerouted in this run for a direct
  comparison on the same partition. x39 and r36 differ in the partition.
- The top's ``--record`` sign-off on the same build drew other mutants and
  read 28 of 30 in the "all" draw (``reg_bridge.v:183`` survived as in r33).
- ``+test=spacing`` still cannot run at W = 8 (its spacing check expects the
  3-cycle trigger spacing of W = 16).
