-- CONSTANTS

const
  STREAMS        : 3;  -- streams of one pipe
  ENTRIES        : 2;  -- context cache entries
  FILL_HISTORY   : 2;  -- cycles of fills kept by the swap engine
  MISS_QUEUE     : 3;  -- 4 in the design, cut down to keep the run short
  SWAPS          : 2;  -- swaps in flight
  RESPONSE_QUEUE : 8;
  LATENCY        : 2;  -- memory cycles from request to response
  DATA_MOD       : 2;  -- context sequence, cut down from 32
  FREE_HOST      : true;  -- also explore a host that breaks the protocol

  -- Faults, each expected to give a counterexample when set
  NO_HISTORY          : false;  -- stage R ignores recent fills and the last victim read
  NO_WRITE_BACK_CHECK : false;  -- stage R ignores slot write-backs, waiting or done
  NO_VALID_CLEAR      : false;  -- a victim stays valid until its entry is filled
  NO_VICTIM_GUARD     : false;  -- stage R uses an entry that the victim read takes
  WRITE_BACK_PENDING  : false;  -- a stream being written back counts as being fetched
  NO_PRIMED_VICTIM    : false;  -- a primed entry is never a victim

-- TYPES

type
  stream_t : scalarset(STREAMS);
  entry_t  : 0..ENTRIES-1;
  data_t   : 0..DATA_MOD-1;

  -- Every field is undefined in a cycle without a fill.
  fill_event_t : record
    stream : stream_t;
    entry  : entry_t;
  end;

  -- Every field is undefined in a bubble, and a Prime Pipe header has only
  -- prime set. TD and C hold the stream table result in entry. CD and R
  -- hold the context read in hit, entry and data.
  stage_t : record
    prime  : boolean;
    stream : stream_t;
    entry  : entry_t;
    hit    : boolean;
    data   : data_t;
  end;

  cache_entry_t : record
    valid    : boolean;
    in_slot  : boolean;
    primed   : boolean;
    fresh    : boolean;  -- filled, and its stream has not yet taken a slot
    tag      : stream_t;
    data     : data_t;
    fill_for : stream_t;  -- stream whose fill is due in this entry
  end;

  context_t : record
    stream : stream_t;
    data   : data_t;
  end;

  request_t : record
    write  : boolean;
    stream : stream_t;
    data   : data_t;  -- write-back only
  end;

-- STATE

var
  stream_table : array [stream_t] of entry_t;  -- undefined: no entry
  cache        : array [entry_t] of cache_entry_t;
  search_from  : entry_t;  -- entry after the last victim

  slot_stream  : stream_t;  -- undefined: slot empty
  slot_entry   : entry_t;
  slot_data    : data_t;
  slot_busy    : boolean;

  -- Slot write-back register, empty when wb_stream is undefined
  wb_stream    : stream_t;
  wb_entry     : entry_t;
  wb_data      : data_t;

  stage_t1     : stage_t;  -- T
  stage_td     : stage_t;
  stage_c      : stage_t;
  stage_cd     : stage_t;
  stage_r      : stage_t;

  -- Port 0 history as the RTL keeps it. Each is undefined when nothing
  -- happened in that cycle.
  fill_history : array [0..FILL_HISTORY-1] of fill_event_t;  -- 0 is the last cycle
  victim_last  : entry_t;   -- victim read of the last cycle
  written_last : entry_t;   -- slot write-back that left in the last cycle
  last_push    : stream_t;  -- miss queued by stage R in the last cycle

  -- Checks made at stage CD and registered into stage R. A victim read
  -- found there clears the hit of stage R. The write-back flag is undefined
  -- unless stage R holds a hit, and the pending ones unless it holds a
  -- request.
  r_wb_stale      : boolean;
  r_pending       : boolean;
  r_pending_entry : entry_t;  -- undefined: no entry known

  miss_queue   : array [0..MISS_QUEUE-1] of stream_t;
  miss_count   : 0..MISS_QUEUE;
  fetch_wait   : array [0..SWAPS-1] of stream_t;
  fetch_count  : 0..SWAPS;
  write_back_wait  : array [0..SWAPS-1] of context_t;
  write_back_count : 0..SWAPS;
  memory_line  : array [0..LATENCY-1] of request_t;  -- LATENCY-1 is answered next
  fill_wait    : array [0..SWAPS-1] of context_t;
  fill_count   : 0..SWAPS;
  memory       : array [stream_t] of data_t;

  queue_count  : 0..RESPONSE_QUEUE;
  pipe_primed  : boolean;

  -- Checker state
  reference    : array [stream_t] of data_t;  -- sequence of the live context
  nrdy_open    : array [stream_t] of boolean;  -- NRDY queued, ERDY not yet
  host_waits   : boolean;  -- host sends nothing for a stream between NRDY and ERDY

-- HELPERS

function empty(stage : stage_t) : boolean;
begin
  return isundefined(stage.stream) & isundefined(stage.prime);
end;

function is_stream(stage : stage_t; s : stream_t) : boolean;
begin
  if isundefined(stage.stream) then
    return false;
  end;
  return stage.stream = s;
end;

-- A var parameter, so that an undefined one is never read
function holds(stage : stage_t; var s : stream_t) : boolean;
begin
  if isundefined(s) | isundefined(stage.stream) then
    return false;
  end;
  return stage.stream = s;
end;

function cd_hit_on(var k : entry_t) : boolean;
begin
  if isundefined(k) | isundefined(stage_cd.stream) then
    return false;
  end;
  return stage_cd.hit & stage_cd.entry = k;
end;

function is_prime(stage : stage_t) : boolean;
begin
  return !isundefined(stage.prime);
end;

function headers_in_flight() : 0..5;
var n : 0..5;
begin
  n := 0;
  if !empty(stage_t1) then n := n + 1; end;
  if !empty(stage_td) then n := n + 1; end;
  if !empty(stage_c) then n := n + 1; end;
  if !empty(stage_cd) then n := n + 1; end;
  if !empty(stage_r) then n := n + 1; end;
  return n;
end;

function requests_in_flight() : 0..5;
var n : 0..5;
begin
  n := 0;
  if !isundefined(stage_t1.stream) then n := n + 1; end;
  if !isundefined(stage_td.stream) then n := n + 1; end;
  if !isundefined(stage_c.stream) then n := n + 1; end;
  if !isundefined(stage_cd.stream) then n := n + 1; end;
  if !isundefined(stage_r.stream) then n := n + 1; end;
  return n;
end;

-- Room for the response of every header in the pipeline, one more header
-- and one ERDY
function response_room() : boolean;
begin
  return RESPONSE_QUEUE - queue_count >= headers_in_flight() + 2;
end;

-- A new header also needs room for its own miss and for those of every
-- request already in the pipeline.
function link_rx_ready() : boolean;
begin
  return MISS_QUEUE - miss_count >= requests_in_flight() + 1 & response_room();
end;

function in_pipeline(s : stream_t) : boolean;
begin
  return is_stream(stage_t1, s) | is_stream(stage_td, s) | is_stream(stage_c, s)
       | is_stream(stage_cd, s) | is_stream(stage_r, s);
end;

function prime_in_pipeline() : boolean;
begin
  return is_prime(stage_t1) | is_prime(stage_td) | is_prime(stage_c)
       | is_prime(stage_cd) | is_prime(stage_r);
end;

function queued(s : stream_t) : boolean;
begin
  return exists i : 0..MISS_QUEUE-1 do i < miss_count & miss_queue[i] = s end;
end;

function swapping(s : stream_t) : boolean;
begin
  return exists k : entry_t do !isundefined(cache[k].fill_for) & cache[k].fill_for = s end;
end;

function swaps_in_flight() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for k : entry_t do
    if !isundefined(cache[k].fill_for) then
      n := n + 1;
    end;
  end;
  return n;
end;

function write_back_waiting(s : stream_t) : boolean;
begin
  return exists i : 0..SWAPS-1 do i < write_back_count & write_back_wait[i].stream = s end;
end;

function write_back_on_port(s : stream_t) : boolean;
begin
  return exists i : 0..LATENCY-1 do
    !isundefined(memory_line[i].write) & memory_line[i].write & memory_line[i].stream = s
  end;
end;

function slot_write_back(k : entry_t) : boolean;
begin
  if isundefined(wb_stream) then
    return false;
  end;
  return wb_entry = k;
end;

function cached_copy(k : entry_t; s : stream_t) : boolean;
begin
  return cache[k].valid & !cache[k].in_slot & isundefined(cache[k].fill_for)
       & !slot_write_back(k) & cache[k].tag = s;
end;

-- Places that hold the live context of a stream, the descriptor memory aside
function copies(s : stream_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  if !isundefined(slot_stream) then
    if slot_stream = s then n := n + 1; end;
  end;
  if !isundefined(wb_stream) then
    if wb_stream = s then n := n + 1; end;
  end;
  for k : entry_t do
    if cached_copy(k, s) then n := n + 1; end;
  end;
  for i : 0..SWAPS-1 do
    if i < write_back_count then
      if write_back_wait[i].stream = s then n := n + 1; end;
    end;
    if i < fill_count then
      if fill_wait[i].stream = s then n := n + 1; end;
    end;
  end;
  for i : 0..LATENCY-1 do
    if !isundefined(memory_line[i].write) then
      if memory_line[i].write & memory_line[i].stream = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function candidate(k : entry_t) : boolean;
begin
  return cache[k].valid & !cache[k].in_slot & isundefined(cache[k].fill_for);
end;

-- CLOCK

-- One call is one clock cycle. The inputs are the header taken on link_rx
-- (a bubble has no stream) and whether the packet of a busy slot completes.
procedure clock(arriving : stage_t; complete : boolean);
  var
    s           : stream_t;
    hit         : boolean;
    cache_ok    : boolean;  -- hit that no victim read has taken
    stale       : boolean;  -- entry written on port 0 after its context read
    pending     : boolean;  -- stream queued, being fetched or just filled
    pushed      : boolean;
    entry       : entry_t;
    data        : data_t;
    k           : entry_t;
    responses   : 0..2;
    fill_now    : boolean;
    wb_leaves   : boolean;
    evicted     : context_t;  -- slot given up by stage R
    evicted_entry : entry_t;
    filled      : fill_event_t;  -- fill of this cycle
    written     : entry_t;  -- slot write-back of this cycle
    victim      : entry_t;
    victim_read : boolean;
    victim_tag  : stream_t;
    erdy_entry  : entry_t;
    erdy_tag    : stream_t;
    request     : request_t;
    answered    : request_t;
    head        : context_t;
    new_stage   : stage_t;
    c_read      : stage_t;  -- stage C's read, before this cycle's port 0 write
    cd_victim_stale : boolean;
    cd_wb_stale     : boolean;
    cd_pending      : boolean;
    cd_pending_entry : entry_t;
    found       : boolean;
    position    : 0..FILL_HISTORY-1;
  begin
    undefine evicted;
    undefine evicted_entry;
    undefine filled;
    undefine written;
    undefine cd_victim_stale;
    undefine cd_wb_stale;
    undefine cd_pending;
    undefine cd_pending_entry;
    undefine victim;
    undefine victim_tag;
    undefine erdy_entry;
    undefine erdy_tag;
    undefine request;
    responses := 0;
    pushed := false;
    fill_now := fill_count > 0;
    wb_leaves := !isundefined(wb_stream) & !fill_now;

    -- STAGE C READ
    -- The valid bits and the context macros are read on the edge that ends
    -- the cycle, so neither sees a port 0 event of this cycle.
    c_read := stage_c;
    if !isundefined(stage_c.stream) then
      if isundefined(stage_c.entry) then
        c_read.hit := false;
      elsif cache[stage_c.entry].valid & !isundefined(cache[stage_c.entry].tag) then
        c_read.hit := cache[stage_c.entry].tag = stage_c.stream;
      else
        c_read.hit := false;
      end;
      if c_read.hit then
        c_read.data := cache[stage_c.entry].data;
      else
        undefine c_read.entry;
      end;
    end;

    -- VICTIM CHOICE
    -- A swap starts only while port 0 has no fill and no write-back waiting.
    -- Unused entries go first, then entries neither primed nor fresh, then
    -- any entry outside the slot, each class in turn from the last victim.
    if miss_count > 0 & swaps_in_flight() < SWAPS & !fill_now & isundefined(wb_stream) then
      for j : entry_t do
        if isundefined(victim) & !cache[j].valid & isundefined(cache[j].fill_for) then
          victim := j;
        end;
      end;
      for i : entry_t do
        k := (search_from + i) % ENTRIES;
        if isundefined(victim) & candidate(k) & !cache[k].primed & !cache[k].fresh then
          victim := k;
        end;
      end;
      for i : entry_t do
        k := (search_from + i) % ENTRIES;
        if isundefined(victim) & candidate(k) then
          if !cache[k].primed then
            victim := k;
          elsif !NO_PRIMED_VICTIM & response_room() then
            victim := k;
          end;
        end;
      end;
    end;
    victim_read := false;
    if !isundefined(victim) then
      if cache[victim].valid then
        victim_read := true;
        victim_tag := cache[victim].tag;
      end;
    end;

    -- STAGE CD CHECKS
    -- The valid bit was read before a victim read of stage C's cycle or
    -- later cleared it, and the context before a slot write-back of that
    -- cycle or later landed. Both are matched by entry. A fill since the
    -- table read is matched by stream, together with the miss queue and the
    -- swaps not yet filled.
    if !isundefined(stage_cd.stream) then
      if stage_cd.hit then
        cd_victim_stale := false;
        if !NO_HISTORY & !isundefined(victim_last) then
          cd_victim_stale := victim_last = stage_cd.entry;
        end;
        if victim_read then
          cd_victim_stale := cd_victim_stale | victim = stage_cd.entry;
        end;
        cd_wb_stale := false;
        if !NO_WRITE_BACK_CHECK then
          if !isundefined(written_last) then
            cd_wb_stale := written_last = stage_cd.entry;
          end;
          cd_wb_stale := cd_wb_stale | slot_write_back(stage_cd.entry);
        end;
      end;
      cd_pending := queued(stage_cd.stream);
      for k : entry_t do
        if !isundefined(cache[k].fill_for) then
          if cache[k].fill_for = stage_cd.stream then
            cd_pending := true;
            cd_pending_entry := k;
          end;
        end;
      end;
      if !NO_HISTORY then
        for age := 0 to FILL_HISTORY-1 do
          if !isundefined(fill_history[age].stream) then
            if fill_history[age].stream = stage_cd.stream then
              cd_pending := true;
              cd_pending_entry := fill_history[age].entry;
            end;
          end;
        end;
      end;
    end;

    -- SCHEDULER
    -- A primed victim sends its ERDY now, whether or not the pipe is
    -- primed. Otherwise an ERDY is chosen on this cycle's flops and queued
    -- behind the response of stage R.
    if victim_read then
      if cache[victim].primed then
        erdy_entry := victim;
      end;
    end;
    if isundefined(erdy_entry) & pipe_primed & response_room()
       & (isundefined(slot_stream) | !slot_busy) then
      for j : entry_t do
        if isundefined(erdy_entry) & cache[j].valid & cache[j].primed then
          erdy_entry := j;
        end;
      end;
    end;
    if !isundefined(erdy_entry) then
      erdy_tag := cache[erdy_entry].tag;
      assert !host_waits | nrdy_open[erdy_tag] "ERDY without an open NRDY";
    end;

    -- STAGE R
    if !empty(stage_r) then
      responses := 1;
      if is_prime(stage_r) then
        pipe_primed := true;
      else
        s := stage_r.stream;
        hit := stage_r.hit;
        if hit then
          entry := stage_r.entry;
          if isundefined(stage_r.data) then
            undefine data;
          else
            data := stage_r.data;
          end;
        else
          undefine entry;
          undefine data;
        end;

        -- A victim read of this cycle takes the entry too.
        cache_ok := hit;
        if cache_ok & victim_read & !NO_VICTIM_GUARD then
          cache_ok := victim != entry;
        end;
        stale := false;
        if hit then
          stale := r_wb_stale | (!NO_WRITE_BACK_CHECK & slot_write_back(entry));
        end;
        pending := r_pending;
        if !isundefined(last_push) then
          pending := pending | last_push = s;
        end;

        if !isundefined(slot_stream) & slot_stream = s then
          -- Active stream
          if slot_busy then
            nrdy_open[s] := true;
            cache[slot_entry].primed := true;
          else
            assert slot_data = reference[s] "slot context out of date";
            slot_data := (slot_data + 1) % DATA_MOD;
            reference[s] := slot_data;
            slot_busy := true;
          end;

        elsif cache_ok then
          if !stale & (isundefined(slot_stream)
             | (!slot_busy & (isundefined(wb_stream) | wb_leaves))) then
            -- Slot load, with the idle stream going to the write-back register
            assert !isundefined(data) & data = reference[s] "cached context out of date";
            if !isundefined(slot_stream) then
              evicted.stream := slot_stream;
              evicted.data := slot_data;
              evicted_entry := slot_entry;
              cache[slot_entry].in_slot := false;
            end;
            cache[entry].in_slot := true;
            cache[entry].fresh := false;
            slot_stream := s;
            slot_entry := entry;
            slot_data := (data + 1) % DATA_MOD;
            reference[s] := slot_data;
            slot_busy := true;
          else
            nrdy_open[s] := true;
            cache[entry].primed := true;
          end;

        elsif pending then
          -- Queued, being fetched or just filled. A known entry is primed.
          nrdy_open[s] := true;
          if !isundefined(r_pending_entry) then
            cache[r_pending_entry].primed := true;
          end;

        else
          -- Miss, queued unless a write-back of the stream counts as a fetch
          nrdy_open[s] := true;
          found := false;
          if WRITE_BACK_PENDING then
            found := found | write_back_waiting(s) | write_back_on_port(s);
            if victim_read then
              found := found | victim_tag = s;
            end;
          end;
          if !found then
            assert miss_count < MISS_QUEUE "miss queue overflow";
            miss_queue[miss_count] := s;
            miss_count := miss_count + 1;
            pushed := true;
          end;
        end;
      end;
    end;

    -- ERDY
    if !isundefined(erdy_entry) then
      nrdy_open[erdy_tag] := false;
      cache[erdy_entry].primed := false;
      responses := responses + 1;
    end;

    -- RESPONSE QUEUE
    -- link_tx_ready is held high, so one response leaves in every cycle.
    assert queue_count + responses <= RESPONSE_QUEUE "response queue overflow";
    queue_count := queue_count + responses;
    if queue_count > 0 then
      queue_count := queue_count - 1;
    end;

    -- SLOT
    if complete then
      slot_busy := false;
    end;

    -- PORT 0
    -- A fill comes first, then a slot write-back, then a victim read.
    if fill_now then
      head := fill_wait[0];
      for i := 0 to SWAPS-2 do
        fill_wait[i] := fill_wait[i+1];
      end;
      undefine fill_wait[SWAPS-1];
      fill_count := fill_count - 1;
      found := false;
      for j : entry_t do
        if !found & !isundefined(cache[j].fill_for) then
          if cache[j].fill_for = head.stream then
            found := true;
            k := j;
          end;
        end;
      end;
      assert found "fill with no entry";
      cache[k].valid := true;
      cache[k].in_slot := false;
      cache[k].primed := true;
      cache[k].fresh := true;
      cache[k].tag := head.stream;
      cache[k].data := head.data;
      undefine cache[k].fill_for;
      for t : stream_t do
        if !isundefined(stream_table[t]) then
          if stream_table[t] = k then
            undefine stream_table[t];
          end;
        end;
      end;
      stream_table[head.stream] := k;
      filled.stream := head.stream;
      filled.entry := k;

    elsif !isundefined(wb_stream) then
      cache[wb_entry].data := wb_data;
      written := wb_entry;
      undefine wb_stream;
      undefine wb_entry;
      undefine wb_data;

    elsif victim_read then
      write_back_wait[write_back_count].stream := victim_tag;
      write_back_wait[write_back_count].data := cache[victim].data;
      write_back_count := write_back_count + 1;
      cache[victim].primed := false;
      cache[victim].fresh := false;
      if !NO_VALID_CLEAR then
        cache[victim].valid := false;
        undefine cache[victim].tag;
        undefine cache[victim].data;
      end;
      search_from := (victim + 1) % ENTRIES;
    end;

    if !isundefined(evicted_entry) then
      assert isundefined(wb_stream) "write-back register overrun";
      wb_stream := evicted.stream;
      wb_data := evicted.data;
      wb_entry := evicted_entry;
    end;

    -- DESCRIPTOR MEMORY
    -- In order: the oldest request is answered or stored, the rest move on.
    answered := memory_line[LATENCY-1];
    if !isundefined(answered.write) then
      if answered.write then
        memory[answered.stream] := answered.data;
      else
        assert fill_count < SWAPS "fill overrun";
        fill_wait[fill_count].stream := answered.stream;
        fill_wait[fill_count].data := memory[answered.stream];
        fill_count := fill_count + 1;
      end;
    end;
    for i := LATENCY-1 to 1 by -1 do
      memory_line[i] := memory_line[i-1];
    end;

    -- Fetches go first, except behind their own stream's write-back.
    found := false;
    for i := 0 to SWAPS-1 do
      if !found & i < fetch_count then
        if !write_back_waiting(fetch_wait[i]) then
          found := true;
          request.write := false;
          request.stream := fetch_wait[i];
          for j := i to SWAPS-2 do
            if j + 1 < fetch_count then
              fetch_wait[j] := fetch_wait[j+1];
            else
              undefine fetch_wait[j];
            end;
          end;
          undefine fetch_wait[SWAPS-1];
          fetch_count := fetch_count - 1;
        end;
      end;
    end;
    if !found & write_back_count > 0 then
      request.write := true;
      request.stream := write_back_wait[0].stream;
      request.data := write_back_wait[0].data;
      for j := 0 to SWAPS-2 do
        write_back_wait[j] := write_back_wait[j+1];
      end;
      undefine write_back_wait[SWAPS-1];
      write_back_count := write_back_count - 1;
    end;
    memory_line[0] := request;

    -- SWAP START
    if !isundefined(victim) then
      cache[victim].fill_for := miss_queue[0];
      fetch_wait[fetch_count] := miss_queue[0];
      fetch_count := fetch_count + 1;
      for i := 0 to MISS_QUEUE-2 do
        if i + 1 < miss_count then
          miss_queue[i] := miss_queue[i+1];
        else
          undefine miss_queue[i];
        end;
      end;
      undefine miss_queue[MISS_QUEUE-1];
      miss_count := miss_count - 1;
    end;

    -- HISTORY
    position := FILL_HISTORY - 1;
    while position > 0 do
      fill_history[position] := fill_history[position-1];
      position := position - 1;
    end;
    fill_history[0] := filled;
    if victim_read then
      victim_last := victim;
    else
      undefine victim_last;
    end;
    if isundefined(written) then
      undefine written_last;
    else
      written_last := written;
    end;
    if pushed then
      last_push := s;
    else
      undefine last_push;
    end;

    -- LOOKUP PIPELINE
    -- The stream tables are read after this cycle's fill, which is their
    -- same-edge forwarding. A context read on the edge of a port 0 write of
    -- its entry is unknown.
    stage_r := stage_cd;
    undefine r_wb_stale;
    undefine r_pending;
    undefine r_pending_entry;
    if isundefined(cd_victim_stale) then
    elsif cd_victim_stale then
      stage_r.hit := false;
      undefine stage_r.entry;
      undefine stage_r.data;
    else
      r_wb_stale := cd_wb_stale;
      if cd_wb_stale then
        undefine stage_r.data;
      end;
    end;
    if !isundefined(cd_pending) then
      r_pending := cd_pending;
    end;
    if !isundefined(cd_pending_entry) then
      r_pending_entry := cd_pending_entry;
    end;

    if isundefined(c_read.hit) then
    elsif c_read.hit then
      if !isundefined(filled.entry) then
        if filled.entry = c_read.entry then
          undefine c_read.data;
        end;
      end;
      if !isundefined(written) then
        if written = c_read.entry then
          undefine c_read.data;
        end;
      end;
    end;
    stage_cd := c_read;

    stage_c := stage_td;

    new_stage := stage_t1;
    if !isundefined(stage_t1.stream) then
      if !isundefined(stream_table[stage_t1.stream]) then
        new_stage.entry := stream_table[stage_t1.stream];
      end;
    end;
    stage_td := new_stage;

    stage_t1 := arriving;

    -- IDLE STATE
    -- History that no header will match is cleared, to keep the state
    -- count down. The older fill is matched only by stage CD, the newer one
    -- by stages CD and C, and the rest by the stage after them.
    if !holds(stage_cd, fill_history[FILL_HISTORY-1].stream) then
      undefine fill_history[FILL_HISTORY-1];
    end;
    if !holds(stage_cd, fill_history[0].stream) & !holds(stage_c, fill_history[0].stream) then
      undefine fill_history[0];
    end;
    if !cd_hit_on(victim_last) then
      undefine victim_last;
    end;
    if !cd_hit_on(written_last) then
      undefine written_last;
    end;
    if !holds(stage_r, last_push) then
      undefine last_push;
    end;

    -- Only the order checks of the host that keeps the protocol read the
    -- open NRDYs, so the other host keeps none.
    if !host_waits then
      for t : stream_t do
        nrdy_open[t] := false;
      end;
    end;
  end;

ruleset complete : boolean do
  rule "cycle without a header"
    !complete | slot_busy
  ==>
  var bubble : stage_t;
  begin
    undefine bubble;
    clock(bubble, complete);
  end;

  ruleset s : stream_t do
    rule "cycle with a header"
      link_rx_ready() & (!complete | slot_busy)
      & !(host_waits & (nrdy_open[s] | in_pipeline(s)))
    ==>
    var header : stage_t;
    begin
      undefine header;
      header.stream := s;
      clock(header, complete);
    end;
  end;

  rule "cycle with a Prime Pipe header"
    host_waits & !pipe_primed & !prime_in_pipeline()
    & link_rx_ready() & (!complete | slot_busy)
  ==>
  var header : stage_t;
  begin
    undefine header;
    header.prime := true;
    clock(header, complete);
  end;
end;

-- START

-- The host either sends any header in any cycle on a primed pipe, or keeps
-- the rule of the protocol (one request a stream, and nothing for it
-- between NRDY and ERDY) and primes the pipe when it chooses. Liveness is
-- checked with the second host only, to keep the run short.
ruleset waits : boolean do startstate
begin
  host_waits := waits | !FREE_HOST;
  pipe_primed := !host_waits;
  undefine stream_table;
  for k : entry_t do
    cache[k].valid := false;
    cache[k].in_slot := false;
    cache[k].primed := false;
    cache[k].fresh := false;
    undefine cache[k].tag;
    undefine cache[k].data;
    undefine cache[k].fill_for;
  end;
  search_from := 0;
  undefine slot_stream;
  undefine slot_entry;
  undefine slot_data;
  slot_busy := false;
  undefine wb_stream;
  undefine wb_entry;
  undefine wb_data;
  undefine stage_t1;
  undefine stage_td;
  undefine stage_c;
  undefine stage_cd;
  undefine stage_r;
  undefine fill_history;
  undefine victim_last;
  undefine written_last;
  undefine last_push;
  undefine r_wb_stale;
  undefine r_pending;
  undefine r_pending_entry;
  undefine miss_queue;
  miss_count := 0;
  undefine fetch_wait;
  fetch_count := 0;
  undefine write_back_wait;
  write_back_count := 0;
  undefine memory_line;
  undefine fill_wait;
  fill_count := 0;
  for s : stream_t do
    memory[s] := 0;
    reference[s] := 0;
    nrdy_open[s] := false;
  end;
  queue_count := 0;
end end;

-- PROPERTIES

invariant "each context in exactly one place"
  forall s : stream_t do copies(s) <= 1 end;

invariant "every copy is current"
  forall s : stream_t do
    (copies(s) = 0 -> memory[s] = reference[s])
    & (!isundefined(slot_stream) -> (slot_stream = s -> slot_data = reference[s]))
    & (!isundefined(wb_stream) -> (wb_stream = s -> wb_data = reference[s]))
    & forall k : entry_t do cached_copy(k, s) -> cache[k].data = reference[s] end
    & forall i : 0..SWAPS-1 do
        (i < write_back_count -> (write_back_wait[i].stream = s -> write_back_wait[i].data = reference[s]))
        & (i < fill_count -> (fill_wait[i].stream = s -> fill_wait[i].data = reference[s]))
      end
  end;

invariant "slot entry marked in-slot"
  !isundefined(slot_stream)
  -> cache[slot_entry].in_slot & cache[slot_entry].valid & cache[slot_entry].tag = slot_stream;

invariant "one entry in-slot"
  forall k : entry_t do
    cache[k].in_slot -> (!isundefined(slot_stream) & slot_entry = k)
  end;

invariant "write-back register holds a valid entry"
  !isundefined(wb_stream)
  -> cache[wb_entry].valid & !cache[wb_entry].in_slot & cache[wb_entry].tag = wb_stream;

-- The old victim rule has no candidate in this state.
cover "every entry outside the slot primed, with a miss waiting"
  miss_count > 0
  & forall k : entry_t do cache[k].in_slot | (cache[k].valid & cache[k].primed) end;

liveness "every NRDY gets its ERDY"
  !host_waits | forall s : stream_t do !nrdy_open[s] end;

liveness "swaps and responses drain"
  !host_waits
  | miss_count = 0 & swaps_in_flight() = 0 & write_back_count = 0 & queue_count = 0
  & isundefined(wb_stream) & empty(stage_r);

liveness "link_rx takes headers"
  !host_waits | link_rx_ready();
