-- Bin queue pipeline model

const
  BINS: 2;
  SEGMENT: 4;
  ROW: 2;
  TABLE: 2;
  GROUP_MAX: 2;
  GROUP_CAP: 2;
  BATCH_PRIMS: 3;
  POINTER_DEPTH: 2;
  BATCH_LIMIT: GROUP_CAP + 2;

  -- Waiting empty groups a lane. The group cap counts them, so a queue as
  -- deep as the cap never overflows.
  EMPTY_WAIT: GROUP_CAP;

  -- A waiting empty group is returned only once its count of earlier groups
  -- is zero, and only in a raster cycle with no other return. Without the
  -- first the appender frees a group whose last table read is still held.
  -- Without the second the Gray-coded returned-group count can step by two.
  RETURN_IN_ORDER: true;
  SINGLE_RETURN: true;

  -- Each group's run in a bin starts on a fresh row
  FRESH_ROW: true;

  -- The liveness check takes about 20 s a million states after the search,
  -- so it runs on a smaller configuration of its own.
  CHECK_LIVENESS: false;

type
  bin_t: 0..BINS-1;
  ptr_t: 0..2*SEGMENT-1;
  entry_t: 0..SEGMENT-1;
  row_t: 0..SEGMENT/ROW-1;
  table_t: 0..TABLE-1;
  count_t: 0..2*GROUP_CAP-1;
  pcount_t: 0..2*POINTER_DEPTH-1;
  prim_t: 0..BATCH_PRIMS-1;
  batch_t: 0..BATCH_LIMIT-1;
  group_slot_t: 0..GROUP_CAP-1;
  pointer_slot_t: 0..POINTER_DEPTH-1;
  wait_slot_t: 0..EMPTY_WAIT-1;
  mask_t: array [bin_t] of boolean;

  drain_state_t: enum { DRAIN_IDLE, DRAIN_ROW, DRAIN_ENTRY };

  tag_t: record
    batch: batch_t;
    prim: prim_t;
  end;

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

var
  -- primitive beat from the lane, held until prim_ready
  beat_valid: boolean;
  beat_has: boolean;
  beat_last: boolean;
  beat_mask: mask_t;
  lane_batch: batch_t;
  lane_prims: 0..BATCH_PRIMS;

  -- appender registers (core_clk)
  group_open: boolean;
  group_prims: 0..GROUP_MAX;
  group_mask: mask_t;
  in_flight: 0..GROUP_CAP;
  sizes: array [group_slot_t] of 0..GROUP_MAX;
  size_count: 0..GROUP_CAP;
  table_next: table_t;
  table_used: 0..TABLE;
  write_ptr: array [bin_t] of ptr_t;
  read_seen: array [bin_t] of ptr_t;
  returned_sync: count_t;
  returned_seen: count_t;
  record_mem: array [group_slot_t] of group_rec;
  record_wptr: count_t;
  pointer_rptr: pcount_t;
  pointer_wsync: pcount_t;

  -- memories, with ghost fields
  segment: array [bin_t] of array [entry_t] of entry_rec;
  table: array [table_t] of table_rec;

  -- drain registers (raster_clk)
  record_wsync: count_t;
  record_rptr: count_t;
  drain_state: drain_state_t;
  drain_batch: batch_t;
  drain_group: group_rec;
  drain_bin: bin_t;
  drain_last: array [bin_t] of 0..BATCH_PRIMS;
  row_data: array [entry_t] of entry_rec;
  read_ptr: array [bin_t] of ptr_t;
  table_valid: boolean;
  table_index: table_t;
  table_ends_group: boolean;
  out_valid: boolean;
  unreturned: 0..GROUP_CAP;
  empty_waiting: 0..EMPTY_WAIT;
  ahead: array [wait_slot_t] of 0..GROUP_CAP;
  returned: count_t;
  pointer_mem: array [pointer_slot_t] of pointer_rec;
  pointer_wptr: pcount_t;
  pointer_rsync: pcount_t;

  -- ghost: SRAM rows touched since the other clock's last edge
  queue_written: array [bin_t] of array [row_t] of boolean;
  queue_read: array [bin_t] of array [row_t] of boolean;
  table_written: array [table_t] of boolean;
  table_read: array [table_t] of boolean;

function occupancy(w: ptr_t; r: ptr_t): 0..2*SEGMENT-1;
begin
  return (w + 2*SEGMENT - r) % (2*SEGMENT);
end;

function row_after(p: ptr_t): ptr_t;
begin
  return ((p / ROW + 1) * ROW) % (2*SEGMENT);
end;

function next_run(p: ptr_t): ptr_t;
begin
  if FRESH_ROW then
    return row_after(p);
  end;
  return (p + 1) % (2*SEGMENT);
end;

function row_of(p: ptr_t): row_t;
begin
  return (p % SEGMENT) / ROW;
end;

function room(b: bin_t): boolean;
begin
  return occupancy(write_ptr[b], read_seen[b]) < SEGMENT;
end;

function records_waiting(): 0..2*GROUP_CAP-1;
begin
  return (record_wsync + 2*GROUP_CAP - record_rptr) % (2*GROUP_CAP);
end;

function next_record_empty(): boolean;
begin
  if records_waiting() = 0 then
    return false;
  end;
  return !(exists b: bin_t do record_mem[record_rptr % GROUP_CAP].mask[b] end);
end;

function pointers_waiting(): 0..2*POINTER_DEPTH-1;
begin
  return (pointer_wsync + 2*POINTER_DEPTH - pointer_rptr) % (2*POINTER_DEPTH);
end;

function pointer_room(): boolean;
begin
  return (pointer_wptr + 2*POINTER_DEPTH - pointer_rsync) % (2*POINTER_DEPTH) < POINTER_DEPTH;
end;

-- Appender stalls

-- A full group meets a primitive beat and closes without taking it
function beat_cuts(): boolean;
begin
  return beat_valid & group_open & group_prims = GROUP_MAX & beat_has;
end;

function beat_stalls(): boolean;
begin
  if !beat_valid then
    return false;
  end;
  if beat_cuts() then
    return true;
  end;
  if !group_open & in_flight = GROUP_CAP then
    return true;
  end;
  return beat_has & (table_used = TABLE | exists b: bin_t do beat_mask[b] & !room(b) end);
end;

-- Queue and table writes, checked against the drain's recent reads

procedure queue_write(b: bin_t; p: ptr_t);
begin
  assert !queue_read[b][row_of(p)] "queue row written and read in the same window";
  queue_written[b][row_of(p)] := true;
end;

procedure close_group(e: boolean; skip_flag: mask_t);
var last: ptr_t;
begin
  -- flag the last entry of each touched bin, then move to a fresh row
  for b: bin_t do
    if group_mask[b] then
      last := (write_ptr[b] + 2*SEGMENT - 1) % (2*SEGMENT);
      if !skip_flag[b] then
        queue_write(b, last);
      end;
      segment[b][last % SEGMENT].last := true;
      for s: entry_t do
        if segment[b][s].used then
          segment[b][s].covered := true;
        end;
      end;
      write_ptr[b] := next_run(last);
    end;
  end;

  -- record and size list
  assert (record_wptr + 2*GROUP_CAP - record_rptr) % (2*GROUP_CAP) < GROUP_CAP
    "group record FIFO overflow";
  record_mem[record_wptr % GROUP_CAP].batch := lane_batch;
  record_mem[record_wptr % GROUP_CAP].mask := group_mask;
  record_mem[record_wptr % GROUP_CAP].end_of_batch := e;
  record_wptr := (record_wptr + 1) % (2*GROUP_CAP);
  sizes[size_count] := group_prims;
  size_count := size_count + 1;
  group_open := false;
  group_prims := 0;
  clear group_mask;
end;

procedure append_beat();
var t: table_t;
var p: ptr_t;
var fresh: mask_t;
begin
  if !group_open then
    assert beat_has | lane_prims = 0 "empty group after a cut";
    group_open := true;
    in_flight := in_flight + 1;
  end;
  clear fresh;

  if beat_has then
    t := table_next;
    assert !table[t].live "table entry reused while referenced";
    assert !table_read[t] "table row written and read in the same window";
    table_written[t] := true;
    table[t].live := true;
    table[t].tag.batch := lane_batch;
    table[t].tag.prim := lane_prims;
    table[t].refs := 0;
    table_next := (t + 1) % TABLE;
    table_used := table_used + 1;

    for b: bin_t do
      if beat_mask[b] then
        p := write_ptr[b];
        assert occupancy(p, read_seen[b]) < SEGMENT "segment overflow";
        assert !segment[b][p % SEGMENT].used "segment slot reused while referenced";
        queue_write(b, p);
        segment[b][p % SEGMENT].used := true;
        segment[b][p % SEGMENT].covered := false;
        segment[b][p % SEGMENT].index := t;
        segment[b][p % SEGMENT].last := false;
        segment[b][p % SEGMENT].tag := table[t].tag;
        table[t].refs := table[t].refs + 1;
        write_ptr[b] := (p + 1) % (2*SEGMENT);
        group_mask[b] := true;
        fresh[b] := true;
      end;
    end;
    group_prims := group_prims + 1;
    lane_prims := lane_prims + 1;
  end;

  -- the flag rides on this beat's own entries, other bins get a masked write
  if beat_last then
    close_group(true, fresh);
    lane_batch := lane_batch + 1;
    lane_prims := 0;
  end;
end;

-- Drain steps

procedure next_bin();
var found: boolean;
begin
  found := false;
  for b: bin_t do
    if !found & b > drain_bin & drain_group.mask[b] then
      drain_bin := b;
      found := true;
    end;
  end;
  if found then
    drain_state := DRAIN_ROW;
  else
    undefine drain_bin;
    undefine drain_group;
    drain_state := DRAIN_IDLE;
  end;
end;

-- Batch numbers are kept relative to the oldest batch that the drain still
-- works on, which is the holder's while it is busy. Empty records taken past
-- the holder can move the base by more than one at an edge.
procedure rebase();
var base: batch_t;
begin
  base := drain_batch;
  if !isundefined(drain_group.batch) then
    base := drain_group.batch;
  end;
  if base > 0 then
    drain_batch := drain_batch - base;
    lane_batch := lane_batch - base;
    for s: group_slot_t do
      if !isundefined(record_mem[s].batch) then
        record_mem[s].batch := record_mem[s].batch - base;
      end;
    end;
    if !isundefined(drain_group.batch) then
      drain_group.batch := drain_group.batch - base;
    end;
    for t: table_t do
      if table[t].refs > 0 then
        table[t].tag.batch := table[t].tag.batch - base;
      end;
    end;
    for b: bin_t do
      for e: entry_t do
        if segment[b][e].used then
          segment[b][e].tag.batch := segment[b][e].tag.batch - base;
        end;
        if !isundefined(row_data[e].tag.batch) then
          row_data[e].tag.batch := row_data[e].tag.batch - base;
        end;
      end;
    end;
  end;
end;

procedure settle();
begin
  -- idle pointers and counts go back to zero, which the logic cannot tell apart
  for b: bin_t do
    if write_ptr[b] = read_seen[b] & write_ptr[b] = read_ptr[b]
       & pointer_wptr = pointer_rptr & pointer_wptr = pointer_wsync
       & pointer_wptr = pointer_rsync
       & (isundefined(drain_bin) | drain_bin != b)
       & !(exists r: row_t do queue_written[b][r] | queue_read[b][r] end)
    then
      write_ptr[b] := 0;
      read_seen[b] := 0;
      read_ptr[b] := 0;
    end;
  end;
  if table_used = 0 & !(exists t: table_t do table_written[t] | table_read[t] end) then
    table_next := 0;
  end;
  if in_flight = 0 & record_wptr = record_rptr & record_wptr = record_wsync
     & returned = returned_seen & returned = returned_sync
  then
    record_wptr := 0;
    record_rptr := 0;
    record_wsync := 0;
    returned := 0;
    returned_seen := 0;
    returned_sync := 0;
  end;
  if pointer_wptr = pointer_rptr & pointer_wptr = pointer_wsync & pointer_wptr = pointer_rsync
  then
    pointer_wptr := 0;
    pointer_rptr := 0;
    pointer_wsync := 0;
    pointer_rsync := 0;
  end;
end;

-- The lane may offer its next beat once the current one is taken
function offer_ok(choice: 0..(2 << BINS) - 1): boolean;
var taken: boolean;
var prims: 0..BATCH_PRIMS;
begin
  if choice = 0 then
    return true;
  end;
  taken := beat_valid & !beat_stalls();
  if beat_valid & !taken then
    return false;
  end;
  if taken & beat_last then
    prims := 0;
  elsif taken & beat_has then
    prims := lane_prims + 1;
  else
    prims := lane_prims;
  end;
  return choice < 2 | prims < BATCH_PRIMS;
end;

startstate
begin
  beat_valid := false;
  undefine beat_has;
  undefine beat_last;
  undefine beat_mask;
  lane_batch := 0;
  lane_prims := 0;
  group_open := false;
  group_prims := 0;
  clear group_mask;
  in_flight := 0;
  undefine sizes;
  size_count := 0;
  table_next := 0;
  table_used := 0;
  for b: bin_t do
    write_ptr[b] := 0;
    read_seen[b] := 0;
    read_ptr[b] := 0;
    for s: entry_t do
      segment[b][s].used := false;
      undefine segment[b][s].covered;
      undefine segment[b][s].index;
      undefine segment[b][s].last;
      undefine segment[b][s].tag;
    end;
  end;
  for t: table_t do
    table[t].live := false;
    undefine table[t].tag;
    table[t].refs := 0;
  end;
  returned_sync := 0;
  returned_seen := 0;
  undefine record_mem;
  record_wptr := 0;
  pointer_rptr := 0;
  pointer_wsync := 0;
  record_wsync := 0;
  record_rptr := 0;
  drain_state := DRAIN_IDLE;
  drain_batch := 0;
  undefine drain_group;
  undefine drain_bin;
  clear drain_last;
  undefine row_data;
  table_valid := false;
  undefine table_index;
  undefine table_ends_group;
  out_valid := false;
  unreturned := 0;
  empty_waiting := 0;
  undefine ahead;
  returned := 0;
  undefine pointer_mem;
  pointer_wptr := 0;
  pointer_rsync := 0;
  clear queue_written;
  clear queue_read;
  clear table_written;
  clear table_read;
end;

-- One core_clk edge: the appender, its synchronizers and the lane's next beat.
-- The choice picks the beat that the lane offers after this edge: 0 none,
-- 1 an empty end of batch, otherwise a primitive with a bin mask and a last bit.

ruleset choice: 0..(2 << BINS) - 1 do
  rule "core_clk edge"
    offer_ok(choice)
  ==>
  var taken: boolean;
  var has: boolean;
  var last: boolean;
  var bits: 0..(1 << BINS) - 1;
  var cut: boolean;
  var pop_return: boolean;
  var pop_pointer: boolean;
  var freed: 0..GROUP_MAX;
  var none: mask_t;
  var t: table_t;
  begin
    -- decide from the registers before the edge
    taken := beat_valid & !beat_stalls();
    cut := beat_cuts();
    pop_return := returned_seen != returned_sync;
    pop_pointer := pointers_waiting() > 0;
    bits := choice / 2;
    has := bits != 0;
    last := (choice % 2) = 1;

    -- appender
    if cut then
      clear none;
      close_group(false, none);
    end;
    if taken then
      append_beat();
      beat_valid := false;
      undefine beat_has;
      undefine beat_last;
      undefine beat_mask;
    end;

    -- returned groups free their table entries
    if pop_return then
      assert size_count > 0 "group returned that was never closed";
      freed := sizes[0];
      for s: group_slot_t do
        if s < size_count - 1 then
          sizes[s] := sizes[s + 1];
        end;
      end;
      undefine sizes[size_count - 1];
      size_count := size_count - 1;
      for n: 1..GROUP_MAX do
        if n <= freed then
          t := (table_next + TABLE - table_used) % TABLE;

          -- a held table read still refers to its entry
          assert table[t].live & table[t].refs = 0 & !(table_valid & table_index = t)
            "table entry freed while referenced";
          table[t].live := false;
          undefine table[t].tag;
          table_used := table_used - 1;
        end;
      end;
      in_flight := in_flight - 1;
      returned_seen := (returned_seen + 1) % (2*GROUP_CAP);
    end;

    -- returned read pointers set the full flags
    if pop_pointer then
      alias r: pointer_mem[pointer_rptr % POINTER_DEPTH] do
        assert occupancy(r.ptr, read_seen[r.bin]) > 0
          & occupancy(r.ptr, read_seen[r.bin]) <= occupancy(write_ptr[r.bin], read_seen[r.bin])
          "read pointer outside the written entries";
        read_seen[r.bin] := r.ptr;
        undefine r;
      end;
      pointer_rptr := (pointer_rptr + 1) % (2*POINTER_DEPTH);
    end;

    -- One flop a synchronizer gives the shortest crossing delay, which is the
    -- hard case for the row checks. The RTL uses two.
    returned_sync := returned;
    pointer_wsync := pointer_wptr;

    clear queue_read;
    clear table_read;

    -- the lane's next beat
    if choice != 0 then
      beat_valid := true;
      beat_has := has;
      beat_last := last;
      for b: bin_t do
        beat_mask[b] := ((bits >> b) & 1) = 1;
      end;
    end;

    settle();
  end;
end;

-- One raster_clk edge: refetch port, table capture and the drain's next step.
-- The other lanes are not modelled, but a group that one of them returns at
-- this edge (other) holds the waiting empty group back.

ruleset ready: boolean; other: boolean do
  rule "raster_clk edge"
    true
  ==>
  var out_free: boolean;
  var capture: boolean;
  var p: ptr_t;
  var flagged: boolean;
  var ends: boolean;
  var waiting: 0..2*GROUP_CAP-1;
  var returns: 0..2;
  var data_held: boolean;
  var empty_held: 0..EMPTY_WAIT;
  var lane_return: boolean;
  var empty_return: boolean;
  var record_empty: boolean;
  var take: boolean;
  var bins_left: boolean;
  begin
    returns := 0;
    data_held := table_valid;
    empty_held := empty_waiting;

    -- decide from the registers before the edge
    out_free := !out_valid | ready;
    capture := table_valid & out_free;
    lane_return := capture & table_ends_group;
    waiting := records_waiting();
    empty_return := empty_held > 0
      & (!RETURN_IN_ORDER | ahead[0] = 0)
      & (!SINGLE_RETURN | !lane_return & !other);

    -- an empty record is taken at any time, a non-empty one into a free holder
    record_empty := next_record_empty();
    take := waiting > 0 & (record_empty | drain_state = DRAIN_IDLE);
    bins_left := drain_state != DRAIN_IDLE
      & exists b: bin_t do b > drain_bin & drain_group.mask[b] end;

    -- refetch port
    if out_valid & ready then
      out_valid := false;
    end;

    -- the table read data moves to the output register
    if capture then
      out_valid := true;
      table_valid := false;
      if table_ends_group then
        returned := (returned + 1) % (2*GROUP_CAP);
        returns := returns + 1;
      end;
      undefine table_index;
      undefine table_ends_group;
    end;

    -- count down every waiting count above zero
    if lane_return then
      unreturned := unreturned - 1;
      for w: wait_slot_t do
        if w < empty_held then
          if ahead[w] > 0 then
            ahead[w] := ahead[w] - 1;
          end;
        end;
      end;
    end;

    -- return the oldest waiting empty group, and move the others up
    if empty_return then
      returned := (returned + 1) % (2*GROUP_CAP);
      returns := returns + 1;
      for w: wait_slot_t do
        if w + 1 < empty_held then
          ahead[w] := ahead[w + 1];
        end;
      end;
      undefine ahead[empty_held - 1];
      empty_waiting := empty_held - 1;
    end;

    -- drain state machine
    switch drain_state
    case DRAIN_ROW:
      -- read one queue row into the row register
      p := read_ptr[drain_bin];
      assert !queue_written[drain_bin][row_of(p)] "queue row read and written in the same window";
      queue_read[drain_bin][row_of(p)] := true;
      for e: entry_t do
        if e / ROW = row_of(p) then
          row_data[e] := segment[drain_bin][e];
        else
          undefine row_data[e];
        end;
      end;
      drain_state := DRAIN_ENTRY;

    case DRAIN_ENTRY:
      -- one table read a cycle, while the table data register is free
      p := read_ptr[drain_bin];
      assert !isundefined(row_data[p % SEGMENT].used) & row_data[p % SEGMENT].used
        & row_data[p % SEGMENT].covered "read of an entry no group record covers";
      flagged := row_data[p % SEGMENT].last;
      if (!data_held | capture) & (!flagged | pointer_room()) then
        alias e: row_data[p % SEGMENT] do
          assert e.tag.batch = drain_group.batch "entry of another batch";
          assert e.tag.prim + 1 > drain_last[drain_bin] "bin order broken";
          assert !table_written[e.index] "table row read and written in the same window";
          assert table[e.index].live & table[e.index].tag = e.tag "table entry reused while referenced";
          table_read[e.index] := true;
          table[e.index].refs := table[e.index].refs - 1;
          table_valid := true;
          table_index := e.index;
          if table[e.index].refs = 0 then
            undefine table[e.index].tag;
          end;
          drain_last[drain_bin] := e.tag.prim + 1;
        end;
        segment[drain_bin][p % SEGMENT].used := false;
        undefine segment[drain_bin][p % SEGMENT].covered;
        undefine segment[drain_bin][p % SEGMENT].index;
        undefine segment[drain_bin][p % SEGMENT].last;
        undefine segment[drain_bin][p % SEGMENT].tag;
        undefine row_data[p % SEGMENT];

        ends := false;
        if flagged then
          read_ptr[drain_bin] := next_run(p);
          pointer_mem[pointer_wptr % POINTER_DEPTH].bin := drain_bin;
          pointer_mem[pointer_wptr % POINTER_DEPTH].ptr := read_ptr[drain_bin];
          pointer_wptr := (pointer_wptr + 1) % (2*POINTER_DEPTH);
          ends := !(exists b: bin_t do b > drain_bin & drain_group.mask[b] end);
          table_ends_group := ends;
          if ends & drain_group.end_of_batch then
            clear drain_last;
          end;
          next_bin();
        else
          read_ptr[drain_bin] := (p + 1) % (2*SEGMENT);
          table_ends_group := false;
          if read_ptr[drain_bin] % ROW = 0 then
            drain_state := DRAIN_ROW;
          end;
        end;
        if drain_state != DRAIN_ENTRY then
          undefine row_data;
        end;
      end;
    endswitch;

    -- take the next record in batch order
    if take then
      alias r: record_mem[record_rptr % GROUP_CAP] do
        assert r.batch = drain_batch "group record of an unexpected batch";
        if r.end_of_batch then
          drain_batch := drain_batch + 1;
        end;
        if record_empty then
          -- The empty group waits with the count of the lane's groups still out,
          -- less any returned at this edge. Check the depth from before this
          -- edge's return, so that a full queue is never written.
          assert empty_held < EMPTY_WAIT "empty group queue overflow";
          cover "empty record taken while the holder has bins to hand out" bins_left;
          ahead[empty_waiting] := unreturned;
          empty_waiting := empty_waiting + 1;
        else
          drain_group := r;
          unreturned := unreturned + 1;
          drain_bin := 0;
          if drain_group.mask[0] then
            drain_state := DRAIN_ROW;
          else
            next_bin();
          end;
        end;
        undefine r;
      end;
      record_rptr := (record_rptr + 1) % (2*GROUP_CAP);
    end;

    assert returns <= 1 "returned-group count stepped twice in one cycle";

    clear queue_written;
    clear table_written;

    -- synchronizers
    record_wsync := record_wptr;
    pointer_rsync := pointer_rptr;

    rebase();
    settle();
  end;
end;

-- Properties

invariant "no segment overflow"
  forall b: bin_t do occupancy(write_ptr[b], read_ptr[b]) <= SEGMENT end;

invariant "appender never sees more room than the drain freed"
  forall b: bin_t do
    occupancy(write_ptr[b], read_seen[b]) >= occupancy(write_ptr[b], read_ptr[b])
  end;

invariant "group cap counts every group"
  in_flight = size_count + (group_open ? 1 : 0);

invariant "drain never reads past the records it has"
  records_waiting() <= (record_wptr + 2*GROUP_CAP - record_rptr) % (2*GROUP_CAP);

liveness "everything sent is drained"
  !CHECK_LIVENESS |
  !beat_valid & lane_prims = 0 & !group_open & in_flight = 0
  & drain_state = DRAIN_IDLE & !table_valid & !out_valid
  & drain_batch = lane_batch;

cover "segment full" exists b: bin_t do beat_valid & beat_mask[b] & !room(b) end;
cover "table full" table_used = TABLE;
cover "group cap reached" in_flight = GROUP_CAP;
cover "refetch stall holds table data" table_valid & out_valid;
cover "pointer FIFO full" !pointer_room();
cover "group cut by a primitive beat" beat_cuts();
cover "empty group waits for an earlier return" empty_waiting > 0 & ahead[0] > 0;
cover "empty group waits while a later group is read" empty_waiting > 0 & drain_state = DRAIN_ENTRY;
cover "empty group queue full" empty_waiting = EMPTY_WAIT;
-- The capture at the next edge returns the later group first
cover "later group ends ahead of a waiting empty group" empty_waiting > 0 & ahead[0] = 0
  & table_valid & table_ends_group;
-- These need a group cap of 3
cover "later group read while an empty group waits for an earlier one" GROUP_CAP < 3
  | empty_waiting > 0 & ahead[0] > 0 & drain_state = DRAIN_ENTRY;
cover "two empty groups wait for an earlier return" GROUP_CAP < 3
  | empty_waiting > 1 & ahead[1] > 0;
