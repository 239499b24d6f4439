Zaffre-RDA integration notes
============================

``zaffre_rda`` is delivered as a hard block of 1,590.72 x 2,536.38 um on
IHP SG13G2, with its lanes on the west edge, its report stream on the east
edge and its resets and scan ports on the north edge. You place it as one
macro, supply it from TopMetal2 and time it either with its Liberty views or
flat with its netlist and parasitics. The ports and their protocols are
described in *Zaffre-RDA interface*, and the clocking in the section *Clocks,
resets and modes* of *Zaffre-RDA specification*.

Views
-----

``make handoff`` writes the views of the routed layout in ``build/layout``
into ``build/handoff/base``. It reads the layout as it stands and never
rebuilds it, and it ends with ``make check-handoff``. That target compares
the views with the routed DEF, times them at every corner, compares their
worst slacks with sign-off's on the same layout (see *Timing with the
views*), and prints PASS or FAIL. The logs are in ``logs/`` beside the views,
and the timing figures and worst paths in ``timing/``.

.. table:: Hand-off views

   ===================================  ==============================================
   file                                 contents
   ===================================  ==============================================
   ``zaffre_rda.gds``                   layout, merged with the kit's cell and SRAM
                                        layouts
   ``zaffre_rda.lef``                   abstract: size, pins with antenna figures,
                                        obstructions
   ``zaffre_rda_slow_1p08V_125C.lib``   timing view at 1.08 V, 125 C
   ``zaffre_rda_typ_1p20V_25C.lib``     timing view at 1.20 V, 25 C
   ``zaffre_rda_fast_1p32V_m40C.lib``   timing view at 1.32 V, -40 C
   ``zaffre_rda.v``                     netlist without fill cells
   ``zaffre_rda_pg.v``                  the same netlist with ``VDD`` and ``VSS``
                                        connections
   ``zaffre_rda_slow_1p08V_125C.spef``  parasitics for the slow corner, the
                                        extraction with its capacitance times 1.12
   ``zaffre_rda_typ_1p20V_25C.spef``    parasitics for the typical corner, the
                                        extraction with nominal RC
   ``zaffre_rda_fast_1p32V_m40C.spef``  parasitics for the fast corner, the
                                        extraction with its capacitance times 0.88
   ``zaffre_rda_func.sdc``,             constraints of each mode as sign-off reads
   ``zaffre_rda_shift.sdc``             them
   ===================================  ==============================================

Each SPEF belongs to the corner in its name, and each timing view is written
with the SPEF of its own corner. The constraints are written with the slow
corner's SPEF, so each port delay refers to a register near the mean clock
arrival at the slow corner.

Placement and supply
--------------------

The abstract blocks Metal1 to TopMetal1 over the whole block, and TopMetal2
is left to you. Signal pins are 0.8 x 0.2 um and lie on Metal3 on the west
edge (``core_clk`` and both lanes, between y = 1,021 and 1,515 um) and on the
east edge (``rpt_clk`` and the report stream, between y = 667 and 723 um),
and on Metal2 on the north edge (resets and scan).

``VDD`` and ``VSS`` are 42 TopMetal1 straps, 21 of each, 4 um wide, that run
north to south across the whole core, from y = 10.71 or 11.12 um to 2,525.26
or 2,525.67 um. They repeat at a pitch of 75.6 um, with ``VDD`` and ``VSS``
37.8 um apart. The first ``VSS`` strap has its west edge at x = 11.34 um and
the first ``VDD`` strap at x = 49.14 um. Join every strap from TopMetal2, for
example with a macro grid that only connects TopMetal2 to the block's
TopMetal1 pins.

The block draws 74.0 mW at the workload (typical corner) and drops 0.048% on
``VDD`` and 0.073% on ``VSS`` inside, fed at every TopMetal1 pin (sign-off
run ``cell_liberty``). Your grid's drop to those pins adds to this, and the
two together must stay within 3% per rail.

Clocks
------

The block has two asynchronous clocks, ``core_clk`` (8.70 ns) and
``rpt_clk`` (10.0 ns), and both run at 40 ns in shift. Each enters its own
tree. The timing views give the tree's delay from the clock pin as
two figures. The longest is that of the latest register, and the shortest
that of a macro clock pin, because the tree feeds the SRAMs about 0.4 ns
ahead of the registers. Balance your tree to the longest figure.

.. table:: Clock-tree latency in the views, rising edge, ideal input edge, ns

   ============  ===============  ===============  ===============
   clock         slow             typical          fast
   ============  ===============  ===============  ===============
   ``core_clk``  1.299 to 1.857   0.839 to 1.197   0.567 to 0.842
   ``rpt_clk``   0.102 to 0.557   0.069 to 0.355   0.052 to 0.244
   ============  ===============  ===============  ===============

These figures are those of ``make handoff`` on the second layout of run
``handoff_corners``, and they carry no on-chip variation, so your own derate
applies to them.

Port budgets
------------

Both directions of each lane are registered at the pins: every
``det*_valid`` and ``det*_data`` bit goes straight into a flop, with only
port and hold buffers in front of it, and each ready comes straight from a
flop. The lane inputs therefore need almost nothing of the 35% that the
budget leaves inside the block, and their tightest check is hold at the fast
corner, where the hold buffers hold them. On the report side the outputs
come straight from registers, and ``rpt_tready`` is not registered. It
reaches the output and skid registers, the read pointer and the report FIFO
macros' read enables through up to 13 gates (``doc/interface.rst``).
The constraints give each interface a share of
the period outside the block, counted from the mean arrival of the block's
clock at its registers. The SDC names one register near that mean as the
reference pin of each port delay.

The views turn these paths into checks and delays at the block's pins,
counted from the edge at its clock pin. The slow column gives the setup of
an input or the late clock-to-output delay of an output, and the fast column
the hold or the early delay. Setup and hold are taken at ideal input edges,
and the delays at 20 fF. Each figure is the worst over the interface's pins
and over rising and falling data.

.. table:: Port budgets and the views' figures, ns (``make handoff``, second layout of run ``handoff_corners``)

   ===================  ==========  ====================  ===============  ===============
   interface            clock       outside the block     slow corner      fast corner
   ===================  ==========  ====================  ===============  ===============
   lane inputs          core_clk    65% (5.655)           setup -0.626     hold 0.622
   lane ready           core_clk    65% (5.655)           late 2.607       early 1.048
   ``rpt_tready``       rpt_clk     4.5                   setup 2.133      hold -0.037
   report outputs       rpt_clk     4.5                   late 1.713       early 0.470
   ``core_rst_n``       core_clk    50%                   setup -0.491     hold 0.544
   ``rpt_rst_n``        rpt_clk     50%                   setup 0.549      hold -0.031
   ``scan_in[7:0]``     core_clk    50%                   setup -0.345     hold 0.566
   ``scan_out[7:0]``    core_clk    50%                   late 3.482       early 1.069
   ``scan_in[8]``       rpt_clk     50%                   setup 0.649      hold -0.081
   ``scan_out[8]``      rpt_clk     50%                   late 1.570       early 0.673
   ``scan_en``          core_clk    50%                   setup 8.058      hold 0.428
   ===================  ==========  ====================  ===============  ===============

The shift period is 40 ns, so the scan budgets are 20 ns. ``scan_en`` fans
out to every scan flop and clock gate, and its setup fits only the shift
period. Hold it at 0 by case analysis in your func mode, as the block's own
sign-off does.

Timing with the views
---------------------

Load one timing view per corner, in a session of its own. The views were
written from the func constraints with ``scan_en`` free, so they hold the
arcs of both modes, and without driving cells on the inputs, so that your own
drivers count once. Delay arcs and clock-tree latencies carry no on-chip
variation, and your derate applies to them. The setup and hold checks at the
inputs already contain the block's 5% derate, but not its clock uncertainty,
so your own uncertainty applies to them.

For flat timing, read ``zaffre_rda.v`` with the cell Liberty of the flow
platform (revision 0.1.3, as sign-off reads it) and the kit's SRAM views of
one corner, the SPEF of the same corner with ``read_spef -path``, and the
block's SDC of the mode. The SDC names no library, so every corner can read
it.

``make check-handoff`` times the block in this way on its own, in both modes
at all three corners, one corner a session. It compares each worst setup and
hold slack with sign-off's figure for the same mode and corner in the
``report.json`` of sign-off's run on the same layout (``build/signoff/full``,
or the folder that ``HANDOFF_SIGNOFF`` names). That report must list the
routed DEF with the same checksum and time ``core_clk`` at the revision's
period. The check fails when a slack differs from sign-off's by more than
0.05 ns, when a figure is missing or cannot be read, and when there is no
sign-off report. The typical SPEF read in place of the slow one failed it on
both layouts of run ``handoff_corners``, by 0.294 ns of func setup on the
first and by 0.068 ns of shift setup on the second.

.. table:: Func slacks of the views and of sign-off, ns (second layout of run ``handoff_corners``)

   ========  ============  ===============  ===========  ===============
   corner    setup, views  setup, sign-off  hold, views  hold, sign-off
   ========  ============  ===============  ===========  ===============
   slow      1.217         1.230            0.172        0.169
   typical   2.013         2.028            0.109        0.095
   fast      2.287         2.307            0.061        0.043
   ========  ============  ===============  ===========  ===============

In shift mode the setup slacks agree within 0.006 ns, and the hold slacks are
those of func mode. What is left comes from the extraction and from the
reference registers of the port delays (see below). Sign-off extracts its own
parasitics from the routed DEF, and on this layout its resistance was within
0.5% of the flow's and its wire capacitance about 3% lower. The first layout of
the run was extracted before the flow counted via resistance, and there
sign-off's resistors added up to four times the flow's and the largest
difference was 0.030 ns, in setup at the slow corner. On both layouts the
views read setup low and hold high, hold by up to 0.026 ns at a lane input
at the fast corner. Keep that much hold margin when you time the views.

On the release 1.0 layout, whose views were written with the nominal SPEF,
the slow view's setup at the lane inputs equalled the block's own timing
report (the same SDC without drivers, slow corner, the same Liberty and
parasitics) less the setup uncertainty of 0.261 ns, within 3 ps at all 194
lane inputs. That comparison has not been repeated with the corner SPEFs.

What the views leave out or estimate
------------------------------------

* The SRAM timing is the kit's Liberty models. Their fast view is
  characterized at -55 C, not -40 C, and they ignore the ``A_DLY`` and
  ``B_DLY`` pins. No port arc passes through a macro, but the shortest
  clock-tree latency is a macro clock pin.
* The slow and fast SPEFs are the flow's one extraction with its capacitance
  scaled, and resistance is not scaled, as in sign-off. Sign-off extracts its
  own parasitics, with about 3% less wire capacitance. The release 1.0 ECO
  layout was extracted without via resistance, and its views read the slow
  corner's hold at a report FIFO SRAM input 0.083 ns below sign-off's worst,
  over the tolerance of the check (run ``handoff_corners``).
* The SDC names one reference register for each port delay, the one nearest
  the mean clock arrival with the slow corner's SPEF. Sign-off picks its own
  at each corner from its own parasitics, and on both layouts of run
  ``handoff_corners`` it picked another register at every corner, so the port
  paths of the views count from another clock arrival than sign-off's.
* The views hold no power. The Liberty views have no leakage or internal
  power, and no view carries the workload's activity, so the block's power
  at the chip comes only from the figure under *Placement and supply* or from
  your own analysis of the netlist with your own activity.
* The timing views leave out the two false paths through ``scan_en``
  between the clocks, so a ``scan_en`` that you time on one clock is also
  checked against the other.
* Arcs are not conditional on the mode, so the shift-mode arcs of ``scan_en``
  and the scan ports are present in func timing unless you hold ``scan_en``.
* Crosstalk is not in any view.

The 120 MHz revision
--------------------

The 120 MHz revision is an ECO on the routed database, written to
``build/eco`` under the same file names. Its views come from the same target:

.. code-block:: sh

   make handoff HANDOFF_LAYOUT=build/eco HANDOFF_DIR=build/handoff/eco CORE_PERIOD=8.33

``CORE_PERIOD`` sets the core period of the constraints and so the lane
budgets (65% of 8.33 ns), and the check fails if the func SDC holds another
period. Without it the target assumes 8.70 ns.

The ECO round writes its corner SPEFs under its round's name, so the target
scales the revision's extraction itself, with the same factors. The check
times these views as well, but compares them with sign-off only when you add
``HANDOFF_SIGNOFF=build/signoff/eco``. On the release 1.0 ECO layout that
comparison failed at the slow corner's hold, as listed above.

Room for metal-only changes
---------------------------

The east spine is the block's most crowded routing area. Between
y = 1,402 and 1,501 um, bank 1's lower SRAM and the pool's upper SRAM stand
side by side, and a wire that runs north to south must pass between them
(x = 749.9 to 894.8 um) or through the 10 um strip east of the pool, because
the SRAMs block Metal1 to Metal4 and Metal5 runs east to west. After detailed
routing, 31 to 76 of the 302 Metal2 tracks and 1 to 20 of the 302 Metal4
tracks across that gap are free, and 1 or 2 of the 21 Metal2 tracks and no
Metal4 track across the strip (run ``route_congestion``). A metal-only change
that crosses this band north to south can therefore add about 30 wires,
mostly on Metal2 with jogs on Metal3. That is enough for a few control or
status signals, but not for a report word or a record. Such a change can
use the spare cells below, and you need a new placement for anything wider.

Spare cells
-----------

The layout holds 19 groups of spare cells for a later change in metal alone.
Every group contains the same 21 logic cells and the 6 tie cells that hold
their inputs, so the set is 513 cells, 1.14% of the 44,915 standard cells of
the routed layout (fill aside). The 399 logic cells alone are 0.89% (run
``release_1_1``).

.. table:: Cells of every spare group

   ====================================================  =======  ===============================================
   cell                                                  count    inputs
   ====================================================  =======  ===============================================
   ``sg13g2_dfrbp_1`` (Q and QN)                         2        ``D`` low, ``RESET_B`` high, ``CLK`` on the tree
   ``sg13g2_dfrbpq_1`` (Q only)                          2        ``D`` low, ``RESET_B`` high, ``CLK`` on the tree
   ``sg13g2_nand2_1``, ``sg13g2_nor2_1``                 3 each   low
   ``sg13g2_a21o_1``, ``sg13g2_a22oi_1``                 1 each   low
   ``sg13g2_mux2_1``                                     2        low
   ``sg13g2_inv_1``                                      2        low
   ``sg13g2_inv_2``, ``sg13g2_inv_4``                    1 each   low
   ``sg13g2_buf_1``, ``sg13g2_buf_2``, ``sg13g2_buf_4``  1 each   low
   ``sg13g2_tielo``                                      5        drives the 36 inputs held low, at most 8 each
   ``sg13g2_tiehi``                                      1        drives the 4 ``RESET_B`` pins
   ====================================================  =======  ===============================================

Every output is open. An instance is named ``spare_GROUP_KIND_N``, for
example ``spare_chan1a_nand2_2`` or ``spare_band4_tielow_0``, and a tie net
``spare_GROUP_low_N`` or ``spare_GROUP_high_N``. The kit has no flop without
reset, so a spare flop that stands in for one keeps ``RESET_B`` on its
tie-high.

Placement
~~~~~~~~~

The groups are placed and fixed before global placement, so that the logic
is placed around them. ``flow/spares.tcl`` lists them at its top, each with
its band and its centre as a share of the band's width and height. The bands
are found from the macro places, clear of the macro halos, and the cells of a
group fill rows of about 30 um. A band gets one group for about 2,100 of the
cells that it held when the same netlist was placed without spares, and at
least one, so that its spare logic comes to about 1% of its cells. The counts
below are taken by cell centre in that placement, and the 37,691 cells of the
bands are 90% of its 41,968.

.. table:: Spare logic by band

   =========================  ==================================  ======  ======  ===========
   band                       rows                                cells   groups  spare logic
   =========================  ==================================  ======  ======  ===========
   mid-height band            across the bank column, between     13,184  6       0.96%
                              its south and north banks
   bank 0 channel             between bank 0's macro pair         2,144   1       0.98%
   bank 1 channel             between bank 1's macro pair         4,122   2       1.02%
   bank 2 channel             between bank 2's macro pair         2,485   1       0.85%
   west spine                 west of the bank column, beside     604     1       3.5%
                              the mid-height band
   east spine by the pool     east of the bank column, over the   2,623   1       0.80%
                              pool pair's height
   east spine by the FIFO     east of the bank column, over the   1,279   1       1.6%
                              FIFO pair's height
   pool channel               between the pool's macro pair       4,183   2       1.0%
   north of the pool          the east column north of the pool,  5,296   3       1.2%
                              round the free-list macro
   FIFO channel               between the FIFO's macro pair       1,771   1       1.2%
   =========================  ==================================  ======  ======  ===========

The pool channel and the rows north of the pool are not spines, but they
hold most of the pool's logic and its request queues, so they have groups of
their own.

The free tracks are counted by ``flow/spare_tracks.tcl`` on the routed layout
of run ``release_1_1``, in a window 20 um beyond each group's cells (about
70 x 55 um, 145 vertical and 131 horizontal tracks, 118 vertical in
``west``). A track is free where no wire, via, supply shape or pin takes it
anywhere in the window, so the figures count tracks that pass the group
clear from edge to edge.

.. table:: Spare groups and the free tracks around them

   ==========  ======================  ==================  ==========  =====================
   group       band                    centre x, y (um)    flop clock  free tracks, Metal2,
                                                                       3, 4 and 5
   ==========  ======================  ==================  ==========  =====================
   band0       mid-height band         180.96, 797.58      core_clk    3, 9, 21, 57
   band1       mid-height band         407.04, 797.58      core_clk    12, 36, 76, 70
   band2       mid-height band         633.12, 797.58      core_clk    0, 10, 38, 70
   band3       mid-height band         180.96, 1,115.10    core_clk    0, 12, 29, 55
   band4       mid-height band         407.04, 1,115.10    core_clk    0, 12, 54, 76
   band5       mid-height band         633.12, 1,115.10    core_clk    4, 27, 55, 79
   chan0       bank 0 channel          407.04, 321.30      core_clk    75, 100, 94, 76
   chan1a      bank 1 channel          270.24, 1,591.38    core_clk    2, 12, 77, 71
   chan1b      bank 1 channel          544.32, 1,591.38    core_clk    2, 8, 67, 51
   chan2       bank 2 channel          407.04, 2,215.08    core_clk    23, 48, 65, 68
   west        west spine              32.16, 831.60       core_clk    4, 19, 42, 81
   eastpool    east spine by the pool  822.24, 1,270.08    core_clk    1, 10, 1, 41
   eastfifo    east spine by the FIFO  813.60, 695.52      core_clk    0, 8, 3, 45
   pool0       pool channel            1,100.64, 1,270.08  core_clk    0, 7, 54, 43
   pool1       pool channel            1,374.72, 1,270.08  core_clk    57, 66, 105, 97
   north0      north of the pool       996.96, 1,988.28    core_clk    5, 12, 68, 85
   north1      north of the pool       1,229.28, 1,954.26  core_clk    32, 26, 89, 82
   north2      north of the pool       1,397.76, 1,719.90  core_clk    0, 0, 29, 33
   fiforead    FIFO channel            1,404.96, 695.52    rpt_clk     0, 4, 55, 23
   ==========  ======================  ==================  ==========  =====================

Metal2 and Metal3 carry most of the short wires between neighbouring cells,
so they are seldom free across a whole window. A change leaves a group on
Metal4 and Metal5 and takes the lower layers only for the last stretch. In the east spine
(``eastpool`` and ``eastfifo``) at most 3 Metal4 tracks pass the window
clear, so wires from these groups start east to west on Metal5.

Spare flops and the clock
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flops hang on the clock trees. Their ``CLK`` pins are joined to
``core_clk`` before global placement, and to ``rpt_clk`` in ``fiforead``,
which stands by the read side of the report FIFO. The tree builder takes them
as sinks and balances them with the registers around them, so a flop that a
change wires in already has its clock at the tree's latency, and only its
data and output nets change. A flop with its clock tied would need a new
clock wire from a nearby leaf, whose load and latency the tree builder never
saw, and a leaf net may already carry the 8 sinks of the kit's fanout limit.
The spare flops add 72 sinks to ``core_clk`` (8,103 against 8,031) and 4 to
``rpt_clk`` (244 against 240), and their clock pins draw clock power.

The logic and tie cells and the tie nets are ``dont_touch``, so that repair
neither removes nor resizes them. The flops are not, because the tree builder
must move their clock pins onto its leaf nets. With ``D`` tied low and
``RESET_B`` tied high, a spare flop has no data path, so no endpoint is left
unconstrained. The spare flops are not scan flops and are in no chain,
because the scan swap runs before the spares exist and stitching takes only
scan flops.

Using a spare
~~~~~~~~~~~~~

#. Choose the nearest group that has the kinds the change needs. ``make
   layout-picture PICTURE_SPARES=1`` draws the spare cells in red and names
   each group.
#. On the routed database, clear ``dont_touch`` on each spare cell that you
   use and on its tie nets, move the inputs that you need from the tie net to
   their design nets, and connect the output to its loads. Leave the unused
   inputs on their ties.
#. For a flop, connect ``D`` and ``Q``. For a flop with reset, move
   ``RESET_B`` to the reset net of the registers beside it, and for one
   without reset leave it on the tie-high.
#. Route only the nets that changed, incrementally, and leave every other
   wire in place.

Only metal and via layers change, because the spares, the ties and the fill
are placed already. The change's own sign-off configuration holds the base
layers to the released layout in its ``[frozen]`` table and lists the spare
cells that it reconnects as exceptions to the netlist comparison.

``make check-floorplan`` holds the placed design to the list in
``flow/spares.tcl``. It fails when a group or one of its cells is missing,
when a spare is not fixed at the place that global placement left it in, when
a spare output drives a net, when a spare input is not on a tie of its own
group, when a tie drives more than 8 pins or pins outside its group, and when
a spare flop is not clocked from its group's clock.
