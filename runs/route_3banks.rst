Three-bank clock trees and routing
==================================

The three-bank placement (``floorplan_3banks``) was taken through clock tree
synthesis, global and detailed routing, fill and streaming to GDS with
``make route gds clock-report BANK_COUNT=3``. Every stage ran with 8 threads
and repeats exactly. The whole flow from the floorplan to the GDS takes about
four minutes. Slack below is at the slow corner (1.08 V, 125 C) for setup and
the fast corner (1.32 V, -40 C) for hold, with the constraints in the func
and shift modes and 5% OCV.

.. figure:: route_3banks.png

   The routed block, drawn by ``make layout-picture PICTURE_STAGE=final
   PICTURE_WIDTH=600`` and reduced to 32 colours.

Clock trees
-----------

Both trees are built in one pass with clusters of at most eight sinks and a
skew limit of 0.15 ns. The macro clock pins carry a latency of -0.42 ns
while the tree is built, which the tree builder turns into real skew and then
removes, so the macros are clocked about 0.4 ns ahead of the read-data
registers at the slow corner. The constraints are then read again with
``clock_tree_built`` set, so that the port budgets count from the mean
arrival of the built tree.

``flow/clock_report.tcl`` gives the arrivals on the extracted layout
(``build/layout/reports/clocks.txt``), midway between early and late::

   clock     corner group        pins      min      max     mean   spread
   core_clk  slow   registers    8012    1.448    1.558    1.519    0.110
   core_clk  slow   read_data     244    1.448    1.550    1.508    0.102
   core_clk  slow   macros         19    1.067    1.112    1.092    0.045
   core_clk  slow   macros lead the read-data registers by 0.416 ns
   core_clk  fast   registers    8012    0.629    0.689    0.659    0.060
   core_clk  fast   macros lead the read-data registers by 0.179 ns
   rpt_clk   slow   registers     238    0.667    0.697    0.687    0.030
   rpt_clk   slow   macros          2    0.274    0.275    0.275    0.000

.. table:: Trees

   ============  =======  ======  ============================  ===============
   clock         buffers  levels  latency at the tree, slow     register slew
   ============  =======  ======  ============================  ===============
   ``core_clk``  1,365    10      1.161 to 1.641 ns             92 ps at most
   ``rpt_clk``   48       4       0.269 to 0.690 ns             49 ps at most
   ============  =======  ======  ============================  ===============

The latency range includes the early macro pins. The report fails when a
clock has no tree: run on the placed database it stops with ``6749 register
or gate clock pins hang on the port net`` for ``core_clk`` and exits with 1.

Every clock gate got a subtree of its own, so no clock of ten registers or
fewer was left without a tree. ``scan_en`` still reaches all 8,267 test
enables through 1,445 buffers and inverters in 19 levels, with at most eight
loads a net. Repair had rebuilt the tree of the scan stitching with inverter
pairs.

Repair
------

Sign-off wants a cell at every port that switches, and the lane and report
registers sat right at the pins, so 203 input and 77 output buffers were put
on the ports before the tree. The clock ports get their buffers from the tree.

Hold is repaired in both modes, func first and then shift, with a margin of
0.03 ns. The SRAM data inputs get 0.1 ns instead, by an extra hold
uncertainty on the macro clock pins during repair. It is dropped when the
constraints are read again.

.. table:: Repair, in order

   ==========================  =============================================
   step                        result
   ==========================  =============================================
   port buffers                203 inputs, 77 outputs
   repair_design after tree    65 buffers, 1 resized
   setup, 0.15 ns margin       no miss; 506 cells resized (WNS +0.614 ns)
   hold at the tree, func      9 endpoints, worst -0.303 ns at
                               ``u_fifo_mem_hi.u_macro/A_DIN[3]``, 6 buffers,
                               then 334 endpoints, 257 buffers
   hold at the tree, shift     no miss
   hold on global routes,      69 endpoints, worst -0.011 ns at
   shift                       ``u_pool_mem_lo.u_macro/B_ADDR[8]``,
                               310 buffers
   hold on global routes,      35 buffers
   func
   ==========================  =============================================

Most hold buffers stand in front of the SRAM data inputs. The first route,
without the second hold repair, missed hold after extraction by 0.028 ns
(``scan_in[7]`` into the first flop of its chain) and 0.035 ns in the shift
mode.

Routing
-------

Global routing holds back 65% of Metal2, 50% of Metal3 and 15% of Metal4
and Metal5, on tracks of 0.48 um across and 0.42 um along the rows. Signals
use Metal2 to Metal5, with Metal1 only inside the cells' pins. The route
stops on any overflow of the full track capacity, and there was none::

   [INFO GRT-9010] 1669 gcell edges exceed the adjusted capacity by 3215 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1555.2, 1411.2) (1590.7, 1440.0) um: 133% of what detailed routing can fill; 0.3% of the die is above 100%.

Against the held-back capacity the route still overflows by 3,215 tracks at
first and 3,102 after the incremental update of the hold repair. Almost all
of it is north-south, in the east spine (x 740 to 900 um) and along the east
edge, between y 1,300 and 1,600 um. At y 1,450 um the bank 1 and pool macros
leave only the west spine and margin (64 um), the east spine (144 um) and the
east margin (10 um) open to Metal2 and Metal4, and about 830 nets cross that
line. The largest groups in the congestion report are the bank reports
(``rpt_body_q``) from banks 1 and 2, the crossbar's ``bank_record`` into
bank 2's queue, which the placer put in the east spine, and the pool's
``cur_item``.

.. table:: Global-route overflow over the held-back capacity, same netlist

   ====================================  ===========  ====================
   setting                               tracks       gcell edges
   ====================================  ===========  ====================
   adjustments above, west share 0.30    4,062        1,425
   west share 0.25                       3,165        1,207
   west share 0.20                       3,325        1,505
   Metal2 and Metal3 held back 30%       1,462        807
   no capacity held back                 none         none
   ====================================  ===========  ====================

These trials were made before the port buffers and the gap between bank pairs. Narrowing the
west spine helps little, so the floorplan was left as drawn. The plan's
remedy, turning the pool and FIFO pairs by 90 degrees, opens a north-south
channel in the east column. It was not tried here.

Detailed routing took 7 s with 8 threads and ended with no marker. It cured
103 antenna violations with 107 metal bridges, and ``check_antennas`` then
found none. Wire length is 3,186,081 um with 359,587 signal vias, and 121,275 fill
cells (``sg13g2_fill_1`` to ``_8``, no decap cells) complete the rows.

Timing
------

.. table:: Worst slack through the stages, ns

   ==============================  ============  ============  =====================
   stage                           setup, slow   hold, fast    parasitics
   ==============================  ============  ============  =====================
   placement (ideal clocks)        +0.827        not timed     placement estimate
   tree, before repair             +0.187        -0.303        placement estimate
   tree, after repair              +0.611        +0.038        placement estimate
   global routes                   +0.239        +0.001        global routes
   global routes, after hold       +0.255        +0.066        global routes
   routed, func                    +0.805        +0.048        extracted, nominal
   routed, shift                   +6.794        +0.038        extracted, nominal
   sign-off, all modes             +0.841        +0.061        extracted, max/min RC
   ==============================  ============  ============  =====================

TNS is 0 at every row but the hold rows that miss. The routed rows use one
extraction with the nominal rules for both corners, so they are a little
kinder than sign-off, which scales capacitance by 1.12 at the slow corner and
0.88 at the fast one.

After routing the worst setup path runs from ``det1_valid`` through its port
buffer and the lane's credit logic into ``u_ingress1.credits[3]`` (+0.805 ns),
inside the 35% of the period that the lane budget leaves. The macro reads
into the read-data registers, worst at placement, are no longer among the ten
worst paths, because the macros are clocked early (the first is +0.998 ns).
The worst hold endpoints are the pool macros' data inputs (+0.048 ns from
``u_pool.last_body``) and the lane pin registers behind ``det0_data``.

Gap between bank pairs
----------------------

The first sign-off run passed its DRC check, but the deck's raw report held
1,036 ``M2.b`` and 4 ``NW.b1`` markers, all on the line y = 1,905.12 um where
bank 1's upper macro abutted bank 2's lower one. Sign-off does not count
them, because both macros are the kit's black boxes, but the two layouts'
Metal2 stood 0.06 um apart there. Stacked pairs now stand one row (3.78 um)
apart, which takes 3.78 um from the band. The second run's deck reported no
marker at all.

Sign-off
--------

``signoff run signoff/zaffre_rda.toml -j 8 --out build/signoff/full`` took
1,703 s, 1,694 s of it in drc with the extra rules. Every check passed but
``record``::

   PASS  slack        30 of 30 items passed, 128 s
   PASS  drc          3 of 3 items passed, 1694 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for zaffre_rda: run once with --record, and commit it
   figures: ... power_mw=74.362 period_ns=8.7 setup_slack_ns=0.84077 hold_slack_ns=0.06076 ...
   SIGNOFF FAIL zaffre_rda (not signed off): 29 passed; failed: record

``record`` stands in ``signoff/pending`` until a run with ``--record`` writes
the row.

GDS
---

``flow/stream_gds.py`` streams ``final.def`` with KLayout, with the kit's
standard-cell GDS and the three SRAM GDS files read in place, into
``build/layout/final.gds`` with the top cell ``zaffre_rda``. Every LEF is
named by its full path, so no via is lost, and the script counts them: 406,482
vias placed of 406,482 in the DEF. It fails when a placed cell keeps only its
LEF view, as it did when the FIFO macro's files were left out.

Not checked
-----------

* The north-south overflow over the held-back capacity, above.
* The stricter antenna deck of the closing notes on the SRAM pins.
* Hold with sign-off's RC spread was not run in the flow. Sign-off's own
  timing is given above.
* The whole sign-off run was not repeated with the pending list in place.
  Only ``--only record`` was rerun, which shows the item as open.
