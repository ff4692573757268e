==========================================================
Hollandite-PSW Rate Sweep
==========================================================

.. Throughput sweep of the RTL over mesh-ordered index streams

1. Design
=========

The testbench ``psw_rate_tb`` measures the rate at which ``psw`` accepts
vertices on mesh-ordered index streams, against the throughput target of
the Hollandite-PSW Specification (section 1) of 0.875 vertices per lane
per cycle. It runs many more widths, quad orders and draw lengths than the
``workload`` run of the top-level testbench, so that a loss of rate on one
of them is seen. The meshes come from the mesh builder of the stimulus
package ``psw_tb_stimulus``. Beats, ports and handshakes follow the
Hollandite-PSW Interface, sections 2 and 3.

Every case starts with the design idle and both output streams drained.
One configuration beat fitted to the case's first mesh is sent, then the
case's vertex beats. From the configuration beat to the last beat of the
case ``vertex_valid`` is held at 1, and the beat after an end-of-draw beat
is offered in the next cycle. ``index_ready`` and ``packed_ready`` are held
at 1 throughout. The index base, the positions, the stream base and the
draw number of each case are drawn from a generator seeded from the case
number and ``+seed``, so a case gives the same stream in every run.

2. Cases
========

Every case is run in rows and in 8 x 8 tiles of quads, with each of the
four vertex orders of a quad (``split`` 0 to 3 of the mesh builder). The
groups are listed in the table below.

===============  ==================================  ====================  ====================
Group            Widths                              Draws                 Window
===============  ==================================  ====================  ====================
Single draw      3 to 70, 127 to 129, 255 to 257,    One of 2,048          Vertex 512 to the
                 511 to 513, 1,023 to 1,025          indices               last vertex
Series           5, 9, 12, 16, 17, 33                24 of 384, 544, 100   Draws 7 to 24
                                                     or 99 indices
===============  ==================================  ====================  ====================

The sweep has 640 single draws and 192 series, 832 cases in all. A series
sends its draws back to back after one configuration beat, each draw on a
mesh of its own base. Draws of 100 indices end in a full beat, so the
series of 99 indices is added to end every draw with a partial beat of
mask 0111. A case is named ``ORDER_wWIDTH_sSPLIT`` for a single draw and
``seriesCOUNT_ORDER_wWIDTH_sSPLIT`` for a series (``tiles_w16_s1``).

3. Measurement and Checks
=========================

The rate of a case is the number of vertices accepted in its window
divided by four times the cycles of the window. The window starts at the
edge that accepts the first vertex counted out (vertex 512, or the last
vertex of draw 6) and ends at the edge that accepts the last vertex. The
rate is rounded down to three decimals, and a case passes at 0.875 or
more.

The outputs of every case are checked as below.

- Every index beat equals the beat of the sequential procedure of the
  Hollandite-PSW Interface (sections 4.1, 4.2 and 5), pads included.
- Every header word equals the one given by the case's configuration and
  draw count (Hollandite-PSW Interface, section 6.2).
- Record words are checked only for unknown bits.
- After the last case, no output arrives in the next 64 cycles.

A case ends when every expected index beat and header word has arrived
and ``packed_valid`` has been 0 for 32 cycles. When no transfer takes place
on any port for 2,000 cycles while beats remain to be sent or outputs are
expected, the case is reported as timed out and the run stops with a
failing verdict. A run that ends before its verdict prints a failing line
when its simulator runs the final blocks, and the make target fails it in
any case, as described below.

4. Running
==========

``make rate-sweep`` runs the whole sweep in the simulator (``tools/``
names it) and writes ``rate_sweep/rate_sweep.log`` in the build folder. It
fails unless the simulator exits 0 and the last line of the log is
``SWEEP PASS``, so a missing tool, a failed build, a run cut short and a
time-out all fail. ``RATE_SWEEP_ARGS`` passes the plusargs below.

==================  ===========================================================
Plusarg             Effect
==================  ===========================================================
``+seed=N``         Seed of every case's generator (default 1)
``+case=NAME``      Runs only the named case. The verdict still counts all
                    832 cases, so such a run never passes
``+hold_packed``    Holds ``packed_ready`` at 0, to see the time-out fail
``+period_ns=P``    Clock period (default 0.69)
==================  ===========================================================

The lines of the log are listed in the table below.

====================================  ========================================================
Line                                  Meaning
====================================  ========================================================
``RATE NAME R``                       Rate of one case
``ERROR cycle C: TEXT``               An output that differs from the expected one (first ten)
``TIMEOUT NAME: TEXT``                The case that stopped, with the beats and outputs left
``FIGURE lowest_rate R NAME``         Lowest rate of the run and its case
``FIGURE cases_measured N``           Cases measured
``FIGURE cycles N``                   Clock cycles of the run
``FIGURE cases_below N``              Cases below 0.875
``SWEEP PASS``, ``SWEEP FAIL: TEXT``  Verdict, the last line of a complete run
====================================  ========================================================

5. Results
==========

The sweep passes on the RTL with seeds 1 and 2, with no case below 0.875.
A run takes about 5 s for 705,000 cycles on one thread. The groups are
given in the table below.

===============  =====  ===================  ===================  =====================
Group            Cases  Lowest, seed 1       Lowest, seed 2       Mean, seeds 1 and 2
===============  =====  ===================  ===================  =====================
Single, rows     320    0.943 (w513, s3)     0.943 (w512, s1)     0.993, 0.993
Single, tiles    320    0.955 (w56, s1)      0.932 (w512, s1)     0.989, 0.988
Series of 384    48     0.971 (tiles w33)    0.970 (rows w33)     0.990, 0.990
Series of 544    48     0.973 (rows w33)     0.956 (rows w33)     0.990, 0.990
Series of 100    48     0.955 (rows w9)      0.953 (tiles w33)    0.981, 0.981
Series of 99     48     0.958 (rows w5)      0.953 (tiles w17)    0.974, 0.974
===============  =====  ===================  ===================  =====================

The check was seen to fail on each of the bad inputs below. The RTL of
release 2.0 is among them: its hash banks took the low four bits of the
fold, so the two new vertices of a quad shared a bank at widths from
16n - 1 to 16n + 2, and a draw that ended on a full index beat held the
result input for a cycle, which left a backlog behind a busy input.

========================================  =================================================
Input                                     Result
========================================  =================================================
RTL of release 2.0, seed 1                149 of 832 cases below 0.875, lowest 0.716
                                          (``series99_rows_w16_s1``), ``SWEEP FAIL``
RTL of release 2.0, seed 2                152 cases below, lowest 0.712, ``SWEEP FAIL``
``+hold_packed``                          ``TIMEOUT rows_w3_s0``, 1 header word expected,
                                          0 of 832 cases measured, ``SWEEP FAIL``
``+hold_packed`` with                     ``TIMEOUT``, 836 beats unsent, the input stopped,
``+case=series384_rows_w9_s0``            ``SWEEP FAIL``
Run cut short at 100 us                   Last line a ``RATE`` line, simulator exit 1, make
                                          target fails
Copy of the RTL with bit 0 of             330,368 output errors, ``SWEEP FAIL``
``index_data`` inverted
Copy of the testbench with a goal of      ``SWEEP PASS``, so the passing verdict is reached
0.700                                     when every rate meets the goal
========================================  =================================================

The simulator did not run the final blocks on the cut-short run, so only
the make target's rule caught it. The sweep does not check the record
fields, the segment change at 16,384 vertices, stalls of the output
streams or resets, which the top-level testbench covers.
