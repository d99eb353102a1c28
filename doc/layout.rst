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
put 63.8% on that outline, so it was sized again. ``make outline`` repeats the computation. The core fills the outline but for one row at the south and north edges, which
keeps the outer supply rails inside the outline, so the channels and strips between the memories count as core. The count of synthesized cells lies well under the requirement's estimate of 78,000, so BEAMS stays at 16. The netlist of
1.1 (40,455 cells, 10,231 flip-flops, 7,109.8 um2 with scan flip-flops) puts 62.5% on the frozen outline, within the point
that the rule allows, so the outline is kept.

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

M3, M4, M6 and M7 carry no straps. The pitches follow from the limit of 2% static drop on each rail, 14 mV of 0.7 V, at the
power that sign-off measured with the workload in 1.0: 235 mW at the typical corner, 186 mW of it in the memories. The
memories' Liberty charges their clock pins on every edge, which were then never gated, so each register file drew about 8 mW
from its view and 1.5 mW more from the specification's estimate, 13.6 mA on each rail over 8.36 x 33.6 um, eight times the
density of the logic. The drop was therefore set over the memories, where the current climbs from the M9 straps along M8 and down stacks of vias to the M5
straps over the memory. With the kit's resistances (V5 11.8 ohm a cut, V6 and V7 8.2; M5 at 0.12 um 3.9 ohm per um; M8 and M9
at 1.6 um 0.25 ohm per um):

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
   * - sign-off's drop (VDD, VSS)
     - 4.08%, 3.07%
     - 0.87%, 0.86%

Release 1.1 gates the memory clocks, and the workload then draws 97.3 mW, 48.5 mW of it in the memories (signoff_7). A
register file draws about 0.75 mW from its view and 1.5 mW from the estimate, 3.2 mA on each rail, a quarter of 1.0's. The
grid is kept. Scaled by that quarter, the present grid's stack carries 0.07 mA and drops 0.5 mV, and the first grid's would
carry 0.54 mA and drop about 6 mV with its M8, under 1% of the rail, so either grid meets the limit. Sign-off's drop on the
present grid is 0.91% on VDD and 0.88% on VSS, and it is no longer set over the memories but at the lane 0 memory clock feed
buffer (56.8, 47.5 um), a cell that switches in every cycle in the core's grid, which the memory straps do not touch.
Relaxing the straps over the memories would therefore not lower the worst drop, and it would give back M5 tracks that the
routing, which ends without overflow, does not need.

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

``build/nie/scan_chains.tsv`` lists each chain's clock, length and inversion.

Timing in the flow
------------------

The layout reads ``constraints/func.sdc`` and then frees ``scan_en`` from its case analysis, so that scan paths are timed at
core_clk speed and get their hold repair; sign-off holds ``scan_en`` by each mode's case analysis. The freed enable itself is
bounded at 1 ns, since shifting runs at 10 ns. Both corners are loaded:
the slow (SS) Liberty for setup and the fast (FF) for hold, with the memories' typical view in both. Before the clock tree the
clocks are ideal, and from the tree on every stage sets ``clock_tree_built`` before it reads the constraints, so that port
budgets count from the registers' mean arrival.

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

The lanes' trunks take about 200 ps from the port and need no delay stage; the weight sets, near the port, get two. In 1.0 a
``BUFx16f`` stood where each gate now stands. The gate is slower and loads the feed more, and the lane groups have no delay
stage to give up, so they end 12.8 and 10.2 ps short of the aim with ``BUFx16f`` feeds. The groups are measured at the slow
corner on placement wires, and the lead moves little once the trunks are routed:

.. list-table::
   :header-rows: 1

   * - wires
     - registers' mean arrival (SS)
     - memory clock pins before it (SS)
     - the same at FF
   * - placement estimate, after the tree (1.0)
     - 251.8 ps
     - 66.4 to 79.6 ps
     -
   * - routed and extracted (1.0)
     - 245.4 ps
     - 65.9 to 77.4 ps
     - 31.3 to 45.8 ps
   * - placement estimate, after the tree (1.1)
     - 252.7 ps
     - 57.6 to 71.3 ps
     -
   * - routed and extracted (1.1)
     - 244.9 ps
     - 55.4 to 64.3 ps
     - 24.3 to 42.7 ps

The early branch meets the memories' input hold by skew rather than by delay cells, and gives their read paths the same
time. Hold repair after the tree covers any memory input that the smaller lead of 1.1 leaves short. After the tree the constraints are read again, so that port budgets count from the registers' mean clock arrival,
and setup and hold are repaired on placement wires.

On the final database, with its extracted parasitics and one corner loaded in each session, ``make clock-tree`` gives the
figures below for 1.1 (on the layout of signoff_7), with 1.0's (run clock_1, on the layout of signoff_4) beside them.
Arrivals are rising-edge insertion delays from the clock port, midway between early and late. Registers are the flip-flops
(10,132 on core_clk and 99 on cfg_clk in 1.1, 9,976 and 99 in 1.0), without clock gates and memories. Memories are the 38 clock pins of the 20 macros (read and write clock of each register file, clock of each RAM).
The lead is the registers' mean less the memories' mean, and skew is the spread of arrivals over all register clock pins.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
     - SS, 1.0
     - TT, 1.0
     - FF, 1.0
   * - core_clk registers, minimum / mean / maximum
     - 239.1 / 244.9 / 254.5
     - 173.1 / 178.6 / 185.8
     - 134.7 / 140.6 / 148.0
     - 238.2 / 245.5 / 255.5
     - 171.7 / 179.0 / 187.0
     - 133.7 / 141.1 / 148.4
   * - core_clk global skew at the registers
     - 15.5
     - 12.7
     - 13.3
     - 17.3
     - 15.3
     - 14.8
   * - memory clock pins, minimum / mean / maximum
     - 180.6 / 185.3 / 189.5
     - 128.4 / 138.0 / 142.2
     - 97.9 / 111.9 / 116.3
     - 168.0 / 173.9 / 179.5
     - 124.1 / 130.8 / 135.0
     - 95.2 / 106.3 / 109.7
   * - memory branch lead on the register mean
     - 59.6
     - 40.6
     - 28.7
     - 71.6
     - 48.1
     - 34.7
   * - cfg_clk registers, minimum / mean / maximum
     - 76.2 / 77.3 / 78.3
     - 56.0 / 57.0 / 57.9
     - 44.1 / 45.1 / 45.9
     - 63.2 / 63.8 / 64.4
     - 46.6 / 47.2 / 47.8
     - 37.1 / 37.6 / 38.2
   * - cfg_clk global skew at the registers
     - 2.1
     - 1.9
     - 1.8
     - 1.2
     - 1.1
     - 1.1

TT is read with the same extraction as the other corners, since the kit has one set of rules. The sign-off's own mean
arrival for the port budgets does not count the same pins as this table. In 1.0, run in the router, its procedure also
counted one clock pin of each memory as a register, which put its mean 0.1 ps below the registers' own (245.4 against
245.5 ps at SS). In 1.1 sign-off reports 245.4 ps at SS (signoff_7), 0.5 ps above the registers' mean here; which pins make
the difference was not traced.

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
more, for at most two rounds. On the present layout no endpoint misses and the stage passes the database on unchanged.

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

Before ``make views`` ends, every view is read back once (``scripts/views.mk``), and a view that fails stops the target. Each
router session must exit cleanly with no warning in its log, and any log line that mentions a warning or error without a
message identifier fails too.

.. list-table::
   :header-rows: 1

   * - views
     - read-back
   * - LEF and each timing model
     - a trial top that instantiates ``nie_top`` once, read with the kit's LEFs and one corner's Liberty, linked and timed.
       The pins of LEF, model and netlist must agree in name and direction, every connected port must have an arc, and a
       setup check at ``smp_valid`` and a clock-to-output arc at ``rdo_valid`` must be timed.
   * - netlist
     - linked against the kit's cells and the memories, with no cell that lacks a LEF macro or a timing view
   * - parasitics
     - each SPEF read on the linked netlist, with every driver that has a load annotated in full
   * - constraints
     - each SDC read on the linked netlist, with no object that matches nothing, defining core_clk and cfg_clk
   * - layout
     - the GDS opened with KLayout, with ``nie_top`` as its only top cell and its die area equal to the LEF's size within 1 nm

``build/nie/reports/views_readback.txt`` keeps the lines of the last read-back.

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
   * - clock tree with the memories' early branch, setup and hold repair
     - ``flow/cts.tcl``
     - ``cts.odb``
   * - global route, repair on global-route wires
     - ``flow/route_global.tcl``
     - ``route_global.odb``
   * - detailed route with antenna repair
     - ``flow/route_detail.tcl``
     - ``route_detail.odb``
   * - routed repair on extracted wires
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

Each stage writes a database of the layout tool and a DEF in ``build/nie``. A stage runs again only when the content of one
of its inputs changes (``build/nie/stamps``). ``make place`` runs the stages up to the placed design, ``make cts`` the
tree, ``make route`` the routed, filled and extracted layout, ``make gds`` the stream and ``make views`` the hand-off views.
The final netlist ``build/nie/final.v`` comes from ``make build/nie/final.v``. From a clean build the flow reaches the views
in about six minutes on 8 threads (Stage times, in First routed layouts). ``make signoff`` builds
the views, then runs the whole sign-off and the project's own checks on the final layout (floorplan, four-state reset,
scan shift, network report, the flow's gate, equivalence, bus tracks, clock tree and the timing models against the block),
and fails if any of them fails. ``make signoff SIGNOFF_ARGS=--release`` applies the command's release bars. ``make image`` draws ``doc/layout.png`` from the placed DEF, and ``make check-floorplan`` runs
``scripts/check_floorplan.tcl`` on it.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed DEF, the settings and the synthesized netlist, and fails on any of these:

- starting utilization outside 61 to 63%, or an aspect ratio off 1.6;
- memory count other than 18 and 2, an unplaced, turned or misplaced memory, a covariance memory whose pins do not face
  another's across at least 14 um, weight memories off the north centre or not facing their channel;
- an open gap under 14 um beside a memory, or a cell inside a memory's halo;
- a pin off its edge or layer, an interface split over two spans, a bus out of bit order, a pass-through bit that leaves at
  another height, or pass-through pins spread over less than 80% of the edge;
- a chain that does not run from its scan input to its scan output, a scan flip-flop outside the chains, core chains that
  differ by more than one flip-flop, or no cfg_clk chain;
- signal layers other than M2 to M7, or more than 32% SLVT cells.
