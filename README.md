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

The partition is signed off: `signoff run signoff/zsd_part.toml` ends in SIGNOFF
PASS with 28 checks (r11, layout from commit dc99b81). The top ends in SIGNOFF
OPEN with 29 checks passed, DRC, LVS, gate-level simulation, equivalence, the RTL
match, crossings, antennas and timing in `func` and `bist` among them; hold in
`shift` at the ports and a few slew and load misses are open (r12, layout from
commit edfe97c). The RTL is frozen at commit 1c2f443. The run records are in
[runs/](runs/index.rst), and the figures below name the record they come from.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | partition +0.008 ns; top +0.156 ns | r11, r12 |
| Hold, every mode and corner | >= 0 | partition +0.055 ns; top +0.054 ns in `func` and `bist` (fast), -0.479 ns in `shift` (slow) | r11, r12 |
| Sustained rate, 24-word events | <= 48 cycles per event | 48 | bench `+test=workload` |
| Memory test, all 10 memories | pass within 20,000 cycles | pass, DONE after 10,258 cycles; also in gate-level simulation of both levels | bench `+test=bist`, r12 |
| Partition size | about 16,000 cells | 16,070 (Yosys count), 20,055 synthesized in the flow, 26,191 placed with tree and repair | r01, r11 |
| Top size | about 11,000 cells, corrected to 5,500 | about 5,500 (Yosys count), 6,710 synthesized in the flow | r01, r12 |
| Utilization | 52% partition, 50% top | 52.1%, 51.1% at placement | r03, r10 |
| Outline | about 5:1, notch of a fifth each way | 5,690.2 x 1,138.04 um, notch 1,138.0 x 227.6 um | r04 |
| Static IR drop | 1% a level | sign-off's `ir` passes at each level against 1% (estimate: typical SRAM power model) | r11, r12 |
| Coverage | 90% lines and branches | passes at both levels, in CI | r07, r12 |
| Mutants | 26 of 30 and 14 of 20 | passes at both levels | r07, r12 |
| DRC, LVS | clean | clean at both levels | r11, r12 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make tm2-spacing`, r12 |
| Scan | every chain shifts | 24 partition chains (887 to 888 flops) and 6 top chains (167 to 304) shift | `make scan-shift-top`, r12 |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (28 checks); top OPEN (29 checks pass, `slack` and `electrical` open) | r11, r12 |

Closed:

- Specification, interface note, design review table, reference model and
  testbench (11 runs, all passing on the RTL and on both netlists of each level),
  mutation and coverage bars.
- Both levels placed, routed and streamed to GDS with scan chains and clock
  trees, an ECO stage on the extracted routed database, and hand-off views
  (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per
  mode).
- Our own checks, each with a fault case that must fail: the floorplan and scan
  targets, the port buffers behind the ADC ports, the scan shift simulation on
  both final netlists, the four-state reset simulation, flat timing with the
  clock arrival report across both levels, the TopMetal2 spacing and the hand-off
  SDC writer.

Open (each sign-off item is listed in [signoff/pending](signoff/pending)):

- Top `slack`: hold in `shift` at the data ports (-0.479 ns at slow, 114
  endpoints), because the flow gave the ports the tester's budget only for the
  test pins. A rebuild that gave every port that budget (r13) took shift hold to
  one endpoint at -0.036 ns, but left setup at -0.017 ns on one path and failed
  gate-level simulation from one random start, so it was not adopted.
- The partition's check in `flow_control` (`pending < SLOTS` on an accept) fired
  at the first clock edge in r13's gate-level run from a random start. A probe
  showed the cause: the partition's reset is low from time zero and makes no
  edge, so its asynchronously reset registers keep their random values until the
  first clock edge, where the check samples them. Neither the check nor the
  bench's reset sequence allows for that yet; a change to the check is an RTL
  change after the freeze, with r13 as its reason.
- Top `electrical`: one slew and four loads within 4% of their limits, left by the
  last ECO round, and the 521 ADC ports, whose buffers stand inside the partition.
  Sign-off reads the partition as a black box and cannot see them (a `tool:`
  reason); `make port-buffers` stands in for it.
- `make signoff` has not been run end to end from a clean checkout; its parts
  were run one by one (r11, r12).
- Flat timing fails at the ports and on the two clock windows (setup -0.378 ns,
  hold -0.129 ns in `func`; port window 1.258 ns against 1.0 ns; shift window
  1.770 ns against 1.2 ns). In the flat session the port budgets count from the
  mean over both levels' registers, not the top's alone, and the two are not yet
  reconciled (r12).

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
`make signoff` should take about two and a half hours on 8 cores, an estimate
from the stage times of r11 and r12 (the two flows about 80 minutes, the two
sign-off runs about 45, the own checks about 20).

## Tests

The test command, which CI runs, is:

    bash scripts/ci.sh

It runs the lock comparison, the bench, coverage and mutation checks of both
levels, the four-state reset simulation with its fault case, the partition flow
through scan stitching with its checks, `signoff run --early` on the placed
partition and on the synthesized top, and the floorplan check with its fault
case. It ends with a line `ci: N passed, N failed`. The layout checks need the
routed levels and run under `make signoff`, not in CI.
