.. ------------------------------------------------------------------
.. r18_antenna.rst
.. Run 29: antennas by the kit's rule, in release 1.3 and in the ECO
.. ------------------------------------------------------------------

============================================================
Run 29: antennas by the kit's rule, with the SRAMs' own wire
============================================================

1 Starting point
================

Sign-off's antenna check is ``check_antennas``, which sees an SRAM only
through the gate area of its LEF and passed release 1.3 and the ECO of run
28. The kit's rule counts the macro's own wire too, and a driver only from
the metal that joins it (specification, section 6.6). Two own checks were
added for it: ``antenna-ratios`` (``scripts/own/antenna_ratios.py``) on
the routed database and ``antenna-strict``, the kit's antenna deck with
the stricter driver rule, on the GDS. Both run in ``make signoff`` on both
databases, and ``make align`` stops if the ECO's database reaches the
limit.

Run 29 is ``make signoff`` from a clean clone of commit 1b638b2 with an
empty home and 8 flow threads, started at 11:44. At 12:45, while the base
flow was in detailed routing, the clone was brought to commit 1b72d8c,
which changes the antenna script and the ECO's selection only, files
that the run had not read by then. The run stopped in the ECO at 13:16
(section 3). The clone was then brought to commit 293d5d0, and the same
build went on at 14:40 with ``make align eco-source``, ``make views`` of
the ECO and ``make signoff-judge``, the second half of ``make signoff``.
Make's content hashes kept release 1.3's stages, whose inputs no commit
of this run changed. The development build (``make eco`` and ``make
align`` of the working tree, 8 threads) ran each step ahead of run 29 and
gave the same logs line for line where both ran the same commit.

2 Release 1.3
=============

``antenna-ratios`` on release 1.3's final database (run 29) found three
gates at or above the limit of 200, all first on Metal3, where the
driver is joined only on Metal4:

=========  ==================================  =====  ===============  =================================
net        gate                                ratio  macro's own      by level
=========  ==================================  =====  ===============  =================================
net16092   store 0 ``A_ADDR[4]``               252.5  61.6             Metal2 62.9, Metal3 252.5
net16088   store 0 ``A_ADDR[0]``               236.4  45.2             Metal2 61.2, Metal3 236.4
net17471   store 0 ``A_DIN[15]``               201.1  9.8              Metal2 147.4, Metal3 201.1
net19972   ``fanout19970/A`` (``buf_1``)       199.2  .                Metal3 71.8, Metal4 199.2
net17615   lane 1 ``B_BIST_ADDR[7]``           198.6  81.1             Metal2 90.1, Metal3 198.6
net17028   ``_49824_/D``                       198.0  .                Metal3 198.0
=========  ==================================  =====  ===============  =================================

``antenna-strict`` on release 1.3's GDS (development build, 13:02 to
13:14, one thread) found 38 markers: ``Ant.b_Metal3`` 6 and ``Ant.b``
8 on each of Metal4, Metal5, TopMetal1 and TopMetal2. They lie on eight
gate shapes: six inside store 0 from Metal3, where the script finds the
three store 0 gates above, and two of ``fanout19970`` from Metal4. The
deck thus finds ``fanout19970/A`` at the limit or above, where the
script read 199.2: the script reads a macro's wire from its LEF and not
from its layout, and it read 1.5 lower than the figures of 254 and 238
that the deck gives for the two address nets. Release 1.3's metal is
fixed, so these stay in its layout (``signoff/pending``).

3 ECO: first attempt
====================

Commit 1b72d8c released the nets at 190 or more of the macro nets (nine)
into the ECO's one routing pass, with jumpers at a margin of 50%. Run 29
stopped after its third routing round:

::

    Net: net16088
      Pin:   g_store\[0\].u_store.u_macro/A_ADDR[0] (RM_IHPSG13_1P_512x32_c2_bm_bist)
        Layer: Metal4
          Partial area ratio:  194.60
          Cumulative area ratio:  200.37
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
        Layer: Metal5
          Partial area ratio:   13.96
    Error: held_route.tcl, 304 1 antenna violations on the routed nets, and no diode may be added

The global routes of that session used no Metal5 at all (demand 0), but
the detailed router took the net to Metal5 and joined its driver only
there. Two trials on the development build followed. With the routed
nets kept at or below Metal4 and every net at 190 or more selected (17
nets), two clock-gate scan-enable nets that had read 193 came out at
205.8 and 216.9 on Metal3. With all routed nets at or below Metal3, a
scan link of the patch (``u_ring.status_bus[8]`` into
``spare_20_flop_0/SCD``) read 205.3 on Metal2. So the patch's nets are
now routed first, as in run 28, and only the nets at 197 or more go
through a second pass at a top layer of their own (specification,
section 6.6).

4 ECO: two passes
=================

The first pass routed the patch's 36 nets as run 28 did, with the same
two held nets released:

::

    Routing round 1: 3 violations, 2 held nets named
    Routing round 2: 0 violations, 0 held nets named
    Nets routed: 38, 36 changed and 2 released

``antenna_ratios.py`` on the spliced result picked the six nets of the
table in section 2. The second pass routed them at or below Metal4,
released four held nets on routing violations, and then lowered the top
layer to Metal3 for one net:

::

    Round 1: 6 nets ... Routing round 1: 5 violations, 3 held nets named
    Routing round 2: 1 violations, 1 held nets named
    Routing round 3: 0 violations, 0 held nets named
    Net: net19972
      Pin:   fanout19970/A (sg13g2_buf_1)
        Layer: Metal3
          Partial area ratio:  204.34
          Cumulative area ratio:  209.79
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    Round 3: 1 antenna violations; the next round routes at or below Metal3
    Routing round 4: 0 violations, 0 held nets named
    [INFO ANT-0002] Found 0 net violations.
    Nets routed: 10, 6 changed and 4 released
    def_splice: 10 nets spliced, 45109 kept, 0 vias and 0 components added

The worst gate of each net routed in the second pass, before (release 1.3
with the patch) and after, by ``antenna_ratios.py`` in run 29:

===============  ==============================================  ======  =====
net              worst gate                                      before  after
===============  ==============================================  ======  =====
``net16092``     store 0 ``A_ADDR[4]``                           252.5   144.3
``net16088``     store 0 ``A_ADDR[0]``                           236.4   61.2
``net17471``     store 0 ``A_DIN[15]``                           201.1   171.0
``net19972``     ``fanout19970/A``                               199.2   15.3
``net17615``     lane 1 ``BIST_ADDR[7]`` (B port, then A port)   198.6   103.5
``net17028``     ``_49824_/D``                                   198.0   2.3
``net17674``     ``place17675/A`` (released)                     121.3   50.6
``net18921``     lane 3 ``A_ADDR[7]`` (released)                 104.4   104.4
``bist_enable``  ``_48176_/A``, then store 0 ``A_BIST_EN``       76.1    17.7
                 (released)
``net408``       lane 3 ``A_REN`` (released)                     20.7    20.7
===============  ==============================================  ======  =====

The ECO's database reads 196.9 at worst (``place18014/A``, a net that no
pass touched, as in release 1.3). ``antenna-strict`` on the ECO's GDS of
the development build, the same layout, found no marker (14:39 to
14:50).

5 Sign-off
==========

The sign-off half of run 29 (``make signoff-judge``, 14:55 to 16:31)
gave ``SIGNOFF PASS srp: 29 passed`` on release 1.3 and ``SIGNOFF PASS
srp_align: 30 passed`` on the ECO, both with ``--record``
(``runs/signoff.csv``). The ECO's goals and figures are given in the
table below, beside run 28's.

=================================  ================  ================  =============
figure                             goal              run 29            run 28
=================================  ================  ================  =============
``nets_rerouted``                  at most 80        48                38
cells added, removed, moved        0                 0                 0
``setup_slack_ns`` (slow corner)   at least 0.15     +0.431 ns         +0.431 ns
setup, typical and fast corners    .                 +2.469, +3.105    .
hold, fast corner                  no violation      +0.037 ns         +0.037 ns
``power_mw``                       at most 102.4     102.359           102.358
=================================  ================  ================  =============

The 48 rerouted nets are run 28's 38 and the ten of the second pass
(section 4). Release 1.3's figures are run 28's: setup +0.431 ns, hold
+0.037 ns, ``power_mw`` 102.345.

Own checks of ``make signoff-judge``. On release 1.3's database all
passed but ``antenna-ratios`` (3 gates at or above 200) and
``antenna-strict`` (38 markers): scan shift 8 chains, 5,602 flops, 1,040
cycles; four-state 0 unknown on RTL and netlist; clock tree slow 2.354 /
0.499 ns; utilization 51.16%; standard cells 35.980 mW at full load;
current density 60.3% of the bound. On the ECO's database
``antenna-ratios`` passed in ``make align`` (worst 196.9),
``antenna-strict`` found no marker (31 categories), and scan shift (8
chains, 5,605 flops, 1,040 cycles), four-state (0 unknown), clock tree
(slow 2.354 / 0.500 ns, typical 1.536 / 0.338, fast 1.079 / 0.265) and
utilization (51.16%) passed, and so did the power ratios (standard cells
35.994 mW at full load against 36.0, run 28 35.993; idle 10.3%, ingest
39.8%, search 70.5%), current density (60.3% of the bound), the floorplan
check, the views' read-back (12 logs) and the hold paths. The sign-off
half ended at 17:16 with a failure status, from the two antenna checks on
release 1.3 alone.

6 What was not checked
======================

- ``signoff run --release`` was not run on run 29's build.
- The script's figures rest on the LEF's gate and diffusion areas and
  the macros' ``ANTENNAMAXAREACAR``; the deck on the GDS is the measure,
  and it ran on both GDS files of the run.
- No gate below 197 by the script was routed again. The worst of them
  (``place18014/A`` 196.9, a scan-enable net of the search unit's clock
  gates 196.8, lane 0 ``A_DIN[3]`` 195.3) stand as release 1.3 routed
  them, and the deck found no marker on them.
