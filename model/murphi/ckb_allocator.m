-- ============================================================================
-- ckb_allocator.m   Tile allocator and lanes, one rule a clock cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS      : 2;
  TAGS       : 2;
  LANES      : 2;
  WORDS      : 2;
  STATUS_MAX : 2;
  FETCH_MAX  : 2;
  STREAM_CAP : 2;

  -- input values beyond the tags
  NO_SPILL   : TAGS;
  NO_FETCH   : 2*TAGS;
  CLEAR_IN   : TAGS;
  NO_COMMAND : TAGS+1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Slot    : 0..SLOTS-1;
  Tag     : 0..TAGS-1;
  Lane    : 0..LANES-1;
  Word    : 0..WORDS-1;
  Head    : 0..WORDS;
  Length  : 0..2;
  Depth   : 0..SLOTS;

  SlotUse : enum { SLOT_EMPTY, SLOT_SPILLING, SLOT_RESIDENT, SLOT_MARKED };
  WriteOp : enum { OP_GROUP, OP_POP, OP_CLEAR };
  CmdIn   : enum { CMD_NONE, CMD_FREE, CMD_CLEAR };

  -- inputs sampled in one cycle
  -- A request and its tag are one input, because the verifier copies the
  -- state for every combination of inputs before it tests the guard.
  SpillIn   : 0..NO_SPILL;     -- first beat of a tag
  FetchIn   : 0..NO_FETCH;     -- tag mod TAGS, releasing from TAGS up
  CommandIn : 0..NO_COMMAND;   -- FREE of a tag, or clear
  ReturnIn  : enum { RETURN_READY, RETURN_HELD, RETURN_STALL };

  SlotEntry : record
    use : SlotUse;
    tag : Tag;
  end;
  WriteEntry : record
    op   : WriteOp;
    slot : Slot;
    tag  : Tag;
  end;
  WriteQueue : record
    count : 0..STREAM_CAP;
    entry : array [0..STREAM_CAP-1] of WriteEntry;
  end;
  ReadQueue : record
    count : 0..FETCH_MAX;
    entry : array [0..FETCH_MAX-1] of Slot;
  end;
  StatusEntry : record
    tag     : Tag;
    pushed  : boolean;
    nospace : boolean;
    done    : array [Lane] of boolean;
  end;
  AnswerEntry : record
    tag      : Tag;
    slot     : Slot;
    hit      : boolean;
    returned : array [Lane] of boolean;
  end;
  TableEntry : record
    valid  : boolean;
    start  : Head;
    length : Length;
  end;
  LaneState : record
    head      : Head;
    word      : array [Word] of Tag;
    table     : array [Slot] of TableEntry;
    done      : boolean;
    nospace   : boolean;
    ret       : boolean;
    held      : 0..FETCH_MAX;
    write_in  : WriteQueue;
    read_in   : ReadQueue;
  end;
  FetchRecord : record
    tag      : Tag;
    release  : boolean;
    must_hit : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- ports
  spill_ready  : boolean;
  spill_valid  : boolean;
  spill_tag    : Tag;
  fetch_ready  : boolean;
  fetch_valid  : boolean;
  fetch_tag    : Tag;
  fetch_rel    : boolean;
  ret_valid    : boolean;
  ret_tag      : Tag;
  ret_hit      : boolean;
  command      : CmdIn;
  command_tag  : Tag;

  -- allocator tables
  slot_table   : array [Slot] of SlotEntry;
  stack        : array [0..SLOTS-1] of Slot;
  stack_depth  : Depth;
  statuses     : array [0..STATUS_MAX-1] of StatusEntry;
  status_count : 0..STATUS_MAX;
  answers      : array [0..FETCH_MAX-1] of AnswerEntry;
  answer_count : 0..FETCH_MAX;

  lane : array [Lane] of LaneState;

  -- scratchpad bookkeeping
  sp_fetches   : array [0..FETCH_MAX] of FetchRecord;
  sp_fetch_count : 0..FETCH_MAX+1;
  sp_live      : array [Tag] of boolean;
  sp_touched   : array [Tag] of boolean;
  sp_spills    : 0..STATUS_MAX+1;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot_of(t: Tag): Slot;
begin
  return t % SLOTS;
end;

function stack_position(s: Slot): Depth;
begin
  for i := 0 to SLOTS-1 do
    if i < stack_depth & stack[i] = s then
      return i;
    end;
  end;
  return SLOTS;
end;

function stacked_words(l: Lane; below: Depth): 0..2*SLOTS;
var
  sum: 0..2*SLOTS;
begin
  sum := 0;
  for i := 0 to SLOTS-1 do
    if i < below then
      sum := sum + lane[l].table[stack[i]].length;
    end;
  end;
  return sum;
end;

function being_fetched(s: Slot): boolean;
begin
  return exists i: 0..FETCH_MAX-1 do
    i < answer_count & answers[i].hit & answers[i].slot = s
  end;
end;

function top_marked(): boolean;
begin
  return stack_depth > 0 & slot_table[stack[stack_depth-1]].use = SLOT_MARKED;
end;

function stream_room(): boolean;
begin
  return forall l: Lane do lane[l].write_in.count < STREAM_CAP end;
end;

procedure send_write(op: WriteOp; s: Slot; t: Tag);
begin
  for l: Lane do
    alias q: lane[l].write_in do
      assert q.count < STREAM_CAP "write stream overflow";
      q.entry[q.count].op := op;
      q.entry[q.count].slot := s;
      q.entry[q.count].tag := t;
      q.count := q.count + 1;
    end;
  end;
end;

procedure drop_write(l: Lane);
begin
  alias q: lane[l].write_in do
    for i := 0 to STREAM_CAP-1 do
      if i + 1 < q.count then
        q.entry[i] := q.entry[i+1];
      else
        undefine q.entry[i];
      end;
    end;
    q.count := q.count - 1;
  end;
end;

procedure drop_read(l: Lane);
begin
  alias q: lane[l].read_in do
    for i := 0 to FETCH_MAX-1 do
      if i + 1 < q.count then
        q.entry[i] := q.entry[i+1];
      else
        undefine q.entry[i];
      end;
    end;
    q.count := q.count - 1;
  end;
end;

function pop_at_head(l: Lane): boolean;
begin
  return lane[l].write_in.count > 0 & lane[l].write_in.entry[0].op = OP_POP;
end;

-- groups of a later tile queued behind the pop at the head of the stream
function groups_behind(l: Lane): boolean;
begin
  return exists i: 1..STREAM_CAP-1 do
    i < lane[l].write_in.count & lane[l].write_in.entry[i].op = OP_GROUP
  end;
end;

function idle(): boolean;
begin
  return !spill_valid & status_count = 0 & !fetch_valid & answer_count = 0
       & !ret_valid & forall l: Lane do lane[l].write_in.count = 0 end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  spill_ready := true;
  spill_valid := false;
  undefine spill_tag;
  fetch_ready := true;
  fetch_valid := false;
  undefine fetch_tag;
  undefine fetch_rel;
  ret_valid := false;
  undefine ret_tag;
  undefine ret_hit;
  command := CMD_NONE;
  undefine command_tag;

  for s: Slot do
    undefine slot_table[s];
    slot_table[s].use := SLOT_EMPTY;
  end;
  undefine stack;
  stack_depth := 0;
  undefine statuses;
  status_count := 0;
  undefine answers;
  answer_count := 0;

  for l: Lane do
    undefine lane[l];
    lane[l].head := 0;
    for s: Slot do
      lane[l].table[s].valid := false;
    end;
    lane[l].done := false;
    lane[l].ret := false;
    lane[l].held := 0;
    lane[l].write_in.count := 0;
    lane[l].read_in.count := 0;
  end;

  undefine sp_fetches;
  sp_fetch_count := 0;
  for t: Tag do
    sp_live[t] := false;
    sp_touched[t] := false;
  end;
  sp_spills := 0;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- Every unit acts on the registers as they stood at the start of the cycle,
-- in the order of the steps below, which is the order the hardware gives
-- where two steps meet on one table entry. A return ready, pop wait or extra
-- word that could not act in the cycle takes one value only, which leaves
-- the same successors with less than half the rules fired.
ruleset spill_in: SpillIn; fetch_in: FetchIn; command_in: CommandIn;
        return_in: ReturnIn; extra: boolean; pop_wait: boolean do
rule "clock"
  (spill_in != NO_SPILL -> spill_ready & sp_spills <= STATUS_MAX)
  & (fetch_in != NO_FETCH -> fetch_ready)
  & (command_in != NO_COMMAND -> command = CMD_NONE)
  & (return_in = RETURN_READY -> ret_valid)
  & (return_in = RETURN_STALL -> exists l: Lane do lane[l].read_in.count > 0 end)
  & (pop_wait -> !spill_valid & stack_depth > 0)
  & (extra -> lane[0].write_in.count > 0 & lane[0].write_in.entry[0].op = OP_GROUP)
==>
var
  read_stall  : boolean;
  popped      : boolean;
  reading     : boolean;
  pop_first   : boolean;
  write_taken : boolean;
  s           : Slot;
  found       : boolean;
  next_status : 0..STATUS_MAX;
  request_tag : Tag;
begin
  read_stall := return_in = RETURN_STALL;

  -- return port
  if ret_valid & return_in = RETURN_READY then
    assert sp_fetch_count > 0 "answer with no fetch outstanding";
    assert sp_fetches[0].tag = ret_tag "answer out of order";
    assert (sp_fetches[0].must_hit -> ret_hit) "resident tile missed";
    for i := 0 to FETCH_MAX do
      if i + 1 < sp_fetch_count then
        sp_fetches[i] := sp_fetches[i+1];
      else
        undefine sp_fetches[i];
      end;
    end;
    sp_fetch_count := sp_fetch_count - 1;
    ret_valid := false;
    undefine ret_tag;
    undefine ret_hit;
  end;

  -- answer register, the entry leaves the in-flight list with its last beat
  if !ret_valid & answer_count > 0 then
    if !answers[0].hit | forall l: Lane do answers[0].returned[l] end then
      ret_valid := true;
      ret_tag := answers[0].tag;
      ret_hit := answers[0].hit;
      for i := 0 to FETCH_MAX-1 do
        if i + 1 < answer_count then
          answers[i] := answers[i+1];
        else
          undefine answers[i];
        end;
      end;
      answer_count := answer_count - 1;
    end;
  end;

  -- lane output registers reach the top
  for l: Lane do
    if lane[l].ret then
      found := false;
      for i := 0 to FETCH_MAX-1 do
        if !found & i < answer_count then
          if answers[i].hit & !answers[i].returned[l] then
            found := true;
            answers[i].returned[l] := true;
          end;
        end;
      end;
      assert found "lane words with no fetch outstanding";
      lane[l].ret := false;
    end;

    if lane[l].done then
      found := false;
      for i := 0 to STATUS_MAX-1 do
        if !found & i < status_count then
          if statuses[i].pushed & !statuses[i].done[l] then
            found := true;
            statuses[i].done[l] := true;
            statuses[i].nospace := statuses[i].nospace | lane[l].nospace;
            if forall k: Lane do statuses[i].done[k] end then
              s := slot_of(statuses[i].tag);
              assert slot_table[s].use = SLOT_SPILLING "completion of a slot not spilling";
              if statuses[i].nospace then
                slot_table[s].use := SLOT_MARKED;
              else
                slot_table[s].use := SLOT_RESIDENT;
              end;
            end;
          end;
        end;
      end;
      assert found "lane done with no tile outstanding";
      lane[l].done := false;
      undefine lane[l].nospace;
    end;
  end;

  -- status port, ready always high
  if status_count > 0 then
    if !statuses[0].pushed | forall l: Lane do statuses[0].done[l] end then
      -- a release, FREE or clear sent since the beat can reach the tile later
      cover "no space reported" statuses[0].pushed & statuses[0].nospace;
      cover "slot busy reported" !statuses[0].pushed;
      if statuses[0].pushed & !statuses[0].nospace & !sp_touched[statuses[0].tag]
         & command = CMD_NONE
         & !exists i: 0..FETCH_MAX do
              i < sp_fetch_count & sp_fetches[i].tag = statuses[0].tag & sp_fetches[i].release
            end then
        sp_live[statuses[0].tag] := true;
      end;
      for i := 0 to STATUS_MAX-1 do
        if i + 1 < status_count then
          statuses[i] := statuses[i+1];
        else
          undefine statuses[i];
        end;
      end;
      status_count := status_count - 1;
      sp_spills := sp_spills - 1;
    end;
  end;

  -- lanes: one table access and one write stream entry a cycle
  -- A pop with groups behind it takes the table ahead of a fetch read, which
  -- waits a cycle. Any other pop waits for a cycle in which the lane takes
  -- no read, so it and the stream behind it wait out a run of reads. Reads
  -- stall in every lane at once while the return port is held (RETURN_STALL).
  for l: Lane do
    alias ln: lane[l] do
      pop_first := pop_at_head(l) & groups_behind(l);
      reading := ln.read_in.count > 0 & !read_stall & !pop_first;
      write_taken := ln.write_in.count > 0 & !(reading & pop_at_head(l));
      cover "fetch read waits for a pop with groups behind it"
        ln.read_in.count > 0 & !read_stall & pop_first;
      cover "pop yields to a fetch read" reading & pop_at_head(l);
      cover "pop yields with a second fetch read queued"
        reading & pop_at_head(l) & ln.read_in.count = FETCH_MAX;
      cover "pop applied while a fetch read stalls"
        read_stall & ln.read_in.count > 0 & pop_at_head(l) & !pop_first;

      -- a read and a pop that wait for each other stop the lane
      assert (pop_at_head(l) | (ln.read_in.count > 0 & !read_stall))
             -> (reading | write_taken)
        "lane table idle while a read or pop waits";

      -- cycles in which groups behind a pop wait for reads
      if pop_at_head(l) & groups_behind(l) then
        if write_taken then
          ln.held := 0;
        elsif ln.held < FETCH_MAX then
          ln.held := ln.held + 1;
        end;
      end;

      if reading then
        s := ln.read_in.entry[0];
        assert ln.table[s].valid "read of a slot with no entry";
        for k := 0 to 1 do
          if k < ln.table[s].length then
            assert ln.word[ln.table[s].start + k] = slot_table[s].tag
              "hit returned another tile's words";
          end;
        end;
        ln.ret := true;
        drop_read(l);
      end;

      if write_taken then
        alias m: ln.write_in.entry[0] do
          switch m.op
          case OP_GROUP:
            assert !ln.table[m.slot].valid "group for an occupied slot";
            assert ln.head = stacked_words(l, stack_position(m.slot))
              "head differs from the stacked lengths";
            ln.table[m.slot].valid := true;
            ln.table[m.slot].start := ln.head;
            ln.table[m.slot].length := 0;
            ln.nospace := false;
            for k := 0 to 1 do
              if k = 0 | (extra & l = 0) then
                if ln.head < WORDS then
                  ln.word[ln.head] := m.tag;
                  ln.head := ln.head + 1;
                  ln.table[m.slot].length := ln.table[m.slot].length + 1;
                else
                  ln.nospace := true;
                end;
              end;
            end;
            ln.done := true;

          case OP_POP:
            assert ln.table[m.slot].valid "pop of a slot with no entry";
            assert ln.head = ln.table[m.slot].start + ln.table[m.slot].length
              "pop of a tile not on top";
            for w: Word do
              if w >= ln.table[m.slot].start & w < ln.head then
                undefine ln.word[w];
              end;
            end;
            ln.head := ln.table[m.slot].start;
            undefine ln.table[m.slot];
            ln.table[m.slot].valid := false;

          case OP_CLEAR:
            ln.head := 0;
            undefine ln.word;
            for k: Slot do
              undefine ln.table[k];
              ln.table[k].valid := false;
            end;
          end;
        end;
        drop_write(l);
      end;
    end;
  end;

  -- command from the control domain, clear only when idle
  cover "clear refused while busy" command = CMD_CLEAR & !idle();
  cover "FREE meets the hit check of its tile"
    command = CMD_FREE & fetch_valid & fetch_tag = command_tag;
  if command = CMD_FREE then
    s := slot_of(command_tag);
    if slot_table[s].use = SLOT_RESIDENT & slot_table[s].tag = command_tag then
      slot_table[s].use := SLOT_MARKED;
    end;
  elsif command = CMD_CLEAR & idle() & stream_room() then
    for k: Slot do
      undefine slot_table[k];
      slot_table[k].use := SLOT_EMPTY;
    end;
    undefine stack;
    stack_depth := 0;
    send_write(OP_CLEAR, 0, 0);
  end;
  command := CMD_NONE;
  undefine command_tag;

  -- hit check on the request register, in-flight entry in the same cycle
  if fetch_valid & answer_count < FETCH_MAX
     & forall l: Lane do lane[l].read_in.count < FETCH_MAX end then
    s := slot_of(fetch_tag);
    alias a: answers[answer_count] do
      a.tag := fetch_tag;
      a.slot := s;
      a.hit := slot_table[s].use = SLOT_RESIDENT & slot_table[s].tag = fetch_tag;
      for l: Lane do
        a.returned[l] := false;
      end;
      cover "fetch behind a releasing fetch"
        slot_table[s].use = SLOT_MARKED & slot_table[s].tag = fetch_tag & being_fetched(s);
      if a.hit then
        if fetch_rel then
          slot_table[s].use := SLOT_MARKED;
        end;
        for l: Lane do
          lane[l].read_in.entry[lane[l].read_in.count] := s;
          lane[l].read_in.count := lane[l].read_in.count + 1;
        end;
      end;
    end;
    answer_count := answer_count + 1;
    fetch_valid := false;
    undefine fetch_tag;
    undefine fetch_rel;
  end;

  -- pop of a marked top that no fetch still returns. A due pop may wait
  -- for any number of cycles (the RTL waits out a run of hits), but not
  -- while a first beat waits.
  popped := false;
  cover "pop waits with no first beat waiting"
    pop_wait & top_marked() & stream_room() & !being_fetched(stack[stack_depth-1]);
  if top_marked() & stream_room() & !pop_wait then
    s := stack[stack_depth-1];
    if !being_fetched(s) then
      send_write(OP_POP, s, slot_table[s].tag);
      undefine slot_table[s];
      slot_table[s].use := SLOT_EMPTY;
      undefine stack[stack_depth-1];
      stack_depth := stack_depth - 1;
      popped := true;
    end;
  end;

  -- admission of a first beat, held behind a pop or a marked top
  cover "first beat held while a releasing fetch returns"
    spill_valid & top_marked() & being_fetched(stack[stack_depth-1]);
  cover "pop in the cycle of a waiting first beat" spill_valid & popped;
  if spill_valid & !popped & !top_marked() & stream_room() & status_count < STATUS_MAX then
    s := slot_of(spill_tag);
    alias e: statuses[status_count] do
      e.tag := spill_tag;
      e.nospace := false;
      for l: Lane do
        e.done[l] := false;
      end;
      e.pushed := slot_table[s].use = SLOT_EMPTY;
      if e.pushed then
        slot_table[s].use := SLOT_SPILLING;
        slot_table[s].tag := spill_tag;
        assert stack_depth < SLOTS "stack overflow";
        stack[stack_depth] := s;
        stack_depth := stack_depth + 1;
        send_write(OP_GROUP, s, spill_tag);
      end;
    end;
    status_count := status_count + 1;
    spill_valid := false;
    undefine spill_tag;
  end;

  -- input registers and ready flops
  if spill_in != NO_SPILL then
    assert !spill_valid "spill register overrun";
    spill_valid := true;
    spill_tag := spill_in;
    if sp_spills = 0 then
      for t: Tag do
        sp_touched[t] := false;
      end;
    end;
    sp_spills := sp_spills + 1;
  end;
  spill_ready := !spill_valid;

  if fetch_in != NO_FETCH then
    assert !fetch_valid "fetch register overrun";
    request_tag := fetch_in % TAGS;
    fetch_valid := true;
    fetch_tag := request_tag;
    fetch_rel := fetch_in >= TAGS;
    sp_fetches[sp_fetch_count].tag := request_tag;
    sp_fetches[sp_fetch_count].release := fetch_in >= TAGS;
    sp_fetches[sp_fetch_count].must_hit := sp_live[request_tag];
    sp_fetch_count := sp_fetch_count + 1;
    if fetch_in >= TAGS then
      sp_live[request_tag] := false;
      sp_touched[request_tag] := true;
    end;
  end;
  fetch_ready := !fetch_valid & sp_fetch_count < FETCH_MAX;

  if command_in != NO_COMMAND then
    if command_in != CLEAR_IN then
      command := CMD_FREE;
      command_tag := command_in;
      sp_live[command_in] := false;
      sp_touched[command_in] := true;
      for i := 0 to FETCH_MAX do
        if i < sp_fetch_count then
          if sp_fetches[i].tag = command_in then
            sp_fetches[i].must_hit := false;
          end;
        end;
      end;
    else
      command := CMD_CLEAR;
      for t: Tag do
        sp_live[t] := false;
        sp_touched[t] := true;
      end;
      for i := 0 to FETCH_MAX do
        if i < sp_fetch_count then
          sp_fetches[i].must_hit := false;
        end;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "stack matches slot table"
  forall s: Slot do
    (slot_table[s].use = SLOT_EMPTY) = (stack_position(s) = SLOTS)
  end;

invariant "quiet lane head equals stacked lengths"
  forall l: Lane do
    (lane[l].write_in.count = 0)
      -> lane[l].head = stacked_words(l, stack_depth)
  end;

-- A pop with groups behind it goes ahead of any read, so a tile spilled
-- behind a pop waits for that pop alone.
invariant "groups behind a pop wait for no fetch read"
  forall l: Lane do lane[l].held = 0 end;

liveness "every spill reported and every fetch answered"
  sp_spills = 0 & sp_fetch_count = 0;
