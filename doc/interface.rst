Zaffre-RDA interface
====================

This document lists what you see at the ports and in the configuration
registers of ``zaffre_rda``. The function behind them is described in the
specification (*Zaffre-RDA specification*).

Ports
-----

.. table:: Ports

   =====  ================  ====  =====  ========================================
   edge   port              dir   width  clock and budget
   =====  ================  ====  =====  ========================================
   west   ``core_clk``      in    1      root of the core clock tree
   west   ``det0_valid``    in    1      ``core_clk``, input delay 65%
   west   ``det0_data``     in    96     ``core_clk``, input delay 65%
   west   ``det0_ready``    out   1      ``core_clk``, output delay 65%
   west   ``det1_valid``    in    1      ``core_clk``, input delay 65%
   west   ``det1_data``     in    96     ``core_clk``, input delay 65%
   west   ``det1_ready``    out   1      ``core_clk``, output delay 65%
   north  ``core_rst_n``    in    1      ``core_clk``, input delay 50%
   north  ``rpt_rst_n``     in    1      ``rpt_clk``, input delay 50%
   north  ``scan_en``       in    1      both clocks, 50%
   north  ``scan_in``       in    9      chains 0 to 7 on ``core_clk``, chain 8
                                         on ``rpt_clk``, 50%
   north  ``scan_out``      out   9      as ``scan_in``, 50%
   east   ``rpt_clk``       in    1      root of the report clock tree
   east   ``rpt_tvalid``    out   1      ``rpt_clk``, output delay 4.5 ns
   east   ``rpt_tdata``     out   64     ``rpt_clk``, output delay 4.5 ns
   east   ``rpt_tlast``     out   1      ``rpt_clk``, output delay 4.5 ns
   east   ``rpt_tready``    in    1      ``rpt_clk``, input delay 4.5 ns
   =====  ================  ====  =====  ========================================

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. All
lane and report ports are registered at the pins in both directions, and
``det0_ready``, ``det1_ready`` and ``rpt_tvalid`` come straight from
registers.

Detection lanes
~~~~~~~~~~~~~~~

Each lane is a valid/ready interface on ``core_clk``. A record is transferred
on a rising edge where ``valid`` and ``ready`` are both high. ``valid`` may be
raised without waiting for ``ready``, and ``data`` must hold while ``valid``
is high and ``ready`` is low. The record formats are given in the
specification's section on input records.

``ready`` is low during reset, during a table clear, from a flush handshake
until the lanes reopen, and while the lane's buffer in the crossbar is full.

Report stream
~~~~~~~~~~~~~

The report stream is an AXI4-Stream master on ``rpt_clk`` with ``tvalid``,
``tdata``, ``tlast`` and ``tready``. Report words have ``rpt_tlast`` low. The
summary word of a flush has ``rpt_tlast`` high and closes the reports of the
table that the flush cleared. Once raised, ``rpt_tvalid`` stays high with
stable data until the handshake, except in the stream's own reset.

Configuration registers
-----------------------

Configuration packets write shadow registers. The live registers take the
shadow values when a table clear ends, after reset and at each flush.
Addresses that are not listed are ignored. Unused data bits are ignored.

.. table:: Registers

   ===========  ===================  =====  ========  ===========================
   address      name                 bits   reset     meaning
   ===========  ===================  =====  ========  ===========================
   0x00 - 0x0F  ``ORIGIN[n]``        40     0         origin of die ``n``:
                                                      data[19:0] x, data[39:20] y,
                                                      in pixels
   0x10         ``BIN_SHIFT``        3      0         a bin is 2\ :sup:`S+5`
                                                      pixels wide
   0x11         ``TOLERANCE``        2      0         overlap tolerance in bins
   0x12         ``DIE_THRESHOLD``    5      3         die count that confirms a
                                                      candidate; below 2 acts
                                                      as 2
   0x13         ``PEAK_THRESHOLD``   8      255       a candidate whose peak is
                                                      greater is confirmed
   0x14         ``HASH_SEED``        16     0         hash seed
   ===========  ===================  =====  ========  ===========================

Requests that meet
------------------

.. table:: Outcomes

   ================================  =============================================
   case                              outcome
   ================================  =============================================
   both lanes, one bank, one edge    both records are merged, lane 0 first
   both lanes write one register     lane 1's value is kept
   on one edge
   configuration packet beside a     the packet is before the flush and takes
   flush on the other lane           effect at its clear
   detection beside a flush on the   the detection is before the flush and is in
   other lane                        the table that the flush reports and clears
   flush on both lanes on one edge   one flush, one summary word
   record beside a link update in    the link update is issued first; both are
   one bank                          merged in issue order with the bypass
   requests of several banks at      taken in round-robin order; each bank's own
   the pool                          requests stay in order
   two allocations for one chain     each inserts at the head; a later request
                                     starts at the newest head
   last free pool entry wanted by    which bank gets it depends on timing; the
   several banks                     others' records are dropped and counted
   report and summary                the summary is written after every report
                                     of the cleared table
   reports of different entries      any order in the stream
   ================================  =============================================
