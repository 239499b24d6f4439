Trial synthesis by bank count
=============================

The first synthesis of the full RTL was run at each bank count that the plan
allows, at the slow corner (1.08 V, 125 C) with the technology LEF, registers
kept with their polarity, and the func-mode constraints at 8.70 ns. The RTL
was the first complete version, before any timing fix.

.. table:: Cell counts

   ==========  ===========  =========  ======  ==============  ======
   banks       logic cells  all cells  flops   cell area um2   macros
   ==========  ===========  =========  ======  ==============  ======
   3           32,826       35,149     8,251   645,359         11
   4           38,999       42,104     9,710   764,162         13
   5           45,352       49,091     11,193  890,054         15
   ==========  ===========  =========  ======  ==============  ======

Logic cells are counted as the size check counts them, with buffers and tie
cells aside. The planned size is about 31,000 cells, and three banks come
nearest (5.9% over, against 25.8% for four). The block is therefore built
with ``BANK_COUNT`` = 3, and its floorplan is drawn for three banks.

At four banks each bank was about 3,550 logic cells and 842 flops, estimated
from the registers that the gates feed. About 9,400 inverters and 9,900
``a22oi`` cells implement register enables, since the kit has no flop with
an enable pin.

The worst synthesized path at 8.70 ns was the ingress origin select by die
index followed by a 20-bit subtraction in one stage (-1.76 ns with wire loads
from fan-out and no repair). After placement and repair at four banks the
same path had +0.77 ns of slack (see *Trial placement at four banks*).

All cells include buffers and tie cells and leave the macros out.
