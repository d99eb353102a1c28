Alder-NIE layout
================

The block is laid out flat, from the synthesized netlist to a placed and repaired design, by one script for each stage of
the flow. The scripts use OpenROAD's commands and odb calls and read their settings from ``flow/settings.tcl``. The tools that
run them are listed under Steps in the Tools document.

Outline
-------

The outline is sized once, from the first synthesized netlist at BEAMS = 16, and then fixed in the settings. Every flip-flop
is counted as the scan flip-flop that replaces it, and the area is divided by the starting utilization of 62%:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells, without memories
     - 39,957
   * - their area with scan flip-flops
     - 6,543.1 um2
   * - memories (18 x 8.36 x 33.6 and 2 x 33.25 x 46.8 um)
     - 8,168.3 um2
   * - outline at 62%, 1.6:1, on whole sites and rows
     - 194.832 x 121.770 um (3,608 sites, 451 rows)
   * - starting utilization
     - 62.01%

``make outline`` repeats the computation. The core fills the outline but for one row at the south and north edges, which
keeps the outer supply rails inside the outline, so the channels and strips between the memories count as core. The count of synthesized cells lies well under the requirement's estimate of 78,000, so BEAMS stays at 16.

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
     - 21.2 um
     - what is left of the width; it holds the readout and the register port beside their pins
   * - gap between the two covariance rows
     - 1.1 um, blocked
     - the memories' supply bars must not touch; no rows remain there
   * - halo around every memory
     - 1 um
     - rows are cut this far from each memory

The weight memories end 6.4 um above the upper covariance row. Where the two overlap, the strip between them is blocked,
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
     - sample port, then the weight port over the weight channel, then ``core_clk`` and ``core_rst_n``
   * - south
     - readout request and data west of the centre line, then the register port with ``cfg_clk`` and ``cfg_rst_n``, then scan
   * - west
     - ``pt_in_valid`` and ``pt_in_data`` over 90% of the edge height
   * - east
     - ``pt_out_valid`` and ``pt_out_data`` at the same heights as their west bits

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
     - 0.12 um, 5.4 um
   * - M5
     - straps over each memory, to its M4 supply bars
     - 0.12 um, 2.88 um
   * - M8
     - horizontal straps
     - 1.6 um, 10.8 um
   * - M9
     - vertical straps, the block's supply pins
     - 1.6 um, 21.6 um

M3, M4, M6 and M7 carry no straps. Over the 8.36 um register files the 2.88 um pitch gives at least two VDD and VSS pairs.

The pitches follow from the limit of 2% static drop on each rail, 14 mV of 0.7 V. The estimate takes 100 mW for the block,
33 mW of it in the memories, which is 143 mA, or 6 uA per um2 of outline, and 6.2 uA per um2 over the logic. With the
kit's resistances (M1 and M2 rails 70 and 46 ohm per um, together 28; M5 at 0.12 um about 3.9 ohm per um; M8 and M9 at
1.6 um about 0.25 ohm per um), a strap fed from both ends drops i r L^2 / 8 over its length L:

.. list-table::
   :header-rows: 1

   * - segment
     - current per um
     - length
     - drop
   * - M1 and M2 rail between M5 straps
     - 3.3 uA
     - 5.4 um
     - 0.3 mV
   * - M5 strap between M8 straps
     - 33 uA
     - 10.8 um
     - 1.9 mV
   * - M8 strap between M9 straps
     - 65 uA
     - 21.6 um
     - 0.9 mV
   * - stacked vias M5 to M8, 0.35 mA each
     -
     -
     - 0.5 mV

The sum is about 3.6 mV, or 0.5%, so twice the power estimate still meets the limit. The M9 straps are the supply pins and
are taken as fed along their length. Sign-off measures the drop. The vias from M5 to M8 are drawn with a cut pitch of
0.34 by 0.08 um and those from M8 to M9 with 0.114 um, because the default arrays break the deck's cut spacing. M8 and M9 have
no resistance in the platform's RC file, so any drop analysis in the flow must first give them one with set_layer_rc.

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
clocks are ideal.

Clock tree
----------

The register tree of core_clk is built with LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12``, a ``BUFx12`` at the root), with
clock wires priced on M5. The memories' clock pins are taken off the clock before the tree is built and hung on a branch of
their own after it:

- each group of memories (lane 0's nine, lane 1's nine, the two weight sets) has a ``BUFx12`` at the centre of its clock pins,
  and each memory a ``BUFx8`` beside its pins;
- the group's buffer is fed from the clock port or from a net of the ungated tree, whichever brings the group's mean clock
  arrival nearest 70 ps before the registers' mean arrival (the memories' 50 ps of input hold, the 8 ps of hold uncertainty
  and the derates); the choice is measured and made again over four rounds, and the best one kept.

The feeds load the root of the tree and move the registers' mean arrival too, so each round measures both again. On the
first full netlist the memories' clock pins arrive 86 to 93 ps before the registers' mean of 284 ps at the slow corner, a
little more than the 70 ps aimed at, because the trunk of a lane's branch alone takes about 180 ps from the port.

The early branch meets the memories' input hold by skew rather than by delay cells, and gives their read paths the same
time. After the tree the constraints are read again, so that port budgets count from the registers' mean clock arrival,
and setup and hold are repaired on placement wires.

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

Each stage writes a database of the layout tool and a DEF in ``build/nie``. A stage runs again only when the content of one
of its inputs changes (``build/nie/stamps``). ``make place`` runs the stages up to the placed design and ``make cts`` the
tree. ``make image`` draws ``doc/layout.png`` from the placed DEF, and ``make check-floorplan`` runs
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
