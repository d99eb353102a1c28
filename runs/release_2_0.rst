Release 2.0 at 625 ps
=====================

Release 2.0 is the 1.6 GHz grade, built in full from the RTL of 1.2 (the counter clear folded in) with core_clk at 625 ps, on
1.1's outline and pins, with spare cells placed before the clock tree. The flow's scripts and settings are those of 1.1
except for the period, the spares stage and the ECO stage's guard on the clock wires. It closed at 625 ps at the first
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
    Error: eco_bad.tcl, 93 the repair changed the wires of 1 clock nets: _11901_

The stage keeps the clock wires by refusing a result that changed them. It does not hold them during routing, because the
router moves neighbouring wires, clock trunks included, whatever their wire type or dont_touch. A round that needs to change
them would stop the build, and would then need the clock nets held as special wires in a scratch session from the DEF.
No round was needed at 625 ps, so that was not built.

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

Against 1.2
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 (signoff_11)
     - 2.0 (signoff_13)
   * - core_clk period
     - 678 ps
     - 625 ps
   * - setup slack, func, SS / TT / FF
     - 48.9 / 136.6 / 177.7 ps
     - 30.1 / 102.4 / 135.5 ps
   * - hold slack, func, SS / TT / FF
     - 22.3 / 12.5 / 6.8 ps
     - 20.0 / 10.9 / 7.0 ps
   * - setup and hold slack, shift at 10 ns
     - 6,663 and 6.8 ps
     - 6,652 and 7.0 ps
   * - power at TT, workload run
     - 97.27 mW
     - 101.68 mW (49.4 mW in the memories)
   * - static IR drop, VDD / VSS
     - 0.91% / 0.88%
     - 1.14% / 0.97%
   * - SLVT share
     - 7.1% of 49,650 final cells
     - 10.2% of 52,234 placed cells
   * - synthesized cells
     - 40,202 (the patched RTL alone)
     - 40,784 (sign-off's count; 40,804 in the flow's report)
   * - final cells, spares and taps included
     - 49,650
     - 50,126 placed cells in sign-off's count
   * - utilization
     - 67% (the flow's design area, 16,248 um2)
     - 67% (16,274 um2); 52.50% / 52.91% of the rows without and with the spares
   * - router markers, overflow
     - 0, 0
     - 0, 0
   * - DRC markers in rules that stock blocks break
     - 36,874
     - 37,047
   * - core_clk register mean at SS, skew
     - 245.0 ps, 15.5 ps
     - 232.5 ps, 24.1 ps
   * - memory clock lead at SS
     - 59.7 ps
     - 45.3 ps
   * - port register skew at SS
     - 9.5 ps
     - 15.9 ps (limit 31.25 ps)

Setup is 18.8 ps closer at SS and hold at FF 0.2 ps wider. The worst setup path is the pass-through input as in 1.2, with
30.1 ps where the plan's arithmetic on 1.2's chain gave -10.3 ps: synthesis and repair at 625 ps shortened the chain. The
clock tree's skew at SS rose from 15.5 to 24.1 ps and the memory lead fell from 59.7 to 45.3 ps, with hold into the memories
met by the repair after the tree.

Not checked
-----------

The memories have typical views only, so every figure that crosses them, power and drop included, is an estimate. The
spare cells were not exercised by a metal-only fix, and the spare flip-flops are in no scan chain (the specification,
section Spare cells). The ECO stage's guard was seen to fail only on a destroyed clock wire, not on one redrawn by the router.
