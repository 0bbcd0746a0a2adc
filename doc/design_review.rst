.. ------------------------------------------------------------------
.. design_review.rst
.. Faults found in the specification and their cover
.. ------------------------------------------------------------------

=============================================
SRP soft-read placement engine: design review
=============================================

1 Method
========

The specification was read against the requirements by readers who had no
part in it. They worked concrete cases through it and reported only faults that they
could show with a failing case. A second reading added the cases SR-1 to
SR-6. Each fault was fixed in the specification before the RTL was written.
The lane was changed after the RTL freeze, to lower the ingest-only power
and to remove the loop of its update, and the changed specification was
read once more, which added LR-1 to LR-6. They were fixed in the
specification before the new lane's RTL was merged. The pick limit was added
after release 1.1 as a functional ECO. Its changed specification, RTL patch
and ECO plan were read by a reader who had no part in them, who ran the
cases in simulation where that was possible, and that reading added PL-1 to
PL-5.
Release 1.3 sizes the clock tree for power, adds spare cells and changes
the delay-chain trim and the post-route repair for setup margin. The
changed specification, with the requirements and the power breakdown of
release 1.2, was read by one more reader who had no part in it, who also
ran one- and two-cell cases in OpenROAD and OpenSTA, and that reading added
TR-1 to TR-7.
Release 1.4 adds the alignment-loss flag in metal only on release 1.3's
spare cells. The requirements, the changed interface and specification,
the ECO plan of specification section 6.5, the RTL patch and the ECO
script were read by one more reader who had no part in them, who also ran
sign-off's crossing check and timing in OpenROAD on a development build
of the ECO, and that reading added AL-1 to AL-4.
The tests named below are runs of the testbench (``+test=NAME``) or steps of
the flow, and section 3 states which of them have run.

2 Findings
==========

The findings, their fixes and the tests that cover them are listed in the
table below.

=====  ========  =====================================================  =======================================================  ===============================
id     severity  failing case                                           fix                                                      covered by
=====  ========  =====================================================  =======================================================  ===============================
DR-1   high      One store word per bin left a valley with 32 words     The store holds inclusive sums at v x 32 + i. The        ``extremes`` (bin-0-only
                 for 33 prefix values, so region [0, 32) of valley      count below boundary b is word b - 1, below bin 0 it     valley, valley 14),
                 14 read a word that merge never writes.                is zero, and regions hold their bound counts.            ``workload``
DR-2   medium    With one store read a cycle, columns 7 and 8 would     A valley register file is loaded in 32 cycles and        search cycles per slice in
                 idle, so a larger array would add dead logic.          issues candidates at COLUMNS/6 a cycle.                  ``workload`` against 7.2
DR-3   high      Only a merge read zeroes a lane, so the first slice    A clear pass writes zero to all lanes after reset and    ``reset_clk``, ``bist``,
                 after power-up, BIST or a mid-slice reset adds to      after BIST, with ``in_ready`` low. A cut slice is        gate-level runs from random
                 stale counts.                                          discarded. Reset-to-ready is specified.                  and all-ones starts
DR-4   high      ``rst_n`` alone left the ``clk`` copy of the setup     The held bus has no reset and carries a valid bit.       ``reset_clk``,
                 on defaults while the ring kept written values, and    After ``rst_n`` the ``clk`` side asks for a transfer     ``reset_ring``
                 a ring reset could tear a word being captured.         and holds ``in_ready`` low until it lands.
DR-5   medium    ``scan_en`` held in every mode left its net to every   Only ``test_mode`` is held in ``shift``, and             sign-off timing in
                 SE and TE pin untimed.                                 ``scan_en`` is timed with its 20 ns budget.              ``shift``, scan shift run
DR-6   medium    Case analysis on the macros' BIST_EN matches no arc,   ``mbist`` is case analysis on the BIST mode register,    sign-off timing in
                 and STA cannot see the quiet-cycle rule of BIST_EN.    and the wrapper asserts the quiet cycles.                ``mbist``, ``bist``
DR-7   high      A power split averaged over a whole slice period       Each workload is the mean over its own window, which     power-ratio script on the
                 gave search only at about 96% of full load.            the testbench prints as FIGURE lines.                    routed netlist
DR-8   medium    A ``clk`` pin at the centre of the south edge lay      ``clk`` enters in the south-edge gap between the lane    insertion and skew script
                 under a lane macro, giving up to 3.1 mm of tree.       region and store 1, and the trunk runs north.            after the clock tree
DR-9   medium    A lane region of 1,501 um could not hold two lane      The lane region is about 1,650 um wide.                  floorplan check in CI
                 macros with their halos and the ingest strip.
SR-1   high      A valley that ends on the threshold sent no word to    Such a valley ends with a terminator word (boundary 0)   ``extremes``, ``workload``
                 carry ``last_valley`` or ``last_slice``.               that carries the flags and no offset.
SR-2   high      After ``rst_n`` alone in mid-slice the source went     Bit 15 of record 0 marks the first beat. At beat count   ``reset_clk``
                 on with the rest of the slice, and every later slice   0 an unmarked beat is accepted and dropped.
                 was misaligned.
SR-3   high      A ring reset during the setup request after ``rst_n``  A setup-needed flag, set by ``rst_n`` and cleared by a   ``reset_ring``, ``reset_clk``
                 left ``in_ready`` low for ever.                        landed transfer, and a transfer after every ring reset.
SR-4   medium    The setup valid bit, reset asynchronously, could       The valid bit has no asynchronous reset. It is cleared   ``reset_ring`` (at each cycle
                 change inside the ``clk`` capture window.              on ``ring_clk`` after the reset is released.             of a transfer), crossings check
SR-5   medium    A BIST request in mid-slice either deadlocked or       The open slice completes, its search and output          ``bist``
                 corrupted the slice.                                   finish, and then BIST runs.
SR-6   low       The slice to which a new threshold applies was         The threshold is copied when the search of a slice       ``ring``
                 undefined.                                             starts.
LR-1   high      The hazard table counted operations. In a, idle, a     Hazards are counted in pipeline slots, and an empty      ``backpressure``, ``workload``
                 the second a read on the edge on which the first       slot matches nothing. Both compares are qualified by     (gaps between beats),
                 wrote, and a, idle, idle, a counted the first twice.   the valid bits of both stages.                           lane assertion
LR-2   medium    With the registered match flag as the gate enable,     The gate enable of the collision register is the         ``extremes`` (one-bin valleys),
                 a, b, a, b captured the wrong word, and one bin run    compare of L0 and L2 in the same cycle, and only the     lane assertion
                 of four ended at 6.                                    flag that travels to L2 is registered.
LR-3   low       A lane gate enabled only by operations closed at the   The lane gate also follows ``clock_hold``, and the       ``bist`` on RTL and netlist
                 start of BIST, so March writes were not clocked and    macro clock and read register stay under it.
                 good macros failed.
LR-4   low       A parity flop without reset stays unknown, and the     Valid bits and the parity flop are reset by ``rst_n``.   four-state run after reset
                 first k - 2 match after reset gave an unknown count.   The flags are formed from the valid bits.                (own script)
LR-5   low       The latency from a merge read to its sum was not       The specification gives the cycle of each stage and of   ``extremes``, ``workload``
                 given, so a lane without an L0 register would shift    the merge capture (m + 4).
                 every store word by one bin.
LR-6   low       The loop from a collision register through the add     The loop is named, and the collision register takes its  sign-off timing
                 back to it was denied, and a hold buffer on A_DIN      input ahead of any hold buffer on A_DIN.
                 could land inside it.
PL-1   medium    Release 1.1 called bits 31:17 of the setup word        Bits 31:19 are reserved and written as zero, and the     every run of the changed bench,
                 ignored, and its bench filled them with random data,   interface specification says that a sequencer written    which sets bits 18:17 in each
                 which fails 10 of its 12 runs on the changed RTL:      for release 1.1 must be checked for bits 18:17.          setup word
                 random bits set a pick limit. A sequencer that writes
                 back a captured status word would do the same.
PL-2   medium    No run let a setup transfer land near a search start,  No RTL change. The bench sweeps a setup write across     ``ring`` (setup swept across
                 so a search that copied the limit one cycle after the  the search start and accepts only the old or the new     the search start)
                 threshold passed every run. Swept across the start,    pair for each slice.
                 it ran a slice with the old threshold and the new
                 limit.
PL-3   low       ``rst_n`` at the edge of an update, or an unresolved   Section 4.2.1 names the pick limit beside the            none, since a tear needs an
                 setup strobe, can tear the held word, and the limit    threshold. The odds are those of one event, so the MTBF  asynchronous reset inside an
                 can then pair with the other word's threshold.         figures stand.                                           edge
                 Section 4.2.1 of the specification named the
                 threshold only.
PL-4   low       Section 11.1 of the specification said that every      The table text says that the node's bits have none,      ``reset_ring``, four-state run
                 added register resets to 0, but the ring node's limit  like the held bus, and the default comes through the     on the changed RTL
                 and pending bits have no reset.                        valid bit.
PL-5   low       Section 11.3 of the specification said that no cell    Section 11.3 says so, and the frozen table of the ECO's  ``frozen`` in the ECO's
                 of release 1.1 is removed, but the ECO removes the     configuration lists the removed gates by name.           sign-off
                 gates of the old pick-end compare, which the frozen
                 table did not list.
TR-1   high      A spare flop's clock pin is tied low, and the          The constraint check counts register clock pins on a     ``ci-flow``, with a case that
                 constraint check of CI ran ``check_setup``, which      tie cell's net apart and reports every other pin         takes a functional flop off
                 warns of every unclocked register pin, so CI failed    without a clock as a warning.                            its clock
                 on the 40 spare flops.
TR-2   high      The own clock-tree check takes every register clock    Clock pins on a tie cell's net are counted apart.        own clock-tree check at three
                 pin and fails on one that has no clock, so it failed                                                            corners
                 on the spare flops at every corner.
TR-3   high      The own scan trace counts every flop with SCD and      A flop whose scan enable is on a tie cell is counted     own scan check
                 SCE and fails on one off the chains, and the           apart as a spare.
                 specification claimed the spares were counted apart.
TR-4   high      The spare reject case looked up a lane macro by its    The case uses the escaped name.                          ``check-floorplan-rejects``
                 plain name, which the database stores escaped, and
                 stopped before the check.
TR-5   medium    With the trim cutting a chain down to the earliest     A chain cut for slack stays 0.10 ns above the earliest   own clock-tree check, skew at
                 register of the tree, the cells near the root read     register, or at the skew aim below the deepest where     three corners
                 about 0.1 ns earlier on extracted wires than the       that is lower.
                 deepest branch (run 20), and skew could reach 0.624
                 ns.
TR-6   medium    The setup goal of +0.15 ns rests on the issue bus;     No change before the run. The trim's slack rule applies  sign-off ``goals`` and the
                 a second family (``best_boundary`` to                  to every chain, the argmax chain included, and the run   run record's worst paths
                 ``region_high_q``) read +0.085 to +0.101 ns in         record reads both families.
                 releases 1.1 and 1.2.
TR-7   low       Section 7.1 gave leaf delays of buffers that a 50 ps   Section 7.1 gives each size's load at the target from    tree-cell table of the clock
                 target cannot pick for a leaf of 20 to 40 fF.          the slow Liberty.                                        report
AL-1   high      Bit 15 of the held status word is a spare flop whose   The ECO's configuration names the held word by its       sign-off ``crossings`` of
                 output net is ``u_ring.status_bus[15]``, so the        output nets (``u_ring.status_bus``) beside the           ``srp_align``
                 qualified entry ``u_ring.u_bridge.status_bus``         instances.
                 missed it and ``crossings`` failed in every mode.
AL-2   high      The ECO's bench and model patches were still empty,    The model and bench patches set marked beats at counts   ``align`` runs of the ECO's
                 so no test set a marked beat at a count other than     1, 4,095 and random ones and read bit 15 through the     bench, ``mutants`` of
                 0, bit 15 was checked as 0, and a mutant that never    ring, with the cases of the change at count 0, a         ``srp_align``
                 sets the flag would survive.                           mid-slice ``rst_n``, a ring reset and ``in_ready`` low.
AL-3   medium    Section 6.5 said each used chain grows by one flop,    Section 6.5 gives chain 4 two new flops (784) and        own scan shift check of the
                 but chain 4 takes the flag and the held bit.           chain 7 one (122).                                       ECO's netlist
AL-4   low       Section 6.5 said the new flops' shift paths see no     Section 6.5 says the link into each new flop shares its  sign-off hold in ``shift``
                 skew, but the link out of each one reaches the leaf    leaf and the link out keeps the skew of the link it
                 of the register that its predecessor fed.              replaced.
=====  ========  =====================================================  =======================================================  ===============================

3 Status
========

The state given here is that of run 19, the clean-checkout ``make signoff``
of release 1.1. Its sign-off passed all 29 checks that apply, and every
testbench run named above passed in its ``bench`` check on the RTL and in
``gatesim`` on the synthesized and final netlists from random and all-ones
starts, the BIST runs included (DR-3, DR-6, LR-3). Setup and hold were met
in ``func``, ``shift`` and ``mbist`` at the slow and fast corners
(DR-5, DR-6, LR-6), with a worst setup slack of +0.036 ns and a worst hold
slack of +0.051 ns. The project's own checks on the final database all
passed. The power-ratio script gave 41.0% for ingest only, 70.9% for search
only and 12.0% for idle (DR-7), the insertion and skew script 2.410 ns and
0.538 ns at the slow corner (DR-8), and the four-state run found no unknown
control output after reset (LR-4). The floorplan check runs in CI (DR-9).
No finding of section 2 is open in release 1.1.

The findings PL-1 to PL-5 of the pick-limit change are fixed in the
specification and the ECO's configuration. Their tests ran in run 22 of
the ECO: every testbench run of the changed bench passed in the ``bench``
check and in ``gatesim`` on the patched synthesis and the ECO's final
netlist, the ``ring`` run with the setup swept across the search start
(PL-2) included, the four-state run of the changed RTL found no unknown
control output (PL-4), and ``frozen`` passed with the removed gates listed
(PL-5). PL-3 has no test, since a torn word needs an asynchronous reset
inside a clock edge.

Run 26, the clean-checkout ``make signoff`` of release 1.2, ran these
tests again: ``bench``, ``gatesim`` (memory BIST on all ten macros in the
ECO's final netlist included), ``mutants`` and ``coverage`` passed on the
patched RTL and netlists, and sign-off of both configurations passed, with
the release bars as well. The own four-state run found no unknown output
after reset on the patched RTL and on the ECO's netlist. No finding of
section 2 or of the pick-limit review is open in release 1.2; PL-3 still
has no test.

Run 27, the clean-checkout ``make signoff`` of release 1.3 (commit
8048832), ran with the fixes of TR-1 to TR-7 in place. Sign-off passed
all 29 checks that apply, with setup +0.431 ns at the slow corner and
hold +0.037 ns at the fast corner. The own clock-tree check read a skew
of 0.499 ns at the slow corner (TR-5), and the constraint check of CI,
the own scan check and the own clock-tree check counted the spare flops
apart (TR-1 to TR-3). The second path family of TR-6 reads +0.513 ns.
The spare reject case ran in CI (TR-4).

Run 28, the clean-checkout ``make signoff`` of release 1.4 (commit
3efef96), ran with the fixes of AL-1 to AL-4 in place. Sign-off of the
ECO's configuration passed all 30 checks that apply: ``crossings``
passed with the held word named by its output nets (AL-1), and
``bench``, ``gatesim`` and ``mutants`` passed on the patched RTL and
bench, whose alignment cases run at the end of both ``reset_clk`` runs
(AL-2). The own scan check of the ECO's netlist traced chain 4 at 784
flops and chain 7 at 122 and shifted every chain (AL-3), and hold in
``shift`` passed at every corner (AL-4). No finding of the alignment-loss
review is open.
