Bench of the release 1.2 ECO
============================

Release 1.2 changes the top's function by an ECO: ID reads ``0x4353_0002``, and FAILSUM (``0x024``) gives the number
of MBIST fail flags set (COUNT) and the lowest failing macro (FIRST, ``0x7F`` with none), as the Chroma staging block
interface (Register target) describes. The RTL part counts the flags in ``mbist_ctrl`` as they arrive in the shift
phase, with 14 new flops. eco/failsum.patch holds the RTL, reference model and testbench parts, and ``make
eco-source`` applies it to a copy of rtl/, model/ and tb/ in the build folder, since those folders stay as release
1.1 has them.

Every run below used uncommitted changes on feec6d8, with rtl/, model/ and tb/ as feec6d8 has them and the patch
applied by ``make eco-source`` in a build folder outside the working tree, at four threads.

Design file in the build folder
-------------------------------

designs/chroma_stage_eco.json names the patched copies as ``build/eco/src/...``. The sign-off command takes source
files in a build folder, but ``-D build=FOLDER`` does not reach the design file, whose paths stay relative to the
project's root. With another build folder the design check fails::

  FAIL  design       2 of 4 items passed, 0 s
          fail files: 27 named files do not exist: build/eco/src/rtl/sync_2ff.sv, ...

So the design, bench, mutant and coverage runs used a scratch copy of the configuration and of the design file in the
build folder, equal to the committed ones but for absolute paths to the copies there (``design`` passed its 14 items
on it). The fault check ran on a scratch copy of the working tree whose ``build`` is a folder of its own, where the
committed configuration and design file apply unchanged. A sign-off of the ECO therefore needs ``make eco-source``
with the default ``BUILD=build`` first.

Bench cases
-----------

The testbench compares FAILSUM with the reference model wherever it compares FAIL0 to FAIL3: after the power-up reset
(``test=workload``), after every MBIST run, and during each faulty run of ``test=mbist_faults`` before the shift
phase, where it must still hold the previous run's summary. ``test=mbist_faults`` keeps its runs and adds five MBIST
runs and a core reset before its last clean run:

==========================================  =========  =======  ==============
MBIST run of ``test=mbist_faults``          COUNT      FIRST    FAILSUM
==========================================  =========  =======  ==============
three clean runs, after each reset          0          0x7F     ``0x007F_0000``
stuck bits, one per macro position          17         0        ``0x0000_0011``
coupling faults, one per lane               6          2        ``0x0002_0006``
every macro (new)                           102        0        ``0x0000_0066``
macros 24 to 101 (new)                      78         24       ``0x0018_004E``
macro 101 alone (new)                       1          101      ``0x0065_0001``
core reset after it (new, no run)           0          0x7F     ``0x007F_0000``
macro 0 alone (new)                         1          0        ``0x0000_0001``
clean                                       0          0x7F     ``0x007F_0000``
==========================================  =========  =======  ==============

The run over every macro takes the count past 64, and between them the runs set every bit of COUNT and FIRST at
least once, which hand mutants of the new logic showed to be needed (below). The bench keeps its twelve runs.

Results
-------

``signoff run`` on the ECO configuration with ``--only design,bench -j 4``:

::

  PASS  design       14 of 14 items passed, 8 s
  PASS  bench        16 of 16 items passed, 138 s
          note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6
           bench_cycles=13351 bench_mbist_cycles=2708

From the log of ``test=mbist_faults``::

  [23317] mbist_faults: FAILSUM 0x00000066, COUNT 102, FIRST 0
  [26748] mbist_faults: FAILSUM 0x0018004e, COUNT 78, FIRST 24
  [30178] mbist_faults: FAILSUM 0x00650001, COUNT 1, FIRST 101
  [30882] mbist_faults: FAILSUM 0x007f0000, COUNT 0, FIRST 127
  [34313] mbist_faults: FAILSUM 0x00000001, COUNT 1, FIRST 0

============================  ================  ================
``test=mbist_faults``         release 1.1       with the ECO
============================  ================  ================
core cycles                   23,007            37,819
wall time                     5.6 s             8.5 s
============================  ================  ================

Release 1.1 was run with the same command on its own sources, at two threads beside another run, so the wall times
compare only roughly. The run stays below its watchdog of 45,000 cycles, and all twelve runs took 53 s together,
against 55 s for release 1.1.

Mutants and coverage
--------------------

``--only mutants,coverage -j 4`` on the same configuration, in 1,137 s:

::

  PASS  coverage     3 of 3 items passed, 270 s
  PASS  mutants      2 of 2 items passed, 1132 s

==========================  ===================  =====================
check                       bar                  ECO configuration
==========================  ===================  =====================
mutants, all                85%                  27 of 30 (90%)
mutants, control            70%                  19 of 20 (95%)
lines                       90%                  99.9% (1,194 of 1,195)
branches                    90%                  99.4% (483 of 486)
==========================  ===================  =====================

Every line and branch of the new logic is covered. The uncovered ones are those of release 1.1 (the merge state
machine's default arm and the two scan-mode arms of the reset synchronizers). No mutant of the draw fell on the new
logic, so 20 hand mutants of it were built into a copy of the patched RTL, each selected by a plusarg in one build,
and run with ``test=mbist_faults`` and ``test=workload``: lost resets of COUNT and FIRST, a wrong reset value, the
restart at the first flag lost or taken at every flag, each condition stuck, the first value and the macro constant
changed, bits 3 and 4 of the FIRST subtraction and bits 5 and 6 of the COUNT sum stuck at 0, the collect enable stuck
high, the address decode lost, and single bits of the read select stuck. With the first version of the bench, whose
faulty runs gave counts of 17, 6 and 1 and FIRST values of 0, 2 and 101, five survived:

=============================================  ===============================================
survivor                                       caught after the runs over every macro and
                                               over macros 24 to 101
=============================================  ===============================================
FIRST subtraction, bit 3 stuck at 0            ``reads 0x0010004e, expected 0x0018004e``
FIRST subtraction, bit 4 stuck at 0            ``reads 0x0008004e, expected 0x0018004e``
COUNT sum, bit 5 stuck at 0                    ``reads 0x00000006, expected 0x00000066``
COUNT sum, bit 6 stuck at 0                    ``reads 0x00000026, expected 0x00000066``
COUNT bit 5 of the read select stuck at 0      ``reads 0x00000046, expected 0x00000066``
=============================================  ===============================================

All 20 are caught by ``test=mbist_faults`` with the final bench. The draw's four survivors lie in logic that the ECO
does not touch: ``avail_left`` stuck at 1 in the fetch pipe's top-left copy, ``idle_in`` stuck at 1 in the MBIST
drain, an inverted clock at one clock gate of the ring sender, and ``first_top`` stuck at 1 in the CCLM unit. They
were not answered in this run.

Planted faults
--------------

Each ``[[fault]]`` of signoff/chroma_stage_eco.toml was planted with ``--only faults -j 4`` in the scratch copy of
the working tree. A fault that patches rtl/ is rebuilt into the patched copy by ``make eco-source``, and the new fault
patches eco/failsum.patch itself, since the FAILSUM logic exists only there. The clean bench passed 16 of 16 items in
the copy, and the check gave 9 of 10 items in 1,134 s:

======================================  ===================================================  ======================
patch                                   change                                               failed run
======================================  ===================================================  ======================
``mbist_fail_never_set.patch``          FAIL is never set                                    ``mbist_faults``
``lane_flags_not_sticky.patch``         a lane keeps only its last compare                   ``mbist_faults``
``edge_cr_compare_lost.patch``          the Cr edge store never sets its flag                ``mbist_faults``
``flags_collected_late.patch``          flags collected one cycle late                       ``mbist_faults``
``ring_status_dropped.patch``           a lane shifts in zeros, not the lane before          ``mbist_faults``
``march_down_ascending.patch``          the descending elements run upwards                  ``mbist_faults``
``merge_buffer_seven.patch``            seven merge entries take a new half word             ``mixed_order`` and 9
                                                                                             others
``reset_answer_lost.patch``             no answer to a passed-on access in core reset        ``handshake_resets``
``failsum_first_highest.patch`` (new)   FIRST keeps the highest failing macro                ``mbist_faults``
``crossing_false_path.patch``           full false path on the register crossings            not run
======================================  ===================================================  ======================

The new fault fails at the first faulty run, where the highest of the 17 stuck flags is 96::

  ERROR: [edge 16455] register 0x024 reads 0x00600011, expected 0x00000011

``crossing_false_path`` is judged by the ``constrained`` check, which needs the ECO's layout, and this build folder
has none (``error crossing_false_path: constrained does not run without the fault either``).

Unpatched RTL
-------------

The patched model and testbench were run once on release 1.1's RTL with a scratch design file, to see that the bench
finds the missing change.

The five runs that read ID or FAILSUM failed, on the old ID and on FAILSUM reading 0 at an address that release 1.1
does not decode::

  FAIL  bench        11 of 16 items passed, 224 s
  ERROR: [edge 131] register 0x000 reads 0x43530001, expected 0x43530002                     (workload)
  ERROR: [edge 643] register 0x024 reads 0x00000000, expected 0x007f0000                     (workload)
  ERROR: [edge 16455] register 0x024 reads 0x00000000, expected 0x00000011                   (mbist_faults)
  ERROR: [edge 23317] register 0x024 reads 0x00000000, expected 0x00000066                   (mbist_faults)

``test=mbist_faults`` alone gave 29 errors. The other failing runs were ``mbist_traffic`` and ``resets``, on both
registers, and ``handshake_resets``, on the ID alone. The failing lines are kept beside the run's logs in the build
folder.

Not checked
-----------

In the runs above, the gate-level check, and the fault ``crossing_false_path``, which needs the ECO's layout, were not
run. The sign-off of the ECO configuration on its layout ran both later, on commit 6bf993c: the gate-level check
passed 24 of 24 items and the fault check 10 of 10 (ECOs of release 1.2, in the run records). The patch
was written against tb/ as feec6d8 has it, and was then made again on the shortened testbench of 901bf8c, so that it
applies without fuzz, with the new runs called after the coupling-fault run and before the last clean run. On
uncommitted changes on 901bf8c the design and bench checks passed again (16 of 16 items, ``test=mbist_faults`` in
30,948 cycles with the same FAILSUM values). Mutants, coverage and the planted faults were not run on that
combination here; the sign-off of the ECO configurations (ECOs of release 1.2) runs them.
