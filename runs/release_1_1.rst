Release 1.1
===========

Release 1.1 is the tree of commit ``1b5a4a8``. It was cloned into an empty
folder, with ``build/`` linked to an empty folder, and built with::

   make signoff THREADS=8
   make release THREADS=8

``make signoff`` ran synthesis, the layout to GDS and the clock report, the
whole sign-off of the 115 MHz block into ``build/signoff/full``, the
project's own checks, the ECO round, its GDS, ``eco-check`` and the
lane-register check of both routed layouts, the whole sign-off of the
120 MHz revision into ``build/signoff/eco``, and the hand-off views of both
with ``check-handoff``. It took 49.0 minutes and exited with
0, since sign-off exits with 0 on an open verdict. ``make release`` then ran sign-off's release bars of both
revisions on the same build in 18.0 minutes. The commits after
``1b5a4a8`` change only the README, the tools README, the integration notes
and the run records.

The rows of ``runs/signoff.csv`` were written by ``signoff run --record`` on
a build of the same tree in a scratch folder, and its routed DEF equals this
build's byte for byte.

Verdicts
--------

::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN zaffre_rda_120 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults     (release)
   SIGNOFF FAIL zaffre_rda_120 (not signed off): 29 passed; failed: frozen, goals; ...     (release)

The 115 MHz block is signed off. ``record`` compared every main figure with
its row and passed (18 of 18), and ``goals`` passed with the die-area goal of
the locked limits (4,034,670 um2 against at most 4,040,000).

The 120 MHz revision is not signed off. Its ECO round found +0.220 ns of
setup and +0.051 ns of hold at 8.33 ns on the flow's extraction, above the
round's margins, and changed no instance (``eco_120``). Sign-off's frozen
check stops on a final layout identical to its start, and the
``eco_changed_share`` goal takes its counts from that check::

   OPEN  frozen       0 of 1 items passed, 204 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           error eco_changed_share: this run measured no figure cells_added; ...

Both items stand in ``signoff/pending`` with reasons that begin ``tool:``,
and ``eco-check`` stands in for them. Every other check of the revision
passed. The release bars allow no open item, so ``make release`` fails for
the revision on those two items.

Excerpt of the base sign-off::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 20 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  slack        30 of 30 items passed, 101 s
   PASS  ir           2 of 2 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 372 s
   PASS  lvs          12 of 12 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1333 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Excerpt of the 120 MHz sign-off::

   PASS  equiv        6 of 6 items passed, 83 s
   PASS  slack        30 of 30 items passed, 105 s
   PASS  drc          3 of 3 items passed, 1389 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=76.636 period_ns=8.33 setup_slack_ns=0.31383 hold_slack_ns=0.04976 ...

The project's own checks in the same run::

   scan shift: chain 8 on rpt_clk, 238 flops, 4072 bits checked, 0 wrong
   SCAN PASS
   XCHECK PASS                                          (RTL and netlist)
   latency: 144 records, 144 written, worst 9 cycles, best 9 cycles, limit 12
   latency-fault: PASS, the bench failed on the extra stages
   check_floorplan: PASS
   check_eco: 44926 instances at the start, fill aside, 44926 after
   check_eco: 0 instances changed, 0.00% of the start, limit 5.0%
   check_eco: PASS
   lane registers: 2 of 2 netlists pass                 (routed layouts of both revisions)
   check_handoff: 0 misses                              (both revisions, against their sign-off)

Figures against release 1.0
---------------------------

.. table:: Sign-off figures, release 1.0 and release 1.1

   ==================================  ==============  ==============
   figure                              release 1.0     release 1.1
   ==================================  ==============  ==============
   setup slack, 8.70 ns, slow          +0.355 ns       +0.684 ns
   hold slack, fast                    +0.053 ns       +0.050 ns
   worst setup path                    pool            report
                                                       multiplexer
   setup slack, 8.33 ns, slow          +0.218 ns       +0.314 ns
   hold slack at 8.33 ns, fast         +0.064 ns       +0.050 ns
   ECO instances changed               29 (0.06%)      none
   power at the workload, 115 MHz      74.0 mW         73.4 mW
   power at the workload, 120 MHz      77.2 mW         76.6 mW
   static IR drop, VDD and VSS         0.048, 0.073%   0.108, 0.049%
   synthesized cells                   35,262          35,283
   placed cells, fill aside            44,715          44,915
   spare cells                         none            513 in 19 groups
   utilization, final                  58.1%           58.2%
   wire length                         3.196 m         3.130 m
   global-route overflow over the      3,245 tracks    1,977 tracks
   held-back capacity
   die                                 4.035 mm2       4.035 mm2, the
                                                       same outline
   write latency, uncontended          9 cycles        9 cycles
   lane inputs into logic before a     6 of 194        none
   register (``lane-registers``)
   ==================================  ==============  ==============

The write latency did not grow. Release 1.0 already captured every record
in the pin register on its handshake edge, and the new lane takes the
record from that register in the next cycle as before. Only the decision,
valid and the ready that the sender saw, moved from the pin edge into that
cycle.

The route log read +0.590 ns of setup and +0.051 ns of hold, against
sign-off's +0.684 and +0.050 ns. The setup gap lies in the extraction, which
carries about 3% more wire capacitance in the flow (``repair_extraction``).

Layout picture
--------------

``runs/route_1_1.png`` is the routed layout of the scratch build that wrote
the rows, whose DEF equals this build's. It was drawn with ``make
layout-picture PICTURE_STAGE=final PICTURE_SPARES=1`` and reduced to 600
pixels wide with 64 colours. The spare groups are red and named.

Not run
-------

* The ECO round changed nothing, so its repair, legalization and incremental
  routing did not run in this release.
* The antenna deck with the stricter diode rule of the tool notes was not
  run. Sign-off's antenna check passed.
* The port-budget and clock-latency tables of the integration notes come
  from the layout of ``handoff_corners`` and were not refreshed from this
  build.
* CI was run as ``make ci THREADS=4`` with an empty ``HOME`` on a clean
  clone of the final tree (13 passed, 0 failed, 4.9 minutes), not through
  ``.ci/run`` itself, whose tool and package checks were last run for
  release 1.0.
