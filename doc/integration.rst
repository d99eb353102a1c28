Alder-NIE integration notes
===========================

Alder-NIE is hardened as one flat ASAP7 block, ``nie_top``, and the radio unit places two instances of it, one for each
carrier. Release 2.0 is the 1.6 GHz grade, with core_clk at 625 ps at the slow corner (SS, 0.63 V, 100 C). It is built in
full from the RTL, which now holds the counter clear, on the outline and pins of releases 1.1 and 1.2, and its layout
carries spare cells for a later fix in metal. These notes give the chip team what it needs to place, supply, clock, time
and test the block. The behaviour at the ports is described in the Alder-NIE interface, which these notes cite by section.
Release 2.1 keeps this layout as level ``nie`` and adds a compact level, ``nie_compact``, a new macro with the same pins on
a smaller outline (see Compact level).

Every figure names the run that made it (``runs/runs.csv``). Release 2.4's figures are in the section Release 2.4. The
figures of 2.0 come from layout_20b, the flow's build at
625 ps with the spare flip-flops in the scan chains, and from signoff_14, the whole sign-off on layout_20b's database.
signoff_14 passed every check but the record, which still held the figures of 1.2. Release 2.0 was signed off by
signoff_17, ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit 4bc3e85 after the record was renewed
(signoff_15). Its final database and LEF equal layout_20b's.

Release 2.4
-----------

Release 2.4 corrects two faults in the RTL that every level carries and lays out all four levels again from it: the
register port now executes each access once across a core reset (the Alder-NIE interface, Resets), and a readout of the
subband that the tones update costs no more than the 70 cycles of throughput that the interface allows (Throughput). Every
level keeps its outline, pins, port budgets, clocks, modes and cell name, so the chip's floorplan, connections and
budgets carry over, and the chip takes each level's new views in place of the earlier ones. Level nie's hand-off LEF is
byte for byte release 2.3's, and so 1.1's; nie_eco2's equals it under ``nie_eco2_top``; nie_compact and nie_w128 keep
their own outlines with every pin on 2.0's edge and in its order (``make footprint``, ``make pin-order``, own_24a).
Level nie_eco2 is now level nie's 2.4 layout with the ``CONTROL`` register added in the metal and via layers alone, on
23 spare cells; against that layout the masks of M2 to M7 and V1 to V6 change (``make eco-masks``, own_24a).

The later sections give the figures of each level's earlier layout, named by run. Release 2.4's sign-off figures, which
are those of its hand-off views, are these (signoff_42, signoff_39, signoff_41 and signoff_40, the record runs of
layout_24a, layout_24b, eco_24a and layout_24c):

.. list-table::
   :header-rows: 1

   * - figure
     - nie
     - nie_compact
     - nie_eco2
     - nie_w128
   * - setup slack, func, SS / TT / FF (ps)
     - 17.8 / 91.1 / 129.2
     - 36.0 / 105.9 / 139.8
     - 15.8 / 91.0 / 129.3
     - 35.7 / 108.1 / 139.0
   * - hold slack, func, SS / TT / FF (ps)
     - 14.4 / 9.4 / 4.8
     - 14.6 / 10.1 / 6.0
     - 14.4 / 9.4 / 4.8
     - 14.0 / 11.1 / 6.6
   * - setup and hold slack, shift (ps)
     - 6,665 and 4.8
     - 6,737 and 6.0
     - 6,665 and 4.8
     - 6,626 and 6.6
   * - port register skew at SS, core_clk (ps)
     - 8.0
     - 7.3
     - 7.8
     - 13.8
   * - static drop, VDD / VSS
     - 0.68% / 0.76%
     - 1.32% / 1.34%
     - 0.68% / 0.76%
     - 1.18% / 0.92%
   * - power at TT, workload, of which memories (mW)
     - 101.94, 49.44
     - 101.31, 49.44
     - 101.95, 49.44
     - 107.19, 55.50

On nie and nie_eco2 the worst setup path is a pass-through input into its first-stage register, and hold at FF keeps
4.8 ps. The scan chains were stitched again with the layouts, so scan patterns must be made for every level's chains.

Release 2.0 against 1.x
-----------------------

Release 2.0 takes the place of a 1.1 or 1.2 instance with no change to the chip's floorplan. The LEF of layout_20b is the
same file, byte for byte, as 1.1's LEF built from commit 538aada (the commit of signoff_9). The outline of
197.694 x 123.660 um and all 1,378 LEF pins (1,376 signal pins, ``VDD`` and ``VSS``) therefore keep their layers, shapes
and order along each edge. ``make footprint FOOTPRINT_REFERENCE=LEF`` compares the hand-off LEF with an earlier release's
in size and origin, pin names, each pin's layers, shapes, direction and use, and the order of the pins along each edge. It
passed on layout_20b against 1.1's LEF.

.. list-table::
   :header-rows: 1

   * - view or figure
     - 2.0 against 1.1 and 1.2
   * - LEF (outline, pins, supply straps)
     - unchanged
   * - timing models
     - new, written from the layout of 2.0 (Timing models)
   * - constraints
     - core_clk at 625 ps, with the crossings and the core reset bounded at 625 ps. The port budgets are those of 1.x.
   * - netlist, parasitics, GDS
     - new, from the full build, spare cells included
   * - registers
     - as in 1.2, with ``COUNTER_CLEAR`` in the RTL (Register port)
   * - scan chains
     - 17 chains as in 1.x, but the core_clk chains now hold the spare flip-flops, 636 each and none inverting (Scan)
   * - power and static drop
     - higher with the faster clock (Supply)

Outline and placement
---------------------

The outline, rows and pins below are those of 1.1 (signoff_9), which 2.0 keeps.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 197.694 x 123.660 um (24,447 um2), origin at the lower left corner, 1.6:1 with the long side east-west
   * - orientation
     - R0 as laid out. The core has an even number of rows (456), with VSS on both outer rails, so MX keeps the order of
       the rails and moves the north ports to the south edge. MY and R180 make the pass-through bus run from east to west.
   * - site and rows
     - the kit's 0.054 x 0.270 um site. Place the block on the top's row grid (its origin on a row boundary, x on a
       multiple of 0.054 um) so that its rails line up with the top's.
   * - placement halo
     - 2 um on every side, with no top-level cell, tap or filler inside it. The block's M1 and M2 rails run to its west
       and east edges, and the router needs the free space to reach 513 pins on each of those edges.
   * - routing over the block
     - none. M1 to M7 carry the block's signals over its whole area and M8 and M9 its supply straps.

Each instance takes the views of the same layout. Two instances side by side should leave the halo of each between them.

Port edges and layers
---------------------

Pins are drawn on the outline, 0.04 to 0.084 um deep. North and south pins alternate between M5 and M7 from bit to bit, and
west and east pins between M4 and M6. Coordinates are the span of the pins' centres in the block's own frame.

.. list-table::
   :header-rows: 1

   * - edge
     - group
     - ports
     - span (um)
   * - north
     - samples
     - ``smp_valid``, ``smp_ready``, ``smp_first``, ``smp_last``, ``smp_slot``, ``smp_subband``, ``smp_i``, ``smp_q``
     - x 84.8 to 90.2
   * - north
     - weights
     - ``wgt_valid``, ``wgt_ready``, ``wgt_last``, ``wgt_data``
     - x 90.5 to 112.2
   * - north
     - core clock and reset
     - ``core_clk`` (M5), ``core_rst_n`` (M7)
     - x 112.5 to 112.7
   * - south
     - readout
     - ``rdo_req_valid``, ``rdo_req_ready``, ``rdo_req_subband``, ``rdo_valid``, ``rdo_last``, ``rdo_index``, ``rdo_i``,
       ``rdo_q``
     - x 87.8 to 95.3
   * - south
     - register port, cfg clock and reset
     - ``cfg_clk`` (M5), ``cfg_rst_n`` (M7), ``cfg_req``, ``cfg_write``, ``cfg_ack``, ``cfg_addr``, ``cfg_wdata``,
       ``cfg_rdata``
     - x 95.5 to 105.5
   * - south
     - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - x 105.8 to 109.8
   * - west
     - pass-through in
     - ``pt_in_valid``, ``pt_in_data`` (bit 0 lowest)
     - y 6.2 to 117.5
   * - east
     - pass-through out
     - ``pt_out_valid``, ``pt_out_data``, each at the height of its input bit
     - y 6.2 to 117.5

The exact shapes are in the LEF. The north and south pins stand in the gaps between the block's memories, so the top's wires
to them should arrive straight from the edge.

Supply
------

The supply pins are ``VDD`` and ``VSS`` at 0.7 V, on M9 and M8. The top connects to the M9 straps from above or in line at
the north and south edges, and may join the M8 straps by abutment at the west and east edges. The straps are those of 1.1
(signoff_9).

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - shapes
   * - ``VDD``
     - M9
     - 18 vertical straps, 1.6 um wide, left edges at x = 7.2 + 10.8 k um, from y 0.261 to 123.399 um
   * - ``VSS``
     - M9
     - 18 vertical straps, 1.6 um wide, left edges at x = 4.6 + 10.8 k um, same length
   * - ``VDD``
     - M8
     - 22 horizontal straps, 1.6 um wide, lower edges at y = 4.77 + 5.4 k um, pin shapes at the west and east edges
   * - ``VSS``
     - M8
     - 23 horizontal straps, 1.6 um wide, lower edges at y = 2.17 + 5.4 k um, pin shapes at the west and east edges

Below M8 the block has M5 straps at 2.7 um over the logic and 1.44 um over the memories, and M1 and M2 rails on every row
(the layout document, Power grid). The static drop inside the block is 1.13% on VDD and 0.95% on VSS (signoff_14), against
a limit of 2% on each rail and 0.91% and 0.88% in 1.2 (signoff_11). The worst point on both rails is lane 1's memory clock
feed buffer at (140.9, 47.5) um, which switches in every cycle. The drop is measured with each rail fed along the whole
length of its M9 straps. The level above adds its own drop from the bumps to those straps, and the sum must stay within the
chip's budget.

Power at the typical corner with the sustained workload is 101.62 mW (signoff_14), against 97.27 mW for 1.2 at 678 ps
(signoff_11). Of that, 49.4 mW is in the memories and 7.5 mW in the clock network, and the rest is in the logic. The memory
figure is an estimate, 16.4 mW from the kit's typical views and 33 mW of fixed estimates from the specification. Leakage is
2.7 mW, 2.6 mW of it in the memories, and at the slow corner it is about seven times the typical figure. The spare cells
draw 0.09 mW.

The workload runs core_clk at 0.626 ns, the testbench's nearest period to 625 ps (the specification, section Testbench
clocks). Each memory's clock is gated by its accesses, so a memory's clock pins take power only in the cycles in which it is
read or written (about 8% of the cycles for a covariance memory and 22% for a weight memory on the workload, gate_1).

Clocks
------

``core_clk`` (625 ps, 1.6 GHz) enters on the north edge and ``cfg_clk`` (5 ns) on the south edge. The two are asynchronous,
and the block treats them so even where the chip derives both from one source (5 ns is eight periods of 625 ps). Every path
between them passes a two-flop synchronizer or is qualified by one, so a fixed phase between the clocks is allowed, and an
access can then execute one core_clk edge later than the count in the Alder-NIE interface, Counter clear.
The tree inside the block is built and balanced for each clock, and the memories of core_clk hang on a branch of their own
that reaches them early, which gives their inputs hold margin. Each memory's clock passes a clock gate beside the memory, at
the end of that branch.

Insertion delays from the clock pin, rising edge, midway between early and late arrival, were measured on the final database
with its parasitics and one corner loaded in each session (``make clock-tree`` on layout_20b). The core_clk registers include
the 44 spare flip-flops, which hang on leaves of the tree like any register (Spare cells). The two stages of the
pass-through bus are counted among the registers and also shown on their own. A lead is the register mean less the
group's mean, so a positive lead means the group is clocked early.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - core_clk, 10,176 registers, minimum / mean / maximum
     - 223.6 / 231.9 / 246.1
     - 160.5 / 168.7 / 180.1
     - 123.7 / 132.7 / 142.7
   * - pass-through first stage (``u_pass.west_data_q``), 512 registers, minimum / mean / maximum
     - 224.5 / 228.1 / 230.8
     - 165.7 / 168.5 / 171.0
     - 132.1 / 134.6 / 136.8
   * - first stage lead on the register mean
     - 3.9
     - 0.2
     - -1.9
   * - pass-through second stage (``u_pass.east_data_q``), 512 registers, minimum / mean / maximum
     - 226.0 / 231.2 / 235.1
     - 165.3 / 168.6 / 171.0
     - 130.6 / 133.0 / 135.0
   * - second stage lead on the register mean
     - 0.7
     - 0.1
     - -0.4
   * - core_clk, 38 memory clock pins, minimum / mean / maximum
     - 170.6 / 186.7 / 190.5
     - 121.0 / 138.7 / 142.6
     - 93.0 / 112.4 / 116.6
   * - memory branch lead on the register mean
     - 45.2
     - 30.0
     - 20.2
   * - cfg_clk, 99 registers, minimum / mean / maximum
     - 77.7 / 78.9 / 81.2
     - 57.3 / 58.2 / 60.4
     - 45.3 / 46.1 / 48.2

For top-level balancing use the register mean. The port budgets below count from it, and the timing models carry the same
latency in their arcs. In the hand-off SDC each budget refers to the clock pin of the register nearest the mean at every
corner (``g_proj[7].u_proj.acc0_q_q[16]$_DFFE_PP_/CLK`` on core_clk and ``u_regs.cfg_rdata_q[0]$_DFFE_PP_/CLK`` on
cfg_clk), and sign-off puts core_clk's mean at 232.9 ps at SS (signoff_14). The pass-through stages stand within 4 ps of
the mean at every corner. The first stage is clocked 3.9 ps before it at SS, which the ``pt_in_data`` paths give up in
setup, and 1.9 ps after it at FF, which they give up in hold. The slack figures under Port budgets include both. The memory
branch is internal, and no port path starts or ends at a memory.

Port budgets
------------

Each budget is the external delay that the block accepts at a port, counted from the mean clock arrival at the block's
registers (above) at the same corner. The block was closed with every input driven by a ``BUFx4_ASAP7_75t_L`` and every
output loaded with 5 fF. The outside delays are those of 1.x, so the block's share of each core_clk period is 53 ps shorter
than at 678 ps (the specification, section Timing at 625 ps).

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, min / max (ps)
     - output delay, min / max (ps)
   * - ``smp_*``
     - core_clk
     - 0 / 270
     - 0 / 340 (``smp_ready``)
   * - ``wgt_*``, ``rdo_req_*``
     - core_clk
     - 0 / 300
     - 0 / 340 (``wgt_ready``, ``rdo_req_ready``)
   * - ``rdo_*`` outputs
     - core_clk
     -
     - 0 / 340
   * - ``pt_*``
     - core_clk
     - 0 / 373
     - 0 / 373
   * - ``cfg_*``
     - cfg_clk
     - 0 / 2,000
     - 0 / 2,000
   * - ``scan_in``, ``scan_out``, ``scan_en`` in functional mode
     - core_clk (chain 16 on cfg_clk)
     - 0 / 270
     - 0 / 340

``core_rst_n`` and ``cfg_rst_n`` are asynchronous, so each only has to settle within one period of its clock, with no hold
check.

With these budgets sign-off gave the following slack in ps (signoff_14). The worst setup path at every corner runs from a
pass-through input into its first-stage register (``pt_in_data[256]`` at SS, ``pt_in_data[392]`` at TT and
``pt_in_data[379]`` at FF). The worst hold lies inside the block, on a scan connection into a flip-flop's SI.

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - setup, functional mode
     - 35.7
     - 105.7
     - 137.8
   * - hold, functional mode
     - 20.2
     - 11.9
     - 6.2
   * - setup at an output, functional mode
     - 65.0 (``rdo_valid``)
     - 129.2 (``rdo_valid``)
     - 156.2 (``pt_out_data[418]``)
   * - hold at an output, functional mode
     - 84.1
     - 57.1
     - 43.2
   * - setup, shift mode at 10 ns
     - 6,663
     - 6,772
     - 6,836
   * - hold, shift mode
     - 20.2
     - 11.9
     - 6.2
   * - largest offset of a core_clk port register from the mean (limit 31.25)
     - 13.2
     - 10.9
     - 9.5

Pass-through bus
----------------

``pt_out_valid`` and ``pt_out_data`` repeat ``pt_in_valid`` and ``pt_in_data`` two core_clk cycles later, bit for bit. The bus
has no reset, no handshake and no clock gate, so it runs through a core reset, and its output is unknown for two cycles after
power-up. Its two register stages sit in 6 um columns along the west and east edges, so each bit crosses the block once at
its own height.

Resets
------

Each reset is active low and asynchronous at the pin, and is synchronized in its own domain by two flip-flops. It must be held
for at least four cycles of its own clock, with the clock running. A core reset clears the core's configuration, and the
configuration must then be written again. The rules for accesses in flight are in the Alder-NIE interface, Resets.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk`` (the Alder-NIE interface, Register port). Every access crosses to
core_clk and back inside the block: ``cfg_ack`` is high from the fifth rising cfg_clk edge at which ``cfg_req`` is high. The crossings are constrained inside the block, so the
top sees only ordinary cfg_clk budgets.

``COUNTER_CLEAR`` at 0x000C is part of the RTL of 2.0, with the address, bit and behaviour that release 1.2 gave it. A write
with bit 0 set clears the eight event counters in the core cycle in which the write executes, and the register reads as 0
(the Alder-NIE interface, Counter clear). In 1.1 the address reads as 0 and ignores writes, so software that writes it works
on every release, and only 1.2 and 2.0 clear. A master that holds ``cfg_req`` through a cfg reset can have a write applied
twice, a clear included. The clear adds no register, port or constraint.

Scan
----

The flip-flops form 17 chains, stitched after placement, and the 44 spare flip-flops are added to the core_clk chains
when the spare cells are placed (Spare cells). All 10,275 flip-flops of layout_20b are in a chain. The ASAP7 scan
flip-flop has only an inverting output, so a chain of odd length inverts the data that pass through it.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - inverts
   * - 0 to 15
     - core_clk
     - 636
     - no
   * - 16
     - cfg_clk
     - 99
     - yes

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` at 1 selects the scan input of every flip-flop in the
chains, the spare flip-flops included, and opens every clock gate. The shift mode is signed off at 10 ns on both clocks,
with budgets of 3 ns at the scan ports. In functional mode ``scan_en`` must be held at 0. ``make scan-sim`` shifts a random
pattern through every chain of the final netlist, and on layout_20b it compared 11,485 bits over the 17 chains.

The core_clk chains differ from those of 1.x (signoff_7), which held no spare flip-flop and were either 633 long and
inverting or 634 long and not inverting. Shift patterns and test programs written for 1.x must therefore be regenerated
for 2.0. Chain 16 is unchanged.

Spare cells
-----------

The layout of 2.0 carries 528 spare cells, so that a later fix can be made in the metal and via layers alone. They stand in
44 clusters of twelve on a grid of 13 x 6 points with a pitch of 12.90 x 15.61 um. The grid covers the standard-cell area
inside the 15 um edge strips, from (15, 15) to (182.694, 108.66) um. A cluster stands at each of the 44 points that fall on
placement rows. The other 34 points, on memories, their halos, blockages or the pass-through fences, stay empty, and the
edge strips hold no cluster (layout_20b, ``build/nie/reports/spares.txt``). Every cluster holds the same cells, all LVT:

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - inputs on the tie net
   * - ``spare_NN_inv``
     - ``INVx1_ASAP7_75t_L``
     - 1
   * - ``spare_NN_buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``spare_NN_nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - ``spare_NN_nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - ``spare_NN_ao21``
     - ``AO21x1_ASAP7_75t_L``
     - 3
   * - ``spare_NN_ao22``
     - ``AO22x1_ASAP7_75t_L``
     - 4
   * - ``spare_NN_oa21``
     - ``OA21x2_ASAP7_75t_L``
     - 3
   * - ``spare_NN_xor2``
     - ``XOR2x1_ASAP7_75t_L``
     - 2
   * - ``spare_NN_mux``
     - ``AO22x1_ASAP7_75t_L``, a 2:1 mux with the select and its inverse on the two AND terms
     - 4
   * - ``spare_NN_mux_select``
     - ``INVx1_ASAP7_75t_L``, the inverse of the mux's select
     - 1
   * - ``spare_NN_flop``
     - ``SDFHx1_ASAP7_75t_L``, clock pin on ``core_clk``, SI, SE and QN in a core_clk scan chain
     - 1 (D)
   * - ``spare_NN_tielo``
     - ``TIELOx1_ASAP7_75t_L``, drives the tie net ``spare_NN_lo``
     -

NN runs from 00 to 43. The tie-low cell of a cluster drives 24 inputs, every input of the cluster but the flip-flop's SI
and SE, and its tie net has 25 pins. Every spare output but the flip-flop's QN is constant and drives nothing. The spare
cells are fixed in place. Every spare but the flip-flop is dont_touch, and so is each tie net. The flip-flop's clock pin is
on core_clk, so the tree hangs it on a leaf and balances it like a register.

Each spare flip-flop is stitched into a core_clk chain just ahead of the nearest register of a chain that is short of its
share. Its SI takes that register's scan input, its QN drives the register's SI, and its SE joins the register's
``scan_en`` net. D stays on the tie net. In functional mode (``scan_en`` at 0) the spare flip-flop therefore holds 0 from
its first clock edge on, and in shift mode it passes the chain's data like any other flip-flop. No spare flip-flop is the
first or the last of its chain (layout_20b).

The spares take 60.30 um2, 1.14% of the 46,437 placed standard cells (taps aside), and raise the rows' utilization from
52.50% to 52.91% (layout_20b). Sign-off's structure, equivalence and gate-level simulation checks passed with them in place
and with no entry for them in the configuration (signoff_14).

A metal-only fix to 2.0 cuts a spare's inputs off its cluster's tie net and connects them and the spare's output to the
nets of the fix in the metal and via layers, with the base layers unchanged. The mux takes its data on the AO22's two AND
terms, with the select on one and its inverse from ``spare_NN_mux_select`` on the other. A spare flip-flop is already
balanced on core_clk and stitched into its chain, so a fix cuts only its D off the tie net and adds a load to its QN
(inverted). QN keeps driving the next SI, so the chains keep the lengths and polarity given under Scan.

The spares report gives the reach of the clusters as the largest distance, centre to centre, from a design cell to the
nearest cluster's flip-flop (layout_20b):

.. list-table::
   :header-rows: 1

   * - design cells
     - farthest from a cluster
   * - inside the edge strips
     - 16.7 um
   * - in the edge strips
     - 39.1 um
   * - pass-through registers
     - 36.1 um

A fix to the port registers or the pass-through bus, which stand in the edge strips, will therefore need longer wires than
one in the core. The fix's netlist names the spares as they are named in the layout. A fix changes no pin, and the LEF's
obstructions cover the whole outline on every layer, so the LEF stays as it is. The netlist, parasitics, GDS, constraints
and timing models are delivered again.

Views
-----

``make views`` builds every view from the final database into ``build/nie/handoff`` and reads each one back before it
finishes (Read-back, below). A single view is built with ``make build/nie/handoff/FILE``. The views of 2.0 are those of
layout_20b. Release 1.2's views were built from an ECO on 1.1's routed database, which main no longer holds.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``nie_top.gds``
     - the stream of the final DEF with the kit's cells merged in
   * - abstract
     - ``nie_top.lef``
     - the final database
   * - netlist
     - ``nie_top.v``
     - the final database, without taps and fillers, spare cells included
   * - parasitics
     - ``nie_top_slow.spef``, ``nie_top_fast.spef``
     - the extraction (one set of rules, so both hold the same values)
   * - constraints
     - ``nie_top_func.sdc``, ``nie_top_shift.sdc``
     - each mode's constraints as read on the final layout
   * - timing models
     - ``nie_top_slow.lib`` (SS), ``nie_top_fast.lib`` (FF)
     - the final database with its parasitics, one corner in each session

The kit has no layout for the memories, so their cells in the GDS are empty, and the chip's stream must take them from the
memories' own views.

Timing models
-------------

Each model was written in a session that loaded its corner alone (SS for ``nie_top_slow.lib``, FF for ``nie_top_fast.lib``)
with the final database, its extracted parasitics and the functional constraints without ``set_driving_cell``. No input
transition was set, so the models were characterized at 0 ps on every input, the clocks included, and at the 5 fF output
load of the constraints. Their tables reach beyond that point, as follows (layout_20b):

.. list-table::
   :header-rows: 1

   * - arcs
     - axis
     - points
   * - setup and hold
     - clock transition
     - 0, 5, 10, 20, 40, 80, 160 and about 314 to 316 ps
   * - setup and hold
     - data transition
     - 0, 5, 10, 20, 40, 80, 160 and about 319 to 320 ps (the port's maximum transition)
   * - clock to output
     - clock transition
     - 0, 40, 80, 160 and about 314 to 316 ps (SS), 0, 20, 40, 80, 160 and about 314 to 316 ps (FF)
   * - clock to output
     - load
     - the pin's own wire capacitance (0.06 to 1.34 fF), then points from 2.88, 5.76 or 11.52 fF up to 92.16 or 184.32 fF

Read the load axis at the top's load plus the pin's own capacitance, which the timing tools add by themselves. The models
must be used with propagated clocks at the top, because their clock-to-output arcs contain the block's clock tree.

The setup and hold values contain the block's on-chip-variation derates (0.95 and 1.05, and 0.90 and 1.10 on the memories)
but no clock uncertainty, which the top adds in its own constraints. The clock-to-output arcs contain no derate. The top
must therefore derate the instance's cell delays as it does its own cells (``set_timing_derate -early 0.95 -late 1.05
-cell_delay``), which brings them to the block's own derated times within 1 ps. Without it the late outputs read about 5%
early and the early outputs about 5% late, which is optimistic for both setup and hold.

``make model-check`` compares the models with the block's own timing at SS and FF, in a session set up as the one that wrote
each model. At an input, the requirement of each path at the clock pin (data delay plus setup, less the capture clock's
arrival, and the hold counterpart) is taken from the routed block and compared with the model's setup and hold. At an output,
the block's clock-to-output time is compared with the model's arc at the same load. The ports are ``smp_valid``,
``smp_i[7]``, ``smp_subband[2]``, ``wgt_valid``, ``wgt_data[100]``, ``rdo_req_valid``, ``rdo_valid``, ``rdo_i[13]``,
``pt_in_valid``, ``pt_in_data[300]``, ``pt_out_valid``, ``pt_out_data[300]``, ``cfg_req``, ``cfg_wdata[9]``, ``cfg_ack`` and
``cfg_rdata[9]``, each at the writing point and again at 40 ps on every input. The tolerance is 1 ps, and the smallest real
fault seen, the pin's own wire left out of the load, moves an arc by 1.8 ps. All 256 comparisons on layout_20b were within
0.52 ps (1.1: 0.42 ps, signoff_7). At 0 ps the inputs agree exactly, since both sides lie on points of the tables. At 40 ps
they differ by up to 0.04 ps, and reading the load axis between its points leaves up to 0.52 ps at the outputs.

The table gives, for each port at 0 ps, the larger of the rise and fall values of setup, hold and the late arc, and the
smaller of the early arc (layout_20b).

.. list-table::
   :header-rows: 1

   * - port
     - figure (ps)
     - model at SS
     - block at SS
     - model at FF
     - block at FF
   * - ``smp_valid``
     - setup / hold
     - -56.05 / 121.85
     - -56.05 / 121.85
     - -47.10 / 83.07
     - -47.10 / 83.07
   * - ``rdo_req_valid``
     - setup / hold
     - -21.24 / 94.91
     - -21.24 / 94.91
     - -35.53 / 73.75
     - -35.53 / 73.75
   * - ``pt_in_data[300]``
     - setup / hold
     - -54.09 / 123.17
     - -54.09 / 123.17
     - -50.01 / 92.62
     - -50.01 / 92.62
   * - ``cfg_req``
     - setup / hold
     - 37.97 / 9.22
     - 37.97 / 9.22
     - 12.02 / 15.41
     - 12.02 / 15.41
   * - ``rdo_valid``
     - clock to output, max / min
     - 411.35 / 379.80
     - 410.97 / 379.84
     - 222.45 / 210.90
     - 222.20 / 210.90
   * - ``pt_out_data[300]``
     - clock to output, max / min
     - 345.44 / 327.16
     - 345.19 / 327.18
     - 190.00 / 182.09
     - 189.76 / 182.09
   * - ``cfg_ack``
     - clock to output, max / min
     - 332.04 / 315.52
     - 331.66 / 315.58
     - 161.39 / 153.33
     - 161.18 / 153.33

Setup and hold count from the edge at the block's clock pin, so the core_clk inputs need 67 to 135 ps of hold at the pin,
which the block's own clock insertion supplies when the top balances its registers to the block's register mean. The
full table is in ``build/nie/reports/model_check.txt``, with the block's derated clock-to-output times beside each arc at
0 ps. The models leave out the constraints that name ``-through`` or ``-to`` (the two clocks' crossings and the resets'
settling bounds), and no port has an arc from one clock to the other. The spare cells add no arc. Every spare flip-flop
sits between two registers of its chain, and the other spare cells start and end no timed path.

Read-back
---------

Before ``make views`` ends, each view is read back once, and a broken view stops the target
(``build/nie/reports/views_readback.txt``). On layout_20b the read-back found:

- the LEF and each timing model on a trial top that instantiates ``nie_top`` once, with the kit's LEFs and one corner's
  Liberty. LEF, model and netlist agree on 1,376 pins, and the setup check at ``smp_valid`` and the clock-to-output arc at
  ``rdo_valid`` are timed.
- the netlist linked against the kit's cells and the memories, with 49,953 instances of 220 cells, all with LEF and Liberty.
- each SPEF on the linked netlist, with every driver that has a load annotated. 791 drivers have no load. 441 of them are
  on no net, among them the 440 outputs of the spare cells other than the flip-flops, and the rest are unused outputs such
  as memory data bits and adder carries.
- each SDC on the linked netlist with no object that matches nothing.
- the GDS in KLayout, whose only top cell is ``nie_top`` and whose die area equals the LEF's size within 1 nm.

Twenty ports have no arc in the models. ``cfg_addr[1:0]``, ``cfg_wdata[7]`` and ``cfg_wdata[31:16]`` are read by no logic
(the Alder-NIE interface, Registers), and ``scan_en`` is held at 0 in the functional mode that the models were written in.

Compact level
-------------

The compact level, ``nie_compact``, is a second layout of the same RTL and constraints on a smaller outline, with the
pins of 2.0 on the same edges and in the same order. It is built with ``make gds views LEVEL=nie_compact`` into
``build/nie_compact``, and its views are written to ``build/nie_compact/handoff``. Its figures come from layout_21a, the
flow's first layout of the level, and from signoff_18, the whole sign-off on layout_21a's database. signoff_18 passed
every check but the record, which then held no row for the level. signoff_19 wrote the record with the same figures, and
release 2.1 signed the level off on the same layout (signoff_22). The LEF, timing models and other views quoted here were
built from layout_21a's final database. The figures of 2.0 are those given in the
sections above.

Differences from 2.0
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 2.0
     - nie_compact
   * - outline
     - 197.694 x 123.660 um, 24,446.8 um2 (signoff_14)
     - 186.624 x 116.640 um, 21,767.8 um2 (signoff_18), 89.0% of 2.0's area
   * - core rows
     - 456
     - 430, an even number as in 2.0, so the orientations under Outline and placement behave alike
   * - cell name in the views
     - ``nie_top``
     - ``nie_compact_top``
   * - spare cells
     - 528 in 44 clusters (layout_20b)
     - 480 in 40 clusters on a grid of 12 x 7 points with a pitch of 13.22 x 12.66 um (layout_21a)
   * - row utilization without and with the spare cells, placed
     - 52.50% and 52.91% (layout_20b)
     - 63.54% and 63.99% (layout_21a)

A chip can hold both levels, so the views of ``nie_compact`` name the block ``nie_compact_top``. The layout that sign-off
reads (``build/nie_compact/final.*``) keeps ``nie_top``, and the hand-off copies differ from it only in the lines that
name the cell. Beside their top cells the two streams hold only the kit's cells, the memories and via cells, and every
cell that both hold has the same shapes in each (layout_20b against layout_21a), so one chip stream can take both.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/nie_compact/handoff``
     - name of the block
   * - abstract
     - ``nie_compact_top.lef``
     - ``MACRO nie_compact_top`` with ``FOREIGN nie_compact_top``
   * - layout
     - ``nie_compact_top.gds``
     - top cell ``nie_compact_top``
   * - timing models
     - ``nie_compact_top_slow.lib``, ``nie_compact_top_fast.lib``
     - libraries ``nie_compact_top_slow`` and ``nie_compact_top_fast``, cell ``nie_compact_top``
   * - netlist
     - ``nie_compact_top.v``
     - module ``nie_compact_top``
   * - parasitics
     - ``nie_compact_top_slow.spef``, ``nie_compact_top_fast.spef``
     - ``*DESIGN "nie_compact_top"``
   * - constraints
     - ``nie_compact_top_func.sdc``, ``nie_compact_top_shift.sdc``
     - ``current_design nie_compact_top``

Every pin keeps its edge, its layers and its place in the order along the edge, but the pins stand elsewhere along the
edge. The table gives each interface's first and last pin centre, counted from the block's lower left corner along x on
the north and south edges and along y on the west and east edges (the LEFs of layout_20b and layout_21a).

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layers
     - 2.0, first and last centre (um)
     - nie_compact, first and last centre (um)
   * - samples (``smp_valid`` to ``smp_q[11]``)
     - north
     - M5, M7
     - 84.828, 90.204
     - 79.980, 85.068
   * - weights (``wgt_valid`` to ``wgt_data[127]``)
     - north
     - M5, M7
     - 90.492, 112.188
     - 85.356, 105.996
   * - core clock and reset (``core_clk``, ``core_rst_n``)
     - north
     - M5, M7
     - 112.524, 112.656
     - 106.332, 106.512
   * - readout (``rdo_req_valid`` to ``rdo_q[23]``)
     - south
     - M5, M7
     - 87.804, 95.312
     - 78.444, 88.528
   * - register port, cfg clock and reset (``cfg_clk`` to ``cfg_rdata[31]``)
     - south
     - M5, M7
     - 95.532, 105.516
     - 88.812, 102.252
   * - scan (``scan_en`` to ``scan_out[16]``)
     - south
     - M5, M7
     - 105.756, 109.788
     - 102.588, 108.012
   * - pass-through in (``pt_in_valid`` to ``pt_in_data[511]``)
     - west
     - M4, M6
     - 6.204, 117.468
     - 5.820, 110.796
   * - pass-through out (``pt_out_valid`` to ``pt_out_data[511]``)
     - east
     - M4, M6
     - 6.204, 117.468
     - 5.820, 110.796

The largest move along an edge is 9.360 um (``rdo_req_valid``), and the largest on the north, west and east edges are
6.192 um (``wgt_data[127]``) and 6.672 um (``pt_in_data[511]``, ``pt_out_data[511]``). ``make pin-order`` compares the
level's LEF with level nie's, or with the LEF that ``PIN_ORDER_REFERENCE`` names, in pin names, each pin's layers,
direction and use, the edge of each signal pin and the order along each edge, and it fails on any difference. On
layout_21a it found all 1,378 pins equal in these and the 1,376 signal pins in 2.0's order.

The supply straps keep their layers, width, pitch and offsets from the block's lower left corner, but the smaller outline
holds fewer of them (the LEF of layout_21a):

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - 2.0
     - nie_compact
   * - ``VDD``
     - M9
     - 18 straps, left edges at x = 7.2 + 10.8 k um, from y 0.261 to 123.399 um
     - 17 straps, left edges at x = 7.2 + 10.8 k um (k = 0 to 16), from y 0.261 to 116.379 um
   * - ``VSS``
     - M9
     - 18 straps, left edges at x = 4.6 + 10.8 k um
     - 17 straps, left edges at x = 4.6 + 10.8 k um (k = 0 to 16)
   * - ``VDD``
     - M8
     - 22 straps, lower edges at y = 4.77 + 5.4 k um
     - 21 straps, lower edges at y = 4.77 + 5.4 k um
   * - ``VSS``
     - M8
     - 23 straps, lower edges at y = 2.17 + 5.4 k um
     - 21 straps, lower edges at y = 2.17 + 5.4 k um

The timing and power figures of sign-off change as follows, and both levels meet the limits of sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (signoff_14)
     - nie_compact (signoff_18)
   * - setup slack, functional mode, SS / TT / FF (ps)
     - 35.7 / 105.7 / 137.8
     - 36.0 / 101.8 / 135.1 (``pt_in_data[308]`` at SS and TT, ``pt_in_data[385]`` at FF)
   * - hold slack, functional mode, SS / TT / FF (ps)
     - 20.2 / 11.9 / 6.2
     - 20.0 / 11.1 / 6.2 (at FF ``pt_in_data[342]`` into its first-stage register)
   * - setup slack at an output, SS / TT / FF (ps)
     - 65.0 / 129.2 / 156.2
     - 76.8 / 124.8 / 149.6 (``pt_out_data[412]``)
   * - hold slack at an output, SS / TT / FF (ps)
     - 84.1 / 57.1 / 43.2
     - 78.9 / 56.8 / 43.3
   * - setup slack, shift mode at 10 ns, SS / TT / FF (ps)
     - 6,663 / 6,772 / 6,836
     - 6,618 / 6,744 / 6,815
   * - core_clk register mean, SS / TT / FF (ps)
     - 232.9 at SS
     - 239.5 / 175.0 / 138.0
   * - cfg_clk register mean, SS / TT / FF (ps)
     -
     - 85.3 / 62.5 / 49.3
   * - largest offset of a core_clk port register from the mean, SS / TT / FF (ps)
     - 13.2 / 10.9 / 9.5
     - 10.3 / 8.6 / 10.5
   * - power at TT on the workload (mW)
     - 101.62, 7.5 in the clock network, 2.7 leakage
     - 102.58, 8.1 in the clock network, 2.66 leakage
   * - static drop, VDD / VSS
     - 1.13% / 0.95%, worst at (140.9, 47.5) um
     - 1.29% / 1.24%, worst at lane 1's memory clock feed buffer at (150.984, 59.4) um

The block's own static drop leaves the chip 0.71 points on VDD and 0.76 points on VSS of the 2% limit on the compact level,
against 0.87 and 1.05 points on 2.0, for its drop from the bumps to the M9 straps. The rise on VSS beyond that on VDD was not
traced to a cell or strap.

The memories take 49.4 mW in both, an estimate as described under Supply. signoff_18 gives a clock skew of 21.8 ps,
where 2.0 has 22.5 ps at SS from ``make clock-tree`` on layout_20b. The hand-off SDC counts the port budgets from other
registers near the mean, ``g_proj[7].u_proj.combine_beam_q$_DFF_P_/CLK`` on core_clk and
``u_regs.addr_in_q[11]$_DFF_P_/CLK`` on cfg_clk.

The timing models differ accordingly. The table gives them as under Timing models, at 0 ps (``make model-check`` on
layout_21a). All 256 comparisons with the block were within 0.46 ps.

.. list-table::
   :header-rows: 1

   * - port
     - figure (ps)
     - model at SS
     - model at FF
   * - ``smp_valid``
     - setup / hold
     - -63.94 / 131.89
     - -51.98 / 92.53
   * - ``rdo_req_valid``
     - setup / hold
     - -61.83 / 127.41
     - -49.67 / 88.24
   * - ``pt_in_data[300]``
     - setup / hold
     - -65.31 / 137.81
     - -58.82 / 103.07
   * - ``cfg_req``
     - setup / hold
     - 38.39 / 9.93
     - 11.95 / 15.46
   * - ``rdo_valid``
     - clock to output, max / min
     - 380.10 / 354.38
     - 209.18 / 197.56
   * - ``pt_out_data[300]``
     - clock to output, max / min
     - 355.57 / 338.42
     - 198.84 / 190.69
   * - ``cfg_ack``
     - clock to output, max / min
     - 290.26 / 259.64
     - 142.42 / 133.35

The scan chains hold 40 spare flip-flops instead of 44. Chains 10, 12, 13 and 14 are 635 long and inverting, the other
core_clk chains 636 long and not inverting, and chain 16 is unchanged (layout_21a). Shift patterns and test programs
must therefore be generated for the level.

What stays the same
~~~~~~~~~~~~~~~~~~~

The pin names, directions, edges, layers and the order along each edge are those of 2.0, and so are the pins' depth,
the halo, the site grid and the supply layers and voltage. The clocks, the resets, the register port, the pass-through
bus and every port budget are unchanged, because both levels take the same RTL and constraints. signoff_18 ran the bench
of 2.0 with every test passing, 103.95 cycles a tone on the workload, 100% of lines and 98.8% of branches covered and
every mutant killed, and it proved the final netlist equal to the synthesized one. The read-back of the views found LEF,
models and netlist agreeing on 1,376 pins, 50,682 instances of 224 cells with LEF and Liberty, every loaded driver
annotated, and the same 20 ports without an arc in the models as in 2.0 (layout_21a).

Replacing 2.0 with the compact level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact level is a new macro for the chip, not a drop-in replacement. Its outline, pin positions, straps and name
all differ, so the chip must take it through its own floorplan as follows.

- Read ``nie_compact_top.lef`` and the two ``nie_compact_top`` libraries, and instantiate ``nie_compact_top`` in place of
  ``nie_top``. The ports are the same, so the instance's connections stay as they are.
- Place the macro with its own outline and the 2 um halo on the top's row grid. Because the edges and the order along
  them are kept, the top's channels and bus orders carry over, but every wire to a pin must be routed again.
- Connect the supply to the 17 M9 straps of each rail. A top grid that lines up with 2.0's straps still lines up, since
  the offsets are the same, but the eastmost pair of 2.0 (VDD at 190.8 um, VSS at 188.2 um) does not exist.
- Time the top with the compact models and balance its registers to the compact level's register mean.
- Merge ``nie_compact_top.gds`` into the chip's stream, with the memories' own views as for 2.0, and run the chip's
  extraction, timing and physical checks again.
- Generate the scan patterns for the compact level's chains.

Metal-only change
-----------------

Level ``nie_eco2`` (release 2.2) is release 2.0's layout with one register added in the metal and via layers alone. It
adds ``CONTROL`` at 0x0034 (bit 0 ``bypass``, the Alder-NIE interface, Outlier bypass), which no other level has. Its
views name the block ``nie_eco2_top``.

Nothing at the pins changes. The outline, the 1,378 pins with their shapes, layers and order, the supply straps on M8
and M9 and every cell's place are those of 2.0 (``make footprint`` against 2.0's LEF finds them equal under the level's
cell name, and sign-off's frozen check holds placement, base layers, the clock tree and V7 to M9). The chip can therefore
keep 2.0's floorplan and top wiring and take the new views in place of 2.0's.

The clock nets keep their wires, but signal wires near them moved, so their extracted load changed a little: the
register mean of core_clk's insertion is 230.6 / 167.8 / 131.9 ps at SS / TT / FF against 2.0's 231.9 / 168.7 / 132.7,
and cfg_clk's 77.9 ps at SS against 78.9 (``make clock-tree`` on eco_3 and layout_20b). The memory branch is unchanged
(186.7 ps at SS). The new Liberty views carry these figures.

The masks that change are those of M2 to M7 and V1 to V6 (``make eco-masks``, run on eco_3). Every base layer and V7,
M8, V8 and M9 are unchanged, so an order on wafers that hold 2.0's base layers needs only these twelve masks.

The used spare flip-flops stay in their scan chains, so shift is unchanged, but they now capture logic, and scan
patterns must be made again for this level.

Weights in 128-word memories
----------------------------

Level ``nie_w128`` (release 2.3) is release 2.0 with both weight sets in four fakeram7_128x64 instead of two
fakeram7_64x256, on an outline of its own about 10% smaller than 2.0's. Its ports, port budgets, clocks, modes, resets and
registers are 2.0's, so the chip's connections and timing budgets carry over. It is built with ``make gds views
LEVEL=nie_w128`` into ``build/nie_w128``, and its views are written to ``build/nie_w128/handoff`` under the cell name
``nie_w128_top``, with the file names and block names of the compact level's table above, ``nie_compact_top`` read as
``nie_w128_top``. The figures here come from layout_23a, the flow's first layout of the level, and from signoff_29, the
whole sign-off on it.

.. list-table::
   :header-rows: 1

   * - item
     - 2.0
     - nie_w128
   * - outline
     - 197.694 x 123.660 um, 24,446.8 um2
     - 187.488 x 117.180 um, 21,969.8 um2, 89.9% of 2.0's area
   * - core rows
     - 456
     - 432
   * - cell name in the views
     - ``nie_top``
     - ``nie_w128_top``
   * - memories
     - 18 fakeregfile_128x64, 2 fakeram7_64x256
     - 18 fakeregfile_128x64, 4 fakeram7_128x64
   * - memory area
     - 8,168.3 um2
     - 6,500.7 um2
   * - power at TT on the workload (memories' share)
     - 101.62 mW
     - 108.05 mW (55.51 mW)
   * - static drop at TT, VDD / VSS
     - 1.13% / 0.95%
     - 1.00% / 1.19%
   * - spare cells
     - 528 in 44 clusters
     - 528 in 44 clusters
   * - core_clk chains
     - 16 of 636 flip-flops
     - 13 of 636 and 3 of 637 flip-flops

Every pin keeps its edge, layers and place in the order along the edge (``make pin-order`` against 2.0's LEF: all 1,378
pins equal in these, the largest move 7.200 um, ``scan_out[16]``). The pins stand here, counted from the block's lower
left corner along x on the north and south edges and along y on the west and east edges:

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - 2.0, first and last centre (um)
     - nie_w128, first and last centre (um)
   * - samples
     - north
     - 84.828, 90.204
     - 79.740, 85.068
   * - weights
     - north
     - 90.492, 112.188
     - 85.404, 107.100
   * - core clock and reset
     - north
     - 112.524, 112.656
     - 107.388, 107.600
   * - readout
     - south
     - 87.804, 95.312
     - 84.780, 90.832
   * - register port, cfg clock and reset
     - south
     - 95.532, 105.516
     - 91.068, 99.132
   * - scan
     - south
     - 105.756, 109.788
     - 99.324, 102.588
   * - pass-through in and out
     - west and east
     - 6.204, 117.468
     - 5.868, 111.324

The supply straps keep their layers, width, pitch and offsets. The outline holds 17 M9 straps of each rail (VDD at x =
7.2 + 10.8 k um, VSS at x = 4.6 + 10.8 k um, k = 0 to 16, from y 0.261 to 116.919 um), 21 M8 straps of VDD and 22 of
VSS. The chip's grid must join them as for the compact level. The drop within the block peaks on VDD at the north edge
above the west column of weight memories (60.7, 116.6 um) and on VSS at lane 1's memory clock feed buffer.

The memories differ. Each fakeram7_128x64 takes 1.5 mW in the fixed estimate for the grid, as a register file of the
same size, so the weight memories still take 6 mW in all, now within about 63 x 44 um at the north centre. Each weight
read clocks all four, so the block draws about 6 mW more on the workload than 2.0. A chip that replaces the memories'
views with the foundry's must time and power the level with those views, as for 2.0.

The scan chains hold the same 528 spare flip-flops, but their lengths differ from 2.0's, so shift patterns and test
programs must be generated for the level. To replace 2.0 with this level, the chip follows the steps for the compact
level above with ``nie_w128_top`` and its files.
