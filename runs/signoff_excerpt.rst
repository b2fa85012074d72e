Sign-off excerpts
=================

Release 1.3, clean-signoff-7
----------------------------

Lines copied from the sign-off command's output (signoff 1.6d) of run clean-signoff-7, ``make signoff`` from a clean
checkout of commit 222c9e9 (release 1.3, runs/clean_signoff.rst); notes are left out except those of [frozen],
nothing else is edited, and long lines are cut at 150 characters.

Partition, ``signoff run signoff/chroma_lane_scan.toml -D build=build -j 10 --out build/signoff/chroma_lane_scan --record``:

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 31 s
  PASS  size         2 of 2 items passed, 43 s
  PASS  structure    7 of 7 items passed, 49 s
  PASS  grid         7 of 7 items passed, 64 s
  PASS  frozen       6 of 6 items passed, 190 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  crossings    6 of 6 items passed, 204 s
  PASS  design       14 of 14 items passed, 205 s
  PASS  parasitics   3 of 3 items passed, 241 s
  PASS  electrical   19 of 19 items passed, 242 s
  PASS  corners      14 of 14 items passed, 245 s
  PASS  macros       15 of 15 items passed, 247 s
  PASS  bench        15 of 15 items passed, 251 s
  PASS  slack        54 of 54 items passed, 252 s
  PASS  lvs          7 of 7 items passed, 280 s
  PASS  coverage     3 of 3 items passed, 317 s
  PASS  routing      6 of 6 items passed, 428 s
  PASS  exceptions   3 of 3 items passed, 688 s
  PASS  constrained  26 of 26 items passed, 690 s
  PASS  clocks       15 of 15 items passed, 690 s
  PASS  sdc          29 of 29 items passed, 690 s
  PASS  power        3 of 3 items passed, 918 s
  PASS  drc          3 of 3 items passed, 958 s
  PASS  ir           2 of 2 items passed, 1017 s
  PASS  gatesim      24 of 24 items passed, 1042 s
  PASS  mutants      2 of 2 items passed, 1138 s
  PASS  rtl          7 of 7 items passed, 1278 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13351 bench_mbist_cycles=2708 synth_cel
  SIGNOFF PASS chroma_lane_scan: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top, ``signoff run signoff/chroma_stage_scan.toml -D build=build -j 10 --out build/signoff/chroma_stage_scan --record``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  parasitics   3 of 3 items passed, 29 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  placement    4 of 4 items passed, 32 s
  PASS  structure    7 of 7 items passed, 32 s
  PASS  slack        54 of 54 items passed, 32 s
  PASS  electrical   19 of 19 items passed, 33 s
  PASS  frozen       6 of 6 items passed, 38 s
  PASS  corners      14 of 14 items passed, 38 s
  PASS  crossings    12 of 12 items passed, 45 s
  PASS  design       14 of 14 items passed, 45 s
  PASS  grid         7 of 7 items passed, 92 s
  PASS  rtl          6 of 6 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 209 s
  PASS  clocks       24 of 24 items passed, 235 s
  PASS  bench        16 of 16 items passed, 253 s
  PASS  exceptions   3 of 3 items passed, 272 s
  PASS  constrained  26 of 26 items passed, 288 s
  PASS  macros       7 of 7 items passed, 323 s
  PASS  gatesim      24 of 24 items passed, 329 s
  PASS  sdc          30 of 30 items passed, 331 s
  PASS  power        4 of 4 items passed, 331 s
  PASS  routing      6 of 6 items passed, 336 s
  PASS  coverage     3 of 3 items passed, 366 s
  PASS  ir           2 of 2 items passed, 438 s
  PASS  lvs          7 of 7 items passed, 552 s
  PASS  mutants      2 of 2 items passed, 755 s
  PASS  drc          3 of 3 items passed, 1783 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       10 of 10 items passed, 1117 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13351 bench_mbist_cycles=2708 synth_cel
  SIGNOFF PASS chroma_stage_scan: 31 passed; not applicable: antenna, rebuilt, record

Release 1.2, clean-signoff-5
----------------------------

Lines copied from the sign-off command's output (signoff 1.6d) of run clean-signoff-5, ``make signoff`` from a clean
checkout of commit 17b6513 (release 1.2, runs/clean_signoff.rst); notes are left out except those of [frozen],
nothing else is edited, and long lines are cut at 150 characters.

Partition, ``signoff run signoff/chroma_lane_eco.toml -D build=build -j 6 --out build/signoff/chroma_lane_eco``:

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 65 s
  PASS  grid         7 of 7 items passed, 79 s
  PASS  size         2 of 2 items passed, 81 s
  PASS  structure    7 of 7 items passed, 96 s
  PASS  design       14 of 14 items passed, 209 s
  PASS  equiv        6 of 6 items passed, 335 s
  PASS  frozen       7 of 7 items passed, 394 s
          note: logic: frozen.except allows 50 changes
          note: clock_tree: frozen.except allows 50 changes
  PASS  lvs          7 of 7 items passed, 504 s
  PASS  crossings    4 of 4 items passed, 605 s
  PASS  parasitics   3 of 3 items passed, 1122 s
  PASS  electrical   19 of 19 items passed, 1123 s
  PASS  slack        54 of 54 items passed, 1130 s
  PASS  corners      14 of 14 items passed, 1130 s
  PASS  bench        15 of 15 items passed, 1153 s
  PASS  macros       15 of 15 items passed, 1473 s
  PASS  coverage     3 of 3 items passed, 1631 s
  PASS  routing      6 of 6 items passed, 2284 s
  PASS  exceptions   3 of 3 items passed, 2649 s
  PASS  constrained  26 of 26 items passed, 2651 s
  PASS  clocks       15 of 15 items passed, 2652 s
  PASS  sdc          29 of 29 items passed, 2653 s
  PASS  power        3 of 3 items passed, 2756 s
  PASS  ir           2 of 2 items passed, 3114 s
  PASS  drc          3 of 3 items passed, 3430 s
  PASS  gatesim      24 of 24 items passed, 3995 s
  PASS  mutants      2 of 2 items passed, 4190 s
  PASS  rtl          7 of 7 items passed, 4364 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        9 of 9 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13287 bench_mbist_cycles=2708 synth_c
  SIGNOFF PASS chroma_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Top, ``signoff run signoff/chroma_stage_eco.toml -D build=build -j 6 --out build/signoff/chroma_stage_eco``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 50 s
  PASS  size         2 of 2 items passed, 50 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  frozen       6 of 6 items passed, 69 s
          note: clock_tree: frozen.except allows 22 changes
  PASS  parasitics   3 of 3 items passed, 74 s
  PASS  slack        54 of 54 items passed, 76 s
  PASS  electrical   19 of 19 items passed, 76 s
  PASS  corners      14 of 14 items passed, 78 s
  PASS  design       14 of 14 items passed, 79 s
  PASS  crossings    9 of 9 items passed, 106 s
  PASS  grid         7 of 7 items passed, 198 s
  PASS  rtl          6 of 6 items passed, 404 s
  PASS  equiv        6 of 6 items passed, 438 s
  PASS  routing      6 of 6 items passed, 574 s
  PASS  power        4 of 4 items passed, 665 s
  PASS  bench        16 of 16 items passed, 712 s
  PASS  macros       7 of 7 items passed, 746 s
  PASS  clocks       24 of 24 items passed, 764 s
  PASS  exceptions   3 of 3 items passed, 764 s
  PASS  constrained  26 of 26 items passed, 767 s
  PASS  gatesim      24 of 24 items passed, 806 s
  PASS  sdc          30 of 30 items passed, 808 s
  PASS  coverage     3 of 3 items passed, 812 s
  PASS  ir           2 of 2 items passed, 949 s
  PASS  lvs          7 of 7 items passed, 953 s
  PASS  mutants      2 of 2 items passed, 2075 s
  PASS  drc          3 of 3 items passed, 4663 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       10 of 10 items passed, 1892 s
  PASS  record       20 of 20 items passed, 0 s
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13351 bench_mbist_cycles=2708 synth_c
  SIGNOFF PASS chroma_stage_eco: 32 passed; not applicable: antenna, rebuilt

Release 1.2 ECO configurations, stage-eco-1
--------------------------------------------

Lines copied from the sign-off command's output of the stage runs of the ECO configurations on a copy of the
release 1.1 layouts with the ECOs of commit 5550cc6, judged on commit 6bf993c (runs/eco.rst); long lines are cut.
These are not a clean-checkout run.

Partition, ``signoff run signoff/chroma_lane_eco.toml --record``:

::

  PASS  frozen       7 of 7 items passed, 277 s
          note: logic: frozen.except allows 50 changes
          note: clock_tree: frozen.except allows 50 changes
  PASS  gatesim      24 of 24 items passed, 3685 s
  PASS  mutants      2 of 2 items passed, 3876 s
  PASS  rtl          7 of 7 items passed, 3882 s
  PASS  goals        9 of 9 items passed, 0 s
  figures: ... power_mw=115.93 period_ns=0.84175 setup_slack_ns=0.020844 hold_slack_ns=0.00796 timed_endpoints=86021
  SIGNOFF PASS chroma_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top, ``signoff run signoff/chroma_stage_eco.toml --record`` in three runs (``--only`` layout and timing, function,
power and levels):

::

  PASS  frozen       6 of 6 items passed, 68 s
          note: clock_tree: frozen.except allows 22 changes
  PASS  slack        54 of 54 items passed, 102 s
  PASS  drc          3 of 3 items passed, 5233 s
  figures: synth_cells=1360 ... setup_slack_ns=0.010165 hold_slack_ns=0.006881 timed_endpoints=15023
  PASS  gatesim      24 of 24 items passed, 570 s
  PASS  mutants      2 of 2 items passed, 1037 s
  PASS  faults       10 of 10 items passed, 2365 s
  PASS  power        4 of 4 items passed, 137 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  levels       1 of 1 items passed, 0 s

Release 1.1, clean-signoff-4
----------------------------

Lines copied from the sign-off command's output (signoff 1.6d) of run clean-signoff-4, ``make signoff`` from a clean
checkout of commit 86fe6c4 (release 1.1); nothing else is edited, and long lines are cut at 150 characters.

Partition, ``signoff run signoff/chroma_lane.toml --record``:

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 65 s
  PASS  size         2 of 2 items passed, 78 s
  PASS  grid         7 of 7 items passed, 93 s
  PASS  structure    7 of 7 items passed, 93 s
  PASS  design       14 of 14 items passed, 153 s
  PASS  equiv        6 of 6 items passed, 318 s
  PASS  lvs          7 of 7 items passed, 422 s
  PASS  bench        15 of 15 items passed, 1233 s
  PASS  crossings    4 of 4 items passed, 1286 s
  PASS  parasitics   3 of 3 items passed, 1742 s
  PASS  electrical   19 of 19 items passed, 1742 s
  PASS  slack        54 of 54 items passed, 1750 s
  PASS  corners      14 of 14 items passed, 1750 s
  PASS  coverage     3 of 3 items passed, 2267 s
  PASS  power        3 of 3 items passed, 2281 s
  PASS  ir           2 of 2 items passed, 2809 s
  PASS  routing      6 of 6 items passed, 3011 s
  PASS  macros       15 of 15 items passed, 3432 s
  PASS  gatesim      24 of 24 items passed, 3952 s
  PASS  drc          3 of 3 items passed, 4011 s
  PASS  exceptions   3 of 3 items passed, 4157 s
  PASS  constrained  26 of 26 items passed, 4158 s
  PASS  clocks       15 of 15 items passed, 4159 s
  PASS  sdc          29 of 29 items passed, 4162 s
  PASS  mutants      2 of 2 items passed, 4344 s
  PASS  rtl          7 of 7 items passed, 4594 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13287 bench_mbist_cycles=2708 synth_cel
  SIGNOFF PASS chroma_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top, ``signoff run signoff/chroma_stage.toml --record``:

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 37 s
  PASS  placement    4 of 4 items passed, 60 s
  PASS  design       14 of 14 items passed, 65 s
  PASS  crossings    9 of 9 items passed, 92 s
  PASS  equiv        6 of 6 items passed, 118 s
  PASS  parasitics   3 of 3 items passed, 119 s
  PASS  slack        54 of 54 items passed, 123 s
  PASS  electrical   19 of 19 items passed, 124 s
  PASS  corners      14 of 14 items passed, 129 s
  PASS  grid         7 of 7 items passed, 184 s
  PASS  macros       7 of 7 items passed, 630 s
  PASS  rtl          6 of 6 items passed, 634 s
  PASS  routing      6 of 6 items passed, 708 s
  PASS  power        4 of 4 items passed, 754 s
  PASS  bench        16 of 16 items passed, 764 s
  PASS  coverage     3 of 3 items passed, 824 s
  PASS  clocks       24 of 24 items passed, 858 s
  PASS  exceptions   3 of 3 items passed, 858 s
  PASS  constrained  26 of 26 items passed, 859 s
  PASS  gatesim      24 of 24 items passed, 864 s
  PASS  sdc          30 of 30 items passed, 869 s
  PASS  lvs          7 of 7 items passed, 924 s
  PASS  ir           2 of 2 items passed, 972 s
  PASS  mutants      2 of 2 items passed, 2269 s
  PASS  drc          3 of 3 items passed, 4825 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       9 of 9 items passed, 1309 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13287 bench_mbist_cycles=2708 synth_cel
  SIGNOFF PASS chroma_stage: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

Release 1.0, clean-signoff-2
----------------------------

Lines copied from the sign-off command's output (signoff 1.6d) of run clean-signoff-2, ``make signoff`` from a clean
checkout of commit c9e1ee9; nothing else is edited, and long lines are cut at 150 characters.

Partition, ``signoff run signoff/chroma_lane.toml --record``:

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 70 s
  PASS  size         2 of 2 items passed, 79 s
  PASS  structure    7 of 7 items passed, 93 s
  PASS  grid         7 of 7 items passed, 93 s
  PASS  design       14 of 14 items passed, 159 s
  PASS  lvs          7 of 7 items passed, 503 s
  PASS  crossings    4 of 4 items passed, 1086 s
  PASS  equiv        6 of 6 items passed, 1263 s
  PASS  parasitics   3 of 3 items passed, 1650 s
  PASS  electrical   19 of 19 items passed, 1650 s
  PASS  slack        54 of 54 items passed, 1659 s
  PASS  corners      14 of 14 items passed, 1659 s
  PASS  coverage     3 of 3 items passed, 1965 s
  PASS  routing      6 of 6 items passed, 2744 s
  PASS  bench        15 of 15 items passed, 2834 s
  PASS  power        3 of 3 items passed, 2862 s
  PASS  macros       15 of 15 items passed, 3206 s
  PASS  ir           2 of 2 items passed, 3542 s
  PASS  exceptions   3 of 3 items passed, 3855 s
  PASS  constrained  26 of 26 items passed, 3857 s
  PASS  clocks       15 of 15 items passed, 3857 s
  PASS  sdc          29 of 29 items passed, 3859 s
  PASS  drc          3 of 3 items passed, 4397 s
  PASS  gatesim      24 of 24 items passed, 4613 s
  PASS  mutants      2 of 2 items passed, 4872 s
  PASS  rtl          7 of 7 items passed, 5215 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13287 bench_mbist_cycles=2708 synth_cel
  SIGNOFF PASS chroma_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top, ``signoff run signoff/chroma_stage.toml --record``:

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    7 of 7 items passed, 54 s
  PASS  design       14 of 14 items passed, 89 s
  PASS  crossings    9 of 9 items passed, 103 s
  PASS  equiv        6 of 6 items passed, 142 s
  PASS  placement    4 of 4 items passed, 156 s
  PASS  parasitics   3 of 3 items passed, 232 s
  PASS  slack        54 of 54 items passed, 235 s
  PASS  electrical   19 of 19 items passed, 236 s
  PASS  corners      14 of 14 items passed, 238 s
  PASS  grid         7 of 7 items passed, 819 s
  PASS  routing      6 of 6 items passed, 870 s
  PASS  bench        16 of 16 items passed, 876 s
  PASS  macros       7 of 7 items passed, 886 s
  PASS  rtl          6 of 6 items passed, 894 s
  PASS  coverage     3 of 3 items passed, 927 s
  PASS  power        4 of 4 items passed, 957 s
  PASS  gatesim      24 of 24 items passed, 1150 s
  PASS  clocks       24 of 24 items passed, 1224 s
  PASS  exceptions   3 of 3 items passed, 1224 s
  PASS  constrained  26 of 26 items passed, 1225 s
  PASS  sdc          30 of 30 items passed, 1235 s
  PASS  ir           2 of 2 items passed, 1254 s
  PASS  lvs          7 of 7 items passed, 1354 s
  PASS  mutants      2 of 2 items passed, 3104 s
  PASS  drc          3 of 3 items passed, 6884 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       2 of 2 items passed, 1173 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6 bench_cycles=13287 bench_mbist_cycles=2708 synth_cel
  SIGNOFF PASS chroma_stage: 29 passed; not applicable: lock, frozen, antenna, rebuilt, record

clean-signoff-3, top
--------------------

Lines of ``signoff run signoff/chroma_stage.toml --record`` in run clean-signoff-3 (commit c97b59d), cut at 150 characters;
the partition's lines equal those of clean-signoff-2 but for their times.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 50 s
  PASS  structure    7 of 7 items passed, 51 s
  PASS  placement    4 of 4 items passed, 72 s
  PASS  design       14 of 14 items passed, 78 s
  PASS  equiv        6 of 6 items passed, 120 s
  PASS  parasitics   3 of 3 items passed, 141 s
  PASS  slack        54 of 54 items passed, 142 s
  PASS  electrical   19 of 19 items passed, 142 s
  PASS  corners      14 of 14 items passed, 144 s
  PASS  crossings    9 of 9 items passed, 150 s
  PASS  grid         7 of 7 items passed, 207 s
  PASS  macros       7 of 7 items passed, 408 s
  PASS  power        4 of 4 items passed, 737 s
  PASS  routing      6 of 6 items passed, 746 s
  PASS  bench        16 of 16 items passed, 828 s
  PASS  rtl          6 of 6 items passed, 879 s
  PASS  coverage     3 of 3 items passed, 936 s
  PASS  ir           2 of 2 items passed, 972 s
  FAIL  gatesim      22 of 24 items passed, 982 s
          fail synth/test=mbist_faults,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [2843] mbist_faults: MBIST done in 2731 cycles (
          fail final/test=mbist_faults,seed=2: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [2843] mbist_faults: MBIST done in 2731 cycles (
  PASS  clocks       24 of 24 items passed, 1146 s
  PASS  exceptions   3 of 3 items passed, 1146 s
  PASS  constrained  26 of 26 items passed, 1147 s
  PASS  sdc          30 of 30 items passed, 1156 s
  PASS  lvs          7 of 7 items passed, 1207 s
  PASS  mutants      2 of 2 items passed, 2445 s
  PASS  drc          3 of 3 items passed, 5593 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       9 of 9 items passed, 1438 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL chroma_stage (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, record

The same top's gatesim with the bench of commit 7a49d1a, ``signoff run --only gatesim`` on stage-route-20's layout:

::

  PASS  gatesim      24 of 24 items passed, 275 s
  SIGNOFF PARTIAL chroma_stage (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, froz

The top's bench checks with the bench of commit 7a49d1a, ``signoff run --only design,bench,coverage,mutants,gatesim,faults`` on
clean-signoff-3's build:

::

  PASS  design       14 of 14 items passed, 38 s
  PASS  bench        16 of 16 items passed, 363 s
  PASS  coverage     3 of 3 items passed, 474 s
  PASS  gatesim      24 of 24 items passed, 583 s
  PASS  mutants      2 of 2 items passed, 1261 s
  PASS  faults       9 of 9 items passed, 2689 s
  SIGNOFF PARTIAL chroma_stage (not signed off): 6 passed; not run: lock, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routi

Development sign-off of release 1.3 (metal-dev-1)
-------------------------------------------------

The partition's metal configuration at commit cec418d, ``signoff run --record`` in the working tree:

::

  PASS  frozen       19 of 19 items passed, 194 s
  PASS  lvs          7 of 7 items passed, 348 s
  PASS  equiv        6 of 6 items passed, 372 s
  PASS  slack        54 of 54 items passed, 766 s
  PASS  routing      6 of 6 items passed, 799 s
  PASS  drc          3 of 3 items passed, 2497 s
  PASS  gatesim      24 of 24 items passed, 2988 s
  PASS  mutants      2 of 2 items passed, 3128 s
  PASS  rtl          7 of 7 items passed, 3298 s
  PASS  goals        9 of 9 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS chroma_lane_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The top's metal configuration at commit 8be5f6b, run beside the partition, so that its power, ir and levels checks
found no partition report:

::

  PASS  frozen       18 of 18 items passed, 70 s
  PASS  slack        54 of 54 items passed, 73 s
  PASS  equiv        6 of 6 items passed, 217 s
  PASS  rtl          6 of 6 items passed, 495 s
  ERROR power        0 of 1 items passed, 586 s
  ERROR ir           0 of 1 items passed, 586 s
  PASS  gatesim      24 of 24 items passed, 629 s
  PASS  lvs          7 of 7 items passed, 922 s
  PASS  mutants      2 of 2 items passed, 1723 s
  PASS  drc          3 of 3 items passed, 4026 s
  ERROR levels       0 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       10 of 10 items passed, 1824 s
  SIGNOFF FAIL chroma_stage_metal (not signed off): 28 passed; failed: power, ir, levels; not applicable: antenna, re

The same checks again at commit be3325c, after the partition had passed, ``--only power,ir,levels --record``:

::

  PASS  power        4 of 4 items passed, 146 s
  PASS  ir           2 of 2 items passed, 377 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PARTIAL chroma_stage_metal (not signed off): 3 passed; not applicable: r
