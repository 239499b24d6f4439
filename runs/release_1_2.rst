Release 1.2 from a clean checkout
=================================

Release 1.2 was built from commit ``cccfe41``, cloned into an empty folder
with no ``build/``, on this machine with 8 threads. The commits after it
change only documents, run records, the picture script and a comment of the
hand-off check::

   git clone <repository> rel12 && cd rel12
   make signoff THREADS=8
   make release THREADS=8

``make signoff`` ran synthesis, the layout to GDS, the clock report, the
whole sign-off of ``zaffre_rda``, the project's own checks, both ECO
revisions with their GDS, ``eco-check`` and the lane-register check, the
whole sign-off of ``zaffre_rda_120`` and ``zaffre_rda_125``, and the
hand-off views of all three layouts with ``check-handoff``. It ended with
exit 0 after 75.6 minutes. The routed DEF of the 115 MHz block equals that
of release 1.1 (``7429085a``), the 120 MHz revision's DEF equals it too, and
the 125 MHz revision's DEF (``e310104b``) equals the one of the scratch
build that wrote its rows of ``runs/signoff.csv`` (``eco_125``).

Verdicts
--------

::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN zaffre_rda_120 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults

``record`` compared 18 figures of ``zaffre_rda``, 18 of ``zaffre_rda_120``
and 19 of ``zaffre_rda_125`` with ``runs/signoff.csv`` and passed for each.
The die-area goal passed in every run, and ``period_ns`` and
``eco_changed_share`` passed for the 125 MHz revision::

   PASS  frozen       6 of 6 items passed, 218 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The 120 MHz revision stops as in release 1.1, on the two rows of
``signoff/pending``::

   OPEN  frozen       0 of 1 items passed, 202 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           error eco_changed_share: this run measured no figure cells_added; ... [open: tool: ...]

``make release`` then ran the release bars of all three, and ended with
exit 2 after 26.9 minutes, because the release bars allow no open item::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL zaffre_rda_120 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults

The 115 MHz block and the 125 MHz revision are therefore signed off at the
release bars, and the 120 MHz revision is not. Its every other check
passed, and ``eco-check`` stands in for the two rows (no instance changed).
The release runs left out the kit's extra DRC rules, as sign-off does for a
release of over 10,000 cells, and noted so.

Figures
-------

.. table:: Sign-off figures against release 1.1

   ==============================  ==============  ==============  ==============
   figure                          release 1.1     release 1.2     sign-off run
   ==============================  ==============  ==============  ==============
   115 MHz setup, slow             +0.684 ns       +0.684 ns       ``full``
   115 MHz hold, fast              +0.050 ns       +0.050 ns       ``full``
   115 MHz power                   73.4 mW         73.4 mW         ``full``
   IR drop, VDD and VSS            0.108%, 0.049%  0.108%, 0.049%  ``full``
   120 MHz setup, slow             +0.314 ns       +0.314 ns       ``eco``
   120 MHz power                   76.6 mW         76.6 mW         ``eco``
   125 MHz setup, slow             not built       +0.158 ns       ``eco_125``
   125 MHz hold, fast              not built       +0.050 ns       ``eco_125``
   125 MHz power                   not built       79.7 mW         ``eco_125``
   125 MHz IR drop, VDD and VSS    not built       0.118%, 0.053%  ``eco_125``
   125 MHz cells changed           not built       2 resized       ``eco_125``
   route log setup, slow           +0.590 ns       +0.683 ns       route stage
   ==============================  ==============  ==============  ==============

The route stage now reads sign-off's setup within 0.001 ns, because the flow
extracts with sign-off's extractor (``extraction``). The flow's typical SPEF
of each of the three layouts is identical, below its header, to the typical
SPEF of sign-off's run on the same layout.

Own checks
----------

::

   scan-sim: PASS
   xcheck: PASS
   xcheck-netlist: PASS
   latency: 144 records, 144 written, worst 9 cycles, best 9 cycles, limit 12
   latency-fault: PASS, the bench failed on the extra stages
   check_floorplan: PASS
   check_eco: added 0, removed 0, resized 0, moved 0          (120 MHz)
   check_eco: added 0, removed 0, resized 2, moved 0          (125 MHz)
   lane registers: 3 of 3 netlists pass
   check_handoff: 0 misses                                    (each of the three)

``check-handoff`` compared each layout's views with its own sign-off run at
0.03 ns. The largest differences were 0.010 ns on the 115 MHz and 120 MHz
views and 0.024 ns on the 125 MHz views (func setup at the fast corner),
with hold at the fast corner 0.021 ns low there:

.. table:: Func slacks of the 125 MHz views and of sign-off, ns

   ========  ============  ===============  ===========  ===============
   corner    setup, views  setup, sign-off  hold, views  hold, sign-off
   ========  ============  ===============  ===========  ===============
   slow      0.158         0.158            0.195        0.196
   typical   1.750         1.732            0.091        0.107
   fast      2.039         2.016            0.029        0.050
   ========  ============  ===============  ===========  ===============

The parasitics are equal, so the difference lies in the views' constraints.
It grows as the period falls (0.009 ns of fast hold at 8.70 ns, 0.021 ns at
8.00 ns), which was seen but not traced. ``make integration-tables`` then
rewrote the latency and port tables of *Zaffre-RDA integration notes* from the
views of the 115 MHz block.

CI
--

``.ci/run`` with an empty ``HOME`` on a clean clone of commit ``71c6012``
(``cccfe41`` with the picture script and run records) printed
``13 passed, 0 failed`` and ended with exit 0 after 236 s, and on commit
``13eebf4``, with the release records, after 222 s.

Not run
-------

* No release run was repeated, and no second clean build was made.
* The 125 MHz revision's layout picture (``eco_125.png``) was drawn from the
  scratch build, whose revision DEF is the same.
* The views hold no power and were not compared endpoint by endpoint.
