Alder-NIE specification
=======================

Alder-NIE estimates the noise and interference covariance of one 100 MHz carrier of a 64T64R radio unit in the beam domain. For
each reserved null tone or guard tone it projects the 64 antenna samples onto 16 beams (z = W^H y), measures the tone's energy,
tracks a median energy for each of 16 subbands, and folds z z^H into that subband's covariance record with exponential
forgetting. The IRC weight solver reads one subband's record at a time. The radio unit holds two instances, one for each
carrier. The block is hardened flat in ASAP7 at 1.6 GHz (625 ps) at the slow corner (SS, 0.63 V, 100 C).

This document specifies release 2.0, the 1.6 GHz grade. It is built from the RTL on the outline, pins and pin order of
releases 1.1 and 1.2, so the chip's floorplan takes it unchanged. The counter clear of 1.2 is part of its RTL, and its layout
carries spare cells so that a later fix can be made in metal alone.
It also specifies the compact derivative, the layout level ``nie_compact``, which hardens the same netlist on a die of at
most 21,845 um2 (see Compact level), and the level ``nie_w128``, which keeps both weight sets in four 128-word memories on
a die of at most 21,975 um2 (see Weights in 128-word memories).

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
     - ``core_clk`` (625 ps), ``cfg_clk`` (5 ns, asynchronous)
   * - modes
     - ``func``, ``shift`` (scan shift, both clocks at 10 ns)
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``
   * - size parameter
     - ``BEAMS`` of ``nie_top``, default 16, even values 8 to 16
   * - throughput figure
     - cycles a tone, less 70 for each readout (``FIGURE tone_cycles N``, from the workload run)
   * - spare cells
     - ``spare_NN_KIND`` (cluster NN, such as ``spare_07_nand2``), tie net ``spare_NN_lo``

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
starts once no marked tone is left in the projection or z_out and lane 0 has issued every entry of its marked tones, reads
lane 0's 68 entries and then lane 1's, one a cycle, and has priority on each lane's read port for those cycles. Its own
capture register, the output register of ``rdo_i`` and ``rdo_q``, takes the memory's output.

The start does not wait for a marked tone that lane 1 has taken. Lane 1 issues an entry of that tone in every cycle until the
readout claims its read port, 69 cycles after the start, by when the tone's 68 entries have all been issued, and the readout
reads each of them more than 60 cycles after its write. A marked tone that lane 1 has not yet taken is still in z_out, and the
readout waits for it there. So a readout of the subband that the tones update waits only for lane 0's half of the tone before
it, and costs about 14 cycles of throughput.

From the handshake in cycle h: the request register in h + 1, the start decision in h + 2, the read address at the memory and
the lane's stall register in h + 3 (the memory registers the address at the end of h + 3), the memory's output in h + 4, and
the output register shows entry 0 in h + 5. The lane's stall covers exactly the 68 cycles in which the readout reads it.
The readout reads the entries in the lane's own order, so it can start while lane 0 still writes the last entries of a tone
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

The core executes an access when its synchronized request level is high and its acknowledge level low, and never during a
core reset. The acknowledge level has no reset: it stays high through a core reset for as long as the synchronized request
level does, and falls once that level has fallen, in reset or not. So an access executed before a core reset is not executed
again after it, the read-data hold register is not loaded while the cfg side may copy it, and an access not yet executed when
the reset starts executes once after it.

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
read-data hold register of the register port, which keeps a read that completes across a core reset correct, and the register
port's acknowledge level, which a core reset must not clear while the request it answers is still high (Register port).

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core_clk
     - 625 ps (1.6 GHz), setup uncertainty 20 ps, hold uncertainty 8 ps, 5% OCV, 10% on the memories
   * - cfg_clk
     - 5 ns, asynchronous. Crossings are bounded at the core period (625 ps) by set_max_delay -ignore_clock_latency and have
       no hold check.
   * - sample inputs
     - 270 ps after the clock, 355 ps left in the block
   * - weight and readout request inputs
     - 300 ps after the clock, 325 ps left in the block
   * - readout outputs and readies
     - 340 ps before the clock, 285 ps left in the block
   * - pass-through
     - 373 ps in and out, 252 ps left on each side
   * - register port
     - 2 ns in and out on cfg_clk
   * - shift mode
     - both clocks at 10 ns
   * - port model
     - driven by BUFx4_ASAP7_75t_L, loaded with 5 fF

The outside delays are the chip's and keep the absolute figures of 1.x, so the time left in the block (the period less the
outside delay, before the setup uncertainty) loses the whole 53 ps by which the period shrinks. The locked limits allow a
core period of up to 678 ps, and 625 ps is the project's own goal in signoff/nie.toml. cfg_clk and the shift mode are
unchanged.

Every input port drives a register and every output port is driven by one, with no logic between. Port registers are never
behind a clock gate, since sign-off holds their clock arrival within 30 ps of the mean.

The core_clk tree is built by the tree builder from the clock pin on the north edge, with LVT buffers, and its first buffer
stands in the weight channel (at (111.8, 81.5) um on layout_20b). The memories' clock pins hang on an earlier branch,
by about 70 ps (the 50 ps hold, 8 ps of uncertainty and the derates), so their input hold is met by skew rather than by some
thousands of delay buffers; the read side gains the same time.

Timing at 625 ps
~~~~~~~~~~~~~~~~

A path keeps its delay when only the period changes, so every slack of the 1.2 layout falls by 53 ps at 625 ps. Synthesis at
625 ps sizes the logic again, and the layout repairs what is left. The RTL changes only where placed timing at 625 ps shows a
path that the flow cannot close, and only in a way that the locked testbench passes. Synthesis and repair may use SLVT cells
up to the limit of 32% of the cells, against 7.1% in 1.2.

The figures of 1.2 below come from its routed layout at SS: sign-off (signoff_11), the network report on it
(runs/networks.rst) and, for the pass-through, the flow's extraction.

.. list-table::
   :header-rows: 1

   * - path at SS
     - 1.2 at 678 ps
     - same path at 625 ps
     - measure
   * - pass-through input, ``pt_in_data[115]`` to ``u_pass.west_data_q[115]``
     - 42.7 ps
     - -10.3 ps
     - the first stage's hold fix and clock arrival (below)
   * - update lane multiplier, ``u_upd0.operand_column_q`` to ``u_mul_ii.sum``
     - 46.1 ps
     - -6.9 ps
     - synthesis and repair at 625 ps
   * - broadcast, ``bcast_weight_q`` into a lane's partial-product tree
     - 50.0 ps
     - -3.0 ps
     - synthesis and repair at 625 ps
   * - stall network
     - 149.7 ps
     - 96.7 ps
     -
   * - into a memory clock enable register
     - 113.4 ps
     - 60.4 ps
     -
   * - at a memory clock gate's enable
     - 158.8 ps
     - 105.8 ps
     -
   * - worst setup slack in sign-off, SS / TT / FF
     - 48.9 / 136.6 / 177.7 ps
     - -4.1 / 83.6 / 124.7 ps
     -

Ports. The time that a port path has inside the block, after the 20 ps of setup uncertainty, is:

.. list-table::
   :header-rows: 1

   * - port path
     - outside delay
     - left in the block
     - after uncertainty
     - after uncertainty in 1.2
   * - sample inputs
     - 270 ps
     - 355 ps
     - 335 ps
     - 388 ps
   * - weight and readout request inputs
     - 300 ps
     - 325 ps
     - 305 ps
     - 358 ps
   * - readout outputs and readies
     - 340 ps
     - 285 ps
     - 265 ps
     - 318 ps
   * - pass-through input and output
     - 373 ps
     - 252 ps
     - 232 ps
     - 285 ps

An input path is the pin's wire, the input buffer that the layout places at every input, any hold buffers, the wire to the
register and its setup. Its register's clock counts against the registers' mean arrival, to which the outside delay refers,
with the 5% derates of both clock paths. An output path is its register's late clock against the mean, the clock-to-output,
the output buffer and the wire.

Pass-through input. The bus's first half is the worst path of 1.2. After 373 ps outside, the input buffer and four hold
buffers take 141 ps at SS, and the report puts the register's clock 41 ps before the mean, the derates included. The
register's setup and the wires are the rest, 60.3 ps by difference:

.. code-block:: text

   1.2:      678 - 20 - 41 - 373 - 141 - 60.3 =  42.7 ps
   625 ps:   625 - 20 - 41 - 373 - 141 - 60.3 = -10.3 ps

At 625 ps the buffer chain may take 141 - 10.3 = 130.7 ps at SS. The input buffer (a BUFx4 from the pin) takes about 41 ps
of it, so the hold buffers may take 89.7 ps, 90% of the 100 ps of 1.2's four. Three of the four fit, with 14.7 ps of setup
slack left, and the fourth must go.

Hold at FF sets how short the chain may be. The minimum outside delay is 0 (the SDC and the locked limits), so new data can
reach the pin at the mean clock arrival, and the whole hold requirement falls inside the block. The data must arrive after
the register's clock at FF, taken late, less the reference taken early, plus the 8 ps of hold uncertainty and the flip-flop's
hold time (about 8 ps for SDFHx1 at FF). With the register's clock at the mean, the derates alone part the two clocks by 10%
of 140.6 ps (1.2's register mean at FF), 14.1 ps. The need is then 14.1 + 8 + 8 = 30.1 ps, or 35.1 ps with the 5 ps that the
layout's hold repair keeps in hand. Each picosecond by which the register's clock stands later than the mean at FF adds one.

The kit's buffers are not much slower at SS than the clock tree is. A BUFx4 into 2.88 fF takes 30.6 ps at SS and 19.0 ps
at FF, and across the tables of BUFx2, BUFx4 and HB1 to HB4 the ratio lies between 1.44 and 2.23, about 1.9 to 2.0 for a
chain of them, against 1.74 for the tree (245.0 against 140.6 ps). Moving the first stage's clock later as a whole therefore
gains little at SS, since the hold buffers that the later clock calls for at FF cost about as much as the move. What counts
is that the first stage's clock stands near the register mean at both corners, and the tree builder does not set one group's
arrival. The first stage is therefore built and checked as follows:

- The tree builder balances the first stage with every other register, and sign-off holds each port register within
  31.25 ps (5% of the period) of the mean at every corner. ``make clock-tree`` reports the stage's arrival against the mean
  at SS, TT and FF (rows pass-in and pass-out).
- The layout repairs hold at the slow and fast corners together, so the chain is sized for the need at FF with the clock
  where it stands, and the setup repair at SS shortens it again where it can.
- With the clock at the mean, the need at FF is 35.1 ps. The input buffer and two hold buffers meet it, and the input half
  then keeps a few tens of picoseconds at SS. A clock that stands early at SS and late at FF, as 1.2's did, needs a third
  hold buffer and leaves less.

On layout_20b the first stage stands 3.9 ps before the register mean at SS, 0.2 ps at TT and 1.9 ps after it at FF, and
the second stage within 0.7 ps of it at every corner. The whole sign-off run on it (signoff_14) closed the first half with
35.7 ps at SS, at ``pt_in_data[256]`` to ``u_pass.west_data_q[256]``, its worst path at SS, TT and FF:

.. code-block:: text

   period                                     625.0 ps
   setup uncertainty                          -20.0
   capture clock before the launch reference  -40.1   (211.7 against 251.8 ps, derates included)
   outside delay                             -373.0
   pin wire                                    -2.3
   input buffer (BUFx4)                       -41.1
   two hold buffers (BUFx4)                   -81.6
   setup (SDFHx4)                             -31.1
   slack                                       35.7 ps

The chain is 122.8 ps at SS, against 141 ps of an input buffer and four hold buffers in 1.2.

Pass-through output and crossing. The second stage has 232 ps after uncertainty for its clock against the mean with the
derates (24.5 ps at the mean), its clock-to-output (63 to 106 ps for SDFHx1 at SS), the output buffer and the wire. That
leaves about 100 ps for the buffer and the wire. Its hold at FF is met by the clock-to-output and the buffer. Between the
stages each bit crosses the die once, on M4 or M6 at its own height, in a whole period less uncertainty (605 ps). Neither part
was the worst path of 1.2 or of signoff_14.

Other ports. With the same chain as the bus's first half, the sample inputs would keep 103 ps and the weight and request
inputs 73 ps more than it, 92.7 and 62.7 ps at 625 ps. The readout outputs have 265 ps after uncertainty for the output
register's clock, clock-to-output, buffer and wire, and had 65.0 ps of setup slack at SS in signoff_14 (``rdo_valid``).
The register port keeps 2 ns on each side of a 5 ns period.

Broadcast and multipliers. The broadcast's worst path runs from a lane's operand register (``bcast_weight_q``, the weight
already recoded to radix-4 digits) into the lane's partial-product tree, so it lies inside one lane, and the broadcast's
fanout does not enter it. The update lane's worst path runs from the register of the selected column operand (z_j) into the
carry-save sum of a 12x12 product. Both are logic between registers of one unit, short by 3.0 and 6.9 ps at 625 ps, a few
percent of their delay, and synthesis at 625 ps sizes them with the rest. If placed timing at 625 ps still shows either one
short after repair, its RTL change is planned from that report. Placed timing met 625 ps (52.3 ps at SS on layout_20a,
``u_upd0.u_mul_qi.sum[11]``), so the RTL is unchanged, and on layout_20b the broadcast keeps 39.2 ps at SS
(``make networks``).

Crossings. Every path between the clocks, and the core reset's settling, is bounded at one core period (625 ps) without clock
latency, so neither tree's insertion enters. The register port's held registers stay stable for the whole access, and the
core side reads them only after its synchronized request level has changed, so settling within one core period is enough.
The longest such path of 1.2 was the counter clear's ECO path, 484 ps at SS from the held registers' clock pins. At 625 ps it
would keep 141 ps less the counter's setup. The synthesized clear is given under Counter clear.

Clock tree. The tree is built as in 1.2. Its insertion (register mean 245.0, 178.6 and 140.6 ps at SS, TT and FF, skew
15.5, 12.7 and 13.3 ps, on signoff_11's layout) enters no crossing, which is bounded without clock latency. The port budgets
count from the register mean, but the derates enter them: two clock paths that part near the root differ by up to 10% of
the insertion, less what they share, so a port register's clock at the mean is taken 10% early or late against the
reference (24.5 ps at SS in 1.2, 23.2 ps on layout_20b's mean of 231.9 ps). A larger tree therefore costs the port paths as
well as every other path, and the tree is held to 1.2's insertion or less. On layout_20b the register mean is 231.9, 168.7
and 132.7 ps and the skew 22.5, 19.6 and 19.0 ps at SS, TT and FF (``make clock-tree``). The memory branch is aimed about
70 ps ahead for the memories' 50 ps of input hold, and the hold repair after the tree covers whatever it falls short. Its
lead is what the branch reaches: 59.7 ps at SS in 1.2, 45.2, 30.0 and 20.2 ps at SS, TT and FF on layout_20b. The paths
into the memories' inputs lose 53 ps of setup like the rest.

Hold at FF. Hold does not depend on the period, but sizing for 625 ps shortens short paths too. 1.2 ended with 6.8 ps at FF.
The layout's hold repair keeps 5 ps in hand on placement and global-route wires and 3 ps on routed wires. signoff_14
ended at FF with 6.2 ps, at the scan input of ``g_proj[3].u_proj.bcast_weight_q[13]`` from
``g_proj[3].u_proj.bcast_sample_q[5]``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 678 ps (signoff_11)
     - 2.0 at 625 ps (signoff_14)
   * - setup slack, SS / TT / FF
     - 48.9 / 136.6 / 177.7 ps
     - 35.7 / 105.7 / 137.8 ps
   * - hold slack, SS / TT / FF
     - 22.3 / 12.5 / 6.8 ps
     - 20.2 / 11.9 / 6.2 ps
   * - readout output setup slack, SS
     -
     - 65.0 ps
   * - power at TT, workload run
     - 97.27 mW
     - 101.62 mW
   * - static IR drop, VDD / VSS
     - 0.91% / 0.88%
     - 1.13% / 0.95%

Both columns are sign-off's. The flow's own extraction read 31.8 ps at SS and 6.0 ps at FF on layout_20b, and 42.7 ps
at SS on 1.2's layout against sign-off's 48.9 ps.

Testbench clocks
~~~~~~~~~~~~~~~~

The testbench runs core_clk at the design's period. At 625 ps the 5 ns of cfg_clk is exactly eight core periods, so the two
clocks would keep one phase, and every register access would cross at the same point of the core cycle. The testbench
therefore stretches cfg_clk by 0.7% whenever a whole number of core periods comes within 5% of it. At its 1 ps resolution the
stretched half period (2.5175 ns) becomes 2.517 ns, so cfg_clk runs at 5.034 ns. The core half period (312.5 ps) becomes
313 ps, so the testbench's core period is 0.626 ns. Against eight of those (5.008 ns) the cfg_clk edges slide 26 ps a cycle and
pass every phase of the core period in about 24 cfg_clk cycles (626 / 26 = 24.1). The power check requires the workload run to
clock core_clk at the SDC's period within 1%, and 0.626 ns is within 0.16% of 0.625 ns.

The throughput figure counts cycles, so the goal of at most 128 cycles a tone does not move. At 1.6 GHz one tone per 128
cycles is 12.5 M tones/s.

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
enable therefore loses about 250 ps of the period, which leaves about 375 ps at 625 ps, and gains the early clock for hold.
On the routed layout of run signoff_7, at 678 ps, the worst enable has 158.8 ps of setup slack at its gate at SS, and the
worst path into an enable register 113.8 ps (the run record Stall network and broadcast operands, Memory clock gates). The
same paths keep 105.8 and 60.8 ps at 625 ps. The logic in front of the enable register is at most a 4-bit compare and a few
gates, from registers of the lane, the readout or the front end.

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

Full scan with synchronous reset: every flip-flop of the design is a scan flip-flop. Sixteen core_clk chains are balanced
within one flip-flop and one cfg_clk chain is stitched apart, all by placement, and no chain ends on a synchronizer's first
stage. ``scan_en`` drives the clock gates' test enable and has its own buffer tree. In shift mode both clocks run at 10 ns and
``scan_en`` is 1 by case analysis. The spare flip-flops are in the chains too (see Spare cells), so each core_clk chain
holds 636 flip-flops on level nie. The compact level has 40 spare flip-flops, so 12 of its chains hold 636 and 4 hold 635.

Floorplan
---------

The outline is a 1.6:1 rectangle, long side east-west, sized from the first synthesized netlist with scan flip-flops: its
standard-cell area plus the 8,168 um2 of macros, divided by 0.62. Channels and strips count as core. Release 2.0 keeps the
outline of 1.1 and 1.2 (197.694 x 123.660 um), with the same pin shapes in the same order.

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

Release 2.0 keeps the grid. Sign-off's static drop on 1.2 was 0.91% on VDD and 0.88% on VSS (signoff_11). In 1.1 it was
set at the lane 0 memory clock feed buffer (signoff_7), a cell that switches in every cycle. Scaled by 678/625 for the faster
clock, the drop becomes 0.99% and 0.95%, against the limit of 2% on each rail. That scaling is a lower bound rather than
an estimate, because the drop is set locally by the cell at its worst point. On layout_20b sign-off measured 1.13% on VDD and
0.95% on VSS (signoff_14), both at the lane 1 memory clock feed buffer (140.9, 47.5 um), a cell that switches in every cycle.
The rise beyond the scaling was not traced to a cell. The grid is kept on the measured figure, 0.87 points inside the
limit.

Spare cells
-----------

The layout carries spare cells, so that a later fix to 2.0 can be made in the metal and via layers alone. They stand in
clusters of twelve, one cluster at each point of a grid over the standard-cell area, and are placed after placement and its
repair and before the clock tree. Every cluster holds the same cells, all LVT:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - inputs on the tie cell
   * - inverter
     - ``INVx1_ASAP7_75t_L``
     - 1
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - NAND2
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - NOR2
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - AO21
     - ``AO21x1_ASAP7_75t_L``
     - 3
   * - AO22
     - ``AO22x1_ASAP7_75t_L``
     - 4
   * - OA21
     - ``OA21x2_ASAP7_75t_L``
     - 3
   * - XOR2
     - ``XOR2x1_ASAP7_75t_L``
     - 2
   * - mux
     - ``AO22x1_ASAP7_75t_L`` and ``INVx1_ASAP7_75t_L`` for the select
     - 4 and 1
   * - scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``, clock pin on ``core_clk``
     - 1 (D), with SI and SE in a scan chain
   * - tie-low
     - ``TIELOx1_ASAP7_75t_L``
     - drives the 24 inputs above

The kit has no 2:1 mux outside the dont_use list, so the spare mux is an AO22 whose two AND terms take the select and its
inverse. Buffers and OA21 come no smaller than x2 outside that list. The one tie-low cell of a cluster holds every input of
the cluster but the flip-flop's scan pins, and the cluster's inverter gives a constant 1 where a fix needs one.

Count and grid. The number of clusters wanted is 1% of the design cells after placement (taps and fillers aside), divided by
twelve and rounded. Grids whose pitches in x and y differ by no more than a quarter are tried from the coarsest, and the first
on which that many clusters find room is kept, so the count comes out at or just above the one wanted. The spares report of
layout_20b gives these figures, the same as those of layout_20a:

.. list-table::
   :header-rows: 1

   * - figure
     - layout_20b
   * - design cells after placement
     - 46,457
   * - clusters wanted
     - 39 (0.01 x 46,457 / 12 = 38.7)
   * - grid over the area inside the edge strips (167.694 x 93.66 um)
     - 13 x 6 points, pitch 12.90 x 15.61 um, 44 of them on rows
   * - clusters and spare cells placed
     - 44, 528 (44 of each kind, so 88 ``INVx1`` and 88 ``AO22x1``)
   * - share of the design cells
     - 1.14%
   * - spare cell area
     - 60.30 um2
   * - utilization without and with the spare cells
     - 52.50% and 52.91%

Utilization here is the standard-cell area with taps over the area of the placement rows. It is not the starting
utilization of the Floorplan section, which counts the memories over the core.

Placement. The grid keeps 15 um from every edge of the die, because the edge strips hold the pass-through columns and the
north and south port registers, and it skips the memories with their 1 um halos, the placement blockages and the pass-through
fences. The free sites of the rows are found by query on the placed design. Each cell of a cluster takes the free site
nearest its grid point, widest cell first, no farther than 4 um, and a point without room for its whole cluster stays empty.
No design cell moves. The spare cells are fixed in place. Every spare but the flip-flop is dont_touch, and so is each
cluster's tie net. The flip-flop is left free because the tree builder must reconnect its clock pin. That pin is on core_clk
before the tree is built, so the tree builder hangs the flip-flop on a leaf and balances it like any register. The 44
flip-flops add 0.43% to core_clk's 10,132 register sinks.

Timing. A tie output is a constant, the spare gates' outputs drive nothing, and the flip-flop's D is tied, so the spares
start and end no timed path.

Structure. The tie cells' outputs are constant by design, and so are the outputs of the spare gates, whose inputs are all
tied. Every input of a spare is connected, and no spare but the tie cell drives a net. Sign-off's structure check accepts
spare cells tied this way, and the whole runs with them (signoff_13, signoff_14) passed it with no entry in the
configuration.

Equivalence. The spare cells are in neither the synthesized netlist nor the RTL. They are added after placement, and none of
them reaches an output or any register that the RTL has, so neither the equivalence check against the synthesized netlist
nor the rtl check against the RTL finds a spare in a cone that it compares. The spare flip-flops are registers that neither
side has. Each has D tied low and its SE on ``scan_en``, which both checks hold at 0, so it takes D. It holds 0 from its
first clock edge on, whatever it held at power-up, and its output drives only the next register's scan input, which
``scan_en`` at 0 leaves unread, so it adds no state that a compared output or register can see.

Gate-level simulation. The final netlist is simulated from random starts. Each spare flip-flop starts at a random value and
takes 0 at its first core_clk edge, and only a scan input that functional mode leaves unread takes its output, so no
output changes. The four-state reset check sees the spare
flip-flops unknown only until that edge, and they drive no control output.

Scan. Every spare flip-flop is in a scan chain, so the block stays full scan and a fix that uses one connects only its D
and a load on its QN. The chains are stitched after global placement, before the spares exist, so the spares stage inserts
each spare flip-flop into a core_clk chain just ahead of the nearest register of a chain that is short of its share. The
spare takes that register's scan input, feeds its SI, and joins its ``scan_en`` net. The 44 spares bring the 16 chains from
633 or 634 flip-flops to 636 each (12 chains take three and 4 take two), and every chain then inverts an even number of
times. On the compact level the 40 spares leave 4 chains at 635, which invert an odd number of times, and the chain table
gives each chain's inversion to the scan shift check. The stage rewrites the chain table that the scan shift check reads, and the floorplan check counts the spares in its
rule that every scan flip-flop is in a chain. The new scan hops are repaired for hold with the rest after the clock tree.

Density. The spares take only free sites. A cluster (1.37 um2 on average) adds 0.7% to the area of its grid cell
(12.90 x 15.61 = 201 um2). Locally it adds at most 2.7%, its 1.37 um2 within the 50 um2 of its 4 um reach, and that holds
beside the projection lanes, the densest logic of the block, too. Where the lanes leave no free site within reach, the point
stays empty. Each cluster adds a tie net of 25 pins, one clock pin and two scan hops, all within that reach but the
hops to the chain's register. The layouts with the spares routed without overflow and without router markers.

Use in a fix. A metal-only fix cuts a spare's inputs off the tie net and connects them, and its output, to the nets of the
fix. The mux takes its data on the AO22's two AND terms, the select on one and its inverse from the cluster's inverter on the
other. A spare flip-flop is already on a balanced leaf of core_clk and in a chain, so a fix connects its D and a load on its
output (QN, inverted). Since grid points on the memories or without room stay empty (34 of 78), and the edge strips hold no
cluster, the spares report measures the reach instead: on layout_20b every design cell inside the edge strips has a
cluster within 16.7 um, every cell in the strips within 39.1 um, and every pass-through register within 36.1 um. A fix in
the strips therefore pays for a longer wire. The fix's netlist
names the spares it uses as they are named in the layout, and the fix is signed off with the base layers unchanged.

Power
-----

Release 1.0 drew 234.8 mW at TT on the workload run (signoff_6), 186.5 mW of it in the memories. The kit's views charge a
memory 1.345 pJ on every edge of each clock pin, whatever its enables: 5.38 pJ a cycle for a register file (two pins) and
2.69 pJ for a weight memory, or 8.61 mW and 4.30 mW at 1.6 GHz (7.94 and 3.97 mW at 1.475 GHz). The sign-off limits add a
fixed 1.5 mW for each register file and 3 mW for each weight memory (33 mW in all). With the memory clocks gated, a memory
takes its clock power only in the cycles in which it is read or written. Its access rate follows from the design:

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

The workload run takes about 151 cycles a tone and a readout about every three tones. At these rates, at 1.475 GHz, the
memories' clock power is about 10 mW for the register files and 2 mW for the weight memories, against 150.9 mW ungated. With
48.3 mW outside the memories in 1.0, the 33 mW of fixed estimates, 2.6 mW of the memories' leakage, and about 1 mW for the
gates and their enables, the workload run of 1.1 should draw about 97 mW.

The gate check's counts on the workload run (``make gate-check``) agree: each covariance memory is enabled in 4.0% to 9.7% of
the cycles (7.7% on average, readouts included) and each weight memory in 22% to 23%. Sign-off measured 97.3 mW on signoff_7,
48.5 mW of it in the memories (15.5 mW from their views and the 33 mW of fixed estimates), against 234.8 and 186.5 mW in 1.0.
Release 1.2 drew 97.27 mW (signoff_11).

At 625 ps every switching part of that power grows by 678/625 = 1.085. The 33 mW of fixed estimates and the memories' 2.6 mW
of leakage do not. The logic's leakage is scaled with the rest, which errs high:

.. list-table::
   :header-rows: 1

   * - part, TT, workload run
     - 1.2 at 678 ps (signoff_11)
     - at 625 ps
   * - fixed estimates of the memories
     - 33.0 mW
     - 33.0 mW
   * - memories' leakage
     - 2.6 mW
     - 2.6 mW
   * - memories' dynamic power from their views (15.5 - 2.6 mW)
     - 12.9 mW
     - 14.0 mW
   * - outside the memories (97.27 - 48.5 mW)
     - 48.8 mW
     - 52.9 mW
   * - total
     - 97.3 mW
     - 102.5 mW

Release 2.0 adds to this. Its synthesis at 625 ps has 602 cells more than 1.2's RTL at 678 ps (1.5%), about 0.8 mW of the
logic's 52.9 mW. The 44 spare flip-flops take a clock, 0.43% of core_clk's sinks, which is 0.2 mW at most even if all of the
logic's power were clock. The other spare cells do not switch. The estimate is therefore about 103.5 mW against the project's
own goal of at most 115 mW at TT on the workload run at 625 ps, in signoff/nie.toml. The first whole sign-off run at 625 ps
(signoff_13) measured 101.68 mW, and the layout with the spare flip-flops in the chains 101.62 mW (signoff_14).

Counter clear
-------------

The ``COUNTER_CLEAR`` register of the interface document is part of the RTL of release 2.0, and synthesis maps it with the
rest of the register block. Release 1.2 had added the same logic as a functional ECO on the routed database of 1.1
(runs/eco.rst).

Logic. The register block decodes the clear from the access that it executes:

.. code-block:: text

   counter_clear = execute & held_write_q & (held_addr_q == 3) & held_wdata_q[0]

``held_wdata_q`` already keeps bit 0 of the write data for ``CONFIG``, so no input register is added. The clear goes to the
front end (``NOSET_TONES``, ``FRAME_ERRORS``, ``STRAY_SAMPLES``, ``SLOT_ERRORS``), the weight store (``WGT_SHORT``,
``WGT_LONG``) and the median tracker (``OUTLIER_TONES``, ``UPDATE_TONES``). In each counter's register the clear acts with
the core reset, ahead of the count, so the counter is 0 at the next edge whatever it counts in that cycle. The clear adds no
register, so the flip-flop count, the clock tree's sinks and the scan chains are those of the design without it. The read mux
returns 0 for 0x000C, and a write there executes and is acknowledged like any other.

Timing. The clear's path starts at the request synchronizer's output and the acknowledge level, which are core_clk
registers, and at the held registers, which are cfg_clk registers held stable while the access executes. From the held
registers to the 128 counter bits the paths are bounded by the 625 ps maximum delay without clock latency that bounds every
crossing from cfg_clk. The logic is about three gate levels of decode, the wire from the register block by the south edge to
the counters with its buffers, and the clear's share of each counter bit's next state. In 1.2 the counters stood east of the
die's centre, about 100 um from the decode, and the ECO's cells took 484 ps at SS from the held registers' clock pins. At
625 ps that path would still keep 141 ps less the counter's setup, and synthesis and placement now size and place the clear
with the rest of the netlist. The network report (``make networks``) lists the clear's worst path from a held register and
its worst path from core_clk into a counter, beside the stall, broadcast and memory enable networks. On layout_20b
they keep 140.9 ps of setup slack at SS against the 625 ps bound (``u_regs.held_wdata_q[0]`` to
``u_wgt.long_count_q[0]``) and 63.9 ps from core_clk (``u_energy.total_q[5]`` to ``u_median.cnt_update[15]``). The decode starts from
registers of the other domain, which have no hold check, or from core_clk registers several gates away, so it adds no hold
need at FF.

Crossing. The held registers reach the counters through the decode, which the synchronized request level qualifies, as
they reach ``CONFIG``. The request level is stable for the whole access and the held registers do not change while it is
high, so the clear is a single cycle of execute. The qualified crossing entries name the held registers and cover the
counters as destinations.

Scan. The clear is combinational logic in front of the counters' D pins, so the chains, their order and their length do not
depend on it. In shift mode ``scan_en`` selects the scan input of each counter bit and the clear has no effect. In capture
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
flip-flops (signoff_7). The counter clear of 1.2 added 144 cells to the final netlist of 1.1 (49,650 cells) and no flip-flop,
and the patched RTL synthesized alone mapped to 40,202 cells (eco_layout1).

The first synthesis of release 2.0, of the RTL with the counter clear, at 625 ps, maps to 40,804 cells, 10,231 of them
flip-flops, with 14,366.5 um2 of area including the memories. That is 602 cells (1.5%) more than the same logic at 678 ps.
The placed and final figures of 2.0 are in its release record in runs/.

RTL freeze
----------

Release 1.0 was built from RTL frozen at commit fd3baea. The power report of that release (run signoff_6) put 186.5 of
234.8 mW in the memories, whose clock pins took power in every cycle, and the RTL was reopened for release 1.1 only to gate
the memory clocks (see Memory clocks). The frozen outline and BEAMS = 16 are kept.

For release 1.0, the RTL was frozen at commit fd3baea. The register file's simulation model was changed after it only to
refuse an access whose clock edge is not shared by both ports (see Memories), which changes no result of a correct design.
The outline is frozen with it at 197.694 x 123.660 um (1.6:1, long side east-west), which puts the netlist with scan
flip-flops (6,976 um2 of cells and 8,168 um2 of memories) at 61.95% of the core. The RTL of release 1.1 is that of commit
167ba2a. Later RTL changes need a reason from a report, a review or a failing test. Release 1.2 left rtl/ as it was and
added the counter clear as a patch and an ECO. Release 2.0 folds the counter clear into the RTL. Beyond that, its RTL changes
only where a placed-timing report at 625 ps shows a path that the flow cannot close, and only in a way that the locked
testbench passes, since the testbench fixes the cycle behaviour at the ports.

Compact level
-------------

The compact level ``nie_compact`` hardens the netlist of release 2.0 at 625 ps on a smaller die. Its sign-off limits are
those of 2.0, with the period of 625 ps locked and the die area at 21,845 um2 or less. The RTL and its synthesized netlist,
the memories, the constraints and the flow's stages are those of level ``nie``. The level has its own outline, memory
arrangement and pin positions, and keeps 2.0's pin names, edges, layers and order. Its first layout is
layout_21a (the flow of commit 63996ef), and the whole sign-off run on it is signoff_18. That run passed every check but the
record, which held no rows for the level yet.

Outline
~~~~~~~

The bound is the die at which the netlist starts at 70% utilization, by the measure that gives 62.55% on 2.0's outline: the
synthesized standard cells with every flip-flop counted as its scan twin, with the memories, over the die.

.. code-block:: text

   standard cells, flip-flops as scan twins      7,124.1 um2
   memories (18 x 8.36 x 33.6, 2 x 33.25 x 46.8)  8,168.3 um2
   total                                       15,292.4 um2
   on 2.0's outline (197.694 x 123.660 um)     15,292.4 / 24,446.8 = 62.55%
   at the bound                                15,292.4 / 21,845.0 = 70.0%

The outline keeps 2.0's shape, 1.6:1 with the long side east-west, on whole rows and sites. The height is 430 placement rows
of 0.27 um with one margin row at the south and one at the north edge. The width is 1.6 times the height, which is a whole
number of 0.054 um sites.

.. code-block:: text

   height   (430 + 2) x 0.27       = 116.640 um
   width    1.6 x 116.640          = 186.624 um = 3,456 sites
   die      186.624 x 116.640      = 21,767.8 um2, starting utilization 70.25%
   core     186.624 x 116.100      = 21,667.0 um2

One more row would give 187.056 x 116.910 um (21,868.7 um2), above the bound. The outline is frozen with layout_21a.

Memory arrangement
~~~~~~~~~~~~~~~~~~

2.0's arrangement does not scale to this height. There a weight memory stands over two rows of register files, and that
column takes 46.8 + 2 x 33.6 + 1.08 = 115.1 um of memory and gap. On 2.0's core of 123.1 um it left 8.0 um. On the compact
core of 116.1 um it leaves 1.0 um, so the column would run from the south edge of the core to the north edge with no room
for a port strip at either edge or a channel between the memories. 2.0's lanes are also too wide for the narrower die. Five
columns with two pair channels take 14 + 5 x 8.36 + 2 x 15 = 85.8 um for each lane. Both lanes then leave 15.0 um at the
south centre, 13.0 um between the halos, where the 184 south pins would stand 0.070 um apart (2.9 M5 tracks or 2.2 M7 tracks
between pins on one layer).

The compact arrangement follows the data flow instead. Each update lane's nine memories stand in four columns from its edge
strip inward. Pair A is two columns of three memories whose pin edges face a 15 um channel. Pair B is a column of two and a
column of one, facing a second 15 um channel. The inner column of pair A and the outer column of pair B stand back to back.
Lane 1 is the mirror image of lane 0 about the centre line. Each weight memory stands at the north edge over pair B, with its
back against the top memory of pair A's inner column and its pins toward the weight channel at the centre. Only pair B's
outer column stands under it, and pair B's single inner memory leaves 35.7 um open between its top and the weight
memory.

The weight channel is 186.624 - 2 x (14 + 2 x 8.36 + 15 + 33.25) = 28.684 um wide. It holds the weight assembly and the front
end, under the north pins of the sample and weight ports. Below it, between the lanes' pair-B outer columns, rows 76.5 um
long run from the top of the single memories up to the weight memories, for the projection lanes, the energy unit and the
median tracker. The readout and the register port stand at the south centre between the lanes' single memories, beside their
pins. Each update lane's logic has its two pair channels beside its memories' pins. Only the pass-through registers are
fenced, and the placer arranges the other units over the free rows.

The memories are placed on the 0.048 um grid of M4, so the rows of register files set at 0.27 um and 1.08 um apart stand at
0.288, 34.992 and 69.648 um, with gaps of 1.104 and 1.056 um. The weight memories stand at 69.600 um, 1.008 um above the top
of pair B's column of two. Positions are of the lower left corner. Lane 1's memory k stands at x = 186.624 - x0 - 8.36, where
x0 is that of lane 0's memory k, with the other orientation and pin side.

.. list-table::
   :header-rows: 1

   * - memory
     - column
     - x (um)
     - y (um)
     - orientation
     - pin side
   * - ``u_upd0.g_ram[0]``, ``[1]``, ``[2]``
     - pair A, outer
     - 14.000
     - 0.288, 34.992, 69.648
     - FN (mirrored)
     - east
   * - ``u_upd0.g_ram[3]``, ``[4]``, ``[5]``
     - pair A, inner
     - 37.360
     - 0.288, 34.992, 69.648
     - N
     - west
   * - ``u_upd0.g_ram[6]``, ``[7]``
     - pair B, outer
     - 45.720
     - 0.288, 34.992
     - FN (mirrored)
     - east
   * - ``u_upd0.g_ram[8]``
     - pair B, inner
     - 69.080
     - 0.288
     - N
     - west
   * - ``u_wgt.u_ram_a``
     - over lane 0's pair B
     - 45.720
     - 69.600
     - FN (mirrored)
     - east
   * - ``u_wgt.u_ram_b``
     - over lane 1's pair B
     - 107.654
     - 69.600
     - N
     - west

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - space
     - size
     - use
   * - pair channels A and B
     - 15.0 um
     - rows of 12.96 um between the halos, with a tap at each end
   * - west and east edge strips
     - 14.0 um
     - pass-through column in the outer 6 um, rows on the rest
   * - weight channel
     - 28.684 um
     - rows of 26.68 um between the halos
   * - gaps between stacked register files
     - 1.104 and 1.056 um
     - placement blockage
   * - gap between pair B's column of two and the weight memory
     - 1.008 um
     - placement blockage
   * - memory halo
     - 1 um on every side
     - no cells, and rows stop one row further above and below a memory
   * - M5 pin-access strip along each register file's pin edge
     - 0.15 um (0.10 um inside the memory, 0.05 um outside)
     - M5 closed, so the pins are entered along M4
   * - north strip over pair A
     - 13.4 um to the die edge
     - rows of up to 44.7 um from the west edge to the weight memory's halo

A channel between memories side by side must be 14 um or wider, because its rows are only as long as the channel is wide and
need room for their taps. The north strip over pair A is narrower, but its rows run along it, from the die edge to the weight
memory, and take taps as any other row does, so it holds cells.

Edge strips and port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass-through registers stand in two fences 6 um wide at the west and east edges. Each spans the pins, from 5.832 to
110.808 um (5% of the edge height from each corner), and holds its stage's 513 registers. A fence is 629.9 um2 and its
registers take about 190 um2 of it (30%), against 667.8 um2 and 28% on 2.0.

The north port registers (sample and weight ports, and the core reset's synchronizer) belong in the weight channel under
their pins, and the south port registers (readout and register port) between the lanes' single memories. The spare-cell
grid keeps 14 um from every edge for them. They are not fenced. On layout_21a 152 of the 165 north port registers stand in
the weight channel, 9 in the north strip over lane 1's pair A, and the four of ``smp_subband`` in the centre about 47 to
50 um north. Of the 129 south port registers, 87 stand between the single memories, 38 in lane 1's pair-B channel and 4 in
its pair-A channel. Sign-off holds every port register within 31.25 ps of the register mean, and signoff_18 measured 10.3 ps
at SS, against 13.2 ps in signoff_14.

The first stage of the pass-through has an input buffer and two hold buffers, as on 2.0. Its worst setup path at SS in
signoff_18 is ``pt_in_data[308]`` to ``u_pass.west_data_q[308]``, which is also its worst at TT:

.. code-block:: text

   period                                     625.0 ps
   setup uncertainty                          -20.0
   capture clock before the launch reference  -36.8   (219.5 against 256.3 ps, derates included)
   outside delay                             -373.0
   pin wire                                    -2.5
   hold buffer (BUFx2), input buffer (BUFx4),
   hold buffer (BUFx4), wire to D            -125.2
   setup (SDFHx4)                             -31.5
   slack                                       36.0 ps

The chain takes 125.2 ps at SS, against 122.8 ps on layout_20b. The worst hold path at FF is on the same stage
(``pt_in_data[342]`` to ``u_pass.west_data_q[342]``, 6.2 ps in signoff_18 and signoff_19). The outside delay is counted from
the clock arrival at a reference register near the register mean, taken early, and the capture register's clock is taken
late, so the derates and the register's own place in the tree count against the chain, not the first stage's mean lead of
the clock tree report:

.. code-block:: text

   reference register's clock, early (u_median.median_q[2][3])   128.5 ps
   pin wire, input buffer (BUFx4), two hold buffers (BUFx4)       +50.8
   data arrival                                                   179.3
   capture register's clock, late                                 157.5
   hold uncertainty                                                 +8.0
   hold (SDFHx1)                                                    +7.6
   required                                                       173.1
   slack                                                            6.2 ps

The capture clock stands 29.0 ps after the reference: about 14 ps of it is the 5% early and late derates on a 138 ps tree,
and the rest the two registers' places in it. A third hold buffer would add about 17 ps at FF and take about 30 ps of the
36.0 ps of setup at SS, so the chain is left at two. The flow's gate reads the hold of every path at FF on the flow's
extraction, the pass-through's included (7.2 ps on layout_21a).

Pins
~~~~

The pin plan is 2.0's: north over the weight channel, south between the lanes' memories at the south edge, and the
pass-through bus on the west and east edges. North and south pins stand in spans by interface, one pitch apart, over the gap
between the memories' halos, so the pitch is the gap over the pins plus two. West and east pins spread over 90% of the edge
height. Pins alternate between the two layers of their edge, so pins on one layer are two pitches apart. Each pin is placed
on a track of its layer, so the tracks from one pin to the next on its layer are whole numbers around the figure given.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - span (um)
     - pitch
     - tracks from pin to pin on one layer
     - 2.0
   * - north
     - 166
     - M5, M7
     - 79.970 to 106.654 (26.684)
     - 0.159 um
     - M5 6.6, M7 5.0
     - 0.167 um, M5 6.9, M7 5.2
   * - south
     - 184
     - M5, M7
     - 78.440 to 108.184 (29.744)
     - 0.160 um
     - M5 6.7, M7 5.0
     - 0.119 um, M5 4.9, M7 3.7
   * - west, east
     - 513 each
     - M4, M6
     - 5.832 to 110.808 (104.976)
     - 0.205 um
     - M4 8.5, M6 6.4
     - 0.217 um, M4 9.1, M6 6.8

The track pitches are 0.048 um on M4 and M5 and 0.064 um on M6 and M7. The south edge has more room than on 2.0, because
the gap between the lanes' single memories is 29.7 um between the halos, against 22.1 um between 2.0's rows of five. The
north pins are 5% closer and the west and east pins 6% closer than on 2.0, and pins on one layer stay at least four tracks
apart.

Pass-through bus over the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit crosses the die once, from the west column to the east column at the height of its pins. Below 33.9 um it passes
over eight register files, between 35.0 and 68.6 um over six, between 69.6 and 103.2 um over four and both weight memories,
and above that over the weight memories alone. Over a memory the bus has only M6, because the memories' obstructions cover
M1 to M4, and M5 and M7 are vertical. At most half of a memory's M6 tracks may carry the bus. A straight crossing puts
513 x 33.6 / 104.976 = 164 bits over a register file, 31% of its 525 M6 tracks, against 155 bits (30%) on 2.0's longer
span. The bus track check on layout_21a found:

.. list-table::
   :header-rows: 1

   * - memories
     - M6 tracks over each
     - bus nets over each
     - share
   * - register files at the south edge (``g_ram[0]``, ``[3]``, ``[6]``, ``[8]``)
     - 525
     - 131 to 136
     - 25% to 26%
   * - register files of the middle row (``g_ram[1]``, ``[4]``, ``[7]``)
     - 525
     - 171 to 176
     - 33% to 34%
   * - register files of the top row (``g_ram[2]``, ``[5]``)
     - 525
     - 72 to 82
     - 14% to 16%
   * - weight memories
     - 731
     - 177 and 178
     - 24%

The largest share is 34% (``u_upd1.g_ram[1]``), against 29% on 2.0 (signoff_16), where the register files took 23% to 29%
and the weight memories 22% and 23%.

Grid and IR drop
~~~~~~~~~~~~~~~~

The level keeps 2.0's grid: M1 and M2 rails, M5 straps at a pitch of 2.7 um (1.44 um over the memories), M8 straps at 5.4 um
and M9 straps at 10.8 um, the M9 straps being the supply pins. The narrower die has 17 M9 pin straps for each supply
(186.624 / 10.8 = 17.3) against 18.

The memories stand closer together. They cover 37.7% of the core against 33.6% on 2.0, pair A's columns hold three
memories, and each lane's memory clock feed now stands in pair A's channel between two columns of three. The memories'
fixed estimates (1.5 mW for each register file, 3 mW for each weight memory) are unchanged, but they now draw on fewer
straps over less area, which raises the drop near the lanes' memories. The worst point is again the lane 1 memory clock
feed buffer, a cell that switches in every cycle.

.. list-table::
   :header-rows: 1

   * - static IR drop at TT
     - ``nie_compact`` (signoff_18)
     - 2.0 (signoff_14)
   * - VDD
     - 1.29% (9.03 mV)
     - 1.13% (7.91 mV)
   * - VSS
     - 1.24% (8.71 mV)
     - 0.95% (6.62 mV)
   * - worst point
     - lane 1 memory clock feed (150.98, 59.40 um)
     - lane 1 memory clock feed (140.89, 47.52 um)
   * - left to the 2% limit, VDD / VSS
     - 0.71 / 0.76 points
     - 0.87 / 1.05 points

The drop rose by 14% on VDD and 32% on VSS. The grid is kept on the measured figures, 0.71 points inside the limit.

Clock tree
~~~~~~~~~~

``core_clk`` enters at x = 106.332 um on the north edge, over the east end of the weight channel. The register tree is built
by the tree builder as on 2.0, and on layout_21a its first buffer stands in the weight channel (99.8, 91.0 um). The memory
branch is built apart from it. Its root buffer (BUFx12) stands 2 um below the pin and drives a trunk to a feed buffer for each
group of memories: lane 0, lane 1 and the weight memories. Each feed is placed at the mean of its group's clock pins and
legalized. Each memory's clock gate stands beside the memory's clock pins, and delay buffers (BUFx4) in front of a feed
bring the group's mean arrival to within half a stage of 70 ps ahead of the register mean. The feed's size then takes up what
is left.

A register file's clock pins lie on its pin edge 31.69 and 31.84 um above its base, and a weight memory's 46.62 um above its
base. Pair A's columns of three lift each lane's mean pin height from 47.48 um on 2.0 to 59.03 um. The mean falls on the
middle memory of pair A's inner column, so the feed is legalized into pair A's channel beside it. The figures ahead of the
register mean are the flow's, at the tree stage on placement wires.

.. list-table::
   :header-rows: 1

   * - group
     - mean of the clock pins (um)
     - feed placed at (um)
     - delay buffers, feed
     - ahead of the register mean
     - 2.0 (layout_20b)
   * - lane 0, 18 pins
     - 39.60, 59.03 (on ``u_upd0.g_ram[4]``)
     - 35.05, 59.13
     - 0, BUFx16f
     - 52.8 ps
     - pins 51.17, 47.48, feed 56.21, 47.52, 0 and BUFx16f, 39.9 ps
   * - lane 1, 18 pins
     - 147.03, 59.03 (on ``u_upd1.g_ram[4]``)
     - 150.39, 59.13
     - 0, BUFx16f
     - 59.0 ps
     - pins 146.52, 47.48, feed 140.29, 47.52, 0 and BUFx16f, 44.3 ps
   * - weight memories, 2 pins
     - 93.31, 116.22
     - 93.31, 116.10
     - 1, BUFx4f
     - 74.4 ps
     - pins 98.85, 123.23, feed 98.93, 123.12, 2 and BUFx16f, 66.1 ps

The weight memories' clock pins lie in the top corners of the weight channel, and their feed stands about 12 um west of the
root buffer, so that group needs one delay buffer and the smallest feed. The lanes' groups fall short of 70 ps as on 2.0,
by less, and the hold repair after the tree covers the memory inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - ``nie_compact`` (signoff_18)
     - 2.0 (signoff_14)
   * - core_clk register mean, SS / TT / FF
     - 239.5 / 175.0 / 138.0 ps
     - 232.9 / 169.7 / 133.7 ps
   * - skew, sign-off's figure
     - 21.8 ps
     - 20.8 ps
   * - register mean and skew at SS, clock tree report
     - 239.4 ps and 19.7 ps (layout_21a)
     - 231.9 ps and 22.5 ps (layout_20b)
   * - memory branch ahead of the register mean, routed, SS / TT / FF
     - 52.6 / 37.9 / 28.2 ps (layout_21a)
     - 45.2 / 30.0 / 20.2 ps (layout_20b)
   * - pass-through first stage's lead on the register mean, SS / TT / FF
     - 0.1 / -2.7 / -4.4 ps (layout_21a)
     - 3.9 / 0.2 / -1.9 ps (layout_20b)

The insertion is 6.6 ps later at SS than on 2.0 and stays below 1.2's 245.0 ps, to which the tree is held.

First layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``nie_compact``
     - 2.0
   * - die
     - 186.624 x 116.640 um, 21,767.8 um2 (signoff_18)
     - 197.694 x 123.660 um, 24,446.8 um2 (signoff_14)
   * - starting utilization
     - 70.25% (layout_21a)
     - 62.55% (layout_20b)
   * - placed cells (sign-off's count)
     - 50,662 (signoff_18)
     - 49,933 (signoff_14)
   * - placed row utilization without / with the spare cells
     - 63.54% / 63.99% (layout_21a)
     - 52.50% / 52.91% (layout_20b)
   * - spare cells
     - 480 in 40 clusters on a 12 x 7 grid (pitch 13.22 x 12.66 um), 1.03% of 46,731 design cells (layout_21a)
     - 528 in 44 clusters on a 13 x 6 grid (pitch 12.90 x 15.61 um), 1.14% of 46,457 (layout_20b)
   * - farthest design cell from a spare cluster, inside the edge strips / in them / pass-through register
     - 13.3 / 40.4 / 37.3 um (layout_21a)
     - 16.7 / 39.1 / 36.1 um (layout_20b)
   * - core_clk scan chains
     - 12 of 636 and 4 of 635 flip-flops (layout_21a)
     - 16 of 636 (layout_20b)
   * - placed setup slack at SS, the flow's
     - 66.1 ps (layout_21a)
     - 52.3 ps (layout_20b)
   * - wire length at global route, overflow
     - 538,245 um, 0 (layout_21a)
     - 539,144 um, 0 (layout_20b)
   * - fullest area at global route, share of the die over capacity
     - 118% of its detailed-routing capacity, 6.8% (layout_21a)
     - 119%, 6.6% (layout_20b)
   * - routed wire length
     - 431,604 um (signoff_18)
     - 434,618 um (signoff_14)
   * - routed setup slack at SS
     - 36.0 ps (signoff_18)
     - 35.7 ps (signoff_14)
   * - routed hold slack at FF
     - 6.2 ps (signoff_18)
     - 6.2 ps (signoff_14)
   * - setup at SS and hold at FF, the flow's extraction
     - 31.8 and 7.2 ps, no ECO round (layout_21a)
     - 31.8 and 6.0 ps, no ECO round (layout_20b)
   * - power at TT, workload run
     - 102.58 mW, 49.4 mW in the memories (signoff_18)
     - 101.62 mW, 49.4 mW in the memories (signoff_14)
   * - static IR drop, VDD / VSS
     - 1.29% / 1.24% (signoff_18)
     - 1.13% / 0.95% (signoff_14)
   * - core_clk register mean at SS, skew
     - 239.5 ps, 21.8 ps (signoff_18)
     - 232.9 ps, 20.8 ps (signoff_14)
   * - router markers
     - 0 (signoff_18)
     - 0 (signoff_14)
   * - DRC markers in rules that stock blocks break
     - 34,311 on 46 of 228 windows (signoff_18)
     - 36,960 on 52 of 260 windows (signoff_14)

Global route's fullest area on layout_21a lies at the pin edge of lane 0's pair-B outer column (51.3 to 53.6 um east,
27.4 to 29.6 um north), as 2.0's lay at a pin edge of lane 1's upper row. The DRC deck runs on a sample of windows, so the
marker counts of the two levels are not comparable.

Metal-only change
-----------------

Level ``nie_eco2`` (release 2.2) adds ``CONTROL.bypass`` to release 2.0's routed database in the metal and via layers
alone. No cell is added, removed, moved or resized. The change is written three times: as a patch to a copy of the RTL
(``eco/control_rtl.patch``), as a gate-level patch netlist in the spare cells' kinds (``eco/control_patch.v``), and as
the binding of that netlist to spare cells, which the level's edit stage makes on level nie's final database.

The patched RTL adds the register ``u_regs.bypass_q`` (cleared by the core reset, written by a CONTROL access) and three
copies that travel with the tone, each loaded with its own stage's enable: ``u_front.tone_bypass_q`` on ``opens``,
``u_front.tail_bypass_q`` while the tail is free and ``u_front.zout_bypass_q`` on ``tail_done``. The last copy is ORed
into the next state of ``u_median.limit_over_q``, which already marks a tone as no outlier. Address 0x0034 reads
``{31'd0, bypass_q}``.

The patch netlist has 19 gates and 4 flip-flops. The address decode reuses three decode nets of the routed netlist
(``held_addr_q[13:4]`` zero, bits 1 and 0 at 01, bits 3 and 2 at 11), so it costs one NOR2 and one AND. The register's
hold path takes the core reset through a NOR2 on its QN, so a gate-level start from any state is cleared by the reset.
Each flip-flop reads its own QN through an inverter into an AO22 hold mux. The read-back enters bit 0 of the read-data
hold register on the hold side of its AO32 next-state gate, because the read-word side is the block's slowest crossing
path: the first mapping, an AO21 after that gate, missed it by 14.2 ps at the slow corner. The ports of the patch name
nets or pins of the routed netlist in ``eco/control_ports.tsv``.

The edit stage binds each patch cell to the nearest free spare of its master, flip-flops first (each near the
registers whose fields it travels with), then every gate near the cells it connects to. Each used flip-flop keeps its
scan input, scan enable and clock, and its QN stays on its scan net, which then also carries the signal. The wires of
every net that gained or lost a pin are removed and routed again, with the clock nets held as obstructions, and the
stage stops if a clock net's wire changes. The report ``eco_spares.tsv`` lists each spare used with its cluster, kind,
net and distance, and ``eco_nets.txt`` the nets routed again. The router may also move wires of other nets near the change to make
way, within the same metal and via layers.

The used flip-flops keep their spare names in the routed netlist (``spare_03_flop`` and so on). The equivalence check
pairs registers by name first, so it reads a copy of the netlist in which each carries its register's name from the
patched RTL's synthesis, taken from ``eco/control_registers.tsv`` and the stage's binding report.

Weights in 128-word memories
----------------------------

Level ``nie_w128`` (release 2.3) is release 2.0 with other weight memories. Both weight sets live in four single-port
fakeram7_128x64, each holding one 64-bit quarter of every 256-bit word, set A at words 0 to 63 and set B at words 64 to 127.
They hold the same 32,768 bits as 2.0's two fakeram7_64x256 in 1,444.6 um2 instead of 3,111.6 um2. The function, ports,
clocks, modes, budgets and the 625 ps clock are 2.0's, at full size (BEAMS = 16, eight projection lanes, eighteen record
memories). Its sign-off limits are 2.0's, with each fakeram7_128x64 at 1.5 mW and the die at 21,975 um2 or less.

The weight store and its memory wrapper are the level's own (``rtl/nie_w128``); every other unit is 2.0's RTL. The level
has its own design description, ``rtl/nie_w128/design.json``, so the ``rtl/*.sv`` set that the other levels read is
unchanged. Its hand-off views carry the cell name ``nie_w128_top``.

Weight store schedule
~~~~~~~~~~~~~~~~~~~~~

A single-port memory cannot read and write in one cycle. The port takes at most one beat every two cycles (``wgt_ready`` is
high at most every other cycle), so a word is complete at most every four cycles, and the front end reads the active set at
most once every two cycles, once for each sample.

The read keeps its cycle, because the broadcast's timing rests on it. A word is due for writing in the cycle after its
second beat is taken, from the registers that hold the second beat, the address and the set (``second_q``,
``write_address_q``, ``write_set_q``). When a read falls in that cycle, the write waits one cycle in those registers
(``held_q``). Reads come at most every other cycle, so the next cycle has no read, and the held write lands there. The next
second beat can reach the registers four cycles after the last one at the earliest, so a held write is never overwritten.

.. list-table::
   :header-rows: 1

   * - cycle
     - beats and reads
     - memory access
   * - n
     - second beat taken (``write``), registers loaded at the end of the cycle
     - read, if the front end reads
   * - n + 1
     - word due (``write_q``)
     - the write, or the read if the front end reads, with the write held
   * - n + 2
     - held write (``held_q``), never a read
     - the held write

The first beat (``half_q``) is not held. It loads when a word's first beat is taken, and the earliest next first beat is
taken in cycle n + 2 and loads on the edge that ends that cycle, which is the edge that writes a held word. The memory
samples its data on that edge, so the word is written whole, with no cycle of margin. The level's testbench asserts that
``half_q`` changes during a held write only on the write's edge.

The set written is the one that ``write_set_q`` latched with the word's second beat. A swap can come at a slot boundary
between a word's last beat and its write, but it changes only the active set, not that register, so the word cannot go to
the active set. The core reset is synchronous, so its first cycle still makes the access decided before it: a held word,
or a due word that meets no read, is written in that cycle. A due word that meets a read, or a word whose second beat is
taken in that cycle, is dropped, because the reset then clears ``write_q`` and ``held_q``. The load it belonged to is
cleared by the same reset, and no set is active until a complete load has rewritten all 64 words of set A.

The memories' data output changes on every enabled edge, writes included (the project's model of the macro makes it
unknown after a write). The broadcast word register (``bcast_weight_q``, 256 flip-flops) therefore loads only in the cycle
after a read and holds while the lanes take both beams from it. Its enable is a copy of the read, registered four times
(``loaded_word_q[3:0]``), each copy serving the 64 flip-flops of one quarter. In 2.0 the register loaded every cycle from
the set's own memory, which no write could disturb.

The weight port's ready follows 2.0's rule in every cycle. No memory access holds it low, because a write never waits more
than one cycle.

Memory clocks of the weight store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four weight memories each have their own clock gate (``u_wgt.u_ram.g_quarter[q].u_gate``), all four enabled by one
register, ``enable_q``, so the level has 22 memory clock gates. The register is loaded with the access of the next cycle:

.. code-block:: text

   enable_q <= rd_valid_next || write || (write_q && rd_valid)

The terms are the front end's read in the next cycle, a word due in the next cycle, and a word held behind this cycle's
read, which is written in the next. The enable is 0 in every cycle without an access, so the memories see no edge then.
A held write keeps the gate open for two cycles in a row, the read's and the write's.

Model of the memory
~~~~~~~~~~~~~~~~~~~

``models/fakeram7_128x64.sv`` is the project's model of the macro, for simulation and the gate-level runs. On an enabled
edge with ``ce_in`` high, a write stores ``wd_in`` at ``addr_in`` and makes ``rd_out`` unknown, and a read loads ``rd_out``
from the word. Without an enabled edge the output holds. A design that reads the output after a write, or relies on it
holding across one, sees unknown data in simulation.

Outline of the level
~~~~~~~~~~~~~~~~~~~~

The bound comes from 62% starting utilization, by the measure that gives 62.55% on 2.0's outline: the synthesized standard
cells with every flip-flop counted as its scan twin, with the memories, over the die.

.. code-block:: text

   standard cells of 2.0, flip-flops as scan twins     7,123 um2
   memories (18 x 8.36 x 33.6, 4 x 16.72 x 21.6)        6,500.7 um2
   total                                               13,623.7 um2
   at 62%                                              13,623.7 / 0.62 = 21,973.7 um2, bound 21,975 um2

The outline is 1.6:1, long side east-west, on whole rows and sites. 432 placement rows of 0.27 um and one margin row at the
south and north edges give the height. The width is 1.6 times it, a whole number of 0.054 um sites.

.. code-block:: text

   height   (432 + 2) x 0.27       = 117.180 um
   width    1.6 x 117.180          = 187.488 um = 3,472 sites
   die      187.488 x 117.180      = 21,969.8 um2
   core     187.488 x 116.640      = 21,868.7 um2

One more row would give 187.920 x 117.450 um (22,071.2 um2), above the bound. The weight store's own cells put the level a
little above 62%: ``make check-floorplan`` gives 62.05% on layout_23a (the run record Release 2.3, First floorplan).

Widths and heights
~~~~~~~~~~~~~~~~~~

The record memories keep 2.0's arrangement: each lane has a row of five at the south edge and a row of four above it, in
pairs whose pin edges face a shared channel, lane 1 the mirror image of lane 0. At 2.0's spacings (15 um edge strips and 15
um pair channels) each lane's group takes 15 + 5 x 8.36 + 2 x 15 = 86.8 um, and two leave a centre channel of 13.9 um. A
facing pair would then stand closer than the floorplan check's 14 um, and the 184 south pins would stand 0.064 um apart.
The level's widths are therefore set before placement:

.. code-block:: text

   lane group     14 + 5 x 8.36 + 2 x 14    =  83.8 um
   both lanes     2 x 83.8                   = 167.6 um
   centre channel 187.488 - 167.6            =  19.9 um, 17.9 um between the memories' 1 um halos

In height, a lane's two rows take 2 x 33.6 + 1.08 = 68.3 um above the south margin row. The weight memories stand as two
facing pairs, one above the other, 2 x 21.6 + 1.08 = 44.3 um below the north margin row. At the centre columns that is
112.6 um of the 116.6 um core, with 4.1 um between the weight memories and the register files' upper row. That gap is under
14 um where they overlap, so it is kept empty by a placement blockage, like the gaps between the register files' rows.

.. list-table::
   :header-rows: 1

   * - memories
     - x (um)
     - y (um)
     - orientation
   * - lane 0, row 0, columns 0 to 4
     - 14.00, 36.36, 44.72, 67.08, 75.44
     - 0.288
     - MY, R0, MY, R0, MY
   * - lane 0, row 1, columns 0 to 3
     - 14.00, 36.36, 44.72, 67.08
     - 34.992
     - MY, R0, MY, R0
   * - lane 1
     - mirror image about x = 93.744
     - as lane 0
     - mirrored
   * - weight memories, west column (quarters 0 and 1)
     - 62.024
     - 95.328 and 72.672
     - MY
   * - weight memories, east column (quarters 2 and 3)
     - 108.744
     - 95.328 and 72.672
     - R0

The memory placement asks for y = 0.27, 34.95, 72.63 and 95.31 um, and placement snaps each memory up to the M4 grid, to
the positions in the table. The upper weight memories therefore end 0.018 um into the north margin row, as the compact
level's weight memories end 0.030 um into theirs, the two weight memories of a column stand 1.056 um apart, and 4.080 um
separates them from the register files below.

Memory arrangement of the level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arrangement follows the data flow of 2.0. The weight port's pins are at the north centre, so the four weight memories
stand there, below them, in a west and an east column with their pin edges (all pins are on the macro's left edge, on M4)
facing the 30 um weight channel between the columns. The channel holds the beat registers, the write registers and the
front end, so the 256 write data bits run across the channel only. Quarters 0 and 1 (bits 0 to 127 of the word) stand in
the west column and quarters 2 and 3 in the east. Lanes 0 to 3 take their weights from bits 0 to 127 and lanes 4 to 7 from
bits 128 to 255, so each half of the broadcast leaves from the side of the channel nearest its projection lanes, which
stand four on each side of the weight memories. Those lanes stand outside the columns, so each half of the weight word
must cross its column on the way: the broadcast word register's halves are placed beside their lanes, west and east of the
columns (median x of 58.1 and 131.0 um on layout_23a), and the read data cross the memories on M6, beside the
pass-through bus. ``make bus-tracks`` counts every net with M6 wire over each memory beside the bus's share. On layout_23a
263 of the 337 M6 tracks over the upper west memory and 234 over the upper east one carry some net, against the bus's 127
and 125, and routing left no marker.

Nothing fences the units other than the pass-through stages. The placer puts energy and median near the centre line and
most of the readout at the south centre, but it put most of the register port's registers in lane 0's second pair
channel, and two projection lanes partly among the register files (``make unit-placement``). Their paths are met with
margin (see the run record Release 2.3).

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

- Pair channels of 14 um between facing register files, the floorplan check's minimum, and edge strips of 14 um at the west
  and east edges, which hold the pass-through columns (6 um) and the port registers' rows.
- A placement blockage over every gap of less than 14 um between two memories, one above the other: the 1.08 um gaps
  between the register files' rows and between the two weight memories of a column, and the 4.1 um gap between a weight
  memory and the register file below it.
- An M5 obstruction strip along every register file's pin edge, as on 2.0, so their pins are entered along M4. The weight
  memories' pins need none, as on 2.0.
- A halo of 1 um around every memory.

Pins of the level
~~~~~~~~~~~~~~~~~

Every pin is on 2.0's edge, in 2.0's order on that edge and on 2.0's layers. The positions follow the new outline: the
north pins in the weight channel between the weight columns' halos, the south pins in the centre channel, and the west and
east pins over 90% of the edge height.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span (um)
     - pitch (um)
     - same-layer pitch in tracks
   * - north (M5, M7)
     - 166 in three spans
     - 28.0
     - 0.167
     - 6.9 M5 tracks, 5.2 M7 tracks
   * - south (M5, M7)
     - 184 in three spans
     - 17.9
     - 0.096
     - 4.0 M5 tracks, 3.0 M7 tracks
   * - west (M4, M6)
     - 513
     - 105.5
     - 0.206
     - 8.6 M4 tracks, 6.4 M6 tracks
   * - east (M4, M6)
     - 513
     - 105.5
     - 0.206
     - 8.6 M4 tracks, 6.4 M6 tracks

The tracks are the kit's (M4 and M5 at 0.048 um, M6 and M7 at 0.064 um), and the pins alternate between the two layers of
their edge, so each layer has a pin at twice the pitch. The south edge is the tightest: two M7 pins stand three tracks
apart, with two free tracks between them, against 2.0's south pitch of 0.119 um.

Pass-through bus over the level's memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bit crosses the die once, from the west column to the east column at the height of its pins, on M4 and M6, and over a
memory on M6 alone, because the memories' obstructions cover M1 to M4 and M5 and M7 are vertical. At most half of a memory's
M6 tracks may carry the bus. The pins span 105.5 um, so a straight crossing puts 513 x 33.6 / 105.5 = 163 bits over a
register file, 31% of its 525 M6 tracks, and 513 x 21.6 / 105.5 = 105 bits over a weight memory, 31% of its 337 M6
tracks. On layout_23a the largest share is 38% (125 to 127 bits over the upper weight memories, which also take the
bits that pass above the register files' rows) and the fullest 5 um band 80%, at the top of the upper east weight memory.

Grid and IR drop of the level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level keeps 2.0's grid: M1 and M2 rails, M5 straps at 2.7 um (1.44 um over the memories), M8 at 5.4 um and M9 at
10.8 um, the M9 straps being the supply pins. The die is 187.5 um wide, so each supply has 17 M9 pin straps, as on the
compact level. The weight memories' fixed estimate is 1.5 mW each, 6 mW in all as on 2.0, but in 1,444.6 um2 instead of
3,111.6 um2, about 2.15 times the density. The four stand within about 63 x 44 um at the north centre, where the M5 straps
over them run at 1.44 um and reach the M8 and M9 straps above. The drop there was read at the first sign-off run
(signoff_29): VDD peaks at 1.00% at the north edge above the west weight column (60.7, 116.6 um), and VSS at 1.19% at lane
1's memory clock feed, both within the 2% limit (the run record Release 2.3, 2.0 against nie_w128).

Clock tree of the level
~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters on the north edge in the weight channel's last span, after the sample and weight ports, as on 2.0. The
register tree is built by the tree builder, and the memory branch apart from it, as on 2.0: a root buffer below the pin, a
trunk to a feed buffer for each group (lane 0, lane 1, the weight memories), each feed at the mean of its group's clock pins,
and each memory's gate beside its clock pins. The weight group now has four clock pins, one on each weight memory's pin
edge, all facing the weight channel, so its feed stands in the channel between them.

Constraints and flow inputs of the level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.0's constraints give the memories, which have typical views only, a derate of 10% by naming their library cells. On this
level that list would name fakeram7_64x256, which the level does not hold, and leave fakeram7_128x64 with the cells' 5%. The
level therefore reads copies of ``constraints/func.sdc`` and ``constraints/shift.sdc`` in which the list names its own
memories, written into its build folder by ``scripts/level_sdc.py``, which refuses a file whose list does not stand where
expected. Its settings make every read of the constraints in its stages read those copies, and its sign-off
configuration names them.

No input of a stage of levels ``nie``, ``nie_compact`` and ``nie_eco2`` changes: the level's memory list, derate, outline,
memory placement and checks' memory counts come from its own settings and ``level.mk``. Make compares the three levels'
final DEFs with those of release 2.2 (``make def-compare``).

Power of the level
~~~~~~~~~~~~~~~~~~

Each weight read clocks four memories instead of one, and the kit's views charge each fakeram7_128x64 access about as much
as a fakeram7_64x256 access, so the weight memories draw about four times 2.0's power for reads, about 6 mW more on the
workload. The level keeps the goal of at most 115 mW at TT.
