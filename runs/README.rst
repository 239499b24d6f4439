Zaffre-RDA runs
===============

Each run that decided something has a record in this folder. Slack is at the
slow corner (1.08 V, 125 C) with 5% derates and the func-mode constraints at
8.70 ns unless the record says otherwise. Clocks are ideal until the clock
tree is built.

.. table:: Runs

   =======================  ===============  =======  =======  ===============  ==========  =====  ==============
   run                      stage reached    WNS ns   TNS ns   hold             overflow    DRC    core area mm2
   =======================  ===============  =======  =======  ===============  ==========  =====  ==============
   ``synth_bank_count``     synthesis        -1.76    -27.2    not timed        none        none   not placed
   ``place_4banks``         placement        +0.768   0        not timed        not routed  none   4.741
   ``floorplan_3banks``     placement        +0.919   0        22 misses,       1,803 [1]_  none   3.941
                                                               -0.590 [2]_
   ``route_3banks``         sign-off         +0.841   0        +0.061           3,102 [3]_  0      3.948
   ``signoff_full``         SIGNOFF PASS     +0.841   0        +0.061           3,102 [3]_  0      3.948
   ``eco_120``, first       SIGNOFF PASS     +0.600   0        +0.061           none [4]_   0      3.948
                            at 8.33 ns
   ``grid_straps``          SIGNOFF PASS     +0.229   0        +0.090           3,443 [3]_  0      3.948
   ``eco_120``, second      SIGNOFF PASS     +0.326   0        +0.091           none [5]_   0      3.948
                            at 8.33 ns
   ``cell_liberty``         SIGNOFF PASS     +0.355   0        +0.053           3,245 [3]_  0      3.948
   ``eco_120``              SIGNOFF PASS     +0.218   0        +0.064           none [6]_   0      3.948
                            at 8.33 ns
   ``release_1_0``          SIGNOFF PASS     +0.355   0        +0.053           3,245 [3]_  0      3.948
                            both revisions,
                            clean clone
   ``repair_extraction``    sign-off timing  +1.230   0        +0.043           none [7]_   not    3.948
                            only                                                            run
   ``release_1_1``          SIGNOFF PASS     +0.684   0        +0.050           1,977 [3]_  0      3.948
                            115 MHz, OPEN
                            120 MHz [8]_,
                            clean clone
   ``eco_125``              SIGNOFF PASS     +0.158   0        +0.050           none [9]_   0      3.948
                            at 8.00 ns
   ``release_1_2``          SIGNOFF PASS     +0.684   0        +0.050           1,977 [3]_  0      3.948
                            115, 125 MHz,
                            OPEN 120 MHz
                            [8]_, clean
                            clone
   ``floorplan_b4``         placement,       +0.887   0        not timed        1,086       none   4.742
                            four banks
                            [10]_
   ``route_b4``             SIGNOFF PASS,    +0.879   0        +0.065           1,358 [3]_  0      4.742
                            four banks
   ``release_2_0``          SIGNOFF PASS     +0.684   0        +0.050           1,977 [3]_  0      3.948
                            115, 125 MHz,
                            OPEN 120 MHz
                            [8]_, clean
                            clone
   ``release_2_0``,         SIGNOFF PASS,    +0.879   0        +0.065           1,358 [3]_  0      4.742
   four banks               clean clone
   ``eco_b4_128``           SIGNOFF PASS     +0.153   0        +0.065           none [11]_  0      4.742
                            at 7.81 ns,
                            four banks
   ``release_2_1``          SIGNOFF PASS     +0.684   0        +0.050           1,977 [3]_  0      3.948
                            115, 125 MHz,
                            OPEN 120 MHz
                            [8]_, clean
                            clone
   ``release_2_1``,         SIGNOFF PASS,    +0.879   0        +0.065           1,358 [3]_  0      4.742
   four banks               clean clone
   ``release_2_1``,         SIGNOFF PASS     +0.153   0        +0.065           none [11]_  0      4.742
   128 MHz grade            at 7.81 ns,
                            clean clone
   ``floorplan_b4_lp``      placement,       +0.929   0        not timed        2,051 [3]_  none   4.514
                            low-power
                            revision
   ``route_b4_lp``          SIGNOFF PASS,    +0.439   0        +0.040           2,051 [3]_  0      4.514
                            low-power
                            revision
   ``release_3_0``          SIGNOFF PASS     +0.684   0        +0.050           1,977 [3]_  0      3.948
                            115, 125 MHz,
                            OPEN 120 MHz
                            [8]_, clean
                            clone
   ``release_3_0``,         SIGNOFF PASS,    +0.879   0        +0.065           1,358 [3]_  0      4.742
   four banks               clean clone
   ``release_3_0``,         SIGNOFF PASS     +0.153   0        +0.065           none [11]_  0      4.742
   128 MHz grade            at 7.81 ns,
                            clean clone
   ``release_3_0``,         SIGNOFF PASS,    +0.439   0        +0.040           2,051 [3]_  0      4.514
   low-power                clean clone
   revision
   ``route_b4_lp``,         SIGNOFF PASS,    +0.582   0        +0.074           1,713 [3]_  0      4.514
   release 3.1              low-power
                            revision
   ``release_3_1``          SIGNOFF PASS     +0.684   0        +0.050           1,977 [3]_  0      3.948
                            115, 125 MHz,
                            OPEN 120 MHz
                            [8]_, clean
                            clone
   ``release_3_1``,         SIGNOFF PASS,    +0.879   0        +0.065           1,358 [3]_  0      4.742
   four banks               clean clone
   ``release_3_1``,         SIGNOFF PASS     +0.153   0        +0.065           none [11]_  0      4.742
   128 MHz grade            at 7.81 ns,
                            clean clone
   ``release_3_1``,         SIGNOFF PASS,    +0.582   0        +0.074           1,713 [3]_  0      4.514
   low-power                clean clone
   revision
   ``eco_metal``            SIGNOFF PASS,    +0.318   0        +0.050           none [12]_  0      3.948
                            metal-only
                            revision
   ``release_4_0``          SIGNOFF PASS     +0.684   0        +0.050           1,977 [3]_  0      3.948
                            115, 125 MHz,
                            OPEN 120 MHz
                            [8]_, clean
                            clone
   ``release_4_0``,         SIGNOFF PASS,    +0.318   0        +0.050           none [12]_  0      3.948
   metal-only               clean clone
   revision
   ``release_4_0``,         SIGNOFF PASS,    +0.879   0        +0.065           1,358 [3]_  0      4.742
   four banks               clean clone
   ``release_4_0``,         SIGNOFF PASS     +0.153   0        +0.065           none [11]_  0      4.742
   128 MHz grade            at 7.81 ns,
                            clean clone
   ``release_4_0``,         SIGNOFF PASS,    +0.582   0        +0.074           1,713 [3]_  0      4.514
   low-power                clean clone
   revision
   ``report_path_repair``   SIGNOFF PASS     +0.907   0        +0.044           3,676 [3]_  0      3.948
   ``report_path_repair``,  SIGNOFF OPEN     +0.537   0        +0.044           none [4]_   0      3.948
   120 MHz                  8.33 ns [13]_
   ``report_path_repair``,  SIGNOFF OPEN     +0.207   0        +0.044           none [4]_   0      3.948
   125 MHz                  8.00 ns [13]_
   ``report_path_repair``,  SIGNOFF PASS     +0.899   0        +0.044           none [14]_  0      3.948
   metal-only
   revision
   ``report_path_repair``,  SIGNOFF PASS     +0.146   0        +0.057           12,108      0      4.742
   four banks                                                                   [3]_
   ``report_path_repair``,  SIGNOFF OPEN     -0.165   -0.412   +0.057           none [15]_  0      4.742
   128 MHz grade            at 7.81 ns
   ``report_path_repair``,  SIGNOFF PASS     +1.190   0        +0.058           1,450 [3]_  0      4.514
   low-power
   revision
   ``b4_origin_clock``,     SIGNOFF PASS     +0.930   0        +0.062           12,010      0      4.742
   four banks                                                                   [3]_
   ``b4_origin_clock``,     SIGNOFF PASS     +0.084   0        +0.063           none [16]_  0      4.742
   128 MHz grade            at 7.81 ns
   =======================  ===============  =======  =======  ===============  ==========  =====  ==============

.. [1] Tracks, from a scratch global route with 30% of every layer held back;
   not a stage of the flow.
.. [2] At the macro data inputs, before the early macro clock is built.
.. [3] Tracks over the held-back capacity of the global route (65% of Metal2,
   50% of Metal3, 15% above); none over the full capacity.
.. [4] The ECO round changed no net, so no route was redone.
.. [5] Incremental global route of the 10 nets on the four resized cells.
.. [6] Incremental global route of the 58 nets on the 29 new or resized cells.
.. [7] The flow stops on any overflow of the full capacity; the overflow over
   the held-back capacity was not measured on this layout.
.. [8] At 8.33 ns: +0.314 ns setup, +0.050 ns hold, no instance changed. Two
   items that sign-off cannot judge for an unchanged ECO layout stay in
   ``signoff/pending``.
.. [9] Incremental route of the 7 nets on the two resized cells.
.. [10] The overflow is in tracks over the held-back capacity, from a scratch global route of the
   clock-tree database; the flow's own first global route of the same
   floorplan gives 1,358.
.. [11] Incremental route of the 30 nets on the 14 resized cells.
.. [12] Incremental route of the 6 nets on the two rewired spare cells, with
   every other net's wiring held.
.. [13] The ECO round changed no instance, so two items that sign-off cannot
   judge for an unchanged ECO layout stay in ``signoff/pending``.
.. [14] Route of the 8 nets on the three rewired spare cells, with every
   other net's wiring held.
.. [15] Incremental route of the nets on the 15 resized cells; the grade
   misses setup, which stands in ``signoff/pending``.
.. [16] Incremental route of the nets on the 19 resized cells.

The overflow of ``route_b4_lp`` in release 3.1 comes from the global route
that ``make lp-congestion`` runs on the routed layout, since the flow's first
global route is no longer measured that way.

The synthesis slack is the synthesis tool's own estimate with wire loads by
fan-out and no repair, at four banks. DRC is not run before routing.

``lane_registers`` and ``handoff_corners`` record checks of the project's
own rather than layouts, so they have no row. ``extraction`` compares the
flow's parasitic extraction with sign-off's on a routed layout that it does
not change, so it has none either. ``lane_handshake`` and ``bench_banks``
are mutant runs recorded in ``mutants.rst``. ``handoff_residue`` compares the
hand-off views' timing with sign-off's and changes no layout.

``power_b4_lp`` compares the power of the derivative and its low-power
revision on their signed-off layouts and changes neither, so it has no row.

``releases.rst`` holds the release history and the RTL freeze with the
changes after it. Each release has its own record and row, so it has none.

``route_congestion`` measures the routed layout of ``cell_liberty`` without
changing it, so it has no row. It draws the global-route congestion and
counts the tracks that detailed routing left free across the east spine.

CI
--

``.ci/run`` runs ``make ci`` on a clean clone. Since the low-power
revision's synthesis, placement, floorplan check, gate check with its
planted faults and early constraint check joined it, a run on commit
``0e2a1cf`` with an empty ``HOME`` passed 25 steps, whose own times add up
to 592 s (9.9 minutes), against CI's 20 minutes. The clean build of release
3.0 ran beside it, so the times are longer than on an idle machine. The same
25 steps passed again on commit ``3f921bc``, whose own times add up to
629 s, also beside the clean build of release 3.0. On commit ``8e40af6`` of
release 3.1, whose gate check plants a third fault (a group under 16 bits),
the 25 steps passed with own times that add up to 580 s, beside the clean
build of release 3.1. On commit ``fa4f7ac``, which adds the metal-only
revision's lock, design and bench on the patched copies (``metal-function``,
28 s) and the released bench on the patched RTL (``metal-released-bench``,
85 s), 27 steps passed with own times that add up to 792 s (13.2 minutes),
beside the clean build of release 4.0. On commit ``91c6ccb``, with the
repaired RTL and the summary and confirm-rate tests, the 27 steps passed with
own times that add up to 712 s (11.9 minutes), beside the sign-off runs of
``report_path_repair``.

.. table:: CI steps on commit ``0e2a1cf``, seconds

   ===============================================  =====
   steps                                            time
   ===============================================  =====
   ``function`` (lock, design, bench, coverage,     127
   mutants at three banks)
   ``synth``, ``layout-gate``, ``place``,           70
   ``eqcheck-place``, ``lane-registers``,
   ``early``, ``check-floorplan``
   ``scan-sim``, ``xcheck``, ``xcheck-netlist``,    59
   ``latency``, ``latency-fault``
   ``bench-b4``, ``latency-b4``                     65
   ``b4-synth``, ``b4-place``                       40
   ``b4-early``                                     33
   ``function-b4``                                  134
   ``lp-synth``, ``lp-place``,                      38
   ``lp-check-floorplan``,
   ``check-gating-b4-lp``,
   ``check-gating-fault-b4-lp``
   ``early-b4-lp``                                  26
   ===============================================  =====
