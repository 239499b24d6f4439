Metal-only revision with the pooled bit
=======================================

The metal-only revision ``zaffre_rda_metal`` was made with ``make
signoff-metal`` from the released routed database of the 115 MHz block
(``build/layout/final.odb``, DEF ``7429085a``), which make rebuilt from the
frozen scripts in this build folder, byte for byte. The layout stage
``eco/metal.tcl`` rewires two spare cells and routes the touched nets again.
The revision was signed off with ``signoff run signoff/zaffre_rda_metal.toml
--record`` into ``build/signoff/metal`` with 8 threads (run
``eco_metal``), and the figures below come from that run and from the
stage's log.

The change
----------

Bit 0 of a report word becomes ``pooled``, the pool source's pop
(*Zaffre-RDA specification*, section *Metal-only revision*). The register
``u_report_mux.fifo_wr_data[0]`` keeps its place, its scan input and its
routed output to the FIFO macro. Its old next state and the inverted pop
meet in a spare nand2, whose output is the old next state or pop.

.. table:: Change list

   ==========================  =============  ===  ==========================  ======================
   cell                        master         pin  net before                  net after
   ==========================  =============  ===  ==========================  ======================
   ``spare_eastfifo_inv2_0``   ``inv_2``      A    ``spare_eastfifo_low_3``    ``_04791_``
   ``spare_eastfifo_inv2_0``   ``inv_2``      Y    none                        ``eco_pooled_old_n``
   ``spare_eastfifo_nand2_1``  ``nand2_1``    A    ``spare_eastfifo_low_0``    ``eco_pooled_old_n``
   ``spare_eastfifo_nand2_1``  ``nand2_1``    B    ``spare_eastfifo_low_0``    ``_04833_``
   ``spare_eastfifo_nand2_1``  ``nand2_1``    Y    none                        ``eco_pooled_next``
   ``fifo_wr_data[0]``         ``sdfrbpq_1``  D    ``_04791_``                 ``eco_pooled_next``
   ==========================  =============  ===  ==========================  ======================

``_04791_`` is the register's old next state, from an ``a21o_1`` beside it.
The netlist names no pop net. The stage finds it from the pool source's
credit register, ``u_report_mux.src_credit[3]``, whose D input is the nor2
of the core reset and the inverted pop: ``_04833_`` is that inverted pop,
from the ``inv_2`` ``_31840_``, and its input ``_01017_``, from the
``and2_1`` ``_28024_``, is the pop. Equivalence of the layout with the
synthesis of the patched RTL proves that the tapped net is the inverted
pop.

The stage ranks pairs of free spares (output open, every input on a tie
cell) by distance to the register and the drivers of their inputs, and
takes the nearest pair whose pins the router can reach. The two drive-1
inverters of the group ``eastfifo`` lie under their neighbours' held wires,
where the router finds no access point, so the nearest reachable inverter
is that group's ``inv_2``. The group keeps its two ``dfrbp_1``, two
``dfrbpq_1``, two nand2, three nor2, its ``a21o``, ``a22oi``, two mux2, three
inverters (both ``inv_1``, which the router could not reach here, and the
``inv_4``), three buffers and its ties.

Routing
-------

The stage starts an incremental global route, makes the change, detaches
the wires of the touched nets, ends the global route, and holds every other
net's wiring as fixed special wiring while the router routes the touched
nets. The held nets then take their wires back. Six nets were routed again,
as sign-off's ``frozen`` check counts them (``nets_rerouted`` 6):
``_04791_``, ``_04833_``, ``eco_pooled_old_n``, ``eco_pooled_next`` and the
tie nets ``spare_eastfifo_low_0`` and ``spare_eastfifo_low_3``. A comparison
of the net sections of the two DEFs, made for this record, found these six
alone changed. The router ended with no violation,
and no cell was added, removed, moved or resized::

   metal: holding 45038 nets with 769875 shapes
   metal: routing 6 nets again: _04791_ _04833_ eco_pooled_next eco_pooled_old_n spare_eastfifo_low_0 spare_eastfifo_low_3
   metal: 166420 instances, none added, removed, moved or resized

Slack
-----

.. table:: Slack of the block and of the register's D input, ns

   =====================================  ============  ============
   figure                                 released      revision
   =====================================  ============  ============
   block setup, func mode, slow corner    +0.683        +0.317
   block setup, func mode, fast corner    +2.259        +2.258
   block hold, func mode, slow corner     +0.192        +0.194
   block hold, func mode, fast corner     +0.051        +0.053
   block setup, shift mode, slow corner   +6.271        +6.271
   D setup through the inverted pop,      none          +3.966
   slow corner
   D setup through the old next state,    +3.510        +3.316
   slow corner
   D hold through the inverted pop,       none          +2.348 and
   slow and fast corners                                +0.834
   D hold through the old next state,     +0.765 and    +0.912 and
   slow and fast corners                  +0.276        +0.333
   =====================================  ============  ============

The figures are the stage's own timing on its extraction, read before the
route was accepted. Sign-off read +0.318 ns of setup and +0.050 ns of hold
on the revision, against +0.684 ns and +0.050 ns on the block.

The new path has 4 ns to spare. The block's worst path loses 0.37 ns,
because it passes the inverter that drives the inverted pop: the net
``_04833_`` runs from that inverter to the pool source's credit register
820 um away, and with the tap it is routed again over 1,060 um, more of it
on Metal4, so the inverter's load rises from 0.174 to 0.290 pF. The path
still meets setup at the slow corner.

.. table:: Forms of the change, block setup at the slow corner

   =============================================  ========  ==========================
   form and routing                               setup ns  outcome
   =============================================  ========  ==========================
   nor2 on the pop and2, other nets free          +0.310    two neighbours rerouted
   nand2 on the inverted pop, other nets free     +0.616    two neighbours rerouted
   nor2 on the pop and2, other nets held          +0.121    inv_2 of the group
   nand2 on the inverted pop, other nets held     +0.317    kept
   =============================================  ========  ==========================

With the other nets free, the router cleared two shorts of its first pass by
rerouting ``clknet_leaf_174_core_clk`` and ``net12434``, which the change
did not touch, so those forms were not kept.

Masks
-----

``make metal-masks`` compares the revision's GDS with the block's layer by
layer (``eco/compare_gds.py``): cell definitions first, then the top cell's
placements, with an exact XOR of the flattened shapes where they differ. It
fails on any changed base layer. Eight masks change, Metal2 to Metal5 and
Via1 to Via4, and every base layer, Metal1, TopVia1 and TopMetal1 are
equal::

   changed  10/0    Metal2.drawing       back-end  26        58.308    0
   changed  19/0    Via1.drawing         back-end  6         0.093     0
   changed  29/0    Via2.drawing         back-end  34        1.176     0
   changed  30/0    Metal3.drawing       back-end  22        39.205    0
   changed  49/0    Via3.drawing         back-end  12        0.433     0
   changed  50/0    Metal4.drawing       back-end  20        247.502   0
   changed  66/0    Via4.drawing         back-end  28        1.011     0
   changed  67/0    Metal5.drawing       back-end  14        27.845    0
   result: no base layer and 8 back-end layers (10/0 19/0 29/0 30/0 49/0 50/0 66/0 67/0) changed

The columns are polygons and area in um2 of the XOR. The Metal1 mask is
unchanged because each new Via1 lands inside its pin's Metal1, but
sign-off's layer check counts those landings as Metal1 changes::

   fail layer/Metal1: 4 changes: _04833_ (Via1_XY new at 827.035 693.42), eco_pooled_next (Via1_YY new at 828.055 692.58), eco_pooled_old_n (Via1_YY new at 826.07 696.36), spare_eastfifo_low_0 (Via1_YY gone from 827.04 693.42)

so the configuration's ``layers`` holds TopVia1, TopMetal1, TopVia2 and
TopMetal2. ``make metal-masks-fault`` adds a 0.5 um2 Activ rectangle to a copy
of the block's GDS (``eco/plant_base_change.py``), and the comparison fails
on it and names the layer::

   compare_gds: 1 base layer (1/0) and no back-end layer changed (23.3 s)
   changed  1/0     Activ.drawing        base      1         0.500     0

.. image:: eco_metal_zoom.png
   :width: 500
   :alt: the rerouted nets around the two spare cells, each in its own colour

The rerouted nets around the two spares, 100 by 80 um, drawn by ``make
metal-picture`` (``flow/picture.tcl`` in OpenROAD). ``eco_metal.png`` is the
whole block, where only ``_04833_`` can be seen, running north along the
east spine.

Sign-off
--------

::

   PASS  frozen       11 of 11 items passed, 249 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  slack        30 of 30 items passed, 145 s
   PASS  drc          3 of 3 items passed, 1667 s
   PASS  lvs          12 of 12 items passed, 598 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 40 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS zaffre_rda_metal: 31 passed; not applicable: rebuilt, levels, record

``frozen`` measured no cell added, removed, resized or moved and six nets
rerouted, and held ports, pins, pin order, outline, placement, base layers,
the clock tree and the layers from TopVia1 up to the released layout. The
goals bound the first four figures to zero. ``equiv`` proved the layout
equal to the synthesis of the patched RTL with ``scan_en`` at 0, and the
planted fault (bit 0 of report words held at 0) failed the revision's bench.

Testbench
---------

The revision's bench is the released one with ``eco/metal/bench.patch``:
the model sets bit 0 of a report word for a merge into a pool entry, every
word is compared whole, and each run prints its counts of bucket and pooled
reports. ``chain`` fails unless it received both kinds, and ``pool_full``
fails unless its last summary has an odd drop count. It ends on 65,535
drops, where a wrong bit 0 would read 65,534.

.. table:: Reports of the revision's bench runs

   ==============================  ============  ======
   run                             from buckets  pooled
   ==============================  ============  ======
   ``workload``                    72            0
   ``hot_bucket``                  31            1
   ``chain``                       8             185
   ``pool_full``                   640           522
   ``config_flush``                58            11
   ``threshold``                   8             1
   ``boxes``                       460           14
   ``core_reset``                  126           5
   ``rpt_reset``                   150           0
   ``backpressure``                852           380
   ``random``, two rounds          1,052         186
   ``flush_edges``                 248           0
   ==============================  ============  ======

The released testbench fails on the patched RTL in every run that receives
a pooled report (``make metal-released-bench``), on the scoreboard's word
check::

   metal: released bench, +test=hot_bucket: BENCH FAIL hot_bucket: unexpected word 6bf32de000724501 last 0 at 33266.0 ns
   metal: the released bench fails 9 runs on the pooled bit

``workload``, ``rpt_reset`` and ``flush_edges`` pass there, since they
receive no pooled report. The target was seen to fail once with the
released RTL in place of the patched copy (``METAL_RELEASED_RTL=rtl``),
where all twelve runs pass.

Coverage reached 100% of lines (699) and branches (304) of the patched RTL.
The mutants caught 28 of 30 drawn over all modules and 19 of 20 in control
logic. The survivors are the released block's three in ``rda_pool.v``
(*Mutants*), and no mutant of this draw fell on the new
line, so only the planted fault tests it there.

Views
-----

``make views-metal`` wrote the revision's GDS, LEF, Liberty, netlists, SPEF
and SDC into ``build/handoff/metal`` in 4.4 minutes, and ``check-handoff``
timed them against sign-off's run::

   check_handoff: build/signoff/metal/report.json: zaffre_rda_metal, PASS, on this layout, views at most 0.001 ns better and 0.001 ns worse
   check_handoff: func slow_1p08V_125C setup: views +0.3180 ns with zaffre_rda_slow_1p08V_125C.spef, sign-off +0.3180 ns, difference -0.0000 ns
   check_handoff: 0 misses

Not run
-------

* Two other draws of mutants, ``--seed 2`` and ``--seed 3``, were run for
  review on the patched RTL. Both met the bars, and neither drew the new
  line. Their 3 and 6 survivors lie in logic that the revision does not
  change (``rda_config.v`` line 126, ``rda_report_fifo.v`` line 110,
  ``rda_clock_gate.v`` line 10, ``rda_pool.v`` lines 198 and 472,
  ``rda_bank.v`` line 88, ``rda_report_mux.v`` line 116), and no test was
  added for them.

* The stage's choice was judged by its own timing and one whole sign-off;
  the other three forms of the table were judged by the stage's timing
  alone.
* The released bench's three runs without pooled reports do not test bit 0
  at 1. ``pool_full``'s odd-count check rests on its default drop count.
* Antenna rules on the rerouted nets rest on the router's check and
  sign-off's ``antenna`` check; the kit's stricter antenna deck was not run.
