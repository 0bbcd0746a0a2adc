.. ------------------------------------------------------------------
.. r06_grid.rst
.. Supply grid sized for current density
.. ------------------------------------------------------------------

======================================
Supply grid sized for current density
======================================

1 Result
========

The grid of this record replaces the Metal5 straps over the cells (1.2 um
every 52.92 um a net, in every 14th gap between rails) by 1.2 um straps
in every gap, VSS and VDD in turn, and widens the SRAM straps from 4 to
8 um. Rails, TopMetal1 stripes and taps are unchanged. The sizes are
derived in the specification, section 8.3.

No flow run has been made with it. The floorplan builds through the grid
without pdngen warnings, every one of the 806 rail pieces has via stacks,
and ``check_power_grid`` connects every shape of VDD and VSS with the cells
removed. The figures below are estimates on the routed database of run 9
(commit a284415), with its supply wires and pins removed, the grid rebuilt
by ``flow/pdn.tcl`` and ``flow/supply_pins.tcl``, and the instance power of
run 9's sign-off. OpenROAD's ``analyze_power_grid`` solved each net with the
technology LEF's resistances and the taps as sources, and
``scripts/own/current_density.py`` judged the branch currents at 1.25 times
load. Run on the unchanged database, and again with the old grid rebuilt,
the same steps gave sign-off's figures exactly (1.28% and 1.20% of drop,
148.0% and 119.0%).

The figures of both grids are given in the table below, as a share of 70%
of the LEF limit at 1.25 times load.

===============================  ======================  ======================
figure                           old grid (sign-off)     new grid (estimate)
===============================  ======================  ======================
static drop VDD                  1.28%                   0.93%
static drop VSS                  1.20%                   0.85%
Metal1, worst item               148.0%                  83.6%
Metal1, worst rail segment       118.0%                  59.3%
Metal5                           119.0%                  67.9%
Metal4 (macro pins)              73.7%                   62.8%
TopMetal1                        54.2%                   49.3%
TopVia1                          52.2%                   26.1%
Via4                             21.2%                   11.4%
Via1 to Via3                     7.2%                    4.3%
===============================  ======================  ======================

The grid's cost in routing was judged by global routing of run 9's
clock-tree database, with the flow's layer adjustments, on each grid. Its
figures are given in the table below.

===============================  ======================  ======================
figure                           old grid                new grid
===============================  ======================  ======================
Metal5 resources                 905,701                 662,140
overflow                         0                       0
wire length                      3,443,443 um            3,618,590 um (+5.1%)
usage Metal2, Metal3, Metal5     29.4%, 30.8%, 10.7%     33.1%, 34.7%, 12.7%
===============================  ======================  ======================

2 Cause
=======

The Metal1 figure of run 9 is not a rail. Row 133325 of ``VSS.current.csv``
is a branch inside the VSS pin finger of ``_49701_`` (``sg13g2_nor2b_1``,
MX, at 1594.56 1262.52), the rectangle 1596.47 1264.99 to 1596.73 1266.52,
0.26 um wide. The rail at y 1266.30 runs beneath it, between the VSS stacks
at x 1552.08 and 1627.68. The finger and the rail branches on either side
carry the same current:

::

    Metal1,1596.4700,1266.5950,Metal1,1596.6700,1265.7550,2.155e-04
    Metal1,1596.6700,1265.7550,Metal1,1596.7300,1266.3000,2.155e-04
    Metal1,1596.7300,1266.3000,Metal1,1597.2850,1266.3000,2.155e-04

The cell itself draws 0.1 nW. On the rail's own 0.44 um the same 0.22 mA
would read 87.5%. The 30 cells on both rows of that rail segment draw
59 uW, 49 uA, so a rail end there carries at most about 0.06 mA at 1.25
times load. The cells of the whole block draw 0.23 uW per um of cell
width, and the densest 75.6 um of any rail feeds 172 uA.

The current comes from east-west flow between TopMetal1 stripes of one net
at different voltages, which the old grid left mostly to the rails. The
worst rail segment (VDD, y 657.72, x 1659.29 to 1659.55, 0.29 mA) lies in
a stretch whose 33 cells draw 7.6 uA. All eight rail segments over the
limit lie in the corridor at x 1627 to 1661, just east of lane column 2
(x 1621), between a VDD stripe that crosses the lane macros (x 1589.88) and
one that does not (x 1665.48). They are 22 um or more from the macros'
halos, so no via stack there is shared with an SRAM strap.

The solver ties all pin shapes of an instance to one node through 1 mOhm
connections, which its current file leaves out, so each cell and each
macro conducts along its own width. The listed branches break Kirchhoff's
current law where the missing ones join. The node at 1567.695 657.72 has
only two listed branches, with 0.208 mA and 0.27 uA:

::

    Metal1,1567.1300,657.7200,Metal1,1567.3900,657.7200,2.079e-04
    Metal1,1567.3900,657.7200,Metal1,1567.6950,657.7200,2.079e-04
    Metal1,1567.6950,657.7200,Metal1,1567.9550,657.7200,2.717e-07

The rail current therefore skips from cell to cell, and runs through pin
fingers such as that of ``_49701_``. The pins of each macro are joined in
the same way, which ties together the stripes that cross a lane.

The Metal5 figure is a real strap. Row 388594 of ``VDD.current.csv``, 5.3 mA
at x 229.5 y 1583.6, lies in the 4 um strap over lane 0 where it crosses the
stripe of the VDD tap at the north edge. That strap hands the tap's current
east and west.

3 Fix
=====

By conductance the straps over the cells now take about four fifths of
the east-west current, so the rails carry less, and the 8 um SRAM straps take the
current beside the taps. Several layouts of the straps over the cells were
tried, each on the same database. They are given in the table below.

==================================  ========================================
straps over the cells               result
==================================  ========================================
5.0 um on a rail of their net,      PDN-0179, the rails under the straps got
every 52.92 um                      no via stacks
2.4 um, every 22.68 um              Metal1 96.8%, global route overflow 60
2.4 um, every 30.24 um              global route overflow 25
1.6 um, every 15.12 um              global route overflow 24
1.2 um, every 15.12 um              no overflow, Metal1 107.8%
1.2 um, every 7.56 um               no overflow, Metal1 83.6% (chosen)
1.0 um, every 7.56 um               no overflow, drop not solved
==================================  ========================================

The worst Metal1 item of the new grid is still the finger of ``_49701_``.
The worst rail segment is at 59.3%.

4 Not checked
=============

The flow has not run past the floorplan with the new grid, and sign-off
has not run. Placement, the clock tree, detailed routing, the DRC of the
new TopVia1 arrays and of Metal5 density (straps cover about a third of
Metal5), antennas and timing are open. The 5.1% of extra wire length at
global route, moved from Metal5 to Metal2 and Metal3, may cost setup slack
on paths that now miss by 0.095 ns. The estimate rests on run 9's
placement, routing and power, on an outline one row lower than the frozen
one, and on the solver's model of pin shapes described above.
