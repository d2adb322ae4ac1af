r22: antennas behind the partition pins, by a stricter copy of the kit's deck
============================================================================

Sign-off's ``antenna`` check passed on r21's top, with the note ``not checked,
for want of ANTENNAGATEAREA in the LEF: the inputs of zsd_part``. The kit's own
antenna deck counts a net's driver or diode for a gate even where only a higher
metal joins them, and OpenROAD's ``check_antennas`` sees no gate behind a
partition pin, since the partition's abstract carries no antenna values. The
stricter run-time copy of the kit's deck in ``scripts/strict_antenna_deck.sh``
counts diffusion only where the metals up to the layer being judged join it.

Strict deck on r21
------------------

Run by hand on r21's final GDS (KLayout, one thread: 16.5 minutes for the top,
11.8 for the partition; ``python3 scripts/strict_antenna.py``):

- ``zsd_part``: no gate flagged.
- ``zsd_top``: 32 transistor gates flagged (the n- and p-channel gates of 16
  cell inputs) on 12 nets; 9 nets over 220 against the limit of 200:

::

   ANTENNA ERROR: gate at (5158.28, 264.77): ratio 422.9 against 200   u_part3/rd_addr[0]
   ANTENNA ERROR: gate at (5073.32, 260.78): ratio 353.5 against 200   u_part3/cfg_wdata[8]
   ANTENNA ERROR: gate at (5067.56, 259.18): ratio 264.2 against 200   u_part3/cfg_wdata[9]
   ANTENNA ERROR: gate at (5093.01, 253.22): ratio 242.8 against 200   u_part3/cfg_wdata[16]
   ANTENNA ERROR: gate at (5017.16, 226.00): ratio 240.1 against 200   hold10102/A (part_cfg_rdata[96])
   ANTENNA ERROR: gate at (5140.05, 218.44): ratio 237.8 against 200   hold10186/A (part_cfg_rdata[114])
   ANTENNA ERROR: gate at (5091.56, 268.34): ratio 230.2 against 200   u_part3/cfg_wdata[25]
   ANTENNA ERROR: gate at (5088.69, 253.22): ratio 225.4 against 200   u_part3/cfg_wdata[14]
   ANTENNA ERROR: gate at (5112.20, 260.78): ratio 220.2 against 200   u_part3/cfg_wdata[20]

(the names were traced with the partition's and the top's databases). The
other three were 200.0 to 207.4. The partition's inputs are hold buffers at
``u_part3``'s lower edge. On ``cfg_wdata[8]`` the top's net left the pin on
Metal4 for 163 um before it met the rest of the net on Metal5. The diodes that the routing
stage had put beside those pins stood 190 um off (``partition_antenna_558`` for
``cfg_wdata[8]``), because the strip under ``u_part3`` is 99% full (rows
y = 196.56 to 223.02 um, x = 4,950 to 5,250 um, in r21's ECO database), and
the router joined them over Metal5. ``hold10102`` and ``hold10186`` are hold
buffers that the ECO added at partition outputs after the diodes were placed.
The partition's own Metal4 on ``cfg_rdata[0]`` (29 um) counts in the deck and
in no abstract.

A first trial placed the diodes with the legalizer: it put them 50 to 180 um
off their places, into the nearest gaps. An annotation of the partition's
master in the session (gate area behind each input, the partition's metal on
each pin, from its routed database) let ``check_antennas`` find 4 of the 12
nets; it was not taken further.

The stage
---------

Stage ``13_antenna`` (``flow/scripts/antenna_eco.tcl``) runs at the top on the
routed ECO database after the strict deck (``STRICT_ANTENNA_ECO = 1``). Each
flagged gate gets a diode beside its cell, or, inside a partition, in the
strip row straight under the pin that reaches it; each diode takes its three
sites itself, and the cells between them and the nearest gap move over by
1.44 um. ``13_antenna_eco`` then runs up to three ECO rounds of
``flow/scripts/eco.tcl`` on the extracted wires, without clock trims or useful
skew.

r22 was built in r21's checkout (the same files and build folder) after the
flow changes: nothing before ``13_eco`` ran again, and the stages from the
strict deck on ran by ``make``.

- r22a: ``13_antenna`` placed 14 diodes (399 cells moved, 403 nets routed
  again; the router's own antenna rounds went 2, 11, 1, 0 nets). The strict
  deck on that database passed with no gate flagged. Final report: setup
  +0.258 ns, hold -0.042 ns at fast, on a scan path from
  ``u_rd_return3.q[25]`` to ``u_packer.rd_addr[8]/SCD``.
- r22b: one ECO round after it repaired that hold (+0.053 ns), but the
  round's own antenna diodes (five on ``net10780``) then took
  ``fanout10787/X`` to 306.2 fF against 300 fF in sign-off's ``electrical``,
  where it stood under the ``tool:`` row. Sign-off was stopped there.
- r22c: up to three ECO rounds (``ANTENNA_ECO_ROUNDS``). Round 2 repaired the
  load, round 3 found no miss. Final report: setup +0.270 ns, hold +0.144 ns at
  slow and +0.053 ns at fast, no slew, load or fanout miss, 11,023 cells,
  216,135 um2.

r22c sign-off and own checks
----------------------------

``signoff run signoff/zsd_top.toml -j 4`` on r22c ended in SIGNOFF OPEN: 29
checks passed and ``electrical`` was open on its ``tool:`` row alone (worst
items under it: slew 0.502 ns against 0.595 ns at ``u_trig_queue``'s
``A_DIN[24]``, capacitance 293.7 fF against 300 fF at ``u_ptr_band2.q[6]``,
fanout 8 against 8). ``antenna`` passed with the same note as in r21 (the
partition's inputs not checked, for want of ``ANTENNAGATEAREA``). ``record``
passed against r21's figures (16 of 16 items, within 2%); the figures were then
written with ``--record`` and a second run of size, placement, routing, power,
slack, bench, exceptions, sdc, constrained and record passed, ``record`` with
15 of 15 items.

::

   setup_slack_ns=0.27046 hold_slack_ns=0.046698 cell_area_um2=2.1613e+05
   wire_length_um=2.4307e+06 power_mw=115.88 (IR 0.172%, DRC 0, LVS clean)

``make own-checks`` in the same checkout: ``own-checks: all 19 passed``. The
strict deck flagged no gate at either level (``ANTENNA PASS: 0 gates flagged``
for ``zsd_part`` and ``zsd_top``), and its fault case flagged the long wire
(ratio 329.4, ``strict-antenna-faults: failed as expected``). Flat timing met
setup (+0.173 ns) and hold (+0.037 ns) in every mode, with the port window at
0.966 ns (limit 1.0 ns; r21 0.958 ns) and the shift window at 0.995 ns (limit
1.2 ns; r21 0.991 ns) at slow. ``make handoff`` rebuilt the top's views.

r22c's layout is adopted.

r23
---

``make -j2 signoff NUM_CORES=8 SIGNOFF_THREADS=3`` in a fresh clone of 7d68d31.
The partition signed off again (SIGNOFF PASS, 28 checks) with r21's netlist.
The top's synthesized netlist equalled r21's but for the source paths, its
detailed route gave the same wire length and via count (2,448,005 um, 90,926),
its ECO stage the same log lines, the strict deck the same 32 gates, and
``13_antenna`` the same 14 diodes; its final netlist is identical to r22c's
(final report: setup +0.270 ns, hold +0.144 ns at slow and +0.053 ns at fast,
216,135 um2). It reached the top's GDS 185 minutes after the start and ended
after 216 minutes: the top's sign-off in SIGNOFF OPEN with 29 checks passing,
``electrical`` open on its ``tool:`` row alone and ``record`` passing (15 of 15
items; setup +0.270463 ns, hold +0.046698 ns, 216,135 um2, 2.4307 m,
115.88 mW, as in r22c), ``own-checks: all 19 passed``, and the hand-off views
built.
