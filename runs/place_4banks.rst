Trial placement at four banks
=============================

The layout stages were first run on the four-bank synthesis (42,104 cells,
9,710 flops, 764,552 um2 of cells) to test the floorplan of the plan before
the bank count was chosen. The core came to 1,720.32 x 2,755.62 um
(4.741 mm2, 1.602:1) at 52.9% starting utilization, with bank channels of
180.38 um, a pool channel of 327.80 um, a FIFO channel of 81.38 um, a
mid-height band of 275.94 um, and spines of 221.28 um (west) and
110.72 um (east).

.. table:: Runs on the four-bank netlist

   ==============================================  ========  ========
   change                                          WNS ns    TNS ns
   ==============================================  ========  ========
   first run                                       +0.674    0
   scan_en left free in setup repair               -0.025    -0.030
   scan_en held low, as in the sign-off func mode  +0.848    0
   newer netlist, same settings                    +0.899    0
   outline from the synthesized area               +0.768    0
   ==============================================  ========  ========

With ``scan_en`` free, the worst path ran from the ``scan_en`` pin (4.35 ns
input delay) through the core reset's OR gate into ordinary data pins. That
path only exists in shift mode, whose period is 40 ns, so detailed placement
now repairs the func mode with ``scan_en`` held low. The ten worst paths at
the end were read-data registers behind the macros (6.93 ns clock-to-output)
and two ingress stage-1 registers (+0.768 and +0.799 ns).

The two tie cells of the netlist drove about 12,800 pins, mostly the flops'
unused reset pins and the macros' test pins, and repair added 4,396 buffers
behind them. The placement stage now gives each load its own tie cell and
lets repair merge neighbours.

Bank channels were 37%, 53%, 67% and 40% full. Confining each bank's cells
to its channel filled them evenly to about 62% but raised the placer's
congestion estimate from 1.18 to between 2.8 and 3.3 and cost up to 0.4 ns,
so it was left out.

The four-bank run decided nothing about the final block beyond the flow's
settings, because trial synthesis then chose three banks (see *Trial
synthesis by bank count*). Routing, hold and the clock tree were not run.
