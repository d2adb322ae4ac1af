Integration
===========

``zsd_top`` is delivered as one hard block for the readout chip. It holds the four
``zsd_part`` partitions as hard blocks, the trigger queue and output buffer
SRAMs, the top logic in a strip under the partitions and a column at the
right, and a row of 520 ADC buffers along its top edge. Its outline is an L. The chip
places ``zsd_top``, feeds its TopMetal2 supply pins at the die edges, and puts the
bias generator, the bandgap and the calibration DACs into the free notch at its
lower left, next to the bias-code pins.

Figures carry the run they come from. r36 (``runs/r36_topmetal1_tracks.rst``)
ran ``make signoff`` in one piece from a fresh clone of 353b874, which carries the
packer's header hold (1169693) and the TopMetal1 routing tracks at 3.28 um, and
it wrote the hand-off views named below. The partition's netlist is the same as
in r33, but the new tracks changed its routing, so its other views differ
slightly from r33's.

In r36 the partition signs off, also with ``--release``. At the top every check
but ``record`` passed. ``record`` failed on two recorded figures that the header
hold and the new tracks had moved by more than 2%, the cells after synthesis
(6,863 against 6,657) and the wire length (2.277 m against 2.337 m).
``signoff run signoff/zsd_top.toml --record`` on the same build then wrote r36's
figures and gave ``SIGNOFF PASS zsd_top``. All 17 of the project's own checks
pass, flat timing across both levels among them. Where a figure below differs
from the release run of 1.0, r33 (``runs/r33_release.rst``), the change comes
from the header hold, the new tracks or the partition output buffers that the
top's ECO places since 2a9d16b.

Hand-off views
--------------

``make handoff`` writes the views of each level to ``build/handoff/<level>/``,
together with a ``MANIFEST`` of their sizes and sha256 sums. All views come from
the level's final database, after fill. The views, the manifest and the SDC
references named below are r36's.

.. list-table::
   :header-rows: 1

   * - File
     - Written by
     - Corner or mode
   * - ``<level>.gds``
     - KLayout from ``final.def`` (``flow/scripts/stream.py``), with the kit's
       cells and the SRAMs from their own GDS, and at the top the partition's
       ``final.gds``
     - 
   * - ``<level>.lef``
     - ``write_abstract_lef`` on ``final.odb``, with the obstructions, the outline
       and the antenna values of ``flow/scripts/abstract.tcl``
     - 
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model`` (``flow/scripts/abstract.tcl``), one corner per
       session, with that corner's SPEF
     - slow (1.08 V, 125 C), typ (1.20 V, 25 C), fast (1.32 V, -40 C, SRAMs at
       -55 C), with the clock insertion of ``func``
   * - ``<level>.v``
     - ``write_verilog`` in the session that writes ``final.odb``
     - 
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - OpenRCX in the same session (``flow/scripts/final.tcl``)
     - typ as extracted, slow and fast with the capacitance scaled by 1.12 and
       0.88
   * - ``<level>_func.sdc``, ``_bist.sdc``, ``_shift.sdc``
     - OpenSTA's ``write_sdc`` after the tree (``flow/scripts/write_sdc.tcl``)
     - one file per mode

The top's netlist instantiates ``zsd_part`` four times, and its SPEF covers only
the nets of the top. A flat analysis of the chip therefore reads the partition's
netlist and SPEF as well. The top's GDS already contains the partitions and the
SRAMs.

The SDC of each mode is the level's constraint file read with ``SIGNOFF_MODE`` set
to that mode, on the final database with the slow and fast SPEF loaded. Each port
budget therefore carries a ``-reference_pin`` on the clock pin of the register
nearest the mean clock arrival of the level's own registers. In r36 these are
``u_packer.fifo_word[6][17]`` for ``core_clk`` and
``u_ahb_slave.bias_code0[3]`` for ``fab_clk`` at the top, and
``u_event_fifo.g_entry[1].g_chunk[0].amplitudes[49]`` in the partition.
``func`` and ``bist`` time the same paths, and their two files are identical.
r36's ``MANIFEST`` gives them the same sha256 at both levels
(``runs/r36_manifest.txt``).
``write_sdc.tcl`` stops if a mode's file has the wrong clocks or the wrong
``test_mode`` case.

Liberty views
~~~~~~~~~~~~~

Each view is an extracted timing model of the routed level, with propagated
clocks and the extracted wires of its corner. It holds:

- Setup and hold arcs at each data input, and clock-to-output arcs at each
  output, against each clock that reaches them. ``core_clk``, ``fab_clk`` and
  ``scan_clk`` appear in one view, because the model is written under the flow's
  constraints, in which all clocks exist and the test controls are free.
- On each clock port of ``func``, ``min_clock_tree_path`` and
  ``max_clock_tree_path`` equal to the mean clock arrival at the level's
  registers. The model's own clock tree paths are removed first, because they
  span from the earliest sink to the latest register.

The views leave out:

- The register-to-register paths inside the level. At the top this includes the
  paths inside the partitions, which the top's model sees only through the
  partitions' views. The ``adc_*`` arcs at the top's ports, for example, are
  the partitions' input arcs plus the top's strip buffer and its wires.
- A clock insertion on ``scan_clk``, which is not a clock of ``func``.
- A driving cell on the clock ports, because the model would add the driver's
  delay to every arc.
- Power. The views have no power groups.

``core_rst_n`` has setup arcs on ``core_clk`` and ``fab_clk`` but no hold arcs,
because the SDC bounds it with a maximum delay of one core period and no hold
check (see Resets).

Outline and keep-outs
---------------------

The die is a rectangle of about 5:1 with a notch of a fifth of each side at its
lower left. The partitions stand in a row one halo above the notch, and the top
logic fills a strip under them and the right column. Above the partitions one row
of cells runs along the top edge, the ADC strip. It holds a ``sg13g2_buf_2`` for
each of the 520 ADC ports, right under the port pin and over the partition pin
that it feeds. The row above it takes no cells and carries two supply lines (see
Power). The derivation of the gap and the die height is in the specification (ADC
strip).

.. list-table::
   :header-rows: 1

   * - Item
     - Size or position (um)
   * - ``zsd_top`` die (r36)
     - 5,690.2 x 1,150.14
   * - Notch at the lower left (r36)
     - 1,138.04 x 230.028
   * - ``zsd_part`` (r36)
     - 1,286 x 893
   * - Partitions' lower edge (r36)
     - y = 240.24
   * - ADC strip, one row (r36)
     - y = 1,137.78 to 1,141.56, x = 10.08 to 5,214.24

The strip made the die 12.1 um taller than in r27 (5,690.2 x 1,138.04 um), and the
notch and the partitions moved up with it. The top places 10,863 cells of
211,327 um2 in r36 (standard cells and antenna diodes), the 520 strip buffers
among them.

The notch holds no cells, no wires and no pins of the block. In the top's database
it is under a hard placement blockage and routing obstructions on every layer.
The bias-code pins stand on the notch's right edge, just outside it, and the
notch's top edge carries no pins (r36).

The die stays a rectangle in DEF and in the LEF's ``SIZE``. The LEF shows the L
in two ways, with ``ABSTRACT_NOTCH = 5`` in the top's configuration:

- ``OVERLAP`` shapes cover exactly the L (the die less the notch, as two
  rectangles). A placer may put other blocks into the notch.
- The obstructions on Metal1 to TopMetal2 cover the L only. Because
  ``write_abstract_lef`` closes each occupied layer over the whole bounding box,
  ``abstract.tcl`` cuts each obstruction to the L afterwards. It stops if a pin
  reaches into the notch.

r36's hand-off LEF, read back after the run, has ``SIZE 5690.2 BY 1150.14``. Its
``OVERLAP`` shapes and its obstructions on all seven layers, Metal1 to TopMetal2,
are the two rectangles from (0, 230.028) to (5,690.2, 1,150.14) and from
(1,138.04, 0) to (5,690.2, 230.028) um, and none of the 889 rectangles of its 779
pins reaches into the notch.

Over the L the obstructions cover all layers up to TopMetal2, the supply pins
included, and no chip wire may cross the block. The outputs are constrained for a
20 fF load, the input buffer of a neighbouring block and up to 150 um of wire
beyond the edge, and the inputs for a ``sg13g2_buf_4`` driver. The blocks that
face the pins should therefore stand within about 150 um of them.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` (1.20 V typical, 1.08 V at the
slow and 1.32 V at the fast corner). The SRAM supplies ``VDD!``, ``VDDARRAY!`` and
``VSS!`` are tied to them inside.

At the top a grid of horizontal TopMetal2 lines covers the die. They are 5 um wide
at a 60 um pitch for each supply, ``VSS`` lines centred at 17.56 um plus multiples
of 60 um and ``VDD`` lines 20 um above them. Each line ends in a 2 x 5 um TopMetal2
pin at each die edge that it reaches. The lines below the notch's top edge start
2 um right of the notch and have a pin at the right edge only.

Two lines of 2.5 um run the full width of the die over the ADC strip, ``VSS``
centred at 1,137.78 um and ``VDD`` at 1,142.28 um, and end in 2 x 2.5 um pins at
both edges (r36). The ADC row's TopMetal1 straps rise to these two lines, and
so do 15 straps of the right column (specification, ADC strip). With them the
top has 16 pins for each supply on the left edge and 20 on the right edge (r36,
against 15 and 19 in r27).

The chip connects its TopMetal2 at these pins and should feed all of them, the
two strip lines at both ends included, because the IR figures below assume each
pin at the supply voltage. TopMetal1 straps take the rails of the top's cells up
to the grid, and the grid reaches the partitions through vias onto their
TopMetal1 straps. Sign-off's ``grid`` and ``lvs`` checks find every supply
shape of the top connected in r36, the ADC row's included.

The partition's supply pins are TopMetal1 straps, 3.2 um wide at a 60 um pitch,
which run across it from the bottom to the top edge. Its Metal1 rails also end at
its left and right edges, and those ends are pins in its DEF and LEF, but the top
does not connect to them.

Static IR drop is limited to 2% per rail, and each level gets 1% of it
(specification, Layers and power). Sign-off's ``ir`` check measures each level
with ideal supplies at its pins, and the drop in the chip's grid up to the top's
pins comes on top of these figures. The IR and power figures are estimates,
because both levels hold SRAMs, whose power model in the kit is a set of typical
scalar values.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed at
     - ``VDD`` drop
     - ``VSS`` drop
     - Limit
   * - ``zsd_part`` (r36, estimate)
     - its 63 TopMetal1 pin shapes for each supply
     - 0.050% (0.60 mV)
     - 0.0415% (0.498 mV)
     - 1%
   * - ``zsd_top`` (r36, estimate)
     - its 56 TopMetal2 pin shapes for each supply
     - 0.254% (3.04 mV)
     - 0.169% (2.03 mV)
     - 1%

The worst ``VDD`` drop at the top is at a core clock leaf buffer near
(5,679, 458) um, at the right edge of the right column, and the worst ``VSS``
drop at a fabric clock tree buffer near (5,331, 23) um, at the foot of the
column (r36). In r33 both lay at the foot of the column, and r27 read 0.168%
at (5,226, 238) um. For the strip alone, with every ADC bit toggling each
cycle, the specification estimates a static drop of about 2.9 mV (0.24%) on its
two lines. When one beat edge switches all 520 strip buffers at once,
``make strip-droop`` estimates at most 25.3% of droop at slow for under 400 ps
and 60 ps more delay in the strip buffers, on a resistive model with no supply
capacitance (specification, ADC strip). Only the strip's own cells sit on its
rails.

Workload power is taken on the bench's ``workload`` test in ``func`` at the typical
corner. The activity comes from a simulation without cell delays and leaves out
glitch power.

.. list-table::
   :header-rows: 1

   * - Level
     - Power (mW)
     - Contents
   * - ``zsd_part`` (r36, estimate)
     - 23.51
     - clock 11.46, registers 10.42, logic 1.55, the two banks 0.08
   * - ``zsd_top`` (r36, estimate)
     - 115.0
     - clock 9.55, registers 7.94, logic 1.41, and 96.07 for the four partitions
       (at 23.51 mW each, from the partition's run) and the two SRAMs

Clocks and resets
-----------------

Clocks
~~~~~~

The clock ports are on the right edge of the top, next to the column logic, and
each drives a ``sg13g2_buf_4`` at its pin (r36). Two clock muxes in the right
column start the core and the fabric tree. ``test_mode`` selects ``scan_clk`` on
both. The partition has one clock port, ``clk``, on its bottom edge, which the
top's core tree drives so that the partition's registers lead the top's by about
0.5 ns at slow (specification, Clock arrival across the levels).

.. list-table::
   :header-rows: 1

   * - Port
     - Position (r36)
     - Period
     - Modes
   * - ``core_clk``
     - right edge, y = 29.82 um
     - 8.333 ns
     - ``func``, ``bist``
   * - ``fab_clk``
     - right edge, y = 31.08 um
     - 25 ns
     - ``func``, ``bist``
   * - ``scan_clk``
     - right edge, y = 32.34 um
     - 40 ns
     - ``shift``
   * - ``clk`` (partition)
     - bottom edge, x = 1,263.36 um
     - 8.333 ns (``core_clk``), 40 ns (``scan_clk``)
     - all

The table gives three figures at each corner. The view's
insertion is the figure that the Liberty view carries, taken without a driving
cell on the port. The mean and the port skew come from sign-off's ``clocks``
check, with the ``sg13g2_buf_4`` driver of the SDC on every input. The port skew
is the largest distance of a port register's clock arrival from the mean, over
the registers next to the ports (all registers for ``scan_clk``). All figures
are r36's, from its hand-off views and its sign-off at each level. The view's
insertion is given to the four decimals that the view carries.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - View's insertion (ns)
     - Mean at the registers (ns)
     - Port skew (ns)
     - Skew limit (ns)
   * - ``core_clk``
     - slow, typ, fast
     - 5.1455, 3.2847, 2.2196
     - 5.179, 3.304, 2.274
     - 0.086, 0.061, 0.045 (107 registers)
     - 0.5
   * - ``fab_clk``
     - slow, typ, fast
     - 5.2089, 3.2658, 2.1971
     - 5.246, 3.287, 2.225
     - 0.017, 0.010, 0.007 (148 registers)
     - 0.75
   * - ``scan_clk``
     - slow, typ, fast
     - none
     - 5.212, 3.317, 2.280
     - 0.285, 0.211, 0.157 (1,717 registers)
     - 1.2
   * - partition ``clk`` on ``core_clk``
     - slow, typ, fast
     - 1.7013, 1.1150, 0.7720
     - 2.036, 1.290, 0.877
     - 0.145, 0.101, 0.071 (280 registers)
     - 0.5
   * - partition ``clk`` on ``scan_clk``
     - slow, typ, fast
     - none
     - 2.036, 1.290, 0.877
     - 0.156, 0.108, 0.076 (5,323 registers)
     - 1.2

The port budgets below count from the register nearest the mean. The chip's
registers that face the block's ports should therefore be clocked near the view's
insertion delay.

``fab_clk`` is asynchronous to ``core_clk``. The two are never timed against each
other, and the chip may take them from unrelated sources. The only paths between
them are the register bridge's four-phase handshake and the ``CORE_READY`` chain
(specification, Clock-domain crossings). In ``shift`` the fabric tree is built up
to the core tree's insertion delay by delay cells at the fabric clock mux, and
that latency also applies to ``fab_clk`` in ``func``.

Resets
~~~~~~

Both resets are active low and must be held for at least 200 ns, which is 24 core
or 8 fabric cycles (specification, Minimum lengths). ``core_rst_n`` may be
asserted and released asynchronously, since it is released inside by a two-stage
synchronizer on ``core_clk``. ``fab_rst_n`` also clears the AHB-facing registers
and the bias codes directly. The chip must therefore release it synchronously to
``fab_clk``, within the AHB-Lite input budget of 12.5 ns, and its recovery and
removal are checked at each corner. In ``test_mode`` both synchronizers pass their
input straight through, and the reset pins control the flops during a scan test.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - At the ports while it is low
     - After the release
   * - ``core_rst_n``
     - ``trig_ready`` and ``out_valid`` are 0 from the assertion on. ADC beats are
       dropped. Core registers answer ``ahb_hresp`` ERROR once ``CORE_READY`` has
       fallen, within 3 fabric cycles, and a core-register transfer that was
       waiting ends with ERROR. Fabric registers and ``bias_code`` are served and
       kept.
     - The core logic runs within 3 core cycles, and ``CORE_READY`` rises at most
       6 fabric cycles after the release. ``trig_ready`` stays 0 until software
       sets ``ACQ_ENABLE``.
   * - ``fab_rst_n``
     - Each ``bias_code`` byte is 0x80. The slave takes no address phase, with
       ``ahb_hreadyout`` at 1 and ``ahb_hresp`` at 0. A core-register write in
       flight is performed whole or not at all. The core domain and its ports go
       on.
     - A fabric register answers a transfer whose address phase falls in the
       first fabric cycle after the release with no wait state. A core register
       answers after wait states, with OKAY once ``CORE_READY`` is valid again,
       or with ERROR if the core domain is in reset.

Port budgets
------------

The top's budgets are those of the specification (Top-level ports). Input delays
are the time the chip takes before the port, and output delays the time it needs
after the port, both counted from the clock edge at the register nearest the mean
clock arrival of the top's registers. All budgets have a minimum delay of 0 ns.
Inputs are driven by a ``sg13g2_buf_4`` and outputs see 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - ``adc_*``
     - ``core_clk``
     - 3.3 ns
     - 
     - ``func``, ``bist``
   * - ``trig_*``
     - ``core_clk``
     - 3.75 ns
     - 3.75 ns
     - ``func``, ``bist``
   * - ``out_*``
     - ``core_clk``
     - 4.2 ns (``out_ready``)
     - 4.2 ns
     - ``func``, ``bist``
   * - ``ahb_*``, ``fab_rst_n``
     - ``fab_clk``
     - 12.5 ns
     - 12.5 ns
     - ``func``, ``bist``
   * - ``bias_code``
     - ``fab_clk``
     - 
     - 12.5 ns
     - ``func``, ``bist``
   * - ``scan_out`` but bit 29
     - ``core_clk``
     - 
     - 4.2 ns
     - ``func``, ``bist``
   * - ``scan_out[29]``
     - ``fab_clk``
     - 
     - 12.5 ns (4.2 ns in sign-off)
     - ``func``, ``bist``
   * - all data ports, resets included
     - ``scan_clk``
     - 20 ns
     - 20 ns
     - ``shift``

The ``bias_code`` budget is not in the specification. The codes take the
AHB-Lite budget in the SDC, since they change only on a bus write. In ``func`` and
``bist`` the chip must hold ``scan_in`` low, because only the scan muxes read it.
``core_rst_n`` has no budget and is bounded to one core period from the pin to
its synchronizers.

In r36 the tightest output at the top is ``scan_out[7]``, from ``u_part1``'s
``scan_out[1]``, with +0.222 ns of setup at slow against its 4.2 ns, which is also
the top's worst setup slack. Its worst hold slack is +0.007 ns at fast, from
``u_part1``'s ``cfg_rdata[9]`` to ``u_cfg_band1.q[9]`` (r36 sign-off). The
margin is small because the top's ECO repairs hold only where it is negative.
Flat timing, with the partition's netlist in place of its view, finds no hold
slack below +0.034 ns at fast in ``func``.

Partition budgets
~~~~~~~~~~~~~~~~~

Every functional port of ``zsd_part`` is registered next to its pin, and apart from
the ADC beats its far end is a register of the top. We split the period between
the top (its route and far register) and the partition (pin to register, or
register to pin, with its clock insertion). The partition's SDC gives the top's
share as input and output delays counted from the mean clock arrival at its
registers, and flat timing checks the sum across both levels.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top's share
     - Partition's share
     - Derivation
   * - ``rd_valid``, ``rd_addr``, ``rel_ptr``, ``trig_accept``, ``cfg_valid``,
       ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``bist_start``, ``part_id``,
       and ``rst_n`` in ``func`` and ``bist``
     - 45% (3.75 ns)
     - 55% (4.58 ns)
     - A request leaves a band or top register (about 0.45 ns at slow), crosses
       the longest leg of buffered wire (about 3.6 mm and 1.3 ns, Packer read
       path) and meets up to 0.5 ns between the two trees (Clock arrival across
       the levels). The partition's SDC counts about 2.5 ns for this with the 5%
       derate, and 3.75 ns leaves the top over 1 ns.
   * - ``rd_data``, ``wr_ptr``, ``room``, ``cfg_rdata``, ``bist_done``,
       ``bist_fail``, and ``scan_out`` in ``func`` and ``bist``
     - 55% (4.58 ns)
     - 45% (3.75 ns)
     - A reply runs the same wire into a band or top register (setup about
       0.3 ns), about 2.3 ns in all. The top keeps over 2 ns, and the partition
       has 3.5 ns from its clock to the pin after the setup uncertainty.
   * - ``adc_valid``, ``adc_first``, ``adc_data``
     - 60% (5.00 ns)
     - 40% (3.33 ns)
     - The beats come from a top-level input with a 3.3 ns budget. The strip
       buffer and its wires add 0.11 ns at slow (r28, at detailed placement),
       and the partition's clock leads by 0.5 ns, so the beats need 3.91 ns and
       1.09 ns is left (Partition ports).
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``rst_n`` in, ``scan_out`` out,
       in ``shift``
     - 60% of 40 ns (24 ns)
     - 40% (16 ns)
     - The top's test ports have 20 ns (50%), which leaves the top 4 ns for its
       route (Top-level ports).

The shares and the far-end registers are listed in the specification (Partition
ports), and the derivation stands beside the budgets in
``constraints/zsd_part.sdc``. ``part_id`` is tied at the top and ``test_mode`` is
static in each mode, and their budgets do not bind. In r36 flat timing across
both levels meets setup in every mode, with +0.125 ns at slow on ``u_part1``'s
``scan_out[1]`` to ``scan_out[7]``. It meets hold with +0.123 ns at slow, and at
fast with +0.034 ns in ``func`` and ``bist`` and +0.033 ns in ``shift``. The
clock window over the registers at both ends of the partition ports and the
packer's read registers is 0.907 ns at slow across all four partitions (limit
1.0 ns), and 0.813, 0.860, 0.832 and 0.628 ns partition by partition. The
window over all registers in ``shift`` is 0.917 ns (limit 1.2 ns). In r32,
before the trims of 1a604ca could pick a ``sg13g2_buf_4`` driver, the port
window was 1.030 ns, with ``u_part1``'s clock lead at 0.642 ns against 0.5 ns
(``runs/r32_fresh_clone.rst``, ``runs/r33_release.rst``).

Pin order
---------

The tables below are generated by ``scripts/pin_order.py`` from each level's final
DEF (``build/<level>/pins.csv``). Both tables were generated from earlier builds
(the top's from r28, the partition's from r25), and sign-off's ``rebuilt`` check
found them equal to r36's at both levels. They list each pin shape that lies
on an edge of the outline, edge by edge: bottom, right, top and left, then the
notch's top and right edges at the top level. Along the bottom and top edges the
pins are in order of increasing x, along the left and right edges in order of
increasing y. The position is the centre of the pin on the edge, measured from
the die's lower left corner, and width and height are those of the pin's
rectangle. Where a supply line and its end pin meet an edge over the same span,
only the end pin is listed. The script stops on a pin shape that lies on no edge.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins (r36)
     - Layer
     - Span (um)
   * - ``zsd_top``
     - bottom
     - ``out_valid``, ``out_data``, ``out_ready`` (18), at a 1.92 um pitch
     - Metal4
     - x 5,424.48 to 5,457.12
   * - 
     - right
     - clocks, resets, test, trigger and AHB-Lite (175), at a 1.26 um pitch
     - Metal3
     - y 29.82 to 249.06
   * - 
     - right
     - ``VDD``, ``VSS`` (20 each, one of them on a strip line)
     - TopMetal2
     - y 17.56 to 1,142.28
   * - 
     - top
     - ``adc_*`` (520), each above its strip buffer and the partition pin that
       it feeds
     - Metal4
     - x 34.08 to 5,190.72
   * - 
     - left
     - ``VDD``, ``VSS`` (16 each, one of them on a strip line)
     - TopMetal2
     - y 257.56 to 1,142.28
   * - 
     - notch right
     - ``bias_code`` (64), at a 2.52 um pitch
     - Metal3
     - y 20.16 to 178.92
   * - ``zsd_part``
     - bottom
     - ports to the top (157), right of ``u_bank1``, at a 0.96 um pitch
     - Metal4
     - x 1,129.92 to 1,279.68
   * - 
     - bottom, top
     - ``VDD``, ``VSS`` straps (21 each)
     - TopMetal1
     - x 24.8 to 1,254.8
   * - 
     - top
     - ``adc_*`` beats (130), at a 9.6 um pitch
     - Metal4
     - x 24.0 to 1,262.4
   * - 
     - right
     - ``scan_out[5:2]`` (4)
     - Metal3
     - y 5.88 to 8.82
   * - 
     - left, right
     - ``VDD``, ``VSS`` rail ends (179 and 233)
     - Metal1
     - 

.. csv-table:: ``zsd_top`` pins (r36)
   :file: pins/zsd_top.csv
   :header-rows: 1

.. csv-table:: ``zsd_part`` pins (r36)
   :file: pins/zsd_part.csv
   :header-rows: 1
