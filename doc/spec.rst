Zaffre-RDA specification
========================

Zaffre-RDA is the repeater-defect accumulator of the reticle inspector's
defect-processing ASIC. It takes detections from the swath-merge block on two
96-bit valid/ready lanes, folds each one into a hashed table of defect entries
held in SRAM, and reports every entry that is confirmed as a repeater on a
64-bit AXI4-Stream port in its own clock domain. A defect that prints on every
die lands in the same table entry once the die origin is subtracted, so the
table counts the dies on which each defect was seen.

The block is one flat level, ``zaffre_rda``. It is closed on IHP SG13G2 at
115 MHz (8.70 ns), and the frozen database is then raised to 120 MHz
(8.33 ns) by timing ECO. The RTL is pipelined for 8.33 ns from the start,
because no flop may be added after freeze.

The ports and registers are listed in the interface description
(*Zaffre-RDA interface*). This document gives the function, the formats, the
pipeline, the floorplan and the clocking.

Bank count
----------

``BANK_COUNT`` sets the number of banks, and with it the area. The plan
allowed 3 to 5 banks after trial synthesis, whichever comes nearest the
planned 31,000 cells. Trial synthesis at the slow corner gave these counts of
logic cells (buffers and ties aside):

.. table:: Trial synthesis

   ==========  ===========  ======  ==============  ======
   banks       logic cells  flops   cell area um2   macros
   ==========  ===========  ======  ==============  ======
   3           32,826       8,251   645,359         11
   4           38,999       9,710   764,162         13
   5           45,352       11,193  890,054         15
   ==========  ===========  ======  ==============  ======

The block is built with three banks, which is nearest the plan. It then holds
11 macros: six for the buckets, two for the pool, one for the free list and
two for the report FIFO. The RTL takes any count from 3 to 5, and the
floorplan is drawn for three.

Normal operation
----------------

After reset the block clears its table and then raises ``det0_ready`` and
``det1_ready``. Each lane carries three kinds of record: detections,
configuration packets and flushes.

A detection is folded into the table as follows.

1. The ingress of its lane subtracts the origin of the record's die from its
   position, which gives design coordinates, and divides them into bins.
   Bins are grouped into cells of 4 x 4 bins.
2. A hash of the cell coordinates and the seed picks a bank and a bucket.
   The crossbar steers the record to the bank's queue.
3. The bank reads the bucket. If the bucket is empty, the record becomes a
   new entry. If the bucket holds an entry of the same cell whose box
   overlaps the record's box within the tolerance, the record is merged into
   it: the boxes are united, the die bitmaps are ORed and the peak is the
   larger of the two. Otherwise the record is sent to the overflow pool,
   which walks the bucket's chain of pool entries in the same way and, when
   no entry matches, inserts a new entry at the head of the chain.
4. An entry that has been seen on two dies is a candidate. A candidate is
   confirmed as a repeater when its die count reaches ``DIE_THRESHOLD``, or
   when its peak is greater than ``PEAK_THRESHOLD``. The merge that confirms
   an entry sends one report word to the report FIFO, and no later merge
   into that entry reports it again.

Configuration packets write shadow registers, which take effect at the next
table clear. A flush drains the block, clears the table, writes a summary
word with the number of dropped records, copies the shadow registers to the
live ones and opens the lanes again.

Each bank takes one record per cycle, so the block sustains two detections per
cycle when the two lanes hit different banks, and one per cycle when both hit
one bucket. Reports are written into the FIFO at one word a cycle, so records
that confirm entries are taken at a sustained rate of up to one a cycle across
all banks. A detection that meets no collision and no chaining has its bucket
written by the macros' write port 9 cycles after its handshake at the pin,
within the specification's limit of 12 cycles.

Lane handshake
--------------

Both directions of each lane are registered at the pins. ``det_valid`` and
all 96 data bits go straight into the lane's pin register on every edge, and
``det_ready`` comes straight from a register. On the same edge the lane keeps
a copy of the ``det_ready`` that the sender saw. A record is accepted on an
edge at which ``valid`` and ``ready`` were both high, as at any valid/ready
interface, but the block decides that from the two registered bits in the
cycle after that edge. The record's kind is decoded in that cycle too.

A record accepted on an edge is counted against the lane's credits only in
the next cycle. The ready that the lane sets on an edge must therefore also
cover the record that may be accepted on that same edge: a lane keeps its
ready high only while one credit is left beyond that record, and raises a
low ready as soon as one credit is free. A record is never dropped, and none
is taken twice. The interface description shows a record that arrives while
the ready falls, cycle by cycle.

Records and entries
-------------------

Input records
~~~~~~~~~~~~~

Bits 95:94 of a record give its kind. Reserved bits are ignored.

.. table:: Record kinds

   ====  ===============  ==========================================
   kind  name             action
   ====  ===============  ==========================================
   00    detection        folded into the table
   01    configuration    writes one shadow register
   10    flush            drains, clears and reports, see `Flush`_
   11    reserved         accepted and discarded
   ====  ===============  ==========================================

.. table:: Detection record (kind 00)

   =======  ========  =====================================================
   bits     field     meaning
   =======  ========  =====================================================
   95:94    kind      ``00``
   93:90    die       die index, selects one of 16 origins
   89:70    x         position in pixels, unsigned
   69:50    y         position in pixels, unsigned
   49:42    width     box width in pixels, the box spans x to x + width
   41:34    height    box height in pixels, the box spans y to y + height
   33:22    peak      peak signal, unsigned
   21:18    class     defect class, not stored
   17:0     reserved
   =======  ========  =====================================================

.. table:: Configuration record (kind 01)

   =======  ========  =====================================================
   bits     field     meaning
   =======  ========  =====================================================
   95:94    kind      ``01``
   93:88    address   register address, see the interface description
   87:40    reserved
   39:0     data      register value, right-aligned
   =======  ========  =====================================================

A flush record (kind 10) carries no other field.

Binning and cells
~~~~~~~~~~~~~~~~~

The design coordinate is the position less the die's live origin, modulo
2\ :sup:`20`. A position below its die's origin therefore wraps to a large
coordinate and is binned as such. With the live bin shift ``S`` (0 to 7) a
bin is 2\ :sup:`S+5` pixels wide, in both axes.

For each axis, with ``d`` the design coordinate and ``w`` the box size:

* ``bin = d >> (S + 5)``, at most 15 bits
* ``last = (d + w) >> (S + 5)``, the sum taken on 21 bits
* ``low = bin[1:0]``, the box's first bin within its cell
* ``ext = min(last - bin, 3)``, the box covers bins ``low`` to ``low + ext``
* ``cell = bin[14:2]``, 13 bits

The extent is clipped to 4 bins at ingress. Boxes that start in one cell
therefore end by cell-relative bin 6, and the union of any two of them fits
the 3-bit extent of an entry. A box is anchored at the cell of its first bin,
so a defect whose detections start on both sides of a cell edge is counted in
two entries.

Hash and inverse
~~~~~~~~~~~~~~~~

The 26 cell bits ``c = {cy[12:0], cx[12:0]}`` are split into a 17-bit key
and 9 index bits:

* ``key = {cy[12:4], cx[12:5]}``
* ``index = {cy[3:0], cx[4:0]}``

With the live 16-bit seed:

* ``mix = key[8:0] ^ {1'b0, key[16:9]} ^ seed[8:0]``
* ``bucket = index ^ mix``
* ``fold = c[7:0] ^ c[15:8] ^ c[23:16] ^ {6'b0, c[25:24]} ^ seed[15:8]``
* ``bank = fold mod BANK_COUNT``

For a fixed key, ``bucket`` is a bijection of ``index``, so the key stored in
an entry and the bucket that holds it, or that heads its chain, give the cell
back exactly: ``index = bucket ^ mix``. Two cells never share an entry while
the seed is unchanged. The seed, bin shift and origins change only at a table
clear (DR-6).

Table entry
~~~~~~~~~~~

Bucket and pool entries have one 64-bit layout. Bits 63:32 are held by the
upper macro of a pair and bits 31:0 by the lower one.

.. table:: Entry

   =======  ===========  ===================================================
   bits     field        meaning
   =======  ===========  ===================================================
   63:62    state        00 empty, 01 seen on one die, 10 candidate,
                         11 confirmed
   61       link_valid   the entry heads a chain in the pool
   60:52    link         pool index of the chain's head
   51:36    dies         die bitmap, bit ``n`` for die ``n``
   35:28    peak         largest peak, saturated to 8 bits
   27:11    key          cell key
   10:9     low_x        first bin in x within the cell
   8:7      low_y        first bin in y within the cell
   6:4      ext_x        extent in x, in bins
   3:1      ext_y        extent in y, in bins
   0        spare        written 0
   =======  ===========  ===================================================

An entry is empty exactly when its die bitmap is zero. The state field is
recomputed from the die bitmap, the peak and the live thresholds on every
write and is never read by the merge loop. A record's peak is saturated as
``peak > 255 ? 255 : peak``.

Merge rules
~~~~~~~~~~~

Two boxes overlap within the tolerance ``T`` (0 to 3 bins) when, on both
axes, ``a.low <= b.low + b.ext + T`` and ``b.low <= a.low + a.ext + T``.
A record matches an entry when the entry is not empty, has the record's key
and overlaps the record's box within ``T``.

A record is folded into the first matching entry in chain order, starting at
the bucket and following the links. The merged entry has:

* ``low = min(a.low, b.low)`` and ``ext = max(a.low + a.ext, b.low + b.ext) - low`` on each axis
* ``dies = a.dies | b.dies`` and ``peak = max(a.peak, b.peak)``
* the link and key of the entry

With no match, an empty bucket takes the record as a new entry. Otherwise a
new pool entry is written with the record, a link to the chain's old head,
and state 01, and the bucket's link is set to the new entry. When the free
list is empty the record is dropped and counted.

Merging never joins two entries, even when their boxes have grown to overlap.
A record that matches several entries merges into the first.

Confirmation and reports
~~~~~~~~~~~~~~~~~~~~~~~~

With ``n`` the number of dies in the bitmap, an entry is confirmed when
``n >= 2`` and either ``n >= max(DIE_THRESHOLD, 2)`` or
``peak > PEAK_THRESHOLD``. Because the bitmap and the peak never decrease,
confirmation is permanent. A merge reports the entry when the result is
confirmed and the entry it was merged from was not (DR-1), so every repeater
is reported exactly once between two table clears. A new entry has one die
and is never confirmed.

.. table:: Report word, ``rpt_tlast`` low

   =======  ===========  ===================================================
   bits     field        meaning
   =======  ===========  ===================================================
   63       by_peak      the peak is over ``PEAK_THRESHOLD``
   62       by_count     the die count has reached its threshold
   61:49    cell_y       cell coordinate ``cy``
   48:36    cell_x       cell coordinate ``cx``
   35:20    dies         die bitmap after the merge
   19:12    peak         peak after the merge
   11:2     box          ``{low_x, low_y, ext_x, ext_y}`` after the merge
   1:0      reserved     0
   =======  ===========  ===================================================

.. table:: Summary word, ``rpt_tlast`` high

   =======  ===========  ===================================================
   bits     field        meaning
   =======  ===========  ===================================================
   63:16    reserved     0
   15:0     dropped      records dropped since the last clear, saturating
   =======  ===========  ===================================================

Bits 63:62 of a report word are never both zero, so the FIFO stores 64 bits
and ``rpt_tlast`` is decoded from them on the read side.

Order
-----

Records that hit one bank are merged in the order in which they were accepted
at the pins. Of two records accepted on one edge, the lane 0 record is
first. The crossbar keeps this order although each lane has its own buffer: a
lane's head waits while the other lane's buffer holds an older record for the
same bank. Records for different banks are independent, and reports of
different entries leave in any order. With these rules the reports, the
contents of each report word and the summary counts follow from the
sequence of accepted records alone, except the choice of which records are
dropped when records of several banks compete for the last free pool
entries.

A lane whose records go to free banks keeps one record a cycle while another
bank stalls, unless the other lane holds an older record for the same bank.

Pipeline
--------

.. table:: Uncontended detection

   =====  ==================================================================
   cycle  stage
   =====  ==================================================================
   0      handshake into the pin register
   1      handshake decided, decode, origin select by die index, subtraction
   2      binning, cell coordinates and box extents
   3      hash, bucket and bank select
   4      crossbar into the bank's transport register
   5      bank queue at the bank's channel
   6      read issued, address registered at both macros
   7      read data registered from ``A_DOUT``
   8      merge, result registered
   9      write sampled by port B of both macros, confirmation decided
   =====  ==================================================================

Bank
~~~~

Each bank holds 512 buckets in two RM_IHPSG13_2P_512x32 macros, read on port
A and written on port B. The merge loop runs from the merge result register
through the bypass select, the overlap test and the union back to the same
register, so a record that hits the bucket of the record ahead of it merges
in the next cycle.

The macros define no result for a read and a write of one address on the same
edge, and a write sampled after the read's edge is not seen by it. A record
whose read was issued at edge ``t`` merges between edges ``t+1`` and ``t+2``.
The writes that its read cannot see are those sampled at edges ``t`` to
``t+2``, which come from the three newest merge results. The merge stage
therefore takes the newest of the merge result register and its two delayed
copies that holds the same bucket, else the registered read data. The bucket
equality flags are compared one stage early and registered, so the loop holds
only the select, the compare and the union. The history is kept by cycle,
with empty slots, so it also ages out across a table clear.

The confirmation test is outside the loop. It compares the registered merge
result with the registered source that the bypass selected, and a report is
sent when the result is confirmed and the source was not. The state field of
the written entry is computed in the same stage from the result.

A bank issues a record only while it holds a pool credit and a report credit,
so a full pool queue or a full report FIFO stalls the bank queue and never the
merge loop. Both credits are taken at issue. The pool credit comes back at the
write stage when the record is not sent to the pool, else from the pool (see
`Overflow pool`_), a loop of four cycles for a record that stays in its bucket,
so 4 pool credits sustain one record per cycle. The report credit comes back
at the write stage when no report is sent, else one cycle after the report
multiplexer pops the report into its output register. A record that reports
therefore holds its credit for six cycles: read, merge, result, report
register, queue write and pop. The bank spends a returning credit on the cycle
it arrives, so 6 report credits sustain one record per cycle even when every
record confirms its entry.

Link updates from the pool enter the bank pipeline as operations of their own,
ahead of queued records. They are read, bypassed and written like records,
set the bucket's link, and send an acknowledgement to the pool on the bank's
ordered request channel.

Overflow pool
~~~~~~~~~~~~~

The pool holds 512 entries in two RM_IHPSG13_2P_512x32 macros and its free
list in one RM_IHPSG13_1P_512x16 macro. An arbiter takes requests and
acknowledgements from the banks' queues in round-robin order. There is one
chain walker, so the pool serves one request at a time, in the order in which
each bank sent its requests.

A request carries the record, the bucket and the bucket's link as the bank
read it. The link can be older than the chain, when the record left the bank
before a link update from an earlier allocation had merged. The pool therefore
keeps a table of chains whose newest link has not yet reached the bank, keyed
by bank and bucket, with the newest link of each. A request starts its walk at
the table's link when its chain is listed, else at its own link (DR-2).

* A walk reads one entry a hop and spends two cycles a hop, since the pool's
  read data is registered like a bank's. A request's first cycle decides
  between an acknowledgement, a bypass, an allocation and a walk, and the
  first hop is read in the next cycle, so a walk of ``h`` hops takes
  ``2h + 2`` cycles. Every hop read is therefore issued at least two edges
  after the newest result was registered, after that result's write, and
  the pool needs no bypass on its hop reads. The read of the next hop is
  issued before the match is known, which keeps the match logic off the
  macro address pins.
* A matching entry is merged, written back and, when newly confirmed,
  reported.
* At the end of the chain a new entry is taken from the free list, written
  with a link to the old head, and a link update is sent to the bank. The
  table entry for the chain is made or given the new link.
* With the free list empty, the record is dropped and counted.

The bank acknowledges each link update, returning its link, on its request
channel, where every request that carries an older link is ahead of it. The
pool retires the table entry when it takes an acknowledgement whose link equals
the entry's newest link. An acknowledgement for an older link leaves the entry
in place (DR-15).

A request's pool credit returns to its bank when the request ends without
allocating, and otherwise when its acknowledgement is taken, since the
acknowledgement reuses the request's slot in the pool queue. Every table entry
is therefore held by an outstanding credit, and the table has one entry for
each credit, 4 x ``BANK_COUNT`` in all, so that it never fills (DR-16). Each bank's
link-update buffer holds 4 updates for the same reason.

A record that the bank sends to the pool writes its bucket back unchanged, so
every merge result stays in the bank's bypass history. Link updates reach a
bank in the order of their allocations, and each sets the bucket's link to an
entry that links to the bucket's current head.

The pool takes a request or an acknowledgement only while it holds a report
credit of its own. The credit is taken with the item and comes back when the
item ends without a result, or at the write stage when no report follows.
The arbiter is round-robin, starting after the last bank served.

The pool has the bank's merge loop. It keeps its newest result until the
next result or a table clear. A request whose bank, bucket, key and box match
that result merges into its entry in the next cycle without a walk, but only
when the result came from an allocation, from an earlier bypass, or from a
walk that passed no entry of the same key nearer the head of the chain. The bypass therefore picks the entry that a walk
would pick, and the outcome never depends on timing (DR-17).

Chained rate
~~~~~~~~~~~~

Records that go to the pool share its single walker. A record that walks
takes ``2h + 2`` cycles for ``h`` hops, so a hot defect that the bypass
cannot take is served at about ``1/(2h + 2)`` records a cycle. A run of
records for one pool entry that the bypass takes needs one pool cycle each,
but each record holds one of its bank's 4 pool credits from issue until the
pool has finished it, about 8 cycles. A hot defect held in the pool and fed
by one bank is therefore served at up to 0.5 records a cycle, against one a
cycle for a defect held in its bucket. The figure ``pool_hot_per_cycle`` of
the testbench's ``chain`` run is the measured rate (0.500). A record that
allocates holds its pool credit until the bank's acknowledgement reaches the
pool, 16 cycles after issue, so one bank fed by both lanes allocates entries
into empty chains at 0.25 a cycle. Records of several banks that chain at
once alternate at the pool, so the bypass seldom takes them and most of them
walk.

Free list
~~~~~~~~~

The free list is a stack of pool indices in the single-port macro with a
prefetch buffer of four entries in front of it, so an allocation never waits
for the macro. Entries are only freed by a table clear, which writes index
``i`` at address ``i`` and sets the stack full. The first entry is ready three
cycles after the clear ends, before any pool request can arrive, and one pop
a cycle never finds the buffer empty early.

Flush
-----

A flush is seen in the cycle after its handshake edge, and both lanes close
on the next edge: both ``ready`` outputs are low from the second cycle after
the flush's handshake edge. Each lane can therefore accept one more record on
the edge after the flush. Every record that is accepted on the other lane on
the flush's edge, or on either lane on the edge after it, counts as before the
flush: a detection is folded into the table that the flush reports and
clears, and a configuration packet takes effect at this flush's clear. A flush
on both lanes on one edge is one flush, and so is a flush on the edge after
another flush, on either lane. A record accepted on the edge before the flush
is before it too, as at any edge. The block then

1. waits until every accepted record has finished. This counts the ingress
   stages, the crossbar buffers and transport registers, bank queues and
   pipelines, link updates and acknowledgements, pool requests and walks, all
   credits home, and the report multiplexer's queues empty (DR-14);
2. clears the table: every bucket is written empty and the free list is
   rebuilt, in 512 cycles;
3. writes the summary word into the report FIFO, after every earlier report,
   with the drop counter, which is then cleared. The step ends on the edge at
   which the FIFO takes the word, so a full FIFO or a report reset holds the
   lanes closed until the word is in the FIFO;
4. copies the shadow registers to the live ones and opens the lanes.

No entry and no link crosses a flush (DR-7). With the block idle and room in
the report FIFO, ``det0_ready`` and ``det1_ready`` rise again 520 edges after
the flush's handshake edge. Work still in flight lengthens the drain.

The drain decision must not come from idle flags that describe the cycle of
the flush handshake or the one before it, since a record accepted beside the
flush is then still on its way into the ingress stages. The sweep takes the
flush request one cycle after the handshake and looks at the idle flags from
the next edge on, two edges after the handshake. The bank pipeline model
showed the clear running under a record when the decision came one edge
earlier. A lane's idle flag is low while its ready is high, because a record
can still be accepted on the coming edge and is only seen a cycle later, so
the record accepted on the edge after the flush keeps the drain waiting.

Each lane takes a credit for every record in the cycle after its pin edge and
returns it in the same cycle for configuration packets, flushes and reserved
records, which do not enter the crossbar.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ============  ============================  ========  =====================
   clock         func                          shift     setup / hold
                                                         uncertainty
   ============  ============================  ========  =====================
   ``core_clk``  8.70 ns (8.33 ns in the       40 ns     0.261 / 0.05 ns
                 120 MHz revision)
   ``rpt_clk``   10.0 ns, asynchronous to      40 ns     0.30 / 0.05 ns
                 ``core_clk``
   ============  ============================  ========  =====================

The function holds at any frequency ratio and phase of the two clocks. The
modes are ``func`` and ``shift``. Port delays count from the mean clock
arrival at the registers, without a virtual clock.

``core_rst_n`` and ``rpt_rst_n`` are active low and synchronous to their own
clocks. Each is registered once near its pin on the north edge and then
distributed. The next state of ``det0_ready``, ``det1_ready`` and
``rpt_tvalid`` is also gated by the reset pin itself, so each port closes on
the edge that first samples its reset (DR-8). While ``scan_en`` is high the
registered resets are held inactive.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the lanes, the crossbar, the banks' pipelines and
credits, the pool's queues and table, the report multiplexer's queues, the
drop counter and every configuration register. A record transferred on the
edge that first samples ``core_rst_n`` low is discarded with the reset.
Reports that were still in the multiplexer's queues are lost. Reports already
in the FIFO are kept and are delivered exactly once, because the FIFO belongs
to the report reset. A core reset writes no summary word, so the reports kept
in the FIFO are followed directly by those of the next table. A core reset
during a flush ends it, and a summary word that the FIFO has not yet taken is
lost with it, while the lanes are still closed. After reset the
table is cleared, and ``det0_ready`` and ``det1_ready`` rise together 514
edges after the first edge that samples ``core_rst_n`` high. Of the FIFO,
only the write side's acknowledgement of the report-reset handshake takes
the core reset, which holds it low. That delays an acknowledgement, and so
lengthens a report reset that meets a core reset, and gives the handshake a
known state once both resets have been applied after power-up. Apply both
resets together after power-up, for at least eight cycles of the slower
clock.

Report reset alone
~~~~~~~~~~~~~~~~~~

A report reset empties the FIFO and lowers ``rpt_tvalid``. Reports that were
in the FIFO are lost, and reports behind it wait in the core. The loss is up
to 259 words, the 256 of the macros and the three that the read side holds in
its read-data register, skid buffer and output register. A word whose
handshake falls on the edge that first samples ``rpt_rst_n`` low has been
transferred. The report reset reaches ``core_clk`` through a synchronizer,
which holds the write side, its pointer and its view of the read pointer at
zero. The read side stays in reset
until a synchronized acknowledgement shows that the write side has been held
in reset, however short the report reset was (DR-18). The acknowledgement is a full handshake, so a second reset during the
first is also stretched. ``rpt_tvalid`` stays low until the read side is out
of reset and the FIFO holds a word. A report reset that starts while the
previous handshake is still finishing is kept and served by a new
handshake. A word that the FIFO accepts on the edge at which its write side
is first held is lost with the rest of the FIFO's contents.

Report FIFO
~~~~~~~~~~~

The FIFO is 256 words of 64 bits in two RM_IHPSG13_2P_256x32 macros, written
on port A by ``core_clk`` and read on port B by ``rpt_clk``. The pointers are
9-bit binary counters, exchanged in Gray code through two-flop
synchronizers. The read side prefetches into an output register with a skid
buffer, so ``rpt_tvalid``, ``rpt_tdata`` and ``rpt_tlast`` come straight from
registers. ``rpt_tready`` is not registered. A word that leaves on an edge
frees a place on that edge, so ``rpt_tready`` reaches the load enables of the
output register and the skid buffer, and through the read issue the read
pointer, its Gray copy and the macros' port B enable, which keeps the stream
at one word a cycle. The interface description gives its budget.

Scan
~~~~

Flops are replaced with mux-D scan flops after the floorplan and stitched by
location into eight chains on ``core_clk`` and one on ``rpt_clk``. No chain
mixes clocks, and no chain ends on a synchronizer's first stage. Clock gates
take ``scan_en`` on their test enable. Until the chains are stitched, the RTL
ties ``scan_out`` low. The macros' BIST ports are tied inactive, and memory
test is outside this revision.

Floorplan
---------

The data flows from west to east. Macros let only Metal5 cross them, so
north-south traffic runs in two spines of standard cells.

The core area is the macro area plus the synthesized cell area, divided by
the starting utilization of 0.53, at an aspect ratio of 1.6:1 with the west
and east edges long. The figures are recomputed from each synthesis; see the
floorplan section of the run records for the current outline.

.. table:: Regions, for three banks

   ============  ==========  ==================================================
   region        width       contents
   ============  ==========  ==================================================
   west spine    54 um       lane pins at mid-height, bank queues at the
                             channels' west mouths
   bank column   686 um      bank 0 south of the mid-height band, banks 1 and 2
                             north of it, each a pair of 512x32 macros in R0
                             and MX with their pin edges facing across a
                             channel of 180 um that holds the bank's read,
                             merge and write registers, banks back to back
   band          654 um      across the bank column, from just south of the
   (height)                  lane pins: ingress, configuration, crossbar and
                             sweep
   east spine    127 um      confirmation and chain-request registers at each
                             channel's east mouth, pool arbiter and report
                             multiplexer
   east column   703 um      pool pair centred on mid-height across its own
                             channel, free-list macro north of it beside the
                             east spine, report FIFO pair south of it with its
                             channel's east end at the report pins
   ============  ==========  ==================================================

The east spine carries about 157 north-south wires for each bank (pool
requests, link updates, reports and their credits) against about 50 in the
west spine (the record, its valid and its credit), so it takes 70% of the
width that the two macro columns leave. The banks 0 and 2 channels lie
947 um from mid-height and bank 1's 327 um, within the budgets of about
1.2 mm from the crossbar and 1.1 mm to the pool. The derivation and the placed
figures are in the run record *Three-bank floorplan*.

Power grid
----------

Metal1 rails run along every row. TopMetal1 straps run north to south over
the whole core and are the block's supply pins. Their pattern starts so that
one ``VSS`` and one ``VDD`` strap stand over the 44 um of rows west of the
bank macros, which otherwise need a strap of their own in pieces beside each
macro. Metal5 straps run east to
west, and over each macro they cross its ``VDD!``, ``VDDARRAY!`` and ``VSS!``
stripes in a macro grid. Metal5 is the only signal layer over the macros, so
its straps leave most of its tracks free.

The typical Liberty gives a 512x32 macro 36 pJ a read and 42 pJ a write,
about 9 mW at 115 MHz when read and written every cycle. At two records a
cycle four bank macros are read and written, about 36 mW, and with the pool,
the FIFO and the logic the workload is estimated at 100 mW. Straps over each
macro are sized for its full-activity current of about 7.5 mA (DR-13).

Timing budget
-------------

.. table:: Budget at 8.70 ns, slow corner

   ============================  ============================================
   path                          plan
   ============================  ============================================
   macro read to read-data       6.9 ns clock-to-output with derate, no logic
   register (bank and pool)      before the register, macro clock about
                                 0.4 ns early
   macro data-input hold         1.0 ns at slow, 0.4 ns at fast, met by the
                                 early macro clock, then delay cells
   merge loop                    one cycle, bucket match precomputed,
                                 confirmation outside the loop
   lane pin to first register    3.05 ns less uncertainty, register at the pin
   crossbar to far bank          transport registers at the crossbar and at
                                 the bank queue
   bank to pool                  registers at each channel's east end and at
                                 the pool arbiter
   report pins                   5.2 ns inside ``rpt_clk`` after uncertainty,
                                 output register and skid buffer at the pins
   reset pin to port registers   50% of the period, ``core_rst_n`` near the
                                 north-west corner and ``rpt_rst_n`` near the
                                 north-east corner
   ============================  ============================================

120 MHz revision
----------------

The 120 MHz revision is made from the frozen, routed 115 MHz database by
timing ECO rounds. The RTL, macro placement, pins and clock root stay as
frozen, and no flop is added. A round times the func mode at 8.33 ns on the
extraction of the database that it starts from, with the lane budgets at 65%
of the new period. It repairs setup where the slow corner leaves less than
the flow's setup margin of 0.15 ns, and hold only in a mode that misses the
flow's hold margin of 0.03 ns, while every other cell is held in place. The
nets that a round touches are routed again, and the rows are filled, extracted
and timed. Rounds go on until the revision meets its targets, and all rounds
together may add or change at most 5% of the instances.

The revision is signed off with a configuration of its own. It proves the
final netlist equal to the frozen routed netlist, holds it to that netlist
cell by cell, and has the 8.33 ns period and the 5% share as goals. The
project's own ECO check holds the macros, the pins and the die to the frozen
layout, and counts moved instances into the 5% as well.

Metal-only revision
-------------------

The metal-only revision ``zaffre_rda_metal`` changes one function of the
115 MHz block in its metal and via layers alone, as a late fix to a block
whose base layers are already made. Bit 0 of a report word (``rpt_tlast``
low), reserved and 0 in the block, becomes ``pooled``. It is 1 when the
reported entry is held in the overflow pool and 0 when it is held in its
bucket. Bit 1 stays reserved at 0, and the summary word is unchanged, with
the drop count in bits 15:0. A hot defect held in a chain is served at half
the rate of one held in its bucket (`Chained rate`_), so the share of pooled
reports tells the host how crowded the table runs for its ``BIN_SHIFT`` and
``HASH_SEED``.

In the RTL, bit 0 of the report word is the pool source's pop in the report
multiplexer (``pop[BANK_COUNT]``, a report taken with the pool granted). The
revision's RTL and testbench are patches to copies of the block's, so the
block's RTL, testbench and scripts stay as released.

The register of that bit, ``fifo_wr_data[0]``, exists in the block, because
bit 0 of the summary word is the drop count's low bit. It keeps its place,
its scan connection and its routed output to the report FIFO's write-data
pin, whose hold buffers it needs (the pin's hold at the slow corner is about
1.03 ns against a clock that is 0.42 ns early). Its next state was 0 for a
report word, the drop count's bit 0 for a summary word and its own value
otherwise, so the new next state is the old one or ``pop[BANK_COUNT]``. Two
spare cells of the spare group beside the register make it as the nand2 of
the inverted old next state and the inverted pop. The inverted pop is taken
from the inverter that feeds the pool source's credit register, because the
pop net's own driver, a drive-1 and2, lies on the block's worst path and a
nor2 tapped there left that path 0.20 ns worse. No cell is added, removed,
moved or resized, and fill stays in place. The touched nets are routed again
with every other net's wiring held as it is.

The revision is signed off with a configuration of its own that includes the
block's limits. It proves the layout equal to the synthesis of the patched
RTL, holds ports, pins, their order, the outline, the placement, the base
layers and the clock tree to the released layout, and holds TopVia1 and the
layers above it unchanged. Its goals are no cell added, removed, moved or
resized.

128 MHz grade of the four-bank derivative
-----------------------------------------

The four-bank derivative gets a 128 MHz grade (7.81 ns, 256 million
detections a second at two a cycle) by the same ECO rules, from its own
frozen, routed 115 MHz database. The lane budgets are 65% of 7.81 ns
(5.08 ns), and the locked setup uncertainty of 0.261 ns is above 3% of the
period. An ECO can size and buffer logic but cannot change the macros'
clock-to-output time or the frozen clock tree, so the derivative's layout
is built for the grade:

* Its repairs after the clock tree and after routing aim at 1.04 ns of
  setup slack at 8.70 ns, which is the round's margin of 0.15 ns at
  7.81 ns.
* Its global placement weights nets by timing.
* Its configuration gates are dealt out by place, as in the low-power
  revision (*Low-power revision of the four-bank derivative*), so that no
  gate drives a tree that spans the origin table. The 17 gates of the
  synthesized netlist become 67.
* The 640 live origin registers are clocked 0.20 ns ahead of the free
  registers, which the tree builds as skew. They start the lane paths and
  capture only the one-gate copy from the shadow origins, so the lead moves
  slack from that copy onto the lane paths.

On the delivered derivative (run ``b4_origin_clock``) the register clock
arrivals spread over 0.398 ns at the slow corner, 0.20 ns of it the origin
lead, and the registers behind gates arrive 0.005 ns before the free ones
on average. The grade is bounded by the lane paths from the lane pin
registers to the first lane stage, which keep +0.084 ns after the round,
below the round's margin of 0.15 ns. The bank reads keep +0.226 ns.

.. table:: Clock to read data of the macros at the routed derivative's clock slews (43.3 to 87.8 ps) and read loads (3.9 to 48.3 fF), ns (``make ceiling-b4``)

   =========================  ==========  =============  =============  =============
   macro                      read port   slow           typical        fast
   =========================  ==========  =============  =============  =============
   bank and pool, 512x32      A           6.47 to 6.66   3.86 to 3.97   2.37 to 2.44
   two-port
   free list, 512x16          A           6.17 to 6.35   3.70 to 3.80   2.28 to 2.34
   single-port
   report FIFO, 256x32        B           5.18 to 5.39   3.00 to 3.13   1.89 to 1.96
   two-port                   (rpt_clk)
   =========================  ==========  =============  =============  =============

The table and the figures below are printed by ``make ceiling-b4``, which
times every SRAM read of the derivative's routed database
(``build/b4/layout/final.odb``, DEF ``97ec1fc1`` of run
``b4_origin_clock``) in func mode on its slow extraction at 8.70 ns, looks
the reads up in the macro views, and writes the table to
``build/b4/ceiling/ceiling.txt``. The figures at 7.81 ns come from the same
target with ``CEILING_PERIOD=7.81``, and those after the grade's round with
``CEILING_LAYOUT=build/b4/eco_128`` as well.

The table gives the macros' Liberty tables (``cell_rise`` and ``cell_fall``
of the read data against the read clock) at the slews and loads of the slow
extraction. The typical and fast columns are read at the same slews and
loads, so they are estimates, since only the slow and fast corners are
extracted. With the 5% late derate on the launch clock, the macro and the
data, and the 5% early derate on the capture clock, a bank read counts as
6.91 to 6.99 ns at the slow corner. The clock tree feeds the macros' clock
pins 0.33 to 0.47 ns before the read-data registers, and after the derates
and the pessimism removal a read gains 0.21 to 0.38 ns from it.

A read reaches zero slack at the period that equals the macro's clock
arrival, the derated access time, the delay of the wire and any buffer to
the register, the register's setup and the 0.261 ns uncertainty, less the
register's clock arrival and the pessimism removal. Timed so at 8.70 ns,
the worst bank read (``gen_bank[2].u_mem_hi``, 1.731 + 6.918 + 0.304 +
0.388 + 0.261 - 1.933 - 0.086 ns) reaches zero at 7.58 ns, the worst pool
read at 7.46 ns and the free-list read at 7.16 ns. At 7.81 ns they keep
+0.23, +0.35 and +0.65 ns before any ECO, and the round leaves the bank read
at +0.226 ns. Read bits wired straight to their register reach zero at 6.90
to 7.33 ns, which is the ceiling that an ECO on this tree can approach. The
report FIFO reads on ``rpt_clk`` and does not bound the core clock.

The macro views require a high pulse of at least 0.40 ns on the clock at
the slow corner (0.21 ns typical, 0.12 ns fast) and give no low-pulse limit
and no minimum period. At 7.81 ns the narrowest high pulse at a macro clock
pin is 3.85 ns.

Low-power revision of the four-bank derivative
----------------------------------------------

The low-power revision ``zaffre_rda_b4_lp`` is the four-bank derivative with
clock gates in place of its enable multiplexers, on an outline of its own.
Its RTL, ports, clocks, modes, port budgets and testbench are the
derivative's, and its targets are the derivative's at 8.70 ns with a power
goal of at most 75 mW at the workload and a die of at most 4.80 mm2.

The kit has no flop with an enable pin, so in the derivative an enabled
register bit is an ``a22oi`` and an inverter in front of a flop that is
clocked on every edge. In the revision, synthesis turns each enable that at
least 16 bits share into ``sg13g2_slgcp_1`` clock gates. Their test enable
``SCE`` is tied low in the synthesized netlist, and the scan stitching joins
it to ``scan_en`` with the scan flops' enables, so that every gate is
transparent in shift mode. None of the inferred gates serves a register with
a reset. The 16 origin gates that ``rda_config`` instantiates open on the
reset term, and their registers keep an ``and2`` on the data input. Synthesis
splits each enable into gates of eight bits at most. At the floorplan the
gates of one enable are joined into gates of up to 32 bits, which sizes the
outline, and after global placement each enable's registers are dealt out
to its gates by place, halving the group along the longer side of its box,
with each gate put amid its registers. A group whose registers still lie more
than 200 um apart (half perimeter) is halved again while both halves keep at
least 16 bits, so that every gate serves 16 to 32 bits. The clock tree
builder then puts a tree below every gate, built of buffers and inverters of
drive 4 and up. The placed revision has 299 gates with 25.7 bits a gate on
average: 241 on inferred enables, 32 on the origin registers and 26 on the
live origin copy.

Where a gate can go follows from where its enable comes from. A registered
or early enable is gated, and so are the bank's result registers, which load
on the registered ``merge_valid`` and whose multiplexers were the last two
stages of the derivative's worst path. The pool's loop registers load on
results of its own ``merge_match`` in the same cycle, and a gate's enable
has to arrive before the gate's clock, which is earlier than the registers'
by the tree below the gate. These registers keep their multiplexers. The lane
and report pin registers, the synchronizer stages and the reset registers
stay on the free clock. Sets of under 16 bits keep their multiplexers,
because their gate and its tree would cost more than the multiplexers, and
the split by place keeps this floor, so the gating check holds every gate to
16 to 32 bits.

.. include:: gating_b4_lp_summary.rst

Of the 9,709 register bits, 7,674 (79.0%) are behind a gate. The table of
every register group, with its width and gate count, is in *Clock gating of
the low-power revision* below.

The tree below a gate makes the gated registers two to four buffer levels
deeper than the gate, and the tree builder balances every gated branch
against the free ones, with the flow's ``clock_skew_limit`` of 0.15 ns as its
aim. It meets that aim on average only. In the closure run of release 3.1 the
register clock arrivals spread over 0.218 ns at the slow corner and 0.134 ns
at the fast one, because routing loads the trees below the gates unevenly
(*Floorplan of the low-power revision*). The revision is
held to a spread of 0.62 ns at the slow corner (LP-6 in *Zaffre-RDA design
review*). The bound follows from the two classes that a spread between
launch and capture costs most. A spread S takes at most S, less the
derivative's own spread, from the slack that the derivative keeps, and the
bank merge loop and the SRAM read must each keep the 0.37 ns that the
pipelining of the RTL for 8.33 ns leaves at 8.70 ns. On the delivered
derivative (run ``b4_origin_clock``) the register arrivals spread over
0.398 ns, and the merge loop keeps +1.218 ns and the SRAM read +1.117 ns at
8.70 ns, which would allow 1.25 and 1.15 ns, so the bound of 0.62 ns is the
tighter one and stands. At the fast corner the spread costs hold cells, which the repair
adds. The macros' clock pins keep their 0.42 ns lead over the read-data
registers.

Power is not recovered after the tree. At the workload the combinational
logic takes about 3 mW of the revision's 48.7 mW, so downsizing logic cannot
return much. A recovery that downsized cells while their paths kept 0.37 ns,
with the merge loops, the gates' enables and the port paths kept, resized
691 cells in release 3.0 and saved 0.011 mW at the workload, for 0.35 ns of
setup slack (+0.788 to +0.439 ns), so it was taken out.

The outline is derived by the same scripts as the derivative's, at 53%
starting utilization and 1.6:1, from the revision's cell area after the
gates are joined (27,332 cells, 646,734 um2, with 1,744,344 um2 of macros).
The core is 1,679.52 x 2,687.58 um and the die 1,699.68 x 2,710.26 um
(4.607 mm2), against the derivative's 4.837 mm2. The outline and channels
are frozen for this level in ``flow/config.tcl``, and the floorplan record is
*Floorplan of the low-power revision*.

Clock gating of the low-power revision
--------------------------------------

.. include:: gating_b4_lp.rst

Derived sizes
-------------

.. table:: Sizes

   =================================  =========================================
   quantity                           value
   =================================  =========================================
   buckets                            512 a bank, 1,536 at ``BANK_COUNT`` = 3
   pool entries                       512
   report FIFO                        256 words
   lane buffer in the crossbar        8 records a lane
   bank queue                         4 records
   pool credits                       4 a bank
   report credits                     6 a bank, 4 for the pool
   pending-link table                 4 x ``BANK_COUNT`` entries, 12 at three banks
   link-update buffer                 4 a bank
   report queue in the multiplexer    6 words for each bank, 4 for the pool
   table clear                        512 cycles
   =================================  =========================================

Units
-----

.. table:: Units

   ========================  =======  ==========================================
   module                    count    job
   ========================  =======  ==========================================
   ``zaffre_rda``            1        top level, wires the units and the macro
                                      wrappers, registers ``core_rst_n``
   ``rda_lane_ingress``      2        pin register with registered ready,
                                      decode, origin subtraction, binning, hash
                                      and bank select
   ``rda_config``            1        shadow and live registers
   ``rda_crossbar``          1        lane buffers, per-bank order and credits,
                                      transport registers
   ``rda_bank``              3        queue, read issue, read-data register,
                                      merge loop with bypass, write-back,
                                      confirmation
   ``rda_merge``             1 a      overlap test, box union, bitmap OR, peak
                             bank     maximum, used by the bank and the pool
   ``rda_pool``              1        arbiter, pending-link table, chain
                                      walker, pool merge loop, link updates
   ``rda_free_list``         1        stack of free pool entries with a
                                      prefetched top
   ``rda_sweep``             1        drain, table clear, summary, live copy
   ``rda_report_mux``        1        report queues, inverse hash, summary
   ``rda_report_fifo``       1        dual-clock FIFO and AXI4-Stream output
   ``rda_sram_2p512x32``     8        bank and pool macro wrapper
   ``rda_sram_1p512x16``     1        free-list macro wrapper
   ``rda_sram_2p256x32``     2        FIFO macro wrapper
   ``rda_clock_gate``        17       wrapper of ``sg13g2_slgcp_1``
   ``rda_sync``              several  two-flop synchronizer
   ========================  =======  ==========================================

Internal record
~~~~~~~~~~~~~~~

Ingress hands the crossbar a 48-bit record and the bank index.

.. table:: Internal record

   =======  ========  ==================================================
   bits     field     meaning
   =======  ========  ==================================================
   47:44    die       die index
   43:27    key       cell key
   26:18    bucket    bucket index
   17:8     box       ``{low_x, low_y, ext_x, ext_y}``
   7:0      peak      saturated peak
   =======  ========  ==================================================

Unit interfaces
~~~~~~~~~~~~~~~

Every channel between units is a one-cycle ``valid`` transfer without a
ready, protected by credits. A credit comes back as a one-cycle pulse, and
the sender starts with the full count after reset. All unit outputs are
registered, except ``flush_seen``, ``flush_req``, ``cfg_valid`` (decoded from
the pin register), the macro pins, and the free list's
``free_pop`` (combinational, popping on the edge at which the pool takes the
entry) and ``top_valid`` and ``top_index`` (from the prefetch buffer
through a 4:1 multiplexer).

.. table:: Channels

   =====================  ==================  ==================================
   channel                credit pulse        count
   =====================  ==================  ==================================
   ingress to crossbar    ``out_credit``      8 a lane, the lane buffer
   crossbar to bank       ``in_credit``       4 a bank, the bank queue
   bank to pool           ``req_credit``      4 a bank, see `Overflow pool`_
   bank or pool to        ``rpt_credit``      6 a bank and 4 for the pool, the
   report multiplexer                         source's queue in the multiplexer
   pool to bank, link     none                bounded by the pool credits
   updates
   =====================  ==================  ==================================

* A pool request has ``req_ack`` low, the bucket's link in ``req_link``
  (``{valid, index}``) and the record in ``req_record``. An acknowledgement
  has ``req_ack`` high, the link that was written in ``req_link`` and the
  bucket in ``req_record[26:18]``.
* A link update carries ``update_bucket`` and ``update_index``, and sets the
  bucket's link to ``{1, update_index}``.
* A report carries the merged entry in ``rpt_entry`` with its state field,
  the bucket in ``rpt_bucket`` and ``{by_peak, by_count}`` in ``rpt_reason``.
  The multiplexer forms the report word, using the live seed to invert the
  hash.
* ``flush_seen`` is combinational from the pin register: a flush accepted on
  the last edge. It closes the other lane too, on the coming edge.
* ``flush_req`` is a pulse one cycle after a flush handshake. ``drop`` is a
  pulse for each dropped record. ``copy_live`` is a pulse after the clear.
* ``lanes_open`` is a level from the sweep, which lowers it on the edge at
  which both lanes close.
* The sweep acts on ``flush_req`` only while the lanes are open.
  ``clear_active`` comes out of reset high, and ``copy_live`` follows the
  taken summary, or the clear after reset, with the lanes opening one cycle
  later. The drop counter counts in every state.
* ``clear_active`` is high for the 512 cycles of a clear, with
  ``clear_addr`` counting from 0 to 511. Each bank writes an empty entry at
  ``clear_addr`` on port B, and the free list writes ``clear_addr`` at
  ``clear_addr``. The pool empties its table in the same period. After reset
  a clear starts at once, without a drain or a summary.
* ``summary_valid`` is a level that ``summary_taken`` ends. The
  multiplexer loads the summary into its output register only with all its
  queues empty and no report arriving in that cycle, and once for each rise
  of ``summary_valid``. ``summary_taken`` is a pulse in the cycle after the
  edge at which the FIFO takes the word from that register.
* ``idle`` is registered in every unit, and is high when the unit holds no
  record, request, acknowledgement, link update or report, and all its
  credits are home. The flush drain ends on the first cycle in which every
  unit is idle. Because the flags come from one edge and every record is held
  by some register at every edge, that cycle finds the whole block empty.

Macro wrappers
~~~~~~~~~~~~~~

A wrapper ties the BIST ports inactive, the bit masks to all ones and
``A_DLY`` and ``B_DLY`` to 1, and enables a port only for an access. Read
data appears after the edge that samples the read, and is registered by the
unit at the following edge with no logic in between.
