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

Figures below come from runs r16 and r16b ([runs/r15_reference_eco.rst](runs/r15_reference_eco.rst)).
r16 is `make signoff` in a fresh clone of commit 1e52557, in one piece. r16b is
`make signoff` again in the same clone at c26ad79, which reran the top's ECO
stage and everything after it from r16's routed database; its top layout is the
one adopted. The flow files are unchanged since c26ad79.
The partition is signed off: `signoff run signoff/zsd_part.toml` ends in SIGNOFF
PASS with 28 checks, in r15, r16 and r16b. The top passes 28 checks, DRC, LVS,
antennas, `slack` in every mode with `shift` included, gate-level simulation of
both netlists, equivalence, the RTL match, crossings, clocks and IR among them;
`electrical` is open only on its `tool:` row (below). The whole r16b run failed
only on `record`, whose figures in that commit were r14b's, and they were
renewed with `--record`; a whole `signoff run signoff/zsd_top.toml` on the same
layout at 2e86d1a then ended in SIGNOFF OPEN with 29 checks passed and
`electrical` open on that row alone. Later runs (r17a, r17b, r18 in
[runs/r17_strip_clock_balance.rst](runs/r17_strip_clock_balance.rst)) tried a
stepped band strip and a clock balance on the extracted wires; both were taken
out again (below), so main's flow files are again those of c26ad79. r18, a
fresh clone, built and signed off the partition once more (SIGNOFF PASS, 28
checks, a netlist identical to r16's). The RTL is frozen at
commit 1c2f443; one change after it (bf0531d, simulation checks only) names its
reason, r13's gate-level stop. The run records are in [runs/](runs/index.rst),
and the figures name the record they come from.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | partition +0.140 ns; top +0.065 ns | r15, r16b |
| Hold, every mode and corner | >= 0 | partition +0.037 ns; top +0.050 ns, `shift` included | r15, r16b |
| Sustained rate, 24-word events | <= 48 cycles per event | 48 | bench `+test=workload` |
| Memory test, all 10 memories | pass within 20,000 cycles | pass, DONE after 10,258 cycles; also in gate-level simulation of both levels | bench `+test=bist`, r16b |
| Partition size | about 16,000 cells | 16,070 (Yosys count), 19,926 synthesized in the flow | r01, r15 |
| Top size | about 11,000 cells, corrected to 5,500 | about 5,500 (Yosys count), 6,657 synthesized in the flow | r01, r15 |
| Utilization | 52% partition, 50% top | partition 52.1% (r03); top 45.4% at placement, outside 50% +/- 3 points | r03, r15 |
| Outline | about 5:1, notch of a fifth each way | 5,690.2 x 1,138.04 um, notch 1,138.0 x 227.6 um | r04 |
| Static IR drop | 1% a level | sign-off's `ir` passes at each level against 1% (estimate: typical SRAM power model) | r16b |
| Coverage | 90% lines and branches | passes at both levels, in CI | r07, r16b |
| Mutants | 26 of 30 and 14 of 20 | passes at both levels | r07, r16b |
| DRC, LVS | clean | clean at both levels | r16b |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make tm2-spacing`, r16b |
| Scan | every chain shifts | 6 partition chains (5,323 flops); at the top 30 chains, 24 through the partitions and 6 of its own (22,968 flops), shift | `make scan-shift-top`, r16b |
| Flat timing | setup and hold met; windows port 1.0 ns, shift 1.2 ns | setup +0.065 ns and hold +0.037 ns in every mode; port window 1.272 ns, shift window 1.866 ns at slow | `make flat-timing`, r16b |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 checks); top SIGNOFF OPEN, 29 checks pass, `electrical` open on its `tool:` row only | r15, r16b |

Closed:

- Specification, interface note, design review table, reference model and
  testbench (all tests passing on the RTL and on both netlists of each level),
  mutation and coverage bars, coverage in CI. `.ci/run` passed in a fresh clone
  of 0cff8a0 with an empty HOME (11 passed, 0 failed).
- Both levels placed, routed and streamed to GDS with scan chains and clock
  trees, an ECO stage on the extracted routed database, and hand-off views
  (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per
  mode).
- `make signoff` in one piece from a fresh clone (r16, 1e52557): both levels
  built from the sources, the partition signed off, the top's sign-off run and
  the own checks run. It ends in failure, as it must while the own checks below
  fail; see r16 for what it built.
- The top's `shift` hold and removal misses of r14b: the ECO stage and the final
  report now read the extraction before the constraints, so that the port budget
  references are chosen as in sign-off, and the flow counts the tester's budgets
  from a register on sign-off's safe side at both corners (7295f9f). Sign-off's
  `slack` passes at the top.
- The partition check that stopped r13's gate-level run from a random start:
  the simulation checks now start after a clock edge in reset (bf0531d).
- Our own checks, each with a fault case that must fail: the floorplan and scan
  targets, the port buffers behind the ADC ports, the scan shift simulation on
  both final netlists, the four-state reset simulation, flat timing with the
  clock arrival report across both levels, the TopMetal2 spacing and the hand-off
  SDC and Liberty writers. `make own-checks` runs all of them and names each one
  that fails. Flat timing refuses a port budget reference more than 0.1 ns from
  the mean arrival at the top's registers (0.019 ns at worst on r16b), and
  `make flat-reference-faults` shows it refusing one when half of the top's
  register tree is slowed (1.328 ns off on r16b's files at `func`, slow).
- The partition's synthesized count (19,926 against r11's 20,055) follows from
  bf0531d, which took the simulation checks out of synthesis; see r14's record.

Open (each sign-off item is listed in [signoff/pending](signoff/pending)):

- Top `electrical`: the 521 ADC ports, whose buffers stand inside the
  partition. Sign-off reads the partition as a black box and cannot see them (a
  `tool:` reason, tried again with signoff 1.6d on r16b); `make port-buffers`
  stands in for it. Because the pending row covers the whole check, another
  electrical miss would also show as OPEN, so each run's electrical items are
  read in its record (r15a had two slew misses there; r15b and r16b none).
- Top utilization at placement is 45.4%, outside the planned 50% +/- 3 points,
  since the placer's buffers are no longer kept. Six or seven strip rows along
  the whole band left cells of the tree and of the repair that could not be
  legalized (r15). A strip of three rows left of `u_part2`, where it held only
  repeaters and the tree, and eight right of it (bee6b72) placed at 49.1% and
  passed the top's sign-off checks but `antenna` (one net, `part_cfg_rdata[65]`,
  ratio 377.5 against 200, which the ECO stage's last antenna rounds took from
  1 to 3 to 1) and the `electrical` `tool:` row (r17a, built in a copy of r16's
  checkout, not a fresh clone). In r18, a fresh clone that carried the strip
  with the clock balance below, DRC, LVS and `antenna` passed. The strip was
  taken out again (1f45b93) to keep the adopted layout clean on antennas; a run
  of the strip alone from a fresh clone has not been made.
- Flat timing fails on the two clock windows only (r16b: port 1.272 ns against
  1.0 ns, shift 1.866 ns against 1.2 ns at slow). The tree balances the
  partitions' lead (0.6 ns, which the ADC beats need for hold) and the shift
  trees on estimates that r16b's extraction missed by 0.5 to 0.8 ns: the
  partitions led by 0.52 to 0.85 ns, and in shift the fabric tree lagged the
  core tree by 0.81 ns. Balancing them again on the extracted wires in the ECO
  stage brought both windows inside their limits (r17b: port 0.774 ns, shift
  0.786 ns), but the smaller lead cost `u_part0`'s `scan_out[1]` its setup and
  the beats their hold margin, and in r18 (a fresh clone, lead 0.5 ns, three ECO
  rounds) the top failed sign-off's `slack` on both (-0.512 ns; -0.071 ns in
  `shift` at fast); that change was taken out again (60a79e5). A next attempt
  needs the ECO to raise the lead as well as lower it and `u_part0`'s `scan_out`
  pins buffered at the pin.

## Building

The project needs these installed tools: the `signoff` command, which is the
project's sign-off; OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys;
Verilator; Icarus Verilog; KLayout; and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Result |
| --- | --- |
| `make place-part`, `make abstract-part` | partition through placement, its LEF and Liberty views |
| `make place-top` | top through placement with the partition views |
| `make gds-part`, `make gds-top`, `make all` | routing, fill and GDS |
| `make check-floorplan-part`, `make check-floorplan-top` | floorplan and scan targets held to the placed database |
| `make handoff` | hand-off views of both levels under `build/handoff/` |
| `make own-checks` | the project's own checks on the final layouts, with their fault cases |
| `make signoff` | both levels from the sources, `signoff run` on each level, the own checks and the hand-off views |
| `signoff run signoff/zsd_part.toml`, `signoff run signoff/zsd_top.toml` | sign-off of each level |

Outputs go to `build/`. `NUM_CORES` sets the thread count of the flow (8 by
default) and `SIGNOFF_THREADS` that of the sign-off runs (4). A whole
`make -j2 signoff` took 133 minutes on 8 cores in r16, beside another build on
the same 15-core machine (the partition flow about 35 minutes, the top's
detailed routing 16 and its two ECO rounds 47, each sign-off run about 15 to
30, the own checks about 20). The flow repeats exactly at a fixed thread count.

## Tests

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the lock comparison, the bench, coverage and mutation checks of both
levels, the four-state reset simulation with its fault case, the partition flow
through scan stitching with its checks, `signoff run --early` on the placed
partition and on the synthesized top, and the floorplan check with its fault
case. It ends with a line `ci: N passed, N failed`. The layout checks need the
routed levels and run under `make signoff`, not in CI.
