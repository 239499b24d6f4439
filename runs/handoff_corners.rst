Hand-off parasitics at each corner
==================================

Release 1.0 handed off one SPEF, the flow's extraction with nominal RC, and
wrote the timing views and the SDCs with it at every corner. Sign-off times
the slow corner with 1.12 times the extracted capacitance and the fast corner
with 0.88 times, so the views read slow-corner setup high. On the release 1.0
layout the hand-off netlist, SDC and SPEF gave a worst func setup of
+0.691 ns at the slow corner, where sign-off gave +0.355 ns, and sign-off's
worst path had +0.861 ns with the nominal SPEF (the release's integration
notes, against sign-off run ``cell_liberty``). Nothing compared the views
with sign-off.

Fix
---

``make handoff`` now hands off three SPEFs, each named for its corner. The
slow and fast ones are the corner copies that the route stage writes with
``flow/scale_spef.py``, and the typical one is the extraction itself. A
layout without copies, such as the ECO round's, gets them from the same
script and factors, and a copy older than the extraction stops the target.
Each timing view is written with its own corner's SPEF, and both SDCs with
the slow one.

``make check-handoff`` then times the views in six sessions of
``flow/handoff.tcl`` (``timing-MODE-CORNER``), one corner a session, in both
modes at all three corners. Each session reads the hand-off netlist, the
mode's hand-off SDC, the cell and SRAM Liberty of the corner and that
corner's hand-off SPEF, and writes the worst setup and hold slack to
``timing/MODE_CORNER.txt`` and the worst paths beside it. The six sessions
take about 6 s in all. ``flow/check_handoff.py`` compares each figure with
``setup_slack_MODE_CORNER_ns`` and ``hold_slack_MODE_CORNER_ns`` in the
``report.json`` of a sign-off run. The report must list the routed DEF with
the same SHA-256 among its inputs and time ``core_clk`` at the revision's
period. A difference over 0.05 ns, a missing or unreadable figure on either
side and a missing report each count as a miss.

Shift mode was kept because it adds a path that func mode does not show.
Its worst setup is the Gray write pointer's crossing into the report domain
under its 8.0 ns maximum delay, and only that comparison caught the nominal
SPEF on the second layout below.

Runs
----

Two routed layouts of the registered-lane RTL were used. Each was handed off
and timed by sign-off from the same DEF:

* first layout, DEF ``e3bc0414``, extracted before the flow counted via
  resistance: ``make handoff HANDOFF_DIR=/var/cache/zaffre_rda/handoff_test``
  and ``signoff run signoff/zaffre_rda.toml --only timing -j 4 --out
  /var/cache/zaffre_rda/handoff_signoff``;
* second layout, DEF ``1e0d5d69``, with via resistance and the spare cells:
  the same into ``handoff_test2`` and ``handoff_signoff2``.

Both sign-off runs ended SIGNOFF PARTIAL with all 8 timing checks passed,
for example on the second layout::

   PASS  slack        30 of 30 items passed, 119 s
   figures: period_ns=8.7 setup_slack_ns=1.2303 hold_slack_ns=0.04326 ...

.. table:: Worst slacks, views against sign-off, ns

   =======  ================  ===========  ============  ===========  ============
   layout   mode, corner      setup views  sign-off      hold views   sign-off
   =======  ================  ===========  ============  ===========  ============
   first    func, slow        +0.877       +0.907        +0.229       +0.214
   first    func, typical     +1.998       +2.004        +0.140       +0.119
   first    func, fast        +2.276       +2.287        +0.081       +0.055
   first    shift, slow       +6.331       +6.355        +0.229       +0.214
   first    shift, typical    +7.030       +7.048        +0.140       +0.119
   first    shift, fast       +7.411       +7.425        +0.081       +0.055
   second   func, slow        +1.217       +1.230        +0.172       +0.169
   second   func, typical     +2.013       +2.028        +0.109       +0.095
   second   func, fast        +2.287       +2.307        +0.061       +0.043
   second   shift, slow       +6.418       +6.424        +0.172       +0.169
   second   shift, typical    +7.081       +7.084        +0.109       +0.095
   second   shift, fast       +7.440       +7.442        +0.061       +0.043
   =======  ================  ===========  ============  ===========  ============

Both checks passed. The largest difference was 0.030 ns on the first layout
(func setup, slow) and 0.019 ns on the second (func setup, fast). The views
read setup low and hold high on both. On the first layout sign-off's
resistors added up to four times the flow's (8.51 against 2.08 Mohm at the
slow corner), and on the second they agreed within 0.5%, while the flow's
wire capacitance was 2.9 and 3.0% above sign-off's. The worst fast hold on
the first layout is ``det1_data[89]`` into ``u_ingress1.pin_data[89]``, where
the views read +0.081 ns and sign-off +0.055 ns. The SDC counts that input
from ``u_config.gen_origin[2].origin[10]`` at 0.739 ns, while sign-off picks
``gen_bank[0].u_bank.update_entry[1][2]`` at 0.794 ns at the fast corner, and
its capture clock arrives 0.080 ns later than the flow's. The sign-off runs
picked another reference register than the SDC at every corner on both
layouts.

The tolerance of 0.05 ns leaves 0.02 ns over the largest difference seen,
and is below each failure of the nominal SPEF below.

Nominal SPEF at the slow corner
-------------------------------

A copy of each hand-off folder with the typical SPEF linked under the slow
one's name (``handoff_nominal`` and ``handoff_nominal2``) failed the check
on both layouts::

   check_handoff: MISS func slow_1p08V_125C setup: views +1.201 ns with zaffre_rda_slow_1p08V_125C.spef, sign-off +0.907 ns, difference +0.294 ns, over 0.050
   check_handoff: MISS shift slow_1p08V_125C setup: views +6.414 ns with zaffre_rda_slow_1p08V_125C.spef, sign-off +6.355 ns, difference +0.058 ns, over 0.050

   check_handoff: MISS shift slow_1p08V_125C setup: views +6.492 ns with zaffre_rda_slow_1p08V_125C.spef, sign-off +6.424 ns, difference +0.068 ns, over 0.050

On the first layout the nominal SPEF moved the worst func path from the
report multiplexer (``u_report_mux.queue_count[3][2]`` to
``u_report_mux.fifo_wr_data[4]``, +0.877 ns) to a bank SRAM read
(+1.201 ns). On the second the worst func path is a bank SRAM read, which
the macro's clock-to-output sets, and it moved by only 0.004 ns, so func
setup passed there (+1.221 against +1.230 ns).

Other failures seen
-------------------

* Before sign-off had run on the second layout: ``MISS no sign-off report at
  .../handoff_signoff2/report.json``.
* The first layout's views and sign-off report checked against the second
  layout's DEF: ``MISS .../handoff_signoff/report.json was run on another
  layout than build/layout/final.def``.
* A figure file with ``hold_slack_ns INF``, and one removed: ``cannot read
  the hold slack 'INF'`` and ``... is missing or empty``.
* A copy of the sign-off report without ``hold_slack_func_slow_1p08V_125C_ns``:
  ``MISS report.json: no figure hold_slack_func_slow_1p08V_125C_ns``.
* The second layout checked with ``--core-period 8.33``: the SDC and the
  sign-off report both missed on the period.

The 120 MHz revision
--------------------

The release 1.0 ECO layout (``build/eco``) was handed off into
``handoff_test_eco`` and compared with its sign-off run in
``build/signoff/eco``. The corner SPEFs were scaled by the target, since the
round's copies carry its round's name. Ten of the twelve figures were within
0.038 ns, and the slow-corner hold failed in both modes::

   check_handoff: MISS func slow_1p08V_125C hold: views +0.159 ns with zaffre_rda_slow_1p08V_125C.spef, sign-off +0.242 ns, difference -0.083 ns, over 0.050

The views' worst slow hold is a report FIFO SRAM data input
(``u_report_mux.fifo_wr_data[14]`` to ``u_fifo_mem_lo.u_macro/A_DIN[14]``),
and sign-off's a lane input. That layout was extracted without via
resistance, which the flow now counts (``repair_extraction``). The ECO was
not rebuilt on the new layouts here, so the views of the 120 MHz revision
are compared only when ``HANDOFF_SIGNOFF`` names its sign-off folder.

What was not checked
--------------------

* The comparison is of the worst slack of each check, mode and corner, not
  of each endpoint. The nominal SPEF passed func setup on the second layout
  because its worst path hardly depends on wire capacitance.
* The whole sign-off run in ``build/signoff/full`` of either layout was not
  there, so ``make handoff`` with its default comparison was not run. The
  checks above name sign-off's timing group runs with ``HANDOFF_SIGNOFF``.
* The Liberty views were not compared with sign-off. The port budgets and
  clock latencies in the integration notes are read from the second
  layout's views.
