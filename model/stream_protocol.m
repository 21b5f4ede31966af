-- Stream protocol, one OUT endpoint

const
  STREAMS : 2;
  PACKETS : 2;
  CHANNEL_DEPTH : 2;
  SLOTS : 2;
  MAX_NUMP : 3;
  MAX_AHEAD : 4;
  DISRUPTIONS : 3;
  DOORBELLS : STREAMS * PACKETS;

type
  stream_t : scalarset(STREAMS);
  position_t : 0..PACKETS;
  sequence_t : 0..PACKETS;
  nump_t : 1..MAX_NUMP;
  credit_t : 0..PACKETS + 1;
  kind_t : enum { PRIME, ERDY, NRDY, DP, ACK, END_TP };

  -- Fields that a packet type does not carry stay undefined
  message_t : record
    kind : kind_t;
    stream : stream_t;
    seq : sequence_t;
    nump : nump_t;
    retry : boolean;
    owner : stream_t;
    data : 0..PACKETS - 1;
  end;

  channel_t : record
    count : 0..CHANNEL_DEPTH;
    entry : array [0..CHANNEL_DEPTH - 1] of message_t;
  end;

var
  -- software side
  posted : array [stream_t] of position_t;

  -- engine
  doorbell_count : 0..DOORBELLS;
  doorbell_queue : array [0..DOORBELLS - 1] of stream_t;
  acked : array [stream_t] of position_t;
  fetch : array [stream_t] of position_t;
  selected : boolean;
  current : stream_t;
  credit_end : credit_t;
  looking : boolean;
  look_stream : stream_t;
  look_nump : nump_t;
  unsent : 0..SLOTS;
  ring_empty : boolean;
  walk_busy : boolean;
  walk_stream : stream_t;
  walk_position : position_t;
  walk_owned : boolean;
  walk_marked : boolean;

  -- link, in order each way
  downlink : channel_t;
  uplink : channel_t;

  -- device
  device_selected : boolean;
  device_stream : stream_t;
  delivered : array [stream_t] of position_t;
  primed : array [stream_t] of boolean;
  disruptions : 0..DISRUPTIONS;

-- Channel procedures

procedure push(var channel : channel_t; message : message_t);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.entry[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel : channel_t);
begin
  for i : 0..CHANNEL_DEPTH - 2 do
    if i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entry[channel.count];
end;

function room(channel : channel_t) : boolean;
begin
  return channel.count < CHANNEL_DEPTH;
end;

procedure send_tp(var channel : channel_t; kind : kind_t; stream : stream_t);
var message : message_t;
begin
  undefine message;
  message.kind := kind;
  message.stream := stream;
  push(channel, message);
end;

procedure send_ack(stream : stream_t; seq : sequence_t; nump : nump_t; retry : boolean);
var message : message_t;
begin
  undefine message;
  message.kind := ACK;
  message.stream := stream;
  message.seq := seq;
  -- Send the smallest NUMP with the same credit end, since one past the last TRB is as far as any
  if seq + nump > PACKETS + 1 then
    message.nump := PACKETS + 1 - seq;
  else
    message.nump := nump;
  end;
  message.retry := retry;
  push(uplink, message);
end;

-- Engine procedures

function sent_position() : position_t;
begin
  return fetch[current] - unsent;
end;

-- Free the unsent packets and go back to the acknowledged position
procedure deselect();
begin
  fetch[current] := acked[current];
  selected := false;
  undefine current;
  undefine credit_end;
  unsent := 0;
  ring_empty := false;
end;

-- Keep a credit end past the last TRB at one past it, where it has the same effect
function credit_limit(seq : sequence_t; nump : nump_t) : credit_t;
begin
  if seq + nump > PACKETS + 1 then
    return PACKETS + 1;
  end;
  return seq + nump;
end;

procedure select_stream(stream : stream_t; nump : nump_t);
begin
  assert fetch[stream] = acked[stream] "stream selected away from its acknowledged position";
  selected := true;
  current := stream;
  credit_end := credit_limit(acked[stream], nump);
  unsent := 0;
  ring_empty := false;
end;

-- An ERDY starts the context lookup, and the stream is selected only when it returns
procedure start_lookup(stream : stream_t; nump : nump_t);
begin
  looking := true;
  look_stream := stream;
  look_nump := nump;
end;

procedure stop_lookup();
begin
  looking := false;
  undefine look_stream;
  undefine look_nump;
end;

-- A DP starts only before the credit end and at most MAX_AHEAD past the acknowledged position
function may_start() : boolean;
begin
  return fetch[current] < credit_end & fetch[current] - acked[current] < MAX_AHEAD;
end;

procedure walk_idle();
begin
  walk_busy := false;
  undefine walk_stream;
  undefine walk_position;
  undefine walk_owned;
  walk_marked := false;
end;

-- Software posts a TRB and rings the doorbell

ruleset s : stream_t do
  rule "doorbell"
    posted[s] < PACKETS
  ==>
  begin
    posted[s] := posted[s] + 1;
    doorbell_queue[doorbell_count] := s;
    doorbell_count := doorbell_count + 1;

    if walk_busy & walk_stream = s then
      walk_marked := true;
    end;

    -- Fetch again before END, because the device may ignore a PRIME for the stream it has selected
    if selected & current = s then
      ring_empty := false;
    end;
  end;
end;

-- Engine: PRIME per doorbell, in doorbell order

rule "send PRIME"
  doorbell_count > 0 & room(downlink)
==>
begin
  send_tp(downlink, PRIME, doorbell_queue[0]);
  for i : 0..DOORBELLS - 2 do
    if i + 1 < doorbell_count then
      doorbell_queue[i] := doorbell_queue[i + 1];
    end;
  end;
  doorbell_count := doorbell_count - 1;
  undefine doorbell_queue[doorbell_count];
end;

-- Engine: TRB fetch and payload read of the selected stream

rule "issue TRB fetch"
  selected & !walk_busy & !ring_empty & unsent < SLOTS & may_start()
==>
begin
  walk_busy := true;
  walk_stream := current;
  walk_position := fetch[current];
  walk_owned := fetch[current] < posted[current];
  walk_marked := false;
end;

rule "TRB fetch returns"
  walk_busy
==>
begin
  -- Drop a result that belongs to an earlier selection or position
  if selected & walk_stream = current & walk_position = fetch[current] then
    if walk_owned then
      -- An ACK may have cut the credit since the fetch was issued
      if may_start() then
        fetch[current] := fetch[current] + 1;
        unsent := unsent + 1;
      end;
    elsif !walk_marked then
      ring_empty := true;
    end;
  end;
  walk_idle();
end;

-- Credit is judged when a DP starts, so a started DP goes out whatever ACK came since
rule "send DP"
  selected & unsent > 0 & room(downlink)
==>
var message : message_t;
begin
  undefine message;
  message.kind := DP;
  message.stream := current;
  message.seq := sent_position();
  message.owner := current;
  message.data := sent_position();
  push(downlink, message);
  unsent := unsent - 1;
end;

rule "send END"
  selected & ring_empty & !walk_busy & unsent = 0 & acked[current] = fetch[current] & room(downlink)
==>
begin
  send_tp(downlink, END_TP, current);
  deselect();
end;

-- Engine: packets from the device

rule "engine receives"
  uplink.count > 0
==>
var message : message_t;
var position : position_t;
begin
  message := uplink.entry[0];
  pop(uplink);

  switch message.kind
  case ERDY:
    if selected then
      deselect();
    end;
    start_lookup(message.stream, message.nump);

  case NRDY:
    if selected & current = message.stream then
      deselect();
    end;
    if looking & look_stream = message.stream then
      stop_lookup();
    end;

  -- Drop an ACK while the stream is not selected or behind the acknowledged position. One
  -- further than the next DP to start answers a copy and acknowledges every DP started.
  case ACK:
    if selected & current = message.stream & message.seq >= acked[current] &
       message.seq <= acked[current] + MAX_AHEAD then
      if message.seq <= fetch[current] then
        position := message.seq;
      else
        position := fetch[current];
      end;
      acked[current] := position;
      credit_end := credit_limit(message.seq, message.nump);
      if message.retry then
        fetch[current] := position;
        unsent := 0;
        ring_empty := false;
      end;
    end;

  else
    error "engine received a packet type it does not expect";
  end;
end;

-- Engine: the lookup returns and the stream is selected at its acknowledged number

rule "selection lookup returns"
  looking
==>
begin
  select_stream(look_stream, look_nump);
  stop_lookup();
end;

-- Device: selection and packets

ruleset s : stream_t; n : nump_t do
  rule "device sends ERDY"
    primed[s] & !(device_selected & (device_stream = s | disruptions = 0)) & room(uplink)
  ==>
  var message : message_t;
  begin
    -- The ERDY carries the engine's acknowledged number, so the engine takes the number from its own position
    undefine message;
    message.kind := ERDY;
    message.stream := s;
    message.nump := n;
    push(uplink, message);

    -- The stream switched away from still owes an ERDY
    if device_selected then
      primed[device_stream] := true;
      disruptions := disruptions - 1;
    end;
    device_selected := true;
    device_stream := s;
    primed[s] := false;
  end;
end;

rule "device sends NRDY"
  device_selected & disruptions > 0 & room(uplink)
==>
begin
  disruptions := disruptions - 1;
  send_tp(uplink, NRDY, device_stream);
  primed[device_stream] := true;
  device_selected := false;
  undefine device_stream;
end;

ruleset n : nump_t; accept : boolean do
  rule "device receives"
    downlink.count > 0 & room(uplink)
  ==>
  var message : message_t;
  begin
    message := downlink.entry[0];
    pop(downlink);

    switch message.kind
    case PRIME:
      -- A PRIME for the stream in progress adds nothing
      if !(device_selected & device_stream = message.stream) then
        primed[message.stream] := true;
      end;

    case DP:
      if device_selected & device_stream = message.stream & message.seq = delivered[message.stream] then
        if accept then
          assert message.owner = message.stream "DP carries another stream's data";
          assert message.data = delivered[message.stream] "DP out of order or repeated";
          delivered[message.stream] := delivered[message.stream] + 1;
          send_ack(message.stream, delivered[message.stream], n, false);
        else
          send_ack(message.stream, delivered[message.stream], n, true);
        end;

      -- Answer a copy of a DP already taken, 1 to 4 behind, and drop its payload
      elsif device_selected & device_stream = message.stream & message.seq < delivered[message.stream] &
            message.seq + MAX_AHEAD >= delivered[message.stream] then
        send_ack(message.stream, delivered[message.stream], n, false);
      end;

    case END_TP:
      if device_selected & device_stream = message.stream then
        device_selected := false;
        undefine device_stream;
      end;

    else
      error "device received a packet type it does not expect";
    end;
  end;
end;

-- Quiescence

function quiescent() : boolean;
begin
  return doorbell_count = 0 & !selected & !looking & !walk_busy & !device_selected &
         downlink.count = 0 & uplink.count = 0 &
         forall s : stream_t do delivered[s] = PACKETS end;
end;

rule "rest"
  quiescent()
==>
begin
end;

startstate
begin
  undefine doorbell_queue;
  undefine current;
  undefine credit_end;
  undefine look_stream;
  undefine look_nump;
  undefine walk_stream;
  undefine walk_position;
  undefine walk_owned;
  undefine downlink.entry;
  undefine uplink.entry;
  undefine device_stream;
  doorbell_count := 0;
  selected := false;
  looking := false;
  unsent := 0;
  ring_empty := false;
  walk_busy := false;
  walk_marked := false;
  downlink.count := 0;
  uplink.count := 0;
  device_selected := false;
  disruptions := DISRUPTIONS;
  for s : stream_t do
    posted[s] := 0;
    acked[s] := 0;
    fetch[s] := 0;
    delivered[s] := 0;
    primed[s] := false;
  end;
end;

-- Properties

invariant "acknowledged data was delivered"
  forall s : stream_t do acked[s] <= delivered[s] end;

invariant "only posted TRBs are sent"
  forall s : stream_t do delivered[s] <= posted[s] & fetch[s] <= posted[s] end;

invariant "fetch position not behind the acknowledged one"
  forall s : stream_t do acked[s] <= fetch[s] end;

invariant "an unselected stream holds no packets"
  selected | unsent = 0;

liveness "quiescence reachable"
  quiescent();
