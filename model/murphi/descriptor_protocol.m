const
  CHANNELS: 2;
  SLOTS: 2;                  -- descriptors in each channel's pool
  QUEUE: 2;                  -- operation queue entry plus the operation on the NAND bus
  FABRIC_DEPTH: 3;           -- writes between issue and retirement

  -- fabric and register options
  ORDERED: true;             -- writes of one ID to one slave become visible in order
  EARLY_RESPONSE: false;     -- a write response may come before the write is visible
  HOLD: false;               -- CONTROL.HOLD
  WRITE_ERRORS: true;        -- a data write may answer SLVERR

  -- protocol rules under test
  KEEP_LAST: true;           -- firmware keeps a completed descriptor until the next one completes
  RECORD_AFTER_RESPONSES: true; -- a record waits for the responses of earlier descriptors' data

type
  channel_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  link_t: 0..SLOTS;          -- SLOTS stands for an unlinked NEXT
  count_t: 0..SLOTS;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  fabric_index_t: 0..FABRIC_DEPTH-1;
  fabric_count_t: 0..FABRIC_DEPTH;

  descriptor_t: record
    next: link_t;
    done: boolean;           -- DONE at offset 0x10
    data: boolean;           -- the page data at HOST
  end;

  owner_t: enum { FREE, READY, POSTED, KEPT };

  fetch_t: enum { ADDRESS, FETCH, WAIT_LINK, REFETCH, STOPPED };

  read_kind_t: enum { DESCRIPTOR, NEXT_ONLY };

  read_t: record
    kind: read_kind_t;
    slot: slot_t;
  end;

  phase_t: enum { RUN, DATA_SENT, DATA_OK, DATA_ERROR };

  operation_t: record
    slot: slot_t;
    phase: phase_t;
  end;

  write_kind_t: enum { PAGE_DATA, COMPLETION, ERROR_COMPLETION };

  write_t: record
    kind: write_kind_t;
    channel: channel_t;
    slot: slot_t;
    visible: boolean;
    responded: boolean;
  end;

var
  -- HOST MEMORY
  memory: array [channel_t] of array [slot_t] of descriptor_t;

  -- FIRMWARE
  owner: array [channel_t] of array [slot_t] of owner_t;
  tail: array [channel_t] of link_t;
  kept: array [channel_t] of link_t;
  list: array [channel_t] of array [slot_t] of slot_t;  -- ready and posted, list order
  list_count: array [channel_t] of count_t;
  link: array [channel_t] of array [slot_t] of link_t;  -- the NEXT that firmware linked

  -- DESCRIPTOR ENGINE
  enable: array [channel_t] of boolean;
  halted: array [channel_t] of boolean;
  pending: array [channel_t] of count_t;                -- AVAIL minus TAKEN
  fetch: array [channel_t] of fetch_t;
  fetch_address: array [channel_t] of slot_t;
  fetch_last: array [channel_t] of slot_t;              -- descriptor whose NEXT is needed
  next_counted: array [channel_t] of boolean;           -- descriptor after it was available at issue
  read_valid: array [channel_t] of boolean;
  read: array [channel_t] of read_t;
  queue: array [channel_t] of array [queue_index_t] of operation_t;
  queue_count: array [channel_t] of queue_count_t;
  error_due: array [channel_t] of array [slot_t] of boolean;  -- second record still to write

  -- FABRIC, ONE WRITE ID
  fabric: array [fabric_index_t] of write_t;
  fabric_count: fabric_count_t;

-- HELPERS

function reads_next(c: channel_t; s: slot_t): boolean;
begin
  return (fetch[c] = FETCH | fetch[c] = WAIT_LINK | fetch[c] = REFETCH) & fetch_last[c] = s;
end;

function writes_pending(c: channel_t; s: slot_t): boolean;
begin
  if error_due[c][s] then
    return true;
  endif;
  for i: fabric_index_t do
    if i < fabric_count then
      if fabric[i].channel = c & fabric[i].slot = s
         & (!fabric[i].visible | (WRITE_ERRORS & fabric[i].kind = PAGE_DATA & !fabric[i].responded)) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function queued(c: channel_t; s: slot_t): boolean;
begin
  for i: queue_index_t do
    if i < queue_count[c] then
      if queue[c][i].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function earlier_data_unanswered(c: channel_t; s: slot_t): boolean;
begin
  for i: fabric_index_t do
    if i < fabric_count then
      if fabric[i].channel = c & fabric[i].slot != s & fabric[i].kind = PAGE_DATA & !fabric[i].responded then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function active(c: channel_t): boolean;
begin
  if enable[c] | read_valid[c] | queue_count[c] > 0 | exists s: slot_t do error_due[c][s] endexists then
    return true;
  endif;
  for i: fabric_index_t do
    if i < fabric_count then
      if fabric[i].channel = c & !fabric[i].responded then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Firmware may write a descriptor only when the engine will neither read it
-- nor write into it again.
procedure check_engine_done_with(c: channel_t; s: slot_t);
begin
  assert !reads_next(c, s) "firmware rewrote the descriptor whose NEXT the engine still reads";
  assert !(read_valid[c] & read[c].slot = s) "firmware rewrote a descriptor under a fetch";
  assert !queued(c, s) "firmware rewrote a descriptor that is still queued";
  assert !writes_pending(c, s) "firmware rewrote a descriptor that still gets a write";
end;

procedure push_write(kind: write_kind_t; c: channel_t; s: slot_t);
begin
  assert fabric_count < FABRIC_DEPTH "write issued into a full fabric";
  fabric[fabric_count].kind := kind;
  fabric[fabric_count].channel := c;
  fabric[fabric_count].slot := s;
  fabric[fabric_count].visible := false;
  fabric[fabric_count].responded := false;
  fabric_count := fabric_count + 1;
end;

procedure retire_writes();
var
  k: fabric_count_t;
begin
  k := 0;
  for i: fabric_index_t do
    if i < fabric_count then
      if !(fabric[i].visible & fabric[i].responded) then
        fabric[k] := fabric[i];
        k := k + 1;
      endif;
    endif;
  endfor;
  for i: fabric_index_t do
    if i >= k then
      undefine fabric[i];
    endif;
  endfor;
  fabric_count := k;
end;

procedure pop_operation(c: channel_t);
begin
  for i: queue_index_t do
    if i + 1 < queue_count[c] then
      queue[c][i] := queue[c][i + 1];
    endif;
  endfor;
  undefine queue[c][queue_count[c] - 1];
  queue_count[c] := queue_count[c] - 1;
end;

procedure take_next(c: channel_t; next: link_t);
begin
  assert next != SLOTS "engine followed an unlinked NEXT";
  assert next = link[c][fetch_last[c]] "engine followed a NEXT that firmware did not link";
  fetch_address[c] := next;
  undefine fetch_last[c];
  fetch[c] := ADDRESS;
end;

procedure restart_channel(c: channel_t);
begin
  for s: slot_t do
    owner[c][s] := FREE;
    undefine list[c][s];
  endfor;
  list_count[c] := 0;
  tail[c] := SLOTS;
  kept[c] := SLOTS;
  enable[c] := true;
  halted[c] := false;
  pending[c] := 0;
  fetch[c] := ADDRESS;
  fetch_address[c] := 0;                 -- HEAD
  undefine fetch_last[c];
  next_counted[c] := false;
end;

-- START

startstate
begin
  for c: channel_t do
    for s: slot_t do
      memory[c][s].next := SLOTS;
      memory[c][s].done := false;
      memory[c][s].data := false;
      link[c][s] := SLOTS;
    endfor;
    restart_channel(c);
    read_valid[c] := false;
    undefine read[c];
    for i: queue_index_t do
      undefine queue[c][i];
    endfor;
    queue_count[c] := 0;
    for s: slot_t do
      error_due[c][s] := false;
    endfor;
  endfor;
  for i: fabric_index_t do
    undefine fabric[i];
  endfor;
  fabric_count := 0;
end;

-- FIRMWARE

ruleset c: channel_t; s: slot_t do
  rule "firmware appends a descriptor"
    enable[c] & owner[c][s] = FREE & tail[c] != s & list_count[c] < SLOTS
    & (tail[c] != SLOTS | s = 0)
  ==>
  begin
    assert owner[c][s] != POSTED "firmware rewrote a posted descriptor";
    check_engine_done_with(c, s);
    memory[c][s].next := SLOTS;
    memory[c][s].done := false;
    memory[c][s].data := false;
    link[c][s] := SLOTS;
    if tail[c] != SLOTS then
      memory[c][tail[c]].next := s;
      link[c][tail[c]] := s;
    endif;
    tail[c] := s;
    owner[c][s] := READY;
    list[c][list_count[c]] := s;
    list_count[c] := list_count[c] + 1;
  end;
end;

ruleset c: channel_t do
  rule "firmware rings the doorbell"
    enable[c] & exists s: slot_t do owner[c][s] = READY endexists
  ==>
  begin
    for s: slot_t do
      if owner[c][s] = READY then
        owner[c][s] := POSTED;
        pending[c] := pending[c] + 1;
      endif;
    endfor;
  end;

  rule "firmware reads DONE of the oldest descriptor"
    list_count[c] > 0 & owner[c][list[c][0]] = POSTED & memory[c][list[c][0]].done
  ==>
  var
    s: slot_t;
  begin
    s := list[c][0];
    for i: slot_t do
      if i + 1 < list_count[c] then
        list[c][i] := list[c][i + 1];
      endif;
    endfor;
    undefine list[c][list_count[c] - 1];
    list_count[c] := list_count[c] - 1;
    if KEEP_LAST then
      if kept[c] != SLOTS then
        owner[c][kept[c]] := FREE;
      endif;
      kept[c] := s;
      owner[c][s] := KEPT;
    else
      owner[c][s] := FREE;
    endif;
  end;

  rule "firmware clears ENABLE of a halted channel"
    enable[c] & halted[c]
  ==>
  begin
    enable[c] := false;
    pending[c] := 0;
    if fetch[c] != FETCH & fetch[c] != REFETCH then
      undefine fetch_last[c];
    endif;
    undefine fetch_address[c];
    fetch[c] := STOPPED;
  end;

  rule "firmware restarts the channel"
    !enable[c] & !active(c)
  ==>
  begin
    for s: slot_t do
      assert !writes_pending(c, s) "firmware restarted the channel with a write still on its way";
    endfor;
    restart_channel(c);
  end;
end;

-- DESCRIPTOR ENGINE

ruleset c: channel_t do
  rule "engine issues a descriptor fetch"
    enable[c] & !halted[c] & fetch[c] = ADDRESS & pending[c] > 0 & queue_count[c] < QUEUE
  ==>
  begin
    read_valid[c] := true;
    read[c].kind := DESCRIPTOR;
    read[c].slot := fetch_address[c];
    fetch_last[c] := fetch_address[c];
    undefine fetch_address[c];
    next_counted[c] := pending[c] > 1;
    pending[c] := pending[c] - 1;
    fetch[c] := FETCH;
  end;

  rule "engine issues the re-fetch of NEXT"
    enable[c] & !halted[c] & fetch[c] = WAIT_LINK & pending[c] > 0
  ==>
  begin
    read_valid[c] := true;
    read[c].kind := NEXT_ONLY;
    read[c].slot := fetch_last[c];
    fetch[c] := REFETCH;
  end;

  -- The host memory is sampled when the read data returns.
  rule "read data returns"
    read_valid[c]
  ==>
  var
    s: slot_t;
  begin
    s := read[c].slot;
    read_valid[c] := false;
    switch fetch[c]
    case FETCH:
      assert read[c].kind = DESCRIPTOR "descriptor fetch answered with a re-fetch";
      if halted[c] then
        fetch[c] := STOPPED;
        undefine fetch_last[c];
      else
        assert owner[c][s] = POSTED "engine fetched a descriptor that firmware has not handed over";
        queue[c][queue_count[c]].slot := s;
        queue[c][queue_count[c]].phase := RUN;
        queue_count[c] := queue_count[c] + 1;
        if next_counted[c] then
          take_next(c, memory[c][s].next);
        else
          fetch[c] := WAIT_LINK;
        endif;
      endif;
    case REFETCH:
      assert read[c].kind = NEXT_ONLY "re-fetch answered with a descriptor";
      if halted[c] then
        fetch[c] := STOPPED;
        undefine fetch_last[c];
      else
        take_next(c, memory[c][s].next);
      endif;
    case STOPPED:
      undefine fetch_last[c];
    else
      error "read data that no fetch waits for";
    endswitch;
    undefine read[c];
    next_counted[c] := false;
  end;

  rule "operation ends, page data is written"
    queue_count[c] > 0 & queue[c][0].phase = RUN & fabric_count < FABRIC_DEPTH
  ==>
  begin
    push_write(PAGE_DATA, c, queue[c][0].slot);
    queue[c][0].phase := DATA_SENT;
  end;

  rule "engine writes the completion record"
    queue_count[c] > 0 & fabric_count < FABRIC_DEPTH
    & (HOLD -> (queue[c][0].phase = DATA_OK | queue[c][0].phase = DATA_ERROR))
    & (!HOLD -> queue[c][0].phase != RUN)
    & (RECORD_AFTER_RESPONSES -> (!earlier_data_unanswered(c, queue[c][0].slot)
                                & !exists s: slot_t do error_due[c][s] endexists))
  ==>
  begin
    push_write(COMPLETION, c, queue[c][0].slot);
    if queue[c][0].phase = DATA_ERROR then
      halted[c] := true;
    endif;
    pop_operation(c);
  end;

end;

ruleset c: channel_t; s: slot_t do
  rule "engine writes the second record"
    error_due[c][s] & fabric_count < FABRIC_DEPTH
  ==>
  begin
    push_write(ERROR_COMPLETION, c, s);
    error_due[c][s] := false;
  end;
end;

-- FABRIC

ruleset i: fabric_index_t do
  rule "write becomes visible"
    i < fabric_count & !fabric[i].visible
    & (ORDERED -> forall j: fabric_index_t do j < i -> fabric[j].visible endforall)
  ==>
  var
    c: channel_t;
    s: slot_t;
  begin
    c := fabric[i].channel;
    s := fabric[i].slot;
    fabric[i].visible := true;
    switch fabric[i].kind
    case PAGE_DATA:
      memory[c][s].data := true;
    case COMPLETION:
      if ORDERED then
        for k: slot_t do
          if k < list_count[c] then
            if list[c][k] = s then
              for j: slot_t do
                if j < k then
                  assert memory[c][list[c][j]].done "records visible out of list order";
                endif;
              endfor;
            endif;
          endif;
        endfor;
      endif;
      memory[c][s].done := true;
    case ERROR_COMPLETION:
      memory[c][s].done := true;
    endswitch;
    retire_writes();
  end;
end;

ruleset i: fabric_index_t; bad: boolean do
  rule "write response returns"
    i < fabric_count & !fabric[i].responded
    & (fabric[i].visible | EARLY_RESPONSE)
    & (forall j: fabric_index_t do j < i -> fabric[j].responded endforall)
    & (bad -> (WRITE_ERRORS & fabric[i].kind = PAGE_DATA))
  ==>
  var
    c: channel_t;
    s: slot_t;
    found: boolean;
  begin
    c := fabric[i].channel;
    s := fabric[i].slot;
    fabric[i].responded := true;
    if fabric[i].kind = PAGE_DATA then
      found := false;
      for k: queue_index_t do
        if k < queue_count[c] then
          if queue[c][k].slot = s then
            assert queue[c][k].phase = DATA_SENT "data response that no operation waits for";
            found := true;
            if bad then
              queue[c][k].phase := DATA_ERROR;
            else
              queue[c][k].phase := DATA_OK;
            endif;
          endif;
        endif;
      endfor;
      if !found & bad then
        assert !HOLD "data response after its record with HOLD set";
        error_due[c][s] := true;
        halted[c] := true;
      endif;
    endif;
    retire_writes();
  end;
end;

-- PROPERTIES

invariant "record visible only after its page data"
  forall c: channel_t do forall s: slot_t do
    memory[c][s].done -> memory[c][s].data
  endforall endforall;
