Flush summary and report credits repaired, every level laid out again
=====================================================================

Two faults of the RTL and one of the constraints were repaired, and every
level that carries the RTL was laid out again with 8 threads from clean
clones of commit ``89904a1``, with the metal-only stage of ``09ed16f``, and
signed off at commit ``15080f2``, which changes no layout input: the block and its 120 MHz, 125 MHz and metal-only
revisions in one build folder, the four-bank derivative, its 128 MHz grade
and the low-power revision in another. Each level was signed off with
``signoff run ... --record`` into the folder that ``make signoff`` uses, one
run at a time (run ``report_path_repair``). The figures below come from those
runs and from the flow's logs.

The faults
----------

A flush's summary word was signalled taken when the report multiplexer
loaded it into its output register. With the FIFO full, or its write side
held by a report reset, the word waited there while the sweep reopened the
lanes, and a core reset then cleared it. The host lost the table's end
marker and its drop count.

A bank took a report credit at issue and got it back a cycle after the
multiplexer popped the report: read, merge, result, report register, queue
write, pop and the credit pulse, a loop of seven cycles against four
credits. A bank whose every record confirmed an entry ran at four records in
seven cycles.

The constraints bounded the FIFO crossings at 8.0 ns, which is not below the
core period of the 125 MHz revision (8.00 ns) or the 128 MHz grade
(7.81 ns).

Tests
-----

The ``core_reset`` run now goes on to six flushes whose summary cannot enter
the FIFO at once (259 reports held with ``rpt_tready`` low, or the report
reset held), each followed 20 to 120 cycles later by a core reset of 1 to 4
edges. Once the lanes have reopened the summary must follow every report.
The ``hot_bucket`` run goes on to 200 records on one lane, each confirming
an entry of one bank, and requires 200 handshakes in 202 edges, then 200
records that confirm pooled entries one hop down their chains, held to the
pool's own rate. ``+test=summary_reset`` and ``+test=confirm_rate`` run the
two parts alone. Both runs fail on the earlier RTL and pass on the repaired
one, at three and four banks:

.. table:: The two runs on the earlier and the repaired RTL

   ==============  ==============================================  ===================================
   run             earlier RTL                                     repaired RTL
   ==============  ==============================================  ===================================
   ``core_reset``  fails: lanes reopen 520 edges after the flush,  passes: 259 reports, then the
                   summary lost after 259 reports                  summary once the lanes reopen
   ``hot_bucket``  fails: 200 confirming records in 336 edges      passes: 200 in 200 edges
                   (0.595 a cycle)                                 (``confirm_per_cycle`` 1.000)
   ==============  ==============================================  ===================================

The pool part gave 0.250 a cycle on both RTLs, the rate of a one-hop walk,
and 0.222 with the pool's report credits cut to 2, so its 4 credits do not
limit it. With the summary still in the output register and the lanes
closed, a core reset ends the flush and the summary is lost, which the
specification now states (*Core reset alone*). The runs were kept at
twelve, sign-off's limit, by running the new parts inside two existing runs.

The repair
----------

.. table:: RTL changes

   ===========  ==============================================================
   commit       change
   ===========  ==============================================================
   ``fe7de74``  The summary is taken on the edge at which the FIFO takes it. A
                bank spends a returning report credit on the cycle it arrives
                (a loop of six), has 6 report credits, and its report queue 6
                entries. The pool keeps 4.
   ``fa6df09``  A queue's pointers are two bits for four entries and three for
                six. Sign-off's RTL comparison had found all 248 bits of the
                pool's queue different, since synthesis wrote past the fourth
                entry at the pointer's low bits.
   ``6142586``  Each queue has a registered fill flag, which takes the count's
                zero test off the start of the arbiter's paths.
   ``89904a1``  A read past a six-entry queue's last entry takes entry 0. The
                RTL read there was unknown, and equivalence of the placed
                netlist to the RTL ended inconclusive on the report word.
   ===========  ==============================================================

Eight report credits with eight-entry queues would have run at one record a
cycle too, but a synthesis of that form outside the flow gave 4,784 cells
more at three banks, about 240 for each entry of each source. At that rate
the derivative would have come to about 47,600 cells, an estimate over its
bar of 46,500. Spending the credit on arrival shortens the loop to six
cycles, so six entries a bank suffice.

The constraints now bound each crossing at 90% of the level's shorter
functional period: 7.83 ns at 115 MHz, 7.49, 7.20 and 7.02 ns at 120, 125
and 128 MHz, in both modes. Each level's configuration sets ``max_delay_ns``
to its bound. The timing revisions' shift mode first lacked the core period,
so the 125 MHz revision's first sign-off failed ``sdc`` on a 7.83 ns bound;
its shift mode now takes the period too, and it was signed off again.

Layouts and sign-off
--------------------

.. table:: Every level, release 4.0 against this run (setup at the slow corner and the level's period, hold at the fast corner, power at the workload)

   ======================  ===============  ===================  ===============  =================  =================  ==========
   level                   sign-off         setup, ns            hold, ns         power, mW          cells, logic and   DEF
                                                                                                     synthesized
   ======================  ===============  ===================  ===============  =================  =================  ==========
   ``zaffre_rda``          PASS             +0.684 to +0.907     +0.050 to        73.4 to 77.9       32,753 to 34,336,  ``be42c285``
                                                                 +0.044                              37,013
   ``zaffre_rda_120``      OPEN [1]_        +0.314 to +0.537     +0.050 to        76.6 to 81.2       as the block       ``be42c285``
                                                                 +0.044
   ``zaffre_rda_125``      OPEN [1]_        +0.158 to +0.207     +0.050 to        79.7 to 84.5       as the block       ``be42c285``
                                                                 +0.044
   ``zaffre_rda_metal``    PASS             +0.318 to +0.899     +0.050 to        73.4 to 77.9       37,246 in all      ``fcedb301``
                                                                 +0.044
   ``zaffre_rda_b4``       PASS             +0.879 to +0.146     +0.065 to        83.6 to 85.4       39,038 to 40,902,  ``c8c0e57a``
                                                                 +0.057                              44,360
   ``zaffre_rda_b4_128``   OPEN [2]_        +0.153 to -0.165     +0.065 to        92.9 to 94.9       as the             ``87f9e012``
                                                                 +0.057                              derivative
   ``zaffre_rda_b4_lp``    PASS             +0.582 to +1.190     +0.074 to        48.6 to 48.8       26,591 to 27,614,  ``79967782``
                                                                 +0.058                              28,902
   ======================  ===============  ===================  ===============  =================  =================  ==========

.. [1] The ECO round changed nothing, so sign-off's frozen check and the
   changed-share goal stay as ``tool:`` rows in ``signoff/pending``, and
   ``eco-check`` stands in (0 instances changed).
.. [2] The setup miss stands in ``signoff/pending``; every other check,
   the frozen comparison and the goals passed.

The timing revisions are now sized by the synthesized netlist of the level
that they revise, so their size check counts 34,336 logic cells, and the
grade 40,902, against the ceiling of 46,500. Every other figure of the
levels' targets tables was met as before, except the grade's setup and the
power figures above. The block, the derivative and the low-power revision
keep the 9-cycle write latency (``make latency``, ``make latency-b4``), 2.0
detections a cycle on two banks and 1.0 on a hot bucket. Global routing went
over the held-back capacity by 3,676 tracks in the block (1,977 in release
4.0), 12,108 in the derivative (1,358) and 1,450 in the low-power revision
(1,713), and over the full capacity nowhere.

The derivative and the low-power revision were signed off with all checks
passed. The project's own checks passed on every layout: ``scan-sim``,
``xcheck``, ``xcheck-netlist``, ``latency`` and its planted fault,
``check-floorplan``, ``eco-check``, ``lane-registers`` on the synthesized,
placed and routed netlists, ``eqcheck-place`` at three banks and
``eqcheck-synth`` and ``eqcheck-place`` of the low-power revision, and the
metal-only revision's mask comparison with its planted fault and its
released-bench check. ``check-handoff`` compared the views with sign-off:
0 misses for the block, each revision and the derivative's three levels, with the 125 MHz
revision's views made after its second sign-off.

Closing the derivative and its grade
------------------------------------

The derivative's first layout on the repaired RTL reached +0.234 ns at
8.70 ns and missed the grade's 7.81 ns by 0.656 ns on 131 endpoints. The
ECO round's repair kept none of the changes it tried, and had cut the wires
of the 853 nets it touched, which the round then left open; the round now
routes again every net left without wires. Three attempts followed:

1. The derivative's own repairs after the clock tree and after routing aim
   at 1.04 ns, the grade's 0.15 ns margin at 7.81 ns. One layout reached
   +1.059 ns at 8.70 ns and +0.169 ns at 7.81 ns, the next, on a netlist
   differing only in the pool queue's pointers, +0.251 ns and -0.646 ns.
2. The lane paths from the pin register's die field through the origin
   table ran 2.5 mm between registers 210 um apart, because the table was
   placed in the channel south of the lanes. Global placement now weights
   nets by timing at four banks, with the netlist left alone. Layouts of
   three netlists reached +0.560, +1.293 and +0.142 ns at 8.70 ns.
3. The router's own repair of routed timing on the first layout, tried
   outside the flow, gained 0.19 ns with 10 cells, to -0.451 ns.

On the final netlist the derivative keeps +0.146 ns at 8.70 ns, and the
grade's ECO round resized 15 cells and left it at -0.165 ns on 4 endpoints,
the lane paths from the gated origin registers of the configuration. Their
clock arrives 0.17 ns after the free registers' in this tree, and the
registers spread over 0.397 ns at the slow corner against 0.126 ns in the
block. The round may not change the tree, so the miss stays in
``signoff/pending`` with its figure. Global routing of the derivative went
over the held-back capacity by 12,108 tracks, against 1,358 in release 4.0's
derivative; none went over the full capacity.

The metal-only revision
-----------------------

On the repaired block the pool's pop logic lies about 1,000 um from the
report register. The stage's first form, a nand2 beside the register on the
inverted pop, driven by an ``inv_1``, took the block from +1.253 to
-0.063 ns on one layout, and the stage accepted it, since it timed only the
paths through the new inputs. The stage now puts a spare buffer on the
inverted pop, or a spare inverter on pop, near that net as a repeater,
times every routed trial and refuses one that leaves the block, a new path
or a hold below its margin. It follows buffers back from the credit
register's reset gate, and taps the inverted pop alone where no net carries
pop itself.

On the final block the stage took its first way: the ``nand2_1`` and the
``inv_2`` of the group ``eastfifo`` beside the register, and the ``buf_4``
of the group ``eastpool``, 204 um from the inverted pop (``net14892``), as
its repeater. It routed 8 nets again (``_04435_``, ``net14892``, the three
new nets and three tie nets) and held every other net's wiring.

.. table:: The metal-only revision, release 4.0 against this run

   ===============================  ===================  ===================
   figure                           release 4.0          this run
   ===============================  ===================  ===================
   block setup, released layout     +0.684 ns            +0.907 ns
   revision setup, slow corner      +0.318 ns            +0.899 ns
   revision hold, fast corner       +0.050 ns            +0.044 ns
   spares used                      2                    3
   nets routed again                6                    8
   masks changed                    Metal2 to Metal5,    Metal2 to Metal5,
                                    Via1 to Via4         Via1 to Via4
   sign-off                         SIGNOFF PASS         SIGNOFF PASS
                                                         (31 passed)
   ===============================  ===================  ===================

Sign-off's frozen check passed on all 11 items (no cell added, removed,
moved or resized, placement, base layers and clock tree equal), and its
planted fault was caught. The released testbench fails 9 of its 12 runs on
the revision's pooled bit, and ``metal-masks-fault`` fails on a planted
Activ rectangle, as before.

The low-power revision's power
------------------------------

The revision closed again on DEF ``3285567a`` (the power script's checksum
of its DEF), so ``runs/power_b4_lp_closures.csv`` now types release 3.1's
column from the power record at commit ``15527b6`` and lists this run. Its
total is 48.80 mW against 48.61 mW in release 3.1, with 17 more gates and a
clock group 0.32 mW higher, and it stays under every power bar.

.. Generated by flow/power_table.py from runs/power_b4_lp_closures.csv and --revision build/signoff/b4_lp build/b4_lp/layout/zaffre_rda_final.v

.. table:: Power of the revision's closures, mW

   ================================================  =============  ==============  ============  ============  ==================
   figure                                            first closure  second closure  release 3.0   release 3.1   report_path_repair
                                                     DEF 287097a5   DEF 9a93abd1    DEF ab4e83bc  DEF 2047b3ba  DEF 3285567a
                                                     typed          typed           typed         typed         from reports
   ================================================  =============  ==============  ============  ============  ==================
   total                                             49.034         48.737          48.726        48.610        48.802
   clock group                                       10.678         10.360          10.372        10.196        10.517
   sequential group                                  17.530         17.484          17.488        17.510        17.427
   combinational group                               2.970          3.036           3.010         3.047         3.002
   clock gates, cells and power                      255, 0.657     290, 0.707      290, 0.707    299, 0.740    316, 0.764
   buffers and inverters below a gate, cells, power  2,243, 1.438   1,880, 1.213    1,880, 1.214  1,941, 1.265  1,998, 1.080
   buffers and inverters on the free clock, same     743, 8.583     749, 8.440      749, 8.451    587, 8.192    657, 8.673
   ================================================  =============  ==============  ============  ============  ==================

What failed or was not checked
------------------------------

* The 128 MHz grade misses setup by 0.165 ns after its ECO round (above).
* The 120 MHz and 125 MHz revisions meet their periods without a change, so
  their ECO rounds write the frozen layout again, and sign-off's frozen check
  and changed-share goal cannot run; they stay as ``tool:`` rows, with
  ``eco-check`` standing in.
* The block's power at the workload rose from 73.4 to 77.9 mW. The 1,549
  registers of the report queues take 6.56 mW of it; the rest of the rise was
  not traced.
* The layouts vary widely between netlists that differ in a few cells: the
  derivative's setup at 8.70 ns ranged from +0.142 to +1.293 ns over five
  layouts. No seed or setting was swept.
* The three surviving mutants in ``rda_pool.v`` are the released block's,
  and no test was added for them.
