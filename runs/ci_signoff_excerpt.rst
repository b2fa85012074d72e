CI sign-off excerpt
===================

The CI script on a clean clone of commit 9385d3f, with an empty home folder, passed all eleven steps in 1,208 s of wall
time (20 minutes), while the release sign-off run clean-signoff-2 shared the machine at six threads, so this is not a
quiet-machine figure. The two levels' function checks and the layout steps now run side by side on 5, 5 and 4 pinned
cores; the run before that change (commit 9146c39) took 2,446 s with the steps one after another, also beside a
sign-off run. The top's function checks set the time (1,207 s, of which 998 s of mutants on the bench with the MBIST
fault, handshake reset and random-start runs); the lane's took 798 s and the layout steps 1,076 s in all.

On a quiet machine, with nothing else running, a clean clone of commit 7361589 with a new, empty home folder passed
all eleven steps in 1,127 s of wall time (18 minutes 47 s of the shell's clock): the top's function checks 1,127 s
(mutants 1,121 s), the lane's 746 s, and the layout steps 992 s.

A clean clone of commit 7a49d1a (the setup ECO, the empty pending list and the mended macro fault table), with a
new, empty home folder, passed all eleven steps in 1,166 s of wall time, beside a sign-off run of the top's bench,
coverage, mutant, gatesim and fault checks at six threads: the top's function checks 1,166 s, the lane's 730 s.

On a quiet machine, with nothing else running, a clean clone of commit 90df7ca (release 1.1's design and scripts,
with its records) with a new, empty home folder passed all eleven steps in 1,145 s of wall time (19 minutes): the
top's function checks 1,145 s, the lane's 729 s, and the layout steps 1,019 s (placement 130 s, equivalence 35 s,
the two levels' early sign-off 564 s and 244 s).

With the step that runs lock, design and bench on the top's ECO configuration of release 1.2, a clean clone of commit
867d07e with a new, empty home folder passed all twelve steps in 776 s of wall time (13 minutes), while nothing else
ran on the machine: the top's function checks 776 s (mutants 773 s), the lane's 555 s followed by the ECO step's
140 s, and the layout steps 729 s. The shorter bench of this release took the top's mutants from 1,121 s to 773 s.

After the release run of 1.2, a clean clone of commit 5f8e11a (its record) with a new, empty home folder passed all
twelve steps in 767 s of wall time, and a clean clone of commit fea038d (``make flat-path`` and its record) in 692 s
(11 minutes 32 s of the shell's clock), each with nothing else running: on fea038d the top's function checks 692 s,
and the lane's 503 s followed by the ECO step's 119 s. The bench runs took 41 s there for the partition, 45 s for the
top and 48 s for the top's ECO configuration, all above the command's guidance of 40 s (signoff/pending, ``bench_time``).

::

  top ECO function (make eco-source, then --only lock,design,bench)
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 9 s
  PASS  bench        16 of 16 items passed, 137 s
          note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow

These are the sign-off command's lines from the run on 9385d3f. Every verdict is PARTIAL, because CI runs only some checks.

::

  lane function (--only lock,design,bench,coverage,mutants)
  PASS  bench        15 of 15 items passed, 242 s
  PASS  coverage     3 of 3 items passed, 253 s
  PASS  mutants      2 of 2 items passed, 795 s
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6
           bench_cycles=13287 bench_mbist_cycles=2708

  top function (--only lock,design,bench,coverage,mutants)
  PASS  bench        16 of 16 items passed, 177 s
  PASS  coverage     3 of 3 items passed, 206 s
  PASS  mutants      2 of 2 items passed, 1204 s

  lane early, on the placed DEF
  PASS  placement    2 of 2 items passed, 15 s
  PASS  constrained  26 of 26 items passed, 659 s
  PASS  sdc          29 of 29 items passed, 662 s

  top early, on the synthesized netlist against views of the placed lane
  PASS  constrained  26 of 26 items passed, 155 s
  PASS  exceptions   3 of 3 items passed, 153 s
  PASS  sdc          30 of 30 items passed, 170 s

The coverage of that run is 99.9% of lines and 99.5% of branches for the lane, and 99.9% and 99.4% for the top; the
mutant check caught 86.7% of all mutants and 90% of control mutants for the lane, and 90% and 95% for the top.


The other steps are the project's own: lane placement (126 s), the placed checks, equivalence of the placed netlist
by the equivalence checker (35 s; an earlier run's line stands in Tool log excerpts, Equivalence of the placed lane in
CI), the floorplan and scan check, the layout targets of the placed lane with their planted faults, and the scan
shift and four-state simulations with theirs (30 s).
