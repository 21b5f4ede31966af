Protocol models
===============

The stream protocol and the context cache are checked as explicit-state
Murphi models with the rumur model checker. Three models are kept in
``model/``:

========================== ==========================================================
model                      contents
========================== ==========================================================
``stream_protocol.m``      the packets between the engine and one OUT endpoint
``stream_protocol_in.m``   the packets between the engine and one IN endpoint
``resolver_pipeline.m``    the resolver and ring-walker pipeline at one cache set,
                           cycle by cycle
========================== ==========================================================

Each model is kept at the smallest size at which requests collide, and each
must finish within five minutes at three threads. Where a larger size would
not finish, the model was cut down and the cut is listed under `What the
models leave out`_.

Running the models
------------------

You run all three with ``make model``. The target needs the ``rumur``
package and a C compiler, and it installs nothing. For each model it
generates the verifier, compiles it with ``-O2 -mcx16``, runs it with a
limit of 300 s and prints the state count. It fails when rumur is missing,
when a model finds an error (an assertion, an invariant, a deadlock or a
liveness failure) and when a model does not finish in time. A model that
fails does not stop the others, and the target names every failed model at
the end. The logs, with
the full counterexample trace of any error, are written to ``build/model/``.

============================ ======================================================
variable                     default
============================ ======================================================
``MODEL_THREADS``            3
``MODEL_TIME_LIMIT``         300 (seconds)
``MODEL_DIR``                ``model``
``MODEL_BUILD``              ``build/model``
============================ ======================================================

The state count of a model that passes does not change with the thread
count. A model that fails stops at its first error, so its count depends on
the order in which the threads reach the states. Counterexample traces differ
between runs with more than one thread, so use ``MODEL_THREADS=1`` when you
need the same trace again.

The patches ``tests/cases/model_*.patch`` each put one deliberate bug into a
model. Apply one to a copy of ``model/`` and point ``MODEL_DIR`` at the copy
to see the check fail, for example::

    mkdir /tmp/mutant && cp -r model /tmp/mutant/
    patch -d /tmp/mutant -p1 < tests/cases/model_pending_victim.patch
    make model-resolver_pipeline MODEL_DIR=/tmp/mutant/model MODEL_THREADS=1

Every patch must give a counterexample:

================================ ============================================ ==========================================
patch                            bug                                          failure at one thread
================================ ============================================ ==========================================
``model_out_no_nrdy_rewind``     NRDY does not rewind the fetch position      stream selected away from its
                                                                              acknowledged position
``model_out_no_retry_rewind``    ACK with retry does not rewind               deadlock
``model_out_erdy_expected``      the device's ERDY carries the number it      DP out of order or repeated
                                 expects next, and the engine numbers its
                                 DPs from it
``model_in_no_retry``            a DP with a CRC error gets no retry ACK      deadlock
``model_pending_victim``         a pending way can be the victim              fill of a way already being filled
``model_refetch_before_b``       a refetch does not wait for the B response   refetched context misses the
                                                                              written-back position
``model_no_second_forward``      no forwarding to the lookup two cycles       fill of a way already being filled
                                 behind
================================ ============================================ ==========================================

Results
-------

The figures below were measured with three threads on the project's build
machine. Most of the OUT model's run time goes to its liveness check, after
the states are explored.

======================== ================================================ =========== ==========
model                    size                                             states      run time
======================== ================================================ =========== ==========
``stream_protocol``      2 streams, 2 TRBs each, links 2 deep each way,   4,519,125   149 s
                         credit 1 to 3, 3 device NRDYs or switches
``stream_protocol_in``   2 streams, 2 TRBs each, links 2 deep each way,   6,851,380   254 s
                         grant up to 2, 3 device NRDYs or switches
``resolver_pipeline``    1 set, 2 ways, 3 streams (2 lookups each for     3,090,667   120 s
                         two of them on one endpoint, 1 for the third on
                         another), position 0 or 1, miss queue of 3
======================== ================================================ =========== ==========

Stream protocol, OUT endpoint
-----------------------------

The model holds software, the engine's endpoint and a device, joined by one
in-order channel each way. Software posts a TRB and writes the doorbell in
one step. The engine sends PRIME per doorbell in doorbell order, walks the
selected stream's ring one TRB at a time (each TRB is one DP), keeps the
acknowledged and the fetch position of both streams, and sends DP, END and
PRIME as the stream protocol states. An ERDY starts a context lookup, and
the stream is selected only when the lookup returns, so an ACK can arrive
while its stream is being looked up. The engine follows the design's rules
for credit and ACKs: a DP starts only before the credit end, ``seq`` +
``NUMP`` of the ERDY or the last ACK taken, and at most four past the
acknowledged number, a started DP is always sent, and an ACK is dropped
while its stream is not selected or when its ``seq`` is behind the
acknowledged number. An ACK whose ``seq`` is past the next DP the engine
will start acknowledges every DP started and sets the credit end from its
``seq``. The device selects a stream with
ERDY only after a PRIME for it, or after it has deselected the stream with
NRDY or a switch, because it then still owes the stream an ERDY. Each ERDY
carries the engine's acknowledged number, as the interface specification
requires, and each ERDY and ACK grants 1 to 3 packets. The device accepts or
rejects (ACK with retry) each DP with the expected sequence number, answers
a copy of a DP it has taken, 1 to 4 behind the expected number, with
ACK(expected, ``NUMP``), and ignores a PRIME for the stream it has selected. The device may send NRDY, or
switch streams with ERDY, three times in a run. After that it must let the
engine finish, so an engine that only recovers when the device deselects the
stream shows up as a deadlock.

A packet that a state does not expect is an error. The model checks that:

- every DP the device accepts carries its own stream's data, at exactly the
  next position of that stream, so no data is lost, repeated or reordered,
- only posted TRBs are fetched and sent, and the acknowledged position never
  passes the data the device has accepted,
- the fetch position is never behind the acknowledged position, and a
  stream is selected only at its acknowledged position,
- every reachable state can reach quiescence, in which every TRB has been
  delivered, both channels are empty and nothing is selected (rumur's
  liveness check), and no state is without a successor (deadlock check).

The state space includes NRDY on stream A followed by ERDY for stream B, ERDY
for B while A is selected, and a doorbell while a TRB fetch of the stream is
outstanding and returns a TRB that does not belong to the engine yet. The
switch and the marked fetch that returns a stale TRB were each shown to be
reached by a run that stops on the case. Two DPs at most fit in the channel,
so one lookup can drop at most two ACKs of DPs from an earlier selection,
and the answers to the copies that follow are taken by the same rule. The
trace of `ACKs dropped in a row (OUT)`_ drops two in a row.

Stream protocol, IN endpoint
----------------------------

The IN model has the same software, doorbell and ring walker. On ERDY the
engine asks for data with ACK(``seq``, ``NUMP``) once the TRB at the
position is known to belong to it, and renews the grant with a further ACK
whenever it can extend it. Every ACK grants two DPs from the written
position and never withdraws a grant, and an ACK that the engine sends once
the ring is known to hold no further TRB grants nothing new. The ACK of an
accepted DP may go as soon as the DP is taken, before the next TRB is
known, which covers the engine's ACK once the DP's write bursts have
started, since the model has no bursts. The next DP of the stream waits at the head of the link until
that ACK is sent. The device sends DPs inside the window of the last ACK it
received and restarts from ``seq`` on a retry. The engine accepts a DP with
the expected sequence number inside its grant. It drops a DP that fails its
CRC or comes outside the grant and answers it with a retry. A DP that finds
both packet buffers taken is refused in the same way, so the CRC error
stands for it too. A granted DP that has no TRB yet waits at the head of
the link until a TRB is found or END deselects the stream. The engine sends
END when the next TRB does not belong to it and every TRB it has found is
filled. Sequence numbers are stream positions, as in the fix for OUT below.
The model checks that every accepted DP is the stream's next data and lands
in a TRB that belongs to the engine, that the grant never passes the written
position by more than the two buffers, and quiescence and deadlock as for
OUT.

Resolver and ring-walker pipeline
---------------------------------

One rule is one ``clk_core`` cycle of the tag pipeline. The other rules
(lookup requests, fill reads, R data, B responses and the ring walker) fire
between cycles in any order and number. The tag pipeline has four stages:

============ ==================================================================
stage        work
============ ==================================================================
read         reads the tag word of the set, unless the write stage holds the
             single port in this cycle
compare      takes the word, with the word of the decide stage (one cycle
             behind) and of the write stage (two cycles behind) forwarded
decide       serves a hit, replays, or allocates a victim with pending set,
             and registers the new tag word
write        writes the registered word into the tag RAM
============ ==================================================================

Every change of a tag word (a miss, a fill completing, a busy release) is a
read, merge and write through this pipeline, so the forwarding covers every
writer of the word. The read stage takes, in order of priority, fill
completions and releases, lookups waiting in the miss queue, and new lookups.
A hit reads the context RAM and the dequeue RAM at the hit way. A miss picks
a victim that is neither pending nor busy, writes a dirty victim back, and
starts a fill that issues its read only after the B response of any
write-back of the same stream. The ring walker moves a served stream's
position and then releases the way.

The model checks that:

- a stream occupies one way at most, a served stream's way stays busy until
  it is released, and a way being filled stays pending,
- a victim never has a user and no way is filled twice at once,
- a hit returns the stream's own context and its current position, and a
  refetched context carries the position that was written back,
- the ring walker only ever moves its own stream's dequeue state,
- lookups of one endpoint are served in arrival order. The fix for the
  ordering counterexample below makes this a rule of the decide stage, so
  the model shows that the rule cannot deadlock rather than checking the
  order itself,
- every reachable state can reach quiescence, with every lookup served,
  every way released and no fill or write-back in flight.

A fill waiting for the B response of its stream's write-back, a miss with no
victim, and both forwards changing the compared word were each shown to be
reached by a run that stops on the case.

Decisions the specification does not state
-------------------------------------------

The models had to decide the following. The models check them together
with the stated rules, so the RTL must keep them, or they must be changed
together with the models.

- An NRDY or ACK for a stream that is not selected is dropped, because it can
  cross an END on the link. The device model drops an END or ACK for a stream
  it has not selected for the same reason.
- An ERDY for the stream that is already selected deselects it as by NRDY and
  selects it again.
- A TRB fetch or payload read that returns after its stream was deselected or
  rewound is discarded, so the link never waits for it. The walker matches a
  result to the stream and the position it was issued for.
- The result "no TRB at this position" is tied to the fetch position. A
  rewind, an ACK with retry or an ACK past the fetch position clears it.
- END is sent only with no TRB fetch outstanding, no unsent packet, and every
  DP acknowledged.
- An OUT ACK can acknowledge DPs that the engine has not yet started in the
  current selection, because the device can take DPs that were on the link
  when it sent NRDY and ERDY. The model takes such an ACK as the design and
  the interface specification do: it acknowledges every DP started, and the
  credit end counts from its ``seq``. The DPs up to ``seq`` are then sent
  and the device answers them as copies.
- The device answers an OUT DP at once with ACK or ACK with retry. The OUT
  model lets the device grant 1 to 3 packets and does not use ``NUMP`` of 0.
- The IN engine sends a further ACK whenever its grant can grow. An ACK
  with ``NUMP`` of 0 is allowed. The engine may send the ACK of a DP at any
  time from its acceptance, which holds both times at which the RTL sends
  it.
- Every tag word change goes through the lookup pipeline, with priority over
  lookups. The read stage stalls for one cycle when the write stage uses the
  port.
- A hit sets busy in its own tag write, so no cycle passes between the hit
  and the protection of its way.
- A release clears busy at the decide stage, and only if the way still holds
  the stream and the stream has no other user. Two lookups of one stream make
  two users and two releases, and the second release can reach the decide
  stage after the way was released and given to another stream.
- A lookup that matches a pending way waits in the miss queue, like a miss
  without a victim.
- A new lookup enters the read stage only while the miss queue has room for
  it and for every lookup ahead of it in the pipeline. Otherwise the miss
  queue can overflow.
- The dirty flag is kept with the dequeue state, not in the tag word.
- The victim is the first invalid way, or else the lowest way that is
  neither pending nor busy. The model checks this one policy.

Counterexamples in the design as specified
------------------------------------------

Each of these was found with the rules exactly as stated, and each model now
contains the fix. Each one is a directed testbench case.

Sequence numbers restart at every selection (OUT)
  With only stream B posted, the device selects B, the engine sends DP(B,
  seq 0, TRB 0), and the device sends NRDY and ERDY for B before that DP
  arrives. The engine rewinds and sends DP(B, seq 0, TRB 0) again. The device
  takes the first copy under its new selection and acknowledges it, then
  sends NRDY and ERDY for B once more. The second copy then matches the
  restarted sequence number, and TRB 0 is delivered twice. The device cannot
  tell the copies apart. The fix: a DP's sequence number is its packet count
  in the stream modulo 32, counted from the stream's first DP, and it does not
  restart at a selection. ERDY carries the sequence number that the device
  expects next, which equals the engine's acknowledged position. The
  specification states this rule, and the design carries it: the OUT unit
  numbers its first DP of a selection with the ERDY's sequence number, and the
  waiting ERDY list keeps that number with the stream.

  Testbench case: on an OUT stream, hold ``tx_ready`` low with a DP queued,
  send NRDY and ERDY for the same stream twice, then release the DPs. The
  device model must see every TRB's data exactly once.

A doorbell after the ring was found empty is lost (OUT and IN)
  The specification marks a doorbell that arrives while a TRB fetch is
  outstanding. A doorbell that arrives after the fetch has returned "no TRB",
  while the engine waits for the last ACK before END, is not marked. Its
  PRIME reaches the device while the stream is selected, and a device may
  ignore it, because it is moving that stream. The engine then sends END and
  the new TRB waits forever. The fix: a doorbell for a selected stream
  cancels the stream's "no TRB" result, so the walker fetches the TRB again
  before it sends END.

  Testbench case: select an OUT stream with one TRB, let the walker find no
  second TRB, then post a TRB and ring the doorbell before the device's last
  ACK. The second TRB must be sent without a new ERDY.

The miss queue serves lookups out of arrival order (resolver)
  Two lookups of one stream miss one after another. The first allocates a
  way, and both wait on the pending way in the miss queue and replay. When
  the fill completes, the second lookup can reach the compare stage after the
  pending bit has cleared while the first waits for its next replay, so the
  second is served first. The same happens to ERDYs for two streams of
  one endpoint, so the engine could select the stream that the device
  deselected. The fix: each lookup carries its endpoint's arrival number, and
  a lookup is served only when it is the oldest unserved lookup of its
  endpoint. Others wait in the miss queue, and lookups of other endpoints go
  on.

  Testbench case: two streams of one endpoint that map to one set, with both
  ways of the set busy for streams selected on other links. ERDY for the
  first stream, which misses and waits, then ERDY for the second, which hits.
  The second stream must be the one left selected.

The grant passes the TRBs (IN)
  The specification sets ``NUMP`` to the free packet buffers. An ERDY that
  arrives before the walker has found a TRB is answered with ``NUMP`` 2, and
  the device's DP then has no TRB to land in. The fix: no ACK is sent for a
  selection before the TRB at its position is known to belong to the
  engine. A DP that a later ACK grants past the TRBs known waits in the
  engine for the TRB fetch, and END answers it if the TRB does not belong to
  the engine.

  Testbench case: ERDY on an IN stream whose TRB fetch is held back by a slow
  fabric read. No DP may be requested before the TRB returns.

A grant from an earlier selection (IN)
  The engine grants DPs, the device sends NRDY and ERDY for the same stream,
  and the old ACK reaches the device after its new ERDY. The device sends a
  DP under the old grant, before the engine has granted anything in the new
  selection. The model catches the DP as accepted outside the grant. In the
  RTL the grant is the reserved receive slots, so such a DP may find no slot,
  and the specification does not say how the engine answers it. The fix: the
  engine accepts a DP only inside its current grant. A DP with the expected
  sequence number outside the grant, or one that finds no free receive slot,
  is dropped and answered with ACK(``seq``, retry). The specification states
  this rule, and the design carries it: the IN unit keeps the end of its
  grant, empty at a selection, and judges each DP against it as it takes the
  DP from the link.

  Testbench case: on an IN stream, NRDY and ERDY with an ACK still in the
  transmit path, then a DP at once. The engine must answer it with a retry
  unless it has granted it again.

ACKs dropped in a row (OUT)
---------------------------

This counterexample was found with the earlier ACK rule, which dropped an
ACK further than the next DP the engine would start. Stream A and stream B
each have two TRBs posted.

1. The device selects B with ERDY, then switches to A with ERDY(NUMP 2)
   before B's lookup returns. The engine selects A with a credit of 2 and
   starts DP(A, 0) and DP(A, 1).
2. The device switches to B while both DPs are on the link. The engine
   deselects A, goes back to its acknowledged number 0, and looks B up.
3. The device switches back to A with ERDY(NUMP 1). The engine selects A at
   number 0 with a credit of 1 and fetches the TRB of DP 0.
4. The device takes DP(A, 0) of the earlier selection and sends ACK(1, 1).
   The engine's next DP is still 0.
5. The engine sends the copy DP(A, 0), which uses its credit of 1.
6. The device takes DP(A, 1) of the earlier selection and sends ACK(2, 1).
7. The device answers the copy with ACK(2, 1).
8. The device has switched three times and may not deselect A again. With
   the earlier rule the engine had dropped every one of these ACKs, and it
   waited for an ACK while the device waited for DP 2.

The same end was reached when the ACKs arrive while the stream is not
selected or is being looked up, since the ERDY that follows carries the
engine's number and the copy's answer is then past the next DP. The fix is
the ACK rule of OUT step 4: the ACKs of steps 4, 6 and 7 acknowledge every
DP started and set the credit end to 2 and then 3, so the engine sends the
copy of DP 1, which the device answers, and then DP 2. The model passes
with this rule.

The ERDY's number decides whether data is lost or repeated instead. The
engine numbers the DP at its acknowledged position with the ERDY's number.
A number above the engine's, such as the one the device expects next after
the dropped ACKs, sends the first dropped DP's data under a number that the
device takes as new, so the data is taken twice (``model_out_erdy_expected``
stops on this after a single dropped ACK). A number below the engine's makes
the device drop new data as a copy and answer it with an ACK that the
engine takes, so the data is lost. The engine is correct only when the ERDY
carries its acknowledged number exactly.

The testbench cases ``dropped_acks_two_nump1`` and
``dropped_acks_four_nump1`` drop two and four ACKs in a row while the stream
is not selected and then give the copies a credit of 1, and
``dropped_acks_two_nump4`` and ``dropped_acks_four_nump4`` do the same with
a credit of 4. All four pass (``make dropped-acks``).

What the models leave out
-------------------------

- The OUT and IN endpoints are checked apart. A link with one OUT and one IN
  endpoint, an ERDY that waits for another endpoint of the same direction,
  and more than one endpoint are not modelled.
- A TRB is one DP. Short packets, chained and link TRBs, the cycle bit,
  events and completion codes are left out. TRB ownership is the count of
  posted TRBs.
- The IN model's engine keeps each stream's packet count itself, so the
  sequence number of an IN ERDY, and the rule that an IN device sends ERDY
  only once every DP it sent has its answer, are not modelled. A packet with
  a CRC error other than an IN DP is not modelled, since the engine drops it
  without a change of state.
- The sequence number does not wrap. At most four DPs are beyond the
  acknowledged position and the link is in order, so a stale DP cannot meet
  a number that has wrapped.
- The limit of four DPs ahead is never reached, since a stream has two
  TRBs. A credit end past one beyond the last TRB acts as that one, which
  is as far as the engine can go, so the model keeps it there, the device
  grants 1 to 3 packets, and an ACK carries the smallest ``NUMP`` that
  gives its credit end.
- The channels are 2 deep, which bounds the ACKs that one lookup drops to
  two. Before the selection lookup and the credits of 3 and 4 were added,
  the OUT model at 3 deep passed with 6,933,606 states in 253 s, too close
  to the limit for ``make model``, so it is not part of the target. Without the limit on NRDYs and switches it has 28.6
  million states and its liveness check does not finish in five minutes.
- The device may deselect or switch three times in a run.
- Port buffers, staging FIFOs, fabric errors and all resets are left out.
  The IN model stands for a DP refused for want of a packet buffer with a
  DP that fails its CRC.
- The resolver model has one set, reads one context per fill (no secondary
  array), and moves a position at most once. Three lookups for every stream
  did not finish in five minutes. The context and dequeue RAM ports are
  taken to be free whenever the pipeline needs them.
- Write responses may return in any order, which includes the in-order case
  that AXI requires for one ID.
