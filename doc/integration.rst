Alder-NIE integration notes
===========================

Alder-NIE is hardened as one flat ASAP7 block, ``nie_top``, and the radio unit places two instances of it, one for each
carrier. These notes give the chip team what it needs to place, supply, clock, time and test the block. The behaviour at the
ports is described in the Alder-NIE interface, which these notes refer to by section. Every figure names the run that made
it (``runs/runs.csv``).

Outline and placement
---------------------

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
the north and south edges, and may join the M8 straps by abutment at the west and east edges.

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
(the layout document, Power grid). The static drop inside the block is 0.91% on VDD and 0.88% on VSS (signoff_7), measured
with each rail fed along the whole length of its M9 straps. The level above adds its own drop from the bumps to those straps,
and the sum must stay within the chip's budget.

Power at the typical corner with the sustained workload is 97.3 mW (signoff_7): 48.5 mW in the memories, 7.5 mW in the
clock network, 2.6 mW leakage, the rest in the logic. Each memory's clock is gated by its accesses, so a memory's clock pins
take power only in the cycles in which it is read or written (about 8% of the cycles for a covariance memory and 22% for a
weight memory on the workload). The memory figure is an estimate: 15.5 mW from the kit's typical views and 33 mW of fixed
estimates from the specification. Release 1.0, whose memory clocks ran in every cycle, drew 234.8 mW. Leakage at the slow
corner is about seven times the typical figure.

Clocks
------

``core_clk`` (678 ps) enters on the north edge and ``cfg_clk`` (5 ns) on the south edge. The two are asynchronous. The tree
inside the block is built and balanced for each clock, and the memories of core_clk hang on a branch of their own that
reaches them early, which gives their inputs hold margin. Each memory's clock passes a clock gate beside the memory, at the
end of that branch.

Insertion delays from the clock pin, rising edge, midway between early and late arrival, measured on the final database with
its parasitics and one corner loaded in each session (the layout of signoff_7, ``make clock-tree``):

.. list-table::
   :header-rows: 1

   * - figure (ps)
     - SS
     - TT
     - FF
   * - core_clk, 10,132 registers, minimum / mean / maximum
     - 239.1 / 244.9 / 254.5
     - 173.1 / 178.6 / 185.8
     - 134.7 / 140.6 / 148.0
   * - core_clk, 38 memory clock pins, minimum / mean / maximum
     - 180.6 / 185.3 / 189.5
     - 128.4 / 138.0 / 142.2
     - 97.9 / 111.9 / 116.3
   * - memory branch lead on the register mean
     - 59.6
     - 40.6
     - 28.7
   * - cfg_clk, 99 registers, minimum / mean / maximum
     - 76.2 / 77.3 / 78.3
     - 56.0 / 57.0 / 57.9
     - 44.1 / 45.1 / 45.9

For top-level balancing use the register mean: the port budgets below count from it, and the timing models carry the same
latency in their arcs. The memory branch is internal, and no port path starts or ends at a memory.

Port budgets
------------

Each budget is the external delay that the block accepts at a port, counted from the mean clock arrival at the block's
registers (above) at the same corner. The block was closed with every input driven by a ``BUFx4_ASAP7_75t_L`` and every
output loaded with 5 fF.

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
core_clk and back inside the block and takes about six cfg_clk cycles. The crossings are constrained inside the block, so the
top sees only ordinary cfg_clk budgets.

Release 1.2 adds one register, ``COUNTER_CLEAR`` at 0x000C. A write with bit 0 set clears the eight event counters in the
core cycle in which the write executes, and the register reads as 0 (the Alder-NIE interface, Counter clear). In 1.1 the
address reads as 0 and ignores writes, so software that writes it works on both releases, and only 1.2 clears. A master
that holds ``cfg_req`` through a cfg reset can have a write applied twice, a clear included. No port, pin or constraint
changes.

Scan
----

The flip-flops form 17 chains, stitched after placement. The ASAP7 scan flip-flop has only an inverting output, so a chain of
odd length inverts the data that pass through it.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - length
     - inverts
   * - 0 to 2, 4 to 6, 8 to 10, 12 to 14
     - core_clk
     - 633
     - yes
   * - 3, 7, 11, 15
     - core_clk
     - 634
     - no
   * - 16
     - cfg_clk
     - 99
     - yes

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` at 1 selects the scan input of every flip-flop and opens every
clock gate. The shift mode is signed off at 10 ns on both clocks, with budgets of 3 ns at the scan ports. In functional mode
``scan_en`` must be held at 0. ``make scan-sim`` shifts a random pattern through every chain of the final netlist.

Views
-----

``make views`` builds every view from the final database into ``build/nie/handoff`` and reads each one back before it
finishes (Read-back, below). A single view is built with ``make build/nie/handoff/FILE``. The figures in these notes come
from signoff_7, a build of the RTL of release 1.1 (the README names the release's own run).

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
     - the final database, without taps and fillers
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

Release 1.2 is built by the ECO on the routed database of 1.1 (``make eco``), and ``make eco-views`` builds its views into
``build/nie_eco1/handoff`` by the same rules. Against the views of 1.1, the LEF and both SDCs are unchanged byte for byte.
The GDS, the netlist (144 cells more) and both SPEFs change, and so do both timing models, whose figures move by fractions
of a picosecond (the largest input slew of their tables, for one, from 316.426 to 316.421 ps). The model check gives 0.42 ps
at most on the views of either release. The figures in these notes are those of 1.1 and hold for 1.2 except where this
section says otherwise.

Timing models
-------------

Each model was written in a session that loaded its corner alone (SS for ``nie_top_slow.lib``, FF for ``nie_top_fast.lib``)
with the final database, its extracted parasitics and the functional constraints without ``set_driving_cell``. No input
transition was set, so the models were characterized at 0 ps on every input, the clocks included, and at the 5 fF output
load of the constraints. Their tables reach beyond that point, as follows:

.. list-table::
   :header-rows: 1

   * - arcs
     - axis
     - points
   * - setup and hold
     - clock transition
     - 0, 5, 10, 20, 40, 80, 160 and about 316 ps
   * - setup and hold
     - data transition
     - 0, 5, 10, 20, 40, 80, 160 and about 320 ps (the port's maximum transition)
   * - clock to output
     - clock transition
     - 0, 40, 80, 160 and about 315 ps (SS); 0, 20, 40, 80, 160 and about 315 ps (FF)
   * - clock to output
     - load
     - the pin's own wire capacitance (0.06 to 1.54 fF), then points from 2.88 to 184.32 fF

Read the load axis at the top's load plus the pin's own capacitance, which the timing tools add by themselves. The models
must be used with propagated clocks at the top, because their clock-to-output arcs contain the block's clock tree.

The setup and hold values contain the block's on-chip-variation derates (0.95 and 1.05, and 0.90 and 1.10 on the memories)
but no clock uncertainty, which the top adds in its own constraints. The clock-to-output arcs contain no derate: the top must
derate the instance's cell delays as it does its own cells (``set_timing_derate -early 0.95 -late 1.05 -cell_delay``), which
brings them to the block's own derated times within 1 ps. Without it the late outputs read about 5% early and the early
outputs about 5% late, which is optimistic for both setup and hold.

``make model-check`` compares the models with the block's own timing at SS and FF, in a session set up as the one that wrote
each model. At an input, the requirement of each path at the clock pin (data delay plus setup, less the capture clock's
arrival, and the hold counterpart) is taken from the routed block and compared with the model's setup and hold. At an output,
the block's clock-to-output time is compared with the model's arc at the same load. The ports are ``smp_valid``,
``smp_i[7]``, ``smp_subband[2]``, ``wgt_valid``, ``wgt_data[100]``, ``rdo_req_valid``, ``rdo_valid``, ``rdo_i[13]``,
``pt_in_valid``, ``pt_in_data[300]``, ``pt_out_valid``, ``pt_out_data[300]``, ``cfg_req``, ``cfg_wdata[9]``, ``cfg_ack`` and
``cfg_rdata[9]``, each at the writing point and again at 40 ps on every input. The tolerance is 1 ps. The two sides agree
exactly where both lie on points of the tables (the inputs), and reading the load axis between its points leaves up to
0.5 ps at the outputs. The smallest real fault seen, the pin's own wire left out of the load, moves an arc by 1.8 ps. All 256
comparisons were within 0.42 ps on the layout of signoff_7 (1.0: 0.51 ps, model_1 and signoff_6). The table gives, for each
port at 0 ps, the larger of the rise and fall values of setup, hold and the late arc, and the smaller of the early arc.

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
     - -64.73 / 136.79
     - -64.73 / 136.79
     - -53.61 / 98.20
     - -53.61 / 98.20
   * - ``rdo_req_valid``
     - setup / hold
     - -89.23 / 154.49
     - -89.23 / 154.49
     - -59.01 / 97.32
     - -59.01 / 97.32
   * - ``pt_in_data[300]``
     - setup / hold
     - -30.21 / 112.54
     - -30.21 / 112.54
     - -42.90 / 87.84
     - -42.90 / 87.84
   * - ``cfg_req``
     - setup / hold
     - 38.21 / 8.58
     - 38.21 / 8.58
     - 12.49 / 14.73
     - 12.49 / 14.73
   * - ``rdo_valid``
     - clock to output, max / min
     - 440.77 / 408.64
     - 440.45 / 408.69
     - 233.41 / 223.09
     - 233.23 / 223.09
   * - ``pt_out_data[300]``
     - clock to output, max / min
     - 359.93 / 341.04
     - 359.78 / 341.07
     - 198.49 / 190.09
     - 198.32 / 190.10
   * - ``cfg_ack``
     - clock to output, max / min
     - 277.27 / 250.27
     - 276.98 / 250.33
     - 136.42 / 127.69
     - 136.23 / 127.70

Setup and hold count from the edge at the block's clock pin, so the core_clk inputs need 79 to 155 ps of hold at the pin,
which the block's own clock insertion supplies when the top balances its registers to the block's register mean. The
full table is in ``build/nie/reports/model_check.txt``. The models leave out the constraints that name ``-through`` or
``-to`` (the two clocks' crossings and the resets' settling bounds), and no port has an arc from one clock to the other.

Read-back
---------

Before ``make views`` ends, each view is read back once, and a broken view stops the target
(``build/nie/reports/views_readback.txt``):

- the LEF and each timing model on a trial top that instantiates ``nie_top`` once, with the kit's LEFs and one corner's
  Liberty. LEF, model and netlist agree on 1,376 pins, and the setup check at ``smp_valid`` and the clock-to-output arc at
  ``rdo_valid`` are timed.
- the netlist linked against the kit's cells and the memories: 49,526 instances of 222 cells, all with LEF and Liberty.
- each SPEF on the linked netlist, with every driver that has a load annotated (431 drivers have no load and no wire: unused
  memory outputs and adder carries, two of them on no net).
- each SDC on the linked netlist with no object that matches nothing.
- the GDS in KLayout, whose only top cell is ``nie_top`` and whose die area equals the LEF's size within 1 nm.

Twenty ports have no arc in the models. ``cfg_addr[1:0]``, ``cfg_wdata[7]`` and ``cfg_wdata[31:16]`` are read by no logic
(the Alder-NIE interface, Registers), and ``scan_en`` is held at 0 in the functional mode that the models were written in.
