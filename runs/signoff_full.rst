Whole sign-off of the routed 115 MHz block
==========================================

The whole sign-off ran on the routed layout of commit ``efac00b`` (three
banks, 8.70 ns), with the recording of its main figures into
``runs/signoff.csv``. Every check passed but ``record``, which failed
only because the file had no row before this run; the run wrote the row.
A run that compares against the committed row has not been made yet, so the
block has not yet been seen to give SIGNOFF PASS in one run.

Excerpt of the printed summary::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  bench        16 of 16 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 20 s
   PASS  placement    3 of 3 items passed, 26 s
   PASS  antenna      1 of 1 items passed, 55 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  crossings    4 of 4 items passed, 71 s
   PASS  equiv        6 of 6 items passed, 77 s
   PASS  parasitics   3 of 3 items passed, 97 s
   PASS  electrical   19 of 19 items passed, 98 s
   PASS  corners      12 of 12 items passed, 99 s
   PASS  slack        30 of 30 items passed, 100 s
   PASS  macros       15 of 15 items passed, 128 s
   PASS  gatesim      24 of 24 items passed, 159 s
   PASS  constrained  19 of 19 items passed, 185 s
   PASS  clocks       16 of 16 items passed, 185 s
   PASS  exceptions   3 of 3 items passed, 185 s
   PASS  rtl          6 of 6 items passed, 185 s
   PASS  sdc          21 of 21 items passed, 186 s
   PASS  power        4 of 4 items passed, 194 s
   PASS  mutants      2 of 2 items passed, 270 s
   PASS  ir           2 of 2 items passed, 272 s
   PASS  routing      6 of 6 items passed, 324 s
   PASS  lvs          12 of 12 items passed, 449 s
   PASS  drc          3 of 3 items passed, 1239 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL zaffre_rda (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. table:: Main figures

   ===================  ==============
   figure               value
   ===================  ==============
   setup slack          +0.841 ns
   hold slack           +0.061 ns
   power, workload      74.4 mW
   synthesized cells    35,262
   core area            3.948 mm2
   wire length          3,186,080 um
   DRC time             1,239 s
   ===================  ==============

An earlier whole run on the first routed layout failed ``parasitics`` (901
nets of the scan-enable tree shared their buffers' names, which the
extraction could not tell apart) and ``crossings`` (the report FIFO's
crossings were not listed). Both were mended before this run. The kit's DRC
deck had also reported 1,036 M2.b and 4 NW.b1 markers where two bank macros
touched, which the check does not count inside black boxes; stacked bank
pairs now stand a row apart and the deck reports none.
