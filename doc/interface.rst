Alder-NIE interface
===================

This is what a user of the block sees at its ports and registers. All that verification needs is stated here once; the
specification describes how the block produces it.

Release 2.0 runs core_clk at 1.6 GHz. Its outline (197.694 x 123.660 um), its pins and their order equal those of releases
1.1 and 1.2, so it takes their place in the chip's floorplan unchanged.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - 1.6 GHz (625 ps). All ports except the register port are timed on it.
   * - ``core_rst_n``
     - in
     - Active low, asynchronous to the block. Synchronized by two flip-flops, then a synchronous reset of the core domain.
   * - ``cfg_clk``
     - in
     - 200 MHz (5 ns), asynchronous to ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - Active low, synchronized in the cfg_clk domain like ``core_rst_n``.

Both clocks run during reset. A reset must be held low for at least four cycles of its own clock. The internal reset follows
the port by two to three cycles on assertion and on release.

Sample port (north edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``smp_valid``
     - in
     - 1
     - a sample is offered
   * - ``smp_ready``
     - out
     - 1
     - the block takes a sample in this cycle if ``smp_valid`` is high
   * - ``smp_i``, ``smp_q``
     - in
     - 12, 12
     - antenna sample, two's complement
   * - ``smp_subband``
     - in
     - 4
     - subband of the tone, read from the first sample only
   * - ``smp_first``
     - in
     - 1
     - first sample (antenna 0) of a tone
   * - ``smp_last``
     - in
     - 1
     - last sample of a tone, which must be antenna 63
   * - ``smp_slot``
     - in
     - 1
     - with ``smp_first``: this tone begins a slot, so a loaded weight set may be taken

A transfer happens in a cycle in which ``smp_valid`` and ``smp_ready`` are both high. Samples of a tone are antennas 0 to 63 in
order. A sample is offered with its tags and holds them until it is taken.

Weight port (north edge)
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``wgt_valid``
     - in
     - 1
     - a beat is offered
   * - ``wgt_ready``
     - out
     - 1
     - the block takes a beat in this cycle if ``wgt_valid`` is high
   * - ``wgt_data``
     - in
     - 128
     - half of one antenna's weight word
   * - ``wgt_last``
     - in
     - 1
     - last beat of a load

A load is 128 beats. Beats 2a and 2a + 1 hold antenna a's weights for beams 0 to 7 and 8 to 15. Within a beat, beam b (modulo 8)
occupies bits 16b + 15 to 16b, with the real part in the lower byte and the imaginary part in the upper byte, both two's
complement. The weights are stored conjugated: the block multiplies by them as given.

Readout ports (south edge)
--------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``rdo_req_valid``
     - in
     - 1
     - a readout is requested
   * - ``rdo_req_ready``
     - out
     - 1
     - the block takes the request in this cycle if ``rdo_req_valid`` is high
   * - ``rdo_req_subband``
     - in
     - 4
     - subband to read
   * - ``rdo_valid``
     - out
     - 1
     - an entry is on ``rdo_index``, ``rdo_i`` and ``rdo_q``
   * - ``rdo_last``
     - out
     - 1
     - with ``rdo_valid``: entry 135, the last of the readout
   * - ``rdo_index``
     - out
     - 8
     - entry number, 0 to 135
   * - ``rdo_i``, ``rdo_q``
     - out
     - 24, 24
     - entry, two's complement

Entry number n is the element (i, j), i <= j, of the upper triangle in row-major order: n = 16i - i(i - 1)/2 + (j - i). Entry (i, j)
estimates the sum of z_i times the conjugate of z_j. The readout has no back-pressure: the 136 entries leave in 136 consecutive
cycles with ``rdo_index`` counting 0 to 135. Outputs other than ``rdo_valid`` are undefined while ``rdo_valid`` is low.

Register port (south edge, cfg_clk)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``cfg_req``
     - in
     - 1
     - request level
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - byte address; bits 1 and 0 are ignored
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - acknowledge level
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is high after a read

The port is a four-phase handshake. The master raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and holds all
four until ``cfg_ack`` rises. The block then holds ``cfg_ack`` and ``cfg_rdata`` until ``cfg_req`` falls. ``cfg_ack`` falls once
the block is ready for the next request, so the master raises ``cfg_req`` again only after it has seen ``cfg_ack`` low. Every
access crosses to core_clk and back: ``cfg_ack`` is high from the fifth rising cfg_clk edge at which ``cfg_req`` is high, and
low from the fifth at which it is low.

Pass-through (west and east edges)
----------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``pt_in_valid``, ``pt_in_data``
     - in
     - 1, 512
     - downlink antenna-sample bus from the west
   * - ``pt_out_valid``, ``pt_out_data``
     - out
     - 1, 512
     - the same bus to the east

In every cycle ``pt_out_valid`` and ``pt_out_data`` equal ``pt_in_valid`` and ``pt_in_data`` of two cycles earlier, bit for bit,
including during and after a core reset. The bus has no reset and no handshake.

Scan (south edge)
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - chain inputs; chains 0 to 15 on core_clk, chain 16 on cfg_clk
   * - ``scan_out``
     - out
     - 17
     - chain outputs

The chains are stitched after placement. In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. ``scan_en`` drives the test
enable of every clock gate. The ASAP7 scan flip-flop has an inverting output, so a chain may invert the data shifted through it;
the chain report gives each chain's length and polarity.

Valid/ready rule
----------------

The three valid/ready inputs take at most one transfer every two cycles. Every ready is a register output and is computed
without the current cycle's valid, so a ready that is high in one cycle is low in the next. While a port can take transfers its
ready is high in every other cycle. A source may raise valid in any cycle, and must hold valid and its data until the transfer.
No ready is high while the logic behind it is in reset or while the covariance memories are being cleared after a core reset.
The internal reset follows the reset pin by two to three cycles, so a ready can still be high in the first two or three cycles
after the pin falls, and a transfer taken then is lost in the reset.

Sample stream
-------------

The front end counts antennas. A sample with ``smp_first`` opens a tone at antenna 0 and takes the tone's subband and the four
arithmetic fields of ``CONFIG``. Each later sample is the next antenna. A tone is complete when antenna 63 arrives with
``smp_last``. Framing faults drop the open tone, which then never reaches the estimate:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``smp_last`` on an antenna other than 63 (``smp_first`` with ``smp_last`` too)
     - the tone is dropped and ``FRAME_ERRORS`` counts it
   * - antenna 63 without ``smp_last``
     - the tone is dropped and counted; the samples after it are stray
   * - ``smp_first`` while a tone is open
     - the open tone is dropped and counted; the new sample opens a tone
   * - a sample without ``smp_first`` while no tone is open
     - discarded and counted in ``STRAY_SAMPLES``
   * - ``smp_slot`` without ``smp_first``
     - the tag is ignored and counted in ``SLOT_ERRORS``; the sample itself is used

A dropped or discarded tone counts in exactly one counter.

Weight sets
-----------

The block holds two weight sets. One may be active and is read by the projection. The other is idle and takes loads.

A load starts with the first beat after reset or after a ``wgt_last``, and writes the idle set. The first load after a core reset
goes to set A. ``wgt_last`` always ends a load. If
it comes with the 128th beat the set is loaded and waits for a slot boundary. A ``wgt_last`` on an earlier beat ends a short load:
the set is not loaded and ``WGT_SHORT`` counts it. Beats after the 128th are dropped until ``wgt_last``, the set is not loaded, and
``WGT_LONG`` counts the load once. A failed load leaves the idle set's contents undefined. ``wgt_ready`` stays low while a loaded set
waits.

A loaded set whose final beat was taken in cycle c becomes active for a tone whose first sample carries ``smp_slot`` and is taken
in cycle d >= c + 8. That tone and every later one use the new set, and the old active set becomes idle. A tone whose first sample
comes earlier, or has no ``smp_slot``, keeps the active set. The gap of eight cycles covers the write of the last weight word into
its memory, so which set a tone uses follows from the two handshake cycles alone.

While no set is active (after every core reset until the first swap), samples are taken and discarded, and each tone that opens
is counted once in ``NOSET_TONES``. A tone with framing faults that is discarded this way is counted there only.

Estimate and median
-------------------

For a complete tone, with y_a the sample of antenna a and w_ab the weight of antenna a and beam b:

.. list-table::
   :header-rows: 1

   * - step
     - rule
   * - product
     - (y_I + j y_Q)(w_I + j w_Q), exact: real part y_I w_I - y_Q w_Q, imaginary part y_I w_Q + y_Q w_I
   * - accumulator
     - exact sum over the 64 antennas (27 bits)
   * - z_b
     - (acc + 2^(s-1)) >>> s, with no rounding term for s = 0, then saturated to -2048 to 2047, real and imaginary parts apart
   * - energy E
     - sum over the 16 beams of z_I^2 + z_Q^2 (28 bits, unsigned)
   * - outlier
     - E > M x 2^t, compared exactly, with M the subband's median before the tone
   * - median
     - M + max(M >> p, 1) if E > M; M - max(M >> p, 1) if E < M; unchanged if E = M; clamped to 0 and 2^28 - 1
   * - product P for entry (i, j)
     - z_i conj(z_j): real part z_iI z_jI + z_iQ z_jQ, imaginary part z_iQ z_jI - z_iI z_jQ (25 bits each)
   * - entry update
     - R' = R + ((P - R) >>> k), arithmetic shift with floor, saturated to 24 bits, real and imaginary parts apart

The median steps for every complete tone, outliers too. An outlier updates only the median. Every other complete tone updates all
136 entries of its subband. The fields s, k, p and t are those in ``CONFIG`` when the tone's first sample was taken.

Note that with k >= 1 the new entry lies between R and P, or below P when P = 2^23 (both z equal to -2048 - 2048j), so it
always fits in 24 bits and the saturation of entries never acts on records that start from zero. Likewise E is at most 2^27,
so the median's clamps never act. Both are kept in the rules as the arithmetic defines them.

Readout
-------

A request is taken when no readout is active. The readout of subband m taken in cycle h returns the record of m with exactly the
tones of m that update the covariance and whose last sample was taken in cycle h or earlier. No later tone of m is in it, whatever
the stalls. Tones of other subbands are not held.

When no tone of m whose last sample was taken by cycle h is still being processed, entry 0 is on the outputs in cycle h + 5, and
entry 135 in cycle h + 140. Because ``rdo_req_ready`` is high in every other idle cycle, a request raised in any cycle of an idle
block gets its first entry within six cycles. A tone of m that updates the record, whose last sample was taken in cycle c, is
still being processed up to cycle c + 104: a readout of m taken in a cycle from c to c + 104 waits for it and starts as if
taken in cycle c + 105, with entry 0 in cycle c + 110. An outlier tone of m updates only the median and is processed up to
cycle c + 34: a readout of m taken in a cycle from c to c + 34 waits for it and starts as if taken in cycle c + 35, with
entry 0 in cycle c + 40. Other readouts can hold a tone that updates the record longer. A readout of another subband that
reads the first half of its entries while the tone is processed, which takes 70 cycles, moves that cycle later by up to 70
cycles. A readout of m taken before cycle c holds the tone until it has read the first half of its entries, 70 cycles after
it starts, and the tone then needs 70 cycles more.
``rdo_req_ready`` stays low from the cycle after the handshake until ``rdo_last`` has been sent, and is high in the cycle after
``rdo_last``.

Throughput
----------

With samples offered in every cycle the block takes one every two cycles, and a tone every 128 cycles. A readout takes the read
port of each update lane for 70 cycles, so the sustained rate is one tone per 128 cycles, less 70 cycles for each readout.
At 1.6 GHz one tone per 128 cycles is 12.5 million tones a second.
``smp_ready`` falls for longer only when a finished tone would find the previous one still waiting for the update lanes.

Registers
---------

Addresses are byte addresses of 32-bit registers. Unlisted addresses read as 0 and ignore writes. Fields not listed read as 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - description
   * - 0x0000
     - ``ID``
     - RO
     - 31:16 0x4E49, 15:8 BEAMS, 7:0 0x01
     - 
     - block identification
   * - 0x0004
     - ``CONFIG``
     - RW
     - 3:0 ``s``, 6:4 ``k`` - 1, 11:8 ``p``, 15:12 ``t``
     - s 8, k 4, p 4, t 4
     - arithmetic fields, sampled with each tone's first sample; a written p of 0 is stored and read as 1
   * - 0x0008
     - ``STATUS``
     - RO
     - 0 ready, 1 set active, 2 active set (0 A, 1 B), 3 set waiting, 4 readout active
     - 0
     - ready rises when the memories have been cleared after a core reset. Set waiting is 1 from cycle c + 2, after the last
       beat of a load in cycle c, to cycle d + 2, after the first sample in cycle d that makes the loaded set active; set
       active and active set take their new values in cycle d + 3. Readout active is 1 from cycle h + 2, after a readout's
       handshake in cycle h, to the cycle of its ``rdo_last``. A read returns the bits of the cycle before the edge at which
       the core executes it.
   * - 0x000C
     - ``COUNTER_CLEAR``
     - WO
     - 0 clear
     - 
     - a write with bit 0 set clears the eight counters (from release 1.2); reads as 0
   * - 0x0010
     - ``NOSET_TONES``
     - RO
     - 15:0
     - 0
     - tones discarded with no active weight set
   * - 0x0014
     - ``FRAME_ERRORS``
     - RO
     - 15:0
     - 0
     - tones dropped for framing
   * - 0x0018
     - ``STRAY_SAMPLES``
     - RO
     - 15:0
     - 0
     - samples outside a tone
   * - 0x001C
     - ``SLOT_ERRORS``
     - RO
     - 15:0
     - 0
     - ``smp_slot`` without ``smp_first``
   * - 0x0020
     - ``WGT_SHORT``
     - RO
     - 15:0
     - 0
     - loads ended before the 128th beat
   * - 0x0024
     - ``WGT_LONG``
     - RO
     - 15:0
     - 0
     - loads of more than 128 beats
   * - 0x0028
     - ``OUTLIER_TONES``
     - RO
     - 15:0
     - 0
     - complete tones that updated only the median
   * - 0x002C
     - ``UPDATE_TONES``
     - RO
     - 15:0
     - 0
     - complete tones that updated the covariance
   * - 0x0034
     - ``CONTROL``
     - RW
     - 0 ``bypass``
     - 0
     - with ``bypass`` set no tone is an outlier (release 2.2 only); sampled with each tone's first sample
   * - 0x0040 + 4n
     - ``MEDIAN[n]``
     - RO
     - 27:0
     - 2^28 - 1
     - median energy of subband n, n = 0 to 15

Counters saturate at 0xFFFF and clear on a core reset and, from release 1.2, on a write of ``COUNTER_CLEAR`` with bit 0 set.
``OUTLIER_TONES``, ``UPDATE_TONES`` and the subband's median take a complete tone at the 35th core_clk edge after the edge
that takes its last sample, and the port counters count at the edges that the Counter clear section gives. A read returns the
values of the cycle before the edge at which the core executes it.
A write takes effect for every tone whose first sample is taken after the core executes it, and a tone whose first sample is
taken while the write is in flight may see either value. A tone's fields never change after its first sample.

Counter clear
-------------

Release 1.2 adds ``COUNTER_CLEAR``, and release 2.0 keeps it. Release 1.1 ignores a write to 0x000C and reads it as 0, as
any unlisted address.

A write of ``COUNTER_CLEAR`` with bit 0 set sets all eight counters to 0 at the core_clk edge at which the core executes the
write, whatever their values, saturated ones included. Bits 31 to 1 are ignored, and a write with bit 0 clear changes nothing.
``CONFIG``, ``STATUS``, the medians, the covariance records and the weight sets are not changed. A read of 0x000C returns 0.

The core executes an access at the third rising core_clk edge after the second rising cfg_clk edge at which ``cfg_req`` is
high (an edge of core_clk at the same instant as that cfg_clk edge does not count). That is the count in simulation. In
silicon the request level can change within the setup and hold window of the synchronizer's first flip-flop, and the access
then executes one core_clk edge later. cfg_clk is asynchronous to core_clk even where the chip derives both from one source,
such as 5 ns as eight periods of 625 ps. ``NOSET_TONES``, ``FRAME_ERRORS``,
``STRAY_SAMPLES`` and ``SLOT_ERRORS`` count at the second core_clk edge after the edge that takes the sample that decides the
event, and ``WGT_SHORT`` and ``WGT_LONG`` at the second core_clk edge after the edge that takes the beat with ``wgt_last``.

An event whose count falls on the clear's edge is lost, and every event counted at a later edge is kept. A sample with
``smp_first`` and ``smp_last`` while a tone is open drops two tones, which ``FRAME_ERRORS`` adds at one edge, so both are
lost when that edge is the clear's. A read that the core executes after the clear returns the events counted since
its edge.

Outlier bypass
--------------

Release 2.2 (level nie_eco2) adds ``CONTROL``, and only that level has it. Releases 2.0 and earlier ignore a write to 0x0034
and read it as 0, as any unlisted address.

While ``CONTROL.bypass`` is set, no tone is an outlier. Every complete tone updates the record of its subband and counts in
``UPDATE_TONES``, and ``OUTLIER_TONES`` does not count it. The median steps as it does with ``bypass`` clear, and dropped or
discarded tones are counted as before. A tone takes ``bypass`` with its first sample, like the fields of ``CONFIG``, and
keeps that value until it is decided. A bypassed tone updates the covariance, so the readout rule applies to it as to any
other such tone. Bits 31 to 1 read as 0 and ignore writes. A core reset clears ``bypass``, and a cfg reset or a counter
clear leaves it unchanged.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - readout request while a readout is active
     - not taken; ``rdo_req_ready`` is low
   * - readout of subband m while a tone of m is in flight
     - the tone is in the readout if its last sample was taken by the request's cycle; the readout waits for it
   * - tone of m taken after the request, while m is being read
     - held until each lane's half of the readout has been read, then written; the readout never contains it
   * - last beat of a load and a slot's first sample within 8 cycles
     - the tone keeps the old set; the loaded set waits for the next slot boundary
   * - write of ``CONFIG`` during a tone
     - the open tone keeps its fields
   * - write of ``CONTROL`` during a tone (release 2.2)
     - the open tone keeps its ``bypass`` value; the next tone takes the new one
   * - write of ``CONFIG`` or ``CONTROL`` in flight when a tone's first sample is taken
     - the tone takes either the value before the write or the written one, and keeps it
   * - bypassed tone of m while a readout of m holds the subband (release 2.2)
     - in the readout if its last sample was taken by the request's cycle, else held and written after it, as any tone
       that updates the covariance
   * - two accesses
     - cannot meet: the master waits for ``cfg_ack`` low
   * - counter clear and a count on the same core_clk edge
     - the count is lost; the counter reads 0 after that edge
   * - counter clear of a saturated counter
     - the counter is 0 and counts again from the next event
   * - counter clear, then a read of a counter in the next access
     - the read returns the events counted after the clear's edge
   * - counter clear with ``bypass`` set (release 2.2)
     - ``CONTROL`` is unchanged
   * - core reset with ``bypass`` set (release 2.2)
     - ``bypass`` is cleared, with the rest of the configuration
   * - cfg reset with ``bypass`` set (release 2.2)
     - ``CONTROL`` is unchanged
   * - readout and an update of another subband in one lane
     - the readout has priority on the lane's read port; the update resumes after it, and its result is unchanged

Resets
------

A core reset ends every transfer in the core domain, clears the configuration and status registers, both weight sets' state,
the counters, the medians (to 2^28 - 1) and, in the 128 cycles after it ends, every covariance entry. The sample, weight and
readout ports take nothing until STATUS.ready is set. The port readies are first high 130 cycles after the internal reset
ends, and STATUS.ready is set one cycle earlier. The pass-through is unaffected.

The core executes each register access once, whatever a core reset does during its handshake. An access that the core has
not executed when a core reset starts is executed after the reset ends and acknowledged only then. A counter clear that is
pending then is executed a few cycles after the reset ends, before any port takes a transfer, so every counter reads 0 after
it as after the reset alone. An access that the core executed before the core reset starts is not executed again: it
completes at the port during or after the reset, its write is cleared by the reset, and a read returns what was read before
the reset, since read data are not cleared by a core reset. After any core reset the configuration is written again.

A cfg reset drops the request that crosses to the core and ``cfg_ack``, and leaves the core domain running with its registers
as they were. An access in flight during a cfg reset may or may not take effect. A master that holds ``cfg_req`` through the
cfg reset has its request taken again after it, so a write in flight can take effect twice, and a counter clear then clears the
counters once, twice or not at all. A master that must not lose counts drops ``cfg_req`` during a cfg reset. After the cfg
reset the port takes a new request once the core has dropped its acknowledge, a few cycles later.
