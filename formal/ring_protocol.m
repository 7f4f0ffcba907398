-- scaled sizes
const
  CHUNK : 2;
  LOOK : 3;
  RING : 8;
  SLOTS : 3;
  SHARED_FORWARD_QUEUE : false;
  EARLY_RESTART : false;

  SPAN : CHUNK + LOOK;
  WINDOW : RING + SLOTS;
  ZERO_STATE : WINDOW;
  ARRIVALS : 2 * RING;
  PASSES : 4;

-- frames are counted from the oldest unsent frame of their stream
type
  stream_t : enum { pen, mic };
  offset_t : 0 .. WINDOW;
  entry_t : 0 .. WINDOW - 1;
  step_t : 0 .. SPAN - 1;

  frame_entry : record
    forward_half : boolean;
    reverse_half : boolean;
  end;

  stream_state : record
    phase : 0 .. CHUNK - 1;
    arrived : offset_t;
    tail : offset_t;
    forward_next : offset_t;
    reverse_next : offset_t;
    issue_next : offset_t;
    carried : -1 .. ZERO_STATE;
    hold : boolean;
    drain_end : offset_t;
    quiet : boolean;
    frames : array [entry_t] of frame_entry;
  end;

var
  streams : array [stream_t] of stream_state;
  bus : stream_t;
  arrivals : array [0 .. ARRIVALS - 1] of stream_t;
  arrival_count : 0 .. ARRIVALS;
  passes : array [0 .. PASSES - 1] of stream_t;
  pass_count : 0 .. PASSES;
  forward_busy : boolean;
  forward_stream : stream_t;
  forward_frame : entry_t;
  reverse_busy : boolean;
  reverse_stepping : boolean;
  reverse_stream : stream_t;
  reverse_base : entry_t;
  reverse_step : step_t;

-- slot ownership
function in_ring(s : stream_t; t : offset_t) : boolean;
begin
  return t >= streams[s].tail & t < streams[s].arrived;
end;

function slot_free(t : offset_t) : boolean;
begin
  return t < SLOTS;
end;

procedure release(s : stream_t);
begin
  while streams[s].tail < streams[s].arrived
      & streams[s].frames[streams[s].tail].forward_half
      & streams[s].frames[streams[s].tail].reverse_half do
    streams[s].tail := streams[s].tail + 1;
  end;
end;

-- a held stream steps only the frames up to the end of its running pass
function forward_ready(s : stream_t) : boolean;
begin
  return (!streams[s].hold | streams[s].forward_next < streams[s].drain_end)
       & streams[s].forward_next < streams[s].arrived
       & slot_free(streams[s].forward_next);
end;

function forward_choice(s : stream_t) : boolean;
begin
  if SHARED_FORWARD_QUEUE then
    return arrival_count > 0 & arrivals[0] = s & forward_ready(s);
  end;
  return forward_ready(s);
end;

procedure remove_arrival(s : stream_t);
var found : boolean;
begin
  found := false;
  for i : 0 .. ARRIVALS - 2 do
    if i < arrival_count - 1 then
      if found | arrivals[i] = s then
        found := true;
        arrivals[i] := arrivals[i + 1];
      end;
    end;
  end;
  assert found | arrivals[arrival_count - 1] = s "forward queue lost a frame";
  arrival_count := arrival_count - 1;
  undefine arrivals[arrival_count];
end;

-- reverse direction
function reverse_frame() : offset_t;
begin
  return reverse_base + SPAN - 1 - reverse_step;
end;

function reverse_writes() : boolean;
begin
  return SPAN - 1 - reverse_step < CHUNK;
end;

function reverse_can_step() : boolean;
begin
  if reverse_busy then
    return !reverse_writes() | slot_free(reverse_frame());
  end;
  return pass_count > 0 & !streams[passes[0]].hold;
end;

procedure clear_stream(s : stream_t);
begin
  streams[s].phase := 0;
  streams[s].arrived := 0;
  streams[s].tail := 0;
  streams[s].forward_next := 0;
  streams[s].reverse_next := 0;
  streams[s].issue_next := 0;
  streams[s].carried := ZERO_STATE;
  streams[s].hold := false;
  streams[s].drain_end := 0;
  streams[s].quiet := false;
  undefine streams[s].frames;
end;

startstate
begin
  for s : stream_t do
    clear_stream(s);
  end;
  undefine bus;
  undefine arrivals;
  arrival_count := 0;
  undefine passes;
  pass_count := 0;
  forward_busy := false;
  undefine forward_stream;
  undefine forward_frame;
  reverse_busy := false;
  reverse_stepping := false;
  undefine reverse_stream;
  undefine reverse_base;
  undefine reverse_step;
end;

ruleset s : stream_t do

  -- host
  rule "offer frame"
    isundefined(bus) & !streams[s].hold & !streams[s].quiet
  ==>
  begin
    bus := s;
  end;

  -- one stream may stop for good while the other keeps the input busy
  rule "stop stream"
    !streams[s].quiet & !streams[s].hold
    & forall other : stream_t do !streams[other].quiet end
  ==>
  begin
    streams[s].quiet := true;
  end;

  -- normally only after the last output of an utterance padded to a chunk plus look-ahead
  rule "restart request"
    !streams[s].hold
    & (EARLY_RESTART
       | ((isundefined(bus) | bus != s)
          & streams[s].issue_next = 0
          & streams[s].arrived = LOOK))
  ==>
  var kept : 0 .. PASSES;
  begin
    streams[s].hold := true;
    if reverse_busy & reverse_stream = s then
      streams[s].drain_end := reverse_base + CHUNK;
    end;

    kept := 0;
    for i : 0 .. PASSES - 1 do
      if i < pass_count then
        if passes[i] != s then
          passes[kept] := passes[i];
          kept := kept + 1;
        end;
      end;
    end;
    for i : 0 .. PASSES - 1 do
      if i >= kept then
        undefine passes[i];
      end;
    end;
    pass_count := kept;
  end;

  -- input, ready only while both rings have room and no restart is pending
  rule "accept frame"
    !isundefined(bus) & bus = s
    & forall other : stream_t do
        streams[other].arrived - streams[other].tail < RING & !streams[other].hold
      end
  ==>
  var t : offset_t;
  begin
    t := streams[s].arrived;
    assert t < WINDOW "frame accepted beyond the ring and output buffer";
    streams[s].frames[t].forward_half := false;
    streams[s].frames[t].reverse_half := false;
    streams[s].arrived := t + 1;
    if SHARED_FORWARD_QUEUE then
      assert arrival_count < ARRIVALS "forward queue overflow";
      arrivals[arrival_count] := s;
      arrival_count := arrival_count + 1;
    end;
    undefine bus;

    if streams[s].arrived - streams[s].issue_next = SPAN then
      assert pass_count < PASSES "reverse queue overflow";
      passes[pass_count] := s;
      pass_count := pass_count + 1;
      streams[s].issue_next := streams[s].issue_next + CHUNK;
    end;
  end;

  -- forward direction
  rule "forward step start"
    !forward_busy & forward_choice(s)
  ==>
  var t : offset_t;
  begin
    t := streams[s].forward_next;
    assert (streams[s].carried = ZERO_STATE & t = 0) | streams[s].carried = t - 1
      "forward state not carried from the previous frame";
    assert in_ring(s, t) & !streams[s].frames[t].forward_half "forward step reads a released frame";
    if SHARED_FORWARD_QUEUE then
      remove_arrival(s);
    end;
    streams[s].forward_next := t + 1;
    forward_busy := true;
    forward_stream := s;
    forward_frame := t;
  end;

  -- output, which shifts every count of the stream down by one frame
  rule "send frame"
    streams[s].arrived > 0
    & streams[s].frames[0].forward_half
    & streams[s].frames[0].reverse_half
  ==>
  begin
    assert streams[s].tail > 0 "frame sent before its ring slot is released";
    for k : 0 .. WINDOW - 2 do
      if k < streams[s].arrived - 1 then
        streams[s].frames[k] := streams[s].frames[k + 1];
      end;
    end;
    undefine streams[s].frames[streams[s].arrived - 1];
    streams[s].arrived := streams[s].arrived - 1;
    streams[s].tail := streams[s].tail - 1;
    streams[s].forward_next := streams[s].forward_next - 1;
    streams[s].reverse_next := streams[s].reverse_next - 1;
    streams[s].issue_next := streams[s].issue_next - 1;
    if streams[s].drain_end > 0 then
      streams[s].drain_end := streams[s].drain_end - 1;
    end;
    if streams[s].carried != ZERO_STATE then
      streams[s].carried := streams[s].carried - 1;
    end;
    streams[s].phase := (streams[s].phase + 1) % CHUNK;
    if forward_busy & forward_stream = s then
      forward_frame := forward_frame - 1;
    end;
    if reverse_busy & reverse_stream = s then
      reverse_base := reverse_base - 1;
    end;
  end;

  -- restart
  rule "restart discard"
    streams[s].hold
    & streams[s].drain_end = 0
    & !(forward_busy & forward_stream = s)
    & !(reverse_busy & reverse_stream = s)
  ==>
  begin
    assert !exists i : 0 .. PASSES - 1 do i < pass_count & passes[i] = s end
      "pass issued while a restart is pending";
    while exists i : 0 .. ARRIVALS - 1 do i < arrival_count & arrivals[i] = s end do
      remove_arrival(s);
    end;
    clear_stream(s);
  end;

end;

rule "forward step end"
  forward_busy
==>
var s : stream_t;
var t : offset_t;
begin
  s := forward_stream;
  t := forward_frame;
  assert slot_free(t) & !streams[s].frames[t].forward_half "forward half written into a slot it does not own";
  assert in_ring(s, t) "ring slot released during the forward step";
  streams[s].frames[t].forward_half := true;
  streams[s].carried := t;
  release(s);
  forward_busy := false;
  undefine forward_stream;
  undefine forward_frame;
end;

-- a step whose output slot is still taken stalls before it starts
rule "reverse step start"
  !reverse_stepping & reverse_can_step()
==>
var s : stream_t;
begin
  if !reverse_busy then
    s := passes[0];
    for i : 0 .. PASSES - 2 do
      if i < pass_count - 1 then
        passes[i] := passes[i + 1];
      end;
    end;
    pass_count := pass_count - 1;
    undefine passes[pass_count];
    reverse_busy := true;
    reverse_stream := s;
    reverse_base := streams[s].reverse_next;
    reverse_step := 0;
    streams[s].reverse_next := reverse_base + CHUNK;
  end;

  assert in_ring(reverse_stream, reverse_frame()) "reverse step reads a frame not in the ring";
  reverse_stepping := true;
end;

rule "reverse step end"
  reverse_stepping
==>
var s : stream_t;
var t : offset_t;
begin
  s := reverse_stream;
  t := reverse_frame();
  assert in_ring(s, t) "ring slot released during the reverse step";
  if reverse_writes() then
    assert slot_free(t) & !streams[s].frames[t].reverse_half "reverse half written into a slot it does not own";
    streams[s].frames[t].reverse_half := true;
    release(s);
  end;
  reverse_stepping := false;
  if reverse_step = SPAN - 1 then
    reverse_busy := false;
    undefine reverse_stream;
    undefine reverse_base;
    undefine reverse_step;
  else
    reverse_step := reverse_step + 1;
  end;
end;

-- ownership
invariant "ring and output buffer hold their own frames"
  forall s : stream_t do
    streams[s].tail <= streams[s].forward_next
    & streams[s].forward_next <= streams[s].arrived
    & streams[s].arrived - streams[s].tail <= RING
    & streams[s].forward_next <= SLOTS
    & forall k : entry_t do
        k >= streams[s].arrived
        | ((k >= streams[s].tail
            | (streams[s].frames[k].forward_half & streams[s].frames[k].reverse_half))
           & (slot_free(k)
              | (!streams[s].frames[k].forward_half & !streams[s].frames[k].reverse_half)))
      end
  end;

invariant "passes start on chunk boundaries, two at most waiting per stream"
  forall s : stream_t do
    (streams[s].phase + streams[s].reverse_next) % CHUNK = 0
    & (streams[s].phase + streams[s].issue_next) % CHUNK = 0
    & streams[s].reverse_next <= streams[s].issue_next
    & streams[s].issue_next - streams[s].reverse_next <= 2 * CHUNK
  end;

invariant "running forward step keeps its ring slot"
  forward_busy
  -> (in_ring(forward_stream, forward_frame)
      & !streams[forward_stream].frames[forward_frame].forward_half);

invariant "running reverse pass keeps all its frames"
  reverse_busy
  -> forall k : step_t do
       k < reverse_step | in_ring(reverse_stream, reverse_base + SPAN - 1 - k)
     end;

-- progress
liveness "every frame of an issued pass is sent"
  forall s : stream_t do
    streams[s].issue_next = 0
  end;

liveness "restart completes"
  forall s : stream_t do
    !streams[s].hold
  end;
