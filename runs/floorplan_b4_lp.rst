Floorplan of the low-power revision
===================================

The low-power revision ``zaffre_rda_b4_lp`` is drawn by the derivative's
scripts with ``BANK_COUNT`` = 4, from its own synthesis with clock gates, and
its outline is frozen for its level in ``flow/config.tcl``. The figures
below come from ``make lp-synth``, ``make lp-place``, ``make lp-route``,
``make lp-congestion`` and ``make lp-timing-classes`` at the slow corner
(1.08 V, 125 C) with the func-mode constraints at 8.70 ns, and make up the
closure run ``route_b4_lp`` (DEF ``ab4e83bc``). The alternatives in the
tables ran the same stages with one setting changed.

First synthesis
---------------

.. table:: First synthesis against the derivative's

   ==========================  ==============  ==============
   figure                      derivative      revision
   ==========================  ==============  ==============
   cells, macros aside         41,939          27,942
   logic cells                 39,038          26,591
   buffers                     2,899           1,349
   inverters                   8,939           3,315
   register bits               9,709           9,709
   clock gates                 17              865
   bits behind a gate          1,280           7,674
   cell area                   766,229 um2     665,360 um2
   ==========================  ==============  ==============

Synthesis gave 848 gates of eight bits at most on 136 enables. Joined into
gates of up to 32 bits at the floorplan they became 238, which with the 17
instantiated gates leaves 27,332 cells of 646,734 um2 for the outline. The
4,714 fewer ``a22oi`` cells and 5,624 fewer inverters are the enable
multiplexers that the gates replace.

Outline
-------

.. table:: Outline

   ====================================  ==================================
   quantity                              value
   ====================================  ==================================
   cells for the outline                 27,332, 646,734 um2
   macros                                10 x 512x32, 1 x 512x16,
                                         2 x 256x32, 1,744,344 um2
   core area at 53%                      4.514 mm2
   core                                  1,679.52 x 2,687.58 um (711 rows)
   die                                   1,699.68 x 2,710.26 um,
                                         4.607 mm2 (goal: at most 4.80)
   placed utilization                    57.7%
   ====================================  ==================================

The core is 41 um narrower and 68 um shorter than the derivative's. The
bank channels shrink from 180.38 to 150.14 um and the pool channel from
331.58 to 290.00 um, as the banks hold 65,928 um2 of cells against 81,000
and the pool 137,693 against 159,101. The band between the bank pairs grows
from 268 to 321 um, since the pairs are shorter.

Spines and global routing
-------------------------

The macro columns leave 291.2 um for the two spines. The spines carry the
same wires as in the derivative, four banks' requests, link updates and
reports in the east spine and the lanes' records in the west one, so the
narrower outline puts the same wiring into less width. At the derivative's
30:70 split the first global route went over the capacity that the flow
holds back by 4,101 tracks, 2,942 of them on Metal2 in the east spine beside
the pool pair. The revision therefore gives the east spine 78% of the width
(``level_bank_layouts`` in ``flow/config.tcl``).

.. table:: First global route over the held-back capacity, and routed timing, by floorplan

   ===========================================  ========  ======  ==========  ==========  ==============
   floorplan                                    gates     tree    over, GR    setup       hold, fast
   ===========================================  ========  ======  ==========  ==========  ==============
   west spine 30%, gates joined by name         255       2,928   4,101       +0.674 ns   +0.011 ns
   west spine 22%, gates joined by name         255       [1]_    2,165       +0.691 ns   +0.062 ns
   west spine 22%, gates dealt out by place     290       2,538   2,051       +0.788 ns   +0.025 ns
   the same, power recovered on the loops'      290       2,538   2,051       +0.438 ns   +0.040 ns
   registers alone
   the same, groups over 250 um halved down     522       2,818   1,482 [2]_  +0.777 ns   +0.047 ns
   to 8 bits
   ===========================================  ========  ======  ==========  ==========  ==============

.. [1] Not kept. The layout was rebuilt before its tree was counted.
.. [2] That layout left one clock gate on the ``rpt_clk`` port net, which the
   clock report refused.

The third row is the frozen layout, and the fourth is the closure run on it
after the power recovery described below. Dealing the registers out by place
gave a tree of 2,538 buffers against 2,928 in the first layout, and 1,541
hold cells against 2,638 there (the derivative has 1,034). Halving the
wide groups further cut the excess by another 570 tracks, but put half the
gates under 16 bits, which the specification's gating rules leave to
multiplexers, and added 280 tree buffers, so it was left out. The enables
whose registers lie far apart are those of the bank stages, whose registers
the placer spreads along their data paths, so the widest group still spans
1,596 um (half perimeter).

``make lp-congestion`` routes the closure run's layout again with 1,736
tracks over the held-back capacity (Metal2 1,267, Metal3 78, Metal4 371,
Metal5 20). The excess lies along the west and east edges of the core beside
the macro columns (594 and 583 tracks) and in the spines between the columns
(554), at the mouths of the pool pair, as in the derivative. Detailed routing
ends with no violation, and sign-off's routing and DRC checks pass, so the
excess stays as the reason why the held-back capacity is not met.

.. figure:: route_congestion_b4_lp.png

   Global-route congestion of the routed revision, drawn by
   ``make lp-congestion`` with the colours of the derivative's picture: blue
   80 to 90% of a gcell's tracks with the held-back tracks counted as used,
   cyan 90 to 100%, yellow 100 to 110%.

Placed and routed timing
------------------------

.. table:: Worst setup slack by class, slow corner, ns

   ==========================  =========  =======  ==========================================
   class                       placed     routed   worst routed path
   ==========================  =========  =======  ==========================================
   lane                        +1.094     +0.438   ``u_ingress1.pin_data[93]`` to
                                                   ``stage1_y[19]``, 45 stages
   bank merge loop             +1.510     +0.605   ``gen_bank[2].u_bank.result_body[37]`` to
                                                   ``report_credits[2]``, 25 stages
   gate enable                 +2.071     +0.738   ``gen_bank[2].u_bank.result_body[37]`` to
                                                   ``clockgate$_227``
   report multiplexer          +1.026     +0.776   ``last_served[0]`` to ``fifo_wr_data[7]``
   pool queue                  +1.170     +0.814   ``u_pool.gen_queue[2].count[1]`` to
                                                   ``cur_item[36]``
   SRAM read                   +0.929     +0.962   bank 1's upper SRAM to ``read_data[31]``
   crossbar                    +1.805     +1.154   ``lane1_used[4]`` to ``bank_record[18]``
   ==========================  =========  =======  ==========================================

The placed design meets 8.70 ns with +0.929 ns at ideal clocks, well within
5% of the period. The routed figures come after the power recovery, which
spends slack above 0.37 ns on smaller cells, so that the lane and report
classes, whose logic it downsized most, come first. Before the recovery the
bank merge loop was the worst class at +0.788 ns (the derivative has
+0.879 ns) and every gate's enable kept over 1.5 ns. After it, the worst
enable keeps +0.738 ns. Its path shares its first 18 cells with the merge
loop's worst path, and these cells kept their sizes. Their wires have nearly
the same length as before but carry more capacitance after the second
detailed route (0.191 pF against 0.134 pF on the first buffer). Every class keeps more than the 0.37 ns
that the recovery leaves, so every path still meets 8.33 ns.

Clock tree
----------

.. table:: Clock arrivals, routed, ns (``reports/clocks.txt``)

   ========================  ==============  ==============
   group                     slow            fast
   ========================  ==============  ==============
   registers behind gates    1.954 to 2.326  0.833 to 0.954
   free registers            1.949 to 2.164  0.823 to 0.905
   gated less free, mean     +0.011          +0.006
   macros lead read data     0.403           0.165
   ========================  ==============  ==============

The gated registers trail the free ones by 0.011 ns on average, and the
spread of all registers (0.378 ns at the slow corner) comes from the deepest
gated branches. The setup bound of 0.15 ns between gated and free branches,
derived in the specification, is held on average but not at the extremes,
and the merge loop and SRAM read keep +0.605 and +0.962 ns with it.

Power recovery
--------------

The recovery runs once, after the setup repair on global routes, and
downsizes cells while their paths keep 0.37 ns. It keeps the sizes of the
logic into the merge loops' registers (the banks' merge and result registers
and the pool's registers that load on its own match, 1,172 register inputs),
into the 290 gates' enables, from the inputs and to the outputs, 8,806 cells
in all, and it swaps no pins. It resized 691 cells (655 down and 44 up in
its own count, which counts a cell sized twice), and the power with the
flow's default activities fell from 91.71 to 91.28 mW. The route log gives
the slack by class at the global routes:

.. table:: Worst setup slack by class at the global routes, before and after the recovery, ns

   ==========================  ===========  ======  ======
   class                       endpoints    before  after
   ==========================  ===========  ======  ======
   lane                        2,668        0.945   0.542
   report multiplexer          2,702        0.963   0.558
   SRAM read                   378          1.110   0.988
   pool queue                  2,115        1.009   1.038
   bank merge loop             4,782        1.298   1.201
   gate enable                 290          1.480   1.480
   crossbar                    1,304        1.891   1.791
   ==========================  ===========  ======  ======

The first version of this step kept the logic into every register of the
banks and the pool (6,835 endpoints, 9,723 cells), which left no path with
slack to spend, and resized no cell on the frozen layout (DEF ``9a93abd1``).
Keeping only the loops' registers gives the figures above. At the workload,
sign-off's power check reads the result in ``runs/power_b4_lp.rst``.
