Project checks seen to fail
===========================

Every check that the project writes was run once on a bad input and seen to
fail. Sign-off's own checks are not listed, since the command is tested on
its own.

.. table:: Checks and their bad inputs

   ======================  ==============================================  ============================================
   check                   bad input                                       result
   ======================  ==============================================  ============================================
   ``make latency``        ``latency-fault``: the RTL with four stages     fails, worst latency 13 cycles against 12;
                           added after ingress, from the deliberate test   the same bench gives 9 on the RTL
                           patch in ``tests/faults``
   ``make latency``        a copy with bank 0's writes suppressed          fails, "never written"
   ``layout-gate``         a constraint naming a port that does not exist  fails on the unmatched constraint
                           (``det2_valid``)
   ``layout-gate``         the report output delays removed                fails on 66 unconstrained endpoints
   ``layout-gate``         one pool macro moved onto the other             fails on the illegal macro
   ``layout-gate``         one cell's VDD pin disconnected                 fails on the unconnected supply
   ``check-floorplan``     bank 2's upper macro turned R180 in the DEF     fails, "bank 2 pair is FS and S, not FS
                                                                           (MX) under N (R0)"
   ``check-floorplan``     ``--banks 4`` on the three-bank layout, and     fails on the bank count and on the band
                           bank 1 moved south of mid-height
   ``eqcheck-synth``,      a netlist with one gate changed                 exit 2 and exit 1, not equivalent
   ``eqcheck-place``
   ``make model``          planted protocol faults (see *Protocol          each caught but one, listed there
                           models*)
   testbench               15 faults planted in copies of the RTL          each caught by at least one run
   ======================  ==============================================  ============================================

These bad inputs were made by hand in scratch folders outside the
repository, except the latency patch, which ``make latency-fault`` applies
to a copy of the RTL on every call.
