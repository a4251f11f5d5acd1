-- ============================================================================
-- stc_messages.m      Bank, table, AXI and L2 messages
-- ============================================================================

const
  BANKS       : 2;
  BANK_TILES  : 2;
  LINK_DEPTH  : 2;
  WRITE_DEPTH : 2;
  READ_DEPTH  : 2;
  OPEN_WRITES : 2;

type
  bank_t   : scalarset(BANKS);
  index_t  : scalarset(BANK_TILES);
  beat_t   : 0..2;

  tile_t : record
    bank  : bank_t;
    index : index_t;
  end;

  -- A line holds the table's uniform value or one of two other contents
  value_t  : enum { UNIFORM_0, LINE_1, LINE_2 };

  phase_t  : enum { BANK_IDLE, BANK_BEATS, BANK_WAIT_ANSWER, BANK_WAIT_FILL, BANK_DONE };
  op_t     : enum { TBL_LOOKUP, TBL_EVICT_UNIFORM, TBL_EVICT_LINE };
  mode_t   : enum { OPEN, DRAIN_FLUSH, DRAIN_CLEAR, FLUSH_BANKS, FLUSH_LINKS, FLUSH_WALK,
                    FLUSH_AXI };

  line_t : record
    valid : boolean;
    tile  : tile_t;
    dirty : boolean;
    data  : value_t;
  end;

  buffer_t : record
    valid : boolean;
    tile  : tile_t;
    data  : value_t;
    taken : beat_t;
  end;

  table_request_t : record
    op   : op_t;
    tile : tile_t;
  end;

  link_t : record
    count : 0..LINK_DEPTH;
    entry : array [0..LINK_DEPTH-1] of table_request_t;
  end;

  write_t : record
    uniform : boolean;
    bank    : bank_t;
    tile    : tile_t;
  end;

  open_write_t : record
    tile : tile_t;
    data : value_t;
  end;

  read_t : record
    bank : bank_t;
    tile : tile_t;
  end;

  bank_state_t : record
    phase    : phase_t;
    line     : line_t;
    buffer   : buffer_t;
    miss     : tile_t;
    flushing : boolean;
    beats    : beat_t;
    fill     : value_t;
  end;

var
  bank        : array [bank_t] of bank_state_t;
  link        : array [bank_t] of link_t;

  -- stc_utt
  uniform     : array [bank_t] of array [index_t] of boolean;
  walked      : array [bank_t] of array [index_t] of boolean;

  -- stc_axi
  writes      : array [0..WRITE_DEPTH-1] of write_t;
  write_count : 0..WRITE_DEPTH;
  aw_done     : boolean;
  w_beats     : beat_t;
  w_data      : value_t;
  opened      : array [0..OPEN_WRITES-1] of open_write_t;
  open_count  : 0..OPEN_WRITES;
  reads       : array [0..READ_DEPTH-1] of read_t;
  read_count  : 0..READ_DEPTH;
  read_valid  : boolean;
  read_open   : read_t;
  r_beats     : beat_t;

  -- L2, command control and newest values
  l2          : array [bank_t] of array [index_t] of value_t;
  mode        : mode_t;
  flushed     : boolean;
  newest      : array [bank_t] of array [index_t] of value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function links_empty() : boolean;
begin
  for b : bank_t do
    if link[b].count != 0 then
      return false;
    end;
  end;
  return true;
end;

function axi_idle() : boolean;
begin
  return write_count = 0 & open_count = 0 & read_count = 0 & !read_valid;
end;

function quiet() : boolean;
begin
  for b : bank_t do
    if bank[b].phase != BANK_IDLE then
      return false;
    end;
  end;
  return links_empty() & axi_idle();
end;

function is_tile(t : tile_t; tb : bank_t; ti : index_t) : boolean;
begin
  return t.bank = tb & t.index = ti;
end;

-- A read is held while any write of its tile has not had its response
function write_pending(t : tile_t) : boolean;
begin
  for k := 0 to WRITE_DEPTH - 1 do
    if k < write_count & writes[k].tile = t then
      return true;
    end;
  end;
  for k := 0 to OPEN_WRITES - 1 do
    if k < open_count & opened[k].tile = t then
      return true;
    end;
  end;
  return false;
end;

procedure send(b : bank_t; op : op_t; t : tile_t);
begin
  assert link[b].count < LINK_DEPTH "table link overflow";
  link[b].entry[link[b].count].op := op;
  link[b].entry[link[b].count].tile := t;
  link[b].count := link[b].count + 1;
end;

procedure install(b : bank_t; data : value_t);
begin
  assert data = newest[bank[b].miss.bank][bank[b].miss.index] "a fill returns a value other than the newest";
  bank[b].line.valid := true;
  bank[b].line.tile := bank[b].miss;
  bank[b].line.dirty := false;
  bank[b].line.data := data;
  bank[b].phase := BANK_IDLE;
  undefine bank[b].miss;
  undefine bank[b].beats;
  undefine bank[b].fill;
end;

procedure clear_line(b : bank_t);
begin
  bank[b].line.valid := false;
  undefine bank[b].line.tile;
  undefine bank[b].line.dirty;
  undefine bank[b].line.data;
end;

-- Dirty victim to the eviction path; true when beats must follow
function evict(b : bank_t) : boolean;
var
  victim : line_t;
begin
  victim := bank[b].line;
  clear_line(b);
  if victim.data = UNIFORM_0 then
    send(b, TBL_EVICT_UNIFORM, victim.tile);
    return false;
  end;
  send(b, TBL_EVICT_LINE, victim.tile);
  bank[b].buffer.valid := true;
  bank[b].buffer.tile := victim.tile;
  bank[b].buffer.data := victim.data;
  bank[b].buffer.taken := 0;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------
-- Holders of a copy newer than the table and the L2 are a dirty line, a
-- uniform eviction update on its link, an eviction buffer, a write in stc_axi
-- whose data has left the bank, and a write waiting for its response. At most
-- one may hold a tile, and it must hold the newest value. With none, the
-- table's uniform entry or else the L2 must.

function owner_holds_newest(tb : bank_t; ti : index_t) : boolean;
var
  count : 0..8;
  value : value_t;
begin
  count := 0;
  undefine value;
  if bank[tb].line.valid & bank[tb].line.dirty & bank[tb].line.tile.index = ti then
    count := count + 1;
    value := bank[tb].line.data;
  end;
  if bank[tb].buffer.valid & bank[tb].buffer.tile.index = ti then
    count := count + 1;
    value := bank[tb].buffer.data;
  end;
  for k := 0 to LINK_DEPTH - 1 do
    if k < link[tb].count & link[tb].entry[k].op = TBL_EVICT_UNIFORM & link[tb].entry[k].tile.index = ti then
      count := count + 1;
      value := UNIFORM_0;
    end;
  end;
  for k := 0 to WRITE_DEPTH - 1 do
    if k < write_count & is_tile(writes[k].tile, tb, ti) then
      if writes[k].uniform then
        count := count + 1;
        value := UNIFORM_0;
      elsif k = 0 & w_beats = 2 then
        count := count + 1;
        value := w_data;
      end;
    end;
  end;
  for k := 0 to OPEN_WRITES - 1 do
    if k < open_count & is_tile(opened[k].tile, tb, ti) then
      count := count + 1;
      value := opened[k].data;
    end;
  end;
  if count > 1 then
    return false;
  end;
  if count = 1 then
    return value = newest[tb][ti];
  end;
  if uniform[tb][ti] then
    return newest[tb][ti] = UNIFORM_0;
  end;
  return l2[tb][ti] = newest[tb][ti];
end;

-- ----------------------------------------------------------------------------
-- Banks
-- ----------------------------------------------------------------------------

ruleset b : bank_t; i : index_t do
  rule "bank reads a tile"
    mode = OPEN & bank[b].phase = BANK_IDLE
    & !(bank[b].line.valid & is_tile(bank[b].line.tile, b, i))
  ==>
  var
    beats : boolean;
  begin
    beats := false;
    if bank[b].line.valid & bank[b].line.dirty then
      beats := evict(b);
    elsif bank[b].line.valid then
      clear_line(b);
    end;
    bank[b].miss.bank := b;
    bank[b].miss.index := i;
    bank[b].flushing := false;
    flushed := false;
    if beats then
      bank[b].phase := BANK_BEATS;
    else
      send(b, TBL_LOOKUP, bank[b].miss);
      bank[b].phase := BANK_WAIT_ANSWER;
    end;
  end;
end;

ruleset b : bank_t; data : value_t do
  rule "bank writes its line"
    mode = OPEN & bank[b].phase = BANK_IDLE & bank[b].line.valid
  ==>
  begin
    bank[b].line.data := data;
    bank[b].line.dirty := true;
    newest[bank[b].line.tile.bank][bank[b].line.tile.index] := data;
    flushed := false;
  end;
end;

ruleset b : bank_t do
  rule "bank flushes its line"
    mode = FLUSH_BANKS & bank[b].phase = BANK_IDLE
  ==>
  begin
    bank[b].flushing := true;
    if bank[b].line.valid & bank[b].line.dirty then
      if evict(b) then
        bank[b].phase := BANK_BEATS;
      else
        bank[b].phase := BANK_DONE;
      end;
    else
      clear_line(b);
      bank[b].phase := BANK_DONE;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- stc_utt
-- ----------------------------------------------------------------------------

-- The answer is taken by the bank as it is sent, because tbl_rsp is a pulse
-- that reaches the bank before any fill beat can.
ruleset b : bank_t do
  rule "table serves a bank link"
    link[b].count > 0
    & !(link[b].entry[0].op = TBL_LOOKUP & !uniform[link[b].entry[0].tile.bank][link[b].entry[0].tile.index] & read_count = READ_DEPTH)
    & !(link[b].entry[0].op = TBL_EVICT_LINE & write_count = WRITE_DEPTH)
  ==>
  var
    request : table_request_t;
  begin
    assert mode != FLUSH_WALK "table request during the flush walk";
    request := link[b].entry[0];
    for k := 0 to LINK_DEPTH - 1 do
      if k = LINK_DEPTH - 1 then
        undefine link[b].entry[k];
      else
        link[b].entry[k] := link[b].entry[k + 1];
      end;
    end;
    link[b].count := link[b].count - 1;

    switch request.op
      case TBL_EVICT_UNIFORM:
        uniform[request.tile.bank][request.tile.index] := true;
      case TBL_EVICT_LINE:
        uniform[request.tile.bank][request.tile.index] := false;
        writes[write_count].uniform := false;
        writes[write_count].bank := b;
        writes[write_count].tile := request.tile;
        write_count := write_count + 1;
      case TBL_LOOKUP:
        assert bank[b].phase = BANK_WAIT_ANSWER & bank[b].miss = request.tile "table answer the bank does not expect";
        if uniform[request.tile.bank][request.tile.index] then
          install(b, UNIFORM_0);
        else
          reads[read_count].bank := b;
          reads[read_count].tile := request.tile;
          read_count := read_count + 1;
          bank[b].phase := BANK_WAIT_FILL;
          bank[b].beats := 0;
        end;
    end;
  end;
end;

-- The walk may visit the tiles in any order
ruleset tb : bank_t; ti : index_t do
  rule "table flush walk step"
    mode = FLUSH_WALK & !walked[tb][ti] & !(uniform[tb][ti] & write_count = WRITE_DEPTH)
  ==>
  begin
    if uniform[tb][ti] then
      uniform[tb][ti] := false;
      writes[write_count].uniform := true;
      undefine writes[write_count].bank;
      writes[write_count].tile.bank := tb;
      writes[write_count].tile.index := ti;
      write_count := write_count + 1;
    end;
    walked[tb][ti] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- stc_axi and the L2
-- ----------------------------------------------------------------------------

rule "L2 takes the write address"
  write_count > 0 & !aw_done
==>
begin
  aw_done := true;
end;

rule "L2 takes a write beat"
  write_count > 0 & w_beats < 2
  & (writes[0].uniform | bank[writes[0].bank].buffer.valid)
==>
var
  source : bank_t;
begin
  if writes[0].uniform then
    w_data := UNIFORM_0;
  else
    source := writes[0].bank;
    assert bank[source].buffer.tile = writes[0].tile "eviction beats of another tile";
    assert bank[source].buffer.taken = w_beats "eviction beat out of order";
    w_data := bank[source].buffer.data;
    bank[source].buffer.taken := bank[source].buffer.taken + 1;
    if bank[source].buffer.taken = 2 then
      undefine bank[source].buffer;
      bank[source].buffer.valid := false;
      if bank[source].flushing then
        bank[source].phase := BANK_DONE;
      else
        send(source, TBL_LOOKUP, bank[source].miss);
        bank[source].phase := BANK_WAIT_ANSWER;
      end;
    end;
  end;
  w_beats := w_beats + 1;
end;

rule "write burst complete"
  write_count > 0 & aw_done & w_beats = 2 & open_count < OPEN_WRITES
==>
begin
  opened[open_count].tile := writes[0].tile;
  opened[open_count].data := w_data;
  open_count := open_count + 1;
  for k := 0 to WRITE_DEPTH - 1 do
    if k = WRITE_DEPTH - 1 then
      undefine writes[k];
    else
      writes[k] := writes[k + 1];
    end;
  end;
  write_count := write_count - 1;
  aw_done := false;
  w_beats := 0;
  undefine w_data;
end;

rule "L2 write response"
  open_count > 0
==>
begin
  l2[opened[0].tile.bank][opened[0].tile.index] := opened[0].data;
  for k := 0 to OPEN_WRITES - 1 do
    if k = OPEN_WRITES - 1 then
      undefine opened[k];
    else
      opened[k] := opened[k + 1];
    end;
  end;
  open_count := open_count - 1;
end;

rule "L2 takes the read address"
  read_count > 0 & !read_valid & !write_pending(reads[0].tile)
==>
begin
  read_valid := true;
  read_open := reads[0];
  r_beats := 0;
  for k := 0 to READ_DEPTH - 1 do
    if k = READ_DEPTH - 1 then
      undefine reads[k];
    else
      reads[k] := reads[k + 1];
    end;
  end;
  read_count := read_count - 1;
end;

rule "L2 read beat"
  read_valid
==>
var
  target : bank_t;
begin
  target := read_open.bank;
  assert bank[target].phase = BANK_WAIT_FILL & bank[target].miss = read_open.tile "fill beat the bank does not expect";
  assert bank[target].beats = r_beats "fill beat out of order";
  if r_beats = 0 then
    bank[target].fill := l2[read_open.tile.bank][read_open.tile.index];
    bank[target].beats := 1;
    r_beats := 1;
  else
    assert bank[target].fill = l2[read_open.tile.bank][read_open.tile.index] "fill beats of two contents";
    install(target, l2[read_open.tile.bank][read_open.tile.index]);
    read_valid := false;
    undefine read_open;
    undefine r_beats;
  end;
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

rule "clear requested"
  mode = OPEN
==>
begin
  mode := DRAIN_CLEAR;
end;

rule "flush starts"
  mode = DRAIN_FLUSH & quiet()
==>
begin
  mode := FLUSH_BANKS;
end;

rule "banks done"
  mode = FLUSH_BANKS & forall b : bank_t do bank[b].phase = BANK_DONE endforall
==>
begin
  for b : bank_t do
    bank[b].phase := BANK_IDLE;
    undefine bank[b].flushing;
  end;
  mode := FLUSH_LINKS;
end;

-- The walk starts only once every eviction update has reached the table
rule "flush walk starts"
  mode = FLUSH_LINKS & links_empty()
==>
begin
  for tb : bank_t do
    for ti : index_t do
      walked[tb][ti] := false;
    end;
  end;
  mode := FLUSH_WALK;
end;

rule "flush walk done"
  mode = FLUSH_WALK & forall tb : bank_t do forall ti : index_t do walked[tb][ti] endforall endforall
==>
begin
  undefine walked;
  mode := FLUSH_AXI;
end;

rule "flush done"
  mode = FLUSH_AXI & axi_idle()
==>
begin
  for tb : bank_t do
    for ti : index_t do
      assert !uniform[tb][ti] "uniform tile left after a flush";
      assert l2[tb][ti] = newest[tb][ti] "L2 differs from the newest value after a flush";
    end;
  end;
  for b : bank_t do
    assert !bank[b].line.valid "line left valid after a flush";
  end;
  flushed := true;
  mode := OPEN;
end;

rule "clear runs"
  mode = DRAIN_CLEAR & quiet()
==>
begin
  for b : bank_t do
    clear_line(b);
  end;
  for tb : bank_t do
    for ti : index_t do
      uniform[tb][ti] := true;
      newest[tb][ti] := UNIFORM_0;
    end;
  end;
  flushed := false;
  mode := OPEN;
end;

-- A new surface is taken only after a flush, with its own L2 contents
rule "surface changes"
  mode = OPEN & flushed & quiet()
==>
begin
  for tb : bank_t do
    for ti : index_t do
      l2[tb][ti] := LINE_2;
      newest[tb][ti] := LINE_2;
    end;
  end;
  flushed := false;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate
begin
  for b : bank_t do
    bank[b].phase := BANK_IDLE;
    clear_line(b);
    bank[b].buffer.valid := false;
    undefine bank[b].buffer.tile;
    undefine bank[b].buffer.data;
    undefine bank[b].buffer.taken;
    undefine bank[b].miss;
    undefine bank[b].flushing;
    undefine bank[b].beats;
    undefine bank[b].fill;
    link[b].count := 0;
    undefine link[b].entry;
  end;
  for tb : bank_t do
    for ti : index_t do
      uniform[tb][ti] := false;
      l2[tb][ti] := LINE_1;
      newest[tb][ti] := LINE_1;
    end;
  end;
  undefine walked;
  undefine writes;
  write_count := 0;
  aw_done := false;
  w_beats := 0;
  undefine w_data;
  undefine opened;
  open_count := 0;
  undefine reads;
  read_count := 0;
  read_valid := false;
  undefine read_open;
  undefine r_beats;
  mode := OPEN;
  flushed := false;
end;

invariant "one owner of each tile holds its newest value"
  forall tb : bank_t do forall ti : index_t do owner_holds_newest(tb, ti) endforall endforall;

invariant "a clean line holds the newest value"
  forall b : bank_t do
    (bank[b].line.valid & !bank[b].line.dirty) -> bank[b].line.data = newest[bank[b].line.tile.bank][bank[b].line.tile.index]
  endforall;
