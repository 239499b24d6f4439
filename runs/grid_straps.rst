Supply straps across the whole core
===================================

The abstract of the signed-off layout (``signoff_full``) had 47 TopMetal1
supply shapes. 42 were the regular straps, and five were pieces of one more
``VDD`` strap at x = 20.16 to 24.16 um, each beside one or two bank macros.
Each piece was a separate pin that the chip has to reach.

Cause
-----

The bank macros stand 64.40 um from the die's west edge, and the rows west
of them end at the macros' 10 um halo. Those rows are 44.32 um wide, from
the core edge at 10.08 um to 54.40 um. The strap pattern began with ``VSS``
at 28.08 um, and the next ``VDD`` strap lay at 65.88 um, over the macros, so
the ``VDD`` rails of those short rows reached no ``VDD`` strap. The grid
generator then added a channel strap of ``VDD`` over them, as long as the
rows beside each macro are split from the full rows. The pieces therefore
ran from 11.44 um below to 11.44 um above each bank macro, and the gaps lay
in the channels between the macros, where the full rows are fed by the
regular straps.

A trial on the same database with only the core grid gave the same five
pieces, and with the pattern moved 16 um west gave 42 straps and no piece.

Fix
---

``flow/power.tcl`` now finds the westmost macro and the core edge by query,
and starts the pattern so that one ``VSS`` and one ``VDD`` strap stand
centred over those rows (offset 3.26 um, ``VSS`` at 11.34 to 15.34 um and
``VDD`` at 49.14 to 53.14 um). It stops with an error if the rows become
too narrow for a pair. ``check-handoff`` now fails on a TopMetal1 supply
strap of the abstract that does not run from the core's south edge to its
north edge. On the views of the earlier layout it printed five misses and
FAIL, for example::

   check_handoff: MISS zaffre_rda.lef: VDD strap at x = 20.16 um runs from y = 2290.05 to 2525.67 um, short of the core's 11.34 to 2525.04 um
   check_handoff: zaffre_rda.lef: 47 TopMetal1 supply straps against the core's 11.34 to 2525.04 um
   check_handoff: 5 misses

On the new layout it printed::

   check_handoff: zaffre_rda.lef: 42 TopMetal1 supply straps against the core's 11.34 to 2525.04 um
   check_handoff: 0 misses

Effect on the layout
--------------------

The via stacks from the rails to TopMetal1 moved with the straps, so the
placement, the tree and the routes all changed. Global routing still had no
overflow of the full capacity. The hold repair at global route found
269 endpoints below the margin at the fast corner (worst -0.144 ns, against
69 and +0.001 ns before) and inserted 719 hold buffers, against 310. Some
of them sit on the lane-valid paths, which feed the credit counter through
logic (``det0_valid`` to ``u_ingress0.credits[3]``, through a delay cell at
the input and one before the register). That path is now the worst setup
path of the block.

The whole sign-off of the new layout (``signoff run signoff/zaffre_rda.toml
--record``, into ``build/signoff/full``) gave SIGNOFF PASS and wrote the new
row of ``runs/signoff.csv``.

.. table:: Sign-off figures, 115 MHz, before and after

   ============================  ====================  ====================
   figure                        before                after
   ============================  ====================  ====================
   TopMetal1 supply shapes       47 (5 pieces)         42, all whole
   setup slack, slow, func       +0.841 ns             +0.229 ns
   worst setup path              bank macro to its     ``det0_valid`` to
                                 read-data register    ``u_ingress0.credits[3]``
   hold slack, fast              +0.061 ns             +0.090 ns
   power, workload               74.4 mW               73.6 mW
   static IR drop, VDD           0.07%                 0.067%
   cell area                     852,149 um2           852,900 um2
   wire length                   3.186 m               3.213 m
   DRC and LVS                   pass                  pass
   ============================  ====================  ====================

The 120 MHz ECO on the new layout is recorded in ``eco_120.rst``.
