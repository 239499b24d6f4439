Four-bank floorplan
===================

The four-bank derivative ``zaffre_rda_b4`` has its own floorplan, drawn by the
same scripts as the three-bank block with ``BANK_COUNT`` = 4 and frozen at its
first netlist. The figures below come from ``make b4-place``, ``make b4-route``
and ``make b4-congestion`` on the first synthesis at four banks, at the slow
corner (1.08 V, 125 C) with scan flops, clock gates, the func-mode constraints
at 8.70 ns, 5% OCV and the setup uncertainty of 0.261 ns. The experiments in
the spine table ran the same stages in scratch folders with one setting
changed, and routed globally on the clock-tree database with
``flow/congestion.tcl``.

Outline
-------

.. table:: Outline

   ====================================  ==================================
   quantity                              value
   ====================================  ==================================
   cells, buffers and ties included      41,939, 766,597 um2 (LEF sizes)
   macros                                10 x 512x32, 1 x 512x16,
                                         2 x 256x32, 1,744,344 um2
   core area at 53%                      4.742 mm2
   width, rounded up to the site         1,720.80 um
   height, 1.6 x width rounded up        2,755.62 um (729 rows)
   to whole rows
   die                                   1,740.96 x 2,778.30 um,
                                         4.837 mm2 (goal: at most 4.9)
   starting utilization                  53.0%
   ====================================  ==================================

The first synthesis at four banks gave 41,952 cells, of which 39,038 are
logic cells, and 766,229 um2. The trial synthesis of *Trial synthesis by bank
count* gave 42,104 and 38,999 for the RTL before its timing fixes, so the
derivative has 152 fewer cells and 39 more logic cells (0.1%).

Regions
-------

The bank column and the east column are laid out as at three banks, with two
bank pairs south of the band and two north of it.

.. table:: Regions

   ============  ==========  ===============================================
   region        size        contents
   ============  ==========  ===============================================
   west spine    99.36 um    lane pins at mid-height, held to 30% beside
                             the bank pairs (see below)
   bank column   685.49 um   banks 0 and 1 south of the band, 2 and 3
                             north of it
   bank channel  180.38 um   largest bank, 81,000 um2 of cells
   band          268.38 um   y 1,254.96 to 1,523.34 um, ingress,
                             configuration, crossbar and sweep
   east spine    233.12 um   pool requests, report multiplexer, wires
                             between the bank pairs and the pool
   pool channel  331.58 um   159,101 um2 of pool cells, pair centred on
                             mid-height (1,389.15 um)
   FIFO channel  81.38 um    80 um floor, report pins at its east end
                             (782.5 um)
   ============  ==========  ===============================================

Four bank pairs take 2,472 um of the 2,756 um core height, so the band is
268 um tall against 654 um at three banks. The lane pins (2.52 um apart)
span 1,142 to 1,639 um, wider than the band. The east column keeps the pool
pair at mid-height, the free list north of it and the FIFO pair south of it,
so the north-east and south-east corners hold no macro.

Macro orientation
-----------------

All macros stand upright (R0) or mirrored (MX), as at three banks, with each
pair's pin edges facing across its channel. The SRAMs' supply pins run north
to south on Metal4 and the macro grid crosses them with Metal5 straps; a
macro turned by 90 degrees would put those pins parallel to the straps.
A turned pool pair facing across a channel would also be 771 um wide against
the 703 um of the east column, which narrows the east spine that carries the
overflow below. Turning the pool and FIFO pairs was therefore not tried.

Spine widths and congestion
---------------------------

The spines share the 332.48 um that the two macro columns leave. At three
banks the east spine carries about three times the north-south wires of the
west spine, and the derivative keeps that 30:70 split. Its first global route
went over the capacity that the flow holds back (65% of Metal2, 50% of
Metal3, 15% of Metal4 and Metal5) by 2,206 tracks, never over the full
capacity, and detailed routing ended with no violation. Half of the excess
lay in the west spine beside bank 1's upper SRAM.

At y = 1,150 um, 287 signal nets crossed that strip north to south. Traced
back through buffers, 212 of them run only between gates, and the rest reach
the configuration and both lanes. The strip is the 89 um of rows between the
die edge and the SRAM next to the band, and the band is too short for the lane
and configuration logic, which packs into it. That logic's own wiring
exceeds the strip's tracks.

.. table:: Global route over the held-back capacity, tracks (clock-tree database)

   ========================================  =====  ==========  ==========  ===========  ==========
   change                                    total  west strip  east spine  east margin  placed WNS
   ========================================  =====  ==========  ==========  ===========  ==========
   as first drawn                            2,270  1,053       503         590          +0.855 ns
   lane pins 1.26 um apart, inside the band  2,644  1,292       442         746          +0.902 ns
   west spine 40% of the width               4,771  158         3,700       798          +0.873 ns
   west spine 50% of the width               7,507  3           6,671       713          +0.895 ns
   west spine held to 30% beside the pairs   1,086  0           405         605          +0.887 ns
   the same at 50%                           1,331  2           479         734          +0.579 ns
   the same at 30%, east column 10 um west   2,329  0           1,599       441 [1]_     +0.789 ns
   the same at 30%, east column 20 um west   1,091  0           335         449 [1]_     +0.870 ns
   ========================================  =====  ==========  ==========  ===========  ==========

.. [1] The margin column counts the gcells at x 1,730 to 1,741 um, which after
   the shift lie inside a wider margin.

The west strip is the west spine from y = 1,035 to 1,255 um, the east spine
x = 795 to 1,045 um, and the east margin the 10 um between the east column
and the die edge. Moving width from the east spine to the west one empties the
strip but overflows the east spine, and packing the lane pins into the band
moved more of the lane logic south. Holding the rows of the west spine beside
the bank pairs to 30% moved the logic into the band and the east spine and
halved the total, so the floorplan keeps it (``west_density`` in
``flow/config.tcl``). Shifting the east column west to widen the margin gave
no steady gain and was left out.

With that limit the flow's first global route goes over the held-back
capacity by 1,358 tracks (1,212 after hold repair), against 3,297 for the
three-bank block of release 1.1, and ``make b4-congestion`` routes every net
again with 1,112. What is left lies in the east spine beside both pool
SRAMs (410) and in the east margin beside the pool's upper SRAM (689),
where Metal2 and Metal4 each have 21 tracks and 43 nets cross at y = 1,650
um. Those nets run between logic placed north of the pool and logic in the
pool channel. No change tried here cleared the margin, and detailed routing
is clean, so the excess stays as the reason why the held-back capacity is
not met.

.. table:: Signal nets across the east spine after detailed routing (``reports/free_tracks.txt``)

   ======  ======================================  =======  =======  ====
   y, um   between                                 layer    nets     free
   ======  ======================================  =======  =======  ====
   800     bank 1's lower SRAM and the FIFO        Metal2   152      194
   800                                             Metal4   332      57
   1,150   bank 1's upper SRAM and the pool        Metal2   185      201
   1,150                                           Metal4   399      32
   1,389   the band and the pool channel           Metal2   99       320
   1,389                                           Metal4   318      81
   1,650   bank 2's lower SRAM and the pool        Metal2   125      257
   1,650                                           Metal4   389      12
   ======  ======================================  =======  =======  ====

The spine has 521 tracks on each vertical layer.

.. figure:: route_congestion_b4.png

   Global-route congestion of the routed derivative, north up, drawn by
   ``make b4-congestion`` with the colours of *East-spine congestion of the
   routed layout*: blue 80 to 90% of a gcell's tracks with the held-back
   tracks counted as used, cyan 90 to 100%, yellow 100 to 110%.

Placed and routed timing
------------------------

``make b4-timing-classes`` lists the setup endpoints by the units that their
paths leave and enter. At placement the clocks are ideal and wires are
estimated. After routing the trees are built and the corner copies of the
extraction are read.

.. table:: Worst setup slack by class, slow corner, ns

   ==========================  =========  =======  ==========================================
   class                       placed     routed   worst routed path
   ==========================  =========  =======  ==========================================
   bank merge loop             +1.617     +0.879   ``gen_bank[3].u_bank.merge_select`` to
                                                   ``result_body``, 25 stages
   pool queue                  +1.125     +0.899   ``u_pool.gen_queue[2].count`` to
                                                   ``cur_item``, 23 stages
   lane                        +1.005     +0.948   ``u_ingress1.pin_data[90]`` to
                                                   ``stage1_y[19]``, 37 stages
   SRAM read                   +0.887     +0.983   bank 0's lower SRAM to ``read_data[0]``
   report multiplexer          +0.992     +1.062   ``last_served`` to ``fifo_wr_data``
   bank to pool                over 3     +2.052   bank 0's request to ``gen_queue[0]``
   crossbar to the far bank    over 3     +3.231   ``bank_valid[1]`` to bank 1's queue
   ==========================  =========  =======  ==========================================

Every class meets 8.70 ns with at least 0.879 ns to spare at both stages, so
no path was changed. The bank merge loop, the pool queue and the lane are the
classes a faster grade would start from. Bank 1 is the slowest crossbar
target after routing, not the farthest bank, since the crossbar's registers
sit in the band and the east spine.

Spare cells
-----------

The derivative has 18 spare groups of 27 cells (486 cells, 1.23% of the
standard cells at placement): three in the band, two in each bank channel,
one in the west spine, one beside each of the pool and FIFO pairs in the
east spine, two in the pool channel, one north of the pool and one in the
FIFO channel on ``rpt_clk``. Each group holds the kinds of the three-bank
block's groups (``flow/spares.tcl``), and ``make b4-check-floorplan`` holds
them to their places.

Not checked
-----------

* The experiments compare global routes of the clock-tree database, one run
  each with 4 threads. Placement moves from run to run at that level, as the
  two east-column shifts show, so differences of a few hundred tracks are
  within that noise.
* Turned pool and FIFO pairs, and a limit on the logic north of the pool,
  were not tried.
* The net census across the west strip comes from a one-off script on the
  routed DEF that the project does not keep.
