Three-bank floorplan
====================

The block is built with ``BANK_COUNT`` = 3, so the floorplan was redrawn for
eleven macros: three bank pairs, the pool pair, the free list and the FIFO
pair. The figures below come from ``make place check-floorplan
BANK_COUNT=3`` on the three-bank synthesis, at the slow corner (1.08 V,
125 C) with scan flops, the func-mode constraints at 8.70 ns and 5% OCV.
Clocks are ideal and wires are estimated from the placement.

Outline
-------

The core area is the synthesized cell area plus the macro area, divided by
the starting utilization of 0.53, and its height is 1.6 times its width.

.. table:: Outline

   ====================================  ==================================
   quantity                              value
   ====================================  ==================================
   cells, buffers and ties included      35,149, 645,681 um2 (LEF sizes)
   macros                                8 x 512x32, 1 x 512x16,
                                         2 x 256x32, 1,443,044 um2
   core area at 53%                      3.941 mm2
   width, rounded up to the site         1,569.60 um
   height, 1.6 x width rounded up        2,513.70 um (665 rows)
   to whole rows
   starting utilization                  52.9%
   ====================================  ==================================

Columns, channels and band
--------------------------

The bank column is one 512x32 macro wide (685.49 um) and the east column one
256x32 macro wide (702.83 um), which leaves 181.28 um for the two spines.
Each channel holds 80% of its unit's cells at 60% density, plus a 10 um halo
against each macro, and is then widened until the pair spans whole rows.

.. table:: Regions

   ============  ==========  ===============================================
   region        size        contents
   ============  ==========  ===============================================
   west spine    54.24 um    lane pins at mid-height, bank queues at the
                             channels' west mouths
   bank column   685.49 um   bank 0 south of the band, banks 1 and 2 north
                             of it, back to back
   bank channel  180.38 um   largest bank, 80,579 um2 of cells with scan
                             flops
   band          653.94 um   y 631.26 to 1,285.20 um, ingress,
                             configuration, crossbar and sweep
   east spine    127.04 um   confirmation and pool request registers, pool
                             arbiter, report multiplexer
   pool channel  267.32 um   126,868 um2 of pool cells, pair centred on
                             mid-height (1,268.19 um)
   FIFO channel  81.38 um    80 um floor, report pins at its east end
   ============  ==========  ===============================================

Three bank pairs take 1,859.76 um of the 2,513.70 um core height, so the band
is more than twice as tall as at four banks (275.94 um). Bank 0 stacks from
the south edge and banks 1 and 2 from the north edge, which puts the band's
north edge 17 um above the lane pins. Both lanes' pin registers, ingress,
crossbar and configuration therefore sit in one block of rows beside the
pins. The channel centres of banks 0 and 2 both lie 947 um from mid-height
and bank 1's lies 327 um from it. Because the pool channel is also centred on
mid-height, the bank-to-pool runs have the same lengths, within the plan's
budgets of about 1.2 mm from the crossbar and 1.1 mm to the pool. Putting
bank 1 at mid-height would give the outer banks the same 947 um, but it would
split the band in two halves of 327 um, with the lane pins facing a bank
channel instead of the crossbar. Banks 0 and 1 south with bank 2 north is the
mirror image with equal lengths, and was not chosen so that the banks keep
their four-bank order from south to north. The east column is unchanged: the
pool pair is centred on mid-height against the east edge, the free list stands
north of it beside the east spine, and the FIFO pair stands south of it with
its channel at the report pins (695.5 um).

The four-bank drawing gave two thirds of the spine width to the west spine.
At three banks that spine is 120 um and the east one 61 um, and a global route
of the placement overflowed along the east spine. The east spine carries 157
north-south wires for each bank (pool request 60, request credit 1, link
update 19, report 76, report credit 1), and the west spine 50 (record 48,
valid, credit). The west spine's share was therefore set to 0.30, and the four-bank
drawing keeps its two thirds.

.. table:: Spine share, same netlist (kit technology LEF in the first four rows)

   ===========  ====================  =========  ==============  =========
   west share   west / east spine     overflow   die over 100%   WNS
   ===========  ====================  =========  ==============  =========
   0.667        120.48 / 60.80 um     5,451      1.0%            +0.777 ns
   0.50         90.24 / 91.04 um      4,339      1.0%            +0.804 ns
   0.40         72.48 / 108.80 um     2,546      0.5%            +0.685 ns
   0.30         54.24 / 127.04 um     2,050      0.4%            +0.885 ns
   0.30, final  54.24 / 127.04 um     1,803      0.4%            +0.919 ns
   ===========  ====================  =========  ==============  =========

Overflow is in tracks from a global route of the placed design with 30% of
every layer's capacity held back. That route is a separate scratch run and not
a stage of the flow. The four-bank placement overflowed 6,154 tracks under the
same route, with 1.1% of the die over 100%.

Placed figures
--------------

.. table:: After detailed placement and repair

   ============================  ==========================================
   figure                        value
   ============================  ==========================================
   WNS, ``core_clk``             +0.919 ns (goal: no worse than -0.44 ns)
   TNS                           0.000 ns
   WNS, ``rpt_clk``              +2.304 ns
   placed utilization            57.2% (limit 62%)
   bank channels 0, 1, 2         24%, 67%, 31% of their rows
   pool channel, FIFO channel    41%, 73%
   route estimate of placement   top 5% at 0.712 (horizontal) and 1.038
                                 (vertical) of the target
   global route overflow         1,803 tracks (Metal2 690, Metal4 1,066),
                                 0.4% of the die over 100%
   slew, load and fanout         no violators after repair
   ============================  ==========================================

The ten worst ``core_clk`` endpoints are all read-data registers behind bank
macros, from +0.919 to +0.960 ns. The macro's clock-to-output is most of the
path::

   6.916   6.916 ^ gen_bank[2].u_mem_hi.u_macro/A_DOUT[1]
   0.166   7.081 ^ max_cap10916/X (sg13g2_buf_8)
   0.069   7.151 ^ gen_bank[2].u_bank.read_data[32]$_DFF_P_/D
           8.069   data required time
           0.919   slack (MET)

The worst path of each link between units was reported separately. None of
them comes near the macro read paths.

.. table:: Worst slack between units

   ==========================  =========  =========  =========
   link                        bank 0     bank 1     bank 2
   ==========================  =========  =========  =========
   crossbar to bank queue      +3.927     +3.452     +3.419
   bank to pool queue          +3.270     +3.895     +2.312
   pool link update to bank    +4.038     +4.265     +4.314
   bank to report multiplexer  +3.196     +2.505     +3.038
   ==========================  =========  =========  =========

Ingress to crossbar has +2.291 ns and pool to report multiplexer +3.646 ns.

Most of the remaining overflow (928 tracks) is in the east spine between
bank 1's lower macro and the pool's upper macro, at x 700 to 900 um and
y 1,400 to 1,500 um, where banks 1 and 2 reach the pool and the report
multiplexer. Another 394 tracks run north and south in the strip between the
pool macros and the east edge of the die.

Outer bank channels hold less than their share, because the placer draws
the logic of banks 0 and 2 toward their east and west mouths and the spines.
The channels were kept at the derived width, since narrowing them would only
move the band.

Early constraint check on the placed DEF
----------------------------------------

The first early run of sign-off on the placed DEF stopped before any
check::

   ERROR sdc   error run: openroad exited with 1: [WARNING ODB-0167] error:
               cannot file VIA GENERATE rule in technology (viaTop1Array).

The flow read the technology LEF of the kit's standard cells, whose TopVia1
array rule is named ``viaTop1Array``. Sign-off reads the flow platform's
technology LEF, in which the same rule is named ``viagen56``. The power grid's
via stacks from the Metal1 rails and the Metal5 straps to TopMetal1 are
written to the DEF as vias of that rule, so sign-off could not read them. The
flow now reads the platform's technology and cell LEFs. The grid's via
definitions are unchanged apart from the rule's name (cut 0.42 um, Metal5
enclosure 0.10 um).

.. table:: Early run on the placed DEF

   ========================  =====================  ====================
   check                     kit technology LEF     platform LEF
   ========================  =====================  ====================
   lock                      pass                   pass
   placement                 error                  not applicable
   sdc                       error                  21 of 21 pass
   constrained               error                  19 of 19 pass
   exceptions                error                  3 of 3 pass
   verdict                   SIGNOFF FAIL           SIGNOFF PARTIAL
   ========================  =====================  ====================

The passing run is ``signoff run signoff/zaffre_rda.toml --early
build/layout/place_detail.def --out build/signoff/early`` after ``make place
BANK_COUNT=3``. It reads the DEF written after scan stitching and repair, so
the scan ports are connected.

The picture ``place_3banks.png`` is ``make layout-picture BANK_COUNT=3
PICTURE_WIDTH=600``, reduced to 32 colours by ImageMagick's ``convert``.

Not checked
-----------

* Routing. Only the global route above was run, and the macros' pin
  alignment (3 of 372 pins on the tracks) and the report pins at 0.84 um
  remain risks for the router.
* The clock tree. Slack is with ideal clocks, and the early macro clock of
  the plan is not built yet.
* Hold. Repair found 22 hold misses at the macro data inputs (worst -0.590 ns
  at the pool's ``B_DIN``), which wait for the early macro clock.
* The fast corner, extracted parasitics, the power grid's drop and the
  equivalence of the placed netlist.
* The four-bank drawing was only rerun with these scripts on the four-bank
  netlist, and gave the same macro places and +0.768 ns as before.
* Turning the pool and FIFO pairs by 90 degrees was not tried.
