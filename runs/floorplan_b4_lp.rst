Floorplan of the low-power revision
===================================

The low-power revision ``zaffre_rda_b4_lp`` is drawn by the derivative's
scripts with ``BANK_COUNT`` = 4, from its own synthesis with clock gates, and
its outline is frozen for its level in ``flow/config.tcl``. The figures
below come from ``make lp-synth``, ``make lp-place``, ``make lp-route``,
``make lp-congestion`` and ``make lp-timing-classes`` at the slow corner
(1.08 V, 125 C) with the func-mode constraints at 8.70 ns, and make up the
closure run ``route_b4_lp`` of release 3.1 (DEF ``2047b3ba``). Release 3.0's
closure on DEF ``ab4e83bc`` is kept in the tables for comparison. The
alternatives in the tables ran the same stages with one setting changed.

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

The third row is the frozen layout of release 3.0, and the fourth its
closure run after a power recovery that release 3.1 takes out (*Zaffre-RDA
specification*, section Low-power revision of the four-bank derivative).
Dealing the registers out by place gave a tree of 2,538 buffers against
2,928 in the first layout, and 1,541 hold cells against 2,638 there (the
derivative has 1,034, counted the same way). Halving the wide groups further
cut the excess by another 570 tracks, but put half the gates under 16 bits,
which the specification's gating rules leave to multiplexers, and added 280
tree buffers, so it was left out. The enables whose registers lie far apart
are those of the bank stages, whose registers the placer spreads along their
data paths, so the widest group still spans 1,596 um (half perimeter).
Release 3.1 changes the groups and the clock tree alone, as *Clock tree and
gate groups* below describes.

``make lp-congestion`` routes the closure run's layout again with 1,713
tracks over the held-back capacity (Metal2 1,248, Metal3 154, Metal4 275,
Metal5 36), against 1,736 on release 3.0's closure. Counted by gcell, the
excess lies along the east edge of the core beside the east column (607
tracks), in the spines between the columns (543) at the mouths of the pool
pair, along the west edge beside the bank column (356) and elsewhere (207).
Detailed routing ends with no violation, and sign-off's routing and DRC
checks pass, so the excess stays as the reason why the held-back capacity is
not met.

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
   lane                        +1.135     +0.581   ``u_ingress0.stage1_x[1]`` to
                                                   ``stage2_ext_x[0]``, 29 stages
   pool queue                  +1.228     +0.757   ``u_pool.last_body[47]`` to
                                                   ``report_credits[2]``, 32 stages
   report multiplexer          +1.045     +0.792   ``u_report_mux.queue_count[0][0]`` to
                                                   ``fifo_wr_data[5]``, 35 stages
   gate enable                 +1.911     +0.940   ``u_pool.last_body[47]`` to
                                                   ``clockgate$_278``
   bank merge loop             +1.573     +1.083   ``gen_bank[0].u_bank.result_body[39]`` to
                                                   ``report_credits[2]``, 27 stages
   SRAM read                   +0.934     +1.329   bank 0's lower SRAM to ``read_data[1]``
   crossbar                    +1.839     +1.412   ``lane1_used[1]`` to ``bank_record[14]``
   ==========================  =========  =======  ==========================================

The placed design meets 8.70 ns with +0.934 ns at ideal clocks, well within
5% of the period. Routed, the lane class comes first, with its worst path
between two stages of lane 0's ingress. Its cause was not traced. Every class keeps more than the 0.37 ns that
the pipelining of the RTL for 8.33 ns leaves at 8.70 ns, so every path still
meets 8.33 ns. The bank merge loop keeps +1.083 ns, against +0.788 ns in
release 3.0's frozen layout and +0.879 ns in the derivative.

Clock tree and gate groups
--------------------------

Sign-off's clock check of release 3.0's closure read a spread of 0.378 ns in
the register clock arrivals at the slow corner, against 0.115 ns for the
derivative. The probe of every register's arrival traced the spread to two
causes. The trees below the gates whose registers lie far apart were four to
six levels deep and arrived late (the origin and live-copy groups, 500 to
600 um across, ended last at 2.33 ns). Routing then moved the arrivals apart,
from 0.193 ns at the tree with estimated wires to 0.378 ns extracted, most on
the trees below the gates. Those trees were built of drive 1 and 2 cells,
whose delay moves most with a change of load. On one inverter below an origin
gate the load rose from 0.036 to 0.050 pF and its delay by 0.04 ns. The clock
cells themselves kept their sizes and places from the tree to the routed
layout, and the clock nets carry 0.126 fF/um extracted against the
estimate's 0.145 fF/um before the slow corner's factor of 1.12, so the change
comes from how each routed net differs from its estimate, not from a
systematic error.

Each attempt below ran the layout stages again from the frozen placement, or
from global placement where the groups changed, and was judged by the flow's
clock report and extracted timing. The power columns come from sign-off's
power check alone on that layout, with the clock group taken as the gates and
tree cells. Hold buffers are those that the repairs inserted, by the logs
(the derivative's count the same way is 1,024). The congestion column is
``make lp-congestion`` on the routed layout, in tracks over the held-back
capacity.

.. table:: Gate groups and clock trees of the revision

   ==========================  =====  ===========  =======  ===========  =============  =======  ======  ===============  ===============
   attempt                     gates  bits a gate  widest   tree cells,  spread, slow   hold     over,   setup, hold      clock, total
                                      least, mean  group    levels       and fast, ns   buffers  GR      routed, ns       at workload, mW
   ==========================  =====  ===========  =======  ===========  =============  =======  ======  ===============  ===============
   release 3.0 closure         290    18, 26.5     1596 um  2629, 17     0.378, 0.131   1528     1736    +0.438, +0.040   10.372, 48.726
   A: gates as tree leaves,    1284   4, 6.0       976 um   1733, 14     0.202 at the   not      not     not routed       not measured
   8 bits, 120 um reach                                                  tree [3]_      routed   routed
   B: reach 200 um, 8 bits     575    8, 13.3      1018 um  2756, 14     0.208, 0.106   1278     1561    +0.980, +0.042   12.006, 50.359
   B2: reach 150 um, 4 bits    1015   4, 7.6       956 um   3197, 14     0.179, 0.110   819      1848    +0.842, +0.043   14.380, 52.832
   C: reach 300 um, 8 bits     474    8, 16.2      1015 um  2653, 14     0.451, 0.140   1377     1764    +0.869, +0.031   not measured
   B with tree skew aim        575    8, 13.3      1018 um  3811, 15     0.255, 0.140   1419     1694    +1.026, +0.072   not measured
   0.06 ns
   D: reach 200 um, 16 bits    299    16, 25.7     1596 um  2585, 15     0.302, 0.133   1129     1305    +0.971, +0.057   10.254, 48.567
   D with slew aim 60 ps       299    16, 25.7     1596 um  3048, 22     0.288, 0.123   2287     1788    +0.764, +0.084   15.003, 53.412
   E: D with tree cells of     299    16, 25.7     1596 um  2528, 12     0.218, 0.134   1320     1713    +0.581, +0.074   10.196, 48.610
   drive 4 and up
   B with tree cells of drive  575    8, 13.3      1018 um  2566, 12     0.271, 0.156   941      1546    +0.699, +0.052   11.530, 49.886
   4 and up
   E with leaf clusters of     299    16, 25.7     1596 um  4339, 17     0.243, 0.162   1115     1172    +1.208, +0.065   11.441, 49.812
   60 um at most
   E with non-default rules    299    16, 25.7     1596 um  2528, 12     0.212, 0.114   758      6092    +0.836, +0.029   not measured
   on every clock level
   ==========================  =====  ===========  =======  ===========  =============  =======  ======  ===============  ===============

.. [3] The leaf gates drove their registers with slews up to 325 ps (1.7 ns
   before the groups were cut down to the reach), so the layout was not
   routed.

E is the closure run ``route_b4_lp`` of release 3.1. Splitting the far-flung
groups (B, B2) cut the spread most, but each gate costs its clock pin and a
tree of its own: B2's 1,015 gates put the clock group at 14.4 mW, over the
revision's bar of 13 mW, and B's 575 at 12.0 mW. Reach 300 um (C), the
tree builder's tighter aims (the skew aim of 0.06 ns, the slew aim of 60 ps)
and smaller leaf clusters left the spread as wide or wider, with more tree
cells. Non-default rules on every level of E's tree, with wider wires and
spacing, changed the spread by 0.006 ns and took 6,092 tracks over the
held-back capacity. With the 16-bit floor
kept (D), 44 gates are added by the reach and the spread falls to 0.302 ns,
and tree cells of drive 4 and up (E) take it to 0.218 ns for no more clock
power than release 3.0's. Two further tries evened the routed tree in the
flow's own session: on D the register spread fell from 0.302 to 0.231 ns,
and on E from 0.218 to 0.184 ns, but each round rerouted the clock nets after
detailed routing, one round left a register pin at a slew of 269 ps, and the
tree builder's own skew figure counts the macros' deliberate lead, so the
step was not kept. Evening the tree right after it is built changed nothing
on B2, and evening E's tree on the first global routes left 0.232 ns.

No attempt reached the specification's aim of 0.15 ns at the slow corner,
and the spread does not follow the reach in order (0.451 ns at 300 um
against 0.208 ns at 200 um), which shows that the tree builder's balance
moves by 0.1 ns and more from one layout to the next. The specification therefore bounds the spread by the merge loop's and
the SRAM read's slack (0.62 ns at the slow corner), which E keeps with room.

.. table:: Clock arrivals of the closure run, routed, ns (``reports/clocks.txt``)

   ========================  ==============  ==============
   group                     slow            fast
   ========================  ==============  ==============
   registers behind gates    1.670 to 1.859  0.738 to 0.856
   free registers            1.641 to 1.774  0.722 to 0.824
   gated less free, mean     +0.012          +0.009
   macros lead read data     0.431           0.183
   ========================  ==============  ==============

Gate enables
------------

The worst gate enable keeps +0.940 ns routed, against +1.207 ns at the tree
with estimated wires. Its path runs from ``u_pool.last_body[47]`` to
``clockgate$_278/GATE``, and the gate's clock arrives 0.73 ns before the
launching register's, since the gate sits above its own tree. Two nets of the
path take detours around the pool's crowded channel. The net of
``load_slew13529``, which spans 717 um (half perimeter) over its five pins,
is routed over 1,387 um on Metal2 to Metal5, and its load rises from 0.228 to
0.312 pF, which adds 0.22 ns. The enable net to the two gates spans 611 um
and is routed over 985 um. The extraction has no coupling capacitance, and
both nets run mostly on Metal3 to Metal5, so the detour is the cause. The
same kind of rise (0.134 to 0.191 pF on one buffer) took release 3.0's worst
enable from +1.557 to +0.738 ns.
