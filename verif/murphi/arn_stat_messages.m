-- statistic exchange of a scale-up group

const
  RANKS : 2;
  SLOTS : 2;
  ENTRIES : 4;
  ROWS : 8;
  QUEUE_DEPTH : 2;
  EGRESS_ROWS : 1;
  LINK_CREDITS : 1;
  RESETS : 1;

type
  rank_t : 0..RANKS-1;
  row_t : 0..ROWS-1;
  entry_t : 0..ENTRIES-1;
  slot_count_t : 0..SLOTS;
  queue_count_t : 0..QUEUE_DEPTH;
  egress_count_t : 0..EGRESS_ROWS;
  credit_t : 0..LINK_CREDITS;
  epoch_t : 0..RESETS;

  entry_rec : record
    held : boolean;
    row : row_t;
    valid : array [rank_t] of boolean;
    data : array [rank_t] of row_t;
  end;

  rank_rec : record
    configured : boolean;
    head : row_t;
    used : slot_count_t;
    normalized : slot_count_t;
    known : slot_count_t;
    queued : queue_count_t;
    egress : egress_count_t;
    credits : credit_t;
    owed : credit_t;
    table : array [entry_t] of entry_rec;
  end;

var
  rank : array [rank_t] of rank_rec;
  chan : array [rank_t] of array [rank_t] of array [row_t] of boolean;
  chan_epoch : array [rank_t] of array [rank_t] of array [row_t] of epoch_t;
  epoch : epoch_t;
  resets_left : 0..RESETS;

function row_after(n : row_t; k : -ROWS..ROWS) : row_t;
begin
  return (n + k + ROWS) % ROWS;
end;

function distance(first : row_t; last : row_t) : row_t;
begin
  return (last + ROWS - first) % ROWS;
end;

-- the rank register reads 0 until software writes it
function rank_register(r : rank_t) : rank_t;
begin
  if rank[r].configured then
    return r;
  endif;
  return 0;
end;

procedure clear_entry(var e : entry_rec);
begin
  e.held := false;
  undefine e.row;
  for s : rank_t do
    e.valid[s] := false;
    undefine e.data[s];
  endfor;
end;

procedure clear_rank(r : rank_t);
begin
  rank[r].configured := false;
  rank[r].head := 0;
  rank[r].used := 0;
  rank[r].normalized := 0;
  rank[r].known := 0;
  rank[r].queued := 0;
  rank[r].egress := 0;
  rank[r].credits := 0;
  rank[r].owed := LINK_CREDITS;
  for e : entry_t do
    clear_entry(rank[r].table[e]);
  endfor;
end;

procedure flush_link();
begin
  for d : rank_t do
    for s : rank_t do
      for n : row_t do
        chan[d][s][n] := false;
        undefine chan_epoch[d][s][n];
      endfor;
    endfor;
  endfor;
end;

startstate "reset"
begin
  for r : rank_t do
    clear_rank(r);
  endfor;
  flush_link();
  epoch := 0;
  resets_left := RESETS;
end;

-- the link layer, the fabric and every rank are reset together and drop what
-- is in flight
rule "core reset of the group"
  resets_left > 0
==>
begin
  for r : rank_t do
    clear_rank(r);
  endfor;
  flush_link();
  epoch := epoch + 1;
  resets_left := resets_left - 1;
end;

ruleset r : rank_t do

  rule "rank written"
    !rank[r].configured
  ==>
  begin
    rank[r].configured := true;
  end;

  -- a slot is taken again only once the word of its last row has left
  rule "row enters"
    rank[r].configured & rank[r].used < SLOTS
    & rank[r].queued < rank[r].known - rank[r].used + SLOTS
  ==>
  begin
    rank[r].used := rank[r].used + 1;
  end;

  rule "own statistic formed"
    rank[r].known < rank[r].used
  ==>
  begin
    assert rank[r].queued < QUEUE_DEPTH "own statistic queue overflows";
    rank[r].known := rank[r].known + 1;
    rank[r].queued := rank[r].queued + 1;
  end;

  rule "own statistic sent"
    rank[r].queued > 0
  ==>
  var n : row_t;
  begin
    n := row_after(rank[r].head, rank[r].known - rank[r].queued);
    for d : rank_t do
      if d != r then
        assert !chan[d][r][n] "two words of one row in flight";
        chan[d][r][n] := true;
        chan_epoch[d][r][n] := epoch;
      endif;
    endfor;
    rank[r].queued := rank[r].queued - 1;
  end;

  -- only the oldest open row is tested
  rule "row normalized"
    rank[r].normalized < rank[r].known
    & forall s : rank_t do
        s = r | rank[r].table[row_after(rank[r].head, rank[r].normalized) % ENTRIES].valid[s]
      endforall
  ==>
  var n : row_t;
  var e : entry_t;
  begin
    n := row_after(rank[r].head, rank[r].normalized);
    e := n % ENTRIES;
    assert rank[r].table[e].held & rank[r].table[e].row = n "row normalized from an entry of another row";
    for s : rank_t do
      if s != r then
        assert rank[r].table[e].data[s] = n "row normalized with the statistic of another row";
      endif;
    endfor;
    clear_entry(rank[r].table[e]);
    rank[r].normalized := rank[r].normalized + 1;
  end;

  rule "row rescaled and slot freed"
    rank[r].normalized > 0 & rank[r].egress < EGRESS_ROWS
  ==>
  begin
    rank[r].head := row_after(rank[r].head, 1);
    rank[r].used := rank[r].used - 1;
    rank[r].normalized := rank[r].normalized - 1;
    rank[r].known := rank[r].known - 1;
    rank[r].egress := rank[r].egress + 1;
  end;

  rule "egress row sent"
    rank[r].egress > 0 & rank[r].credits > 0
  ==>
  begin
    rank[r].egress := rank[r].egress - 1;
    rank[r].credits := rank[r].credits - 1;
    rank[r].owed := rank[r].owed + 1;
  end;

  rule "credit returned"
    rank[r].owed > 0
  ==>
  begin
    rank[r].owed := rank[r].owed - 1;
    rank[r].credits := rank[r].credits + 1;
  end;

end;

-- st_in_ready is high once RANK is written
ruleset d : rank_t; s : rank_t; n : row_t do
  rule "peer statistic taken"
    chan[d][s][n] & rank[d].configured
  ==>
  var e : entry_t;
  var lead : row_t;
  begin
    assert chan_epoch[d][s][n] = epoch "statistic from before the core reset";
    assert s != rank_register(d) "peer statistic taken as the rank's own";
    lead := distance(row_after(rank[d].head, rank[d].normalized), n);
    assert lead < ENTRIES "peer leads by more than the reply table holds";
    e := n % ENTRIES;
    if rank[d].table[e].held then
      assert rank[d].table[e].row = n "entry holds another row";
      assert !rank[d].table[e].valid[s] "duplicate statistic";
    endif;
    rank[d].table[e].held := true;
    rank[d].table[e].row := n;
    rank[d].table[e].valid[s] := true;
    rank[d].table[e].data[s] := n;
    chan[d][s][n] := false;
    undefine chan_epoch[d][s][n];
  end;
end;

-- every state can drain back to an idle group
liveness "group drains"
  forall r : rank_t do
    rank[r].used = 0 & rank[r].queued = 0 & rank[r].egress = 0
  endforall
  & forall d : rank_t do
      forall s : rank_t do
        forall n : row_t do
          !chan[d][s][n]
        endforall
      endforall
    endforall;

cover "peer leads by entries - 1"
  exists d : rank_t do
    exists s : rank_t do
      exists n : row_t do
        chan[d][s][n]
        & distance(row_after(rank[d].head, rank[d].normalized), n) = ENTRIES - 1
      endexists
    endexists
  endexists;

cover "peer statistic waits for RANK"
  exists d : rank_t do
    exists s : rank_t do
      exists n : row_t do
        chan[d][s][n] & !rank[d].configured
      endexists
    endexists
  endexists;

cover "own statistic queue full"
  exists r : rank_t do
    rank[r].queued = QUEUE_DEPTH
  endexists;

cover "every slot in use with replies waiting"
  exists r : rank_t do
    rank[r].used = SLOTS & rank[r].table[row_after(rank[r].head, 1) % ENTRIES].held
  endexists;
