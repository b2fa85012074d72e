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

The control draw passed (19 of 20). The lane's own draw caught 25 of 30. The survivors were answered with better
tests, not with changes of the design: CTU columns past 15, a fetch at the end of a row that must wait for the ring,
ring words of the next row held until the chroma side has passed them, half-group bottom rows at row 63, and the corner
store across a core reset. At commit ad42634:

=============  ===================  ===================
level          all (bar 85%)        control (bar 70%)
=============  ===================  ===================
chroma_stage   26 of 30 (87%)       19 of 20 (95%)
chroma_lane    26 of 30 (87%)       18 of 20 (90%)
=============  ===================  ===================

Four survivors at the top change nothing at the ports that the specification defines: an extra edge-store read on a
segment that is substituted anyway, the MBIST drain count, which outlasts any fetch in flight, the reset value of an
MBIST data register that no access uses before it is loaded, and a clock gate that loads a ring pair register half a
cycle early with data that is never read in that cycle. They stay as survivors.

Not run into any test: a mixed luma order over pictures three CTUs wide made ``luma_ready`` fall once with seven open
half words while the previous CTU's entries waited for their flush. The specification now counts those entries, but
the bench does not yet, so the case is listed in the design review and not in a run.
