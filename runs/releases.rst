Release history
===============

This history holds every release of Zaffre-RDA, newest first, with the clean
build that made it and its changes from the release before, then the RTL
freeze and two notes on the figures of the targets tables.

Release 4.0
-----------

Release 4.0 is commit ``fa4f7ac``. It adds the metal-only revision
``zaffre_rda_metal``, which sets bit 0 of a report word for an entry held in
the overflow pool with two spare cells of the 115 MHz block and changes
Metal2 to Metal5 and Via1 to Via4 alone (*Metal-only revision with the
pooled bit*). The low-power revision's power script now prints its closures
table, with the earlier columns marked as typed. Every released layout is
unchanged, and the clean build is in *Release 4.0 from a clean checkout*.

Release 3.1
-----------

Release 3.1 is commit ``4aacf33``. It changes only the low-power revision's
layout (gate groups halved by reach, a clock tree of drive 4 and up, no power
recovery), and its clean build and release bars are in *Release 3.1 from a
clean checkout*.

Release 3.0
-----------

Release 3.0 is commit ``823afab``, and the commits after it change only
documents and run records, which the build does not run. ``make signoff`` on
a clean clone, with an empty ``build/``, built the three-bank block, both
ECO revisions, the four-bank derivative, its 128 MHz grade and the
derivative's low-power revision in 199.3 minutes and ended with exit 0. It
gave SIGNOFF PASS for ``zaffre_rda``, ``zaffre_rda_125``, ``zaffre_rda_b4``,
``zaffre_rda_b4_128`` and ``zaffre_rda_b4_lp``, each with ``lock`` passed
and every main figure equal to its row in ``signoff.csv``, and
``zaffre_rda_120`` ended SIGNOFF OPEN on its two ``tool:`` rows, which were
tried again and gave the same errors. The project's own checks on every
level, ``eco-check`` on the three ECO layouts and ``check-handoff`` on all
six layouts passed, and the DEFs of the block, its revisions, the derivative
and its grade equal release 2.1's. ``make release`` gave SIGNOFF PASS at the
release bars for the same five levels, failed for ``zaffre_rda_120`` on the
same two rows, and printed the derivative's SRAM-read ceiling, so the
120 MHz revision is not signed off (``release_3_0.rst``).

Release 3.0 changes from release 2.1:

* The derivative's low-power revision ``zaffre_rda_b4_lp``, with clock gates
  inferred at synthesis in place of enable multiplexers, joined into gates of
  up to 32 bits and dealt out to its registers by place, on its own outline
  of 4.607 mm2. It takes 48.7 mW at the workload against the derivative's
  83.6 mW, with its configuration, limits, design file, make targets, GDS,
  checks, views, integration tables (``../doc/integration.rst``, *The
  derivative's low-power revision*), floorplan record
  (``floorplan_b4_lp.rst``) and power record (``power_b4_lp.rst``).
  The specification gives its gating table and derivations, and the design
  review its findings and fixes (``../doc/design_review.rst``).
* Synthesis infers clock gates when ``CLOCK_GATING`` is set, and the
  equivalence proofs read such gates as enables. Frozen outlines are keyed
  by level. A check holds every gate's test enable to ``scan_en``, keeps the
  exempt registers off the gates and bounds a gate to 32 bits, with two
  planted faults.
* Power is recovered once after the setup repair on global routes, on the
  low-power revision alone.
* The SRAM-read ceiling of the derivative is made by ``make ceiling-b4``,
  which ``make release`` runs, and the specification names its run.
* CI runs the revision's synthesis, placement, floorplan and gate checks
  and early constraint check, 25 steps in 9.9 minutes (``README.rst``,
  *CI*).
* No RTL, testbench, constraint or earlier limit changed.

Release 2.1
-----------

Release 2.1 is commit ``5daeb50``, and the commits after it change only
documents, run records and the integration-table generator, which the build
does not run. ``make signoff`` on a clean clone, with an empty
``build/``, built the three-bank block, both ECO revisions, the four-bank
derivative and its 128 MHz grade in 151.0 minutes and ended with exit 0. It
gave SIGNOFF PASS for ``zaffre_rda``, ``zaffre_rda_125``, ``zaffre_rda_b4``
and ``zaffre_rda_b4_128``, each with ``lock`` passed and every main figure
equal to its row in ``signoff.csv``, and ``zaffre_rda_120`` ended
SIGNOFF OPEN on its two ``tool:`` rows, as release 2.0 left it. The project's
own checks at both bank counts, ``eco-check`` on the three ECO layouts and
``check-handoff`` on all five layouts passed, and the DEFs of the block, its
revisions and the derivative equal release 2.0's. ``make release`` gave
SIGNOFF PASS at the release bars for the same four levels and failed for
``zaffre_rda_120`` on the same two rows, so the 120 MHz revision is not
signed off
(``release_2_1.rst``).

Release 2.1 changes from release 2.0:

* The derivative's 128 MHz grade ``zaffre_rda_b4_128``, by one ECO round
  that resized 14 cells, with its sign-off configuration, GDS, checks,
  views, integration tables (``../doc/integration.rst``, *The derivative's
  128 MHz grade*) and record (``eco_b4_128.rst``). The specification
  derives the grade's ceiling from the SRAM read (*128 MHz grade of the
  four-bank derivative*).
* The ECO round's class report separates the SRAM reads of the banks, of
  the pool and free list and of the report FIFO, adds the bank-to-pool and
  SRAM-input classes, and covers both modes. The 125 MHz round still gives
  its DEF ``e310104b``.
* CI runs the derivative's synthesis, placement, early constraint check and
  function groups, 19 steps in 8.2 minutes (``README.rst``, *CI*).
* The loaded four-bank message model has one pool credit a bank and runs in
  80 s of its 300 s limit (``../doc/models.rst``).
* No RTL, testbench, constraint or limit changed.

Release 2.0
-----------

Release 2.0 is commit ``bffc3b9``, and the commits after it change only
documents, run records and the protocol models, which the build does not
run. ``make signoff`` on a clean clone, with
an empty ``build/``, built the three-bank block, both ECO revisions and the
four-bank derivative. It gave SIGNOFF PASS for ``zaffre_rda``,
``zaffre_rda_125`` and ``zaffre_rda_b4``, each with every main figure equal
to its row in ``signoff.csv`` and its die-area goal met, and
``zaffre_rda_120`` ended SIGNOFF OPEN on the two ``tool:`` rows of release
1.2. The derivative's sign-off first failed on ``record`` alone, because its
rows were not yet committed. They were committed, and ``make signoff-b4``
ran its part again in the same build. The project's own checks at both bank
counts, ``eco-check`` and ``check-handoff`` on all four layouts passed, and
the three-bank DEFs equal release 1.2's. ``make release`` gave SIGNOFF PASS
at the release bars for ``zaffre_rda``, ``zaffre_rda_125`` and
``zaffre_rda_b4`` and failed for ``zaffre_rda_120`` on the same two rows, so
the 120 MHz revision is not signed off
(``release_2_0.rst``).

Release 2.0 changes from release 1.2:

* The four-bank derivative ``zaffre_rda_b4``, with the specification's 13
  SRAM macros, its own limits, design file and sign-off configuration, its
  own floorplan and spare cells (``floorplan_b4.rst``), its layout and
  sign-off (``route_b4.rst``), views and integration notes
  (``../doc/integration.rst``, *The four-bank derivative*).
* The top level takes its bank count from a define (``26171fe``), which
  leaves the three-bank netlist as it was.
* The testbench, the reference model and the write-latency check take the
  bank count, and new runs cover what depends on it. The random run reports
  its sustained acceptance, 0.180 detections a cycle at three banks and
  0.217 at four. At three banks the twelve runs, coverage and the mutant
  counts are those of release 1.2 (``mutants.rst``).
* The message model is also checked at three and four banks, and in a
  loaded copy in which every bank reaches the pool (``../doc/models.rst``).
* The hand-off constraints are written for each mode at each corner in a
  session of their own, and the views are timed in OpenROAD. They now read
  the same worst slacks as sign-off to 0.1 ps, and ``check-handoff`` allows
  0.001 ns (``handoff_residue.rst``).

Release 1.2
-----------

Release 1.2 is commit ``cccfe41``, and the commits after it change only
documents, run records, the picture script and a comment of the hand-off
check. ``make signoff`` on a clean
clone of it, with an empty ``build/``, built the 115 MHz block and both ECO
revisions and gave SIGNOFF PASS for ``zaffre_rda`` and ``zaffre_rda_125``,
with every main figure equal to its row in ``signoff.csv`` and the
die-area goal met. The project's own checks, the lane-register check on all
three routed layouts, ``eco-check`` and ``check-handoff`` of both revisions
passed. ``zaffre_rda_120`` ended SIGNOFF OPEN on the same two ``tool:`` rows
as release 1.1. ``make release`` gave SIGNOFF PASS at the release bars for
``zaffre_rda`` and ``zaffre_rda_125`` and failed for ``zaffre_rda_120`` on
those two rows, so the 120 MHz revision is not signed off
(``release_1_2.rst``).

Release 1.2 changes from release 1.1:

* A 125 MHz revision (8.00 ns) by timing ECO on the frozen release 1.1
  layout, with its own sign-off configuration, ``../signoff/zaffre_rda_125.toml``.
  The round read the start paths by class and found one endpoint failing by
  0.017 ns and one more inside the margin, both on the report multiplexer's
  write data. The failing one waited on an ``and4_1`` driving a 158 fF net.
  The round resized two cells
  (``eco_125.rst``). Sign-off's frozen check compares the two edits, and
  the revision has its own views.
* The flow extracts the routed layout with sign-off's extractor. The router's
  own extraction carried 2.9% more wire capacitance and read setup about
  0.1 ns low. The route log and the ECO rounds now read sign-off's worst
  slacks within 0.005 ns and the hand-off views within 0.024 ns, and
  ``check-handoff`` allows 0.03 ns either way (``extraction.rst``).
* The ECO round reports setup and hold in both modes and groups the paths
  near its margin by class, and lists the cells it changed.
* The clock-latency and port-budget tables of ``../doc/integration.rst`` are
  generated from the hand-off views by ``make integration-tables``.

The 115 MHz layout and the 120 MHz revision are those of release 1.1.

Release 1.1
-----------

Release 1.1 is commit ``1b5a4a8``. ``make signoff`` on a clean clone of it,
with an empty ``build/``, gave SIGNOFF PASS for ``zaffre_rda`` with every
main figure equal to its row in ``signoff.csv`` and the die-area goal
met, and the project's own checks, the lane-register check on both
revisions' routed layouts and ``check-handoff`` passed. ``zaffre_rda_120``
ended SIGNOFF OPEN: every check that sign-off ran passed, and the two items
that stay open are listed in ``../signoff/pending`` with reasons that begin
``tool:`` (see below). ``make release`` gave SIGNOFF PASS at the release
bars for ``zaffre_rda`` and failed for ``zaffre_rda_120`` on those two
items, so the 120 MHz revision of release 1.1 is not signed off
(``release_1_1.rst``).

Release 1.1 changes from release 1.0:

* Both directions of the detection lanes are registered at the pins. Every
  ``det*_valid`` and ``det*_data`` bit goes straight into a flop and each
  ready comes straight from a flop, the handshake is decided a cycle after
  the pin edge, the ready keeps one credit in reserve, and a flush closes
  both lanes an edge later (``../doc/spec.rst``, *Lane handshake* and *Flush*).
  The write latency stays 9 cycles, because the record already went into a
  pin register on its handshake edge and only the decision moved into the
  next cycle. ``make lane-registers`` checks the rule on the netlists.
* 19 groups of spare cells for metal-only changes (``../doc/integration.rst``,
  *Spare cells*).
* The hand-off views come with an extraction for each corner, and
  ``check-handoff`` holds their timing to sign-off's within 0.05 ns
  (``handoff_corners``).
* Synthesis reads the cell Liberty that layout and sign-off read, design
  repair keeps 20% of the slew and load limits in hand, setup is repaired
  once more on the global routes, and the flow's extraction takes the via
  resistances of the technology LEF (``repair_extraction``). The route log
  now gives sign-off's hold within 0.01 ns. Its worst setup reads 0.094 ns
  below sign-off's, because its extraction carries about 3% more wire
  capacitance, which adds up on that path of 25 stages.
* The outline, macro placement, pins and clock roots are those of release
  1.0, now frozen in the floorplan settings.

The netlists, GDS and views are built from the committed files and are not
committed.

Release 1.0
-----------

Release 1.0 is commit ``4291f1f`` (no tag is kept in the repository).
``make signoff`` on a clean clone of it, with an empty ``build/``, gave
SIGNOFF PASS for ``zaffre_rda`` and ``zaffre_rda_120``, and ``make release``
gave SIGNOFF PASS at the release bars for both (``release_1_0.rst``).
It missed one requirement of the interface, as its README stated: each
lane's ``det_valid`` and the record-kind bits ``det*_data[95:94]`` reached
the handshake, the credit counter, the flush hold, the idle flag and the
ready registers before any register. Release 1.1 mends this.

RTL freeze
----------

The RTL was first frozen at commit ``9f37a5b`` with ``BANK_COUNT`` = 3,
35,262 synthesized cells (32,621 logic cells and 8,250 registers), 11 SRAM
macros, a die of 1,590.72 x 2,536.38 um (4.035 mm2) and a core of
1,570.56 x 2,513.70 um (3.948 mm2), as measured by the sign-off run
``signoff_full``. It was frozen again at commit ``be6f339`` for release 1.1,
with 35,283 synthesized cells and the same registers, macros, outline, macro
placement and pins (``release_1_1``). The repairs of the flush summary and the
report credits changed it from commit ``fe7de74`` to ``89904a1``, the last
commit that changes ``../rtl/``, with the same macros, outline, macro
placement and pins (*Flush summary and report credits repaired, every level
laid out again*).

An RTL change after freeze needs a reason from a report, a review finding or
a failing test, and is listed below with that reason. The 120 MHz and
125 MHz revisions change no RTL. Each is an ECO on the routed database,
whose script is ``../eco/eco_round.tcl``.

.. table:: RTL changes after freeze

   ===========  ======================================  ======================================
   commit       change                                  reason
   ===========  ======================================  ======================================
   ``26171fe``  The top level takes ``BANK_COUNT``      The four-bank derivative needs four
                from the define                         banks at the top, and its design file
                ``ZAFFRE_RDA_BANK_COUNT``, which is 3   can pass defines to synthesis, the
                when absent.                            testbench and sign-off but not
                                                        parameters. The three-bank netlist is
                                                        unchanged, and the release 2.0 build
                                                        gives release 1.2's DEFs.
   ``be6f339``  Each lane registers ``det_valid`` and   Release 1.0 missed the requirement
                all data bits straight at the pins,     that the lanes be registered at the
                keeps a copy of the ready that the      pins in both directions: ``det_valid``
                sender saw, and decides the handshake   and the kind bits ``det*_data[95:94]``
                a cycle later. The ready keeps one      reached the credit counter, the flush
                credit in reserve, a flush closes both  hold, the idle flag and the ready
                lanes an edge later, and the flush      registers before any register, so the
                hold register goes.                     integrator could not budget them
                                                        (release 1.0's README, open items).
   ``fe7de74``  The summary is taken on the edge at     A core reset lost the summary of a
                which the FIFO takes it from the        flush whose lanes had reopened while
                multiplexer's output register. A bank   the word waited for a full FIFO, and a
                spends a returning report credit at     bank whose every record confirmed an
                once and has 6 report credits, and its  entry took four records in seven
                report queue 6 entries.                 cycles (``core_reset`` and
                                                        ``hot_bucket`` fail on the earlier
                                                        RTL).
   ``fa6df09``  Report queue pointers are as wide as    Sign-off's RTL comparison found the
                their queue needs.                      248 bits of the pool's queue different
                                                        from the synthesized netlist.
   ``6142586``  Each report queue has a registered      The multiplexer's path from a count
                fill flag.                              through the arbiter was the
                                                        derivative's worst at 7.81 ns.
   ``89904a1``  A queue's read past its last entry      Equivalence of the netlists to the RTL
                takes entry 0.                          ended inconclusive on the report word.
   ===========  ======================================  ======================================

Clock report figures
--------------------

Clock arrivals in the clock report come from the flow's extraction at the
corner's capacitance, which since release 1.2 is sign-off's own. They read up
to 0.016 ns earlier than release 1.1's figures for the same layout, which
came from the router's extraction.

Random run at three and four banks
----------------------------------

The fourth bank raises the random run's sustained acceptance from 0.180 to
0.217 detections a cycle (+21%), because colliding traffic spreads over one
more merge loop and one more set of crossbar credits. The workload and
hot-bucket figures are the targets themselves at both counts. The random run
accepts what its lanes offer, with gaps on 20% of the lane cycles, the
report stream held on 20% of its cycles and flushes between rounds, so its
figure compares bank counts and is no throughput target.
