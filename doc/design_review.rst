Zaffre-RDA design review
========================

The plan was reviewed before design work against the requirements, in three
passes that each hunted one kind of failure: ordinary operation, limits with
errors and mode changes, and budgets. A second review of the plan added DR-14
to DR-18, and a review of the metal-only revision's plan added M-1 and M-2.
Every finding below held for the plan, and the specification carries its fix.
The last column names the testbench run (``+test=NAME`` of the top-level
testbench), model or flow step that covers it. The status of each run is in
the run table (*Zaffre-RDA runs*).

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
   DR-11  medium    The size check let three        The limits plan 31,000 cells    size check of every sign-off
                    times the planned size pass.    (28,000 for the low-power       run
                                                    revision) at the standard
                                                    ratio of 1.5. A timing
                                                    revision is sized by the
                                                    synthesized netlist of the
                                                    level that it revises.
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

Low-power revision
------------------

The plan of the low-power revision (*Low-power revision of the four-bank
derivative* in the specification) was reviewed before sign-off, by a review
that had no part in the revision, against the requirements, the plan, the
RTL, the synthesis settings and the first synthesized, placed and routed
netlists. It worked cases through gate enables against the tree below each
gate, skew between gated and free branches, resets alone and in traffic,
scan shift and capture, the four-state reset check, crossings, the power
goal and the outline. Resets, scan, the four-state check and crossings
showed no fault. LP-1 to LP-5 are its findings, LP-6 was found after
release 3.0 from sign-off's clock figures, and P-1 to P-4 were found while
planning. Each row names the run or check that covers it, and each was
run for the revision (*Floorplan of the low-power revision* and *Power of
the low-power revision* in the run records).

.. table:: Findings on the low-power revision

   =====  ========  ==============================  ==============================  ===============================
   id     severity  failing case                    fix                             covered by
   =====  ========  ==============================  ==============================  ===============================
   LP-1   medium    The gates of one enable were    After global placement each     ``make check-gating-b4-lp``
                    joined in name order before     enable's registers are dealt    (bits a gate, widest group and
                    placement, so one gate's        out to its gates by halving     depth reported), the clock
                    registers lay up to 1,636 um    the group along the longer      report, the route log; runs
                    apart, the tree below it took   side of its box, and each gate  ``route_b4_lp``
                    five levels, and the core_clk   is put amid its registers. The
                    tree had 2,928 buffers against  tree fell to 2,538 buffers.
                    the derivative's 1,757.         Since release 3.1 a group
                                                    wider than 200 um is halved
                                                    again while each half keeps 16
                                                    bits.
   LP-2   medium    The specification's power goal  Bars of the configuration's     sign-off's ``goals`` and
                    of 75 mW still passes with      own, below the goal: 60 mW in   ``power`` checks; the power
                    every bank-stage and queue      all, 13 mW of clock and 25 mW   record ``power_b4_lp``
                    gate held open (about 60 mW),   of sequential power. The power
                    so it cannot show that the      record gives each gate's
                    gates work.                     enable rate at the workload.
   LP-3   low       Hold repair added 2,638 delay   The live origin gate is dealt   hold buffers in the repair
                    cells against the derivative's  out by place like the inferred  logs: 1,320 against the
                    1,034, most of them on the      gates (26 gates since release   derivative's 1,024 counted the
                    live origin copy, whose 640     3.1), so its registers sit      same way; sign-off's hold slack
                    registers hung on one gate      near their gates.
                    across 1,133 um.
   LP-4   low       Hold at the lane pins ended at  None beyond LP-1 and LP-3.      sign-off's ``slack`` check,
                    +0.011 ns after extraction,     Sign-off's hold check is the    fast corner, both modes
                    under the flow's repair margin  bar, and the margin is the
                    of 0.03 ns.                     repair's aim. The routed
                                                    layout keeps +0.040 ns at
                                                    ``det1_data[49]``.
   LP-5   low       The plan said that SCE was on   The specification says that     ``make check-gating-b4-lp`` on
                    ``scan_en`` in the synthesized  SCE is tied low at synthesis    the placed and routed layouts,
                    netlist and that gated bits     and joined at scan stitching,   and
                    keep an ``and2`` for their      and that no inferred gate       ``make check-gating-fault-b4-lp``
                    reset. Neither holds, and no    serves a register with a        on copies with one test enable
                    check held the gates to the     reset. A netlist check holds    tied low, one lane pin register
                    gating rules.                   every test enable to            behind a gate and one group
                                                                                    under 16 bits
                                                    ``scan_en``, keeps the exempt
                                                    registers off the gates and
                                                    holds a gate to 16 to 32 bits.
   LP-6   medium    The tree builder held the 0.15  Wide groups are halved by       the clock report, the floorplan
                    ns bound between gated and      place down to 16 bits and the   record's table of gate groups
                    free branches on average only.  tree takes cells of drive 4     and clock trees
                    The registers' clock arrivals   and up, which brings the
                    spread over 0.378 ns at the     spread to 0.218 ns. The
                    slow corner, the deep trees     specification bounds it by the
                    below far-flung groups          merge loop's and the SRAM
                    arriving last, and routing      read's slack (0.62 ns at the
                    moved the small cells below     slow corner).
                    the gates most.
   P-1    high      The flow keyed frozen outlines  Outlines are keyed by level,    the floorplan check in CI
                    by bank count, so the revision  and the revision's own is       (``lp-check-floorplan``), which
                    would take the derivative's     frozen at 4.607 mm2.            holds the die to the limits'
                    4.837 mm2 die and miss its                                      goal; sign-off's ``goals``
                    4.80 mm2 goal.
   P-2    medium    Savings counted from too many   The first synthesis record      the floorplan record, sign-off's
                    multiplexers and without the    gives cells, area, gates and    power by component
                    gates' cost: about 1,250 gates  bits a gate, and the gates are
                    of five bits and 3 mW of clock  joined into groups of up to 32
                    load.                           bits.
   P-3    medium    Downsizing after the tree is    Release 3.0 recovered power     the power record's table of
                    undone by a repair at global    once, after the setup repair    closures and the routed slack
                    route, and the 8.33 ns margin   on global routes, keeping 0.37  by class
                    is given away.                  ns. It saved 0.011 mW at the
                                                    workload for 0.35 ns of setup,
                                                    so release 3.1 takes it out.
   P-4    medium    Exemptions by the wrong         The bank's result registers     the specification's gating
                    reason: the bank's result       are gated, and the pool's loop  table, sign-off's gating check
                    registers have a registered     registers keep their            (``slack``), the pool-queue
                    enable and can be gated, the    multiplexers.                   class slack
                    pool's loop registers have
                    late enables.
   M-1    high      The plan took bit 0 of the      The register is kept, and its   ``pool_full`` of the revision's
                    summary word for a constant 0   next state becomes the old one  bench, whose last summary has
                    and put a spare flop on the     or the pool source's pop,       65,535 drops; sign-off's
                    FIFO's write-data pin. That     through a spare nand2 and an    ``equiv`` of the layout against
                    bit is the drop count's low     inverter. The summary word is   the synthesis of the patched
                    bit, so one dropped record      unchanged and the register      RTL; the planted fault with bit
                    would read as 0 (0xFFFF as      stays in its scan chain.        0 held at 0
                    0xFFFE), and the layout could
                    not match the patched RTL.
   M-2    high      A spare flop driving the        No spare flop drives the pin.   sign-off's ``slack`` at both
                    FIFO's write-data pin misses    The register's output route     corners in both modes on the
                    hold at the slow corner: the    stays as released, with its     revision; its ``frozen`` check
                    pin wants about 1.03 ns         hold buffers, and only its D    of placement, base layers and
                    against a clock 0.42 ns early,  side changes.                   the clock tree
                    and a metal-only change cannot
                    add a delay cell.
   =====  ========  ==============================  ==============================  ===============================
