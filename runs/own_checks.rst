Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and seen to
fail. Sign-off's own checks are not listed, since the command is tested on
its own.

.. table:: Checks and their bad inputs

   ======================  ==============================================  ============================================
   check                   bad input                                       result
   ======================  ==============================================  ============================================
   ``make latency``        ``latency-fault``: the RTL with four stages     fails, worst latency 13 cycles against 12;
                           added after ingress, from the deliberate test   the same bench gives 9 on the RTL
                           patch in ``tests/faults``
   ``make latency``        a copy with bank 0's writes suppressed          fails, "never written"
   ``layout-gate``         a constraint naming a port that does not exist  fails on the unmatched constraint
                           (``det2_valid``)
   ``layout-gate``         the report output delays removed                fails on 66 unconstrained endpoints
   ``layout-gate``         one pool macro moved onto the other             fails on the illegal macro
   ``layout-gate``         one cell's VDD pin disconnected                 fails on the unconnected supply
   ``check-floorplan``     bank 2's upper macro turned R180 in the DEF     fails, "bank 2 pair is FS and S, not FS
                                                                           (MX) under N (R0)"
   ``check-floorplan``     ``--banks 4`` on the three-bank layout, and     fails on the bank count and on the band
                           bank 1 moved south of mid-height
   ``check-handoff``       a copy of the hand-off folder whose LEF puts    fails, "pin det0_data[5] is on ['Metal4'],
                           pin ``det0_data[5]`` on Metal4, not Metal3      the DEF has ['Metal3']", 1 miss, exit 1
   ``check-handoff``       copies with the typical Liberty deleted, the    fails on each: "missing or empty", "not
                           slow Liberty cut short, the slow Liberty        closed", the nominal corner and the
                           copied over the fast one, ``scan_out`` taken    latency order, 9 ports missing, "names a
                           off the netlist, a ``-library`` on the SDC's    library", "TopMetal2 is obstructed"
                           driver lines, TopMetal2 obstructed in the LEF
   ``check-handoff``       views written at 8.33 ns checked against        fails, "core_clk period 8.33 ns, not the
                           8.70 ns                                         revision's 8.7 ns"
   ``check-handoff``       the views of the layout before the grid fix,    fails, five misses such as "VDD strap at
                           whose abstract has a ``VDD`` strap in five      x = 20.16 um runs from y = 2290.05 to
                           pieces (``grid_straps.rst``)                    2525.67 um, short of the core's 11.34 to
                                                                           2525.04 um"
   ``check-handoff``       the nominal SPEF under the slow SPEF's name,    fails, setup differs from sign-off's by
                           on two layouts (``handoff_corners``)            0.294 ns and by 0.068 ns, over 0.05 ns
   ``check-handoff``       no sign-off report, a report of another         fails on each, "no sign-off report" and
                           layout, a figure missing                        the missing or foreign figure
   ``check-handoff``       the release 1.1 views as released, written      fails at the 0.03 ns tolerance, 1 miss:
                           with the router's own extraction                func slow setup 0.094 ns worse than
                           (``extraction``)                                sign-off's
   ``extract_layout``      a stand-in extractor that exits with 1, and     fails on each, "extraction failed" and
                           ``write_corner_spefs`` without an extraction    "no extraction of the layout"
                           (``extraction``)
   ``integration-tables``  a copy of the release 1.1 views whose slow      fails, "zaffre_rda_slow_1p08V_125C.lib lacks
                           view lacks the ``det1_data`` bus                96 ports of the netlist", exit 1, and the
                                                                           document is left as it was
   ``integration-tables``  copies with the fast view deleted, one of its   fails on each, "missing or empty", "cannot
                           entries made ``0.1x``, its ``scan_en`` hold     read '0.1x0.07849' as a number", "no hold
                           arcs removed, the early and late arcs of        arc on core_clk", "later in its early arc
                           ``det0_ready`` swapped in the slow view, the    (2.6361) than in its late arc (2.6340)", "no
                           report output delays taken off the              late output delay", "core period of 8.7000
                           constraints, 8.33 ns given for 8.70 ns views,   ns, not 8.33 ns", "no '.. end of generated
                           a document without end markers, no ``RUN``      tables'", and "name the run"
   ``lane-registers``      release 1.0's synthesized netlist               fails, 8 problems: both valid inputs and
                           (``lane_registers``)                            ``det*_data[95:94]`` reach logic
   ``lane-registers``      hand-edited netlists: a ready from an AND       fails on each, "driven by bad_and",
                           gate or a ``Q_N``, a lane bit on a scan         "inverted output", "pin SCD", "no such
                           flop's ``SCD``, a port turned into a wire, a    input port", "the file ends inside the
                           cut netlist                                     module"
   ``check-floorplan``     the placed DEF of a run without spares, and     fails, 19 "spare group ... is missing",
                           DEFs with a group deleted, a spare moved,       and 4 and 3 failures on the edits
                           unfixed or connected, a flop clock on a tie,
                           a tie with 9 loads, an input left open
   ``flow/scale_spef.py``  an empty SPEF                                   fails, "holds no net or no capacitor",
                                                                           exit 1
   ``.ci/run``             ``signoff`` left off the path, and              fails before any install, "signoff is
                           ``PDK_ROOT`` set to an empty folder             missing", "kit is missing", exit 1
   ``eco-check``           the ECO's DEF with the free-list macro moved    fails on the moved macro
                           10 um east
   ``eco-check``           the ECO's DEF with every ``sg13g2_inv_1``       fails, 8,570 instances changed, 19.21%
                           turned into ``sg13g2_inv_2``                    against 5%
   ``eco-check``           the ECO's DEF with ``det0_data[5]`` moved one   fails, "the PINS section differs from
                           pin pitch north, and with the die 10 um wider   the frozen one", and on the die
   ``eco-check``           a missing DEF, and a DEF cut off before its     fails on the missing file and on the
                           components                                      missing section
   ``eqcheck-synth``,      a netlist with one gate changed                 exit 2 and exit 1, not equivalent
   ``eqcheck-place``
   ``make model``          planted protocol faults (see *Protocol          each caught but one, listed there
                           models*)
   testbench               15 faults planted in copies of the RTL          each caught by at least one run
   ======================  ==============================================  ============================================

These bad inputs were made by hand in scratch folders outside the
repository, except the latency patch, which ``make latency-fault`` applies
to a copy of the RTL on every call.
