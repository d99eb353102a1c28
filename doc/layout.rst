Alder-NIE layout
================

The block is laid out flat, from the synthesized netlist to a routed, extracted and streamed layout and its hand-off views,
by one script for each stage of the flow. The scripts use OpenROAD's commands and odb calls and read their settings from
``flow/settings.tcl``; the stream is written by KLayout. The tools that run them are listed under Steps in the Tools document.

Outline
-------

The outline is sized from the synthesized netlist at BEAMS = 16 and fixed in the settings. It is sized again only when the
starting utilization leaves 62% by more than a point. Every flip-flop is counted as the scan flip-flop that replaces it, and
the area is divided by the starting utilization of 62%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells, without memories
     - 39,465 (10,075 flip-flops)
   * - their area with scan flip-flops
     - 6,975.9 um2
   * - memories (18 x 8.36 x 33.6 and 2 x 33.25 x 46.8 um)
     - 8,168.3 um2
   * - outline at 62%, 1.6:1, on whole sites and rows
     - 197.694 x 123.660 um (3,661 sites, 458 rows)
   * - starting utilization
     - 61.95%

The first netlist (39,957 cells, 8,706 flip-flops) gave 194.832 x 121.770 um. The netlist with the pipelined projection lane
put 63.8% on that outline, so it was sized again. ``make outline`` repeats the computation. The core fills the outline but
for one row at the south and north edges, which keeps the outer supply rails inside the outline, so the channels and strips
between the memories count as core. The count of synthesized cells lies well under the requirement's estimate of 78,000, so
BEAMS stays at 16. The netlist of 2.0, synthesized at 625 ps with the counter clear (40,804 cells, 10,231 flip-flops), puts
62.55% on the frozen outline (``make check-floorplan`` on layout_20b). That is within the point that the rule allows, so the
outline is kept.

Memories
--------

The memory pins lie on one long edge, on M4. Memories therefore stand upright, in facing pairs: the west memory of a pair is
mirrored (MY) so that its pins face east, across a channel, to the pins of the east memory (R0).

.. list-table::
   :header-rows: 1

   * - group
     - place
   * - lane 0 covariance (the first nine by instance name)
     - two rows west of the centre line: five at the south edge, four directly above them
   * - lane 1 covariance (the other nine)
     - the mirror image of lane 0 about the centre line
   * - weight sets
     - at the north edge on either side of the centre line, pins toward a 30 um channel

The columns of a row, from the edge strip inward, are a facing pair, a facing pair and, in the lower row, one mirrored
memory whose pins face the centre strip, where lane 1's fifth memory faces it back. The sizes are:

.. list-table::
   :header-rows: 1

   * - dimension
     - value
     - reason
   * - west and east edge strips
     - 15 um
     - the pass-through register columns, and tapped rows beside the memories
   * - channel of a facing pair
     - 15 um
     - at least 14 um wherever cells sit, so that every row piece keeps a tap
   * - centre strip
     - 24.1 um
     - what is left of the width; it holds the readout and the register port beside their pins
   * - gap between the two covariance rows
     - 1.1 um, blocked
     - the memories' supply bars must not touch; no rows remain there
   * - halo around every memory
     - 1 um
     - rows are cut this far from each memory

The pins of a register file are 24 nm squares on M4 at a pitch of 144 nm, and they end 24 nm from the ends of the
memory's own M4 supply bars. A via dropped from M5 onto a pin, or just inside the edge, leaves an M4 pad that reaches a bar,
and the router cannot mend that. M5 is therefore closed by a routing obstruction over a strip along each pin edge, 0.1 um
inside the memory and 0.05 um outside it, so every pin is entered along M4 from the channel.

The weight memories end 8.0 um above the upper covariance row. Where the two overlap, the strip between them is blocked,
since no cell may sit in a channel under 14 um. Rows that cross a blocked strip are cut at its sides before the taps are
placed, so that every piece of row has a tap at each end.

Pins
----

North and south pins are on M5 and M7, west and east pins on M4 and M6, alternating layer from bit to bit. Each interface
has its own span in bit order, lowest bit first (west to east, or south to north).

.. list-table::
   :header-rows: 1

   * - edge
     - spans, west to east or south to north
   * - north
     - sample port, weight port, then ``core_clk`` and ``core_rst_n``, all over the weight channel
   * - south
     - readout request and data, then the register port with ``cfg_clk`` and ``cfg_rst_n``, then scan, all over the centre
       strip between the lanes' memories
   * - west
     - ``pt_in_valid`` and ``pt_in_data`` over 90% of the edge height
   * - east
     - ``pt_out_valid`` and ``pt_out_data`` at the same heights as their west bits

The north and south pins stand only in the gaps between memories, each span as wide as its share of the gap's pins. A wire
from a pin under a memory could only leave it on M6, and the tracks over the memories are needed by the pass-through bus and
the update lanes.

The two pass-through register stages are fenced into columns 6 um wide along the west and east edges (exclusive regions
``pass_in`` and ``pass_out``), so that each bit crosses the die once, between the stages, on M4 or M6 at its own height.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch
   * - M1, M2
     - rails on every row
     - 0.018 um, 0.54 um
   * - M5
     - straps over the core
     - 0.12 um, 2.7 um
   * - M5
     - straps over each memory, to its M4 supply bars
     - 0.12 um, 1.44 um
   * - M8
     - horizontal straps
     - 1.6 um, 5.4 um
   * - M9
     - vertical straps, the block's supply pins
     - 1.6 um, 10.8 um

M3, M4, M6 and M7 carry no straps. The pitches follow from the limit of 2% static drop on each rail, 14 mV of 0.7 V, at
the power that sign-off measured with the workload in 1.0: 235 mW at the typical corner, 186 mW of it in the memories. The
memories' Liberty charges their clock pins on every edge, which were then never gated, so each register file drew about 8
mW from its view and 1.5 mW more from the specification's estimate, 13.6 mA on each rail over 8.36 x 33.6 um, eight times
the density of the logic. The drop was therefore set over the memories, where the current climbs from the M9 straps along
M8 and down stacks of vias to the M5 straps over the memory. With the kit's resistances (V5 11.8 ohm a cut, V6 and V7 8.2;
M5 at 0.12 um 3.9 ohm per um; M8 and M9 at 1.6 um 0.25 ohm per um):

.. list-table::
   :header-rows: 1

   * - segment
     - first grid (M5 2.88 um over memories, M8 10.8 um, M9 21.6 um)
     - present grid
   * - current in each M5 to M8 stack over a register file
     - 2.3 mA
     - 0.3 mA
   * - drop in that stack, four cuts a layer, 7 ohm
     - 16 mV
     - 2.2 mV
   * - M8 from the nearest M9 strap
     - about 10 mV
     - under 2 mV
   * - sign-off's drop in 1.0 (VDD, VSS)
     - 4.08%, 3.07% (signoff_2)
     - 0.87%, 0.86% (signoff_3)

The memory clocks have been gated since release 1.1. At 625 ps the workload draws 101.62 mW, 49.4 mW of it in the memories
(signoff_14). A register file draws 0.52 to 0.95 mW from its view and 1.5 mW from the estimate, about 3.3 mA on each rail,
a quarter of 1.0's. Scaled by that quarter, the present grid's stack carries 0.07 mA and drops 0.5 mV, and the first grid's
would carry 0.56 mA and drop about 6 mV with its M8, under 1% of the rail, so either grid meets the limit and the grid is
kept. Sign-off's drop on the present grid is 1.13% on VDD and 0.95% on VSS (signoff_14). It is set not over the memories
but on both rails at lane 1's memory clock feed buffer (140.9, 47.5 um). This ``BUFx16f`` switches in every cycle in the
core's grid, which the memory straps do not touch. Relaxing the straps over the memories would therefore not lower the
worst drop, and it would give back M5 tracks that the routing, which ends without overflow, does not need.

Each stack of vias from M5 to M8 holds four cuts rather than a column under the whole M8 strap: a full column leaves M6 pads
1.6 um tall that close every M6 track under the strap, over the memories too, where M6 is the only horizontal layer. The
denser grid wins back by the number of stacks what the short stacks lose. The core's M5 straps stand at 2.7 um because
a row that ends at a memory's halo, where the core's straps stop, hangs on its thin rails up to the next strap, and the
memories' clock gates sit at those row ends.

The M9 straps are the supply pins, and sign-off feeds each rail over them along their length, so the drop above is the
block's own share, and the level above adds its own. The vias from M5 to M8 are drawn with a cut pitch of 0.34 by 0.08 um and
those from M8 to M9 with 0.114 um, because the default arrays break the deck's cut spacing. M8 and M9 have no resistance in
the platform's RC file, so any drop analysis in the flow must first give them one with set_layer_rc.

Rows stop one row further from a memory above or below them (1.27 um) than beside it (1 um). The core's M5 straps end short of
a memory's halo, so the outer rail of a row that ends just under the halo gets no via. The final stage checks both supplies
with check_power_grid and stops on any pin cut off from them.

Scan
----

After the floorplan every ``DFFHQNx1`` to ``x3`` is replaced by the ``SDFHx1`` to ``x3`` of the same threshold, keeping its
name, clock, data, output and fence, and its shift enable joins ``scan_en``. After global placement the chains are stitched
by location:

- The core_clk flip-flops are sorted by x and cut into 16 stripes of equal count, which makes the chains equal within one
  flip-flop. Each chain runs north through the west half of its stripe and back south through the east half, so it starts
  and ends near the south edge.
- The cfg_clk flip-flops form chain 16.
- A chain never ends on a flip-flop whose data come from a port or from the other clock domain (a synchronizer's first
  stage); such a flip-flop is moved back in the chain.
- The scan input reaches the first flip-flop's SI; each QN drives the next SI; the last QN drives the scan output, whose tie
  cell is removed. The ASAP7 scan flip-flop has only QN, so a chain of odd length inverts.

Stitching leaves the 16 core_clk chains at 633 or 634 flip-flops and chain 16 at 99, as in 1.1 (signoff_7). The spares
stage then adds the 44 spare flip-flops to the core_clk chains (Spare cells) and writes ``build/nie/scan_chains.tsv``,
which lists each chain's clock, length and inversion. In layout_20b the 16 core_clk chains hold 636 flip-flops each and
none inverts, and chain 16 holds 99 and inverts. All 10,275 flip-flops are in a chain.

Spare cells
-----------

The spares stage (``flow/spares.tcl``) adds the spare cells of the specification, section Spare cells, to the placed and
repaired design before the clock tree. It reads ``spare_fraction`` (0.01), ``spare_cells`` and ``spare_tie`` (the cells of a
cluster), ``spare_reach`` (4 um) and ``edge_strip`` (15 um) from the settings, and stops if a cluster's cell is missing from
the LEF or the Liberty or is on the dont_use list.

- The number of clusters wanted is 1% of the design cells, taps and fillers aside, divided by the twelve cells of a cluster
  and rounded.
- The grid covers the standard-cell area inside the edge strips on all four edges, because the strips hold the pass-through
  columns and the north and south port registers. A grid point counts only where it falls on a row, outside the memories
  with their 1 um halos, the placement blockages and the pass-through fences.
- Grids whose pitches in x and y differ by no more than a quarter are tried, fewest points on the rows first, and the first
  on which enough clusters find room is kept. The count of clusters therefore comes out at or just above the one wanted.
- The free sites of each row are found from the placed cells and the keep-outs, trimmed to whole sites. Each cell of a
  cluster takes the free site nearest its grid point, widest cell first, no farther than 4 um, and a point without room for
  its whole cluster stays empty. No design cell moves.
- The cells are named ``spare_NN_KIND`` and fixed (FIRM). Every input goes to the cluster's tie net ``spare_NN_lo`` and the
  flip-flop's clock pin to core_clk. Every cell but the flip-flop is dont_touch, as is each tie net. The flip-flop is left
  free because the tree builder must reconnect its clock pin.
- Each spare flip-flop then enters a core_clk chain just ahead of the nearest register (Manhattan distance between centres)
  of a chain that is still short of its share of the 10,176 core_clk flip-flops. The spare's SI takes that register's scan
  input, its QN drives the register's SI, and its SE joins the register's ``scan_en`` net. D stays on the tie net, so the
  tie cell drives 24 inputs (25 pins on the net) and a fix needs to connect only D and a load.
- The stage traces every chain from its scan output back to its scan input and writes the chain table again.

.. list-table::
   :header-rows: 1

   * - figure
     - layout_20b
   * - design cells after placement, memories included
     - 46,457
   * - clusters wanted
     - 39 (0.01 x 46,457 / 12)
   * - grid
     - 13 x 6 points, pitch 12.90 x 15.61 um, over (15, 15) to (182.694, 108.66) um
   * - points on the rows, clusters placed
     - 44, 44
   * - spare cells
     - 528 (1.14% of the design cells), 60.30 um2
   * - utilization of the rows without and with the spare cells
     - 52.50%, 52.91%
   * - spare flip-flops stitched, core_clk chain length after
     - 44, 636 in each of the 16 chains
   * - farthest design cell from a cluster's flip-flop, inside the edge strips, in them, pass-through registers
     - 16.7 um, 39.1 um, 36.1 um

Utilization here is the standard-cell area with taps over the area of the rows (``build/nie/reports/spares.txt``). The
distances run from cell centre to cell centre. 34 of the 78 grid points fall on memories, halos, blockages or fences and
stay empty, and no point lies in the edge strips, so the reach is longest there. The tree builder finds the 44 spare
flip-flops on core_clk and hangs them on leaves (Clock tree). The later repairs leave the tie nets alone, because they are
dont_touch, so each tie cell keeps its 24 loads. With the spares in place layout_20b routed without overflow and without
router markers.

Timing in the flow
------------------

The layout reads ``constraints/func.sdc`` (core_clk at 625 ps) and then frees ``scan_en`` from its case analysis, so that
scan paths are timed at core_clk speed and get their hold repair; sign-off holds ``scan_en`` by each mode's case analysis.
The freed enable itself is bounded at 1 ns, since shifting runs at 10 ns. Both corners are loaded: the slow (SS) Liberty
for setup and the fast (FF) for hold, with the memories' typical view in both. Before the clock tree the clocks are ideal,
and from the tree on every stage sets ``clock_tree_built`` before it reads the constraints, so that port budgets count
from the registers' mean arrival.

Clock tree
----------

The register tree of core_clk is built with LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``, a ``BUFx12`` at the root), with
clock wires priced on M5. Each memory's clock gate, which stands in the memory's wrapper and drives both its clock pins, is
taken off the clock before the tree is built and hung on a trunk of its own after it:

- a ``BUFx12`` beside the clock port drives the trunk, so the memories load the port with one buffer input and never the
  register tree;
- each group of memories (lane 0's nine, lane 1's nine, the two weight sets) has a feed buffer at the centre of its clock
  pins, and each memory's gate (``ICGx8DC``, sized in the RTL for a register file's two clock pins, which load 50 fF) is
  placed beside its pins;
- ``BUFx4`` delay stages are put in front of a group's feed for as long as each brings the group's mean arrival nearer to 70 ps
  before the registers' mean arrival (the memories' 50 ps of input hold, the 8 ps of hold uncertainty and the derates), and
  the feed is then sized, from ``BUFx16f`` down to ``BUFx4f``, to come nearest.

The lanes' trunks are long enough to need no delay stage, and the weight sets, near the port, get two. Each memory's gate is
slower than a buffer and loads the feed more, and the lane groups have no delay stage to give up, so they fall short of the
aim even with ``BUFx16f`` feeds. In layout_20b lane 0 ends 30.1 ps short and lane 1 25.7 ps, and the weight sets 3.9 ps
(``build/nie/logs/cts.log``). The groups are measured at the slow corner on placement wires, and the lead moves little once
the trunks are routed:

.. list-table::
   :header-rows: 1

   * - wires
     - registers' mean arrival (SS)
     - memory clock pins before it (SS)
     - the same at FF
   * - placement estimate, after the tree (layout_20b)
     - 239.8 ps
     - 41.4 to 66.9 ps
     -
   * - routed and extracted (layout_20b)
     - 231.9 ps
     - 41.4 to 61.3 ps
     - 16.1 to 39.7 ps
   * - routed and extracted (1.1, signoff_7)
     - 244.9 ps
     - 55.4 to 64.3 ps
     - 24.3 to 42.7 ps

The early branch meets the memories' input hold by skew rather than by delay cells, and gives their read paths the same
time. The register tree of layout_20b arrives 13.0 ps earlier at SS than 1.1's, while the memory branch arrives 1.4 ps
later, so the lead at SS falls from 59.6 to 45.2 ps. Hold repair after the tree covers any memory input that the smaller
lead leaves short, and in layout_20b the stage added 1,721 hold buffers. After the tree the constraints are read again, so
that port budgets count from the registers' mean clock arrival, and setup and hold are repaired on placement wires.

The 44 spare flip-flops are on core_clk when the tree is built, so the tree builder hangs them on leaves and balances them
like the other registers. In layout_20b core_clk has 10,176 register sinks, 0.43% more than the 10,132 of 1.1.

On the final database, with its extracted parasitics and one corner loaded in each session, ``make clock-tree`` gives the
figures below for layout_20b, with 1.1's (on the layout of signoff_7) beside them. Arrivals are rising-edge insertion delays
from the clock port, midway between early and late. Registers are the flip-flops (10,176 on core_clk, the spares included,
and 99 on cfg_clk), without clock gates and memories. The pass-through stages are the 512 data registers of the bus's first
stage (``u_pass.west_data_q``) and of its second (``u_pass.east_data_q``), which are counted among the registers too.
Memories are the 38 clock pins of the 20 macros (read and write clock of each register file, clock of each RAM), and the
40 of nie_w128's 22. A lead is
the registers' mean less the group's mean, and skew is the spread of arrivals over all register clock pins. 1.1 was
measured before the report gave the pass-through stages, so its columns are empty there.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - SS, 1.1
     - TT, 1.1
     - FF, 1.1
   * - core_clk registers, minimum / mean / maximum
     - 223.6 / 231.9 / 246.1
     - 160.5 / 168.7 / 180.1
     - 123.7 / 132.7 / 142.7
     - 239.1 / 244.9 / 254.5
     - 173.1 / 178.6 / 185.8
     - 134.7 / 140.6 / 148.0
   * - core_clk global skew at the registers
     - 22.5
     - 19.6
     - 19.0
     - 15.5
     - 12.7
     - 13.3
   * - pass-through first stage, minimum / mean / maximum
     - 224.5 / 228.1 / 230.8
     - 165.7 / 168.5 / 171.0
     - 132.1 / 134.6 / 136.8
     -
     -
     -
   * - first stage lead on the register mean
     - 3.9
     - 0.2
     - -1.9
     -
     -
     -
   * - pass-through second stage, minimum / mean / maximum
     - 226.0 / 231.2 / 235.1
     - 165.3 / 168.6 / 171.0
     - 130.6 / 133.0 / 135.0
     -
     -
     -
   * - second stage lead on the register mean
     - 0.7
     - 0.1
     - -0.4
     -
     -
     -
   * - memory clock pins, minimum / mean / maximum
     - 170.6 / 186.7 / 190.5
     - 121.0 / 138.7 / 142.6
     - 93.0 / 112.4 / 116.6
     - 180.6 / 185.3 / 189.5
     - 128.4 / 138.0 / 142.2
     - 97.9 / 111.9 / 116.3
   * - memory branch lead on the register mean
     - 45.2
     - 30.0
     - 20.2
     - 59.6
     - 40.6
     - 28.7
   * - cfg_clk registers, minimum / mean / maximum
     - 77.7 / 78.9 / 81.2
     - 57.3 / 58.2 / 60.4
     - 45.3 / 46.1 / 48.2
     - 76.2 / 77.3 / 78.3
     - 56.0 / 57.0 / 57.9
     - 44.1 / 45.1 / 45.9
   * - cfg_clk global skew at the registers
     - 3.4
     - 3.0
     - 2.9
     - 2.1
     - 1.9
     - 1.8

TT is read with the same extraction as the other corners, since the kit has one set of rules. The skew of 22.5 ps at SS is
3.6% of the 625 ps period. The two pass-through stages spread less than the whole tree, and the mean of each stays
within 4 ps of the register mean at every corner. The port registers, which sign-off holds within 31.25 ps of the mean,
stand at most 13.2 ps from it, and the largest clock slew at a register is 33.3 ps at TT against a limit of 60 ps
(signoff_14). Sign-off's own mean arrival for the port budgets does not count the same pins as this table. It reports
232.9, 169.7 and 133.7 ps at SS, TT and FF (signoff_14), about 1.0 ps above the registers' mean here at each corner, and
which pins make the difference was not traced. The port budgets in the constraints refer to the clock pin of the register
nearest sign-off's mean at every corner.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing needs no layer adjustment and ends without overflow. Setup,
hold (with 5 ps in hand) and the electrical limits are then repaired on the global-route wires, and the routes follow the
repair incrementally. The stage stops before it writes its database if any gcell edge is left short of tracks, and the
congestion report is then in ``build/nie/reports/route_congestion.rpt``.

Detailed routing repairs antennas as it goes (the kit has no antenna rules, so none are found) and ends without markers.
Three floorplan causes of markers were removed on the way there, each described above: vias onto the register files' pins,
M6 pads under the M8 straps, and pins under memories.

The routed repair (``flow/eco.tcl``) extracts the routed wires and, where setup misses by less than 5 ps or hold by less than
3 ps, repairs those endpoints, places the new cells among the routed ones, routes the touched nets again and extracts once
more, for at most two rounds.

The clock nets keep their routed wires through the repair, so that the tree's figures after routing stand. The router
moves wires near a change, clock trunks included, whatever their wire type or dont_touch, so during a round each clock
net is held: its wire is detached and kept, its shapes stand as routing obstructions (wider by the extra spacing of its
non-default rule, except within a micron of a clock port's pin), the net is marked special so that the router leaves it
alone, and its cells are fixed and dont_touch. Shapes within 0.2 um of a clock port's own pin get no obstruction, since
the pin stands fixed anyway. After the round the wires are attached again. The stage also reads each clock net's wire as a
sequence of shapes before its rounds and again after them, and stops if any of them differs. Two rounds forced with a
40 ps setup margin (eco_probe_2) kept all 445 clock wires and ended without router markers, and the layout's part of
sign-off passed on the result.

On layout_20b no endpoint was within the margins, so the stage ran no round and passed the database on unchanged, with the
wires of all 445 clock nets as routed. The routed and extracted block has 31.8 ps of setup slack and 20.3 ps of hold slack
at SS, and 138.9 ps of setup slack and 6.0 ps of hold slack at FF, with no overflow, router marker or antenna
(``build/nie/reports/eco_summary.txt``).

Fillers of each threshold close every row, ``check_power_grid`` checks both supplies, and ``final.odb`` and ``final.def`` are
written. The figures for the flow's gate (overflow, router markers, antennas) go to ``build/nie/reports/route_metrics.txt``.
Parasitics are extracted with the platform's rules. The kit has one set of rules, so ``final.slow.spef`` and
``final.fast.spef`` hold the same extraction and the corners differ in their Liberty alone.

Stream and views
----------------

``flow/stream.py`` reads the final DEF into KLayout with the platform's layer map (pins on datatype 251, labels on 2), takes
each cell whole from the kit's GDS and places it as an instance, and writes ``final.gds``. The kit has no layout for the
memories, so their cells stay empty and the checks treat them as black boxes with their LEF pins.

``make views`` writes the hand-off views into ``build/nie/handoff``:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``nie_top.gds``
     - the stream
   * - abstract
     - ``nie_top.lef``
     - write_abstract_lef on the final database
   * - netlist
     - ``nie_top.v``
     - the final database, without taps and fillers
   * - parasitics
     - ``nie_top_slow.spef``, ``nie_top_fast.spef``
     - the extraction
   * - constraints
     - ``nie_top_func.sdc``, ``nie_top_shift.sdc``
     - each mode's constraints as read on the final layout, with the reference pins of the port budgets resolved
   * - timing models
     - ``nie_top_slow.lib``, ``nie_top_fast.lib``
     - write_timing_model, each in a session with its corner alone, from a copy of the functional constraints without
       ``set_driving_cell``, which would otherwise count the port's driver into every arc

The files and the block in them take the name of the level's hand-off cell, ``handoff_cell`` in the level's settings,
which is ``nie_top`` for nie and ``nie_compact_top`` for nie_compact. The layout that sign-off reads keeps ``nie_top``.
The LEF and the SDC files are first written into ``build/LEVEL/views`` under that name. ``flow/handoff_copy.py`` then
copies them, the stream, the netlist and the parasitics into ``handoff/`` and renames the cell in the lines that name it
(the LEF's ``MACRO``, ``FOREIGN`` and ``END``, the netlist's module, the SPEF's ``*DESIGN``, each SDC's
``current_design`` and the stream's top cell). Each of those lines must occur exactly once, or the copy fails. The
timing models are written with the hand-off cell's name and libraries named after it (``nie_compact_top_slow``).

Before ``make views`` ends, every view is read back once (``scripts/views.mk``), and a view that fails stops the target. Each
router session must exit cleanly with no warning in its log, and any log line that mentions a warning or error without a
message identifier fails too.

.. list-table::
   :header-rows: 1

   * - views
     - read-back
   * - LEF and each timing model
     - a trial top that instantiates the hand-off cell once, read with the kit's LEFs and one corner's Liberty, linked
       and timed. The pins of LEF, model and netlist must agree in name and direction, every connected port must have
       an arc, and a setup check at ``smp_valid`` and a clock-to-output arc at ``rdo_valid`` must be timed.
   * - netlist
     - linked against the kit's cells and the memories, with no cell that lacks a LEF macro or a timing view
   * - parasitics
     - each SPEF read on the linked netlist, with ``*DESIGN`` naming the hand-off cell and every driver that has a load
       annotated in full
   * - constraints
     - each SDC read on the linked netlist, with ``current_design`` naming the hand-off cell, no object that matches
       nothing, and core_clk and cfg_clk defined
   * - layout
     - the GDS opened with KLayout, with the hand-off cell as its only top cell and as the LEF's ``FOREIGN``, and its die
       area equal to the LEF's size within 1 nm

``build/nie/reports/views_readback.txt`` keeps the lines of the last read-back.

``make footprint FOOTPRINT_REFERENCE=LEF`` compares the hand-off LEF with the LEF of an earlier release, built from that
release's own checkout (``scripts/lef_footprint.py``). It compares the macro, its size and origin, the pin names, each pin's
layers, shapes, direction and use, and the order of the pins along each edge, and it fails on any difference. On layout_20b
it found all 1,378 pins equal to those of 1.1's LEF built from commit 538aada, and the two files are equal byte for byte.

``make pin-order`` compares the hand-off LEF of a level whose pins move along their edges with level nie's hand-off LEF,
or with the LEF that ``PIN_ORDER_REFERENCE`` names (``scripts/lef_footprint.py --pin-order``). It compares the pin names,
each pin's layers, direction and use, the edge that each signal pin touches and the order of the pins along each edge,
and it reports each edge's span of pin centres and the largest move along an edge. It fails on any difference, on a
signal pin that touches no edge or two, on two pins with the same centre along an edge and on a missing reference.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - synthesis
     - ``tools/synth.tcl``
     - ``build/nie/synth.v``
   * - floorplan: outline, rows, tracks, memories, blockages, pins, pass-through fences
     - ``flow/floorplan.tcl``
     - ``floorplan.odb``
   * - taps and power grid
     - ``flow/grid.tcl``
     - ``grid.odb``
   * - scan flip-flop swap
     - ``flow/scan_replace.tcl``
     - ``scan_replace.odb``
   * - global placement, timing and routability driven
     - ``flow/place_global.tcl``
     - ``place_global.odb``
   * - scan stitching
     - ``flow/scan_stitch.tcl``
     - ``scan_stitch.odb``
   * - port buffers, electrical repair, detailed placement
     - ``flow/place_detail.tcl``
     - ``place_detail.odb``
   * - setup repair at both corners, on placement wires and then on global routes
     - ``flow/place_repair.tcl``
     - ``place_repair.odb``
   * - spare cells, placed in free sites and fixed, spare flip-flops stitched into the chains
     - ``flow/spares.tcl``
     - ``spares.odb``
   * - clock tree with the memories' early branch, setup and hold repair
     - ``flow/cts.tcl``
     - ``cts.odb``
   * - global route, repair on global-route wires
     - ``flow/route_global.tcl``
     - ``route_global.odb``
   * - detailed route with antenna repair
     - ``flow/route_detail.tcl``
     - ``route_detail.odb``
   * - routed repair on extracted wires, with the clock wire check
     - ``flow/eco.tcl``
     - ``eco.odb``
   * - fillers, supply check, figures for the flow's gate
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def``
   * - extraction
     - ``flow/extract.tcl``
     - ``final.slow.spef``, ``final.fast.spef``
   * - stream
     - ``flow/stream.py``
     - ``final.gds``
   * - hand-off views
     - ``flow/views.tcl``
     - ``handoff/``

Each stage writes a database of the layout tool and a DEF in ``build/nie``. A stage runs again only when the content of
one of its inputs changes (``build/nie/stamps``). ``make place`` runs the stages up to the placed design, ``make cts`` the
spare cells and the tree, ``make route`` the routed, filled and extracted layout, ``make gds`` the stream and
``make views`` the hand-off views. The final netlist ``build/nie/final.v`` comes from ``make build/nie/final.v``. From a
clean build folder layout_20a went from the RTL to the stream and the extraction in 1 minute 39 seconds on eight threads.
The build of layout_20b kept layout_20a's placed design, since no input of the earlier stages had changed, and ran the
stages from the spare cells to the stream in 1 minute 2 seconds. ``make signoff`` builds the views, then runs the whole
sign-off and the project's own checks on the final layout (floorplan, four-state reset, scan shift, network report, the
flow's gate, equivalence, bus tracks, clock tree, the timing models against the block and the memory clock enables), and
fails if any of them fails. ``make signoff SIGNOFF_ARGS=--release`` applies the command's release bars. ``make image``
draws ``doc/layout.png`` from the final DEF, and ``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the DEF
of the spares stage.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the DEF of the spares stage, the settings and the synthesized netlist, and fails on
any of these:

- starting utilization outside 61 to 63%, or an aspect ratio off 1.6;
- memory count other than the level's (``MEMORY_COUNTS``: 18 and 2 on 2.0's memories, 18 and 4 on nie_w128), an unplaced, turned or misplaced memory, a covariance memory whose pins do not face
  another's across at least 14 um, weight memories off the north centre or not facing their channel;
- an open gap under 14 um beside a memory, or a cell inside a memory's halo;
- a pin off its edge or layer, an interface split over two spans, a bus out of bit order, a pass-through bit that leaves at
  another height, or pass-through pins spread over less than 80% of the edge;
- a chain that does not run from its scan input to its scan output, a scan flip-flop outside the chains (the spare
  flip-flops included), core chains that differ by more than one flip-flop, or no cfg_clk chain;
- spare cells off 1% of the design cells by more than half a point, or a spare cell that is unplaced or not named by its
  cluster;
- signal layers other than M2 to M7, or more than 32% SLVT cells.

It also states the placed utilization of the rows with and without the spare cells. Given the placed DEF without spares,
it fails on the spare cell count. It counts the standard cells alone, without memories and taps, so its design cell count
is 20 below the spares report's. On layout_20b every item passed: 10,275 of 10,275 flip-flops in the chains, 528 spare
cells (1.14% of 46,437 standard cells), placed utilization 52.50% without and 52.91% with the spares, and 10.2% SLVT of
52,234 cells.
