Chroma staging block plan
=========================

The chroma staging block sits between the luma reconstruction cluster and the chroma intra engine of a six-lane
wavefront VVC encoder (4K120, Main 10, 4:2:0, 128x128 CTUs, dual-tree intra). Each lane's chroma tree codes CTU ``n``
while its luma tree codes CTU ``n+1``. For every lane the block keeps what the chroma engine needs about luma and about
reconstructed chroma, and it answers the engine's fetches at one response per cycle with a fixed latency. It is built in
ASAP7 at 1.188 GHz (841.75 ps) as six copies of one hardened partition, ``chroma_lane``, under a shared top,
``chroma_stage``.

The ports, registers and the behaviour seen at them are specified in the interface document (Chroma staging block
interface). This plan gives the structure, the derived sizes and margins, the floorplan and the clocking.

Levels
------

=========  =================  ===================================================  ===========  ==========
level      module             contents                                             cells        estimate
=========  =================  ===================================================  ===========  ==========
partition  ``chroma_lane``    one lane, 17 SRAM macros                             38,620       24,000
top        ``chroma_stage``   six lanes, register target, MBIST controller,        1,288        10,000
                              resets, ring
=========  =================  ===================================================  ===========  ==========

Cells are those of the synthesis at RTL freeze, with 13,597 registers in the lane and 328 in the top's own logic,
which leaves out the six lanes. The estimates are those of the statement of work. The lane
exceeds its estimate mainly through storage that the estimate did not count (the corner store, the dsY column slots
and the ring's rows, see Floorplan).

Partition units
---------------

====================  =====================================================  ====================================
unit                  job                                                    storage
====================  =====================================================  ====================================
``luma_ingest``       skid buffer, two beats per 8x8 block, header decode    flops
``luma_downsample``   six-tap filter at ``DS_WIDTH`` samples per cycle,      flops (left luma column per block
                      three-tap filter of luma row 127 for the ring          row)
``dsy_store``         two CTU banks of dsY, one 4x4 block per word           10 x ``fakeram7_256x32``
``mode_store``        luma modes of two CTUs for the DM, merge buffer        1 x ``fakeram_256x64``
``above_store``       the above CTU row across the picture                   4 x ``fakeram_256x64``
``edge_store``        row and column buffer of the current chroma CTU,       2 x ``fakeregfile_32x46``
                      corner store
``wb_port``           write-back intake, bottom row to the ring              flops
``link_tx``           this lane's bottom row to the next lane                flops (two dsYr rows, one chroma row)
``link_rx``           the lane above's bottom row into ``above_store``       flops (word FIFO)
``ctu_control``       CTU counters, bank hand-over, CTU headers, column 63   flops (three dsY columns)
                      of earlier CTUs, fetch readiness
``fetch_pipe``        request decode, reads, alignment, substitution,        flops
                      response
``cclm_unit``         neighbour picks, grouping, division, alpha and beta    flops
``lane_bist``         March C- collar of the 17 macros, fail flags           flops
====================  =====================================================  ====================================

The macros sit behind wrappers (``sram_256x32``, ``sram_256x64``, ``rf_32x46``), as do clock gates (``clock_gate``) and
synchronizers (``sync_2ff``). A wrapper registers every macro input in flops and applies the MBIST select ahead of those
flops, and it registers the read data. So no MBIST logic lies on the macro read cycle, and the MBIST compare reads the
registered copy.

Stores
~~~~~~

================  ========  ============  ========================================================================
store             macros    word          address
================  ========  ============  ========================================================================
dsY               10        160 bits      bank = CTU parity; ``16*by + bx`` of the 4x4 dsY block; macro ``j`` holds
                                          bits ``32j+31 : 32j``
modes             1         64 bits       ``{CTU parity, by, bx[3:1]}`` of the 8x8 luma block; eight 8-bit modes
above row         4         60 of 64      word index ``i`` (``32*ctu_x + w``) in macro ``i % 4`` at ``i / 4``
edge (Cb, Cr)     2         40 of 46      words 0-15 bottom rows by column group, 16-31 right columns by row group
================  ========  ============  ========================================================================

The single-port above-row and mode macros are also written while fetches read them. Their writes wait in a small buffer
and take cycles that no read uses, so a fetch never waits for a write. The edge store has one read and one masked write
port, so a write-back never meets a fetch on a port.

Fetch pipeline
--------------

A request accepted at edge 0 is answered from the response flop loaded at edge 6, so ``L = 6``:

=====  ===============================================================================
edge   register loaded
=====  ===============================================================================
0      request flop, directly behind the port, with the chroma CTU context
1      macro input flops (in the wrappers), addresses decoded in cycle 1
2      the macros' own input registers
3      read-data flops
4      aligned words and selected samples
5      substituted samples
6      response flop (response select)
=====  ===============================================================================

A write-back beat accepted at edge ``t`` is in the wb port flop at ``t``, in the macro input flops at ``t+1`` and is
written at ``t+2``. A fetch accepted at ``t+1`` reads at ``t+3`` and sees it. A fetch accepted at ``t`` reads at ``t+2``
and gets the old word, so the outcome of the same-cycle case is defined without a bypass.

CCLM side pipeline
~~~~~~~~~~~~~~~~~~

The pick positions of a block are fixed at its ``TOP`` index 0, from ``W``, ``H``, ``tr``, ``bl`` and the picture edges.
The picks are captured from the aligned data (edge 4) as the segments pass. The last ``LEFT`` segment starts the side
pipeline, which groups the four picks, averages them, looks up the division table and forms ``a``, ``k`` and ``b`` for
the three modes and both components. Its result is held until the next block's result replaces it. ``PARAMS`` must be
accepted at least 8 cycles after the last ``LEFT``, so the side pipeline has 9 cycles between the aligned data of the last
segment (edge 4) and the response select of ``PARAMS`` (edge 13). At SS the two multiplies take about two cycles each and
the grouping and averages about one each, so the gap leaves two cycles of margin.

Corner store
~~~~~~~~~~~~

The corner of a block is the sample diagonally above-left. Before the block is coded, the block to its left has
overwritten that column in the row buffer and the block above has overwritten that row in the column buffer. The coded
area of a CTU is closed towards the top and the left in every quadtree and multi-type tree order, so at any time each
4-sample column group has at most one corner that is still needed (one per step of the coded area's edge). The corner
store keeps one value per group and per component, and copies of the row-buffer sample 3 of every group and of every odd
row of the column buffer, from which it takes the corner at the write-back that destroys it. The rules are in the
interface document (Corner store).

Bank hand-over
--------------

The luma side writes the dsY bank and mode half of CTU ``k`` while the chroma side reads those of CTU ``k-1``. The luma
side may start CTU ``k+2`` only after the chroma side has ended CTU ``k``, which it signals with the last write-back beat
of the CTU. Column 63 of the previous CTU's dsY is needed at ``x = 0`` while its bank is rewritten, so ``ctu_control``
keeps column 63 of the last three CTUs in flops (written by luma CTU ``k`` in slot ``k % 3``, read by chroma CTU ``c``
from slot ``(c-1) % 3``).

Lane ring
---------

The ring runs from lane 0 to lane 5 and back to lane 0. Each lane sends the bottom row of its full-height CTUs, 32 words
of two Cb, two Cr and two three-tap dsY samples each, after the chroma side has ended the CTU. ``link_tx`` keeps the dsYr
row of two CTUs (the luma side runs up to two CTUs ahead) and the chroma bottom row of one, and holds write-back while a
chroma row waits to be sent. ``link_rx`` writes the words into the above store. Two-bit row counters on both sides of
the above store keep fetches behind the arrival of the row that they use, and keep words of the next row from
overwriting positions that the chroma side can still read. This covers the first CTU row of a picture, whose lane does
not wait for any row above and so can run ahead of the lane that still codes the old picture's last row.

The ring is folded onto the column of partitions so that no hop crosses more than one partition. From north to south
the slots hold lanes 0, 5, 1, 4, 2 and 3, and lanes 5, 4 and 3 are mirrored about the x axis, so their ``link_in`` faces
south. The MBIST ring follows the same path from the controller in the north strip and back to it.

MBIST
-----

The controller runs March C- (10 operations per address) on all 102 macros at once. It broadcasts one access per cycle
around the ring, every lane applies it to its 17 macros and compares locally, and at the end the 102 sticky flags are
shifted back around the ring into the FAIL registers. A run takes ``10 x 256 = 2,560`` access cycles plus the drain, the
ring delay of six lanes, the compare pipeline and 102 shift cycles, about 2,700 core cycles against the limit of 25,000.
Before the run the controller lowers every ready, waits only for accepted fetches to be answered, and then drops buffered
writes, merge entries and ring words. Waiting for the write buffers could deadlock, because a merge entry waits for a
luma block that can no longer enter and ring words wait for a ring that is held. After the run the lanes' functional
state is cleared, since the memory contents are lost.

Clocks and resets
-----------------

========  =========  ===========================================================================
clock     period     reaches
========  =========  ===========================================================================
clk_core  841.75 ps  every lane and the top's core logic; enters at the middle of the east edge
clk_reg   6.734 ns   the register side of the handshake in the north strip only
========  =========  ===========================================================================

In ``shift`` both clock ports are driven at 100 MHz and no other clock exists. ``clk_reg`` and ``clk_core`` are
asynchronous. The register request and acknowledge cross through two-flop synchronizers both ways, and the held data is
stable by the four-phase protocol.

Each domain has one reset synchronizer. The core reset then passes four pipeline registers at the top and two in each
lane, so the lanes leave reset six cycles after the synchronizer releases, and the top's own core logic leaves reset no
earlier than the last lane. With ``scan_mode`` high the synchronized resets are replaced by the reset ports.

Every clock gate's enable includes its reset and MBIST active, so synchronous resets and MBIST reach flops behind gates.

Reset lengths
~~~~~~~~~~~~~

The core reset must last long enough for the synchronizer (2 cycles), the pipeline to the lanes (6 cycles) and one cycle
of reset at every flop behind an opened clock gate (1 cycle of gate latency), which is 9 cycles. It also clears the core
side of the register handshake, which the register side must see through its own synchronizer: a flag that is high while
the core is in reset needs at least 3 ``clk_reg`` cycles (20.2 ns, 24 core cycles) to be sampled for certain. The
specified minimum of 32 core cycles (26.9 ns) covers both. The register reset clears only ``clk_reg`` flops: two cycles
for its synchronizer and one at the flops, within the specified 4 ``clk_reg`` cycles.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. The uncertainty (25 ps setup, 8 ps hold) comes off every
path.

=================  =============  ====================  ==================================================
interface          top budget     left at the top       partition budget
=================  =============  ====================  ==================================================
luma               50% in, out    396 ps                the top's plus 30 ps for the top's buffer and wire
write-back         40% in, out    480 ps                the same, plus 30 ps
fetch              65% in, out    270 ps                the same, plus 35 ps, so 235 ps inside the lane
register           45% of 6.734   3.68 ns               top only
lane ring, MBIST   own            60% in, 60% out       each lane keeps 40% a side, the hop the rest
=================  =============  ====================  ==================================================

The fetch paths are the tight ones. The request is captured in the first flop behind the port and ``fetch_req_ready``
and the response come straight from flops, so each side has 235 ps inside the partition for the pin, its buffer and
the wire to the flop. The fetch port flops therefore sit at the partition's east edge.

At the top the partitions' timing arcs carry their own clock insertion delay. The top's tree delivers each partition's
clock pin early by that delay, so that the partitions' port flops arrive within 30 ps of the top's own registers.

Clock trees
-----------

The partition's tree is built of ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` with a skew limit of 25 ps, and its wires are
estimated on M5, where it is routed. The SRAM clock pins are taken off the clock net before the tree is built, because
the tree builder would otherwise give them a macro tree of their own. After the tree each SRAM clock pin gets a
``BUFx8`` of its own beside the pin, fed from the same net as the nearest ungated leaf buffer, so that the macro is
clocked at the level of the registers that feed it. A macro clock pin loads 25 fF, which a leaf cannot take on top of
its registers: hung on the leaves directly, the macros' leaves reached 466 ps of slew. Routed and extracted (run
lane-route-3), the flops are clocked between 235 and 259 ps after the clock pin at SS, 249 ps on average, and the
slow view gives an insertion delay of 262 ps.
Every SRAM input needs 50 ps of hold at each corner, which takes about 11,600 hold buffers in the partition.

The top's tree reads each partition's insertion delay from the ``max_clock_tree_path`` of its slow timing view. After
the tree is built, the flow compares the mean arrival at the partitions' inner registers (pin arrival plus insertion)
with the mean at the top's own ``clk_core`` registers. While the partitions are later by more than 10 ps, each leaf of
the top's registers gets one more buffer stage. The tree's cells are then kept as built and where they stand through
timing repair, which otherwise sized and moved them and made the partitions' clock pins up to 75 ps later.

Floorplan
---------

The first estimate counted about 7,800 flops and 16,000 other cells per lane. The first synthesis of the full design
(run lane-synth, commit d4970ac) replaced it, and the synthesis at commit 124b61c, with every store that the interface
needs, gives:

=====================  ================  ==============================================
level                  cells             notes
=====================  ================  ==============================================
``chroma_lane``        38,604            13,597 flops; 6,385 um2 of cells, 7,226 of macros
``chroma_stage`` own   about 1,270       328 flops (register target, MBIST, resets)
=====================  ================  ==============================================

The lane is larger than the statement's estimate of 24,000 cells, mainly because of the corner store (about 1,800
flops), the three dsY column slots (1,920), the ring's rows (2,560) and the CCLM side pipeline. ``DS_WIDTH`` is kept at 8,
because 4 misses the ingest limit (a CTU's luma takes 1,023 cycles against 599) and barely moves the size: the frozen
RTL with ``DS_WIDTH`` 4 synthesizes to 38,432 cells against 38,620 (run lane-synth-ds4).

The outline follows from 54% starting utilization with flops counted at scan size: 27,379 um2, a core of
235.0 x 116.6 um and a die of 237.2 x 118.8 um.

RTL freeze
~~~~~~~~~~

The RTL is frozen as it stands since commit 0011e69, as the README declares. Its synthesis gives 38,620 cells for ``chroma_lane``
(13,597 registers, 13,617 um2 with the macros; the sign-off command counts 38,436) and 1,288 cells for the top's own
logic (328 registers). The outline stands as derived above: a partition core of 235.0 x 116.6 um in a die of
237.2 x 118.8 um, and a top die of 249.3 x 779.8 um. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

Inside a partition the macros stand in one band along the north edge, with their pin edges (M4, at the macro's left
edge, or right edge when mirrored) facing each other in pairs across narrow channels. The two dsY banks and the mode
store take the west half near the downsampler, the above store and the edge store the east half near the fetch pipeline.
Logic fills the south band, the downsampler to the west, the fetch pipeline and CCLM to the east.

=============================  =====================================
partition edge                 pins
=============================  =====================================
west                           luma ingest
east                           write-back, fetch, ``clk_core``
north                          ``link_in``, ``mbist_in``, ``scan_in``
south                          ``link_out``, ``mbist_out``, ``scan_out``
=============================  =====================================

The top stacks the six partition slots in one column with 8 um channels (at most 12), a north strip of about 20 um for
the register target, MBIST controller and reset synchronizers, and strips of about 6 um on the west and east edges for
port buffers. With the lane's outline the die is 249.3 x 779.8 um, 3.13:1. Luma ports are on the west edge, write-back
and fetch on the east, and the register port, scan and MBIST status on the north.

Layers: partitions route M1-M6 with supply pins on M6. The top routes signals up to M7 (vertical, over the partitions)
and supplies on M8 and M9, joined to the partitions' M6 straps.

Power and IR drop
~~~~~~~~~~~~~~~~~

The static IR-drop limit of 3% per rail is shared out as 1.0% inside a partition and 2.0% at the top, because the drops
of the two levels add. For analysis each macro is taken at full load as 3 mW (256x64), 2 mW (256x32) and 0.8 mW
(32x46), which gives ``5 x 3 + 10 x 2 + 2 x 0.8 = 36.6`` mW of macro power per lane and 220 mW for the block. These
macro figures are estimates. The sign-off command adds them to what the macros' Liberty gives, so a register file
draws about 6.5 mW in the partition's sign-off power, and a lane about 116 mW in all.

The partition feeds its cells and macros from M6 straps at 5.4 um, with M5 straps at 2.7 um over the SRAMs and at
0.81 um over the two register files, whose supply would otherwise pass through two straps each. The top's grid has M7
straps at 5.4 um, which join the partitions' M6 straps wherever they cross, M8 straps of 1.2 um at 5.4 um and M9
straps of 1.6 um at 19.8 um, and the top is fed over its M9 straps. A VDD and a VSS strap of M7 and of M9 are centred
on the partitions' middle line, because the sign-off command draws each partition pin's share of the current at the
point of the pin under the partition's middle. The project's own solver (``make stage-ir-spread``), which spreads each
partition's current over its M6 pins as the partition's own sign-off run feeds them, gives the top's share for
``make check-ir-sum``, which adds it to the partition's drop.

Scan and test
-------------

Full scan with synchronous resets throughout, since the ASAP7 scan flop has no asynchronous reset. Clock gates are ICG
cells whose test enable is ``scan_en``. Each partition has eight chains, balanced within 10%, stitched by location after
the first placement. The top joins them: top chain ``k`` runs from ``scan_in[k]`` through chain ``k`` of lanes 0 to 5 in lane
order (``u_lane0`` first, not the slot order), as the RTL joins them, and then the top's own segment to ``scan_out[k]``, which is held low outside test mode
like the lanes' scan outputs. A lockup latch stands where a chain changes clock tree. The top's own segments run from
the south end of the stack up to the north strip, so that each clock tree's segment ends beside the next one's flops
and its lockup latch sits beside the flop that feeds it.
``scan_mode`` holds the synchronizers and reset paths in a testable state.

Each partition's ``scan_out`` is held low outside test mode by an AND with ``scan_mode`` behind the chain's last
lockup latch, with a buffer at the port. The RTL ties these outputs low, the chain's last stage has no reset, and in
the functional modes the output then carries neither an unknown nor a path to time.

ECOs of release 1.2
-------------------

Release 1.2 changes the top's function and adds spare cells to both levels, each as an ECO on the routed databases
of release 1.1. The RTL, the flow scripts and the sign-off configurations of release 1.1 stay as they are, so
``make`` rebuilds those databases first. The change of function is a patch (``eco/failsum.patch``) that ``make
eco-source`` applies to a copy of the RTL, the model and the bench in ``build/eco/src``. Each ECO writes a flow
variant of its own (``eco``), which the flow's report and stream steps finish. The partition's views are written
again from its ECO'd layout, one corner per session, with the pins and pin order of release 1.1.

Change of function
~~~~~~~~~~~~~~~~~~

The register target gains FAILSUM and a new ID (interface document, section Register target). The MBIST controller
counts FAILSUM as the fail flags arrive in the shift phase. The first flag of a shift restarts COUNT and FIRST, COUNT
adds each set flag, and since the lowest macro arrives last, each set flag loads FIRST with the macro number that
the shift count gives. So FAILSUM changes only in the shift phase and then agrees with FAIL0 to FAIL3, and the reset
gives it 0x007F_0000 as it gives the flags 0. This takes 14 flops, a 7-bit increment and a 7-bit subtraction from a
constant. Decoding the flags instead takes no flop, but a 102-input population count and a 102-input priority
encoder of several hundred gates, on a path from the flag registers through the read mux that would use most of a
cycle at SS in the north strip. Counting was chosen for its size and its slack, at the cost of 14 scan flops.

The patched top synthesizes to 1,366 cells against 1,288, of which 342 registers against 328. The ECO copies into the
routed top the fan-in cones of the 14 new flops and of the 14 read data bits whose function changes (bits 6:0 and
22:16 of the read data, which hold COUNT, FIRST and the changed bits of ID), as the patched synthesis gives them:
175 gates and the 14 flops, 189 cells. The cones join the start layout at the outputs of 126 existing registers. The
old cones of the changed read bits keep driving nothing: 17 start gates are left without a load, in place and
listed in the ECO's report, so that no start cell is removed. The new flops are scan flops, stitched into one top
chain between two flops of the MBIST controller in placement order, with the clock and scan enable of the flop that
follows them. That chain grows by 14 flops, and the eight top chains stay within 0.2% of each other (10,234 to
10,249 flops). The new cells are placed only in free sites of the north strip, at most 4.2 um from where their nets
put them, and the touched nets are routed again. The ECO's timing at SS and FF is given in the run record (ECOs of
release 1.2).

Spare cells
~~~~~~~~~~~

Spare cells are added to the routed database of each level by an ECO, in sites that only fillers held, with every
start cell locked. At the top they follow the change of function. They stand in clusters on a regular grid. Every
spare input is tied low by a ``TIELOx1`` of its own cluster, every output is left open, and spares and tie cells are
kept from later repair by dont_touch. Only the tie nets are routed, and the fillers are put back. The spare map (Spare
cells) lists each spare with its place.

=================  ============  =====  =============================================================
cell               full cluster  small  use
=================  ============  =====  =============================================================
``INVx1``          2             1      polarity, the most frequent fix
``BUFx2``          1             1      a long new wire, or a hold delay
``NAND2x1``        2             1      gating a term
``NOR2x1``         2             1      gating a term
``AOI21x1``        1                    an and-or term in one stage
``OAI21x1``        1                    an or-and term in one stage
``XOR2x1``         1                    an inverted or compared bit
``DFFHQNx1``       1                    a pipeline or state bit
``TIELOx1``        3             1      ties, at most 8 inputs each
=================  ============  =====  =============================================================

The spare flop is a plain flop without scan or reset, with clock and data tied, so it is an unused cell on no scan
chain and in no clock tree. Neither the kit's Liberty nor the constraints set a fanout limit, so each tie cell feeds
at most 8 inputs. A full cluster has 22 inputs and takes three tie cells, a small one has 6 and takes one.

The partition has 54,849 placed standard cells, fillers and taps left out, so 1% is 549 spares, or 50 full clusters
of 11. Its grid covers the core with 10 x 5 clusters at a pitch of 23.5 x 23.3 um, so a cell is at most 16.6 um from
a cluster in the logic band. A cluster whose grid point falls on a macro goes to the free sites nearest it, along the
macros' south edge and in the logic gap between the dsY and above stores, and a cell among the macros is at most
17.9 um from one.

The top's cells stand in narrow strips, where 1% of its own cells would give about 84 spares and leave cells of the
760 um side strips up to about 90 um from a spare. The count therefore follows from a grid that brings every strip
within 20 um. For clusters on the middle line of a strip of half width ``w``, a pitch ``p`` leaves a cell at most
``sqrt((p/2)^2 + w^2)`` away. The north strip (19.4 um high) holds the register target, the MBIST controller and
the reset synchronizers and gets full clusters at a pitch of 32 um, 8 clusters at 31.0 um. The channels (8.0 um),
the south strip (6.4 um) and the west and east strips (5.5 um) hold port buffers, ring and MBIST hops, and get small
clusters at a pitch of 38 um: 7 along each channel and the south strip at 35.5 um, and 20 along each side strip at
37.6 um.

=========  ========  ======  =========  =========  =====================================================
level      clusters  spares  tie cells  new cells  largest distance from a cell to a cluster
=========  ========  ======  =========  =========  =====================================================
partition  50        550     150        700        16.6 um (logic band), 17.9 um (macro band)
top        90        416     106        522        18.1 um (north), 17.7 to 17.9 um (channels, south),
                                                   18.9 um (west, east)
=========  ========  ======  =========  =========  =====================================================

Distances run from a cell's centre to the centre of the nearest cluster. With six partitions the block holds 3,716
spares.

Bounds of the ECOs
~~~~~~~~~~~~~~~~~~

Each ECO configuration holds the sign-off command's [frozen] figures to targets of its own. No start cell may move,
go or change size, so ``cells_moved``, ``cells_removed`` and ``cells_resized`` must be 0. The ECOs add exactly their
cells, so ``cells_added`` is at most 700 in the partition and 711 at the top (189 for the change of function and 522
spares). A rerouted net is a new net or a start net whose pins changed, plus the neighbours that the router moves to
reach the new pins. The partition's new nets are its 150 tie nets, and its spare ECO rerouted 176 nets, so the bound
is 200. At the top, the change of function touches 317 nets (its 189 new nets, the outputs of the 126 registers that feed
the cones, the old data nets of the changed bits, and the scan, clock and enable nets of the stitch, some of them the
same) and the spares 106 tie nets, and with room for the router's neighbours the bound is 480. The spare flops and the new FAILSUM flops are added registers and clock sinks, which the
configurations list under the [frozen] ``except`` with their reasons.

Metal ECO of release 1.3
------------------------

Release 1.3 makes one change of function in each level in metal alone, on the routed layouts of release 1.2, so that
the claim that the block can take a fix after its base layers are made is tested. The partition's PARAMS response
gains bit 158 and the top's CONTROL gains bit 1, with ID ``0x4353_0003`` (interface document, sections Fetch
responses and Register target). The RTL, model and bench change is a second patch (``eco/metal.patch``) that ``make
metal-source`` applies after release 1.2's to a copy in ``build/metal/src``. The flow scripts, the ECOs of release
1.2 and their configurations stay as they are, so ``make`` rebuilds release 1.2's layouts first.

The new logic is mapped by hand onto release 1.2's spares and written as a plan per level
(``eco/chroma_lane_metal.txt`` and ``eco/chroma_stage_metal.txt``), which names each spare, the net on each of its
pins, each start pin that moves to a new net, and the scan leg of a new flop. Every net that the plan reads was
found by simulating the start netlist and comparing each candidate with the function that the RTL asks for, and the
mapped next-state functions were compared with the patched synthesis before layout. The sign-off command's
equivalence check then proves them.

=========  ======================================================================  =========================
level      logic                                                                   spares
=========  ======================================================================  =========================
partition  ``u_fetch_pipe.dm_valid``: set with ``dm_hold``, cleared by             DFFHQNx1, AOI21x1
           ``lane_rst``                                                              (cluster c05_02)
partition  scan multiplexer on ``scan_en`` ahead of the flop                       NAND2x1, OAI21x1, INVx1
                                                                                    (c05_02)
partition  stage 5 bit 158 takes the flag for a PARAMS                             NOR2x1, AOI21x1 (c04_02)
partition  response bit 158 passes stage 5's bit for every operation               INVx1 (c06_02)
top        read data bit 0 gated by address 0 (one term of the read value)          NAND2x1 x2, INVx1
                                                                                    (north_03)
top        status clear: the write terms of ``mbist_start`` with data bit 1,       NOR2x1 x4, NAND2x1
           while idle, gating the hold term of DONE and FAIL                        (north_02, north_03)
=========  ======================================================================  =========================

The flag's D pin takes ``scan_en ? SI : next`` through a NAND2 and an OAI21, and the flop is stitched into chain 3
of the partition between ``u_cclm_unit.describe3_valid`` and ``u_fetch_pipe.stage4_data[110]``, which share its clock
leaf (``clknet_leaf_137_clk_core``, with no port flop). The leg passes the data true, and the flop's QN drives the
next SI, so the chain's polarity past it flips. The project's scan walk follows the leg that the plan lists. The
spare flop keeps its name (``spare_c05_02_dffhqn_0``): a rename to the synthesized register's name costs no mask, but
the sign-off command counts it as a cell removed and a cell added. The partition's metal configuration lists the
register under [[retimed]] instead, and ``make lane-metal-equivalence`` proves the metal layout equal to its RTL,
with the spare flop given the register's name in the proof's copy of the netlist.

Masks
~~~~~

New wiring is held to M2 to M4, so the change costs the masks of M1 to M4 and V1 to V3 (the via cells' own M1
enclosures included). Every start pin that leaves a net was chosen on a net wired on M4 and below: the start net of
the top's read bit 0 at the flop's D pin (``eco_fn_net_38``) runs on M5 and M6, so the change gates a term on M3
further up its cone instead. [frozen] therefore holds V4 to V9, M5 to M9 and Pad unchanged in both levels.

Routing only the new connections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A first session rewires the spares on release 1.2's database and writes a DEF. A scratch session reads that DEF,
makes every other net special with its wiring copied shape by shape as special wiring, and routes only the touched
nets. A net that loses a pin (a tie net, or a start net whose old load moved) is routed whole, since its old wiring
still reaches that pin. A net that only gains pins keeps its wiring: it is routed from its nearest old load to the
new pins, and that branch is added to its wiring. The router cannot reach a pin under its own net's special wiring,
so the scratch session leaves the shapes up to M2 over that load's pin out of the held wiring. A script splices the
new wiring into the patched DEF, and the flow's report and stream steps finish a variant of their own (``metal``).
The held special wiring shows about 52,000 spacing and area findings in the scratch session, all between held shapes
as copied one by one, and none of them reaches the final layout, which the sign-off command's DRC judges.

Bounds
~~~~~~

No cell is added, removed, resized or moved, so those four figures must be 0. A rerouted net is a new net, a net
routed whole or a net with a new branch: 23 in the partition (8 new nets, 9 that lose a pin, among them six tie
nets, and 6 with a branch, among them the clock leaf and a ``scan_en`` net) and 22 at the top (8 new, 6 that lose a
pin, 8 with a branch). No other net is touched, because every other net is held. The bound is 30 in each level,
which leaves room for a repair of the plan of a few nets without a new bound.

Scan-enable hold ECO
--------------------

Timed in ``shift`` with an input budget, ``scan_en`` reaches the SE pins nearest its port inside their hold window at
both levels: those flops are clocked later than the mean clock arrival that the budget counts from, and the first buffer
of the enable's tree sits next to the port. The metal ECO cannot mend this, because every net that would lose a pin (the
port net and the first buffers' nets) is wired on M5 and above. Release 1.3 therefore ends with a second ECO on the
metal layouts, a script that adds a chain of ``BUFx2_ASAP7_75t_L`` between each level's ``scan_en`` port and the port's
old loads, one buffer a round, until every ``scan_en`` endpoint has 8 ps of hold slack at FF in ``shift``. The chain
drives the old loads together, so the enable's tree keeps its balance, and the tree's delay before its first buffer
grows by the chain's. The chain is placed at the middle of those loads with every other cell locked. The port net and
the chain's nets are routed again, on M2 to M6 in the partition and M2 to M7 at the top, and the router may reroute a
few neighbouring nets to clear its own conflicts (five at the top in the development run scan-dev-1, two clock nets
among them, and none in the partition). The flow's report and stream steps finish a variant of their own (``scan``), and
each level has its own sign-off configuration (``signoff/chroma_lane_scan.toml``, ``signoff/chroma_stage_scan.toml``).

No start cell may move, be removed or be resized. The bounds are 6 added cells (the chain's limit) and 12 rerouted nets
in each level: the port net, up to six chain nets and up to five neighbours.

The hold ECO of release 1.1's top reads the shift constraints with ``scan_en`` held high, as they stood when that layout
was made, so that ``make`` rebuilds release 1.1's layouts and every later ECO starts from the same database.

Verification
------------

The reference model and the self-checking testbench at the top's ports are written from the interface document. The
testbench's runs and the review findings that they cover are listed in the design review (Design review). The
sustained workload prints the throughput and latency figures, and its activity gives the power.
