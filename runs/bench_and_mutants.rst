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

``mbist_faults`` starts MBIST four times, each time as the first register access after a reset, and plants the
faults before the second and the third run:

#. no fault, after the power-up resets (this run gives ``bench_mbist_cycles``);
#. after a core reset, a stuck bit in macro ``p`` of lane ``p mod 6`` for every position ``p`` from 0 to 16,
   alternately at 0 and 1, beside 85 clean macros (flags 0, 6, 12, 18, 24, 30, 36, 42, 48, 54, 60, 66, 72, 78, 84, 90
   and 96);
#. after a register reset, one coupling fault in each lane, with the aggressor word above the victim word (lane 0
   macro 2, lane 1 macro 8, lane 2 macro 10, lane 3 macro 13, lane 4 macro 15, lane 5 macro 16). A rising coupling to
   1 shows only in the third March element, down (r0, w1), and a falling coupling to 0 only in the fourth, down (r1,
   w0);
#. no fault.

Traffic on two lanes follows the last run. Up to commit feec6d8 the run began with the three clean runs of
``test=mbist`` and planted the faults in two more runs (Bench time, below).

After each run FAIL0 to FAIL3 must equal the planted flags bit for bit, with STATUS bit 2 and ``mbist_fail`` set
exactly when a flag is. During the second to fourth run FAIL0 to FAIL3 are also read while BUSY, and must still
hold the previous run's flags, which are all 0 before the second run.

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

Bench time and the partition's MBIST faults
-------------------------------------------

Uncommitted changes on feec6d8. The bench's note of 81 s came from two configurations running side by side. Alone
at four threads on a quiet machine, ``signoff run signoff/chroma_stage.toml --only design,bench -j 4`` gave the
top's runs 51 s in all and the partition's 45 s. A profile of ``handshake_resets`` shows the six lanes' logic at the
top and the testbench's own code nowhere near it, so each run's time follows its core cycles, at 0.17 to 0.30 ms a
cycle (the most in MBIST, where every macro is accessed). The after times come from the same command on the final
bench, with other work on the machine (load average 5 to 7), so the cycle counts are the firmer figure:

::

  before:  note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow     (chroma_stage)
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow     (chroma_lane)
  after:   note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow     (chroma_stage)
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow     (chroma_lane)

Time per run
~~~~~~~~~~~~

The top's runs:

==========================  =============  ============  ==========  =========
run                         cycles before  cycles after  s before    s after
==========================  =============  ============  ==========  =========
``handshake_resets``        58,395         58,395        9.9         10.5
``pictures``                32,617         32,617        7.1         7.4
``backpressure``            25,469         16,964        5.3         3.8
``mbist_traffic``           23,908         23,908        7.1         5.2
``mbist_faults``            23,007         16,265        5.5         3.7
``mixed_order``             19,496         19,496        4.0         5.8
``modes``                   14,050         6,497         2.6         1.4
``workload``                13,287         13,287        3.1         3.3
``resets`` (random start)   12,133         12,133        2.4         2.3
``blocks``                  10,472         10,472        2.1         2.3
``ring``                    6,734          6,734         1.4         1.4
``params``                  5,392          5,392         1.0         1.1
all                         244,962        222,160       51          48
==========================  =============  ============  ==========  =========

The partition's bench runs ``reg_resets`` (30,636 cycles, 5.5 s) in place of ``handshake_resets``, and now
``mbist_faults`` (16,265 cycles, 4.0 s) in place of ``mbist`` (12,898 cycles, 3.1 s). It goes from 227,030 to
214,401 cycles. Scaled by cycles from the quiet run, the top's runs would take about 46 s and the partition's about
42 s.

What was shortened
~~~~~~~~~~~~~~~~~~

``mbist_faults`` plants its faults in the MBIST runs that follow the core reset and the register reset, instead of in
two more runs after three clean ones. Each run is still the first register access after its reset and is checked as
before (CYCLES, ``mbist_done``, every register, SCRATCH across the register reset). A false flag in any clean macro
now shows as a difference from the planted flags, the held flags are still read while BUSY with 17 flags set before
the third run and 6 before the fourth, and the fourth run still shows every flag and ``mbist_fail`` falling back to 0.
The run takes four MBIST runs instead of six.

``modes`` codes its four CTUs on four lanes at once, each DM shape at its old CTU column (4x2 at column 0 on lane 0
to 32x2 at column 3 on lane 3). The CTUs to the left of a shape are large blocks over Z-order luma, which name no
position of the split CUs. The run still checks the DM at all 960 positions and at none of the 64 others.

``backpressure`` opens with a picture 14 CTUs wide instead of 30, so lane 0 ends row 0 and reaches CTU 6 of the next
picture, which releases lane 1, after 21 CTUs instead of 37. The run's counters match the old ones:

::

  before: write-back held for the ring, longest in cycles reached 1172 times
          luma held at block row 15 for the ring reached 784 times
          66 half words found the merge buffer full, 0 only through entries of the previous CTU, 7 only through ...
  after:  write-back held for the ring, longest in cycles reached 1166 times
          luma held at block row 15 for the ring reached 774 times
          66 half words found the merge buffer full, 0 only through entries of the previous CTU, 7 only through ...

Runs that were not shortened
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``handshake_resets`` is a quarter of the top's time. Each of its 371 cases asserts a reset at one core cycle of an
access and then makes the first access after it. Because ``clk_reg`` is exactly eight core cycles, each offset pairs
a state of the handshake with a phase of the reset's release against ``clk_reg``, and none repeats another. A case
lasts about 157 cycles, nearly all of it the specification's minimums: the 32-cycle core reset, the readies after
it, three ``clk_reg`` cycles, and a 52-cycle access.

``pictures`` needs lane 2 to read the above row at CTU columns 16 to 31, so the 4096-wide picture must run three full
rows of 32 CTUs, and a CTU takes at least 512 cycles of luma. The small pictures after it hold lanes 1 to 3 by
number, which ties them to the lanes that the large picture occupies.

``mbist_traffic`` is five MBIST runs of 2,708 cycles or more, which the March sets, each launched at another offset of
the traffic. ``mixed_order`` was tried with its six pictures split over lanes 0 to 2 and 3 to 5, which halves it,
but then no half word was held by a merged entry not yet written, so that run stays as it was.

The top's runs stay 6 to 8 s above the command's 40 s, and the partition's about 2 s. Most of the top's excess is
what ``handshake_resets`` added to ``reg_resets`` (27,759 cycles, about 5 s).

MBIST faults in the partition's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

designs/chroma_lane.json runs ``+test=mbist_faults +seed=2 +edge_faults`` in the place of ``test=mbist``. The
partition's configuration gives the bench's model to the register files alone, and the two SRAM kinds take the kit's
models, which do not read the fault table (``0 of 12 macros held data at their first edge`` counts only the twelve
register files). With ``+edge_faults`` the run plants its faults in the edge stores only, macros 15 and 16 of every
lane:

=============  ===========================================================  =====================================
run            faults                                                       flags
=============  ===========================================================  =====================================
second         a stuck bit in macro 15 of lanes 0, 2 and 4 and macro 16 of  15, 33, 49, 67, 83, 101
               lanes 1, 3 and 5, at 0 in lanes 0, 1, 4 and 5, at 1 in
               lanes 2 and 3
third          a coupling fault in the other edge store of each lane,       16, 32, 50, 66, 84, 100
               rising in lanes 0, 2 and 4, falling in lanes 1, 3 and 5
=============  ===========================================================  =====================================

Every lane and each of FAIL0 to FAIL3 gets flags. The run passed in the partition's bench:

::

  [6250] mbist_faults: MBIST done in 2723 cycles (CYCLES 2708), mbist_fail 1
  mbist_faults: FAIL0 to FAIL3 compared with the planted flags 0x20000800080002000200008000
  [9729] mbist_faults: MBIST done in 2731 cycles (CYCLES 2708), mbist_fail 1
  mbist_faults: FAIL0 to FAIL3 compared with the planted flags 0x10001000040004000100010000

The full plan in the partition's bench needs the bench's SRAM models under the partition's [[macro]] entries.

The partition's mutant draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/chroma_lane.toml --only mutants -j 2`` on these changes, 15 minutes, draws the same 50
mutants as clean-signoff-4:

::

  PASS  mutants      2 of 2 items passed, 894 s
  all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
  control 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

Survivor 110 is now caught by ``mbist_faults`` (``ERROR: [edge 6189] mbist_fail is 0 with 6 macros faulty``). Every
other mutant keeps its verdict, and mutant 21, which ``modes`` caught before, is still caught there. The five
survivors that remain change nothing at the ports, as reading the RTL shows (none of them was proved):

======  ===================================================  ==========================================================
number  change                                               why the ports stay the same
======  ===================================================  ==========================================================
15      ``ce_q`` stuck at 1 in ``read_q`` of above-store     The read-data register also loads in cycles without an
        macro 2                                              access. The macro's output changes only at an access, and
                                                             after a write it holds the overwritten word, but every
                                                             reader takes the register in the cycle after its own read,
                                                             when both versions hold the word that was read.
16      ``ring_row_valid`` reset to 1                        In the first cycle after the reset one ring pair register
                                                             loads the beat fields. The reset's clear loaded every pair
                                                             from the same fields, and no write-back beat can arrive
                                                             before the readies rise, so the pair keeps its value.
18      reset value of ``slot_ctu_x`` 4 instead of 0         The first beat of each slot's CTU writes the slot before
                                                             any reader uses it, since the context, the fetch gates and
                                                             the ring all wait for that CTU's header.
28      ``entry_high`` set at every claim of the mode store  Only a flushed entry reads ``entry_high``, and only a half
                                                             whose partner went ahead through a read-modify-write is
                                                             flushed. In coding order the left 8x8 block of a pair,
                                                             the low half, always arrives first, so a flushed entry
                                                             always holds a high half.
106     ``describe2_valid`` stuck at 1 in the CCLM unit      The stages after it then reload every cycle, but from
                                                             registers that change only with a new description, and
                                                             reset and MBIST open the same gates, so they hold the same
                                                             values in the same cycles.
======  ===================================================  ==========================================================

The top's mutant draw and coverage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's draw is also unchanged. ``--only mutants -j 2`` took 27 minutes and gave 27 of 30 (90%) and 19 of 20
(95%), with the survivors of clean-signoff-4 (9, 11, 15 and 101), which the record above answers. Thirteen mutants
are now caught first by ``modes`` or ``workload``, which run earlier in the check now that they are shorter, and none
changed its verdict. Both levels' ``--only coverage -j 2`` took about 3 minutes and reached the figures of
clean-signoff-4:

=============  =============================  ==============================  ======================================
level          lines                          branches                        not reached
=============  =============================  ==============================  ======================================
chroma_lane    99.902% (1,019 of 1,020)       99.497% (396 of 398)            mode_store.sv:323, ctu_control.sv:202
chroma_stage   99.915% (1,181 of 1,182)       99.370% (473 of 476)            mode_store.sv:323, reset_ctrl.sv:37
                                                                              and 38
=============  =============================  ==============================  ======================================

=============  =====================  ======================  =====================  ======================
level          all, clean-signoff-4   all, now                control, same run      control, now
=============  =====================  ======================  =====================  ======================
chroma_lane    26 of 30 (87%)         26 of 30 (87%)          18 of 20 (90%)         19 of 20 (95%)
chroma_stage   27 of 30 (90%)         27 of 30 (90%)          19 of 20 (95%)         19 of 20 (95%)
=============  =====================  ======================  =====================  ======================

The [[fault]] entries of the top still fail where they must. ``--only faults -j 4`` passed 8 of its 9 items in 14
minutes, each MBIST patch failing ``mbist_faults``, ``merge_buffer_seven`` failing ``mixed_order`` and
``reset_answer_lost`` failing ``handshake_resets``. The ninth, ``crossing_false_path``, stopped as in the earlier
record (``error crossing_false_path: constrained does not run without the fault either``), because this build
folder has no layout of the top.

Not checked
~~~~~~~~~~~

The gate-level check (``gatesim``) was not run on these changes at either level, so the partition's gate-level
runs of ``mbist_faults +edge_faults`` are untried. The five remaining survivors of the partition's draw are answered
by reading the RTL, not by a proof. The partition plants faults in its register files only, until its
configuration gives the two SRAM kinds the bench's models.

Mutant 101: the last TOP index of the CCLM unit
-----------------------------------------------

Uncommitted changes on 0d03ff7, with rtl/ and model/ as release 1.1 has them. Mutant 101 of the top's draw, which the
ECO configuration draws too, survived every run since clean-signoff-4:

::

  rtl/cclm_unit.sv:185: u_lane0.u_cclm_unit.first_top stuck at 1 as the condition of 'if (first_top) begin',
  in the logic of u_lane0.u_cclm_unit.top_last

The lane registers the request fields in every cycle, whether a request is accepted or not. With the mutant, the
CCLM unit takes the last TOP index of a block from the fields of the cycle before each TOP segment instead of from
TOP index 0. The bench sent the TOP segments of a block one after another with the same fields, so the ports never
showed the difference.

Bench cases
~~~~~~~~~~~

The Chroma staging block interface (CCLM parameters) states that a ``CORNER`` or ``LUMA`` between the segments does
not break the order, and a ``LUMA`` names its dsY blocks by its own ``x``, ``y`` and ``W``. The reference model agrees,
since a ``LUMA`` leaves its record of the block as it is, and so does the RTL. Two runs now exercise the case:

* ``test=params`` sends, in every block 8 or more wide, a ``LUMA`` of the block's left half (``log2w`` one lower,
  index 0, ``tr`` at most ``W/8``) right before the last ``TOP`` segment. The run fails unless some ``PARAMS`` after
  such a ``LUMA`` is expected valid. It reached 102 of the 201 blocks, and the others are blocks whose ``PARAMS`` the
  run sends one cycle early or with a ``LEFT`` segment missing. With the new requests left out, the run fails with
  ``directed case not reached: valid PARAMS after a LUMA of another width before the last TOP``.
* ``test=backpressure`` drove random ``op``, ``x``, ``y``, ``index`` and ``tag`` on an idle fetch port. It now also
  drives random ``log2w``, ``log2h``, ``tr`` and ``bl``, which the mutant takes from an idle cycle between two
  ``TOP`` segments of a throttled block.

The mutant was built by hand in a copy of rtl/, with the ``top_last`` assignment moved into a block of its own under
``if (1'b1)``, and both runs were run on it and on the unchanged RTL:

=====================  ==============================  ==================================
run                    unchanged RTL                   mutant 101
=====================  ==============================  ==================================
``params``             BENCH PASS                      BENCH FAIL, 102 errors
``backpressure``       BENCH PASS                      BENCH FAIL, 145 errors
=====================  ==============================  ==================================

The first failing line of ``test=params`` is a block at the left picture edge whose ``PARAMS`` lost bit 159::

  ERROR: [edge 634] lane 0 response mismatch (op 4: sets valid at left picture edge): accepted at edge 628, chroma
         CTU 0 (ctu_x 0, top 1, rlast 0, availL 0, availT 1) op 4 x 0 y 8 8x4 index 0 tr 0 bl 0 tag 8
         expected 800b5800792c0040000020000000b5800792c096
         seen     0000000000000000000000000000000000000096

The bench keeps its twelve runs. The new requests cost ``test=params`` 145 cycles, and ``test=backpressure`` none:

====================  ===============================  ===============================
run                   before                           after
====================  ===============================  ===============================
``params``            5,392 cycles, 6,020 responses    5,537 cycles, 6,221 responses
``backpressure``      16,964 cycles, 25,397 responses  16,964 cycles, 25,397 responses
====================  ===============================  ===============================

The ECO patch
~~~~~~~~~~~~~

The testbench hunks of eco/failsum.patch moved down by 20 lines. The patch still applied without fuzz, with
offsets, and was made again so that it applies exactly. Its first lines and its model and RTL parts are unchanged,
and tests/faults/failsum_first_highest.patch still applies to it (``patch -p1 --dry-run`` in a scratch copy).

Results
~~~~~~~

Each configuration ran ``--only design,bench -j 4`` on the final files. The ECO configuration ran in a scratch copy
of 0d03ff7 with the new testbench and patch, after ``make eco-source`` there:

=============================  ==================  ===================  ==========================
configuration                  design              bench                runs together
=============================  ==================  ===================  ==========================
signoff/chroma_stage.toml      14 of 14 items      16 of 16 items       47 s
signoff/chroma_stage_eco.toml  14 of 14 items      16 of 16 items       51 s
signoff/chroma_lane.toml       14 of 14 items      15 of 15 items       44 s
=============================  ==================  ===================  ==========================

The partition's bench runs the same ``params`` and ``backpressure`` and also passes. ``--only mutants -j 4`` on
signoff/chroma_stage.toml took 13 minutes and drew the same 50 mutants:

::

  PASS  mutants      2 of 2 items passed, 798 s
  90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
  101,control,caught,"test=params,seed=9","rtl/cclm_unit.sv:185: u_lane0.u_cclm_unit.first_top stuck at 1 ..."

=============  ======================  ======================  =====================  ======================
level          all, before             all, now                control, before        control, now
=============  ======================  ======================  =====================  ======================
chroma_stage   27 of 30 (90%)          27 of 30 (90%)          19 of 20 (95%)         20 of 20 (100%)
=============  ======================  ======================  =====================  ======================

Mutant 101 failed ``test=params`` at the same line as the hand mutant (edge 634). Survivors 9, 11 and 15 remain as
the earlier records describe them.

Not checked
~~~~~~~~~~~

The mutant draws of the ECO configuration and of the partition, the coverage check, the gate-level check and the
four-state simulator were not run on these changes. The ECO configuration draws the same mutants and runs the same
``test=params``, so it should also catch mutant 101, but that was not run. The runs in the working tree also had
an uncommitted change of the macro models' fault table, made beside this one, which the scratch copy lacked.

The ECO configurations' runs on commit 6bf993c (ECOs of release 1.2, in the run records) then ran what this section
left out. The top's ECO configuration caught mutant 101 in its draw, 27 of 30 and 20 of 20, with coverage at 99.9%
and 99.4% and its gate-level check passing 24 of 24. The partition's ECO configuration, whose bench and draw are the
partition's, caught 26 of 30 and 19 of 20, with coverage at 99.9% and 99.5%, and passed its gate-level check 24 of 24
and the four-state simulation. The release 1.1 configurations themselves were not run again.

Bench and mutants of release 1.3
--------------------------------

Release 1.3's patch (``eco/metal.patch``) adds PARAMS bit 158, CONTROL bit 1 and ID ``0x4353_0003`` to the RTL, the
reference models and the bench, on top of release 1.2's patch. The new cases sit in runs that exist: PARAMS one and
two cycles before the first TOP index 0 after a reset (``params``, ``resets``), bit 158 after an MBIST run
(``mbist_traffic``), after a core reset inside a block (``resets``), the clear after a faulty run with STATUS, both
pins and the six kept registers checked, bit 1 written to SCRATCH, to 0x028 and with every other CONTROL bit, a clear
while BUSY and a start with ``0x3`` (``mbist_faults``), and a clear swept against a core reset at every third offset
(``handshake_resets``, 18 cases). Each run ends with the count of passed checks per case, and a required case that
was never reached fails the run. These figures come from runs of the sign-off command on copies of the metal
configurations that named the patched copy in a scratch folder, at commit 0a63c24 with the patch of 73ee269.

====================  ===========================  ===========================
check                 ``chroma_stage_metal``       ``chroma_lane_metal``
====================  ===========================  ===========================
bench                 12 of 12 runs, 48 s          12 of 12 runs, 42 s
lines                 99.9% (1,204 of 1,205)       99.9% (1,026 of 1,027)
branches              99.4% (488 of 491)           99.5% (400 of 402)
mutants, all          27 of 30 (90%)               26 of 30 (87%)
mutants, control      20 of 20 (100%)              19 of 20 (95%)
====================  ===========================  ===========================

The survivors are release 1.2's (top 9, 11 and 15, partition 15, 16, 18, 28 and 106). The same bench run on release
1.2's RTL fails all twelve runs, the first with ``register 0x000 reads 0x43530002, expected 0x43530003`` and each of
them on bit 158.

Neither draw put a mutant on the new logic, so 14 mutants of it were written by hand, each switched on by a plusarg
in a scratch copy of the RTL (not in the repository), and run in the simulator in the runs that should catch them.
The unmutated build passed ``params`` and ``mbist_faults``. All 14 fail:

=====  ============================================  ===================  =============================================
id     mutant                                        run                  first error
=====  ============================================  ===================  =============================================
hm1    ``dm_valid`` not cleared by ``lane_rst``      resets,              PARAMS response mismatch (DM valid)
                                                     mbist_traffic
hm2    ``dm_valid`` never set                        params               PARAMS response mismatch
hm3    ``dm_valid`` set every cycle                  params               PARAMS response mismatch
hm4    bit 158 inverted in stage 4                   params               PARAMS response mismatch
hm5    response bit 158 held at 0                    params               PARAMS response mismatch
hm13   set without ``stage3_valid``                  params, resets       PARAMS response mismatch
hm6    clear never taken                             mbist_faults         ``mbist_done 1 and mbist_fail 1 after
                                                                          CONTROL bit 1``
hm7    clear always taken                            mbist_faults         STATUS reads 0, expected 2
hm8    clear keeps DONE                              mbist_faults         ``mbist_done 0 and mbist_fail 1``
hm9    clear keeps FAIL                              mbist_faults         ``mbist_done 1 and mbist_fail 0``
hm10   clear on any data bit                         mbist_faults         STATUS reads 0, expected 6
hm11   clear at any address                          mbist_faults         STATUS reads 0, expected 6
hm12   ID left at ``0x4353_0002``                    workload             ``register 0x000 reads 0x43530002``
=====  ============================================  ===================  =============================================

hm10 and hm11 are caught only by the check that bit 1 written elsewhere clears nothing, which was added after the
top's draw. While the runs grew, ``mbist_faults`` hit the bench's 20,000-cycle watchdog for a missing transfer once:
``clk_core`` rounds to 842 ps at the simulator's 1 ps step, so its phase against ``clk_reg`` drifts, and the old run
passed only because that phase fell the right way. The watchdog's count now restarts when traffic starts.
