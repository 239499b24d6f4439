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

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF. The
lane ports are registered at the pins in both directions: every
``det*_valid`` and ``det*_data`` bit goes straight into a flop, and
``det0_ready`` and ``det1_ready`` come straight from flops. The report outputs
come straight from registers. ``rpt_tready`` is not registered, see `Report
stream`_.

Detection lanes
~~~~~~~~~~~~~~~

Each lane is a valid/ready interface on ``core_clk``. A record is transferred
on a rising edge where ``valid`` and ``ready`` are both high. ``valid`` may be
raised without waiting for ``ready``, and ``data`` must hold while ``valid``
is high and ``ready`` is low. ``valid`` may fall before the transfer, and the
record is then not taken. The record formats are given in the
specification's section on input records.

``ready`` is low during reset, during a table clear, from the second cycle
after a flush handshake until the lanes reopen, and while the lane's buffer
in the crossbar is full.

The block registers ``valid``, ``data`` and the ``ready`` that it drives on
every edge, and decides the handshake from those registers in the next cycle.
A record accepted on an edge is counted against the lane's credits only then,
so ``ready`` stays high only while a credit is left beyond the record that
may arrive on the coming edge. A record that arrives on the edge at which
``ready`` falls is accepted, since ``ready`` was high before that edge. The
table shows a lane that streams records R1, R2 and R3 with two credits left
and none coming back.

.. table:: A record that arrives while ready falls

   ======  ==========  ============  ========  ===================  =======
   edge    ``ready``   ``valid``,    accepted  counted against      credits
           before the  ``data``                the credits          after
           edge                                                     the edge
   ======  ==========  ============  ========  ===================  =======
   1       high        R1            R1        none                 2
   2       high        R2            R2        R1                   1
   3       low         R3            none      R2                   0
   4       low         R3            none      none                 0
   ======  ==========  ============  ========  ===================  =======

``ready`` falls at edge 2, because one credit is left after R1 and R2 may
arrive at that edge. R2 does arrive, so no credit is left once it is counted
at edge 3. R3 is held by the sender and is accepted on the first edge after
``ready`` rises again, which happens on the edge after a credit comes back.

A flush is seen a cycle after its handshake edge, so each lane can accept one
more record on the next edge. Such a record counts as before the flush, as
does a record accepted on the other lane on the flush's own edge (see
`Requests that meet`_).

Report stream
~~~~~~~~~~~~~

The report stream is an AXI4-Stream master on ``rpt_clk`` with ``tvalid``,
``tdata``, ``tlast`` and ``tready``. Report words have ``rpt_tlast`` low. The
summary word of a flush has ``rpt_tlast`` high and closes the reports of the
table that the flush cleared. Once raised, ``rpt_tvalid`` stays high with
stable data until the handshake, except in the stream's own reset.

``rpt_tvalid``, ``rpt_tdata`` and ``rpt_tlast`` come straight from registers.
``rpt_tready`` is not registered. It reaches 151 register inputs and four
macro pins: the 64-bit output and skid registers and the output's last flag
through their load enables, the output, skid, read-pending and read-data
flags, and through the read issue the 9-bit read pointer, its Gray copy and
port B's ``MEN`` and ``REN`` of both report FIFO macros. The macro enables are two gates from the pin, and the
longest path, through the pointer's increment into its Gray copy, passes 13
gates and four inverters. Its input delay of 4.5 ns leaves 5.2 ns of the
10 ns period for that logic after uncertainty. That path took 2.3 ns and
kept 2.4 ns of slack at the slow corner in the layout of run
``repair_extraction``.

Report word of the metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The metal-only revision ``zaffre_rda_metal`` has the ports, pins, timing
and summary word of ``zaffre_rda``. Bit 0 of its report words tells you
where the reported entry is held. A hot defect held in a chain of the
overflow pool is served at half the rate of one held in its bucket, so the
share of pooled reports shows how crowded the table runs for the
``BIN_SHIFT`` and ``HASH_SEED`` that you set. Software written for the block
must ignore bit 0 of a report word, as it must ignore every reserved bit.

.. table:: Report word of the revision, ``rpt_tlast`` low

   =======  ===========  ===================================================
   bits     field        meaning
   =======  ===========  ===================================================
   63:2     as the       ``by_peak``, ``by_count``, ``cell_y``, ``cell_x``,
            block        ``dies``, ``peak`` and ``box``
   1        reserved     0
   0        pooled       1 when the entry is held in the overflow pool, 0
                         when it is held in its bucket
   =======  ===========  ===================================================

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
   flush on the other lane, or on    effect at its clear
   either lane on the edge after a
   flush
   detection beside a flush on the   the detection is before the flush and is in
   other lane, or on either lane on  the table that the flush reports and clears
   the edge after a flush
   flush on both lanes on one edge,  one flush, one summary word
   or on the edge after a flush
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
