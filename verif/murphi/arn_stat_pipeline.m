-- statistic unit of one rank, cycle by cycle

const
  RANKS : 3;
  OWN : 0;
  SLOTS : 2;
  ENTRIES : 4;
  ROWS : 8;
  ADDER_STAGES : 4;
  FIRST_ROW : 5;

type
  rank_t : 0..RANKS-1;
  row_t : 0..ROWS-1;
  entry_t : 0..ENTRIES-1;
  slot_t : 0..SLOTS-1;
  stage_t : 1..ADDER_STAGES;
  own_count_t : 0..SLOTS;
  offer_t : enum { IDLE, LEGAL, STALE, DUPLICATE, FROM_OWN };

  -- the row and legality of a word stand in for its FP32 value
  value_rec : record
    row : row_t;
    legal : boolean;
  end;

  word_rec : record
    valid : boolean;
    source : rank_t;
    row : row_t;
    value : value_rec;
  end;

  entry_rec : record
    valid : array [rank_t] of boolean;
    tag : row_t;
    value : array [rank_t] of value_rec;
  end;

  sum_rec : record
    valid : boolean;
    row : row_t;
    operand : array [rank_t] of value_rec;
  end;

var
  started : boolean;
  window_on : boolean;
  oldest : row_t;
  reply : word_rec;
  table : array [entry_t] of entry_rec;
  head_entry : entry_t;
  head : entry_rec;
  own_count : own_count_t;
  own_valid : array [slot_t] of boolean;
  own_head_slot : slot_t;
  own_head_valid : boolean;
  adder : array [stage_t] of sum_rec;

  -- what the peers have offered, and the next row due at the adder output
  offered : array [entry_t] of array [rank_t] of boolean;
  expected : row_t;

function row_after(n : row_t; k : -ROWS..ROWS) : row_t;
begin
  return (n + k + ROWS) % ROWS;
end;

function distance(first : row_t; last : row_t) : row_t;
begin
  return (last + ROWS - first) % ROWS;
end;

-- oldest open row as the peers see it
function peer_oldest() : row_t;
begin
  if window_on then
    return oldest;
  endif;
  return FIRST_ROW;
end;

function busy(e : entry_rec) : boolean;
begin
  return exists r : rank_t do e.valid[r] endexists;
end;

function complete(e : entry_rec) : boolean;
begin
  return forall r : rank_t do r = OWN | e.valid[r] endforall;
end;

procedure clear_entry(var e : entry_rec);
begin
  for r : rank_t do
    e.valid[r] := false;
    undefine e.value[r];
  endfor;
  undefine e.tag;
end;

procedure clear_sum(var s : sum_rec);
begin
  s.valid := false;
  undefine s.row;
  undefine s.operand;
end;

startstate "reset"
begin
  started := false;
  window_on := false;
  oldest := 0;
  reply.valid := false;
  undefine reply.source;
  undefine reply.row;
  undefine reply.value;
  for e : entry_t do
    clear_entry(table[e]);
    for r : rank_t do
      offered[e][r] := false;
    endfor;
  endfor;
  head_entry := 0;
  clear_entry(head);
  own_count := 0;
  for s : slot_t do
    own_valid[s] := false;
  endfor;
  own_head_slot := 0;
  own_head_valid := false;
  for k : stage_t do
    clear_sum(adder[k]);
  endfor;
  expected := FIRST_ROW;
end;

-- inputs of one cycle: a peer word on st_in for a row at an offset from the
-- oldest open row, the first row beat after reset, a new own statistic from
-- the slice adder, and room for a rescale command
ruleset offer : offer_t; source : rank_t; offset : 0..ENTRIES-1;
        beat : boolean; own_new : boolean; go : boolean do
  rule "clock"
    (offer = IDLE -> source = OWN & offset = 0)
    & (offer = LEGAL -> source != OWN & !offered[row_after(peer_oldest(), offset) % ENTRIES][source])
    & (offer = DUPLICATE -> source != OWN & offered[row_after(peer_oldest(), offset) % ENTRIES][source])
    & (offer = STALE -> source != OWN & offset = 0 & window_on)
    & (offer = FROM_OWN -> source = OWN & offset = 0)
    & (beat -> !started)
    & (own_new -> window_on & own_count < SLOTS)
  ==>
  var row : row_t;
  var e : entry_t;
  var w : entry_t;
  var store : boolean;
  var head_ok : boolean;
  var head_hit : boolean;
  var commit : boolean;
  var norm_slot : slot_t;
  var own_ok : boolean;
  var own_hit : boolean;
  var own_slot : slot_t;
  var next_table : array [entry_t] of entry_rec;
  begin
    if offer = STALE then
      row := row_after(peer_oldest(), -1);
    else
      row := row_after(peer_oldest(), offset);
    endif;

    -- table write decision on the registered word
    e := oldest % ENTRIES;
    w := e;
    store := false;
    if reply.valid then
      w := reply.row % ENTRIES;
      store := reply.source != OWN
               & (!window_on | distance(oldest, reply.row) < ENTRIES)
               & (!busy(table[w]) | (table[w].tag = reply.row & !table[w].valid[reply.source]));
      assert store = reply.value.legal "peer word dropped or stored against its legality";
    endif;
    head_hit := store & w = e;

    -- completion test on the head copy and the own statistic
    head_ok := head_entry = e;
    norm_slot := oldest % SLOTS;
    own_ok := own_head_slot = norm_slot;
    own_slot := (oldest + own_count) % SLOTS;
    own_hit := own_new & own_slot = norm_slot;
    commit := head_ok & complete(head) & own_ok & own_head_valid & go;
    if commit then
      assert head.tag = oldest "completion on an entry of another row";
    endif;

    -- adder output
    if adder[ADDER_STAGES].valid then
      assert adder[ADDER_STAGES].row = expected "rows leave the adder out of ingress order";
      for r : rank_t do
        if r != OWN then
          assert adder[ADDER_STAGES].operand[r].legal "a dropped word reached the sum";
          assert adder[ADDER_STAGES].operand[r].row = expected "a word of another row reached the sum";
        endif;
      endfor;
      expected := row_after(expected, 1);
    endif;

    -- adder pipeline
    for k := ADDER_STAGES to 2 by -1 do
      adder[k] := adder[k - 1];
    endfor;
    if commit then
      adder[1].valid := true;
      adder[1].row := oldest;
      for r : rank_t do
        if r = OWN then
          undefine adder[1].operand[r];
        else
          adder[1].operand[r] := head.value[r];
        endif;
      endfor;
    else
      clear_sum(adder[1]);
    endif;

    -- table, a store takes precedence over the release of the oldest entry
    next_table := table;
    if store then
      next_table[w].valid[reply.source] := true;
      next_table[w].value[reply.source] := reply.value;
      next_table[w].tag := reply.row;
    endif;
    if commit then
      assert !(store & w = e) "peer word written into an entry as it is released";
      if !(store & w = e) then
        clear_entry(next_table[e]);
      endif;
      for r : rank_t do
        offered[e][r] := false;
      endfor;
    endif;

    -- head copy, refetched in the cycle after the oldest row changes
    if !head_ok then
      head := table[e];
    endif;
    if head_hit then
      head.valid[reply.source] := true;
      head.value[reply.source] := reply.value;
      head.tag := reply.row;
    endif;
    head_entry := e;
    table := next_table;

    -- own statistic by slot, with its own head copy
    own_head_valid := own_hit | (own_ok ? own_head_valid : own_valid[norm_slot]);
    own_head_slot := norm_slot;
    if commit then
      own_valid[norm_slot] := false;
      own_count := own_count - 1;
    endif;
    if own_new then
      assert !(commit & own_slot = norm_slot) "own statistic written into a slot as it is released";
      own_valid[own_slot] := true;
      own_count := own_count + 1;
    endif;

    -- row count
    if commit then
      oldest := row_after(oldest, 1);
    endif;
    if started & !window_on then
      oldest := FIRST_ROW;
    endif;
    window_on := started;
    if beat then
      started := true;
    endif;

    -- st_in input register
    if offer = IDLE then
      reply.valid := false;
      undefine reply.source;
      undefine reply.row;
      undefine reply.value;
    else
      reply.valid := true;
      reply.source := source;
      reply.row := row;
      reply.value.row := row;
      reply.value.legal := offer = LEGAL;
      if offer = LEGAL then
        offered[row % ENTRIES][source] := true;
      endif;
    endif;
  end;
end;

-- the head copy equals the entry of the oldest row whenever it is used
invariant "head copy matches the table"
  head_entry = oldest % ENTRIES
  -> forall r : rank_t do
       head.valid[r] = table[head_entry].valid[r]
       & (head.valid[r] -> head.value[r] = table[head_entry].value[r] & head.tag = table[head_entry].tag)
     endforall;

invariant "own head copy matches the slot"
  own_head_slot = oldest % SLOTS -> own_head_valid = own_valid[own_head_slot];

-- the oldest row is never stuck once every word it needs has been taken
invariant "a row with every word in is complete in the table"
  (window_on
   & forall r : rank_t do
       r = OWN | (offered[oldest % ENTRIES][r]
                  & !(reply.valid & reply.value.legal & reply.source = r & reply.row = oldest))
     endforall)
  -> complete(table[oldest % ENTRIES]) & table[oldest % ENTRIES].tag = oldest;

cover "rows complete two cycles apart"
  adder[1].valid & adder[3].valid;

cover "word for the oldest row stored while the head is refetched"
  reply.valid & reply.value.legal & reply.row = oldest & head_entry != oldest % ENTRIES;

cover "peer word before the first row beat"
  reply.valid & reply.value.legal & !window_on;

cover "peer word for the far end of the window"
  reply.valid & reply.value.legal & window_on & distance(oldest, reply.row) = ENTRIES - 1;

cover "late copy in the write stage"
  reply.valid & !reply.value.legal & reply.source != OWN
  & distance(oldest, reply.row) >= ENTRIES;
