r35: the packer's header hold (1169693), stopped in the top's ECO
===================================================================

The run was to lay out and sign off commit 1169693, which gives the packer
a one-entry hold for event headers. It built the partition and signed it off,
and took the top through detailed routing. The top's ECO stage then left
TopMetal1 spacing misses that detailed routing could not clear, and the run
was stopped there. No layout, timing or sign-off figure of the top exists for
1169693.

The drain-rate bug
------------------

With ``trig_valid`` and ``out_ready`` held at 1, events with every partition
empty (6 words, 12 half words) left one per 16 cycles instead of one per 12.
The planner held one event and began collecting the next only when the writer
took the current event's header. Collecting takes 12 cycles, and the current
event's data reads then queued behind the next event's header reads, which
have priority. The writer waited for its data and took headers 20 and 12
cycles apart. 0ecb48c adds drain-rate windows to ``+test=spacing``, which
fail on the RTL before the change. 1169693 moves the header words into a
one-entry hold at the edge the planner hands them over, and the planner starts
the next collection at that edge.

Bench (``signoff run signoff/zsd_top.toml --only lock,design,bench``, RTL):

.. list-table::
   :header-rows: 1

   * - Window of ``+test=spacing``
     - 4e5a95c
     - 1169693
   * - 6-word and 8-word events mixed, 79 events, 556 words
     - 1,328 cycles, 216 idle
     - 1,112 cycles, 0 idle
   * - 6-word events, trigger queue full, 100 events
     - 1,600 cycles, 400 idle
     - 1,200 cycles, 0 idle
   * - 6-word events, queue emptying, 255 events
     - 4,076 cycles, 1,016 idle
     - 3,060 cycles, 0 idle
   * - verdict
     - BENCH FAIL (event 177 took 20 cycles, expected 12)
     - BENCH PASS, 17 of 17 bench items

With 1169693 coverage reads 99.9% of lines and 99.6% of branches and mutants
29 of 30 and 18 of 20 (survivors ``bist_seq.v:122``, ``packer.v:336``, the
former line 312, and ``cluster_find.v:94``). ``+test=workload`` still reads 48
cycles per 24-word event. A probe build of the bench (not committed) also
timed the spacing run's bursts on the stream: 35 events of 134 words took
9,380 cycles and 55 of 24 words 2,640 cycles, two cycles a word with no idle
cycle, before and after the change. The drain-rate windows were also run at
W = 8 and W = 32, in a standalone build with ``ZSD_STRIPS_PER_CYCLE`` changed
in a copy of rtl/: they fail before the change and pass after it with the
same cycle counts as at W = 16.

Layout
------

The clone first built the partition at 4e5a95c (``make -j2 gds-part
abstract-part handoff-part NUM_CORES=7``, 21:27 to 21:48), then moved to
1169693, which changes no partition input, and ran ``make -j2 -k signoff
NUM_CORES=7 SIGNOFF_THREADS=3`` from 21:51. The partition was not rebuilt.

::

   SIGNOFF PASS zsd_part: 31 passed; not applicable: frozen, levels, faults

The top reached detailed routing at 22:07 with no violation. After global
route the repair read +0.164 ns of setup at slow and -0.276 ns of hold, which
the ECO repairs. Global route overflow was 0, TopMetal1 7.55% used. The ECO's
first round changed 347 cells (``u_part0``'s ``scan_out[0]`` to ``[2]``
buffered, 5 clock pins, 9 drivers) and rerouted 842 nets. Its detailed
routing went 4294, 294, 305, 125, 117 ... violations and stayed at one for the
last iterations of 64 (22:52). The diodes of that round (54 nets) were routed
next and stayed at three (23:31):

::

   violation type: Metal Spacing  srcs: net:VSS net:net9997
     bbox = (5426.4000, 510.3800) - (5427.9800, 556.0600) on Layer TopMetal1
   violation type: Metal Spacing  srcs: net:VSS net:net8980
     bbox = (5606.4000, 517.5800) - (5607.9800, 564.0400) on Layer TopMetal1

Both nets are scan-enable and reset fanout nets, and both misses lie over
``u_out_buf`` (5268.9 to 5685.5 um by 507.6 to 698.9 um). The VSS straps
there are 3.2 um wide at x = 5423.2, 5483.2, 5543.2 and 5603.2 um. The
TopMetal1 tracks lie at 1.46 + 2.28k um, so the straps fall at a different
offset to the tracks each time. The wire beside the strap at 5426.4 um ends
1.58 um from it (the rule is 1.64 um), so its centre is at 5428.80 um, between
the tracks at 5427.86 and 5430.14 um. It is off the track grid. At 1.64 um of
width, every wire on the nearer track would miss the rule. A repeated route
with only the ECO's nets open does not move it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r35b
     - ca3d1c8: the ECO's global routes take the first route's layer
       adjustments (TopMetal1 at 0.5)
     - the same violation counts, iteration by iteration. The adjustments
       change capacity only, and TopMetal1 is 7.55% used. Reverted (027148b).
   * - x36
     - test build, the ECO's signal layers limited to Metal5
     - refused: ``DRT-0155 Guide in net _00664_ uses layer TopMetal1 (12)
       that is outside the allowed routing range``
   * - x36b
     - test build, the ECO's first route cut at 20 iterations, then the wires
       of the five nets it left with violations removed and routed again
     - after 20 iterations 7 violations, all over ``u_out_buf``: 3 on
       TopMetal1 (net8980, net9997) and 4 on Metal4 (``queue_men`` against
       VSS). Routed again from their guides, the five nets began at 97
       violations and rose to 145 in 8 iterations, so the run was stopped.
   * - x37, x38
     - test builds from global route, with TopMetal1 (x38), and Metal4 as
       well (x37), at zero capacity over ``u_out_buf``
     - both stopped in global route with the same congestion, 140 overflows
       (Metal2 49, Metal3 36, Metal4 49, Metal5 5, TopMetal1 1), TopMetal1
       use down from 7.55% to 1.94%. The vertical traffic of the right column
       needs TopMetal1 over the macro.

Every miss of the ECO's routing lies over ``u_out_buf``, where the first
global route already takes TopMetal1 down by half for the same reason. Each
ECO route that stays stuck runs all 64 iterations, about 40 minutes. Keeping all
signal wires off TopMetal1 there congests the right column (x37, x38). The
misses lie next to the VSS straps, whose offset to the TopMetal1 tracks
changes from strap to strap, so the next attempts are to place the straps
over ``u_out_buf`` on the track grid's phase, or to route the ECO's nets over
the macro only on tracks that keep 1.64 um from every strap.

Not checked
-----------

- The top's layout, timing, power, IR drop, DRC and LVS for 1169693, its
  sign-off and the own checks. The gate-level bench runs of 1169693.
- ``+test=spacing`` cannot run at W = 8, because its spacing check expects
  the 3-cycle trigger spacing of W = 16. This predates 1169693.
