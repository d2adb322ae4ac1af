r13: top with the tester's budget on every port in the flow (not adopted)
========================================================================

The shift hold misses of r12 sit at the AHB-Lite input ports, which the flow had
timed against ``scan_clk`` only for the test pins. This run gave every data port
the tester's 20 ns budget on ``scan_clk`` in the flow's constraints as well (added
to its functional budget), and took the ECO stage to three rounds. It was built
in a separate checkout from the same partition, and ``signoff run`` ran on it
whole. The committed flow is still that of r12, so this layout is not what
``make`` builds.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - r12
     - r13
   * - setup at slow, ``func``
     - +0.156 ns
     - -0.017 ns (one endpoint, ``u_packer.header_ptr[5]`` to ``rel_ptr[27]``)
   * - hold at slow, ``shift``
     - -0.479 ns (114 endpoints)
     - passes
   * - hold at fast, ``shift``
     - -0.070 ns (70 endpoints)
     - -0.036 ns (one endpoint, ``out_ready``)
   * - loads at slow
     - 4 (worst 614.8 fF against 600 fF)
     - 4 (worst 640.9 fF against 600 fF)
   * - gate-level simulation
     - passes
     - fails on the final netlist from one random start
   * - DRC, LVS, antennas, crossings, clocks, IR
     - pass
     - pass

The ECO stage did not settle. Its three extractions read -0.792, -0.139 and
-0.329 ns of setup at slow, since each round's rerouting moved nearby paths, and
the third round's 24 useful-skew buffers took an input hold at ``out_ready`` below
zero that the flow's final report showed at -0.156 ns (sign-off: -0.036 ns).

The gate-level failure is an assertion in the partition's RTL, which the top's
gate-level run simulates as RTL. From random start 3 every run stops at the
first clock edge in ``u_part0.u_flow_control`` (``pending < SLOTS`` on an accept).
A probe bound into the bench showed the cause from time zero on: the partition's
``rst_n`` port is already 0, so it never falls, while its one-stage reset
synchronizer output is 1, its ``accept`` register 1 and ``pending`` 10, all random.
The asynchronously reset registers are cleared only at the first clock edge,
where the check samples them. The layout of r12 starts from another random state
and passes. The check and the bench's reset sequence, not the logic, are at
fault, and the item is open for the RTL.

The own check ``make port-buffers`` also failed on this layout, because
``scan_en`` drives an antenna diode beside its hold buffer, and the check counts
the diode as a second load.
