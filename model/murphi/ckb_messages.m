-- ============================================================================
-- ckb_messages.m   Tile protocol messages between scratchpad, allocator, lanes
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
  CHAN_CAP   : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Slot    : 0..SLOTS-1;
  Tag     : 0..TAGS-1;
  Lane    : scalarset(LANES);
  Word    : 0..WORDS-1;
  Head    : 0..WORDS;
  Length  : 0..2;
  Depth   : 0..SLOTS;

  Code    : enum { CODE_OK, CODE_BUSY, CODE_NOSPACE };
  SlotUse : enum { SLOT_EMPTY, SLOT_SPILLING, SLOT_RESIDENT, SLOT_MARKED };
  Known   : enum { KNOWN_NOTHING, KNOWN_LIVE };

  -- spill port, scratchpad to allocator
  SpillKind : enum { FIRST_BEAT, LAST_BEAT };
  SpillMsg : record
    kind  : SpillKind;
    tag   : Tag;
  end;
  SpillChan : record
    count : 0..CHAN_CAP;
    entry : array [0..CHAN_CAP-1] of SpillMsg;
  end;

  -- lane write stream, allocator to lane
  WriteOp : enum { OP_GROUP_FIRST, OP_GROUP_LAST, OP_POP, OP_CLEAR };
  WriteMsg : record
    op    : WriteOp;
    slot  : Slot;
    tag   : Tag;
  end;
  WriteChan : record
    count : 0..STREAM_CAP;
    entry : array [0..STREAM_CAP-1] of WriteMsg;
  end;

  -- lane replies to the allocator: tile done and pop applied
  LaneKind : enum { LANE_DONE, LANE_POPPED };

  -- fetch requests and answers
  FetchMsg : record
    tag     : Tag;
    release : boolean;
  end;
  FetchChan : record
    count : 0..CHAN_CAP;
    entry : array [0..CHAN_CAP-1] of FetchMsg;
  end;
  AnswerMsg : record
    tag : Tag;
    hit : boolean;
  end;
  AnswerChan : record
    count : 0..CHAN_CAP;
    entry : array [0..CHAN_CAP-1] of AnswerMsg;
  end;

  -- spill status
  StatusMsg : record
    tag  : Tag;
    code : Code;
  end;
  StatusChan : record
    count : 0..CHAN_CAP;
    entry : array [0..CHAN_CAP-1] of StatusMsg;
  end;

  -- control commands after the clock crossing
  CommandKind : enum { CMD_FREE, CMD_CLEAR };
  CommandMsg : record
    kind : CommandKind;
    tag  : Tag;
  end;

  -- allocator tables
  SlotEntry : record
    use   : SlotUse;
    tag   : Tag;
  end;
  StatusEntry : record
    tag     : Tag;
    code    : Code;
    pushed  : boolean;
    closed  : boolean;
    done    : array [Lane] of boolean;
  end;
  AnswerEntry : record
    tag      : Tag;
    slot     : Slot;
    hit      : boolean;
    returned : array [Lane] of boolean;
  end;

  -- lane tables
  TableEntry : record
    valid  : boolean;
    start  : Head;
    length : Length;
  end;
  LaneState : record
    head    : Head;
    open    : boolean;
    slot    : Slot;
    start   : Head;
    length  : Length;
    nospace : boolean;
    word    : array [Word] of Tag;
    table   : array [Slot] of TableEntry;
  end;

  -- scratchpad bookkeeping
  SpillRecord : record
    tag       : Tag;
    last_sent : boolean;
    touched   : boolean;
  end;
  FetchRecord : record
    tag      : Tag;
    must_hit : boolean;
    release  : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- channels
  spill_chan   : SpillChan;
  fetch_chan   : FetchChan;
  status_chan  : StatusChan;
  answer_chan  : AnswerChan;
  command      : CommandMsg;
  command_full : boolean;
  write_chan   : array [Lane] of WriteChan;

  -- allocator
  slot_table    : array [Slot] of SlotEntry;
  stack         : array [0..SLOTS-1] of Slot;
  stack_depth   : Depth;
  spill_open    : boolean;
  spill_busy    : boolean;
  spill_tag     : Tag;
  statuses      : array [0..STATUS_MAX-1] of StatusEntry;
  status_count  : 0..STATUS_MAX;
  answers       : array [0..FETCH_MAX-1] of AnswerEntry;
  answer_count  : 0..FETCH_MAX;
  pops_pending  : array [Lane] of 0..STREAM_CAP;

  -- lanes
  lane : array [Lane] of LaneState;

  -- scratchpad and software
  sp_open       : boolean;
  sp_spills     : array [0..STATUS_MAX-1] of SpillRecord;
  sp_spill_count: 0..STATUS_MAX;
  sp_fetches    : array [0..FETCH_MAX-1] of FetchRecord;
  sp_fetch_count: 0..FETCH_MAX;
  sp_known      : array [Tag] of Known;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function slot_of(t: Tag): Slot;
begin
  return t % SLOTS;
end;

function stream_room(n: 0..STREAM_CAP): boolean;
begin
  for l: Lane do
    if write_chan[l].count + n > STREAM_CAP then
      return false;
    end;
  end;
  return true;
end;

procedure send_write(l: Lane; op: WriteOp; s: Slot);
begin
  assert write_chan[l].count < STREAM_CAP "write stream overflow";
  write_chan[l].entry[write_chan[l].count].op := op;
  write_chan[l].entry[write_chan[l].count].slot := s;
  undefine write_chan[l].entry[write_chan[l].count].tag;
  write_chan[l].count := write_chan[l].count + 1;
end;

procedure drop_write(l: Lane);
begin
  for i := 0 to STREAM_CAP-1 do
    if i + 1 < write_chan[l].count then
      write_chan[l].entry[i] := write_chan[l].entry[i+1];
    else
      undefine write_chan[l].entry[i];
    end;
  end;
  write_chan[l].count := write_chan[l].count - 1;
end;

procedure drop_status_entry();
begin
  for i := 0 to STATUS_MAX-1 do
    if i + 1 < status_count then
      statuses[i] := statuses[i+1];
    else
      undefine statuses[i];
    end;
  end;
  status_count := status_count - 1;
end;

procedure drop_answer_entry();
begin
  for i := 0 to FETCH_MAX-1 do
    if i + 1 < answer_count then
      answers[i] := answers[i+1];
    else
      undefine answers[i];
    end;
  end;
  answer_count := answer_count - 1;
end;

-- sum of a lane's lengths for the stack entries below a given depth
function stacked_words(l: Lane; below: Depth): Head;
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

function stack_position(s: Slot): Depth;
begin
  for i := 0 to SLOTS-1 do
    if i < stack_depth & stack[i] = s then
      return i;
    end;
  end;
  return SLOTS;
end;

-- a hit entry still owes beats for this slot
function being_fetched(s: Slot): boolean;
begin
  return exists i: 0..FETCH_MAX-1 do
    i < answer_count & answers[i].hit & answers[i].slot = s
  end;
end;

-- freed space on top of the stack that a new push would bury
function top_marked(): boolean;
begin
  return stack_depth > 0 & slot_table[stack[stack_depth-1]].use = SLOT_MARKED;
end;

function pop_due(): boolean;
begin
  return top_marked() & !being_fetched(stack[stack_depth-1]);
end;

function idle(): boolean;
begin
  return !spill_open & status_count = 0 & status_chan.count = 0
       & fetch_chan.count = 0 & answer_count = 0 & answer_chan.count = 0
       & forall l: Lane do pops_pending[l] = 0 end;
end;

-- a release, FREE or clear sent while a spill is outstanding can reach its
-- tile after completion
procedure touch_spills(t: Tag; all: boolean);
begin
  for i := 0 to STATUS_MAX-1 do
    if i < sp_spill_count then
      if all | sp_spills[i].tag = t then
        sp_spills[i].touched := true;
      end;
    end;
  end;
end;

-- rule guards, shared with the progress check
-- A first beat waits while the top is marked, even when a fetch still holds
-- it off the pop, so that freed space is never buried under the new tile.
function first_ready(): boolean;
begin
  return spill_chan.count > 0 & spill_chan.entry[0].kind = FIRST_BEAT
       & status_count < STATUS_MAX & !top_marked() & stream_room(1);
end;

function last_ready(): boolean;
begin
  return spill_chan.count > 0 & spill_chan.entry[0].kind = LAST_BEAT & stream_room(1);
end;

function status_ready(): boolean;
begin
  return status_count > 0 & statuses[0].closed & status_chan.count < CHAN_CAP
       & (statuses[0].pushed -> forall l: Lane do statuses[0].done[l] end);
end;

function fetch_ready(): boolean;
begin
  return fetch_chan.count > 0 & answer_count < FETCH_MAX;
end;

function answer_ready(): boolean;
begin
  return answer_count > 0 & answer_chan.count < CHAN_CAP
       & (answers[0].hit -> forall l: Lane do answers[0].returned[l] end);
end;

function pop_ready(): boolean;
begin
  return pop_due() & stream_room(1);
end;

function command_ready(): boolean;
begin
  return command_full & (command.kind = CMD_CLEAR -> stream_room(1));
end;

function read_waiting(l: Lane): boolean;
begin
  return exists i: 0..FETCH_MAX-1 do
    i < answer_count & answers[i].hit & !answers[i].returned[l]
  end;
end;

-- a pop at the head of the stream with a later tile's groups behind it
function pop_ahead(l: Lane): boolean;
begin
  return write_chan[l].count > 0 & write_chan[l].entry[0].op = OP_POP
       & exists i: 1..STREAM_CAP-1 do
           i < write_chan[l].count
           & (write_chan[l].entry[i].op = OP_GROUP_FIRST
              | write_chan[l].entry[i].op = OP_GROUP_LAST)
         end;
end;

-- A pop with groups behind it takes the lane's table ahead of a fetch read.
-- Any other pop, and the stream behind it, waits until the lane has no read
-- left.
function read_ready(l: Lane): boolean;
begin
  return read_waiting(l) & !pop_ahead(l);
end;

function write_ready(l: Lane): boolean;
begin
  return write_chan[l].count > 0
       & (write_chan[l].entry[0].op = OP_POP -> (!read_waiting(l) | pop_ahead(l)));
end;

-- some allocator or lane step can be taken
function progress(): boolean;
begin
  return first_ready() | last_ready() | status_ready() | fetch_ready()
       | answer_ready() | pop_ready() | command_ready()
       | status_chan.count > 0 | answer_chan.count > 0
       | exists l: Lane do write_ready(l) | read_ready(l) end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine spill_chan;
  spill_chan.count := 0;
  undefine fetch_chan;
  fetch_chan.count := 0;
  undefine status_chan;
  status_chan.count := 0;
  undefine answer_chan;
  answer_chan.count := 0;
  undefine command;
  command_full := false;
  for l: Lane do
    undefine write_chan[l];
    write_chan[l].count := 0;
    pops_pending[l] := 0;
    undefine lane[l];
    lane[l].head := 0;
    lane[l].open := false;
    for s: Slot do
      lane[l].table[s].valid := false;
    end;
  end;

  for s: Slot do
    undefine slot_table[s];
    slot_table[s].use := SLOT_EMPTY;
  end;
  undefine stack;
  stack_depth := 0;
  spill_open := false;
  spill_busy := false;
  undefine spill_tag;
  undefine statuses;
  status_count := 0;
  undefine answers;
  answer_count := 0;

  sp_open := false;
  undefine sp_spills;
  sp_spill_count := 0;
  undefine sp_fetches;
  sp_fetch_count := 0;
  for t: Tag do
    sp_known[t] := KNOWN_NOTHING;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scratchpad and software
-- ----------------------------------------------------------------------------

ruleset t: Tag do
  rule "scratchpad sends first beat"
    !sp_open & sp_spill_count < STATUS_MAX & spill_chan.count < CHAN_CAP
  ==>
  begin
    spill_chan.entry[spill_chan.count].kind := FIRST_BEAT;
    spill_chan.entry[spill_chan.count].tag := t;
    spill_chan.count := spill_chan.count + 1;
    sp_spills[sp_spill_count].tag := t;
    sp_spills[sp_spill_count].last_sent := false;
    sp_spills[sp_spill_count].touched := command_full
      | exists i: 0..FETCH_MAX-1 do
          i < sp_fetch_count & sp_fetches[i].tag = t & sp_fetches[i].release
        end;
    sp_spill_count := sp_spill_count + 1;
    sp_open := true;
  end;
end;

rule "scratchpad sends last beat"
  sp_open & spill_chan.count < CHAN_CAP
==>
begin
  alias r: sp_spills[sp_spill_count-1] do
    spill_chan.entry[spill_chan.count].kind := LAST_BEAT;
    spill_chan.entry[spill_chan.count].tag := r.tag;
    r.last_sent := true;
  end;
  spill_chan.count := spill_chan.count + 1;
  sp_open := false;
end;

ruleset t: Tag; release: boolean do
  rule "scratchpad sends fetch"
    sp_fetch_count < FETCH_MAX & fetch_chan.count < CHAN_CAP
  ==>
  begin
    fetch_chan.entry[fetch_chan.count].tag := t;
    fetch_chan.entry[fetch_chan.count].release := release;
    fetch_chan.count := fetch_chan.count + 1;

    -- a tile reported ok and not freed since must hit, unless an earlier
    -- request in flight releases it
    sp_fetches[sp_fetch_count].tag := t;
    sp_fetches[sp_fetch_count].release := release;
    sp_fetches[sp_fetch_count].must_hit := sp_known[t] = KNOWN_LIVE;
    sp_fetch_count := sp_fetch_count + 1;
    if release then
      sp_known[t] := KNOWN_NOTHING;
      touch_spills(t, false);
    end;
  end;
end;

ruleset t: Tag do
  rule "software writes FREE"
    !command_full
  ==>
  begin
    command.kind := CMD_FREE;
    command.tag := t;
    command_full := true;
    sp_known[t] := KNOWN_NOTHING;
    touch_spills(t, false);
    for i := 0 to FETCH_MAX-1 do
      if i < sp_fetch_count & sp_fetches[i].tag = t then
        sp_fetches[i].must_hit := false;
      end;
    end;
  end;
end;

rule "software writes clear"
  !command_full
==>
begin
  command.kind := CMD_CLEAR;
  undefine command.tag;
  command_full := true;
  for t: Tag do
    sp_known[t] := KNOWN_NOTHING;
  end;
  touch_spills(0, true);
  for i := 0 to FETCH_MAX-1 do
    if i < sp_fetch_count then
      sp_fetches[i].must_hit := false;
    end;
  end;
end;

rule "scratchpad takes status"
  status_chan.count > 0
==>
begin
  alias m: status_chan.entry[0] do
    assert sp_spill_count > 0 "status with no spill outstanding";
    assert m.tag = sp_spills[0].tag "status out of order";
    assert sp_spills[0].last_sent "status before the last beat";
    -- a command still on its way can free the tile after this status
    if m.code = CODE_OK & !sp_spills[0].touched & !command_full then
      sp_known[m.tag] := KNOWN_LIVE;
    end;
    cover "no space reported" m.code = CODE_NOSPACE;
    cover "slot busy reported" m.code = CODE_BUSY;
  end;

  for i := 0 to STATUS_MAX-1 do
    if i + 1 < sp_spill_count then
      sp_spills[i] := sp_spills[i+1];
    else
      undefine sp_spills[i];
    end;
  end;
  sp_spill_count := sp_spill_count - 1;
  for i := 0 to CHAN_CAP-1 do
    if i + 1 < status_chan.count then
      status_chan.entry[i] := status_chan.entry[i+1];
    else
      undefine status_chan.entry[i];
    end;
  end;
  status_chan.count := status_chan.count - 1;
end;

rule "scratchpad takes answer"
  answer_chan.count > 0
==>
begin
  alias m: answer_chan.entry[0] do
    assert sp_fetch_count > 0 "answer with no fetch outstanding";
    assert m.tag = sp_fetches[0].tag "answer out of order";
    assert (sp_fetches[0].must_hit -> m.hit) "resident tile missed";
    cover "release hit" m.hit & sp_fetches[0].release;
    cover "miss answered" !m.hit;
  end;

  for i := 0 to FETCH_MAX-1 do
    if i + 1 < sp_fetch_count then
      sp_fetches[i] := sp_fetches[i+1];
    else
      undefine sp_fetches[i];
    end;
  end;
  sp_fetch_count := sp_fetch_count - 1;
  for i := 0 to CHAN_CAP-1 do
    if i + 1 < answer_chan.count then
      answer_chan.entry[i] := answer_chan.entry[i+1];
    else
      undefine answer_chan.entry[i];
    end;
  end;
  answer_chan.count := answer_chan.count - 1;
end;

-- ----------------------------------------------------------------------------
-- Allocator: spill port
-- ----------------------------------------------------------------------------

rule "allocator takes first beat"
  first_ready()
==>
var
  s: Slot;
begin
  alias m: spill_chan.entry[0] do
    assert !spill_open "first beat inside an open tile";
    s := slot_of(m.tag);
    spill_open := true;
    spill_tag := m.tag;
    statuses[status_count].tag := m.tag;
    statuses[status_count].closed := false;
    for l: Lane do
      statuses[status_count].done[l] := false;
    end;

    if slot_table[s].use != SLOT_EMPTY then
      spill_busy := true;
      statuses[status_count].code := CODE_BUSY;
      statuses[status_count].pushed := false;
    else
      spill_busy := false;
      statuses[status_count].code := CODE_OK;
      statuses[status_count].pushed := true;
      slot_table[s].use := SLOT_SPILLING;
      slot_table[s].tag := m.tag;
      assert stack_depth < SLOTS "stack overflow";
      stack[stack_depth] := s;
      stack_depth := stack_depth + 1;
      for l: Lane do
        send_write(l, OP_GROUP_FIRST, s);
        write_chan[l].entry[write_chan[l].count-1].tag := m.tag;
      end;
    end;
    status_count := status_count + 1;
  end;

  for i := 0 to CHAN_CAP-1 do
    if i + 1 < spill_chan.count then
      spill_chan.entry[i] := spill_chan.entry[i+1];
    else
      undefine spill_chan.entry[i];
    end;
  end;
  spill_chan.count := spill_chan.count - 1;
end;

rule "allocator takes last beat"
  last_ready()
==>
begin
  assert spill_open "last beat with no open tile";
  assert spill_chan.entry[0].tag = spill_tag "tag changed inside a tile";
  if !spill_busy then
    for l: Lane do
      send_write(l, OP_GROUP_LAST, slot_of(spill_tag));
    end;
  end;
  statuses[status_count-1].closed := true;
  spill_open := false;
  spill_busy := false;
  undefine spill_tag;

  for i := 0 to CHAN_CAP-1 do
    if i + 1 < spill_chan.count then
      spill_chan.entry[i] := spill_chan.entry[i+1];
    else
      undefine spill_chan.entry[i];
    end;
  end;
  spill_chan.count := spill_chan.count - 1;
end;

-- ----------------------------------------------------------------------------
-- Allocator: completion and status
-- ----------------------------------------------------------------------------

rule "allocator sends status"
  status_ready()
==>
begin
  status_chan.entry[status_chan.count].tag := statuses[0].tag;
  status_chan.entry[status_chan.count].code := statuses[0].code;
  status_chan.count := status_chan.count + 1;
  drop_status_entry();
end;

-- ----------------------------------------------------------------------------
-- Allocator: fetch and return
-- ----------------------------------------------------------------------------

rule "allocator takes fetch"
  fetch_ready()
==>
var
  s: Slot;
begin
  alias m: fetch_chan.entry[0] do
    s := slot_of(m.tag);
    alias a: answers[answer_count] do
      a.tag := m.tag;
      a.slot := s;
      for l: Lane do
        a.returned[l] := false;
      end;
      if slot_table[s].use = SLOT_RESIDENT & slot_table[s].tag = m.tag then
        a.hit := true;
        if m.release then
          slot_table[s].use := SLOT_MARKED;
        end;
      else
        a.hit := false;
        cover "fetch of a freed tile misses" slot_table[s].use = SLOT_MARKED & slot_table[s].tag = m.tag;
        cover "fetch of a spilling tile misses" slot_table[s].use = SLOT_SPILLING & slot_table[s].tag = m.tag;
        cover "fetch behind a releasing fetch" slot_table[s].use = SLOT_MARKED & being_fetched(s);
      end;
    end;
    answer_count := answer_count + 1;
  end;

  for i := 0 to CHAN_CAP-1 do
    if i + 1 < fetch_chan.count then
      fetch_chan.entry[i] := fetch_chan.entry[i+1];
    else
      undefine fetch_chan.entry[i];
    end;
  end;
  fetch_chan.count := fetch_chan.count - 1;
end;

rule "allocator sends answer"
  answer_ready()
==>
begin
  alias m: answer_chan.entry[answer_chan.count] do
    m.tag := answers[0].tag;
    m.hit := answers[0].hit;
  end;
  answer_chan.count := answer_chan.count + 1;
  drop_answer_entry();
end;

-- ----------------------------------------------------------------------------
-- Allocator: pop, free and clear
-- ----------------------------------------------------------------------------

rule "allocator issues pop"
  pop_ready()
==>
var
  s: Slot;
begin
  s := stack[stack_depth-1];
  for l: Lane do
    send_write(l, OP_POP, s);
    pops_pending[l] := pops_pending[l] + 1;
  end;
  undefine slot_table[s];
  slot_table[s].use := SLOT_EMPTY;
  undefine stack[stack_depth-1];
  stack_depth := stack_depth - 1;
  cover "pop below a waiting first beat"
    spill_chan.count > 0 & spill_chan.entry[0].kind = FIRST_BEAT;
end;

rule "allocator takes command"
  command_ready()
==>
var
  s: Slot;
begin
  if command.kind = CMD_FREE then
    s := slot_of(command.tag);
    if slot_table[s].use = SLOT_RESIDENT & slot_table[s].tag = command.tag then
      slot_table[s].use := SLOT_MARKED;
      cover "FREE of a tile being fetched" being_fetched(s);
    end;
  elsif idle() then
    for t: Slot do
      undefine slot_table[t];
      slot_table[t].use := SLOT_EMPTY;
    end;
    cover "clear with tiles on the stack" stack_depth > 0;
    undefine stack;
    stack_depth := 0;
    for l: Lane do
      send_write(l, OP_CLEAR, 0);
    end;
  else
    cover "clear refused while busy" true;
  end;
  undefine command;
  command_full := false;
end;

-- ----------------------------------------------------------------------------
-- Lanes
-- ----------------------------------------------------------------------------

-- lane replies reach the allocator without delay, in lane order
procedure lane_reply(l: Lane; kind: LaneKind; nospace: boolean);
var
  found: boolean;
  s: Slot;
begin
  if kind = LANE_POPPED then
    assert pops_pending[l] > 0 "pop applied that was never issued";
    pops_pending[l] := pops_pending[l] - 1;
  else
    found := false;
    for i := 0 to STATUS_MAX-1 do
      if !found & i < status_count then
        if statuses[i].pushed & !statuses[i].done[l] then
          found := true;
          assert statuses[i].closed "lane done before the last beat";
          statuses[i].done[l] := true;
          if nospace then
            statuses[i].code := CODE_NOSPACE;
          end;

          -- the tile completes with its last lane
          if forall k: Lane do statuses[i].done[k] end then
            s := slot_of(statuses[i].tag);
            assert slot_table[s].use = SLOT_SPILLING "completion of a slot not spilling";
            if statuses[i].code = CODE_OK then
              slot_table[s].use := SLOT_RESIDENT;
            else
              slot_table[s].use := SLOT_MARKED;
            end;
          end;
        end;
      end;
    end;
    assert found "lane done with no tile outstanding";
  end;
end;

-- a group stores one word, and the last group one or no further word, so a
-- tile holds one or two words in each lane
ruleset l: Lane; extra: 0..1 do
  rule "lane takes write stream entry"
    write_ready(l)
    & (write_chan[l].entry[0].op = OP_GROUP_LAST | extra = 0)
  ==>
  var
    position: Depth;
  begin
    alias m: write_chan[l].entry[0]; ln: lane[l] do
      switch m.op
      case OP_GROUP_FIRST:
        assert !ln.open "first group inside an open tile";
        assert !ln.table[m.slot].valid "first group for an occupied slot";
        position := stack_position(m.slot);
        assert position < SLOTS "first group of a tile not on the stack";
        assert ln.head = stacked_words(l, position) "head differs from the stacked lengths";
        ln.open := true;
        ln.slot := m.slot;
        ln.start := ln.head;
        ln.nospace := false;
        ln.length := 0;
        if ln.head < WORDS then
          ln.word[ln.head] := m.tag;
          ln.head := ln.head + 1;
          ln.length := 1;
        else
          ln.nospace := true;
        end;
        ln.table[m.slot].length := 0;

      case OP_GROUP_LAST:
        assert ln.open "last group with no open tile";
        assert ln.slot = m.slot "last group for another slot";
        if extra = 1 then
          if ln.head < WORDS then
            ln.word[ln.head] := ln.word[ln.start];
            ln.head := ln.head + 1;
            ln.length := ln.length + 1;
          else
            ln.nospace := true;
          end;
        end;
        ln.table[m.slot].valid := true;
        ln.table[m.slot].start := ln.start;
        ln.table[m.slot].length := ln.length;
        lane_reply(l, LANE_DONE, ln.nospace);
        ln.open := false;
        undefine ln.slot;
        undefine ln.start;
        undefine ln.length;
        undefine ln.nospace;

      case OP_POP:
        cover "read waits for a pop with groups behind it" read_waiting(l);
        assert ln.table[m.slot].valid "pop of a slot with no entry";
        assert !(ln.open & ln.slot = m.slot) "pop of a tile still open";
        assert ln.head = ln.table[m.slot].start + ln.table[m.slot].length "pop of a tile not on top";
        for w: Word do
          if w >= ln.table[m.slot].start & w < ln.head then
            undefine ln.word[w];
          end;
        end;
        ln.head := ln.table[m.slot].start;
        undefine ln.table[m.slot];
        ln.table[m.slot].valid := false;
        lane_reply(l, LANE_POPPED, false);

      case OP_CLEAR:
        assert !ln.open "clear inside an open tile";
        ln.head := 0;
        undefine ln.word;
        for s: Slot do
          undefine ln.table[s];
          ln.table[s].valid := false;
        end;
      end;
    end;
    drop_write(l);
  end;
end;

-- a lane serves its reads oldest first, and the words it returns are checked
-- against the data of the tile that the hit check found
ruleset l: Lane do
  rule "lane takes read"
    read_ready(l)
  ==>
  var
    found: boolean;
    s: Slot;
  begin
    found := false;
    for i := 0 to FETCH_MAX-1 do
      if !found & i < answer_count then
        if answers[i].hit & !answers[i].returned[l] then
          found := true;
          s := answers[i].slot;
          alias ln: lane[l] do
            assert ln.table[s].valid "read of a slot with no entry";
            assert ln.table[s].length > 0 "hit with no words";
            for k := 0 to 1 do
              if k < ln.table[s].length then
                assert ln.word[ln.table[s].start + k] = answers[i].tag
                  "hit returned another tile's words";
              end;
            end;
          end;
          answers[i].returned[l] := true;
        end;
      end;
    end;
    cover "read ahead of a pop with no group behind it"
      write_chan[l].count > 0 & write_chan[l].entry[0].op = OP_POP;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- one tile a slot, and the stack holds exactly the occupied slots
invariant "stack matches slot table"
  forall s: Slot do
    (slot_table[s].use = SLOT_EMPTY) = (stack_position(s) = SLOTS)
  end;

invariant "stack holds distinct slots"
  forall i: 0..SLOTS-1 do forall j: 0..SLOTS-1 do
    (i < j & j < stack_depth) -> stack[i] != stack[j]
  end end;

-- a lane with an empty write stream has its head at the stacked total
invariant "quiet lane head equals stacked lengths"
  forall l: Lane do
    (write_chan[l].count = 0 & !lane[l].open)
      -> lane[l].head = stacked_words(l, stack_depth)
  end;

-- Outstanding work with no step left is a deadlock. Every step consumes a
-- message from a bounded queue, so this also rules out a cycle of steps
-- that never answers.
invariant "outstanding spills and fetches can progress"
  (sp_fetch_count > 0 | spill_chan.count > 0 | command_full
   | (status_count > 0 & statuses[0].closed))
    -> progress();
