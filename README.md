# Manistee-ZS

Manistee-ZS is the zero-suppression and derandomizer back end of a 128-strip
silicon-strip readout chip, in IHP SG13G2 at 120 MHz. Four hardened partitions
(`zsd_part`) each take 32 strips of 8-bit ADC data per trigger, subtract pedestals
and the common mode, find clusters and store them in two 512x32 event banks. The
top (`zsd_top`) queues the triggers, packs the events in trigger order into a
512x32 output buffer, streams them as 16-bit words, and holds the AHB-Lite
register slave, the memory test sequencer and the scan and clock controls.

![Top level after routing, partitions shown as their abstracts](doc/images/zsd_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, word formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
architecture is [doc/design_review.rst](doc/design_review.rst).

## Status

The figures come from r25 ([runs/r25_clean_build.rst](runs/r25_clean_build.rst)),
`make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3` in a fresh clone of c5f06d1,
which built both levels from the sources in one piece in 308 minutes with exit status 0, and from
r26 ([runs/r26_memory_faults.rst](runs/r26_memory_faults.rst)) for the mutants.
The earlier runs that led here are recorded in [runs/](runs/index.rst).

The partition is signed off: `signoff run signoff/zsd_part.toml` ends in
SIGNOFF PASS with 28 checks, as in every fresh-clone run since r16, each with
the same netlist. The top is not signed off. Its `signoff run` ends in SIGNOFF OPEN: 29
checks pass (DRC, LVS, antennas with the partition's inputs checked, `slack` in
every mode, gate-level simulation of both netlists, equivalence, mutants,
crossings, clocks, IR and `record` among them), and `electrical` is open on its
`tool:` row alone (below). Every own check passes (`own-checks: all 19
passed`, with the strict antenna deck clean at both levels and both flat clock
windows inside their limits), and the hand-off views are built.

r25 reproduces r24b, the layout adopted before it, to the file: the final DEF
and netlist of each level, the flat timing reports and all sign-off figures but
the bench's run time and the mutants' draw are identical. r24b had been built
as a continuation of r24a in r24a's checkout, after the strict antenna deck
found one gate over its limit in r24a's GDS. The flow therefore runs the
antenna pass twice (`ANTENNA_PASSES = 2`), and r25 is its first build in one
piece ([runs/r24_abstract_antennas.rst](runs/r24_abstract_antennas.rst)).

The testbench and the sign-off configuration changed after r25's clone
(53124f3): the RAM models now carry a BIST write fault for the new run
`+test=bist_fault`. r26 ran bench, coverage, mutants and gate-level
simulation with them on r24b's netlists, which equal r25's, and CI passed at
3f2ef88. A `make signoff` of main after 53124f3 has not been run.

The RTL is frozen at commit 1c2f443; one change after it (bf0531d, simulation
checks only) names its reason, r13's gate-level stop.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | partition +0.139 ns; top +0.166 ns (registers +0.268 ns) | r25 |
| Hold, every mode and corner | >= 0 | partition +0.037 ns; top +0.050 ns, `shift` included | r25 |
| Sustained rate, 24-word events | <= 48 cycles per event | 48 | bench `+test=workload` |
| Memory test, all 10 memories | pass within 20,000 cycles | pass, DONE after 10,258 cycles; also in gate-level simulation of both levels; `+test=bist_fault` finds a fault on each background | bench, r25, r26 |
| Partition size | about 16,000 cells | 16,070 (Yosys count), 19,926 synthesized in the flow | r01, r15 |
| Top size | about 11,000 cells, corrected to 5,500 | about 5,500 (Yosys count), 6,657 synthesized in the flow | r01, r15 |
| Utilization | 52% partition, 50% top | partition 52.1% (r03); top 49.1% at placement | r03, r19, r21, r22c |
| Outline | about 5:1, notch of a fifth each way | 5,690.2 x 1,138.04 um, notch 1,138.0 x 227.6 um | r04 |
| Static IR drop | 1% a level | sign-off's `ir` passes at each level against 1% (estimate: typical SRAM power model) | r25 |
| Coverage | 90% lines and branches | top 99.9% of lines and 99.6% of branches, partition 99.8% and 99.2%, in CI | r25, r26 |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20, partition 29 of 30 and 20 of 20, with faulty RAM models in `+test=bist_fault` | r26 |
| DRC, LVS | clean | clean at both levels | r25 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make tm2-spacing`, r25 |
| Antennas behind partition pins | the kit's cumulative ratio (200), counting only diffusion that the metals so far join; up to 1.1 times it listed | no gate flagged at either level (r21's top: 9 nets over 220, worst 422.9; r24a's: 1 at 257.7); sign-off's `antenna` checks the partition inputs | `make strict-antenna`, r25 |
| Scan | every chain shifts | 6 partition chains (5,323 flops); at the top 30 chains, 24 through the partitions and 6 of its own (22,968 flops), shift | `make scan-shift-top`, r25 |
| Flat timing | setup and hold met; windows port 1.0 ns, shift 1.2 ns | setup +0.135 ns and hold +0.037 ns in every mode; port window 0.929 ns, shift window 0.987 ns at slow | `make flat-timing`, r25 |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 checks); top SIGNOFF OPEN: 29 checks pass, `record` among them, `electrical` open on its `tool:` row only | r25 |

Closed:

- Specification, interface note, design review table, reference model and
  testbench (all tests passing on the RTL and on both netlists of each level),
  mutation and coverage bars, coverage in CI. `.ci/run` passed in a fresh clone
  of 3f2ef88 with an empty HOME (11 passed, 0 failed, 16 minutes at
  `NUM_CORES=4`, the twelve bench runs and the faulty RAM models included), as
  it had at c90a5f1 and at 7d68d31, the flow of r22c.
- Both levels placed, routed and streamed to GDS with scan chains and clock
  trees, an ECO stage on the extracted routed database, and hand-off views
  (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per
  mode).
- `make signoff` in one piece from a fresh clone: both levels built from the
  sources, each level's `signoff run`, the own checks and the hand-off views.
  In r25 (c5f06d1), as in r23 (7d68d31), it ended with exit status 0:
  partition SIGNOFF PASS, top SIGNOFF OPEN on its pending row only, and
  `own-checks: all 19 passed`.
- The top's `shift` hold and removal misses of r14b: the ECO stage and the final
  report now read the extraction before the constraints, so that the port budget
  references are chosen as in sign-off, and the flow counts the tester's budgets
  from a register on sign-off's safe side at both corners (7295f9f). Sign-off's
  `slack` passes at the top.
- The three survivors in the memory test engine that a healthy memory cannot
  show: the RAM models in `tb/models` wrap the kit's with a BIST write fault
  that only one background shows, and `+test=bist_fault` expects every engine
  to report it and a later start to clear it (r26,
  [runs/r26_memory_faults.rst](runs/r26_memory_faults.rst)). The survivors
  that remain cannot be shown at the ports and are listed there.
- The partition check that stopped r13's gate-level run from a random start:
  the simulation checks now start after a clock edge in reset (bf0531d).
- Our own checks, each with a fault case that must fail: the floorplan and scan
  targets, the port buffers behind the ADC ports, the scan shift simulation on
  both final netlists, the four-state reset simulation, flat timing with the
  clock arrival report across both levels, the TopMetal2 spacing, the strict
  antenna deck on both levels' GDS and the hand-off SDC and Liberty writers.
  `make own-checks` runs all of them and names each one that fails. Flat
  timing refuses a port budget reference more than 0.1 ns from the mean arrival at the top's registers (0.019 ns at worst on r16b), and
  `make flat-reference-faults` shows it refusing one when half of the top's
  register tree is slowed (1.328 ns off on r16b's files at `func`, slow).
- The partition's synthesized count (19,926 against r11's 20,055) follows from
  bf0531d, which took the simulation checks out of synthesis; see r14's record.
- Top utilization: a band strip of three rows left of `u_part2`, where it held
  only repeaters and the tree, and eight right of it places the top at 49.1%
  (target 50% +/- 3 points). r19 built it in one piece from a fresh clone, with
  up to four rounds of antenna diodes at each step, and sign-off's `antenna`,
  DRC and LVS passed there and in r20b.
- Flat clock windows: each partition's `clk` has a trim pair, and the ECO stage
  sizes the pairs and the lead chain for a 0.5 ns lead, and the shift chain, on
  the extracted wires, changing masters only so that each reading is exact. In
  r20b and r21 the port window is 0.958 ns (limit 1.0 ns) and the shift window 0.991 ns
  (limit 1.2 ns) at slow, in r22c 0.966 ns and 0.995 ns, and flat setup and
  hold are met in every mode. The
  tree's estimates had missed the extraction by 0.5 to 0.8 ns (r16b: 1.272 and
  1.866 ns), and two earlier corrections with new cells in the ECO stage (r17b,
  r18) landed up to 0.26 ns off. A partition output that misses setup with over
  0.5 ns of slew gets a buffer at its pin in the ECO stage (six scan outputs in
  r20b; `u_part0/scan_out[1]` had missed by 0.158 ns in r20a).
- Antennas behind the partition pins (r22): the strict copy of the kit's deck
  (`scripts/strict_antenna_deck.sh`, `make strict-antenna`, fault case
  `make strict-antenna-faults`) flagged 12 nets of r21's top, 9 over 220
  against 200. Stage `13_antenna` gives each flagged gate a diode at its pin or
  straight under the partition pin that reaches it, moving the strip's cells
  over by the diode's width where the rows are full (r22c: 14 diodes, 399
  cells moved by 1.44 um), and up to three ECO rounds on the extracted wires
  follow (`13_antenna_eco`: in r22 one hold miss at fast and one load miss that
  the stage itself had caused were repaired there). On r22c the deck flags no
  gate at either level.

Open (each sign-off item is listed in [signoff/pending](signoff/pending)):

- Top `electrical`: the 521 ADC ports, whose buffers stand inside the
  partition. Sign-off reads the partition as a black box and cannot see them (a
  `tool:` reason, tried again with signoff 1.6d on r16b, r21, r22c, r23 and r25);
  `make port-buffers` stands in for it. Because the pending row covers the
  whole check, another electrical miss would also show as OPEN, so each run's
  electrical items are read in its record (r15a had two slew misses there, r19
  and r22b one capacitance miss each; r15b, r16b, r20b, r21, r22c, r24a, r24b and r25 none).
- The second antenna stage takes about an hour (59 minutes in r25), most of it
  in one detailed route of the full strip under `u_part3`, whose last
  violations the router clears in a single thread.
- The flow's final report counts antenna diodes as fanout: r20b's and r21's
  read one driver over the limit of 8 (`eco_drive_1_510741`, 3 loads and 8
  diodes on one net). Sign-off counts diodes as capacitance and not as fanout.
  In r22c the ECO rounds after the antenna stage split that net, and the
  report lists no miss.

## Building

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys;
Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Result |
| --- | --- |
| `make place-part` | partition through placement |
| `make abstract-part` | partition through routing, with its LEF and Liberty views |
| `make place-top` | top through placement, on the routed partition's views |
| `make gds-part`, `make gds-top`, `make all` | routing, fill and GDS |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets held to the placed database |
| `make handoff` | hand-off views of both levels under `build/handoff/` |
| `make own-checks` | the project's own checks on the final layouts, with their fault cases |
| `make signoff` | both levels from the sources, `signoff run` on each level, the own checks and the hand-off views |
| `signoff run signoff/zsd_part.toml`, `signoff run signoff/zsd_top.toml` | sign-off of each level |

Outputs go to `build/`. `NUM_CORES` sets the thread count of the flow (8 by
default) and `SIGNOFF_THREADS` that of the sign-off runs (4). A whole
`make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3` took 308 minutes in r25 on a
15-core machine, with other simulation runs sharing it for the first 100
minutes: the partition flow about 60 minutes (30 alone), the top's flow to GDS
about 215 (`13_eco` 71, the two antenna passes with their strict decks and ECO
rounds about 105), each sign-off run about 15 to 30 and the own checks about
35. The flow repeats exactly at a fixed thread count.

## Tests

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the lock comparison, the bench, coverage and mutation checks of both
levels, the four-state reset simulation with its fault case, the partition flow
through scan stitching with its checks, `signoff run --early` on the placed
partition and on the synthesized top, and the floorplan check with its fault
case. It ends with a line `ci: N passed, N failed`. The layout checks need the
routed levels and run under `make signoff`, not in CI.
