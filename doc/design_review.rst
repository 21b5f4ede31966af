Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading
added the cases S1 to S5. Each row gives the case that failed, its
severity, the fix that is now in the design or the reason for none, and
the testbench run or flow run that covers it. Testbench runs are named by
their ``+test`` argument. The last column is the outcome of that run on the
commit named in the README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - R1
     - A doorbell for a stream during its own context fill missed again and
       filled the stream twice. A miss could evict a way whose stream had a
       burst in flight, and that burst's progress then landed in the new
       owner's dequeue state.
     - high
     - Pending and busy state per way in the tag word. A lookup that meets a
       pending way retries, the victim is never pending or busy, and a tag
       write is forwarded to the lookup behind it.
     - ``cache`` (doorbell during the fill; three streams of one endpoint
       with one active); ``resolver_pipeline`` model
     - passes
   * - R2
     - With one burst in flight per link and the same slots on AR and AW, two
       owned slots gave a link half its rate with both directions active.
     - high
     - Separate AR and AW tables, three owned slots per link per channel,
       four free, idle slots reused round-robin.
     - ``unaligned`` (all links both ways, unaligned buffers, per-link
       rate); ``flood`` (best-effort traffic on the table)
     - passes
   * - R3
     - The 4-cycle gap between a link's bursts was counted at the pins and
       was zero at the buffer, so the transmit FIFO ran dry mid-packet at
       depth 3 and 4.
     - high
     - Four free cycles counted at the buffer. The control part spaces a
       link's next burst after the port engine's ``fabric_done``.
     - ``workload`` at ``STAGING_DEPTH`` 3, 4 and 5 (``make bench-depths``);
       the figure ``packet_port_cycles``
     - 256 at depth 3, 4 and 5
   * - R4
     - A core reset stopped and cleared the dividers, so they restarted at a
       phase unrelated to the top's dividers.
     - high
     - The dividers are never reset. ``divider_sync`` loads them, and the
       phase outputs let the top check them.
     - ``reset_core`` (phase outputs checked on every edge against the
       testbench's own dividers)
     - passes
   * - R5
     - A core reset alone in mid-traffic left AXI transactions open, and old
       read data on a reused ID was taken as a stream context.
     - high
     - ``rst_core_n`` is the fabric interface's reset, and the subordinate is
       reset with it, as the integration rules state.
     - ``reset_core`` (memory model reset with the block, register access in
       the first cycle after)
     - passes
   * - R6
     - The divided trees had nothing to match the divider's clock-to-output
       delay, so core-to-register pairs reached about 115 ps of skew.
     - high
     - Delay is added at each divided root until each domain's mean latency
       at its crossing flops lies within 20 ps of the core tree's. The port
       tree arrived late, so the core root takes delay as well.
     - ``make clock-tree-report`` and ``make crossing-report`` after the
       clock tree and after routing
     - run 06 after routing: every crossing pair within 46.2 ps of skew at
       SS and 41.8 ps at FF; port mean 10.3 ps late at SS and 0.5 ps early
       at FF, both within 20 ps. Run 07 after global routing: every pair
       within 54.4 ps, but the register mean is 21.1 ps early at FF, since
       the matching is made at SS only. Run 17 (release 1.1): every
       crossing pair within 35.5 ps of skew at SS and 39.6 ps at FF, and
       every domain's mean within 5.1 ps of the core's at SS and FF in both
       modes, so passes
   * - R7
     - In a time-slotted table an ERDY's AR waited up to 15 cycles for its
       slot, so the 13-cycle target held at only 4 of the 16 slot phases.
     - high
     - Issue is work-conserving: a request with no competitor starts at
       once.
     - ``erdy`` (every slot phase, and after prefetches that meet a
       context fill); a measured ERDY over 13 cycles fails the run; the
       figure ``erdy_to_ar_cycles``; ``cache`` (free AW slots go
       round-robin)
     - passes, 12 cycles
   * - R8
     - A ready input taken only into a pin flop accepted an AW twice, and a
       ``wready`` stall lost a W beat.
     - medium
     - A register slice with a two-entry skid on each channel, and a skid
       between the buffer and the W slice.
     - ``stalls`` with two seeds (random ready stalls on every channel);
       placed timing of the ready paths
     - passes
   * - R9
     - After an NRDY the transmit half could hold only one stream's unsent
       packets, and an ERDY for another stream deadlocked the link.
     - medium
     - Acknowledged and fetch positions. On NRDY or a switch the unsent
       packets are freed and the fetch position rewinds.
     - ``cache`` (NRDY on stream 3, then ERDY for stream 4);
       ``stream_protocol`` model
     - passes
   * - R10
     - The DP header goes in-band, so a 1,024-byte packet takes 259 link
       cycles, not 256.
     - medium
     - The 256-cycle figure is the payload span, with the three header words
       ahead of it.
     - the figure ``packet_port_cycles`` in ``workload``
     - 256
   * - R11
     - Channels of 30 um did not fit in the 260 um core.
     - medium
     - Channels of 20 to 24 um, 4 um gaps back to back, a 10 um west
       column.
     - ``scripts/check_floorplan.py`` in CI; the first placement
     - passes on runs 02 to 04 and 06
   * - S1
     - An IN transfer's event could reach memory before its data, because
       nothing made the event wait for the data's B responses.
     - high
     - The event of an IN TRB is written only after the B responses of all
       its data writes, and ``IRQ_STATUS.EVENT`` only after the event's own.
     - ``protocol`` (data B held back while the event write could go); the
       memory model checks every event against owed B responses in every run
     - passes
   * - S2
     - A reset synchronizer with asynchronous assertion drove synchronous
       resets and output gates, so running logic saw the reset fall between
       clock edges.
     - high
     - Assertion and release are both synchronized. The link and register
       output gates are driven from the synchronized resets alone, so those
       outputs change only at an edge of their own clock. The fabric's valid
       and ready outputs also take ``rst_core_n`` at once, since the fabric
       subordinate is reset by the same pin, and only those paths are false.
     - ``reset_core``, ``reset_port``, ``reset_reg`` (outputs low from the
       edges that the interface specification gives in section Resets)
     - passes
   * - S3
     - A doorbell that arrived during a TRB fetch that returned a stale TRB
       was lost, and the stream hung.
     - high
     - A doorbell marks the stream's outstanding TRB fetch, and a marked
       fetch that returns a TRB not yet owned is repeated once.
     - ``cache`` (doorbell while a slow TRB fetch returns a stale TRB);
       ``stream_protocol`` model
     - passes
   * - S4
     - The receive link had no way to mark a packet that failed its CRC, so
       the engine wrote corrupt data and reported success.
     - high
     - ``linkN_rx_error``, valid with ``eop``. The packet is dropped and
       answered with ACK with retry, and the stream position is kept. A TP
       with ``rx_error`` is dropped with no effect.
     - ``protocol`` (IN DP with ``rx_error``, and ERDY, NRDY and ACK with
       ``rx_error``); ``stream_protocol_in`` model
     - passes
   * - S5
     - Links reopened after a link reset before the streams were rewound,
       so an early ERDY skipped data.
     - high
     - The links stay in reset until every rewind is done and every code-26
       event is written.
     - ``reset_port`` (slow fabric read, ERDY presented as the pin rises)
     - passes

Protocol model findings
-----------------------

The Murphi models (``doc/models.rst``) found these cases in the design as
first specified. The ``stream_protocol`` and ``resolver_pipeline`` models
carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - id
     - failing case
     - fix
     - state of the design
   * - M1
     - A DP still on the link when the device deselects and reselects its
       stream is taken as the first DP of the new selection, so a TRB is
       delivered twice, because sequence numbers restart at 0.
     - Sequence numbers that count the stream's packets and do not restart.
     - in the RTL; the ``reselect`` run (OUT stream reselected 400, 100 and
       0 port cycles after NRDY, and a DP held at the link through two
       reselections)
   * - M2
     - A doorbell that arrives after the walker found no TRB, while the
       stream is still selected, is lost.
     - A doorbell for a selected stream cancels the empty result.
     - in the RTL; the ``order_doorbell_end`` run (a doorbell while the
       stream's END waits behind a PRIME held at link 0: the END is
       withdrawn and the posted TRB is sent) and the ``doorbell_fetch_``
       runs (a doorbell swept across the return of the TRB read that finds
       the slot empty, row L1)
   * - M3
     - Lookups that wait in a shared miss queue can be served out of order.
     - Lookups of one endpoint are served in arrival order.
     - holds by construction: each endpoint has one link unit with one
       lookup at a time
   * - M4
     - An IN grant larger than the TRBs known to belong to the engine lets
       a DP arrive with nowhere to go.
     - No grant is sent before a TRB is known. A DP granted past the TRBs
       known to belong to the engine waits for the TRB fetch, and END
       answers it if the TRB does not belong to the engine.
     - in the RTL and the ``stream_protocol_in`` model; the ``flood``,
       ``unaligned`` and ``protocol`` runs reach it
   * - M5
     - An ACK of an earlier selection reaches the device after its new
       ERDY, and the device sends a DP the engine has not granted.
     - Accept a DP only inside the current grant.
     - in the RTL; the ``reselect`` run (IN reselection with the engine's
       ACK held at the link and a DP sent at once)

Review of the clock gates and the stream protocol changes
---------------------------------------------------------

The divided clocks were changed from divider flops to clock gates, and the
sequence-number, IN grant and receive-error rules were changed, after the
RTL freeze. A reading that had only the requirements and the changed
sections of the specification worked cases through them and found these.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - C1
     - The core and divided trees share only the pin and its buffer, so the
       5% derate on about 300 ps of each tree adds about 28 ps to the skew
       of a crossing pair, which the budget left out.
     - high
     - The budget keeps the crossing means within 20 ps and takes the
       derate into the 80 ps. The crossing report measures every pair with
       the SDC's derates.
     - ``make crossing-report`` at SS and FF on the final database
     - passes on run 12 (release 1.0): worst pair skew 61.6 ps at SS and
       55.7 ps at FF (run 10: 56.6 and 60.3 ps)
   * - C2
     - A ``divider_sync`` pulse that moves the phase can give ``clk_reg``
       one period of 2.5 ns (rising edges on core edges 1 and 3).
     - medium
     - Integration rule: pulse ``divider_sync`` while ``rst_port_n`` and
       ``rst_reg_n`` are low, release them no earlier than 11 core edges
       after it, and pulse it later only in phase.
     - ``reset_reg`` (the start-up sequence three times on a running core:
       ``divider_sync`` in phase, then two and three core edges out of
       phase, with ``rst_port_n`` and ``rst_reg_n`` low and raised just
       after edge 11; both phase outputs checked from edge 3, and on every
       edge for the pulse in phase; a register read in the first
       ``clk_reg`` cycle after the reset and an ERDY waiting on both
       endpoints of every link)
     - passes. A trial with the phase check from edge 1 failed at edge 1
       of both pulses out of phase: ``clk_reg_phase`` was high there two
       edges out, so ``clk_reg`` rose at edges 1 and 3, and
       ``clk_port_phase`` was low three edges out. Outside reset that
       short ``clk_reg`` period is a timing hazard which RTL simulation
       cannot show, because a path that needs most of the 5 ns period
       still completes in 2.5 ns there. The integration rule stands for it
   * - C3
     - The divider flops are clocked ahead of the trees, so a path from one
       of them into a core flop would miss hold by about 250 ps.
     - medium
     - None needed: the divider flops feed only each other and the clock
       gates' enables, and they stay out of the scan chains.
     - ``signoff run`` slack in ``func`` and ``shift``; ``make scan-check``
     - passes on run 12 (release 1.0): ``slack`` passes 36 of 36 items in
       both modes, and the scan check passes
   * - C4
     - A 5 ps window around the core mean is narrower than one matching
       buffer, about 20 ps.
     - low
     - The matching adds buffers while a divided root's mean is more than
       5 ps early, so it may end up to one step late, and stops the stage on
       a mean more than 20 ps late. The shift legs stop within half a step.
     - ``flow/cts_match.tcl`` log and ``make clock-tree-report`` of runs
       10 to 12
     - passes on run 12 (release 1.0): with the 16 ps bias every crossing
       mean is within 20 ps in both modes at SS and FF (register domain
       +2.1 ps at SS and -18.1 ps at FF in ``func``); failed on run 10,
       where the register domain came 22.0 ps early at FF. Since release
       1.0 the last matching buffer is sized to the target, within a few ps
       on the estimate. Routed, run 13 passed; runs 14 to 16 missed at SS
       (run 15, main at 2cbc4b3: port +32.3 ps, register +22.3 ps; run 16,
       with the clock-trunk rule: +21.5 and +29.3 ps). Passes on run 17
       (release 1.1), with the core root's sized buffer and the register
       root's wire pairs: every crossing mean within 5.1 ps of the core's
       in both modes at SS and FF, with no trim
   * - C5
     - The reset latency was given as two edges, where a register with a
       synchronous reset takes its value on the third, and only
       ``rst_core_n`` had a minimum low time.
     - low
     - Latency stated in edges of each domain's clock; every reset pin low
       for at least 8 core cycles.
     - ``reset_core``, ``reset_port``, ``reset_reg``
     - passes
   * - P1
     - A transaction packet dropped for ``rx_error`` (an ACK) leaves the
       acknowledged position behind, so a later reselection sends the same
       data again, or the link waits for an ACK that never comes.
     - high
     - The link layer delivers again every header packet that it reported
       with ``rx_error``, as USB 3.2 header packet retry does, and the
       interface specification states it. Reconciling the sequence number
       on ERDY is not in the design.
     - ``protocol`` (errored ACK for two DPs, its good copy, then a
       reselection)
     - passes
   * - P2
     - An OUT ACK for a stream that is waiting, not selected, is dropped,
       and the stream can hang on a copy of a DP the device already took.
     - medium
     - The device answers a copy of a DP that it has already taken with
       ACK(expected, NUMP), which the specification now requires. The
       engine still drops the ACK.
     - ``reselect`` (an OUT ACK that reaches the engine with the stream's
       ERDY waiting behind another endpoint of the link, with no ERDY, and
       during the context fetch of the ERDY that selects it; the device
       model answers each copy); ``make device-copy-bad``
     - passes. With credit 1, and with the copy as the stream's last DP,
       only the answer moves the stream on: a device model that leaves the
       copy unanswered times out there, and one that takes the copy as its
       next DP fails at the first copy (``make device-copy-bad``)
   * - P3
     - Sequence comparisons were not defined modulo 32, so a grant that
       crosses 31 could refuse its own DP forever.
     - medium
     - Every comparison is a distance modulo 32 with a window of at most 4.
       The RTL already compared 5-bit differences.
     - ``reselect`` (OUT and IN streams of 38 DPs, reselected at 30 and 31)
     - passes
   * - P4
     - After a short IN DP ends its TRB, the next DP inside the grant could
       be written into a TRB that the engine does not own.
     - high
     - A DP is accepted only while the TRB at its position is the engine's.
       Otherwise it is dropped and END answers it.
     - ``reselect`` (300-byte DP, then a full DP before the next TRB is
       posted)
     - passes; the case also passes on the RTL before the change, so it may
       not reach the hazard
   * - P5
     - A retry ACK could carry the errored DP's own number and so
       acknowledge a DP that was never taken.
     - high
     - A retry ACK carries the expected number, and an errored DP with
       another number is dropped without an answer.
     - ``reselect`` (two errored DPs under one grant)
     - passes; fails on the RTL before the change
   * - P6
     - The NUMP of a retry ACK was undefined, and either natural value could
       grant too early or leave both sides waiting.
     - medium
     - Every grant or retry ACK carries the rest of the grant plus the free
       receive slots, at most 2, so it never shrinks the grant. The slot of
       a DP being written counts as free.
     - every IN run checks that a retry ACK never shrinks the grant
     - passes; fails on the RTL before the change
   * - P7
     - Whether a DP that arrives while its granting ACK is still inside the
       engine is inside the grant cannot be seen at the ports.
     - low
     - The outcome is free: accepted, or refused with ACK(expected, retry).
     - the ``reselect`` IN earlier-grant case accepts either
     - passes
   * - P8
     - An ERDY for the stream already selected was undefined, and could
       number a fetched-ahead DP with an older sequence number.
     - low
     - It is handled as NRDY followed by ERDY.
     - ``reselect`` (ERDY without NRDY while DPs are fetched ahead)
     - passes
   * - P9
     - Two or more OUT ACKs in a row are dropped, because they arrive while
       the stream is not selected or are past the next DP the engine will
       start. The next ERDY carries the engine's acknowledged number ``k``,
       so the engine sends the copy of ``k``, and the device answers it
       with ACK(``k`` + 2, ``NUMP``), which is past the engine's next DP
       ``k`` + 1. With a credit of 1 the stream never moved again. An ERDY
       that carries the device's own next number instead makes the device
       take the data of ``k`` twice.
     - high
     - An ACK up to four DPs ahead of the acknowledged number is taken. One
       past the next DP acknowledges every DP started and sets the credit
       end from its own ``seq``, so the engine sends the next copies and
       the device answers each of them in turn.
     - ``dropped_acks_two_nump1``, ``dropped_acks_four_nump1``,
       ``dropped_acks_two_nump4`` and ``dropped_acks_four_nump4``
       (``make dropped-acks``, ``make dropped-acks-bad``);
       ``stream_protocol`` model (``make model``,
       ``model_out_erdy_expected``)
     - passes: all four cases complete with every DP taken once and in
       order, and the model finds no error
Review of the order where requests meet
---------------------------------------

The RTL of release 1.1 was read for every resource that two requests can
share, to state each outcome in the interface specification
(``doc/interface.rst``, Where requests meet). Four of the outcomes were
fixed orders that can hold a request back for as long as the requests ahead
of it keep coming. O1 to O3 are not fixed. Each has an open run in
``signoff/pending`` that expects the requests to take turns and fails, and a
run that passes on the order as stated. ``make open-cases`` checks that
each open run still fails with its recorded error. TRB reads take turns
(O4), and both of its runs pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - O1
     - ERDYs that wait on one link are served by the lowest endpoint index,
       not in arrival order. Two OUT endpoints of link 0 that send ERDYs in
       turn keep a third endpoint waiting through every deselection for as
       long as they do.
     - medium
     - None in release 1.1. The interface specification states the order.
       Serving the oldest waiting ERDY would bound the wait.
     - ``order_erdy_turns`` (open: an ERDY must not wait through two
       selections of later ERDYs); ``order_erdy`` (the index order)
     - ``order_erdy_turns`` fails as recorded: endpoint 2's ERDY waits
       through three selections, of endpoints 1, 0 and 1 again, each asked
       after it. ``order_erdy`` passes
   * - O2
     - PRIMEs leave in doorbell order over all links. A second doorbell for
       a link whose transmit side holds a packet (``tx_ready`` low) holds
       back the PRIMEs of every later doorbell on every link, and after
       eight such doorbells the register port as well, so not even
       ``EVENT_DEQUEUE`` can be written.
     - medium
     - None in release 1.1. The interface specification states the order.
       A doorbell queue for each link would keep the links apart.
     - ``order_prime_held`` (open: the PRIME of a doorbell for link 1
       within 400 core cycles while link 0 is held); ``order_prime`` (the
       doorbell order)
     - ``order_prime_held`` fails as recorded: the PRIME for link 1 leaves
       4,630 core cycles after its doorbell, when link 0 takes its packet.
       ``order_prime`` passes
   * - O3
     - Events that wait together for room in the ring are written in link
       order. With the ring handed out one entry at a time, a link whose
       TRBs keep completing takes every entry ahead of a later link's event
       that was ready first.
     - low
     - None in release 1.1. The interface specification states the order.
       Software that frees several entries at a time bounds the wait.
     - ``order_event_turns`` (open: an event that waits for room must not
       be passed by two events whose TRBs completed after it);
       ``order_events`` (the link order)
     - ``order_event_turns`` fails as recorded: link 3's event is written
       after four events of link 0 whose TRBs completed after its own.
       ``order_events`` passes
   * - O4
     - TRB reads of the selected streams were made one at a time in link
       order, ahead of doorbell prefetches. Links 0 and 1 with 64-byte TRBs
       and 300-cycle TRB reads kept link 3 from its first TRB until both of
       their rings ran dry.
     - medium
     - The fetch turn goes round the eight link units and then the
       prefetch queue, from the one after the last served, so a TRB read
       waits for at most eight others. The interface specification states
       the order and the bound.
     - ``order_fetch_turns`` (link 3's first DP within 1,500 core cycles
       of its ERDY); ``order_fetch`` (link 3's TRB read before link 0 or
       1 runs out of TRBs) in ``make order-runs``
     - both pass: link 3's first DP comes 946 core cycles after its ERDY,
       with 3 DPs each of links 0 and 1 sent
Review of release 1.1 at its ports
----------------------------------

Release 1.1 was checked at its ports against the requirements, the interface
specification and the specification. These are the cases that it failed,
numbered as they were found, with the fix now in the RTL. Three of them are
findings listed above, where their rows give the fix: K4 is P9, K5 is O4 and
K10 is S2. Each case in ``make release-cases`` runs at ``STAGING_DEPTH`` 3, 4
and 5 and failed on the RTL of release 1.1 before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - K1
     - A payload burst of link 2 is still on W when the AW starts of a
       context write-back (ID 5) and an event (ID 4) are taken in
       consecutive core cycles. The single beats of the two bursts were
       swapped, so the event was written over the stream context and the
       context into the event ring. The mask that held back a second start
       of ID 4 or 5 acted only from the edge after the first was taken,
       and the beat's source was chosen by the last start.
     - high
     - The fabric manager's write order gives the ID at its head, and the
       control part takes each single beat from that source. Starts of IDs
       4 and 5 no longer wait for each other's beat. Every other pair of
       write requesters has its own W source.
     - ``release_write_order``, with the two starts in consecutive AW
       handshakes in both orders behind a payload burst
     - passes. On release 1.1 the beat of the write-back carried the event

   * - K2
     - A link reset while an IN DP was written, or while the next DP was
       held, left the link's receive buffers taken. After the reset the
       device's ERDY drew ACK(``seq``, ``NUMP`` 0), and no IN stream of
       that link moved again.
     - high
     - A link reset frees every receive buffer of the link, whether its DP
       was delivered or not, and the link stays in reset until the writes
       from them have finished. The IN unit also frees the buffer of the DP
       it was writing and that of a held DP on every path back to idle. The
       ACK of a 1,024-byte DP goes once every write burst of the DP has
       started, and a DP whose ACK has gone is written in full and kept, so
       the code-26 event's residual and the rewound position include every
       acknowledged DP.
     - ``release_port_reset_in`` (``make release-cases``), 20 link resets
       at later points of a DP's writes, each code-26 residual judged
       against the ACKs the device holds and the bursts started;
       ``reset_port``
     - both buffers free after each reset, where release 1.1 left 0, 1 and
       0. ``release_port_reset_in`` and ``reset_port`` pass at
       ``STAGING_DEPTH`` 3, 4 and 5
   * - K3
     - An OUT ACK waited in the link's receive stage until the OUT unit had
       applied the previous ACK, which waited for room in the event ring when
       its TRB completed with ``IOC``. With the ring full, every later packet
       of the link waited behind it, a deselecting ERDY or NRDY among them,
       and the OUT unit went on starting DPs of the old selection within
       its credit. An END offered while the stream was deselected was still
       sent, and so was an END that the transmit side already held when
       NRDY and ERDY for its stream arrived, which the device took as the
       end of the new selection.
     - high
     - The OUT unit takes every ACK at once and keeps the newest one while
       it applies another, so the stage never waits for the event ring.
       Applying an ACK never waits either. Its completion events wait in
       TRB order in a queue of four for each link, and a DP of a TRB with
       ``IOC`` starts only while that queue has room for the events of
       every DP in flight. The stream can therefore be deselected, and the
       link's next OUT selection starts, while the ring stays full. A
       deselecting ERDY or NRDY stops the hand-over of DPs and END of the
       old selection within 6 port cycles, and an END that the transmit side
       has not taken is withdrawn. The transmit side drops an END that it
       holds and has not started when an NRDY for its stream or an ERDY of
       its endpoint arrives, so no END of the old selection starts later
       than 8 port cycles after the deselecting packet. An ACK that arrives
       after the deselecting packet is dropped, so it cannot move the
       position past the number of the ERDY that waits.
     - the bounds of OUT step 5 in the interface specification;
       ``release_deselect_erdy`` and ``release_deselect_nrdy``
       (``make release-cases``), where stream 2 of the endpoint and a
       second OUT endpoint of link 0 move while the ring is full;
       ``release_deselect_end`` (the END still held by the OUT unit) and
       ``release_held_end`` (the END held by the transmit side behind a
       started PRIME); ``release_event_queue`` (four completion events owed
       while the ring is full); ``release_end_withdraw_nrdy`` and
       ``_erdy`` (the END behind an IN ACK that ``tx_ready`` holds, with the
       deselecting packet swept across the END's hand-over)
     - the five cases pass. The two END sweeps failed on release 1.2 and
       are review row L2

   * - K4
     - Two or more OUT ACKs dropped in a row left the stream stuck at a low
       credit (finding P9).
     - high
     - as P9
     - P9's runs; ``dropped_acks_{two,four}_nump{2,3}`` and
       ``dropped_retry_{two,four}_nump{1,2,3,4}``, where the device also
       answers the first new DP with a retry ACK
     - every case passes
   * - K5
     - TRB reads in fixed link order kept link 3 from its TRBs while links 0
       and 1 polled (finding O4).
     - medium
     - as O4
     - ``release_fetch_share``: links 0 and 1 poll empty OUT streams while
       link 3's IN stream has 20 TRBs, each to complete within 5,000 core
       cycles of the one before
     - passes. On release 1.1 link 3 waited more than 5,000 core cycles for
       its second TRB
   * - K6
     - While the OUT unit stepped its acknowledged number to an ACK's
       ``seq``, it compared the old credit with the shrinking distance, so
       after ERDY(0, ``NUMP`` 4), DPs 0 to 3 and ACK(1, ``NUMP`` 1) it
       started DP 4.
     - high
     - The credit end is kept as a sequence number, ``seq`` plus ``NUMP``,
       loaded at once when an ERDY or ACK is taken, and a DP starts only
       before it.
     - ``out_credit_shrink``; the link device holds every OUT DP of every
       run to the credit of the last ERDY or ACK taken before it
     - passes, and every run keeps the credit rule
   * - K7
     - An IN DP shorter than 1,024 bytes that filled its TRB exactly ended
       the TRB with code 13 and residual 0, with or without ``IOC``.
     - medium
     - A TRB ends as short only when the DP leaves bytes of it unwritten. A
       filled TRB completes with code 1 if ``IOC`` is set.
     - ``in_fill_ioc`` (a 100-byte TRB and a 500-byte DP), ``in_fill_no_ioc``
       and ``in_fill_two_dps`` (a 1,500-byte TRB filled by DPs of 1,024 and
       476 bytes); the reference model
     - the three cases pass. On release 1.1 they gave code 13 where code 1
       is expected
   * - K8
     - The ACK of IN DP ``k``, sent once ``k`` had left its buffer, granted
       only DP ``k`` + 1, which was already on the link. A device that
       sends 1,024-byte DPs back to back waited after every second DP, 292
       to 297 port cycles per DP where the link carries one every 259.
     - medium
     - ``NUMP`` is the rest of the grant plus the free buffers, at most 2,
       and the buffer of a DP being written counts as free. The ACK of a
       1,024-byte DP goes once every write burst of the DP has started, and
       on the link's transmit side it goes ahead of a waiting OUT DP. The
       grant is no longer cut to 1 at the end of a TRB. A DP granted past
       the TRBs known to belong to the engine waits for the TRB fetch.
     - ``stream_protocol_in`` model; directed runs of four IN streams with
       16 KB and 4 KB TRBs at ``STAGING_DEPTH`` 3, 4 and 5; ``workload``
       with both directions of every link (``make bench-depths``)
     - the model passes. With IN alone each link takes one DP every 259.0
       to 259.1 port cycles at depth 3, 4 and 5 (release 1.1: 292 to 302).
       In ``workload`` every link takes and sends one DP every 262.00 port
       cycles at depth 3, 4 and 5, and ``make bench-depths`` passes at all
       three depths
   * - K9
     - After each transaction packet on a link's transmit side the link
       stood idle 3 port cycles at ``STAGING_DEPTH`` 3 and up to 11 at
       depth 5 before a waiting OUT DP whose data and credit were ready,
       because the DP's staging started only once the packet before had
       gone.
     - medium
     - The transmit sender keeps two headers. While one waits for the link,
       it takes the next DP and stages its payload, so the DP follows the
       packet without a gap.
     - ``tx_after_ack`` (one link, OUT and IN streams of 1,024-byte DPs,
       read latency 40); the same idle check in ``workload``
     - passes at depth 3, 4 and 5: no idle port cycle before a ready DP
   * - K10
     - The link and register outputs changed between their clock's edges
       when a reset pin fell, through gates fed from the pins (finding S2).
     - high
     - as S2
     - ``reset_edges`` (each pin lowered in a core cycle that ends without
       an edge of its domain); an edge check on every run
     - passes. On release 1.1 ``reg_irq`` fell between ``clk_reg`` edges
   * - K11
     - The scan swap kept every flop of the clock and reset unit out of the
       chains, 24 functional flops among them, and the floorplan check
       allowed it.
     - medium
     - Only the three synchronizers' two stages and the three divider flops
       stay plain (specification, Scan). The swap stops on any other plain
       flop, and the floorplan check holds the design to the nine names.
     - ``make check-floorplan`` and ``make scan-check`` in CI;
       ``scan_check_clock_unit_plain`` in ``make scan-check-broken``
     - passes on a placement and stitching of commit 85675a6.
       The bad case fails on its own message
   * - K12
     - The throughput figure was the longest span from ``sop`` to ``eop`` of
       one transmitted 1,024-byte DP, so it read 256 port cycles while a
       link received one DP every 292 to 297 port cycles, and 653 with OUT
       traffic beside it.
     - high
     - The workload measures each link's sustained rate in each direction
       over the window in which both directions run, four DPs in from each
       end, and fails above the link rate: 259 port cycles a DP plus 3 for
       each transaction packet in the window.
     - ``workload`` in ``make bench-depths`` and in the sign-off bench
     - passes at depth 3, 4 and 5 with the fixes of K8 and K9: 262.00 port
       cycles a DP in each direction on every link. The locked limits hold
       the figures as ``bench_tx_port_cycles_per_dp`` and
       ``bench_rx_port_cycles_per_dp``, at most 262
   * - K13
     - The first DP of an OUT selection that could not start at once, for
       want of a transmit slot, a credit or room for its owed events,
       carried the bytes after it: DP ``seq`` 0 held the TRB's bytes from
       offset 1,024, or the next TRB's bytes and length. The selection
       advanced the fetch position past the first DP whenever its TRB was
       valid, and the DP then started in RUN from there. An ERDY with
       ``NUMP`` 0 and a later ACK does it on release 1.1; a selection while
       four events are owed to a full ring does it since K3.
     - high
     - The selection advances the fetch position only when its first DP
       starts. The other registers that the selection loads follow the
       start or the selection alone.
     - ``release_first_dp_nump0_long`` and ``_short`` (ERDY with ``NUMP``
       0, ACK 300 port cycles later), ``release_first_dp_owed_long`` and
       ``_short`` (ring full, four events owed, NRDY, then a waiting ERDY
       of another endpoint), each with a first TRB of 3,000 bytes or of
       512 bytes before one of 700
     - pass at depth 3, 4 and 5, and on run 23's synthesized and final
       netlists (``make release-cases-netlist``). Before the fix DP 0
       carried byte 0 ``22`` for ``75``, or 700 bytes for 512, on the RTL
       and on run 21's final netlist

Review of release 1.2 at its ports
----------------------------------

Release 1.2 was checked at its ports at ``STAGING_DEPTH`` 3 and 5. The
cases below failed and are fixed in the RTL. Their runs are in
``make release-cases``, at ``STAGING_DEPTH`` 3, 4 and 5.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - L1
     - A doorbell that the register port samples while the walker reports
       an empty TRB read of the selected stream, or in the core cycle in
       which the result reaches the link unit, was lost. The walker keeps
       its mark only until it returns to idle. The OUT unit took the
       result as the end of the ring, and the IN unit went to FINISH, so
       each sent END after the doorbell's PRIME, which the device ignores
       while the stream is selected. The posted TRBs waited for the next
       doorbell, and an IN DP granted past the old TRB was dropped. This
       happens when the fabric returns a TRB read with the data it held at
       AR and software writes the slot and the doorbell meanwhile.
     - high
     - Each link unit keeps a doorbell for its stream from the cycle the
       walker takes its TRB fetch to the cycle the result arrives, that
       cycle included, and fetches again on an empty result: the OUT unit
       goes back to ``TRB_NEED`` and the IN unit to ``FETCH``. The OUT unit
       also stays in RUN when the doorbell comes in the cycle in which it
       would go to FINISH, so that no END is offered after that PRIME.
     - ``doorbell_fetch_out_posted``, ``doorbell_fetch_out_empty``,
       ``doorbell_fetch_in_posted`` and ``doorbell_fetch_in_empty`` (link
       2, stream 4, a second TRB posted during the selection or a
       selection on an empty ring; the doorbell sampled from 4 core cycles
       before to 4 after the R beat of the read, whose data is taken at
       AR). Each checks that every posted TRB is moved, and fails on an END
       that leaves posted TRBs behind after the doorbell's PRIME.
       ``make rtl-faults`` applies the units before the fix as
       ``fault_fetch_doorbell_out`` and ``fault_fetch_doorbell_in``
     - pass at depth 3, 4 and 5, on run 24's synthesized and final
       netlists, and on run 25's final netlist in its sign-off. Run 25,
       release 1.3, is the signed-off layout of the fix. Before the fix the OUT cases failed at offsets +1 and +2
       and the IN cases at +1, first with ``END of OUT stream 4 after
       packet 16 follows the PRIME of the doorbell whose TRBs end after
       packet 18``

   * - L2
     - An OUT END of a deselected stream started 9 port cycles after the
       deselecting NRDY, where OUT step 5 allows 8. The transmit framer
       moved the END's first word into the second entry of its link skid
       while ``tx_ready`` held the word ahead of it (an IN ACK's last
       word), and the NRDY's withdrawal reached the framer one port edge
       later, when only an END before its first word could be dropped. The
       END then waited for ``tx_ready`` alone and ended the selection that
       the device's next ERDY made.
     - high
     - The first word of an OUT END moves only at an edge that loads the
       skid's output register, so it is offered on the link as it moves,
       and until then the withdrawal of an NRDY or ERDY drops the END.
       Other packets move as before, so the sustained rate is unchanged.
     - ``release_end_withdraw_nrdy`` and ``release_end_withdraw_erdy``
       (link 3, OUT stream 17, an IN ACK held ahead of the END with one or
       two words taken, the deselecting packet 3 to 12 port cycles after the
       ACK that ends the TRBs, ``tx_ready`` low 0 to 12 port cycles past
       it), ``release_end_withdraw_reselect`` (NRDY, then ERDY for the same
       stream 3 to 10 port cycles later, where an END before the new
       selection's TRB read is the old one) and the link device's END
       bound, on in every run. ``make rtl-faults`` applies the framer
       before the fix as ``fault_end_skid`` to the NRDY and reselect cases
     - pass at depth 3, 4 and 5. Before the fix the three cases fail at
       each depth in every round with two words taken and ``tx_ready`` low
       7 to 12 port cycles, first with ``END of OUT stream 17 of DEVICE_EP 2
       starts 9 port cycles after the last word of the NRDY that deselected
       it, beyond 8``. No layout holds the fix yet

Faults that passed every test
-----------------------------

One-line faults in the RTL that passed every test in CI, each with the test
that now catches it at the ports of ``stream_engine``. The RTL is as it was;
each fault is a patch in ``tests/cases`` that ``make rtl-faults`` (in CI)
applies to a copy of the RTL, expecting its run to fail with the recorded
first error.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 18 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - outcome
   * - F1
     - ``EP_STATE`` answered from the units whose endpoint differs from
       the one read (``!=`` for ``==`` in the scheduler's state read,
       ``fault_state_other_endpoint``). No run read ``EP_STATE`` while a
       stream was selected: the only reads were of an idle endpoint, which
       reads 0 with and without the fault.
     - medium
     - none in the RTL; a test. The ``reset_port`` run reads ``EP_STATE``
       while OUT stream 7 of endpoint 0 waits for its held ACK and IN
       stream 9 of endpoint 1 is held: 0x00070001 and 0x00090001 (stream,
       state 1, moving), and 0 for endpoint 2, which no unit has selected
     - ``reset_port`` (in ``check-bench`` and the sign-off's bench);
       ``make rtl-faults``
     - ``reset_port`` passes on the RTL and on a synthesized netlist of
       it; with the fault it fails on all three reads, first ``register
       0000100c reads 00090001, expected 00070001``
