Four-bank derivative to sign-off
================================

The four-bank derivative ``zaffre_rda_b4`` was built on the floorplan of
*Four-bank floorplan* and signed off at 8.70 ns. No timing ECO and no
change after routing was needed, since every class met the period with
0.879 ns to spare after extraction.

Commands
--------

::

   make b4-gds LAYOUT_THREADS=8
   signoff run signoff/zaffre_rda_b4.toml --record -j 6 --out build/signoff/b4
   make checks-b4 views-b4

The sign-off run wrote the derivative's 17 rows of ``runs/signoff.csv``. It
ended ``SIGNOFF PASS zaffre_rda_b4: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``, since ``record`` only writes in that mode.
An earlier run on the first drawing, before the west spine was held to 30%
(DEF ``67c08b55``), passed every check but ``record``, for which no row
existed then.

Figures
-------

.. table:: Sign-off of the four-bank derivative beside the three-bank block of release 1.2

   ================================  =======================  =======================
   figure                            four banks (this run)    three banks (release
                                                              1.2)
   ================================  =======================  =======================
   synthesized cells                 41,939 (39,038 logic,    35,283 (32,753 logic,
                                     9,709 registers)         8,250 registers)
   die                               1,740.96 x 2,778.30 um,  1,590.72 x 2,536.38 um,
                                     4.837 mm2                4.035 mm2
   utilization, final                58.2%                    58.2%
   setup, slow corner                +0.879 ns,               +0.684 ns
                                     ``gen_bank[3]`` merge
                                     select to result body
   setup, fast corner                +2.228 ns (lane input)   +2.261 ns
   hold, fast corner                 +0.065 ns,               +0.050 ns
                                     ``u_config`` origin
                                     copy
   hold, slow corner                 +0.312 ns                +0.196 ns
   shift mode                        setup +6.673 ns, hold    setup +6.271 ns, hold
                                     +0.065 ns                +0.050 ns
   port skew, ``core_clk``           0.042 ns (213 port       0.075 ns
                                     registers)
   clock slew                        54.9 ps                  not listed
   power at the workload             83.6 mW (clock           73.4 mW
                                     18.2 mW, SRAMs 17.9 mW)
   static IR drop                    0.059% VDD, 0.072% VSS   0.108% VDD, 0.049% VSS
   wire length                       4.02 m, 430,981 vias     3.13 m
   DRC, LVS, antenna                 pass, 0 markers          pass
   ================================  =======================  =======================

The worst setup path at the slow corner is bank 3's merge select into its
result body (25 stages), and the slowest classes after routing are the bank
merge loop, the pool queue and the lane, all near +0.9 ns
(*Four-bank floorplan*). Hold repair kept the fast corner's hold at the
margin of the flow in both modes.

The project's own checks passed on the derivative: ``check-floorplan``
(13 macros, 18 spare groups, 9 chains), the lane-register check on the
synthesized, placed and routed netlists, the scan shift simulation of all
nine chains, and the four-state reset check on the RTL and the synthesized
netlist at four banks. The hand-off views in ``build/handoff/b4`` match
sign-off's worst slacks to 0.1 ps in both modes and at all three corners
(run ``handoff_residue``).

.. figure:: route_b4.png

   The routed derivative, drawn by ``make b4-layout-picture
   PICTURE_STAGE=final PICTURE_SPARES=1 PICTURE_WIDTH=600`` and reduced to
   64 colours: four bank pairs in the west column around the band, the pool
   pair, free list and FIFO pair in the east column, and the 18 spare groups
   in red with their names.

Not run
-------

* No timing ECO was run on the derivative, and no revision of it at 120 or
  125 MHz exists.
* The antenna deck with the stricter diode rule of the tool notes was not
  run.
* The IR figure feeds the grid at every TopMetal1 strap, as for the block.
