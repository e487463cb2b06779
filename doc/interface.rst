=====================================
SNF Interface Specification
=====================================

1. Top-Level Ports
==================

The ports of ``snf_top`` are listed below. Budgets are referred to the clock at
the port registers.

===============  ===  =====  =========  ======  ===================================
Port             Dir  Width  Clock      Edge    Function
===============  ===  =====  =========  ======  ===================================
core_clk         in   1      -          south   core clock, 116 MHz
axi_clk          in   1      -          west    AXI clock, core_clk / 2, edge-aligned
rst_n            in   1      -          west    core reset, active low
axi_rst_n        in   1      -          west    register file reset, active low
adc_valid        in   1      core_clk   south   tick strobe, one cycle
adc_data         in   384    core_clk   south   32 samples, wire w in bits 12w+11:12w
out_data         out  64     core_clk   north   block beat
out_valid        out  1      core_clk   north   beat valid
out_last         out  1      core_clk   north   last beat of a block
out_ready        in   1      core_clk   north   consumer ready
s_axi_awaddr     in   12     axi_clk    west    write address
s_axi_awvalid    in   1      axi_clk    west
s_axi_awready    out  1      axi_clk    west
s_axi_wdata      in   32     axi_clk    west    write data
s_axi_wstrb      in   4      axi_clk    west    byte strobes
s_axi_wvalid     in   1      axi_clk    west
s_axi_wready     out  1      axi_clk    west
s_axi_bresp      out  2      axi_clk    west    always OKAY (0)
s_axi_bvalid     out  1      axi_clk    west
s_axi_bready     in   1      axi_clk    west
s_axi_araddr     in   12     axi_clk    west    read address
s_axi_arvalid    in   1      axi_clk    west
s_axi_arready    out  1      axi_clk    west
s_axi_rdata      out  32     axi_clk    west    read data
s_axi_rresp      out  2      axi_clk    west    always OKAY (0)
s_axi_rvalid     out  1      axi_clk    west
s_axi_rready     in   1      axi_clk    west
scan_en          in   1      scan_clk   south   shift enable
scan_mode        in   1      -          south   test mode, static
scan_in          in   20     scan_clk   south   chain inputs
scan_out         out  20     scan_clk   south   chain outputs
===============  ===  =====  =========  ======  ===================================

The input budget of ``adc_*`` is 40% of the core period (3.45 ns), that of
``out_ready`` and the output budget of ``out_*`` 65% (5.6 ns), and that of
``s_axi_*`` 50% of the AXI period in both directions.

2. Partition Ports
==================

The ports of ``snf_part`` are listed below. Every port is registered inside
the partition, except clock, reset and scan controls.

===============  ===  =====  =====  ==============================================
Port             Dir  Width  Edge   Function
===============  ===  =====  =====  ==============================================
core_clk         in   1      south  core clock, east column
rst_n            in   1      south  synchronized core reset, east column
in_valid         in   1      south  one cycle per accepted tick
in_data          in   128    south  eight samples ``z``, wire i in bits 16i+15:16i
in_flag          in   8      south  eight flags
cfg_phase        in   2      south  partition number, tied at the top
cfg_mask_en      in   1      south  MASK_EN
cfg_track_en     in   1      south  TRACK_EN
cfg_avg_shift    in   3      south  AVG_SHIFT
cfg_mark_thr     in   10     south  MARK_THR
cfg_confirm      in   3      south  CONFIRM
stat_blk_drops   out  8      south  blocks dropped, saturating
blk_valid        out  1      north  block request, then beat valid
blk_grant        in   1      north  one-cycle grant of one block, then one beat credit a pulse
blk_last         out  1      north  last beat
blk_data         out  64     north  beat
scan_en          in   1      south
scan_mode        in   1      south
scan_in          in   4      south
scan_out         out  4      south
===============  ===  =====  =====  ==============================================

3. Registers
============

All registers are 32 bits wide at word addresses, and address bits 1:0 are
ignored. Unlisted addresses read 0 and ignore writes. Reserved bits read 0.
Every access gets the OKAY response, and section 4.1 gives the timing of
reads and writes. Writes honour ``WSTRB`` byte by byte, and a write to
``WIRE[w]`` with at least one strobe set clears the wire's restoration
state.

=======  ============  ====  ===========================================================
Address  Name          Type  Fields
=======  ============  ====  ===========================================================
0x000    ID            RO    0x534E4601
0x004    CTRL          RW    0 MASK_EN, 1 TRACK_EN
0x008    THRESH        RW    15:0 THR_HI, 31:16 THR_LO
0x00C    FE_CTRL       RW    3:0 LEAK_SHIFT, 12:8 MEDIAN_MIN
0x010    TRACK         RW    2:0 AVG_SHIFT, 17:8 MARK_THR, 22:20 CONFIRM
0x020    TICK_DROP     RO    15:0 ticks dropped by the capture, saturating
0x024    BLK_DROP      RO    8 bits a partition, partition p in bits 8p+7:8p
0x028    BLOCKS        RO    15:0 blocks whose last beat was transferred on out_data, wrapping
0x02C    MEDIAN        RO    15:0 last median of group A, 31:16 of group B
0x100    WIRE[0..31]   RW    11:0 PEDESTAL, 31:16 BETA; at 0x100 + 4w
=======  ============  ====  ===========================================================

Status registers are cleared by a core reset and keep counting through an AXI
reset. Configuration registers take their defaults (SNF Specification,
section 7) at an AXI reset and keep their contents through a core reset.

4. Requests that Meet
=====================

Every place where two requests can meet on one register, memory or port is
listed in this section with its outcome. Edges are rising edges. Every edge
of ``axi_clk`` is also an edge of ``core_clk``, and an AXI edge below means
such an edge.

4.1 Register access
-------------------

The slave holds at most one write address, one write data word and one read
at a time. A write is performed at the AXI edge after the later of its
address and data handshakes, provided no write response is waiting, and
``BVALID`` rises at that same edge. A read takes the register values at the
edge that accepts its address, and ``RVALID`` rises at the next AXI edge.
The cases are listed below.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
Write address and data in different cycles      each is held until the other arrives, and
                                                ``AWREADY`` or ``WREADY`` stays 0 from its own
                                                handshake until the write is performed
Second write while ``BVALID`` waits for         its address and data are accepted, one of each,
``BREADY``                                      and the write is performed at the AXI edge after
                                                the one that takes the first response
Read and write of one register, all             the read returns the value before the write
handshakes at one edge
Read accepted at the edge where a write's       the read returns the value before the write. A
``BVALID`` rises                                read accepted at any later edge returns the new
                                                value
Read address while a read is outstanding        ``ARREADY`` is 0 from the address handshake
                                                until the edge that takes the read response, so
                                                the next address is accepted one AXI edge later
                                                at the earliest
Reads and writes otherwise                      the channels are independent, with no priority,
                                                and their order is free
Write with ``WSTRB`` = 0                        OKAY, no register changes, and a write to
                                                ``WIRE[w]`` does not clear the restoration state
Write to a read-only or unlisted address        ignored, OKAY
Two writes to one ``WIRE[w]`` between two       the tick uses the last values, and the wire's
ticks                                           restoration state is cleared once
Read of a status register while it counts       the value held just before the edge that accepts
                                                the address, all bits from that edge, never a
                                                torn value
==============================================  ===================================================

``BLOCKS`` counts a block at the second core edge after the edge that
transfers its last beat on ``out_data``. ``TICK_DROP`` counts a dropped strobe
at the edge that samples it. ``MEDIAN`` changes, both halves at once, at the
30th core edge after the tick's edge A (section 4.2).

4.2 Configuration and ticks
---------------------------

A tick is accepted at the core edge that samples ``adc_valid`` high (edge A).
A register write is in effect for that tick when its ``BVALID`` rises at or
before edge A. This covers the front end's pedestal, coefficient, thresholds
and leak, the median units' ``MEDIAN_MIN``, the clearing of a written wire's
restoration state, and the configuration that the partitions take for a
block. A write whose ``BVALID`` rises after edge A takes effect from the next
accepted tick. The cases are listed below.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
Write to ``WIRE[w]`` in the cycles of a tick    the rule above decides between this tick and the
                                                next, for the new values and the clear of ``U``
                                                alike
Configuration write during a block              both blocks of a wire keep the configuration in
                                                effect for its final tick E, and later blocks
                                                use the new one
Register file reset against a tick              the defaults and the clear of every wire's ``U``
                                                follow the same rule, with the edge at which the
                                                synchronized reset asserts in place of ``BVALID``
``adc_valid`` within 39 cycles after an         the strobe is dropped and counted in
accepted tick                                   ``TICK_DROP``, saturating at 65,535, and the tick
                                                in flight is not disturbed. A strobe 40 cycles
                                                after an accepted tick is accepted
``adc_valid`` during a core reset and the       ignored and not counted
start-up wait (SNF Specification, section 8.3)
==============================================  ===================================================

4.3 Block transfer from the partitions
--------------------------------------

The merge grants every partition that requests while one of the output
buffer's seven slots is free, one grant a cycle, and reserves a slot at each
grant. A partition is granted again only after its previous block has been
written into the buffer. The cases are listed below, with cycle g the one in
which ``blk_grant`` is 1 for the grant.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
Several partitions request in one cycle         round robin in the order p+1, p+2, p+3, p, where
                                                p is the partition granted last. After a core
                                                reset partition 0 comes first
Two partitions send at once                     both are received. Each has a queue of four
                                                beats, and the buffer takes one beat a cycle from
                                                the queues in turn
``blk_grant`` pulses during a block             each returns one beat credit. The grant brings
                                                four, the header takes one, and the merge
                                                returns one for each of the block's first 29
                                                beats written into the buffer
A partition without a credit                    reads no sample beat until a credit returns, so
                                                a queue never holds more than four beats
A partition requests while no slot is free      the request waits with ``blk_valid`` held at 1
                                                and no grant is given
The granted partition's ``blk_valid`` around    the partition holds ``blk_valid`` at 1 in cycles
the grant                                       g and g+1 and at 0 in g+2, and sends its header
                                                in g+3. The merge ignores ``blk_valid`` up to g+2
                                                and takes beats from g+3 until ``blk_last``
Transform writes and beat reads on the          the transform's writes go first, so sample beats
partition's reorder SRAM                        on ``blk_`` can have gaps, which the merge accepts
Slot decision while both output slots are       the slot that this beat frees is not counted.
full, in the cycle of the last beat that        The block is dropped, counted in
frees one                                       ``stat_blk_drops`` and reported by the gap bit
==============================================  ===================================================

4.4 Output buffer and stream
----------------------------

Blocks may complete in the buffer out of order, but are read in the order of
their grants. A block is read from the buffer only after all 33 of its beats
have been written. Its slot is released when the read of its last beat is
issued, and the merge can grant into it from the next cycle. The cases are
listed below.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
``out_ready`` is 0 while a header is on         the header, ``out_valid`` and ``out_last`` hold
``out_data``                                    until a cycle with ``out_ready`` = 1 transfers it.
                                                The buffer keeps taking blocks while slots are
                                                free
``out_ready`` is 0 while ``out_valid`` is 0     the next beat is loaded regardless, because
                                                ``out_valid`` never waits for ``out_ready``
``out_ready`` is 0 within a block               the beat holds, and no beat is skipped or repeated
``out_ready`` is 1 while complete blocks are    a beat leaves at every edge, also from the last
buffered                                        beat of one block to the header of the next
Buffer write and read on one word               never. A slot is written only after it is
                                                reserved and read only after it is complete
Slot reserved and released in one cycle         both are counted
All seven slots reserved                        no grant until a slot is released
==============================================  ===================================================

4.5 Resets
----------

The resets take effect and end at the edges given in the SNF Specification,
section 8.2. The cases in which a reset meets a transfer are listed below.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
Register file reset during an AXI transfer      at the edge where the reset asserts,
                                                ``AWREADY``, ``WREADY`` and ``ARREADY`` fall, a
                                                write that was taken but not performed and a
                                                read that was accepted but not answered are
                                                lost, and a waiting ``BVALID`` or ``RVALID``
                                                falls without a handshake
AXI access in the first cycle after the         accepted, because the ready signals rise at the
register file reset ends                        edge where the reset ends
Core reset during an output block               the block is cut without ``out_last``, and
                                                ``out_valid`` falls at the edge where the reset
                                                asserts. The next block of every wire has the gap
                                                bit set and sequence number 0
Core reset during an AXI read of a status       the read returns the value at the edge that
register                                        accepts its address, 0 if the reset asserted at an
                                                earlier edge. A read accepted at the edge where
                                                the reset asserts returns the value before the
                                                reset
Core reset alone against the register file      no effect, the registers keep their contents
                                                and AXI transfers go on
==============================================  ===================================================
