CI sign-off excerpt
===================

The CI script on a clean clone of commit 39f10a1, with an empty home folder, passed all eleven steps in 1,430 s of
step time, while two sign-off runs shared the machine. These are the sign-off command's lines from that run. Every
verdict is PARTIAL, because CI runs only some checks.

::

  lane function (--only lock,design,bench,coverage,mutants)
  PASS  bench        15 of 15 items passed, 79 s
  PASS  coverage     3 of 3 items passed, 83 s
  PASS  mutants      2 of 2 items passed, 307 s
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6
           bench_cycles=13287 bench_mbist_cycles=2708

  top function (--only lock,design,bench,coverage,mutants)
  PASS  bench        16 of 16 items passed, 74 s
  PASS  coverage     3 of 3 items passed, 79 s
  PASS  mutants      2 of 2 items passed, 690 s

  lane early, on the placed DEF
  PASS  placement    2 of 2 items passed, 7 s
  PASS  constrained  26 of 26 items passed, 246 s
  PASS  sdc          29 of 29 items passed, 247 s

  top early, on the synthesized netlist against views of the placed lane
  PASS  constrained  26 of 26 items passed, 63 s
  PASS  exceptions   3 of 3 items passed, 63 s
  PASS  sdc          30 of 30 items passed, 66 s

The other steps are the project's own: lane placement (57 s), the placed checks, equivalence of the placed netlist
by the equivalence checker (exit 0 in 20 s, its line in Tool log excerpts, Equivalence of the placed lane in CI), the
floorplan and scan check, the layout targets of the placed lane with their planted
faults, and the scan shift and four-state simulations with theirs (15 s).
