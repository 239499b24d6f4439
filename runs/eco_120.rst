120 MHz revision by timing ECO
==============================

The 120 MHz revision was made with ``make eco eco-gds eco-check`` from the
frozen, routed 115 MHz layout (``build/layout/final.odb``, the layout
signed off in ``grid_straps``), and signed off with
``signoff run signoff/zaffre_rda_120.toml --record`` into
``build/signoff/eco``. Both ran with 8 threads on the files committed with
this record.

Round
-----

The frozen layout here is the one with whole supply straps
(``grid_straps.rst``). At 8.33 ns, with the lane budgets at 65% of the new
period (5.41 ns) and the flow's corner copies of the extraction, it missed
setup at four endpoints, worst -0.195 ns on the pool path from
``u_pool.gen_queue[1].count`` into ``u_pool.cur_item``, whose nets carry
about 170 fF behind ``sg13g2_inv_1`` and ``sg13g2_nand2_1`` drivers. Hold met
the flow's margin of 0.03 ns in both modes (+0.063 ns at the fast corner),
so no hold repair ran.

Round 1 resized four cells (two up, two down), placed them with every other
cell locked, took the wires off the 10 nets on their pins, routed those
nets again incrementally in global and detailed routing, filled the rows
and extracted the result. It ended at +0.167 ns on the flow's timing, above
the setup margin of 0.15 ns, so no further round was run.

.. table:: Rounds, func mode, flow's corner copies of its extraction

   ========  ============  ============  ==========  ===========================
   round     setup, slow   hold, fast    instances   added or changed
   ========  ============  ============  ==========  ===========================
   start     -0.195 ns     +0.063 ns     44,838      frozen layout at 8.33 ns
   1         +0.167 ns     +0.062 ns     44,838      4 resized (0.01%), 10 nets
                                                     routed again
   ========  ============  ============  ==========  ===========================

The counts leave fill aside and include the 11 macros. ``eco-check``
printed::

   check_eco: 11 macros compared
   check_eco: die and 288 pins compared
   check_eco: 44838 instances at the start, fill aside, 44838 after
   check_eco: added 0, removed 0, resized 4, moved 0
   check_eco: 4 instances changed, 0.01% of the start, limit 5.0%
   check_eco: PASS

The committed round therefore runs the resizing, the legalization of the
resized cells, the incremental global route and the detailed route of the
touched nets. It added no buffer, so the buffering path of the script has
not run in a committed round. It ran once, in the first try described
below, where 118 hold buffers routed clean.

Earlier rounds
--------------

On the layout before the grid fix, the frozen layout met 8.33 ns without
edits (+0.628 ns on the flow's nominal extraction), and the round changed
no instance. That round locked every cell before the repair, which kept
the repair from resizing anything. The script now locks only the cells
that the repair left alone, around detailed placement.

A first try of the round script repaired hold in every mode without first
asking whether hold was met. The repair then padded 113 endpoints that met
hold already (118 buffers, 0.26% of the instances), and they routed clean
in under a minute. The frozen layout had signed off hold without them, so
the script now repairs hold only in a mode that misses the margin. The
same try read the constraints before the parasitics, which took the port
budgets' reference register from unextracted clock arrivals and showed
+0.049 ns of hold where the extraction gives +0.038 ns. The script, and now
also the route stage's final report, read the parasitics first.

The flow's timing of the pool path differed most from sign-off's. On the
nominal extraction the flow gave it +0.362 ns where sign-off gave
-0.012 ns. Its net capacitances were 9% below sign-off's, whose slow
corner takes 1.12 times the extracted capacitance. The flow now times
corner copies of its extraction with the same factors (1.12 slow, 0.88
fast), which gave -0.195 ns on that path, with capacitances within 1% of
sign-off's and cell delays 2 to 4% above them. The flow is therefore below
sign-off on long nets, and repairs with some margin to spare.

Sign-off
--------

The configuration includes the same locked limits as the base, runs the
func mode at ``CORE_PERIOD`` = 8.33 and the power workload at 8.33 ns, and
adds the 8.33 ns period and the 5% share as goals. Equivalence is proved
against the frozen routed netlist. The check of frozen layouts starts from
the frozen DEF and keeps the ports, the clock tree, the logic (sizes and
buffers only), the pins, their order and the outline, and ``eco-check``
holds the macros to the frozen DEF and counts moved cells into the 5%.

``signoff run signoff/zaffre_rda_120.toml --record`` into
``build/signoff/eco`` printed, in part::

   PASS  slack        30 of 30 items passed, 115 s
   PASS  frozen       6 of 6 items passed, 190 s
   PASS  power        4 of 4 items passed, 207 s
   PASS  drc          3 of 3 items passed, 1271 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zaffre_rda_120: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 4 cells resized, none added, removed or moved, and
13 nets rerouted, against the 10 nets whose wires the round took off. The
difference was not traced. Every other check passed, with the notes of the
base run (``signoff_full.rst``).

.. table:: Main figures, sign-off runs on the whole-strap layout

   ========================  ==============  ==============
   figure                    115 MHz         120 MHz
   ========================  ==============  ==============
   period                    8.70 ns         8.33 ns
   setup slack, slow, func   +0.229 ns       +0.326 ns
   hold slack, fast          +0.090 ns       +0.091 ns
   power, workload           73.6 mW         76.8 mW
   static IR drop, VDD       0.067%          0.070%
   instances changed         none            4 (0.01%)
   DRC time                  1,251 s         1,271 s
   ========================  ==============  ==============

The four resized cells are ``_39968_`` (``sg13g2_nand2_1`` to ``_2``) on
the pool path, ``_31390_`` (``sg13g2_or2_1`` to ``_2``), ``rebuffer17005``
(``sg13g2_inv_2`` to ``_1``) and the hold delay cell ``hold20130``
(``sg13g2_dlygate4sd2_1`` to ``sg13g2_buf_1``) before
``u_ingress0.credits[3]``. The last one is why the revision has more setup
slack than the base: on the worst base path, ``det0_valid`` into the credit
counter, the lane budget gains 0.241 ns and the period loses 0.370 ns, and
the smaller delay cell takes 0.228 ns off the path, while hold at that
register stays met (the worst hold of the revision is +0.091 ns, at
``det0_data[94]``). The
``synth_cells`` figure of the revision is 44,826, because its reference
netlist is the frozen routed one, which holds the clock trees, the
scan-enable tree, port buffers and hold buffers.
