Calypso-KVC interface
=====================

Calypso-KVC takes key and value vectors from the vector unit, compresses them, and writes them as pages to memory over an AXI4 write master. Software sees it through APB registers and a descriptor stream. This document gives what is seen at the ports and registers, and the outcome wherever two requests meet on one address or resource. The numeric formats are in the specification (Numerics).

All functional ports are sampled on the rising edge of ``clk``, except APB, which is on ``pclk``. Every handshake follows the AXI rule: a transfer happens in a cycle where valid and ready are both high, and a source holds valid and its data stable until then.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ======= ===============================================================
port            dir   width   meaning
=============== ===== ======= ===============================================================
``clk``         in    1       main clock, 1.1 GHz
``rst_n``       in    1       synchronous reset of the ``clk`` domain, active low
``pclk``        in    1       APB clock, 100 MHz, asynchronous to ``clk``
``presetn``     in    1       synchronous reset of the ``pclk`` domain, active low
``scan_en``     in    1       scan shift enable; held low in functional use
``scan_in``     in    39      scan chain inputs (0 to 31 partition, 32 to 37 top ``clk``, 38 ``pclk``)
``scan_out``    out   39      scan chain outputs, in the same order
=============== ===== ======= ===============================================================

Both resets must be held for at least 4 cycles of their own clock. Each is registered once where it enters, so the block's outputs hold their reset values from the second rising edge of their clock with the reset low, and leave reset one cycle after the port rises. A transfer that completes at either of the first two edges may be taken and is then lost with the rest of the domain's state.

Ingress
~~~~~~~

=============== ===== ======= ===============================================================
port            dir   width   meaning
=============== ===== ======= ===============================================================
``in_valid``    in    1       beat valid
``in_ready``    out   1       beat accepted when high with ``in_valid``
``in_data``     in    64      four BF16 elements, element *j* of the beat in bits [16j+15:16j]
``in_pos``      in    16      token position of the vector
``in_head``     in    3       KV head, 0 to 7
``in_kv``       in    1       0 for a key, 1 for a value
``in_last``     in    1       high on the last beat of a vector
=============== ===== ======= ===============================================================

A vector is 32 beats, and beat *b* carries elements 4b to 4b+3 of the 128-element head vector. ``in_pos``, ``in_head`` and ``in_kv`` must be constant over a vector, and the block takes them from beat 0. ``in_last`` must be high on beat 31 and only there. The block counts beats itself. When ``in_last`` disagrees with its count, it sets ``STATUS.FRAMING`` and goes on by its count. A vector that waits for a ring place of its kind or for a page (specification, Units) has its first two beats taken, and ``in_ready`` then stays low until one is free.

Pass-through
~~~~~~~~~~~~

=============== ===== ======= ===============================================================
port            dir   width   meaning
=============== ===== ======= ===============================================================
``act_in``      in    512     activation bus from the matrix engine
``act_out``     out   512     ``act_in`` delayed by exactly two ``clk`` cycles
=============== ===== ======= ===============================================================

The two stages have no reset and no enable. They run in every power state and through either reset.

AXI4 write master
~~~~~~~~~~~~~~~~~

==================== ===== ======= ==========================================================
port                 dir   width   meaning
==================== ===== ======= ==========================================================
``m_axi_awvalid``    out   1       write address valid
``m_axi_awready``    in    1
``m_axi_awaddr``     out   32      byte address, 32-byte aligned
``m_axi_awlen``      out   8       beats minus one (0 to 31)
``m_axi_awsize``     out   3       5 (32 bytes) while the clamps are open
``m_axi_awburst``    out   2       1 (INCR) while the clamps are open
``m_axi_wvalid``     out   1
``m_axi_wready``     in    1
``m_axi_wdata``      out   256     byte *n* of the beat in bits [8n+7:8n]
``m_axi_wstrb``      out   32      all ones while the clamps are open
``m_axi_wlast``      out   1
``m_axi_bvalid``     in    1
``m_axi_bready``     out   1
``m_axi_bresp``      in    2       OKAY (0) and EXOKAY (1) are success; SLVERR and DECERR are errors
==================== ===== ======= ==========================================================

Every burst uses one ID (the ports have none), so responses return in order. A burst's first W beat is offered only after its AW transfer, and the master may have up to four pages (eight bursts) waiting for responses. No burst crosses a 2 KB frame.

Descriptor
~~~~~~~~~~

=============== ===== ======= ===============================================================
port            dir   width   meaning
=============== ===== ======= ===============================================================
``desc_valid``  out   1       descriptor valid
``desc_ready``  in    1
``desc_data``   out   64      fields below
=============== ===== ======= ===============================================================

========= ======= ===================================================================
bits      field   meaning
========= ======= ===================================================================
[9:0]     PAGE    physical page (frame number)
[10]      KIND    0 key, 1 value
[13:11]   HEAD    KV head
[29:14]   POS     position of the page's first token
[34:30]   COUNT   tokens in the page, 1 to 16
[35]      EVICT   the lookup found the entry valid with another tag (a wrap)
[36]      ERROR   a write response of the page was SLVERR or DECERR
[63:37]           zero
========= ======= ===================================================================

APB
~~~

=============== ===== ======= ===============================================================
port            dir   width   meaning
=============== ===== ======= ===============================================================
``apb_sel``     in    1
``apb_enable``  in    1
``apb_write``   in    1
``apb_addr``    in    12      byte address; bits [1:0] are ignored
``apb_wdata``   in    32
``apb_rdata``   out   32      valid in the cycle with ``apb_ready`` high
``apb_ready``   out   1       ends the access phase; wait states are inserted as needed
``apb_slverr``  out   1       valid with ``apb_ready``
=============== ===== ======= ===============================================================

Every access crosses into the ``clk`` domain, so it takes at least four ``pclk`` cycles after its setup phase. An access refused because the ``clk`` side is not ready, or during ``presetn``, ends in its first cycle with ``apb_slverr``.

Registers
---------

All registers live in the ``clk`` domain and are reset by ``rst_n`` alone. An access to an address not listed ends with ``apb_slverr`` and has no effect. A write to a read-only register is ignored and ends without ``apb_slverr``. Fields not listed read as zero and ignore writes.

======= ============= ====== ========== ======================================================================
offset  name          access reset      fields
======= ============= ====== ========== ======================================================================
0x000   ID            RO     0x4B564301 block identifier
0x004   CTRL          RW     0          [0] KV_ON: 1 requests VDD_KV up, 0 requests it down; [8] FLUSH: write 1 to close every open page, reads 0
0x008   STATUS        RO/W1C 0          [1:0] POWER: 0 OFF, 1 UP, 2 ON, 3 DOWN; [4] INIT_DONE; [5] KV_IDLE; [8] FRAMING (W1C); [9] AXI_ERROR (W1C); [10] FREE_LOW (W1C, from release 1.1); [11] REFUSED (W1C, from release 1.3)
0x00C   POOL_BASE     RW     0          [31:11] base of the frame pool; [10:0] read as zero
0x010   BIAS          RW     0          [4:0] KEY_BIAS, [12:8] VALUE_BIAS, exponent bias of the group scale
0x014   IDLE          RW     256        [15:0] idle time that closes a kind's open page (Pages); 0 never closes
0x018   FREE_COUNT    RO     1024       [10:0] frames in the free list
0x01C   RELEASE       WO     --         [9:0] frame returned to the free list
0x020   PT_INDEX      RW     0          [9:0] page-table entry addressed by PT_ENTRY and PT_FILLED
0x024   PT_ENTRY      RW     0          [31] VALID, [21:16] TAG, [9:0] PAGE of the entry
0x028   PT_FILLED     RW     0          [15:0] FILLED tokens of the entry
0x02C   RELEASE_COUNT RO     0          [15:0] releases accepted since ``rst_n``, wrapping
0x030   LOW_MARK      RW     0          [10:0] THRESHOLD of the free list's low mark (from release 1.1)
======= ============= ====== ========== ======================================================================

STATUS.INIT_DONE goes high once the free list holds pages 0 to 1,023 after ``rst_n``, and stays high. STATUS.KV_IDLE is high in OFF, and in the other states when the partition is stopped and empty, as defined under Power states, and paging has no lookup or completion under way. FRAMING is set when ``in_last`` disagrees with the beat count, and AXI_ERROR when any write response is an error. A write to PT_ENTRY replaces VALID, TAG and PAGE and keeps FILLED, so a write with VALID low clears the entry. A write with VALID high to an entry that is already valid is refused with ``apb_slverr`` and has no effect, so that a lookup that has just mapped the entry cannot be overwritten. A POOL_BASE write applies to the pages looked up after it lands, and a page's two bursts always use one base. RELEASE_COUNT lets software learn whether a release cut by ``presetn`` took effect.

Free-list low mark
~~~~~~~~~~~~~~~~~~

Release 1.1 adds LOW_MARK and STATUS.FREE_LOW, so that software learns that the free list is running low before a lookup has to wait for a frame. In release 1.0 the offset 0x030 is not listed (an access ends with ``apb_slverr``) and STATUS[10] reads zero.

FREE_LOW is set at the end of every ``clk`` cycle in which FREE_COUNT is less than THRESHOLD, and reads 1 from the next cycle. The compare uses the values that FREE_COUNT and LOW_MARK hold in that cycle. FREE_LOW stays set until software writes 1 to STATUS[10], and a write of 0 there has no effect. With THRESHOLD at 0 FREE_LOW is never set. With THRESHOLD above 1,024 it is set in every cycle, since FREE_COUNT is at most 1,024.

For example, with THRESHOLD at 16, the lookup that takes the 1,009th frame brings FREE_COUNT from 16 to 15, and FREE_LOW reads 1 one cycle after FREE_COUNT reads 15. Releases that bring FREE_COUNT back to 16 or more do not clear it, but a clearing write after that does.

A write of LOW_MARK lands in the ``clk`` cycle in which the register block takes the access, which is some cycle within its APB transfer, since the transfer crosses from ``pclk``. The compare in that cycle still uses the old THRESHOLD, and from the next cycle the new one. Both LOW_MARK and FREE_LOW are on VDD, so they keep their values through OFF, UP and DOWN and while VDD_KV is off. Both are reset by ``rst_n`` alone.

Refusal record
~~~~~~~~~~~~~~

Release 1.3 adds STATUS.REFUSED, a sticky record of refused accesses, for software that issues posted APB writes behind an interconnect that does not carry ``apb_slverr`` back to the processor. Without it, such software learns of a refused write (a PT_ENTRY write with VALID high to an entry that a lookup has just mapped, say) only by reading the register back. In releases 1.0 to 1.2 STATUS[11] reads zero.

REFUSED is set at the end of every ``clk`` cycle in which the register block answers an access with an error, and reads 1 from the next cycle. The register block refuses an access to an offset that is not listed (a read or a write), a PT_ENTRY write with VALID high to an entry that is already valid, and a RELEASE write into a full free list (1,024 frames), and no other access. A read of RELEASE returns 0 without an error. REFUSED stays set until software writes 1 to STATUS[11], and a write of 0 there has no effect. A write of STATUS clears only the fields whose bits it sets, so a clear of REFUSED leaves FRAMING, AXI_ERROR and FREE_LOW as they are, and the other way round.

The APB bridge refuses some transfers on its own, and those never set REFUSED. A transfer that starts during ``presetn``, or before the ``clk`` side is out of ``rst_n`` and initialized (INIT_DONE), ends with ``apb_slverr`` in its first cycle and never reaches the register block. A transfer cut by ``rst_n`` ends with ``apb_slverr`` once the bridge sees the ``clk`` side go down, and whatever it did in the register block before the cut, ``rst_n`` clears REFUSED. Software that posts writes should therefore read INIT_DONE as 1 after ``rst_n`` before it posts, and post nothing during ``presetn``, since such a write is lost without a record.

A transfer to PT_ENTRY, PT_FILLED or a RELEASE write that the bridge drops while the register block is still waiting for paging (``presetn`` during the wait) is abandoned. APB sees ``apb_slverr`` at once. Paging may still answer the access, in the cycle in which the request falls or in the one after it, and REFUSED is set if that answer is a refusal. It is unchanged if the access is not answered or is answered without an error. A refused access has no effect, so REFUSED is its only record, and an abandoned access that took effect shows in PT_ENTRY or RELEASE_COUNT.

REFUSED lives on VDD, so it keeps its value through OFF, UP and DOWN and while VDD_KV is off. It is reset by ``rst_n`` alone, to 0; ``presetn`` leaves it as it is.

Memory layout
-------------

A window is 16 consecutive positions (the same ``pos[15:4]``) of one head and one kind. Its page-table entry has the index {kind, head, pos[9:4]}, and its tag is pos[15:10]. A window owns one 2 KB frame at POOL_BASE + PAGE x 2048, a 32-bit sum that wraps at 4 GB.

============================ ======= ===================================================
offset in the frame          bytes   contents
============================ ======= ===================================================
64k                          64      residues of token *k* (k = pos[3:0])
1024 + 32k                   32      the four outlier entries of token *k*
============================ ======= ===================================================

A token's residues are 128 signed 4-bit values, element *e* in bits [4e+3:4e] of the 64 bytes, in two's complement. The outlier entry of group *g* (elements 32g to 32g+31) is bits [64g+63:64g] of the token's 32 bytes:

========= ========= ==========================================================
bits      field     meaning
========= ========= ==========================================================
[15:0]    VALUE1    largest element, BF16 as received after rotation
[20:16]   INDEX1    its element index in the group, 0 to 31
[39:24]   VALUE2    second largest element
[44:40]   INDEX2    its index
[55:48]   SCALE     group scale, FP8 E4M3
others              zero
========= ========= ==========================================================

A page is written as two bursts, residues first: 2n beats at frame + 64k0, then n beats at frame + 1024 + 32k0, where k0 is the page's first token and n its token count.

Pages
-----

The block keeps one open page for each kind. A vector extends the open page of its kind when it has the same head and window and its position is the next one. Otherwise the open page closes and the vector opens a new one. A page also closes:

- after the vector at token 15 of its window,
- when IDLE + 2 or more cycles without a beat of its kind lie at the port between the page's last beat and the next,
- on CTRL.FLUSH, after every vector whose last beat was taken before the write began has been packed,
- during power-down.

In prefill a page therefore holds 16 tokens. In decode, where each kind's vectors go round the eight heads, every page holds one token. A vector under way at the port when CTRL.FLUSH is written may fall on either side of the flush.

When a page closes, the block looks up its window's entry:

============================ ===============================================================
entry                        outcome
============================ ===============================================================
invalid                      a frame is taken from the free list; the entry becomes valid with this tag and no tokens filled
valid, same tag              the same frame; the page's tokens are cleared in FILLED
valid, other tag             the same frame is reused in place; TAG is replaced, FILLED cleared, and the descriptor has EVICT set; nothing is taken or returned
============================ ===============================================================

The page is then written. After the last write response of the page, the page's tokens are set in FILLED if every response was a success, and a descriptor is sent. After an error response the tokens stay cleared in FILLED and the descriptor has ERROR set. Descriptors leave in the order in which pages closed.

Software returns a frame by writing RELEASE, after it has cleared the entry that mapped the frame. The block does not check this, nor that a frame released after ``rst_n`` was one that software held. A descriptor names a frame that a later wrap of its window will overwrite, so software must read a page's data before its window comes round again, 1,024 positions later.

Where requests meet
-------------------

=========================================================== =====================================================================
case                                                        outcome
=========================================================== =====================================================================
APB access to PT_ENTRY or PT_FILLED of an entry in flight   the access waits (``apb_ready`` low) until the page's descriptor has been queued
two pages of one entry                                      the second lookup waits until the first page's descriptor has been queued
lookup of an invalid entry with an empty free list          the lookup waits, and the entry is not in flight, so APB accesses to it complete; the lookup is repeated after each RELEASE
more than four pages between lookup and descriptor          the fifth lookup waits, so a write response is never held up by ``desc_ready``
RELEASE into a full free list (1,024 frames)                ``apb_slverr``, no effect
RELEASE and a lookup's pop on one free-list word            both take effect in the order paging takes them; a pop after the release can take the released frame
APB access and a lookup or completion on one entry          paging takes one operation at a time, each reading the entry and writing it back before the next starts, so the order is free and each sees the other's result
PT_ENTRY write with VALID high to a valid entry             ``apb_slverr``, no effect
fill write and drain read on one outlier list               the write goes first and the read is retried in the next cycle
CTRL.FLUSH while a page is closing for another reason       the page closes once; an empty flush has no effect
CTRL.FLUSH in any power state but ON                        no effect; a power-down closes pages itself
CTRL.KV_ON changed during UP or DOWN                        the transition completes, then the new request is followed
clear of FREE_LOW while FREE_COUNT < THRESHOLD              the set wins: FREE_LOW stays 1 (from release 1.1)
LOW_MARK write in a cycle in which FREE_COUNT changes       that cycle compares the old THRESHOLD with the old FREE_COUNT, the next cycle the new with the new (from release 1.1)
a frame taken or released in the cycle of the compare       the compare uses FREE_COUNT from before the change, which counts from the next cycle (from release 1.1)
refusal and a clear of REFUSED in one cycle                  the refusal wins and REFUSED stays 1. The register bus carries one access at a time, and a clearing write is answered without an error, so the two cannot meet at the ports and the rule holds for the register block alone (from release 1.3)
refusal in the first ``clk`` cycle after ``rst_n`` ends      cannot happen at the ports, since no access reaches the register block until INIT_DONE. The register block takes ``rst_n`` through a register, so in any cycle in which its reset is still asserted the reset wins and REFUSED stays 0 (from release 1.3)
refusal in the first ``clk`` cycle after ``presetn`` ends    cannot happen. The only refusal tied to ``presetn`` is that of an abandoned access, which paging answers while ``presetn`` is still low, and a new transfer reaches the ``clk`` side at least three ``pclk`` cycles after ``presetn`` ends (from release 1.3)
access abandoned by the bridge (``presetn`` during a wait)   REFUSED is set if paging answers the access with a refusal as its request falls or in the cycle after, and is unchanged otherwise (from release 1.3)
=========================================================== =====================================================================

Power states
------------

The partition (everything but APB, registers, sequencer, paging, its memories, the pass-through and the clamps) is on VDD_KV. Its outputs reach the ports and the always-on logic through AND clamps, so with VDD_KV off ``in_ready`` and every AXI output read as zero.

================ ======================================================================================
STATUS.POWER     the partition
================ ======================================================================================
OFF              clamped, in reset, clock stopped; ``in_ready`` low
UP               clock on with reset held for 16 cycles, then reset released, then clamps opened at cycle 17 from the edge at which STATUS.POWER becomes UP; ``in_ready`` can first be high at cycle 20, three cycles after the clamps open
ON               running
DOWN             ``in_ready`` goes low after the 32nd beat of the vector under way by the block's own count, which is the beat with ``in_last`` in a well-formed stream (at once between vectors), open pages close, and the sequencer waits for KV_IDLE: no vector in the pipeline, no open, full or draining page, no lookup waiting or in flight, no write waiting for a response, and every completion taken; then it clamps, asserts the partition's reset and stops its clock
================ ======================================================================================

Software switches VDD_KV off only in OFF and requests ON only once VDD_KV is up. The page table, the free list and every register are on VDD and survive.

Resets
------

======================= ==================================================================================================
reset                   effect
======================= ==================================================================================================
``rst_n`` alone         the whole ``clk`` domain, and the AXI port with it, since ``rst_n`` is that interface's reset and the memory fabric must be reset with it: registers to their reset values (LOW_MARK, FREE_LOW and REFUSED to 0 as well, even where a set falls in the same cycle), power state OFF, page table invalid, pages in flight lost, free list reloaded with frames 0 to 1,023 (about 260 cycles, until INIT_DONE); frames software held before are void. An APB transfer under way or started before INIT_DONE ends with ``apb_slverr``, and a cut transfer's effect may or may not have happened
``presetn`` alone       the APB bridge alone; a transfer under way is dropped, and the ``clk`` side abandons an access that was waiting for an entry, without acknowledging it. Registers and traffic are unaffected, LOW_MARK, FREE_LOW and REFUSED included
partition reset         only through the sequencer, in UP and DOWN, when the partition is idle
======================= ==================================================================================================

No port accepts a transfer while the logic behind it is in reset: ``in_ready`` is low while the partition is in reset or clamped, ``m_axi_bready`` is low in reset, and APB answers ``apb_slverr`` until the ``clk`` side is out of reset and initialized. The ``clk`` side acts only on a request that it has first seen low after its reset.
