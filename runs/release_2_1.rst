Release 2.1, the compact level
==============================

Release 2.1 adds a second layout level, ``nie_compact``, beside level ``nie`` of release 2.0. Both are built by main from the
same RTL, constraints and stage scripts at 625 ps. Each level's outline, memory placement and pin plan stand in its own
settings (``flow/levels/LEVEL``), and its sign-off configuration in ``signoff/LEVEL.toml``. The compact level's limits are
2.0's with core_clk at 625 ps and the die at 21,845 um2 or less, which is 70% starting utilization. It closed on its first
floorplan, with no change to the RTL and no repair round in the ECO stage. The plan is in the Compact level section of the
specification, and its review in the design review (C-01 to C-08).

Level nie unchanged
-------------------

The stage scripts became shared, and level nie's floorplan moved into its own files with its code unchanged. After each
change to the shared flow, level nie was rebuilt from its netlist and its final DEF compared with layout_20b's:

::

    5c18c751535483a287b709a46814f9163bff032800586c2bd8f983fe41ae1f24  build/nie/final.def   (layout_20b, and every rebuild)
    65758d64a086d55e6f724257370b2fbe41a82826b96681773a56f65c646eb480  build/nie/handoff/nie_top.lef

The LEF is the same file, byte for byte, as 1.1's LEF built from commit 538aada (release 2.0's record), and level nie's
Liberty files are unchanged too.

First floorplan
---------------

layout_21a is the first build of nie_compact (the flow of commit 63996ef, 47 seconds from the RTL to placement and about
2 minutes to the stream, eight threads). The outline is 430 rows and two margin rows high (116.640 um) and 1.6 times as wide
(186.624 um), 21,767.8 um2 and 70.25% starting utilization. Each update lane's nine memories stand in four columns from its
edge strip inward, two of three memories facing a channel and one of two and one of one facing a second channel, and each
weight memory at the north edge over the second pair. Placed timing met 625 ps with more margin than level nie's:

::

    max_delay/setup group core_clk        (placed, after repair)
    u_upd1.u_mul_qi.sum[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  557.76  491.69   66.07 (MET)

Global route ended without overflow, with about the same wire and the same fullest area as level nie's:

::

    layout_21a  Tightest area (51.3, 27.4) (53.6, 29.6) um: 118% of what detailed routing can fill; 6.8% of the die is above 100%.
                Total wirelength: 538245 um
    layout_20b  Tightest area (142.5, 49.0) (144.8, 51.3) um: 119% of what detailed routing can fill; 6.6% of the die is above 100%.
                Total wirelength: 539144 um

The congestion map (``make congestion``, ``runs/pictures/layout_21a_congestion.png`` beside
``runs/pictures/layout_20b_congestion.png``) counts each gcell's guided demand over its open tracks. On layout_21a 8.6% of
the gcells are loaded above 80% and 2.9% above 100%, against 9.1% and 2.7% on layout_20b. The hot spots on both are over
the memories, where M6 is the only horizontal layer, and along the pin edges. ``runs/pictures/layout_21a_route_global.png``
shows the placement. Detailed routing left no router marker, and the ECO stage found nothing under its margins:

::

    rounds 0
    clock nets with unchanged wires 517
    router_drc 0
    routed, slow setup 31.8 ps (TNS 0.0), hold 20.4 ps (TNS 0.0), fast setup 133.0 ps (TNS 0.0), hold 7.2 ps (TNS 0.0)

Since the first floorplan closed, no other was tried, and the outline is frozen with it.

Sign-off of layout_21a
----------------------

signoff_18, the whole sign-off of nie_compact on layout_21a, passed 28 checks and failed only the record, which had no rows
for the level. signoff_19 then wrote them (``--record``, SIGNOFF PASS with 28 passed) with the same figures.

The project's own checks on layout_21a all passed: floorplan, four-state reset, scan shift (17 chains, 11,489 bits),
networks, flow gate, equivalence against the RTL, bus tracks, clock tree, views with their read-back under the cell name
``nie_compact_top``, the timing models against the block (0.46 ps at most) and the pin order against level nie's LEF (every
pin on its edge and layers in order, the largest move 9.36 um along the south edge). The floorplan check first failed on
the 13.4 um strip between pair A's top memories and the north edge. Its rows run 44.7 um along the strip and carry their
taps, so the check now judges a strip to the north or south edge by its rows, and fails on a copy of the placed DEF with
those rows cut into 10 um pieces.

Release run
-----------

Release 2.1 was signed off by one ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 229634e with an
empty build folder and an empty HOME, beside the lock, in 27 minutes 25 seconds. It built both levels from the RTL, signed
each off with the release bars and ran every own check on each:

::

    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nie_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    level nie: pass, sign-off and every own check
    level nie_compact: pass, sign-off and every own check
    gate-check: pass

The record of each level was compared (16 of 16 items each). Level nie's run is signoff_21 and the compact level's
signoff_22. Level nie's final DEF and LEF are the files given above, and the compact level's final DEF is layout_21a's
(sha256 0ae5310d...). The figures of both equal those of signoff_14 and signoff_19.

The test command, ``.ci/run`` in a fresh clone of main at b92290f with an empty HOME (ci_8), took both levels through
detailed routing with their gates and own checks, and the function and memory clock enable checks: 35 passed and 0 failed
in 15 minutes 25 seconds.

Level nie against nie_compact
-----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, level nie
     - 2.1, level nie_compact
   * - die
     - 197.694 x 123.660 um, 24,446.8 um2
     - 186.624 x 116.640 um, 21,767.8 um2 (-11.0%)
   * - starting utilization
     - 62.55%
     - 70.25%
   * - row utilization without / with the spares, placed
     - 52.50% / 52.91%
     - 63.54% / 63.99%
   * - row utilization without / with the spares, routed
     - 54.84% / 55.25%
     - 66.57% / 67.02%
   * - wire length, global route / routed
     - 539,144 / 434,618 um
     - 538,245 / 431,604 um
   * - setup slack, func, SS / TT / FF
     - 35.7 / 105.7 / 137.8 ps
     - 36.0 / 101.8 / 135.1 ps
   * - hold slack, func, SS / TT / FF
     - 20.2 / 11.9 / 6.2 ps
     - 20.0 / 11.1 / 6.2 ps
   * - setup and hold slack, shift
     - 6,663 and 6.2 ps
     - 6,618 and 6.2 ps
   * - power at TT, workload
     - 101.62 mW
     - 102.58 mW
   * - static drop, VDD / VSS
     - 1.13% / 0.95%
     - 1.29% / 1.24%
   * - SLVT share
     - 10.2%
     - 9.8%
   * - stall network, worst setup slack at SS, largest fanout
     - 108.0 ps, 18
     - 88.9 ps, 18
   * - broadcast operands, worst setup slack at SS, largest fanout
     - 39.2 ps, 343
     - 45.6 ps, 343
   * - broadcast reach, group register to a lane's farthest operand register
     - 59.4 um
     - 61.1 um
   * - core_clk insertion at SS (register mean), skew
     - 231.9 ps, 22.5 ps
     - 239.4 ps, 19.7 ps
   * - memory branch's lead at SS
     - 45.2 ps
     - 52.6 ps
   * - pass-through bus over a memory, whole memory / fullest 5 um band
     - 29% / 58%
     - 34% / 68%
   * - spare cells
     - 528, 1.14%
     - 480, 1.03%
   * - placed cells
     - 49,933
     - 50,662
   * - DRC markers in rules that stock blocks break (sampled windows)
     - 36,960 on 52 of 260 windows
     - 34,311 on 46 of 228 windows
   * - router markers, overflow
     - 0, 0
     - 0, 0

Level nie's figures are those of layout_20b and signoff_14 (signoff_21 gave the same), and the compact level's those of
layout_21a and signoff_19 (signoff_22 gave the same). The wire lengths at global route come from the flow's log, the row
utilizations from ``make check-floorplan`` and ``make flow-check``, the networks from ``make networks``, the reach from
``make unit-placement``, the clock figures from ``make clock-tree`` and the bus shares from ``make bus-tracks``. The DRC
deck runs on a sample of windows, so its marker counts do not compare.

The compact level loses nothing in timing. The broadcast gained 6.4 ps and the stall network lost 19.1 ps, and both stay
far from the period. The drop rose by 0.16 points on VDD and 0.29 on VSS, with the memories over
37.7% of the core against 33.6% and 17 M9 straps on each rail against 18. On both rails the worst point is lane 1's memory
clock feed buffer, which now stands at (150.98, 59.40) um at the end of a 12.96 um row in pair A's channel, whose rails
reach the grid only through the M5 straps that cross the channel. The cells within 10 um of it drop 1.56 mV on VDD and
1.50 mV on VSS on average, against 0.85 mV on both rails around level nie's feed (signoff_21 and signoff_22 voltage maps).
The rise on VSS beyond VDD's at the feed itself was not traced further.

Reported figures of both levels
-------------------------------

These figures have no limit of their own and are kept for the chip team and for later levels. Level nie's come from
layout_20b and the compact level's from layout_21a, each from the make target named.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, level nie
     - 2.1, level nie_compact
     - from
   * - memory clock enables, routed, SS
     - 85.0 ps into an enable register, 142.7 ps at a gate's enable
     - 76.5 ps into an enable register, 125.3 ps at a gate's enable
     - ``make networks``
   * - counter clear, routed, SS
     - 140.9 ps from a held register against the 625 ps bound, 63.9 ps from core_clk into a counter
     - 73.4 ps from a held register, 54.1 ps from core_clk into a counter
     - ``make networks``
   * - core_clk insertion, register mean SS / TT / FF, and skew
     - 231.9 / 168.7 / 132.7 ps, skew 22.5 / 19.6 / 19.0 ps
     - 239.4 / 174.5 / 137.4 ps, skew 19.7 / 18.3 / 19.1 ps
     - ``make clock-tree``
   * - pass-through first stage's lead on the register mean, SS / TT / FF
     - 3.9 / 0.2 / -1.9 ps
     - 0.1 / -2.7 / -4.4 ps
     - ``make clock-tree``
   * - memory clock lead on the register mean, SS / TT / FF
     - 45.2 / 30.0 / 20.2 ps
     - 52.6 / 37.9 / 28.2 ps
     - ``make clock-tree``
   * - cfg_clk insertion, register mean SS / TT / FF, and skew
     - 78.9 / 58.2 / 46.1 ps, skew 3.4 / 3.0 / 2.9 ps
     - 85.7 / 62.7 / 49.4 ps, skew 2.9 / 2.5 / 2.4 ps
     - ``make clock-tree``
   * - utilization of the rows, without / with the spare cells, placed and routed
     - 52.50% / 52.91% placed, 54.84% / 55.25% routed
     - 63.54% / 63.99% placed, 66.57% / 67.02% routed
     - ``make check-floorplan``, ``make flow-check``

Not done
--------

- The bus's fullest 5 um band over the weight memories takes 68% of its M6 tracks (58% on level nie). The limit holds the
  whole memory's share (34%), and both layouts routed with no marker, but route guides that keep each bit at its pin height
  were not tried.
- The weight memories end 0.030 um into the north margin row (level nie's 0.018 um into its own). Sign-off's macros, grid,
  DRC and LVS checks pass, and no change was made.
- The projection lanes are not fenced, and the placer spreads them over both sides of the memory walls. The broadcast meets
  timing with more margin than on level nie.
- The memories have typical views only, so timing across them, the power and the drop are estimates, as on 2.0.
