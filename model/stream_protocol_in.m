-- Stream protocol, one IN endpoint

const
  STREAMS : 2;
  PACKETS : 2;
  CHANNEL_DEPTH : 2;
  MAX_NUMP : 2;
  DISRUPTIONS : 3;
  DOORBELLS : STREAMS * PACKETS;

type
  stream_t : scalarset(STREAMS);
  position_t : 0..PACKETS;
  limit_t : 0..PACKETS + MAX_NUMP;
  nump_t : 0..MAX_NUMP;
  kind_t : enum { PRIME, ERDY, NRDY, DP, ACK, END_TP };

  -- Fields that a packet type does not carry stay undefined
  message_t : record
    kind : kind_t;
    stream : stream_t;
    seq : position_t;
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
  written : array [stream_t] of position_t;
  known : array [stream_t] of position_t;
  selected : boolean;
  current : stream_t;
  granted : limit_t;
  answer : boolean;
  retry : boolean;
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
  next_send : position_t;
  limit : limit_t;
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

-- Engine procedures

-- Grant both packet buffers from the written position, whatever TRBs are
-- known, counting the buffer of a DP being written as free; an ACK sent once
-- the ring is known to be empty grants nothing
function credit_limit() : limit_t;
begin
  if known[current] = written[current] & ring_empty then
    return written[current];
  end;
  return written[current] + MAX_NUMP;
end;

-- A DP of the selected stream waits while the ACK of the DP before it is
-- owed, and a granted DP past the TRBs known to belong to the engine waits
-- until a TRB is found for it or the stream ends
function dp_waits(message : message_t) : boolean;
begin
  return message.kind = DP & selected & current = message.stream &
         (answer |
          (message.seq = written[current] & written[current] < granted &
           written[current] = known[current]));
end;

procedure deselect();
begin
  selected := false;
  undefine current;
  undefine granted;
  answer := false;
  retry := false;
  ring_empty := false;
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

-- Engine: TRB fetch ahead of the written position

rule "issue TRB fetch"
  selected & !walk_busy & !ring_empty & known[current] < written[current] + MAX_NUMP
==>
begin
  walk_busy := true;
  walk_stream := current;
  walk_position := known[current];
  walk_owned := known[current] < posted[current];
  walk_marked := false;
end;

rule "TRB fetch returns"
  walk_busy
==>
begin
  if selected & walk_stream = current & walk_position = known[current] then
    if walk_owned then
      known[current] := known[current] + 1;
    elsif !walk_marked then
      ring_empty := true;
    end;
  end;
  walk_idle();
end;

-- Engine: ACK asks for data, renews credit or asks again. The ACK of a DP
-- can go as soon as the DP is taken, before the next TRB is known; any other
-- ACK waits until the TRB at the position is known to belong to the engine
-- or the ring is known to be empty.

rule "send ACK"
  selected & room(downlink) &
  (known[current] > written[current] | ring_empty | answer) &
  (answer | retry | credit_limit() > granted)
==>
var message : message_t;
begin
  -- Restate the grant, never withdraw it
  if credit_limit() > granted then
    granted := credit_limit();
  end;
  undefine message;
  message.kind := ACK;
  message.stream := current;
  message.seq := written[current];
  message.nump := granted - written[current];
  message.retry := retry;
  push(downlink, message);
  answer := false;
  retry := false;
end;

rule "send END"
  selected & ring_empty & !walk_busy & written[current] = known[current] &
  !answer & !retry & room(downlink)
==>
begin
  send_tp(downlink, END_TP, current);
  deselect();
end;

ruleset crc_error : boolean do
  rule "engine receives"
    uplink.count > 0 & !dp_waits(uplink.entry[0])
  ==>
  var message : message_t;
  begin
    message := uplink.entry[0];
    pop(uplink);

    switch message.kind
    case ERDY:
      if selected then
        deselect();
      end;
      selected := true;
      current := message.stream;
      granted := written[current];
      answer := true;
      retry := false;
      ring_empty := false;

    case NRDY:
      if selected & current = message.stream then
        deselect();
      end;

    case DP:
      if selected & current = message.stream then
        -- Answer a DP that failed its CRC or came outside the grant with a
        -- retry; a DP that finds both buffers taken is answered as one that
        -- failed its CRC, so crc_error stands for both
        if crc_error | (message.seq = written[current] & written[current] >= granted) then
          retry := true;
        elsif message.seq = written[current] then
          assert written[current] < known[current] "DP accepted without a TRB";
          assert message.owner = current "DP carries another stream's data";
          assert message.data = written[current] "DP out of order or repeated";
          written[current] := written[current] + 1;
          answer := true;
        end;
      end;

    else
      error "engine received a packet type it does not expect";
    end;
  end;
end;

-- Device: selection and data

ruleset s : stream_t do
  rule "device sends ERDY"
    primed[s] & !(device_selected & (device_stream = s | disruptions = 0)) & room(uplink)
  ==>
  begin
    send_tp(uplink, ERDY, s);
    if device_selected then
      primed[device_stream] := true;
      disruptions := disruptions - 1;
    end;
    device_selected := true;
    device_stream := s;
    undefine next_send;
    undefine limit;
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
  undefine next_send;
  undefine limit;
end;

rule "device sends DP"
  device_selected & !isundefined(limit) & next_send < limit & next_send < PACKETS & room(uplink)
==>
var message : message_t;
begin
  undefine message;
  message.kind := DP;
  message.stream := device_stream;
  message.seq := next_send;
  message.owner := device_stream;
  message.data := next_send;
  push(uplink, message);
  next_send := next_send + 1;
end;

rule "device receives"
  downlink.count > 0
==>
var message : message_t;
begin
  message := downlink.entry[0];
  pop(downlink);

  switch message.kind
  case PRIME:
    if !(device_selected & device_stream = message.stream) then
      primed[message.stream] := true;
    end;

  case ACK:
    -- Send from the requested sequence number, again on retry
    if device_selected & device_stream = message.stream then
      if isundefined(next_send) | message.retry | message.seq > next_send then
        next_send := message.seq;
      end;
      limit := message.seq + message.nump;
    end;

  case END_TP:
    if device_selected & device_stream = message.stream then
      device_selected := false;
      undefine device_stream;
      undefine next_send;
      undefine limit;
    end;

  else
    error "device received a packet type it does not expect";
  end;
end;

-- Quiescence

function quiescent() : boolean;
begin
  return doorbell_count = 0 & !selected & !walk_busy & !device_selected &
         downlink.count = 0 & uplink.count = 0 &
         forall s : stream_t do written[s] = PACKETS end;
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
  undefine granted;
  undefine walk_stream;
  undefine walk_position;
  undefine walk_owned;
  undefine downlink.entry;
  undefine uplink.entry;
  undefine device_stream;
  undefine next_send;
  undefine limit;
  doorbell_count := 0;
  selected := false;
  answer := false;
  retry := false;
  ring_empty := false;
  walk_busy := false;
  walk_marked := false;
  downlink.count := 0;
  uplink.count := 0;
  device_selected := false;
  disruptions := DISRUPTIONS;
  for s : stream_t do
    posted[s] := 0;
    written[s] := 0;
    known[s] := 0;
    primed[s] := false;
  end;
end;

-- Properties

invariant "data only into posted TRBs"
  forall s : stream_t do written[s] <= known[s] & known[s] <= posted[s] end;

invariant "grant within the two buffers"
  selected -> (written[current] <= granted & granted <= written[current] + MAX_NUMP);

liveness "quiescence reachable"
  quiescent();
