-- ============================================================================
-- stc_pipeline.m      Bank pipeline, tag table and misses by cycle
-- ============================================================================

const
  TILES         : 3;
  WAYS          : 2;
  VALUES        : 2;
  FIFO_DEPTH    : 2;
  MISSES        : 2;
  EVICT_BUFFERS : 2;
  PORT_WAIT     : 3;

  -- Rule switches, each true as specified
  TAG_BYPASS         : true;
  HOLD_P             : true;
  VICTIM_NOT_IN_USE  : true;
  PORT_BY_ENABLE     : true;
  NEXT_WRITE_COVERED : true;

type
  tile_t   : scalarset(TILES);
  way_t    : 0..WAYS-1;
  value_t  : 0..VALUES-1;
  count_t  : 0..FIFO_DEPTH;
  users_t  : 0..FIFO_DEPTH+3;
  wait_t   : 0..PORT_WAIT+1;
  source_t : enum { OWN_READ, FROM_E, FROM_F };
  entry_state_t : enum { WAITING, IN_B, LOOKED_UP };

  -- Value 0 stands for a line whose pixels are all equal
  block_t : record
    tile   : tile_t;
    writes : boolean;
    wmask  : boolean;
    expect : value_t;
  end;

  entry_t : record
    block : block_t;
    state : entry_state_t;
    way   : way_t;
  end;

  tag_t : record
    valid : boolean;
    tile  : tile_t;
    dirty : boolean;
  end;

  tag_word_t : record
    way     : array [way_t] of tag_t;
    pointer : way_t;
  end;

  line_state_t : record
    users   : users_t;
    filling : boolean;
    flag    : boolean;
  end;

  miss_t : record
    way         : way_t;
    tile        : tile_t;
    victim_read : boolean;
    victim      : tile_t;
    ready       : boolean;
  end;

var
  -- Stage I, in arrival order, entries kept until their block leaves P
  fifo       : array [0..FIFO_DEPTH-1] of entry_t;
  fifo_count : count_t;

  -- Stage B tag word, and the tag write issued after a block left B
  b_word      : tag_word_t;
  write_valid : boolean;
  write_word  : tag_word_t;

  -- Stage C
  c_valid  : boolean;
  c_block  : block_t;
  c_way    : way_t;
  c_source : source_t;
  c_data   : value_t;

  -- Stage D
  d_valid  : boolean;
  d_block  : block_t;
  d_way    : way_t;
  d_source : source_t;
  d_data   : value_t;

  -- Stage E, with the plane write enable and the port it takes
  e_valid  : boolean;
  e_enable : boolean;
  e_busy   : boolean;
  e_way    : way_t;
  e_line   : value_t;

  -- Stage F, kept only for the block in C that selects it
  f_line : value_t;

  -- Memories and line states
  tag_sram   : tag_word_t;
  plane_sram : array [way_t] of value_t;
  line       : array [way_t] of line_state_t;

  -- Miss queue, eviction buffers and port waits
  miss        : array [0..MISSES-1] of miss_t;
  miss_count  : 0..MISSES;
  buffers     : 0..EVICT_BUFFERS;
  fill_wait   : wait_t;
  victim_wait : wait_t;

  -- L2 and table behind the miss path, and the sequential shadow
  backing : array [tile_t] of value_t;
  uniform : array [tile_t] of boolean;
  shadow  : array [tile_t] of value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function pipeline_empty() : boolean;
begin
  return fifo_count = 0 & !write_valid & !c_valid & !d_valid & !e_valid & miss_count = 0;
end;

function hit_exists(word : tag_word_t; tile : tile_t) : boolean;
begin
  for w : way_t do
    if word.way[w].valid & word.way[w].tile = tile then
      return true;
    end;
  end;
  return false;
end;

function hit_way(word : tag_word_t; tile : tile_t) : way_t;
begin
  for w : way_t do
    if word.way[w].valid & word.way[w].tile = tile then
      return w;
    end;
  end;
  error "hit_way without a hit";
end;

function in_use(w : way_t) : boolean;
begin
  return line[w].users > 0 | line[w].filling;
end;

function stored(t : tile_t) : value_t;
begin
  if uniform[t] then
    return 0;
  end;
  return backing[t];
end;

function victims_pending() : 0..MISSES;
var
  count : 0..MISSES;
begin
  count := 0;
  for k := 0 to MISSES - 1 do
    if k < miss_count & miss[k].victim_read then
      count := count + 1;
    end;
  end;
  return count;
end;

function users_of(w : way_t) : users_t;
var
  count : users_t;
begin
  count := 0;
  for k := 0 to FIFO_DEPTH - 1 do
    if k < fifo_count & fifo[k].state = LOOKED_UP & fifo[k].way = w then
      count := count + 1;
    end;
  end;
  if c_valid & c_way = w then count := count + 1; end;
  if d_valid & d_way = w then count := count + 1; end;
  if e_valid & e_way = w then count := count + 1; end;
  return count;
end;

function data_kept() : boolean;
var
  w : way_t;
begin
  for t : tile_t do
    if hit_exists(tag_sram, t) then
      w := hit_way(tag_sram, t);
      if plane_sram[w] != shadow[t] then
        return false;
      end;
      if !tag_sram.way[w].dirty & stored(t) != shadow[t] then
        return false;
      end;
    elsif stored(t) != shadow[t] then
      return false;
    end;
  end;
  return true;
end;

procedure remove_entry(k : 0..FIFO_DEPTH-1);
begin
  for j := 0 to FIFO_DEPTH - 2 do
    if j >= k then
      fifo[j] := fifo[j + 1];
    end;
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle();
var
  e_write      : boolean;
  e_port       : boolean;
  d_line       : value_t;
  next_writes  : boolean;
  fill_pending : boolean;
  fill_write   : boolean;
  victim_slot  : 0..MISSES;
  victim_read  : boolean;
  port_free    : boolean;
  hold         : boolean;
  in_b         : 0..FIFO_DEPTH;
  b_valid      : boolean;
  b_block      : block_t;
  b_hit        : boolean;
  b_way        : way_t;
  b_leaves     : boolean;
  b_allocates  : boolean;
  new_write    : boolean;
  new_word     : tag_word_t;
  victim       : way_t;
  found        : boolean;
  p_valid      : boolean;
  p_way        : way_t;
  p_pass       : boolean;
  p_source     : source_t;
  p_data       : value_t;
  match_c      : boolean;
  match_d      : boolean;
  a_read       : boolean;
  a_slot       : 0..FIFO_DEPTH;
  evicted      : value_t;
  new_miss     : miss_t;
  freed        : boolean;
begin
  -- Stage E writes the planes
  e_write := e_valid & e_enable;
  e_port := e_valid & e_busy;

  -- Stage D forward mux and lane
  undefine d_line;
  if d_valid then
    switch d_source
      case OWN_READ: d_line := d_data;
      case FROM_E:   d_line := e_line;
      case FROM_F:   d_line := f_line;
    end;
    assert d_line = d_block.expect "block sees a value other than the sequential one";
    if d_block.writes then
      d_line := (d_line + 1) % VALUES;
    end;
  end;

  -- Plane port: write-back from E, fill write, victim read, read from P
  fill_pending := miss_count > 0 & miss[0].ready;
  victim_slot := MISSES;
  for k := MISSES - 1 to 0 by -1 do
    if k < miss_count & miss[k].victim_read then
      victim_slot := k;
    end;
  end;
  fill_write := fill_pending & !e_port;
  victim_read := victim_slot < MISSES & !e_port & !fill_pending;
  port_free := !e_port & !fill_pending & victim_slot = MISSES;
  hold := HOLD_P & ((fill_pending & !fill_write) | (victim_slot < MISSES & !victim_read));

  -- Stage B compare and allocation
  in_b := FIFO_DEPTH;
  for k := FIFO_DEPTH - 1 to 0 by -1 do
    if k < fifo_count & fifo[k].state = IN_B then
      in_b := k;
    end;
  end;
  b_valid := in_b < FIFO_DEPTH;
  b_hit := false;
  b_leaves := false;
  b_allocates := false;
  new_write := false;
  undefine new_word;
  undefine b_way;
  undefine b_block;
  undefine victim;
  if b_valid then
    b_block := fifo[in_b].block;
    b_hit := hit_exists(b_word, b_block.tile);
    if b_hit then
      b_way := hit_way(b_word, b_block.tile);
      b_leaves := true;
      if b_block.writes & !b_word.way[b_way].dirty then
        new_write := true;
        new_word := b_word;
        new_word.way[b_way].dirty := true;
      end;
    else
      found := false;
      for k := WAYS - 1 to 0 by -1 do
        if !in_use((b_word.pointer + k) % WAYS) | !VICTIM_NOT_IN_USE then
          victim := (b_word.pointer + k) % WAYS;
          found := true;
        end;
      end;
      if found & miss_count < MISSES
         & !(b_word.way[victim].valid & b_word.way[victim].dirty & buffers = EVICT_BUFFERS) then
        b_allocates := true;
        b_leaves := true;
        b_way := victim;
        new_write := true;
        new_word := b_word;
        new_word.way[victim].valid := true;
        new_word.way[victim].tile := b_block.tile;
        new_word.way[victim].dirty := b_block.writes;
        new_word.pointer := (victim + 1) % WAYS;
      end;
    end;
  end;

  -- Stage P, the oldest looked-up block, or the block in B when none waits
  p_valid := false;
  p_pass := false;
  undefine p_way;
  undefine p_source;
  undefine p_data;
  if fifo_count > 0 & fifo[0].state = LOOKED_UP then
    p_valid := true;
    p_way := fifo[0].way;
  elsif fifo_count > 0 & fifo[0].state = IN_B & b_hit then
    p_valid := true;
    p_way := b_way;
  end;
  if p_valid & !line[p_way].filling & !hold then
    match_c := c_valid & c_way = p_way;
    match_d := d_valid & d_way = p_way;
    if match_c then
      p_pass := true;
      p_source := FROM_E;
    elsif match_d then
      p_pass := true;
      p_source := FROM_F;
    elsif port_free then
      p_pass := true;
      p_source := OWN_READ;
      p_data := plane_sram[p_way];
    end;
  end;

  -- Stage A reads the set while the tag port is free
  a_slot := FIFO_DEPTH;
  for k := FIFO_DEPTH - 1 to 0 by -1 do
    if k < fifo_count & fifo[k].state = WAITING then
      a_slot := k;
    end;
  end;
  a_read := a_slot < FIFO_DEPTH & !write_valid & (!b_valid | b_leaves);

  -- Port waits are bounded
  if fill_pending & !fill_write then
    fill_wait := fill_wait + 1;
  else
    fill_wait := 0;
  end;
  if victim_slot < MISSES & !victim_read then
    victim_wait := victim_wait + 1;
  else
    victim_wait := 0;
  end;
  assert fill_wait <= PORT_WAIT "fill write waits too long for the plane port";
  assert victim_wait <= PORT_WAIT "victim read waits too long for the plane port";

  -- Victim read, with the eviction part chosen from the pixels and the flag
  if victim_read then
    evicted := plane_sram[miss[victim_slot].way];
    if evicted = 0 then
      uniform[miss[victim_slot].victim] := true;
    elsif line[miss[victim_slot].way].flag then
      uniform[miss[victim_slot].victim] := false;
      backing[miss[victim_slot].victim] := evicted;
    else
      assert !uniform[miss[victim_slot].victim] "evict line without a table change on a uniform tile";
      backing[miss[victim_slot].victim] := evicted;
    end;
    miss[victim_slot].victim_read := false;
    undefine miss[victim_slot].victim;
    undefine line[miss[victim_slot].way].flag;
  end;

  -- Plane writes
  if e_write then
    plane_sram[e_way] := e_line;
  end;
  if fill_write then
    plane_sram[miss[0].way] := stored(miss[0].tile);
    line[miss[0].way].flag := uniform[miss[0].tile];
    line[miss[0].way].filling := false;
    for k := 0 to MISSES - 2 do
      miss[k] := miss[k + 1];
    end;
    undefine miss[MISSES - 1];
    miss_count := miss_count - 1;
  end;

  -- Users leave in E
  if e_valid then
    line[e_way].users := line[e_way].users - 1;
  end;

  -- Stage F copies every line that was in E
  if e_valid & c_valid & c_source = FROM_F then
    f_line := e_line;
  else
    undefine f_line;
  end;

  -- D to E, leaving out a write-back that the block in C repeats
  e_valid := d_valid;
  if d_valid then
    next_writes := false;
    if c_valid & c_way = d_way then
      if NEXT_WRITE_COVERED then
        next_writes := c_block.writes;
      else
        next_writes := c_block.wmask;
      end;
    end;
    e_enable := d_block.writes & !next_writes;
    if PORT_BY_ENABLE then
      e_busy := e_enable;
    else
      e_busy := d_block.writes;
    end;
    e_way := d_way;
    e_line := d_line;
  else
    undefine e_enable;
    undefine e_busy;
    undefine e_way;
    undefine e_line;
  end;

  -- C to D
  d_valid := c_valid;
  if c_valid then
    d_block := c_block;
    d_way := c_way;
    d_source := c_source;
    if c_source = OWN_READ then
      d_data := c_data;
    else
      undefine d_data;
    end;
  else
    undefine d_block;
    undefine d_way;
    undefine d_source;
    undefine d_data;
  end;

  -- P to C
  c_valid := p_pass;
  if p_pass then
    c_block := fifo[0].block;
    undefine c_block.tile;
    c_way := p_way;
    c_source := p_source;
    if p_source = OWN_READ then
      c_data := p_data;
    else
      undefine c_data;
    end;
  else
    undefine c_block;
    undefine c_way;
    undefine c_source;
    undefine c_data;
  end;

  -- B result, with the new line marked filling
  if b_leaves then
    line[b_way].users := line[b_way].users + 1;
    fifo[in_b].state := LOOKED_UP;
    fifo[in_b].way := b_way;
    undefine fifo[in_b].block.tile;
  end;
  if b_allocates then
    new_miss.way := victim;
    new_miss.tile := b_block.tile;
    new_miss.ready := false;
    new_miss.victim_read := b_word.way[victim].valid & b_word.way[victim].dirty;
    if new_miss.victim_read then
      new_miss.victim := b_word.way[victim].tile;
      buffers := buffers + 1;
    else
      undefine new_miss.victim;
      undefine line[victim].flag;
      if b_word.way[victim].valid then
        assert plane_sram[victim] = stored(b_word.way[victim].tile) "clean victim differs from the L2";
      end;
    end;
    miss[miss_count] := new_miss;
    miss_count := miss_count + 1;
    line[victim].filling := true;
  end;

  -- Tag port
  if write_valid then
    tag_sram := write_word;
  end;
  write_valid := new_write;
  write_word := new_word;

  -- A to B, with the word that B's leaving block writes
  if a_read then
    fifo[a_slot].state := IN_B;
    if new_write & TAG_BYPASS then
      b_word := new_word;
    else
      b_word := tag_sram;
    end;
  elsif b_leaves then
    undefine b_word;
  end;

  -- The block leaving P frees its entry
  if p_pass then
    remove_entry(0);
  end;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- A block writes when its write mask is set and it covers a pixel. The mask
-- alone is read only by the replaced next-block rule, and is undefined
-- otherwise to keep the states of the specified rules.
procedure accept(tile : tile_t; wmask : boolean; covered : boolean);
begin
  fifo[fifo_count].block.tile := tile;
  fifo[fifo_count].block.writes := wmask & covered;
  if NEXT_WRITE_COVERED then
    undefine fifo[fifo_count].block.wmask;
  else
    fifo[fifo_count].block.wmask := wmask;
  end;
  fifo[fifo_count].block.expect := shadow[tile];
  fifo[fifo_count].state := WAITING;
  undefine fifo[fifo_count].way;
  fifo_count := fifo_count + 1;
  if wmask & covered then
    shadow[tile] := (shadow[tile] + 1) % VALUES;
  end;
end;

-- The answer and fill of the oldest miss arrive after its request has left
procedure inputs(fill : boolean; drain : boolean);
begin
  if fill then
    miss[0].ready := true;
  end;
  if drain then
    buffers := buffers - 1;
  end;
end;

ruleset fill : boolean; drain : boolean do
  rule "cycle"
    (fill -> (miss_count > 0 & !miss[0].ready & !miss[0].victim_read))
    & (drain -> buffers > victims_pending())
  ==>
  begin
    inputs(fill, drain);
    cycle();
  end;

  -- A block without a write mask is taken as covered, which changes nothing
  ruleset tile : tile_t; wmask : boolean; covered : boolean do
    rule "cycle with a block"
      fifo_count < FIFO_DEPTH
      & (wmask | covered)
      & (fill -> (miss_count > 0 & !miss[0].ready & !miss[0].victim_read))
      & (drain -> buffers > victims_pending())
    ==>
    begin
      inputs(fill, drain);
      cycle();
      accept(tile, wmask, covered);
    end;
  end;
end;

startstate
begin
  undefine fifo;
  fifo_count := 0;
  undefine b_word;
  write_valid := false;
  undefine write_word;
  c_valid := false;
  undefine c_block;
  undefine c_way;
  undefine c_source;
  undefine c_data;
  d_valid := false;
  undefine d_block;
  undefine d_way;
  undefine d_source;
  undefine d_data;
  e_valid := false;
  undefine e_enable;
  undefine e_busy;
  undefine e_way;
  undefine e_line;
  undefine f_line;
  for w : way_t do
    tag_sram.way[w].valid := false;
    undefine tag_sram.way[w].tile;
    tag_sram.way[w].dirty := false;
    line[w].users := 0;
    line[w].filling := false;
    undefine line[w].flag;
  end;
  tag_sram.pointer := 0;
  undefine plane_sram;
  undefine miss;
  miss_count := 0;
  buffers := 0;
  fill_wait := 0;
  victim_wait := 0;
  for t : tile_t do
    backing[t] := 1;
    uniform[t] := false;
    shadow[t] := 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "tags never alias"
  forall w1 : way_t do
    forall w2 : way_t do
      (w1 != w2 & tag_sram.way[w1].valid & tag_sram.way[w2].valid)
        -> tag_sram.way[w1].tile != tag_sram.way[w2].tile
    endforall
  endforall;

invariant "users count the looked-up blocks that have not left E"
  forall w : way_t do line[w].users = users_of(w) endforall;

invariant "an idle bank holds the sequential data"
  pipeline_empty() -> data_kept();

liveness "the pipeline drains"
  pipeline_empty();
