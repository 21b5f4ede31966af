Stream engine interface
=======================

The stream engine moves bulk-stream data between system memory and four
USB 3.2 Gen 2 link layers for one xHCI host controller. Software rings a
doorbell for an endpoint and a stream, the device selects a stream with ERDY,
and the engine resolves the stream ID to its stream context, walks the
stream's transfer ring and moves the data. This document states what you see
at the fabric, link and register ports and in memory, fully enough to build
a testbench from. Field layouts follow the xHCI specification (section 4.12,
Streams, and section 6.4, Transfer Request Blocks), cut down as stated here.

All numbers are decimal unless written with ``0x``. Byte order is little
endian everywhere: byte 0 of a word is bits [7:0].

Ports
-----

Clocks, resets and phase
~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ====== ==========================================================
signal                    dir   width  meaning
========================= ===== ====== ==========================================================
``clk_core``              in    1      800 MHz fabric clock; 100 MHz scan clock in shift mode
``rst_core_n``            in    1      block reset, active low, asynchronous at the pin
``rst_port_n``            in    1      link-interface reset, active low, asynchronous at the pin
``rst_reg_n``             in    1      register-port reset, active low, asynchronous at the pin
``divider_sync``          in    1      sets the phase of both divided clocks, on ``clk_core``
``clk_port_phase``        out   1      high in the core cycle that ends with a rising ``clk_port`` edge
``clk_reg_phase``         out   1      high in the core cycle that ends with a rising ``clk_reg`` edge
``test_mode``             in    1      selects the pin clock for all three trees and bypasses resets
``scan_en``               in    1      scan shift enable
``scan_in[15:0]``         in    16     scan chain inputs
``scan_out[15:0]``        out   16     scan chain outputs (low in the RTL, stitched after placement)
========================= ===== ====== ==========================================================

``clk_port`` (400 MHz) and ``clk_reg`` (200 MHz) are made inside the block
by dividing ``clk_core`` by 2 and by 4. They are not pins. The link ports are
timed on ``clk_port`` and the register port on ``clk_reg``, so the top must
drive and sample them from matched dividers that share ``divider_sync``.

Fabric (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~

The fabric port is an AXI4 manager as defined by the AMBA AXI protocol
specification, with these signals and no others:

======= =====================================================================================
channel signals
======= =====================================================================================
AW      ``m_axi_awvalid``, ``m_axi_awready``, ``m_axi_awid[3:0]``, ``m_axi_awaddr[47:0]``,
        ``m_axi_awlen[7:0]``, ``m_axi_awsize[2:0]``, ``m_axi_awburst[1:0]``,
        ``m_axi_awcache[3:0]``, ``m_axi_awprot[2:0]``
W       ``m_axi_wvalid``, ``m_axi_wready``, ``m_axi_wdata[127:0]``, ``m_axi_wstrb[15:0]``,
        ``m_axi_wlast``
B       ``m_axi_bvalid``, ``m_axi_bready``, ``m_axi_bid[3:0]``, ``m_axi_bresp[1:0]``
AR      ``m_axi_arvalid``, ``m_axi_arready``, ``m_axi_arid[3:0]``, ``m_axi_araddr[47:0]``,
        ``m_axi_arlen[7:0]``, ``m_axi_arsize[2:0]``, ``m_axi_arburst[1:0]``,
        ``m_axi_arcache[3:0]``, ``m_axi_arprot[2:0]``
R       ``m_axi_rvalid``, ``m_axi_rready``, ``m_axi_rid[3:0]``, ``m_axi_rdata[127:0]``,
        ``m_axi_rresp[1:0]``, ``m_axi_rlast``
======= =====================================================================================

Every burst is INCR (``burst = 1``) with 16-byte beats (``size = 4``), at most
16 beats long, and never crosses a 4 KB boundary. ``cache`` is 0b0011 and
``prot`` is 0b000. Addresses are 16-byte aligned; a transfer that starts or
ends inside a beat uses the write strobes, or ignores the unread bytes.

``m_axi_bready`` is held high. ``m_axi_rready`` is held high outside reset,
because a read is issued only when its data has room reserved. Inside a write
burst ``m_axi_wvalid`` never drops while ``m_axi_wready`` is high.

The IDs are allocated as follows. Transactions with one ID complete in order,
as AXI requires; transactions with different IDs may complete in any order.

====== ========================================= ============================
ID     reads                                     writes
====== ========================================= ============================
0 to 3 payload of link 0 to 3 (one burst each)   payload of link 0 to 3
4      transfer descriptor (TRB) fetches         event TRBs
5      stream-context fetches                    stream-context write-backs
6-15   not used                                  not used
====== ========================================= ============================

A response other than OKAY sets ``FABRIC_ERROR`` in ``IRQ_STATUS``. The data
of an erroneous read is used as returned and an erroneous write is not
repeated. Software must treat the affected transfers as lost.

Links (``clk_port``)
~~~~~~~~~~~~~~~~~~~~

Each link ``N`` (0 to 3) has a transmit direction (engine to link layer) and
a receive direction (link layer to engine), each a valid/ready stream of
32-bit words:

========================= ===== ===== ==================================================
signal                    dir   width meaning
========================= ===== ===== ==================================================
``linkN_tx_valid``        out   1     word valid
``linkN_tx_ready``        in    1     link layer takes the word
``linkN_tx_data[31:0]``   out   32    word, byte 0 in bits [7:0]
``linkN_tx_sop``          out   1     first word of a packet
``linkN_tx_eop``          out   1     last word of a packet
``linkN_tx_empty[1:0]``   out   2     unused bytes at the top of the ``eop`` word
``linkN_rx_valid``        in    1     word valid
``linkN_rx_ready``        out   1     engine takes the word
``linkN_rx_data[31:0]``   in    32    word
``linkN_rx_sop``          in    1     first word of a packet
``linkN_rx_eop``          in    1     last word of a packet
``linkN_rx_empty[1:0]``   in    2     unused bytes at the top of the ``eop`` word
``linkN_rx_error``        in    1     with ``eop``: the packet failed its CRC and must be dropped
========================= ===== ===== ==================================================

A word moves in a cycle in which valid and ready are both high. Once valid
is high it stays high, with the word unchanged, until the word moves. The
engine never lowers ``linkN_tx_valid`` inside a data packet once it has
started, so a packet leaves the port without a gap while ready is high.

Registers (``clk_reg``)
~~~~~~~~~~~~~~~~~~~~~~~

===================== ===== ===== ==========================================================
signal                dir   width meaning
===================== ===== ===== ==========================================================
``reg_req``           in    1     request; held high, with its fields, until ``reg_ack``
``reg_write``         in    1     1 for a write
``reg_addr[15:0]``    in    16    byte address, 4-byte aligned
``reg_wdata[31:0]``   in    32    write data
``reg_ack``           out   1     one-cycle acknowledge; ``reg_rdata`` and ``reg_error`` valid with it
``reg_rdata[31:0]``   out   32    read data, 0 on a write
``reg_error``         out   1     the address is not mapped, or not aligned
``reg_irq``           out   1     level interrupt: any bit of ``IRQ_STATUS`` that is enabled
===================== ===== ===== ==========================================================

A request is sampled on a rising ``clk_reg`` edge with ``reg_req`` high. The
engine acknowledges it in a later cycle, after which you may lower
``reg_req`` or present the next request in the very next cycle. Accesses are
carried out one at a time in the order they arrive, so a configuration write
followed by a doorbell always sees the new configuration. An access takes
at most 12 ``clk_reg`` cycles from request to acknowledge while the engine is
out of reset, except a doorbell that finds the doorbell queue full, whose
acknowledge waits until the queue has room.

Register map
------------

Unlisted addresses, and any address with bits [1:0] not zero, answer with
``reg_error`` and read as 0; a write to them changes nothing. Reserved bits
read as 0.

Global registers
~~~~~~~~~~~~~~~~

======= ================= ===== ============ =====================================================
offset  name              type  reset        fields
======= ================= ===== ============ =====================================================
0x0000  ``ID``            RO    0x58534501   block identifier and version
0x0004  ``CONTROL``       RW    0            [0] ``RUN``: doorbells and ERDYs are acted on
0x0008  ``STATUS``        RO    0            [0] ``RUN`` as written, [1] ``EVENT_RING_FULL``,
                                             [2] ``PORT_ABORT``: a link reset is being cleaned up
0x0010  ``EVENT_BASE_LO`` RW    0            [31:4] event ring address bits [31:4]
0x0014  ``EVENT_BASE_HI`` RW    0            [15:0] event ring address bits [47:32]
0x0018  ``EVENT_SIZE``    RW    0            [12:0] entries in the event ring, 2 to 4096
0x001C  ``EVENT_DEQUEUE`` RW    0            [12:0] index of the next entry software will read
0x0020  ``EVENT_ENQUEUE`` RO    0x80000000   [12:0] index of the next entry the engine writes,
                                             [31] producer cycle state
0x0024  ``IRQ_STATUS``    W1C   0            [0] ``EVENT``, [1] ``FABRIC_ERROR``, [2] ``DOORBELL_ERROR``
0x0028  ``IRQ_ENABLE``    RW    0            enables for the bits of ``IRQ_STATUS``
0x0030  ``AR_TABLE_LO``   RW    see below    read-slot owners, slots 0 to 7, 4 bits each
0x0034  ``AR_TABLE_HI``   RW    see below    read-slot owners, slots 8 to 15
0x0038  ``AW_TABLE_LO``   RW    see below    write-slot owners, slots 0 to 7
0x003C  ``AW_TABLE_HI``   RW    see below    write-slot owners, slots 8 to 15
0x0800  ``DOORBELL``      WO    n/a          [4:0] endpoint index, [31:16] stream ID; reads as 0
======= ================= ===== ============ =====================================================

A slot field holds 0 to 3 for a slot owned by that link and 4 to 15 for a
free slot. After reset each link owns three evenly spread slots on each
channel and four are free:

==== === === === === === === === === === === === === === === === ===
slot 0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15
==== === === === === === === === === === === === === === === === ===
own  0   1   2   3   f   0   1   2   3   f   0   1   2   3   f   f
==== === === === === === === === === === === === === === === === ===

So ``AR_TABLE_LO`` and ``AW_TABLE_LO`` reset to 0x210F3210 and the ``_HI``
registers to 0xFF3210F3 (f is written as 0xF).

Endpoint registers
~~~~~~~~~~~~~~~~~~

Endpoint ``E`` (0 to 31) has four registers at ``0x1000 + 16 * E``:

====== ================ ===== ===== ================================================================
offset name             type  reset fields
====== ================ ===== ===== ================================================================
+0x0   ``EP_CONFIG``    RW    0     [0] ``ENABLE``, [1] ``DIR_IN`` (1: device to host),
                                    [5:4] ``LINK``, [11:8] ``MAX_PSTREAMS``, [19:16] ``DEVICE_EP``
+0x4   ``EP_ARRAY_LO``  RW    0     [31:4] primary stream-context array address bits [31:4]
+0x8   ``EP_ARRAY_HI``  RW    0     [15:0] primary stream-context array address bits [47:32]
+0xC   ``EP_STATE``     RO    0     [1:0] state (0 idle, 1 moving, 2 switching), [31:16] selected stream
====== ================ ===== ===== ================================================================

The primary array has ``2^(MAX_PSTREAMS+1)`` entries (``MAX_PSTREAMS`` 0 to 14).
On a link, an endpoint is known by ``DEVICE_EP`` and ``DIR_IN``; two enabled
endpoints must not share ``LINK``, ``DEVICE_EP`` and ``DIR_IN``. Change
``EP_CONFIG`` or the array address only while the endpoint is disabled and
idle, because cached stream contexts are not flushed by a configuration
write.

Doorbells
~~~~~~~~~

A write to ``DOORBELL`` tells the engine that the stream has new TRBs. The
engine sends a PRIME packet for the stream on the endpoint's link, in the
order the doorbells were written, and starts a lookup of the stream, so its
context and first TRB are usually cached before the device selects it. A doorbell for a disabled endpoint, or with
stream ID 0, is dropped and sets ``DOORBELL_ERROR``. A doorbell while
``RUN`` is 0 is dropped without an error. An ERDY while ``RUN`` is 0 is
dropped.

Memory structures
-----------------

Stream contexts
~~~~~~~~~~~~~~~

A stream context is 16 bytes and 16-byte aligned.

=========== ===================================================================
bits        field
=========== ===================================================================
[0]         ``DCS``: dequeue cycle state
[3:1]       ``SCT``: 1 = primary transfer ring, 0 = secondary transfer ring,
            2 to 7 = secondary array of ``2^(SCT+1)`` entries
[47:4]      ``TR_DEQUEUE``: ring address bits [47:4], or the secondary array address
[63:48]     ignored
[80:64]     ``ACK_OFFSET``: bytes of the TRB at ``TR_DEQUEUE`` already transferred
[127:81]    ignored
=========== ===================================================================

Stream ID ``S`` of an endpoint with ``P = MAX_PSTREAMS + 1`` resolves so:

1. The primary index is ``S mod 2^P``. Its entry is read from the primary array.
2. If its ``SCT`` is 1, that entry is the stream's context.
3. If its ``SCT`` is 2 to 7, the secondary index is ``S >> P``. It must be below
   ``2^(SCT+1)``; the entry at that index in the secondary array, whose ``SCT``
   must be 0, is the stream's context.
4. Any other case is an invalid stream: the engine writes a transfer event
   with completion code 34 and TRB pointer 0, and ends the stream on the link.

The engine caches contexts and writes the context back to the same address
when it leaves the cache, if its position moved. A write-back writes all 16
bytes: ``SCT`` as read, and 0 in bits [63:48] and [127:81]. Software must not
change a stream context while its endpoint is enabled.

Transfer TRBs
~~~~~~~~~~~~~

A TRB is 16 bytes and 16-byte aligned. A transfer ring is a chain of
segments joined by link TRBs, as in xHCI section 4.9.

=========== ====================================================================
bits        field
=========== ====================================================================
[47:0]      normal TRB: data buffer address (any byte alignment);
            link TRB: next segment address (bits [3:0] ignored)
[63:48]     ignored
[80:64]     normal TRB: transfer length in bytes, 1 to 65536 (0 means 65536)
[95:81]     ignored
[96]        ``C``: cycle bit
[97]        ``TC``: toggle cycle, link TRBs only
[101]       ``IOC``: interrupt on completion, normal TRBs only
[111:106]   type: 1 normal, 6 link
=========== ====================================================================

A TRB belongs to the engine when its ``C`` equals the stream's cycle state.
The engine stops at the first TRB whose ``C`` does not match. A link TRB moves
the dequeue position to its segment address and, if ``TC`` is set, inverts the
cycle state. A normal TRB is one transfer descriptor; chained TDs are not
supported. A TRB of any other type completes with code 5 (TRB error), and the
engine moves past it.

Event ring
~~~~~~~~~~

The event ring is one segment of ``EVENT_SIZE`` 16-byte entries at
``EVENT_BASE``. The engine writes entry ``EVENT_ENQUEUE`` with the producer
cycle state in bit 96, advances the index, and inverts the cycle state when
the index wraps to 0. ``EVENT_ENQUEUE`` returns to 0 only at a core reset, so
program the ring before you set ``RUN``. The ring is full when the next index would equal
``EVENT_DEQUEUE``; the engine then holds further events, and the transfers
that wait for them, until software moves ``EVENT_DEQUEUE``.

=========== ====================================================================
bits        field
=========== ====================================================================
[47:0]      address of the TRB the event reports (0 for code 34)
[63:48]     stream ID
[87:64]     residual: bytes of the TRB not transferred
[95:88]     completion code
[96]        cycle bit
[111:106]   type, 32 (transfer event)
[116:112]   endpoint index
=========== ====================================================================

The residual of a code-26 event is the length of the TRB at the
acknowledged position, after any link TRBs there are followed, less its
acknowledged bytes, or 0 if that TRB does not belong to the engine or is not
a normal TRB. A code-5 event has a residual of 0.

================ ==== ===========================================================
completion code  hex  when
================ ==== ===========================================================
1 success        0x01 a normal TRB with ``IOC`` has all its bytes transferred
5 TRB error      0x05 a TRB of a type other than normal or link
13 short packet  0x0D an IN TRB ended by a data packet shorter than 1,024 bytes that
                          leaves bytes of the TRB unwritten
26 stopped       0x1A the stream was selected on a link when the link was reset
34 invalid ID    0x22 the stream ID does not resolve (see above)
================ ==== ===========================================================

A short packet that leaves bytes of its TRB unwritten always writes an event,
with or without ``IOC``. A data packet shorter than 1,024 bytes that fills its
TRB completes it as any other, with code 1 if ``IOC`` is set. An event
for an IN TRB is written only after the B responses of all of the TRB's data
writes have returned, so the data is visible before the event. ``IRQ_STATUS``
bit ``EVENT`` is set, and ``reg_irq`` can rise, only after the event's own B
response. Events of one stream are written in TRB order. The order of events of
different streams, endpoints or links is given in `Where requests meet`_.

Link packets
------------

Every packet starts with a three-word header. A transaction packet (TP) is
the header alone. A data packet (DP) is the header followed by its payload,
with ``empty`` on the last word giving the unused top bytes.

====== ======== ==================================================================
word   bits     field
====== ======== ==================================================================
0      [31:28]  type: 1 DP, 2 ACK, 3 NRDY, 4 ERDY, 5 PRIME, 6 END
0      [27:24]  ``DEVICE_EP``
0      [23]     direction, 1 for IN
0      [15:0]   stream ID
1      [4:0]    sequence number
1      [9:5]    ``NUMP``: packets the receiver can take, counted from the sequence number
1      [10]     retry
1      [26:16]  payload length in bytes, DP only, 1 to 1024
2      [31:0]   0
====== ======== ==================================================================

Fields not listed are sent as 0 and ignored on receipt. A received packet
whose endpoint or direction does not match an enabled endpoint of that link,
or whose layout is wrong (a TP that is not three words, a DP whose length
does not match its words), is dropped. A PRIME or END from the link, a type
of 0 or 7 to 15, an ACK for an IN endpoint and a DP for an OUT endpoint are
dropped as well, all without an answer.

A packet that arrives with ``linkN_rx_error`` is dropped as well. The link
layer retries every header packet that fails its check, as in the link-level
header packet retry of USB 3.2. It therefore delivers again every TP that it
reported with ``rx_error``, and the good copy arrives ahead of any later
packet of that link. A TP with the error changes no state in the engine, so
an ERDY, NRDY or ACK with a CRC error neither selects, deselects nor
acknowledges anything until its copy arrives. A DP with ``rx_error`` failed
the check of its payload and is not delivered again. It is dropped, and on
the selected IN stream it can be answered with a retry (see `IN endpoints`_).

=========== ============== ================================================================
packet      direction      meaning
=========== ============== ================================================================
PRIME       engine to link the stream has new TRBs (one per doorbell)
ERDY        link to engine the device selects the stream, gives the sequence number of its next
                           DP, and grants ``NUMP`` packets (OUT) or asks to send (IN)
NRDY        link to engine the device deselects the stream
DP          both           a data packet of up to 1,024 bytes
ACK         both           OUT: the device accepted every DP before ``seq``;
                           IN: the engine asks for ``NUMP`` DPs from ``seq``; retry set
                           asks for ``seq`` again
END         engine to link the selected stream has no more TRBs and is deselected
=========== ============== ================================================================

Stream protocol
---------------

The engine keeps two positions for every stream that it has seen: the
acknowledged position, which the device has confirmed, and the fetch
position, up to which data has been read from memory (OUT) or requested from
the device (IN). A position is a TRB address, a byte offset within that TRB
and a cycle state.

A DP's sequence number is its packet count in the stream modulo 32, counted
from the stream's first DP. It does not restart when the stream is selected
again, so a DP left on the link from an earlier selection never matches a
number the receiver expects for other data. The engine does not keep the count
while a stream is not selected. The device gives it in the sequence number of
every ERDY, which is that of the stream's next DP and equals the engine's
acknowledged position. On an OUT stream it is the DP that the device expects
next. On an IN stream it is the DP that the device sends next, so an IN device
sends ERDY for a stream only once it has the engine's answer to every DP it
sent on that stream.

Sequence numbers are compared as distances modulo 32. The distance of
``x`` from a reference ``r`` is (``x`` - ``r``) mod 32, from 0 to 31. Of two
numbers, the one with the larger distance from the same reference is further,
and ``x`` lies in the window from ``r`` up to but not including ``e`` when its
distance from ``r`` is below that of ``e``. No window is longer than four
packets, so a distance of 28 to 31 stands for a number 1 to 4 behind the
reference. A stream whose count passes 31 goes on at 0.

An endpoint has at most one selected stream. A link serves at most one
selected OUT stream and one selected IN stream at a time. An ERDY for a second
endpoint of the same direction on that link waits until the first stream is
deselected, and one ERDY waits for each endpoint, the newest replacing an
older one.

The engine follows at most three link TRBs in a row. A fourth is taken as a
TRB that does not belong to the engine. A TRB whose acknowledged offset is at
or past its length is complete and is passed over.

OUT endpoints
~~~~~~~~~~~~~

1. A doorbell sends PRIME(stream).
2. ERDY(stream, ``seq``, ``NUMP``) selects the stream, with ``NUMP`` packets
   of credit from ``seq``. If another stream of the endpoint was selected,
   that stream is deselected first as by NRDY.
3. The engine sends DPs in order from the fetch position. The first DP of the
   selection carries the ``seq`` of the ERDY, and each further DP the next
   number. A DP carries the bytes of one TRB only, 1,024 of them unless the
   TRB ends sooner. A DP starts only if its number lies before the credit
   end, which is ``seq`` + ``NUMP`` of the ERDY or of the last ACK taken,
   with ``NUMP`` counted up to 4. At most four DPs are sent beyond the last
   acknowledged one. A DP of a TRB with ``IOC`` also waits while the
   completion events that the link's OUT direction still owes, together
   with the DPs sent beyond the acknowledged one, number four.
4. ACK(``seq``, ``NUMP``) from the device acknowledges every DP before ``seq``
   and moves the credit end to ``seq`` + ``NUMP``. The credit end moves as
   soon as the engine takes the ACK, so no DP starts beyond it while the
   acknowledged position advances by those DPs. When every byte of a TRB is
   acknowledged, the TRB completes. With retry set, the engine rewinds the
   fetch position to the acknowledged position and sends again from
   ``seq``. An ACK whose ``seq`` is further from the acknowledged number
   than the next DP the engine will start answers a copy (step 7). It
   acknowledges every DP started, and the DPs that follow are copies up to
   ``seq``, so each draws the device's answer in turn. An ACK behind the
   acknowledged number, or more than four DPs ahead of it, is dropped.
   The engine takes every ACK of the selected stream when it arrives. While
   it applies one, it keeps the newest further ACK and applies that one
   next. Applying an ACK never waits for the event ring. The completion
   events it owes wait in TRB order, at most four for each link, while the
   acknowledged position moves on.
5. NRDY(stream) deselects the stream. Packets not yet sent are freed, and the
   fetch position goes back to the acknowledged position, so the data is read
   again after the next ERDY. The engine acts on a deselecting NRDY or ERDY
   within 6 port cycles after the packet's last word, whatever the event
   ring holds, and the link's next OUT selection does not wait for the
   events that the old stream owes. An ACK that arrives after the deselecting packet is dropped,
   as for a stream that is not selected. From then on it hands no DP or END of the old selection to
   the link's transmit side, and it withdraws an END that the transmit side
   has not taken. The transmit side in turn drops an END that it holds and
   has not started on the link, when an NRDY for the END's stream or an
   ERDY for any stream of its endpoint arrives. It does so even when the
   OUT unit has already left the stream. No END of the old selection starts
   later than 8 port cycles after the deselecting packet's last word,
   whatever ``tx_ready`` does. An END that still waits then is never sent,
   so it cannot end the selection that a later ERDY makes. A packet
   has started once its first word is offered on ``linkN_tx_valid``, and a
   started packet is always sent whole. Dropping the END changes no other
   packet and keeps the order of those that remain. The
   transmit side holds at most one packet that has not started besides the
   one on the link. If that packet is a DP of the old selection, it starts
   once the link has taken the packet ahead of it, so with ``tx_ready``
   high no DP of the old selection starts later than 270 port cycles after
   the deselecting packet's last word.
6. When the next TRB does not belong to the engine and every DP is
   acknowledged, the engine sends END(stream) and deselects the stream.
7. The device takes only the DP with the number it expects. It answers a DP
   whose number is 1 to 4 behind that one, a copy of a DP it has taken
   already, with ACK(expected, ``NUMP``) and drops its payload. The engine
   can send such a copy after an ACK of the device was dropped because the
   stream was not selected when it arrived.

IN endpoints
~~~~~~~~~~~~

1. A doorbell sends PRIME(stream).
2. ERDY(stream, ``seq``) selects the stream, and ``seq`` is the sequence
   number the engine expects. Once the TRB at the stream's position is known
   to belong to the engine, the engine sends ACK(``seq``, ``NUMP``). The
   free count is the number of free packet buffers of the link (0 to 2),
   and a buffer whose accepted DP is being written to memory counts as
   free.
3. The device sends DP(``seq``) with consecutive sequence numbers, at most
   ``NUMP`` of them from the ``seq`` of the last ACK.
4. The engine accepts a DP only inside its current grant. The grant is empty
   when the stream is selected, and each ACK of the selection moves its end
   to the ACK's ``seq`` plus ``NUMP`` if that is further from the expected
   number. The end never moves back. A DP is inside the grant when its number
   lies in the window from the expected number to the grant end. For a DP
   that arrives while the ACK granting it is still inside the engine, the
   outcome is free: the DP is accepted, or refused as outside the grant.
5. The engine also accepts a DP only while the TRB at its position is known
   to belong to the engine. A DP that arrives while that TRB is being
   fetched, for example after the DP before it filled its TRB or ended it
   as a short packet, waits in the engine until the fetch returns. If the
   TRB belongs to the engine, the DP is then judged as in step 6. If it
   does not, the DP is dropped, and the END of step 10 answers it, since
   END answers every DP after the last ACK.
6. A DP with the expected sequence number, inside the grant, held in a
   receive buffer and without ``rx_error`` is accepted: its payload is
   written from the fetch position, and the engine sends ACK(``seq``+1,
   ``NUMP``). A DP with the expected number that has ``rx_error``, finds no
   free packet buffer or comes outside the grant is dropped and answered
   with ACK(expected, retry set). A DP with any other sequence number is
   dropped without an answer, with or without ``rx_error``, so a retry ACK
   always carries the number the engine expects and never acknowledges a DP
   it has not taken.
7. The ``NUMP`` of every ACK of steps 2 and 6 is the rest of the current
   grant, (grant end - ``seq``) mod 32, plus the free count of step 2, and
   at most 2. The ACK of an accepted DP of 1,024 bytes is sent as soon as
   every write burst of the DP has started, also while the next TRB is
   being fetched, and its buffer counts as free while the DP is written.
   Every other ACK is sent once every DP before ``seq`` has left its packet
   buffer. So an ACK grants at most the two buffers, and one of them may
   still hold the DP before ``seq``. A granted DP that arrives while both
   buffers are still taken finds no free packet buffer and is refused as in
   step 6. The retry ACK, like every ACK except the last ACK of step 9,
   restates the current grant and never withdraws it. A device that sends
   1,024-byte DPs as they are granted receives the ACK of each DP while the next one is still on the
   link, since the ACK goes ahead of a waiting OUT DP on the link's
   transmit side (`Where requests meet`_). A link therefore carries one DP
   every 259 port cycles (the payload and the three header words) with IN
   alone, and every 262 with an OUT stream beside it, while the read latency
   that the link sees stays within the bounds of the specification's
   Throughput and latency section. R beats of other IDs interleaved into a
   burst count into that latency.
8. A DP shorter than 1,024 bytes that leaves bytes of its TRB unwritten
   ends the TRB with code 13. A TRB whose bytes are all written completes
   with code 1 if ``IOC`` is set, and without an event if it is clear,
   whatever the length of the DP that filled it. Payload beyond the end of
   the TRB is dropped.
9. Every accepted DP is acknowledged, the last one of a stream too, before
   the END that deselects the stream. A link reset keeps every DP that the
   engine has acknowledged (Resets). That last ACK carries ``NUMP`` 0 if
   the engine sends it after it found that the next TRB does not belong to
   it, and else the grant of step 7, whose DPs the END answers (step 5).
10. NRDY deselects the stream, as for OUT. When the next TRB does not belong
    to the engine, the engine sends END(stream) and deselects the stream.

``NUMP`` in an IN ERDY is not used. ``NUMP`` in an ACK with retry counts from
its ``seq``, as in any other ACK.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Where two requests meet on one address or resource, the table gives the
outcome or says that the order is free. Where it names a fixed order among
the streams of several links, that is the link order: the OUT streams of
links 0 to 3, then the IN streams of links 0 to 3. A fixed order can hold a
request back for as long as the requests ahead of it keep coming. The design
review (``doc/design_review.rst``) lists these cases as findings O1 to O3.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - case
     - outcome
   * - doorbell for a stream whose context is being fetched
     - the PRIME is sent at once; the fill completes and is used by every lookup of that stream that waits for it
   * - doorbell while a TRB fetch of the stream is outstanding
     - the fetch is marked, from the cycle the walker takes it to the cycle its result reaches the link unit; if the TRB it returns does not belong to the engine, the TRB is fetched once more before the stream stops
   * - TRB reads for the selected streams of several links
     - made one at a time, in turns. The turn goes round the OUT streams of links 0 to 3, the IN streams of links 0 to 3 and then the doorbells' prefetches, starting after the one served last and passing over those that do not wait. A selected stream's TRB read therefore waits for at most eight others, one for each other link and direction and one prefetch. Each of them can read up to four TRBs, as it follows link TRBs. Prefetches are read in doorbell order, one in each round, and whenever no selected stream waits
   * - ERDY that selects a stream while the TRB read of its doorbell's prefetch is out
     - the prefetch's result is dropped and the link reads the TRB itself, so the TRB is read twice. Data, position and events are as for any selection
   * - doorbell for a stream whose END waits for the link's transmit side, which still holds an earlier packet
     - the END is withdrawn, and the stream goes on with the TRBs that the doorbell posted. An END that the link has taken is sent, and the doorbell's PRIME follows it
   * - ERDY for a stream whose cached context is being written back
     - the ERDY waits until the write-back's B response, then the context is fetched again
   * - two lookups that miss on one cache set (ERDYs or doorbells' prefetches)
     - each takes a way of its own if one can be evicted, and the contexts are read one at a time in the order the lookups reach the cache. Lookups in one core cycle go in link order, then a doorbell's prefetch. A way that is being filled, or is held by a selected stream or a doorbell's prefetch, is never evicted. A miss that finds no way to evict is tried again every 8 core cycles (16 for a prefetch), so the order among such misses is free
   * - miss whose victim context must be written back
     - the write-back's AW and W go before the read of the new context, which does not wait for the write-back's B unless it reads the same address. A second write-back waits for the B of the first
   * - NRDY for stream 3, then ERDY for stream 4 of the same endpoint
     - stream 3 is rewound and its unsent packets freed before stream 4 is resolved; the link never waits for stream 3
   * - two ERDYs for one endpoint while its link is busy
     - the newer ERDY replaces the older one with its stream, credit and sequence number
   * - ERDYs of two or more endpoints of one direction waiting on one link when its selected stream of that direction is deselected
     - the waiting endpoint with the lowest index E is selected next, whatever the order of the ERDYs or their DEVICE_EP. The others wait on, and an ERDY that comes meanwhile joins them. Two endpoints that send ERDYs in turn hold a third back for as long as they do (finding O1)
   * - ERDYs of the OUT and IN directions of one link
     - independent. An ERDY that waits in one direction does not hold back a selection in the other
   * - packets arriving on several links at once
     - each link is served on its own, and the order among links is free
   * - packets of the OUT unit, the IN unit and a PRIME waiting for the link's transmit side
     - the IN unit's ACK or END goes first, then the OUT unit's DP or END, then the PRIME. An IN packet also goes ahead of an OUT DP that the transmit side has not yet taken, and that DP follows it. Each unit's own packets keep their order. The IN unit sends one ACK for each ERDY or DP it receives and one END for each selection, so the OUT stream keeps its rate
   * - ERDY for the stream that is already selected, without NRDY
     - handled as NRDY followed by ERDY: the stream is rewound to its acknowledged position, its unsent packets are freed, and it is selected again with the ERDY's sequence number and credit
   * - OUT ACK for a stream that is not selected, with or without its ERDY waiting, or while the selection is being looked up
     - dropped; the engine sends the DP again after the next selection, and the device's answer to that copy, ACK(expected, ``NUMP``), acknowledges it and every DP started before it, even when the expected number is further than the next DP
   * - OUT ACK while the OUT unit applies an earlier ACK of its stream, or while the stream's completion events wait for room in the event ring
     - taken at once and kept, the newest replacing an older one, so the link's receive stage never waits for it and packets of other streams, endpoints and the IN direction go on. Applying it never waits for the ring, since the completion events wait in the link's queue of four owed events, so the stream can be deselected and the link's next OUT selection starts
   * - OUT ACK whose last word the engine takes just before ``rst_port_n`` falls
     - free: the ACK is applied whole or dropped. The code-26 event and the rewound position count either every DP before its ``seq`` as acknowledged or none of the DPs it covers
   * - an OUT DP sent before NRDY reaches the device after the ERDY that selects its stream again
     - the device takes it if its sequence number is the one it expects; the copy sent again after the rewind then carries a number already taken, and the device drops it
   * - IN DP under an ACK of an earlier selection, taken before the new selection's first ACK
     - dropped and answered with ACK(``seq``, retry set) if its sequence number is the expected one, else dropped
   * - IN DP and the engine's ACK that grants it cross inside the engine
     - free: the DP is accepted, or dropped and answered with ACK(expected, retry set)
   * - IN DP inside the grant after a short packet ended the TRB
     - waits until the next TRB is fetched; accepted into it if it belongs to the engine, else dropped and answered by END
   * - two IN DPs in a row with ``rx_error``, the first with the expected number
     - only the first is answered, with ACK(expected, retry set); the second is dropped without an answer
   * - IN DP granted while the DP before it is being written, arriving before either buffer is free
     - refused and answered with ACK(expected, retry set), which restates the rest of the current grant as its ``NUMP``; the device sends the DP again
   * - TP with ``rx_error``, in any state and with any ERDY waiting
     - dropped; no selection, waiting ERDY, credit or position changes until its good copy arrives, which is then acted on as any other packet
   * - register write and doorbell
     - carried out in the order the register port received them
   * - doorbells for any links
     - PRIMEs are handed to the links in doorbell order. A doorbell for a link whose transmit side still holds an earlier packet (tx_ready low) holds back its own PRIME and the PRIMEs of all later doorbells, on every link, until that link takes the packet (finding O2). Once eight doorbells wait, the acknowledge of the next one waits too, and with it every later register access
   * - events of different streams
     - written one at a time in the order they are ready. The next event's AW can go before the previous event's B response. Events that wait together, for example while the ring is full, are written in link order, one for each entry that software frees. A link whose TRBs keep completing holds back the events of later links for as long as the ring stays full (finding O3). The OUT events of one link are written in the order they are ready, so completion events that a deselected OUT stream still owes go before every event of the link's next OUT selection, and a code-5, code-26 or code-34 event of the link's OUT direction waits for them
   * - waiting events when software moves EVENT_DEQUEUE
     - written from the core cycle in which the write takes effect. The order between the write's acknowledge and the first event write is free
   * - AR or AW starts of several requesters in one core cycle (links 0 to 3, IDs 4 and 5)
     - in a slot that a link owns, that link's start goes first. In a free slot, or one whose owner has no start ready, the starts go round-robin over the IDs from the last one so chosen. A chosen start is presented until it is taken
   * - reads with different IDs
     - at most one read is outstanding for each ID (a link's payload burst, the TRB read, the context read), so no read waits for another of its ID. R beats of different IDs may come in any order and interleaved
   * - write bursts of different requesters
     - the W beats follow the AW order, every beat of one burst before those of the next, never interleaved. This holds for every pair of requesters, an event (ID 4) and a context write-back (ID 5) too, whatever core cycles their AW starts are taken in. B responses of different IDs may come in any order
   * - payload read and write bursts of one link
     - a link starts its next burst once the last beat of the previous one has been written into its buffer (a read) or read from it (a write). The AW and W beats of a write can therefore reach the pins after the link's next AR. Which of a waiting read and write starts first is free
   * - packet slots of the OUT and IN streams of one link, and of different links
     - not shared. Each link has two transmit slots for its OUT stream and two receive slots for its IN stream, so no stream waits for the slots of another
   * - register read of a value that changes during the access (EVENT_ENQUEUE, STATUS, IRQ_STATUS, EP_STATE)
     - the value of one core cycle within the access. Whether that is the old or the new value is free
   * - write of 1 to an IRQ_STATUS bit in the core cycle in which a new cause sets it
     - the bit stays set, since the new cause wins

The testbench runs below show these outcomes. A run is named by its
``+test`` argument. An open run fails on the RTL, and ``signoff/pending``
holds it with its recorded error line. The ``release_`` and ``doorbell_fetch_`` runs are in
``make release-cases``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - outcome
     - runs
   * - doorbell during a context fill or a TRB read; ERDY during a write-back; two streams of one set; NRDY then ERDY
     - ``cache``
   * - TRB reads of several links
     - ``order_fetch``, ``order_fetch_turns`` and ``release_fetch_share``
   * - prefetch met by a selection
     - ``order_prefetch``
   * - doorbell met by END
     - ``order_doorbell_end``
   * - doorbell while a TRB fetch of the selected stream is outstanding or its empty result is reported, for OUT and IN streams
     - ``doorbell_fetch_out_posted``, ``doorbell_fetch_out_empty``, ``doorbell_fetch_in_posted`` and ``doorbell_fetch_in_empty``, which sample the doorbell from 4 core cycles before to 4 after the R beat of the read that finds the slot empty, with the read's data taken at AR, and must see every posted TRB moved
   * - two misses on one set; write-back against fill
     - ``order_cache``
   * - two ERDYs for one endpoint
     - ``protocol``
   * - ERDYs of several endpoints of one direction; OUT beside IN
     - ``order_erdy``; ``order_erdy_turns`` is open (finding O1)
   * - ERDY for the selected stream; OUT ACK, OUT DP and IN DP rows
     - ``reselect``
   * - OUT ACK while the stream's completion events wait for room in the event ring; NRDY or ERDY while the old END is held
     - ``release_deselect_erdy``, ``release_deselect_nrdy``, ``release_event_queue``, ``release_deselect_end`` and ``release_held_end``
   * - NRDY, or ERDY for another stream of the endpoint, while the old END waits behind a packet that ``tx_ready`` holds at the link
     - ``release_end_withdraw_nrdy`` and ``release_end_withdraw_erdy``, which deselect the stream 3 to 12 port cycles after the ACK that ends its TRBs, hold the IN ACK ahead of the END 0 to 12 port cycles past the deselecting packet, and fail on an END of the old selection that starts later than 8 port cycles after that packet
   * - NRDY followed by ERDY for the same stream while the old END waits behind a packet that ``tx_ready`` holds at the link
     - ``release_end_withdraw_reselect``, which sends the ERDY 1 to 8 port cycles after the NRDY's last word and holds the IN ACK ahead of the END 0 to 12 port cycles past the NRDY. Every END of the stream that starts before the new selection's TRB read returns is taken as the old one, since a selection can end only on a TRB it has read, and fails if it starts later than 8 port cycles after the NRDY. The new selection finds the ring empty and must send exactly one END
   * - first DP of a selection that cannot start at once, for want of a credit (ERDY with ``NUMP`` 0) or of room for its events (ring full)
     - ``release_first_dp_nump0_long``, ``release_first_dp_nump0_short``, ``release_first_dp_owed_long`` and ``release_first_dp_owed_short``
   * - NRDY while the old END waits at a stalled link with its first word offered, so that it has started and goes whole
     - ``reselect``
   * - ``EP_STATE`` read while units of several endpoints hold selections
     - ``reset_port``, which reads the state of an OUT and an IN endpoint while both hold their streams, and of an endpoint that no unit has selected
   * - OUT ACK just before a link reset
     - ``reset_port``, which sweeps the reset across the ACK on every link and must reach both outcomes on each
   * - IN DP refused while the buffers are full
     - ``workload`` reaches it; every run with IN streams checks the retry ACK's ``NUMP``
   * - TP with ``rx_error``
     - ``protocol``
   * - register write and doorbell
     - every run, which writes the configuration ahead of its doorbells
   * - doorbells for any links
     - ``order_prime``; ``order_prime_held`` is open (finding O2); ``protocol`` reaches eight waiting doorbells, with 16 doorbells while link 0 cannot send, and checks that every PRIME follows
   * - events of different streams; waiting events
     - ``order_events``; ``order_event_turns`` is open (finding O3); a full ring: ``protocol``
   * - AR or AW starts of several requesters
     - the slot owner first: ``order_fabric``; round-robin in free AW slots: ``cache``
   * - reads with different IDs
     - one read per ID: every ``order_`` run; R beats reordered and interleaved: ``stalls``
   * - write bursts of different requesters
     - every run with writes, since the memory model takes W beats in AW order and checks ``wlast``; events and write-backs started back to back behind a payload burst: ``release_write_order``; B reordered: ``stalls``
   * - packet slots
     - ``workload``, with both directions of every link at once
   * - packets waiting for the link's transmit side
     - ``workload`` and ``tx_after_ack``, which fail on an idle port cycle before a ready OUT DP and on a rate below the link's
   * - orders stated as free; a register read or an IRQ_STATUS write in one given core cycle
     - none; the testbench cannot place an access on a given core cycle from the pins

Throughput
----------

The fabric moves one 128-bit beat per core cycle: a 1,024-byte packet takes
64 core cycles there and 256 port cycles on a link, plus the three header
words. With both directions of a link active, each direction keeps the link
rate, one 1,024-byte DP every 259 port cycles plus 3 for each transaction
packet between them, while the read latency that the link sees stays within
the bounds of the specification's Throughput and latency section. R beats of
other IDs interleaved into a burst count into that latency. Each link owns three slots of 16 core cycles in each 256-cycle round
of the fabric table on both AR and AW, which is 1.5 times the link rate.
An idle owner's slot, and every free slot, goes round-robin to the other
requesters, and a request with no competitor starts at once.

Resets
------

Each reset pin is synchronized to its domain on both edges, since the clocks
run through every reset. Count the first rising edge of the domain's clock
after the pin changes as edge 1, or edge 2 if the pin changes close to edge
1. The synchronizer's first stage samples the pin at edge 1 and its output
changes at edge 2, so the registers of ``clk_port`` and ``clk_reg`` take
their reset value at edge 3 after the pin falls and act on their inputs again
from edge 3 after it rises. The core logic takes its reset through one more
core register, so for ``rst_core_n`` these are core edges 4. ``rst_core_n``
reaches the link and register synchronizers through a core register as well.
The dividers are never reset.

The link and register outputs are forced low by their domain's synchronizer,
so they change only at an edge of their own clock. The fabric's valid and
ready outputs are also forced low straight from ``rst_core_n``, because the
fabric subordinate is reset by the same pin. The table gives the edge from
which each output is low, counted as above.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - outputs
     - low
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``,
       ``m_axi_bready``, ``m_axi_rready``
     - at once while ``rst_core_n`` is low, and until core edge 2 after it
       rises
   * - ``linkN_tx_valid``, ``linkN_rx_ready``
     - from ``clk_port`` edge 2 after ``rst_port_n`` falls, and from
       ``clk_port`` edge 3 after ``rst_core_n`` falls
   * - ``reg_ack``, ``reg_error``, ``reg_irq``
     - from ``clk_reg`` edge 2 after ``rst_reg_n`` or ``rst_core_n`` falls

At power-up every flop starts at any value, and the divided clocks run from
the first core edge on. With all three pins low from power-up, the fabric's
valid and ready outputs are low at once, the link outputs from ``clk_port``
edge 2 and the register outputs from ``clk_reg`` edge 2. Before those edges
the link and register outputs can take any value.

=============== ===================================================================================
reset           effect
=============== ===================================================================================
``rst_core_n``  resets the whole block, including the link and register sides. Every register and
                the context cache return to their reset state. The fabric subordinate must be reset
                by the same pin, since no transaction stays open across it. After release the engine
                clears the context cache, which takes 130 core cycles. Register accesses wait for
                the clear, and the links take packets and hold them until it ends. Each ready
                output rises as its domain leaves reset.
``rst_port_n``  resets the link interfaces and both sides of the staging FIFOs. The core side
                aborts the packets in flight on every link, waits for their fabric bursts to
                finish, rewinds each selected stream to its acknowledged position, writes an event
                with code 26 for it, and deselects it. An IN DP whose ACK the engine has sent is
                written in full and kept, and the event's residual and the rewound position include
                it. An IN DP whose ACK has not been sent is dropped, unless it was already written
                in full, and the event shows which. Every receive packet buffer is freed once the
                writes from it have finished, also those of DPs that were accepted or held, so the
                link's next IN stream finds both buffers free. The link interfaces stay in reset,
                with ready and valid low, until every rewind is done and every event write has its
                B response, so a full event ring holds them in reset until software frees an entry
                (``STATUS.PORT_ABORT`` is high meanwhile).
``rst_reg_n``   drops a register access in flight without an acknowledge and leaves configuration
                and traffic alone. A write whose acknowledge was dropped may or may not have
                taken effect. ``reg_irq`` is low while the register side is in reset and follows
                ``IRQ_STATUS`` again once it leaves reset.
=============== ===================================================================================

While a domain is in reset every valid and ready output of that domain is
low. A request that is presented in the first cycle after a reset ends is
served normally, once the valid or ready output it needs is high.

Integration rules
-----------------

- Drive ``rst_core_n`` to the fabric subordinate's reset as well.
- Keep each reset pin low for at least 8 ``clk_core`` cycles, two ``clk_reg``
  periods, so that a rising edge of its domain's clock samples it. A shorter
  pulse on ``rst_reg_n`` or ``rst_port_n`` can fall between two edges of the
  divided clock and be missed.
- Pulse ``divider_sync`` for one ``clk_core`` cycle at least once after power-up,
  from the point that loads the top's matched dividers. Count the rising
  ``clk_core`` edge that samples it as edge 0. A core register takes the pulse
  at edge 0 and loads both dividers at edge 1. From edge 3 on, ``clk_port``
  rises on every odd edge (3, 5, 7 and so on) and ``clk_reg`` on edges 3, 7,
  11 and so on, so each ``clk_reg`` edge is also a ``clk_port`` edge. Edge 1
  also carries a ``clk_port`` edge when the dividers were in that phase
  already. While the phase changes, a divided clock can skip a rising edge or
  give one short period. ``clk_reg`` can, for example, rise at edges 1 and 3,
  a period of 2.5 ns. Its high pulses are never short, because it is the pin
  clock through a clock gate. Each divided clock is high for half a core
  period after each of its rising edges.
- Pulse ``divider_sync`` while ``rst_port_n`` and ``rst_reg_n`` are low, and
  release them no earlier than edge 11 of that pulse, so the short period
  falls inside their reset. A later pulse, with those resets high, must find
  the dividers already in the phase it sets, which holds for a pulse sampled
  a multiple of 4 core edges after the first.
- Check ``clk_port_phase`` and ``clk_reg_phase`` against the top's own dividers.
- Hold ``test_mode`` and ``scan_en`` low in functional mode.
