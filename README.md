# Manistee-ZS

Manistee-ZS is the zero-suppression and derandomizer back end of a 128-strip
silicon-strip readout chip, in IHP SG13G2 at 120 MHz. Four hardened partitions
(`zsd_part`) each take 32 strips of 8-bit ADC data per trigger, subtract pedestals
and the common mode, find clusters and store them in two 512x32 event banks. The
top (`zsd_top`) queues the triggers, packs the events in trigger order into a
512x32 output buffer, streams them as 16-bit words, and holds the AHB-Lite
register slave, the memory test sequencer and the scan and clock controls.

![Top level after routing (r32), partitions shown as their abstracts](doc/images/zsd_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, word formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
architecture is [doc/design_review.rst](doc/design_review.rst).

## Status

Figures are from r32 ([runs/r32_fresh_clone.rst](runs/r32_fresh_clone.rst)):
`make -j2 -k signoff NUM_CORES=7 SIGNOFF_THREADS=3` in a fresh clone of 4fd6cd5
on an empty build, 2 h 37 min. It is the first build in one piece of the top
with its ADC strip and with the register tree's column and band subtrees
(054ca03).

- `zsd_part`: SIGNOFF PASS with 31 checks, and again with `--release`. Its
  figures are those recorded from r25 to r30.
- `zsd_top`: every check passes but `record`, which failed on the wire length
  (2.8% under the figure recorded from r27). `signoff run signoff/zsd_top.toml
  --record` on the same build gave SIGNOFF PASS with 31 checks, and those
  figures are committed (1a604ca). `electrical`, `grid`, `lvs`, `ir`, `slack`,
  `clocks` and `drc` all pass, and `signoff/pending` does not exist.
- Own checks: all pass but `flat-timing`, whose port window across the four
  partitions is 1.030 ns against 1.0 ns at slow, and `flat-reference-faults`,
  whose fault case named a clock net that 054ca03 had replaced. The shift
  window, which failed in r28 and r30 at 1.608 ns, is 1.041 ns (limit 1.2 ns).
- 1a604ca fixes both: the ECO may now drive a partition's clock pin with a
  `sg13g2_buf_4`, which in the first ECO round of a test build on r32's
  database set the four partitions' clock leads within 0.011 ns of their
  0.5 ns target (0.111 ns before; `u_part1`'s lead had set the window), and
  the fault case slows the column subtree, which fails as it must on r32's
  files. r33, `make signoff` in a fresh clone of 1a604ca, is the build that
  is to show both; it is not finished at this commit.

No level is signed off in one piece from a single commit yet: r32's top
passes every sign-off check only with its own figures recorded after the run,
and its flat port window fails.

The RTL is frozen at commit 1c2f443; one change after it (bf0531d, simulation
checks only) names its reason, r13's gate-level stop.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | partition +0.140 ns; top +0.126 ns (goal +0.1 ns), +0.195 ns on the band pointer path; flat +0.092 ns | r32 |
| Hold, every mode and corner | >= 0 | partition +0.037 ns; top +0.067 ns; flat +0.037 ns | r32 |
| Sustained rate, 24-word events | <= 48 cycles per event | 48 | bench `+test=workload`, r32 sign-off |
| Memory test, all 10 memories | pass within 20,000 cycles | pass, `trig_ready` back 10,258 cycles after the `BIST_CONTROL` write (`DONE` read at 10,282); also in gate-level simulation of both levels; `+test=bist_fault` finds a fault on each background | bench, r26, r32 sign-off `gatesim` |
| Cells, whole block | about 75,000 (16,000 a partition, 11,000 top) | 79,998 logic cells after synthesis (18,474 a partition, 6,102 top, sign-off's `all_levels_cells`); 100,633 standard cells at placement (22,978 a partition, 8,721 top); 115,761 at the end with the tree, repair and antenna diodes (26,169 a partition, 11,085 top); fill, taps and macros not counted | r32 |
| Partition size | about 16,000 cells | 16,070 (Yosys count), 19,926 synthesized in the flow | r01, r32 |
| Top size | about 11,000 cells, corrected to 6,300 | about 6,300 (Yosys count, r01; 6,242 in CI), 6,657 synthesized, 8,721 placed with the 520 strip buffers | r01, r32 |
| Utilization | 52% partition, 50% top | partition 52.7%, top 48.1% with the ADC row (50.4% without) at placement | floorplan check, r32 |
| Outline | about 5:1, notch of a fifth each way; die area at most 1,170,000 um2 (partition) and 6,620,000 um2 (top) | partition 1,286 x 893 um (1,148,398 um2); top 5,690.2 x 1,150.14 um (6,544,527 um2), notch 1,138.0 x 230.0 um; sign-off `goals` pass | r32 |
| Static IR drop | 1% a level | partition 0.050%; top 0.395% (`VDD`, 4.74 mV) | r32 |
| ADC strip droop | not specified | at most 25.3% for under 400 ps at slow, 60 ps more strip buffer delay against 1.09 ns of ADC budget left (estimate, no supply capacitance modelled) | `make strip-droop`, r32 partition view |
| Coverage | 90% lines and branches | top 99.9% of lines and 99.6% of branches, partition 99.8% and 99.2% | r32 sign-off |
| Mutants | 26 of 30 and 14 of 20 | top 29 of 30 and 18 of 20, partition 29 of 30 and 20 of 20, with faulty RAM models in `+test=bist_fault` | r26, r32 sign-off |
| DRC, LVS | clean | clean at both levels | r32 |
| Port buffers | a buffer or pad at each switching port | sign-off `electrical` passes at both levels | r32 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make tm2-spacing`, r32 |
| Antennas behind partition pins | the kit's cumulative ratio (200), counting only diffusion that the metals so far join; up to 1.1 times it listed | sign-off's `antenna` passes; `make strict-antenna` passes at both levels | r32 |
| Scan | every chain shifts | 6 partition chains (5,323 flops); at the top 30 chains, 24 through the partitions and 6 of its own (22,968 flops, 1,676 of them the top's), 888 shift cycles a pattern | `make scan-shift-top`, r32 |
| Flat timing | setup and hold met; windows port 1.0 ns, shift 1.2 ns | setup +0.092 ns, hold +0.120 ns (slow) and +0.037 ns (fast) in every mode; shift window 1.041 ns; port window 1.030 ns, failing | `make flat-timing`, r32 |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (31 checks, also `--release`); top PASS (31 checks) with `--record` on the build, FAIL on `record` in `make signoff` | r32 |

The cell counts follow sign-off: `logic_cells` after synthesis, and
`placed_cells` (standard cells and antenna diodes; no fill, taps or macros)
at the end. At placement they are the standard cells of the placed
database. The requirements' estimate of 16,000 cells a partition was made
before the partition's 5,244 flops were known (doc/spec.rst, Sizes after
first synthesis), and the top's estimate is corrected to its measured size.

Closed:

- Specification, interface note, design review table, reference model and
  testbench. All twelve bench runs pass on the RTL and on both netlists of each
  level, and coverage and mutants are over their bars. `.ci/run` passed in a
  fresh clone of 4fd6cd5 on this machine with an empty HOME (11 passed,
  0 failed, at `NUM_CORES=4`).
- Both levels placed, routed and streamed to GDS with scan chains and clock
  trees, an ECO stage on the extracted routed database, two antenna passes
  against the strict deck, and hand-off views (`make handoff`: GDS, LEF with
  the L as OVERLAP shapes, Liberty per corner, netlist, SPEF per corner, SDC
  per mode), written in r32.
- A buffer of the top's own at each ADC port, in the ADC strip; sign-off's
  `electrical` passes on the top, and the strip's supply is joined to the grid
  (`grid`, `lvs` and `ir` pass in r32).
- The top's setup margin: +0.126 ns at slow in r32, over the 0.1 ns aimed at;
  the band pointer path into the packer has +0.195 ns.
- The flat shift window: 1.041 ns in r32 (1.608 ns in r30), from the column
  and band subtrees of the register tree (054ca03).
- The ADC strip's droop, estimated (design review A7).
- Antennas behind the partition pins, with the strict copy of the kit's deck.
- Own checks, each with a fault case that must fail: floorplan and scan
  targets, scan shift on both final netlists, the four-state reset
  simulation, flat timing with the clock arrival across both levels and its
  port budget reference, TopMetal2 spacing, the strict antenna deck and the
  hand-off SDC and Liberty writers. `make own-checks` runs all of them and
  names each one that fails.

Open:

- The flat port window, 1.030 ns against 1.0 ns at slow in r32, and the
  renamed net in `flat-reference-faults`: both fixed in 1a604ca, to be shown
  by r33.
- SIGNOFF PASS at both levels in one `make signoff` from a fresh clone of one
  commit, with `--release` at both levels and every own check passing: r33.
- The flat setup margin: +0.092 ns on `u_part0`'s `scan_out[1]` through the
  top to its port in `func`, where sign-off's top, with the partition's
  Liberty view, reads +0.126 ns.
- The band pointer path's launch clock arrives 0.83 ns after its capture
  clock, on two branches of the band subtree; the path keeps +0.195 ns.
- The strip droop figure rests on a resistive model with no supply
  capacitance and no package; it is an estimate.
- The flow's final report counts antenna diodes as fanout, and sign-off does
  not. r20b and r21 read one driver over the limit of 8 there; r22c and later
  list none.
- Survivors that no run at the ports can show, listed in r26.

## Building

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys;
Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Result |
| --- | --- |
| `make place-part` | partition through placement |
| `make abstract-part` | partition through routing, with its LEF and Liberty views |
| `make place-top` | top through placement, on the routed partition's views |
| `make gds-part`, `make gds-top`, `make all` | routing, fill, GDS and each level's pin order (`build/LEVEL/pins.csv`, `scripts/pin_order.py`) |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets held to the placed database |
| `make handoff` | hand-off views of both levels under `build/handoff/` |
| `make own-checks` | the project's own checks on the final layouts, with their fault cases |
| `make strip-droop` | the ADC strip's supply droop when all 520 strip buffers switch together, at three corners (an estimate, not a check; about six minutes) |
| `make signoff` | both levels from the sources, `signoff run` on each level, the own checks and the hand-off views |
| `signoff run signoff/zsd_part.toml`, `signoff run signoff/zsd_top.toml` | sign-off of each level |

Outputs go to `build/`. `NUM_CORES` sets the thread count of the flow (8 by
default) and `SIGNOFF_THREADS` that of the sign-off runs (4). The flow repeats
exactly at a fixed thread count (r28's ECO rounds also read the same figures at 6 and 8 threads). A whole
`make -j2 -k signoff NUM_CORES=7 SIGNOFF_THREADS=3` took 2 h 37 min in r32 on a
15-core machine: the partition flow 21 minutes, the top's flow 1 h 49 min
(global routing 4, detailed routing 15, ECO 48, the two antenna passes with
their strict decks and ECO rounds 38), the top's sign-off 20 minutes and the
own checks about 25 after the top's GDS. r25 had taken 308 minutes on the
floorplan before the ADC strip.

## Tests

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the lock comparison, the bench, coverage and mutation checks of both
levels, the four-state reset simulation with its fault case, the partition flow
through scan stitching with its checks, `signoff run --early` on the placed
partition and on the synthesized top, and the floorplan check with its fault
case. It ends with a line `ci: N passed, N failed`. The layout checks need the
routed levels and run under `make signoff`, not in CI.
