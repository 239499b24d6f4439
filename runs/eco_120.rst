120 MHz revision by timing ECO
==============================

The 120 MHz revision was made with ``make eco eco-gds eco-check`` from the
frozen, routed 115 MHz layout (``build/layout/final.odb``, the layout
signed off in ``signoff_full``), and signed off with
``signoff run signoff/zaffre_rda_120.toml --record`` into
``build/signoff/eco_record``. Both ran with 8 threads on the files
committed with this record.

Round
-----

Before any edit, the frozen layout already met 8.33 ns with the lane budgets
at 65% of the new period (5.41 ns). The worst core-clock path runs from the
bank 1 upper macro to its read-data register (+0.628 ns on the flow's
nominal extraction), and the next from ``u_ingress1.pin_data`` into
``stage1_x`` (+0.634 ns). The first has no logic between the macro and the
register, so resizing could not have changed it. No path was below the
flow's setup margin of 0.15 ns, and hold met the flow's margin of 0.03 ns
in both modes (+0.038 ns at the fast corner), so round 1 changed nothing
and no further round was run.

.. table:: Rounds, func mode, flow's nominal extraction

   ========  ============  ============  ==========  ========================
   round     setup, slow   hold, fast    instances   added or changed
   ========  ============  ============  ==========  ========================
   start     +0.628 ns     +0.038 ns     44,621      frozen layout at 8.33 ns
   1         +0.628 ns     +0.038 ns     44,621      0 (0.00%)
   ========  ============  ============  ==========  ========================

The counts leave fill aside and include the 11 macros. The revision's DEF
is byte for byte equal to the frozen one, and ``eco-check`` printed::

   check_eco: 11 macros compared
   check_eco: die and 288 pins compared
   check_eco: 44621 instances at the start, fill aside, 44621 after
   check_eco: added 0, removed 0, resized 0, moved 0
   check_eco: 0 instances changed, 0.00% of the start, limit 5.0%
   check_eco: PASS

A first try of the round script repaired hold in every mode without first
asking whether hold was met. The repair then padded 113 endpoints that met
hold already (118 buffers, 0.26% of the instances), and they routed clean
in under a minute. The frozen layout had signed off hold without them, so
the script now repairs hold only in a mode that misses the margin. The
same try read the constraints before the parasitics, which took the port
budgets' reference register from unextracted clock arrivals and showed
+0.049 ns of hold where the extraction gives +0.038 ns. The script now
reads the parasitics first. The base flow's final timing report in
``flow/route.tcl`` still reads them in the old order. It changes no
database, only the figures that the route log prints for port paths.

Sign-off
--------

The configuration includes the same locked limits as the base, runs the
func mode at ``CORE_PERIOD`` = 8.33 and the power workload at 8.33 ns, and
adds the 8.33 ns period and the 5% share as goals. Equivalence is proved
against the frozen routed netlist. The check of frozen layouts refuses a
start layout that equals the final one, so its start is the frozen routed
netlist, to which every cell and connection of the revision is held, and
``eco-check`` holds the macros, the pins and the die to the frozen DEF.

Excerpt of the printed summary::

   PASS  frozen       4 of 4 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  slack        30 of 30 items passed, 94 s
   PASS  power        4 of 4 items passed, 200 s
   PASS  ir           2 of 2 items passed, 271 s
   PASS  lvs          12 of 12 items passed, 441 s
   PASS  drc          3 of 3 items passed, 1232 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zaffre_rda_120: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed too, with the notes of the base run
(``signoff_full.rst``). This run wrote the revision's row, so it compared
nothing against it. The next ``make signoff``, from an empty ``build/`` on
the tree of commit ``9d64ad9``, rebuilt the base, ran the round again with
the same result and signed the revision off into ``build/signoff/eco``::

   PASS  frozen       4 of 4 items passed, 68 s
   PASS  drc          3 of 3 items passed, 1305 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaffre_rda_120: 31 passed; not applicable: rebuilt, levels, faults

.. table:: Main figures

   ========================  ==============  ==============
   figure                    115 MHz         120 MHz
   ========================  ==============  ==============
   period                    8.70 ns         8.33 ns
   setup slack, slow, func   +0.841 ns       +0.600 ns
   hold slack, fast          +0.061 ns       +0.061 ns
   power, workload           74.4 mW         77.6 mW
   instances changed         none            0 (0.00%)
   DRC time                  1,308 s         1,232 s
   ========================  ==============  ==============

The ``synth_cells`` figure of the revision is 44,610, because its reference
netlist is the frozen routed one, which holds the clock trees, the scan-enable
tree, port buffers and hold buffers.
