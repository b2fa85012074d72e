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

MBIST faults, handshake resets and random start
-----------------------------------------------

Three runs were added to the top's bench. The bench takes at most twelve runs, and ``--only design`` with fifteen
fails (``fail bench/runs: 15 runs (at most 12)``), while runs listed under ``[[extra_bench]]`` are not run by the bench
check. So each new run takes the slot of the run that it extends, and the three replaced tests stay in the testbench,
where the partition's bench still runs them:

===========================================================  =======================================================
run                                                          replaces, and what it adds
===========================================================  =======================================================
``+test=mbist_faults +seed=2``                               ``test=mbist``, which it runs first, unchanged
``+test=resets +seed=4`` with                                ``test=resets`` from zeros; the same stimulus from a
``+verilator+rand+reset+2 +verilator+seed+404``              random start of every flop and macro word (seed 404)
``+test=handshake_resets +seed=5``                           ``test=reg_resets``, whose cases it sweeps at every
                                                             core cycle instead of every two to six
===========================================================  =======================================================

The macro models in tb/models now take faults from a table in the bench package ``macro_fault_pkg``, which the
testbench fills by instance path. A stuck bit changes the word as it is read. A coupling fault forces a victim bit
when a write takes an aggressor bit from 0 to 1 (rise) or from 1 to 0 (fall). Each model checks the table after it
changes, and the testbench fails the run unless every planted fault sits in exactly one macro. The top's sign-off
configuration runs the bench on these models for all three macro kinds.

``mbist_faults`` plants, after the clean runs of ``test=mbist``:

#. a stuck bit in macro ``p`` of lane ``p mod 6`` for every position ``p`` from 0 to 16, alternately at 0 and 1,
   beside 85 clean macros (flags 0, 6, 12, 18, 24, 30, 36, 42, 48, 54, 60, 66, 72, 78, 84, 90 and 96);
#. one coupling fault in each lane, with the aggressor word above the victim word (lane 0 macro 2, lane 1 macro 8,
   lane 2 macro 10, lane 3 macro 13, lane 4 macro 15, lane 5 macro 16). A rising coupling to 1 shows only in the
   third March element, down (r0, w1), and a falling coupling to 0 only in the fourth, down (r1, w0);
#. no fault.

After each run FAIL0 to FAIL3 must equal the planted flags bit for bit, with STATUS bit 2 and ``mbist_fail`` set
exactly when a flag is. During each faulty run FAIL0 to FAIL3 are also read while BUSY, and must still hold the
previous run's flags.

``handshake_resets`` measures an undisturbed register read (``reg_ack`` rises 36 and falls 52 core cycles after
``reg_req``) and then asserts, at every offset from 0 to 52 core cycles after the request rises, the core reset
alone (32 core cycles), the register reset alone (four ``clk_reg`` periods, released at the next falling edge) and
both at once, against an ID read and a SCRATCH write, and the core reset alone against a CONTROL write. Each case
checks the outcome that doc/interface.rst (Resets) states:

* a core reset ends the access, a read returns the ID or 0xFFFF_FFFF, and SCRATCH and STATUS read 0 afterwards. An
  access that had no acknowledge yet must get ``reg_ack`` within four ``clk_reg`` cycles (32 core cycles) of the
  release, since the register side answers it while it still sees the core in reset;
* a register reset lowers ``reg_ack`` by the third ``clk_reg`` edge, and SCRATCH then holds the old or the new word,
  the new one if the write had completed;
* the first access after the reset (at once after a register reset, three ``clk_reg`` cycles after the lanes'
  readies rise after a core reset) completes with the right data.

Every sweep met the request waiting (37 offsets), ``reg_ack`` high (4) and ``reg_ack`` falling (12). Under the core
reset alone, reads at offsets 0 to 12 returned 0xFFFF_FFFF and from 13 on the ID, and ``reg_ack`` rose at the
latest 3 core cycles after the release.

``resets`` from the random start printed ``547 of 1043 output bits high before the first edge, 102 of 102 macros held
data at their first edge``, against 0 and 0 in every run from zeros. ``signoff run`` passes the two Verilator
options on, and the later ``+verilator+seed+404`` overrides the ``+verilator+seed+1`` that the command puts first.

Results
~~~~~~~

``signoff run signoff/chroma_stage.toml --only bench -j 2 --out build/bench`` on the final bench, after
``--only design`` had passed its 14 items:

::

  PASS  bench        16 of 16 items passed, 227 s
        note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow
  figures: bench_ctu_luma_cycles=512 bench_fetch_cycles_per_response=1 bench_fetch_latency_cycles=6
           bench_cycles=13287 bench_mbist_cycles=2708

Before the change the same command gave 16 of 16 with the runs taking 63 s in all. Wall times come from two runs side
by side on a shared machine and move by a few seconds between trials (an earlier run of the new bench took 67 s in
all, the final one 81 s, with the unchanged runs slower too), so the cycle counts are the firmer figure. What each
new run adds:

===========================================  ===============  ===================  =========================
run                                          before           after                added
===========================================  ===============  ===================  =========================
``mbist_faults`` (was ``mbist``)             12,898 cycles    23,007 cycles        10,109 cycles, 3 to 7 s
                                             4.3 s            7.7 s and 11.1 s
``handshake_resets`` (was ``reg_resets``)    30,636 cycles    58,395 cycles        27,759 cycles, 9 s
                                             6.6 s            15.2 s and 15.7 s
``resets`` from a random start               12,133 cycles    12,133 cycles        none
                                             3.5 s            2.8 s and 2.9 s
===========================================  ===============  ===================  =========================

The three runs also pass in the simulator, with ``make bench-sim`` (``BENCH_TEST=mbist_faults BENCH_SEED=2``,
``BENCH_TEST=handshake_resets BENCH_SEED=5``, and ``BENCH_TEST=resets BENCH_SEED=4 RANDOM_START=404``, whose start
state showed 494 of 1043 output bits high and 102 of 102 macros holding data). No run found an RTL fault.

Planted faults
~~~~~~~~~~~~~~

Each patch under tests/faults has a ``[[fault]]`` entry in signoff/chroma_stage.toml, checked with ``signoff run
signoff/chroma_stage.toml --only faults -j 2 --out build/faults``:

====================================  =============================================  ======================  ======
patch                                 change                                         run that must fail      caught
====================================  =============================================  ======================  ======
``mbist_fail_never_set.patch``        FAIL is never set                              ``mbist_faults``        yes
``lane_flags_not_sticky.patch``       a lane keeps only its last compare             ``mbist_faults``        yes
``edge_cr_compare_lost.patch``        the Cr edge store never sets its flag          ``mbist_faults``        yes
``flags_collected_late.patch``        flags collected one cycle late                 ``mbist_faults``        yes
``ring_status_dropped.patch``         a lane shifts in zeros, not the lane before    ``mbist_faults``        yes
``march_down_ascending.patch``        the descending elements run upwards            ``mbist_faults``        yes
``reset_answer_lost.patch``           no answer to a passed-on access in core reset  ``handshake_resets``    yes
====================================  =============================================  ======================  ======

The check passed 8 of its 9 items in 28 minutes. Each of the seven faults failed ``mbist_faults`` or
``handshake_resets`` alone, with the other 15 items passing, so no run from before catches any of them. Before the
bound on ``reg_ack`` was added, ``reset_answer_lost`` passed ``handshake_resets`` (the core side answered the access
after its reset, 34 to 36 core cycles past the release), and the bound was written for it. The ninth item,
``crossing_false_path``, did not run, because its check needs the partition's timing views, which this build folder
lacks (``error crossing_false_path: constrained does not run without the fault either``). The six MBIST faults were
also run in the simulator on patched copies with ``make bench-sim``, and each failed ``mbist_faults``. For example::

  ERROR: [edge 16007] register 0x010 reads 0x82082082, expected 0x41041041      (flags_collected_late)
  ERROR: [edge 18994] mbist_fail is 0 with 6 macros faulty                      (march_down_ascending)

With the descending elements run upwards, the stuck bits are still found and only the coupling faults are missed,
which shows that those faults need the descending elements.

Not checked
~~~~~~~~~~~

The gate-level check (``gatesim``) and the mutant and coverage checks were not run on the new bench. The fault
table finds a macro by its instance path, so in the gate-level runs of the top it still needs the partitions'
instance names ``u_lane0`` to ``u_lane5`` and the lane's RTL inside them. The partition's bench keeps its own twelve
runs, with ``test=mbist`` and ``test=reg_resets``, and runs none of the new ones.

The partition's bench (signoff/chroma_lane.toml) was not run again after its bench files gained the fault table,
which its register file model now reads. The bound of four ``clk_reg`` cycles on ``reg_ack`` after a core reset
reads the specification's "about three" with one cycle for the synchronizer's phase, and the clean design keeps
within 3 core cycles of the release.
