Design review
=============

The architecture was worked through with concrete cases before design work began.
Each row below is a case that failed, with the change that followed and the test
or run that covers it. Rows R1 to R10 come from the first pass, and rows S1 to S5
from a second pass over the revised architecture. Rows A1 to A7, at the end,
come from a review of the ADC strip floorplan by an engineer who had no part in
it. Section names refer to the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the banks empty and ``trig_valid`` held at 1, triggers are accepted
       every 3 cycles. The word reservation alone lets about 28 events in, while the
       writer needs 17 cycles for a 33-word event, so a few-entry ``event_fifo``
       overflows and later events no longer match the trigger queue.
     - high
     - ``room`` has a second term in event slots, and the writer writes two words
       a cycle (Flow control).
     - ``+test=spacing``: bursts of 33-word and of nominal
       events at minimum spacing, checked against the model, with no event lost
       and ``trig_ready`` throttling.
   * - R2
     - A fabric reset lands while a bridge write holds its request and the core
       synchronizer has already seen it. The held address and data clear, and the
       core writes a wrong or torn word.
     - high
     - Four-phase handshake. Held address and data have no reset and change only
       with no request open. After its reset the fabric side waits for the
       acknowledge to fall. The minimum fabric reset covers the round trip.
     - ``+test=reset_traffic`` and ``+test=reset_bridge``: a fabric reset in each cycle of a bridge write and
       read. The core register holds either the old or the whole new value.
   * - R3
     - A core-register write during a core reset holds ``ahb_hreadyout`` low for
       the whole reset and is then performed on the cleared registers. The same
       happens when the reset falls between the core's write and its acknowledge.
     - high
     - A fabric-domain ``CORE_READY`` flag. While it is 0 core addresses get ERROR,
       and a waiting transfer ends with ERROR and drops its request.
     - ``+test=reset_traffic`` and ``+test=reset_bridge``: accesses during a core reset (ERROR, bias writes
       served) and a core reset in each cycle of a bridge transfer.
   * - R4
     - The memory test is started with acquisition stopped but ``out_ready`` low,
       so the banks, the staging FIFO and ``u_out_buf`` still hold data.
       ``A_BIST_EN`` changes next to a functional access, pending reads return test
       data, and the stream sends a cut event.
     - medium
     - A start is taken only when the datapath is idle, otherwise it is refused
       with a status bit. ``A_MEN`` is held low in the cycles around each
       ``A_BIST_EN`` change. The 20,000 cycles count from the accepted start.
     - ``+test=bist``: a start while the test runs (refused), a start with data
       in flight (refused, stream intact) and a
       start after draining.
   * - R5
     - The master issues a write in the first cycle after ``fab_rst_n`` releases,
       while the slave is still held by its reset synchronizer. The slave answers
       OKAY and drops the write.
     - medium
     - The AHB-facing registers are reset by ``fab_rst_n`` directly. The logic
       behind them uses the synchronized reset, and the data phase waits for it.
     - ``+test=reset_traffic`` and ``+test=reset_bridge``: a write and a read in the first cycle after the
       fabric reset.
   * - R6
     - One BIST address counter over 0 to 511 serves both top memories. The
       256-word queue sees address 256 as address 0, reads back what was just
       written there, and a good memory reports a fail.
     - medium
     - Each memory is tested over its own range, with two engines at the top
       (Memory test).
     - ``+test=bist`` in RTL simulation, and on the synthesized and routed
       netlists in sign-off gate-level simulation (partition since r05, top since
       r12), with all 10 memories passing. ``+test=bist_fault`` gives every
       memory a fault that only one background shows and expects each engine to
       report it.
   * - R7
     - At W = 8 an event takes 4 cycles. With a trigger every 3 cycles and no
       ready on the beats, a train of 12 triggers leaves a partition 3 events
       behind and beats are overwritten.
     - medium
     - Trigger spacing is max(3, 32/W) cycles, and at W = 8 ``beat_in`` buffers
       up to nine beats.
     - ``+test=spacing`` at the chosen W.
   * - R8
     - The band and the right column, less the two top memories, leave about
       0.93 mm2 for about 0.25 mm2 of top cells. That is about 27%, so 50% cannot
       be reached over the whole L.
     - medium
     - The top logic region is the right column plus a strip along the band's top
       edge. The rest of the band is a routing channel under a hard placement
       blockage (Floorplan).
     - Top floorplan check at placement (``make check-floorplan-top``, part of
       ``make own-checks``).
   * - R9
     - A 1,000 x 720 um partition less its two banks allows 18 um2 a cell at 52%,
       against about 23 um2 expected once the tree and repairs are added.
     - medium
     - Outline derived again from the notch and the cell area (1,060 x 755 um
       partition, 4,830 x 966 um die). It holds 52% for up to about 320,000 um2 of
       cells and grows if first synthesis measures more (Floorplan).
     - First-synthesis run record in ``runs/``, with cell count and area per
       level.
   * - R10
     - In ``shift`` the scan clock reaches partition 0's registers through the core
       tree in 2 to 3 ns and the fabric registers in about 0.5 ns. The scan ports
       and ``scan_en`` see a spread wider than the 1.2 ns window, and the bridge
       paths miss hold by 1.5 to 3 ns.
     - medium
     - The fabric tree's insertion delay is built up to the core tree's (Clocks).
     - Closed (r22c, r23). The clock-tree stage builds the fabric tree up with
       delay cells at its mux output (12 in r25 and r27, within 0.1 ns of the
       core tree's mean at slow). In r12 the bridge paths held in ``shift``, but
       hold from the AHB-Lite ports into the fabric registers missed there
       (-0.479 ns at slow) and the flat-timing shift window was 1.770 ns against
       1.2 ns. The tester's budgets are now
       counted from a register on sign-off's safe side (7295f9f), and the ECO
       stage sizes the shift chain on the extracted wires: the top's sign-off
       ``slack`` passes in ``shift`` at every corner, and the flat shift window
       is 0.915 ns at slow in r27 (``make flat-timing``).
   * - S1
     - Beats of a trigger accepted just before a core reset arrive after it and
       pair with the first trigger accepted after it.
     - medium
     - The latest first beat comes 16 cycles after the accept. The minimum core
       reset (200 ns, 24 cycles) is longer than that plus the second beat, so these
       beats reach the partitions in reset and are dropped. ``ACQ_ENABLE`` is 0
       after the reset (Resets).
     - ``+test=reset_traffic`` and ``+test=reset_bridge``.
   * - S2
     - The ``room`` rule counted the pipeline stages from ``beat_in`` to
       ``event_fifo`` as event storage. Those stages cannot hold an event back, so
       ``event_fifo`` could still overflow in a burst.
     - high
     - ``room`` counts only the D slots of ``event_fifo`` against the events
       accepted and not yet committed by the writer, plus the K accepts of the loop. D
       follows from the loop. A burst at minimum spacing is throttled, and the
       sustained rate is the drain's (Flow control).
     - ``+test=spacing``.
   * - S3
     - ``CORE_READY`` falls asynchronously with ``core_rst_n`` and feeds fabric
       logic directly, so a core reset can send the fabric state machine down an
       illegal branch.
     - medium
     - Two more ``fab_clk`` flops, not cleared by ``core_rst_n``, follow the flag,
       and only their output is used. The minimum core reset covers the extra
       delay (Clock-domain crossings).
     - ``+test=reset_traffic`` and ``+test=reset_bridge`` and the sign-off crossings check.
   * - S4
     - The start condition looked only at the buffers, so the memory test could
       start while an accepted event was still due from the front end.
     - medium
     - A start needs ``ACQ_ENABLE`` = 0 and no accepted event outstanding, counted
       from the accept to the event's last half word on ``out_data``.
       ``trig_ready`` is 0 while the test runs.
     - ``+test=bist``.
   * - S5
     - ``fab_rst_n`` clears the AHB-facing registers directly, but its release had
       no timing budget, so recovery and removal went unchecked.
     - medium
     - ``fab_rst_n`` gets the AHB-Lite input delay (12.5 ns on ``fab_clk``) in
       ``func`` and ``bist``. Recovery and removal are checked at both corners,
       with no false path (Timing budgets).
     - Closed (r12). Recovery and removal pass in ``func`` and ``bist`` at the slow,
       typical and fast corners in the top's sign-off run.

The covering tests are runs of the top-level testbench, named by their ``+test``
plusarg. All twelve runs pass on the RTL. S4 is covered only in part: a start that
is refused because data is held in the buffers is tested, but a start while an
accepted trigger's beats are still due cannot be made from the bus, because a
bridge write takes longer than the front end's latest beat. S5 has been closed on the routed top since r12, and R10 since r22c
(r23 repeated it from a fresh clone).

ADC strip floorplan
-------------------

The Floorplan section (ADC strip) and the ADC budget were worked through with
concrete cases on the placed top of 953f18b: pin and row counts, the budgets at
both corners, power to the new row, the notch, and hold at the beats.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - ``insert_buffer -net`` moves the net object that it is given to the load
       side and gives the port a new one, so the dont_touch meant for the port's
       net landed on the buffer's output. 12_global_route then stopped on
       ODB-0373 when it connected the antenna diode at ``u_part0/adc_data[0]``.
     - high
     - The port's net is taken from the port after the insertion and set
       dont_touch. The floorplan check's ``adc_strip`` item requires the
       dont_touch on the port's net and not on the output (215c08e, c79a330).
     - r28 routes the top; ``make check-floorplan-top``.
   * - A2
     - ``make port-buffers`` looked for the ADC ports' buffers inside the
       partition and failed on the strip (no top input reaches a partition pin),
       and its fault case no longer printed the line that it waits for.
     - high
     - Both are removed. Sign-off's ``electrical`` check sees the strip buffer at
       every port (215c08e).
     - Sign-off ``electrical`` on r28.
   * - A3
     - The gap was derived from a TopVia1 on the lower rail (2.27 um), but the
       straps reach down to the lower edge of the TopMetal2 line centred on that
       rail, 1.25 um below it. A gap of 2.27 to 2.89 um would put strap ends 1.02
       to 1.64 um from the partition's TopMetal1, under the 1.64 um spacing.
     - medium
     - ``ADC_GAP`` is 1.64 + 1.25 = 2.89 um. The rows do not move (g = 4.54 um).
     - Sign-off DRC on r28.
   * - A4
     - With the dont_touch moved, the partition antenna guard would put 520 more
       diodes into the ADC row, on nets of about 5 um that the buffer's own
       diffusion already protects, some of them under the straps.
     - low
     - Nets driven by a locked cell (only the strip buffers are locked) get no
       guard diode.
     - r28 (``partition antennas`` count in 12_global_route); sign-off antenna
       and ``make strict-antenna``.
   * - A5
     - The ADC budget compared the beat's 3.41 ns, counted from the top's
       registers, with the partition's 5.00 ns, counted from its own registers,
       whose clock leads by 0.5 ns (0.68 to 0.75 ns before the ECO trims).
     - medium
     - The budget adds the lead: 3.3 + 0.11 + 0.5 = 3.91 ns, 1.09 ns inside
       (Partition ports).
     - Flat timing across both levels on r28.
   * - A6
     - With both corners loaded, OpenSTA takes the partition's clock tree delay
       from the slow view at fast too, so the beat hold before the tree read
       +1.108 ns against +0.179 ns with the fast view alone.
     - low
     - Beat hold figures are read with one corner loaded, as sign-off and flat
       timing do (Partition ports).
     - Sign-off ``slack`` and flat timing at fast on r28.
   * - A7
     - One beat edge switches all 520 buffers at once, on a row with no decap,
       fed by two 2.5 um lines of 33 ohm.
     - low
     - The static drop is about 2.9 mV (0.24%). The droop, estimated by
       ``make strip-droop`` with no supply capacitance at all, is at most
       25.3% at slow (40.4% at fast) for under 400 ps after the edge, and it
       slows the strip buffers by at most 60 ps, against 1.09 ns inside the
       ADC budget. Only the strip's own cells sit on the row's rails. No
       change to the design (ADC strip).
     - ``make strip-droop`` on r32's partition view (estimate).

Row A8 was found in a test build of the new floorplan at global route, after
the review.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A8
     - The new space over the partitions opened a routing corridor. A
       ``core_clk`` branch to ``u_part3``'s clock trim ran up the channel right of
       ``u_part2`` and back along the top (3,873 um of guides against 1,800 um in
       r27). ``u_part3/clk`` arrived at 4.39 ns at slow instead of 2.89 ns, and the
       beats at ``u_part3`` missed hold by 0.54 ns after global route.
     - high
     - The channels and both ends are capped on every layer up to TopMetal1 for
       one halo under the partitions' top edge (9a28889). In the test build the
       branch then took 2,369 um, ``u_part3/clk`` 3.14 ns, and global route ended
       at -0.080 ns of hold at slow, which the ECO stage repairs.
     - r28.

The review also found the README and the region arithmetic out of date, and the
spec silent on the strip's supply lines. Those were corrected with the
derivation (8fa5c18).

