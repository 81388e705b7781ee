=============================
Carnforth-ACQ interface
=============================

1 Top ports
===========

Every port of ``acq_top`` is listed below. Ports are synchronous to the named
clock and are sampled at its rising edge. The divided clocks exist only inside
the block, so the hub times ``clk_half`` and ``clk_qtr`` ports against its own
dividers, which ``div_sync`` keeps in phase with the block's.

==================  =====  ======  =========  ==========================================
Port                Dir    Width   Clock      Function
==================  =====  ======  =========  ==========================================
clk_core            in     1       --         1.0 GHz clock
div_sync            in     1       clk_core   high in phase 3 of the hub's dividers
rst_core_n          in     1       clk_core   synchronous reset, active low
rst_half_n          in     1       clk_half   synchronous reset, active low
rst_qtr_n           in     1       clk_qtr    synchronous reset, active low
ing_valid           in     1       clk_qtr    beat present
ing_data            in     64      clk_qtr    four samples, sample ``i`` in bits 16i+15:16i
ing_carrier         in     8       clk_qtr    carrier number of the beat
ing_time            in     24      clk_qtr    sample time of sample 0; bits 1:0 are zero
desc_valid          in     1       clk_half   descriptor present
desc_ready          out    1       clk_half   descriptor accepted when both are high
desc_data           in     64      clk_half   descriptor, section 3
s_axi_awvalid       in     1       clk_half   AXI4-Lite write address
s_axi_awready       out    1       clk_half
s_axi_awaddr        in     12      clk_half
s_axi_awprot        in     3       clk_half   ignored
s_axi_wvalid        in     1       clk_half   AXI4-Lite write data
s_axi_wready        out    1       clk_half
s_axi_wdata         in     32      clk_half
s_axi_wstrb         in     4       clk_half   byte enables
s_axi_bvalid        out    1       clk_half   AXI4-Lite write response
s_axi_bready        in     1       clk_half
s_axi_bresp         out    2       clk_half   always OKAY (00)
s_axi_arvalid       in     1       clk_half   AXI4-Lite read address
s_axi_arready       out    1       clk_half
s_axi_araddr        in     12      clk_half
s_axi_arprot        in     3       clk_half   ignored
s_axi_rvalid        out    1       clk_half   AXI4-Lite read data
s_axi_rready        in     1       clk_half
s_axi_rdata         out    32      clk_half
s_axi_rresp         out    2       clk_half   always OKAY (00)
sym_valid           out    1       clk_half   symbol transfer present
sym_ready           in     1       clk_half   transfer accepted when both are high
sym_data            out    80      clk_half   four soft symbols, section 4
sym_keep            out    4       clk_half   symbol ``j`` of the transfer is present
sym_tag             out    16      clk_half   burst tag
sym_index           out    10      clk_half   index of symbol 0 of the transfer
sym_last            out    1       clk_half   last transfer of the burst
scan_clk            in     1       --         scan shift clock, mode ``shift``
test_mode           in     1       --         test mode, 0 in function
scan_en             in     1       scan_clk   scan shift enable
scan_in             in     8       scan_clk   chain inputs
scan_out            out    8       scan_clk   chain outputs; 0 until scan is inserted
==================  =====  ======  =========  ==========================================

Every valid/ready port follows the AXI rule: once valid is high, it and the
payload stay unchanged until the cycle in which ready is also high. No port
accepts a transfer while the logic behind it is in reset. ``desc_ready``,
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``sym_valid``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low in every cycle that follows a
rising edge of their clock at which ``rst_half_n`` or ``rst_core_n`` (for
``desc_ready`` and ``sym_valid`` also ``rst_qtr_n``) is sampled low, and a
transfer at such an edge is not taken. Beats on the ingress port are ignored while ``rst_qtr_n``
or ``rst_core_n`` is asserted. A reset must be held across at least one
rising edge of each clock whose ports it closes, and ``rst_core_n`` for at
least two clk_core cycles. After any reset ``sym_valid`` stays low until
every lane is idle again. After a reset the ports behave as described in
section 6.

2 Ingress
=========

A beat carries four consecutive samples of one carrier. The beats of one
carrier arrive in time order, four samples apart. Beats of different carriers
may come in any order and in consecutive cycles. ``ing_time`` is a 24-bit
sample time that wraps.

3 Descriptors
=============

A descriptor names one burst. Its fields are as follows.

=======  =========  ===================================================
Bits     Field      Meaning
=======  =========  ===================================================
23:0     start      window start ``W``, a sample time; bits 1:0 ignored
33:24    length     burst length ``L`` in symbols after the unique word
41:34    carrier    carrier number
57:42    tag        burst tag, returned on ``sym_tag`` and in the status
63:58    --         ignored
=======  =========  ===================================================

The descriptor queue holds four descriptors. ``desc_ready`` is low during
any of the three resets, and it is high when the
queue has room, the block is out of reset and no slot is waiting to be freed
after a reset. A descriptor with ``L`` outside 64 to 536 is discarded when it
reaches the head of the queue while CONTROL enable is set, and
counted in DESC_INVALID. Descriptors are armed in the order of arrival, as
slots come free (specification, section 6). A descriptor for a carrier whose
lanes are all busy simply waits in the queue. A burst whose window opens
before it is armed is dropped and counted in DROP_LATE.

4 Symbols
=========

A transfer carries up to four soft symbols of one burst with consecutive
indices. Symbol ``j`` (0 to 3) has index ``sym_index + j``, I in bits
``20j+9:20j`` and Q in bits ``20j+19:20j+10``, both 10-bit two's
complement. Fields of symbols whose ``sym_keep`` bit is 0 are zero.

The following orders are fixed and free:

* every symbol of a detected burst leaves exactly once
* ``sym_last`` is high on exactly one transfer of a detected burst, the last
  one that the burst sends, and a burst sends nothing after it
* the order of the transfers within a burst is free, as is the interleaving
  of transfers of different bursts; the lanes are served round robin, one
  transfer at a time
* an undetected burst sends no transfer; its status says so
* a burst aborted by a reset stops sending; transfers already sent stand, and
  no ``sym_last`` follows
* a detected burst's status is queued at the edge at which its ``sym_last``
  transfer is taken, and at no other time; a burst whose ``sym_last`` has not
  been taken when a reset is sampled is aborted, and its status is neither
  queued nor counted

5 Registers
===========

5.1 Access
----------

The register file is an AXI4-Lite slave on ``clk_half`` with a 12-bit byte
address and 32-bit data. It takes one write and one read at a time. A write
is performed when both its address and its data have been accepted, and its
response follows. A read returns its data in the cycle after its address is
accepted at the earliest. ``wstrb`` selects the bytes written. Unmapped
addresses read as 0 and ignore writes, with an OKAY response.

A write takes effect at the edge where the later of its address and its data
is accepted, and a read returns the value at the edge where its address is
accepted. When a read and a write to one register are performed in the same
cycle, the read returns the value from before the write. When a counter is cleared in the
cycle of one of its events, the event is counted after the clear, so the
counter reads 1.

5.2 Map
-------

The registers are listed below. RW registers keep their values through
``rst_qtr_n`` and return to the reset value on ``rst_half_n`` or
``rst_core_n``.

=======  ==============  ====  ============  ========================================
Offset   Name            Acc   Reset         Contents
=======  ==============  ====  ============  ========================================
0x000    ID              RO    0x41435131    block identifier
0x004    CONTROL         RW    0x00000000    bit 0 enable: descriptors are armed only
                                             while set; bit 1 written 1 clears every
                                             counter, not the status queue, and
                                             reads 0
0x008    UW_LO           RW    0x00000000    unique-word codes 0 to 15
0x00C    UW_HI           RW    0x00000000    unique-word codes 16 to 31
0x010    THRESHOLD       RW    0x00001000    bits 13:0, detection threshold
0x014    SLOT_TIMEOUT    RW    0x00000400    bits 15:0, slot timeout in clk_qtr cycles
0x018    SLOT_BUSY       RO    0x00000000    bit ``k``: slot ``k`` not free
0x01C    LANE_BUSY       RO    0x00000000    bit ``i``: lane ``i`` holds a burst
0x020    BURSTS_DONE     RO    0             bursts whose status was queued
0x024    BURSTS_MISSED   RO    0             bursts processed but not detected
0x028    DROP_LATE       RO    0             bursts dropped because armed late
0x02C    DROP_TIMEOUT    RO    0             bursts dropped by the slot timeout
0x030    DESC_INVALID    RO    0             descriptors discarded for their length
0x034    STATUS_LOST     RO    0             statuses lost because the queue was full
0x040    STATUS_COUNT    RO    0             entries in the status queue, 0 to 16
0x044    STATUS_TAG      RO    0             head entry: bits 15:0 tag, bit 16 detected
0x048    STATUS_PEAK     RO    0             head entry: bits 13:0 peak metric,
                                             bits 24:16 timing ``h*``, bits 31:27 bin
0x04C    STATUS_FREQ     RO    0             head entry: bits 15:0 frequency ``F``
0x050    STATUS_POP      WO    --            any write, whatever its byte
                                             enables, removes the head entry;
                                             reads 0
=======  ==============  ====  ============  ========================================

Bits outside the listed fields read 0, and writes to read-only registers
change nothing. Counters are 32 bits and saturate. A status lost because the
queue was full is counted in STATUS_LOST and not in BURSTS_DONE. BURSTS_MISSED counts every undetected
burst, whether or not its status was queued. Address bits 1:0 are ignored,
and the counter clear needs byte enable 0. A write to UW_LO, UW_HI or
THRESHOLD applies to bursts dispatched after it, that is, to every burst
whose window ends after the write is taken and to none that has sent a
transfer or status before it. A burst in between takes either value. Reading the status registers with an empty
queue returns 0. A pop of an empty queue does nothing.

6 Collisions and resets
=======================

The outcomes where requests meet on one resource are as follows.

=========================================  ===============================================
Case                                       Outcome
=========================================  ===============================================
AXI read and write of one register in      the read returns the value before the write
one cycle
STATUS_POP and a new status in one cycle   the head is removed and the new entry is queued
STATUS_POP and a read of STATUS_*          the read returns the head from before the pop
counter clear and an event in one cycle    the counter reads 1
descriptor for a carrier or lane that is   it waits in the queue until a slot is free;
busy                                       ``desc_ready`` falls when the queue is full
two lanes with a transfer ready            round robin, one transfer a cycle at most
slot written and read                      impossible: a lane reads only a processing
                                           slot, and the writer writes only a filling one
reset during a symbol transfer             the transfer in progress is withdrawn;
                                           ``sym_valid`` is low from the first edge
                                           that samples the reset, and a burst
                                           whose ``sym_last`` is withdrawn gets no
                                           status
reset during a descriptor transfer         the descriptor is not taken
reset during an AXI transaction            the transaction is lost; no response follows
access in the first cycle after a reset    stalls until ready is high; ``desc_ready``
                                           stays low until every slot is free
=========================================  ===============================================

7 Lane ports
============

The lane's ports are registered on both sides of the boundary. They are
listed below.

=================  =====  ======  =========  ==========================================
Port               Dir    Width   Clock      Function
=================  =====  ======  =========  ==========================================
clk_core           in     1       --         clock from the top's root multiplexer
clk_run            in     1       clk_core   root gate enable
div_sync           in     1       clk_core   phase strobe, high in phase 1
rst_core_n         in     1       clk_core   lane resets from the top
rst_half_n         in     1       clk_half
rst_qtr_n          in     1       clk_qtr
rd_enable          out    1       clk_qtr    read request
rd_slot            out    1       clk_qtr    0 for slot ``2i``, 1 for slot ``2i+1``
rd_address         out    8       clk_qtr    word address
rd_data            in     128     clk_qtr    read word, four clk_qtr edges after the
                                             request leaves its register
cmd_valid          in     1       clk_half   one-cycle burst command
cmd_slot           in     1       clk_half   slot of the burst
cmd_length         in     10      clk_half   ``L``
cmd_tag            in     16      clk_half   burst tag
cmd_uw             in     64      clk_half   unique word, held from ``cmd_valid`` to ``sts_valid``
cmd_threshold      in     14      clk_half   THRESHOLD, held likewise
sts_valid          out    1       clk_half   one-cycle pulse: burst done
sts_idle           out    1       clk_half   no burst held
sts_detected       out    1       clk_half   status of the done burst
sts_peak           out    14      clk_half
sts_timing         out    9       clk_half
sts_bin            out    5       clk_half
sts_frequency      out    16      clk_half
sts_tag            out    16      clk_half
sym_valid          out    1       clk_half   symbol transfer present
sym_ready          in     1       clk_half   one-cycle grant from the top
sym_data           out    80      clk_half   as at the top
sym_keep           out    4       clk_half
sym_index          out    10      clk_half
sym_last           out    1       clk_half
sym_tag            out    16      clk_half
test_mode          in     1       --
scan_en            in     1       scan_clk
scan_in            in     4       scan_clk
scan_out           out    4       scan_clk
=================  =====  ======  =========  ==========================================

The lane registers each reset in its own domain. From the second edge of
that clock after a reset is asserted at the lane, ``sts_valid``,
``sym_valid`` and ``rd_enable`` are low and ``sts_idle`` is high, until the
reset ends.

The lane links follow these rules:

* command: the top sends ``cmd_valid`` for one cycle only to a lane that it
  holds idle, and holds the lane busy until ``sts_valid``
* done: the lane pulses ``sts_valid`` after the last symbol transfer of the
  burst has taken place, or at the end of the search when it is not detected,
  with the status fields valid in that cycle. For a detected burst the
  status fields are final from the start of tracking, before the first
  symbol transfer, and hold until the next command
* symbols: a transfer takes place in a cycle in which ``sym_valid`` and
  ``sym_ready`` are both high at the boundary. The lane holds ``sym_valid``
  and the payload until then, keeps them in the cycle after the transfer and
  presents the next transfer or lowers ``sym_valid`` in the second cycle
  after it. The top raises ``sym_ready`` for single cycles, only when it has room
  for the transfer and saw ``sym_valid`` high in the cycle before, and not to
  the same lane in the three cycles after a grant
* read: the lane reads only the slot of its current burst; the data of a
  request appears in its input register at the fourth clk_qtr edge after the
  request register is loaded
