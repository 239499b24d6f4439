Release 2.0 from a clean checkout
=================================

Release 2.0 adds the four-bank derivative ``zaffre_rda_b4`` beside the
three-bank block and its two revisions. It was built from a clone of commit
``8c5af3c`` in an empty folder with no ``build/``, on this machine with 8
threads::

   git clone <repository> rel20 && cd rel20
   make signoff THREADS=8
   git pull --ff-only            # to bffc3b9, the derivative's record rows
   make signoff-b4 THREADS=8
   make release THREADS=8

``make signoff`` ran synthesis, the layout to GDS, the clock report and the
whole sign-off of ``zaffre_rda``, the project's own checks, both ECO
revisions with their GDS, ``eco-check`` and the lane-register check, the
whole sign-off of ``zaffre_rda_120`` and ``zaffre_rda_125``, the hand-off
views of all three layouts with ``check-handoff``, and then the derivative's
synthesis, layout, GDS and clock report. It stopped after 114.8 minutes on
the derivative's sign-off, which failed only ``record``::

   error run: runs/signoff.csv has no row for zaffre_rda_b4: run once with --record, and commit it
   SIGNOFF FAIL zaffre_rda_b4 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The derivative's rows had been written by a ``--record`` run of the same
layout in a scratch build (DEF ``334f0144``, ``route_b4``) but were not yet
committed. They were committed as ``bffc3b9``, which changes nothing else,
the clone was moved to it, and ``make signoff-b4`` ran the derivative's part
of ``make signoff`` again. Its layout was up to date, so it ran the
sign-off, the derivative's own checks and its views, and ended with exit 0
after 30.7 minutes.

The clone's parent folder held no copy of the locked limits when ``make
signoff`` began, so sign-off marked ``lock`` not applicable in the runs of
``zaffre_rda``, ``zaffre_rda_120`` and ``zaffre_rda_125`` there. The copy
was in place for ``make signoff-b4`` and ``make release``, whose runs passed
``lock`` at every level.

Layouts
-------

The RTL change of this release (``26171fe``) only lets the derivative's
design file set the bank count, and the three-bank layouts equal those of
release 1.2.

.. table:: Routed DEFs, sha256 prefix

   ======================  ============  ===================================
   layout                  DEF           against
   ======================  ============  ===================================
   115 MHz block           ``7429085a``  release 1.2, equal
   120 MHz revision        ``7429085a``  release 1.2, equal (no change)
   125 MHz revision        ``e310104b``  release 1.2, equal
   four-bank derivative    ``334f0144``  ``route_b4``, equal
   ======================  ============  ===================================

Verdicts of the whole sign-off runs
-----------------------------------

::

   SIGNOFF PASS zaffre_rda: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN zaffre_rda_120 (not signed off): 28 passed; open: frozen, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` compared 19 figures of ``zaffre_rda`` and ``zaffre_rda_120``, 20
of ``zaffre_rda_125`` and 19 of ``zaffre_rda_b4`` with ``runs/signoff.csv``
and passed for each. The die-area goal passed at every level, and the
derivative's goals (cells at most 62,000, die at most 4,900,000 um2) passed::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The 120 MHz revision stops on the two ``tool:`` rows of ``signoff/pending``,
as in releases 1.1 and 1.2::

   OPEN  frozen       0 of 1 items passed, 84 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           error eco_changed_share: this run measured no figure cells_added; ... [open: tool: ...]

The project's own checks
------------------------

.. table:: Own checks in the clean run

   ==============================  ===============================  ===============================
   check                           three banks                      four banks
   ==============================  ===============================  ===============================
   ``check-floorplan``             PASS                             PASS
   lane registers, synthesized     not part of ``make signoff``     PASS
   and placed netlists             (CI runs it)
   lane registers, routed          PASS on the block and both       PASS
                                   revisions
   ``scan-sim``                    PASS                             PASS
   ``xcheck``, ``xcheck-netlist``  PASS                             PASS
   testbench (``bench-b4``)        in sign-off's ``bench``          12 of 12 runs passed
   ``latency``, ``latency-fault``  PASS, 9 cycles; fault caught     PASS, 9 cycles; fault caught
   ``eco-check``                   PASS, 0 and 2 instances changed  no ECO
   ``check-handoff``               0 misses on all three layouts,   0 misses, within 0.001 ns
                                   within 0.001 ns
   ==============================  ===============================  ===============================

Release bars
------------

``make release`` ran the release bars of all four levels and ended with exit
2 after 33.9 minutes, because the release bars allow no open item and the
120 MHz revision keeps its two ``tool:`` rows::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL zaffre_rda_120 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block, the 125 MHz revision and the four-bank derivative are therefore
signed off at the release bars, and the 120 MHz revision is not, as in
release 1.2. ``lock`` and ``record`` passed at every level. The release runs
left out the kit's extra DRC rules, as sign-off does for a release of over
10,000 cells, and noted so::

   PASS  drc          3 of 3 items passed, 507 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Figures
-------

.. table:: The derivative beside the three-bank block, from the clean run

   ==============================  ====================  ====================
   figure                          three banks           four banks
   ==============================  ====================  ====================
   SRAM macros                     11                    13
   synthesized cells (sign-off)    35,283                41,939
   die                             4.035 mm2             4.837 mm2
   setup, slow corner              +0.684 ns             +0.879 ns
   hold, fast corner               +0.050 ns             +0.065 ns
   shift setup, slow corner        +6.271 ns             +6.673 ns
   fast setup                      +2.261 ns             +2.228 ns
   power at the workload           73.4 mW               83.6 mW
   wire length                     3.13 m                4.02 m
   random run, accepted            0.180 a cycle         0.217 a cycle
   ==============================  ====================  ====================

Not run
-------

* ``lock`` in the three-bank sign-off runs of ``make signoff`` (see above);
  it passed for every level in ``make release``.
* The kit's extra DRC rules in the release runs.
* No timing ECO and no 120 or 125 MHz revision of the derivative.
* The protocol models run outside CI and this build. Their last run is in
  *Protocol models*.
