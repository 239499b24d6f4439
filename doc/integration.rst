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
rebuilds it, and it ends with ``make check-handoff``, which compares the
views with the routed DEF and prints PASS or FAIL. The logs are in
``logs/`` beside the views.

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
   ``zaffre_rda.spef``                  parasitics of the layout, nominal RC
   ``zaffre_rda_func.sdc``,             constraints of each mode as sign-off reads
   ``zaffre_rda_shift.sdc``             them
   ===================================  ==============================================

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
   ``core_clk``  1.195 to 1.767   0.791 to 1.131   0.549 to 0.791
   ``rpt_clk``   0.097 to 0.521   0.066 to 0.337   0.050 to 0.242
   ============  ===============  ===============  ===============

These figures are those of ``make handoff`` on the base layout, and they
carry no on-chip variation, so your own derate applies to them.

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

.. table:: Port budgets and the views' figures, ns (``make handoff`` on the base layout)

   ===================  ==========  ====================  ===============  ===============
   interface            clock       outside the block     slow corner      fast corner
   ===================  ==========  ====================  ===============  ===============
   lane inputs          core_clk    65% (5.655)           setup 0.320      hold 0.615
   lane ready           core_clk    65% (5.655)           late 2.436       early 1.037
   ``rpt_tready``       rpt_clk     4.5                   setup 2.337      hold -0.057
   report outputs       rpt_clk     4.5                   late 1.514       early 0.457
   ``core_rst_n``       core_clk    50%                   setup -0.207     hold 0.525
   ``rpt_rst_n``        rpt_clk     50%                   setup 0.393      hold -0.031
   ``scan_in[7:0]``     core_clk    50%                   setup -0.633     hold 0.555
   ``scan_out[7:0]``    core_clk    50%                   late 3.435       early 1.073
   ``scan_in[8]``       rpt_clk     50%                   setup 0.313      hold -0.029
   ``scan_out[8]``      rpt_clk     50%                   late 1.686       early 0.713
   ``scan_en``          core_clk    50%                   setup 7.888      hold 0.492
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
platform (revision 0.1.3, as sign-off reads it) and the kit's SRAM views,
``zaffre_rda.spef`` with ``read_spef -path`` and the block's SDC of the mode.
The SDC names no library, so every corner can read it.

The slow view's setup at the lane inputs equals the block's own timing report
(the same SDC without drivers, slow corner, the same Liberty and parasitics,
in OpenSTA) less the setup uncertainty of 0.261 ns. The two agree within 3 ps
at all 194 lane inputs and within 1 ps at 193 of them, for example at
``det0_data[5]`` (-0.934 ns) and ``det0_valid`` (0.320 ns). The block's
netlist, SPEF and func SDC, timed alone one corner at a time in OpenSTA, give
the func slacks below, against those of the sign-off run ``cell_liberty``.

.. table:: Func slacks, flat with the hand-off files and in sign-off, ns

   ========  ===========  ===============  ===========  ===============
   corner    setup, flat  setup, sign-off  hold, flat   hold, sign-off
   ========  ===========  ===============  ===========  ===============
   slow      0.691        0.355            0.052        0.188
   typical   1.455        1.474            0.059        0.110
   fast      1.886        1.931            0.051        0.053
   ========  ===========  ===============  ===========  ===============

The difference comes from the parasitics. The hand-off SPEF is one nominal
extraction, while sign-off extracts its own from the routed DEF, with about
3% less wire capacitance in all, and scales its capacitance by 1.12 at the
slow corner and 0.88 at the fast corner. The worst slow path of sign-off,
from a queue count of the pool to its current item through small inverters
that drive long wires, has 0.861 ns of slack with the hand-off SPEF and
0.355 ns with sign-off's. With sign-off's parasitics, the same netlist gives
the sign-off slacks to 0.1 ps at the slow corner. At the typical and fast
corners the constraints count as well. The func SDC holds the reference
register of each port delay as it was chosen at the slow corner with the
nominal SPEF, and sign-off chooses it again at each corner. With sign-off's
parasitics and the constraints read as sign-off reads them, the netlist
gives the sign-off slacks within 1 ps at all three corners. The nominal SPEF
is therefore optimistic for setup at the slow corner, so apply your own
corner scaling to its capacitance there.

What the views leave out or estimate
------------------------------------

* The SRAM timing is the kit's Liberty models. Their fast view is
  characterized at -55 C, not -40 C, and they ignore the ``A_DLY`` and
  ``B_DLY`` pins. No port arc passes through a macro, but the shortest
  clock-tree latency is a macro clock pin.
* One extraction with nominal RC serves all three corners. Sign-off extracts
  its own parasitics.
* The timing views hold no power.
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
