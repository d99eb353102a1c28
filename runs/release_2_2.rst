Release 2.2: metal-only change, level nie_eco2
==============================================

Level ``nie_eco2`` adds ``CONTROL.bypass`` to release 2.0's routed database (level nie, whose final DEF is layout_20b's,
sha256 5c18c751...) by rewiring 23 of its 528 spare cells. No cell is added, removed, moved or resized. The release is
not released: the level passes sign-off (signoff_25) but no release run over three levels was made.

Spares and routing
------------------

The edit stage (run eco_3) bound 19 gates and 4 flip-flops to spares in clusters 03, 04, 10, 11, 17, 18 and 25, and
routed 46 nets again (``build/nie_eco2/reports/eco_spares.tsv`` and ``eco_nets.txt``). Global routing left no overflow,
the router left no marker and no antenna violation, and the wires of all 445 clock nets are unchanged.

The first mapping (eco_1) ORed the read-back after the read-data hold register's next-state gate and missed the
crossing bound from the held address by 14.2 ps at the slow corner. The second (eco_2) enters the hold side of that
gate instead. Its edit moved the used flip-flops' QN off their scan nets and broke four chains, which signoff_23 found
(structure, constrained). eco_3 keeps each QN on its scan net, and ``make scan-sim`` then shifted 11,485 bits through 17
chains.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (layout_20b)
     - nie_eco2 (eco_3, flow extraction)
   * - spares used / left
     - 0 / 528
     - 23 / 505
   * - nets routed again
     - none
     - 46
   * - setup SS / hold FF
     - 31.8 / 6.0 ps
     - 29.1 / 6.0 ps
   * - hold at FF into the used flip-flops
     - not applicable
     - at least 13.4 ps
   * - clock nets with unchanged wires
     - not applicable
     - 445 of 445
   * - setup SS / hold FF, sign-off
     - 35.7 / 6.2 ps (signoff_14)
     - 35.1 / 6.2 ps (signoff_25)
   * - power at TT / IR drop
     - 101.62 mW / 1.13% VDD (signoff_14)
     - 101.63 mW / 1.13% (signoff_25)
   * - stall, broadcast, clear from a held register, SS
     - 108.0, 39.2, 140.9 ps (layout_20b)
     - 108.0, 39.2, 92.5 ps (``make networks`` on eco_3); the decode's extra loads slow the held address

Layout
------

.. image:: ../doc/layout_eco2.png

The used spares are marked in red, with each cluster's number and the count used in it (``make eco-picture`` on eco_3).

Changed masks
-------------

``make eco-masks`` XORs 2.0's stream with nie_eco2's layer by layer. Only metal and via layers differ, M2 to M7 and V1
to V6 (M6 most, 40.4 um2 of XOR area). V7, M8, V8, M9 and every base layer are unchanged. ``make eco-masks-fault`` shows
that a copy of 2.0's stream with one spare inverter moved by one site fails the comparison on its base layers.

Bench
-----

The locked bench's 12 runs pass unchanged on the patched RTL. In the level's own bench the CONTROL cases follow the
config run's own (``+test=config +control``), because a configuration may name at most 12 runs, and a first trial as a
13th run failed the design check. With them, bench, coverage (lines 100%, branches 98.8%) and mutants (30 of 30, 20 of
20 in control logic) pass (``signoff run signoff/nie_eco2.toml --only bench,coverage,mutants``). The sign-off's draw hit
one mutant of the new logic. Sixteen hand mutants of the new logic were also run against the CONTROL cases. Loading
``bypass_q`` without ``execute`` survived at first, and the case of a core reset right after a CONTROL write was added
for it, after which all sixteen are caught. The cases' minimum counts include the config run's own. A CONTROL write met
by a reset, and bypass with a limit above 2^28, are not covered.

Own checks
----------

Run own_eco2_1 on eco_3: the flow's gate, the floorplan check (on nie's placed DEF, which the level keeps), the
four-state reset check, bus tracks (29% of a memory's M6 tracks), the networks, the clock tree, the hand-off views under
``nie_eco2_top`` with their read-back, the pin order (same as 2.0), the model check (0.52 ps at most) and the scan shift
(17 chains, 11,485 bits) passed. ``make footprint`` against 2.0's LEF found size, origin, all 1,378 pins and their order
equal, and fails on the one difference it reports, the cell name, which the level changes by design. The project's own
equivalence run (``make equiv``) ended inconclusive on the final netlist, which is not a pass. The sign-off's equiv and
rtl checks passed on the same netlist in signoff_24.

Open
----

- The proof of the patch netlist against the patched RTL (``make eco-prove``, run prove_1) ended inconclusive, which
  is not a pass. The sign-off equivalence of the final netlist is the deciding check.
- A release trial (release_22a, ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 9fd5813) gave SIGNOFF
  PASS on nie and nie_compact with records compared, and had not reached nie_eco2 when this record was written.
- signoff_24, the whole sign-off of nie_eco2 on eco_3, passed 29 checks and failed only on record, since
  runs/signoff.csv had no rows for the level. signoff_25 wrote them with SIGNOFF PASS (29 passed). Setup and hold at the worst corner are 35.1 and 6.2 ps, power 101.63
  mW. The frozen check (placement, base layers, clock tree, V7 to M9) and the goals of 0 cells added, removed, moved
  and resized passed. The release run over three levels is not done.
- ``make footprint`` fails on the cell name alone. ``make equiv`` is inconclusive on this level.
- signoff_23 could not read the start database for the frozen check (its schema is newer than the checker's). The
  configuration now names 2.0's final DEF as the start.
