Specification
=============

The block is the zero-suppression and derandomizer back end of a 128-strip
silicon-strip readout chip, built in IHP SG13G2 and clocked at 120 MHz. For each
accepted trigger it takes two 128-bit ADC beats per partition, removes pedestal and
common mode, keeps the clusters around seed strips, stores them in event banks and
sends the events in trigger order as a 16-bit stream. Ports, word formats,
registers and the outcome of requests that meet are given in the note
"Interface", which this specification follows.

Four identical partitions (``zsd_part``, instances ``u_part0`` to ``u_part3``) each
handle 32 strips. The top level (``zsd_top``) holds the trigger unit, the trigger
queue, the packer, the output stage, the register slave and the memory test
sequencer.

Data flow:

- ``trig_unit`` accepts a trigger, writes its crossing ID and event number into the
  trigger queue (``u_trig_queue``, 256x32) and pulses ``trig_accept`` to all four
  partitions.
- The front end sends the event's two beats to each partition. A partition
  subtracts pedestals and the common mode, finds clusters, and writes them as one
  segment into its two interleaved 512x32 banks (``u_bank0``, ``u_bank1``).
- The packer reads the queue entry and the four partition headers, writes the two
  event header words into the output buffer (``u_out_buf``, 512x32), then copies
  the segments of partitions 0 to 3 behind them.
- ``out_stage`` drains ``u_out_buf`` and sends each word as two half words on
  ``out_data``.

Configuration and status are reached through a 32-bit AHB-Lite slave on the fabric
clock. The bias-DAC codes live in the fabric domain. The other registers are in
the core domain behind ``reg_bridge``, and partition registers are reached from
there over the ``cfg_`` bus.

The RTL is frozen at commit 1c2f443. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and the commit names it. Changes
since the freeze: bf0531d (simulation checks start after a clock edge in reset;
reason: r13's gate-level run stopped from a random start; the synthesized logic
is unchanged).

Levels and modes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Cells, planned
     - Cells, measured
     - Memories
   * - ``zsd_part``
     - ``u_part0`` to ``u_part3``
     - 16,000 each
     - 16,070 (Yosys count), 19,926 after the flow's synthesis with buffers and ties
       (r25)
     - ``u_bank0``, ``u_bank1`` (``RM_IHPSG13_1P_512x32_c2_bm_bist``)
   * - ``zsd_top``
     - one
     - 11,000 outside the partitions
     - about 6,300 (r01's Yosys count; 6,242 in CI's early synthesis), 6,657 after
       the flow's synthesis, 8,177 at placement and 10,932 in the final layout (r25)
     - ``u_trig_queue`` (``RM_IHPSG13_1P_256x32_c2_bm_bist``), ``u_out_buf``
       (``RM_IHPSG13_1P_512x32_c2_bm_bist``)

The planned counts are estimates. The measured counts come from the first
synthesis and placement (run records r01, r03 and r04) and from r25. The partition
lands on its plan. The top needs a little over half its planned cells, and its
planned size is corrected to 6,300 cells. Nothing is added to reach the old figure.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - Clocks on the trees
     - Activity
   * - ``func``
     - 0
     - ``core_clk``, ``fab_clk``
     - normal operation
   * - ``bist``
     - 0
     - ``core_clk``, ``fab_clk``
     - ``func`` with the memory test running at 120 MHz
   * - ``shift``
     - 1
     - ``scan_clk`` on both trees
     - scan shift at 25 MHz, reset synchronizers bypassed

No mode disables the SRAM BIST pins by case analysis, so every SRAM pin is timed
at 120 MHz in ``func`` and in ``bist``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Modes
   * - ``core_clk``
     - core root mux (partition port ``clk``)
     - 8.333 ns
     - 0.25 ns
     - 0.05 ns
     - ``func``, ``bist``
   * - ``fab_clk``
     - fabric root mux
     - 25 ns
     - 0.75 ns
     - 0.05 ns
     - ``func``, ``bist``
   * - ``scan_clk``
     - both root muxes (partition port ``clk``)
     - 40 ns
     - 1.2 ns
     - 0.05 ns
     - ``shift``

Setup uncertainty is 3% of each period. ``fab_clk`` is asynchronous to
``core_clk``, and the two are never timed against each other. The only paths
between them are the crossings listed under Clock-domain crossings.

Each tree starts at a ``clock_mux`` in the right column, next to the clock pins.
``test_mode`` selects ``scan_clk`` on both muxes. A partition has a single clock
port ``clk``, so it needs no mux inside. The core tree runs as a trunk along
the top edge of the band and enters each partition at its bottom-right corner.

The top's own registers lie in an L, along the band and up the column. The
flow's tree builder lays an H-tree over the bounding box of that L and gives
each branch the same number of registers, so branch points that fall over the
partitions end up in the band and serve column registers from up to 2,400 um
away (r28). The flow therefore keeps the builder's leaf buffers but rebuilds
the levels above them as two subtrees, one for the column and one for the
band, each a recursive bisection with at most seven loads a node, and puts
delay at the column subtree's root until the two arrive together
(``flow/scripts/register_tree.tcl``). The SRAM clock pins then join the node
of their read-capture registers as before.

Timing uses a 5% on-chip variation derate (late 1.05, early 0.95) on cells and nets,
with extracted parasitics. Setup and hold are checked at the slow corner (1.08 V,
125 C) and hold also at the fast corner. The kit has no fast SRAM model at -40 C,
so the fast corner combines the standard cells at 1.32 V, -40 C with the SRAMs at
1.32 V, -55 C.

In ``shift`` one clock drives both trees. The core tree reaches partition 0's
registers in about 2 to 3 ns at slow, while the fabric tree is only about 0.5 ns
deep (estimates). We build the fabric tree's insertion delay up to the core
tree's, so that the scan ports and ``scan_en`` see one window of register clocks
and the paths between the two trees hold. The added latency also applies to
``fab_clk`` in ``func``, where it comes out of the 12.5 ns AHB-Lite output budget.

Partition pipeline
------------------

The sizing parameter ``STRIPS_PER_CYCLE`` (W) is set by ``ZSD_STRIPS_PER_CYCLE`` in
``rtl/common/zsd_sizing.vh``. It is 16 as planned, and 8 or 32 are allowed. An event
occupies the pipeline for max(2, 32/W) cycles. At W = 16 each beat is processed in
the cycle after it arrives.

The stages below are counted in edges from the edge at which the first beat is
sampled, which comes 2 to 16 cycles after the accepting edge A.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 0, 1
     - ``beat_in``
     - input registers for beat 0 and beat 1
   * - 1, 2
     - ``pedestal_sub``
     - d = a - ped for W strips, and the common-mode candidate flag
   * - 2, 3
     - ``common_mode``
     - strips into a three-slot strip store, running sum and count, complete at 3
   * - 4 to 7
     - ``cm_divider``
     - restoring division, two quotient bits a stage
   * - 8 to 10
     - ``cm_sub``
     - v = clip(d - c), seed and hit flags, amplitudes written into ``event_fifo``
   * - 11, 12
     - ``cluster_find``
     - kept runs by segmented scans in both directions, then cluster starts and
       ends with the cut at 8 strips
   * - 13
     - ``event_fifo``
     - start and end flags and segment size written, entry ready (D = 8 entries)
   * - 14 to 17
     - ``cluster_writer``
     - header token, then one cluster a cycle: 8-strip shift, length mask,
       charge, and words into a four-word queue
   * - 18
     - ``bank_port``
     - two words a cycle into the banks, word n to bank n mod 2; commit after the
       last word

The strip store has three slots at W = 16 and 32 because the strips of an event
wait six edges for the divider while beat pairs may arrive every two cycles. At
W = 8 ``beat_in`` buffers up to nine beats, since an event then takes four cycles
and up to eight events can be in flight. A negative sum S is divided as -S - 1 in
one's complement and ``cm_sub`` adds the missing unit back through its adder carry,
which keeps a carry chain out of the first divider stage.

Stages 1 to 6 have no stall, because the beats have no ready. At W = 8 an event
takes four cycles, so ``beat_in`` buffers the beats of the events in flight and
the trigger spacing max(3, 32/W) grows to 4 cycles.

Each partition keeps its configuration (32 pedestals, the mask and the two
thresholds) next to the logic that uses it, so only the narrow ``cfg_`` bus crosses
the partition edge.

The banks form one circular buffer of 1,024 words. ``wr_ptr`` marks the end of the
last committed event and ``rel_ptr`` the end of the last one drained by the packer.
Since each partition header holds its segment length, the packer knows how many
words to read before it reads them.

Flow control
------------

A partition must take each beat pair that arrives, so a trigger is accepted only
when all four partitions are sure to have space for its event. Each partition counts
the accepts it has received and the events its writer has committed to the
banks. From these counts it forms two conditions,
and ``room`` is their AND, registered:

- Words. Each counted accept reserves 33 words, the largest segment. When the
  writer commits the event, the unused part of the reservation is returned. The
  free space of the bank buffer, less the open reservations, must hold K more
  events of 33 words.
- Event slots. With E the number of events counted but not yet committed by the
  writer, ``room`` needs E + K <= D, where D is the depth of ``event_fifo``.

Only the D entries of ``event_fifo`` count as storage. Stages 1 to 6 cannot hold an
event back, so an event in the pipeline is bound to need a slot. Counting it from
its accept on keeps ``event_fifo`` from overflowing. A burst of triggers at the
minimum spacing is throttled by this term, and the sustained rate is set by the
drain.

Loop delay. K is the number of accepts that can reach a partition before ``room``
reflects them. The accept register in ``trig_unit`` is set at the accepting edge A
and drives ``trig_accept`` to the four partitions with no register on the way.
``room`` leaves a partition register and goes straight into the ``trig_ready``
register of ``trig_unit``. Let c be the number of edges from A to the edge at which
the partition's ``room`` register first reflects the accept. Since the partition
registers ``trig_accept`` at A+1, c is at least 2.

An accept at edge X was allowed by the ``room`` value registered at X-2, which
counts the accepts up to edge X-2-c. The accepts it does not count lie in the
c + 2 edges from X-1-c to X, the new one included. Accepts are at least
s = max(3, 32/W) cycles apart, so there are at most::

   K = ceil((c + 2) / s)

The interface note fixes K = 2. The partition must therefore keep c <= 2s - 2,
which is 4 edges at W = 16 and 6 at W = 8.

Depth of ``event_fifo``. D must leave the sustained workload unthrottled by the
slot term. ``room`` stays up until D - K + 1 events are counted, so with
``trig_valid`` held at 1 at least that many events are in flight whenever this term
holds ``trig_ready`` low. Each holds its slot for T_slot cycles, from the accepting
edge until ``trig_ready`` shows the slot free again after the writer takes the
event. The slot term then allows one accept every T_slot / (D - K + 1) cycles or
better, and this must not exceed the 48 cycles that the drain takes for a 24-word
event::

   D >= K - 1 + ceil(T_slot / 48)

T_slot is the sum of the latest second beat (17 cycles after A), the P edges from
``beat_in`` to the ``event_fifo`` write, the time the writer spends on the events
ahead of this one and on this one, and the return delay from the take to
``trig_ready`` (about c + 1 edges). For T_slot up to 48 cycles the bound gives
D = K, and each further 48 cycles adds one entry.

In the partition an accept is registered at A+1, counted at A+2 and shown in
``room`` at A+3, so c = 3 and K = ceil(5/3) = 2 at every allowed W. The counted
quantity is ``pending``, the accepts counted less the segments committed, and

   room = (pending + 2 <= D) and (used + 33 (pending + 2) <= 1024)

with ``used`` = ``wr_ptr`` - ``rel_ptr``. The sum ``used`` + 33 ``pending`` rises
only at an accept, by 33, so the writer can never pass ``rel_ptr`` + 1024. An event
leaves ``event_fifo`` before it commits, so the FIFO can never overflow. Immediate
assertions in ``event_fifo`` and ``flow_control`` check both.

The latest writer start is A + 16 + 14 = A + 30, and a nominal segment commits about
three cycles later. With the return of ``room`` each event holds its slot for about
36 cycles, under 48, so the bound gives D = 2. We take D = 8 because bursts
of nominal events then pass at about one accept in 5 cycles instead of one in 10
with D = 4 (scratch simulation of the partition), at a cost of about 2,700 flops.
The depth is the localparam ``EVENT_SLOTS`` in ``zsd_part.v``.

Packer and output stream
------------------------

Packer read path
~~~~~~~~~~~~~~~~

A packer read takes six edges from the request register to the packer's data
register, the same for all four partitions.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Placed
   * - 0
     - packer request (``rd_valid``, ``rd_addr``)
     - top
     - right column
   * - 1
     - request input register
     - partition
     - interface corner
   * - 2
     - SRAM samples address and enables
     - partition
     - bank pins
   * - 3
     - read data register, with no test logic before it
     - partition
     - at the bank's ``A_DOUT`` pins
   * - 4
     - bank select and output register (``rd_data``)
     - partition
     - interface corner
   * - 5
     - return register
     - top
     - band strip, halfway along the route
   * - 6
     - packer data register
     - top
     - right column

Each step is one register-to-register path. The request leg to partition 0 is the
longest, about 3.6 mm. At the slow corner a repeated route costs about 0.37 ns a
millimetre (estimate), so this leg uses about 1.3 ns of the period. The return
register splits each return route into two near-equal legs. For partition 0 it
therefore sits along the band rather than under the partition, and for partition
3 both legs are short. The step that binds is 2 to 3, the SRAM read (see Timing
budgets).

Output buffer port
~~~~~~~~~~~~~~~~~~

``u_out_buf`` has one port. Its cycles alternate between a read slot for
``out_stage`` and a write slot for the packer. The stream sends one half word a
cycle, so it consumes one 32-bit word in two cycles, which is the rate of the
read slots. The packer can write one word in two cycles, the same rate. At the
sustained rate both sides use all their slots, and the port is fully used.

A 24-word event is 48 half words, so it takes 48 cycles on the stream with
``out_ready`` held at 1. It takes exactly 48 only if the packer has a word ready at
every write slot. The packer reads the partitions at up to one word a cycle into an
eight-word staging FIFO, twice the write rate. It uses the spare reads to fetch the
next event's queue entry and partition headers while it still writes the current
event. Collecting an event (the queue entry, four header reads over the six-edge
read path and the booking edge) takes 12 cycles, as long as the drain of the
smallest event of 6 words. The writer therefore takes each event header from a
one-entry hold, and the packer starts collecting the next event as soon as it has
handed one over. A write slot lost at an event boundary would stretch the event to 50
cycles, because the port has no spare slots to catch up.

Memory test
-----------

``bist_seq`` starts all 10 memories together from one accepted start (see the
interface note for the start condition). Each partition's controller tests both of
its banks in parallel. ``bist_seq`` has two engines, one for each top
memory, so that each is tested over its full address range. Each engine runs
March C- on a solid and on a checkerboard background, one operation a cycle, which
takes 20N cycles for N words.

.. list-table::
   :header-rows: 1

   * - Memories
     - Engine
     - Words
     - Cycles
   * - ``u_bank0``, ``u_bank1`` of each partition
     - partition controller
     - 512
     - 10,240
   * - ``u_out_buf``
     - ``bist_seq``
     - 512
     - 10,240
   * - ``u_trig_queue``
     - ``bist_seq``
     - 256
     - 5,120

``DONE`` rises after the slowest engine, 10,240 cycles plus a few cycles to start
the engines and collect their results, well inside the 20,000 cycles allowed from
the accepted start. In the testbench ``trig_ready`` rises again 10,258 core
cycles after the ``BIST_CONTROL`` write (85.5 us at 120 MHz), which includes the
bridge crossing to the accepted start, and polling over AHB-Lite first reads
``DONE`` 10,282 cycles after the write.

The engines drive the ``A_BIST_*`` pins and compare the registered read data.
``A_BIST_BM`` is tied to all ones, ``A_DLY`` to 1, and ``A_BIST_CLK`` shares the
clock of ``A_CLK`` so the read arc of the Liberty holds for test reads. The
datasheet allows no access in the cycle before and the cycle after ``A_BIST_EN``
changes. ``bank_port`` and the top's memory ports therefore hold both ``A_MEN`` and
``A_BIST_MEN`` low in those cycles. The start condition guarantees that no
functional access is pending then.

Resets
------

Scheme
~~~~~~

- ``core_rst_n`` and ``fab_rst_n`` assert asynchronously and release through a
  two-stage ``reset_sync`` in their domain, placed in the right column.
- The core reset reaches each partition as ``rst_n`` from the top's synchronizer.
  A one-stage ``reset_sync`` at the partition's interface corner registers it once
  more, so the partitions leave reset one edge after the top's core logic. The top
  sends nothing to a partition in that edge. ``trig_ready`` is 0 until software
  sets ``ACQ_ENABLE``, the packer is idle, and no ``cfg_`` access can start before
  ``CORE_READY`` has risen.
- The AHB-facing registers of ``ahb_slave`` (address-phase capture,
  ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``) and the bias-DAC codes are
  cleared by ``fab_rst_n`` directly, whose release is synchronous to ``fab_clk``. The rest of the fabric domain uses the
  synchronized reset, and a core-register data phase that starts before that has
  released gets wait states.
- In ``test_mode`` each ``reset_sync`` passes its input straight through, so the
  reset pins control the flops during scan.

Minimum lengths
~~~~~~~~~~~~~~~

Each reset must be held for 200 ns, which is 24 core cycles or 8 fabric cycles.

The core reset must cover two things:

- The front end's beats of a trigger accepted just before the reset. The latest
  first beat comes 16 cycles after the accepting edge and the second beat one
  cycle later, 17 cycles (142 ns) in all. These beats reach the partitions while
  they are still in reset and are dropped, with 7 cycles to spare.
- The bridge round trip. ``CORE_READY`` falls within 3 fabric cycles of the
  assertion, and the fabric state machine ends a waiting transfer and drops its
  request at the next fabric edge, about 100 ns in all. The request is therefore
  low before the core-side synchronizer leaves reset, so nothing stale is
  performed afterwards.

After the release the core logic is running within 3 core cycles (25 ns).
``CORE_READY`` passes four flops and rises at least 3 fabric cycles (75 ns) after
the release, so the first core-register access finds the core logic running.

The fabric reset must cover the other direction. The fabric request flop clears at
the assertion. The core side sees the request fall within 3 core cycles. If it had
already started the access, it finishes it first, which takes a few core cycles
for a partition register. It then lowers the acknowledge, and the fabric side's
synchronizer sees it low within 3 fabric cycles. This takes at most about 160 ns
(estimate), so the handshake is idle on both sides when the fabric logic leaves
reset.

Across each crossing
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Crossing
     - Core reset alone
     - Fabric reset alone
   * - bridge request (fabric to core)
     - Core synchronizer cleared. The fabric side drops the request before the
       core leaves reset.
     - Request falls. The core completes an access already started, whole, and
       lowers the acknowledge.
   * - bridge acknowledge (core to fabric)
     - Acknowledge falls. A waiting transfer has already ended with ERROR through
       ``CORE_READY``.
     - Fabric synchronizer resets to 1, so no new request starts until the real
       acknowledge has been seen low.
   * - held address and write data (fabric to core)
     - Not affected.
     - Not reset, so the core never reads a cleared or torn word.
   * - held read data (core to fabric)
     - Not reset, so a read that the fabric side is completing gets the whole
       word.
     - Not affected. The fabric side discards the read.
   * - ``CORE_READY`` (core reset to fabric)
     - Falls within 3 fabric cycles, rises at most 6 fabric cycles after the
       release. Core registers answer ERROR meanwhile.
     - The two follower flops reset to 0 and pick up the flag two edges after the
       fabric logic leaves reset.

Ports during reset
~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

- ``trig_ready`` is 0 from the assertion of the core reset and stays 0 after it
  until ``ACQ_ENABLE`` is written.
- ADC beats that arrive while a partition is in reset are dropped by ``beat_in``.
- ``out_valid`` is 0 from the assertion of the core reset.
- While ``fab_rst_n`` is low the slave captures no address phase. While
  ``CORE_READY`` is 0 the core registers answer ERROR, and the fabric registers
  are still served.
- The top drives no ``trig_accept``, ``rd_valid``, ``cfg_valid`` or ``bist_start``
  to a partition whose ``rst_n`` is low.

Clock-domain crossings
----------------------

``reg_bridge`` uses a four-phase handshake. The fabric side loads address, write
flag and write data at the edge that raises the request. The core uses them only
after the request has passed its two-flop synchronizer, by which time they have
been stable for at least one core cycle. The core side performs the access, loads
the read data and raises the acknowledge. The fabric side takes the read data
after its synchronizer, ends the AHB-Lite transfer and lowers the request, and the
core side then lowers the acknowledge. A new request waits until the acknowledge
is seen low.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Structure
   * - bridge request
     - fabric to core
     - ``sync_2ff`` on the core's synchronized reset
   * - bridge acknowledge
     - core to fabric
     - ``sync_2ff`` with ``RESET_VALUE`` 1, on the fabric's synchronized reset
   * - address, write flag, write data
     - fabric to core
     - held register without reset, changed only while no request is open
   * - read data
     - core to fabric
     - held register without reset, loaded before the acknowledge rises
   * - ``CORE_READY``
     - core reset to fabric
     - two ``fab_clk`` flops cleared by ``core_rst_n`` (D = 1), followed by two
       ``fab_clk`` flops that ``core_rst_n`` does not clear
   * - ``core_rst_n``, ``fab_rst_n``
     - pin to its domain
     - ``reset_sync``, plus ``fab_rst_n`` directly on the AHB-facing registers
       and the bias codes
   * - ``bias_code``
     - fabric to block outputs
     - register outputs, changed only by an AHB-Lite write

Only the output of the last ``CORE_READY`` flop is used. The first two fall
asynchronously with the core reset, and a state machine reading them could take
an illegal branch. The bias-DAC codes cross no domain inside the block. The
sign-off crossings check must find no path between the two domains other than
these.

Scan
----

Scan chains stay inside their level and their functional clock domain.

.. list-table::
   :header-rows: 1

   * - Top ``scan_in`` / ``scan_out``
     - Level
     - Partition port
     - Domain
   * - 0 to 5
     - ``u_part0``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core
   * - 6 to 11
     - ``u_part1``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core
   * - 12 to 17
     - ``u_part2``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core
   * - 18 to 23
     - ``u_part3``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - core
   * - 24 to 28
     - ``zsd_top``
     - 
     - core
   * - 29
     - ``zsd_top``
     - 
     - fabric

Chain lengths are balanced within each level at scan insertion. In r25's final
netlists each partition holds 5,323 scan flops, 887 or 888 to a chain, and the
top's own chains hold 1,676 (301 to 303 in chains 24 to 28, 167 in chain 29).
All 30 chains shift together, so a pattern takes 888 shift cycles, 35.5 us at
25 MHz. ``make scan-shift-top`` traces every chain in the final netlists and
measures its length in simulation.

- All clock gates are the ``clock_gate`` wrapper with its test enable tied to
  ``scan_en``. Gates are open during shift and follow their functional enables
  in capture.
- In ``test_mode`` the reset synchronizers are bypassed and the root muxes select
  ``scan_clk``.
- A synchronizer's first stage is stitched directly in front of its second stage,
  so no chain ends on a first stage and its output feeds nothing new.
- The SRAMs are not in the chains. Their read data registers are scan flops, so
  the only scan mux on the read path is inside the register.

Floorplan
---------

Outline
~~~~~~~

The die is a rectangle of 5:1 with a notch of a fifth of each side at the lower
left. The partitions sit in a row along the top edge above the notch's height, and
the top logic fills the L below and beside them. A row across the die holds a
10 um left margin, four partitions of width w, three 40 um channels and a right
column of 460 um, so the die width is 4w + 590 um.

The width of a partition is set by the notch. All four partitions must reach the
top logic from the same corner, so at least 100 um of partition 0's bottom edge must
lie over the band::

   10 + w - (4w + 590) / 5 >= 100,  so  w >= 1,040 um

We take w = 1,060 um. This leaves 104 um over the band, and about 187 um right of
the two banks (436.64 um each with halos) for the port registers. This gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - Die
     - 4,830 x 966 um
   * - Notch
     - 966 x 193 um
   * - Partition
     - 1,060 x 755 um
   * - Channels between partitions
     - 40 um
   * - Band under the partitions
     - 3,404 x 193 um
   * - Right column
     - 460 x 966 um

The partition height is the die height less the notch height and 17 um for the top
edge margin and the gap above the notch. The right column takes ``u_out_buf``
(416.64 um wide) with two 10 um halos and a margin to the right edge.

Partition area
~~~~~~~~~~~~~~

Utilization is standard-cell area over the placement region less its macros and
their halos, measured by the project's floorplan check. The target is 52%.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Outline, 1,060 x 755 um
     - 800,300
   * - Two banks with 10 um halos, 436.64 x 211.34 um each
     - 184,560
   * - Left for cells
     - 615,740
   * - Cell area at 52%
     - 320,200
   * - Planned cells, 16,000 at about 23 um2 (estimate)
     - 368,000

The outline follows from the notch, not from the cell area. It holds 52% for up to
about 320,000 um2 of placed cells, that is 20 um2 a cell at 16,000 cells. At the
planned 23 um2 a cell it would reach about 60%. We keep it until first synthesis
measures the cell area. If that confirms the planned area, the partitions and the
die grow together at 5:1. Sizing for 368,000 um2 at 52% needs 707,700 um2 of
placement area plus the banks, which the same rules give as partitions of about
1,122 x 795 um in a die of about 5,080 x 1,016 um.

Sizes after first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition holds 5,244 flops, more than twice the 2,200 assumed above, so its
placed cell area is 491,080 um2 (r03, one tie cell shared by up to eight flops).
At 52% over a placement region less the banks and halos (183,500 um2) this needs a
core of about 1,127,000 um2. The flow therefore sizes the outline from the cells:

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - After first synthesis
   * - Partition
     - 1,060 x 755 um
     - 1,286 x 893 um
   * - Die
     - 4,830 x 966 um
     - 5,690.2 x 1,138.04 um
   * - Notch
     - 966 x 193 um
     - 1,138.0 x 227.6 um
   * - Channels between partitions
     - 40 um
     - 20.08 um (two 10 um halos)
   * - Partition 0 over the band
     - 104 um
     - 158 um
   * - Right column
     - 460 um
     - 476 um
   * - Band strip for top logic
     - 63 um
     - 8 rows (30.2 um) right of ``u_part2``, 3 rows (11.3 um) left of it, over 4,086 um

The die height followed from the partition height and the notch at a fifth of the
height (0.8 H = 893 + 7.8 + 10, so H = 1,138 um), and the width is 5 H. The ADC
strip below has since raised it to 1,150.14 um. The top's
logic placed at 169,100 um2, so 50% needs about 338,000 um2. The strip gives
92,700 um2 and the column rows 235,000 um2, 51.6% in all (r04).

Once the placer's buffers were no longer kept (r15), the top placed at about
169,800 um2 in a region that had grown to 373,800 um2 with the strip at eight rows
along its whole length: 45.4%. The band registers all stand right of
``u_part2``, and left of it the strip held only repeaters and the tree, about
7,800 um2 in r16b (10% of eight rows there). Left of ``u_part2``'s halo the strip
is therefore three rows high. The region is then 345,900 um2 and the top places
at 49.1% (r17a). A strip of six or seven rows along the whole length reached the
same figure, but cells of the tree and of the repair could not then be legalized
(r15).

ADC strip
~~~~~~~~~

Every ADC input of the top has a buffer of the top's own, placed in one row of
cells that runs along the top edge over the four partitions. Each buffer stands
over the partition pin that it feeds, and so right under its own port pin, which
keeps the strip order. The ADC pins of a partition are 9.6 um apart and a
``sg13g2_buf_2`` is 2.4 um wide, so the 130 buffers of a partition need only one
row. The supply grid's TopMetal1 straps cross the row every 30 um. Where a
strap's via stack would stand over a buffer, the buffer moves to the nearer side
of the strap (113 of 520 move, by at most 3.6 um), because pdngen builds no stack
over a cell's pins.

The row's lower edge keeps a gap g from the partitions' top edge. The straps over
the row must end 1.64 um (TopMetal1 spacing) clear of the partition's TopMetal1.
They reach down to the lower edge of the lower TopMetal2 line below, which is
centred on the row's lower rail and is 2.5 um wide. That is further than the
0.21 + 0.42 um that a TopVia1 and its TopMetal1 enclosure need on the rail::

   g >= 1.64 + max(0.21 + 0.42, 2.5 / 2) = 2.89 um

No line of the TopMetal2 grid crosses the straps over the row, since the
partitions have TopMetal1 up to their top edge. Two TopMetal2 lines of 2.5 um, 2 um
apart, therefore run along the die over the row. The lower one is centred on the
row's lower rail and the upper one lies over one further row of core, which takes
no cells. Each line carries the supply of the rail on the far side of the row, so
that every strap spans the row from its own rail to its own line. Like the grid's
lines, both end in supply pins at the die edges.

The die height is the least that holds all of this on whole rows of 3.78 um:

- the partitions stand one halo (10 um) over the notch, on the 0.42 um track grid,
  so their origin is at y = 240.24 um and their top edge at 1,133.24 um;
- the first row boundary at least 2.89 um higher is 1,137.78 um, which makes
  g = 4.54 um;
- the ADC row and the supply row end at 1,145.34 um, and the 4.8 um core margin
  gives H = 1,150.14 um.

A die 3.78 um lower moves the notch and so the partitions down by less than one
row, and the supply row no longer fits.

The space over the partitions is for the ADC nets alone, which run straight down
from their pins. The channels between the partitions and the gaps at both ends
of the row are closed on every layer up to TopMetal1 for one halo (10 um) under
the partitions' top edge. Left open, they gave the global router a corridor over
the partitions, and a ``core_clk`` branch to ``u_part3`` took it. The new outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Before the strip
     - With the strip
   * - Die
     - 5,690.2 x 1,138.04 um (6,475,675 um2)
     - 5,690.2 x 1,150.14 um (6,544,527 um2)
   * - Aspect ratio
     - 5.00
     - 4.95
   * - Notch
     - 1,138.0 x 227.6 um
     - 1,138.0 x 230.0 um
   * - Partitions' origin (y)
     - 237.30 um
     - 240.24 um
   * - ADC strip
     - none
     - one row (1,137.78 to 1,141.56 um) over 5,204.2 um, 19,672 um2
   * - Supply rows above the strip
     - none
     - one (3.78 um), no cells

The die stays within the goal of 6,620,000 um2 with 75,470 um2 to spare, and the
channels between the partitions stay at 20.08 um. The band strip, the band and
the right column keep their rows, because the strip's top row still ends at
226.8 um. The 3.44 um between it and the partitions' halos carries no row and is
blocked, so that the region matches the rows. Of it, 0.5 um (2,040 um2) had
counted in r17a's region, and the rest had been halo. The top's placement region
is then 363,505 um2: the 345,900 um2 of r17a less those 2,040 um2, plus 19,672 um2
of ADC row. The 520 buffers add 4,717 um2 of cells, and the top places at 48.1%
(r28, at detailed placement). The figure includes the ADC row, which is only 24%
full. The column and the band strip alone are at 49.5%.

The strip's static drop is small. With every ADC bit toggling each cycle at
120 MHz the 520 buffers draw about 0.65 mA (typical Liberty), and the two lines
of 33 ohm end to end, fed at both die edges, drop about 2.9 mV (0.24%) at the
worst point.

The droop when one beat edge switches all 520 buffers at once is an estimate
from ``make strip-droop`` (``scripts/strip_droop.py``), which simulates the
strip in ngspice with the kit's transistor netlists of ``sg13g2_buf_2`` and of
the ``sg13g2_buf_4`` that the SDC puts at each input, on a resistive model of
the strip's supply: each rail of the row is Metal1 of 0.44 um (0.31 ohm/um); a
via stack of 13.5 ohm every 60 um a supply joins it to its TopMetal2 line (Via1
to Via4 with 8 cuts of 20 ohm, TopVia1 with 3 of 4 ohm, TopVia2 with 1 of
2.2 ohm, as ``6_pdn`` builds them); and the lines (5.8 mohm/um) end in ideal
sources at both die edges. Each buffer drives 6.3 fF, the largest ADC pin
capacitance of the partition's typical view and 2 fF of wire. The model has
no capacitance on the supply at all (no decap, no cell, junction or line
capacitance), and leaves out the right column's 15 straps to the lines, all of
which make the droop larger than the layout's, and the package, which makes it
smaller. With the figures of r32's partition view:

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply
     - Buffer delay, ideal supply
     - Lowest supply across a buffer
     - Time under 90%, both edges
     - Largest delay increase
   * - slow (``mos_ss``, 125 C)
     - 1.08 V
     - 99 to 102 ps
     - 0.807 V (25.3% droop), ``adc_data[276]``
     - 382 ps
     - 60 ps
   * - typical (``mos_tt``, 25 C)
     - 1.20 V
     - 62 to 65 ps
     - 0.807 V (32.7%), ``adc_data[276]``
     - 316 ps
     - 56 ps
   * - fast (``mos_ff``, -40 C)
     - 1.32 V
     - 42 to 43 ps
     - 0.787 V (40.4%), ``adc_data[276]``
     - 268 ps
     - 50 ps

The droop is deep but short, and only the strip's own cells sit on the row's
rails: the 520 buffers, taps and fill. It slows the buffers by at most 60 ps
at slow, against the 1.09 ns that the ADC budget leaves inside the partition
(Partition ports), and a slower buffer costs no hold. A buffer whose input
does not switch passes the droop to its partition pin for the same few hundred
picoseconds after the beat edge, which is within the data's own settling
before the partition's capture edge. The partitions' and the column's grids
meet the strip's lines only at the die edges and at the column's straps, so the
droop does not reach their cells in this model. The figures are estimates.

Top logic region
~~~~~~~~~~~~~~~~

The whole L is about 1.10 mm2, or 0.93 mm2 without the two top memories, and the
top's cells would fill only about 27% of that.
The top logic's region is therefore the right column plus a strip along the top
edge of the band, under the partitions' corners. The rest of the band is a routing
channel under a hard placement blockage.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Right column, 460 x 966 um
     - 444,360
   * - ``u_out_buf`` and ``u_trig_queue`` with 10 um halos
     - 152,880
   * - Left for cells in the column
     - 291,480
   * - Top cells, 11,000 at about 23 um2 (estimate)
     - 253,000
   * - Region needed at 50%
     - 506,000
   * - Band strip needed
     - 214,520

Over the 3,404 um length of the band the strip is about 63 um high (estimate).
It is sized again at first synthesis for 50%. It carries the return registers, the
``cfg_`` and pointer pipelines, their repeaters and the core clock trunk. The
channel below it carries the nets along the die, about 430 of them at the column
end (estimate), on about 800 horizontal tracks of Metal3 and Metal5 over the band's
height.

Placement
~~~~~~~~~

- Inside a partition the two banks sit side by side along the bottom edge,
  mirrored (``MX``) so that their pins face up into the logic. The beats enter at
  the top edge and the data flow down. The port registers for the top-level
  interface sit in the bottom-right corner, right of ``u_bank1``.
- In the right column ``u_out_buf`` sits low with its pins facing down to the
  packer and ``out_stage``. ``u_trig_queue`` sits above it. ``trig_unit``,
  ``ahb_slave``, ``reg_bridge``, ``bist_seq``, ``test_ctrl`` and the clock and
  reset roots are placed by their pins.
- Macros get 10 um halos. The SRAM read data registers are placed at the
  ``A_DOUT`` pins.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ADC beats
     - top, in strip order above each partition
   * - trigger, AHB-Lite, test, clocks and resets
     - right
   * - output stream
     - bottom, right of the notch
   * - bias-DAC codes
     - notch edges
   * - partition ADC beats
     - partition top edge
   * - partition ports to the top
     - partition bottom edge right of ``u_bank1``, and the lowest part of its
       right edge

Signal pins are on Metal4 along horizontal edges and on Metal3 along vertical
edges, at both levels.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Power grid
   * - ``zsd_part``
     - Metal1 to Metal5
     - Metal5 and TopMetal1 straps, power pins on TopMetal1
   * - ``zsd_top``
     - Metal1 to TopMetal1
     - TopMetal2 grid over the die, fed from TopMetal2 pins at the die edge

- Over the SRAMs, Metal5 straps cross their Metal4 supply pins. ``VDDARRAY!`` is
  tied to the core supply with ``VDD!``.
- The top's cells in the column and the band strip get Metal5 and TopMetal1
  straps under the TopMetal2 grid. The ADC strip's TopMetal1 straps reach two
  TopMetal2 lines of their own along the top edge (see ADC strip).
- TopMetal2 lines keep 5 um apart wherever one is wider than 5 um and they run side
  by side for more than 50 um, straps and rings included (TM2.bR). The kit's deck
  checks this rule only as a recommended rule, so the project measures it itself.
- Antennas: every gate, inside a partition too, meets the kit's cumulative ratio
  (200 for metal) counting only the diffusion that the metals up to the layer
  judged already join to it. The partition's abstract carries the gate area
  behind each input and its own metal on each pin, so that the top's router and
  sign-off see those gates. The kit's deck counts a diode that only a higher
  metal joins, so the project runs a stricter copy of it on each level's GDS
  (``make strict-antenna``). A gate up to 1.1 times the limit may stand and is
  listed; one above it fails.

Static IR drop is limited to 2% per rail. Because the drops of the two levels add,
each level gets 1%. The partition is measured from its TopMetal1 pins, the top from
the real feed points on its TopMetal2 edge pins. The SRAM power model in the kit's
Liberty is a set of scalar values, so IR figures that include the memories are
estimates.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The SRAM read binds the core clock. The figures are from the kit's slow-corner
Liberty of the 512x32 macro, apart from the setup, which is typical of a scan flop
at moderate slew.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.333
   * - ``A_CLK`` to ``A_DOUT`` at slow, 6.45 ns at 10 fF, with the 1.05 derate
     - 6.77
   * - Added delay for a 34 fF load (route and register), with the derate
     - 0.06
   * - Setup uncertainty
     - 0.25
   * - Setup of the read register (scan flop)
     - about 0.3
   * - Left for the ``A_DOUT`` wire and the skew from macro to register
     - about 0.95

The read registers are placed at the pins on the macro's own clock branch, and the
``A_DOUT`` nets are not buffered. Scan flop setup grows to about 0.8 ns at the
slowest data slews in the kit's tables, so a long or weakly driven ``A_DOUT`` net
would use up the margin.

SRAM inputs
~~~~~~~~~~~

Address, data and enable inputs have negative or small setup and several
nanoseconds of slack. Their hold at slow is 0.7 to 0.95 ns, more than a register
next to the pins provides, so hold buffers are expected on all SRAM inputs,
functional and BIST. The flow's hold repair inserts them, and the setup slack pays
for them.

Top-level ports
~~~~~~~~~~~~~~~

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
   * - ``ahb_*``
     - ``fab_clk``
     - 12.5 ns
     - 12.5 ns
     - ``func``, ``bist``
   * - ``fab_rst_n``
     - ``fab_clk``
     - 12.5 ns
     - 
     - ``func``, ``bist``
   * - every data input and output, resets included
     - ``scan_clk``
     - 20 ns
     - 20 ns
     - ``shift``
   * - ``scan_out[29:0]`` but bit 29
     - ``core_clk``
     - 
     - 4.2 ns
     - ``func``, ``bist``
   * - ``scan_out[29]``
     - ``fab_clk``
     - 
     - 12.5 ns
     - ``func``, ``bist``

In ``shift`` the tester drives and samples every pin at half the scan period, so
each data port, not only the test ports, has the 20 ns budget on ``scan_clk``.
The specification's limits name only the test ports in ``shift``.

Outside shift each ``scan_out`` bit follows the last register of its chain. Nothing
samples it then, but it keeps a budget on that register's clock. The stitch numbers
the top's chains by clock, so the fabric chain is always the last one, bit 29.
The sign-off configuration holds every ``scan_out`` bit to 4.2 ns in ``func`` and
``bist``, bit 29 included, which is stricter than the SDC.

``fab_rst_n`` gets the AHB-Lite input delay because it clears the AHB-facing
registers directly. Recovery and removal on those registers are checked at both
corners, and it has no false path.

Partition ports
~~~~~~~~~~~~~~~

Every functional signal port of ``zsd_part`` is registered inside the partition
next to its pin. Apart from the ADC beats, the far end is a register in the top,
so each crossing is one register-to-register path. We split the period
between the partition (pin to its register, or register to pin, with its clock
insertion) and the top (the route and the register at the far end). The partition's
constraints give the top's share, counted from the mean clock arrival at the
partition's registers, as input and output delays on ``clk``, and flat timing
checks the sum. Ports whose route runs along the band to the right column
leave most of the period to the top. The exceptions are ``part_id`` (tied at the
top), ``test_mode`` (static in each mode) and ``rst_n`` (recovery and removal only).

.. list-table::
   :header-rows: 1

   * - Ports
     - Far-end register
     - Top share of the period
   * - ``adc_*``
     - none, top-level input (3.3 ns)
     - 60% (5.00 ns)
   * - ``trig_accept``
     - ``trig_unit`` accept register
     - 45% (3.75 ns)
   * - ``room``
     - ``trig_unit`` ``trig_ready`` register
     - 55% (4.58 ns)
   * - ``rd_valid``, ``rd_addr``, ``rel_ptr``
     - packer request and pointer registers
     - 45% (3.75 ns)
   * - ``rd_data``, ``wr_ptr``
     - return and pointer registers in the band strip
     - 55% (4.58 ns)
   * - ``cfg_*`` in, ``cfg_rdata``
     - ``cfg_`` pipeline registers in the band strip
     - 45% in (3.75 ns), 55% out (4.58 ns)
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - ``bist_seq`` registers
     - 45% in (3.75 ns), 55% out (4.58 ns)
   * - ``scan_in``, ``scan_out``, ``scan_en`` (``shift``)
     - top-level ports (20 ns)
     - 60% of the scan period (24 ns)

The ADC beats reach the partition through the top's strip buffers (see ADC strip).
The partition's 60% must cover the top's 3.3 ns input delay, the port wire, the
buffer and its wire to the partition pin, and the partition's clock lead. The
3.3 ns count from the top's registers and the 5.00 ns from the partition's, whose
clock leads by 0.5 ns at slow (Clock arrival across the levels). At the slow
corner the wires and the buffer add 0.11 ns (r28, at detailed placement)::

   3.3 + 0.11 + 0.5 = 3.91 ns <= 5.00 ns

which leaves 1.09 ns. At the fast corner the buffer adds 0.04 ns to the earliest
arrival, which only helps the partition's hold at its beat registers. Beat hold
is read with one corner loaded: with the slow and fast views in one session,
OpenSTA takes the partition's clock tree delay from the slow view at the fast
corner too (1.702 ns for 0.773 ns), which overstates the hold slack before the
tree by 0.93 ns.

Flat timing
~~~~~~~~~~~

Flat timing across both levels, in ``func``, ``bist`` and ``shift`` at the slow and
fast corners, is the project's STA script on the final netlists with each
level's extracted parasitics. Before routing, placed timing at the slow corner with
ideal clocks should be no worse than -0.42 ns (5% of the core period). The top's
scan outputs from partition 0 miss this at placement (r25: -0.987 ns from
``u_part0/scan_out[1]`` to ``scan_out[1]`` against the 4.2 ns budget in ``func``),
because their wires cross the die. They meet timing once the tree is built and the
ECO stage has buffered the partition pins.

Clock arrival across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's core tree feeds each partition's ``clk`` early, so that the partition's
registers lead the mean arrival at the top's registers by 0.5 ns at slow, within
0.1 ns. The ADC beats, which have no top register, get their hold margin from
that lead.
The registers at both ends of every partition-port path, and the packer's read
registers, must arrive within the limits below at every corner. The flat-timing
run measures them, together with the insertion delay of each register group and
the worst clock-pin slew.

.. list-table::
   :header-rows: 1

   * - Mode
     - Registers
     - Arrival window
   * - ``func``, ``bist``
     - both ends of the partition-port paths and the packer's read registers, both levels
     - 1.0 ns (the 0.5 ns lead and 0.5 ns of spread)
   * - ``shift``
     - every scan register of both levels, core and fabric trees
     - 1.2 ns (the setup uncertainty of ``scan_clk``)
