Stall network and broadcast operands
====================================

The routed database at the slow corner (SS, 0.63 V, 100 C), with its extracted parasitics, propagated clocks, 5% OCV and
20 ps of setup uncertainty, gives these figures for the two networks that fan out across the die. They come from
``make networks CHECK_STAGE=final`` (``scripts/report_networks.tcl``) on the layout of commit 0eb8f19, the layout of the third
whole sign-off run.

The stall network is the set of registered stalls, one ``stall_q`` in the front end, one in each projection lane and one in each
update lane. The broadcast operands are the ``bcast_*`` registers: the front end's and the weight store's sample, weight and
valid registers, the group registers for each half of the lanes, and each lane's operand registers. Fanout counts the leaf
loads that a register's output reaches through buffers and inverters.

.. list-table::
   :header-rows: 1

   * - network
     - registers
     - worst setup slack
     - at
     - largest fanout
     - at
   * - stall
     - 11
     - 116.6 ps
     - ``u_upd0.stall_q`` to the read enable of ``u_upd0.g_ram[2]``
     - 17
     - ``u_upd1.stall_q``
   * - broadcast
     - 1,053
     - 45.2 ps
     - ``g_proj[1].u_proj.bcast_weight_q[5]`` to the lane's partial-product tree
     - 343
     - ``u_front.bcast_group_valid_q[0]``

The largest broadcast fanout is the group valid of one half of the lanes, which reaches the valid and enable registers and the
clock-gate enables of four lanes through a buffer tree. No broadcast net drives more than four lanes.

Pass-through bus over the memories
----------------------------------

``make bus-tracks`` (``scripts/bus_over_memories.py``) traces every net from a first-stage pass-through register through its
repeaters to the second stage, and counts the distinct bus nets with an M6 wire over each memory against the memory's M6
tracks (pitch 0.064 um). On the same layout the bus takes 24% to 30% of the tracks over each covariance memory and 20% over each
weight memory, against the limit of half. The script was seen to fail with the limit set to 25%.
