125 MHz revision by timing ECO
==============================

The 125 MHz revision (8.00 ns) was made with ``make eco-125 eco-125-gds
eco-125-check`` from the frozen, routed 115 MHz layout of release 1.1
(``build/layout/final.odb``, DEF checksum ``7429085a``), under the ECO rules
of the 120 MHz revision. The layout was built again in a scratch folder
with 8 threads, with the flow of release 1.2, and gave the release 1.1 DEF
byte for byte. The revision was signed off there with ``signoff run
signoff/zaffre_rda_125.toml --record`` into ``build/signoff/eco_125``, with
8 threads, and the figures below come from that run and from the round's
log. The clean build of release 1.2 gave the same revision DEF
(``release_1_2``). The round reads the flow's corner copies
of its extraction, which since ``extraction`` are sign-off's own parasitics.

Start paths at 8.00 ns
----------------------

With the lane budgets at 65% of 8.00 ns (5.20 ns) and 0.261 ns of setup
uncertainty, the frozen layout misses setup at one endpoint. Sign-off read
it before the round (``signoff run --only parasitics,slack`` on the frozen
DEF)::

   fail setup/func/slow_1p08V_125C: -0.016174 ns (at least 0), u_report_mux.queue_count[3][0]$_DFF_P_/Q to u_report_mux.fifo_wr_data[33]$_DFFE_PP_/D; 1 of 17064 endpoints miss, by 0.01617 ns in all

Hold at the fast corner was +0.050 ns in both modes, above the round's
hold margin of 0.03 ns, so only setup needs work. The round groups every
setup endpoint within 0.5 ns of its margin (0.15 ns) by the class of its
path and reads the worst path of each class:

.. table:: Setup at the slow corner before the round, func mode, by path class

   =================================  ======  =======  =======  ======  ===================  ======
   class                              inside  failing  worst    stages  slowest stage        skew
                                      0.15                                                   against
   =================================  ======  =======  =======  ======  ===================  ======
   report multiplexer into FIFO       2       1        -0.017   25      ``and4_1``, 1.138    +0.312
   write data
   lane                               0       0        +0.210   32      ``nand4_1``, 0.539   +0.174
   pool queue                         0       0        +0.382   20      ``buf_2``, 0.782     +0.122
   SRAM read                          0       0        +0.441   2       ``buf_4``, 0.238     n/a
   crossbar                           0       0        +0.449   18      ``nand4_1``, 1.157   +0.116
   bank merge loop                    0       0        +0.579   27      ``buf_2``, 0.629     +0.156
   =================================  ======  =======  =======  ======  ===================  ======

Slacks, delays and skews are in ns. The skew is the launch clock's arrival
less the capture clock's, so a positive figure works against the path.

Report multiplexer into the FIFO write data
   The worst path runs from ``u_report_mux.queue_count[3][0]`` through the
   queue selection to ``u_report_mux.fifo_wr_data[33]``. Its launch register
   sits on a branch of the tree that arrives 0.312 ns after the capture
   register's, and the tree is frozen, so the fix must be in the data path.
   Of its 25 stages, one takes 1.138 ns: ``_32434_`` (``sg13g2_and4_1``)
   drives 158 fF of wire to a single ``nand2b_1`` with a 1.0 ns slew. The
   slack of 1.1 was above the repair margin, so this gate was never sized.
   A stronger driver on that net is the fix, and it needs no new cell.
   The second endpoint inside the margin, ``fifo_wr_data[51]``, shares the
   path's first seven stages and then passes ``_27715_`` (``a21o_2``), which
   drives seven loads.
Lane
   The ingress's die-origin subtraction and window compare, from
   ``u_ingress1.pin_data[92]`` to ``stage1_x[19]``, is 32 stages deep with no
   stage over 0.54 ns. It is limited by logic depth, and with +0.210 ns it
   needs no change.
Pool queue, SRAM read, crossbar and bank merge loop
   Each keeps over 0.38 ns. The slow stages (a ``buf_2`` at 0.78 ns on the
   pool's report credits, a ``nand4_1`` at 1.16 ns in the crossbar) are
   small drivers on long nets, like the report multiplexer's, and would be
   the next to size. None is touched here.

Congestion detours were not measured on these paths.

The plan was therefore a round of setup repair with the specification's
margin, which sizes gates on the paths inside it, and no hold repair. The
round uses the repair's own sizing, buffering and cloning, all of which the
frozen ``logic`` item allows. Unchanged cells are locked during
legalization, so only resized or new cells can move.

Round 1
-------

The repair sized two gates and added none::

   eco: round 1 added 0, removed 0, resized 2, moved 0 instances, 2 of 44926 (0.00%)
   eco: round 1 routes 7 nets again

``_32434_`` became ``sg13g2_and4_2`` to drive the 158 fF net, and
``rebuffer16517``, an ``inv_2`` behind ``_27715_`` on the second endpoint's
path, became ``inv_1``, which lightens the seven-load net of ``_27715_``. The router rewired the
7 nets on those cells' pins and left the rest as routed.

.. table:: Worst slacks by round, ns (round log: flow's extraction; sign-off: ``build/signoff/eco_125``)

   ========  ==========  =========  ===========  ==========  =====  =======  =======  =====
   round     func setup  func hold  shift setup  shift hold  added  resized  removed  moved
             slow        fast       slow         fast
   ========  ==========  =========  ===========  ==========  =====  =======  =======  =====
   start     -0.017      +0.051     +6.271       +0.051      0      0        0        0
   1         +0.158      +0.051     +6.271       +0.051      0      2        0        0
   sign-off  +0.158      +0.050     +6.271       +0.050      0      2        0        0
   ========  ==========  =========  ===========  ==========  =====  =======  =======  =====

The worst path after the round is ``u_report_mux.queue_count[3][0]`` to
``u_report_mux.fifo_wr_data[51]``, 26 stages with the same 0.31 ns of skew
against it, and ``fifo_wr_data[33]`` has left the list of paths within
0.15 ns. The round's reading and sign-off's agree to the third decimal in
setup and within 0.002 ns in hold::

   setup/func/slow_1p08V_125C 0.15808 ns (at least 0), u_report_mux.queue_count[3][0]$_DFF_P_/Q to u_report_mux.fifo_wr_data[51]$_DFFE_PP_/D
   hold/func/fast_1p32V_m40C 0.04976 ns (at least 0), det1_data[14] to u_ingress1.pin_data[14]$_DFF_P_/D

Sign-off
--------

The revision's sign-off passed every check, with the frozen check
comparing the real edits::

   PASS  frozen       6 of 6 items passed, 245 s
   PASS  slack        30 of 30 items passed, 108 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS zaffre_rda_125: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures of the revision

   ==================  ==================================================
   figure              value
   ==================  ==================================================
   cells added         0
   cells removed       0
   cells resized       2
   cells moved         0
   nets rerouted       6
   placed cells        44,915
   eco_changed_share   4.45e-05 (goal at most 0.05)
   power               79.7 mW at the workload at 8.00 ns
   IR drop             0.118% (VDD), 0.053% (VSS)
   DRC, LVS            pass
   ==================  ==================================================

``eco-check`` found the macros, the die and the 288 pins equal to the frozen
layout, and 2 instances resized and none moved. ``lane-registers-final``
passes on the revision's DEF. The picture ``runs/eco_125.png`` marks the two
resized cells.

.. image:: eco_125.png
   :width: 300
   :alt: routed 125 MHz revision with its two resized cells circled in yellow

With the flow's earlier extraction, which read setup 0.094 ns below
sign-off on this layout, the same round started from -0.110 ns and resized
19 cells, for +0.163 ns by its own reading (``extraction``).

What was not run
----------------

* One round met 8.00 ns, so no second or third attempt was needed and
  none was made.
* The round's repair was not limited to the classes above. It acted only on
  the endpoints inside its margin, which were all in the report multiplexer.
* The clock tree was not touched, so the 0.31 ns of skew against the report
  multiplexer's paths stays for any later revision.
