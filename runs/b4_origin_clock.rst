Four-bank derivative laid out again for its 128 MHz grade
=========================================================

The derivative ``zaffre_rda_b4`` was laid out again with its configuration
gates dealt out by place and its live origin registers clocked 0.20 ns early,
and its 128 MHz grade ``zaffre_rda_b4_128`` was made from it by the same ECO
round as before. Both were built with 8 threads in a clean clone of commit
``c13c277`` and signed off there with ``signoff run ... --record``, one run
at a time (run ``b4_origin_clock``). The grade was signed off after
``64e389d``, which takes its setup row out of ``signoff/pending``: its first
sign-off, at ``c13c277``, failed only because nothing failed under that row. Every other level keeps its database and
figures of run ``report_path_repair``.

The cause
---------

On the derivative of run ``report_path_repair`` the grade's round left
-0.165 ns on four lane paths from the live origin registers of the
configuration (``u_config.live_origin_bank[101]`` to
``u_ingress1.stage1_y[19]``). One clock gate, ``u_config.u_live_gate``,
served all 640 live origin bits. It stood at the west edge of their box of
810 by 830 um, and the tree below it was five levels deep. Its registers were
clocked 0.17 ns after the free ones, and up to 0.42 ns after the lane stage
registers that they feed::

    core_clk  slow   registers   10058    1.969    2.367    2.078    0.397
    core_clk  slow   gated        1280    2.050    2.367    2.224    0.317
    core_clk  slow   free         8778    1.969    2.214    2.056    0.244
    core_clk  slow   registers behind gates trail the free ones by 0.168 ns

The fix
-------

The derivative now deals its configuration gates out by place after global
placement, as the low-power revision does. Each enable's registers are
shared among gates of up to 32 bits, and a group that spans more than 200 um
is halved while both halves keep 16 bits. Each gate is put amid its
registers. The 17 gates of the synthesized netlist became 67, and the widest
group spans 740 um (half perimeter).

The live origin registers also get a clock lead of 0.20 ns, which the tree
builder builds as skew, as it does the macros' lead. They start the lane
paths and capture only the one-gate copy from the shadow origins, so the lead
moves slack from that copy onto the lane paths. Both settings are keyed to
the derivative in ``flow/config.tcl``.

.. table:: Trial layouts from the same netlist, 8 threads, extracted slack at the slow corner

   ===============================  ===========  =============  ===============  ============
   layout                           derivative   gated against  register spread  grade after
                                    at 8.70 ns   free, ns       ns               its round
   ===============================  ===========  =============  ===============  ============
   ``report_path_repair``           +0.146       +0.168         0.397            -0.165
   gates dealt out by place         +0.355       +0.051         0.266            -0.378
   origin lead alone                +0.452       +0.079         0.344            -0.348
   both (delivered)                 +0.927       -0.005         0.398            +0.084
   ===============================  ===========  =============  ===============  ============

Either change alone left the lane paths from the origin registers the worst
of the derivative, since a gate's tree still clocked them late or the lead
was taken back by it. Together they leave the lane paths from the lane pin
registers the worst. A trial that asked hold repair to keep the grade's
setup margin gave the same layout as the delivered one and was dropped.
Another, in which hold repair kept nothing in hand at endpoints that met its
margin, reached +0.661 ns at 8.70 ns with 0.022 ns of hold and was dropped.

Results
-------

.. table:: The derivative and its grade, run ``report_path_repair`` against this run

   ============================  ========================  ========================
   figure                        ``report_path_repair``    ``b4_origin_clock``
   ============================  ========================  ========================
   derivative, sign-off          PASS                      PASS
   setup at 8.70 ns              +0.146 ns                 +0.930 ns
   hold, fast corner             +0.057 ns                 +0.062 ns
   shift setup                   +6.740 ns                 +6.630 ns
   register spread, slow         0.397 ns                  0.398 ns
   port skew, ``core_clk``       0.102 ns                  0.121 ns
   clock tree cells              1,818                     2,035 and 67 gates
   power at the workload         85.4 mW                   86.9 mW
   clock power                   17.7 mW                   19.1 mW
   static IR drop, VDD and VSS   0.167% and 0.099%         0.061% and 0.057%
   global route over held-back   12,108 tracks             12,010 tracks
   capacity
   DEF                           ``c8c0e57a``              ``97ec1fc1``
   grade, sign-off               OPEN on its setup miss    PASS
   grade setup at 7.81 ns        -0.165 ns, 4 endpoints    +0.084 ns
   grade hold, fast corner       +0.057 ns                 +0.063 ns
   grade shift setup             +5.929 ns                 +5.820 ns
   grade round                   15 cells resized, 7 of    19 cells resized, 10 of
                                 them moved                them moved (0.03%)
   grade power at the workload   94.9 mW                   96.6 mW
   grade DEF                     ``87f9e012``              ``9d29f16f``
   ============================  ========================  ========================

Power rose by 1.5 mW, 1.4 mW of it in the clock network, which has 50 more
gates and 217 more tree cells. Sequential power stayed at 45.3 mW, and the
combinational logic and the SRAMs rose by 0.1 mW each. Shift setup fell by
0.110 ns on the report FIFO's request crossing, whose register reaches its
synchronizer 0.08 ns later on the new placement, with 0.03 ns more setup
time at the synchronizer. The cell area rose by 550 um2 (0.05%): the layout
has the 50 added gates and more clock-tree and repair cells, and 1,001 fewer
``buf_1`` and 70 fewer delay cells from hold repair. The port skew of
``core_clk`` rose from 0.102 to 0.121 ns, since the port registers hang on
the free tree, whose spread rose from 0.244 to 0.273 ns.

The grade's round started at +0.037 ns at 7.81 ns with four lane endpoints
and two of the report multiplexer inside the round's margin, resized 19 cells
and ended at +0.084 ns. Its worst path runs from a lane pin register to the
first lane stage::

    eco: round 1, extracted, func mode, lane: 1 endpoints inside 0.15 ns, 0 failing,
      worst 0.084 ns over 45 stages, u_ingress1.pin_data[90]$_DFF_P_/Q to
      u_ingress1.stage1_x[19]$_DFF_P_/D
    eco: round 1, extracted, func mode, SRAM read of the banks: 0 endpoints inside
      0.15 ns, worst 0.226 ns

Sign-off gave::

    SIGNOFF PASS zaffre_rda_b4: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS zaffre_rda_b4_128: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The frozen check of the grade found no change to the ports, clock tree,
logic, pins, pin order or outline, and its changed share is 0.032% against
5%. It counts 19 cells resized and 10 moved, and all ten moved cells are
among the resized ones: nine moved by up to two rows and 29 um across, and
``rebuffer77572`` (``inv_2`` to ``inv_4``) by 24 rows and 47 um across. The
round's own summary and the project's ECO check count a cell as moved only
when it keeps its master, so they print no moved cell; each resized cell
counts once in the share. ``check-handoff`` found 0 misses on the views of both levels, and the
derivative's own checks (``make checks-b4``) and the lane register check of
both layouts passed. The derivative's spare cells are 486 of its 59,292
standard cells (0.82%). No script or patch of an earlier round was retired,
since the grade is made by the same round as before.

What failed or was not checked
------------------------------

* The grade's round aims at 0.15 ns of setup slack at 7.81 ns. The lane
  paths from the lane pin registers keep less than that after the round.
* The delivered layout was not laid out again with other thread counts or
  seeds, so its spread of results is not known. The earlier derivative had
  ranged from +0.142 to +1.293 ns over five near-identical netlists.
* The register spread is now set mostly by the origin lead, and the free
  registers alone spread over 0.273 ns, above the tree builder's aim of
  0.15 ns.
