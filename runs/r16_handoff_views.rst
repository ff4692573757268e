==========================================================
r16 Release 2.0 Hand-off: Chain Order and Extraction
==========================================================

.. The scan chain view, the shared timing inputs and the extraction comparison, read on the layout of r15

1. Runs
=======

This record adds views and checks to release 2.0 without a change to
its RTL, constraints, floorplan, flow settings or limits. A fresh clone
of commit ``1e19245``, whose flow inputs equal those of ``b234ab4``, was
built from synthesis to the GDS at 8 threads with an empty ``build/``
and ``HOME`` in 292 s. Its final DEF has the SHA-256 of r15::

    2040dfb08b8ac97d3b0fb76797e65169e5668078d9daa36345d27cc0cf3dd1bc  6_final.def (r16)
    2040dfb08b8ac97d3b0fb76797e65169e5668078d9daa36345d27cc0cf3dd1bc  6_final.def (r15)

The two GDS files differ in 2,178 bytes, all of them in the dates of
their 363 library and structure headers. With those dates left out, the
records of both files hash alike. That reading was made once by a short
script that is not part of the project.

Every figure below was read on the build of r15 with the scripts of
commit ``2325a7f``, by ``make handoff``, ``make checks``, ``make
check-scan-shift-case``, ``make clock-report``, ``make
check-clock-cases``, ``make power-groups``, ``make check-pins
check-pins-case`` and ``make compare-extraction
compare-extraction-case``, at 4 threads. Each exited with status 0.
Their lines are in ``runs/excerpts/r16_handoff.txt``.

CI (``.ci/run``) ran on commit ``2325a7f``, which holds every script of
this record, from a fresh clone with an empty ``HOME``. Its fifteen
steps passed in 1,105 s, the new scan step among them (32 s), and its
flow step built the same final DEF (``2040dfb0...``) from that commit.
CI of commit ``7bc20ce``, which adds the scan cases to ``make signoff``
and the documents, passed the same steps in 1,106 s with the same final
DEF.

No sign-off was planned, because the layout, the constraints and the
limits are those of r15. Release 2.0's sign-off figures stay those of
r15 and commit ``b234ab4``. One sign-off run was made by mistake: a dry
run of ``make signoff`` (``make -n``) executes its recipe, which calls
make, so it ran ``signoff/psw_1600.toml`` on the build of r15 with the
scripts of commit ``1fcd199``, without ``--record`` or the release bars.
It gave SIGNOFF PASS with 29 checks passed (lock and record among them) and
the figures of r15 (setup +16.0 ps at SS, hold +7.6 ps at FF, IR drop
1.23%, 171.64 mW), and its record check found every recorded figure
within its tolerance. The run of ``signoff/psw.toml`` that followed was
stopped in its first minutes, so that build's output of that
configuration was lost, after the extraction comparison had read its
parasitics.

2. Scan Chain Order
===================

``make handoff`` now writes ``psw_scan_chains.txt`` from the hand-off
netlist. On the layout of r15 it lists 16 chains and 16,762 flops in
16,800 lines (1.2 MB), written in 4.7 s. Chains 0, 2, 5, 8, 10 and 13
hold 1,047 flops and invert at ``scan_out``, and the other ten hold 1,048
and do not. The links hold 2,399 buffers and inverters, each link an
even number of inverters.

The scan shift check reads the file back. It takes 16 snapshots of every
listed flop, one after a fill with zeros and 15 on consecutive cycles of
a maximal-length sequence, and compares each flop at its position and
polarity and each ``scan_out`` with its chain. Its verdict lines before
and after the change are given below.

========  ==================================================================================
Run       Verdict
========  ==================================================================================
r15       ``CHECK scan_shift PASS 0 0``
r16       ``CHECK scan_shift PASS 0 0 16762 flops in 16 chains at 16 snapshots; 0 length,
          0 scan_out, 0 order, 0 polarity, 0 value``
========  ==================================================================================

Both bad copies of the file were caught by the whole check, probe,
simulation and comparison, in 21 s::

    CASE scan_chain_swap caught: CHECK scan_shift FAIL 2 0 16762 flops in 16 chains at 16 snapshots; 0 length, 0 scan_out, 2 order, 0 polarity, 0 value
    CASE scan_chain_polarity caught: CHECK scan_shift FAIL 1 0 16762 flops in 16 chains at 16 snapshots; 0 length, 0 scan_out, 0 order, 1 polarity, 0 value

A first version of the check used the 15 sequence snapshots alone. A
trial exchange of two flops of opposite polarity in different chains
passed it, because the complement of one flop's word was another flop's
word. The snapshot after the fill with zeros closed that gap, and the
same exchange then failed. The two older scan cases of the placement
database (``scan_chain_cut``, ``scan_inverter``) could no longer build
their databases on r15, whose chains pass hold buffers and inverter
pairs, and their chain walk was mended.

3. Shared Timing Inputs
=======================

The clock report, the idle power, the power groups, the hand-off
sessions and the extraction comparison now read their libraries,
constraints and parasitics through one sourced script, and the pin and
abstract checks share one make verdict block. The figures before and
after are given below. Every hand-off view but the new chain file has the
SHA-256 of r15's (GDS, LEF, both netlists, four Liberty models, three
SPEF files and three constraint files), and the model comparison reports
differ only in the build path that they name.

==============================  ==============================================  ==========
Check                           r15 and r16                                     Equal
==============================  ==============================================  ==========
clock report                    339.8 ps insertion, 57.1 ps skew, 82.4 ps slew  yes
clock cases                     594.8 ps and 200.6 ps, both caught              yes
idle power, 1.6 GHz             2.51% TT, 6.28% SS                              yes
idle power, 1.45 GHz            2.56% TT, 6.71% SS                              yes
power groups, workload, TT      40.994 mW cells, 11.492 mW clock network        yes
model comparison                0 of 3,768 and 3,772 arcs optimistic            yes
reset constraint                312.5 ps and 345 ps, case at 471.35 ps caught   yes
pin check                       956 pins, ``pins_moved`` caught                 yes
abstract checks                 954 of 954 pins, six cases caught               yes
extraction comparison           the 16 endpoint reports byte for byte           yes
==============================  ==============================================  ==========

The clock report named its run label differently, and the committed
report of r15 was kept.

4. Extraction Comparison
========================

``make compare-extraction`` timed every endpoint of the r15 layout with
the flow's SPEF and with sign-off's, at each grade against the
parasitics of that grade's sign-off run. The differences, sign-off's
slack less the flow's, are given below. They are the same at both grades,
and only the worst slacks of the ``func`` mode move with the period.

==================  ==========  ========  ===========  ==========================================  ==========================================
Check               Endpoints   Mean      1 in 1,000   Least                                       Most
==================  ==========  ========  ===========  ==========================================  ==========================================
setup, SS, func     36,137      +3.7      -5.2         -14.8 at ``u_input.g_header[2]``            +29.8 at ``u_input.g_header[0]``
                                                       ``.header_word[193]``                       ``.header_word[191]``
setup, SS, shift    32,805      +3.7      -5.5         -14.8, same end                             +29.8, same end
hold, FF, func      36,136      -1.1      -7.4         -11.8 at ``u_input.g_header[0]``            +6.6 at ``u_input.g_header[2]``
                                                       ``.header_word[191]``                       ``.header_word[193]``
hold, FF, shift     32,804      -1.0      -7.5         -11.8, same end                             +7.1 at ``u_hash.g_bank[7]...``
                                                                                                   ``group_bits[52]``, scan input
==================  ==========  ========  ===========  ==========================================  ==========================================

The worst slacks of the two extractions in these sessions are listed
below. The sessions use the flow's timer, so they differ from sign-off's
own report (+16.0 ps and +63.3 ps of setup).

==================  ========================  ========================
Check               625 ps, flow / sign-off   690 ps, flow / sign-off
==================  ========================  ========================
setup, SS, func     +11.9 / +11.8 ps          +69.0 / +59.2 ps
hold, FF, func      +4.3 / +5.3 ps            +4.3 / +5.3 ps
hold, FF, shift     +9.0 / +9.7 ps            +9.0 / +9.7 ps
==================  ========================  ========================

No endpoint differs by more than its sign-off slack, and no endpoint
within 38 ps of zero differs by more than the routed margins (38 ps of
setup, 10 ps of hold), at either grade. The largest differences there
are 9.8 ps of setup at ``u_hash.g_bank[7].u_bank.g_valid[1].group_bits[52]``
(scan input, +26.7 ps at 625 ps) and 8.6 ps of hold at an SRAM data input
of lane 3 (``wd_in[62]``, +32.9 ps). The largest setup difference, 14.8 ps,
lies below trial T4b's 17.8 ps and above the 10.9 ps of release 1.3's
layouts. The largest hold difference, 11.8 ps, exceeds the 10 ps hold
margin, at an end with +134.9 ps of hold. The listing of such ends was
seen to work once with a margin of 5 ps, which named 146 hold ends.

5. Not Run
==========

The release run and ``make signoff`` were not run, nor sign-off of
``signoff/psw.toml`` (section 1 gives the one run of ``psw_1600``). No chip top
was timed with the views or read the chain file. The scan shift check
simulates at zero delay, so it shows the order and polarity of the
chains, not their shift timing, which sign-off's ``shift`` mode times.
