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

Figures below come from run r14: `make signoff` in a fresh clone of commit
3307be9, continued at f2c5514 for the top, with two ECO rounds as in 60d5e12
(top layout r14b of 60d5e12; details in [runs/r14_clean_build.rst](runs/r14_clean_build.rst)).
The flow files are unchanged since 60d5e12.
The partition is signed off: `signoff run signoff/zsd_part.toml` ends in SIGNOFF
PASS with 28 checks, twice on the same layout. The top passes 27 checks, DRC,
LVS, antennas, gate-level simulation of both netlists, equivalence, the RTL
match, crossings, clocks and IR among them; `slack` is open by 0.017 ns at two
`shift` ports and `electrical` only for the `tool:` reason (below). The whole
run on r14b counted 26 and failed `antenna` only on a pending row that had
nothing left to hold; with the row removed, `antenna` passes. The RTL is frozen at commit 1c2f443; one change
after it (bf0531d, simulation checks only) names its reason, r13's gate-level
stop. The run records are in [runs/](runs/index.rst), and the figures name the
record they come from.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | partition +0.140 ns; top +0.198 ns | r14, r14b |
| Hold, every mode and corner | >= 0 | partition +0.037 ns; top: `func` and `bist` meet, `shift` at slow hold -0.017 ns (1 endpoint) and removal -0.011 ns (2 endpoints); r12 read -0.479 ns at 114 endpoints | r14, r14b |
| Sustained rate, 24-word events | <= 48 cycles per event | 48 | bench `+test=workload` |
| Memory test, all 10 memories | pass within 20,000 cycles | pass, DONE after 10,258 cycles; also in gate-level simulation of both levels | bench `+test=bist`, r14 |
| Partition size | about 16,000 cells | 16,070 (Yosys count), 19,926 synthesized in the flow | r01, r14 |
| Top size | about 11,000 cells, corrected to 5,500 | about 5,500 (Yosys count), 6,657 synthesized in the flow | r01, r14 |
| Utilization | 52% partition, 50% top | partition 52.1% (r03); top 45.4% at placement, outside 50% +/- 3 points | r03, r14 |
| Outline | about 5:1, notch of a fifth each way | 5,690.2 x 1,138.04 um, notch 1,138.0 x 227.6 um | r04 |
| Static IR drop | 1% a level | sign-off's `ir` passes at each level against 1% (estimate: typical SRAM power model) | r14 |
| Coverage | 90% lines and branches | passes at both levels, in CI | r07, r14 |
| Mutants | 26 of 30 and 14 of 20 | passes at both levels | r07, r14 |
| DRC, LVS | clean | clean at both levels | r14 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make tm2-spacing`, r14 |
| Scan | every chain shifts | 6 partition chains (5,323 flops); at the top 30 chains, 24 through the partitions and 6 of its own (22,968 flops), shift | `make scan-shift-top`, r14 |
| Flat timing windows | port 1.0 ns, shift 1.2 ns | port 1.227 ns, shift 2.013 ns | `make flat-timing`, r14b |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 checks); top 27 checks pass, `slack` and `electrical` open | r14, r14b |

Closed:

- Specification, interface note, design review table, reference model and
  testbench (all tests passing on the RTL and on both netlists of each level),
  mutation and coverage bars, coverage in CI.
- Both levels placed, routed and streamed to GDS with scan chains and clock
  trees, an ECO stage on the extracted routed database, and hand-off views
  (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per
  mode).
- `make signoff` from a clean checkout built and signed off the partition
  (r14); the top then stopped at global route, which led to the placement
  change of f2c5514.
- The partition check that stopped r13's gate-level run from a random start:
  the simulation checks now start after a clock edge in reset (bf0531d).
- Our own checks, each with a fault case that must fail: the floorplan and scan
  targets, the port buffers behind the ADC ports, the scan shift simulation on
  both final netlists, the four-state reset simulation, flat timing with the
  clock arrival report across both levels, the TopMetal2 spacing and the hand-off
  SDC and Liberty writers. `make own-checks` runs all of them and names each one
  that fails.

Open (each sign-off item is listed in [signoff/pending](signoff/pending)):

- Top `slack`: in `shift` at slow, hold -0.017 ns at `ahb_hready` (1 endpoint)
  and removal -0.011 ns at `core_rst_n` (2 endpoints). The flow's own report
  reads +0.088 ns of hold there, so its repair does not see them; the cause of
  the difference was not traced.
- Top `electrical`: the 521 ADC ports, whose buffers stand inside the
  partition. Sign-off reads the partition as a black box and cannot see them (a
  `tool:` reason, tried again with signoff 1.6d); `make port-buffers` stands in
  for it. Every slew, load and fanout passes.
- Top utilization at placement is 45.4%, outside the planned 50% +/- 3 points,
  since the placer's buffers are no longer kept; the die was not resized.
- Flat timing fails on the two clock windows (port 1.227 ns against 1.0 ns,
  shift 2.013 ns against 1.2 ns) and on the top's shift hold miss above. The windows' make-up beyond the planned 0.6 ns partition lead
  has not been analysed. The flat script's choice of the top's reference
  register has no fault case of its own yet.
- `make signoff` has not yet run from a clean checkout to the end in one piece:
  the top of r14 went on from the first attempt's partition after f2c5514.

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
`make signoff` takes about three hours on 8 cores, from the stage times of r14
(the partition flow about 30 minutes, the top flow about 110 with detailed
routing at 29 and the two ECO rounds at 60, each sign-off run about 20 to 30,
the own checks about 20).

## Tests

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the lock comparison, the bench, coverage and mutation checks of both
levels, the four-state reset simulation with its fault case, the partition flow
through scan stitching with its checks, `signoff run --early` on the placed
partition and on the synthesized top, and the floorplan check with its fault
case. It ends with a line `ci: N passed, N failed`. The layout checks need the
routed levels and run under `make signoff`, not in CI.
