Whole sign-off of the routed 115 MHz block
==========================================

``make signoff`` was run from an empty ``build/`` on the tree of commit
``e877641`` (three banks, 8.70 ns, eight threads). It rebuilt synthesis,
the layout and the GDS, ran the whole sign-off into ``build/signoff/full``
and then the project's own checks. The sign-off gave SIGNOFF PASS, with
``record`` comparing every main figure against ``runs/signoff.csv``. Every
figure equalled the recorded one, so the layout rebuilt exactly from the
committed files. The own checks (scan shift simulation, four-state checks
on the RTL and the netlist, write latency and its fault, floorplan check)
all passed.

Excerpt of the printed summary::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  bench        16 of 16 items passed, 32 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  coverage     3 of 3 items passed, 46 s
   PASS  grid         7 of 7 items passed, 48 s
   PASS  antenna      1 of 1 items passed, 53 s
   PASS  crossings    4 of 4 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 93 s
   PASS  electrical   19 of 19 items passed, 94 s
   PASS  slack        30 of 30 items passed, 96 s
   PASS  corners      12 of 12 items passed, 96 s
   PASS  macros       15 of 15 items passed, 129 s
   PASS  gatesim      24 of 24 items passed, 135 s
   PASS  constrained  19 of 19 items passed, 168 s
   PASS  clocks       16 of 16 items passed, 168 s
   PASS  exceptions   3 of 3 items passed, 168 s
   PASS  sdc          21 of 21 items passed, 168 s
   PASS  rtl          6 of 6 items passed, 172 s
   PASS  power        4 of 4 items passed, 215 s
   PASS  ir           2 of 2 items passed, 287 s
   PASS  mutants      2 of 2 items passed, 296 s
   PASS  routing      6 of 6 items passed, 342 s
   PASS  lvs          12 of 12 items passed, 478 s
   PASS  drc          3 of 3 items passed, 1308 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults

The notes that the run printed, and what they leave out:

* ``equiv`` and ``rtl`` compare with ``scan_en`` at 0 and do not compare
  the nine scan outputs. The chains are tested by ``make scan-sim``.
* ``crossings`` does not look inside the report FIFO macro, does not search
  shift mode, and judges structure only. Gray coding and the handshake are
  left to the testbench (``rpt_reset`` and the random runs).
* ``lvs`` and ``drc`` treat the kit's SRAMs as black boxes, and ``drc``
  did not check density, which belongs to the chip's fill.
* ``ir`` feeds the grid at every TopMetal1 pin, since the chip's bumps are
  not known yet.
* ``power`` takes its activity from a run without cell delays, so glitch
  power is left out.
* ``mutants``: 15 mutants were set aside by the check's own rule, and the
  three survivors are discussed in ``mutants.rst``.

.. table:: Main figures

   =========================  ====================
   figure                     value
   =========================  ====================
   setup slack, slow, func    +0.841 ns
   hold slack, fast           +0.061 ns
   clock skew                 0.132 ns
   power, workload            74.4 mW
   static IR drop             0.07%
   synthesized cells          35,262
   logic cells                32,621
   registers                  8,250
   die                        1,590.72 x 2,536.38 um (4.035 mm2)
   core                       1,570.56 x 2,513.70 um (3.948 mm2)
   wire length                3,186,081 um
   DRC time                   1,308 s
   =========================  ====================

The same ``make signoff``, run again from an empty ``build/`` on the tree of
commit ``9d64ad9``, gave the same SIGNOFF PASS with every figure equal, and
went on to the 120 MHz revision (``eco_120.rst``). ``make release`` on that
build gave SIGNOFF PASS for both configurations (``build/signoff/release``
and ``release_eco``), with DRC in 449 s since a release of over 10,000 cells
leaves out the kit's extra rules.

History
-------

The first whole run, on the first routed layout, failed ``parasitics`` (901
nets of the scan-enable tree shared their buffers' names, which the
extraction could not tell apart) and ``crossings`` (the report FIFO's
crossings were not listed). Both were mended. The kit's DRC deck had also
reported 1,036 M2.b and 4 NW.b1 markers where two bank macros touched,
which the check does not count inside black boxes, so stacked bank pairs
now stand a row apart and the deck reports none. The second whole run, on
the layout of commit ``efac00b``, passed every check but ``record``, which
had no row to compare with. That run wrote ``runs/signoff.csv`` with
``--record``. The run above is the first to compare against it.
