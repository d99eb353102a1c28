Alder-NIE specification
=======================

Alder-NIE estimates the noise and interference covariance of one 100 MHz carrier of a 64T64R radio unit in the beam domain. For
each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams (z = W^H y), measures the tone's energy,
tracks a median energy for each of 16 subbands, and folds z z^H into that subband's covariance record with exponential
forgetting. The IRC weight solver reads one subband's record at a time. The radio unit holds two instances, one for each
carrier. The block is hardened flat in ASAP7 at 1.475 GHz (678 ps) at the slow corner (SS, 0.63 V, 100 C).

What is visible at the ports and registers, with every arithmetic rule, is in the Alder-NIE interface document. This document
describes how the block implements it.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level and sign-off configuration
     - ``nie``
   * - top module
     - ``nie_top``
   * - clocks
     - ``core_clk`` (678 ps), ``cfg_clk`` (5 ns, asynchronous)
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``
   * - size parameter
     - ``BEAMS`` of ``nie_top``, default 16, even values 8 to 16
   * - throughput figure
     - ``FIGURE tone_cycles N`` from the workload run

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - count
     - function
   * - front end
     - ``nie_front_end``
     - 1
     - sample port, antenna count and framing, weight-set choice, weight read, sample broadcast, z_out control
   * - weight store
     - ``nie_weight_store``
     - 1
     - weight port, beat assembly, two weight memories (``nie_wgt_ram``), load and swap state
   * - projection lane
     - ``nie_proj_lane``
     - BEAMS/2
     - complex multiply-accumulate for two beams, round, shift and saturate into the lane's part of z_out
   * - energy unit
     - ``nie_energy``
     - 1
     - E = sum of |z|^2 over the beams
   * - median tracker
     - ``nie_median``
     - 1
     - 16 medians, step and outlier decision
   * - update lane
     - ``nie_update_lane``
     - 2
     - z copy, 68 products a tone, read-modify-write of nine covariance memories (``nie_cov_ram``)
   * - readout
     - ``nie_readout``
     - 1
     - readout port, snapshot and hold control, read of the lanes' memories
   * - register port
     - ``nie_regs``
     - 1
     - cfg_clk side of the port, the crossing, and the core-side registers
   * - pass-through
     - ``nie_pass``
     - 1
     - 513 bits, two register stages, no reset
   * - wrappers
     - ``nie_cov_ram``, ``nie_wgt_ram``, ``nie_clock_gate``, ``nie_sync``
     -
     - memories, the ICG cell, two-flop synchronizers

Data flow
---------

A tone is 64 samples taken one every two cycles, so a tone takes 128 cycles and the projection runs at exactly the input rate.
The projection has no spare cycle, so nothing in it may cost one: the weight set is chosen with each tone's first sample, and a
swap costs nothing. Everything after the projection runs once a tone and has slack.

Each sample carries a valid bit through the pipelines. A cycle without a sample is a bubble that every stage passes on, so the
last samples of a burst always reach the accumulators, z_out is written at the end of every complete tone, and input
starvation needs no stall.

Front end
~~~~~~~~~

The sample port registers the sample and its tags. The antenna counter and the framing rules of the interface document decide,
in the cycle after the handshake, whether the sample opens, continues, completes or drops a tone. A tone whose first sample
finds no active weight set is discarded. For a sample that the projection uses, the front end issues the weight read at the
antenna's address of the active set, and sends the sample with its valid, first and end bits down the broadcast. The end bit
is set only on antenna 63 of a complete tone.

The tone's subband and the fields s, k, p and t are captured with its first sample and travel with the tone to z_out.

The front end holds ``smp_ready`` low instead of taking antenna 63 while z_out still holds the previous tone, so a finished tone
always finds z_out free. No stage of the projection ever stops.

Weight store
~~~~~~~~~~~~

Two beats make one 256-bit word, written to the idle set's memory at the antenna's address. The word's second beat is held in
a register with the word's address and set, and the word is written in the cycle after that beat is taken, so that the
memory's clock enable can be a register (see Memory clocks). The beat count has already moved on by then, so the address and
set must come from those registers. The load state (beat count, the short and long flags, the loaded set and its eight-cycle age) follows the
interface document. The active set's memory is read once for each sample; the read word (registered at the memory's output) is
the broadcast weight word.

Projection lane
~~~~~~~~~~~~~~~

Lane l holds beams 2l and 2l + 1. The sample and the weight word reach the lanes in two register hops: the front end or weight
store, one group register for each half of the lanes, then the lane's operand register, so no net drives more than four lanes.
Each lane takes its 32-bit slice of the weight word (two beams). A sample occupies the lane for two cycles, one for each beam,
so a single complex multiplier serves both beams.

Pipeline, seven stages with a register after each: operand registers, with the weight recoded to radix-4 digits on its way in;
four 12x8 partial-product trees reduced to carry-save; the complex combine reduced to carry-save (real ii - qq, imaginary
iq + qi); carry-propagate to 21 bits, with the rounding term 2^(s-1) added to antenna 0's product; 27-bit accumulate, loaded
instead of added on antenna 0, the two beams swapping places every cycle; the arithmetic shift by s; the saturation into the
lane's part of z_out. z_out is written 12 cycles after the handshake of antenna 63. A clock gate on the lane is enabled while
any stage holds a valid sample.

z_out, energy and median
~~~~~~~~~~~~~~~~~~~~~~~~

z_out holds one finished tone (16 values of 12-bit I and Q, the subband and the fields) until the covariance side releases it.
The energy unit sums zI^2 + zQ^2 over the beams in a few cycles, and the median tracker then decides the tone with the
subband's median from before the tone, and steps the median. An outlier releases z_out at once. Every other tone is copied by
each update lane when that lane is free, and z_out is released once both lanes hold it.

Update lane
~~~~~~~~~~~

Lane 0 computes entries 0 to 67 and lane 1 entries 68 to 135. Each holds its own copy of z (16 x 24 bits) and its tone's
subband and k, so a lane can run up to one tone behind the other.

Pipeline: entry sequencer (i, j, address); operand select from the lane's z copy (two 16:1 multiplexers of 24 bits), with the
read address registered at the memory; four 12x12 products reduced to carry-save, with the read data registered; carry-propagate
to P (25 bits); D = P - R and the shift; R + (D >>> k) with saturation, and the write. An entry is written five cycles after it
is read and is not read again within 68 cycles, so the read-modify-write has no hazard inside a lane.

The lane's stall (a readout on its read port, a held subband, or no tone ready) stops only the entry sequencer. The stages behind
it drain, so an issued read is always captured and written back. The lane's read-data register captures in every cycle after the
lane's own read, whatever the stall, because the memory's output changes as soon as the readout reads it. The lane's clock gate
is enabled while any stage holds a valid entry or a new one enters.

Each of the lane's memories has its own clock enable register, set in the cycle before each cycle in which the lane or the
readout reads that memory or the lane writes it (see Memory clocks).

Memory map of a lane: entry e (0 to 67) of subband m is word w = 68m + e, in memory w >> 7 at address w & 127. The memory word
holds I in bits 23 to 0 and Q in bits 47 to 24; bits 63 to 48 are never written.

Readout
~~~~~~~

The readout port registers the request. A readout of subband m marks every tone of m that is in flight when the request is taken
(in the projection after its last sample, in z_out, or in either lane) as part of the snapshot; tones of m that arrive later are
not marked. A lane does not take an unmarked tone of m from z_out until its own half of the readout has been read. The readout
starts once no marked tone remains, reads lane 0's 68 entries and then lane 1's, one a cycle, and has priority on each lane's
read port for those cycles. Its own capture register, the output register of ``rdo_i`` and ``rdo_q``, takes the memory's output.

From the handshake in cycle h: the request register in h + 1, the start decision in h + 2, the read address at the memory and
the lane's stall register in h + 3 (the memory registers the address at the end of h + 3), the memory's output in h + 4, and
the output register shows entry 0 in h + 5. The lane's stall covers exactly the 68 cycles in which the readout reads it.
The readout reads the entries in the lane's own order, so it can start while the lane still writes the last entries of a tone
of the snapshot: each entry is read at least 65 cycles after its write.

The entry saturation is built as the arithmetic defines it, although it cannot act. The median's clamps are not built,
because E is at most 2^27: a step up from M < E stays below 2^28, and a step down happens only from M >= 1.

Register port
~~~~~~~~~~~~~

The cfg side registers the port's inputs and turns an accepted request into a request level, with address, write flag and
data held in cfg-domain registers. The level crosses through ``nie_sync``; the core side executes the access once, writes a
register or captures the read data in a hold register, and raises its acknowledge level, which crosses back. The cfg side then
registers the read data, which has been stable for two cycles, raises ``cfg_ack``, and drops the request level when ``cfg_req``
falls. The core drops its acknowledge when it sees the request level low, and ``cfg_ack`` falls when the cfg side sees that.
Address, write flag, write data and read data are qualified crossings: they are stable whenever the level that qualifies them
changes.

Pass-through
~~~~~~~~~~~~

513 bits in two register stages with no reset and no clock gate: the first stage along the west edge, the second along the
east edge, each bit in the order of its pins.

Stall network
-------------

Every stall is a register, computed one cycle ahead, and reaches every enable and clock gate of its unit in the next cycle.

.. list-table::
   :header-rows: 1

   * - cause
     - carried by
     - reaches
   * - input starvation
     - the front end's registered sample valid
     - the broadcast, every projection stage, the lanes' clock gates
   * - weight swap
     - the tone's registered set select
     - the weight read; costs no cycle
   * - z_out occupied
     - the front end's registered hold of antenna 63
     - ``smp_ready``
   * - readout, held subband, no tone
     - each update lane's stall register
     - the lane's entry sequencer and clock gate, and its memories' clock enable registers

A memory's clock enable register takes the stall register's input, not its output, because it decides the memory's clock
one cycle ahead (see Memory clocks). Its gate therefore follows the stall in the same cycle as the lane's read enable.

The sample valid and each update lane's stall are replicated, one copy for each group of lanes or for each unit, placed beside
what they drive, and synthesis keeps the copies.

Arithmetic
----------

The rules are those of the interface document, section Estimate and median. The widths follow from the operands.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
   * - sample, z
     - 12-bit signed I and Q
   * - weight
     - 8-bit signed I and Q
   * - projection product, accumulator
     - 21 bits, 27 bits (64 terms of at most 2^19 each)
   * - energy, median
     - 28 bits unsigned (16 x 2 x 2^22 = 2^27 at most)
   * - covariance product P
     - 25 bits signed (2 x 2^22 at most)
   * - entry
     - 24 bits signed

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - size (um)
     - use
   * - covariance records
     - fakeregfile_128x64, two-port
     - 18, nine for each update lane
     - 8.36 x 33.6
     - 16 subbands x 68 entries use 1,088 of a lane's 1,152 words
   * - combining matrices
     - fakeram7_64x256, single port
     - 2, one for each set
     - 33.25 x 46.8
     - one word for each antenna, 16 beams x 16 bits

The kit ships no behavioural model with these macros' ports, so the project's own models stand beside the RTL (models/). Both
read synchronously: the output changes after the clock edge that samples an enabled read, and holds otherwise. Each wrapper
holds the memory's clock gate (see Memory clocks). The register file's wrapper gives its read and write ports the one gated
clock, so its model stops the simulation with an error when an enabled read
or write comes on an edge of one clock pin that the other pin does not share in the same time step. A write clock pin that is
inverted or on another clock then fails every run, even where no read meets the word early. The macros'
timing views are typical only, so every figure that rests on them is an estimate, and timing derates them by 10%. Every macro
input needs 50 ps of hold.

Start, errors and resets
------------------------

After the core reset ends, the update lanes write zeros to all 1,152 words of their memories, which takes 128 cycles, and every
median is set to 2^28 - 1, so the first tones are never outliers. The ready outputs stay low until then. The error rules are in
the interface document.

Each reset acts on its own domain only. The resets are synchronized in their domains by ``nie_sync`` and then act
synchronously. Registers that need no reset have none: the pass-through, the datapath registers behind valid bits, and the
read-data hold register of the register port, which keeps a read that completes across a core reset correct.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core_clk
     - 678 ps, setup uncertainty 20 ps, hold uncertainty 8 ps, 5% OCV
   * - cfg_clk
     - 5 ns, asynchronous; crossings bounded by set_max_delay -ignore_clock_latency and set_false_path -hold
   * - sample inputs
     - 270 ps after the clock, 388 ps left in the block
   * - weight and readout request inputs
     - 300 ps
   * - readout outputs and readies
     - 340 ps before the clock, 318 ps left in the block
   * - pass-through
     - 373 ps in and out, 285 ps left on each side
   * - register port
     - 2 ns in and out on cfg_clk
   * - port model
     - driven by BUFx4_ASAP7_75t_L, loaded with 5 fF

Every input port drives a register and every output port is driven by one, with no logic between. Port registers are never
behind a clock gate, since sign-off holds their clock arrival within 30 ps of the mean.

The core_clk tree is rooted at the die's centre and built with LVT buffers. The memories' clock pins hang on an earlier branch,
by about 70 ps (the 50 ps hold, 8 ps of uncertainty and the derates), so their input hold is met by skew rather than by some
thousands of delay buffers; the read side gains the same time.

Memory clocks
~~~~~~~~~~~~~

Each memory's clock passes an ICG cell (``nie_clock_gate``) in its wrapper, and both pins of a register file take the one gated
clock, so they share every edge as before. The wrapper's memory variant is ICGx8DC_ASAP7_75t_L, because a register file's
two clock pins take 50 fF, above the 46 fF limit of the lanes' ICGx1 and enough to slow ICGx4 past the clock slew limit. The
gate is enabled by a register of its own, set in cycle c - 1 exactly when the memory is read or written in cycle c. Memories take power on every clock edge, whether or not they are enabled, so the gate
removes the clock power of every cycle without an access (see Power).

Each enable register is loaded with the value that the memory's enables will have in the next cycle. Those enables are all
registers, or logic on registers, so their next values are those registers' inputs, which are known one cycle ahead.

.. list-table::
   :header-rows: 1

   * - memory
     - enabled in the next cycle when
   * - covariance memory k of a lane
     - not in reset, and either the lane is clearing, the entry in the write stage's input register (``valid_4_q``,
       ``word_4_q``) falls in memory k, or a read is issued next cycle to a word of memory k. The read next cycle is the
       readout's (its claim of the lane, at the readout's word register) or else, when a tone is in the lane next cycle, the
       lane's own, at the sequencer's next word (the first word of a new tone, the word after the current one when an entry is
       issued, or the current word).
   * - weight memory of set A or B
     - not in reset, and either the front end reads that set next cycle (its next weight read valid and set select), or a word
       is complete in this cycle and the set is the idle one. The write follows one cycle later from the registers that hold
       the second beat, the address and the set.

The enable is not taken from the input ports, which drive registers alone (see Clocks and timing). A weight beat is known
to be taken only once it is registered, which is why the weight memories write one cycle late.

Timing of the enable. The enable register is on the register tree and the gate's clock pin on the memory branch, which is
early at SS by the lead and the gate's own delay, and the gate's setup is about 83 ps at SS (103 ps with a slow enable). The
enable therefore loses about 250 ps of the 678 ps period and gains the early clock for hold. On the routed layout of run
signoff_7 the worst enable has 158.8 ps of setup slack at its gate at SS, and the worst path into an enable register 113.8 ps
(the run record Stall network and broadcast operands, Memory clock gates). The logic in front of the enable register is at most a 4-bit compare and a few gates, from registers of
the lane, the readout or the front end.

Each memory branch ends at its gate, placed beside the memory's clock pins, so the gate replaces the buffer that 1.0 had there.
The gate is slower than that buffer and puts more load on the group's feed. In 1.0 the lane groups already needed no delay
buffer to reach the lead, so the lead now comes out at what the branch reaches, and the hold repair after the tree covers any
memory input that the smaller lead leaves short. On the routed layout of signoff_7 the lead is 59.6, 40.6 and 28.7 ps at SS,
TT and FF, against 71.6, 48.1 and 34.7 ps in 1.0 (the layout document, Clock tree).

Scan. In shift mode ``scan_en`` holds each gate open, so the memories are clocked in every shift cycle and take whatever the
chains shift into their enables, as in 1.0. In capture the gate follows its enable register, which is a scan flip-flop. A
memory's contents are not defined after scan test. The core reset that follows clears the covariance memories. The weight
memories keep what scan left, which is never read, because no set is active after a reset and the first load goes to set A.

Reset. The reset is synchronous, so in the first cycle of a core reset each memory still makes the access that was decided
before it, with its enable. From the second reset cycle on, the enable registers and every access are 0. The first enabled
cycle after a core reset is a lane's first clearing write, one cycle after the reset ends, and the weight memories' first
after the reset is their first read or write.

Test
----

Full scan with synchronous reset: every flip-flop is a scan flip-flop. Sixteen core_clk chains are balanced within one flip-flop
and one cfg_clk chain is stitched apart, all by placement, and no chain ends on a synchronizer's first stage. ``scan_en`` drives
the clock gates' test enable and has its own buffer tree. In shift mode both clocks run at 10 ns and ``scan_en`` is 1 by case
analysis.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, sized from the first synthesized netlist with scan flip-flops: its
standard-cell area plus the 8,168 um2 of macros, divided by 0.62. Channels and strips count as core.

- Covariance memories in the south half, lane 0's nine west of the centre line and lane 1's nine east of it, as facing pairs
  with their pin edges toward a shared channel. No cell sits in a channel narrower than 14 um, because its rows get no tap.
  Each update lane's logic lies north of its memories.
- Weight memories at the north centre, below the weight pins, their pin edges facing a channel that holds the weight assembly
  and the front end.
- Projection lanes four on each side of the weight memories, above their update lane's logic. Energy and median on the centre
  line.
- Readout and register port at the south centre, beside their pins.
- Pass-through registers in columns several flip-flops wide along the west and east edges, bit order as the pins, which are
  spread over most of the edge height. Over a memory the bus uses only M6, at most half of its tracks.
- Pins: north and south on M5 and M7, west and east on M4 and M6, each interface in its own span in bit order. 1,376 pins: 166
  north, 184 south, 513 west, 513 east.

Power grid
----------

Signals route on M2 to M7. Power is on M1 and M2 rails, M5 straps, and M8 and M9 straps; the block's supply pins are the M9
straps. At least two M5 straps cross every memory, to reach its M4 supply pins. The pitch of M5, M8 and M9 comes from the 2%
IR-drop limit, with the memories drawing 1.5 mW (128x64) and 3 mW (64x256) each as estimates.

Power
-----

Release 1.0 drew 234.8 mW at TT on the workload run (signoff_6), 186.5 mW of it in the memories. The kit's views charge a
memory 1.345 pJ on every edge of each clock pin, whatever its enables: 5.38 pJ a cycle for a register file (two pins) and
2.69 pJ for a weight memory, or 7.94 mW and 3.97 mW at 1.475 GHz. The sign-off limits add a fixed 1.5 mW for each register
file and 3 mW for each weight memory (33 mW in all). With the memory clocks gated, a memory takes its clock power only in the
cycles in which it is read or written. Its access rate follows from the design:

.. list-table::
   :header-rows: 1

   * - memory
     - accesses
     - share of cycles
   * - covariance memory
     - A lane reads its 68 entries of a tone in 68 cycles and writes each five cycles later. An even subband's 68 words lie in
       one memory, which is enabled in 73 cycles, and an odd subband's straddle two (68m mod 128 + 67 >= 128), which are
       enabled in 78 cycles between them. One tone every 128 cycles spread over nine memories gives 75.5 / (9 x 128). A
       readout of 136 cycles reads 68 entries in each lane.
     - 6.6% at the full tone rate, plus one eighteenth of the cycles that readouts take
   * - weight memory, active set
     - one read for each sample, a sample every two cycles
     - 50% at the full input rate
   * - weight memory, idle set
     - one write for each two beats while a set loads, a beat every two cycles at most
     - at most 25% while loading, else none

The workload run takes about 151 cycles a tone and a readout about every three tones. At these rates the memories' clock
power is about 10 mW for the register files and 2 mW for the weight memories, against 150.9 mW ungated. With 48.3 mW outside
the memories in 1.0, the 33 mW of fixed estimates, 2.6 mW of the memories' leakage, and about 1 mW for the gates and their
enables, the workload run should draw about 97 mW. The project's own goal on the workload run is at most
115 mW at TT, in signoff/nie.toml.

The gate check's counts on the workload run (``make gate-check``) agree: each covariance memory is enabled in 4.0% to 9.7% of
the cycles (7.7% on average, readouts included) and each weight memory in 22% to 23%. Sign-off measured 97.3 mW on signoff_7,
48.5 mW of it in the memories (15.5 mW from their views and the 33 mW of fixed estimates), against 234.8 and 186.5 mW in 1.0.

Counter clear
-------------

Release 1.2 adds the ``COUNTER_CLEAR`` register of the interface document as a functional ECO on the routed database of
release 1.1. The RTL, testbench and scripts of 1.1 are not edited, so make still rebuilds the 1.1 database from them. The
change is a patch in eco/ that make applies to a copy of the RTL and of the testbench, and a script on the routed database
that adds the same logic as gates. The reasoning below is for the patched RTL and holds for the gates too.

Logic. The register block decodes the clear from the access that it executes:

.. code-block:: text

   counter_clear = execute & held_write_q & (held_addr_q == 3) & held_wdata_q[0]

``held_wdata_q`` already keeps bit 0 of the write data for ``CONFIG``, so no input register is added. The clear goes to the
front end (``NOSET_TONES``, ``FRAME_ERRORS``, ``STRAY_SAMPLES``, ``SLOT_ERRORS``), the weight store (``WGT_SHORT``,
``WGT_LONG``) and the median tracker (``OUTLIER_TONES``, ``UPDATE_TONES``). In each counter's register the clear ranks below
the core reset and above the count, so the counter is 0 at the next edge whatever it counts in that cycle. No register is
added, so the clock tree's cells and sinks, the scan chains and the flip-flop count stay those of 1.1. The read mux already returns 0 for
0x000C, and a write there already executes and is acknowledged like any other.

In the layout the counters stand together east of the die's centre (x 160 to 171 um, y 31 to 51 um on the 1.1 database), and
the register block's held registers and synchronizers along the south edge (x 104 to 160 um, y 2 to 11 um). The ECO adds:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - placed
   * - decode of the held address, write flag, write data bit 0 and the execute condition
     - 7 (AND4, AND4, AND4, NOR2, NOR3, AND3, AND4)
     - above its inputs, just north of the south edge strip
   * - driver of the long wire to the counters
     - 1 (BUFx6f)
     - beside the decode
   * - one inverter for each counter, giving the active-low clear
     - 8 (INVx3)
     - at the centre of its 16 flip-flops
   * - an AND2 in front of the D pin of each counter bit, with the active-low clear as its second input
     - 128
     - beside its flip-flop
   * - total
     - 144
     -

The cells are LVT. A first trial with RVT cells left 32.7 ps of setup slack at SS on the clear's path, against 42.7 ps for
the worst path of the 1.1 database (runs/eco.rst). The execute condition is rebuilt from its registers (the request
synchronizer's output and the acknowledge level) rather than taken from a net of the 1.1 netlist, because synthesis names
no such net. The core reset is left out of the gates'
decode. It already sets every counter to 0 ahead of the clear, so the counters' next state is that of the patched RTL in
every cycle, and the equivalence check proves it. Every register is an SDFH flip-flop with an inverting output, so the
decode reads each register's QN pin with the opposite polarity. Synthesis maps the D pin of each counter bit to the true
next state, which the gate ANDs with the active-low clear.

Nets. The 128 nets that fed the counters' D pins now end at the AND2 gates, the 18 register outputs that the decode reads
gain one load each, and 144 nets are new (the decode's six inner nets, the clear, its buffer's output, the eight counter
branches and the 128 gate outputs). The estimate is 144 cells added and about 300 nets rerouted (290 that the change
touches, and a few neighbours that the router moves). The ECO's sign-off configuration bounds each at twice the estimate.

Placement. The new cells take sites that hold only filler cells, chosen by query as the nearest run of fillers whose width
equals the cell's, so that no other cell moves and only those fillers are removed. The routed core is about 67% used, so
free sites stand within a few microns of every counter bit. The router may still redraw the wires of neighbouring nets, and
on the ECO's layout it redrew short pieces of three clock nets (runs/eco.rst).

Timing. The clear's path starts at the request synchronizer's output and the acknowledge level, which are core_clk
registers, and at the held registers, which are cfg_clk registers held stable while the access executes. The cfg_clk
paths are bounded by the existing 678 ps maximum delay without clock latency. The path is three gate levels of decode,
about 100 um of wire from the decode's inputs to the counters with one buffer, the counter's inverter and the AND2. The
plan put it at about 250 ps, and on the ECO's layout it takes 484 ps at SS from the held registers' clock pins, against the
678 ps bound. The counters' own paths lose the AND2's delay, about 20 to 30 ps at SS, and the worst of them
had about 75 ps of setup slack at SS on the 1.1 database. The gate adds delay on every counter input, so hold at FF on the
counters (about 35 ps at worst on 1.1) can only grow, and the decode starts from registers of the other domain or from
core_clk registers several gates away. The figures of the ECO's layout are in runs/eco.rst.

Crossing. The held registers reach the counters through the decode, which the synchronized request level qualifies, as
they reach ``CONFIG``. The request level is stable for the whole access and the held registers do not change while it is
high, so the clear is a single cycle of execute. The existing qualified crossing entries name the held registers and cover
the new destinations.

Scan. The new gates are combinational and stand in front of D pins, so the chains, their order and their length are
unchanged. In shift mode ``scan_en`` selects the scan input of each counter bit and the gates have no effect. In capture
the clear follows the scanned values of the held registers and the synchronizer, as any other logic.

Reset. A clear that is pending when a core reset starts executes after the reset ends and before any port can take a
transfer, so it changes nothing that can be seen. A cfg reset drops the request level, and the core either executed the
clear before it or never does. The acknowledge level stops a second execution of the same request, but a master that holds
``cfg_req`` through the cfg reset has its request taken again once the reset ends, so the clear can then execute twice, as
any write can (the interface document, section Resets).

Size
----

The beam count sets the size: projection lanes are half the beams. The first synthesis at BEAMS = 16 gave 39,977 cells
(8,706 flip-flops, 13,897 um2 with the memories) against the requirement's estimate of about 78,000, so BEAMS stays at 16, its
largest value, and the planned size is 40,000 cells rather than 78,000. The design is neither padded nor cut to reach the
estimate. The estimate of the plan by unit (51,000) was also high, mostly in the projection lanes. After the lanes were
pipelined for the slow corner the netlist of 1.0 had 39,465 cells and 10,075 flip-flops (sign-off's size figures). The memory
clock gates of 1.1, their enable registers and the weight store's second-beat register bring it to 40,455 cells and 10,231
flip-flops (signoff_7). The counter clear of 1.2 adds 144 cells to the final netlist of 1.1 (49,650 cells) and no flip-flop.
Synthesized alone for sign-off and equivalence, the patched RTL maps to 40,202 cells (eco_layout1).

RTL freeze
----------

Release 1.0 was built from RTL frozen at commit fd3baea. The power report of that release (run signoff_6) put 186.5 of
234.8 mW in the memories, whose clock pins took power in every cycle, and the RTL was reopened for release 1.1 only to gate
the memory clocks (see Memory clocks). The frozen outline and BEAMS = 16 are kept.

For release 1.0, the RTL was frozen at commit fd3baea. The register file's simulation model was changed after it only to
refuse an access whose clock edge is not shared by both ports (see Memories), which changes no result of a correct design.
The outline is frozen with it at 197.694 x 123.660 um (1.6:1, long side east-west), which puts the netlist with scan
flip-flops (6,976 um2 of cells and 8,168 um2 of memories) at 61.95% of the core. The RTL of release 1.1 is that of commit
167ba2a. Later RTL changes need a reason from a report, a review or a failing test. Release 1.2 leaves rtl/ as it is and
adds the counter clear as a patch and an ECO (see Counter clear).
