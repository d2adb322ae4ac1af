r11: partition rebuilt with sign-off's corner RC and repaired by ECO
====================================================================

Sign-off times the slow corner with the extraction's capacitance scaled by 1.12
and the fast corner with it scaled by 0.88, while the flow had repaired against
the plain estimate. The flow now sets the same factors on every estimate and on
its own final SPEF files (``RC_CAP_SCALE``). The partition was then rebuilt from
the floorplan with the present RTL. With the factors in, the bank-input slew that
r09 left open (0.603 ns against 0.595 ns at ``A_DIN[12]``) no longer appears.

After detailed routing one path still missed, so the routed database now goes
through an ECO stage (``13_eco``, see flow/README.md) before fill. Each attempt
is a row below, on the same routed database.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setup at slow
     - Hold at fast
     - Cause of what was left
   * - before the ECO
     - -0.048 ns (reset recovery)
     - +0.019 ns
     - reset tree of ``sg13g2_buf_1``
   * - one round, fanout repair on
     - -0.497 ns (reset recovery)
     - +0.050 ns
     - a diode net buffered for fanout put a ``buf_1`` into the reset tree
   * - two rounds, margin 0.05 ns
     - -0.033 ns
     - +0.050 ns
     - one event FIFO path (``word_starts[1]`` to ``g_entry[4].words[4]``)
   * - three rounds, margin 0.05 ns
     - -0.070 ns
     - +0.050 ns
     - the same path, moved by rerouting each round
   * - two rounds, margin 0.15 ns, sizing only
     - -0.040 ns
     - +0.050 ns
     - the same path
   * - two rounds, with useful skew
     - +0.008 ns
     - +0.050 ns
     - 

The path has about 30 logic levels, and its capture clock arrives 0.34 ns ahead
of its launch clock. Sizing and pin swaps gained a few tens of picoseconds each
round, which the rerouted nets took back. A ``sg13g2_buf_2`` in front of the
capture register's clock pin (its outgoing paths have 6.5 ns to spare and its
hold 0.20 ns) met it. The first pin-swap attempt also showed that a swap changes
only the nets of a cell, so the ECO now counts a cell as changed when any pin's
net changes, and routes those nets again.

Final flow figures (``reports/final.rpt``): setup +0.008 ns at slow, hold
+0.195 ns at slow and +0.050 ns at fast, 26,191 cells, 607,468 um2 of cell area.
The partition's sign-off run on this database is in r12.
