Layout timed with sign-off's cell Liberty
=========================================

After the grid fix (``grid_straps``) the route stage's final report read
+0.101 ns of setup and +0.023 ns of hold at 8.70 ns, where sign-off read
+0.229 and +0.090 ns. The ECO round at 8.33 ns had the same gap. This run
found its causes, removed them, and signed both revisions off again.

Cause
-----

Three things differed between the flow's timing and sign-off's.

* The final report read the constraints before the parasitics, so the port
  budgets took their reference register from unextracted clock arrivals.
  The ECO round already read them the other way round.
* The flow timed both corners with the nominal extraction, while sign-off
  takes 1.12 times the extracted capacitance at the slow corner and 0.88
  times at the fast corner. On the pool path from
  ``u_pool.gen_queue[1].count`` to ``u_pool.cur_item[24]`` at 8.33 ns the
  nominal extraction read +0.362 ns where sign-off read -0.012 ns, and its
  high-fanout nets were 9% lighter.
* The flow read the kit's cell Liberty (revision 0.1.4) and sign-off reads
  the flow platform's (revision 0.1.3). With capacitances within 1% of
  sign-off's, the kit's cell delays were 2 to 4% longer on that path, and
  it read -0.195 ns. The flow's netlist timed with the platform's Liberty
  and sign-off's parasitics gave all six of sign-off's func slacks within
  1 ps.

A fourth difference only touched the report. The hold repair puts 0.07 ns
of extra hold uncertainty on the macro clock pins, and reading the
constraints again did not remove it, so the report's hold at the SRAM
inputs carried that margin.

Fix
---

The route stage's final report and the ECO round read the parasitics, then
the constraints, then the parasitics again. Both write corner copies of
each extraction (``flow/scale_spef.py``, 1.12 and 0.88 times every
capacitance) and read one for each corner. Every layout stage and the
hand-off views read the platform's cell Liberty, and the final report takes
the macros' extra hold uncertainty off. Synthesis still reads the kit's
Liberty for its own estimate, and the netlist is unchanged.

The Liberty change moved the repairs, so the layout changed from the
placement on. The hold repair at global route found 127 endpoints below
its margin, against 269, and inserted 464 buffers, against 768.

Result
------

``signoff run signoff/zaffre_rda.toml --record`` into ``build/signoff/full``
gave SIGNOFF PASS with the die-area goal in::

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS zaffre_rda: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Flow against sign-off, func mode, worst slack

   ====================  ==============  ==============  ==============  ==============
   layout                flow setup      sign-off setup  flow hold       sign-off hold
   ====================  ==============  ==============  ==============  ==============
   kit Liberty, 8.70     +0.101 ns       +0.229 ns       +0.023 ns       +0.090 ns
   this run, 8.70        +0.319 ns       +0.355 ns       +0.029 ns       +0.053 ns
   ====================  ==============  ==============  ==============  ==============

The flow's figures are the route log's extracted lines, and its hold is
the fast corner's. The setup paths are the same (the pool path above). The
worst hold paths differ: in the route log it is the report FIFO's write
address into its SRAM (``u_report_fifo.wr_ptr[0]`` to
``u_fifo_mem_lo.u_macro/A_ADDR[0]``, +0.029 ns), which sign-off reads at
+0.113 ns, and in sign-off it is a lane input into its pin register
(``det1_data[95]`` to ``u_ingress1.pin_data[95]``, +0.053 ns). The
remaining gap of 0.036 ns in setup and the different hold at the SRAM
input were not traced further. The flow reads lower than sign-off in both,
so its repairs keep a margin.

.. table:: Sign-off figures, 115 MHz, before and after

   ============================  ============================  ============================
   figure                        kit Liberty, ``grid_straps``  platform Liberty, this run
   ============================  ============================  ============================
   setup slack, slow, func       +0.229 ns                     +0.355 ns
   worst setup path              ``det0_valid`` to             ``u_pool.gen_queue[1]``
                                 ``u_ingress0.credits[3]``     ``.count[0]`` to
                                                               ``u_pool.cur_item[24]``
   hold slack, fast              +0.090 ns                     +0.053 ns
   report clock, setup / hold    +2.225 / +0.153 ns            +2.220 / +0.145 ns
   power, workload               73.6 mW                       74.0 mW
   static IR drop, VDD / VSS     0.067% / 0.050%               0.048% / 0.073%
   cell area                     852,900 um2                   851,090 um2
   utilization, final            58.2%                         58.1%
   global route over held-back   3,443 tracks                  3,245 tracks
   ============================  ============================  ============================

The 120 MHz revision on this layout is recorded in ``eco_120.rst``.
