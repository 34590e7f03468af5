-- CONSTANTS

const
  STREAMS         : 2;      -- streams of the pipe
  SEQ_MOD         : 4;      -- sequence numbers, cut down from 32
  TAG_MOD         : 8;      -- packet tags, for the data check only
  BUFFER          : 2;      -- IN packet buffer entries
  RX_DEPTH        : 3;      -- link_rx headers in flight
  TX_DEPTH        : 6;      -- response queue and link_tx together
  IN_PIPE         : false;  -- false: OUT pipe, true: IN pipe
  ERDY_BYPASS     : false;  -- fault: ERDY sent ahead of the response queue
  SILENT_EVICTION : false;  -- fault: a primed victim drops its mark

-- TYPES

type
  stream_t   : 0..STREAMS-1;
  slot_t     : 0..STREAMS;  -- STREAMS marks an empty slot
  seq_t      : 0..SEQ_MOD-1;
  tag_t      : 0..TAG_MOD-1;
  entries_t  : 0..BUFFER;
  rx_count_t : 0..RX_DEPTH;
  tx_count_t : 0..TX_DEPTH;

  message_kind_t : enum {
    M_DPH,       -- data packet header (with its payload)
    M_ACK,       -- acknowledgment, IN or OUT
    M_PRIME,     -- ACK with stream ID Prime
    M_NOSTREAM,  -- ACK with stream ID NoStream
    M_NRDY,
    M_NRDY_NOSTREAM,
    M_ERDY
  };

  message_t : record
    kind   : message_kind_t;
    stream : stream_t;
    seq    : seq_t;
    tag    : tag_t;    -- DPH only
    retry  : boolean;  -- ACK only
    more   : boolean;  -- IN ACK: NumP is not 0
  end;

  host_state_t : enum { H_IDLE, H_WAIT, H_WAIT_ERDY };

  host_stream_t : record
    state : host_state_t;
    seq   : seq_t;  -- OUT: packet to send; IN: packet expected
    tag   : tag_t;
  end;

  context_t : record
    seq       : seq_t;    -- OUT: expected; IN: next to send
    retry     : boolean;  -- OUT only
    delivered : tag_t;    -- OUT: tag of the next good packet, checker state
  end;

  engine_stream_t : record
    cached      : boolean;
    missing     : boolean;  -- fetch queued or in flight
    primed      : boolean;
    context     : context_t;
    crc_pending : boolean;  -- OUT: payload taken, CRC-32 result not yet known
    pending_tag : tag_t;
    outstanding : boolean;  -- IN: head packet sent, not yet acknowledged
    buffered    : entries_t;  -- IN: packets in the buffer, outstanding one included
    head_tag    : tag_t;      -- IN: tag of the oldest buffered packet
  end;

-- STATE

var
  host        : array [stream_t] of host_stream_t;
  host_primed : boolean;  -- last handshake sent was Prime
  handshake   : boolean;  -- a Prime or NoStream awaits its NRDY
  rx          : array [0..RX_DEPTH-1] of message_t;
  rx_count    : rx_count_t;
  tx          : array [0..TX_DEPTH-1] of message_t;
  tx_count    : tx_count_t;
  engine      : array [stream_t] of engine_stream_t;
  pipe_primed : boolean;
  slot        : slot_t;

-- CHANNELS

procedure send_rx(m : message_t);
begin
  assert rx_count < RX_DEPTH "link_rx overflow";
  rx[rx_count] := m;
  rx_count := rx_count + 1;
end;

procedure pop_rx();
begin
  for i : 0..RX_DEPTH-2 do
    rx[i] := rx[i+1];
  end;
  undefine rx[RX_DEPTH-1];
  rx_count := rx_count - 1;
end;

procedure queue_tx(m : message_t);
begin
  assert tx_count < TX_DEPTH "response queue overflow";
  tx[tx_count] := m;
  tx_count := tx_count + 1;
end;

-- The faulty variant puts an ERDY at the head of the queue, as a scheduler
-- wired straight to the transmit output would.
procedure bypass_tx(m : message_t);
begin
  assert tx_count < TX_DEPTH "response queue overflow";
  for i := TX_DEPTH-1 to 1 by -1 do
    tx[i] := tx[i-1];
  end;
  tx[0] := m;
  tx_count := tx_count + 1;
end;

procedure pop_tx();
begin
  for i : 0..TX_DEPTH-2 do
    tx[i] := tx[i+1];
  end;
  undefine tx[TX_DEPTH-1];
  tx_count := tx_count - 1;
end;

function header(kind : message_kind_t; s : stream_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.kind := kind;
  m.stream := s;
  return m;
end;

function pipe_header(kind : message_kind_t) : message_t;
var m : message_t;
begin
  undefine m;
  m.kind := kind;
  return m;
end;

-- ENGINE HELPERS

function busy(s : stream_t) : boolean;
begin
  return engine[s].crc_pending | engine[s].outstanding;
end;

function active(s : stream_t) : boolean;
begin
  return slot = s;
end;

function slot_free() : boolean;
begin
  if slot = STREAMS then
    return true;
  end;
  return !busy(slot);
end;

function able(s : stream_t) : boolean;
begin
  return engine[s].cached
       & !busy(s)
       & (active(s) | slot_free())
       & (!IN_PIPE | engine[s].buffered > 0);
end;

function total_buffered() : entries_t;
var n : entries_t;
begin
  n := 0;
  for s : stream_t do
    n := n + engine[s].buffered;
  end;
  return n;
end;

procedure answer_nrdy(s : stream_t);
begin
  queue_tx(header(M_NRDY, s));
  engine[s].primed := true;
  if !engine[s].cached then
    engine[s].missing := true;
  end;
end;

procedure send_packet(s : stream_t);
var m : message_t;
begin
  m := header(M_DPH, s);
  m.seq := engine[s].context.seq;
  m.tag := engine[s].head_tag;
  queue_tx(m);
  engine[s].outstanding := true;
end;

-- Returns false when the stream must be answered NRDY.
function take_slot(s : stream_t) : boolean;
begin
  if !engine[s].cached then
    return false;
  end;
  if active(s) then
    return true;
  end;
  if !slot_free() then
    return false;
  end;
  slot := s;
  return true;
end;

procedure in_request(s : stream_t);
begin
  if !take_slot(s) then
    answer_nrdy(s);
  elsif engine[s].buffered > 0 then
    send_packet(s);
  else
    answer_nrdy(s);
  end;
end;

-- ENGINE: HEADERS

procedure handle_out_data(m : message_t);
var s : stream_t;
begin
  s := m.stream;
  if busy(s) then
    error "OUT data for a busy stream";
  end;
  if !take_slot(s) then
    answer_nrdy(s);
  elsif m.seq != engine[s].context.seq then
    error "OUT data out of sequence";
  else
    engine[s].crc_pending := true;
    engine[s].pending_tag := m.tag;
  end;
end;

procedure handle_in_ack(m : message_t);
var s : stream_t;
begin
  s := m.stream;
  if engine[s].outstanding then
    if m.seq = (engine[s].context.seq + 1) % SEQ_MOD then
      engine[s].outstanding := false;
      engine[s].buffered := engine[s].buffered - 1;
      engine[s].head_tag := (engine[s].head_tag + 1) % TAG_MOD;
      engine[s].context.seq := m.seq;
      if m.more then
        in_request(s);
      end;
    elsif m.seq = engine[s].context.seq then
      send_packet(s);
    else
      error "IN ACK names no outstanding packet";
    end;
  elsif m.seq = engine[s].context.seq then
    if m.more then
      in_request(s);
    end;
  else
    error "IN ACK out of sequence";
  end;
end;

-- ENGINE: RULES

rule "engine takes a header"
  rx_count > 0 & tx_count < TX_DEPTH
==>
var m : message_t;
begin
  m := rx[0];
  pop_rx();
  switch m.kind
  case M_PRIME:
    pipe_primed := true;
    queue_tx(pipe_header(M_NRDY_NOSTREAM));
  case M_NOSTREAM:
    pipe_primed := false;
    queue_tx(pipe_header(M_NRDY_NOSTREAM));
  case M_DPH:
    if IN_PIPE then
      error "DPH on the IN pipe";
    end;
    handle_out_data(m);
  case M_ACK:
    if !IN_PIPE then
      error "ACK naming a stream on the OUT pipe";
    end;
    handle_in_ack(m);
  else
    error "unexpected header at the engine";
  end;
end;

ruleset s : stream_t; good : boolean do
  rule "OUT CRC-32 result"
    engine[s].crc_pending & tx_count < TX_DEPTH
  ==>
  var m : message_t;
  begin
    m := header(M_ACK, s);
    if good then
      assert engine[s].pending_tag = engine[s].context.delivered "OUT payload lost or repeated";
      engine[s].context.delivered := (engine[s].context.delivered + 1) % TAG_MOD;
      engine[s].context.seq := (engine[s].context.seq + 1) % SEQ_MOD;
      engine[s].context.retry := false;
      m.retry := false;
    else
      engine[s].context.retry := true;
      m.retry := true;
    end;
    m.seq := engine[s].context.seq;
    queue_tx(m);
    engine[s].crc_pending := false;
    undefine engine[s].pending_tag;
  end;
end;

ruleset s : stream_t do
  rule "swap fill"
    engine[s].missing
  ==>
  begin
    engine[s].missing := false;
    engine[s].cached := true;
  end;

  -- Victims are never active or busy.
  rule "swap eviction"
    engine[s].cached & !active(s) & !engine[s].primed & !busy(s)
  ==>
  begin
    engine[s].cached := false;
  end;

  -- A primed victim takes its mark along as an ERDY, queued whether or not
  -- the pipe is primed and whether or not the stream could move data.
  rule "swap eviction of a primed stream"
    engine[s].cached & !active(s) & engine[s].primed & !busy(s)
    & tx_count < TX_DEPTH
  ==>
  begin
    if !SILENT_EVICTION then
      queue_tx(header(M_ERDY, s));
    end;
    engine[s].primed := false;
    engine[s].cached := false;
  end;

  rule "scheduler queues ERDY"
    engine[s].primed & pipe_primed & able(s) & tx_count < TX_DEPTH
  ==>
  begin
    if ERDY_BYPASS then
      bypass_tx(header(M_ERDY, s));
    else
      queue_tx(header(M_ERDY, s));
    end;
    engine[s].primed := false;
  end;

  rule "DMA completes a chunk"
    IN_PIPE
    & total_buffered() < BUFFER
  ==>
  begin
    engine[s].buffered := engine[s].buffered + 1;
  end;
end;

-- HOST

ruleset s : stream_t do
  rule "host sends a request"
    host[s].state = H_IDLE & rx_count < RX_DEPTH
  ==>
  var m : message_t;
  begin
    if IN_PIPE then
      m := header(M_ACK, s);
      m.seq := host[s].seq;
      m.retry := false;
      m.more := true;
    else
      m := header(M_DPH, s);
      m.seq := host[s].seq;
      m.tag := host[s].tag;
    end;
    send_rx(m);
    host[s].state := H_WAIT;
  end;
end;

rule "host primes the pipe"
  !host_primed & !handshake & rx_count < RX_DEPTH
==>
begin
  send_rx(pipe_header(M_PRIME));
  host_primed := true;
  handshake := true;
end;

rule "host sends NoStream"
  host_primed & !handshake & rx_count < RX_DEPTH
==>
begin
  send_rx(pipe_header(M_NOSTREAM));
  host_primed := false;
  handshake := true;
end;

-- A DPH arrives with a good or a bad CRC-32, and the host asks for more or
-- not. Other headers ignore both choices.
ruleset good : boolean; more : boolean do
  rule "host takes a response"
    tx_count > 0
    & (tx[0].kind = M_DPH ? rx_count < RX_DEPTH : good & more)
  ==>
  var m : message_t;
      a : message_t;
      s : stream_t;
  begin
    m := tx[0];
    pop_tx();
    switch m.kind
    case M_NRDY_NOSTREAM:
      assert handshake "NRDY(NoStream) with no handshake open";
      handshake := false;

    case M_NRDY:
      s := m.stream;
      assert host[s].state = H_WAIT "NRDY for a stream with no request";
      host[s].state := H_WAIT_ERDY;

    case M_ERDY:
      s := m.stream;
      assert host[s].state = H_WAIT_ERDY "ERDY for a stream that was not refused";
      host[s].state := H_IDLE;

    case M_ACK:
      s := m.stream;
      assert !IN_PIPE "ACK sent on the IN pipe";
      assert host[s].state = H_WAIT "ACK for a stream with no packet";
      if m.retry then
        assert m.seq = host[s].seq "retry names another packet";
      else
        assert m.seq = (host[s].seq + 1) % SEQ_MOD "ACK names another packet";
        host[s].seq := m.seq;
        host[s].tag := (host[s].tag + 1) % TAG_MOD;
      end;
      host[s].state := H_IDLE;

    case M_DPH:
      s := m.stream;
      assert IN_PIPE "DPH sent on the OUT pipe";
      assert host[s].state = H_WAIT "DPH for a stream with no request";
      assert m.seq = host[s].seq "IN packet out of sequence";
      a := header(M_ACK, s);
      a.retry := !good;
      if good then
        assert m.tag = host[s].tag "IN payload lost or repeated";
        host[s].seq := (host[s].seq + 1) % SEQ_MOD;
        host[s].tag := (host[s].tag + 1) % TAG_MOD;
        a.more := more;
      else
        a.more := true;
      end;
      a.seq := host[s].seq;
      send_rx(a);
      if a.more then
        host[s].state := H_WAIT;
      else
        host[s].state := H_IDLE;
      end;

    else
      error "unexpected header at the host";
    end;
  end;
end;

-- START

startstate
begin
  for s : stream_t do
    host[s].state := H_IDLE;
    host[s].seq := 0;
    host[s].tag := 0;
    engine[s].cached := false;
    engine[s].missing := false;
    engine[s].primed := false;
    engine[s].context.seq := 0;
    engine[s].context.retry := false;
    engine[s].context.delivered := 0;
    engine[s].crc_pending := false;
    undefine engine[s].pending_tag;
    engine[s].outstanding := false;
    engine[s].buffered := 0;
    engine[s].head_tag := 0;
  end;
  host_primed := false;
  handshake := false;
  undefine rx;
  rx_count := 0;
  undefine tx;
  tx_count := 0;
  pipe_primed := false;
  slot := STREAMS;
end;

-- PROPERTIES

invariant "active stream is cached"
  slot = STREAMS | engine[slot].cached;

invariant "busy stream holds the slot"
  forall s : stream_t do busy(s) -> active(s) end;

invariant "missing stream is not cached"
  forall s : stream_t do engine[s].missing -> !engine[s].cached end;

invariant "refused stream is remembered"
  forall s : stream_t do
    host[s].state = H_WAIT_ERDY
    -> engine[s].primed
     | exists i : 0..TX_DEPTH-1 do i < tx_count & tx[i].kind = M_ERDY & tx[i].stream = s end
  end;

liveness "every NRDY gets its ERDY"
  forall s : stream_t do host[s].state != H_WAIT_ERDY end;

liveness "every request is answered"
  forall s : stream_t do host[s].state != H_WAIT end & !handshake;

liveness "IN buffer drains"
  forall s : stream_t do engine[s].buffered = 0 end;
