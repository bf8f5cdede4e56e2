const
  ENTRIES: 2;
  REQUESTS: 2;
  LINES: 2;
  BUFFER_LINES: 1;
  COMMAND_CREDITS: 2;

  -- design choices that a failing variant turns off
  PENDING_OVER_WINDOW: true;
  PAYLOAD_WITH_LINE: true;
  HOLD_RETIREMENT_FOR_NODATA: true;

type
  tag_t: 0..ENTRIES-1;
  request_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  address_t: 0..LINES-1;
  version_t: 0..1;
  slot_t: 0..BUFFER_LINES-1;
  beat_count_t: 0..2;
  command_index_t: 0..COMMAND_CREDITS-1;
  command_count_t: 0..COMMAND_CREDITS;

  answer_t: enum { WAITING, FIRST, COMPLETE };
  resolution_t: enum { OPEN, CLEAN, NOT_CLEAN };
  return_kind_t: enum { BEAT0, BEAT1, CANCELLED };
  command_kind_t: enum { READ, CANCEL };
  read_state_t: enum { IDLE, QUEUED, PERFORMED, FIRST_SENT };

  entry_t: record
    in_use: boolean;
    payload: request_t;
    address: address_t;
    answer: answer_t;
    without_data: boolean;
    has_line: boolean;
    slot: slot_t;
    resolved: resolution_t;
    cancel_pending: boolean;
  end;

  buffer_line_t: record
    in_use: boolean;
    tag: tag_t;
    beats: beat_count_t;
    sent: beat_count_t;
    sendable: boolean;
    payload: request_t;
    source: request_t;
    version: version_t;
  end;

  request_state_t: record
    address: address_t;
    issued: boolean;
    tag: tag_t;
    saw_write: boolean;
    slice_clean: boolean;
    sf_clean: boolean;
    expected: version_t;
    slice_ok: boolean;
    sf_ok: boolean;
    responses: beat_count_t;
  end;

  command_t: record
    kind: command_kind_t;
    tag: tag_t;
    address: address_t;
    request: request_t;
  end;

  read_t: record
    state: read_state_t;
    address: address_t;
    request: request_t;
    version: version_t;
  end;

  request_port_t: record
    valid: boolean;
    address: address_t;
  end;

  result_port_t: record
    valid: boolean;
    request: request_t;
    clean: boolean;
  end;

  return_port_t: record
    valid: boolean;
    tag: tag_t;
    kind: return_kind_t;
    request: request_t;
    version: version_t;
  end;

  nodata_register_t: record
    valid: boolean;
    tag: tag_t;
    request: request_t;
  end;

var
  -- block
  tracker: array [tag_t] of entry_t;
  buffer: array [slot_t] of buffer_line_t;
  requests: array [request_t] of request_state_t;
  arrived: count_t;
  slice_received: count_t;
  sf_received: count_t;
  retired: count_t;
  tracker_nodata: nodata_register_t;

  -- ports and command link
  request_port: request_port_t;
  slice_port: result_port_t;
  sf_port: result_port_t;
  return_port: return_port_t;
  commands: array [command_index_t] of command_t;
  command_count: command_count_t;

  -- memory controller
  reads: array [tag_t] of read_t;

  -- home agent view of each line
  looked_up: count_t;
  memory_version: array [address_t] of version_t;
  dirty_owner: array [address_t] of boolean;
  writeback_active: array [address_t] of boolean;

function clean_miss(r: request_t): boolean;
begin
  return requests[r].slice_clean & requests[r].sf_clean;
end;

procedure clear_entry(e: tag_t);
begin
  tracker[e].in_use := false;
  undefine tracker[e].address;
  undefine tracker[e].answer;
  undefine tracker[e].without_data;
  undefine tracker[e].has_line;
  undefine tracker[e].slot;
  undefine tracker[e].resolved;
  undefine tracker[e].cancel_pending;
  -- the payload row keeps its old contents until it is rewritten
  if PAYLOAD_WITH_LINE then
    undefine tracker[e].payload;
  end;
end;

procedure clear_line(s: slot_t);
begin
  buffer[s].in_use := false;
  undefine buffer[s].tag;
  undefine buffer[s].beats;
  undefine buffer[s].sent;
  undefine buffer[s].sendable;
  undefine buffer[s].payload;
  undefine buffer[s].source;
  undefine buffer[s].version;
end;

procedure clear_read(t: tag_t);
begin
  reads[t].state := IDLE;
  undefine reads[t].address;
  undefine reads[t].request;
  undefine reads[t].version;
end;

procedure push_command(kind: command_kind_t; t: tag_t; a: address_t; r: request_t);
begin
  assert command_count < COMMAND_CREDITS "command without a credit";
  commands[command_count].kind := kind;
  commands[command_count].tag := t;
  commands[command_count].address := a;
  commands[command_count].request := r;
  command_count := command_count + 1;
end;

procedure respond_nodata(r: request_t);
begin
  assert clean_miss(r) "no-data response for a request that is not a clean miss";
  assert requests[r].responses = 0 "second response for one request";
  requests[r].responses := 1;
end;

procedure initialize(dirty: boolean);
begin
  for e: tag_t do
    clear_entry(e);
    undefine tracker[e].payload;
  end;
  for s: slot_t do
    clear_line(s);
  end;
  for r: request_t do
    undefine requests[r];
  end;
  arrived := 0;
  slice_received := 0;
  sf_received := 0;
  retired := 0;
  tracker_nodata.valid := false;
  undefine tracker_nodata.tag;
  undefine tracker_nodata.request;

  request_port.valid := false;
  undefine request_port.address;
  slice_port.valid := false;
  undefine slice_port.request;
  undefine slice_port.clean;
  sf_port.valid := false;
  undefine sf_port.request;
  undefine sf_port.clean;
  return_port.valid := false;
  undefine return_port.tag;
  undefine return_port.kind;
  undefine return_port.request;
  undefine return_port.version;
  undefine commands;
  command_count := 0;

  for t: tag_t do
    clear_read(t);
  end;

  looked_up := 0;
  for a: address_t do
    memory_version[a] := 0;
    dirty_owner[a] := false;
    writeback_active[a] := false;
  end;
  dirty_owner[0] := dirty;
end;

ruleset dirty: boolean do
  startstate "line 0 dirty in a cache or clean"
    initialize(dirty);
  end;
end;

-- mesh stop
ruleset a: address_t do
  rule "request at the west port"
    !request_port.valid & arrived < REQUESTS
  ==>
  begin
    request_port.valid := true;
    request_port.address := a;
  end;
end;

-- home agent: cache slice and snoop filter lookup
ruleset slice_clean: boolean; sf_clean: boolean do
  rule "lookup"
    looked_up < arrived
  ==>
  var
    r: request_t;
    a: address_t;
    pending: boolean;
  begin
    r := looked_up;
    a := requests[r].address;
    pending := writeback_active[a];
    if PENDING_OVER_WINDOW & requests[r].saw_write then
      cover "pending from the window alone" !writeback_active[a];
      pending := true;
    end;
    if (slice_clean & pending) | (sf_clean & dirty_owner[a]) then
      return;
    end;
    requests[r].slice_clean := slice_clean;
    requests[r].sf_clean := sf_clean;
    if slice_clean & sf_clean then
      requests[r].expected := memory_version[a];
    end;
    undefine requests[r].saw_write;
    looked_up := looked_up + 1;
  end;
end;

rule "slice result"
  !slice_port.valid & slice_received < looked_up
==>
begin
  slice_port.valid := true;
  slice_port.request := slice_received;
  slice_port.clean := requests[slice_received].slice_clean;
end;

rule "snoop filter result"
  !sf_port.valid & sf_received < looked_up
==>
begin
  sf_port.valid := true;
  sf_port.request := sf_received;
  sf_port.clean := requests[sf_received].sf_clean;
end;

-- owner of a dirty line writes it back
ruleset a: address_t do
  rule "writeback starts"
    dirty_owner[a]
  ==>
  begin
    dirty_owner[a] := false;
    writeback_active[a] := true;
    for r: request_t do
      if r >= looked_up & r < arrived & requests[r].address = a then
        requests[r].saw_write := true;
      end;
    end;
  end;

  rule "writeback reaches memory"
    writeback_active[a]
  ==>
  begin
    writeback_active[a] := false;
    memory_version[a] := 1;
  end;
end;

-- memory controller
rule "controller takes a command"
  command_count > 0
==>
var
  c: command_t;
begin
  c := commands[0];
  for i: command_index_t do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    end;
  end;
  command_count := command_count - 1;
  undefine commands[command_count];

  if c.kind = READ then
    assert reads[c.tag].state = IDLE "read for a tag that is still in use";
    reads[c.tag].state := QUEUED;
    reads[c.tag].address := c.address;
    reads[c.tag].request := c.request;
  else
    -- a cancel that crossed the read's answer finds the tag idle and is ignored
    cover "cancel after the answer" reads[c.tag].state = IDLE;
    if reads[c.tag].state != IDLE then
      assert reads[c.tag].request = c.request "cancel reaches a later read of its tag";
      assert reads[c.tag].address = c.address "cancel names another line";
    end;
  end;
end;

ruleset t: tag_t do
  rule "controller reads memory"
    reads[t].state = QUEUED
  ==>
  begin
    reads[t].state := PERFORMED;
    reads[t].version := memory_version[reads[t].address];
  end;

  rule "controller answers cancelled"
    (reads[t].state = QUEUED | reads[t].state = PERFORMED) & !return_port.valid
  ==>
  begin
    return_port.valid := true;
    return_port.tag := t;
    return_port.kind := CANCELLED;
    return_port.request := reads[t].request;
    clear_read(t);
  end;

  rule "controller sends beat 0"
    reads[t].state = PERFORMED & !return_port.valid
  ==>
  begin
    return_port.valid := true;
    return_port.tag := t;
    return_port.kind := BEAT0;
    return_port.request := reads[t].request;
    return_port.version := reads[t].version;
    reads[t].state := FIRST_SENT;
  end;

  rule "controller sends beat 1"
    reads[t].state = FIRST_SENT & !return_port.valid
  ==>
  begin
    return_port.valid := true;
    return_port.tag := t;
    return_port.kind := BEAT1;
    return_port.request := reads[t].request;
    return_port.version := reads[t].version;
    clear_read(t);
  end;
end;

-- block, one core_clk cycle
-- predict stands for the counters and the command credit, send for the
-- data port arbiter giving this cycle to the waiting line
ruleset predict: boolean; send: boolean do
  rule "cycle"
    true
  ==>
  var
    release: array [tag_t] of boolean;
    free_slot_found: boolean;
    free_slot: slot_t;
    nodata_this_cycle: 0..2;
    hold: boolean;
    h: request_t;
    e: tag_t;
    clean: boolean;
    resolved_now: boolean;
    read_sent: boolean;
    found: boolean;
    r: request_t;
    p: request_t;
    s: slot_t;
  begin
    -- start-of-cycle views
    for t: tag_t do
      release[t] := tracker[t].in_use & tracker[t].answer = COMPLETE
                    & tracker[t].resolved != OPEN
                    & !(tracker_nodata.valid & tracker_nodata.tag = t);
    end;
    free_slot_found := false;
    for b: slot_t do
      if !buffer[b].in_use & !free_slot_found then
        free_slot_found := true;
        free_slot := b;
      end;
    end;
    nodata_this_cycle := 0;

    -- no-data response of a resolved read, registered last cycle
    hold := false;
    if tracker_nodata.valid then
      e := tracker_nodata.tag;
      assert tracker[e].in_use "no-data response from a free entry";
      respond_nodata(tracker[e].payload);
      assert tracker[e].payload = tracker_nodata.request "no-data response with another request's payload";
      nodata_this_cycle := nodata_this_cycle + 1;
      hold := HOLD_RETIREMENT_FOR_NODATA;
      cover "no-data response holds retirement"
        retired < slice_received & retired < sf_received;
      tracker_nodata.valid := false;
      undefine tracker_nodata.tag;
      undefine tracker_nodata.request;
    end;

    -- data port
    if send then
      for b: slot_t do
        if buffer[b].in_use & buffer[b].sendable & buffer[b].sent < buffer[b].beats then
          if PAYLOAD_WITH_LINE then
            p := buffer[b].payload;
          else
            p := tracker[buffer[b].tag].payload;
          end;
          assert p = buffer[b].source "line sent with another request's payload";
          assert clean_miss(p) "line forwarded for a request that is not a clean miss";
          assert buffer[b].version = requests[p].expected "stale line forwarded";
          assert requests[p].responses = 0 "second response for one request";
          if buffer[b].sent = 0 then
            buffer[b].sent := 1;
          else
            requests[p].responses := 1;
            clear_line(b);
          end;
        end;
      end;
    end;

    -- retirement of the head
    resolved_now := false;
    if !hold & retired < slice_received & retired < sf_received then
      h := retired;
      assert requests[h].slice_clean = requests[h].slice_ok
        & requests[h].sf_clean = requests[h].sf_ok "results paired with the wrong request";
      clean := requests[h].slice_ok & requests[h].sf_ok;
      if !requests[h].issued then
        if clean then
          respond_nodata(h);
          nodata_this_cycle := nodata_this_cycle + 1;
        end;
      else
        e := requests[h].tag;
        assert tracker[e].in_use & tracker[e].payload = h "retirement finds its entry reused";
        assert tracker[e].resolved = OPEN "entry resolved twice";
        resolved_now := true;
        if clean then
          tracker[e].resolved := CLEAN;
          if tracker[e].without_data then
            cover "clean result after the read ended without data" tracker[e].answer = COMPLETE;
            respond_nodata(h);
            nodata_this_cycle := nodata_this_cycle + 1;
          elsif tracker[e].has_line then
            buffer[tracker[e].slot].sendable := true;
          end;
        else
          tracker[e].resolved := NOT_CLEAN;
          if tracker[e].has_line then
            clear_line(tracker[e].slot);
            tracker[e].has_line := false;
            undefine tracker[e].slot;
          end;
          if tracker[e].answer = WAITING then
            tracker[e].cancel_pending := true;
          end;
        end;
      end;
      undefine requests[h].issued;
      undefine requests[h].tag;
      undefine requests[h].slice_ok;
      undefine requests[h].sf_ok;
      undefine requests[h].address;
      retired := retired + 1;
    end;

    -- memory answer, seeing a resolve of this cycle
    if return_port.valid then
      e := return_port.tag;
      assert tracker[e].in_use "answer for a tag with no read waiting";
      assert tracker[e].payload = return_port.request "answer reaches the entry of another request";
      switch return_port.kind
      case CANCELLED:
        assert tracker[e].answer = WAITING "cancelled answer after data";
        tracker[e].answer := COMPLETE;
        tracker[e].without_data := true;
        tracker[e].cancel_pending := false;
        cover "clean result and cancelled answer in one cycle"
          resolved_now & tracker[e].resolved = CLEAN;
        if tracker[e].resolved = CLEAN then
          tracker_nodata.valid := true;
          tracker_nodata.tag := e;
          tracker_nodata.request := return_port.request;
        end;
      case BEAT0:
        assert tracker[e].answer = WAITING "beat 0 twice";
        cover "data after the results" tracker[e].resolved = CLEAN;
        tracker[e].answer := FIRST;
        tracker[e].cancel_pending := false;
        if tracker[e].resolved != NOT_CLEAN then
          if free_slot_found then
            buffer[free_slot].in_use := true;
            buffer[free_slot].tag := e;
            buffer[free_slot].beats := 1;
            buffer[free_slot].sent := 0;
            buffer[free_slot].sendable := false;
            buffer[free_slot].payload := tracker[e].payload;
            buffer[free_slot].source := return_port.request;
            buffer[free_slot].version := return_port.version;
            tracker[e].has_line := true;
            tracker[e].slot := free_slot;
            if tracker[e].resolved = CLEAN then
              buffer[free_slot].sendable := true;
            end;
          else
            cover "beat 0 finds the buffer full" tracker[e].resolved = CLEAN;
            tracker[e].without_data := true;
            if tracker[e].resolved = CLEAN then
              tracker_nodata.valid := true;
              tracker_nodata.tag := e;
              tracker_nodata.request := return_port.request;
            end;
          end;
        end;
      case BEAT1:
        assert tracker[e].answer = FIRST "beat 1 before beat 0";
        cover "beat 1 before the results" tracker[e].resolved = OPEN & tracker[e].has_line;
        cover "beat 1 after beat 0 was sent" tracker[e].has_line & buffer[tracker[e].slot].sent = 1;
        tracker[e].answer := COMPLETE;
        if tracker[e].has_line then
          s := tracker[e].slot;
          assert buffer[s].beats = 1 & buffer[s].version = return_port.version "beats of two reads in one line";
          buffer[s].beats := 2;
        end;
      endswitch;
      return_port.valid := false;
      undefine return_port.tag;
      undefine return_port.kind;
      undefine return_port.request;
      undefine return_port.version;
    end;

    -- request in its read cycle
    read_sent := false;
    if request_port.valid then
      r := arrived;
      requests[r].address := request_port.address;
      requests[r].saw_write := writeback_active[request_port.address];
      requests[r].responses := 0;
      requests[r].issued := false;
      if predict & command_count < COMMAND_CREDITS
         & !(exists t: tag_t do tracker[t].in_use & tracker[t].address = request_port.address end) then
        found := false;
        for t: tag_t do
          if !tracker[t].in_use & !found then
            found := true;
            e := t;
          end;
        end;
        if found then
          cover "entry reused while its line waits"
            exists b: slot_t do buffer[b].in_use & buffer[b].tag = e end;
          tracker[e].in_use := true;
          tracker[e].payload := r;
          tracker[e].address := request_port.address;
          tracker[e].answer := WAITING;
          tracker[e].without_data := false;
          tracker[e].has_line := false;
          tracker[e].resolved := OPEN;
          tracker[e].cancel_pending := false;
          requests[r].issued := true;
          requests[r].tag := e;
          push_command(READ, e, request_port.address, r);
          read_sent := true;
        end;
      end;
      arrived := arrived + 1;
      request_port.valid := false;
      undefine request_port.address;
    end;

    -- one cancel, only in a cycle without a read
    if !read_sent & command_count < COMMAND_CREDITS then
      found := false;
      for t: tag_t do
        if tracker[t].in_use & !found then
          if tracker[t].cancel_pending then
            cover "cancel leaves" true;
            found := true;
            tracker[t].cancel_pending := false;
            push_command(CANCEL, t, tracker[t].address, tracker[t].payload);
          end;
        end;
      end;
    end;

    -- lookup results
    if slice_port.valid then
      assert slice_port.request = slice_received "slice result out of order";
      requests[slice_received].slice_ok := slice_port.clean;
      slice_received := slice_received + 1;
      slice_port.valid := false;
      undefine slice_port.request;
      undefine slice_port.clean;
    end;
    if sf_port.valid then
      assert sf_port.request = sf_received "snoop filter result out of order";
      requests[sf_received].sf_ok := sf_port.clean;
      sf_received := sf_received + 1;
      sf_port.valid := false;
      undefine sf_port.request;
      undefine sf_port.clean;
    end;

    -- entries done at the start of the cycle
    for t: tag_t do
      if release[t] then
        clear_entry(t);
      end;
    end;

    assert nodata_this_cycle <= 1 "two no-data responses in one cycle";
  end;
end;

-- ownership
invariant "one owner of a tag"
  forall t: tag_t do
    reads[t].state != IDLE
    -> (tracker[t].in_use & tracker[t].payload = reads[t].request)
  end;

invariant "read command belongs to a live entry"
  forall i: command_index_t do
    i < command_count & commands[i].kind = READ
    -> (tracker[commands[i].tag].in_use & tracker[commands[i].tag].payload = commands[i].request)
  end;

-- deadlock
function finished(): boolean;
begin
  return retired = REQUESTS & command_count = 0 & !return_port.valid & !tracker_nodata.valid
         & (forall t: tag_t do !tracker[t].in_use & reads[t].state = IDLE end)
         & (forall b: slot_t do !buffer[b].in_use end);
end;

-- start over once every request has ended, so that only a stuck state stutters
ruleset dirty: boolean do
  rule "next run"
    finished()
  ==>
  begin
    initialize(dirty);
  end;
end;

invariant "every clean miss has exactly one response"
  finished()
  -> forall r: request_t do
       requests[r].responses = (clean_miss(r) ? 1 : 0)
     end;

cover "two reads in flight"
  ENTRIES = 1 | forall t: tag_t do reads[t].state != IDLE end;
