Release 2.2: metal-only change, level nie_eco2
==============================================

Level ``nie_eco2`` adds ``CONTROL.bypass`` to release 2.0's routed database (level nie, whose final DEF is layout_20b's,
sha256 5c18c751...) by rewiring 23 of its 528 spare cells. No cell is added, removed, moved or resized, and only the
metal and via layers M2 to M7 and V1 to V6 change. Levels nie and nie_compact stay as released: their final DEFs are
layout_20b's and layout_21a's (sha256 0ae5310d...), byte for byte, in every build from main.

Spares and routing
------------------

The edit stage (run eco_3) bound 19 gates and 4 flip-flops to spares in clusters 03, 04, 10, 11, 17, 18 and 25, and
routed 46 nets again, 19 of them new (``make eco-report``). Global routing left no overflow, the router left no marker
and no antenna violation, and the wires of all 445 clock nets are unchanged.

The first mapping (eco_1) ORed the read-back after the read-data hold register's next-state gate and missed the
crossing bound from the held address by 14.2 ps at the slow corner. The second (eco_2) enters the hold side of that
gate instead. Its edit moved the used flip-flops' QN off their scan nets and broke four chains, which signoff_23 found
(structure, constrained). eco_3 keeps each QN on its scan net, and ``make scan-sim`` then shifted 11,485 bits through 17
chains.

The stage destroys only the changed nets, but the router moves wires of other nets near them to make way: 419 other
nets changed length, by at most 7.7 um each (``make eco-wire-length``). A probe that held every other net as the clock
nets are held left 42 spacing violations (hold_1), so the stage leaves them free. Every move stays in the metal and via
layers above, and sign-off times the result.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (layout_20b, signoff_14)
     - nie_eco2 (eco_3, signoff_28)
   * - port register skew at SS
     - 13.2 ps
     - 13.1 ps
   * - spares used / left
     - 0 / 528
     - 23 / 505, in clusters 03, 04, 10, 11, 17, 18 and 25
   * - nets routed again, and their wire
     - none
     - 46 (19 new), 582.4 um before and 1,007.6 um after (+425.3 um)
   * - routed wire length, all nets
     - 434,617.5 um
     - 435,236.0 um (+618.4 um, of which +193.2 um on 419 nets that the router moved)
   * - setup slack, func, SS / TT / FF
     - 35.7 / 105.7 / 137.8 ps
     - 35.1 / 105.1 / 138.4 ps
   * - hold slack, func, SS / TT / FF
     - 20.2 / 11.9 / 6.2 ps
     - 20.2 / 11.9 / 6.2 ps
   * - hold slack at FF into the four used flip-flops
     - not applicable
     - at least 13.4 ps (flow extraction)
   * - setup and hold slack, shift
     - 6,663 and 6.2 ps
     - 6,659 and 6.2 ps
   * - power at TT, workload
     - 101.62 mW
     - 101.63 mW
   * - static drop, VDD / VSS
     - 1.13% / 0.95%
     - 1.13% / 0.95%
   * - stall network, broadcast, worst setup slack at SS
     - 108.0 ps, 39.2 ps
     - 108.0 ps, 39.2 ps
   * - memory clock enables at SS, into an enable register / at a gate's enable
     - 85.0 / 142.7 ps
     - 85.6 / 143.1 ps
   * - counter clear at SS, from a held register / from core_clk into a counter
     - 140.9 / 63.9 ps
     - 92.5 / 64.8 ps; the decode's extra loads slow the held address
   * - core_clk insertion, register mean SS / TT / FF
     - 231.9 / 168.7 / 132.7 ps
     - 230.6 / 167.8 / 131.9 ps
   * - core_clk skew over the registers, SS / TT / FF
     - 22.5 / 19.6 / 19.0 ps
     - 22.4 / 19.5 / 19.0 ps
   * - memory clock lead at SS, cfg_clk insertion at SS
     - 45.2 ps, 78.9 ps
     - 43.9 ps, 77.9 ps
   * - clock nets with unchanged wires
     - not applicable
     - 445 of 445
   * - masks changed, XOR area
     - none
     - M2 3.73, V1 0.14, V2 0.48, M3 7.45, V3 0.36, M4 12.75, V4 0.36, M5 14.60, V5 0.74, M6 40.42, V6 1.37 and M7
       12.69 um2; every base layer and V7, M8, V8 and M9 unchanged

The network and clock figures come from ``make networks`` and ``make clock-tree`` on each layout, the masks from ``make
eco-masks``, and the wire lengths from ``make eco-wire-length`` (own_eco2_2). The clock wires are unchanged, so the
insertion moved by up to 1.3 ps only through the extracted load of signal wires beside them. The memory branch did not
move (186.7 ps at SS on both).

Layout
------

.. image:: ../doc/layout_eco2.png

The used spares are marked in red, with each cluster's number and the count used in it (``make eco-picture`` on eco_3).

Changed masks
-------------

``make eco-masks`` XORs 2.0's stream with nie_eco2's layer by layer. Only metal and via layers differ, M2 to M7 and V1
to V6 (M6 most). ``make eco-masks-fault`` shows that a copy of 2.0's stream with one spare inverter moved by one site
fails the comparison on 17 base layers.

Bench
-----

The locked bench's 12 runs pass unchanged on the patched RTL. In the level's own bench the CONTROL cases follow the
config run's own (``+test=config +control``), because a configuration may name at most 12 runs, and a first trial as a
13th run failed the design check. With them, bench, coverage (lines 100%, branches 98.8%) and mutants (30 of 30, 20 of
20 in control logic) pass. The sign-off's draw hit one mutant of the new logic. Sixteen hand mutants of the new logic
were also run against the CONTROL cases. Loading ``bypass_q`` without ``execute`` survived at first, and the case of a
core reset right after a CONTROL write was added for it, after which all sixteen are caught.

A later case places 17 core resets against CONTROL writes of 1, with the write's execution from 32 cycles before to 4
after the reset's assertion and from 8 before to 4 after its release, each followed by an outlier tone. A write
acknowledged while core_rst_n is low must be lost and one acknowledged after it kept, and the run fails unless both are
seen (seeds 1 to 3: 1 acknowledged before the reset, 4 lost, 12 kept). Four hand mutants of the register's reset were
run with the old and the new cases (bench_eco2_2). A bypass reset taken from a copy of the reset one cycle late passes the
old cases and fails the new one. Letting the write take priority over the reset (with and without the write gated by
the reset) and skipping the reset while a write is pending pass both: the first is the same logic as the RTL, and in
the other two the 100-cycle reset outlasts any pending request, so the result cannot differ at the ports. Bypass with a
limit above 2^28 is not covered.

Own checks
----------

Runs own_eco2_1 and own_eco2_2 on eco_3: the flow's gate, the floorplan check (on nie's placed DEF, which the level
keeps), the four-state reset check, bus tracks (29% of a memory's M6 tracks), the networks, the clock tree, the hand-off
views under ``nie_eco2_top`` with their read-back, the pin order (same as 2.0), the model check (0.52 ps at most), the
scan shift (17 chains, 11,485 bits), the memory clock enable check on the patched RTL and bench (gate_eco2_1), and
``make footprint`` against 2.0's LEF (size, origin, all 1,378 pins and their order equal under the level's cell name)
passed.

The equivalence check first ended without an answer on this level, both on the routed netlist and on the patch netlist
before binding (prove_1), because the four used spare flip-flops keep spare names that pair with no register. It now
reads a copy of the netlist in which these four carry their registers' names from the patched RTL's synthesis
(``eco/control_registers.tsv`` and the stage's binding report), and proves the routed netlist in 7 s and the patch
netlist in 6 s (prove_2). The map is not trusted: with the tone's and the z-out's copies swapped the check gives no
answer and fails (``make eco-equiv-fault``, equiv_fault_1).

Release run
-----------

Release 2.2 was signed off by one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit c5e78e4 with an
empty build folder and an empty HOME, beside the lock, in 42 minutes 16 seconds (release_22d). It built the three levels
from the RTL, level nie_eco2 from level nie's routed database by its stages, signed each off with the release bars and
ran every own check on each, the level's own (footprint, masks and the memory clock enable check on the patched RTL)
included:

::

    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nie_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nie_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    level nie: pass, sign-off and every own check
    level nie_compact: pass, sign-off and every own check
    level nie_eco2: pass, sign-off and every own check
    gate-check: pass

The end of signoff_28's summary, with its figures:

::

    PASS  frozen       11 of 11 items passed, 142 s
    PASS  lvs          7 of 7 items passed, 218 s
    PASS  rtl          6 of 6 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 292 s
    PASS  power        4 of 4 items passed, 315 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_cycles=103.95 synth_cells=41847 die_area_um2=24447 core_area_um2=24340 cell_area_um2=7967.6
      wire_length_um=4.3524e+05 power_mw=101.63 period_ns=0.625 setup_slack_ns=0.035094 hold_slack_ns=0.006155

The record of each level was compared (16 of 16 items each). The runs are signoff_26 (nie), signoff_27 (nie_compact) and
signoff_28 (nie_eco2). The final DEFs are layout_20b's (sha256 5c18c751...), layout_21a's (0ae5310d...) and eco_3's
(12eb6b5d..., the same as the working build's). On nie_eco2 the frozen check found 0 changes in all 11 of its items, and
the goals 0 cells added, removed, moved and resized, 24,447 um2 and 101.63 mW.

Two trials came before it. release_22a (9fd5813) passed nie and nie_compact and was stopped before nie_eco2.
release_22c (2954e79) passed nie and nie_compact, but nie_eco2's sign-off could not run: its stages do not need the
patched copy's design description or its synthesis, and ``make signoff`` built only the layout and the views. The
target now also builds what each level's configuration reads (``signoff-inputs``).

The test command, ``.ci/run`` in a fresh clone with an empty HOME, took the three levels with their gates and own checks
and the function and memory clock enable checks through 53 checks with none failed, in 13 minutes 24 seconds beside
release_22c (ci_11, 2954e79), and in 9 minutes 1 second alone with 52 checks (ci_10, 91a0d0e). The levels run in two
chains side by side, nie then nie_eco2 beside nie_compact.

Open
----

- Scan patterns must be made again for this level, because the four used spare flip-flops now capture logic (M-04).
- The change's paths are met but thin (M-06), and the hold margin at FF is 2.0's 6.2 ps.
- signoff_23 could not read the start database for the frozen check (its schema is newer than the checker's), so the
  configuration names 2.0's final DEF as the start.
