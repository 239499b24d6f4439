Flow extraction against sign-off's
==================================

The layout studied here is an earlier routed layout of the release 1.1 work,
not the released one (44,672 placed cells against 44,915, and sign-off
setup +0.960 ns against +0.684 ns at 8.70 ns). Its route stage read the
worst func setup slack at the slow corner as +0.860 ns, where sign-off read
+0.960 ns on the same routed DEF. The flow's extraction carried 517.6 pF of
wire capacitance at the typical corner against sign-off's 503.0 pF (2.9%
more, as summed over the nets of each SPEF), and the hand-off check had to
allow views 0.15 ns worse than sign-off to pass. This run found the cause,
moved the flow to sign-off's extractor, and tightened the hand-off check to
0.03 ns both ways.

Cause
-----

Sign-off's timer, run by hand in an OpenROAD session on sign-off's database
and constraints, gave sign-off's slacks to 0.0001 ns with sign-off's SPEFs
and +0.8596 ns with the flow's slow-corner SPEF. The gap therefore lies
in the parasitics alone, not in the timer. The two extractions were then
compared with one script (the five LEFs, the routed DEF, the LEF's cut
resistances, ``define_process_corner -ext_model_index 0``, the kit's rules
file and ``extract_parasitics``):

* Run by OpenROAD, the script wrote a SPEF identical to sign-off's typical
  SPEF below its header, with 2, 4 and 8 threads, and also without
  ``define_process_corner`` and without setting the cut resistances, which
  a database read from the LEF already holds.
* Run by the router, the same script on the same DEF gave the flow's
  517.566 pF, equal to the flow's own extraction of its database to every
  net's capacitance. The flow's database and the platform's wire values are
  therefore no part of the gap. Four nets differed in resistance, one by
  30 ohm.
* None of the router's options closes the gap. The coupling threshold
  (0, 0.1 and 1 fF) and ``-max_res 0`` left the total at 517.566 pF and moved
  only the split between ground and coupling capacitance. ``-cc_model 3``
  gave 515.3 pF, ``-context_depth 1`` 510.9 pF and the router's older
  extraction engines 508.0 pF. ``-lef_res`` raised the resistance by 2.7%.
* Sign-off forms its slow and fast SPEFs from the typical one by
  ``*C_UNIT 1.12 PF`` and ``0.88 PF``, which scales every capacitance and no
  resistance, as ``flow/scale_spef.py`` does. The slow-corner totals were
  563.35 pF (sign-off) against 579.67 pF (flow), both exactly 1.12 times
  their typical totals.

The two extractors agree on the wire itself and differ around vias and pin
contacts. A least-squares fit of each net's capacitance to its routed
length on each layer, its via count and its pin count puts about 14 of the
14.6 pF on the vias and pins, and the layers' capacitance per micron within
2% of each other. Short nets, which are mostly vias and pin contacts,
differ most. The router's extractor also keeps far more of the capacitance
as coupling (57% against 36%). Static timing grounds coupling, so only the
totals move the slack here.

.. table:: Typical-corner extraction by net class (clock: USE CLOCK in the DEF; macro: a pin on an SRAM; the rest by routed length)

   ============  ======  =====  ========  ======  ======  ===============  ===============  ======  ======  ========
   class         nets    wire   sign-off  before  diff    sign-off ground  before ground /  after   before  sign-off
                         mm     C pF      C pF            / coupling pF    coupling pF      C pF    R diff  R kohm
   ============  ======  =====  ========  ======  ======  ===============  ===============  ======  ======  ========
   clock         1,504   187    22.90     24.44   +6.7%   21.89 / 1.01     15.83 / 8.61     22.90   -0.4%   667
   macro         3,407   100    12.80     12.93   +1.0%   10.53 / 2.27     7.53 / 5.41      12.80   -0.5%   207
   over 300 um   1,902   1,202  194.47    195.32  +0.4%   114.06 / 80.41   68.92 / 126.40   194.47  -0.4%   1,347
   30 to 300 um  15,366  1,441  233.35    241.15  +3.3%   148.86 / 84.49   107.27 / 133.88  233.35  -0.5%   4,387
   under 30 um   22,683  227    39.47     43.72   +10.8%  24.25 / 15.22    22.32 / 21.39    39.47   -0.4%   1,974
   all           44,862  3,157  502.99    517.57  +2.9%   319.59 / 183.40  221.88 / 295.69  502.99  -0.4%   8,582
   ============  ======  =====  ========  ======  ======  ===============  ===============  ======  ======  ========

.. table:: Fitted capacitance by layer, via and pin, typical corner (the pin and via rows go together, since each pin comes with its Via1)

   ======  ==========  ========  ======  ========  ===========
   item    amount      sign-off  before  before    after
                       aF per    aF per  minus
                       um or     um or   sign-off
                       each      each    pF
   ======  ==========  ========  ======  ========  ===========
   Metal2  646.7 mm    152.1     154.8   +1.8      as sign-off
   Metal3  1,121.9 mm  168.9     169.0   +0.1      as sign-off
   Metal4  808.2 mm    175.1     172.3   -2.3      as sign-off
   Metal5  580.6 mm    122.5     123.9   +0.8      as sign-off
   via     358,267     344.8     380.1   +12.6     as sign-off
   pin     161,948     -780.5    -772.6  +1.3      as sign-off
   ======  ==========  ========  ======  ========  ===========

The worst setup path, from ``u_ingress1.pin_data[93]`` to
``u_ingress1.stage1_x[19]``, has 33 data nets on 2,246 um of wire. They
carried 293.5 fF in the flow's extraction against 280.2 fF (+4.7%), and
its 19 nets under 30 um 40.6 fF against 36.3 fF (+12%). Its cells were
each up to 4% slower, which added 0.103 ns to the data path, and the clock
arrivals moved by under 0.01 ns.

.. table:: Nets of the worst setup path, typical corner

   ============================  ======  ====  ========  =========  ===========  =======  ===========
   net                           wire    vias  before C  sign-off   diff         before   sign-off
                                 um            fF        C fF                    R ohm    R ohm
   ============================  ======  ====  ========  =========  ===========  =======  ===========
   ``u_ingress1.pin_data[93]``   19.3    5     2.89      2.72       +6.1%        108      109
   ``net11621``                  674.8   30    76.30     74.80      +2.0%        896      899
   ``_01535_``                   221.7   22    28.43     27.69      +2.7%        537      539
   ``_01751_``                   105.1   18    15.80     14.43      +9.5%        406      406
   ``_23839_``                   209.1   6     27.87     27.86      +0.0%        212      212
   ``_23918_``                   12.3    7     2.24      1.82       +22.7%       145      146
   ``_24109_``                   3.0     4     0.85      0.66       +28.7%       81       81
   ``net17525``                  132.8   8     14.86     13.70      +8.5%        218      219
   ============================  ======  ====  ========  =========  ===========  =======  ===========

Fix
---

``extract_layout`` in ``flow/config.tcl`` now writes the session's layout as
DEF and extracts it in an OpenROAD session of its own, with the technology,
cell and SRAM LEFs that sign-off reads, the kit's rules file and
``extract_parasitics`` at its defaults. ``write_corner_spefs`` puts that
extraction in place of the SPEF that the session's ``write_spef`` wrote, and
scales the corner copies as before. It fails where ``extract_layout`` has
not run. The router's own extraction still runs, because ``write_spef`` in
the route and ECO scripts needs it, and its result is overwritten. The
cut-layer resistances are no longer set in the session, since the fresh
database reads them from the technology LEF. ``flow/scale_spef.py`` is
unchanged.

On that layout, the DEF that ``extract_layout`` wrote had the
same checksum as the DEF that sign-off read, and the new ``final.spef`` is
identical to sign-off's typical SPEF below the header. The slow and fast
copies have sign-off's totals (563.351 and 442.633 pF) and resistance.

.. table:: Worst slacks, ns (session: the route stage's timing of ``final.odb`` with the corner SPEFs; views: ``make check-handoff``)

   =======================  ========  ===============  ==============  ===============  ==============
   check                    sign-off  session before   session after   views before     views after
   =======================  ========  ===============  ==============  ===============  ==============
   func slow setup          +0.9602   +0.8596          +0.9603         +0.8596          +0.9603
   func slow hold           +0.2730   +0.2697          +0.2717         +0.2699          +0.2717
   func typical setup       +1.9124   not timed        not timed       +1.9189          +1.9072
   func typical hold        +0.1540   not timed        not timed       +0.1524          +0.1586
   func fast setup          +2.2074   +2.2085          +2.2076         +2.2120          +2.2020
   func fast hold           +0.0612   +0.0627          +0.0612         +0.0627          +0.0612
   shift slow setup         +6.3941   +6.3731          +6.3940         +6.3731          +6.3940
   shift fast setup         +7.4330   +7.4263          +7.4330         +7.4263          +7.4330
   =======================  ========  ===============  ==============  ===============  ==============

Shift hold reads as func hold in every column, to 0.0001 ns. With equal parasitics the
session still reads the slow hold 0.0013 ns below sign-off, and the views
read the typical and fast figures up to 0.005 ns apart from sign-off. The
views' constraints are written once, at the slow corner, and sign-off picks
its own reference register for the port delays. Neither residue was traced
further.

The released layout
-------------------

The release 1.1 layout (commit 1b5a4a8) was then built again in an empty
folder with the new ``extract_layout``. Its routed DEF has the released
checksum (``7429085a``), and its ``final.spef`` is identical below the header
to the typical SPEF of a sign-off run on that DEF (``signoff run --only
parasitics,slack`` with the 125 MHz revision's constraints at 8.00 ns). The
ECO round's start timing of the 125 MHz revision reads the flow's corner
copies, and agrees with that sign-off run within 0.004 ns:

.. table:: Release 1.1 layout at 8.00 ns, worst slacks, ns

   =================  ========  ===================
   check              sign-off  ECO round, start
   =================  ========  ===================
   func slow setup    -0.016    -0.017
   func slow hold     +0.196    +0.192
   func fast setup    +2.016    +2.014
   func fast hold     +0.050    +0.051
   shift slow setup   +6.271    +6.271
   shift fast hold    +0.050    +0.051
   =================  ========  ===================

With the old extraction the same round read the func setup at the slow
corner as -0.110 ns, and it resized 19 cells where the new one resizes 2
(``eco_125``).

Hand-off tolerance
------------------

``flow/check_handoff.py`` now allows a view 0.03 ns better or worse than
sign-off (0.05 ns and 0.15 ns before). The views of the studied layout
with the new extraction came within 0.005 ns of sign-off at every corner
in both modes and pass. Views written from ``build/layout`` with the old
extraction fail on one figure::

   check_handoff: MISS func slow_1p08V_125C setup: views +0.860 ns with zaffre_rda_slow_1p08V_125C.spef, sign-off +0.960 ns, difference -0.101 ns, worse by over 0.030
   check_handoff: 1 misses
   FAIL

The views of release 1.1 as released, written with the old extraction, fail
on the same figure (``make check-handoff`` on a copy of them, against the
sign-off report of the release build)::

   check_handoff: MISS func slow_1p08V_125C setup: views +0.590 ns with zaffre_rda_slow_1p08V_125C.spef, sign-off +0.684 ns, difference -0.094 ns, worse by over 0.030
   check_handoff: func fast_1p32V_m40C hold: views +0.044 ns with zaffre_rda_fast_1p32V_m40C.spef, sign-off +0.050 ns, difference -0.006 ns
   check_handoff: 1 misses
   FAIL

Their other eleven figures lay within 0.009 ns of sign-off.

A copy of ``build/handoff/base`` fails with seven misses, but not on the
tolerance. Those views were written before the hand-off carried corner
SPEFs, from an earlier build of the layout (45,228 nets, 2.1 Mohm in all,
as before ``repair_extraction``), so no timing session could read a
corner SPEF there.

Both new failure paths of the flow were tried. A stand-in extractor that
exits with 1 stopped the session with ``extract_layout: extraction failed
(child process exited abnormally), log in .../extraction/extract.log``, and
``write_corner_spefs`` without an extraction stopped with
``write_corner_spefs: no extraction of the layout, since extract_layout has
not run``.

Commands
--------

The experiments ran in a scratch folder with scripts that are not part of
the repository, with at most 4 threads except for one 8-thread extraction:

* extraction of ``build/layout/final.def`` read with the five LEFs, by the
  router and by OpenROAD, with the option sets above, and of
  ``build/layout/final.odb`` by the router;
* sums of every SPEF by net (total, ground, coupling, resistance), joined
  with each net's routed length by layer, vias, pins and use from the DEF;
* an OpenROAD timing session on ``build/signoff/full/layout/final.odb`` with
  the SDC in each SPEF's place;
* a router session that sources ``flow/config.tcl``, loads ``final.odb`` with
  ``load_stage_corners`` and runs ``extract_layout``, ``write_spef`` and
  ``write_corner_spefs``, then times both modes as the route stage does;
* ``make handoff HANDOFF_LAYOUT=<folder with the new SPEFs and links to
  final.odb, .def and .gds> HANDOFF_SIGNOFF=build/signoff/full
  HANDOFF_DIR=<scratch> HANDOFF_THREADS=4``, ``make handoff
  HANDOFF_DIR=<scratch>`` for the old extraction, and ``make check-handoff``
  on both and on a copy of ``build/handoff/base``.

What was not checked
--------------------

* The studied layout in ``build/layout`` was not rebuilt, so its route log
  and SPEFs still carry the old extraction.
* The 120 MHz ECO layout and its sign-off run were not compared here.
* The comparison is of worst slacks and of nets on the worst setup path, not
  of every endpoint. The residues of 0.0013 ns (slow hold) and 0.005 ns (the
  views at the typical and fast corners) were not traced.
* The coupling capacitance of the old extraction, which differed most, was
  not compared under crosstalk analysis, which neither flow nor sign-off
  runs.
