Release 4.0 from a clean checkout
=================================

Release 4.0 adds the metal-only revision ``zaffre_rda_metal``, which sets
bit 0 of a report word for an entry held in the overflow pool, made with two
spare cells on the released 115 MHz database and no change to a base layer
(*Metal-only revision with the pooled bit*). It also prints the low-power
revision's closures table from its power script, with the three earlier
columns marked as typed. The release was built from a clone of commit
``fa4f7ac`` in an empty folder with no ``build/``, on this machine with 8
threads, with the locked limits in place beside the clone::

   git clone <repository> src && cd src
   make signoff THREADS=8
   make release THREADS=8

``make signoff`` built the three-bank block, both timing revisions, the
metal-only revision, the four-bank derivative, its 128 MHz grade and the
low-power revision with their GDS, whole sign-off, own checks and views.
It ended with exit 0 after 266.5 minutes (15,991 s). The commits after ``fa4f7ac`` change only documents
and run records, which the build does not run.

Layouts
-------

No RTL of a released level changed, and every released layout equals
release 3.1's. The metal-only revision's DEF equals that of its own
``--record`` run (``eco_metal``).

.. table:: Routed DEFs, sha256 prefix

   ======================  ============  ===================================
   layout                  DEF           against
   ======================  ============  ===================================
   115 MHz block           ``7429085a``  release 3.1, equal
   120 MHz revision        ``7429085a``  release 3.1, equal (no change)
   125 MHz revision        ``e310104b``  release 3.1, equal
   metal-only revision     ``3904aee0``  ``eco_metal``, equal
   four-bank derivative    ``334f0144``  release 3.1, equal
   128 MHz grade           ``0bed9bff``  release 3.1, equal
   low-power revision      ``2047b3ba``  release 3.1, equal
   ======================  ============  ===================================

Verdicts of the whole sign-off runs
-----------------------------------

::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN zaffre_rda_120 (not signed off): 29 passed; open: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_metal: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_128: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``lock`` passed at every level. ``record`` compared the main figures of each
level with ``runs/signoff.csv`` and passed for each, and every level's goals
passed but the 120 MHz revision's. The metal-only revision's run ends::

   PASS  frozen       11 of 11 items passed, 264 s
   PASS  drc          3 of 3 items passed, 1722 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 47 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS zaffre_rda_metal: 32 passed; not applicable: rebuilt, levels

The 120 MHz revision stops on the two ``tool:`` rows of ``signoff/pending``,
as in releases 1.1 to 3.1. Both were tried again in this run, and sign-off
1.6d gave the same two errors::

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  goals        4 of 5 items passed, 0 s
           error eco_changed_share: this run measured no figure cells_added; ... [open: tool: ...]

The project's own checks
------------------------

.. table:: Own checks in the clean run

   ==============================  ======================  ======================  ======================  ======================
   check                           three banks             metal-only revision     four banks              low-power revision
   ==============================  ======================  ======================  ======================  ======================
   ``check-floorplan``             PASS                    n/a (released layout)   PASS                    PASS
   lane registers, routed          PASS on the block and   not run                 PASS on the derivative  PASS
                                   both revisions                                  and the grade
   ``scan-sim``, ``xcheck``,       PASS                    not run                 PASS                    PASS
   ``xcheck-netlist``
   ``latency``,                    PASS; fault caught      not run                 PASS; fault caught      PASS; fault caught
   ``latency-fault``
   mask comparison and its         n/a                     PASS, no base layer;    n/a                     n/a
   planted Activ fault                                     the fault failed it
   released bench on the patched   n/a                     fails 9 runs on the     n/a                     n/a
   RTL                                                     pooled bit, as it must
   ``eco-check``                   PASS, 0 and 2           n/a (sign-off's         PASS on the grade, 14   n/a (no ECO)
                                   instances changed       ``frozen``)             instances (0.03%)
   gate check and its three        n/a                     n/a                     n/a                     PASS; every planted
   planted faults                                                                                          fault failed it
   ``check-handoff``               0 misses on all three   0 misses                0 misses on the         0 misses
                                   layouts                                         derivative and grade
   ==============================  ======================  ======================  ======================  ======================

The metal-only revision is the released layout with two spares rewired, so
the checks of its floorplan, lane registers, scan and reset states were not
run again on it. Its logic is held to the patched RTL by sign-off's
``equiv``, ``rtl`` and ``gatesim``.

Release bars
------------

``make release`` started on the same build when ``make signoff`` ended, at
about 10 to 14 minutes a level. Six levels had ended when this record was
written, 75 minutes in::

   SIGNOFF PASS zaffre_rda: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL zaffre_rda_120 (not signed off): 29 passed; failed: frozen, goals; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_125: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_metal: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS zaffre_rda_b4: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS zaffre_rda_b4_128: 31 passed; not applicable: rebuilt, levels, faults

The block, its 125 MHz revision, the metal-only revision, the derivative and
its grade pass the release bars. The 120 MHz revision fails them on its two ``tool:`` rows, as
in every release since 1.1, since the bars allow no open item. Each run left
out the kit's extra DRC rules, as sign-off does for a release of over 10,000
cells. The release bars of the low-power revision and the SRAM-read ceiling were
still running, and their verdicts are not in this record. The revision's
whole sign-off run in ``make signoff`` above passed.

Figures
-------

.. table:: The metal-only revision beside the block, from the clean runs at 8.70 ns

   ==============================  ====================  ====================
   figure                          block                 metal-only revision
   ==============================  ====================  ====================
   setup, slow corner              +0.684 ns             +0.318 ns
   hold, fast corner               +0.050 ns             +0.050 ns
   power at the workload           73.44 mW              73.45 mW
   wire length                     3.130 m               3.130 m
   synthesized cells               35,283                35,169 (patched RTL)
   cells in the layout             as released           none added, removed,
                                                         moved or resized
   nets routed again               none                  6
   masks changed                   none                  Metal2 to Metal5,
                                                         Via1 to Via4
   ==============================  ====================  ====================

The revision's worst path is the block's, from
``u_report_mux.queue_count[3][0]`` to ``u_report_mux.fifo_wr_data[33]``. It
passes the inverter that now also drives the inverted pop to the new nand2,
so it loses 0.37 ns and still meets setup.

Not run
-------

* The kit's extra DRC rules in the release runs.
* The release bars of ``zaffre_rda_b4_lp`` and ``make ceiling-b4`` had not
  ended when this record was written.
* The protocol models run outside CI and this build. Their last run is in
  *Protocol models*.
* The antenna deck with the stricter diode rule was not run on the
  metal-only revision's GDS.
* The metal-only revision was made on the three-bank block alone, with no
  counterpart at four banks.
