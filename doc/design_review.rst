Design review
=============

The plan and the statement of work were reviewed by readers who had no part in the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case. The table keeps each finding, the fix
that the plan took, and the testbench run or layout run that covers it. Runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A TOP or LEFT segment needs the Cb and the Cr word of one group. With one register file for both, a segment takes two reads and one response per cycle fails.
     - high
     - one edge-store macro per component, each with 16 row words and 16 column words
     - ``test=workload``: fetch_cycles_per_response
   * - R2
     - Chroma 8x2, 16x2 and 32x2 blocks start at y = 2 mod 4. A tag per 4-row word marks rows 22-23 available after block (16,18) wrote rows 18-21, and an 8x2 right-column write destroys rows 2-3 of the previous CTU's column.
     - high
     - availability from the request; a half-group select in the write-back header drives the register file mask
     - ``test=blocks``: ternary split and height-2 blocks against the model
   * - R3
     - The 256x64 mode macro has no write mask. An 8x16 luma CU sends (0,0), (0,8), (8,0), (8,8), and the partner's write clears the first block's modes.
     - high
     - merge buffer of eight half words keyed by address; read-modify-write in free cycles when full, and for entries left at the CTU end
     - ``test=modes``, ``test=blocks``: splits 8x16 to 8x64, DM of every 4x4
   * - R4
     - The luma side may finish CTU n+1 before chroma row 63 of CTU n; one holding register overwrites or stalls.
     - medium
     - two dsYr rows by CTU parity in ``link_tx``, one chroma row, write-back held while it waits
     - ``test=workload``: luma a CTU ahead, ring checked in the next lane
   * - R5
     - The suggested stage list gave nine registers, not the stated eight.
     - medium
     - L = 6 with the register list of the plan
     - every run: latency of every response (fetch_latency_cycles)
   * - R6
     - At SS PARAMS needs about 1.35 ns for the multiplies and 0.85 ns for the sort, beyond the fetch pipe.
     - high
     - picks as segments pass; side pipeline started by the last LEFT; PARAMS at least 8 cycles later from a held register
     - ``test=params``: PARAMS at the minimum gap and one cycle early; placed timing of ``cclm_unit``
   * - R7
     - The storage of the units is 84% of the plan's cell area, so the outline starts near 58%, not 54%.
     - medium
     - area from flops and logic cells; outline from the first synthesis at 54%
     - first synthesis cell count; outline at RTL freeze
   * - R8
     - A top tree that lets the partitions' port flops arrive far from the top's registers fails the port paths; the plan left out the 25 ps uncertainty.
     - high
     - the top's tree delivers each partition clock pin early by its insertion delay; fetch port flops at the east edge; partition budgets are the top's less its buffer and wire
     - flat timing across both levels; the clocks check at the top
   * - R9
     - MBIST started while a lane answers fetches returns BIST data to fetches and drops accepted writes.
     - high
     - MBIST lowers every ready, waits for accepted fetches, and clears the lanes after the run
     - ``test=mbist_traffic``: MBIST at offsets of a fetch burst and a luma block, traffic after
   * - R10
     - A core reset during a register read returns reset data with reg_ack, or repeats the access after the reset.
     - high
     - core-in-reset flag synchronized into clk_reg; open access ended with 0xFFFF_FFFF; core acts only on a request that rises after its reset
     - ``test=handshake_resets``: core reset, register reset and both at every core cycle of a read and a write; ``test=reg_resets`` in the partition's bench
   * - R11
     - Synchronous resets do not reach flops behind a closed clock gate, and MBIST commands do not pass gated macro input flops.
     - high
     - every gate's enable includes its reset and MBIST active; test enable from ``scan_en``
     - four-state simulation from closed gates; ``test=resets``, from a random start at the top; ``test=mbist``
   * - R12
     - The MBIST controller leaves reset before the lanes, so the first March writes reach a lane still in reset.
     - high
     - the top's core logic leaves reset with the last lane
     - ``test=mbist``: MBIST as the first access after each reset, also the first part of ``test=mbist_faults``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Lane 1 starts CTU c of its row right after lane 0's last write-back of CTU c and reads the above store before the ring has delivered the row, so the fetch returns the samples of an older row.
     - high
     - fetch readiness waits until the above row is written up to the CTU's above-right words
     - ``test=ring``: fetch right after the lane above ends the CTU
   * - S2
     - Block B's LEFT segments are fetched between the beats of A's right-column write-back; availability taken from tags at B's first request marks rows 4-7 unavailable.
     - high
     - availability comes from the request (``tr``, ``bl``) and the picture edges, not from write-back tags
     - ``test=blocks``: LEFT segments interleaved with the left neighbour's write-back
   * - S3
     - At a picture start lane 0 codes the next picture's first row at once and its ring words overwrite the above row that lane 1 still reads.
     - high
     - ring words of the next row wait until the chroma side can no longer read the positions they replace; write-back and luma hold while an unsent row would be reused
     - ``test=pictures``: short last row and next picture start with a lagging lane
   * - S4
     - MBIST started while merge entries wait for their partner and ring words wait to be sent never starts, since those buffers cannot empty with the readies low.
     - high
     - MBIST waits only for accepted fetches, then drops buffered writes, merge entries and ring words
     - ``test=mbist_traffic``: start with open merge entries and ring words

Findings of the specification work
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Column 63 of CTU c-1 is needed at x = 0 of CTU c while the luma side rewrites its bank with CTU c+1; two slots collide when luma is one CTU ahead in steady state.
     - medium
     - three column slots by CTU (mod 3): luma CTU k writes slot k % 3, chroma CTU c reads slot (c-1) % 3
     - ``test=workload``: LEFT at x = 0 with the luma side a CTU ahead
   * - P2
     - A fetch in the same cycle as the CTU's last write-back could use either CTU's bank and header.
     - low
     - the request flop captures the CTU context at acceptance, so such a fetch belongs to the old CTU and the next one to the new CTU
     - ``test=blocks``: fetch at the edge of the last beat and the next edge
   * - P3
     - The lane's readies were flops loaded from the lane reset itself, so in the reset's first cycle a port could still take a transfer that the reset then dropped.
     - medium
     - the readies fall a cycle ahead, from the first stage of the lane's reset pipeline
     - ``test=resets``: accesses offered across each reset
   * - P4
     - With luma in a mixed order over pictures three CTUs wide, ``luma_ready`` fell for one cycle at block (14, 2) of a
       CTU with seven open half words, while entries of the previous CTU still waited for their flush. The bench counted
       only the CTU's own open halves.
     - low
     - the specification counts the previous CTU's entries until their flush. The reference model now follows the eight
       entries one by one, and two more causes of the same stall came out: a merged entry is held until its word is
       written, which a fetch's mode read can put off, and a half word merged by read-modify-write leaves its partner an
       entry until the flush. The bench also accepts a ring stall that shows one beat late, when a blocked beat 1 of
       block row 15 has the next block's beat 0 behind it in the intake.
     - ``test=mixed_order``: four luma orders in turn over pictures three CTUs wide, luma throttled, half words held by
       entries of the previous CTU and by merged entries not yet written

Review of the release 1.2 ECOs
------------------------------

The plan of the change of function and the spare cells (plan, section ECOs of release 1.2) was reviewed in the same
way for faults at limits, errors and mode changes. Its four faults were fixed before any ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ECO configuration reuses the level's design file, so ``rtl`` and the bench judge the ECO'd netlist against
       release 1.1's RTL. ID and FAILSUM then differ.
     - high
     - the top's ECO configuration has a design file of its own (``designs/chroma_stage_eco.json``) that names the
       patched copy of the RTL, the model and the bench, which ``make eco-source`` writes before the command runs
     - ``rtl`` and ``bench`` pass on the ECO configuration, in the release run clean-signoff-5 too; the patched
       bench, run once on the unpatched RTL, fails (ECO bench record)
   * - E2
     - Sweeping the gates that the change leaves dead removes start cells, so [frozen] placement fails.
     - medium
     - the 17 start gates left without a load stay in place and are listed in the ECO's report; nothing is removed
     - [frozen] placement passes with 0 changes, and ``cells_removed`` is 0 (ECO run record), in the release run
       clean-signoff-5 as well, with each ``except`` entry's reason in the ECO configurations
   * - E3
     - New functional or spare flops outside the chains break full scan, or the scan-shift check's rule that every
       scan flop is on one chain.
     - high
     - the 14 FAILSUM flops are scan flops stitched into a top chain in placement order; the spare flops are plain
       flops with clock and data tied, which are not scan flops
     - the scan-shift checks of both levels pass on the ECO'd netlists, with the top chains at 10,234 to 10,249 flops
       (stage-eco-1 and the release run clean-signoff-5)
   * - E4
     - About 84 spares at the top cannot come within 20 um of cells in strips 760 um long.
     - medium
     - the top's count follows from a grid per strip: full clusters at 32 um along the north strip, small clusters at
       38 um along the channels, the south strip and the side strips, 416 spares in all
     - the spare map gives the largest distance from a cell to a cluster for each level and strip, at most 18.9 um

Review of the release 1.3 metal ECO
-----------------------------------

The plan of the metal-only change (plan, section Metal ECO of release 1.3) was reviewed in the same way for faults at
limits, errors and mode changes. Its three faults were fixed before the ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The chain walk of the scan scripts follows only scan flops' SI pins, buffers, inverters, lockup latches and
       the scan-out gates. With a spare flop behind a multiplexer of gates, it reports the chain cut in all six lanes,
       and the top's shift simulation and the test map fail.
     - high
     - the walk also follows the scan leg that the plan's ``scan`` line lists, through the spare flop, works out its
       polarity from the gates with ``scan_en`` at 1, and counts the flop on its chain
     - a planted fault that moves the leg's first gate input to a tie net fails both scan-shift targets and the test
       map; the scan-shift checks of both levels pass on the metal layouts
   * - M2
     - Release 1.2's partition configuration names the unpatched synthesis, and the top's names release 1.2's.
       ``gatesim`` and ``equiv`` then judge the metal layout against a netlist without the flag, or with ID
       ``0x4353_0002``. A spare's instance name pairs with no register of the RTL.
     - high
     - each level has a metal configuration and design file of its own, whose ``files.synth`` is the synthesis of
       that level's doubly patched copy; the used spare flop keeps its name, because the command counted a rename
       as a cell removed and one added, and the register is listed under [[retimed]] with the project's own proof
     - ``equiv``, ``rtl`` and ``gatesim`` pass on both metal configurations, and ``make lane-metal-equivalence``
       proves the metal partition equal to its RTL
   * - M3
     - Rerouting each touched net whole moves neighbours and clock trunks. Release 1.2's spare ECO rerouted 26 nets
       beside its tie nets and moved the worst flat output path by 8 ps. No cell may be added or resized to win back a
       loss on a port path.
     - high
     - only the new connections are routed, with every other net held as special wiring in a scratch session; a net
       that only gains a pin keeps its wiring and gets a branch, and the clock leaf keeps its wire
     - the [frozen] figures (base layers, placement and V4 to M9 unchanged, nets_rerouted within its bound), and flat
       timing with and without the common-path credit on outputs
