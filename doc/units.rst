Units and their boundaries
==========================

The block is split into a control part, which decides what moves, and a data
part, which moves it. The control part (``context_resolver``, ``ring_walker``,
``stream_scheduler``, ``fabric_table``, ``event_writer`` and ``register_port``)
issues every AR and AW. The data part (four ``port_engine`` copies,
``axi_manager`` and ``clock_reset``) holds the link interfaces, the port
buffers, the staging FIFOs and the fabric register slices. This page states
the signals between the two parts. Every signal here is on ``clk_core`` and
every handshake is valid/ready unless it is marked as a pulse.

Clocks and resets
-----------------

``clock_reset`` makes the three clocks and the four resets below. Each reset
is active high and synchronous to its clock.

==================== ======== ===============================================================
signal               clock    meaning
==================== ======== ===============================================================
``clk_core_root``    n/a      ``clk_core`` after its matching clock mux
``clk_port_root``    n/a      divide by 2, after the test mux
``clk_reg_root``     n/a      divide by 4, after the test mux
``core_reset``       core     ``rst_core_n`` synchronized
``port_reset``       port     ``rst_port_n`` synchronized, or ``core_reset``, or ``port_abort_busy``
``port_reset_core``  core     ``port_reset`` as seen on ``clk_core`` (one core flop)
``reg_reset``        reg      ``rst_reg_n`` synchronized, or ``core_reset``
``port_abort_busy``  core     from the scheduler: a link reset is being cleaned up
==================== ======== ===============================================================

In ``test_mode`` every synchronizer output is bypassed (reset inactive) and
every clock is the pin clock.

Control to port engine ``N``
----------------------------

================================ ======= ============================================================
signal                           width   meaning
================================ ======= ============================================================
``tx_cmd_valid/ready``           1       send a packet on the link
``tx_cmd_header``                96      the three header words, word 0 in bits [31:0]
``tx_cmd_data``                  1       1: a DP whose payload is in ``tx_cmd_slot``; 0: a TP
``tx_cmd_slot``                  1       transmit slot of the DP
``tx_fill_valid/ready``          1       the next R beats with ID ``N`` fill a transmit slot
``tx_fill_slot``                 1       slot to fill
``tx_fill_offset``               4       byte of the first beat where the payload starts
``tx_fill_length``               11      payload bytes, 1 to 1,024
``tx_flush``                     pulse   free every filled slot not yet named by a ``tx_cmd``
``rx_release_valid``             pulse   free a receive slot
``rx_release_slot``              1       the slot
``rx_write_valid/ready``         1       the next write burst with ID ``N`` takes its data from a slot
``rx_write_slot``                1       receive slot
``rx_write_offset``              10      byte of the slot where the burst's data starts
``rx_write_length``              9       bytes in the burst, 1 to 256
``rx_write_align``               4       ``awaddr[3:0]`` of the destination's first byte
================================ ======= ============================================================

Port engine ``N`` to control
----------------------------

================================ ======= ============================================================
signal                           width   meaning
================================ ======= ============================================================
``rx_packet_valid/ready``        1       a packet arrived on the link
``rx_packet_header``             96      its three header words
``rx_packet_stored``             1       its payload is in ``rx_packet_slot``
``rx_packet_slot``               1       receive slot holding the payload
``rx_packet_error``              1       ``rx_error`` was set with the ``eop`` of a DP
``rx_free_slots``                2       receive slots free now (0 to 2)
``tx_filled``                    pulse   the slot named by the oldest ``tx_fill`` is full
``tx_sent``                      pulse   a DP has left the buffer and its slot is free
``tx_sent_slot``                 1       that slot
``fabric_done``                  pulse   the last beat of a read burst was written to the buffer, or
                                         the last beat of a write burst was read from it
================================ ======= ============================================================

The port engine drops a malformed packet (a TP that is not three words, a DP
whose length disagrees with its words) and a TP that arrives with
``rx_error``, and passes only well-formed ones. A DP with ``rx_error`` is
passed with ``rx_packet_error`` high, because the IN unit answers it. A DP
that finds no free receive slot is passed with ``rx_packet_stored`` low.
The payload in a slot is packed from byte 0: the engine rotates R beats into
place on the way in, and rotates slot bytes to the destination alignment on
the way out, with strobes on the first and last beat.

Control and fabric manager
--------------------------

================================================= ============= ============================================================
signal                                            width         meaning
================================================= ============= ============================================================
``ar_valid/ready``                                1             start a read burst
``ar_id``, ``ar_addr``, ``ar_len``                4, 48, 8      as on the fabric
``aw_valid/ready``                                1             start a write burst
``aw_id``, ``aw_addr``, ``aw_len``                4, 48, 8      as on the fabric
``cw_valid/ready``                                1             write data for IDs 4 and 5
``cw_data``, ``cw_strb``, ``cw_last``             128, 16, 1    as on the fabric
``cw_context``                                    1             the next ``cw`` beat is owed to ID 5, else to ID 4
``cr_valid``                                      1             read beat for IDs 4 and 5; always taken
``cr_id``, ``cr_data``, ``cr_resp``, ``cr_last``  4, 128, 2, 1  as on the fabric
``b_valid``                                       1             write response, every ID; always taken
``b_id``, ``b_resp``                              4, 2          as on the fabric
``r_error``                                       pulse         a read beat of any ID came back with an error
================================================= ============= ============================================================

The fabric manager forwards R beats with IDs 0 to 3 to the port engines
(``r_valid``, ``r_data``, ``r_last``, no ready) and takes W beats from them
(``w_valid/ready``, ``w_data``, ``w_strb``, ``w_last``) in AW order. W beats for
IDs 4 and 5 come from ``cw``. The write order keeps the ID of every AW start,
and ``cw_context`` gives the one at its head. The control part takes each
single beat from the event writer or the context resolver by that bit, in the
order their starts were taken.

Inside the control part
-----------------------

The tag word of a set holds both ways, way ``w`` in bits ``[27w+26:27w]``:
the key {endpoint, stream} in ``[20:0]``, a 3-bit reference count in
``[23:21]``, pending in ``[24]`` and valid in ``[25]``. Bit 54 marks the way
used last. A way is busy while its count is not zero. One reference is held
by each link unit that has the stream selected and one by each doorbell
prefetch. The set is ``stream[6:0]`` XOR {endpoint, 00}. The victim is an
invalid way, else a way that is neither pending nor busy and was not used
last.

================ ===========================================================
memory           word
================ ===========================================================
contexts         [127:84] context address bits [47:4], [80:0] the context
                 as read
dequeue state    [43:0] TRB address bits [47:4], [60:44] byte offset,
                 [61] cycle state (the acknowledged position), [62] dirty,
                 [63] the descriptor word holds the TRB at this position
descriptors      the TRB at the position, decoded: data address, bytes
                 left, ``IOC``, first packet and first burst lengths
================ ===========================================================

While a stream is selected both of its positions live in the link unit,
which writes the acknowledged position back to the dequeue-state word when
the stream is deselected. For IN the fetch position always equals the
acknowledged one, since a DP advances both when it is written.

Sequence numbers are not stored with the stream. The scheduler keeps one
waiting ERDY per endpoint with its stream, credit and sequence number, and a
link unit takes the ERDY's sequence number as the number of its acknowledged
position when it selects the stream. The OUT unit numbers its DPs from there
and rewinds its next number to the acknowledged one with the fetch position.
The IN unit keeps the end of its grant beside the expected number. It judges
each DP against the grant when it takes the DP from the link stage into its
one-DP holding register. It takes the DP out of that register only while the
TRB at its position is known to be its own, so a DP that follows a short
packet waits there for the next TRB's fetch. A refused DP with the expected
number gets a retry ACK, and one with any other number none. Either way its
receive slot is freed. Every ACK's ``NUMP`` is the larger of the rest of the
grant and the free count, from a register that holds the rest of the grant.

A lookup that meets a pending way, or a miss that finds no victim, is
retried by its requester after 8 core cycles (16 for a doorbell prefetch).
Each link unit has one lookup at a time and an endpoint maps to exactly
one unit, so lookups of one endpoint cannot pass each other. The fill queue
holds two misses, and one write-back is in flight at a time. A tag write is
forwarded to the lookup one cycle behind it, and no tag read is issued in a
cycle that writes the tag word, so the lookup two cycles behind reads the
new word.

Every burst ends at a 256-byte boundary, so it is at most 16 beats and never
crosses 4 KB, and an unaligned 1,024-byte packet takes five bursts. After a
link's ``fabric_done`` its next AR is issued no earlier than 4 cycles later
and its next write burst is started no earlier than 6 cycles later. These
gaps were derived for the first version of the data part, whose W path was
2 cycles longer. They have not been derived again since, and the 4 free
buffer cycles rest for now on the testbench (no stall at ``STAGING_DEPTH`` 3
to 5).

An ERDY on a context hit with the TRB prefetched reaches ``ar_valid`` 7 core
cycles after ``rx_packet_valid``. With 3 cycles in the port engine and the
AR output flop, the count of the specification is 11 core cycles, and the
testbench measures 12 from the edge that ends the ERDY's port cycle.

A link reset is held until every selected unit's burst in flight has its
``fabric_done``, each unit has found the TRB at its acknowledged position
and requested its code-26 event, and every event write has its B response.
A full event ring therefore holds the links in reset until software frees
an entry.

Inside the data part
--------------------

Every core register that is read on ``clk_port`` or ``clk_reg`` changes only
at a core edge that is not a rising edge of that clock. The capturing edge
then sees the same value whether the divided clock arrives with the core
clock, as in silicon, or a delta after it, as in zero-delay simulation. The
staging FIFO shows its core-side pointer to the link side through a copy
that loads only at those edges.

The buffer serves R writes first, then W reads, then transmit refills, then
receive drains. The DP header travels beside the transmit staging FIFO, so
the FIFO carries payload only, and a DP starts on the link once its first
``min(STAGING_DEPTH, payload entries)`` entries are staged. The port engine
holds a second header for a DP. It takes a TP once the link side has taken the
header before it, and a DP once the payload before it has been read, even
while a header still waits for the link. The DP's payload is then staged
while the waiting packet goes out, so a DP that follows a TP or a short DP
starts without a gap. A DP offered while a header waits is taken one core
cycle after it is first offered. A beat reaches the buffer 4 core cycles
after it is sampled at the R pins, and a W beat reaches the pins 4 core
cycles after its buffer read.
