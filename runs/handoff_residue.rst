Port budgets of the hand-off constraints at each corner
=======================================================

The hand-off SDC of each mode was written in one session with the slow
corner loaded, so ``at_mean_arrival`` named the register nearest the slow
corner's mean clock arrival as the reference pin of every port delay. The
check then timed all three corners with that file. Sign-off times each
corner in a session of its own and picks the register nearest that corner's
mean. On the 125 MHz layout the views read fast setup 0.024 ns better and
fast hold 0.021 ns worse than sign-off, with equal parasitics.

Cause
-----

Both worst paths at the fast corner are lane inputs, and they differ only in
the clock arrival at the reference pin (early for hold, late for setup, with
the 5% derate):

.. table:: Worst fast-corner paths of the 125 MHz layout, ns

   ===========================  =====  ===================================  =======  =====================================  =======  ==========
   endpoint                     check  views' reference                     arrival  sign-off's reference                   arrival  difference
   ===========================  =====  ===================================  =======  =====================================  =======  ==========
   ``u_ingress1.pin_data[14]``  hold   ``u_pool.gen_queue[2].item[0][47]``  0.7049   ``u_config.gen_origin[0].origin[13]``  0.7263   -0.0213
   ``u_ingress0.pin_data[42]``  setup  ``u_pool.gen_queue[2].item[0][47]``  0.7791   ``u_config.gen_origin[0].origin[13]``  0.8027   +0.0237
   ===========================  =====  ===================================  =======  =====================================  =======  ==========

The period does not set the difference. Written at 8.00 ns, the base
layout's views read fast hold +0.0411 ns, as at 8.70 ns, and written at
8.70 ns the 125 MHz layout's views read +0.0285 ns, as at 8.00 ns. The
register that the slow session picks sets it. In the 125 MHz layout 62
registers lie within 0.5 ps of the slow corner's mean, and at the fast
corner they spread from 0.027 ns before to 0.013 ns after its mean, so a
sub-picosecond change picks another one. The two cells that the 125 MHz ECO
resized moved the pick from ``gen_bank[2].u_bank.result_op[4]`` (fast hold
0.009 ns low) to ``u_pool.gen_queue[2].item[0][47]`` (0.021 ns low). The
120 MHz revision has the base layout and read as it does.

Fix
---

``flow/handoff.tcl`` now writes the constraints of each mode at each corner
in a session of its own (``sdc-MODE-CORNER``), with only that corner's
libraries and SPEF loaded, as the timing views already were. The slow
corner's file keeps the name ``zaffre_rda_MODE.sdc``, and the others are
``zaffre_rda_MODE_typ_1p20V_25C.sdc`` and
``zaffre_rda_MODE_fast_1p32V_m40C.sdc``. Each session reports the register
that each clock's budgets count from::

   handoff: func mode, slow_1p08V_125C, core_clk budgets from u_pool.gen_queue[2].item[0][47]$_DFFE_PP_/CLK, mean arrival 1.7872 ns
   handoff: func mode, fast_1p32V_m40C, core_clk budgets from u_pool.table_bucket[0][7]$_DFFE_PP_/CLK, mean arrival 0.7641 ns

The timing sessions of ``make check-handoff`` read the file of their own
corner and name it in their figures. ``flow/check_handoff.py`` reads all six
files, refuses figures timed with another corner's file, and prints the
differences to 0.1 ps.

Runs
----

The three layouts were rebuilt from commit ``fffb692`` with 4 threads
(``make synth place route gds``, ``make eco eco-gds``, ``make eco-125
eco-125-gds``), and their DEFs equal those of release 1.2 (``7429085a`` for
the base and the 120 MHz revision, ``e310104b`` for the 125 MHz revision).
Sign-off's references are timing runs of each configuration with
``--only slack,corners,clocks`` into ``build/signoff/full``,
``build/signoff/eco`` and ``build/signoff/eco_125``, each of which passed its
three checks. The views were written by ``make handoff`` before and after
the change, at the revision's ``CORE_PERIOD`` and with ``HANDOFF_SIGNOFF``
naming that run. Before the change, the 120 MHz views were only timed, by the
previous script's constraint and timing sessions.

.. table:: Func slacks of the views less sign-off's, ns

   ========  ========  =============  ============  ============  ===========
   layout    corner    setup, before  setup, after  hold, before  hold, after
   ========  ========  =============  ============  ============  ===========
   115 MHz   slow      -0.0013        -0.0013       -0.0008       -0.0008
   115 MHz   typical   +0.0098        +0.0006       -0.0087       -0.0004
   115 MHz   fast      +0.0097        +0.0004       -0.0087       -0.0003
   120 MHz   slow      -0.0013        -0.0013       -0.0008       -0.0008
   120 MHz   typical   +0.0098        +0.0006       -0.0087       -0.0004
   120 MHz   fast      +0.0097        +0.0004       -0.0087       -0.0003
   125 MHz   slow      -0.0002        -0.0002       -0.0008       -0.0008
   125 MHz   typical   +0.0172        +0.0006       -0.0154       -0.0004
   125 MHz   fast      +0.0237        +0.0004       -0.0213       -0.0003
   ========  ========  =============  ============  ============  ===========

In shift mode the setup differences were within 0.0001 ns before and after,
and the hold differences equal those of func mode.

What was left, and the second fix
---------------------------------

After the first fix the views read at most 0.0006 ns better and 0.0013 ns
worse than sign-off on the release 1.2 layouts. The hand-off sessions still
picked another of the registers within a picosecond of the mean than sign-off
did (at the fast corner of the 125 MHz layout ``u_pool.table_bucket[0][7]``
against ``u_config.gen_origin[0].origin[13]``, 0.5 ps apart). The arrival
helper that the SDC sources has two readings: sign-off's, in OpenROAD, and
one built from the public commands of the router, which counted 8,103
registers where OpenROAD counts 8,084 on the same layout.

On the four-bank layout the difference grew. The router's SDC session picked
``u_pool.gen_queue[3].item[0][44]`` at the typical corner, where sign-off
picked ``u_pool.gen_queue[0].item[2][5]``, and the views read typical setup
0.013 ns worse. With the SDC written in OpenROAD the registers equalled
sign-off's at every corner, but the router's timer then read the lane ready
output ``det0_ready`` at +2.2003 ns at the fast corner, 0.028 ns worse than
OpenROAD's +2.2279 ns on the same views, constraints and parasitics, which is
sign-off's figure. The difference lies in the required time at the output
(3.5963 against 3.66 ns), that is in how the router's timer takes the
reference pin's clock path.

The constraint sessions and the timing sessions of ``check-handoff`` now run
in OpenROAD and read the routed DEF with the LEFs that sign-off reads. The
physical and Liberty sessions stay in the router, which reads its own
database.

.. table:: Worst slacks of the views less sign-off's, both fixes, ns

   =============  ===========  ===========  ===========  ===========  ===========  ===========
   layout         slow setup   slow hold    typ. setup   typ. hold    fast setup   fast hold
   =============  ===========  ===========  ===========  ===========  ===========  ===========
   115 MHz        -0.0000      -0.0000      +0.0000      +0.0000      -0.0000      +0.0000
   125 MHz        +0.0000      -0.0000      +0.0000      +0.0000      -0.0000      +0.0000
   four banks     -0.0000      -0.0000      -0.0000      +0.0000      -0.0000      +0.0000
   =============  ===========  ===========  ===========  ===========  ===========  ===========

Shift mode agrees to 0.1 ps as well. The 115 and 125 MHz figures compare the
views of this build with the sign-off timing runs above, on DEFs equal to
those of release 1.2. The four-bank figures compare them with the whole
sign-off run of the four-bank layout that wrote its rows of
``runs/signoff.csv`` (run ``route_b4``). Before the second fix that layout's
views read typical setup -0.0130 ns with the router's constraints, and fast
setup -0.0276 ns with OpenROAD's constraints timed by the router.

``flow/check_handoff.py`` now allows 0.001 ns either way.

Failing inputs
--------------

``make check-handoff`` on a copy of the four-bank views, with every lane
input's late delay raised from 5.655 to 5.657 ns in the fast func SDC,
reported 1 miss at the tolerance of 0.001 ns::

   check_handoff: MISS func fast_1p32V_m40C setup: views +2.2259 ns with zaffre_rda_fast_1p32V_m40C.spef, sign-off +2.2279 ns, difference -0.0020 ns, worse by over 0.001

At the first fix's tolerance of 0.003 ns, ``make check-handoff`` on copies of
the fixed 125 MHz views failed as expected:

* With the typical and fast SDCs replaced by the slow one, as before the fix,
  it reported 6 misses::

     check_handoff: MISS func fast_1p32V_m40C setup: views +2.0394 ns with zaffre_rda_fast_1p32V_m40C.spef, sign-off +2.0157 ns, difference +0.0237 ns, better by over 0.003
     check_handoff: MISS func fast_1p32V_m40C hold: views +0.0285 ns with zaffre_rda_fast_1p32V_m40C.spef, sign-off +0.0498 ns, difference -0.0213 ns, worse by over 0.003

* With the lane inputs' ``-min`` delay raised from 0 to 0.005 ns in the fast
  func SDC, it reported 1 miss, which the check at 0.03 ns passed::

     check_handoff: MISS func fast_1p32V_m40C hold: views +0.0545 ns with zaffre_rda_fast_1p32V_m40C.spef, sign-off +0.0498 ns, difference +0.0047 ns, better by over 0.003

* ``flow/check_handoff.py`` on the 125 MHz views as the previous flow wrote
  them reported 7 misses, on the missing typical SDC and on figures that
  name no constraints.

What was not checked
--------------------

* Only the worst slack of each check, mode and corner is compared, not each
  endpoint or port.
* The Liberty views were already written one corner a session from the
  constraints themselves, and this change leaves them as they were. The
  integration tables rebuilt from the new base views equal those of release
  1.2. They were not compared with sign-off.
* No whole sign-off run was made on the 115 and 125 MHz layouts of this
  record.
