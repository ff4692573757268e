==========================================================
r14 Trials at 1.6 GHz
==========================================================

.. The trials that closed the layout of release 2.0 at 625 ps

1. Runs
=======

Each trial ran the flow from synthesis to the GDS at 625 ps and 8
threads, on the RTL of release 2.0 with the lane-mask rule. Slack is
setup at SS with the flow's extraction unless sign-off is named. The
trials and their figures are given below.

=====  ==========================================  ======  =======  ======  ======  ======  ======
Trial  Change against the trial before             Placed  Global   Routed  Routed  Final   Hold
                                                           route    before  after           cells
=====  ==========================================  ======  =======  ======  ======  ======  ======
T1     flow of release 1.3 at 625 ps               +9.1    -58.0    -33.2   -33.2   -33.2   2.86%
T2     output register gates open while a word     +11.6   -15.9    +1.3    +11.6   -2.8    3.67%
       waits (commit ``e326d1f``)
T3     T2 and repairs aiming at 30 ps              +12.9   -20.9    -7.4    +7.2    +2.6    2.27%
T4     T3, two-input load select, swap by end,     -18.5   -33.6    -33.3   -29.9   n/a     n/a
       ten times the area price of period
T4b    T4 without the area price                   +13.6   -17.6    -7.0    +4.6    +6.1    3.07%
T5     T4b without the repair aims                 +13.6   n/a      n/a     +1.4    +3.7    n/a
T6     T4b and a buffer ahead of each output       +13.6   -5.6     -2.9    +15.7   +11.1   2.97%
       register gate
T7     T6, swap tolerance 2 ps, routed hold        +13.6   -5.6     -2.9    +15.7   +11.1   n/a
       repair allowed to 10 ps of setup
=====  ==========================================  ======  =======  ======  ======  ======  ======

"Routed before" and "routed after" are the routed repair's first and
last figures, and "final" is the flow's final report after the threshold
swap. T4 was stopped after the routed repair, and the T5 and T7 columns
left empty were not read.

2. Causes and Fixes
===================

T1 failed by one path: ``packed_ready`` to the enable of
``u_stage_buffer.u_gate_output.u_cell``. The gate's clock pin is reached
182 ps after the edge, ahead of its 256 flops by the depth of their
tree, and an ``ICGx2`` needs 52 ps of setup::

    Startpoint: packed_ready (input port clocked by clk)
    Endpoint: u_stage_buffer.u_gate_output.u_cell
              (rising clock gating-check end-point clocked by clk)
                                    -57.96   slack (VIOLATED)

The two gates of the output register now open whenever a word waits, and
the load term selects at the flops' inputs (T2). The threshold swap of
T1 then took TNS from -33.2 ps to -21,992.8 ps, because its floor was the
worst slack it started from. The swap now keeps each end where it
starts, with a tolerance of 2 ps (commits ``ef50610`` to ``9a4631f``).

In T2 the worst path became ``packed_ready`` to the 272 load selects,
through an ``OAI21x1`` load term and a select tree along 191 um of east
pins. Behind the gates a word always waits, so the select is
``~packed_valid | packed_ready`` alone, a two-input gate (T4b). The
repairs before routing now aim at 30 ps (T3, T4b). Without the aims the
routed repair ended at +1.4 ps (T5), with them at +4.6 ps (T4b). A price
of period in area ten times the default lost 32 ps at placement (T4),
and was dropped.

Sign-off of T4b passed at both grades, with +4.2 ps of setup at 1.6 GHz
on ``packed_ready`` to ``u_stage_buffer.packed_header``, whose flops are
clocked 30 ps ahead of the reference register of the port delays::

    Startpoint: packed_ready (input port clocked by clk)
    Endpoint: u_stage_buffer.packed_header$_SDFFE_PP0P_
                                        0.0042   slack (MET)

The register's outputs to the east pins keep slack, so a buffer at the
clock pin of each of its two gates moves its capture later (T6). Sign-off
of T6 at 1.6 GHz read +15.3 ps of setup and +7.2 ps of hold. The hold of
these ends is now the smaller side, because ``packed_ready`` has no
minimum input delay. In T7 the routed hold repair was allowed to take
their setup down to 10 ps, and left hold at the same +4.1 ps with the
flow's extraction, so that setting was dropped.

========================================  ==========  ==========
Sign-off, ``--only slack,electrical``     T4b         T6
========================================  ==========  ==========
setup, 1.6 GHz (625 ps)                   +4.2 ps     +15.3 ps
hold, 1.6 GHz                             +9.5 ps     +7.2 ps
setup, 1.45 GHz (690 ps)                  +69.2 ps    not run
hold, 1.45 GHz                            +9.5 ps     not run
cell leakage at SS after the swap (flow)  1.327 mW    1.306 mW
========================================  ==========  ==========

3. Not Run
==========

No trial was signed off in full. The threshold swap still sends some
batches to bisection, because ends with no swapped cell on their paths,
nets or clock nets lose up to 1.6 ps in a pass, and the cause of that
loss was not traced.
