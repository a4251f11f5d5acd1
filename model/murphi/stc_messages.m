-- ============================================================================
-- stc_messages.m      Bank, table, AXI and L2 messages
-- ============================================================================

const
  BANKS         : 1;
  WAYS          : 2;
  MISSES        : 2;
  EVICT_BUFFERS : 2;
  FILL_CREDITS  : 2;
  REQUEST_DEPTH : 1;
  OPERATIONS    : 2;
  WRITE_DEPTH   : 2;
  READ_DEPTH    : 2;

  -- Rule switches, each true as specified
  HOLD_SAME_WORD    : true;
  WALK_HOLDS        : true;
  TABLE_FLAG_RULE   : true;
  FREE_UNIFORM      : true;
  DONE_AFTER_QUEUE  : true;
  READ_AFTER_WRITE  : true;

type
  bank_t  : scalarset(BANKS);
  index_t : scalarset(3);
  way_t   : 0..WAYS-1;

  -- Tile index i of every bank is in the bank's one set and in table word i.
  -- A line holds the table's uniform value or one other content.
  value_t  : enum { UNIFORM, LINE };
  evict_t  : enum { EVICT_NONE, EVICT_UNIFORM, EVICT_CLEAR, EVICT_LINE };
  answer_t : enum { NO_ANSWER, ANSWER_UNIFORM, ANSWER_LINE };
  kind_t   : enum { OP_LOOKUP, OP_EVICT_UNIFORM, OP_EVICT_CLEAR };
  mode_t   : enum { OPEN, DRAIN_FLUSH, FLUSH_BANKS, FLUSH_WALK, FLUSH_AXI };

  way_state_t : record
    valid   : boolean;
    tile    : index_t;
    dirty   : boolean;
    data    : value_t;
    filling : boolean;
    users   : boolean;
    flag    : boolean;
  end;

  buffer_t : record
    tile : index_t;
    data : value_t;
  end;

  request_t : record
    evict  : evict_t;
    victim : index_t;
    lookup : boolean;
    tile   : index_t;
  end;

  miss_t : record
    way    : way_t;
    answer : answer_t;
    filled : boolean;
    data   : value_t;
  end;

  bank_state_t : record
    way           : array [way_t] of way_state_t;
    pointer       : way_t;
    buffer        : array [0..EVICT_BUFFERS-1] of buffer_t;
    buffer_count  : 0..EVICT_BUFFERS;
    request       : array [0..REQUEST_DEPTH-1] of request_t;
    request_count : 0..REQUEST_DEPTH;
    miss          : array [0..MISSES-1] of miss_t;
    miss_count    : 0..MISSES;
    credit_return : 0..FILL_CREDITS;
    walk          : 0..WAYS;
    done          : boolean;
  end;

  operation_t : record
    kind : kind_t;
    bank : bank_t;
    tile : index_t;
    read : boolean;
    word : array [bank_t] of boolean;
  end;

  write_t : record
    walk  : boolean;
    bank  : bank_t;
    tile  : index_t;
    data  : value_t;
    taken : boolean;
  end;

  read_t : record
    bank : bank_t;
    tile : index_t;
  end;

var
  bank            : array [bank_t] of bank_state_t;

  -- stc_utt
  evict_done      : array [bank_t] of boolean;
  operation       : array [0..OPERATIONS-1] of operation_t;
  operation_count : 0..OPERATIONS;
  flag            : array [bank_t] of array [index_t] of boolean;
  walked          : array [bank_t] of array [index_t] of boolean;

  -- stc_axi
  writes          : array [0..WRITE_DEPTH-1] of write_t;
  write_count     : 0..WRITE_DEPTH;
  reads           : array [0..READ_DEPTH-1] of read_t;
  read_count      : 0..READ_DEPTH;
  credits         : array [bank_t] of 0..FILL_CREDITS;

  -- L2, command control and newest values
  l2              : array [bank_t] of array [index_t] of value_t;
  mode            : mode_t;
  newest          : array [bank_t] of array [index_t] of value_t;

-- The L2 copy of a tile is left undefined from a write in the bank until the
-- write-back, and while the table holds the tile as uniform. A read of it then
-- stops the check.

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure pop_request(b : bank_t);
begin
  for k : 0..REQUEST_DEPTH-1 do
    if k < REQUEST_DEPTH - 1 then
      bank[b].request[k] := bank[b].request[k + 1];
    end;
  end;
  undefine bank[b].request[REQUEST_DEPTH - 1];
  bank[b].request_count := bank[b].request_count - 1;
end;

procedure pop_buffer(b : bank_t);
begin
  for k : 0..EVICT_BUFFERS-1 do
    if k < EVICT_BUFFERS - 1 then
      bank[b].buffer[k] := bank[b].buffer[k + 1];
    end;
  end;
  undefine bank[b].buffer[EVICT_BUFFERS - 1];
  bank[b].buffer_count := bank[b].buffer_count - 1;
end;

procedure pop_miss(b : bank_t);
begin
  for k : 0..MISSES-1 do
    if k < MISSES - 1 then
      bank[b].miss[k] := bank[b].miss[k + 1];
    end;
  end;
  undefine bank[b].miss[MISSES - 1];
  bank[b].miss_count := bank[b].miss_count - 1;
end;

procedure remove_operation(slot : 0..OPERATIONS-1);
begin
  for k := 0 to OPERATIONS - 2 do
    if k >= slot then
      operation[k] := operation[k + 1];
    end;
  end;
  undefine operation[OPERATIONS - 1];
  operation_count := operation_count - 1;
end;

procedure pop_write();
begin
  for k : 0..WRITE_DEPTH-1 do
    if k < WRITE_DEPTH - 1 then
      writes[k] := writes[k + 1];
    end;
  end;
  undefine writes[WRITE_DEPTH - 1];
  write_count := write_count - 1;
end;

procedure pop_read();
begin
  for k : 0..READ_DEPTH-1 do
    if k < READ_DEPTH - 1 then
      reads[k] := reads[k + 1];
    end;
  end;
  undefine reads[READ_DEPTH - 1];
  read_count := read_count - 1;
end;

procedure queue_write(walk : boolean; b : bank_t; t : index_t);
begin
  assert write_count < WRITE_DEPTH "write queue overflow";
  writes[write_count].walk := walk;
  writes[write_count].bank := b;
  writes[write_count].tile := t;
  if walk then
    writes[write_count].data := UNIFORM;
  else
    undefine writes[write_count].data;
  end;
  writes[write_count].taken := walk;
  write_count := write_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function in_use(b : bank_t; w : way_t) : boolean;
begin
  return bank[b].way[w].valid & (bank[b].way[w].users | bank[b].way[w].filling);
end;

function hit(b : bank_t; t : index_t) : boolean;
begin
  for w : way_t do
    if bank[b].way[w].valid & bank[b].way[w].tile = t then
      return true;
    end;
  end;
  return false;
end;

function line_busy(b : bank_t; t : index_t) : boolean;
begin
  for w : way_t do
    if bank[b].way[w].valid & bank[b].way[w].tile = t then
      return bank[b].way[w].users | bank[b].way[w].filling;
    end;
  end;
  return false;
end;

function victim_exists(b : bank_t) : boolean;
begin
  for w : way_t do
    if !in_use(b, w) then
      return true;
    end;
  end;
  return false;
end;

-- First way not in use in pointer order
function victim(b : bank_t) : way_t;
var
  w : way_t;
begin
  w := bank[b].pointer;
  for k := 0 to WAYS - 1 do
    if !in_use(b, w) then
      return w;
    end;
    w := (w + 1) % WAYS;
  end;
  error "victim without a free way";
end;

-- Fill buffers hold the beats of answered misses until the fill write
function buffers_in_use(b : bank_t) : 0..MISSES;
var
  count : 0..MISSES;
begin
  count := 0;
  for k := 0 to MISSES - 1 do
    if k < bank[b].miss_count & bank[b].miss[k].filled then
      count := count + 1;
    end;
  end;
  return count;
end;

function lookups_in_flight() : 0..OPERATIONS;
var
  count : 0..OPERATIONS;
begin
  count := 0;
  for k := 0 to OPERATIONS - 1 do
    if k < operation_count & operation[k].kind = OP_LOOKUP then
      count := count + 1;
    end;
  end;
  return count;
end;

-- An operation waits while an older one on its word is in flight
function word_held(t : index_t; walk : boolean) : boolean;
begin
  if (!walk & !HOLD_SAME_WORD) | (walk & !WALK_HOLDS) then
    return false;
  end;
  for k := 0 to OPERATIONS - 1 do
    if k < operation_count & operation[k].tile = t then
      return true;
    end;
  end;
  return false;
end;

function write_held(b : bank_t; t : index_t) : boolean;
begin
  for k := 0 to WRITE_DEPTH - 1 do
    if k < write_count & writes[k].bank = b & writes[k].tile = t then
      return true;
    end;
  end;
  return false;
end;

-- A dirty way waits for an eviction buffer and a request entry
function walk_waits(b : bank_t) : boolean;
var
  w : way_t;
begin
  w := bank[b].walk;
  return bank[b].way[w].valid & bank[b].way[w].dirty
         & (bank[b].buffer_count = EVICT_BUFFERS | bank[b].request_count = REQUEST_DEPTH);
end;

function axi_idle() : boolean;
begin
  return write_count = 0 & read_count = 0;
end;

function table_idle() : boolean;
begin
  return operation_count = 0;
end;

function quiet() : boolean;
begin
  for b : bank_t do
    if bank[b].miss_count != 0 | bank[b].request_count != 0 | bank[b].buffer_count != 0 then
      return false;
    end;
    for w : way_t do
      if bank[b].way[w].valid & bank[b].way[w].users then
        return false;
      end;
    end;
  end;
  return table_idle() & axi_idle();
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------
-- Holders of a copy newer than the table and the L2 are a dirty line, an
-- eviction buffer, a uniform eviction on its way to the table, and a write
-- whose beats have all left the bank and that waits for its response. At most
-- one may hold a tile, and it holds the newest value. With none, the table's
-- uniform entry or else the L2 holds it. A flag change taken by the table but
-- not yet written counts as made.

function owner_holds_newest(tb : bank_t; ti : index_t) : boolean;
var
  count   : 0..8;
  value   : value_t;
  uniform : boolean;
begin
  count := 0;
  undefine value;
  uniform := flag[tb][ti];
  for w : way_t do
    if bank[tb].way[w].valid & !bank[tb].way[w].filling & bank[tb].way[w].dirty
       & bank[tb].way[w].tile = ti then
      count := count + 1;
      value := bank[tb].way[w].data;
    end;
  end;
  for k := 0 to EVICT_BUFFERS - 1 do
    if k < bank[tb].buffer_count & bank[tb].buffer[k].tile = ti then
      count := count + 1;
      value := bank[tb].buffer[k].data;
    end;
  end;
  for k := 0 to REQUEST_DEPTH - 1 do
    if k < bank[tb].request_count & bank[tb].request[k].evict = EVICT_UNIFORM
       & bank[tb].request[k].victim = ti & !(k = 0 & evict_done[tb]) then
      count := count + 1;
      value := UNIFORM;
    end;
  end;
  for k := 0 to OPERATIONS - 1 do
    if k < operation_count & operation[k].bank = tb & operation[k].tile = ti then
      if operation[k].kind = OP_EVICT_UNIFORM then
        count := count + 1;
        value := UNIFORM;
      elsif operation[k].kind = OP_EVICT_CLEAR then
        uniform := false;
      end;
    end;
  end;
  for k := 0 to WRITE_DEPTH - 1 do
    if k < write_count & writes[k].bank = tb & writes[k].tile = ti
       & writes[k].taken then
      count := count + 1;
      value := writes[k].data;
    end;
  end;
  if count > 1 then
    return false;
  end;
  if count = 1 then
    return value = newest[tb][ti];
  end;
  if uniform then
    return newest[tb][ti] = UNIFORM;
  end;
  return l2[tb][ti] = newest[tb][ti];
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

-- Victim read, pixel compare and request, in allocation order
procedure send_request(b : bank_t; w : way_t; lookup : boolean; t : index_t);
var
  request : request_t;
begin
  request.lookup := lookup;
  request.tile := t;
  request.evict := EVICT_NONE;
  undefine request.victim;
  if bank[b].way[w].valid & bank[b].way[w].dirty then
    request.victim := bank[b].way[w].tile;
    if !FREE_UNIFORM | bank[b].way[w].data != UNIFORM then
      assert bank[b].buffer_count < EVICT_BUFFERS "eviction buffer overflow";
      bank[b].buffer[bank[b].buffer_count].tile := bank[b].way[w].tile;
      bank[b].buffer[bank[b].buffer_count].data := bank[b].way[w].data;
      bank[b].buffer_count := bank[b].buffer_count + 1;
    end;
    if bank[b].way[w].data = UNIFORM then
      request.evict := EVICT_UNIFORM;
    elsif bank[b].way[w].flag | !TABLE_FLAG_RULE then
      request.evict := EVICT_CLEAR;
    else
      request.evict := EVICT_LINE;
    end;
  end;
  if !lookup then
    undefine request.tile;
  end;
  assert bank[b].request_count < REQUEST_DEPTH "request queue overflow";
  bank[b].request[bank[b].request_count] := request;
  bank[b].request_count := bank[b].request_count + 1;
end;

ruleset b : bank_t; t : index_t do
  -- A block on a ready line that nothing waits on is applied at once. One on
  -- a busy line joins the blocks already counted as its users.
  ruleset data : value_t do
    rule "block hits a ready line and writes"
      mode = OPEN & hit(b, t) & !line_busy(b, t)
    ==>
    begin
      for w : way_t do
        if bank[b].way[w].valid & bank[b].way[w].tile = t then
          bank[b].way[w].dirty := true;
          bank[b].way[w].data := data;
          newest[b][t] := data;
          undefine l2[b][t];
        end;
      end;
    end;
  end;

  rule "block misses and allocates"
    mode = OPEN & !hit(b, t) & victim_exists(b)
    & bank[b].miss_count < MISSES & bank[b].request_count < REQUEST_DEPTH
    & !(bank[b].way[victim(b)].valid & bank[b].way[victim(b)].dirty
        & bank[b].buffer_count = EVICT_BUFFERS)
  ==>
  var
    w : way_t;
  begin
    w := victim(b);
    send_request(b, w, true, t);
    bank[b].way[w].valid := true;
    bank[b].way[w].tile := t;
    bank[b].way[w].dirty := false;
    undefine bank[b].way[w].data;
    bank[b].way[w].filling := true;
    bank[b].way[w].users := true;
    undefine bank[b].way[w].flag;
    bank[b].pointer := (w + 1) % WAYS;
    bank[b].miss[bank[b].miss_count].way := w;
    bank[b].miss[bank[b].miss_count].answer := NO_ANSWER;
    bank[b].miss[bank[b].miss_count].filled := false;
    undefine bank[b].miss[bank[b].miss_count].data;
    bank[b].miss_count := bank[b].miss_count + 1;
  end;
end;

-- The blocks on a line leave E, the last of them writing or not
ruleset b : bank_t; w : way_t do
  rule "blocks leave E"
    bank[b].way[w].valid & bank[b].way[w].users & !bank[b].way[w].filling
  ==>
  begin
    bank[b].way[w].users := false;
  end;

  ruleset data : value_t do
    rule "blocks write and leave E"
      bank[b].way[w].valid & bank[b].way[w].users & !bank[b].way[w].filling
    ==>
    begin
      bank[b].way[w].users := false;
      bank[b].way[w].dirty := true;
      bank[b].way[w].data := data;
      newest[b][bank[b].way[w].tile] := data;
      undefine l2[b][bank[b].way[w].tile];
    end;
  end;
end;

ruleset b : bank_t do
  rule "fill write"
    bank[b].miss_count > 0
    & (bank[b].miss[0].answer = ANSWER_UNIFORM | bank[b].miss[0].filled)
  ==>
  var
    w    : way_t;
    data : value_t;
  begin
    w := bank[b].miss[0].way;
    if bank[b].miss[0].answer = ANSWER_UNIFORM then
      data := UNIFORM;
      bank[b].way[w].flag := true;
    else
      data := bank[b].miss[0].data;
      bank[b].way[w].flag := false;
      bank[b].credit_return := bank[b].credit_return + 1;
    end;
    assert data = newest[b][bank[b].way[w].tile] "a fill holds a value other than the newest";
    bank[b].way[w].data := data;
    bank[b].way[w].filling := false;
    pop_miss(b);
  end;

  rule "fill credit returns"
    bank[b].credit_return > 0
  ==>
  begin
    bank[b].credit_return := bank[b].credit_return - 1;
    credits[b] := credits[b] + 1;
  end;

  -- Flush walk over the ways of the set
  rule "bank flush walk step"
    mode = FLUSH_BANKS & bank[b].walk < WAYS & !walk_waits(b)
  ==>
  var
    w : way_t;
  begin
    w := bank[b].walk;
    if bank[b].way[w].valid & bank[b].way[w].dirty then
      send_request(b, w, false, bank[b].way[w].tile);
    end;
    bank[b].way[w].valid := false;
    undefine bank[b].way[w].tile;
    undefine bank[b].way[w].dirty;
    undefine bank[b].way[w].data;
    undefine bank[b].way[w].filling;
    undefine bank[b].way[w].users;
    undefine bank[b].way[w].flag;
    bank[b].walk := bank[b].walk + 1;
  end;

  rule "bank flush done"
    mode = FLUSH_BANKS & bank[b].walk = WAYS & !bank[b].done & bank[b].buffer_count = 0
    & (!DONE_AFTER_QUEUE | bank[b].request_count = 0)
  ==>
  begin
    bank[b].done := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- stc_utt
-- ----------------------------------------------------------------------------

ruleset b : bank_t do
  rule "table takes an eviction operation"
    bank[b].request_count > 0 & !evict_done[b]
    & (bank[b].request[0].evict = EVICT_UNIFORM | bank[b].request[0].evict = EVICT_CLEAR)
    & operation_count < OPERATIONS & !word_held(bank[b].request[0].victim, false)
    & !(bank[b].request[0].evict = EVICT_CLEAR & write_count = WRITE_DEPTH)
  ==>
  var
    request : request_t;
  begin
    request := bank[b].request[0];
    if request.evict = EVICT_UNIFORM then
      operation[operation_count].kind := OP_EVICT_UNIFORM;
    else
      operation[operation_count].kind := OP_EVICT_CLEAR;
      queue_write(false, b, request.victim);
    end;
    operation[operation_count].bank := b;
    operation[operation_count].tile := request.victim;
    operation[operation_count].read := false;
    undefine operation[operation_count].word;
    operation_count := operation_count + 1;
    if request.lookup then
      evict_done[b] := true;
    else
      pop_request(b);
      evict_done[b] := false;
    end;
  end;

  -- A lookup, with an eviction that does not change the table
  rule "table takes a lookup operation"
    bank[b].request_count > 0 & bank[b].request[0].lookup
    & (evict_done[b] | bank[b].request[0].evict = EVICT_NONE | bank[b].request[0].evict = EVICT_LINE)
    & operation_count < OPERATIONS & !word_held(bank[b].request[0].tile, false)
    & read_count + lookups_in_flight() < READ_DEPTH
    & !(!evict_done[b] & bank[b].request[0].evict = EVICT_LINE & write_count = WRITE_DEPTH)
  ==>
  var
    request : request_t;
  begin
    request := bank[b].request[0];
    if !evict_done[b] & request.evict = EVICT_LINE then
      queue_write(false, b, request.victim);
    end;
    operation[operation_count].kind := OP_LOOKUP;
    operation[operation_count].bank := b;
    operation[operation_count].tile := request.tile;
    operation[operation_count].read := false;
    undefine operation[operation_count].word;
    operation_count := operation_count + 1;
    pop_request(b);
    evict_done[b] := false;
  end;

  rule "table takes an eviction without table access"
    bank[b].request_count > 0 & !bank[b].request[0].lookup & bank[b].request[0].evict = EVICT_LINE
    & write_count < WRITE_DEPTH
  ==>
  begin
    queue_write(false, b, bank[b].request[0].victim);
    pop_request(b);
    evict_done[b] := false;
  end;
end;

-- Operations read in the order taken and write in that order
ruleset slot : 0..OPERATIONS-1 do
  rule "table operation reads its word"
    slot < operation_count & !operation[slot].read
    & forall k : 0..OPERATIONS-1 do k < slot -> operation[k].read endforall
  ==>
  var
    b      : bank_t;
    t      : index_t;
    m      : 0..MISSES;
  begin
    b := operation[slot].bank;
    t := operation[slot].tile;
    if operation[slot].kind != OP_LOOKUP then
      for other : bank_t do
        operation[slot].word[other] := flag[other][t];
      end;
      operation[slot].read := true;
    else
      -- Answer in request order, then the read for a non-uniform tile
      m := MISSES;
      for k := MISSES - 1 to 0 by -1 do
        if k < bank[b].miss_count & bank[b].miss[k].answer = NO_ANSWER then
          m := k;
        end;
      end;
      assert m < MISSES "table answer the bank does not expect";
      assert bank[b].way[bank[b].miss[m].way].tile = t "table answer for another tile";
      if flag[b][t] then
        bank[b].miss[m].answer := ANSWER_UNIFORM;
      else
        bank[b].miss[m].answer := ANSWER_LINE;
        assert read_count < READ_DEPTH "read queue overflow";
        reads[read_count].bank := b;
        reads[read_count].tile := t;
        read_count := read_count + 1;
      end;
      remove_operation(slot);
    end;
  end;

  rule "table operation writes its word"
    slot < operation_count & operation[slot].read & operation[slot].kind != OP_LOOKUP
    & forall k : 0..OPERATIONS-1 do k < slot -> operation[k].kind != OP_EVICT_UNIFORM & operation[k].kind != OP_EVICT_CLEAR endforall
  ==>
  var
    b : bank_t;
    t : index_t;
  begin
    b := operation[slot].bank;
    t := operation[slot].tile;
    for other : bank_t do
      flag[other][t] := operation[slot].word[other];
    end;
    flag[b][t] := operation[slot].kind = OP_EVICT_UNIFORM;
    if flag[b][t] then
      undefine l2[b][t];
    end;
    remove_operation(slot);
  end;
end;

-- The walk may visit the tiles in any order
ruleset tb : bank_t; ti : index_t do
  rule "table flush walk step"
    mode = FLUSH_WALK & !walked[tb][ti] & !word_held(ti, true)
    & !(flag[tb][ti] & write_count = WRITE_DEPTH)
  ==>
  begin
    if flag[tb][ti] then
      flag[tb][ti] := false;
      queue_write(true, tb, ti);
    end;
    walked[tb][ti] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- stc_axi and the L2
-- ----------------------------------------------------------------------------

-- W carries the two beats of the oldest write without them, which the L2
-- may take before or after the address
ruleset k : 0..WRITE_DEPTH-1 do
  rule "L2 takes the write beats"
    k < write_count & !writes[k].taken
    & forall j : 0..WRITE_DEPTH-1 do j < k -> writes[j].taken endforall
    & bank[writes[k].bank].buffer_count > 0
  ==>
  var
    source : bank_t;
  begin
    source := writes[k].bank;
    assert bank[source].buffer[0].tile = writes[k].tile "eviction beats of another tile";
    writes[k].data := bank[source].buffer[0].data;
    writes[k].taken := true;
    pop_buffer(source);
  end;
end;

rule "L2 write response"
  write_count > 0 & writes[0].taken
==>
begin
  l2[writes[0].bank][writes[0].tile] := writes[0].data;
  pop_write();
end;

-- Reads are issued in order, each once no held write matches its tile, and
-- rready is high while the bank has a credit
rule "L2 reads a line"
  read_count > 0 & credits[reads[0].bank] > 0
  & !(READ_AFTER_WRITE & write_held(reads[0].bank, reads[0].tile))
==>
var
  b : bank_t;
  m : 0..MISSES;
begin
  b := reads[0].bank;
  m := MISSES;
  for k := MISSES - 1 to 0 by -1 do
    if k < bank[b].miss_count & bank[b].miss[k].answer = ANSWER_LINE & !bank[b].miss[k].filled then
      m := k;
    end;
  end;
  assert m < MISSES "fill beat the bank does not expect";
  assert bank[b].way[bank[b].miss[m].way].tile = reads[0].tile "fill beat of another tile";
  assert buffers_in_use(b) < MISSES "fill beat without a free fill buffer";
  credits[b] := credits[b] - 1;
  bank[b].miss[m].data := l2[b][reads[0].tile];
  bank[b].miss[m].filled := true;
  pop_read();
end;

-- ----------------------------------------------------------------------------
-- Commands
-- ----------------------------------------------------------------------------

rule "flush requested"
  mode = OPEN
==>
begin
  mode := DRAIN_FLUSH;
end;

rule "flush starts"
  mode = DRAIN_FLUSH & quiet()
==>
begin
  for b : bank_t do
    bank[b].walk := 0;
    bank[b].done := false;
  end;
  mode := FLUSH_BANKS;
end;

-- The table walk starts after every ctl_done
rule "flush walk starts"
  mode = FLUSH_BANKS & forall b : bank_t do bank[b].done endforall
==>
begin
  for b : bank_t do
    undefine bank[b].walk;
    undefine bank[b].done;
    for t : index_t do
      walked[b][t] := false;
    end;
  end;
  mode := FLUSH_WALK;
end;

rule "flush walk done"
  mode = FLUSH_WALK & forall b : bank_t do forall t : index_t do walked[b][t] endforall endforall
==>
begin
  undefine walked;
  mode := FLUSH_AXI;
end;

rule "flush done"
  mode = FLUSH_AXI & axi_idle() & table_idle()
  & forall b : bank_t do bank[b].request_count = 0 endforall
==>
begin
  for b : bank_t do
    for t : index_t do
      assert !flag[b][t] "uniform tile left after a flush";
      assert l2[b][t] = newest[b][t] "L2 differs from the newest value after a flush";
    end;
  end;
  mode := OPEN;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  for b : bank_t do
    for w : way_t do
      bank[b].way[w].valid := false;
      undefine bank[b].way[w].tile;
      undefine bank[b].way[w].dirty;
      undefine bank[b].way[w].data;
      undefine bank[b].way[w].filling;
      undefine bank[b].way[w].users;
      undefine bank[b].way[w].flag;
    end;
    bank[b].pointer := 0;
    undefine bank[b].buffer;
    bank[b].buffer_count := 0;
    undefine bank[b].request;
    bank[b].request_count := 0;
    undefine bank[b].miss;
    bank[b].miss_count := 0;
    bank[b].credit_return := 0;
    undefine bank[b].walk;
    undefine bank[b].done;
    evict_done[b] := false;
    credits[b] := FILL_CREDITS;
    for t : index_t do
      flag[b][t] := false;
      l2[b][t] := UNIFORM;
      newest[b][t] := UNIFORM;
    end;
  end;
  undefine operation;
  operation_count := 0;
  undefine walked;
  undefine writes;
  write_count := 0;
  undefine reads;
  read_count := 0;
  mode := OPEN;
end;

invariant "one owner of each tile holds its newest value"
  forall b : bank_t do forall t : index_t do owner_holds_newest(b, t) endforall endforall;

invariant "a clean line holds the newest value"
  forall b : bank_t do forall w : way_t do
    (bank[b].way[w].valid & !bank[b].way[w].filling & !bank[b].way[w].dirty)
      -> bank[b].way[w].data = newest[b][bank[b].way[w].tile]
  endforall endforall;

invariant "no tile is in two ways"
  forall b : bank_t do
    bank[b].way[0].valid & bank[b].way[1].valid -> bank[b].way[0].tile != bank[b].way[1].tile
  endforall;

invariant "fill credits are conserved"
  forall b : bank_t do
    credits[b] + bank[b].credit_return + buffers_in_use(b) = FILL_CREDITS
  endforall;
