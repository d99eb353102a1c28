First placements of the full design
===================================

The first netlist at BEAMS = 16 (39,977 cells, 8,706 flip-flops) was placed on the 194.832 x 121.770 um outline through
setup repair at both corners, with ideal clocks. Figures are at the slow corner with scan flip-flops, clock gates, 5% OCV,
10% on the memories and 20 ps of setup uncertainty. The memories have typical views only, so every figure that crosses them
is an estimate.

Scan flip-flops and SLVT
------------------------

Synthesis times the netlist with ``DFFHQNx1`` and meets 678 ps with nothing to spare by its own estimate. After the swap to
``SDFHx1`` the clock-to-output grows to 63 to 106 ps and the setup time to 38 to 43 ps, so the first placement missed:

::

    g_proj[0].u_proj.pp_qq_sum_q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   92.8
    ...
    g_proj[0].u_proj.prod_i_q[19]$_DFF_P_/D                            641.4   data arrival time
                                                                       -42.3   library setup time
                                                                       -25.7   slack (VIOLATED)

The layout had been barred from SLVT cells, so that synthesis alone would set their share. Synthesis had used SLVT for
only 2.3% of the cells, far under the limit of 32%, so the bar was lifted for the layout's repair and the check of the
share moved to the placed design.

Routes against the placement estimate
-------------------------------------

With SLVT free the placement met setup, but a trial global route read 56 to 114 ps worse. The routes of the long nets load
small drivers far beyond the placement estimate:

::

    u_pass.west_data_q[64]$_DFF_P_/QN   (SDFHx1_ASAP7_75t_R)    7.2 fF   122.9
    _49337_/Y                           (INVx1_ASAP7_75t_R)    24.6 fF   slew 388.1, 195.0
    ...
    u_pass.east_data_q[64]$_DFF_P_/D                                      -114.3   slack (VIOLATED)

The other routed misses were the memory read data from lane 0 to the readout's capture register (-59.3 ps, an AO222 driving
17.8 fF), an update lane's operand select (-80.2 ps) and a projection lane's end-of-tone enable (-35.7 ps). The repair was
then repeated on the wires of a global route before the checkpoint is written. A first try routed the design again from the
start after that repair and read -57.0 ps on a new detour (an FAx1 in the update lane's multiplier driving 17.8 fF, at a
slew of 375 ps), so the route now follows the repair incrementally and setup is repaired with 10 ps in hand.

Taps under the blocked strips
-----------------------------

The strips between the upper covariance row and the weight memories are blocked. At first the taps that fell in them were
removed, and the early sign-off run found 169 cells more than 30 um from a tap on the rows beside them
(``_51647_ at (67.095, 69.66)``). The rows are now cut at each blockage before the taps are placed, so every piece has a tap at
each end, and the same run passes its tap rule.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - global-route WNS (ps)
     - SLVT
   * - placed_1
     - SLVT barred from the layout
     - -25.7
     - -353.5
     - not run
     - 2.3%
   * - placed_2
     - SLVT allowed in repair
     - 13.0
     - 0.0
     - -68.3
     - 5.6%
   * - placed_3
     - core one row inside the outline
     - 1.8
     - 0.0
     - -56.3
     - 6.3%
   * - placed_4
     - rows cut at blockages
     - 7.9
     - 0.0
     - -114.3
     - 6.3%
   * - placed_5
     - second repair on global routes, 10 ps in hand
     - 
     - 
     - 20.1 (TNS 0.0)
     - 9.0%

Global routing ended without overflow in every run (17,985 to 21,855 tracks short after the first pass, none after ten
rounds; 7.2 to 7.5% of the die above the router's fill). The worst paths of placed_5 all lie between registers of one unit,
and almost all of their time is logic:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack (ps)
     - clock to output (ps)
     - cells, logic and wire (ps)
     - setup (ps)
   * - ``u_energy.operand_q[13]``
     - ``u_energy.g_square[1].u_square.sum[11]``
     - 20.1
     - 77.7
     - 12, 528.7
     - 31.5
   * - ``u_energy.g_square[0].u_square.sum[8]``
     - ``u_energy.beam_energy_q[23]``
     - 28.0
     - 74.3
     - 13, 521.9
     - 33.8
   * - ``u_median.current_q[21]``
     - ``u_median.step_q[0]``
     - 28.2
     - 96.8
     - 9, 502.6
     - 30.4
   * - ``g_proj[5].u_proj.pp_qq_carry_q[4]``
     - ``g_proj[5].u_proj.prod_i_q[19]``
     - 33.4
     - 69.0
     - 13, 514.6
     - 40.9

Not checked
-----------

Hold is reported before the clock tree (-5.3 ps at the fast corner, at memory write enables) and is left to the stage after
the tree, where the memories' earlier clock branch covers their 50 ps of hold. No clock tree, detailed route, DRC, extraction
or IR analysis has been run on these placements.
