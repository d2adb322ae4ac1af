Test
====

``zsd_top`` has two test features. Every flop of both levels is a scan flop on one
of 30 chains, shifted from the top-level ports on ``scan_clk``. The 10 SRAMs are
outside the chains. They are tested by March C- engines on the core clock, which
software starts and reads over AHB-Lite. Ports and registers are defined in
doc/interface.rst, and the modes and clocks in doc/spec.rst (Levels and modes,
Clocks).

The build figures come from run r36 (runs/r36_topmetal1_tracks.rst),
``make signoff`` in one piece from a fresh clone of 353b874 at both levels, with
the packer's header hold laid out. A figure computed from the RTL is marked as
such.

Scan
----

Chains
~~~~~~

Scan is inserted by the flow at each level separately. Stage ``5_scan``
(flow/scripts/scan_replace.tcl) replaces each kit flop by its scan twin
(``sg13g2_sdfrbpq_1`` or ``_2``) and ties its ``SCE`` to ``scan_en``. The stage
stops on any sequential cell without a twin other than a latch or a clock gate.
Stage ``8_stitch`` (flow/scripts/scan_stitch.tcl) groups the flops by the clock
port that roots them, shares the level's chains among those domains by flop
count, and orders each chain by placement. A synchronizer's first stage is
stitched directly in front of its second stage, so no chain ends on a first
stage (doc/spec.rst, Scan).

The partition has 6 chains on its single clock ``clk`` (``SCAN_DOMAINS = clk``).
The top has 6 chains of its own, numbered from 24 (``SCAN_FIRST = 24``) in the
order of ``SCAN_DOMAINS = core_clk fab_clk``. Its 1,550 core-domain flops get 5
chains and its 167 fabric-domain flops one (r36), so the fabric chain is always
bit 29.
Chain k of partition p is wired to top bit 6p + k. Chains stay inside their level
and functional clock domain.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bit
     - Level
     - Partition port
     - Clock domain
     - Flops
   * - 0
     - ``u_part0``
     - ``scan_in[0]``, ``scan_out[0]``
     - core
     - 887
   * - 1
     - ``u_part0``
     - ``scan_in[1]``, ``scan_out[1]``
     - core
     - 887
   * - 2
     - ``u_part0``
     - ``scan_in[2]``, ``scan_out[2]``
     - core
     - 888
   * - 3
     - ``u_part0``
     - ``scan_in[3]``, ``scan_out[3]``
     - core
     - 887
   * - 4
     - ``u_part0``
     - ``scan_in[4]``, ``scan_out[4]``
     - core
     - 887
   * - 5
     - ``u_part0``
     - ``scan_in[5]``, ``scan_out[5]``
     - core
     - 887
   * - 6
     - ``u_part1``
     - ``scan_in[0]``, ``scan_out[0]``
     - core
     - 887
   * - 7
     - ``u_part1``
     - ``scan_in[1]``, ``scan_out[1]``
     - core
     - 887
   * - 8
     - ``u_part1``
     - ``scan_in[2]``, ``scan_out[2]``
     - core
     - 888
   * - 9
     - ``u_part1``
     - ``scan_in[3]``, ``scan_out[3]``
     - core
     - 887
   * - 10
     - ``u_part1``
     - ``scan_in[4]``, ``scan_out[4]``
     - core
     - 887
   * - 11
     - ``u_part1``
     - ``scan_in[5]``, ``scan_out[5]``
     - core
     - 887
   * - 12
     - ``u_part2``
     - ``scan_in[0]``, ``scan_out[0]``
     - core
     - 887
   * - 13
     - ``u_part2``
     - ``scan_in[1]``, ``scan_out[1]``
     - core
     - 887
   * - 14
     - ``u_part2``
     - ``scan_in[2]``, ``scan_out[2]``
     - core
     - 888
   * - 15
     - ``u_part2``
     - ``scan_in[3]``, ``scan_out[3]``
     - core
     - 887
   * - 16
     - ``u_part2``
     - ``scan_in[4]``, ``scan_out[4]``
     - core
     - 887
   * - 17
     - ``u_part2``
     - ``scan_in[5]``, ``scan_out[5]``
     - core
     - 887
   * - 18
     - ``u_part3``
     - ``scan_in[0]``, ``scan_out[0]``
     - core
     - 887
   * - 19
     - ``u_part3``
     - ``scan_in[1]``, ``scan_out[1]``
     - core
     - 887
   * - 20
     - ``u_part3``
     - ``scan_in[2]``, ``scan_out[2]``
     - core
     - 888
   * - 21
     - ``u_part3``
     - ``scan_in[3]``, ``scan_out[3]``
     - core
     - 887
   * - 22
     - ``u_part3``
     - ``scan_in[4]``, ``scan_out[4]``
     - core
     - 887
   * - 23
     - ``u_part3``
     - ``scan_in[5]``, ``scan_out[5]``
     - core
     - 887
   * - 24
     - ``zsd_top``
     - 
     - core
     - 310
   * - 25
     - ``zsd_top``
     - 
     - core
     - 309
   * - 26
     - ``zsd_top``
     - 
     - core
     - 310
   * - 27
     - ``zsd_top``
     - 
     - core
     - 309
   * - 28
     - ``zsd_top``
     - 
     - core
     - 312
   * - 29
     - ``zsd_top``
     - 
     - fabric
     - 167

Each partition holds 5,323 scan flops, the top's own chains 1,717 (r36),
and the whole top 23,009. The lengths are taken from the stitch reports of the
two builds, traced again through the final netlists, and measured by shifting in
``make scan-shift-part`` and ``make scan-shift-top``. All three agree, and no
chain inverts. The partition's chains of 887 and 888 flops set the pattern
length, so the top's own chains are padded at the tester.

Test controls
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Capture
     - Operation and memory test
   * - ``test_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``scan_clk``
     - 25 MHz
     - one pulse a pattern
     - not used
   * - ``core_clk``, ``fab_clk``
     - not used
     - not used
     - running
   * - ``core_rst_n``, ``fab_rst_n``
     - 1
     - 1, or driven by the pattern
     - as in doc/spec.rst, Resets
   * - ``scan_in[29:0]``
     - chain data
     - don't care
     - 0
   * - other inputs
     - don't care (0 in ``make scan-shift-top``)
     - pattern data
     - functional

``test_mode`` is static. It is set before the first shift and held through all
shifts and captures of the test. The root clock muxes are plain ``sg13g2_mux2_2``
cells, so ``test_mode`` should change only while ``scan_clk`` and the functional
clocks are stopped, to avoid a short pulse on the trees. After a scan test the
flops and the SRAMs hold pattern data. Both resets must therefore be applied for
their minimum of 200 ns with ``test_mode`` at 0 and the functional clocks running
before the block is used.

``scan_en`` selects the scan input of all flops and opens all clock gates. It
is 1 for the whole load and unload, and 0 for the capture pulse. The loading of
one pattern unloads the response of the one before.

In operation and during the memory test, ``test_mode``, ``scan_en`` and
``scan_in[29:0]`` must be held at 0. The ``func`` and ``bist`` constraints set all
three to 0 by case analysis, so no other value is timed there. Each ``scan_out``
bit keeps following the last flop of its chain in operation, with the output
budget of the stream (4.2 ns on ``core_clk``) or, for bit 29, of the AHB-Lite bus
(12.5 ns on ``fab_clk``).

Shift clock and pattern time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_clk`` has a 40 ns period (25 MHz) with 1.2 ns of setup uncertainty and
0.05 ns of hold uncertainty (constraints/zsd_top.sdc, mode ``shift``). All 30
chains shift together, so a pattern takes as many shift cycles as the longest
chain.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Longest chain (bits 2, 8, 14 and 20)
     - 888 flops
     - r36 partition netlist
   * - Shift cycles a pattern
     - 888
     - r36
   * - Shift time a pattern, at 40 ns
     - 35.52 us
     - computed
   * - Pattern with one capture pulse
     - 889 cycles, 35.56 us
     - computed
   * - P patterns, with the final unload
     - 889 P + 888 cycles
     - computed

The ``shift`` constraints assume a tester that drives all inputs and samples
all outputs 20 ns into the cycle, the resets included. At the top these budgets
count from the scan clock at a register near the mean arrival, not from the
``scan_clk`` pin. The mean arrival at the top's registers is 5.21 ns after the
pin at slow and 2.28 ns at fast in r36's sign-off. Inputs must therefore change
within the first 20 ns after the clock reaches that register, and outputs are
stable from 20 ns after it until the next edge. ``shift`` sets only
``test_mode`` by case analysis and leaves ``scan_en`` free, so the capture paths
are timed on ``scan_clk`` as well.

The scan clock shares the functional trees. In ``shift`` the fabric tree is built
up with delay cells at the output of ``u_fab_clk_mux`` to the core tree's
insertion delay, so that both trees present one window to the scan ports
(doc/spec.rst, Clocks).

What test mode changes
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Element
     - Instances
     - With ``test_mode`` = 1
   * - Root clock muxes
     - ``u_test_ctrl.u_core_clk_mux``, ``u_test_ctrl.u_fab_clk_mux``
     - select ``scan_clk`` (pin ``A1``) on the core and the fabric tree. The
       partitions' ``clk``, the top's flops and the SRAM clocks then run on
       ``scan_clk``.
   * - Reset synchronizers
     - ``u_test_ctrl.u_core_rst_sync``, ``u_test_ctrl.u_fab_rst_sync``,
       ``u_reg_bridge.u_core_alive``, each partition's ``u_reset``
     - pass the reset pin straight to their output, so ``core_rst_n`` and
       ``fab_rst_n`` reach the flops' ``RESET_B`` directly. The synchronizer flops
       stay in the chains.
   * - Clock gates
     - 65 ``clock_gate`` cells (``sg13g2_slgcp_1``) in each partition, none at
       the top
     - unaffected by ``test_mode``. Their test enable is ``scan_en``, so they are
       open during shift and follow their functional enables in capture.

The AHB-facing registers of ``ahb_slave`` and the bias codes are cleared by
``fab_rst_n`` directly in all modes. No memory enable is gated by ``test_mode``.

Outside the chains
~~~~~~~~~~~~~~~~~~

The 10 SRAMs are not in the chains. The kit macros have no scan chain, and
the read data registers at their ``A_DOUT`` pins (``read_data0``, ``read_data1``
in ``u_bank_port``, and ``queue_rdata`` and ``buf_rdata`` at the top) are
ordinary scan flops. We keep any test mux out of the read path, because the SRAM
read binds the core clock with about 0.95 ns left for wire and skew
(doc/spec.rst, Timing budgets). The macros are covered by the memory test below.

During a scan test the macros are clocked by ``scan_clk`` and their functional
and BIST pins follow whatever the scan flops hold, so they can be written in
shift and in capture. Their contents are lost, and their read data is not known
to a pattern unless the macros are modelled. The logic that feeds only the macro
inputs is observed through the memory test and the functional tests, not through
scan. The latches of the clock gates and the two clock muxes are also outside the
chains. Every other sequential cell in the final netlists of r36 is a scan flop
on a chain.

Patterns and coverage
~~~~~~~~~~~~~~~~~~~~~

This project produces no ATPG pattern set and no fault-coverage figure. The
repository has no pattern generation setup, test protocol or fault list, and no
run record reports test coverage. The coverage in the README (lines and branches)
and the mutant counts are figures of RTL verification, not fault coverage. For
pattern generation the hand-off views (``make handoff``) give each level's final
netlist and its SDC in ``func``, ``bist`` and ``shift``.

Capture at speed is not provided. In test mode both trees run on ``scan_clk``.
The only way back to ``core_clk`` is to switch ``test_mode`` through the plain
root muxes, which also brings the reset synchronizers back into the reset paths.

Scan checks
~~~~~~~~~~~

``make scan-shift-part`` and ``make scan-shift-top`` read a final netlist, the
top with the partition's netlist beside it. They trace each chain from
``scan_in`` to ``scan_out`` through buffers, inverters and the partition
instances, and require every scan flop to be on exactly one chain with its
``SCE`` driven from ``scan_en``. The netlist is then simulated in Verilator with
``test_mode``, ``scan_en`` and both resets at 1, on a 25 MHz clock, for the
longest chain plus 256 cycles (1,144 at the top), and each chain's length is
measured from its output stream. The simulation has no delays, so timing comes
from sign-off and flat timing. No capture is simulated.
``make scan-shift-faults`` cuts partition chain 2 at flop 100 and must see
``chain 2 does not shift``. All three are part of ``make own-checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``make scan-shift-part``
     - pass, 6 chains, 5,323 flops, traced and measured lengths equal
     - own checks of r36
   * - ``make scan-shift-top``
     - pass, 30 chains, 23,009 flops, traced and measured lengths equal
     - own checks of r36
   * - ``make scan-shift-faults``
     - sees ``chain 2 does not shift``, as required
     - own checks of r36
   * - Sign-off ``slack`` in ``shift``, top
     - setup +6.349 ns at slow (``scan_en`` to ``u_part3/scan_en``), hold
       +0.007 ns at fast (``u_part1/cfg_rdata[9]`` to ``u_cfg_band1.q[9]``)
     - r36
   * - Sign-off ``slack`` in ``shift``, partition
     - setup +7.328 ns at slow, hold +0.042 ns at fast
     - r36
   * - ``make flat-timing``, ``shift``
     - shift window 0.917 ns at slow against 1.2 ns, hold +0.033 ns at fast
     - r36 (0.915 ns in r27, 1.608 ns in r28 and r30, 1.041 ns in r32,
       0.927 ns in r33)

Memory test
-----------

Engines
~~~~~~~

Six ``march_engine`` instances test the 10 memories. Each partition's
``u_bank_bist`` drives both banks with the same addresses and data and compares
each bank's read data separately. ``bist_seq`` at the top has one engine for
each top memory, so that each is tested over its full address range. Each engine
drives the macro's ``A_BIST_*`` pins from registers, with ``A_BIST_BM`` tied to
all ones and ``A_BIST_CLK`` on the same clock as ``A_CLK``. The engines run on
the core tree, so the test runs on ``core_clk`` at 120 MHz with ``test_mode`` at
0. All SRAM pins are timed at that rate in ``bist`` (doc/spec.rst, Levels and
modes).

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Words
     - Engine
     - ``FAIL`` bit
   * - ``u_bank0`` of partition p
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512
     - ``u_bank_bist.u_engine`` of partition p
     - 16 + 2p
   * - ``u_bank1`` of partition p
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512
     - ``u_bank_bist.u_engine`` of partition p
     - 17 + 2p
   * - ``u_trig_queue``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 256
     - ``u_bist_seq.u_queue_march``
     - 24
   * - ``u_out_buf``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 512
     - ``u_bist_seq.u_buf_march``
     - 25

Algorithm
~~~~~~~~~

Each engine runs March C-, one operation a cycle, first on the solid background
and then on the checkerboard. D is the background word of an address and ~D its
inverse.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - write D
   * - 1
     - up
     - read D, write ~D
   * - 2
     - up
     - read ~D, write D
   * - 3
     - down
     - read D, write ~D
   * - 4
     - down
     - read ~D, write D
   * - 5
     - up
     - read D

.. list-table::
   :header-rows: 1

   * - Background
     - D at an even word address
     - D at an odd word address
   * - solid
     - 0x00000000
     - 0x00000000
   * - checkerboard
     - 0x55555555
     - 0xAAAAAAAA

The elements take 10 operations a word, so a background takes 10N cycles and the
test 20N for N words. The down order is the bitwise inverse of the up counter
(511 to 0, or 255 to 0 for the queue). Addresses are the macro's word addresses,
so the checkerboard is a logical one. Read data is taken from the registers at
the ``A_DOUT`` pins and compared with the expected word, which a pipeline in the
engine carries along with the read. A mismatch sets the memory's fail bit, which
stays set until the next accepted start.

Both ports of a macro stay idle around each change of ``A_BIST_EN``. The
functional ``A_MEN`` is held low from at least two cycles before ``A_BIST_EN``
rises until at least two cycles after it falls (doc/spec.rst, Memory test).

Registers
~~~~~~~~~

The memory test is run from the registers below. All but ``BRIDGE_STATUS`` are
core registers, reached through the register bridge. Each access to them gets the
wait states given in the interface note (Registers) and is answered with ERROR while
``BRIDGE_STATUS.CORE_READY`` is 0. Only 32-bit accesses are served.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields used by the test
   * - 0x008
     - ``BRIDGE_STATUS``
     - RO
     - 0
     - bit 0 ``CORE_READY``
   * - 0x100
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``ACQ_ENABLE``
   * - 0x104
     - ``STATUS``
     - RO
     - 0x00000001
     - bit 0 ``IDLE``, bits 16:8 events outstanding
   * - 0x10C
     - ``BIST_CONTROL``
     - WO, reads 0
     - 
     - bit 0, write 1 to start
   * - 0x110
     - ``BIST_STATUS``
     - RO
     - 0x00000000
     - below

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - Bits
     - Field
     - Set by
     - Cleared by
   * - 0
     - ``BUSY``
     - accepted start
     - end of the test, core reset
   * - 1
     - ``DONE``
     - end of the test
     - accepted start, core reset
   * - 2
     - ``REFUSED``
     - refused start
     - accepted start, core reset
   * - 15:3
     - 0
     - 
     - 
   * - 25:16
     - ``FAIL``, one bit per memory, valid while ``DONE`` is 1
     - end of the test
     - accepted start, core reset
   * - 31:26
     - 0
     - 
     - 

A write of 0 to ``BIST_CONTROL`` bit 0 does nothing. A core reset also stops a
running test. A fabric reset does not touch it.

Start condition
~~~~~~~~~~~~~~~

``bist_seq`` accepts a start only when all of these hold in the cycle the request
reaches it:

- ``CONTROL.ACQ_ENABLE`` is 0
- no accepted event is outstanding (``STATUS.IDLE`` is 1), counted from the
  accept to the event's last half word taken from ``out_data``
- no test is running (``BUSY`` is 0)

Any other start is refused. The test writes every word of all 10 memories and
takes their ports over. A start with an event outstanding would destroy it and
cut the stream, and ``A_BIST_EN`` could change next to a functional access
(doc/design_review.rst, R4 and S4). A stream held by ``out_ready`` at 0 keeps its
events outstanding, so the start waits for the drain.

A refused start sets ``REFUSED`` and changes nothing else. A test that is running
goes on. ``REFUSED`` stays set until the next accepted start, so a test that
passed after a refused second start reads 0x00000006. A refused start in the
last cycle of a test delays ``DONE`` by one cycle.

Sequence
~~~~~~~~

1. After a core reset, wait for ``BRIDGE_STATUS.CORE_READY`` = 1.
2. Write 0 to ``CONTROL``.
3. Poll ``STATUS`` until it reads 0x00000001 (``IDLE``, no event outstanding).
4. Write 1 to ``BIST_CONTROL``.
5. Read ``BIST_STATUS``. 0x00000001 means the start was accepted. ``REFUSED``
   with ``BUSY`` at 0 means it was refused, and the sequence goes back to step 2.
6. Poll ``BIST_STATUS`` until ``BUSY`` is 0 and ``DONE`` is 1. With all memories
   good it reads 0x00000002. Otherwise bits 25:16 name the failing memories.
7. Set ``ACQ_ENABLE`` again to resume acquisition.

``ACQ_ENABLE`` may also be set while the test runs. ``trig_ready`` stays 0 while
``BUSY`` is 1, so no trigger is taken before the end. The memory contents are
lost, but all buffers were empty at the start and their pointers are left as they
were, so no reset is needed afterwards.

Run time
~~~~~~~~

Cycles are counted from the core clock edge at which ``bist_seq`` accepts the
start, where ``BUSY`` rises. An engine takes two lead cycles, its 20N operations
and four tail cycles after it sees its start. The top engines see it one edge
after the acceptance, and the bank engines two, because the partition registers
``bist_start`` once more. ``bist_seq`` takes one more edge to collect the results.

.. list-table::
   :header-rows: 1

   * - Event
     - Core cycles after the accepting edge
     - At 120 MHz
   * - ``u_trig_queue`` engine done
     - 5,127
     - 42.72 us
   * - ``u_out_buf`` engine done
     - 10,247
     - 85.39 us
   * - bank engines done
     - 10,248
     - 85.40 us
   * - ``BUSY`` falls, ``DONE`` and ``FAIL`` set
     - 10,249
     - 85.40 us
   * - ``trig_ready`` can rise again
     - 10,250
     - 85.41 us

These figures are computed from the RTL. The limit is 20,000 cycles
(doc/interface.rst, Memory test).

The testbench counts from the start of the ``BIST_CONTROL`` write on the bus, which
reaches ``bist_seq`` about 8 core cycles later through the bridge. In r36's
sign-off it saw ``trig_ready`` rise 10,258.2 and 10,258.4 cycles after that
point, and first read ``DONE`` by polling 10,282 cycles after it (10,283 to
10,286 in ``+test=bist_fault``), as in r27. The gate-level runs of both levels
read 10,258.2 to 10,258.6 cycles for ``trig_ready`` and the same polling
figures.

Verification
~~~~~~~~~~~~

``+test=bist`` is a run of the top-level testbench (tb/zsd_top_tb.sv). It starts
the test with data held in the buffers by ``out_ready`` at 0 (refused, stream
intact), starts it after the drain with acquisition enabled and triggers offered
during the test (none taken), starts it with ``ACQ_ENABLE`` set (refused), and
starts it again while it runs (refused, end within 2 cycles of an undisturbed
test). It then runs one more test and acquires events afterwards. Each test must
end with ``FAIL`` at 0 within 20,000 core cycles of the write.

``+test=bist_fault +sram_fault`` uses the RAM models in tb/models. Each keeps the
kit macro's name and ports and passes all pins to the kit's behavioural model,
except the BIST write data. With the plusarg, a 1 written on bit 0 over the BIST
port writes bit 1 as 0 in the first memory test and as 1 in the second. The first
fault shows only on the solid background and the second only on the checkerboard.
From the third test on, and on the functional port, the memory is good. The run
starts three tests and expects ``FAIL`` = 0x3FF, 0x3FF and 0. Tests are counted at
each rise of ``A_BIST_EN``. Both sign-off configurations list these models under
``[[macro]]``.

The testbench runs under sign-off's ``bench`` check on the RTL and its ``gatesim``
check on the netlists (``signoff run signoff/zsd_top.toml --only bench`` or
``--only gatesim``, and likewise for ``zsd_part``). ``make signoff`` runs both
levels in full, and ``bash scripts/ci.sh`` runs the bench in CI. No make target
runs the memory test alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
     - Record
   * - ``+test=bist``
     - RTL
     - pass, ``FAIL`` = 0 on all 10 memories
     - r36 sign-off ``bench``, CI
   * - ``+test=bist_fault +sram_fault``
     - RTL with tb/models
     - pass, ``FAIL`` = 0x3FF, 0x3FF, 0
     - r26, r36 sign-off ``bench``
   * - both runs, gate level
     - top synthesized and final netlists with the partitions in RTL
     - pass from three random start states and from all ones
     - r36 sign-off ``gatesim``
   * - both runs, gate level
     - partition synthesized and final netlists in all four instances, top in RTL
     - pass from the same four starts
     - r36 sign-off ``gatesim``
   * - mutants in ``march_engine``
     - RTL
     - the three that survived before r26 are caught by ``+test=bist_fault``
     - r26
   * - ``make four-state``
     - RTL
     - ``BIST_STATUS`` reads 0x00000000 after reset, no unknown output
     - own checks of r36

r26 ran the gate-level runs on r24b's netlists, which equal r25's to the file.
Two survivors in the memory test logic remain that no run at the ports can show
(``bist_seq.v:122`` and ``bank_bist.v:24``, listed in r26 and again in r36's
sign-off).

The memory test does not cover the macros' functional pins or the byte mask,
since ``A_BIST_BM`` is tied to all ones. The functional paths are covered by the
other testbench runs.
