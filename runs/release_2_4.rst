Release 2.4, the register port across a core reset and readouts of the subband being updated
==============================================================================================

Release 2.4 corrects two faults in the RTL that every level carries and lays out all four levels again. The locked
testbench found both: its core_reset run adds core resets of 4, 6, 9 and 13 cycles starting 0 to 20 cycles after the core
executed a CONFIG read or write, and its burst run adds 40 tones of one subband with a readout of that subband requested
as soon as the one before has ended. Both runs failed on release 2.3's RTL (so_before, ``signoff run --only bench``):

::

    fail run/test=burst: 40 tones of subband 14 with 40 readouts of it took 8073 cycles, more than 128 a tone and 70 a readout
    fail run/test=core_reset: read executed in cycle 47341, core reset from cycle 47343 for 4 cycles: 0x00004438,
      expected the value before the reset 0x0000b976

The corrections
---------------

Register port (``nie_regs``). The core reset cleared the core's acknowledge level while the cfg side still held its
request level, so the request executed a second time after the reset: a read reloaded the read-data hold register while
the cfg side could be copying it, and a write survived the reset. The acknowledge level now has no reset. It stays high
through a core reset while the synchronized request is high and falls once that has fallen, and nothing executes during
the reset, so each access executes once, and one that is pending and not yet executed at the reset executes after it.

Readout (``nie_readout``). A readout started only when no tone of its snapshot was left in the tail, in z_out or in either
update lane. A tone that arrived during one readout was still in lane 1 when the next was requested, and that readout
waited about 67 cycles. The start now waits for the tail, z_out and lane 0 alone: lane 1 issues every entry of a tone it
has taken before the readout claims it, 69 cycles after the start, and a tone of the snapshot that lane 1 has not taken is
still in z_out. The readout takes lane 0's tone state alone.

After the change both runs pass (so_after): the 40 tones and 40 readouts take 5,668 cycles, about 14 cycles a readout,
against the 7,920 allowed. Every record still matches the model in all twelve runs, and on the netlists (gatesim) and under
the mutants, which are the checks that the removed pending rows named.

Port timing that the documents now give was measured by probe_24a, ten of the locked bench's twelve runs (all but cfg_reset
and counter_clear_reset) with a monitor beside the design, outside the project: 965 of 969 decided tones were taken at the
35th core_clk edge after the edge that took their last sample (the monitor paired the other 4 with a later dropped tone of
the same subband), the readies rose 130 cycles after the internal reset ended in 203 resets, and every readout that waited
for a tone of its subband started as if taken in cycle c + 105 after that tone's last sample in cycle c.

Layouts
-------

Levels nie, nie_compact and nie_w128 were built by the flow from the corrected RTL on their unchanged floorplans, pin plans
and settings, each in about two minutes on eight threads; level nie_eco2 by its ECO stages on the new nie. The flow's own
timing on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - run
     - level
     - synthesized cells
     - setup at SS / hold at FF
     - ECO rounds, router markers
   * - layout_24a
     - nie
     - 40,715 (40,804 in 2.3)
     - 15.7 / 5.0 ps
     - 0, 0
   * - layout_24b
     - nie_compact
     - 40,715
     - 31.7 / 6.1 ps
     - 0, 0
   * - layout_24c
     - nie_w128
     - 40,756
     - 31.1 / 6.5 ps
     - 0, 0
   * - eco_24a
     - nie_eco2
     - the patch, 23 spares
     - 14.5 / 5.0 ps
     - none needed, 0

The worst setup path of nie and nie_eco2 is now the pass-through input (``pt_in_data[23]`` to its first-stage register),
as on nie_w128 in 2.3; the register port's crossing into the read-data hold register keeps 91.9 ps against its 625 ps
bound on nie.

Level nie_eco2. The CONTROL patch taps nets and pins of level nie's routed netlist, which the new synthesis renamed. Each
port of ``eco/control_ports.tsv`` was found again by its function: the cone of its old net in release 2.3's routed netlist
(rebuilt from 2.3's commit, final DEF equal to layout_20b's) was evaluated over its registers and matched with the net of
the same truth table in the new netlist, and the read-data hold register's next-state AO32 and ``limit_over_q``'s D pin
were found by their registers. The stages then bound the patch to 23 spares, rerouted 46 nets (19 new) with no overflow or
router marker, and added 746.5 um of wire (``make eco-wire-length``). ``make eco-prove`` proved the patch netlist on the
new nie equivalent to the patched RTL in 11 s (prove_24a), and ``make eco-masks`` found 12 metal and via layers changed
(M2 to M7, V1 to V6) and no base layer. The level's footprint is level nie's LEF under its own cell name.

Level nie's hand-off LEF is byte for byte release 2.3's, and so 1.1's. The pin order of nie_compact and nie_w128 against it
passed, with the largest moves 9.4 and 7.2 um.

Sign-off
--------

Whole sign-off runs on the new layouts failed only on the record, which still held 2.3's figures, and on the pending rows
of gatesim and mutants under which nothing failed any more (signoff_24a on nie_w128 and nie_eco2, signoff_24b on nie; the
first runs of nie and nie_compact were stopped by the machine running out of memory with three sign-offs and a flow side by
side, and were run again one at a time). The records were then renewed one level at a time, each with SIGNOFF PASS:

::

    signoff_39  SIGNOFF PASS nie_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_40  SIGNOFF PASS nie_w128: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff_41  SIGNOFF PASS nie_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff_42  SIGNOFF PASS nie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on the four layouts (own_24a): floorplan, four-state reset, scan shift, networks, flow gate,
equivalence, bus tracks, clock tree, timing models, pin order, and each level's own (footprint, eco-masks and the memory
clock enable check on nie_eco2; memory derate, memory clock enable check and the level's bench on nie_w128), and the memory
clock enable check over the 20 memories of the common RTL.

Release run
-----------

release_24a ran ``make signoff SIGNOFF_ARGS=--release`` from a clean clone of 37969fb, with an empty HOME and build folder,
beside the lock. Every level was built from committed files and signed off with the record compared, and every own check,
the memory clock enable check and ``make def-compare`` passed, in 72 minutes 23 seconds:

::

    SIGNOFF PASS nie: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults                (signoff_43)
    SIGNOFF PASS nie_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults        (signoff_44)
    SIGNOFF PASS nie_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults                   (signoff_45)
    SIGNOFF PASS nie_w128: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults           (signoff_46)
    build/nie/final.def: OK  c0c92c02...   build/nie_compact/final.def: OK  33431773...
    build/nie_eco2/final.def: OK  7e2aca7b...   build/nie_w128/final.def: OK  75bab8a8...

The record compared 16 of 16 figures on each level, and every figure equals the record run's. ci_16, ``.ci/run`` in a fresh
clone of d83e218 with an empty HOME, passed 82 of 82 checks in 12 minutes 35 seconds.

2.3 against 2.4
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - nie
     - nie_compact
     - nie_eco2
     - nie_w128
   * - setup slack at SS, 2.3 / 2.4
     - 35.7 / 17.8 ps
     - 36.0 / 36.0 ps
     - 35.1 / 15.8 ps
     - 14.2 / 35.7 ps
   * - hold slack at FF, 2.3 / 2.4
     - 6.2 / 4.8 ps
     - 6.2 / 6.0 ps
     - 6.2 / 4.8 ps
     - 6.9 / 6.6 ps
   * - power at TT, 2.3 / 2.4
     - 101.62 / 101.94 mW
     - 102.58 / 101.31 mW
     - 101.63 / 101.95 mW
     - 108.05 / 107.19 mW
   * - static drop VDD / VSS, 2.4
     - 0.68% / 0.76%
     - 1.32% / 1.34%
     - 0.68% / 0.76%
     - 1.18% / 0.92%
   * - routed wire, 2.3 / 2.4
     - 434,618 / 436,033 um
     - 431,604 / 417,193 um
     - 2.0's plus the patch / 436,779 um
     - 417,900 / 414,249 um
   * - synthesized cells (sign-off), 2.3 / 2.4
     - 40,784 / 40,695
     - 40,784 / 40,695
     - 41,847 / 40,892 (patched RTL)
     - 40,705 / 40,734
   * - pass-through bus over a memory, whole memory / fullest band
     - 33% / 78%
     - 33% / 59%
     - 33% / 78%
     - 35% / 80%

The setup figure of nie and nie_eco2 fell by about 18 ps, to the pass-through input's margin; no path of the changed logic
is near the limit. Hold at FF on nie is 4.8 ps, the thinnest of any release, and met.

Scripts that the new layouts no longer need
-------------------------------------------

None of the ECO stages, scripts or patches became unneeded: level nie_eco2 is still the CONTROL register added to level
nie's routed database in the metal and via layers. Only the port table changed, and release 2.3's table, on 2.0's netlist,
runs at 512ba01 with the rest of that release.
