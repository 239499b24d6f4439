Release 2.1 from a clean checkout
=================================

Release 2.1 adds the four-bank derivative's 128 MHz grade
``zaffre_rda_b4_128`` beside the three-bank block, its two revisions and the
115 MHz derivative. It was built from a clone of commit ``5daeb50``, which
holds the grade's record rows, in an empty folder with no ``build/``, on
this machine with 8 threads, with the locked limits in place beside the
clone::

   git clone <repository> rel21 && cd rel21
   make signoff THREADS=8
   make release THREADS=8

``make signoff`` ran synthesis, the layout to GDS, the clock report and the
whole sign-off of ``zaffre_rda``, the project's own checks, both ECO
revisions with their GDS, ``eco-check`` and the lane-register check, the
whole sign-off of ``zaffre_rda_120`` and ``zaffre_rda_125``, the hand-off
views of all three layouts with ``check-handoff``, then the derivative's
synthesis, layout, GDS, clock report, whole sign-off, own checks and views,
and last the grade's ECO round, GDS, ``eco-check``, lane-register check,
whole sign-off and views. It ended with exit 0 after 151.0 minutes.

Layouts
-------

No RTL changed in this release, and every earlier layout equals release
2.0's. The grade's DEF equals that of the grade's own ``--record`` run
(``eco_b4_128``).

.. table:: Routed DEFs, sha256 prefix

   ======================  ============  ===================================
   layout                  DEF           against
   ======================  ============  ===================================
   115 MHz block           ``7429085a``  release 2.0, equal
   120 MHz revision        ``7429085a``  release 2.0, equal (no change)
   125 MHz revision        ``e310104b``  release 2.0, equal
   four-bank derivative    ``334f0144``  release 2.0, equal
   128 MHz grade           ``0bed9bff``  ``eco_b4_128``, equal
   ======================  ============  ===================================

Verdicts of the whole sign-off runs
-----------------------------------

::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN zaffre_rda_120 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_128: 31 passed; not applicable: rebuilt, levels, faults

``lock`` passed at every level. ``record`` compared 19 figures of
``zaffre_rda``, ``zaffre_rda_120`` and ``zaffre_rda_b4`` and 20 of
``zaffre_rda_125`` and ``zaffre_rda_b4_128`` with ``runs/signoff.csv`` and
passed for each, and every level's goals passed::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS zaffre_rda_b4_128: 31 passed; not applicable: rebuilt, levels, faults

The 120 MHz revision stops on the two ``tool:`` rows of ``signoff/pending``,
as in releases 1.1 to 2.0. Sign-off 1.6d gave the same two errors again::

   OPEN  frozen       0 of 1 items passed, 200 s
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
   lane registers, routed          PASS on the block and both       PASS on the derivative and the
                                   revisions                        grade
   ``scan-sim``                    PASS                             PASS
   ``xcheck``, ``xcheck-netlist``  PASS                             PASS
   testbench (``bench-b4``)        in sign-off's ``bench``          12 of 12 runs passed
   ``latency``, ``latency-fault``  PASS, 9 cycles; fault caught     PASS, 9 cycles; fault caught
   ``eco-check``                   PASS, 0 and 2 instances changed  PASS on the grade, 14 instances
                                                                    changed (0.03%)
   ``check-handoff``               0 misses on all three layouts,   0 misses on the derivative and
                                   within 0.001 ns                  the grade, within 0.001 ns
   ==============================  ===============================  ===============================

Release bars
------------

``make release`` ran the release bars of all five levels and ended with exit
2 after 48.6 minutes, because the release bars allow no open item and the
120 MHz revision keeps its two ``tool:`` rows::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL zaffre_rda_120 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_128: 31 passed; not applicable: rebuilt, levels, faults

The block, the 125 MHz revision, the four-bank derivative and its 128 MHz
grade are therefore signed off at the release bars, and the 120 MHz revision
is not, as in release 2.0. ``lock`` and ``record`` passed at every level. The
release runs left out the kit's extra DRC rules, as sign-off does for a
release of over 10,000 cells, and noted so::

   PASS  drc          3 of 3 items passed, 618 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

Figures
-------

.. table:: The 128 MHz grade beside the 115 MHz derivative, from the clean run

   ==============================  ====================  ====================
   figure                          115 MHz derivative    128 MHz grade
   ==============================  ====================  ====================
   period                          8.70 ns               7.81 ns
   setup, slow corner              +0.879 ns             +0.153 ns
   hold, fast corner               +0.065 ns             +0.065 ns
   shift setup, slow corner        +6.673 ns             +6.673 ns
   fast setup                      +2.228 ns             +1.916 ns
   cells changed by ECO            n/a                   14 resized (0.03%)
   power at the workload           83.6 mW               92.9 mW
   IR drop, worst rail             0.072% (VSS)          0.080% (VSS)
   wire length                     4.02 m                4.02 m
   throughput at two a cycle       230 million a second  256 million a second
   ==============================  ====================  ====================

Not run
-------

* The kit's extra DRC rules in the release runs.
* No 120 or 125 MHz revision of the derivative, and no 128 MHz grade of the
  three-bank block.
* The protocol models run outside CI and this build. Their last run is in
  *Protocol models*.
