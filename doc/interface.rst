Chroma staging block interface
==============================

This page gives what you see at the ports and registers of the partition ``chroma_lane`` and of the top ``chroma_stage``.
It is the reference for the testbench and the reference model. Times are in cycles of ``clk_core`` (841.75 ps) unless a
``clk_reg`` cycle is named. An edge is a rising edge of the clock of the port. A transfer on a valid/ready port takes place
at an edge where both are high. Samples are 10 bits, unsigned. Sample ``i`` of a group of samples sits in bits
``10*i+9 : 10*i``.

Coordinates
-----------

A CTU is 128x128 luma samples and 64x64 samples of each chroma component. Inside a CTU, chroma positions are ``(x, y)``
with ``x, y`` in 0 to 63. Downsampled luma (dsY) has the chroma grid. A chroma block has its top-left sample at
``(x, y)``, width ``W = 1 << log2w`` and height ``H = 1 << log2h``. The block rules are:

=============  ==========================================
field          allowed values
=============  ==========================================
``W``          4, 8, 16, 32
``H``          2, 4, 8, 16, 32
``x``          multiple of 4
``y``          multiple of 2, and of 4 unless ``H`` is 2 or 4
=============  ==========================================

The CTU column ``ctu_x`` counts CTUs from the left picture edge. ``X0 = 64 * ctu_x`` is the chroma column of the CTU's
left edge in the picture. Pictures of 3840 and 4096 luma samples width have 30 and 32 CTUs per row. Every CTU row but the
last has 128 luma rows. The last row of a 2160-line picture has 112 (56 chroma rows).

Partition ports
---------------

``chroma_lane`` has one copy of each lane interface.

================================  =====  =======  =========================================================
port                              dir    width    meaning
================================  =====  =======  =========================================================
``clk_core``                      in     1        core clock
``rst_core_n``                    in     1        synchronous reset, active low, from the top's reset pipeline
``luma_valid``                    in     1        a luma beat is offered
``luma_ready``                    out    1        the lane takes a luma beat
``luma_data``                     in     320      four luma rows of eight samples
``luma_mode``                     in     16       two 8-bit luma intra modes
``luma_hdr``                      in     17       beat header, below
``wb_valid``                      in     1        a write-back beat is offered
``wb_ready``                      out    1        the lane takes a write-back beat
``wb_data``                       in     40       four chroma samples
``wb_hdr``                        in     15       write-back header, below
``fetch_req_valid``               in     1        a fetch request is offered
``fetch_req_ready``               out    1        the lane takes a fetch request
``fetch_req_op``                  in     3        operation
``fetch_req_x``                   in     6        block ``x``
``fetch_req_y``                   in     6        block ``y``
``fetch_req_log2w``               in     3        ``log2(W)``
``fetch_req_log2h``               in     3        ``log2(H)``
``fetch_req_index``               in     6        segment or 4x4 block index
``fetch_req_tr``                  in     4        available above-right samples, in units of 4
``fetch_req_bl``                  in     5        available below-left rows, in units of 2
``fetch_req_tag``                 in     4        returned with the response
``fetch_rsp_valid``               out    1        a response is presented
``fetch_rsp_tag``                 out    4        the request's tag
``fetch_rsp_data``                out    160      response data
``link_in_valid``                 in     1        ring word from the lane above in the ring
``link_in_ready``                 out    1        the lane takes a ring word
``link_in_data``                  in     60       ring word
``link_in_index``                 in     10       ring word index in the CTU row
``link_out_valid``                out    1        ring word to the next lane in the ring
``link_out_ready``                in     1        the next lane takes it
``link_out_data``                 out    60       ring word
``link_out_index``                out    10       ring word index
``mbist_in_hold``                 in     1        MBIST request: lower every ready
``mbist_in_active``               in     1        macros belong to MBIST
``mbist_in_clear``                in     1        clear the functional state and the fail flags
``mbist_in_valid``                in     1        a March access this cycle
``mbist_in_write``                in     1        the access is a write
``mbist_in_data``                 in     1        data background (all zeros or all ones)
``mbist_in_addr``                 in     8        access address
``mbist_in_shift``                in     1        shift the fail flags by one
``mbist_in_status``               in     1        fail flag shifted in
``mbist_in_idle``                 in     1        every lane before this one is idle
``mbist_out_*``                   out    as in    the same fields, one cycle later
``scan_en``                       in     1        scan shift enable
``scan_mode``                     in     1        scan test mode
``scan_in``                       in     8        scan chain inputs
``scan_out``                      out    8        scan chain outputs
================================  =====  =======  =========================================================

The lane registers every ``mbist_in_*`` input at every edge and drives the registered values on ``mbist_out_*``, but
for two fields. ``mbist_out_status`` is the lane's fail flag 16, and ``mbist_out_idle`` is ``mbist_in_idle`` and the
lane's own idle state (no accepted fetch unanswered), registered. In the cycle after the lane has registered
``mbist_in_shift`` high, its 17 fail flags shift up by one, with the registered ``mbist_in_status`` entering flag 0, so
the six lanes form one shift register of 102 flags. A registered ``mbist_in_valid`` with ``mbist_in_active`` applies one
March access to every macro of the lane whose depth exceeds the address, with data ``{N{mbist_in_data}}``, and a read
sets a macro's sticky fail flag where the data read differs. A registered ``mbist_in_clear`` clears the flags and the
lane's functional state. Every output but ``scan_out`` comes straight from a flip-flop.

Top ports
---------

The top packs the lane interfaces into vectors indexed by lane. Lane ``l`` of ``luma_data`` is
``luma_data[320*l+319 : 320*l]``, and so on for every field. The lane ring and the MBIST ring are internal.

=============================  =====  =========  ====================================================
port                           dir    width      meaning
=============================  =====  =========  ====================================================
``clk_core``                   in     1          core clock
``clk_reg``                    in     1          register port clock, 148.5 MHz, asynchronous to ``clk_core``
``rst_core_n``                 in     1          core reset, active low, asynchronous
``rst_reg_n``                  in     1          register port reset, active low, asynchronous
``luma_*``, ``wb_*``,          as     6 x lane   the lane ports above, for lanes 0 to 5
``fetch_*``                    lane
``reg_req``                    in     1          register request, four-phase
``reg_ack``                    out    1          register acknowledge
``reg_we``                     in     1          write
``reg_addr``                   in     12         byte address
``reg_wdata``                  in     32         write data
``reg_rdata``                  out    32         read data, valid while ``reg_ack`` is high
``mbist_done``                 out    1          the last MBIST run has ended
``mbist_fail``                 out    1          the last MBIST run found a fault
``scan_en``, ``scan_mode``     in     1 each     scan control
``scan_in``                    in     8          scan chain inputs
``scan_out``                   out    8          scan chain outputs
=============================  =====  =========  ====================================================

Luma ingest
-----------

Luma arrives as 8x8 luma blocks in coding order, two beats per block. Beat 0 carries luma rows 0 to 3 of the block, beat 1
rows 4 to 7. Sample ``(i, j)`` of the beat (column ``i`` 0 to 7, row ``j`` 0 to 3) is sample ``8*j+i`` of ``luma_data``.
``luma_mode[7:0]`` is the mode of the left 4x4 luma block of the beat's rows, ``luma_mode[15:8]`` that of the right one.

==============  ======  ===================================================================
``luma_hdr``    name    meaning
==============  ======  ===================================================================
3:0             bx      8x8 block column in the CTU
7:4             by      8x8 block row in the CTU
12:8            ctu_x   CTU column in the picture
13              top     the CTU lies in the first CTU row of the picture
14              rlast   the CTU is the last of its CTU row
15              clast   this block is the last block of the CTU
16              beat    0 for rows 0 to 3, 1 for rows 4 to 7
==============  ======  ===================================================================

Both beats of a block carry the same header but for ``beat``, and beat 1 follows beat 0 with no other luma beat between.
A CTU's header fields ``ctu_x``, ``top`` and ``rlast`` are the same in all its beats. Blocks outside the picture are not
sent. Every CTU row ends with a CTU that has ``rlast`` set. To abandon a picture, reset the core or run MBIST.

The lane downsamples each block with the six-tap filter

``dsY(x, y) = (Y(2x-1, 2y) + Y(2x-1, 2y+1) + 2*Y(2x, 2y) + 2*Y(2x, 2y+1) + Y(2x+1, 2y) + Y(2x+1, 2y+1) + 4) >> 3``

where ``Y(-1, *)`` inside a CTU is the last luma column of the block to the left, across a CTU edge the last column of the
previous CTU of the lane, and at the left picture edge (``ctu_x`` 0 and ``bx`` 0) equal to ``Y(0, *)``.

The lane also filters luma row 127 of each CTU, for the lane ring, with the three-tap filter

``dsYr(x) = (Y(2x-1, 127) + 2*Y(2x, 127) + Y(2x+1, 127) + 2) >> 2``

with the same left neighbour rule.

Bank hand-over and ingest rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chroma side works on CTU ``c`` while the luma side ingests a later one. The lane counts CTUs on both sides from reset:
the luma side's CTU ends with its ``clast`` beat 1, and the chroma side's CTU ends with the write-back beat that has
``last`` set. The lane takes the first beat of luma CTU ``k`` only after the chroma side has ended CTU ``k-2``, from the
second edge after that beat, so luma runs at most two CTUs ahead. Within a CTU, ``luma_ready`` is high in every cycle
but in these cases:

* the mode merge buffer is full and a half word waits for its read-modify-write: a half that finds neither its partner
  nor a free entry among the eight, where entries of the previous CTU still wait for their flush at the start of a CTU
  (about 50 cycles for eight entries). An entry whose two halves have met stays taken until its word is written, which
  a fetch's mode read of the same macro can put off by a few cycles, and when a half is written by read-modify-write,
  its partner, arriving later, takes an entry that it keeps until the flush;
* beat 1 of a block in block row 15 arrives while the ring has not yet sent the luma part of the CTU two earlier;
* reset, and MBIST from the request on (see MBIST).

A CTU with no such stall takes 512 cycles from its first to its last beat. With ``DS_WIDTH`` 4 it takes 1,023.

Chroma write-back
-----------------

The chroma engine writes back the bottom row and the right column of every reconstructed chroma block, four samples per
beat, one component per beat.

==============  =======  ============================================================================
``wb_hdr``      name     meaning
==============  =======  ============================================================================
0               comp     0 Cb, 1 Cr
1               edge     0 bottom row, 1 right column
5:2             group    4-sample group: columns ``4g`` to ``4g+3`` (bottom row) or rows (right column)
6               half_en  write only the half group selected by ``half``
7               half     0 samples 0 and 1, 1 samples 2 and 3
13:8            line     the row of a bottom row, or the column of a right column, 0 to 63
14              last     this is the last write-back beat of the chroma CTU
==============  =======  ============================================================================

A block of height 2 writes its right column as one half-group beat. Every block writes its whole bottom row and its whole
right column. A block's right-column beats are sent in increasing row order for each component. ``last`` rides on a
real beat.

``wb_ready`` is high in every cycle but in these cases:

* from the beat with ``last`` until the ring has sent that CTU's words (the chroma bottom row is held for the ring);
* reset, and MBIST from the request on.

Requests of CTU ``c+1`` may follow from the edge after the beat with ``last``. A fetch accepted at the same edge as that
beat belongs to CTU ``c``.

A write-back beat accepted at edge ``t`` is seen by every fetch accepted at edge ``t+1`` or later. A fetch accepted at
the same edge ``t`` returns the samples from before the write. The order of write-back beats among themselves is free
but for the rules above.

Fetch
-----

A fetch request is answered exactly ``L = 6`` cycles after it is accepted: a request accepted at edge ``t`` gives
``fetch_rsp_valid`` high, with its tag and data, from a flip-flop loaded at edge ``t+6``. ``fetch_req_ready`` is high in
every cycle but while one of these holds:

* the luma side has not yet ended the chroma side's current CTU ``c`` (all its dsY and modes stored). If the chroma
  side is already in ``c`` when the lane takes the final beat of ``c`` (its ``clast`` beat 1) at edge ``t``, and the
  ring does not hold that beat, ``fetch_req_ready`` rises at edge ``t+5`` when no mode merge entry of the CTU waits for
  its flush, and by edge ``t+68`` when entries wait;
* the chroma side's CTU lies outside the first CTU row and the above row has not yet arrived far enough (see Lane ring);
* reset, and MBIST from the request on.

No other stall exists, so requests offered back to back are accepted one per cycle. Requests of one block are sent in
this order, and every field but ``op`` and ``index`` is the same in all of them:

=====  ==========  ====================================================================================
op     name        requests
=====  ==========  ====================================================================================
0      ``TOP``     indexes 0 to ``W/2 - 1``: samples ``x + 4s`` to ``x + 4s + 3`` of the row above; index 0
                   starts the block
1      ``LEFT``    indexes 0 to ``NL - 1``: rows ``Yg + 4s`` to ``Yg + 4s + 3`` of the column to the left, with
                   ``Yg = y & ~3`` and ``NL = (y + 2H - Yg + 3) / 4``
2      ``CORNER``  one request, index 0
3      ``LUMA``    any number, index ``i`` names the 4x4 dsY block at grid column ``x/4 + i % (W/4)`` and grid
                   row ``y/4 + i / (W/4)`` (``y/4`` rounded down)
4      ``PARAMS``  one request, accepted at least 8 cycles after the last ``LEFT``
=====  ==========  ====================================================================================

Operations 5 to 7 are answered with all-zero data. Requests may follow each other in every cycle, within a block and
between blocks.

Availability
~~~~~~~~~~~~

Availability comes from the request and from the CTU header, never from the order of write-backs:

* the left column ``(x-1, y)`` to ``(x-1, y+H-1)`` is available unless the block touches the left picture edge
  (``ctu_x`` 0 and ``x`` 0); call this ``availL``;
* the row above ``(x, y-1)`` to ``(x+W-1, y-1)`` is available unless the block touches the top picture edge (``top`` and
  ``y`` 0); call this ``availT``;
* the above-right samples ``(x+W, y-1)`` to ``(x+W+4*tr-1, y-1)`` are available if ``availT``; ``tr`` is at most ``W/4``;
* the below-left samples ``(x-1, y+H)`` to ``(x-1, y+H+2*bl-1)`` are available if ``availL``; ``bl`` is at most ``H/2``;
* the corner ``(x-1, y-1)`` is available if ``availL`` and ``availT``.

The engine sends ``tr`` and ``bl`` from its own coding order. The lane returns correct samples for every available
position whose write-back was accepted before the request, as above.

Reference samples and substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference range of a block is the top row from ``x`` to ``x + 2W - 1``, the corner, and the left column from ``y`` to
``y + 2H - 1``. Unavailable positions inside the range take a substitute value, as in VVC's reference substitution with
the scan from the bottom of the left column upwards, then the corner, then the top row from left to right:

* nothing available: every position is 512;
* ``availL``: unavailable below-left rows copy ``(x-1, y+H+2*bl-1)``; an unavailable corner and an unavailable top row copy
  ``(x-1, y)``;
* ``availT``: unavailable above-right samples copy ``(x+W+4*tr-1, y-1)``; if not ``availL``, the corner and the whole
  left column copy ``(x, y-1)``.

Positions of a ``LEFT`` segment outside the reference range (rows above ``y`` or below ``y + 2H - 1``) return 0 in every
field.

Where samples come from
~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===============================================================
position                               source
=====================================  ===============================================================
row above, ``y > 0``                   chroma: the row buffer (last bottom-row write-back at each column);
                                       dsY: the current CTU's dsY at row ``y-1``
row above, ``y = 0``                   the lane ring's above row at picture column ``X0 + x + ...``
left column, ``x > 0``                 chroma: the column buffer (last right-column write-back at each row);
                                       dsY: the current CTU's dsY at column ``x-1``
left column, ``x = 0``                 chroma: the column buffer, which holds the previous CTU's column 63
                                       until overwritten; dsY: column 63 of the previous CTU of the lane
corner, ``y = 0``                      the above row at picture column ``X0 + x - 1``
corner, ``y > 0``                      the corner store (below)
=====================================  ===============================================================

Corner store
~~~~~~~~~~~~

The corner ``(x-1, y-1)`` of a block is overwritten in both buffers before the block is coded, so the lane keeps it
apart. The lane holds, per component, a copy of sample 3 of every row-buffer group with its row, a copy of every odd row
of the column buffer with its column, and one corner value for each 4-sample column group ``x/4``. On each write-back
beat, before it updates its copies:

* a bottom-row beat of group ``G`` at row ``r``: if the row-buffer copy of group ``G`` holds row ``r0`` and the
  row-buffer copy of group ``G+1`` also holds row ``r0`` (``G`` below 15, both written in this CTU), the corner of group
  ``G+1`` takes the copy of sample 3 of group ``G``;
* a right-column beat at column ``c`` writing odd row ``r``: the corner of group ``((c0 + 1) / 4) mod 16`` takes the
  column-buffer copy of row ``r``, where ``c0`` is the column that the copy holds.

A ``CORNER`` request with ``y > 0`` returns the corner of group ``x/4``. With these rules it holds ``(x-1, y-1)`` for
every block coded in z-order or by binary and ternary splits, if write-backs precede the fetches as above.

Response data
~~~~~~~~~~~~~

=================  ===========  ====================================================================
op                 bits         field
=================  ===========  ====================================================================
``TOP``, ``LEFT``  39:0         Cb samples 0 to 3, after substitution
                   79:40        Cr samples 0 to 3, after substitution
                   119:80       dsY samples 0 to 3 at the same positions, 0 where unavailable
                   123:120      bit ``i`` set where position ``i`` is available
                   159:124      0
``CORNER``         9:0          Cb corner, after substitution
                   19:10        Cr corner, after substitution
                   20           the corner is available
                   159:21       0
``LUMA``           159:0        16 dsY samples, sample ``(i, j)`` at ``10*(4j+i)``
``PARAMS``         7:0          DM mode: the luma mode of the 4x4 luma block at ``((2x+W) >> 2, (2y+H) >> 2)``
                   157:8        six CCLM sets of 25 bits, set ``2m+c`` at bit ``8+25*(2m+c)``: mode ``m``
                                (0 LT, 1 L, 2 T), component ``c`` (0 Cb, 1 Cr); each set is ``a`` (6 bits,
                                two's complement), ``k`` (4 bits) and ``b`` (15 bits, two's complement), from
                                its low bit up
                   158          the DM mode is valid: a ``TOP`` index 0 was accepted after the lane's last
                                core reset or MBIST run and before the ``PARAMS`` (since the metal ECO of
                                release 1.3, always 0 before it)
                   159          the CCLM sets are valid
=================  ===========  ====================================================================

Samples of a ``TOP`` segment run left to right, of a ``LEFT`` segment top to bottom.

CCLM parameters
~~~~~~~~~~~~~~~

The parameters follow VVC's derivation for ``INTRA_LT_CCLM``, ``INTRA_L_CCLM`` and ``INTRA_T_CCLM`` with the availability
above. For each mode the numbers of neighbours are

=====  =========================================  =========================================
mode   ``numT``                                   ``numL``
=====  =========================================  =========================================
LT     ``availT ? W : 0``                         ``availL ? H : 0``
T      ``availT ? W + min(4*tr, H) : 0``          0
L      0                                          ``availL ? H + min(2*bl, W) : 0``
=====  =========================================  =========================================

With ``n4 = (mode == LT && availT && availL) ? 0 : 1``, each side gives ``cnt = min(num, 2 << n4)`` picks at
``start + p*step`` for ``p`` below ``cnt``, with ``start = num >> (2 + n4)`` and ``step = max(1, num >> (1 + n4))``,
counted from ``x`` along the row above or from ``y`` down the left column. Each pick is the triple (dsY, Cb, Cr) at that
neighbour. The picks are numbered left picks first, then top picks. With no pick the set is ``a = 0``, ``k = 0``,
``b = 512``. With two picks, picks ``(0, 1)`` become ``(1, 0, 1, 0)``. With four, VVC's grouping gives the two smaller and
two larger dsY values:

1. ``mn = (0, 2)``, ``mx = (1, 3)``;
2. swap ``mn[0]`` and ``mn[1]`` if ``dsY[mn[0]] > dsY[mn[1]]``; the same for ``mx``;
3. swap the pairs ``mn`` and ``mx`` if ``dsY[mn[0]] > dsY[mx[1]]``;
4. swap ``mn[1]`` and ``mx[0]`` if ``dsY[mn[1]] > dsY[mx[0]]``;
5. ``maxY = (dsY[mx[0]] + dsY[mx[1]] + 1) >> 1``, and likewise ``minY``, ``maxC`` and ``minC`` for each component.

Then with ``diff = maxY - minY``: if ``diff`` is 0, ``a = 0``, ``k = 0``, ``b = minC``. Otherwise, with
``divSig = {0, 7, 6, 5, 5, 4, 4, 3, 3, 2, 2, 1, 1, 1, 1, 0}``:

* ``dC = maxC - minC``, ``s = floor(log2(diff))``, ``nd = ((diff << 4) >> s) & 15``, ``s = s + (nd != 0)``;
* ``v = |dC| > 0 ? floor(log2(|dC|)) + 1 : 0``;
* ``a = (dC * (divSig[nd] | 8) + (v > 0 ? 1 << (v-1) : 0)) >> v`` (arithmetic shift);
* if ``3 + s - v < 1`` then ``k = 1`` and ``a = sign(a) * 15``, else ``k = 3 + s - v``;
* ``b = minC - ((a * minY) >> k)``.

``PARAMS`` returns the sets of the block that its last ``TOP`` index 0 started, with bit 159 set, if every ``TOP`` and
``LEFT`` segment of that block was accepted after that request in the order above and the last ``LEFT`` at least 8 cycles
before ``PARAMS``. Otherwise bits 157:8 and 159 are 0. The DM mode is valid in either case once a ``TOP`` index 0 of the
block has been accepted. Before the first ``TOP`` index 0 after a reset the DM mode is undefined and bit 158 reads 0
(metal ECO of release 1.3). An MBIST run counts as a reset here, and a ``TOP`` index 0 accepted after the ``PARAMS`` is
not seen, by bit 158 as by the DM mode. Any request but a ``TOP`` or ``LEFT`` between the segments does not break the
order (a ``PARAMS`` there returns no sets), and repeated ``PARAMS`` stay valid. A segment out of this order, a repeat
included, makes the block's later ``PARAMS`` invalid (a ``TOP`` index 0 starts a new block).

Lane ring
---------

Each lane sends the bottom row of every full-height CTU to the next lane in the ring, which keeps it as its above row.
A ring word holds two chroma columns ``2w`` and ``2w+1`` of the CTU:

=======  ==========================
bits     field
=======  ==========================
19:0     Cb at ``2w``, ``2w+1``
39:20    Cr at ``2w``, ``2w+1``
59:40    ``dsYr`` at ``2w``, ``2w+1``
=======  ==========================

Its index is ``32 * ctu_x + w``. After the chroma side ends a CTU with 128 luma rows (block row 15 was received), the lane
sends words ``w = 0`` to 31 in order, one per cycle while ``link_out_ready`` is high. A CTU of the last, shorter row sends
nothing. A lane receives rows of words in order, each row starting at index 0.

The lane keeps one above row in the above store, indexed by picture word index. A received row serves the lane's next
chroma CTU row that lies outside the first CTU row of a picture. So that neither a fetch nor a ring word gets ahead:

* a fetch of chroma CTU ``c`` (``ctu_x = c``) in a row outside the first is accepted only when the row it uses has been
  written up to index ``32c + 63``, or ``32c + 31`` if the CTU ends its row;
* a ring word of the row after the one in use is taken only when it can no longer be read: the chroma side is in a row
  that uses an above row and has reached CTU ``i/32 + 2``, where ``i`` is the word's index. Words of the row in use are
  taken at once. While the chroma side is in a first row, or between rows, it takes no word of a row after the next one
  that it will use.

Register target
---------------

The register port is a four-phase handshake on ``clk_reg``. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, wait for ``reg_ack``, take ``reg_rdata`` while ``reg_ack`` is high, lower ``reg_req``, and wait for
``reg_ack`` to fall before the next request. For a write, ``reg_rdata`` has no meaning. The registers live in the core
domain, so an access takes a few ``clk_reg`` cycles.

=========  ==========  ======  =============================================================================
address    name        access  meaning
=========  ==========  ======  =============================================================================
``0x000``  ID          R       ``0x4353_0003`` since the metal ECO of release 1.3 (``0x4353_0002`` since the ECO
                               of release 1.2, ``0x4353_0001`` before it)
``0x004``  CONTROL     W       bit 0: write 1 to start MBIST; bit 1: write 1 to clear DONE and FAIL, added by
                               the metal ECO of release 1.3; both ignored while BUSY
``0x008``  STATUS      R       bit 0 BUSY, bit 1 DONE (since the last start), bit 2 FAIL (of the last run)
``0x00C``  CYCLES      R       core cycles from the start to the end of the last MBIST run
``0x010``  FAIL0       R       fail flags of macros 0 to 31
``0x014``  FAIL1       R       fail flags of macros 32 to 63
``0x018``  FAIL2       R       fail flags of macros 64 to 95
``0x01C``  FAIL3       R       fail flags of macros 96 to 101 in bits 5:0
``0x020``  SCRATCH     R/W     32 bits kept for the host
``0x024``  FAILSUM     R       COUNT in bits 6:0, FIRST in bits 22:16, added by the ECO of release 1.2
=========  ==========  ======  =============================================================================

Addresses are decoded in full, so other addresses (unaligned ones too) read 0 and ignore writes. CONTROL reads 0. A
start clears DONE and FAIL. FAIL0 to FAIL3 keep the previous run's flags until the run's shift phase, so read them after
DONE. CYCLES is 12 bits wide. Macro ``n`` is macro ``n % 17`` of lane ``n / 17``, numbered
in the lane as: 0 to 4 dsY bank 0 (bits 31:0 to 159:128 of the word), 5 to 9 dsY bank 1, 10 mode store, 11 to 14 above
store macros 0 to 3 (word index mod 4), 15 edge store Cb, 16 edge store Cr.

FAILSUM, added by the ECO of release 1.2, sums up FAIL0 to FAIL3, and you read it after DONE as you read them. COUNT
is the number of fail flags set (0 to 102). FIRST is the number ``n`` of the lowest-numbered macro whose flag is set,
or ``0x7F`` when no flag is set. The other bits read 0. Outside a run's shift phase, FAILSUM agrees with FAIL0 to
FAIL3 as they read at the same time. During the shift phase it is counted as the flags arrive and can disagree with
them. After a core reset, which clears the flags, FAILSUM reads ``0x007F_0000``.

MBIST
-----

Writing CONTROL bit 0 starts a run, and BUSY rises. The controller then:

1. raises ``mbist_in_hold`` of every lane, which lowers ``luma_ready``, ``wb_ready``, ``fetch_req_ready`` and
   ``link_in_ready`` and stops the ring's output;
2. waits until every accepted fetch has been answered;
3. raises ``mbist_in_active``: the macros now belong to MBIST, and buffered writes, merge entries and ring words are
   dropped;
4. runs March C- on all 102 macros at once: ``(w0)``, up ``(r0, w1)``, up ``(r1, w0)``, down ``(r0, w1)``, down
   ``(r1, w0)``, ``(r0)`` over addresses 0 to 255, where the 32-word macros take part only at addresses below 32;
5. shifts the 102 fail flags into FAIL0 to FAIL3;
6. clears every lane's functional state, as a core reset does, and then lowers ``mbist_in_active`` and
   ``mbist_in_hold``.

BUSY falls at the edge at which DONE rises, FAIL shows whether any flag is set, and ``mbist_done`` and ``mbist_fail`` are
DONE and FAIL themselves. The memory contents are lost, so the encoder restarts at a picture. A run takes about 2,710
core cycles with idle lanes, and waits as long as a lane has an accepted fetch unanswered.

Since the metal ECO of release 1.3 you can clear DONE and FAIL without a run. A write of CONTROL with bit 1 set while no
run is BUSY clears both, so ``mbist_done`` and ``mbist_fail`` fall. FAIL0 to FAIL3, FAILSUM and CYCLES keep their
values. The write is ignored while BUSY, and a write with bits 0 and 1 both set starts a run, as bit 0 alone does.

Resets
------

=================  ==============================  ============================================================
reset              minimum length                  what it does alone
=================  ==============================  ============================================================
``rst_core_n``     32 ``clk_core`` cycles          clears every lane, the MBIST controller and the core side
                                                   of the register handshake; memory contents are kept but
                                                   unused; MBIST results and SCRATCH are cleared
``rst_reg_n``      4 ``clk_reg`` cycles            clears the register side of the handshake: ``reg_ack`` low
=================  ==============================  ============================================================

While a lane is in reset its readies are low, and it accepts nothing. The lanes leave reset 6 cycles after the core
reset synchronizer releases, and the top's own core logic leaves reset with the last lane. The first access after a
reset ends is taken normally: a lane's readies rise at the first edge after its reset ends.

A core reset during a register access ends that access with ``reg_rdata = 0xFFFF_FFFF``. The register side sees the
core in reset through a synchronized flag and raises ``reg_ack`` if it has not answered yet. The core side, once out of
reset, acts only on a request that rises after its reset ends, and answers a request that was already high with the
same value and no register effect. So no access is done twice, and a write that overlaps a core reset leaves nothing
behind, since the reset clears the registers. A register reset during an access lowers ``reg_ack`` by the third ``clk_reg`` edge after ``rst_reg_n``
falls, and the core side finishes the access on its own. An access that starts while the register side still sees the
core in reset (up to about three ``clk_reg`` cycles after the core reset ends) is answered with ``0xFFFF_FFFF`` and not
passed on. Whether a write that the core side had already seen takes effect is free.
