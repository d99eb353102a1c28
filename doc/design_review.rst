Alder-NIE design review
=======================

The plan was reviewed before design work, from the requirements and the plan alone, by working concrete cases through it. A
second reading of the plan later added R-01 to R-04, and a review of the memory clock gates of release 1.1 added G-01 to
G-04, a review of the counter clear ECO of release 1.2 added E-01 to E-04, and a review of the plan of release 2.0 (the
1.6 GHz grade and its spare cells), from the requirements, the specification and the change alone, added S-01 to S-09. A
review of the compact level's plan (the Compact level section of the specification), from the requirements, the locked
limits, the specification and the change alone, added C-01 to C-08. The plan of release 2.3 (the Weights in 128-word
memories section of the specification) was read against the requirements, which gave W-01 to W-09, and then reviewed by
working cases through its RTL and its first routed layout, which added X-01 to X-07. Each
row gives the failing case, its severity, the fix or the reason for none, and the testbench run (``+test=NAME``) or layout
run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - An update lane's stall froze reads already issued. A readout granted while lane 0 had an entry in flight re-addressed the
       memory, and the lane later took the readout's word as R. At the end of a tone the idle stall also froze the last five
       writes, and a readout of that subband waited for them forever.
     - serious
     - The stall stops only the entry sequencer and later stages drain. The lane's read-data register captures in every cycle
       after its own read. The readout has its own capture register. The lane's clock gate closes only when it is empty.
     - ``random`` (readouts landing mid-tone in both lanes), ``burst`` (readout just after its tone ends)
   * - DR-02
     - Input starvation froze the projection with the burst's last sample short of the accumulator, so the estimate and a
       readout of that subband waited for the next burst, about 52,700 cycles later.
     - serious
     - Samples carry a valid bit through both broadcast hops and the lanes, so starvation is a bubble.
     - ``burst``
   * - DR-03
     - A weight swap stalled the projection for a cycle, which has none to spare: 500 tones with a slot every 50 gave
       N = 128.04.
     - serious
     - The set is chosen with each tone's first sample and a swap costs no cycle. C counts from the window's first sample to
       the first sample after its last tone.
     - ``workload`` (FIGURE tone_cycles with swaps in the window)
   * - DR-04
     - A registered ready cannot fall in the cycle after a transfer, so a readout request held high was taken twice, and a load's
       first beat was taken while a loaded set waited.
     - serious
     - Each valid/ready input takes at most one transfer every two cycles, and a weight set loads in 256 cycles.
     - protocol checks in every run, ``random`` (requests held high), ``weights`` (back-to-back loads)
   * - DR-05
     - A toggle handshake on the register port broke under a reset of one side, with a lost access after a core reset and a
       phantom access after a cfg reset.
     - serious
     - Four-phase level handshake. A pending request is executed after a core reset. A cfg reset leaves the core unchanged and
       the cfg side waits for the acknowledge level to fall.
     - ``core_reset``, ``cfg_reset`` (accesses in each phase, and in the first cycle after the reset)
   * - DR-06
     - The readout waited for every tone of its subband, outliers and dropped tones included, which are never written, so it
       never started and the block deadlocked.
     - serious
     - Only tones that update the covariance are in the snapshot, and outliers and dropped tones are known at the decision.
     - ``arith`` (readout right after an outlier), ``framing`` (readout right after a dropped tone)
   * - DR-07
     - A core reset at beat 60 of a load left later loads offset, so no set ever completed.
     - serious
     - ``wgt_last`` always ends a load. A set is loaded only if that beat was the 128th. Both errors are counted.
     - ``weights``
   * - DR-08
     - A register write landed between the two lanes' halves of one tone, which was then updated with two values of k.
     - minor
     - s, k, p and t are taken with the tone's first sample and travel with it. A written p of 0 is stored as 1.
     - ``config``
   * - DR-09
     - A core reset cleared the pass-through and dropped the neighbours' samples in flight.
     - minor
     - The pass-through registers have no reset.
     - ``core_reset`` (pass-through compared in every cycle)
   * - DR-10
     - The bus was planned on M4 and M6 over the covariance memories, which block M1 to M4, and needed 76% of the M6 tracks over
       one memory.
     - serious
     - Covariance memories in the south half as facing pairs. Over memories the bus uses only M6, at most half of its tracks.
     - placement and routing runs (runs/): overflow 0 at global route, and ``make bus-tracks`` on the routed layout (at most
       30% of a memory's M6 tracks)
   * - DR-11
     - The outline was sized from 78,000 cells while the plan expected 51,000, and channels were not budgeted.
     - serious
     - The outline comes from the first synthesized netlist with scan flip-flops at 62%, channels counted as core.
     - first synthesis and floorplan; the floorplan check measures utilization
   * - DR-12
     - Chains balanced within one flip-flop cannot include the cfg_clk chain.
     - minor
     - Balance is required among the 16 core_clk chains only.
     - chain report of the stitching, scan shift simulation
   * - DR-13
     - An M5 strap pitch chosen for IR alone can miss an 8.36 um memory and leave its supply pins open.
     - minor
     - At least two M5 straps cross every memory.
     - sign-off grid and macros checks
   * - DR-14
     - A register column one flip-flop wide needs 138.5 um, more than the die's height.
     - minor
     - Pass-through columns are several flip-flops wide and the pins are spread over the edge.
     - first trial placement
   * - DR-15
     - The pin count was 1,377 (1,376), and a held subband can idle a lane for about 132 cycles, not 70.
     - minor
     - Counts corrected. A readout waits for the tones of its snapshot in the projection, in z_out and in lane 0, and not
       for one that lane 1 has taken, which lane 1 writes before the readout reaches its half. A readout of the subband
       being updated, requested as soon as the one before has ended, then costs about 14 cycles of throughput.
     - ``workload`` (readouts of the subband being fed), ``burst`` (40 tones of one subband with a readout of it after each
       readout's end, at most 128 cycles a tone and 70 a readout)
   * - DR-16
     - The step max(M >> p, 1) differs from M >> p. The literal rule never moves a median below 2^p, so such a median can never
       rise and the records stop updating.
     - minor
     - No change. The floor of one LSB is kept, and the interface states the rule exactly.
     - ``arith`` (median below 2^p, and E = M)
   * - DR-17
     - The locked cell count of 156,000 reads as twice one instance's estimate.
     - none
     - No change. The limit is a ceiling at twice the estimate; BEAMS still aims at 78,000.
     - first synthesis (count and BEAMS in the specification and README)
   * - R-01
     - The core raises its acknowledge just before a core reset. The cfg side completes the write at the port during the reset,
       which then clears the register, so the write is lost without notice. A read in that window could return data that the
       reset is clearing.
     - minor
     - The read-data hold register and the core's acknowledge level have no reset. The acknowledge level stays high through
       a core reset while the synchronized request is, so the core executes each access once: an access executed before
       the reset completes at the port, its write cleared by the reset and its read returning the data from before it. The
       interface states this, and that the configuration is written again after any core reset.
     - ``core_reset`` (accesses in each handshake phase around 100-cycle resets, and resets of 4 to 13 cycles starting 0 to
       20 cycles after the core executed a read or a write)
   * - R-02
     - An idle ``rdo_req_ready`` is high only in every other cycle, so a request raised in a low cycle is taken one cycle later,
       and six cycles after the handshake make seven from the request.
     - serious
     - Entry 0 leaves five cycles after the handshake, so every request phase gets its first entry within six cycles.
     - ``burst`` (latency measured from the request, in both ready phases)
   * - R-03
     - A load ending right before a slot's first sample left undefined which set the tone used: the last word could still be on
       its way to the memory.
     - serious
     - A set whose last beat is taken in cycle c serves a slot tone whose first sample is taken in cycle c + 8 or later, in the
       RTL and in the model.
     - ``weights`` (last beat 7 and 8 cycles before a slot's first sample)
   * - R-04
     - The register port's own handshake was undefined. A master that holds ``cfg_req`` after ``cfg_ack`` hangs a four-phase
       port, and a one-cycle ``cfg_ack`` starts a second access.
     - serious
     - The port is four-phase: request and operands hold until ``cfg_ack`` rises, ``cfg_ack`` and ``cfg_rdata`` hold until
       ``cfg_req`` falls, and a new request waits for ``cfg_ack`` low.
     - register accesses in every run, ``cfg_reset``
   * - G-01
     - The memory gate in the clock-gate wrapper was ICGx1, whose 46 fF limit is below a register file's 50 fF of clock pins
       (346 ps at SS). Swapped to ICGx4 after the tree, it slowed the memory clock's slew at TT to about 98 ps against the
       60 ps limit. Either gate is slower than the buffer it replaces, and the lane groups had no delay buffer to give up, so
       the 70 ps lead shrinks.
     - serious
     - The wrapper instantiates ICGx8DC_ASAP7_75t_L for memories, so every netlist holds the cell that is built. The lead is
       stated as what the branch reaches, and the hold repair after the tree covers the rest.
     - ``make clock-tree`` (lead at SS, TT and FF), sign-off timing (clock slew at TT, hold at FF on the memory pins)
   * - G-02
     - The late weight write took its address from the beat count, which has moved on by then. The last word (antenna 63)
       landed at address 0, and antenna 0 of every tone then used antenna 63's weights.
     - serious
     - The address and the set are registered with the second beat.
     - ``weights``, ``make gate-check``
   * - G-03
     - The plan's access rates left out the odd subbands, whose words straddle two memories, the workload's readouts and the
       memories' leakage.
     - minor
     - Rates and the power estimate corrected (about 97 mW against the 115 mW goal).
     - sign-off power on the workload run, and the rates that ``make gate-check`` prints
   * - G-04
     - The plan said no memory is enabled in a reset cycle, but the reset is synchronous and the first reset cycle still makes
       the access decided before it. It also said the reset clears every memory after scan, which holds only for the covariance
       memories, and it put the enable's loss at the gate at 100 ps where the gate's setup alone is 83 ps at SS.
     - minor
     - Wording corrected. The first reset cycle's access keeps its enable, the weight memories are never read before a load,
       and the enable has about 380 ps of slack at SS.
     - ``make gate-check`` (``core_reset``: enable equal to access in every cycle, reset cycles included), sign-off timing
   * - E-01
     - A cfg reset starts after the core has executed a counter clear, while the master holds ``cfg_req`` high as the
       four-phase rule tells it to. Once the reset ends the port takes the same request again, and the clear executes a
       second time, 37 core cycles after the first in a simulation of the register block, so 18 events counted between
       the two were lost. The plan said that a clear in flight never clears the counters twice.
     - minor
     - The interface and the specification now say that a write in flight during a cfg reset can take effect once, twice
       or not at all, and that a master which must not lose counts drops ``cfg_req`` during a cfg reset. No RTL change, as
       every write of 1.1 behaves alike.
     - ``counter_clear_reset`` runs seven cfg resets at points of a clear with the master dropping ``cfg_req``. The case
       with ``cfg_req`` held through the reset is stated in the interface and not run.
   * - E-02
     - The ECO's sign-off configuration listed the removed fillers under ``[frozen]`` ``except``. The placement comparison
       does not count filler cells, so the entry matched no change and the frozen check would fail on it.
     - serious
     - Entry removed. A run of the frozen check alone passed ports, pins, pin order, outline, placement and clock tree
       with no change.
     - sign-off ``frozen`` on the ECO's layout
   * - E-03
     - The plan's timing figures did not match the 1.1 database: the counters' setup slack at SS, their hold at FF and the
       wire from the decode's inputs to the counters (about 100 um, not 75).
     - minor
     - Figures corrected, and the ECO's own figures are taken from its layout and sign-off run (runs/eco.rst).
     - sign-off ``slack`` on the ECO's layout, ``make eco`` timing reports
   * - E-04
     - The plan's table of added cells (a NAND4 at the end of the decode and a buffer for each counter) did not match the
       ECO script (an AND4, a BUFx6f driver and an INVx3 for each counter). The logic and the counts, 144 cells and 144 new
       nets, are the same.
     - minor
     - Table corrected to what the script builds.
     - ``make eco`` (``eco_edit.txt``), ``make eco-signoff`` (clear network report)
   * - S-01
     - The pass-through's first stage met 625 ps at SS and hold at FF only if its clock stood near the register mean at both
       corners, but nothing set or measured that arrival. With the plan's own fallback (input buffer and three hold buffers,
       46.4 ps at FF) the stage missed hold at FF by 3.7 ps once its clock stood 20 ps late there, and a fourth hold buffer
       would have put setup at SS back to -10.3 ps.
     - serious
     - ``make clock-tree`` reports both stages' arrival against the register mean at SS, TT and FF. The flow repairs hold at
       the slow and fast corners together, so the chain is sized for both, and sign-off holds every port register within
       31.25 ps of the mean at each corner. On layout_20b the first stage is 3.9 ps early at SS and 1.9 ps late at FF.
     - ``make clock-tree`` (pass-in rows), sign-off ``clocks`` (port skew) and ``slack`` on signoff_14
   * - S-02
     - The 44 spare flip-flops stood outside every chain, against full scan, and the floorplan check was changed to skip
       them. A spare already in a chain needs only D and a load in a fix, so the plan's reason for leaving them out was the
       wrong way round.
     - serious
     - The spares stage puts each spare flip-flop into a core_clk chain ahead of the nearest register of a chain short of
       its share (636 flip-flops in each of the 16 chains), and rewrites the chain table. The exemption is gone.
     - ``make check-floorplan`` (10,275 of 10,275 in chains), ``make scan-sim`` (11,485 bits), sign-off shift timing
   * - S-03
     - The exemptions matched the name ``spare_*``, so a spare that a fix uses as a register and leaves unstitched, or a
       spare gate left with one input on its tie net, would still pass the checks that named it.
     - serious
     - No check exempts a spare by name any more: the chain rule counts every scan flip-flop, and the sign-off
       configuration has no entry for spare cells. A spare gate with an input still tied in a fix changes the function,
       which the equivalence check against the fix's RTL finds.
     - ``make check-floorplan``, sign-off ``structure`` and ``equiv`` on signoff_14
   * - S-04
     - The plan took the kit's buffers as 2.5 times slower at SS than at FF (BUFx4, 41 against 17 ps). The Liberty gives
       30.6 ps at SS and 19.0 ps at FF into 2.88 fF, and 1.44 to 2.23 across the tables of BUFx2, BUFx4 and HB1 to HB4, so
       the plan's estimates of 1.2's chain at FF and of the first stage's lateness did not hold.
     - minor
     - The pass-through budget now rests on the measured path of the release layout and on the clock report, not on a
       ratio.
     - sign-off ``slack`` path report on signoff_14, ``make clock-tree``
   * - S-05
     - The plan said that the clock tree's insertion enters no port budget, while its own port arithmetic takes 10% of the
       insertion (24.5 ps at SS) for the derates, and it called the memory lead set by the memories' 50 ps hold where 1.2
       measured 28.7 ps at FF.
     - minor
     - The text gives the derates' share of the insertion in the port paths and the lead as measured (45.2 ps at SS on
       layout_20b), with hold into the memories left to the repair after the tree.
     - ``make clock-tree``, sign-off ``slack`` on signoff_14
   * - S-06
     - Scaling 1.2's drop by 678/625 gave 0.99% on VDD, but the first layout at 625 ps measured 1.14%, with no place or
       cause given.
     - minor
     - The specification gives the measured drop and its place (the lane 1 memory clock feed buffer, a cell that switches
       in every cycle) and keeps the grid on that figure, 0.86 points inside the 2% limit. The rise beyond the scaling was
       not traced to a cell.
     - sign-off ``ir`` on signoff_14
   * - S-07
     - The plan said that most sites have a spare cluster within about 10 um. 34 of the 78 grid points are empty, the edge
       strips hold no cluster, and they hold every port register and all 1,026 pass-through registers.
     - minor
     - The strips stay clear of spares, as the change asks. The spares report measures the reach instead (16.7 um inside
       the strips, 39.1 um in them, 36.1 um for the pass-through registers on layout_20b), and the text says so.
     - spares report of layout_20b
   * - S-08
     - The interface gave the internal reset's delay as two to three cycles in one place and two cycles in the valid/ready
       rule, so a transfer in the third cycle after the pin falls was allowed by one and not the other.
     - minor
     - Both places say two to three cycles. The locked testbench is unchanged.
     - none (wording); the testbench's reset runs
   * - S-09
     - The interface gave the exact core_clk edge at which an access executes, which a two-flop synchronizer cannot promise
       in silicon. Where the chip derives cfg_clk from core_clk (5 ns is eight periods of 625 ps) a fixed phase inside the
       window would move every access by one edge.
     - minor
     - The interface says that the count holds in simulation, that in silicon the access can execute one edge later, and
       that cfg_clk is asynchronous even where both come from one source.
     - sign-off ``crossings`` (synchronizer entries); no simulation of metastability
   * - C-01
     - The memory walls (pair A's inner column backed by pair B's outer column, and the weight memory above) leave about half
       of the placement rows on their outer side, and the centre rows (2,556 um2) cannot hold eight projection lanes, whose
       operand registers alone would fill 66% of them. Some lanes stand behind a wall, and their operands cross 16.7 um or
       41.6 um of memory on M6, where the bus already takes 25% to 34% of the tracks. The plan said neither where the lanes
       stand nor how far their operands travel.
     - major
     - No change to the arrangement, since the routed broadcast meets timing with more margin than on 2.0: 45.6 ps at SS with
       fanout 343 (2.0: 39.2 ps), and the group registers reach each lane's farthest operand register within 61.1 um (2.0:
       59.4 um). The placer spreads the lanes over both sides of the walls. ``make unit-placement`` now reports each unit's
       register box and the broadcast's reach.
     - ``make networks`` and ``make unit-placement`` on layout_21a and layout_20b
   * - C-02
     - The plan's hold budget for the pass-through input, built from the first stage's mean lead, predicted 20 ps or more at
       FF, and sign-off measured 6.2 ps. Sign-off counts the outside delay from a reference register's early clock and
       takes the capture register's clock late, which the clock tree report's mean lead does not show.
     - major
     - The specification itemizes sign-off's FF hold path (reference clock 128.5 ps early, capture 157.5 ps late, 50.8 ps of
       chain, 6.2 ps of slack) and says why the chain keeps two hold buffers. The flow's gate reads the hold of every path at
       FF on the flow's extraction, the pass-through's included, not the tree's lead.
     - signoff_18 and signoff_19 timing at SS, TT and FF; ``make flow-check`` in CI (7.2 ps on layout_21a)
   * - C-03
     - The bus track check counted bus nets over each whole memory. Bits that avoid the M6-only crossing of pair A's top row
       gather in the top band of the weight memories, which the whole-memory share (24%) hides.
     - major
     - The check now reports each memory's fullest 5 um band beside the whole-memory share that it holds to half. The top band
       of ``u_wgt.u_ram_b`` carries 53 bus nets on 78 M6 tracks (68%) on layout_21a, and ``u_wgt.u_ram_a``'s 58% on
       layout_20b. Both routed with no router marker. Route guides that keep each bit at its pin height were not tried, so the
       band stays open.
     - ``make bus-tracks`` on layout_21a and layout_20b
   * - C-04
     - The plan gave none of requirement 8's reports for the compact level, nor the memory clock enable figures, the SLVT
       share, timing at every corner and in shift, or row utilization after the tree, hold repair and spares.
     - major
     - Each is measured on layout_21a and stands in the release record beside 2.0's: stall network 88.9 ps and fanout 18,
       broadcast 45.6 ps and fanout 343, SLVT 9.8%, routed row utilization 66.57% without and 67.02% with the spares, and
       sign-off's timing at SS, TT and FF in both modes.
     - ``make networks``, ``make check-floorplan`` and ``make flow-check`` on layout_21a; signoff_19
   * - C-05
     - The weight memories stand at 69.600 um, snapped up to the M4 grid, and end at 116.400 um, 0.030 um into the north
       margin row (level nie's end 0.018 um into its own).
     - minor
     - None. The margin row holds no row and no rail, the memories stay 0.24 um inside the die, and sign-off's macros, grid,
       DRC and LVS checks pass on both levels. Level nie stays as released.
     - signoff_19 macros, grid, drc, lvs
   * - C-06
     - The specification's shared sections said that every core_clk chain holds 636 flip-flops and inverts an even number of
       times, and that the tree is rooted at the die's centre, which is false on the compact level (four chains of 635 that
       invert an odd number of times) and on both levels (the first tree buffer stands in the weight channel).
     - minor
     - The text gives each level's chain lengths and inversion and where the first buffer stands. The scan shift check takes
       each chain's length and inversion from the chain table.
     - ``make scan-sim`` on layout_21a (17 chains, 11,489 bits)
   * - C-07
     - The drop rose 14% on VDD and 32% on VSS on the compact level, which the plan's cause (fewer straps over less area) does
       not tell apart, and the chip's remaining share was not stated.
     - minor
     - The integration notes give the block's drop on each rail and the chip's remaining share (0.71 and 0.76 points). The
       rise on VSS beyond VDD's was not traced to a cell or strap and stays open.
     - signoff_19 ir
   * - C-08
     - The plan did not name the compact cell, so a library holding both levels would have two macros called ``nie_top``, and
       it listed only the outline, memory placement and pin plan as the level's own settings. Nothing compared level nie's
       final DEF with layout_20b's.
     - minor
     - The compact level's hand-off views name the block ``nie_compact_top`` (read back under that name), and each level's
       settings hold its outline, strips, channels and hand-off cell. Level nie's final DEF was compared with layout_20b's
       after each change to the shared flow (sha256 5c18c751...) and is shown once in the release record.
     - ``make views`` read-back and ``make pin-order`` on layout_21a; the release record

Metal-only change
-----------------

These cases were raised by the plan of release 2.2 and by the first runs of its edit stage.

.. list-table::
   :header-rows: 1

   * - id
     - finding
     - class
     - action
     - test or run
   * - MO-01
     - The tone copies are spare flip-flop to spare flip-flop paths against 2.0's thin FF hold margin.
     - major
     - The copies stand in different clusters, so each path has an inverter, an AO22 and wire between its flip-flops.
     - eco_2 path report (hold at FF at least 13.4 ps on every used spare), sign-off slack
   * - MO-02
     - A bench beyond the level's own is not counted for coverage and mutants at a release.
     - major
     - The CONTROL cases are in the level's own patched bench. The runs are limited to twelve, so they follow the config
       run's own cases (``+test=config +control``).
     - sign-off bench, coverage and mutants of nie_eco2
   * - MO-03
     - The rtl check must compare against the patched RTL.
     - major
     - The level's design description, written by ``eco/design.py``, names the patched copy.
     - sign-off rtl of nie_eco2
   * - MO-04
     - A full decode of 0x0034 alone takes about 13 gates.
     - minor
     - The decode reuses three decode nets of the routed netlist and takes a NOR2 and an AND. The patch counts 19 gates
       and 4 flip-flops in 6 clusters.
     - eco_2 spares report
   * - MO-05
     - Without a hold loop on each copy's own enable, a CONTROL write lasts one cycle.
     - major
     - Each flip-flop has an AO22 hold mux on its stage's own enable and its complement, and an inverter on QN.
     - ``make eco-prove`` (the patch netlist before binding) and ``make equiv`` on the routed level, both proved;
       bench at gate level in sign-off
   * - MO-06
     - Gate simulation from all ones keeps bypass at 1 through reset unless the reset is in the register's logic.
     - major
     - The register's hold path is a NOR2 of its QN and the core reset, and a write cannot execute in reset.
     - sign-off gate simulation (random start), four-state reset check
   * - MO-07
     - Register-by-register equivalence needs the patched RTL written at the patch's register boundaries.
     - major
     - The patched RTL ORs into ``limit_over_q``'s next state, decodes 0x0034 as a read case and loads each copy on its
       fields' enable.
     - sign-off equiv and rtl of nie_eco2
   * - MO-08
     - The decode must keep address bit 2, because the locked bench writes 0x5555_5555 to 0x0030 and reads 0 back.
     - major
     - The decode uses bits 3 and 2 together (both 1 for 0x0034, 1 and 0 for 0x0030).
     - locked bench config run on the patched RTL
   * - M-01
     - The first mapping put the read-back's OR after the read-data hold register's next-state gate, on the block's
       slowest crossing path, which then missed by 14.2 ps at the slow corner.
     - major
     - The read-back enters on the hold side of that gate (mapping 2).
     - eco_1 (failed), eco_2
   * - M-02
     - The first edit moved each used spare flip-flop's QN onto a new net, which left the next scan element's input
       undriven and broke four chains.
     - major
     - The QN stays on its scan net, which also carries the signal.
     - signoff_23 structure and constrained (failed), ``make scan-sim`` on eco_3

   * - M-03
     - Cases worked through the bound patch, outside the design's tests: every address with every control (131,520
       vectors on the register's next state), the read-back at every address, the port anchors over their registers,
       a core reset from unknown state with a write in flight, and each copy's load. No difference from the patched RTL
       was found.
     - none
     - None.
     - sign-off equiv and rtl of nie_eco2 (signoff_24)
   * - M-04
     - The used spare flip-flops now capture logic where they captured a tie, so scan patterns made for 2.0 no longer
       apply to nie_eco2. Shift is unchanged.
     - minor
     - Patterns must be made again for the level. The shift check passes.
     - ``make scan-sim`` on eco_3; patterns not made
   * - M-05
     - The copies are unknown until the first tone, so ``limit_over_q`` is too, which 2.0's already was through the
       unreset ``zout_t``.
     - none
     - None.
     - four-state reset check on eco_3
   * - M-06
     - The change's paths are met but thin: the OR into ``limit_over_q`` has 29.1 ps of setup at the slow corner, and the
       spare-to-spare hold paths 34 to 36 ps at the fast corner.
     - minor
     - None.
     - eco_3 path report, signoff_24 slack
   * - M-07
     - The project's own equivalence check pairs registers by name first. The four used spare flip-flops keep their
       spare names in the routed netlist, so the check found no relation for them and ended without an answer, on the
       routed level and on the patch netlist alike.
     - major
     - The check reads a copy of the netlist in which these four carry their registers' names from the patched RTL's
       synthesis (``eco/control_registers.tsv`` and the stage's binding report). Only instance names change. A map
       with the tone's and the z-out's copies swapped leaves the check without a proof.
     - ``make equiv`` and ``make eco-prove`` on eco_3 (proved), ``make eco-equiv-fault`` (fails as it must)
   * - M-08
     - The router redraws wires of nets near the change to make way for the new ones, so more nets change in metal
       than the 46 that the stage routes again.
     - minor
     - None. The clock nets are held, every change stays in M2 to M7 and V1 to V6, and sign-off times the result. With
       every other net held as the clock nets are, the router left 42 violations (hold_1), so the stage keeps them free.
     - ``make eco-wire-length`` on eco_3 (419 other nets, at most 7.7 um each), hold_1

Weights in 128-word memories
----------------------------

The plan of level nie_w128 was read with the level's weight store and memory wrapper against 2.0's, the rest of the RTL
(the front end for the read timing, the projection lane for the beams), the project's model of fakeram7_128x64, the level's
settings, memory placement, pin plan, clock tree and constraint copies, the interface and the locked limits. Eight cases
were worked through cycle by cycle on the RTL: samples every other cycle during back-to-back loads, a core reset with a
write due or held, a swap at a slot boundary, scan shift, gate-level starts before reset, the read path, the write data
fan-out and the south centre channel. The first routed layout (layout_23a) was read with timing runs on its extraction
and with counts taken from its DEF, none of which changes the build. A directed simulation of the level's weight store,
made for this review and not one of the project's checks, ran back-to-back loads against reads every second, third and
fourth cycle in both phases. It compared 2,232 beams with the words written, across 235 held writes, and found no miss.
The same run with the broadcast word register loading in every cycle, as on 2.0, gave 470 wrong beam-1 words.

The swap, scan and gate-level cases found no fault. A swap needs a ripe set, nine cycles after the final beat, by which
time the last word has been written, and no beat is taken while a set waits, so no swap falls between a word's last beat
and its write. Words written with garbage in shift or before the reset acts are never read, because no set is active after
a core reset until a complete load has rewritten all 64 words of set A. After capture the held-write registers can hold a
pending write, which the core reset that follows scan test either makes in its first cycle or clears, and which is
harmless for the same reason. The scan and gate-level cases were traced on the RTL only and not simulated here, and shift
timing was not checked.

The read path and the write data keep wide margins on layout_23a:

.. list-table::
   :header-rows: 1

   * - path
     - setup at SS
     - hold at FF
   * - ``g_quarter[3]`` ``rd_out`` to ``bcast_weight_q[218]`` (clock to output 239.8 ps, load multiplexer 45.1 ps,
       setup 33.0 ps)
     - 319.8 ps
     - 133.2 ps
   * - ``half_q`` to ``wd_in``
     - 231.3 ps
     - 24.5 ps
   * - ``held_q`` and ``rd_valid_q`` to ``we_in``
     - 231.0 ps
     - 41.2 ps

The write data registers stand in the weight channel, ``half_q`` (which feeds the west column) at a median x of 94.4 um
and ``second_q`` (which feeds the east column) at 101.7 um, where the port registers stand at 97.1 um, so each of the 256
write data bits crosses at most the channel.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 26 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W-01
     - With a sample every other cycle during back-to-back loads, each write falls in the cycle after a read. The macro
       reloads its read data on every enabled edge, writes included. 2.0's broadcast word register loads in every cycle
       and each lane takes beam 1 from it a cycle after beam 0, so beam 1 of every lane would come from the output left
       by the write, for the sample read just before it.
     - serious
     - The broadcast word register loads only in the cycle after a read and holds while the lanes take both beams. The
       project's model of the macro makes its read data unknown after a write.
     - locked bench on the level, bit-exact, and sign-off's gate-level runs (signoff_29). The level's testbench checks
       the broadcast word against a shadow of both sets (bench_w128_1, 478 of 576 writes held behind a read in
       ``workload``).
   * - W-02
     - The constraints derate the memories by 10% by naming 2.0's two memory cells. On this level fakeram7_64x256 matches
       nothing and fakeram7_128x64 would get only the cells' 5%. Adding its name to the shared files would change the
       other levels.
     - serious
     - The level reads copies of both constraint files in which the list names its own memories. A copy is refused
       unless 2.0's list stands where expected.
     - ``make memory-derate`` (each weight memory's read arc 239.8 ps at SS, 1.10 times 218.0 ps), ``make def-compare``
       in CI (ci_13)
   * - W-03
     - At 2.0's 15 um strips and channels the two lanes' groups leave a centre channel of 13.9 um on this die, under the
       floorplan check's 14 um, with the south pins 0.064 um apart.
     - serious
     - Strips and pair channels of 14 um, derived in the specification, leave a centre channel of 19.9 um.
     - ``make check-floorplan`` (62.05% starting utilization, every facing pair 14 um or more apart), congestion map and
       picture of layout_23a
   * - W-04
     - Levels nie, nie_compact and nie_eco2 must keep their final DEFs byte for byte, while this level's design
       description, memory list and memory counts differ.
     - serious
     - Each level's design description, memories, constraint copies and memory counts come from its make include, with
       2.0's as the default.
     - ``make def-compare`` in CI (ci_13), the own checks on 22 memories with unchanged reports on nie and nie_eco2
       (own_w128_1)
   * - W-05
     - A library that holds this level and level nie would have two cells named ``nie_top``.
     - minor
     - The hand-off views name the cell ``nie_w128_top``.
     - ``make views`` read-back and ``make pin-order`` (own_w128_1)
   * - W-06
     - The broadcast word register's new enable drives 256 flip-flops.
     - minor
     - The enable is registered in four copies, one for each quarter of the word, and its fanout and slack are reported.
     - ``make networks`` at SS on layout_23a (fanout 165 to 185, 127.1 ps)
   * - W-07
     - The first beat register is not held with a delayed write. The word is written whole only because the next first
       beat loads on the edge that writes the held word, with no cycle of margin.
     - minor
     - The timing is stated in the specification and asserted in the level's testbench. The hold path from ``half_q`` to
       the memories' data pins is timed at FF.
     - level's testbench (bench_w128_1), hold from ``half_q`` to ``wd_in`` 24.5 ps at FF on layout_23a. The level's
       testbench runs as a project check, so its checks count for neither coverage nor mutants.
   * - W-08
     - The weight memories' 6 mW estimate stands in 1,444.6 um2 instead of 3,111.6 um2, and every read clocks four
       memories, about 6 mW more.
     - minor
     - The drop at the north centre is read at the first grid run. The 115 mW goal is kept.
     - signoff_29 power (108.05 mW, of which 6.11 mW more in the memories than on 2.0) and IR (1.00% on VDD over the west
       weight column)
   * - W-09
     - A check that no memory reads and writes in one cycle fires in gate-level runs started from all ones or random
       values, before the reset has acted.
     - minor
     - Every check of the level's testbench is judged from the first core reset on.
     - sign-off's gate-level runs (signoff_29), ``make level-bench`` (bench_w128_1)
   * - X-01
     - The plan says that a word due or held when a core reset starts is dropped. The reset is synchronous, so the first
       reset cycle still makes the access decided before it. A held word, or a due word that meets no read, is written in
       that cycle. Only a due word that meets a read, or one whose second beat is taken in that cycle, is lost.
     - minor
     - Wording, in line with the reset paragraph of the specification's Memory clocks section. No RTL change, because the
       reset also ends the load and no set is active until a complete load has rewritten set A.
     - level's testbench ``core_reset`` (bench_w128_1), whose shadow follows the memory pins through reset cycles. The
       directed simulation put the reset at each of the four points and the next load read back exactly.
   * - X-02
     - The plan has the 256 read data bits run across the weight channel only and budgets M6 over the weight memories for
       the pass-through bus alone. Lanes 0 to 3 stand west of the west column and lanes 4 to 7 east of the east column,
       so 128 weight bits must cross each column. On layout_23a the broadcast word register's halves stand outside the
       columns (median x of 58.1 and 131.0 um), and 117 of the 256 read data nets cross a weight memory on M6. Counting
       every net, 249 have M6 wire over the upper west memory and 226 over the upper east one, each of which has 337 M6
       tracks, while the bus alone takes at most 38% of them.
     - major
     - No layout change, since routing left no marker and the crossing moves to the group registers' wires wherever the
       register stands. The specification states where the weight bits cross the columns and counts them with the bus,
       and ``make bus-tracks`` reports every net over each weight memory beside the bus's share.
     - ``make bus-tracks``, which now reports every net over each memory (263 and 234 of 337 M6 tracks over the upper
       west and east weight memories on layout_23a, the bus 127 and 125)
   * - X-03
     - The address, chip enable and write enable of all four memories now depend on the front end's ``rd_valid_q``,
       which suppresses the write (``mem_write``), where 2.0 selected the address from a local register. That is the
       worst path into the weight memories, 104.6 ps at SS to ``g_quarter[2]`` ``addr_in``, and one OR2x2 drives the four
       ``ce_in`` pins with a 223 ps slew at its output.
     - minor
     - None at 625 ps. If the path must shrink, the access is decided a cycle ahead from ``rd_valid_next`` and registered,
       one copy for each column.
     - timing of layout_23a's extraction at SS and FF, signoff_29 slack and electrical
   * - X-04
     - The plan puts the register port in the centre channel and the projection lanes above the update lanes' memories,
       but no region holds either. The placer put 94 of the register port's 147 registers in lane 0's second pair channel
       (x from 54.2 to 64.4 um), so their nets cross two register files on M6, and lanes 2 and 6 among the register files
       (down to y = 38.6 and 1.1 um).
     - minor
     - Wording. The register port's paths run on cfg_clk or are bounded at 625 ps, the broadcast reaches every lane
       within 47.8 um with 29.2 ps at SS, and routing left no marker.
     - ``make unit-placement`` and ``make networks`` on layout_23a
   * - X-05
     - The plan compares the south pitch of 0.096 um with 2.0's 0.145 um, where the specification's pin table and 2.0's
       DEF give 0.119 um. It also says three M7 tracks are free between two M7 pins. Pins on one layer stand 0.192 um
       apart, three M7 tracks, so two are free.
     - minor
     - Wording.
     - ``make pin-order`` (own_w128_1), south pins of layout_23a from 84.780 to 102.588 um and of layout_20b from
       87.804 to 109.788 um
   * - X-06
     - The plan's memory table gives y = 0.27, 34.95, 72.63 and 95.31 um. Placement snaps the memories up to the M4 grid
       (0.288, 34.992, 72.672 and 95.328 um), so the upper weight memories end 0.018 um into the north margin row, the
       two weight memories of a column stand 1.056 um apart, and 4.080 um separates them from the register files.
     - minor
     - Table corrected to the placed positions. No layout change, as for C-05.
     - signoff_29 macros, grid, drc and lvs
   * - X-07
     - The plan refers twice to a section First layout of the level, for the utilization and for the drop at the north
       centre, and the specification has no such section.
     - minor
     - The references point to the release 2.3 record (First floorplan, and 2.0 against nie_w128), where the figures
       stand.
     - none (wording)
