Release 2.0 at 625 ps
=====================

Release 2.0 is the 1.6 GHz grade, built in full from the RTL of 1.2 (the counter clear folded in) with core_clk at 625 ps, on
1.1's outline and pins, with spare cells placed before the clock tree. The flow's scripts and settings are those of 1.1
except for the period, the spares stage and the ECO stage's hold and check of the clock wires. It closed at 625 ps at the first
attempt, without an RTL change and without a repair round in the ECO stage.

First layout at 625 ps
----------------------

layout_20a is the first build at 625 ps with the spares, from a clean build folder with the content of commit a932774
(1 minute 39 seconds from the RTL to the stream and the extraction, eight threads). Synthesis gave 40,804 cells (14,366 um2 with the memories),
against 40,202 for 1.2's RTL at 678 ps. Placed timing met 625 ps, so the RTL stays as it is:

::

    max_delay/setup group core_clk        (placed, after repair)
    u_upd0.u_mul_qi.sum[11]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  575.27  522.97   52.30 (MET)

    routed, slow setup 26.2 ps (TNS 0.0), hold 19.9 ps (TNS 0.0), fast setup 136.2 ps (TNS 0.0), hold 7.0 ps (TNS 0.0)
    rounds 0
    clock nets with unchanged wires 445
    router_drc 0

The update lane's multiplier, which the plan expected to be short at 625 ps, is the worst placed path with 52.3 ps, and the
broadcast keeps 55.8 ps on the routed layout (``make networks``). Global route had no overflow. The ECO stage found no
endpoint under its margins (5 ps setup, 3 ps hold on extracted wires), so it ran no round and left every wire as routed.

The spares stage placed 44 clusters of 12 cells on a 13 x 6 grid (pitch 12.90 x 15.61 um):

::

    spare cells: 1.14% of 46457 design cells (taps excluded)
    spare area: 60.30 um2
    utilization without spares: 52.50%
    utilization with spares: 52.91%

Clock wires in the ECO stage
----------------------------

In 1.2 the router redrew pieces of three clock nets during the ECO (runs/eco.rst). The ECO stage now reads the wire of each
clock net as a sequence of shapes before its repair rounds and again after them, and stops if any differ. A copy of the
stage that destroyed the wire of one clock net after the first reading, run on layout_20a's routed database, stopped as it
should:

::

    bad input: the wire of _11901_ is destroyed
    the repair changed the wires of 1 clock nets: _11901_

A probe on layout_20b's routed database then forced one round with a 40 ps setup margin, in a copy of the stage outside the
project (eco_probe_1). The repair closed to 34.8 ps at SS, and the router redrew the wires of four clock leaf nets beside
the touched cells, so the guard stopped it:

::

    round 1, slow setup 34.8 ps (TNS 0.0), hold 20.8 ps (TNS 0.0), fast setup 140.2 ps (TNS 0.0), hold 7.1 ps (TNS 0.0)
    the repair changed the wires of 4 clock nets: clknet_leaf_16_core_clk clknet_leaf_25_core_clk clknet_leaf_26_core_clk clknet_leaf_27_core_clk

The router moves wires near a change whatever their wire type or dont_touch, so the stage now holds the clock nets during a
round. Each clock net's wire is detached and kept, its shapes stand as routing obstructions (wider by the extra spacing of
its non-default rule), the net is marked special so that the router leaves it alone, and its cells are fixed and
dont_touch. After the round the obstructions go and the wires are attached again. The first try left 14 router markers at
the two clock ports, where the obstructions met the ports' own pins and the root rule's widening reached a neighbouring
pin. Shapes within 0.2 um of a clock port's own pin on its layer now get no obstruction, and shapes within a micron of it
are not widened:

::

    first try:   router markers 14 (Short 4, Lef58EolKeepOut 6, Lef58SpacingEndOfLine 1, Metal Spacing 3), all at core_clk and cfg_clk pins
    pins spared: router markers 4, all at the core_clk pin
    0.2 um:      router markers 0

eco_probe_2 built the whole flow in a scratch clone with the setup margin at 40 ps, so that the stage ran both of its
rounds, and ran the layout's part of sign-off on the result:

::

    rounds 2
    clock nets with unchanged wires 445
    router_drc 0
    final, slow setup 35.9 ps (TNS 0.0), hold 20.8 ps (TNS 0.0), fast setup 139.0 ps (TNS 0.0), hold 7.1 ps (TNS 0.0)
    SIGNOFF PARTIAL nie (not signed off): 11 passed; not run: lock, design, bench, ...
    (placement, routing, drc, lvs, slack, electrical, parasitics, clocks, grid, equiv, structure)

On the release layout no round was needed, so the stage passes the routed database on unchanged.

First whole sign-off
--------------------

signoff_13 ran the whole sign-off on layout_20a's database at commit a932774, before the period goal was added. Every
check passed but the record, which still held 1.1's and 1.2's figures:

::

    PASS  slack        36 of 36 items passed
          pass setup/func/SS: 0.030064 ns (at least 0), pt_in_data[286] to u_pass.west_data_q[286]$_DFF_P_/D
          pass hold/func/FF: 0.007003 ns (at least 0), u_upd0.u_mul_qi.carry[13]$_DFF_P_/QN to u_upd0.operand_row_q[16]$_DFF_P_/SI
    PASS  structure    7 of 7 items passed
    PASS  power        4 of 4 items passed
          pass total: 101.7 mW on the run test=workload, mode func, corner TT
          pass period/core_clk: the workload test=workload runs core_clk at 0.626 ns, and the mode func signs it off at 0.625 ns
    PASS  goals        3 of 3 items passed
    FAIL  record       12 of 16 items passed
          fail excepted_endpoints: 844, recorded as 332 (within 0.02)
          fail period_ns: 0.625, recorded as 0.678 (within 0.0136)
          fail power_mw: 101.68, recorded as 97.264 (within 1.95)
          fail setup_slack_ns: 0.030064, recorded as 0.048951 (within 0.0125)
    SIGNOFF FAIL nie (not signed off): 28 passed; failed: record

The four differences are those of the grade. The period and the setup slack follow from 625 ps, the power from the faster
clock, and the 844 excepted endpoints are those of 1.2's ECO configuration, whose record held 844 too: the counter clear
brings 512 more endpoints under the crossing bound. The structure check needed no entry for the spare cells.

The project's own checks passed on the same database: the floorplan check (every pin, chain and keep-out as in 1.1, 528
spare cells, SLVT 10.2% of the placed cells), the flow's gate, scan shift through all 17 chains (11,461 bits), the four-state
reset check, equivalence of the final netlist with the RTL (9 s), the network report, the bus tracks (29%), the clock tree at
SS, TT and FF, the views with their read-back, the model check (largest difference 0.55 ps) and the memory clock gate check
on five bench runs.

Spare flip-flops in the chains
------------------------------

The review of the plan (the design review, S-01 to S-09) found that the spare flip-flops stood outside the chains, against
full scan, and that the floorplan check exempted them by name. The spares stage now inserts each spare flip-flop into a
core_clk chain ahead of the nearest register of a chain that is short of its share, and the check's exemption is gone.
layout_20b is that build (the flow of commit eb687fa, 1 minute 2 seconds from the spares stage on):

::

    pass  every scan flip-flop in a chain (10275 of 10275)
    pass  16 core_clk chains balanced within one flip-flop (636/636/.../636), cfg_clk chain 99
    SCAN PASS: 17 chains, longest 636, 11485 bits compared
    routed, slow setup 31.8 ps (TNS 0.0), hold 20.3 ps (TNS 0.0), fast setup 138.9 ps (TNS 0.0), hold 6.0 ps (TNS 0.0)

    distance from a design cell to the nearest cluster's flip-flop, at most:
      inside the edge strips     16.7 um
      in the edge strips         39.1 um
      pass-through registers     36.1 um

The new clock report rows answer S-01: the pass-through's first stage stands 3.9 ps before the register mean at SS and
1.9 ps after it at FF.

::

    SS     core_clk  pass-in      512    224.5    228.1    230.8      6.3      3.9
    FF     core_clk  pass-in      512    132.1    134.6    136.8      4.7     -1.9

signoff_14 ran the whole sign-off on layout_20b's database at commit d459510, with the period goal. Every check passed but
the record, as in signoff_13:

::

    pass setup/func/SS: 0.035703 ns (at least 0), pt_in_data[256] to u_pass.west_data_q[256]$_DFF_P_/D
    pass hold/func/FF: 0.006152 ns (at least 0), g_proj[3].u_proj.bcast_sample_q[5]$_DFFE_PP_/QN to g_proj[3].u_proj.bcast_weight_q[13]$_DFF_P_/SI
    pass period_core_clk_ns: 0.625 (at most 0.625)
    pass drop/VDD: 1.1303 % (at most 2), 7.91 mV at memory_clock_lane1 (140.886, 47.52)
    SIGNOFF FAIL nie (not signed off): 28 passed; failed: record

The own checks passed again on layout_20b, the footprint among them.

Footprint
---------

1.1's abstract was rebuilt from a clean checkout of 538aada (``make build/nie/handoff/nie_top.lef``) and compared with
layout_20a's by ``make footprint``:

::

    pass  size 197.694 x 123.66 um (reference 197.694 x 123.66)
    pass  1378 pins, same names (missing [], added [])
    pass  1378 of 1378 pins with the same layers and shapes (differ: [])
    pass  north edge: 166 pins in the reference's order
    pass  south edge: 184 pins in the reference's order
    pass  west edge: 513 pins in the reference's order
    pass  east edge: 513 pins in the reference's order
    footprint: equal

The two LEF files are equal byte for byte. With one south pin moved onto its neighbour's place, the check failed on that pin
and on the south edge's order.

Record
------

signoff_15 renewed the record on layout_20b's database at commit d459510 (``signoff run signoff/nie.toml --record``):

::

    SIGNOFF PASS nie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal signoff_14's (setup 35.7 ps, hold 6.2 ps, 101.62 mW, 844 excepted endpoints, period 0.625 ns). The rows of
1.2's ECO configuration were taken out of runs/signoff.csv, since main no longer has that configuration.

Release
-------

signoff_16 is the release run: ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit 9e77492 with an empty
build folder, beside the lock, in 14 minutes 44 seconds. It rebuilt the design from the RTL, signed it off with the release
bars and the record compared, and ran every own check:

::

    PASS  goals        4 of 4 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    floorplan check: all passed
    XPROP PASS: 539 cycles, no unknown control output
    SCAN PASS: 17 chains, longest 636, 11485 bits compared
    Verdict: EQUIVALENT (exit 0)
    largest share of one memory's M6 tracks taken by the pass-through bus: 29% (at most 50%)
    MODEL CHECK PASS
    core_reset: GATE PASS 50787 cycles of 20 memories, clock enable equal to the access in each

Its final DEF, LEF and slow timing model are the same files as layout_20b's, and its figures equal signoff_14's.

The ECO stage then learned to hold the clock nets (above), and the flow check to state the utilization with and without
the spare cells, so the release run was made again at commit 4bc3e85 as signoff_17, in 15 minutes 36 seconds:

::

    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    floorplan check: all passed
    SCAN PASS: 17 chains, longest 636, 11485 bits compared
    note     utilization 55.25% of the rows with the spare cells, 54.84% without them
    MODEL CHECK PASS

Its final DEF is again the same file as layout_20b's, since the ECO stage ran no round, and its LEF the same as 1.1's.

Against 1.2
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (signoff_11)
     - 2.0 (signoff_14, layout_20b)
   * - core_clk period
     - 678 ps
     - 625 ps
   * - setup slack, func, SS / TT / FF
     - 48.9 / 136.6 / 177.7 ps
     - 35.7 / 105.7 / 137.8 ps
   * - hold slack, func, SS / TT / FF
     - 22.3 / 12.5 / 6.8 ps
     - 20.2 / 11.9 / 6.2 ps
   * - setup and hold slack, shift at 10 ns
     - 6,663 and 6.8 ps
     - 6,663 and 6.2 ps
   * - power at TT, workload run
     - 97.27 mW
     - 101.62 mW (49.4 mW in the memories)
   * - static IR drop, VDD / VSS
     - 0.91% / 0.88%
     - 1.13% / 0.95%
   * - SLVT share
     - 7.1% of 49,650 final cells
     - 10.2% of 52,234 placed cells
   * - synthesized cells
     - 40,202 (the patched RTL alone)
     - 40,784 (sign-off's count; 40,804 in the flow's report)
   * - final cells, spares and taps included
     - 49,650
     - 49,933 placed cells in sign-off's count
   * - utilization
     - 67% (the flow's design area, 16,248 um2)
     - 67% (16,290 um2); 52.50% / 52.91% of the rows placed and 54.84% / 55.25% routed, without and with the spares
   * - router markers, overflow
     - 0, 0
     - 0, 0
   * - DRC markers in rules that stock blocks break
     - 36,874
     - 36,960
   * - core_clk register mean at SS, skew
     - 245.0 ps, 15.5 ps
     - 231.9 ps, 22.5 ps
   * - memory clock lead at SS
     - 59.7 ps
     - 45.2 ps
   * - port register skew at SS
     - 9.5 ps
     - 13.2 ps (limit 31.25 ps)

Setup is 13.2 ps closer at SS and hold at FF 0.6 ps narrower. The worst setup path is the pass-through input as in 1.2,
with 35.7 ps where the plan's arithmetic on 1.2's chain gave -10.3 ps: the repair at 625 ps built the chain from an input
buffer and two BUFx4 hold buffers (122.8 ps at SS, against 141 ps and four buffers in 1.2), with the register's clock near
the mean at both corners. The clock tree's skew at SS rose from 15.5 to 22.5 ps and the memory lead fell from 59.7 to
45.2 ps, with hold into the memories met by the repair after the tree.

Not checked
-----------

The memories have typical views only, so every figure that crosses them, power and drop included, is an estimate. The
spare cells were not exercised by a metal-only fix. The ECO stage's holding of the clock nets was tried only in the
two forced rounds of eco_probe_2, whose bench, power and drop were not run. The rise of the drop beyond the frequency's share (1.13% against 0.99% scaled from 1.2)
was not traced to a cell.
