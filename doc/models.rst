Protocol models
===============

The banks and the overflow pool exchange requests, link updates and
acknowledgements whose order decides which entry a record is merged into, and
each bank's pipeline reads a bucket three cycles before the write of the
record ahead of it can be seen. Both follow the sections Bank, Overflow pool
and Flush of the *Zaffre-RDA specification*, and both are checked with
explicit-state Murphi models, run by the model checker Rumur. You run them
with::

   make -f mk/model.mk model

The target installs ``rumur`` from the Debian packages if it is missing,
generates C for each model, compiles it with ``cc -O2 -mcx16`` and runs it with
2 threads. A model passes only when its verifier prints ``No error found`` and
exits 0. A run that takes more than 300 s fails. The target runs outside CI.
Besides the two models it checks copies of the message model at three and
four banks (see `Bank count`_).

Message model
-------------

``model/bank_pool.m`` holds two banks of two buckets, a pool of two entries,
2 pool credits and 1 report credit a bank, 1 report credit for the pool, and
a pending-link table of one entry a pool credit (4 entries at two banks).
Five records in all are issued, by either bank, into either bucket. Each bank
operation (read, merge and write of one record or link update) is one step,
and so is each message that the pool takes, because the pool has one chain
walker.

A record's box is one of three disjoint boxes or one box that overlaps all
three, so a record can match two entries of one chain and the first-match
rule decides. An entry is confirmed at its second record.

.. table:: Message model contents

   ==========================  ================================================
   part                        as modelled
   ==========================  ================================================
   request channel             one ordered queue a bank, from the bank's merge
                               to the pool's arbiter, holding requests and
                               acknowledgements, one slot a pool credit
   link-update channel         one ordered queue a bank; the bank may apply an
                               update at any time, before or after records
                               that were issued later
   arbiter                     takes any non-empty bank queue, which includes
                               every round-robin order
   pending-link table          keyed by bank and bucket, newest link, retired
                               only on the acknowledgement of that link
   walk                        starts at the table's link when the chain is
                               listed, else at the request's link; first match
                               in chain order
   allocation                  lowest free entry, linked to the old head,
                               table entry made or given the new link, link
                               update sent
   credits                     pool credit back at the bank's merge when the
                               record settles there, at the pool when a request
                               ends without allocating, and with the
                               acknowledgement otherwise; report credits taken
                               at issue and back when the report is taken
   ==========================  ================================================

.. table:: Message model checks

   ================================  =============================================
   check                             failure it catches
   ================================  =============================================
   every allocated entry is on       an entry lost from every chain, or reachable
   exactly one chain                 from two
   chains hold allocated entries     a link to a free entry, a cycle
   only and end
   walk starts at the newest head    a request served from a stale link
   link update follows its chain     an update that skips an entry, or updates
                                     out of order
   unexpected messages               an acknowledgement with no pending chain, or
                                     for a link outside its chain, a link update
                                     for an empty bucket
   channel, buffer and table         more messages than credits
   bounds
   a bank's pending-link entries     a table entry that outlives its bank's
   are held by its own credits       credits, which the bank's own table slots
                                     in the RTL could not hold
   credits home means nothing        the flush drain ending with a link update or
   in flight                         acknowledgement outstanding
   settled table equals the          a record merged into the wrong entry, a lost
   reference                         merge, a wrong chain order, a record dropped
                                     although it matched
   report once, credits home at end  a repeated or missing report, a lost credit
   deadlock                          a state with no enabled rule before the
                                     table has settled
   ================================  =============================================

The reference replays each bank's records in issue order against the
specification's merge rules, with the records that the pool dropped taken out.

Bank count
----------

The block is built with three banks and its derivative with four, from the
same RTL. The message model's own constants give two banks, and the target
also checks copies of it with other constants. Each copy is written into the
build folder by ``model/set_constants.sh``, which replaces the named
constants, fails when a name is not declared exactly once or a value is not a
number, and heads the copy with a line that says it is generated, from which
file and with which values. It was seen to fail with exit status 1, and
without writing a copy, on an undeclared name (``BANK_COUNTS=4``) and on
values that are not numbers (``BANK_COUNT=four`` and ``BANK_COUNT=-1``). The
pending-link table is declared as ``BANK_COUNT * POOL_CREDITS`` entries, so
it follows the bank count.

.. table:: Copies of the message model

   =========================  ========================================================
   copy                       constants replaced
   =========================  ========================================================
   ``bank_pool_b3``           ``BANK_COUNT=3``
   ``bank_pool_b4``           ``BANK_COUNT=4``
   ``bank_pool_loaded_b4``    ``BANK_COUNT=4 RECORD_LIMIT=8 BUCKET_COUNT=1 PRELOAD=1
                              POOL_CREDITS=1``
   =========================  ========================================================

You choose the bank counts with ``MODEL_BANKS`` (default ``3 4``) and
``MODEL_LOADED_BANKS`` (default ``4``), and the other constants of the loaded
copies with ``MODEL_LOADED_SET``, for example::

   make -f mk/model.mk model MODEL_BANKS="3 4 5"

A copy is written again only when its text changes, so a changed variable
rebuilds that copy's verifier and nothing else.

A bank sends a request to the pool only with its second record in a bucket,
because the first record makes the bucket's entry. With five records at most
two banks reach the pool, so ``bank_pool_b3`` and ``bank_pool_b4`` check the
larger table and the added banks beside two requesters, not more requesters.
A probe at four banks, an invariant that fails when three banks have a pool
credit out at once, found no such state among the 3,640,515 states of
``bank_pool_b4``.

The loaded copy gives every bank one bucket, which starts with a record of box
A, and one pool credit. These records are logged as issued, so the reference
replays them too, and one record a bank is left to issue. ``RECORD_LIMIT`` is
twice the bank count, and the start state fails when the preload leaves fewer
records than banks. Every bank can then have a message waiting at the pool at
once. With two pool entries the first two requests that need an entry
allocate, and a later one is dropped while every other bank still has its pool
credit out. Probes showed both cases reached (see `Seen to fail`_).

The loaded copy first kept two pool credits a bank and took 267 s of the
300 s limit, so it was cut to one credit a bank (see `Results`_ for the cuts
that were tried, and `What the models leave out`_ for what this one loses).
With four pool entries and two credits a bank (``ENTRY_COUNT=4`` in place of
``POOL_CREDITS=1``) every bank can allocate, but the run takes far longer than
the target's limit, so it is not part of the target. It was run once with 2
threads and a limit of 1200 s, and explored 11,952,665 states and fired
30,607,392 rules in 839 s with no error.

The counts that were checked cover four banks for the following reasons. The
model names a bank only as a scalarset value. Each bank's buckets, channels,
credits and table entries are its own, and the pool compares bank identities
only for equality, as the table key and the owner of an entry. Rumur's
symmetry reduction rests on this, and it means that a further bank adds no
new kind of behaviour. It adds interleavings at the pool and demand on what
the banks share, and they share four things:

* The chain walker takes one message at a time from the head of any
  non-empty bank queue. Every round-robin order at any bank count is among
  these choices. The RTL's arbiter takes the first waiting bank after the last
  one served, so at four banks a waiting bank is served within four grants.
  The model has no fairness and does not check that bound.
* The free list runs empty for every bank alike. A drop returns the
  request's credit, and the two-bank model already reaches a drop.
* The pool's single report credit stalls every request while a report waits,
  whichever bank caused it, and one other bank can cause it as well as three.
* The pending-link table has four slots for each bank in the RTL, one for
  each of the bank's pool credits, so a bank never takes another bank's slot.
  The model keeps one table for all banks and checks in every state that a
  bank's entries are held by its own outstanding credits, which is the
  condition under which those slots never fill. The section Overflow pool of
  the *Zaffre-RDA specification* gives the counting argument.

A fault that appears only with more than two banks would therefore have to
come from one of these shared parts, and the copies at three and four banks,
with every bank at the pool in the loaded copy, found none. Four banks that
each have two requests in flight, or four allocations followed by more
requests, need at least twelve records and were not run. That they behave as
the checked cases do rests on the argument above.

Pipeline model
--------------

``model/bank_pipeline.m`` is one bank, cycle by cycle. The other banks reach
it only through the pool's answers, which the model lets come after any
delay, so it holds at every bank count. Each rule firing is one rising edge
of ``core_clk`` with one set of inputs. It holds the transport
register with 2 queue credits, a bank queue of 2 records, the link-update
buffer of 4, 4 pool credits, the issue stage whose address the macros sample,
the read-data register with the equality flags registered one stage early,
the merge stage with the bypass over the merge result register and its two
delayed copies, and the write port fed by the merge result register. Link
updates issue ahead of queued records. Requests and acknowledgements leave
from the merge stage into the pool queue, and the pool takes its head after
any delay, either ending the request, which returns its credit, or allocating,
which sends a link update whose credit returns with the acknowledgement. The
sweep opens the lanes after a clear, and a flush moves it through the
``flush_req`` cycle, the drain on registered idle flags and a clear of one
bucket a cycle.

Data is reduced to freshness. When a merge changes a bucket, every older copy
of that bucket (the macro word, the read output, the read-data register and
the delayed results) is marked stale, data and link separately. A read that
the macros sample on the edge of a write to the same address is undefined.

.. table:: Pipeline model checks

   ====================================  ==========================================
   check                                 failure it catches
   ====================================  ==========================================
   merge source is defined and fresh     a merge that misses a newer result, takes
                                         read data that met a write, or takes a
                                         copy from before a table clear
   merge source has the newest link      a record merged over a link update
   every write carries the newest value  a stale result written after a newer one
   settled bucket holds its newest       a lost write
   value
   clear under an operation in flight    the drain ending early
   clear and result share the write      a result write during the clear
   port
   link-update buffer, pool queue and    more messages than credits
   bank queue bounds
   deadlock                              a state whose every edge leads back to
                                         itself
   ====================================  ==========================================

What the models leave out
-------------------------

* The message model has no pipeline, so the bank's bypass is checked only in
  the pipeline model. It has no flush, so the free list is never refilled.
* Neither model has the pool's own merge loop and bypass, its two-cycle hops
  or its hop-read bypass. The pool's rule that its bypass takes only the entry
  that a walk would pick is therefore unchecked.
* The message model issues at most five records, so at most two pool entries
  are allocated and the pending-link table never holds more than two entries.
  The model checks the premise of the specification's counting argument, that
  a bank's entries are held by its own credits, but it never comes near a
  full table, so that the table never fills rests on the argument. A pool of
  three entries with six records was tried and did not finish in 7 minutes
  (over 22 million states), so the pool was cut to two entries, which still
  reaches a drop.
* The loaded copy has one bucket and one pool credit a bank, so no bank there
  has two chains or more than one message at the pool. A bank issues no record
  while its credit is out, that is until its request ends at the pool or the
  pool has taken the acknowledgement of the entry that the request allocated,
  which also retires the bank's pending-link entry. The copy therefore never
  has a request that finds its chain in the pending-link table, a message
  queued behind another of its bank, or a link update applied while the bank's
  next request waits, and the table holds at most one entry a bank. A probe
  that fails when a request finds its chain listed was reached after 1,109
  states in the copy with two credits a bank and not reached in all 2,467,009
  states of the copy with one. These cases are checked in ``bank_pool``,
  ``bank_pool_b3`` and ``bank_pool_b4``, with two credits a bank and at most
  two requesting banks.
* Compared with the copy that had two credits a bank, the loaded copy no
  longer checks a bank with two requests in flight beside up to two other
  requesting banks, nor a pool report that waits while three banks have a
  credit out, because that needs the reporting bank to merge into its new
  entry before its acknowledgement is taken. A probe for that report was
  reached after 40,532 states with two credits and not reached in all
  2,467,009 states with one, where a pool report that waits while two banks
  have a credit out is still reached (326,241 states). Two banks that each
  have two requests in flight need six records and are in no copy, nor in the
  model itself.
* The pipeline model leaves out report credits, because a report stall holds
  the queue as a pool-credit stall does, and it checks no deadlock caused by a
  pool that never answers. A liveness property (the bank always drains back to
  open lanes) was tried and was still being proved after 5 minutes, so it was
  replaced by the stuttering-state check.
* Ingress and crossbar are one transport register, so the model's latency from
  the lanes reopening to the first read is shorter than the block's.
* Boxes, dies, peaks and thresholds are abstracted as described above, and
  power-up contents are undefined until the clear after reset writes them.

Results
-------

The figures are from the last run of ``make -f mk/model.mk model`` on this
machine with 2 threads, with the loaded copy at one pool credit a bank.

.. table:: Last run

   =========================  ==========  ============  ======  ==========
   model                      states      rules fired   time    result
   =========================  ==========  ============  ======  ==========
   ``bank_pool``              1,709,211   3,121,812     33 s    no error
   ``bank_pipeline``          4,066,542   25,169,892    68 s    no error
   ``bank_pool_b3``           3,321,341   6,036,622     106 s   no error
   ``bank_pool_b4``           3,640,515   7,103,628     189 s   no error
   ``bank_pool_loaded_b4``    2,467,009   5,767,584     80 s    no error
   =========================  ==========  ============  ======  ==========

The loaded copy was cut by its constants alone. Each cut below was run with
``make -f mk/model.mk model-bank_pool_loaded_b4``, 2 threads and
``MODEL_LOADED_SET`` set to ``BUCKET_COUNT=1 PRELOAD=1`` and the constants
shown, two runs at a time on this machine, so the times are longer than in a
run of the whole target. Every run that finished found no error.

.. table:: Cuts of the loaded copy

   ==================================  ============  ========  ==============================================
   constants added                     states        time      what the copy no longer checks
   ==================================  ============  ========  ==============================================
   none (two pool credits a bank)      5,210,009     267 s     nothing
   ``POOL_CREDITS=1``                  2,467,009     89 s      a bank with two messages at the pool
   ``ENTRY_COUNT=1``                   1,969,009     94 s      a second allocation, so a chain of two pool
                                                               entries or two pending-link entries
   ``CONFIRM_COUNT=3``                 3,086,585     150 s     an entry confirmed at its second record
   ``POOL_CREDITS=1 ENTRY_COUNT=3``    4,797,649     213 s     a bank with two messages at the pool
   ``POOL_CREDITS=1 RECORD_LIMIT=9``   over          over      not finished
                                       10,840,000    300 s
   ==================================  ============  ========  ==============================================

``POOL_CREDITS=1`` was kept. It still has every bank at the pool at once, two
allocations, a drop while every other bank has a credit out and pool reports
that stall requests, and what it loses is a bank's own second message, which
the copies with two credits check at two requesting banks. ``ENTRY_COUNT=1``
runs as fast but allocates once, so the pending-link table never holds two
banks' entries. ``CONFIRM_COUNT=3`` fits the limit with less margin, and it
moves every report one record later, so the pool reports only after three
records of one bank. The two cuts that add an entry or a record back were too
slow for a clear margin.

The loaded copy with two pool credits a bank and four pool entries, run once
with 2 threads and a limit of 1200 s, explored 11,952,665 states and fired
30,607,392 rules in 839 s with no error.

The first pipeline model let the sweep check the idle flags on the first edge
after the flush handshake. It failed with "table clear under an operation in
flight" after 412 states: a detection accepted beside the flush was in the
bank queue when the clear began, because the flags sampled on that edge still
described the cycle before the handshake. The first drain decision must
therefore use flags registered at least two edges after the flush handshake
edge. The ``flush_req`` pulse one cycle after the handshake gives exactly
that, and the model now includes it. No other counterexample was found in the
protocol as specified.

Decisions in the models
-----------------------

Where the specification leaves a choice open, the models take the following
one, and their results hold only with it.

* The pool takes a request only while it holds a report credit. The credit is
  taken with the request and comes back when no report is sent.
* A record sent to the pool writes its bucket back unchanged, so every
  merge-stage result is written and stays in the bypass history.
* Link updates reach a bank in the order of their allocations, and the bank
  sets a bucket's link only to an entry that links to the bucket's current
  link.
* The sweep takes its first drain decision from idle flags registered at
  least two edges after the flush handshake edge.

Seen to fail
------------

The checks named in the table below were each seen to fail on a copy of a
model with one fault planted, and the other checks of the two models have not
been seen to fail. The copies are kept out of the repository. A probe is a
planted error that shows a case is reached. The state counts are those
explored until the first failure in the last run, and they vary from run to
run with the order in which the two threads meet it.

.. table:: Planted faults

   =========================  ==========================================  ====================================================  ========
   model                      fault                                       first failure                                         states
   =========================  ==========================================  ====================================================  ========
   ``bank_pool``              pending entry retired on any                every allocated pool entry is on exactly one chain    477,628
                              acknowledgement
   ``bank_pool``              walk starts at the request's own link       walk starts below the head of its chain               11,146
   ``bank_pool``              pool credit returned when an allocating     credits home means nothing in flight for the bank     478
                              request is taken
   ``bank_pool``              pending entry not retired on its            a bank's pending-link entries are held by its own     77,687
                              acknowledgement while the bank has          credits
                              another chain pending
   ``bank_pool``              probe: record dropped                       reached                                               65,665
   ``bank_pool``              probe: request link older than the table    reached                                               15,070
   ``bank_pool_loaded_b4``    ``RECORD_LIMIT=7``                          preload leaves fewer records than banks               0
   ``bank_pool_loaded_b4``    probe: every bank has a message at the      reached                                               4,378
                              pool
   ``bank_pool_loaded_b4``    probe: drop while every other bank has a    reached                                               31,596
                              pool credit out
   ``bank_pipeline``          bypass over the two newest results          merge took read data from a read that met a write     70,047
   ``bank_pipeline``          link update not written back                a settled bucket holds its newest value               653
   ``bank_pipeline``          bank idle flag sees only the queue and      table clear and a result write share the write port   75
                              the link-update buffer
   ``bank_pipeline``          drain checks the flags on the edge after    table clear under an operation in flight              76
                              the flush handshake
   =========================  ==========================================  ====================================================  ========

An entry that is never retired fails the check that credits home means
nothing in flight first (82,130 states), because the bank's credits are then
all home. The planted fault therefore keeps the entry only while the bank has
a second chain pending.

Leaving only the pool credits out of the bank's idle flag was not caught
(4,125,678 states, no error). In the model every message that such a credit
covers is also held in a register that some idle flag sees, so the model
cannot tell whether the credits are needed in the flag. The specification
keeps them in, and the model does not weaken that.
