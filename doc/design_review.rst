Zaffre-RDA design review
========================

The plan was reviewed before design work against the requirements, in three
passes that each hunted one kind of failure: ordinary operation, limits with
errors and mode changes, and budgets. A second review of the plan added
DR-14 to DR-18. Every finding below held for the plan, and the specification
carries its fix. The last column names the testbench run (``+test=NAME`` of
the top-level testbench), model or flow step that covers it. The status of
each run is in the run table (*Zaffre-RDA runs*).

.. table:: Findings

   =====  ========  ==============================  ==============================  ===============================
   id     severity  failing case                    fix                             covered by
   =====  ========  ==============================  ==============================  ===============================
   DR-1   high      A hot bucket crosses the die    Report only when the merge      ``threshold``, ``hot_bucket``
                    threshold with two records of   result is confirmed and its
                    one die back to back. The       bypass-selected source was
                    second merges from a bypass     not, in the banks and the
                    that still says candidate and   pool.
                    reports again.
   DR-2   high      A record for a bucket waits in  The bank acknowledges each      ``chain``; the bank and pool
                    the pool queue with the old     link update on its ordered      message model
                    link while a link update is     request channel, and the pool
                    written. The pending entry is   retires its pending entry only
                    retired by time and the record  on that acknowledgement.
                    allocates a second entry, so
                    the first is lost.
   DR-3   medium    A hot defect held in the pool   The pool has the bank's merge   ``chain``
                    merges at most once every four  loop and bypass, and the
                    cycles, because a hop costs     specification states the
                    two cycles.                     chained rate.
   DR-4   low       Boxes over bins 0 to 7 and 3    Ingress clips a record's        ``boxes``
                    to 10 overlap, and their union  extents to four bins.
                    overflows the 3-bit extent.
   DR-5   high      A reset of one domain alone     The FIFO pointers,              ``core_reset``, ``rpt_reset``
                    puts the FIFO pointers out of   synchronizers and credits
                    step, so the read side sees     belong to the report reset,
                    412 words or resends 100.       and the core reset never
                                                    clears the output register.
   DR-6   high      A seed, bin or origin change    Configuration packets write     ``config_flush``
                    with entries in the table lets  shadow registers, copied to
                    two defects share one entry.    the live ones when a clear
                                                    ends.
   DR-7   high      A flush clears a bucket under   A flush closes both lanes,      ``config_flush``, ``random``,
                    a record in flight, whose       drains the block, then clears,  ``flush_edges``; the bank
                    write-back restores old die     writes the summary and          pipeline model
                    bits.                           reopens.
   DR-8   medium    A registered reset closes each  The next state of the ready     ``core_reset``, ``rpt_reset``
                    port one cycle late, so a       and valid port registers is
                    transfer completes in reset.    also gated by the reset pin.
   DR-9   medium    The floorplan columns were      The spines share the 290 um     floorplan check in CI; first
                    wider than the core.            left by the macro columns.      placement run
   DR-10  high      An 80 um channel cannot hold a  Only the read, merge and write  cell count per bank at the
                    bank's logic.                   logic stays in the channel      first synthesis; first
                                                    (about 140 um), the queue and   placement run
                                                    confirmation at its mouths.
   DR-11  medium    The size check let three        The locked limits set           size check of every sign-off
                    times the planned size pass.    ``size_ratio = 1.0``.           run
   DR-12  medium    No check enforces the 12-cycle  The project's latency check     ``make latency``, and
                    write latency.                  times each uncontended record   ``make latency-fault`` on a
                                                    from its pin handshake to the   design with added stages
                                                    write at the macro pins.
   DR-13  low       The power estimate did not      The estimate is restated from   sign-off power and IR checks
                    match its own activity.         the Liberty energies at the     on the workload
                                                    workload's access rate.
   DR-14  high      A flush on lane 0 beside a      The drain waits for every       ``config_flush``,
                    detection on lane 1 starts the  accepted record, counting       ``flush_edges``
                    clear while the detection is    ingress, transport registers,
                    still in ingress, and a chain   pool walks, link updates and
                    walk taken from the pool queue  acknowledgements and the
                    is not waited for. The summary  report queues; the summary
                    can also overtake reports.      follows every earlier report.
   DR-15  high      Two allocations on one chain    The pending entry keeps the     ``chain``; the bank and pool
                    back to back. The first         newest link, each               message model
                    acknowledgement retires the     acknowledgement returns its
                    pending entry, so a later       link, and the entry retires
                    request starts at the older     only when the two match.
                    head and allocates again.
   DR-16  high      The pending table is smaller    A request's credit returns      ``pool_full``,
                    than the pool credits, and      when it ends without            ``backpressure``; the bank and
                    acknowledgements queue behind   allocating or when its          pool message model
                    requests that need them, so     acknowledgement is taken, the
                    the pool deadlocks.             acknowledgement reuses its
                                                    slot, and the table has one
                                                    entry per credit.
   DR-17  medium    The pool bypass merges into a   The bypass fires only when the  ``chain``, ``random``
                    recent entry while a walk from  walk that found the entry
                    the head would pick a nearer    passed no nearer entry of the
                    one, so the reports depend on   same key and no allocation on
                    timing.                         the chain has happened since.
   DR-18  high      A one-cycle report reset        The read side stays in reset    ``rpt_reset``
                    clears the read side before     until a synchronized
                    the write pointer, and the      acknowledgement shows that the
                    FIFO streams stale words.       write side has been held in
                                                    reset.
   =====  ========  ==============================  ==============================  ===============================
