-- Bin queue message model

const
  LANES: 2;
  BINS: 2;
  SEGMENT: 2;
  ROW: 2;
  TABLE: 2;
  GROUP_MAX: 2;
  GROUP_CAP: 1;
  BATCH_PRIMS: 2;
  POINTER_DEPTH: 1;

  -- Waiting empty groups a lane. The group cap counts them, so a queue as
  -- deep as the cap never overflows.
  EMPTY_WAIT: GROUP_CAP;

  -- Batch numbers are kept relative to the drain. A run that needs more
  -- fails on the range check rather than wrapping.
  BATCH_LIMIT: 12;

  -- A lane keeps slot_ready high until it holds this many unfinished batches
  -- with the newest one complete. At 1 the shared export ready deadlocks once
  -- a batch needs more groups than the group cap.
  LANE_BATCHES: 2;

  -- Clear the crossing counts only once the other side is known to be in
  -- reset. Clearing the drain's side at the raster reset itself breaks the
  -- returned-group count.
  HANDSHAKE_CLEAR: true;

  RASTER_RESET: true;

  -- The liveness check takes about 20 s a million states after the search,
  -- so it runs on a smaller configuration of its own.
  CHECK_LIVENESS: false;

type
  lane_t: 0..LANES-1;
  bin_t: 0..BINS-1;
  batch_t: 0..BATCH_LIMIT-1;
  ptr_t: 0..2*SEGMENT-1;
  entry_t: 0..SEGMENT-1;
  table_t: 0..TABLE-1;
  count_t: 0..2*GROUP_CAP-1;
  prim_t: 0..BATCH_PRIMS-1;
  held_t: 0..LANE_BATCHES-1;
  group_slot_t: 0..GROUP_CAP-1;
  pointer_slot_t: 0..POINTER_DEPTH-1;
  wait_slot_t: 0..EMPTY_WAIT-1;
  mask_t: array [bin_t] of boolean;

  slot_t: enum { SLOT_EMPTY, SLOT_HEAD, SLOT_HEAD_LAST, SLOT_TAIL };
  drain_state_t: enum { DRAIN_IDLE, DRAIN_VISIT, DRAIN_RESET, DRAIN_START };

  tag_t: record
    batch: batch_t;
    prim: prim_t;
  end;

  -- queue entry, with ghost fields for the checks
  entry_rec: record
    used: boolean;
    covered: boolean;
    index: table_t;
    last: boolean;
    tag: tag_t;
  end;

  table_rec: record
    live: boolean;
    tag: tag_t;
    refs: 0..BINS;
  end;

  group_rec: record
    batch: batch_t;
    mask: mask_t;
    end_of_batch: boolean;
  end;

  pointer_rec: record
    bin: bin_t;
    ptr: ptr_t;
  end;

  held_rec: record
    complete: boolean;
    dropped: boolean;
  end;

var
  -- source
  source_batch: array [lane_t] of batch_t;
  source_started: array [lane_t] of boolean;
  beat_valid: boolean;
  beat: array [lane_t] of slot_t;

  -- lanes
  held: array [lane_t] of 0..LANE_BATCHES;
  lane_batch: array [lane_t] of batch_t;
  lane_held: array [lane_t] of array [held_t] of held_rec;
  lane_prims: array [lane_t] of 0..BATCH_PRIMS;

  -- appenders
  group_open: array [lane_t] of boolean;
  group_prims: array [lane_t] of 0..GROUP_MAX;
  group_mask: array [lane_t] of mask_t;
  cut_beat: array [lane_t] of boolean;
  in_flight: array [lane_t] of 0..GROUP_CAP;
  sizes: array [lane_t] of array [group_slot_t] of 0..GROUP_MAX;
  size_count: array [lane_t] of 0..GROUP_CAP;
  table_next: array [lane_t] of table_t;
  table_used: array [lane_t] of 0..TABLE;
  table: array [lane_t] of array [table_t] of table_rec;
  write_ptr: array [lane_t] of array [bin_t] of ptr_t;
  read_seen: array [lane_t] of array [bin_t] of ptr_t;
  returned_seen: array [lane_t] of count_t;
  segment: array [lane_t] of array [bin_t] of array [entry_t] of entry_rec;

  -- crossings
  records: array [lane_t] of array [group_slot_t] of group_rec;
  record_count: array [lane_t] of 0..GROUP_CAP;
  pointers: array [lane_t] of array [pointer_slot_t] of pointer_rec;
  pointer_count: array [lane_t] of 0..POINTER_DEPTH;
  start_valid: array [lane_t] of boolean;
  start_batch: array [lane_t] of batch_t;

  -- drain
  drain_state: drain_state_t;
  drain_batch: batch_t;
  drain_group: group_rec;
  drain_bin: bin_t;
  drain_last: array [bin_t] of 0..BATCH_PRIMS;
  read_ptr: array [lane_t] of array [bin_t] of ptr_t;
  returned: array [lane_t] of count_t;
  skip: array [lane_t] of boolean;
  floor: array [lane_t] of batch_t;
  out_valid: boolean;
  empty_waiting: array [lane_t] of 0..EMPTY_WAIT;
  ahead: array [lane_t] of array [wait_slot_t] of 0..GROUP_CAP;

  -- raster reset
  raster_reset: boolean;
  flushing: boolean;

-- Pointers

function occupancy(w: ptr_t; r: ptr_t): 0..2*SEGMENT-1;
begin
  return (w + 2*SEGMENT - r) % (2*SEGMENT);
end;

function row_after(p: ptr_t): ptr_t;
begin
  return ((p / ROW + 1) * ROW) % (2*SEGMENT);
end;

function used_slots(l: lane_t; b: bin_t): 0..SEGMENT;
var n: 0..SEGMENT;
begin
  n := 0;
  for s: entry_t do
    if segment[l][b][s].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function lane_of(k: batch_t): lane_t;
begin
  return k % LANES;
end;

-- Source and export

function may_send(l: lane_t): boolean;
begin
  return forall o: lane_t do source_batch[o] + LANES - 1 >= source_batch[l] end;
end;

function lane_ready(l: lane_t): boolean;
begin
  return held[l] < LANE_BATCHES | !lane_held[l][held[l] - 1].complete;
end;

function export_ready(): boolean;
begin
  return !flushing & forall l: lane_t do lane_ready(l) end;
end;

procedure lane_take(l: lane_t; s: slot_t);
var k: batch_t;
begin
  if s = SLOT_TAIL then
    assert held[l] > 0 & !lane_held[l][held[l] - 1].complete "tail without an open batch";
    lane_held[l][held[l] - 1].complete := true;
  else
    assert held[l] < LANE_BATCHES "lane overrun";
    k := lane_batch[l] + held[l] * LANES;
    assert k = source_batch[l] "batch header out of order";
    lane_held[l][held[l]].complete := (s = SLOT_HEAD_LAST);
    lane_held[l][held[l]].dropped := false;
    held[l] := held[l] + 1;
  end;
end;

procedure source_sent(l: lane_t; s: slot_t);
begin
  if s = SLOT_HEAD then
    source_started[l] := true;
  else
    source_started[l] := false;
    source_batch[l] := source_batch[l] + LANES;
  end;
end;

-- Appender

function room(l: lane_t; b: bin_t): boolean;
begin
  return occupancy(write_ptr[l][b], read_seen[l][b]) < SEGMENT;
end;

procedure push_record(l: lane_t; k: batch_t; m: mask_t; e: boolean);
begin
  assert record_count[l] < GROUP_CAP "group record FIFO overflow";
  records[l][record_count[l]].batch := k;
  records[l][record_count[l]].mask := m;
  records[l][record_count[l]].end_of_batch := e;
  record_count[l] := record_count[l] + 1;
end;

procedure close_group(l: lane_t; e: boolean);
var last: ptr_t;
begin
  -- flag the last entry of each touched bin, then move to a fresh row
  for b: bin_t do
    if group_mask[l][b] then
      last := (write_ptr[l][b] + 2*SEGMENT - 1) % (2*SEGMENT);
      assert segment[l][b][last % SEGMENT].used "flag on an empty slot";
      segment[l][b][last % SEGMENT].last := true;
      for s: entry_t do
        if segment[l][b][s].used then
          segment[l][b][s].covered := true;
        end;
      end;
      write_ptr[l][b] := row_after(last);
      assert occupancy(write_ptr[l][b], read_seen[l][b]) <= SEGMENT "segment overflow";
    end;
  end;

  push_record(l, lane_batch[l], group_mask[l], e);
  assert size_count[l] < GROUP_CAP "size list overflow";
  sizes[l][size_count[l]] := group_prims[l];
  size_count[l] := size_count[l] + 1;
  group_open[l] := false;
  group_prims[l] := 0;
  clear group_mask[l];
end;

procedure finish_batch(l: lane_t);
begin
  for h: held_t do
    if h < held[l] - 1 then
      lane_held[l][h] := lane_held[l][h + 1];
    end;
  end;
  undefine lane_held[l][held[l] - 1];
  held[l] := held[l] - 1;
  lane_batch[l] := lane_batch[l] + LANES;
  lane_prims[l] := 0;
end;

procedure append(l: lane_t; m: mask_t);
var t: table_t;
var p: ptr_t;
begin
  if !group_open[l] then
    assert in_flight[l] < GROUP_CAP "group cap exceeded";
    group_open[l] := true;
    in_flight[l] := in_flight[l] + 1;
  end;

  -- allocate and write the table entry
  assert table_used[l] < TABLE "table overflow";
  t := table_next[l];
  assert !table[l][t].live "table entry reused while referenced";
  table[l][t].live := true;
  table[l][t].tag.batch := lane_batch[l];
  table[l][t].tag.prim := lane_prims[l];
  table[l][t].refs := 0;
  table_next[l] := (t + 1) % TABLE;
  table_used[l] := table_used[l] + 1;

  -- one queue entry in every covered bin
  for b: bin_t do
    if m[b] then
      p := write_ptr[l][b];
      assert occupancy(p, read_seen[l][b]) < SEGMENT "segment overflow";
      assert !segment[l][b][p % SEGMENT].used "segment slot reused while referenced";
      segment[l][b][p % SEGMENT].used := true;
      segment[l][b][p % SEGMENT].covered := false;
      segment[l][b][p % SEGMENT].index := t;
      segment[l][b][p % SEGMENT].last := false;
      segment[l][b][p % SEGMENT].tag := table[l][t].tag;
      table[l][t].refs := table[l][t].refs + 1;
      write_ptr[l][b] := (p + 1) % (2*SEGMENT);
      group_mask[l][b] := true;
    end;
  end;

  group_prims[l] := group_prims[l] + 1;
  lane_prims[l] := lane_prims[l] + 1;
end;

-- Batch numbers are kept relative to the drain, so shift every one of
-- them down by a lane round once the drain has passed it. After a flush the
-- drain can start above a dropped batch that a lane still holds, so the shift
-- also waits for every lane's oldest batch. Empty records can be taken past
-- the holder, so it waits for the holder's batch too.
procedure rebase();
begin
  while drain_batch >= LANES & forall l: lane_t do lane_batch[l] >= LANES end
    & (isundefined(drain_group.batch) | drain_group.batch >= LANES)
  do
    drain_batch := drain_batch - LANES;
    if !isundefined(drain_group.batch) then
      drain_group.batch := drain_group.batch - LANES;
    end;
    for l: lane_t do
      source_batch[l] := source_batch[l] - LANES;
      lane_batch[l] := lane_batch[l] - LANES;
      for s: group_slot_t do
        if s < record_count[l] then
          records[l][s].batch := records[l][s].batch - LANES;
        end;
      end;
      for t: table_t do
        if table[l][t].refs > 0 then
          table[l][t].tag.batch := table[l][t].tag.batch - LANES;
        end;
      end;
      for b: bin_t do
        for e: entry_t do
          if segment[l][b][e].used then
            segment[l][b][e].tag.batch := segment[l][b][e].tag.batch - LANES;
          end;
        end;
      end;
      if skip[l] then
        floor[l] := floor[l] - LANES;
      end;
      if start_valid[l] then
        start_batch[l] := start_batch[l] - LANES;
      end;
    end;
  end;
end;

-- While the drain is in reset its number means nothing, so the lanes set the base.
-- A lane's records before the drain starts are of its first kept batch or later.
procedure measure_from_lanes();
begin
  drain_batch := lane_batch[0];
  for l: lane_t do
    if lane_batch[l] < drain_batch then
      drain_batch := lane_batch[l];
    end;
    if start_valid[l] & start_batch[l] < drain_batch then
      drain_batch := start_batch[l];
    end;
  end;
  rebase();
end;

-- A dropped batch can hold the shift back, so shift again once it ends. A reset
-- that comes while the drain runs keeps the drain's number as the base until the
-- flush has cleared the records.
procedure drop_rebase();
begin
  if drain_state = DRAIN_START | flushing | exists l: lane_t do start_valid[l] end then
    measure_from_lanes();
  else
    rebase();
  end;
end;

procedure next_batch();
begin
  drain_batch := drain_batch + 1;
  rebase();
end;

-- Drain

procedure drain_next_bin();
var found: boolean;
var l: lane_t;
begin
  found := false;
  for b: bin_t do
    if !found & b > drain_bin & drain_group.mask[b] then
      drain_bin := b;
      found := true;
    end;
  end;
  if !found then
    -- the group's last capture is done, so return it
    l := lane_of(drain_group.batch);
    returned[l] := (returned[l] + 1) % (2*GROUP_CAP);

    -- count down every waiting count above zero
    for w: wait_slot_t do
      if w < empty_waiting[l] & ahead[l][w] > 0 then
        ahead[l][w] := ahead[l][w] - 1;
      end;
    end;

    if drain_group.end_of_batch then
      clear drain_last;
    end;
    undefine drain_group;
    undefine drain_bin;
    drain_state := DRAIN_IDLE;
    rebase();
  end;
end;

procedure raster_side_clear();
begin
  for l: lane_t do
    for b: bin_t do
      read_ptr[l][b] := 0;
    end;
    returned[l] := 0;
  end;
end;

-- Move the pointers and counts of an empty segment or an idle lane back to
-- zero. The protocol cannot tell these states apart, and keeping them
-- distinct multiplies the state count.
procedure settle_segment(l: lane_t; b: bin_t);
begin
  if write_ptr[l][b] = read_seen[l][b] & write_ptr[l][b] = read_ptr[l][b]
     & !(exists s: pointer_slot_t do s < pointer_count[l] & pointers[l][s].bin = b end)
  then
    write_ptr[l][b] := 0;
    read_seen[l][b] := 0;
    read_ptr[l][b] := 0;
  end;
end;

procedure settle_lane(l: lane_t);
begin
  if table_used[l] = 0 then
    table_next[l] := 0;
  end;
  if in_flight[l] = 0 & returned_seen[l] = returned[l] then
    returned_seen[l] := 0;
    returned[l] := 0;
  end;
end;

-- Rule guards

function can_append(l: lane_t; bits: 0..(1 << BINS) - 1; last: boolean): boolean;
begin
  return held[l] > 0 & !lane_held[l][0].dropped
    & lane_prims[l] < BATCH_PRIMS
    & (!last | lane_held[l][0].complete)
    & (group_open[l] & group_prims[l] < GROUP_MAX | !group_open[l] & in_flight[l] < GROUP_CAP)
    & table_used[l] < TABLE
    & (forall b: bin_t do ((bits >> b) & 1) = 1 -> room(l, b) end);
end;

function can_end(l: lane_t): boolean;
begin
  return held[l] > 0 & !lane_held[l][0].dropped & lane_held[l][0].complete & !cut_beat[l]
    & (group_open[l] | in_flight[l] < GROUP_CAP);
end;

-- A full group is cut when the lane's next beat is a primitive
function can_cut(l: lane_t): boolean;
begin
  return held[l] > 0 & !lane_held[l][0].dropped
    & group_open[l] & group_prims[l] = GROUP_MAX
    & lane_prims[l] < BATCH_PRIMS;
end;

function can_drop(l: lane_t; last: boolean): boolean;
begin
  return held[l] > 0 & lane_held[l][0].dropped
    & lane_prims[l] < BATCH_PRIMS
    & (!last | lane_held[l][0].complete);
end;

function can_drop_end(l: lane_t): boolean;
begin
  return held[l] > 0 & lane_held[l][0].dropped & lane_held[l][0].complete;
end;

function can_absorb_return(l: lane_t): boolean;
begin
  return !flushing & returned_seen[l] != returned[l];
end;

function can_absorb_pointer(l: lane_t): boolean;
begin
  return !flushing & pointer_count[l] > 0;
end;

-- Stepping through batches needs no holder, because a dropped batch has no
-- record and an empty record does not use the holder.
function drain_steps(): boolean;
begin
  return drain_state = DRAIN_IDLE | drain_state = DRAIN_VISIT;
end;

function drain_at_floor(): boolean;
begin
  return drain_steps() & skip[lane_of(drain_batch)]
    & drain_batch = floor[lane_of(drain_batch)];
end;

function drain_can_skip(): boolean;
begin
  return drain_steps() & skip[lane_of(drain_batch)]
    & drain_batch != floor[lane_of(drain_batch)];
end;

function record_empty(l: lane_t): boolean;
begin
  return !(exists b: bin_t do records[l][0].mask[b] end);
end;

-- A non-empty record needs a free holder
function drain_can_take(): boolean;
var l: lane_t;
begin
  l := lane_of(drain_batch);
  return drain_steps() & !skip[l] & record_count[l] > 0
    & (drain_state = DRAIN_IDLE | record_empty(l));
end;

function holder_lane(): lane_t;
begin
  return lane_of(drain_group.batch);
end;

function drain_can_read(): boolean;
begin
  return drain_state = DRAIN_VISIT & !out_valid
    & pointer_count[holder_lane()] < POINTER_DEPTH;
end;

-- Non-empty groups of the lane taken and not returned, which is at most the
-- holder's group because a read and its capture are one step
function groups_out(l: lane_t): 0..1;
begin
  if drain_state = DRAIN_VISIT & holder_lane() = l then
    return 1;
  end;
  return 0;
end;

function drain_can_start(): boolean;
begin
  return drain_state = DRAIN_START & forall l: lane_t do start_valid[l] end;
end;

-- Some step of the block itself can be taken, without the source or the
-- refetch port doing anything
function block_moves(): boolean;
begin
  return (beat_valid & export_ready())
    | (exists l: lane_t do
         can_end(l) | can_cut(l) | can_drop_end(l) | can_absorb_return(l) | can_absorb_pointer(l)
         | empty_waiting[l] > 0 & ahead[l][0] = 0
         | can_drop(l, false) | can_drop(l, true)
         | exists bits: 1..(1 << BINS) - 1 do can_append(l, bits, false) | can_append(l, bits, true) end
       end)
    | drain_at_floor() | drain_can_skip() | drain_can_take() | drain_can_read() | drain_can_start()
    | raster_reset | flushing;
end;

startstate
begin
  for l: lane_t do
    source_batch[l] := l;
    source_started[l] := false;
    beat[l] := SLOT_EMPTY;
    held[l] := 0;
    lane_batch[l] := l;
    undefine lane_held[l];
    lane_prims[l] := 0;
    group_open[l] := false;
    group_prims[l] := 0;
    clear group_mask[l];
    cut_beat[l] := false;
    in_flight[l] := 0;
    undefine sizes[l];
    size_count[l] := 0;
    table_next[l] := 0;
    table_used[l] := 0;
    for t: table_t do
      table[l][t].live := false;
      undefine table[l][t].tag;
      table[l][t].refs := 0;
    end;
    for b: bin_t do
      write_ptr[l][b] := 0;
      read_seen[l][b] := 0;
      read_ptr[l][b] := 0;
      for s: entry_t do
        segment[l][b][s].used := false;
        undefine segment[l][b][s].covered;
        undefine segment[l][b][s].index;
        undefine segment[l][b][s].last;
        undefine segment[l][b][s].tag;
      end;
    end;
    returned_seen[l] := 0;
    returned[l] := 0;
    undefine records[l];
    record_count[l] := 0;
    undefine pointers[l];
    pointer_count[l] := 0;
    start_valid[l] := false;
    undefine start_batch[l];
    skip[l] := false;
    undefine floor[l];
    empty_waiting[l] := 0;
    undefine ahead[l];
  end;
  beat_valid := false;
  drain_state := DRAIN_IDLE;
  drain_batch := 0;
  undefine drain_group;
  undefine drain_bin;
  clear drain_last;
  out_valid := false;
  raster_reset := false;
  flushing := false;
end;

-- Source offers a beat and holds it until export_ready

ruleset pick: 1..(1 << LANES) - 1; ends: 0..(1 << LANES) - 1 do
  rule "offer beat"
    !beat_valid
    & (forall l: lane_t do ((pick >> l) & 1) = 1 -> may_send(l) end)
    & (forall l: lane_t do ((ends >> l) & 1) = 1 -> (((pick >> l) & 1) = 1 & !source_started[l]) end)
  ==>
  begin
    for l: lane_t do
      if ((pick >> l) & 1) = 0 then
        beat[l] := SLOT_EMPTY;
      elsif source_started[l] then
        beat[l] := SLOT_TAIL;
      elsif ((ends >> l) & 1) = 1 then
        beat[l] := SLOT_HEAD_LAST;
      else
        beat[l] := SLOT_HEAD;
      end;
    end;
    beat_valid := true;
  end;
end;

rule "export transfer"
  beat_valid & export_ready()
==>
begin
  for l: lane_t do
    if beat[l] != SLOT_EMPTY then
      lane_take(l, beat[l]);
      source_sent(l, beat[l]);
    end;
    beat[l] := SLOT_EMPTY;
  end;
  beat_valid := false;
end;

-- Appender takes the lane's next beat

ruleset l: lane_t; bits: 1..(1 << BINS) - 1; last: boolean do
  rule "append primitive"
    can_append(l, bits, last)
  ==>
  var m: mask_t;
  begin
    for b: bin_t do
      m[b] := ((bits >> b) & 1) = 1;
    end;
    append(l, m);
    cut_beat[l] := false;
    if last then
      close_group(l, true);
      finish_batch(l);
    end;
  end;
end;

ruleset l: lane_t do
  rule "cut full group"
    can_cut(l)
  ==>
  begin
    -- The beat stays on the interface, so the next step of this lane must take
    -- it as a primitive. Without the mark the batch end could follow the cut.
    close_group(l, false);
    cut_beat[l] := true;
  end;
end;

ruleset l: lane_t do
  rule "append batch end"
    can_end(l)
  ==>
  begin
    -- only a batch with no primitive at all ends in an empty group
    assert group_open[l] | lane_prims[l] = 0 "empty group after a cut";
    if !group_open[l] then
      group_open[l] := true;
      in_flight[l] := in_flight[l] + 1;
    end;
    close_group(l, true);
    finish_batch(l);
  end;
end;

ruleset l: lane_t; last: boolean do
  rule "drop primitive"
    can_drop(l, last)
  ==>
  begin
    lane_prims[l] := lane_prims[l] + 1;
    if last then
      finish_batch(l);
      drop_rebase();
    end;
  end;
end;

ruleset l: lane_t do
  rule "drop batch end"
    can_drop_end(l)
  ==>
  begin
    finish_batch(l);
    drop_rebase();
  end;
end;

-- Appender takes returns from the drain

ruleset l: lane_t do
  rule "absorb returned group"
    can_absorb_return(l)
  ==>
  var t: table_t;
  begin
    assert size_count[l] > 0 "group returned that was never closed";
    for n: 1..GROUP_MAX do
      if n <= sizes[l][0] then
        t := (table_next[l] + TABLE - table_used[l]) % TABLE;
        assert table[l][t].live & table[l][t].refs = 0 "table entry freed while referenced";
        table[l][t].live := false;
        undefine table[l][t].tag;
        table_used[l] := table_used[l] - 1;
      end;
    end;
    for s: group_slot_t do
      if s < size_count[l] - 1 then
        sizes[l][s] := sizes[l][s + 1];
      end;
    end;
    undefine sizes[l][size_count[l] - 1];
    size_count[l] := size_count[l] - 1;
    in_flight[l] := in_flight[l] - 1;
    returned_seen[l] := (returned_seen[l] + 1) % (2*GROUP_CAP);
    settle_lane(l);
  end;
end;

ruleset l: lane_t do
  rule "absorb read pointer"
    can_absorb_pointer(l)
  ==>
  var b: bin_t;
  var p: ptr_t;
  begin
    b := pointers[l][0].bin;
    p := pointers[l][0].ptr;
    assert occupancy(p, read_seen[l][b]) > 0
      & occupancy(p, read_seen[l][b]) <= occupancy(write_ptr[l][b], read_seen[l][b])
      "read pointer outside the written entries";
    read_seen[l][b] := p;
    for s: pointer_slot_t do
      if s < pointer_count[l] - 1 then
        pointers[l][s] := pointers[l][s + 1];
      end;
    end;
    undefine pointers[l][pointer_count[l] - 1];
    pointer_count[l] := pointer_count[l] - 1;
    settle_segment(l, b);
  end;
end;

-- Drain

rule "drain reaches floor"
  drain_at_floor()
==>
begin
  skip[lane_of(drain_batch)] := false;
end;

rule "drain skips dropped batch"
  drain_can_skip()
==>
begin
  next_batch();
end;

rule "drain takes group"
  drain_can_take()
==>
var l: lane_t;
var ending: boolean;
begin
  l := lane_of(drain_batch);
  assert records[l][0].batch = drain_batch "group record of an unexpected batch";
  if exists b: bin_t do records[l][0].mask[b] end then
    drain_group := records[l][0];
    drain_state := DRAIN_VISIT;
    drain_bin := 0;
    if !drain_group.mask[0] then
      drain_next_bin();
    end;
  else
    -- An empty group never enters the holder. Its count is one while the
    -- holder still reads a group of the same lane from an earlier batch.
    assert empty_waiting[l] < EMPTY_WAIT "empty group queue overflow";
    cover "empty record taken while the holder is busy" drain_state = DRAIN_VISIT;
    ahead[l][empty_waiting[l]] := groups_out(l);
    empty_waiting[l] := empty_waiting[l] + 1;
  end;
  ending := records[l][0].end_of_batch;

  for s: group_slot_t do
    if s < record_count[l] - 1 then
      records[l][s] := records[l][s + 1];
    end;
  end;
  undefine records[l][record_count[l] - 1];
  record_count[l] := record_count[l] - 1;

  if ending then
    next_batch();
  end;
end;

-- The lane's later groups can be returned before a waiting empty group
ruleset l: lane_t do
  rule "drain returns empty group"
    empty_waiting[l] > 0 & ahead[l][0] = 0
  ==>
  begin
    returned[l] := (returned[l] + 1) % (2*GROUP_CAP);
    for w: wait_slot_t do
      if w + 1 < empty_waiting[l] then
        ahead[l][w] := ahead[l][w + 1];
      end;
    end;
    undefine ahead[l][empty_waiting[l] - 1];
    empty_waiting[l] := empty_waiting[l] - 1;
  end;
end;

rule "drain reads entry"
  drain_can_read()
==>
var l: lane_t;
var p: ptr_t;
var t: table_t;
var flagged: boolean;
begin
  l := holder_lane();
  p := read_ptr[l][drain_bin];

  -- queue entry
  alias e: segment[l][drain_bin][p % SEGMENT] do
    assert e.used & e.covered "read of an entry no group record covers";
    assert e.tag.batch = drain_group.batch "entry of another batch";
    assert e.tag.prim + 1 > drain_last[drain_bin] "bin order broken";
    t := e.index;
    flagged := e.last;
    assert table[l][t].live & table[l][t].tag = e.tag "table entry reused while referenced";
    drain_last[drain_bin] := e.tag.prim + 1;
    e.used := false;
    undefine e.covered;
    undefine e.index;
    undefine e.last;
    undefine e.tag;
  end;

  -- table read, captured into the output register
  table[l][t].refs := table[l][t].refs - 1;
  if table[l][t].refs = 0 then
    undefine table[l][t].tag;
  end;
  out_valid := true;

  if flagged then
    read_ptr[l][drain_bin] := row_after(p);
    pointers[l][pointer_count[l]].bin := drain_bin;
    pointers[l][pointer_count[l]].ptr := read_ptr[l][drain_bin];
    pointer_count[l] := pointer_count[l] + 1;
    drain_next_bin();
  else
    read_ptr[l][drain_bin] := (p + 1) % (2*SEGMENT);
  end;
end;

rule "refetch takes word"
  out_valid
==>
begin
  out_valid := false;
end;

-- Raster reset alone

rule "raster reset"
  RASTER_RESET & !raster_reset
==>
begin
  raster_reset := true;

  -- The holder's entries stay in the table until the flush, so its batch
  -- is the base meanwhile rather than the batch of the next record.
  if drain_state = DRAIN_VISIT then
    drain_batch := drain_group.batch;
  end;
  drain_state := DRAIN_RESET;
  undefine drain_group;
  undefine drain_bin;
  clear drain_last;
  out_valid := false;
  for l: lane_t do
    skip[l] := false;
    undefine floor[l];
    empty_waiting[l] := 0;
    undefine ahead[l];
  end;
  if !HANDSHAKE_CLEAR then
    raster_side_clear();
  end;
end;

rule "flush starts"
  raster_reset & !flushing
==>
begin
  flushing := true;
  for l: lane_t do
    for h: held_t do
      if h < held[l] then
        lane_held[l][h].dropped := true;
      end;
    end;
    group_open[l] := false;
    group_prims[l] := 0;
    clear group_mask[l];
    cut_beat[l] := false;
    in_flight[l] := 0;
    undefine sizes[l];
    size_count[l] := 0;
    table_next[l] := 0;
    table_used[l] := 0;
    for t: table_t do
      table[l][t].live := false;
      undefine table[l][t].tag;
      table[l][t].refs := 0;
    end;
    for b: bin_t do
      write_ptr[l][b] := 0;
      read_seen[l][b] := 0;
      for s: entry_t do
        segment[l][b][s].used := false;
        undefine segment[l][b][s].covered;
        undefine segment[l][b][s].index;
        undefine segment[l][b][s].last;
        undefine segment[l][b][s].tag;
      end;
    end;
    returned_seen[l] := 0;
    undefine records[l];
    record_count[l] := 0;
    undefine pointers[l];
    pointer_count[l] := 0;
    start_valid[l] := false;
    undefine start_batch[l];
  end;

  measure_from_lanes();
end;

rule "raster reset released"
  raster_reset & flushing
==>
begin
  raster_reset := false;
  drain_state := DRAIN_START;
  if HANDSHAKE_CLEAR then
    raster_side_clear();
  end;
end;

rule "flush ends"
  flushing & !raster_reset
==>
begin
  -- Name the batch after the last header each lane took. No header is taken in the
  -- flush, so every batch the lane holds is already dropped.
  flushing := false;
  for l: lane_t do
    assert forall h: held_t do h < held[l] -> lane_held[l][h].dropped end
      "batch taken during the flush";
    start_valid[l] := true;
    start_batch[l] := lane_batch[l] + held[l] * LANES;
  end;
  measure_from_lanes();
end;

rule "drain starts"
  drain_can_start()
==>
var lowest: batch_t;
begin
  lowest := start_batch[0];
  for l: lane_t do
    if start_batch[l] < lowest then
      lowest := start_batch[l];
    end;
  end;
  for l: lane_t do
    floor[l] := start_batch[l];
    skip[l] := true;
    start_valid[l] := false;
    undefine start_batch[l];
  end;
  drain_batch := lowest;
  clear drain_last;
  drain_state := DRAIN_IDLE;
  rebase();
end;

-- Properties

invariant "no deadlock"
  !beat_valid | out_valid | block_moves();

invariant "no segment overflow"
  flushing | raster_reset | forall l: lane_t do forall b: bin_t do
    occupancy(write_ptr[l][b], read_ptr[l][b]) <= SEGMENT
  end end;

invariant "appender never sees more room than the drain freed"
  flushing | raster_reset | drain_state = DRAIN_START |
  forall l: lane_t do forall b: bin_t do
    occupancy(write_ptr[l][b], read_seen[l][b]) >= occupancy(write_ptr[l][b], read_ptr[l][b])
  end end;

invariant "group cap counts every group"
  flushing | forall l: lane_t do
    in_flight[l] = size_count[l] + (group_open[l] ? 1 : 0)
  end;

invariant "drain takes the next closed group"
  forall l: lane_t do forall s: group_slot_t do
    (s < record_count[l] & records[l][s].batch = drain_batch
     & (drain_state = DRAIN_IDLE
        | drain_state = DRAIN_VISIT & !(exists b: bin_t do records[l][s].mask[b] end)))
      -> (l = lane_of(drain_batch) & records[l][0].batch = drain_batch
          & (drain_can_take() | drain_at_floor()))
  end end;

liveness "everything sent is drained"
  !CHECK_LIVENESS |
  !raster_reset & !flushing & drain_state = DRAIN_IDLE & !beat_valid & !out_valid
  & (forall l: lane_t do
       !source_started[l] & held[l] = 0 & in_flight[l] = 0 & record_count[l] = 0
       & pointer_count[l] = 0 & returned_seen[l] = returned[l] & !start_valid[l]
     end)
  & (exists l: lane_t do
       drain_batch = source_batch[l]
       & forall o: lane_t do source_batch[o] < drain_batch + LANES end
     end);

cover "segment full" exists l: lane_t do exists b: bin_t do
  held[l] > 0 & !room(l, b) end end;
cover "table full" exists l: lane_t do table_used[l] = TABLE end;
cover "group cap reached" exists l: lane_t do in_flight[l] = GROUP_CAP end;
cover "full group held open" exists l: lane_t do
  group_open[l] & group_prims[l] = GROUP_MAX end;
cover "empty group waits behind another lane" drain_state = DRAIN_VISIT
  & exists l: lane_t do l != holder_lane() & empty_waiting[l] > 0 end;
-- Needs a group cap of 2
cover "empty group waits for its lane's group in the holder" GROUP_CAP < 2
  | exists l: lane_t do empty_waiting[l] > 0 & ahead[l][0] > 0 end;
cover "row padding" exists l: lane_t do exists b: bin_t do
  occupancy(write_ptr[l][b], read_seen[l][b]) > used_slots(l, b) end end;
cover "export stalled by a lane" beat_valid & !flushing & !export_ready();
-- A kept batch waits while the lane drops the end of an older one
cover "dropped batch ends after the flush" !RASTER_RESET | !flushing & exists l: lane_t do
  held[l] > 1 & lane_held[l][0].dropped & lane_held[l][0].complete
  & !lane_held[l][held[l] - 1].dropped end;
cover "drain skips after flush" !RASTER_RESET | drain_can_skip();
