-- ============================================================================
-- stc_pipeline.m      Bank pipeline, tag table and miss path by cycle
-- ============================================================================

const
  TILES      : 3;
  WAYS       : 2;
  VALUES     : 3;
  FIFO_DEPTH : 1;

type
  tile_t   : scalarset(TILES);
  way_t    : 0..WAYS-1;
  value_t  : 0..VALUES-1;
  count_t  : 0..FIFO_DEPTH;
  slot_t   : 0..FIFO_DEPTH-1;
  line_t   : value_t;
  source_t : enum { OWN_READ, FROM_E, FROM_F };
  miss_t   : enum { MISS_IDLE, MISS_DRAIN, MISS_FILL_WAIT, MISS_FILL_WRITE, MISS_REREAD };

  block_t : record
    tile   : tile_t;
    writes : boolean;
    expect : value_t;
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

var
  -- Stage I
  fifo       : array [slot_t] of block_t;
  fifo_count : count_t;

  -- Stage A
  a_valid : boolean;
  a_block : block_t;

  -- Stage B, with the tag word read in A
  b_valid : boolean;
  b_block : block_t;
  b_word  : tag_word_t;

  -- Stage C
  c_valid  : boolean;
  c_block  : block_t;
  c_way    : way_t;
  c_source : source_t;
  c_data   : line_t;

  -- Stage D
  d_valid  : boolean;
  d_block  : block_t;
  d_way    : way_t;
  d_source : source_t;
  d_data   : line_t;

  -- Stage E
  e_valid : boolean;
  e_block : block_t;
  e_way   : way_t;
  e_line  : line_t;

  -- Stage F
  f_valid : boolean;
  f_tile  : tile_t;
  f_line  : line_t;

  -- Memories
  tag_sram   : tag_word_t;
  plane_sram : array [way_t] of line_t;

  -- Miss control
  miss   : miss_t;
  victim : way_t;

  -- L2 behind the table and AXI units, and the sequential shadow
  backing : array [tile_t] of line_t;
  shadow  : array [tile_t] of line_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function pipeline_empty() : boolean;
begin
  return fifo_count = 0 & !a_valid & !b_valid & !c_valid & !d_valid & !e_valid
         & miss = MISS_IDLE;
end;

function hit_way_exists(word : tag_word_t; tile : tile_t) : boolean;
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

function data_kept() : boolean;
begin
  for t : tile_t do
    if hit_way_exists(tag_sram, t) then
      if plane_sram[hit_way(tag_sram, t)] != shadow[t] then
        return false;
      end;
      if !tag_sram.way[hit_way(tag_sram, t)].dirty & backing[t] != shadow[t] then
        return false;
      end;
    elsif backing[t] != shadow[t] then
      return false;
    end;
  end;
  return true;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(fill_ready : boolean);
var
  e_write      : boolean;
  d_line       : line_t;
  b_advance    : boolean;
  b_way        : way_t;
  b_read       : boolean;
  b_source     : source_t;
  b_tag_write  : boolean;
  b_read_data  : line_t;
  match_c      : boolean;
  match_d      : boolean;
  tag_busy     : boolean;
  a_advance    : boolean;
  pop          : boolean;
  miss_next    : miss_t;
  tag_read     : tag_word_t;
begin
  -- The tag word as read in this cycle, ahead of this cycle's tag write
  tag_read := tag_sram;

  -- Stage E writes the planes
  e_write := e_valid & e_block.writes;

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

  -- Stage B compare, forward select and read
  b_advance := false;
  b_read := false;
  b_tag_write := false;
  undefine b_way;
  undefine b_source;
  undefine b_read_data;
  miss_next := miss;
  if b_valid & miss = MISS_IDLE then
    if !hit_way_exists(b_word, b_block.tile) then
      miss_next := MISS_DRAIN;
      victim := b_word.pointer;
    else
      b_way := hit_way(b_word, b_block.tile);
      match_c := c_valid & c_block.tile = b_block.tile;
      match_d := d_valid & d_block.tile = b_block.tile;
      if match_c | match_d | !e_write then
        b_advance := true;
        if match_c then
          b_source := FROM_E;
        elsif match_d then
          b_source := FROM_F;
        else
          b_source := OWN_READ;
          b_read := true;
          b_read_data := plane_sram[b_way];
        end;
        b_tag_write := b_block.writes & !b_word.way[b_way].dirty;
      end;
    end;
  end;

  -- Miss control
  switch miss
    case MISS_DRAIN:
      if !c_valid & !d_valid & !e_valid then
        if tag_sram.way[victim].valid then
          if tag_sram.way[victim].dirty then
            backing[tag_sram.way[victim].tile] := plane_sram[victim];
          else
            assert plane_sram[victim] = backing[tag_sram.way[victim].tile] "clean victim differs from the L2";
          end;
        end;
        miss_next := MISS_FILL_WAIT;
      end;
    case MISS_FILL_WAIT:
      if fill_ready then
        miss_next := MISS_FILL_WRITE;
      end;
    case MISS_FILL_WRITE:
      miss_next := MISS_REREAD;
    case MISS_REREAD:
      miss_next := MISS_IDLE;
  else
  end;

  -- Tag port, then stage A
  tag_busy := b_tag_write | miss = MISS_FILL_WRITE | miss = MISS_REREAD;
  a_advance := a_valid & !tag_busy & miss = MISS_IDLE & miss_next = MISS_IDLE
               & (!b_valid | b_advance);
  pop := fifo_count > 0 & (!a_valid | a_advance) & miss = MISS_IDLE & miss_next = MISS_IDLE;

  -- Stage F copies every line that was in E
  f_valid := e_valid;
  if e_valid then
    f_tile := e_block.tile;
    f_line := e_line;
  else
    undefine f_tile;
    undefine f_line;
  end;

  -- Plane write from E
  assert !(b_read & e_write) "plane read and write in one cycle";
  if e_write then
    plane_sram[e_way] := e_line;
  end;

  -- D to E
  e_valid := d_valid;
  if d_valid then
    e_block := d_block;
    e_way := d_way;
    e_line := d_line;
  else
    undefine e_block;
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

  -- B to C
  c_valid := b_advance;
  if b_advance then
    c_block := b_block;
    c_way := b_way;
    c_source := b_source;
    if b_read then
      c_data := b_read_data;
    else
      undefine c_data;
    end;
  else
    undefine c_block;
    undefine c_way;
    undefine c_source;
    undefine c_data;
  end;

  -- Tag writes: dirty bit from B as a read-modify-write of its word, or the fill
  if b_tag_write then
    tag_sram := b_word;
    tag_sram.way[b_way].dirty := true;
  end;
  if miss = MISS_FILL_WRITE then
    plane_sram[victim] := backing[b_block.tile];
    tag_sram.way[victim].valid := true;
    tag_sram.way[victim].tile := b_block.tile;
    tag_sram.way[victim].dirty := false;
    tag_sram.pointer := (victim + 1) % WAYS;
  end;

  -- The missed block reads its set again after the fill
  if miss = MISS_REREAD then
    b_word := tag_sram;
  end;

  -- A to B
  if a_advance then
    b_valid := true;
    b_block := a_block;
    b_word := tag_read;
  elsif b_advance then
    b_valid := false;
    undefine b_block;
    undefine b_word;
  end;

  -- I to A
  if pop then
    a_valid := true;
    a_block := fifo[0];
    for k : slot_t do
      if k = FIFO_DEPTH - 1 then
        undefine fifo[k];
      else
        fifo[k] := fifo[k + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
  elsif a_advance then
    a_valid := false;
    undefine a_block;
  end;

  if miss_next = MISS_IDLE then
    undefine victim;
  end;
  miss := miss_next;
end;

-- Acceptance into I updates the shadow
procedure accept(tile : tile_t; writes : boolean);
var
  new_block : block_t;
begin
  new_block.tile := tile;
  new_block.writes := writes;
  new_block.expect := shadow[tile];
  if writes then
    shadow[tile] := (shadow[tile] + 1) % VALUES;
  end;
  fifo[fifo_count] := new_block;
  fifo_count := fifo_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset fill_ready : boolean do
  rule "cycle"
    fill_ready -> miss = MISS_FILL_WAIT
  ==>
  begin
    cycle(fill_ready);
  end;

  ruleset tile : tile_t; writes : boolean do
    rule "cycle with a block"
      fifo_count < FIFO_DEPTH & (fill_ready -> miss = MISS_FILL_WAIT)
    ==>
    begin
      cycle(fill_ready);
      accept(tile, writes);
    end;
  end;
end;

startstate
begin
  undefine fifo;
  fifo_count := 0;
  a_valid := false;
  undefine a_block;
  b_valid := false;
  undefine b_block;
  undefine b_word;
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
  undefine e_block;
  undefine e_way;
  undefine e_line;
  f_valid := false;
  undefine f_tile;
  undefine f_line;
  for w : way_t do
    tag_sram.way[w].valid := false;
    undefine tag_sram.way[w].tile;
    tag_sram.way[w].dirty := false;
  end;
  tag_sram.pointer := 0;
  undefine plane_sram;
  miss := MISS_IDLE;
  undefine victim;
  for t : tile_t do
    backing[t] := 0;
    shadow[t] := 0;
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

invariant "an idle bank holds the sequential data"
  pipeline_empty() -> data_kept();

liveness "the pipeline drains"
  pipeline_empty();
