CI sign-off excerpt
===================

The CI script on a clean clone of commit 40b0c35, with an empty home folder, passed all nine steps in about 21
minutes. These are the sign-off command's lines from that run. Every verdict is PARTIAL, because CI runs only some
checks; no level is signed off.

::

  lane function (--only lock,design,bench,mutants)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        14 of 14 items passed, 53 s
  PASS  mutants      2 of 2 items passed, 257 s
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6
           bench_cycles=13287 bench_mbist_cycles=2708

  top function (--only lock,design,bench,mutants)
  PASS  bench        15 of 15 items passed, 42 s
  PASS  mutants      2 of 2 items passed, 609 s

  lane early, on the placed DEF
  PASS  placement    2 of 2 items passed, 6 s
  PASS  exceptions   3 of 3 items passed, 196 s
  PASS  constrained  26 of 26 items passed, 196 s
  PASS  sdc          29 of 29 items passed, 198 s

  top early, on the synthesized netlist
  PASS  constrained  26 of 26 items passed, 46 s
  PASS  exceptions   3 of 3 items passed, 46 s
  PASS  sdc          30 of 30 items passed, 50 s

The placed equivalence step ended ``EQUIVALENT (exit 0)`` with scan held off and the scan outputs removed, and the
floorplan and scan check passed 137 of 137 checks.
