Floorplan of the low-power revision
===================================

The low-power revision ``zaffre_rda_b4_lp`` is drawn by the derivative's
scripts with ``BANK_COUNT`` = 4, from its own synthesis with clock gates, and
its outline is frozen for its level in ``flow/config.tcl``. The figures
below come from ``make lp-synth``, ``make lp-place``, ``make lp-route``,
``make lp-congestion`` and ``make lp-timing-classes`` at the slow corner
(1.08 V, 125 C) with the func-mode constraints at 8.70 ns, and make up the
closure run ``route_b4_lp`` (DEF ``9a93abd1``). The alternatives in the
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
   the same, groups over 250 um halved down     522       2,818   1,482 [2]_  +0.777 ns   +0.047 ns
   to 8 bits
   ===========================================  ========  ======  ==========  ==========  ==============

.. [1] Not kept. The layout was rebuilt before its tree was counted.
.. [2] That layout left one clock gate on the ``rpt_clk`` port net, which the
   clock report refused.

The third row is the frozen layout. Dealing the registers out by place gave
a tree of 2,538 buffers against 2,928 in the first layout, and 1,542 hold
cells against 2,638 there (the derivative has 1,034). Halving the
wide groups further cut the excess by another 570 tracks, but put half the
gates under 16 bits, which the specification's gating rules leave to
multiplexers, and added 280 tree buffers, so it was left out. The enables
whose registers lie far apart are those of the bank stages, whose registers
the placer spreads along their data paths, so the widest group still spans
1,596 um (half perimeter).

``make lp-congestion`` routes the frozen layout again with 1,770 tracks over
the held-back capacity (Metal2 1,328, Metal3 91, Metal4 332, Metal5 19). The
rest lies in the east spine at the mouths of the pool pair and in the east
margin beside the pool's upper SRAM, whose tightest gcell (x = 1,670 to
1,700 um, y = 1,498 to 1,526 um) holds 132% of what detailed routing can
fill, as in the derivative. Detailed routing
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
   bank merge loop             +1.510     +0.788   ``gen_bank[2].u_bank.merge_select[0]`` to
                                                   ``result_body[5]``, 26 stages
   lane                        +1.094     +1.084   ``u_ingress1.pin_data[90]`` to
                                                   ``stage1_x[19]``, 39 stages
   report multiplexer          +1.026     +1.194   ``last_served[2]`` to ``fifo_wr_data[16]``
   pool queue                  +1.170     +1.197   ``u_pool.last_body[47]`` to
                                                   ``report_credits[2]``
   crossbar                    +1.805     +1.203   ``lane1_used[4]`` to ``bank_record[18]``
   SRAM read                   +0.929     +1.216   bank 0's lower SRAM to ``read_data[7]``
   gate enable                 +2.071     +1.557   ``lane1_used[4]`` to ``clockgate$_783``
   ==========================  =========  =======  ==========================================

The placed design meets 8.70 ns with +0.929 ns at ideal clocks, well within
5% of the period. After routing the bank merge loop is the worst class, as
in the derivative (+0.879 ns there), and every gate's enable keeps over
1.5 ns, so no enable constrains the gating.

Clock tree
----------

.. table:: Clock arrivals, routed, ns (``reports/clocks.txt``)

   ========================  ==============  ==============
   group                     slow            fast
   ========================  ==============  ==============
   registers behind gates    1.956 to 2.285  0.831 to 0.938
   free registers            1.949 to 2.150  0.822 to 0.905
   gated less free, mean     +0.011          +0.006
   macros lead read data     0.402           0.164
   ========================  ==============  ==============

The gated registers trail the free ones by 0.011 ns on average, and the
spread of all registers (0.336 ns at the slow corner) comes from the deepest
gated branches. The setup bound of 0.15 ns between gated and free branches,
derived in the specification, is held on average but not at the extremes,
and the merge loop and SRAM read keep +0.788 and +1.216 ns with it.

Power recovery
--------------

The recovery after the setup repair on global routes resized no cell in the
frozen layout: with the merge loops, enables and port paths kept (9,723
cells), the repair's trial resizes each lowered the worst slack and were
taken back, so power and slack by class stayed as they were (91.71 mW with
the flow's default activities). On the first layout, with gates joined by
name, the same step resized 659 cells, for 89.32 to 88.85 mW. Why the
frozen layout gave none was not traced further.
