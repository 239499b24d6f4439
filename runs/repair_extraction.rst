Repair on routed loads and extraction with via resistance
=========================================================

Release 1.0 left two things in the flow that read wrong near the margins.
Its setup margin had fallen to +0.355 ns on a pool path with small drivers
on long nets, and its worst 115 MHz hold path (a report FIFO SRAM address
input at +0.029 ns) was not the one that sign-off named (a lane input at
+0.053 ns, with the FIFO address at +0.113 ns). Both were traced on a
rebuild of ``4291f1f`` in a scratch folder, which reproduced the 1.0 route
log exactly (setup +0.319 ns, hold +0.029 ns).

Small drivers on the worst setup path
-------------------------------------

The slow-corner path from ``u_pool.gen_queue[1].count[0]`` to
``u_pool.cur_item[24]`` in the rebuilt 1.0 layout::

   Fanout   Cap    Slew   Delay   Time   Description
        6  0.188  0.957  0.856  5.690 v rebuffer16535/Y (sg13g2_inv_1)
        3  0.042  0.453  0.674  6.364 ^ rebuffer16537/Y (sg13g2_inv_1)
        6  0.050  0.333  0.476  6.840 v rebuffer16538/Y (sg13g2_inv_1)
        1  0.151  1.395  1.195  8.264 v _39968_/Y (sg13g2_nand2_1)

Each of these is inside the Liberty limits (0.30 pF, 2.5 ns), so design
repair had no reason to touch them, and it repaired only up to those limits.
Setup repair ran twice, on placement estimates only: after placement, and
after the clock tree with a margin of 0.15 ns, where the worst slack read
+0.681 ns and the pool path more. Nothing repaired setup once wires existed.
The global routes read +0.400 ns and the extraction +0.319 ns, so the path
lost 0.36 ns to routed loads that no repair saw. The first layout of the new
lane RTL showed the same pattern worse: a repair buffer (``sg13g2_buf_2``)
drove 0.372 pF at 1.18 ns of slew on the worst path (+0.418 ns), and two
such buffers ended at 0.31 pF against the 0.30 pF limit.

Two changes went into the flow. Design repair keeps 20% of the slew and
capacitance limits in hand at placement and after the tree, so that routing
cannot push a driver past its limit. Setup repair runs once more on the
global routes, with the same 0.15 ns margin, before the hold repair.

Via resistance in the flow's extraction
---------------------------------------

With the flow's netlist and sign-off's parasitics, the flow's timer gave
sign-off's slacks within 1 ps, so the difference lay in the extraction.
Sign-off's extraction of the clock nets was two to four times more
resistive than the flow's, with capacitance within 3%:

.. table:: Clock nets of one layout, fast-corner extraction

   ==========================  ==============  ===============
   net                         flow R, ohm     sign-off R, ohm
   ==========================  ==============  ===============
   ``clknet_0_core_clk``       312             529
   ``clknet_3_0_0_core_clk``   678             1,185
   ``clknet_4_2_0_core_clk``   55              200
   ``clknet_leaf_0_core_clk``  165             545
   ==========================  ==============  ===============

The platform's wire values, which the flow sources for its estimates, also
set the via resistances, and the extraction reads them from the database's
cut layers. A saved stage held 2 ohm for ``Via1`` to ``Via4``, and 0.002 ohm
once the file had been sourced again, where the technology LEF gives 20 ohm
for ``Via1`` to ``Via4``, 4 ohm for ``TopVia1`` and 2.2 ohm for
``TopVia2``. Sign-off
extracts with the LEF's values. The missing via resistance shortens every
clock branch, and more so the deeper ones, so the flow's hold figures moved
by up to 0.09 ns in either direction:

* at the report FIFO address inputs the register branch is deep and the
  macros' branch short, so the flow read the launch too early and the hold
  too tight;
* behind the configuration clock gate the capture branch is the deeper one,
  so the flow read the hold too loose.

The flow now sets each cut layer to the technology LEF's resistance just
before extraction (``extract_layout`` in ``flow/config.tcl``, used by the
route stage and the ECO round). The estimates keep the platform's values.

.. table:: Rebuilt 1.0 layout, report FIFO address path and worst slacks

   ==========================================  ========  ============  ========
   figure                                      flow      flow, LEF     sign-off
                                               before    vias          (1.0)
   ==========================================  ========  ============  ========
   launch clock at ``wr_ptr[0]``, fast, ns     0.705     0.850
   macro ``A_CLK``, fast, ns                   0.587     0.651
   hold at ``u_fifo_mem_lo`` ``A_ADDR[0]``     +0.029    +0.115        +0.113
   worst hold, fast                            +0.029    +0.052        +0.053
   ==========================================  ========  ============  ========

Result
------

On a layout of the new lane RTL with both changes and the spare cells, the
route log and ``signoff run --only timing`` agreed closely:

.. table:: Same layout, flow against sign-off

   ========================  ========  ========
   figure                    flow      sign-off
   ========================  ========  ========
   setup, slow, ns           +1.217    +1.230
   hold, slow, ns            +0.171    +0.169
   hold, fast, ns            +0.045    +0.043
   ========================  ========  ========

On the release layout (``release_1_1``) the hold figures agree as closely,
but the worst setup path reads +0.590 ns in the flow against +0.684 ns in
sign-off. On that path, 25 stages from the report multiplexer's queue
counters to its write-data register, every stage is 2 to 7 ps slower in the
flow, and its launch clock 0.019 ns later. The flow's extraction carries
2.9% more wire capacitance than sign-off's on the same layout (513.1 against
498.5 pF, with the same rules file and the same via resistances), and timed
with sign-off's parasitics the flow's netlist gives +0.683 ns. The two
extractors were not compared further.

Both worst hold paths are now lane inputs into their pin registers, the
same in the flow and in sign-off. The worst setup path is a bank's SRAM
read (``gen_bank[1].u_mem_hi.u_macro/A_DOUT[7]`` to
``gen_bank[1].u_bank.read_data[38]``), which the macro's 6.9 ns
clock-to-output sets and no repair can shorten. The report multiplexer's
write-data selection into ``u_report_mux.fifo_wr_data`` follows about
0.3 ns behind; its long single-fanout nets are left to small gates because
their slack stays above the repair margin. The release figures are in
``release_1_1``.

What was not run: the attribution of the setup gain between the synthesis
Liberty (synthesis now reads the platform's cell Liberty too), the repair
changes and the placement of the spare cells. A layout with the new
synthesis and the old repair settings read +0.922 ns at route, against
+0.877 ns with the new settings and the old extraction, so the repair change
is not what raised the setup slack of this netlist.
