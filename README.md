# Manistee-ZS

Manistee-ZS is the zero-suppression and derandomizer back end of a 128-strip
silicon-strip readout chip, in IHP SG13G2 at 120 MHz. Four hardened partitions
(`zsd_part`) each take 32 strips of 8-bit ADC data per trigger, subtract pedestals
and the common mode, find clusters and store them in two 512x32 event banks. The
top (`zsd_top`) queues the triggers, packs the events in trigger order into a
512x32 output buffer, streams them as 16-bit words, and holds the AHB-Lite
register slave, the memory test sequencer and the scan and clock controls.

![Top level after routing (r33), partitions shown as their abstracts](doc/images/zsd_top_routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports, word formats and
registers are in [doc/interface.rst](doc/interface.rst), and the review of the
architecture is [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.0 is commit 1a604ca, built by r33
([runs/r33_release.rst](runs/r33_release.rst)): `make -j2 -k signoff
NUM_CORES=7 SIGNOFF_THREADS=3` in a fresh clone of 1a604ca on an empty build,
2 h 42 min, exit status 0. It rebuilt both levels from the sources and wrote
the hand-off views ([runs/r33_manifest.txt](runs/r33_manifest.txt)).

- `zsd_part`: SIGNOFF PASS, 31 checks.
- `zsd_top`: SIGNOFF PASS, 32 checks, `record` among them (against the figures
  recorded from r32). `signoff/pending` does not exist.
- Own checks: `own-checks: all 17 passed`, flat timing across both levels
  among them, in `func`, `bist` and `shift` (port window 0.916 ns, shift window
  0.927 ns).
- `signoff run ... --release` on r33's build: SIGNOFF PASS at both levels.

The main branch after the release changes the top's RTL. 1169693 gives the
packer a one-entry hold for event headers, so that it collects the next event
while the writer still writes the current one. Before it, events with every
partition empty (6 words) left one per 16 cycles instead of the drain's 12.
`+test=spacing` now measures that rate (0ecb48c) and fails without the change.
Main also carries one flow change, 2a9d16b (the ECO's partition output
buffers, see Open), and corrected interface documents. The layout figures
below are r33's, made from the RTL before 1169693. Main is not signed off:
run r35 ([runs/r35_packer_hold.rst](runs/r35_packer_hold.rst)) gave SIGNOFF
PASS at `zsd_part` but stopped in the top's ECO, whose routing left TopMetal1
spacing misses (see Open). Release 1.0 below is of the RTL before the change.

r32 ([runs/r32_fresh_clone.rst](runs/r32_fresh_clone.rst)), the same command
on 4fd6cd5, had failed the flat port window (1.030 ns against 1.0 ns) and the
top's `record` on its wire length; 1a604ca gives the partitions' clock trims a
finer step and carries r32's recorded figures.

The RTL is frozen at commit 1c2f443. Two changes after it name their reasons:
bf0531d (simulation checks only) r13's gate-level stop, and 1169693 (the
packer's header hold) the failing drain-rate windows of `+test=spacing`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Core clock, slow corner | 8.333 ns, setup slack >= 0 | partition +0.140 ns; top +0.109 ns (goal +0.1 ns), on `u_part0`'s `scan_out[1]` to its port; flat +0.075 ns on the same path | r33 |
| Hold, every mode and corner | >= 0 | partition +0.037 ns; top +0.065 ns; flat +0.037 ns | r33 |
| Sustained rate, 24-word events | <= 48 cycles per event | 48 | bench `+test=workload`, r33 sign-off |
| Sustained rate, smallest events | set by the drain, 12 cycles per 6-word event | 12 cycles per 6-word event, no idle cycle over 100 events with the trigger queue full; a mix of 6-word and 8-word events at 2 cycles a word | bench `+test=spacing` on the RTL of 1169693 (`signoff run --only bench`) |
| Memory test, all 10 memories | pass within 20,000 cycles | pass, `trig_ready` back 10,258 cycles after the `BIST_CONTROL` write (`DONE` read at 10,282); also in gate-level simulation of both levels; `+test=bist_fault` finds a fault on each background | bench, r26, r33 sign-off `gatesim` |
| Cells, whole block | about 75,000 (16,000 a partition, 11,000 top) | 79,998 logic cells after synthesis (18,474 a partition, 6,102 top, sign-off's `all_levels_cells`); 100,633 standard cells at placement (22,978 a partition, 8,721 top); 115,752 at the end with the tree, repair and antenna diodes (26,169 a partition, 11,076 top); fill, taps and macros not counted | r33 |
| Partition size | about 16,000 cells | 16,070 (Yosys count), 19,926 synthesized in the flow | r01, r33 |
| Top size | about 11,000 cells, corrected to 6,300 | about 6,300 (Yosys count, r01; 6,242 in CI), 6,657 synthesized, 8,721 placed with the 520 strip buffers | r01, r33 |
| Utilization | 52% partition, 50% top | partition 52.7%, top 48.1% with the ADC row (50.4% without) at placement | floorplan check, r32, r33 |
| Outline | about 5:1, notch of a fifth each way; die area at most 1,170,000 um2 (partition) and 6,620,000 um2 (top) | partition 1,286 x 893 um (1,148,398 um2); top 5,690.2 x 1,150.14 um (6,544,527 um2), notch 1,138.0 x 230.0 um; sign-off `goals` pass | r32, r33 |
| Static IR drop | 1% a level | partition 0.050%; top 0.391% (`VDD`, 4.69 mV) | r33 |
| ADC strip droop | not specified | at most 25.3% for under 400 ps at slow, 60 ps more strip buffer delay against 1.09 ns of ADC budget left (estimate, no supply capacitance modelled) | `make strip-droop`, r32 partition view |
| Coverage | 90% lines and branches | top 99.9% of lines and 99.6% of branches, partition 99.8% and 99.2% | r33 sign-off |
| Mutants | 26 of 30 and 14 of 20 | top 28 of 30 and 18 of 20, partition 29 of 30 and 20 of 20, with faulty RAM models in `+test=bist_fault` (the top's "all" draw varies from run to run; r32 caught 29 of 30) | r26, r33 sign-off |
| DRC, LVS | clean | clean at both levels | r32, r33 |
| Port buffers | a buffer or pad at each switching port | sign-off `electrical` passes at both levels | r32, r33 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | no line over 5 um wide | `make tm2-spacing`, r32, r33 |
| Antennas behind partition pins | the kit's cumulative ratio (200), counting only diffusion that the metals so far join; up to 1.1 times it listed | sign-off's `antenna` passes; `make strict-antenna` passes at both levels | r32, r33 |
| Scan | every chain shifts | 6 partition chains (5,323 flops); at the top 30 chains, 24 through the partitions and 6 of its own (22,968 flops, 1,676 of them the top's), 888 shift cycles a pattern | `make scan-shift-top`, r32, r33 |
| Flat timing | setup and hold met; windows port 1.0 ns, shift 1.2 ns | setup +0.075 ns, hold +0.120 ns (slow) and +0.037 ns (fast) in every mode; port window 0.916 ns; shift window 0.927 ns | `make flat-timing`, r33 |
| Sign-off | SIGNOFF PASS at both levels | partition PASS (31 checks); top PASS (32 checks) in `make signoff` | r33 |

The cell counts follow sign-off: `logic_cells` after synthesis, and
`placed_cells` (standard cells and antenna diodes; no fill, taps or macros)
at the end. At placement they are the standard cells of the placed
database. The requirements' estimate of 16,000 cells a partition was made
before the partition's 5,244 flops were known (doc/spec.rst, Sizes after
first synthesis), and the top's estimate is corrected to its measured size.

Closed:

- Specification, interface note, design review table, reference model and
  testbench. All twelve bench runs pass on the RTL of 1169693 (and on both
  netlists of each level in r33, before it), and coverage and mutants are over
  their bars. `.ci/run` passed in a fresh clone of bf45c89 with an empty HOME
  (11 passed, 0 failed, at `NUM_CORES=4`).
- SIGNOFF PASS at both levels in one `make signoff` from a fresh clone of one
  commit (r33, 1a604ca), with every own check passing and flat timing closed
  in every mode; the top's goal of +0.1 ns setup met (+0.109 ns).
- Both levels placed, routed and streamed to GDS with scan chains and clock
  trees, an ECO stage on the extracted routed database, two antenna passes
  against the strict deck, and hand-off views (GDS, LEF with the L as OVERLAP
  shapes, Liberty per corner, netlist, SPEF per corner, SDC per mode).
- A buffer of the top's own at each ADC port, in the ADC strip, with the
  strip's supply joined to the grid; its droop estimated (design review A7).
- Integration notes (doc/integration.rst) and test description
  (doc/test.rst), with figures from the release run r33; pin-order tables held
  by `[[rebuilt]]`.
- Own checks, each with a fault case that must fail; `make own-checks` runs
  all of them and names each one that fails.

Open:

- The packer change (1169693) is not laid out or signed off at the top. The
  layout, timing and sign-off figures in this file are of the RTL before it
  (r33). In r35 the top's ECO rerouted 842 nets, and detailed routing then
  stayed at one to three TopMetal1 spacing misses over `u_out_buf` (a wire
  1.58 um from a VSS strap, rule 1.64 um, off the track grid) through 64
  iterations. Giving the ECO the first route's layer adjustments changed
  nothing (reverted), and limiting its layers to Metal5 is refused by the
  router. Routing the stuck nets again made it worse, and keeping signals off
  TopMetal1 over the macro congests global route (140 overflows). The
  partition's sign-off passed in the same run. The gate-level bench runs of
  1169693 have not run.
- The top's setup margin over its goal is small: +0.109 ns at sign-off and
  +0.075 ns in flat timing, on `u_part0`'s `scan_out[1]` to its port in `func`
  (a 4.2 ns output budget). That pin met setup with 1.21 ns of slew on the
  partition's `sg13g2_buf_1`, driving about 0.2 pF to a repeater 700 um away.
  2a9d16b lets the ECO buffer such outputs at the pin (under 0.3 ns of slack,
  over 0.5 ns of slew). Test build t34 (r33's build rerun from the top's ECO
  at 2a9d16b, [runs/t34_partition_outputs.rst](runs/t34_partition_outputs.rst))
  buffered three outputs and gave SIGNOFF PASS at both levels with all 17 own
  checks: top setup +0.220 ns (now the band pointer into the packer), flat
  setup +0.158 ns, hold unchanged. No fresh-clone `make signoff` of that
  commit has run yet, so these figures are not a release.
- The strip droop figure rests on a resistive model with no supply
  capacitance and no package; it is an estimate.
- The flow's final report counts antenna diodes as fanout, and sign-off does
  not. r20b and r21 read one driver over the limit of 8 there; r22c and later
  list none.
- Mutant survivors that no run at the ports can show, listed with their
  reasons in r26: in r33's top draws `bist_seq.v:122` and `reg_bridge.v:183`
  ("all") and `packer.v:312` and `cluster_find.v:94` ("control"). On the RTL
  of 1169693 the top's draws leave `bist_seq.v:122`, `packer.v:336` (the same
  line, moved) and `cluster_find.v:94`.
- No ATPG pattern set or fault coverage figure is produced (doc/test.rst).

## Release 1.0

Commit 1a604ca, run r33 (fresh clone, `make signoff`, exit 0): SIGNOFF PASS at
`zsd_part` (31 checks) and `zsd_top` (32 checks), all 17 own checks passing,
flat timing closed in `func`, `bist` and `shift`, hand-off views with their
checksums in runs/r33_manifest.txt. `signoff run signoff/zsd_part.toml
--release` and `signoff run signoff/zsd_top.toml --release` on r33's build:
SIGNOFF PASS at both levels (31 and 32 checks; logs under
`build/signoff/release_part` and `release_top` of that build). Nothing is open
on the sign-off list; the open items above are the project's own.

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
`make -j2 -k signoff NUM_CORES=7 SIGNOFF_THREADS=3` took 2 h 42 min in r33 on a
15-core machine: the partition flow 18 minutes, the top's flow 1 h 47 min
(detailed routing done 21 minutes after the top's flow began, the ECO 48
minutes later, the GDS 39 minutes after that), and the top's sign-off and the
own checks about 35 minutes after the top's GDS. In r32 the same command took
2 h 37 min. r25 had taken 308 minutes on the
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
