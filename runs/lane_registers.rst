Lane pin registers
==================

The detection lanes leave 65% of the core period to the swath-merge block in
both directions, so every lane input must go straight into the D pin of a
flop, and each ready must come straight from a flop's Q. Buffers, delay cells
and antenna diodes that placement and repair put on those nets are allowed,
and logic is not. The ingress RTL now registers ``det*_valid`` and all 192
``det*_data`` bits with no gate and no enable in front of the flop. This run
adds a check of that rule on the gate-level netlist and ran it on release
1.0 and on the new RTL.

The check
---------

``flow/check_lane_registers.py`` reads a structural Verilog netlist or a
routed DEF of ``zaffre_rda``, together with the cell Liberty that sign-off
reads. It takes every cell's kind from the Liberty alone.

.. table:: Cell kinds

   ==============  ===============================================  ==========================
   kind            rule in the Liberty                              cells of the kit
   ==============  ===============================================  ==========================
   buffer          one input, one output whose function equals it   ``buf_*``, ``dlygate4sd*``
   flop            an ``ff`` group; the data pin is the one that    9 cells, data pin ``D``
                   the next state equals with scan enable low
   antenna diode   inputs and no output                             ``antennanp``
   logic           every other cell, and every cell that the        the SRAM macros among them
                   Liberty lacks
   ==============  ===============================================  ==========================

Each of the 194 lane inputs is followed through buffers. Every load must be
a flop's data pin, a buffer input or an antenna diode, and at least one load
must be a flop's data pin. A scan flop's ``SCD`` and ``SCE`` pins are not
data pins. Each ready is traced back through buffers to its driver, which
must be a flop's true output (``Q_N`` counts as an inversion). A missing
port, file or Liberty, or a line that the readers cannot parse, fails the
netlist. You run it with::

   make lane-registers          # synthesized and placed netlists
   make lane-registers-final    # routed layouts of both revisions

The Liberty is the flow platform's typical one (``LANE_LIBERTY`` in
``mk/lanes.mk``). A netlist takes about 2 s to check, and a routed DEF of
61 MB about the same.

Release 1.0
-----------

The tree of ``4291f1f`` was extracted into a scratch folder with
``git archive`` and synthesized there into a build folder of its own with
``make synth THREADS=4``. The check fails on that netlist::

   lane registers: 188 of 194 lane inputs reach only flop data pins, through at most 0 buffers
   lane registers: FAIL det0_valid: reaches _53619_ (sg13g2_nand2_1) pin A
   lane registers: FAIL det0_valid: reaches no flop data pin
   lane registers: FAIL det1_valid: reaches _53424_ (sg13g2_nand2_1) pin A
   lane registers: FAIL det1_valid: reaches no flop data pin
   lane registers: FAIL det0_data[94]: reaches _54576_ (sg13g2_nor2b_1) pin A
   lane registers: FAIL det0_data[95]: reaches _54576_ (sg13g2_nor2b_1) pin B_N
   lane registers: FAIL det1_data[94]: reaches _54575_ (sg13g2_nor2b_1) pin A
   lane registers: FAIL det1_data[95]: reaches _54575_ (sg13g2_nor2b_1) pin B_N
   lane registers: FAIL, 8 problems (synth/zaffre_rda.v)

In release 1.0 the handshake (``det_valid & ready_q``) was taken at the pin,
so the valid inputs fed only that gate and the pin valid register held its
result. The flush decode of the kind field (bits 95 and 94) was also made at
the pin, to close both lanes on the handshake edge. Both readies were
already driven from ``ready_q``. The 120 MHz routed database built from
the release 1.0 RTL, which was still in the build folder
(``eco/final.def``), gives the same eight problems, there through the input buffers and hold delay cells, for example
``det0_data[94]: reaches _54576_ (sg13g2_nor2b_2) pin A through hold19089
(sg13g2_buf_1), input17854 (sg13g2_buf_8)``.

Bad inputs
----------

The ready side does not fail on release 1.0, so it was seen to fail on
copies of the new synthesized and placed netlists edited by hand in a
scratch folder. The same copies checked the other rules.

.. table:: Hand-edited netlists

   ==========================================  ===============================================
   edit                                        result
   ==========================================  ===============================================
   ``det0_ready`` driven by an ``and2_1`` of   fails, "det0_ready: driven by bad_and
   the ready flop and ``core_rst_n``           (sg13g2_and2_1) pin X"
   ``det1_ready`` from ``Q_N`` of a            fails, "the inverted output of a flop"
   ``dfrbp_1``
   ``det0_data[5]`` moved from ``D`` to        fails, "reaches ... (sg13g2_sdfrbpq_1) pin SCD"
   ``SCD`` of its scan flop                    and "reaches no flop data pin"
   a ``buf_2`` on ``det0_data[7]`` into an     fails on both bits, the first "through
   ``xor2_1`` with ``det0_data[8]``            extra_buf (sg13g2_buf_2)"
   ``det0_valid`` declared as a wire           fails, "no such input port"
   an SRAM data pin added to the net of        fails, "a cell that the Liberty lacks"
   ``det0_data[5]`` in the routed DEF
   an ``antennanp`` added to the same net      passes
   the netlist cut in half, the DEF cut        fails, "the file ends inside the module" and
   inside its nets, a missing file             "inside NETS", "is missing"
   the Liberty missing, or cut short           fails before any netlist is read
   ==========================================  ===============================================

New RTL
-------

The check passes on the synthesized and placed netlists of the build that
followed the new ingress RTL. Both register every lane input with no buffer
yet in front of the flop and drive each ready from ``ready_q``. The routed
115 MHz DEF of the same build passes too, with up to five buffers and delay
cells between a pin and its register and one buffer after each ready flop.

.. table:: Lane pin registers before and after

   ==============================  =====================  =====================
   netlist                         release 1.0            new RTL
   ==============================  =====================  =====================
   synthesized                     fails, 8 problems      passes, 194 inputs
                                   on 6 inputs            and 2 readies
   placed, scan stitched           not built              passes, 194 inputs
                                                          and 2 readies
   routed, 115 MHz                 not checked            passes, 194 inputs
                                                          and 2 readies
   routed, 120 MHz                 fails, 8 problems      not built
                                   on 6 inputs
   ==============================  =====================  =====================

Not checked
-----------

``make lane-registers-final`` was not run here, because the 120 MHz
database of the new RTL had not been built. The routed layouts of both
revisions are checked with it after the next full build.

The check reads connectivity only, so it does not see where a pin register
stands or which clock it takes. Structural Verilog is read for the top
module alone, and an instance of any other module counts as logic, so a
hierarchical netlist fails rather than passes.
