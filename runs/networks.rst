Stall network and broadcast operands
====================================

The routed database at the slow corner (SS, 0.63 V, 100 C), with its extracted parasitics, propagated clocks, 5% OCV and
20 ps of setup uncertainty, gives these figures for the networks that fan out across the die. They come from
``make networks CHECK_STAGE=final`` (``scripts/report_networks.tcl``) on the layout of run signoff_7, the first with the
memory clock gates of release 1.1. The figures of 1.0 (the layout of commit 0eb8f19, the third whole sign-off run) stand
beside them.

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
     - 1.0: slack, fanout
   * - stall
     - 11
     - 149.7 ps
     - ``u_upd1.stall_q`` to the clock enable register of ``u_upd1.g_ram[3]``
     - 12
     - ``u_upd0.stall_q``
     - 116.6 ps, 17
   * - broadcast
     - 1,053
     - 50.0 ps
     - ``g_proj[3].u_proj.bcast_weight_q[14]`` to the lane's partial-product tree
     - 343
     - ``u_front.bcast_group_valid_q[0]``
     - 45.2 ps, 343

The largest broadcast fanout is the group valid of one half of the lanes, which reaches the valid and enable registers and the
clock-gate enables of four lanes through a buffer tree. No broadcast net drives more than four lanes.

Memory clock gates
------------------

Each update lane's stall reaches the clock enable registers of its nine memories in the next cycle, through the read that it
allows, and each enable register drives its gate's enable pin (through an inverter, since the scan flip-flop has only QN).
The worst path from a stall is the stall network's worst path above. The worst path into any of the 20 enable registers
starts at the sequencer's column register of lane 1 and has 113.8 ps of setup slack. At the gates' 20 enable pins the worst
setup slack is 158.8 ps (``u_upd0.memory_enable_q[5]`` to the gate of ``u_upd0.g_ram[5]``), where the gate's clock arrives
126 ps before the registers' and its setup is 102.5 ps. The paths are in ``build/nie/reports/networks_final_paths.txt``.

Pass-through bus over the memories
----------------------------------

``make bus-tracks`` (``scripts/bus_over_memories.py``) traces every net from a first-stage pass-through register through its
repeaters to the second stage, and counts the distinct bus nets with an M6 wire over each memory against the memory's M6
tracks (pitch 0.064 um). On the layout of 1.0 the bus took 24% to 30% of the tracks over each covariance memory and 20% over
each weight memory, and on that of signoff_7 at most 29%, against the limit of half. The script was seen to fail with the limit set to 25%.

Counter clear network of release 1.2
------------------------------------

The ECO's clear leaves the decode by the register block, crosses about 100 um to the counters on one BUFx6f, and reaches
each counter's sixteen AND2 gates through an INVx3. ``make eco-signoff`` reports it on the ECO's routed database with its
extracted parasitics at SS (``eco/clear_network.tcl``, run eco_3's database as signed off in signoff_11), and the other
networks there keep their figures of 1.1 within 0.4 ps:

.. code-block:: text

   clear     from core_clk worst setup slack    210.0 ps (u_regs.u_req_sync.sync_q$_DFF_P_/QN to u_front.slot_count_q[1]$_DFF_P_/D)
   clear     from cfg_clk  worst setup slack    175.6 ps (u_regs.held_addr_q[4]$_DFFE_PP_/QN to u_median.cnt_update[13]$_DFFE_PP_/D)
   clear     128 counter bits, largest fanout 16 (counter_clear_n_noset)

The cfg_clk figure is against the crossing's 678 ps bound without clock latency. The largest fanout is that of each
counter's branch, and the trunk drives the eight inverters.
