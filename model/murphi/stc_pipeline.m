-- ============================================================================
-- stc_pipeline.m      Bank pipeline, tag table and miss path by cycle
-- ============================================================================

const
  TILES      : 3;
  WAYS       : 2;
  VALUES     : 3;
  FIFO_DEPTH : 2;

type
  tile_t   : scalarset(TILES);
  way_t    : 0..WAYS-1;
  value_t  : 0..VALUES-1;
  count_t  : 0..FIFO_DEPTH;
  slot_t   : 0..FIFO_DEPTH-1;
  line_t   : value_t;
  source_t : enum { OWN_READ, FROM_E, FROM_F };
  miss_t   : enum { MISS_IDLE, MISS_DRAIN, MISS_FILL_WAIT, MISS_FILL_WRITE };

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
  -- Stage I, entries not yet looked up
  fifo       : array [slot_t] of block_t;
  fifo_count : count_t;

  -- Stage B copy of the block and its tag word
  b_valid : boolean;
  b_block : block_t;
  b_word  : tag_word_t;

  -- Deferred dirty bit
  pending_valid : boolean;
  pending_word  : tag_word_t;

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

function occupancy() : count_t;
begin
  if b_valid then
    return fifo_count + 1;
  end;
  return fifo_count;
end;

function pipeline_empty() : boolean;
begin
  return fifo_count = 0 & !b_valid & !pending_valid & !c_valid & !d_valid & !e_valid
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
  b_hit        : boolean;
  b_advance    : boolean;
  b_way        : way_t;
  b_read       : boolean;
  b_source     : source_t;
  b_read_data  : line_t;
  dirty_needed : boolean;
  match_c      : boolean;
  match_d      : boolean;
  in_flight    : boolean;
  lookup       : boolean;
  release      : boolean;
  evict_read   : boolean;
  fill_write   : boolean;
  plane_uses   : 0..4;
  miss_next    : miss_t;
  tag_read     : tag_word_t;
begin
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

  -- A block in B while a dirty bit is pending read its set in the cycle
  -- the writer left B, so it takes the written word instead of the read
  if b_valid & pending_valid then
    b_word := pending_word;
  end;

  -- Stage B compare, forward select and read. The read is issued before
  -- the hit is known, and its data is dropped after a miss.
  b_hit := false;
  b_advance := false;
  b_read := false;
  dirty_needed := false;
  in_flight := false;
  undefine b_way;
  undefine b_source;
  undefine b_read_data;
  miss_next := miss;
  if b_valid & miss = MISS_IDLE then
    match_c := c_valid & c_block.tile = b_block.tile;
    match_d := d_valid & d_block.tile = b_block.tile;
    in_flight := match_c | match_d;
    b_read := !in_flight & !e_write;
    b_hit := hit_way_exists(b_word, b_block.tile);
    if !b_hit then
      miss_next := MISS_DRAIN;
      victim := b_word.pointer;
    else
      b_way := hit_way(b_word, b_block.tile);
      if in_flight | !e_write then
        b_advance := true;
        if match_c then
          b_source := FROM_E;
        elsif match_d then
          b_source := FROM_F;
        else
          b_source := OWN_READ;
          b_read_data := plane_sram[b_way];
        end;
        dirty_needed := b_block.writes & !b_word.way[b_way].dirty;
      end;
    end;
  end;

  -- Miss control, with the victim and the tag word taken from B
  evict_read := false;
  fill_write := false;
  release := false;
  switch miss
    case MISS_DRAIN:
      if !c_valid & !d_valid & !e_valid then
        if b_word.way[victim].valid then
          if b_word.way[victim].dirty then
            evict_read := true;
            backing[b_word.way[victim].tile] := plane_sram[victim];
          else
            assert plane_sram[victim] = backing[b_word.way[victim].tile] "clean victim differs from the L2";
          end;
        end;
        miss_next := MISS_FILL_WAIT;
      end;
    case MISS_FILL_WAIT:
      if fill_ready then
        miss_next := MISS_FILL_WRITE;
      end;
    case MISS_FILL_WRITE:
      fill_write := true;
      release := true;
      miss_next := MISS_IDLE;
  else
  end;

  -- Tag port, fill first, then dirty bit, then A
  assert !(fill_write & pending_valid) "fill and dirty bit write the tag port in one cycle";
  lookup := fifo_count > 0 & miss = MISS_IDLE & !pending_valid & (!b_valid | b_advance);
  tag_read := tag_sram;

  -- One plane port
  plane_uses := 0;
  if b_read then plane_uses := plane_uses + 1; end;
  if e_write then plane_uses := plane_uses + 1; end;
  if evict_read then plane_uses := plane_uses + 1; end;
  if fill_write then plane_uses := plane_uses + 1; end;
  assert plane_uses <= 1 "two plane accesses in one cycle";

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
    if b_source = OWN_READ then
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

  -- Tag writes
  if pending_valid then
    tag_sram := pending_word;
  end;
  if fill_write then
    plane_sram[victim] := backing[b_block.tile];
    tag_sram := b_word;
    tag_sram.way[victim].valid := true;
    tag_sram.way[victim].tile := b_block.tile;
    tag_sram.way[victim].dirty := false;
    tag_sram.pointer := (victim + 1) % WAYS;
  end;

  pending_valid := dirty_needed;
  if dirty_needed then
    pending_word := b_word;
    pending_word.way[b_way].dirty := true;
  else
    undefine pending_word;
  end;

  -- The missed block goes back to the head of the FIFO after the fill
  if release then
    for k : slot_t do
      if FIFO_DEPTH - 1 - k < fifo_count + 1 & FIFO_DEPTH - 1 - k > 0 then
        fifo[FIFO_DEPTH - 1 - k] := fifo[FIFO_DEPTH - 2 - k];
      end;
    end;
    fifo[0] := b_block;
    fifo_count := fifo_count + 1;
    b_valid := false;
    undefine b_block;
    undefine b_word;
  end;

  -- A to B
  if lookup then
    b_valid := true;
    b_block := fifo[0];
    b_word := tag_read;
    for k : slot_t do
      if k + 1 < fifo_count then
        fifo[k] := fifo[k + 1];
      end;
    end;
    undefine fifo[fifo_count - 1];
    fifo_count := fifo_count - 1;
  elsif b_advance then
    b_valid := false;
    undefine b_block;
    undefine b_word;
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

  -- An entry is freed only when its block leaves B, so I and B share them
  ruleset tile : tile_t; writes : boolean do
    rule "cycle with a block"
      occupancy() < FIFO_DEPTH & (fill_ready -> miss = MISS_FILL_WAIT)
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
  b_valid := false;
  undefine b_block;
  undefine b_word;
  pending_valid := false;
  undefine pending_word;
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
