Mutants
=======

Sign-off draws 30 mutants over all modules and 20 more in control logic and
runs the twelve testbench runs on each. The first draw of release 1.0 left
four survivors. The testbench was then extended (see the commit that catches
the origin-bit mutant), and one of them is now caught.

The lane ingress was then changed to register valid and data at the pins and
decide each handshake a cycle later. The run ``lane_handshake`` checked that
RTL with the testbench brought to the new handshake rule, which adds the
``flush_edges`` run and joins the two random seeds in one run, so the bench
still has twelve runs. It ran the groups lock, design, bench, coverage and
mutants with four threads::

   signoff run signoff/zaffre_rda.toml --only lock,design,bench,coverage,mutants -j 4

The draw moved into the changed ingress with two mutants: the next state of
``det0_ready`` stuck at 0 (mutant 6) and the ready term of lane 1's idle flag
inverted (mutant 97). The runs caught both. No new mutant survived, and the
three survivors are those of release 1.0.

.. table:: Mutant check

   ================================  ============  ============  ==================
   figure                            first draw    after         ``lane_handshake``
   ================================  ============  ============  ==================
   caught, all modules               27 of 30      28 of 30      28 of 30
   caught, control logic             19 of 20      19 of 20      19 of 20
   set aside by rule and redrawn                   15            15
   verdict                           pass          pass          pass
   ================================  ============  ============  ==================

Lines from the run::

   PASS  mutants      2 of 2 items passed, 154 s
           note: survivor 17 (all): rtl/rda_pool.v:191: bit 7 of the value after 'table_hit_link = table_hit_link | table_link[slot];' inverted ...
           note: survivor 30 (all): rtl/rda_pool.v:301: the value after 'end else if (next_hop) begin' inverted in 'if (start_walk) begin' ...
           note: survivor 93 (control): rtl/rda_pool.v:347: '~chain_listed & table_free[slot]' stuck at 1 ...

.. table:: Survivors

   ======  ===========================================  =========================================
   number  change                                       outcome
   ======  ===========================================  =========================================
   7       ``u_config`` origin of die 2, bit 4 stuck    caught by ``config_flush``, which now
           at 0                                         programs every origin with its low bits
                                                        set and places detections at both ends of
                                                        a bin
   17      bit 7 of the pending-link table's newest     survives in both releases; see below
           link inverted in the table lookup
   30      the pool's flag "walk passed an entry of     survives in both releases; see below
           the same key" inverted outside the start
           of a walk and the step to the next entry
   93      a pending-table slot taken even when the     survives in both releases; see below
           chain is listed or the slot is in use
   ======  ===========================================  =========================================

Mutant 30 inverts the flag on every cycle that neither starts a walk nor
steps to the next entry, and writes its complement on a step. A walk always
has exactly two such cycles before each compare cycle, so the two inversions
cancel, and the flag is read only in compare cycles. No input can make the
mutant differ at an output.

Mutants 17 and 93 only act in the fourth pending-table slot of one bank
(slot 7 of bank 1, and slot 3 of bank 0). That slot is taken only while the
bank's other three slots are in use, and each slot in use holds one of the
bank's four pool credits until its acknowledgement is taken. All four
credits are then out and no other record of that bank is in flight. The link
update of the fourth chain reaches the bank one edge after the allocation and
goes ahead of queued records, and the first credit comes back two edges after
it at the earliest, so the chain's acknowledgement always precedes any later
request of that bank on its ordered channel and frees the slot first. No
request that walks or allocates ever finds the fourth slot in use. Mutant 17
changes only the walk start of such a request, and mutant 93 only writes into
that slot while it is free. This holds only because a bank has as many
pending-table slots as pool credits.

A probe outside the testbench, which reached inside the design, confirmed
this in simulation on release 1.0. The fourth slot was in use for 168, 84
and 84 cycles (banks 0, 1 and 2) in ``chain`` and 3,072 cycles (bank 0) in
``pool_full``, no request that walks or allocates found it in use, and over
3,399 and 4,647 compare cycles a copy of the mutant-30 logic never differed
from the real flag. The probe was not repeated for ``lane_handshake``. The
argument rests on the pool and the bank alone, which the lane change did not
touch. Sign-off's own proof of these three did not finish within its time
limit, so it keeps listing them as survivors; the bars pass with them.

Four banks
----------

The testbench was then brought to the bank count, with new cases for bank
select modulo the count, the crossbar's credits, the pool's arbitration and
the report multiplexer's sources (run ``bench_banks``). The same groups ran
on both levels with six threads::

   signoff run signoff/zaffre_rda.toml --only lock,design,bench,coverage,mutants -j 6
   signoff run signoff/zaffre_rda_b4.toml --only lock,design,bench,coverage,mutants -j 6

At three banks the draw is that of release 1.2 and gives its counts and its
three survivors. At four banks the draw differs, because the netlist does.

.. table:: Mutant check, run ``bench_banks``

   ================================  ==============  ==============
   figure                            three banks     four banks
   ================================  ==============  ==============
   caught, all modules (bar 85%)     28 of 30        27 of 30
   caught, control logic (bar 70%)   19 of 20        19 of 20
   proved equivalent by sign-off     2               3
   set aside by rule and redrawn     15              15
   verdict                           pass            pass
   ================================  ==============  ==============

Lines from the four-bank run::

   PASS  mutants      2 of 2 items passed, 119 s
           note: survivor 19 (all): rtl/rda_pool.v:191: bit 7 of the value after 'table_hit_link = table_hit_link | table_link[slot];' inverted ...
           note: survivor 30 (all): rtl/rda_pool.v:301: the value after 'end else if (next_hop) begin' inverted in 'if (start_walk) begin' ...
           note: survivor 32 (all): rtl/rda_merge.v:51: '~entry_empty' stuck at 1, in the logic of u_pool.u_merge.match
           note: survivor 94 (control): rtl/rda_pool.v:347: '~chain_listed & table_free[slot]' stuck at 1 ...

Survivors 19, 30 and 94 make the same changes as 17, 30 and 93 at three
banks. The argument above rests on each bank having as many pending-table
slots as pool credits, which holds at any bank count. The slot that
survivors 19 and 94 hit in the four-bank netlist was not traced.

Survivor 32 is new. It lets the pool's merge match an empty entry. The
pool merges only into the newest result it wrote or into a hop that it read
through a link, and it writes a pool entry only when it allocates (the
record alone, with its die bit set) or merges (the dies of both), so every
entry that it can reach holds at least one die. A link is written only
after its entry, and a flush frees entries without erasing them, so no walk
reaches an entry that was never written. A probe outside the testbench,
bound into the pool of a four-bank build, counted the cycles in which the
pool uses the match (every compare cycle, and every start cycle on the
chain of the newest result) and those among them with an empty entry. Over
the twelve runs the pool used the match in 45,854 cycles, in none of them
with an empty entry. No test can catch the mutant, and it stays listed.
