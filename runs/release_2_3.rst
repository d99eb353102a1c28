Release 2.3, weights in 128-word memories
=========================================

Release 2.3 adds a fourth layout level, ``nie_w128``, beside levels ``nie``, ``nie_compact`` and ``nie_eco2``. It is release
2.0 at full size and 625 ps with both weight sets in four fakeram7_128x64 instead of two fakeram7_64x256, on an outline of
21,969.8 um2 at 62% starting utilization. Its weight store and memory wrapper are its own (``rtl/nie_w128``), with a write
held one cycle behind a read and the broadcast word register loaded only in the cycle after a read. Everything else is 2.0's
RTL, constraints and stage scripts. The level's outline, memory placement and pin plan stand in ``flow/levels/nie_w128``.
The plan is the section Weights in 128-word memories of the specification, and its review the section of the same name in
the design review. The level closed on its first floorplan, with no change to the RTL after its first synthesis and no
repair round in the ECO stage.

The other levels unchanged
--------------------------

No input of a stage of levels nie, nie_compact and nie_eco2 changed. The make includes take the level's design
description, memory list and constraint copies from its ``level.mk``, and only make files, the stream's memory list, the
picture's memory list and the own checks changed outside the level's files. ``make def-compare`` compares the three final
DEFs with ``runs/release_2_2_defs.sha256``, and CI runs it:

::

    build/nie/final.def: OK            5c18c751...  (layout_20b)
    build/nie_compact/final.def: OK    0ae5310d...  (layout_21a, rebuilt with the new make files)
    build/nie_eco2/final.def: OK       12eb6b5d...  (eco_3)

The comparison fails on a copy of level nie's DEF with one component's x changed (``make def-compare-fault``). The own
checks that now take each level's memory counts gave byte-identical reports on nie and nie_eco2 before and after the
change (own_w128_1).

First floorplan
---------------

layout_23a is the first build of nie_w128 (the flow of commit 3a7c89d on the RTL of 0b3d19e, eight threads): synthesis in
18 s, placement in 29 s, and the tree, routing, ECO stage and extraction in 52 s. Synthesis gave 40,727 cells, of which
10,234 registers, against 40,804 and 10,231 for 2.0. The weight store lost 2.0's 256 set multiplexers and gained the
broadcast word register's load multiplexers, the held-write register and three more enable copies.

The record memories stand in 2.0's arrangement at 14 um strips and channels, each lane's group 83.8 um wide, which leaves a
19.9 um centre channel. The four weight memories stand at the north centre as two facing pairs, one above the other, with
the 30 um weight channel between the columns. ``make check-floorplan`` passed every rule, with 62.05% starting
utilization (62% to 63% allowed) and facing pairs across channels of 14 um or more. Placed timing with ideal clocks met
625 ps with 39.8 ps at SS, against 52.3 ps on layout_20b.

Global route ended without overflow, with 3% less wire than level nie's on the smaller die:

::

    layout_23a  Tightest area (69.5, 100.3) (71.8, 102.6) um: 119% of what detailed routing can fill; 8.2% of the die is above 100%.
                Total wirelength: 521528 um
    layout_20b  Tightest area (142.5, 49.0) (144.8, 51.3) um: 119% of what detailed routing can fill; 6.6% of the die is above 100%.
                Total wirelength: 539144 um

The tightest area lies over the upper west weight memory, where the pass-through bus crosses on M6. The congestion map
(``make congestion``, ``runs/pictures/layout_23a_congestion.png``) has 9.5% of the gcells loaded above 80% and 2.8% above
100%, against 9.1% and 2.7% on layout_20b. The hot spots are over the memories, where M6 is the only horizontal layer, and
along the north pin edge, whose peak of 292% at (61.6, 116.3) um is a single gcell of pin access at the corner of the west
weight column. ``runs/pictures/layout_23a_route_global.png`` shows the placement: projection lanes 0 to 3 west of the weight
memories and 4 to 7 east of them (``make unit-placement``). Detailed routing left no router marker, and the ECO stage found
nothing under its margins:

::

    rounds 0
    clock nets with unchanged wires 482
    routed, slow setup 13.2 ps (TNS 0.0), hold 11.9 ps (TNS 0.0), fast setup 126.0 ps (TNS 0.0), hold 7.0 ps (TNS 0.0)

Since the first floorplan closed, no other was tried, and the outline is frozen with it.

Worst paths
-----------

The paths of the plan's concern were read first, at SS for setup and FF for hold, each in a session with one corner loaded
(the flow's timing on layout_23a's extraction):

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - read, weight memory to the broadcast word register
     - 319.8 ps (``g_quarter[3]`` to ``bcast_weight_q[218]``)
     - 133.2 ps
   * - write data and address into the weight memories
     - 104.6 ps (``u_front.rd_valid_q`` through the address select to ``g_quarter[2]``)
     - 24.5 ps (``half_q[93]`` to ``g_quarter[1]``)
   * - broadcast, group register to a lane
     - 159.5 ps
     - 14.5 ps
   * - pass-through input to its first stage
     - 13.2 ps (``pt_in_data[419]``)
     - 20.1 ps (``pt_in_data[147]``)

The weight memories' paths keep wide margins, and the read path carries the memories' 10% derate
(``make memory-derate``: each weight memory's read arc is 239.8 ps at SS, 1.10 times the 218.0 ps without it; the same check
on 2.0's constraint file finds 1.00 and 1.05 and fails). The worst path of the block is the pass-through input. Each input
passes its port buffer and four hold buffers (about 115 ps at SS) before its first-stage register, which the hold repair
after the tree added for FF. Sign-off puts that register's clock 39 ps ahead of the register mean to which the input budget
is referred, at SS, and the input keeps 14.2 ps. No RTL change was made, since the RTL's paths are not the limit.

Sign-off of layout_23a
----------------------

signoff_29, the whole sign-off of nie_w128 on layout_23a, passed 28 checks and failed only the record, which had no rows
for the level. signoff_30 then wrote them (``--record``, SIGNOFF PASS with 28 passed) with the same figures. Beside the
sign-off, the project's own checks passed on layout_23a: floorplan, scan shift, the four-state reset check, networks,
flow gate, equivalence, bus tracks, clock tree, views with their read-back under ``nie_w128_top``, the timing models
against the block (0.46 ps at most), the pin order against 2.0's LEF, the memory derate, the memory clock enable check
over 22 memories, and the level's testbench (bench_w128_1). Each check that was changed for the level has a fault target
that fails on a bad input, and CI runs them.

::

    SIGNOFF PASS nie_w128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_tone_cycles=103.95 synth_cells=40705 die_area_um2=21970 core_area_um2=21869 cell_area_um2=8044.7
      wire_length_um=4.179e+05 power_mw=108.05 period_ns=0.625 setup_slack_ns=0.014176 hold_slack_ns=0.006878

2.0 against nie_w128
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0, level nie
     - 2.3, level nie_w128
   * - die
     - 197.694 x 123.660 um, 24,446.8 um2
     - 187.488 x 117.180 um, 21,969.8 um2 (-10.1%)
   * - memories, area
     - 18 fakeregfile_128x64 and 2 fakeram7_64x256, 8,168.3 um2
     - 18 fakeregfile_128x64 and 4 fakeram7_128x64, 6,500.7 um2
   * - starting utilization
     - 62.55%
     - 62.05%
   * - row utilization without / with the spares, placed
     - 52.50% / 52.91%
     - 55.43% / 55.86%
   * - row utilization without / with the spares, routed
     - 54.84% / 55.25%
     - 58.00% / 58.43%
   * - wire length, global route / routed
     - 539,144 / 434,618 um
     - 521,528 / 417,900 um
   * - setup slack, func, SS / TT / FF
     - 35.7 / 105.7 / 137.8 ps
     - 14.2 / 90.6 / 125.2 ps
   * - hold slack, func, SS / TT / FF
     - 20.2 / 11.9 / 6.2 ps
     - 12.7 / 12.3 / 6.9 ps
   * - setup and hold slack, shift
     - 6,663 and 6.2 ps
     - 6,673 and 6.9 ps
   * - power at TT, workload, with the memories' share
     - 101.62 mW, memories 49.4 mW
     - 108.05 mW, memories 55.51 mW
   * - static drop at TT, VDD / VSS
     - 1.13% / 0.95%, both at lane 1's memory clock feed (140.9, 47.5 um)
     - 1.00% at the north edge over the west weight column (60.7, 116.6 um) / 1.19% at lane 1's memory clock feed
       (132.7, 47.8 um)
   * - SLVT share
     - 10.2%
     - 8.9%
   * - stall network, worst setup slack at SS, largest fanout
     - 108.0 ps, 18
     - 85.1 ps, 18
   * - broadcast operands, worst setup slack at SS, largest fanout
     - 39.2 ps, 343
     - 29.2 ps, 343
   * - broadcast word register's enable
     - none, the register loads every cycle
     - four copies (``loaded_word_q[3:0]``), 64 flip-flops each, fanout 165 to 185, worst setup slack 127.1 ps
   * - broadcast reach, group register to a lane's farthest operand register
     - 59.4 um
     - 47.8 um
   * - core_clk insertion at SS (register mean), skew
     - 231.9 ps, 22.5 ps
     - 236.5 ps, 19.0 ps
   * - memory branch's lead at SS
     - 45.2 ps
     - 57.0 ps
   * - pass-through bus over a register file, whole memory / fullest 5 um band
     - 23% to 29% / 58%
     - 24% to 34% / 46%
   * - pass-through bus over a weight memory, whole memory / fullest 5 um band
     - 22% and 23%
     - 6% to 38% / 80%
   * - spare cells
     - 528, 1.14%
     - 528, 1.14%
   * - placed cells
     - 49,933
     - 50,513
   * - DRC markers in rules that stock blocks break (sampled windows)
     - 36,960 on 52 of 260 windows
     - 34,107 on 46 of 228 windows
   * - router markers, overflow
     - 0, 0
     - 0, 0

Level nie's figures are those of layout_20b and signoff_14, and nie_w128's those of layout_23a and signoff_29 (signoff_30
gave the same). The wire lengths at global route come from the flow's log, the row utilizations from ``make
check-floorplan`` and ``make flow-check``, the networks from ``make networks``, the reach from ``make unit-placement``, the
clock figures from ``make clock-tree`` and the bus shares from ``make bus-tracks``. The DRC deck runs on a sample of
windows, so its marker counts do not compare.

The level gives up 21.5 ps of setup at SS, all on the pass-through input, whose first-stage register is clocked earlier
against the register mean than on 2.0. The broadcast operands lost 10.0 ps and the stall network 22.9 ps, both far from
the period. Power rose by 6.43 mW, of which 6.11 mW in the memories: each weight read now clocks four memories, as the
plan expected. The drop fell on VDD and rose on VSS. VDD now peaks at the north edge above the weight memories, whose 6 mW
estimate stands in less than half of 2.0's area, and VSS at lane 1's memory clock feed, as on 2.0. The largest share of a
memory's M6 tracks taken by the bus is 38% (upper east weight memory ``g_quarter[2]``, 125 of 337), within the limit of
half. Its fullest 5 um band is 80% full, at the top of that memory, where the bus's upper bits pass over its north edge on
M6. The band has no limit, and it is listed below.

Release run
-----------

release_23c is the release run: one ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 512ba01, with an empty
build folder and HOME, beside the locked limits and bench, on a machine replaced since the layouts were made. It gave
SIGNOFF PASS on the four levels (signoff_35 to signoff_38), each record compared 16 of 16, every own check passing on each
level, the gate check and the DEF comparison passing, in 69 min 4 s beside a CI run (ci_15, 82 passed, 0 failed). 512ba01
differs from 55568e7 only in the README. The four final DEFs equal layout_20b's, layout_21a's, eco_3's and layout_23a's
(sha256 5c18c751..., 0ae5310d..., 12eb6b5d... and 34f29d20...), so nie_w128 rebuilds byte for byte from committed files.

An earlier release run on 55568e7 (release_23b, signoff_31 to signoff_34) also passed on the four levels, in 55 min 58 s,
but its log and reports were lost with the machine before they were committed; release_23c repeats it. A trial on bc47d3d
(release_23a) was stopped before its end and decided nothing.

Excerpt of release_23c, level nie_w128::

    PASS  slack        36 of 36 items passed, 137 s
    PASS  corners      11 of 11 items passed, 138 s
    PASS  lvs          7 of 7 items passed, 214 s
    PASS  routing      6 of 6 items passed, 327 s
    PASS  power        4 of 4 items passed, 340 s
    PASS  gatesim      24 of 24 items passed, 345 s
    PASS  drc          3 of 3 items passed, 381 s
    PASS  ir           2 of 2 items passed, 413 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_tone_cycles=103.95 synth_cells=40705 die_area_um2=21970 core_area_um2=21869 cell_area_um2=8044.7
      wire_length_um=4.179e+05 power_mw=108.05 period_ns=0.625 setup_slack_ns=0.014176 hold_slack_ns=0.006878
    SIGNOFF PASS nie_w128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and its summary::

    level nie: pass, sign-off and every own check
    level nie_compact: pass, sign-off and every own check
    level nie_eco2: pass, sign-off and every own check
    level nie_w128: pass, sign-off and every own check
    gate-check: pass
    def-compare: pass

Open items of the level
-----------------------

- The pass-through input is the level's worst setup path, 14.2 ps at SS, with four hold buffers on each input.
- The pass-through bus fills 80% of the M6 tracks in the top 5 um band over ``g_quarter[2]``, where 2.0's fullest band was
  58%.
- The level's testbench checks (``nie_w128_tb``) run as a project check, not in sign-off's bench: sign-off's design check
  refuses a bench that reads signals inside the design, so the mutant and coverage figures are those of the locked bench
  alone.
- Shift patterns must be generated for the level, as its chains differ from 2.0's.
- The memories have typical views only, as on every level.
