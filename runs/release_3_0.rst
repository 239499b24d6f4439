Release 3.0 from a clean checkout
=================================

Release 3.0 adds the four-bank derivative's low-power revision
``zaffre_rda_b4_lp``, with clock gates in place of enable multiplexers and an
outline of its own, beside the three-bank block, its two revisions, the
115 MHz derivative and its 128 MHz grade. It was built from a clone of
commit ``823afab``, which holds the revision's record rows, in an empty
folder with no ``build/``, on this machine with 8 threads, with the locked
limits in place beside the clone::

   git clone <repository> src && cd src
   make signoff THREADS=8
   make release THREADS=8

``make signoff`` ran what it ran for release 2.1 (the block, both ECO
revisions, the derivative and its grade, with their GDS, sign-off, own
checks and views), then the revision's synthesis, layout, GDS, clock
report, whole sign-off, own checks and views. It ended with exit 0 after
199.3 minutes (11,956 s).

Layouts
-------

No RTL changed in this release, and every earlier layout equals release
2.1's. The revision's DEF equals that of its own ``--record`` run
(``route_b4_lp``).

.. table:: Routed DEFs, sha256 prefix

   ======================  ============  ===================================
   layout                  DEF           against
   ======================  ============  ===================================
   115 MHz block           ``7429085a``  release 2.1, equal
   120 MHz revision        ``7429085a``  release 2.1, equal (no change)
   125 MHz revision        ``e310104b``  release 2.1, equal
   four-bank derivative    ``334f0144``  release 2.1, equal
   128 MHz grade           ``0bed9bff``  release 2.1, equal
   low-power revision      ``ab4e83bc``  ``route_b4_lp``, equal
   ======================  ============  ===================================

Verdicts of the whole sign-off runs
-----------------------------------

::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN zaffre_rda_120 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_128: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed at every level. ``record`` compared 19 figures of
``zaffre_rda``, ``zaffre_rda_120``, ``zaffre_rda_b4`` and
``zaffre_rda_b4_lp`` and 20 of ``zaffre_rda_125`` and ``zaffre_rda_b4_128``
with ``runs/signoff.csv`` and passed for each, and every level's goals
passed. The revision's summary ends::

   PASS  lvs          12 of 12 items passed, 577 s
   PASS  drc          3 of 3 items passed, 1651 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaffre_rda_b4_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The 120 MHz revision stops on the two ``tool:`` rows of ``signoff/pending``,
as in releases 1.1 to 2.1. Both were tried again in this run, and sign-off
1.6d gave the same two errors::

   OPEN  frozen       0 of 1 items passed, 200 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           error eco_changed_share: this run measured no figure cells_added; ... [open: tool: ...]

The project's own checks
------------------------

.. table:: Own checks in the clean run

   ==============================  ==========================  ==========================  ==========================
   check                           three banks                 four banks                  low-power revision
   ==============================  ==========================  ==========================  ==========================
   ``check-floorplan``             PASS                        PASS                        PASS
   own equivalence proof of the    not part of                 not part of                 EQUIVALENT, exit 0, on
   synthesized and placed          ``make signoff``            ``make signoff``            both, with gates read as
   netlists                                                                                enables
   lane registers, synthesized     not part of                 PASS                        PASS
   and placed netlists             ``make signoff``
   lane registers, routed          PASS on the block and       PASS on the derivative      PASS
                                   both revisions              and the grade
   ``scan-sim``                    PASS                        PASS                        PASS
   ``xcheck``, ``xcheck-netlist``  PASS                        PASS                        PASS
   gate check and its two          n/a                         n/a                         PASS; both planted
   planted faults                                                                          faults failed the check
   testbench (``bench-b4``)        in sign-off's ``bench``     12 of 12 runs passed        in sign-off's ``bench``
   ``latency``,                    PASS, 9 cycles; fault       PASS, 9 cycles; fault       PASS, 9 cycles; fault
   ``latency-fault``               caught                      caught                      caught
   ``eco-check``                   PASS, 0 and 2 instances     PASS on the grade, 14       n/a (no ECO)
                                   changed                     instances changed (0.03%)
   ``check-handoff``               0 misses on all three       0 misses on the derivative  0 misses
                                   layouts                     and the grade
   ==============================  ==========================  ==========================  ==========================

Release bars
------------

``make release`` ran the release bars of all six levels and the SRAM-read
ceiling of the derivative, and ended with exit 2 after 70.7 minutes, because
the release bars allow no open item and the 120 MHz revision keeps its two
``tool:`` rows::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL zaffre_rda_120 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_128: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The block, the 125 MHz revision, the four-bank derivative, its 128 MHz grade
and its low-power revision are therefore signed off at the release bars,
and the 120 MHz revision is not, as in release 2.1. ``lock`` and ``record``
passed at every level. The release runs left out the kit's extra DRC rules,
as sign-off does for a release of over 10,000 cells, and noted so::

   PASS  drc          3 of 3 items passed, 739 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells

``make ceiling-b4`` printed the SRAM-read ceiling of the derivative from its
routed database, with the figures that the specification gives (*128 MHz
grade of the four-bank derivative*)::

   bank         gen_bank[0].u_mem_lo.u_macro  core_clk  1.540 + 6.941 + 0.371 + 0.424 + 0.261 - 1.749 - 0.071 = 7.717, slack +0.983 at 8.70
   pool         u_pool_mem_lo.u_macro         core_clk  1.582 + 6.936 + 0.172 + 0.339 + 0.261 - 1.778 - 0.034 = 7.478, slack +1.222 at 8.70
   core_clk      281 of  314 reads  6.919 to 7.327

Figures
-------

.. table:: The low-power revision beside the derivative, from the clean run at 8.70 ns

   ==============================  ====================  ====================
   figure                          derivative            low-power revision
   ==============================  ====================  ====================
   setup, slow corner              +0.879 ns             +0.439 ns
   hold, fast corner               +0.065 ns             +0.040 ns
   shift setup, slow corner        +6.673 ns             +6.509 ns
   fast setup                      +2.228 ns             +2.283 ns
   power at the workload           83.60 mW              48.73 mW
   internal, switching, leakage    69.76, 13.82, 0.016   40.41, 8.30, 0.015
   clock group                     18.23 mW              10.37 mW
   sequential group                43.04 mW              17.49 mW
   combinational group             4.47 mW               3.01 mW
   macro group                     17.86 mW              17.86 mW
   synthesized cells, logic        41,939, 39,038        27,942, 26,591
   register bits behind a gate     1,280 of 9,709        7,674 of 9,709
   placed cells                    53,604                40,795
   die                             4.837 mm2             4.607 mm2
   IR drop, worst rail             0.072% (VSS)          0.059% (VSS)
   wire length                     4.02 m                3.62 m
   clock skew (sign-off)           0.115 ns              0.378 ns
   ==============================  ====================  ====================

The revision meets its power goal of at most 75 mW with 26 mW to spare and
its die goal of at most 4.80 mm2. Its setup slack is lower than the
derivative's because its power recovery spends the slack above 0.37 ns on
smaller cells (*Floorplan of the low-power revision*), and its skew is wider because
of the trees below its 290 gates.

Not run
-------

* The kit's extra DRC rules in the release runs.
* No 120 or 125 MHz revision and no 128 MHz grade of the low-power
  revision, and no low-power revision of the three-bank block.
* The protocol models run outside CI and this build. Their last run is in
  *Protocol models*.
* The antenna deck with the stricter diode rule of the tool notes was not
  run on the revision's GDS.
