Testbench and mutant runs
=========================

Bench
-----

Commit 124b61c. ``signoff run signoff/chroma_stage.toml --only lock,design,bench``: all eleven runs pass in 44 s
(Verilator), and the same runs pass in the four-state simulator.

::

  PASS  bench        15 of 15 items passed, 44 s
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6
           bench_cycles=13287 bench_mbist_cycles=2708

Faults that the bench found in the RTL before it passed, each fixed at its cause:

=====================================================  ==========================================================
failure                                                fix
=====================================================  ==========================================================
dsY at the left picture edge took Y(-1) from the last  the left-edge flag decoded at the port and carried with
column of the previous CTU (expected 877, seen 658)    the beat to the filter
luma_ready fell once per block while an 8x64 CU's      the ninth open half only stalls
partner column closed the merge buffer (534 cycles)
substitutes taken from an earlier segment missed a     every fully unavailable segment reads its source word
write-back between segments
wb_ready fell for a cycle after the last beat of a     the hold applies only to CTUs that send ring words
short CTU that sends no ring words
=====================================================  ==========================================================

Mutants
-------

Commit cfc61b8, ``--only mutants`` at six threads, 13 minutes:

::

  FAIL  mutants      1 of 2 items passed, 771 s
        fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

The control draw passed (19 of 20). The nine survivors of the main draw are in the row's reason in the pending list,
and each is answered with a better test, not with a change of the design.
