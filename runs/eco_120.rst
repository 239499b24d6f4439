120 MHz revision by timing ECO
==============================

Release 1.1
-----------

The 120 MHz revision of release 1.1 was made with ``make eco eco-gds
eco-check`` from the frozen, routed 115 MHz layout of the registered-lane
RTL, and signed off with ``signoff run signoff/zaffre_rda_120.toml
--record`` into ``build/signoff/eco``, with 8 threads, as part of
``release_1_1``.

At 8.33 ns, with the lane budgets at 65% of the new period, the frozen
layout read +0.220 ns of setup at the slow corner and +0.051 ns of hold at
the fast corner on the flow's corner copies of its extraction. Both are
above the round's margins (0.15 ns and 0.03 ns), so round 1 repaired
nothing::

   eco: round 1, start, slow corner: setup WNS 0.220 TNS 0.000, hold WNS 0.191 ns
   eco: round 1, start, fast corner: setup WNS 2.129 TNS 0.000, hold WNS 0.051 ns
   eco: round 1 starts with 44926 instances, fill aside
   eco: round 1 added 0, removed 0, resized 0, moved 0 instances, 0 of 44926 (0.00%)
   eco: round 1 changed no net, so the routes stand as they are

.. table:: Rounds of release 1.1, func mode, flow's corner copies of its extraction

   ========  ============  ============  ==========  ==================
   round     setup, slow   hold, fast    instances   added or changed
   ========  ============  ============  ==========  ==================
   start     +0.220 ns     +0.051 ns     44,926      frozen layout
   1         +0.220 ns     +0.051 ns     44,926      none
   ========  ============  ============  ==========  ==================

``eco-check`` found no instance added, removed, resized or moved, and the
macros, the die and the 288 pins equal to the frozen layout. The revision's
layout is therefore the frozen one, and its DEF is identical to the start.
Sign-off's frozen check compares a layout with its start and stops on an
identical one::

   ERROR frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   ERROR goals        4 of 5 items passed
           error eco_changed_share: this run measured no figure cells_added; ...

Both items stay in ``signoff/pending`` with reasons that begin ``tool:``,
and ``eco-check`` stands in for them. Every other check passed::

   PASS  slack        30 of 30 items passed
   SIGNOFF OPEN zaffre_rda_120 (not signed off): 28 passed; open: frozen, goals; not applicable: rebuilt, levels, faults, record

Sign-off read +0.314 ns of setup at 8.33 ns, +0.050 ns of hold and 76.6 mW
at the workload. Its setup is 0.094 ns above the flow's on the same path,
because the flow's extraction carries about 3% more wire capacitance
(``handoff_corners``).

The frozen layout meets 8.33 ns because the 115 MHz layout now keeps that
margin: its sign-off setup slack is +0.684 ns at 8.70 ns, against +0.355 ns
in release 1.0, after the changes in ``repair_extraction``. No edit path of
the round (repair, legalization, incremental routing) ran in this release.

Release 1.0
-----------

The 120 MHz revision was made with ``make eco eco-gds eco-check`` from the
frozen, routed 115 MHz layout (``build/layout/final.odb``, the layout
signed off in ``cell_liberty``), and signed off with
``signoff run signoff/zaffre_rda_120.toml --record`` into
``build/signoff/eco``. Both ran with 8 threads on the files committed with
this record.

Round
~~~~~

The frozen layout here is the one signed off in ``cell_liberty``, timed with
the cell Liberty that sign-off reads. At 8.33 ns, with the lane budgets at
65% of the new period (5.41 ns) and the flow's corner copies of the
extraction, it missed setup at one endpoint by 0.051 ns, on the pool path
from ``u_pool.gen_queue[1].count[0]`` into ``u_pool.cur_item[24]``, whose
nets carry about 170 fF behind ``sg13g2_inv_1`` and ``sg13g2_nand2_1``
drivers. Shift-mode hold at the fast corner was +0.029 ns, 0.001 ns under
the flow's margin of 0.03 ns, at the report FIFO's SRAM address inputs.

Round 1 resized one cell for setup. In shift mode the hold repair then
found two endpoints under the margin, resized 20 cells (17 delay cells one
size up, and port and load buffers) and inserted 8 hold buffers, and func
mode met the margin after that. The round placed the new and resized cells
with every other cell locked, took the wires off the 58 nets on their pins,
routed those nets again incrementally in global and detailed routing,
filled the rows and extracted the result. It ended at +0.180 ns setup and
+0.066 ns hold on the flow's timing, above both margins, so no further
round was run.

.. table:: Rounds, func mode, flow's corner copies of its extraction

   ========  ============  ============  ==========  ===============================
   round     setup, slow   hold, fast    instances   added or changed
   ========  ============  ============  ==========  ===============================
   start     -0.051 ns     +0.029 ns     44,715      frozen layout at 8.33 ns
   1         +0.180 ns     +0.066 ns     44,723      8 added, 21 resized (0.06%),
                                                     58 nets routed again
   ========  ============  ============  ==========  ===============================

The counts leave fill aside and include the 11 macros. ``eco-check``
printed::

   check_eco: 11 macros compared
   check_eco: die and 288 pins compared
   check_eco: 44715 instances at the start, fill aside, 44723 after
   check_eco: added 8, removed 0, resized 21, moved 0
   check_eco: 29 instances changed, 0.06% of the start, limit 5.0%
   check_eco: PASS

The committed round therefore runs every part of the script: setup repair
by resizing, hold repair by resizing and buffering, legalization of the new
and resized cells, the incremental global route and the detailed route of
the touched nets. Moving cells, which the requirements allow, is not part
of the script.

Earlier rounds
~~~~~~~~~~~~~~

On the layout before the grid fix, the frozen layout met 8.33 ns without
edits (+0.628 ns on the flow's nominal extraction), and the round changed
no instance. That round locked every cell before the repair, which kept
the repair from resizing anything. The script now locks only the cells
that the repair left alone, around detailed placement.

On the whole-strap layout timed with the kit's cell Liberty
(``grid_straps``), the round resized 4 cells and routed 10 nets again, and
sign-off gave +0.326 ns setup and +0.091 ns hold at 8.33 ns. One of the four
was the hold delay cell before ``u_ingress0.credits[3]``, turned into a
plain buffer, which took 0.228 ns off the base's worst path. That layout
was replaced by the one of ``cell_liberty``.

A first try of the round script repaired hold in every mode without first
asking whether hold was met. The repair then padded 113 endpoints that met
hold already (118 buffers, 0.26% of the instances), and they routed clean
in under a minute. The frozen layout had signed off hold without them, so
the script now repairs hold only in a mode that misses the margin. The
same try read the constraints before the parasitics, which took the port
budgets' reference register from unextracted clock arrivals and showed
+0.049 ns of hold where the extraction gives +0.038 ns. The script, and now
also the route stage's final report, read the parasitics first.

The causes of the gap between the flow's timing and sign-off's, and their
fixes, are in ``cell_liberty.rst``.

Sign-off
~~~~~~~~

The configuration includes the same locked limits as the base, runs the
func mode at ``CORE_PERIOD`` = 8.33 and the power workload at 8.33 ns, and
adds the 8.33 ns period and the 5% share as goals. Equivalence is proved
against the frozen routed netlist. The check of frozen layouts starts from
the frozen DEF and keeps the ports, the clock tree, the logic (sizes and
buffers only), the pins, their order and the outline, and ``eco-check``
holds the macros to the frozen DEF and counts moved cells into the 5%.

``signoff run signoff/zaffre_rda_120.toml --record`` into
``build/signoff/eco`` printed, in part::

   PASS  slack        30 of 30 items passed, 99 s
   PASS  frozen       6 of 6 items passed, 202 s
   PASS  drc          3 of 3 items passed, 1290 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zaffre_rda_120: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 8 cells added, 21 resized, none removed or moved,
and 28 nets rerouted, against the 58 nets whose wires the round took off. The difference was
not traced. Every other check
passed, with the notes of the base run (``signoff_full.rst``).

.. table:: Main figures, sign-off runs of ``cell_liberty`` and this round

   ========================  ==============  ==============
   figure                    115 MHz         120 MHz
   ========================  ==============  ==============
   period                    8.70 ns         8.33 ns
   setup slack, slow, func   +0.355 ns       +0.218 ns
   worst setup path          pool path       pool path
   hold slack, fast          +0.053 ns       +0.064 ns
   power, workload           74.0 mW         77.2 mW
   static IR drop, VDD/VSS   0.048/0.073%    0.050/0.077%
   instances changed         none            29 (0.06%)
   DRC time                  1,224 s         1,290 s
   ========================  ==============  ==============

The ``synth_cells`` figure of the revision is 44,702, because its reference
netlist is the frozen routed one, which holds the clock trees, the
scan-enable tree, port buffers and hold buffers.
