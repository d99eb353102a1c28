Counter clear ECO of release 1.2
================================

Release 1.2 adds ``COUNTER_CLEAR`` to the routed database of release 1.1 (``build/nie/final.odb`` as make rebuilds it from
commit 538aada's RTL and scripts). The ECO is ``eco/edit.tcl``, ``eco/route.tcl`` and ``eco/final.tcl``, run by ``make
eco`` into ``build/nie_eco1``. The specification's section Counter clear gives the logic, and the plan estimated 144 cells
added and about 300 nets rerouted before the first run. Every figure below rests on the memories' typical-only views where
a path or a supply crosses them, as for 1.1.

The scripts, patches and sign-off configuration named here stand at commit 0022f1e. Main no longer holds them: from
release 2.0 on, the counter clear is part of the RTL and the flow builds it from there.

First trial: RVT cells
----------------------

The first edit used RVT cells (AND4x1, NOR3x1, NOR2x1, AND3x1, a BUFx4 driver, an INVx2 for each counter and AND2x2 at the
bits). It routed with no marker and no antenna violation, and timing on its extracted wires put the clear's path from the
held address at 32.7 ps of setup slack at SS, below the 42.7 ps worst path of the 1.1 database:

.. code-block:: text

   u_regs.held_addr_q[5]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_SL)   102.1  102.1
   counter_clear_decode_0/Y (AND4x1_ASAP7_75t_R)               120.8  222.9
   counter_clear_decode_5/Y (AND3x1_ASAP7_75t_R)               110.3  333.2
   counter_clear_decode_6/Y (AND4x1_ASAP7_75t_R)                69.7  402.8
   counter_clear_driver/Y (BUFx4_ASAP7_75t_R)                   70.9  473.7
   counter_clear_inverter_short/Y (INVx2_ASAP7_75t_R)           97.9  571.6
   counter_clear_gate_short_2/Y (AND2x2_ASAP7_75t_R)            54.4  626.0
   max_delay 678.0, library setup 19.3, slack 32.7 (MET)

The x1 decode gates drive wires of 10 to 20 um, and each INVx2 drives sixteen gates and the wire around its counter. The
counters' own worst path (the median tracker's outlier count) also fell from 74.7 to 45.7 ps, 29 ps for the RVT AND2. The
cells were made LVT, the driver a BUFx6f and each counter's inverter an INVx3. Sized so, the clear's path has 188.3 ps and
the counters' own worst 55.2 ps, and the worst path of the block is again the 1.1 path at 42.7 ps (the flow's extraction).

Second trial: overflow by the register block
--------------------------------------------

The decode stood at the centre of the registers that it reads, by the south edge among the register port's wires, and the
incremental global route ended with six gcell edges over capacity by one track:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_09522_ net:counter_clear_address
     comment: capacity:1 usage:2 congestion:1
     bbox = (123.6900, 7.9800) - (124.2600, 8.5500) on Layer -

The edit stage stops on overflow, as the flow's global route does. The decode is now placed above its inputs but no lower
than 1 um north of the edge strip (16 um from the south edge), and the route ends with no overflow.

ECO run
-------

``make eco`` on the sized cells: 144 cells in the sites of 441 fillers, 290 nets touched by the edit, no overflow, no router
marker, no antenna violation, and the flow's extraction at 42.7 ps setup and 22.7 ps hold at SS and 175.3 and 7.0 ps at FF,
as on 1.1. The sign-off checks ran in three parts on that database, each with its own output folder:

- eco-frozen: ``frozen`` alone. With the removed fillers listed under ``except``, it failed on "frozen.except names that
  match no change: FILLER_*", because the comparison does not count fillers (review finding E-02). The entry was removed.
- eco-layout1: every logic, layout and timing check but the goals. All passed, and antenna had nothing to judge. The DRC
  deck ran on 52 of the die's 260 windows, and every one of the 144 new cells lies in one of them (read from the windows'
  GDS).
- eco-function: lock, design, bench (all twelve runs), coverage, mutants and gate simulation on the patched copy. All passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   figures: cells_added=144 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=468
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
           pass registers: 10251 of 10251 registers' next states proved equal to the RTL
   PASS  slack        36 of 36 items passed
   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The router rerouted 468 nets against the plan's 300: the 290 that the edit touched and 178 neighbours that it moved to
make room at the new cells' pins. The goal of at most 600 is met.

The project's own checks on the ECO's database passed: four-state reset with a clear and a counter read (539 cycles),
scan shift through all 17 chains, the flow's gate, equivalence against the patched RTL, bus tracks (29%), clock tree, model
check (0.42 ps), gate check (five runs) and the network report. The four-state check's new read-back was seen to fail on a
netlist with one AND2's first input moved to the clear ("read of NOSET_TONES after a counter clear returned 00000001").
The equivalence proof of the ECO's netlist against the unpatched RTL of 1.1 did not pass (undecided after its 600 s
budget, exit 2).

``doc/eco.png`` (``make eco-picture``) shows the ECO's cells in red: the decode and its driver north of the register
block by the south edge, and the inverters and gates among the counters' flip-flops (green) east of the centre.

The router redrew short pieces of three clock nets beside the new cells, which the frozen check, reading the tree's cells,
places and sinks, does not count: a 20 um M6 segment of each of ``clknet_0_cfg_clk``, ``clknet_leaf_45_core_clk`` and
``clknet_0__11897_`` now detours around a new via, and 1.35 um of the cfg_clk root lost its double spacing as a taper. The
cfg_clk registers' skew rose from 2.1 to 2.6 ps at SS, and the register means moved by 0.2 ps at most (``make clock-tree``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (signoff_7)
     - 1.2 ECO (eco-layout1)
   * - cells added, removed, resized, moved
     - 
     - 144, 0, 0, 0 (441 fillers gave their sites)
   * - nets rerouted
     - 
     - 468 (plan 300, goal 600)
   * - setup slack func SS / TT / FF
     - 49.0 / 138.3 / 178.4 ps
     - 48.9 / 136.6 / 177.7 ps
   * - hold slack func SS / TT / FF
     - 22.3 / 12.5 / 6.8 ps
     - 22.3 / 12.5 / 6.8 ps
   * - clear network at SS (own report)
     - 
     - 210.0 ps from core_clk, 175.6 ps from cfg_clk, 128 bits, largest fanout 16
   * - power at TT, workload
     - 97.26 mW
     - 97.27 mW
   * - static drop VDD / VSS
     - 0.91 / 0.88%
     - 0.91 / 0.88%
   * - router markers, overflow, antenna violations
     - 0, 0, 0
     - 0, 0, 0
   * - final netlist
     - 49,506 cells
     - 49,650 cells

Nothing failed in the last runs. The memory figures are estimates from typical-only views, as in 1.1.

Not checked
-----------

- The bench checks the clear's edge exactly against the six port-decided counters. ``OUTLIER_TONES`` and ``UPDATE_TONES``
  count at an edge that the interface does not give, so a tone decided in the 1,000 cycles before a clear may fall on either
  side of it in the bench, and the next quiet read fixes the count.
- No run holds ``cfg_req`` through a cfg reset, the case of review finding E-01 in which a clear can act twice.
- All twelve bench runs take 8 s together in the sign-off's simulator, and about 40 s in the project's simulator, whose runs
  the gate check uses.
- The review simulated the register block alone for its timing case and for E-01, outside the project.
