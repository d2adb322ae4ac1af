# Physical flow

Each level is synthesized by ORFS and then taken through our own OpenROAD
stages, one database per stage under `build/<level>/`. The partition `zsd_part`
is built first. Its abstract (a LEF and one Liberty view per corner) is the black
box that the top `zsd_top` reads four times, with the two top SRAMs beside it.

| Target | Result |
| --- | --- |
| `make place-part` | partition through detailed placement, report and picture |
| `make route-part` | partition through clock tree, routing and fill: `final.odb`, `final.def`, `final.v`, `final.spef` |
| `make gds-part` | `build/zsd_part/final.gds` |
| `make abstract-part` | `build/zsd_part/abstract/zsd_part.lef`, `zsd_part_{slow,typ,fast}.lib`, from the routed partition |
| `make synth-top`, `make place-top` | top synthesis, then the top through detailed placement |
| `make route-top`, `make gds-top` | the same for the top, whose GDS takes in the partition's |
| `make all` | both levels through GDS |
| `make handoff-part`, `make handoff-top`, `make handoff` | `build/handoff/<level>/`: GDS, LEF, netlist, Liberty and SPEF for slow, typ and fast, the SDC of func, bist and shift as OpenSTA writes it after the tree, and a `MANIFEST` of sizes and sha256 sums |
| `make handoff-faults` | the SDC writer must fail on constraints that ignore `SIGNOFF_MODE`, and the timing view on a clock port that the model lacks |
| `make check-floorplan-part`, `make check-floorplan-top` | `scripts/check_floorplan.tcl` on the placed database |
| `make check-floorplan-faults` | the same check must fail on a damaged copy of the partition |
| `make ci-flow` | partition through scan stitching, with the CI checks |

A stage reruns when its script, its inputs or one of its settings changes. The
settings of a stage are kept in `build/<level>/settings/`. The top's synthesis
depends on the partition abstract, because the database keeps its own copy of
every LEF master.

## Partition

The floorplan follows the specification: both banks mirrored on the bottom edge,
the interface pins right of `u_bank1` on the bottom edge, and the beat pins on
the top edge in strip order. Pins are on Metal4 along the top and bottom edges
and on Metal3 along the sides.

The interface pins start at x = 1,130 um and are 0.96 um apart (every second
Metal4 track), so 157 of the 161 fill the bottom edge up to the corner and the
last four scan outputs turn up the right edge. At the top `u_part0` stands over
the notch with a gap of 9.6 um, and with the pins from x = 886 um at a 1.92 um
pitch, 121 of its nets had to leave through that gap. Now every pin of `u_part0`
lies right of the notch (x >= 1,138 um at the top).

Every flop without a reset still has `RESET_B`, and floorplanning gives each such
pin its own tie cell. After global placement we let loads in the same 30 um
square share one tie cell, up to the Liberty fanout limit of 8. The cell is
placed at the centre of its load pins and legalized with the rest.

| Partition | Tie cells | Tie area (um2) | Cells | Cell area (um2) | Die (um) | Utilization |
| --- | --- | --- | --- | --- | --- | --- |
| one tie cell per load | 4,777 | 34,670 | 26,624 | 518,617 | 1,310 x 910 | 52.5% |
| one tie cell for up to 8 loads | 969 | 7,033 | 22,828 | 491,080 | 1,286 x 893 | 52.1% |

The die was then shrunk to keep 52%. The two banks and their halos take
183,500 um2 of the core, so 491,000 um2 at 52% needs a core of about
1,127,000 um2. At the old aspect ratio that is 1,276 x 883 um, or a die of
1,286 x 893 um with the 4.8 um margin.

## Clock tree

The tree is built by `clock_tree_synthesis` in stage `11_cts`, with leaves of
at most 8 sinks, because the kit's fanout limit of 8 holds for clock nets too.
Buffers are `sg13g2_buf_4`, `_8` and `_16` at most 100 um apart (150 um at the
top). The clock gates from the RTL (`sg13g2_slgcp_1`) stay where they are and
get a subtree each. `scan_clk` shares the functional tree, which the tree
builder refuses (CTS-0114), so it is deleted for the build and comes back when
the SDC is read again.

The SRAM read leaves about 0.95 ns for wire and skew, and `A_DOUT` may drive
only 60 fF. Before the tree is built we therefore

- put every register that captures `A_DOUT` right over its pin,
- take the SRAM clock pins off the clock net,
- and after the tree hang them on a buffer of the leaf type, driven by the
  node that feeds most of the capture leaves.

The SRAM clock and the capture clock then leave one node through the same
number of stages. After that the SDC is read again with `::clock_tree_built`
set, so that the port budgets count from the propagated mean arrival, and
setup and hold are repaired with both corners loaded (hold margin 0.05 ns).

At the top the beats run from the top edge straight into the partitions, with
no row for a hold buffer, and their budget counts from the mean clock arrival
at the top's registers. With the partitions' registers level with that mean,
the beats missed hold by 0.42 ns at the slow corner. Each partition's `clk` is
therefore driven by a trim pair of its own, a delay cell and a driver in the
strip row under the pin (`PARTITION_TRIM`), and delay cells are placed at the
root of the top's register tree until the partitions' registers lead the top's
mean by 0.5 ns (`PARTITION_LEAD`).

These figures are estimates. In r16b the extraction put the partition pins 0.6
to 0.8 ns earlier at slow than the tree stage had, so the lead and the flat
clock windows came out too large. The ECO stage therefore sizes the lead chain
and the trim pairs again on the extracted wires in its first two rounds
(`ECO_TRIM_ROUNDS`): it tries every rung of the delay ladder for the chain and
every pair of masters for each partition, and keeps the set in which the
partition farthest from 0.5 ns comes nearest to it. Only masters change, so every net
keeps its extraction and each reading is exact. A pair that reads a different
lead the second time stops the stage. In the shift balance below, the chain at
`u_fab_clk_mux` is stepped along the same ladder until the fabric tree's mean
on `scan_clk` lies within 0.05 ns of the core tree's, as near as a step allows.
The platform's clock wire estimate is replaced by the resistance and
capacitance per micron of r16b's extracted clock nets (`CLOCK_WIRE_RC`).

Setup repair can string a long series of `rebuffer` cells on one path and then
give up on it. After the top's tree it put 22 of them on `trig_valid`, which
cost that path 2.5 ns. Every repair after the tree therefore takes out chains
of four or more such buffers and repairs those paths once more without
buffering (`setup_repair.tcl`). On the old top database this took setup from
-0.603 to +0.031 ns.

At the top, `scan_clk` drives both the core and the fabric tree through the
clock muxes in shift. The fabric tree is much shorter, so delay cells are
placed at the output of `u_fab_clk_mux` until the mean latencies on `scan_clk`
agree within 0.1 ns (`SHIFT_BALANCE`).

The partition's Liberty views carry the mean core_clk latency of its registers
as `min_clock_tree_path` and `max_clock_tree_path` on `clk`, which
`write_timing_model` leaves out. The top's tree builder reads it as the
partition's insertion delay.

## Routing

Global routing keeps Metal2 light (adjustment 0.65, Metal3 0.5, 0.15 above),
since crowding there slows detailed routing most. Signals use Metal2 to Metal5
in the partition and up to TopMetal1 at the top. The tracks are those of the
floorplan. TopMetal1's tracks stand 3.28 um apart, its width plus spacing,
because at the technology LEF's pitch of 2.28 um neighbouring wires break the
spacing rule (r36), and the top's adjustment of 0.28 on it keeps the capacity
that 0.5 gave on the old tracks. Once the global routes exist, design and timing are repaired once
more against their parasitics, because the placement estimate reads long nets
too short. Antennas are repaired next (`repair_antennas -iterations 5
-ratio_margin 30`). Detailed routing runs on 8 threads and is followed by up to
`ANTENNA_ROUNDS` more rounds of diodes while `check_antennas` still finds a
violation (two in the partition, four at the top, where r17a's last rounds went
from one net to three and back to one and stopped at two).

The repair at global route aims 0.2 ns past the setup target and 20% inside
the slew and load limits (`ROUTE_SETUP_MARGIN`, `ROUTE_SLEW_MARGIN`). With
0.05 ns the partition lost 0.1 ns to extraction and missed setup by 0.044 ns,
and a clock gate enable ended at 2.65 ns of slew against 2.51 ns. Setup is
repaired a second time after the hold buffers have been legalized and routed.
Diodes count as loads, so after the antenna repair the design is repaired once
more from placement parasitics. The resizer refuses the global-route
parasitics at that point (EST-0104).

The incremental route that closes the last of these repairs can end in a false
overflow: in r15 the top read 65,523 on one Metal4 edge (131,046 in all, an
unsigned count run below zero) after 93 buffers, with none in the full route
just before. When it fails, every net is routed again from scratch, which gave
that database no overflow, and the antennas of the new routes are repaired in
the same pass. Where the incremental route passes, as in the partition, the
stage is as before.

OpenROAD's partition abstract has no antenna values. Before global routing the
top therefore places an `sg13g2_antennanp` beside each partition input and
beside each gate that a partition drives. Nets that reach a top port
(`adc_*`) are left out, because no row lies near those pins.

Sign-off times the slow corner with the extraction's capacitance scaled by
1.12 and the fast corner with it scaled by 0.88. Every stage's estimates and the
final SPEF files take the same factors (`RC_CAP_SCALE`), so that repair aims at
the slack that sign-off reads.

After detailed routing, stage `13_eco` repairs the routed database in up to
`ECO_ROUNDS` rounds (two in the partition and in the top; in r14 the top's first
round rerouted over a thousand nets and took about 45 minutes). Each round extracts the database in a session of its own,
since extraction rewrites the router's wires in memory and the router then
refuses them (DRT-1010), and stops if nothing misses. The input database is
extracted before the stage's own session opens, and that session reads the
extraction (`EARLY_SPEF`) before the SDC. The SDC picks its port budget
reference registers from the clock arrivals at the moment it is read, and
sign-off reads it with the extracted wires in place; read without wires, as up
to r14, the top's scan_clk reference arrived 0.10 ns later at slow than
sign-off's, and the stage read +0.088 ns at `core_rst_n` and `ahb_hready` in
`shift` where sign-off read -0.011 and -0.017 ns. The top's flow constraints
also count the tester's budgets from a register of their own for each
direction: inputs from the latest register that arrives no later than
sign-off's reference at any loaded corner, outputs from the earliest that
arrives no earlier, since sign-off takes a separate reference at each corner
and the flow loads two at once. Otherwise slew and load
are repaired on the extracted wires. A register whose setup misses gets a
`sg13g2_buf_2` in front of its clock pin where its outgoing paths and its hold
have 0.15 ns to spare (`ECO_SKEW_ROOM`), in the first `ECO_SKEW_ROUNDS` rounds
only, since a skewed register's hold is read on estimated wires until the next
round's extraction (r13: the top's third round took an input hold below zero
with 24 such buffers). Hold and setup are repaired next, the
buffers of a reset tree whose recovery misses are taken up to `sg13g2_buf_4`,
and only new and resized cells are legalized. In the partition setup is
repaired by sizing and pin swaps only (`ECO_SETUP_BUFFERING`), because the
rebuffering stopped on a net of the event FIFO (RSZ-0074). The wires of every net that touches them are removed and
routed again. `repair_design` runs only for slew and load misses, because the
antenna diodes count as loads in the fanout limit, and buffering one of those
nets put a `sg13g2_buf_1` into the partition's reset tree and cost 0.45 ns of
recovery. In the top (`ECO_UPSIZE`), each slew or load miss that
`repair_design` leaves takes its driver one drive strength up within its own
family of cells, outside `DONT_USE_CELLS`, and a driver whose family has no
larger size (an `sg13g2_o21ai_1` in r15a) gets an `sg13g2_buf_4` at its output; the list of such misses goes to
`reports/eco_round_N_repaired.rpt`, and a line of it that the script cannot
read stops the stage. A partition output with under 0.3 ns of setup slack and
over 0.5 ns of slew at slow gets a `sg13g2_buf_8` in the strip row under its
pin (`ECO_PARTITION_OUTPUT`), because a partition drives its outputs through a
`sg13g2_buf_1` and the first repeater of a long net can stand far off. Up to
r33 only outputs that missed setup were buffered, and r33's worst path at the
top, `u_part0`'s `scan_out[1]` to its port (+0.109 ns), met setup with 1.21 ns
of slew at the partition's pin.

After the last round, the antennas that its routing left are repaired in up
to `ANTENNA_ROUNDS` more rounds of diodes: a round that finds no timing or
electrical miss stops before routing, and in r15b the first round's two
leftover nets stayed to sign-off that way.

### Strict antennas (`13_antenna`, top)

Until r24 neither OpenROAD's `check_antennas` nor sign-off's `antenna` saw
the gates behind a partition's pins, because the partition's abstract had no
antenna values. It has them now, yet in r24a both checks passed gates that
the stricter deck below flags, and the kit's own deck counts a driver or diode
that only a higher metal joins to a gate. A stricter run-time copy of the kit's deck
(`scripts/strict_antenna_deck.sh`) counts diffusion only where the metals up
to the layer being judged join it. On r21's top GDS it flagged 16 gates on 12
nets, 9 of them over 220 against the limit of 200 (the worst 422.9 at
`u_part3/rd_addr[0]`): inputs at `u_part3`'s lower edge and hold buffers fed by
partition outputs. The diodes that the routing stage had placed beside those
partition pins stood up to 190 um off, where the strip under `u_part3` had
room (its rows are 99% full there), and the router joined them over Metal5.

With `STRICT_ANTENNA_ECO = 1` the routed ECO database is streamed and the
strict deck runs on it (14 to 17 minutes on one thread;
`build/zsd_top/antenna/`). Stage `13_antenna` (`flow/scripts/antenna_eco.tcl`)
then gives each flagged gate a diode where it protects it: beside a top cell,
on each of its signal inputs, or, for a gate inside a partition, in the top
strip row straight under the partition pin that the gate's input reaches,
traced through the partition's routed database (`ANTENNA_BLOCKS`). A
legalizer would put the diode into the nearest gap again, so each diode takes
its three sites itself: the cells between its place and the nearest gap of
that width in the same row, or in the two rows on either side, move over by
1.44 um towards the gap (the side and row with the fewest cells, a clock tree
cell counting ten). Every net of a moved cell is routed again, followed by the
router's own antenna rounds. A gate that no diode at the top can reach is
reported and left to the `strict-antenna` check. In r22 the stage placed 14
diodes, moved 399 cells and routed 403 nets again; the router's own rounds
went from 2 nets to 11, 1 and 0. The moved cells cost one scan hold at fast
(-0.042 ns, `u_rd_return3.q[25]` to `u_packer.rd_addr[8]`), so stage
`13_antenna_eco` runs up to `ANTENNA_ECO_ROUNDS` (3) rounds of the ECO script
on the extracted wires, without clock trims or useful skew: in r22c the first
repaired the hold, the second a load of 306.2 fF that the first round's own
diodes had made, and the third found nothing. A pass routes nets again, so it
can leave a new violation: in r24a the final GDS had `u_part3/cfg_wdata[25]`
at 257.7, which the deck had not flagged before the pass. The whole pass (deck,
`13_antenna`, `13_antenna_eco`) therefore repeats on its own result,
`ANTENNA_PASSES` (2) times in all, as `13_antenna_2` and `13_antenna_2_eco`
with their deck in `build/zsd_top/antenna_2/`. The partition passed the
strict deck in r21 with no gate flagged, so it runs no such stage; the own
check `make strict-antenna` runs the deck on both levels' final GDS and fails
on any gate over 1.1 times the limit, and lists those between.

Only plain fill cells are placed (`sg13g2_fill_8` to `_1`), since the kit's
decap cells break M1.b. The database and the DEF are written before
extraction, which drops the router's patches. The timing summary in
`reports/final.rpt` uses the OpenRCX extraction for both corners, with the
corner factors, and comes from a session of its own (`final_timing.tcl`) that
reads the extraction before the SDC, as the ECO stage does. `final.spef` is the extraction as it comes, and
`final_slow.spef`, `final_fast.spef` and `final_typ.spef` carry the factors.

The GDS is streamed by KLayout from `final.def` with the platform's `.lyt` and
layer map. The LEF paths are handed over whole, because the `.lyt` counts them
from the DEF's folder and the vias would be lost. Pin shapes come out on
datatypes 0 and 2 with their labels on 25, as the map asks. Every master is
first marked as a ghost cell, so the first GDS that holds a cell fills it.
At the top the partition's `final.gds` is read after the kit's GDS, and its
copies of the kit's cells are skipped. Via cells carry the design name, so the
partition's vias never stand in for the top's.

## Partition abstract

The LEF is written by `write_abstract_lef` from the routed database. Metal1 to
TopMetal1 are obstructed over the whole outline. The lower layers are reserved
for the routing that the partition will still get, and the TopMetal1
obstruction keeps the top's own straps off the partition. The supply pins are
the TopMetal1 straps, and the signal pins are the placed Metal3 and Metal4 pins.

Each signal pin then gets the partition's own metal on its net, layer by layer
(`ANTENNAPARTIALMETALAREA`), and each input the gate area that its net reaches
inside (`ANTENNAGATEAREA`, from the kit's LEF), since OpenROAD's abstract
carries no antenna values and sign-off's `antenna` check at the top noted the
partition's inputs as not checked for want of them. No diffusion area is
written for outputs, so the top counts a net from a partition pin as undriven
at every layer. On r22c's top, `check_antennas` with such a LEF found no
violation. In r24a, the first top built with such a LEF, global routing found
240 antenna violations where r23 had 228, and sign-off's `antenna` checked the
partition's inputs and passed with no note. The strict deck before
`13_antenna` still flagged 18 gates, 4 nets over 220 (worst 245.8, against
422.9 in r23), so the strict antenna stage stays.

The Liberty views are written with `write_timing_model`, one corner per session,
because with several corners loaded the fast view takes the slow
clock-to-output. The clock port gets no driving cell in that session, since the
model would add the driver's delay to every arc.

The views are written from the routed database with propagated clocks and
the extracted parasitics.

## Top floorplan

The outline follows from the partition and the notch:

- The partitions sit at the top of the core, 7.8 um below the die edge after
  the core snaps to the row grid. Partition 0 lies over the notch with a gap of
  about 10 um (one halo). With the notch at a fifth of the height,
  0.8 H = 893 + 7.8 + 10, so H = 1,138 um and W = 5 H = 5,690 um.
- A row across the die holds a 10 um left margin, four partitions of 1,286 um
  and three channels of 20.08 um, which ends at 5,214 um. The channel is two
  10 um halos, plus 0.08 um that puts every partition origin on the 0.48 um grid
  of the vertical layers, so the partition pins lie on the top's tracks.
- That leaves a right column of 476 um. Its rows start after the halo of
  `u_part3` and are 461 um wide. The SRAMs (416.64 um) stand flush with the
  core's right edge, which leaves a passage of 54 um beside them.
- Partition 0 reaches 1,296 - 1,138 = 158 um over the band.

| Item | Size |
| --- | --- |
| Die | 5,690.2 x 1,138.04 um |
| Notch | 1,138.0 x 227.6 um |
| Partitions | 4 x 1,286 x 893 um, channels 20.08 um |
| Band strip | over 4,086 um: 8 rows (30.2 um) right of `u_part2`'s halo, 3 rows (11.3 um) left of it |
| Right column | 461 um of rows, 228 rows high (862 um) |
| `u_out_buf`, `u_trig_queue` | at 500 um and 731 um above the core edge, both R0 |

Rows exist only in the band strip and the right column. The notch carries a hard
placement blockage and routing obstructions on every layer, and no pins. The band
below the strip is a routing channel under a hard placement blockage, and so is
the column above its rows. The die stays a rectangle in DEF.

The band registers all stand right of `u_part2`. Left of its halo the strip
held only repeaters and the tree, about 7,800 um2 in r16b (10% of eight rows),
so there it is `STRIP_NARROW_ROWS` (3) rows high, and the band channel's
blockage reaches up to those rows. The floorplan check counts a region of
345,900 um2 and 49.1% utilization after detailed placement (r17a, r19); with
eight rows along the whole strip it was 373,800 um2 and 45.4% (r15). Six or
seven rows along the whole strip left cells of the tree and of the repair that
could not be legalized (r15). The column height (`COLUMN_ROWS`) ends at the
queue's halo, and `BUFFER_Y` sets how much of it lies under `u_out_buf`.

### Placement

The band registers of each partition are placed by script in one block of the
strip, halfway between the partition's interface pins and the column, so that
they split the route as the specification asks. The strip is blocked while the
rest is placed, and opened again for repair. Without this the placer spread the
packer along the band, and setup missed by 4.3 ns. The registers stand at one and
a half times the scan flop's width (`BAND_SPREAD`), in blocks kept clear of each
other, because with the registers packed the clock tree's leaf buffers and the
hold buffers on the read return could not be legalized next to them (r10).

In the column `u_out_buf` stands 500 um above the core edge, over all of the
column logic, with its pins facing down to the packer and `out_stage`.
`u_trig_queue` stands 40 um above it and also faces down, so that `trig_unit`,
the packer and `bist_seq` reach its pins through the gap between the two. Its
read registers sit in the three rows of that gap. The rows beside the SRAMs are
removed and the area is a hard blockage, so that no cell takes the tracks of
the passage. Ports that run straight into a partition pin (`adc_*`) get no
buffer at the top, since no row lies between the pin and the partition. The
partition's input buffer at that pin, 4.8 um inside the die edge, is the port's
buffer.

The top's timing-driven global placement does not keep the buffers of its own
`repair_design` (`PLACE_KEEP_RESIZE = 0`). Kept, they added 15% of cell area
before `9_repair` buffered the same long nets again, the tree stage added 724
hold buffers, and global route ended with 115,085 overflows (r14). Without them
the top routes with no overflow.

The top is placed without the routability mode (`PLACE_ROUTABILITY`). That mode
read the band's entry into the column as congested, inflated the column logic
to a density of 0.99 and left setup 8 ns short after global placement.

### Pins

| Interface | Edge | Layer |
| --- | --- | --- |
| `adc_*` | top, each pin straight above its partition pin | Metal4 |
| clocks, resets, test, trigger, AHB-Lite | right, from 30 um up, beside the column logic | Metal3 |
| `out_valid`, `out_data`, `out_ready` | bottom, under the column | Metal4 |
| `bias_code` | right edge of the notch, just outside it | Metal3 |

### Power grid

TopMetal2 lines of 5 um at a 60 um pitch cover the die and end in supply pins at
its edge. At 5 um no line is wider than 5 um, so the wide-line spacing rule
(TM2.bR) does not apply. The partitions are joined by vias from TopMetal2 to
their TopMetal1 pins (a macro grid with only `add_pdn_connect`). The SRAMs get
Metal5 straps across their Metal4 supply bars. The rails of the strip and the
column climb to TopMetal1 straps at a 60 um pitch.

## Results

Placed timing is at the slow corner with ideal clocks, scan flops, clock gates,
the 5% derates and the setup uncertainty.

| Level | Cells | Cell area (um2) | Utilization | WNS (ns) | TNS (ns) | Hold (ns) |
| --- | --- | --- | --- | --- | --- | --- |
| `zsd_part` | 22,828 | 491,080 | 52.1% | +0.201 | 0 | -0.251 |
| `zsd_top` | 8,391 | 165,629 | 51.1% | +0.080 | 0 | -0.415 |

The worst paths are in the RTL's logic depth:

| Level | Start | End | Logic levels | Unit |
| --- | --- | --- | --- | --- |
| `zsd_part` | `u_event_fifo.head_ptr[1]` | `u_cluster_writer.window_bytes[61]` | 13, plus 9 buffers | event FIFO read pointer into the window mux |
| `zsd_top` | `out_ready` (4.2 ns input delay) | `u_out_stage.outstanding[8]` | 16 | `out_stage` outstanding counter |
| `zsd_top` | `trig_valid` (3.75 ns input delay) | `u_trig_unit.event_count[19]` | 20 | `trig_unit` event counter carry chain |
| `zsd_top` | `u_ptr_band*` | `u_packer.rd_valid[0]` | | `packer` pointer compare, +0.46 ns |

Hold is shown for information only. It is repaired after the clock tree, and
the worst misses are the SRAM data inputs, as the specification expects.

A clean run at 8 threads took 90 s for `make ci-flow` and another 120 s for
`make place-top`, most of it in global placement (57 s for the partition, 51 s
for the top).

## Routed partition

This section records the first routed partition (r05 to r09), from the RTL as it
stood before `cm_sub.v` was added and without the corner RC factors. The present
partition and its ECO are in r11. Slack comes from the final report, with
OpenRCX parasitics at both corners.

| Stage | Slow setup (ns) | Slow TNS (ns) | Slow hold (ns) | Fast hold (ns) |
| --- | --- | --- | --- | --- |
| after the tree and repair (placement parasitics) | +0.310 | 0 | +0.074 | +0.046 |
| global route, before repair | +0.047 | 0 | -0.118 | -0.034 |
| global route, after repair and antennas | +0.093 | 0 | +0.146 | +0.051 |
| routed and extracted | +0.403 | 0 | +0.141 | +0.032 |

The earlier run with a 0.05 ns margin at global route ended at -0.044 ns (TNS
-0.068 ns). Its worst path ran from `u_cluster_writer.token_first[3]` to
`u_cluster_writer.window_bytes[55]`, through weak cells on long nets and with
0.18 ns of skew against it. The RTL has since split that path as well.

| Item | Value |
| --- | --- |
| Cells (without fill) | 26,063, 608,697 um2 |
| Global route overflow | 0 (Metal2 58.3%, Metal3 64.7%) |
| Router markers | 0 |
| Antenna violations | 0 (48 diodes at global route, 6 after the first detailed route) |
| Electrical violations | none (slew, load, fanout) |
| Wire length | 1,676,715 um, 208,145 vias |
| Mean clk insertion | 1.65 ns slow, 1.10 ns typ, 0.79 ns fast |
| Read path slack at the tree | 0.89 ns (`u_bank1`), 0.93 ns (`u_bank0`) |
| Run time at 8 threads | tree 57 s, global route 93 s, detailed route 580 s (two rounds), fill 11 s, final 28 s |

## Routed top

The first top run failed at global route with 48,121 overflows after 50
iterations (802 s). We read the congestion report by region. The overflow sat
in two places:

- Over `u_part3` and beside the SRAM stack in the column (x 4,000 to 5,690 um,
  y 100 to 700 um). Most of it lay on edges of zero capacity over the partition,
  where the router had spilled the wires that could not pass the stack.
- In the corner between the notch and `u_part0` (x 750 to 1,300 um, y 0 to
  300 um), where the nets of `u_part0` left its pins through the notch.

The cause of the first was the column's order. `u_out_buf` (low, facing down)
and `u_trig_queue` (on it, facing up) formed a wall of 350 um across 417 of the
461 um of rows, and Metal1 to Metal4 are closed over both. The packer (71,000
um2) reads the queue at the top of that wall and writes `u_out_buf` at its
bottom, and the room under `u_out_buf` (110 um) could not hold it, so the placer
put it above. The wall was then crossed by 676 nets, against about 300 vertical
tracks in the 44 um passage and on TopMetal1 over the SRAMs. The cause of the
second was the partition pin order, which put 121 of the 161 interface pins of
`u_part0` over the notch, with 9.6 um between the notch and the partition.

We fixed both in the floorplan scripts:

- All column logic now lies under `u_out_buf`, which stands 500 um up. The
  queue faces down onto the 40 um gap between the SRAMs, so only its own wires
  (about 130) cross `u_out_buf`. The SRAMs are flush with the core edge, the
  rows beside them are removed, and Metal4 is closed over them, since wires in
  the gaps between their supply bars gave 370 router markers.
- The right-edge pins start at 30 um, beside the column logic.
- The partition's interface pins start at x = 1,130 um at a 0.96 um pitch.
- TopMetal1 is adjusted by 0.5 at the top (0.28 since its tracks stand
  3.28 um apart, r36). At 0.15 the router left 200 TopMetal1 markers over
  `u_out_buf`.

| Global route | Overflow | Metal2 | Metal3 | Metal4 | Metal5 | TopMetal1 | Wire length (um) |
| --- | --- | --- | --- | --- | --- | --- | --- |
| first run, 50 iterations | 48,121 | 15,093 | 24,688 | 5,855 | 1,140 | 1,345 | 4,301,474 |
| same database, 3 iterations | 23,797 | 4,330 | 5,575 | 12,250 | 898 | 744 | 3,211,351 |
| new column, old partition pins, 10 iterations | 2,574 | 522 | 1,586 | 247 | 216 | 3 | 2,683,857 |
| new column and partition pins (flow) | 0 | 0 | 0 | 0 | 0 | 0 | 2,623,032 |

Metal3 use fell from 77.1% to 47.5%. The global route itself now takes 35 s.

The first routed top (r08) missed setup by 2.09 ns on the packer's header
pointer update, which the RTL has since split with a register stage. The top of
r12 is built from that RTL with the band registers spread, the corner RC factors
and the ECO stage:

| Stage | Setup (ns) | Hold slow (ns) | Hold fast (ns) |
| --- | --- | --- | --- |
| after the tree and repair | -0.246 | -0.124 | +0.035 |
| global route, repaired | -0.490 | +0.009 | -0.148 |
| extracted, before the ECO | -1.026 | -0.129 | -0.062 |
| final, after two ECO rounds | +0.232 | +0.138 | +0.052 |

## Open items

- Synthesis merges the register bits that the four `u_cfg_band` stages share
  (`cfg_write`, `cfg_addr`, `cfg_wdata`), so the band holds 387 registers instead
  of 504 and one copy drives all four partitions. It meets timing, but the
  stages no longer split the route per partition.
- Each ECO round reroutes the nets it touched, which moves the slack of nearby
  paths by a few tens of picoseconds. The last round is not checked by another
  extraction inside the stage, so its misses show only in the final report.
