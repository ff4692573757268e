==========================================================
r10 Release 1.2: Hand-Off Views Read Back
==========================================================

.. The release run of release 1.2, the views of the r09 layout and their checks

1. Cause
========

The hand-off of release 1.1 could not be taken as it stood by a chip
top. Its LEF abstract blocked every layer in use over the whole die, so
each of the 954 signal pins lay under an obstruction of its own layer and
the ``VDD`` and ``VSS`` straps under the M9 obstruction. The late
clock-to-output arcs of its Liberty models were up to 25.6 ps shorter
than flat timing at SS and the early ones up to 24.6 ps longer, because
the timing model writer leaves the OCV derates out of those arcs. The
models covered the ``func`` mode only, and no view had been read back.

The layout stays that of r09. The abstract is now written with every
layer in use blocked over the die less a cut-out around each pin on its
own layer (0.072 um on M4 and M5, 1.0 um around the M9 straps), in which
the block's metal of other nets stays blocked, from a copy of the routed
database in the same session. The clock-to-output and clock tree tables
of each model are scaled by the derates of the constraints after the
writer, and two ``shift`` models are added, whose constraints leave
``scan_en`` free. ``make handoff`` now routes a top to the abstract,
holds the abstract against the block's metal, compares every model arc
with flat timing and reads the reset constraint at a top, and each check
runs with its bad inputs, among them the views of release 1.1.

2. Runs
=======

A fresh clone of commit ``1ab372e`` beside the project's locked limits,
with an empty ``build/`` and an empty ``HOME``, was first built with one
command::

   make signoff SIGNOFF_ARGS="-j 8 --release"

It took 2,281 s and gave SIGNOFF PASS with every own check and view
check passing. A review of the change then showed block metal of other
nets inside the cut-outs beside 10 pins on M4 (a wire of
``vertex_data[159]`` 0.024 um beside the pin of ``vertex_data[146]``, for
one), which the abstract showed as free and no check read. The review
also found that the model comparison passed an arc that neither side
had, that the abstract check skipped vias, and that the reset constraint
of the integration notes rested on a top that was not kept. The abstract
now keeps that metal blocked, ``make check-abstract-layout`` holds the
abstract against every shape of the block, the comparison fails on an
arc that neither side has without a written reason, the abstract check
counts vias, and ``make check-reset-constraint`` reads the reset
constraint at a top.

The release run was then made the same way on commit ``740021f``. It
took 2,415 s (40 minutes), and make ended with exit status 0. The
sign-off command gave SIGNOFF PASS with the release bars, 29 checks
passed and the rest not applicable, with the lock and record checks
passed and both goals met
(die area 47,215.9 um2, lane throughput 0.995). Every own check passed,
``make handoff`` built every view, and the view checks and their cases
passed. The verdict lines and the check lines are in
``excerpts/r10_signoff.txt``. The layout is that of r09. Sign-off's
figures line equals r09's in every figure (setup +38.1 ps at SS, hold
+9.4 ps at FF, wire length 790,520 um, 68,942 timed endpoints), and the
final DEF of both runs equals byte for byte the one built from commit
``d0b3cbb`` of release 1.1 before the view changes. The own checks'
figures equal r09's as well.

3. Views
========

The views that the run wrote are listed below with their sizes.

=========================  ============  =========================================
File                       Bytes         Content
=========================  ============  =========================================
``psw.gds``                127,793,938   merged layout
``psw.lef``                190,825       abstract, 996 obstruction rectangles
``psw_SS.lib``             2,607,292     ``func`` model, SS
``psw_FF.lib``             2,572,544     ``func`` model, FF
``psw_shift_SS.lib``       2,609,691     ``shift`` model, SS
``psw_shift_FF.lib``       2,574,740     ``shift`` model, FF
``psw.v``                  11,403,916    netlist without physical cells
``psw_physical.v``         21,369,433    netlist with every cell and supplies
``psw_SS.spef``            125,815,596   parasitics (TT and FF the same size)
``psw_func.sdc``           427,869       ``func`` constraints after the tree
``psw_shift.sdc``          434,536       ``shift`` constraints after the tree
=========================  ============  =========================================

4. Abstract Read at a Top
=========================

``make check-abstract`` placed the abstract 17.28 um inside a top die
built from the technology LEF and the abstract alone, faced each signal
pin with a top-level pin on the same layer and track, and ran the
router's pin access, global route and detailed route. Each detailed
route took under a second on 4 threads, and the check with its six
cases about 35 s. The figures are below. The abstract of release 1.1 was
written from the same routed database by the writer of that release.

=====================================  =============  =============
Figure                                 Release 1.1    Release 1.2
=====================================  =============  =============
signal pins                            954            954
pins with an access point              0              954
router DRC violations                  0              0
top wires over an obstruction          954            0
open nets                              0              0
supply straps under an obstruction     22             0
verdict                                FAIL           PASS
=====================================  =============  =============

The router itself reached every pin of the release 1.1 abstract and
reported no violation, since it takes a pin under an obstruction of its
own layer as reachable. The first version of the check therefore passed
that abstract. The check now counts an access point inside an
obstruction as none and a wire or via over one as a fault, and the
release 1.1 abstract fails it. In a trial top that was not kept,
cut-outs of 0.048 and 0.024 um gave about 1,900 router violations each,
nearly all of them spacing to the obstruction, against none at 0.072 um.

``make check-abstract-layout`` read the 3,058,710 shapes of the routed
block against the abstract and found none that no obstruction covers
away from a pin of its own net. Its case drops the kept rectangles from
a copy of the abstract, as in the first run, and the check then finds 22
pieces of metal open. The writer blocks 22 pieces, which the abstract
holds as 10 rectangles.

``make check-reset-constraint`` linked a top that holds the ``func``
model, applied the reset lines of the integration notes and read the
bound as 345.00 ps at the ``rst_n`` pin at SS and FF. With the model's
setup arc left in, it read 517.31 ps at SS.

5. Models against Flat Timing
=============================

Every arc of each model was compared with flat timing of the routed
block at the same corner, mode and parasitics, at zero slew and the
constraints' load. The worst arcs are below. A negative difference is
optimistic for the top. Release 1.1 here means the writer's model before
the derates are applied, which equals the released file of release 1.1.

============  =======  ==============================  ==============================  ==============================
Model         Arcs     Release 1.1, worst optimistic   Release 1.2, worst optimistic   Release 1.2, worst pessimistic
============  =======  ==============================  ==============================  ==============================
func, SS      3,768    -25.58, ``index_valid``         -0.49, ``packed_data[27]``      +0.86, ``index_valid``
                       late rise                       late rise                       late fall
func, FF      3,768    -14.02, ``scan_out[2]``         -0.08, ``packed_data[31]``      +0.39, ``packed_data[71]``
                       late fall                       late rise                       late fall
shift, SS     3,772    -25.14, ``index_valid``         -0.48, ``packed_data[48]``      +0.97, ``index_valid``
                       late rise                       late rise                       late fall
shift, FF     3,772    -14.02, ``scan_out[2]``         -0.15, ``packed_data[35]``      +0.40, ``packed_data[135]``
                       late fall                       late rise                       late fall
============  =======  ==============================  ==============================  ==============================

In release 1.1, 1,620 arcs of each model were optimistic by more than
1 ps (every clock-to-output and clock tree arc), and the worst early arc
was 24.6 ps long at SS. In release 1.2 none is. No model and no flat
timing has the arcs of the reserved ``vertex_side[15:6]``, the hold arcs
of ``rst_n`` or, in the ``func`` mode, the arcs of ``scan_en``, each with
its written reason (46 arcs in the ``func`` models, 42 in the ``shift``
models), and no other arc is missing. The worst pessimistic arc
of release 1.1 was +0.01 ps. The ``shift`` models add the four
``scan_en`` arcs and otherwise hold the tables of the ``func`` models.

6. Extraction Comparison
========================

``make compare-extraction`` ran on the build of the release run after it,
with sign-off's SPEF of that run. The table gives sign-off's slack less
the flow's, endpoint by endpoint.

==================  ==========  ===========  ===========  ====================================
Check               Endpoints   Mean (ps)    Least (ps)   Endpoint of the least
==================  ==========  ===========  ===========  ====================================
setup, SS, func     36,137      +4.1         -10.8        ``u_input.g_entry[0].entry[158]``
setup, SS, shift    32,805      +4.1         -10.9        ``u_input.g_entry[0].entry[158]``
hold, FF, func      36,136      -1.0         -10.9        ``u_emitter.emit_position[159]``
hold, FF, shift     32,804      -1.0         -10.9        ``u_emitter.emit_position[159]``
==================  ==========  ===========  ===========  ====================================

The largest hold difference is larger than r04's 7.9 ps and than the
10 ps hold margin, but its endpoint keeps over 100 ps of slack. At the
worst endpoints the two extractions read +29.8 and +33.3 ps of setup and
+10.1 and +9.8 ps of hold.

7. Not Run
==========

No top has been timed with the models beyond the reset path, and the
check's top routes only one straight wire to each signal pin, so
congestion at the block's edge, wires from other layers and the supply
straps were not routed to. The model comparison reads each arc at zero
slew and the constraints' load only. The DRC seeds of r09 were not run
again, since the GDS is the same. The layout picture is that of r09.
