First routed layouts
====================

The clock-tree database of cts_1, with the memories' new trunk, was taken through global and detailed routing on M2 to M7.
Global routing ended without overflow from the first run, but detailed routing left markers that it could not close. Each
cause lay in the floorplan, and each was found from the router's markers and its note on where they sit. The figures are the
layout tool's, at the slow corner for setup and the fast corner for hold; the memories' views are typical only, so paths
that cross them are estimates.

Register-file pins
------------------

The first detailed route left 2,664 markers, 2,639 of them on M4 at four pin edges of lane 0's register files
(x = 38.4, 55.1, 70.1 and 86.8 um):

::

    Violations left: 1276 Metal Spacing on M4, 356 Lef58EolKeepOut on M4, 348 Lef58SpacingEndOfLine on M4, 297 Short on M4
    27 at ( 54.98 2.93 ) - ( 55.05 4.25 ): pins or wires hemmed in by obstructions or supply wires
    Corner Spacing  srcs: net:_09669_ net:VDD  bbox = (55.0320, 0.6480) - (55.0450, 0.6720) on Layer M4

A register file's pins are 24 nm squares on M4, 24 nm from the ends of the memory's own M4 supply bars. The edges with
markers were those that an M5 track crossed: the router dropped vias onto the pins, and their M4 pads reached the bars.
Moving each memory by under half a track, so that its pins lay midway between M5 tracks, left 304 markers. Back-to-back
memories then stood 8 nm apart and broke the M1 to M3 obstruction spacing, and a track just inside the edge still let
vias in (77 markers at x = 38.4 um after the fixes below). The memories now keep their places, and M5 is closed by an
obstruction over a strip along each pin edge, 0.1 um inside and 0.05 um outside, so the pins are entered along M4.

M6 over the memories
--------------------

The next markers were M6 shorts over the memories (122 of 304), where M6 is the only horizontal layer:

::

    Why: fewer wires over blocks (most over u_upd1.g_ram\[3\].u_ram.u_macro): move or turn them so that buses go round,
    widen the channels, or thin out the supply straps that cross them.

Two floorplan choices added to the horizontal demand there. The readout, register and scan pins spanned 30 um west and
25 um east of the centre line, under lane 0's and lane 1's memories, and the sample pins stood over a weight memory, so their
wires left the pins on M6 over the memories. The stacked vias from the M5 straps to the M8 straps had a column of 20 cuts
under each 1.6 um M8 strap, with an M6 pad 1.57 um tall that closed every M6 track under each M8 strap. The pins now stand
only in the gaps between memories, and each via stack holds four cuts.

A reduced M6 capacity in global routing was tried on the way (0.2 and 0.1). It moved the shorts, but global routing then
ended with 519 and 244 gcell edges over the reduced capacity, and the 0.1 run still left 27 markers, so no layer adjustment
is kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (gcell edges)
     - router markers
     - setup WNS (ps)
     - hold WNS (ps)
   * - route_1
     - clock tree with the memory trunk
     - 0
     - 2,664
     - 28.0
     - 7.8
   * - route_2
     - memories midway between M5 tracks
     - 0
     - 304
     - 29.7
     - 7.3
   * - route_3
     - pins in the gaps, M6 capacity 0.2
     - 519
     - 0
     - 18.1
     - 7.2
   * - route_4
     - pins in the gaps, no adjustment
     - 0
     - 227
     - 18.6
     - 7.9
   * - route_5
     - four-cut strap vias
     - 0
     - 77
     - 20.4
     - 7.6
   * - route_6
     - M5 closed along the pin edges, memories in their places
     - 0
     - 0
     - 26.9
     - 6.8

Slack is on global-route wires for route_1 to route_6. Global routing takes 20 to 40 s and detailed routing 26 to 35 s once
clean (about 100 s while markers remained).

Pipelined netlist
-----------------

The RTL then gained the pipelined projection lane and the registered update-lane enable: 39,465 cells and 10,075
flip-flops. On the old outline the starting utilization was 63.8%, over a point above 62%, so the outline was sized again by
``make outline`` to 197.694 x 123.660 um (61.95%).

The first whole sign-off run on this netlist (signoff_1, on the old outline) found three faults of the layout:

::

    fail connected/VSS: 223 pins and shapes are cut off: PHY_EDGE_ROW_271_east_west_Left_543/VSS, FILLER_271_1022/VSS ...
    fail opens: 1 of 53297 nets open: VSS (FILLER_271_2313/VSS on M1 at 124.956 73.710 um does not reach port VSS)
    error run: ... final.v:205830: ERROR: Cannot add cell `\memory_clock_lane0' because a signal with the same name was already created

The last row under each weight memory ended 26 nm short of the memory's halo, where the M5 straps stop, so its VSS rail got
no via. Rows now stop a row further from a memory above or below them, and the final stage stops on any supply pin that
``check_power_grid`` finds cut off. The memory clock buffers' output nets had the buffers' own names, which no Verilog
netlist allows, so every check that read the final netlist stopped and the memory clock nets had no parasitics; the nets now
end in ``_out``. An earlier timing run had found hold at ``scan_in[16]`` short by 10 ps in the shift mode, because the
functional constraints timed that port on core_clk, where its path to the cfg_clk chain is a crossing without hold. Both
scan ports of the cfg_clk chain now stand on cfg_clk in the functional constraints, so the layout repairs that hold.

Stage times
-----------

From a clean build, on 8 threads, for the frozen netlist on the new outline with the final power grid:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (GB)
   * - synthesis
     - 41
     - 0.7
   * - floorplan, grid, scan swap
     - 6
     - 0.4
   * - global placement, stitching, detailed placement
     - 35
     - 1.0
   * - repair on placement and global-route wires
     - 34
     - 1.2
   * - clock tree
     - 69
     - 1.4
   * - global route and repair
     - 28
     - 1.4
   * - detailed route
     - 35
     - 1.6
   * - routed repair
     - 10
     - 1.2
   * - fillers, extraction, stream
     - 19
     - 0.8
   * - final netlist and views
     - 63
     - 0.8

The whole flow takes about six minutes, far inside the 40 minutes that CI allows. A whole sign-off run takes 32 minutes.

Routed repair
-------------

The routed repair found nothing to repair on these layouts, so its round was tried once on a copy of the last routed
database with the hold margin raised from 3 to 9 ps. It added 688 hold buffers on 15 endpoints, routed them again without
markers and extracted again, in 31 s:

::

    routed, slow setup 32.5 ps (TNS 0.0), hold 21.9 ps (TNS 0.0), fast setup 168.1 ps (TNS 0.0), hold 6.3 ps (TNS 0.0)
    round 1, slow setup 32.5 ps (TNS 0.0), hold 29.5 ps (TNS 0.0), fast setup 168.1 ps (TNS 0.0), hold 9.2 ps (TNS 0.0)
