Design review
=============

The plan and the statement of work were reviewed by readers who had no part in the plan. They worked concrete cases
through it and reported only faults that they could show with a failing case. The table keeps each finding, the fix
that the plan took, and the testbench run or layout run that covers it. Runs are named by their plusargs.

First review
------------

=====  =======================================================  ========  ==============================================  ===============================
id     failing case                                             severity  fix                                             covered by
=====  =======================================================  ========  ==============================================  ===============================
R1     A TOP or LEFT segment needs the Cb and the Cr word of     high      one edge-store macro per component, each with   ``test=workload``:
       one group. With one register file for both, a segment              16 row words and 16 column words                fetch_cycles_per_response
       takes two reads and one response per cycle fails.
R2     Chroma 8x2, 16x2 and 32x2 blocks start at y = 2 mod 4.    high      availability from the request; a half-group     ``test=blocks``: ternary split
       A tag per 4-row word marks rows 22-23 available after              select in the write-back header drives the      and height-2 blocks against the
       block (16,18) wrote rows 18-21, and an 8x2 right-column            register file mask                              model
       write destroys rows 2-3 of the previous CTU's column.
R3     The 256x64 mode macro has no write mask. An 8x16 luma CU  high      merge buffer of eight half words keyed by       ``test=blocks``: vertical
       sends (0,0), (0,8), (8,0), (8,8), and the partner's write          address; read-modify-write in free cycles when  splits 8x16 to 8x64, DM of
       clears the first block's modes.                                    full, and for entries left at the CTU end       every 4x4
R4     The luma side may finish CTU n+1 before chroma row 63 of  medium    two dsYr rows by CTU parity in ``link_tx``,     ``test=workload``: luma a
       CTU n; one holding register overwrites or stalls.                  one chroma row, write-back held while it waits  CTU ahead, ring checked in
                                                                                                                          the next lane
R5     The suggested stage list gave nine registers, not the     medium    L = 6 with the register list of the plan        every run: latency of every
       stated eight.                                                                                                      response (fetch_latency_cycles)
R6     At SS PARAMS needs about 1.35 ns for the multiplies and   high      picks as segments pass; side pipeline started   ``test=params``: PARAMS at the
       0.85 ns for the sort, beyond the fetch pipe.                       by the last LEFT; PARAMS at least 8 cycles      minimum gap and one cycle early;
                                                                          later from a held register                      placed timing of ``cclm_unit``
R7     The storage of the units is 84% of the plan's cell area,  medium    area from flops and logic cells; outline from   first synthesis cell count;
       so the outline starts near 58%, not 54%.                           the first synthesis at 54%                      outline at RTL freeze
R8     A top tree that lets the partitions' port flops arrive    high      the top's tree delivers each partition clock    flat timing across both
       far from the top's registers fails the port paths; the             pin early by its insertion delay; fetch port    levels; the clocks check at the
       plan left out the 25 ps uncertainty.                               flops at the east edge; partition budgets are   top
                                                                          the top's less its buffer and wire
R9     MBIST started while a lane answers fetches returns BIST   high      MBIST lowers every ready, waits for accepted    ``test=mbist``: MBIST at cycle
       data to fetches and drops accepted writes.                         fetches, and clears the lanes after the run     offsets of a fetch burst and a
                                                                                                                          luma block, traffic after
R10    A core reset during a register read returns reset data    high      core-in-reset flag synchronized into clk_reg;   ``test=resets``: core reset at
       with reg_ack, or repeats the access after the reset.               open access ended with 0xFFFF_FFFF; core acts   each cycle of a read and write
                                                                          only on a request that rises after its reset
R11    Synchronous resets do not reach flops behind a closed     high      every gate's enable includes its reset and      four-state simulation from
       clock gate, and MBIST commands do not pass gated macro             MBIST active; test enable from ``scan_en``      closed gates; ``test=resets``;
       input flops.                                                                                                       ``test=mbist``
R12    The MBIST controller leaves reset before the lanes, so    high      the top's core logic leaves reset with the      ``test=mbist``: MBIST as the
       the first March writes reach a lane still in reset.                last lane                                       first access after each reset
=====  =======================================================  ========  ==============================================  ===============================

Second review
-------------

=====  =======================================================  ========  ==============================================  ===============================
id     failing case                                             severity  fix                                             covered by
=====  =======================================================  ========  ==============================================  ===============================
S1     Lane 1 starts CTU c of its row right after lane 0's last  high      fetch readiness waits until the above row is    ``test=ring``: fetch right
       write-back of CTU c and reads the above store before the           written up to the CTU's above-right words       after the lane above ends
       ring has delivered the row, so the fetch returns the                                                               the CTU
       samples of an older row.
S2     Block B's LEFT segments are fetched between the beats of  high      availability comes from the request (``tr``,    ``test=blocks``: LEFT segments
       A's right-column write-back; availability taken from               ``bl``) and the picture edges, not from         interleaved with the left
       tags at B's first request marks rows 4-7 unavailable.              write-back tags                                 neighbour's write-back
S3     At a picture start lane 0 codes the next picture's first  high      ring words of the next row wait until the       ``test=pictures``: short last
       row at once and its ring words overwrite the above row             chroma side can no longer read the positions    row and next picture start
       that lane 1 still reads.                                           they replace; write-back and luma hold while    with a lagging lane
                                                                          an unsent row would be reused
S4     MBIST started while merge entries wait for their partner  high      MBIST waits only for accepted fetches, then     ``test=mbist``: start with an
       and ring words wait to be sent never starts, since those           drops buffered writes, merge entries and ring   open merge entry and unsent
       buffers cannot empty with the readies low.                         words                                           ring words
=====  =======================================================  ========  ==============================================  ===============================

Findings of the specification work
----------------------------------

=====  =======================================================  ========  ==============================================  ===============================
id     failing case                                             severity  fix                                             covered by
=====  =======================================================  ========  ==============================================  ===============================
P1     Column 63 of CTU c-1 is needed at x = 0 of CTU c while    medium    three column slots by CTU (mod 3): luma CTU     ``test=workload``: LEFT at
       the luma side rewrites its bank with CTU c+1; two slots            k writes slot k % 3, chroma CTU c reads slot    x = 0 with the luma side a CTU
       collide when luma is one CTU ahead in steady state.                (c-1) % 3                                       ahead
P2     A fetch in the same cycle as the CTU's last write-back    low       the request flop captures the CTU context at    ``test=blocks``: fetch at the
       could use either CTU's bank and header.                            acceptance, so such a fetch belongs to the old  edge of the last beat and the
                                                                          CTU and the next one to the new CTU             next edge
=====  =======================================================  ========  ==============================================  ===============================
