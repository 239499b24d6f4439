Release 1.0
===========

Release 1.0 is the tree of commit ``4291f1f``. It was cloned into an empty
folder, with ``build/`` linked to an empty folder, and built with::

   make signoff THREADS=8
   make release THREADS=8

``make signoff`` ran synthesis, the layout to GDS and the clock report, the
whole sign-off of the 115 MHz block into ``build/signoff/full``, the
project's own checks, the ECO round, its GDS and ``eco-check``, the whole
sign-off of the 120 MHz revision into ``build/signoff/eco``, and the
hand-off views of both with ``check-handoff``. It took 44.5 minutes and
exited with 0. ``make release`` then ran sign-off's release bars of both
revisions on the same build in 15.3 minutes. The commits after ``4291f1f`` change only the
README, the specification's text and the run records.

Verdicts
--------

::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_120: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults     (release)
   SIGNOFF PASS zaffre_rda_120: 31 passed; not applicable: rebuilt, levels, faults         (release)

In every run ``record`` compared every main figure with its row in
``runs/signoff.csv`` and passed (18 of 18 for the base, 19 of 19 for the
revision), and ``goals`` passed with the die-area goal of the locked limits
(4,034,670 um2 against at most 4,040,000). The routed DEFs of both
revisions equal those of the run that wrote the rows byte for byte, and the
GDS files differ only in their structures' time stamps.

Excerpt of the base sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 111 s
   PASS  ir           2 of 2 items passed, 314 s
   PASS  lvs          12 of 12 items passed, 393 s
   PASS  drc          3 of 3 items passed, 1231 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Excerpt of the 120 MHz sign-off::

   PASS  frozen       6 of 6 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  slack        30 of 30 items passed, 93 s
   PASS  drc          3 of 3 items passed, 1255 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The project's own checks in the same run::

   scan shift: chain 8 on rpt_clk, 238 flops, 4072 bits checked, 0 wrong
   SCAN PASS
   xcheck: 3104 core cycles, 97 handshakes, 24 reports and 1 summaries taken, 0 unknowns
   XCHECK PASS                                          (RTL and netlist)
   latency: 144 records, 144 written, worst 9 cycles, best 9 cycles, limit 12
   latency-fault: PASS, the bench failed on the extra stages
   check_floorplan: PASS
   check_eco: 29 instances changed, 0.06% of the start, limit 5.0%
   check_eco: PASS
   check_handoff: zaffre_rda.lef: 42 TopMetal1 supply straps against the core's 11.34 to 2525.04 um
   check_handoff: 0 misses                              (both revisions)

Route log against sign-off
--------------------------

The route stage now reads the parasitics before the constraints and times
the flow's corner copies of its extraction with the cell Liberty that
sign-off reads (``cell_liberty``). Its extracted lines in this run::

   route: extracted, func mode, slow corner: setup WNS 0.319 TNS 0.000, hold WNS 0.093 TNS 0.000 ns
   route: extracted, func mode, fast corner: setup WNS 1.940 TNS 0.000, hold WNS 0.029 TNS 0.000 ns

.. table:: Worst func slack, flow against sign-off

   ==========================  ==============  ==============  ==============  ==============
   revision                    flow setup      sign-off setup  flow hold       sign-off hold
   ==========================  ==============  ==============  ==============  ==============
   115 MHz, route log          +0.319 ns       +0.355 ns       +0.029 ns       +0.053 ns
   120 MHz, ECO round log      +0.180 ns       +0.218 ns       +0.066 ns       +0.064 ns
   ==========================  ==============  ==============  ==============  ==============

Setup agrees within 0.04 ns on the same path, with the flow below
sign-off. The 120 MHz hold agrees within 0.002 ns. The 115 MHz hold differs
in its path: the flow's worst is a report FIFO SRAM address input, which
sign-off reads at +0.113 ns, and sign-off's worst is a lane input register.
That difference was not traced.

Figures against commit 9d64ad9
------------------------------

.. table:: Main figures, sign-off

   ============================  ====================  ========================
   figure                        9d64ad9               release 1.0
   ============================  ====================  ========================
   115 MHz setup slack           +0.841 ns             +0.355 ns
   115 MHz hold slack            +0.061 ns             +0.053 ns
   120 MHz setup slack           +0.600 ns             +0.218 ns
   120 MHz hold slack            +0.061 ns             +0.064 ns
   ECO instances changed         0 (0.00%)             29 (0.06%)
   power, 115 / 120 MHz          74.4 / 77.6 mW        74.0 / 77.2 mW
   static IR drop                0.07%                 0.048% VDD, 0.073% VSS
   TopMetal1 supply pins         47 shapes, one        42 straps, all whole
                                 strap in 5 pieces
   die                           1,590.72 x            unchanged
                                 2,536.38 um
   synthesized cells             35,262                unchanged
   ============================  ====================  ========================

The setup slack fell with the rebuilt layout. The grid fix moved the via
stacks and so the placement and the repairs, and the worst path is now the
pool path from ``u_pool.gen_queue[1].count[0]`` to ``u_pool.cur_item[24]``,
whose nets carry about 170 fF behind small drivers (``grid_straps``,
``cell_liberty``). Both revisions keep positive slack in every mode and
corner.

What was not run
----------------

* The release bars leave out the kit's extra DRC rules, as sign-off does for
  a release over 10,000 cells. The whole runs of ``make signoff`` ran them
  and passed.
* Sign-off's notes stand as in ``signoff_full.rst``: the SRAMs are black
  boxes to DRC and LVS, density is left to the chip's fill, IR is fed at
  every TopMetal1 strap, power comes from a run without cell delays, and
  equivalence is compared with ``scan_en`` at 0.
* ``make congestion`` and ``make model`` are not part of ``make signoff``.
  The congestion record was made on the same layout (``route_congestion``).
