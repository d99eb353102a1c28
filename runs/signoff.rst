Sign-off of the routed block
============================

The routed layout of the frozen RTL (fd3baea, 39,465 cells, 10,075 flip-flops) on the 197.694 x 123.660 um outline passed
the whole sign-off run, in both modes at the slow, typical and fast corners, after three whole runs and two runs of the drop
alone. Figures that cross the memories rest on their typical-only views and are estimates, and so are power and drop, which
take the memories' power from their Liberty and the specification's 1.5 and 3 mW.

First whole run
---------------

signoff_1 ran on the first routed layout of the pipelined netlist, still on the old outline:

::

    ERROR rtl  ... final.v:205830: ERROR: Cannot add cell `\memory_clock_lane0' because a signal with the same name was already created
    FAIL  grid   fail connected/VSS: 223 pins and shapes are cut off: PHY_EDGE_ROW_271_east_west_Left_543/VSS ...
    FAIL  lvs    fail opens: 1 of 53297 nets open: VSS (FILLER_271_2313/VSS on M1 at 124.956 73.710 um does not reach port VSS)
    FAIL  parasitics  fail SS: 26 of 52864 loaded nets have no or partial parasitics: memory_clock_lane0, memory_clock_lane1 ...

The memory clock buffers' output nets bore the buffers' own names, so the final netlist could not be read, which stopped
rtl, structure, crossings, equiv, gatesim, power and ir, and left those nets without parasitics. The nets now end in
``_out``. The last row under each weight memory ended 26 nm short of its halo, where the M5 straps stop, so its VSS rail had
no via; rows now stop a row further from a memory above or below them, and the final stage checks both supplies. Slack,
routing, DRC, clocks and the constraint checks passed. The utilization of the pipelined netlist, 63.8%, also moved the
outline to 197.694 x 123.660 um.

Second whole run
----------------

signoff_2 ran on the new outline:

::

    FAIL  crossings  fail unlisted/func: 716 crossings with no [[crossing]] entry: u_cfg_rst_sync.sync_q (cfg_clk) to
          scan_out[16] (core_clk), u_regs.ack_level_q (core_clk) to u_regs.u_ack_sync.meta_q (cfg_clk) ...
    FAIL  ir     fail drop/VDD: 4.0831 % (at most 2), 28.6 mV at u_upd0.g_ram[1].u_ram.u_macro (42.54, 17.232)
                 fail drop/VSS: 3.07 % (at most 2), 21.5 mV at u_upd0.g_ram[1].u_ram.u_macro (42.54, 16.848)

The register port's crossings had no entries, since no earlier run had read a final netlist. Its request and acknowledge
levels are now listed as synchronizers and its held address, write flag, write data and read data as qualified crossings,
as the specification describes them. The cfg_clk chain's scan ports stood on core_clk in the functional constraints and now
stand on cfg_clk. The exceptions check of this run also failed, because the functional constraints were edited while it ran
and its line numbers no longer matched; it passed on the next run.

The drop was set by power. The workload puts the block at 235 mW, 186 mW of it in the memories, whose Liberty charges their
clock pins on every edge: a register file draws about 9.5 mW where the grid had been sized for 1.5 mW. Each stack of vias from
M5 to M8 over a register file carried 2.3 mA through 7 ohm, and the M8 straps ran up to 14 um to the nearest M9 strap. The M9,
M8 and memory M5 pitches were halved (10.8, 5.4 and 1.44 um):

::

    fail drop/VDD: 2.0197 % (at most 2), 14.1 mV at g_proj[4].u_proj.acc0_q_q[15]$_DFFE_PP_ (25.191, 66.96)

The worst point had moved to the end of a row beside a register file's halo, where the core's straps stop and the rail runs
5.4 um to the next one, with the memory's clock buffer at its end. The core's M5 pitch was halved too (2.7 um), which met the
limit on both rails.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - signoff_1
     - signoff_2
     - signoff_3
   * - verdict
     - FAIL (11 checks)
     - FAIL (crossings, ir, exceptions)
     - PASS
   * - setup, func SS / TT / FF (ps)
     - 37.1 / not read / not read
     - 30.7 / not read / not read
     - 52.4 / 148.8 / 184.2
   * - hold, func SS / TT / FF (ps)
     - 6.7 at worst
     - 5.3 at worst
     - 16.6 / 11.7 / 6.3
   * - hold, shift SS / TT / FF (ps)
     - 
     - 
     - 16.6 / 11.7 / 6.3
   * - port skew, core_clk (ps, at most 33.9)
     - passed
     - passed
     - 7.4 / 7.4 / 7.6
   * - clock slew at TT (ps, at most 60)
     - passed
     - passed
     - 36.4
   * - router and deck markers
     - 0
     - 0
     - 0 (37,711 in the rules that stock blocks break)
   * - IR drop VDD / VSS
     - not run
     - 4.08% / 3.07%
     - 0.87% / 0.86%
   * - power at TT
     - not run
     - 235.5 mW
     - 234.8 mW

Setup in the shift mode has 6.7 ns to spare at every corner. The whole run takes 32 to 35 minutes. The run of signoff_3 was
made with ``--record``, so ``runs/signoff.csv`` holds its figures and the record check compares later runs against them.

make signoff from a clean checkout
----------------------------------

signoff_4 ran ``make signoff`` in a fresh clone of commit 4d0dc4f, beside the locked limits, so the lock was compared too. It
rebuilt every stage to GDS and the views, and the whole run ended in the same figures as signoff_3, which the record check
confirmed:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed on that layout: the floorplan check, the four-state reset check, the scan shift through all 17 chains
(longest 624), the flow gate, the equivalence proof (17 s), the bus tracks (30% at most) and the network report. The command
took 38 minutes on 8 threads.

Release candidate
-----------------

signoff_5 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 2eb6f70, beside the renewed locked limits
(80,000 planned cells, and the die area held to the frozen outline as a goal), with the command's release bars, under which
nothing may be open. It rebuilt every stage to GDS and the views, read every view back, and ended in the figures of signoff_4,
which the record check confirmed. The final DEF and every view but the GDS (whose header carries the time it was written)
are byte for byte those of the earlier build.

::

    PASS  size         2 of 2 items passed, 87 s        39446 cells (at most 1.2e+05), buffers and ties aside; 80000 planned
    PASS  mutants      2 of 2 items passed, 355 s       30 of 30 caught; control 20 of 20 caught
    PASS  goals        2 of 2 items passed, 0 s         bench_tone_cycles 103.94 (at most 128); die_area_um2 24447 (at most 24447)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant that inverts a register file's write clock, which survived in signoff_4, is now caught by the memory model's
check on shared clock edges. Every own check passed on the layout:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - all passed
   * - four-state reset, final netlist
     - 401 cycles, no unknown control output
   * - scan shift
     - 17 chains, longest 624, 11,277 bits compared
   * - networks of requirement 8
     - stall 116.6 ps worst setup slack, fanout 17; broadcast 45.2 ps, fanout 343 (unchanged, the layout did not move)
   * - flow gate
     - setup 45.2 ps on extracted wires, hold 6.3 ps, overflow 0, router markers 0
   * - equivalence, final netlist against the RTL
     - equivalent, 18 s
   * - pass-through bus over a memory
     - 30% of the M6 tracks at most
   * - view read-back
     - pass (LEF and both models on a trial top, netlist, both SPEFs, both SDCs, GDS)
   * - clock tree
     - core_clk register mean 245.5 / 179.0 / 141.1 ps at SS / TT / FF, memory lead 71.6 / 48.1 / 34.7 ps
   * - timing models against the block
     - 256 comparisons, largest difference 0.51 ps (tolerance 1 ps)

The command took 33 minutes on 8 threads.

Release 1.0
-----------

The integration notes and the records of signoff_5 were written after its commit, so the release was built once more from
a clean checkout of commit d9065bf, which holds them, with the same command. signoff_6 ended in SIGNOFF PASS under the
release bars with the figures of signoff_5, the same final DEF and the same views (the GDS's time stamp aside), and every own
check passed with the results in the table above. It took 30 minutes.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    256 comparisons, tolerance 1.00 ps, largest difference 0.51 ps
    MODEL CHECK PASS

Memory clock gates (signoff_7)
------------------------------

The RTL of 1.1 (commit 167ba2a) gates each memory's clock by its accesses (runs/power.rst). The layout was rebuilt from
synthesis on the frozen outline with the flow of commit 5699088, in about 5 minutes on 8 threads to GDS and views. The
sign-off run on it (commit 52e3a0a, whose later changes touch no flow input) passed every check and all three goals, in
25 minutes. It failed only the record, which holds 1.0's power and cell count. Both moves are the intended result, and the
release run renews the record with ``--record``.

::

    PASS  slack        36 of 36 items passed, 315 s
    PASS  clocks       16 of 16 items passed, 1521 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       14 of 16 items passed, 0 s
            fail power_mw: 97.264, recorded as 234.77 (within 4.7)
            fail synth_cells: 40455, recorded as 39465 (within 789)
    SIGNOFF FAIL nie (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, run one by one on the same build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan
     - all passed; chains 633 and 634 long, cfg_clk chain 99; SLVT 6.5% of 51,492 placed cells
   * - four-state reset, final netlist
     - 401 cycles, no unknown control output
   * - scan shift
     - 17 chains, longest 634, 11,461 bits compared
   * - networks of requirement 8 and the memory clock enables
     - stall 149.7 ps worst setup slack, fanout 12; broadcast 50.0 ps, fanout 343; 113.8 ps into an enable register, 158.8 ps
       at a gate's enable
   * - flow gate
     - setup 42.7 ps on extracted wires, hold 7.0 ps, overflow 0, router markers 0
   * - equivalence, final netlist against the RTL
     - equivalent, 26 s
   * - pass-through bus over a memory
     - 29% of the M6 tracks at most
   * - view read-back
     - pass, once two full adders' open carry pins were counted as drivers on no net (the check had reported them as
       problem lines)
   * - clock tree
     - core_clk register mean 244.9 / 178.6 / 140.6 ps at SS / TT / FF, memory lead 59.6 / 40.6 / 28.7 ps
   * - timing models against the block
     - 256 comparisons, largest difference 0.42 ps (tolerance 1 ps)
   * - memory clock enables (``make gate-check``)
     - equal to the access in every cycle of five bench runs

Release 1.1
-----------

The command refuses ``--release`` and ``--record`` in one run, so the record was renewed first. signoff_8 ran ``signoff run
--record`` on a clean build of commit 8eb5f45 beside the lock and ended in SIGNOFF PASS with the record written, and its
``runs/signoff.csv`` was committed as 538aada. signoff_9 then ran ``make signoff SIGNOFF_ARGS=--release`` in a clean checkout
of 538aada beside the lock. It ended in SIGNOFF PASS under the release bars with all three goals met and the record compared,
and every own check passed. Its final DEF and its LEF, netlist, timing models, SPEF and SDC views are byte for byte those of
signoff_7, so the figures of signoff_7 stand for the release. It took 33 minutes.

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    256 comparisons, tolerance 1.00 ps, largest difference 0.42 ps
    MODEL CHECK PASS
    workload: GATE PASS 38987 cycles of 20 memories, clock enable equal to the access in each

Release 1.0 was rebuilt the same way (signoff_10): ``make signoff`` in a clean checkout of d9065bf, beside today's lock,
ended in SIGNOFF PASS with 29 checks passed and the record compared with 1.0's, and every own check of that commit passed.

Release 1.2
-----------

Release 1.2 is the counter clear ECO on the routed database of 1.1 (runs/eco.rst), signed off by ``signoff/nie_eco1.toml``.
Its record was renewed first: signoff_11 ran ``signoff run signoff/nie_eco1.toml --record`` on the ECO's database beside the
lock and ended in SIGNOFF PASS with the record written, committed as 0022f1e. signoff_12 then ran ``make signoff
SIGNOFF_ARGS=--release`` in a clean checkout of 0022f1e beside the lock. It rebuilt 1.1's database from synthesis, ran the
ECO on it, and signed off both. Both ended in SIGNOFF PASS under the release bars with every goal met and the records
compared, and every own check passed on both databases. The final DEFs and the LEF, netlist, timing models, SPEF and SDC
views of both are byte for byte those of the working builds on which signoff_7 and signoff_11 ran, and the GDS differs only
in its time stamp. It took 61 minutes.

::

    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       6 of 6 items passed, 425 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS nie_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    XPROP PASS: 539 cycles, no unknown control output
    clear     128 counter bits, largest fanout 16 (counter_clear_n_noset)
