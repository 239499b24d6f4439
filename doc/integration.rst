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

The lane data and the report outputs are registered at the pins, and each
lane's ready is driven by a register. Each lane's valid, however, passes
through logic before its first register. It feeds the handshake (take =
valid & ready), and through it the credit counter, the idle flag, the ready
register and the flush detect of the lane. The flush detect also takes the
record kind (``det0_data[95:94]`` and ``det1_data[95:94]``) and closes both
lanes, so these bits reach the ready registers of both lanes as well.
``det0_valid`` has the block's worst setup slack from a port, 0.635 ns into
the ready register of lane 1 and 0.639 ns into the credit counter of lane 0
(sign-off run ``cell_liberty``, slow corner). On the report side,
``rpt_tready`` feeds the loads of the output and skid registers and the read
enable of the report FIFO. The constraints give each interface a share of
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
status signals, but not for a report word or a record. The layout holds no
spare cells, so such a change can only reconnect the cells that are placed,
and you need a new placement for anything wider.
