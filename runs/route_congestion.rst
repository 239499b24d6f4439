East-spine congestion of the routed layout
==========================================

The routed three-bank layout signed off in the run ``cell_liberty`` routes
clean in detail, but its global route runs over the held-back capacity in the
east spine between bank 1's lower SRAM and the pool's upper SRAM. This run
draws that congestion and counts the tracks that detailed routing left free
there. Nothing in the layout was changed.

The database was copied into a folder of its own (``COPY`` below) and
measured with four threads::

   make congestion LAYOUT_DIR=COPY LAYOUT_THREADS=4 \
       CONGESTION_PICTURE=runs/route_congestion.png -o COPY/final.odb

``-o`` keeps make from rebuilding the routed layout from the earlier stages.
The target runs three scripts. ``flow/congestion.tcl`` opens the database,
drops the detailed wires of all 45,228 nets in its own session, routes them
globally again with the layers and held-back capacity of ``flow/route.tcl``
(65% of Metal2, 50% of Metal3, 15% of Metal4 and Metal5), and writes the
capacity and demand of every 7.2 um gcell to ``reports/congestion_grid.txt``.
It never writes the database. ``flow/congestion_picture.py`` draws the
picture from that file with KLayout, and ``flow/free_tracks.tcl`` counts the
tracks on the routed database into ``reports/free_tracks.txt``. The seven
cut lines and the clock-tree check below ran ``flow/free_tracks.tcl`` alone in
the router, with ``CUT_LINES`` or ``TRACK_STAGE`` set and a report of their
own (``TRACK_REPORT``).

.. figure:: route_congestion.png

   Global-route congestion of the routed layout, north up, drawn by ``make
   congestion``. Each gcell shows the fuller of its two directions, as the
   share of its tracks in use with the held-back tracks counted as used:
   blue 80 to 90%, cyan 90 to 100%, yellow 100 to 110%, orange 110 to 120%,
   red 120 to 130% and dark red above. Above 100% the demand exceeds the
   held-back capacity. The SRAMs are the grey boxes.

The picture is not OpenROAD's heat map. OpenROAD cannot open the router's
database (``incompatible database schema revision 0.139 > 0.129``), so it
has to route ``final.def`` itself. With the same layers and adjustments its
global route had started a fifth round of 50 extra iterations after
22 minutes and was stopped. A shortened route (two iterations) finished in
21 s, but the session drawn with ``QT_QPA_PLATFORM=offscreen`` left the heat
map empty (``GUI-0066 Heat map "Routing Congestion" has not been populated
with data``), and so did loading the router's own guides with
``read_guides``. These attempts were made on the build before the change of
cell Liberty and were not repeated. The picture therefore shows the router's
gcell figures.

Overflow
--------

None of the routes below exceeds the full capacity of any gcell edge, and
detailed routing ended with no violation. Almost all of the overflow runs
north to south.

.. table:: Tracks over the held-back capacity

   =====================================  =======  ===================  ====================
   global route                           die      east spine [1]_      east margin [2]_
   =====================================  =======  ===================  ====================
   flow, first route                      3,297    1,936                481
   flow, after hold repair                3,245    1,938                451
   ``make congestion``, all nets again    3,356    1,935                509
   =====================================  =======  ===================  ====================

.. [1] Gcells with their centre at x 740 to 900 um, y 1,300 to 1,600 um.
.. [2] Gcells with their centre at x 1,575 to 1,591 um, y 1,300 to 1,600 um.

The die column of the first two rows is taken from the GRT-9010 lines of
the route log, and the strips from the flow's congestion reports
(``congestion.rpt`` and ``congestion_repaired.rpt``), whose entries add up to
the same totals. The rerun routes every net of the final netlist at once,
hold buffers included, so it lands higher than the incremental route of the
flow. It gives Metal2 2,382, Metal3 190, Metal4 737 and Metal5 47 tracks, and
2,444 of the 3,356 lie in the two strips. The build before the change of
cell Liberty gave 3,526, 3,443 and 3,804 tracks in the three rows.

Cause
-----

The SRAMs block Metal1 to Metal4, and Metal5 runs east to west, so wires
cross the macro rows north to south only between them. Between
y = 1,401.85 and 1,501.19 um the pool's upper SRAM and bank 1's lower SRAM
stand side by side, and the only passages are the east spine from
x = 749.89 to 894.80 um (144.91 um, 302 tracks on each vertical layer) and
the margin east of the pool from x = 1,580.29 um to the die edge (10.43 um,
21 tracks).

At y = 1,450 um, 432 signal nets cross the spine on Metal2 and Metal4 and 40
cross the margin. They were sorted by the register that drives them, traced
back through buffers, and a net driven by a logic gate by the units of the
registers on either side. This grouping was made by a one-off script on the
routed database and is not one of the project's scripts. The same script
puts every group of the build before the change of cell Liberty within six
nets of the counts below, so the cause is unchanged.

.. table:: Nets across the east spine at y = 1,450 um

   ==============================================  ====  ==============================================
   group                                           nets  registers
   ==============================================  ====  ==============================================
   reports of banks 1 and 2 to the multiplexer     128   ``rpt_body_q``, ``rpt_bucket_q``,
                                                         ``rpt_reason_q``
   bank 1's own logic                              96    ``update_entry`` and gates
   pool                                            83    ``cur_item``, ``update_index_q``,
                                                         ``update_bucket_q`` and gates
   bank 0's chain requests to the pool             45    ``req_record_q``, ``req_link_q``, ``merge_op``
   clock, ``scan_en``, resets, table clear         36    ``clear_active_q``
   crossbar records to bank 2's queue              21    ``bank_record``
   configuration                                   21    thresholds and tolerance
   other                                           2
   ==============================================  ====  ==============================================

The margin carries 33 pool nets, 7 of them ``cur_item``. The flow's
congestion report names the same nets in the hotspot, led by
``rpt_body_q``, ``bank_record``, ``rpt_bucket_q``, ``req_record_q`` and
``cur_item``.

The placement pulls all of this through the gap. The report multiplexer's
queues stand in the pool channel (589 of its 1,158 queue cells), south of
the gap, while the reports of banks 1 and 2 leave from their channels' east
mouths north of it. The pool's read-data registers sit at its SRAM pins in
the pool channel, but 712 of the 833 cells of its request queues were placed
north of the pool's upper SRAM (median y = 1,930 um), so the pool's own
traffic and bank 0's chain requests cross the gap too, and some of it goes
round the pool's east end through the margin. Bank 1's logic spills from its
channel's east mouth south into the spine (161 of its flops lie at x 750 to
895 um, y 1,300 to 1,600 um), and its internal nets add to the crossing.

Free tracks
-----------

``flow/free_tracks.tcl`` takes each horizontal cut line across the spine and
the margin, and for every Metal2 and Metal4 track that crosses it tells
whether a shape within one row (3.78 um) of the line blocks it. A shape blocks
a track when it comes within the layer's spacing (0.21 um) plus half a wire
width of the track. Signal wires and vias are counted first, then supply
shapes (the rails' via stacks under the TopMetal1 straps), then pins and
obstructions of cells and macros. The row-high window makes every line meet
the via stacks of exactly one rail. Metal3 and Metal5 run along the lines,
so no track of theirs crosses, and only 2 Metal3 wires cross in the wrong
direction, at y = 1,450 um.

.. table:: Tracks across the cut lines after detailed routing (``reports/free_tracks.txt``)

   ======  ========  =======  ======  ======  ======  ===========  ====
   y, um   segment   layer    nets    signal  supply  obstruction  free
   ======  ========  =======  ======  ======  ======  ===========  ====
   1,350   spine     Metal2   101     157     10      0            135
   1,350   spine     Metal4   215     260     16      0            26
   1,350   margin    Metal2   5       5       0       0            16
   1,350   margin    Metal4   4       7       0       0            14
   1,450   spine     Metal2   163     225     17      1            59
   1,450   spine     Metal4   270     267     18      0            17
   1,450   margin    Metal2   19      19      0       0            2
   1,450   margin    Metal4   21      21      0       0            0
   1,550   spine     Metal2   94      150     18      1            133
   1,550   spine     Metal4   216     256     19      0            27
   1,550   margin    Metal2   20      20      0       0            1
   1,550   margin    Metal4   20      21      0       0            0
   ======  ========  =======  ======  ======  ======  ===========  ====

The spine has 302 tracks on each layer and the margin 21. ``nets`` counts the
signal nets whose wires on the layer cross the line itself. Only the line at
1,450 um lies where both sides are SRAMs. At 1,350 um the pool channel is
open to the east, and at 1,550 um bank 1's channel is open to the west, so
the wires have spread out there. Seven lines through the gap, from 1,405 to
1,495 um in steps of 15 um (``CUT_LINES``), give 31 to 76 free Metal2 and 1 to
20 free Metal4 tracks in the spine, and 1 or 2 Metal2 tracks and no Metal4
track in the margin. Metal4 is scarcest at 1,480 and 1,495 um (1 and 3 free).

What is left for a metal-only change
------------------------------------

A later change in metal alone can take about 30 more wires north to south
through the gap, almost all of them on Metal2, and at most one in the
margin, whose Metal4 tracks are all taken.
That is room for a few control or status wires, not for a report word
(64 bits of body) or a record. The count does not follow a free track from
line to line, so such a wire may need Metal3 jogs between Metal2 stretches,
and on Metal2 it runs over standard cells whose pins are reached from that
layer.
The layout holds no spare cells, only fill and tie cells, so such a change
can only reconnect the cells that are there.

Checks
------

The free-track script stops on a line outside the die, a missing layer or
track grid, an empty segment, and a stage with no signal wire. The target
failed on a line above the die::

   make congestion LAYOUT_DIR=COPY LAYOUT_THREADS=4 CUT_LINES=2600 -o COPY/final.odb
   free_tracks: the cut line y = 2600 um lies outside the die (0 to 2536.38 um)
   layout: free_tracks failed

The script also failed with ``TRACK_STAGE=cts`` on the clock-tree database,
which has no detailed wire::

   free_tracks: read no signal wire near the lines in cts

The picture script stops on a gcell file without a die, layers or gcells.
A check of the counts against ``final.def`` read separately found 270 Metal4
and 161 Metal2 nets across the spine at 1,450 um, against 270 and 163 here.

Not checked
-----------

* The free tracks are counted line by line. No router searched for a path
  through the whole gap, and end-of-line, wide-wire and via rules were left
  out.
* The west spine and the gaps elsewhere on the die were not counted.
* The grouping of the crossing nets comes from a one-off script that the
  project does not keep.
* Sign-off was not rerun, since nothing changed.
