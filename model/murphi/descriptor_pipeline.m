const
  MODULUS: 8;                -- list indices and counters wrap here
  IN_FLIGHT: 2;              -- descriptors that firmware hands over ahead of their records
  CACHE_SLOTS: 2;
  QUEUE_DEPTH: 1;            -- OPQ_DEPTH

  HOLD: false;               -- CONTROL.HOLD
  AVAIL_BYPASS: false;       -- fetch issue sees a doorbell in its data phase
  SAMPLE_AT_DATA: false;     -- decide on the re-fetch when the read data returns
  IN_ORDER_WRITER: true;     -- completion writer holds a result until the records before it

type
  index_t: 0..MODULUS-1;
  slot_t: 0..CACHE_SLOTS-1;
  depth_t: 0..QUEUE_DEPTH;
  bell_t: 0..IN_FLIGHT;

  fetch_t: enum { ADDRESS, REQUEST, DATA, WAIT_LINK, REFETCH_REQUEST, REFETCH_DATA };

  slot_state_t: enum { FREE, FILLING, VALID, QUEUED, RESULT };

  cache_slot_t: record
    state: slot_state_t;
    index: index_t;
    read: boolean;           -- page read, else program or erase
    responded: boolean;      -- every data write of the page answered
  end;

  generator_t: enum { IDLE, BUS, STATUS };

  generator_event_t: enum { NO_EVENT, POP, BUS_DONE, STATUS_DONE };

var
  -- FIRMWARE AND AHB
  written: index_t;          -- descriptors written and linked
  rung: index_t;             -- descriptors counted by a doorbell transfer
  doorbell_data: bell_t;     -- doorbell in its data phase

  -- PROTOCOL REGISTERS
  avail: index_t;
  taken: index_t;
  pushed: index_t;           -- next index to enter the operation queue
  records: index_t;          -- next index to get its record

  -- FETCH CONTEXT AND THE IN-FLIGHT READ
  fetch: fetch_t;
  fetch_slot: slot_t;
  fetch_index: index_t;      -- descriptor fetched, or whose NEXT is re-fetched
  next_counted: boolean;
  linked_at_issue: boolean;  -- NEXT of fetch_index linked when AR was accepted

  -- DESCRIPTOR CACHE
  cache: array [slot_t] of cache_slot_t;

  -- OPERATION QUEUE, CYCLE GENERATOR, FRAMER
  queue: array [0..QUEUE_DEPTH-1] of slot_t;
  queue_count: depth_t;
  generator: generator_t;
  generator_slot: slot_t;
  framer_busy: boolean;
  framer_slot: slot_t;

-- HELPERS

function ahead(a: index_t; b: index_t): index_t;
begin
  return (a + MODULUS - b) % MODULUS;
end;

function next_index(a: index_t): index_t;
begin
  return (a + 1) % MODULUS;
end;

-- NEXT of descriptor i is linked in host memory once firmware has written i + 1.
function linked(i: index_t): boolean;
begin
  return ahead(written, i) >= 2;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do cache[s].state = FREE endexists;
end;

function first_free_slot(): slot_t;
begin
  for s: slot_t do
    if cache[s].state = FREE then
      return s;
    endif;
  endfor;
  error "no free cache slot";
end;

procedure clear_slot(s: slot_t);
begin
  cache[s].state := FREE;
  undefine cache[s].index;
  undefine cache[s].read;
  undefine cache[s].responded;
end;

-- START

startstate
begin
  written := 0;
  rung := 0;
  doorbell_data := 0;
  avail := 0;
  taken := 0;
  pushed := 0;
  records := 0;
  fetch := ADDRESS;
  undefine fetch_slot;
  undefine fetch_index;
  next_counted := false;
  linked_at_issue := false;
  for s: slot_t do
    clear_slot(s);
  endfor;
  for i: 0..QUEUE_DEPTH-1 do
    undefine queue[i];
  endfor;
  queue_count := 0;
  generator := IDLE;
  undefine generator_slot;
  framer_busy := false;
  undefine framer_slot;
end;

-- ONE CYCLE
-- Every register below takes its next value from the values at the start of
-- the cycle. The environment inputs are the ruleset parameters.

ruleset
  append: boolean;           -- firmware writes and links one more descriptor
  ring: boolean;             -- AHB address phase of a DOORBELL write
  ar_ready: boolean;
  r_valid: boolean;          -- read data of the outstanding fetch
  sampled_linked: boolean;   -- NEXT seen by that read
  decoded_read: boolean;     -- OPCODE seen by that read
  generator_event: generator_event_t;
  read_done: boolean;        -- framer: last codeword of the page read taken
  data_response: boolean;    -- last data write response of a page read
  aw_ready: boolean
do
  rule "clk_h cycle"
    (append -> ahead(written, records) < IN_FLIGHT)
    & (ring -> written != rung & doorbell_data = 0)
    & (r_valid -> (fetch = DATA | fetch = REFETCH_DATA))
    & (sampled_linked -> r_valid)
    & (r_valid & linked_at_issue -> sampled_linked)
    & (sampled_linked -> linked(fetch_index))
    & (decoded_read -> (r_valid & fetch = DATA))
    & (generator_event = POP -> (generator = IDLE & queue_count > 0))
    & (generator_event = BUS_DONE -> (generator = BUS & (cache[generator_slot].read -> !framer_busy)))
    & (generator_event = STATUS_DONE -> generator = STATUS)
    & (read_done -> framer_busy)
    & (data_response -> (HOLD & exists s: slot_t do
                           cache[s].state = RESULT & cache[s].read & !cache[s].responded endexists))
  ==>
  var
    avail_start: index_t;
    avail_seen: index_t;
    next_fetch: fetch_t;
    new_slot: slot_t;
    writer_slot: slot_t;
    writer_valid: boolean;
    marked: boolean;
    push_valid: boolean;
    push_slot: slot_t;
  begin
    -- The sections run in an order in which each one reads only values of the
    -- start of the cycle, so no section sees another's update before the edge.

    -- AHB DOORBELL
    -- The address phase is in this cycle, so AVAIL takes the count at the end
    -- of the next one.
    avail_start := avail;
    if AVAIL_BYPASS then
      avail_seen := (avail + doorbell_data) % MODULUS;
    else
      avail_seen := avail;
    endif;
    avail := (avail + doorbell_data) % MODULUS;
    if ring then
      doorbell_data := ahead(written, rung);
      rung := written;
    else
      doorbell_data := 0;
    endif;

    -- DECODE INTO THE OPERATION QUEUE
    -- Full is taken from the start of the cycle, so a pop makes no room for a
    -- push in the same cycle.
    push_valid := false;
    if queue_count < QUEUE_DEPTH then
      for s: slot_t do
        if !push_valid & cache[s].state = VALID & cache[s].index = pushed then
          push_valid := true;
          push_slot := s;
        endif;
      endfor;
    endif;

    -- FETCH CONTEXT
    next_fetch := fetch;
    switch fetch
    case ADDRESS:
      if taken != avail_seen & free_slot_exists() then
        new_slot := first_free_slot();
        cache[new_slot].state := FILLING;
        cache[new_slot].index := taken;
        fetch_slot := new_slot;
        fetch_index := taken;
        next_counted := ahead(avail_seen, taken) >= 2;
        taken := next_index(taken);
        next_fetch := REQUEST;
      endif;
    case REQUEST:
      if ar_ready then
        linked_at_issue := linked(fetch_index);
        next_fetch := DATA;
      endif;
    case DATA:
      if r_valid then
        assert ahead(avail_start, fetch_index) >= 1 & ahead(avail_start, fetch_index) <= IN_FLIGHT
          "engine fetched a descriptor that firmware has not handed over";
        cache[fetch_slot].state := VALID;
        cache[fetch_slot].read := decoded_read;
        undefine fetch_slot;
        if SAMPLE_AT_DATA then
          next_counted := ahead(avail_start, fetch_index) >= 2;
        endif;
        if next_counted then
          assert sampled_linked "engine followed an unlinked NEXT";
          undefine fetch_index;
          next_fetch := ADDRESS;
        else
          next_fetch := WAIT_LINK;
        endif;
        linked_at_issue := false;
      endif;
    case WAIT_LINK:
      if taken != avail_seen then
        next_fetch := REFETCH_REQUEST;
      endif;
    case REFETCH_REQUEST:
      if ar_ready then
        linked_at_issue := linked(fetch_index);
        next_fetch := REFETCH_DATA;
      endif;
    case REFETCH_DATA:
      if r_valid then
        assert sampled_linked "engine followed an unlinked NEXT";
        undefine fetch_index;
        linked_at_issue := false;
        next_fetch := ADDRESS;
      endif;
    endswitch;
    fetch := next_fetch;
    next_counted := next_counted & (fetch = REQUEST | fetch = DATA);

    -- COMPLETION WRITER
    writer_valid := false;
    for s: slot_t do
      if !writer_valid & cache[s].state = RESULT
         & (!IN_ORDER_WRITER | cache[s].index = records)
         & (HOLD & cache[s].read -> cache[s].responded) then
        writer_valid := true;
        writer_slot := s;
      endif;
    endfor;
    if writer_valid & aw_ready then
      assert cache[writer_slot].index = records "records written out of list order";
      records := next_index(records);
      clear_slot(writer_slot);
    endif;

    marked := false;
    if data_response then
      for s: slot_t do
        if !marked & cache[s].state = RESULT & cache[s].read & !cache[s].responded then
          cache[s].responded := true;
          marked := true;
        endif;
      endfor;
    endif;

    -- FRAMER
    if read_done then
      cache[framer_slot].state := RESULT;
      cache[framer_slot].responded := false;
      framer_busy := false;
      undefine framer_slot;
    endif;

    -- CYCLE GENERATOR
    switch generator_event
    case POP:
      generator_slot := queue[0];
      generator := BUS;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    case BUS_DONE:
      if cache[generator_slot].read then
        framer_busy := true;
        framer_slot := generator_slot;
        generator := IDLE;
        undefine generator_slot;
      else
        generator := STATUS;
      endif;
    case STATUS_DONE:
      cache[generator_slot].state := RESULT;
      cache[generator_slot].responded := true;
      generator := IDLE;
      undefine generator_slot;
    endswitch;

    if push_valid then
      queue[queue_count] := push_slot;
      queue_count := queue_count + 1;
      cache[push_slot].state := QUEUED;
      pushed := next_index(pushed);
    endif;

    -- FIRMWARE
    if append then
      written := next_index(written);
    endif;
  end;
end;

-- PROPERTIES

invariant "TAKEN never passes AVAIL"
  ahead(avail, taken) <= IN_FLIGHT;

invariant "AVAIL never counts an unwritten descriptor"
  ahead(written, avail) <= IN_FLIGHT & ahead(avail, records) <= IN_FLIGHT;

invariant "every cache slot in use holds a descriptor between records and taken"
  forall s: slot_t do
    cache[s].state != FREE -> ahead(cache[s].index, records) < ahead(taken, records)
  endforall;
