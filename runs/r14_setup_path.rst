.. ------------------------------------------------------------------
.. r14_setup_path.rst
.. Worst setup path of release 1.1, read in run 20
.. ------------------------------------------------------------------

==================================================
Release 1.1: the worst setup path and its clocks
==================================================

1 Paths
=======

Setup slack at the slow corner fell from +0.309 ns in run 16 to +0.085 ns
in run 18 and +0.036 ns in run 19. Run 20, ``make signoff`` from a clean
clone of commit 48ac651 (the flow inputs of release 1.1), reproduced run
19, and its sign-off report of ``func`` at the slow corner
(``timing/func/slow_1p08V_125C/setup.rpt``) gives the five worst ``clk``
paths in the table below. All five start at the search unit's issue
register ``first_q`` and end at the split count registers of the array
columns, through the region broadcast.

=============================  ===============================================  ==========
start                          end                                              slack (ns)
=============================  ===============================================  ==========
``u_search.first_q[5]``        ``g_column[0].u_column.split1_q[8]``             +0.036
``u_search.first_q[5]``        ``g_column[1].u_column.split1_q[8]``             +0.048
``u_search.first_q[2]``        ``g_column[1].u_column.split0_q[3]``             +0.055
``u_search.first_q[2]``        ``g_column[0].u_column.split0_q[3]``             +0.063
``u_search.first_q[2]``        ``g_column[3].u_column.split0_q[3]``             +0.097
=============================  ===============================================  ==========

2 The worst path
================

The launch clock passes the search gate and then seven delay buffers of
the clock balance, 0.77 ns, before the register branch of the search
unit. The capture clock passes the same gate, one delay buffer and the
column's candidate gate. The start flop's clock arrives at 2.101 ns and
the end flop's at 1.752 ns (10.085 less the period), 0.349 ns later:

::

    2     38.6825    0.2534    0.3634    0.5554 ^ u_search.u_search_gate.u_cell/GCLK (sg13g2_slgcp_1)
    1     30.0985    0.0443    0.2071    0.7625 ^ delaybuf_38_clk/X (sg13g2_buf_16)
    ...
    1     27.2688    0.0323    0.1094    1.4311 ^ delaybuf_44_clk/X (sg13g2_buf_16)
                     0.0371    0.0021    2.1008 ^ u_search.first_q[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    8    139.3820    0.7191    0.8617    2.9625 v u_search.first_q[5]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ...
                     0.0386    0.0045   10.0852 ^ u_search.u_array.g_column[0].u_column.split1_q[8]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              -0.2500    9.8352   clock uncertainty
                              -0.4499    9.4382   library setup time
                                        -9.4022   data arrival time
                                         0.0360   slack (MET)

The start flop, an ``sg13g2_sdfrbpq_1``, drives 139 fF at 0.72 ns of slew
(0.862 ns clock to output). Of the 6.44 ns from its output to the end
flop, seven placement and fanout buffers of sizes 1 and 2 (``place17232``,
``fanout20066``, ``place17230``, ``place17228``, ``place17130``,
``place15584``, ``place15456``) take 4.00 ns and six gates of logic
2.40 ns. ``first_q`` is a one-hot issue pointer of 31 bits whose bits
select the region and the split word for all four columns, so each bit
fans out across the search unit and the array.

3 Cause
=======

The clock balance of the flow (``flow/clock_balance.tcl``, specification
section 7, step 7) trims each delay chain until its latest register is no
later than the deepest register, while its earliest register stays within
a skew bound of that register. The register branch of the search unit is
one of the earliest branches, so its chain is kept long enough to hold
that bound. Run 18 used bounds of 0.50 and 0.55 ns. Run 19 (commit
43db474) narrowed them to 0.35 and 0.40 ns, to leave the 0.16 ns by which
extraction read the deepest branch later than the tree stage's estimate.
The narrower bound kept more delay on the launch branch of this path,
which now arrives 0.35 ns after the column's capture branch, and that
took the slack from +0.085 ns to +0.036 ns. The step from run 16 to run
18 came with the new clock structure of commit 57294af (gate clones, gates
beside their root buffers, the deepest branch one level up the tree),
which moved both branches. The run 18 database was not rebuilt for this
record, so its path was not read, and the share of each step of 57294af
is not known.

4 Not checked
=============

No change was made for this record. A slack gain would come from keeping
the search unit's register branch out of the trim's lower bound (it
launches into the columns, which clock earlier), or from stronger drive
of ``first_q``: the flop is the kit's smallest scan flop, and a size-2
flop or a buffer tree split by column would take part of the 4.0 ns of
buffering. Either is a change of release 1.1's flow and was not tried,
since release 1.2 is an ECO on its database.
