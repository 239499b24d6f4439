128 MHz grade of the four-bank derivative by timing ECO
=======================================================

The 128 MHz grade ``zaffre_rda_b4_128`` (7.81 ns) was made with ``make
b4-eco-128 b4-eco-128-gds b4-eco-128-check`` from the frozen, routed
115 MHz layout of the four-bank derivative of release 2.0
(``build/b4/layout/final.odb``, DEF checksum ``334f0144``), under the ECO
rules of the block's revisions. The layout was the clean build of release
2.0, taken over unchanged. The grade was signed off with ``signoff run
signoff/zaffre_rda_b4_128.toml --record`` into ``build/signoff/b4_128``,
with 8 threads, and the figures below come from that run and from the
round's log. The round reads the flow's corner copies of its extraction,
which are sign-off's own parasitics (``extraction``).

Start paths at 7.81 ns
----------------------

With the lane budgets at 65% of 7.81 ns (5.08 ns) and the locked 0.261 ns
of setup uncertainty, the frozen layout misses setup at one endpoint.
Sign-off read it on the frozen DEF with ``signoff run --only
parasitics,slack`` and a copy of the grade's configuration that named the
frozen DEF::

   fail setup/func/slow_1p08V_125C: -0.010781 ns (at least 0), gen_bank[3].u_bank.merge_select[3]$_DFFE_PP_/Q to gen_bank[3].u_bank.result_body[5]$_DFFE_PP_/D; 1 of 20089 endpoints miss, by 0.01078 ns in all

The round's own reading of the same extraction was -0.011 ns. Shift mode
keeps +6.673 ns of setup, and hold at the fast corner is +0.065 ns in both
modes, above the round's hold margin of 0.03 ns, so only func setup needs
work. The round groups every setup endpoint within 1.0 ns of its margin
(0.15 ns) by the class of its path, in both modes. Shift mode has no
endpoint in that window. In func mode, 21 endpoints lie inside the margin:

.. table:: Setup at the slow corner before the round, func mode, by path class

   ======================  ======  =======  =======  ======  ====================  =======
   class                   inside  failing  worst    stages  slowest stage         skew
                           0.15                                                    against
   ======================  ======  =======  =======  ======  ====================  =======
   bank merge loop         9       1        -0.011   25      ``nand2_1``, 1.207    +0.182
   pool queue              4       0        +0.009   23      ``nand4_1``, 1.005    +0.213
   lane                    6       0        +0.058   37      ``nor2_1``, 0.425     +0.191
   SRAM read of the banks  2       0        +0.093   2       ``buf_1``, 0.359      n/a
   report multiplexer      0       0        +0.172   33      ``a22oi_1``, 0.520    +0.230
   into FIFO write data
   SRAM read of the pool   0       0        +0.332   2       ``buf_1``, 0.169      n/a
   and free list
   crossbar                0       0        +0.372   19      ``nand4_1``, 1.051    +0.232
   SRAM address and        0       0        +0.576   17      ``nor3_1``, 0.737     +0.612
   write data
   ======================  ======  =======  =======  ======  ====================  =======

Slacks, delays and skews are in ns. The skew is the launch clock's arrival
less the capture clock's, so a positive figure works against the path.
The configuration, the report FIFO, the rest of the report multiplexer and
other paths keep +0.65 to +0.98 ns. No path from a bank into the pool lies within 1.15 ns,
so the bank-to-pool class does not appear. The report FIFO's read runs on
``rpt_clk`` and keeps over 3 ns.

Bank merge loop
   The worst path runs from bank 3's ``merge_select[3]`` through a chain of
   four inverters that the flow's repair built (``rebuffer18224`` to
   ``rebuffer18219``, three of them ``inv_1``) into the match and merge
   logic and back to ``result_body[5]``. One stage takes 1.207 ns:
   ``_45485_`` (``nand2_1``) drives five loads and 149 fF with a 1.38 ns
   slew. The launch register sits 0.18 ns late on the frozen tree. The limit
   is small drivers on long nets, so the fix is larger drivers on the select
   chain.
Pool queue
   From ``u_pool.gen_queue[2].count[0]`` to ``u_pool.cur_item[19]``, 23
   stages, with a ``nand4_1`` at 1.005 ns and 0.21 ns of skew against the
   path. It is within 0.01 ns of zero, and a stronger gate on the item
   selection is the fix.
Lane
   The ingress's subtraction and window compare, from
   ``u_ingress1.pin_data[90]`` to ``stage1_y[19]``, is 37 stages deep with
   no stage over 0.43 ns. It is limited by logic depth, which an ECO cannot
   change, so only the fan-out buffers and gates on it can be sized.
SRAM read of the banks
   From ``gen_bank[0].u_mem_lo.u_macro/A_DOUT[1]`` to
   ``gen_bank[0].u_bank.read_data[0]``, two stages. The macro takes 6.94 ns
   with the derate, and ``rebuffer22169`` (``buf_1``) between the pin and
   the register drives 55 fF in 0.36 ns. The macro's time and the frozen
   clock cannot move, so the buffer is the only thing to size (see the
   ceiling in the *Zaffre-RDA specification*, section Timing budget).

The plan was one round of setup repair with the specification's margin of
0.15 ns, which sizes and buffers the gates on every path inside it, and no
hold repair. Unchanged cells are locked during legalization, so only
resized or new cells can move.

Round 1
-------

The repair sized 14 cells and added none::

   eco: round 1 added 0, removed 0, resized 14, moved 0 instances, 14 of 53617 (0.03%)
   eco: round 1 routes 30 nets again

On the merge loop it raised three of the select chain's inverters one size
(``rebuffer18217`` to ``inv_4``, ``rebuffer18219`` and ``rebuffer18223`` to
``inv_2``). On the pool queue it raised ``_48300_`` to ``and2_2``, on the
lane ``_33141_`` to ``nor2_2`` and the fan-out buffers ``fanout17475`` and
``fanout17587`` one size each, and on the bank read ``rebuffer22169`` to
``buf_2``. The other six (``_34027_``, ``_34038_``, ``_61096_``,
``max_cap12863``, ``rebuffer21590``, ``rebuffer22050``) are on paths outside
the ten worst of the start report and were not traced to a class. The
legalizer moved ``rebuffer22169`` one row up, so sign-off's frozen check
counts one moved cell, while ``eco/check_eco.py`` counts that instance once,
as resized.

.. table:: Worst slacks by round, ns (round log; sign-off: ``build/signoff/b4_128``)

   ========  ==========  =========  ===========  ==========  =====  =======  =======  =====
   round     func setup  func hold  shift setup  shift hold  added  resized  removed  moved
             slow        fast       slow         fast
   ========  ==========  =========  ===========  ==========  =====  =======  =======  =====
   start     -0.011      +0.065     +6.673       +0.065      0      0        0        0
   1         +0.153      +0.065     +6.673       +0.065      0      14       0        0
   sign-off  +0.153      +0.065     +6.673       +0.065      0      14       0        1
   ========  ==========  =========  ===========  ==========  =====  =======  =======  =====

The cumulative share is 14 of 53,617 instances (0.03%), against 5%.

.. table:: Setup at the slow corner after the round, func mode, by path class

   ======================  ======  =======  ======  ====================  =======  ============
   class                   before  after    stages  slowest stage         skew     inside 0.15
                                                                                   after
   ======================  ======  =======  ======  ====================  =======  ============
   bank merge loop         -0.011  +0.190   22      ``nand2_1``, 1.175    +0.181   0
   pool queue              +0.009  +0.166   23      ``nand4_1``, 1.005    +0.213   0
   lane                    +0.058  +0.153   40      ``buf_1``, 0.334      +0.176   0
   SRAM read of the banks  +0.093  +0.178   2       ``buf_1``, 0.326      n/a      0
   report multiplexer      +0.172  +0.172   33      ``a22oi_1``, 0.520    +0.230   0
   into FIFO write data
   SRAM read of the pool   +0.332  +0.332   2       ``buf_1``, 0.169      n/a      0
   and free list
   crossbar                +0.372  +0.372   19      ``nand4_1``, 1.051    +0.232   0
   ======================  ======  =======  ======  ====================  =======  ============

After the round the worst path of the merge loop starts at
``result_body[8]`` and no longer passes the select chain. The worst bank read
is now ``A_DOUT[2]`` to ``read_data[1]``, and the worst path of the grade is
the lane's ``u_ingress0.pin_data[92]`` to ``stage1_y[19]``, 40 stages, which
sign-off reads the same::

   setup/func/slow_1p08V_125C 0.15315 ns (at least 0)
   hold/func/fast_1p32V_m40C 0.06527 ns (at least 0)

Only one round was needed, so no second or third attempt was made.

Sign-off
--------

The grade's sign-off passed every check, with the frozen check comparing
the real edits::

   PASS  frozen       6 of 6 items passed, 302 s
   PASS  slack        30 of 30 items passed, 130 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS zaffre_rda_b4_128: 30 passed; not applicable: rebuilt, levels, faults, record

.. table:: Sign-off figures of the grade beside the 115 MHz derivative (``build/signoff/b4_128``; the derivative's column from release 2.0)

   ==================  ===========================  ============================
   figure              128 MHz grade                115 MHz derivative
   ==================  ===========================  ============================
   period              7.81 ns                      8.70 ns
   setup slack         +0.153 ns                    +0.879 ns
   hold slack          +0.065 ns                    +0.065 ns
   cells resized       14                           n/a
   cells moved         1 (sign-off), 0 (own check)  n/a
   nets rerouted       27                           n/a
   eco_changed_share   2.61e-04 (at most 0.05)      n/a
   power               92.9 mW at the workload      83.6 mW at the workload
                       at 7.81 ns                   at 8.70 ns
   IR drop             0.066% (VDD), 0.080% (VSS)   0.059% (VDD), 0.072% (VSS)
   DRC, LVS            pass                         pass
   ==================  ===========================  ============================

``eco-check`` found the 13 macros, the die and the 288 pins equal to the
frozen layout, and 14 instances resized and none moved. The lane-register
check passes on the grade's DEF (194 inputs into flops, 2 readies from
flops). The hand-off views at 7.81 ns (``make views-b4-128``) matched
sign-off's slacks within 0.001 ns at every corner and mode, with 0 misses.
The picture ``runs/eco_b4_128.png`` marks the 14 resized cells.

.. image:: eco_b4_128.png
   :width: 300
   :alt: routed 128 MHz grade of the four-bank derivative with its 14 resized cells circled in yellow

Not done: the six resized cells outside the start report's ten worst paths
were not traced to a class, and congestion detours on the class paths were
not measured.
