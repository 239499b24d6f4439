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

``VDD`` and ``VSS`` are TopMetal1 straps, 4 um wide, that run north to south
over the full height at a pitch of 75.6 um, with ``VDD`` and ``VSS`` 37.8 um
apart. One more ``VDD`` strap, near the west edge at x = 20.16 um, is in five
pieces. Join every strap from TopMetal2, for example with a macro grid that
only connects TopMetal2 to the block's TopMetal1 pins. The block draws
74.4 mW at the workload and drops 0.07% inside, fed at every TopMetal1 pin
(run ``signoff_full``). Your grid's drop to those pins adds to this, and the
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
   ``core_clk``  0.871 to 1.386   0.568 to 0.902   0.394 to 0.632
   ``rpt_clk``   0.099 to 0.525   0.069 to 0.339   0.052 to 0.237
   ============  ===============  ===============  ===============

These figures are those of ``make handoff`` on the base layout, and they
carry no on-chip variation, so your own derate applies to them.

Port budgets
------------

Every lane and report port is registered at the pin. The constraints give
each interface a share of the period outside the block, counted from the mean
arrival of the block's clock at its registers. The SDC names one register
near that mean as the reference pin of each port delay.

The views turn these paths into checks and delays at the block's pins,
counted from the edge at its clock pin. The slow column gives the setup of
an input or the late clock-to-output delay of an output, and the fast column
the hold or the early delay. Setup and hold are taken at ideal input edges,
and the delays at 20 fF.

.. table:: Port budgets and the views' figures, ns (``make handoff`` on the base layout)

   ===================  ==========  ====================  ===============  ===============
   interface            clock       outside the block     slow corner      fast corner
   ===================  ==========  ====================  ===============  ===============
   lane inputs          core_clk    65% (5.655)           setup 0.485      hold 0.467
   lane ready           core_clk    65% (5.655)           late 2.160       early 0.901
   ``rpt_tready``       rpt_clk     4.5                   setup 2.538      hold -0.107
   report outputs       rpt_clk     4.5                   late 1.513       early 0.448
   ``core_rst_n``       core_clk    50%                   setup 0.178      hold 0.375
   ``rpt_rst_n``        rpt_clk     50%                   setup 0.843      hold -0.127
   ``scan_in[7:0]``     core_clk    50%                   setup -0.030     hold 0.343
   ``scan_out[7:0]``    core_clk    50%                   late 3.097       early 0.923
   ``scan_in[8]``       rpt_clk     50%                   setup 0.696      hold -0.141
   ``scan_out[8]``      rpt_clk     50%                   late 2.090       early 0.820
   ``scan_en``          core_clk    50%                   setup 8.704      hold 0.312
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
inputs already contain the block's 5% derate.

For flat timing, read ``zaffre_rda.v`` with the kit's cell and SRAM views,
``zaffre_rda.spef`` with ``read_spef -path`` and the block's SDC of the mode.
The SDC names no library, so every corner can read it.

The slow view's setup at the lane inputs equals the block's own timing report
(the same SDC without drivers, slow corner, the same parasitics) within 5 ps
at all 194 lane inputs, and exactly at ``det0_data[5]`` (-0.634 ns). The
block's netlist, SPEF and SDC, timed alone one corner at a time in OpenSTA,
give func slacks 16 to 52 ps below those of the sign-off run
``signoff_full`` (slow setup 0.825 against 0.841 ns, fast hold 0.034 against
0.061 ns). The worst paths are port paths, whose slack follows the arrival
at the reference register, and the difference was not traced further.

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
