Clock tree with the memories' early branch
==========================================

The tree was first built on placed_5 and then on placed_6 (commit 8c9af0c). The register tree of core_clk came out at 244 to
260 ps with 15 ps of skew at the registers; the memories were then hung on a branch of their own. Figures are at the slow corner for setup and
the fast corner for hold, on placement wires with propagated clocks. The memories' views are typical only, so the figures
that cross them are estimates.

Feeding the branch
------------------

Each group of memories has a ``BUFx12`` at its centre and a ``BUFx8`` beside each memory. The first version fed each memory's
buffer straight from the tree net nearest in arrival and place, and the memories came out between 193 and 261 ps against a
register mean of 251 ps, some later than the registers. A second version fed the groups, but its search took the root of
cfg_clk's tree for lane 1, whose only test was a clock port behind the net; the feeds are now limited to core_clk's port
and its ungated tree.

Even from the port, a lane's trunk takes about 180 ps to its memories, and the feeds load the root, which moved the
registers' mean from 243 to 287 ps in the first round. Each round now measures both arrivals again:

::

    memory clock lane0, round 1: core_clk, mean arrival 201.3 ps against 286.5 ps at the registers
    memory clock lane0, round 3: clknet_0_core_clk, mean arrival 243.5 ps against 273.8 ps at the registers
    register mean latency 283.7 ps, memory clock pins 190.6 to 198.1 ps

.. list-table::
   :header-rows: 1

   * - version
     - memory pins (ps)
     - register mean (ps)
     - setup WNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - each memory from the nearest tree net (placed_5)
     - 192.9 to 260.7
     - 251.2
     - 7.5
     - 0.9
     - 2,857
   * - groups from the port or the ungated tree, measured again each round (placed_6)
     - 190.6 to 198.1
     - 283.7
     - 22.2
     - 5.7
     - 1,607

Open
----

The lead is 86 to 93 ps, more than the 70 ps aimed at, and the branch depends on the load it puts on the root. A trunk
of its own from the clock port, with a delay cell where the lead is too large, would make it steady. The tree's skew
between the clock gates (about 100 ps) and the registers (about 270 ps) shortens the gating checks of the stall enables by
the same amount. No detailed route or extraction has been run after the tree.
