.. ------------------------------------------------------------------
.. r07_views.rst
.. Hand-off views of run 9 and their read-back
.. ------------------------------------------------------------------

===========================================
Hand-off views of run 9 and their read-back
===========================================

1 Result
========

``make views`` wrote every hand-off view from the routed database of run 9
(commit a284415): the GDS, the abstract LEF, a timing model at the slow,
typical and fast corners, the netlist with and without supply pins, the
SPEF of each corner and one SDC for each of the modes ``func``, ``shift``
and ``mbist``. It took under two minutes on two threads. ``make
read-views`` then read them back as an integrator would, in 12 sessions on
one thread each, and passed.

::

    PASS lef: 191 signal pins on their edges, 5 taps per rail on TopMetal1,
         obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1,
         nothing on TopMetal2 TopVia2, 2594.88 x 1632.96 um
    abstract_slow  193 in the LEF, 193 in the Liberty, 0 without a match
    PASS read-views: 12 logs with every section and no message

Both netlists equal those that sign-off exported from the same database,
byte for byte, and each corner's SPEF equals sign-off's apart from its
date line. Each hand-off SDC equals sign-off's effective SDC of the
slow corner except for the unit in which ``set_load`` is printed (pF here,
fF in sign-off's session).

2 Read-back
===========

The LEF and each timing model were linked around one ``srp`` instance in
OpenROAD, and every one of the 193 LEF pins had a Liberty pin and the
reverse. The port arcs were timed with the clocks on the instance pins.
OpenSTA then timed the netlist with each corner's SPEF and each mode's SDC.
Its worst slacks against sign-off's are given in the table below, in ns.

=====  ======  ==============  ===============  ==============  ===============
mode   corner  setup, views    setup, sign-off  hold, views     hold, sign-off
=====  ======  ==============  ===============  ==============  ===============
func   slow    -0.095          -0.095           -0.019          -0.019
func   typ     2.341           2.349            -0.012          -0.012
func   fast    3.115           3.126            0.009           0.009
shift  slow    12.859          12.859           -0.019          -0.019
shift  typ     15.511          15.520           -0.012          -0.012
shift  fast    17.077          17.087           0.009           0.009
mbist  slow    -0.095          -0.095           -0.019          -0.019
mbist  typ     2.341           2.349            -0.012          -0.012
mbist  fast    3.115           3.126            0.009           0.009
=====  ======  ==============  ===============  ==============  ===============

The worst paths are those of sign-off (``g_lane[1]`` write address to write
data for setup, ``u_mbist.value_q`` to ``A_BIST_DIN[31]`` of ``g_lane[5]``
for hold). At the typical and fast corners setup reads 8 to 11 ps less than
sign-off, on an input path (``in_valid`` in ``func`` and ``mbist``,
``scan_en`` in ``shift``). Apart from the reference pins and the unit of
``set_load``, each hand-off SDC equals sign-off's effective SDC at every
corner, so the difference comes from the reference pins. Sign-off picks
them again at each corner, and the hand-off SDC keeps those of the slow
corner.
``report_check_types -violators`` listed the same pins as sign-off's
reports: at the slow corner 2 slew and 2 load pins, the items of the
pending list, and at every corner 3 drivers over the fanout limit of 8
(``place18420`` with 13). No endpoint was unconstrained. ``read_spef``
left 847 drivers unannotated, which are the outputs with no net (the
``clkload`` cells, port A data of the lane macros, unread ``in_data``
bits).

3 Changes to the views
======================

The views before this run read the unscaled SPEF at every corner, and wrote
one functional SDC. The timing models now read the corner's SPEF, and their
figures moved as given in the table below (rise, at the smallest load, in
ns).

=====  ===============================  ======  ======
view   arc                              before  after
=====  ===============================  ======  ======
slow   ``in_ready`` clock to output     4.019   4.117
slow   ``in_valid`` hold                0.449   0.351
slow   ``clk`` clock tree path, min     2.051   2.091
fast   ``in_ready`` clock to output     1.825   1.780
fast   ``in_valid`` hold                0.306   0.346
typ    every arc                        .       unchanged
=====  ===============================  ======  ======

The fast model had hidden 40 ps of hold at ``in_valid`` from the top
level, and the slow model 98 ps of clock to output at ``in_ready``. Each
check was seen to fail once with ``make view-rejects``: a LEF with
``scan_en`` moved to TopMetal2 and the Metal4 obstruction dropped, a LEF
pin that the timing model lacks, a read-back log cut short, and
``constraints/srp.sdc``, which sources the clock-arrival procedures.

4 Not checked
=============

The GDS is the flow's own, copied, and was not compared with the LEF. The
abstract was not routed against at a top level, and no flat timing of a
top with the block was run, so the timing models are checked only at their
ports. The timing models cover the ``func`` mode alone. The views of an
ECO database were not built, since none exists yet.
