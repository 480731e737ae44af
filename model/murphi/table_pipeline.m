-- SIZES
const
  BUCKET_COUNT: 2;    -- the clear takes one cycle per bucket
  WAY_COUNT: 2;
  SLOT_COUNT: 2;
  COORD_COUNT: 3;     -- coordinates 0 and 1 share bucket 0, coordinate 2 is in bucket 1
  FACE_ROWS: 2;       -- bank reads of one face, the activity row last
  WINDOW_ROWS: 2;     -- bank reads of one target
  FILL_ROWS: 2;       -- bank writes of one packet

  -- Face rows after the first and window rows can be displaced by other bank users.
  BANK_STALLS: false;

  -- Cycles between the read and the write of a fill read-modify-write (0 is back to back).
  RMW_GAP: 0;

  -- Lookups of the bucket under a read-modify-write are held until its write.
  HOLD_SAME_BUCKET: true;

  -- The requester's looked-up target slot counts as a read in flight for the fill.
  REQUESTER_HOLDS_SLOT: true;

  -- The fill samples the busy signals only after its unmap write. With false it samples
  -- them in the cycle of its unmap read and writes rows straight after the unmap write.
  BUSY_SAMPLED_AFTER_UNMAP: true;

type
  Bucket: 0..BUCKET_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Slot: scalarset(SLOT_COUNT);
  Coord: 0..COORD_COUNT-1;
  FaceRow: 0..FACE_ROWS-1;
  WindowRow: 0..WINDOW_ROWS-1;
  FillRow: 0..FILL_ROWS-1;
  Gap: 0..RMW_GAP;

  Grant: enum { GRANT_NONE, GRANT_CLEAR, GRANT_FILL_WRITE, GRANT_FACE, GRANT_TARGET, GRANT_FILL_READ };
  Operation: enum { OP_WRITE, OP_REMOVE };
  FillState: enum {
    FILL_IDLE,
    FILL_UNMAP_READ, FILL_UNMAP_GAP, FILL_UNMAP_WRITE,
    FILL_WAIT, FILL_WRITING,
    FILL_COMMIT_READ, FILL_COMMIT_GAP, FILL_COMMIT_WRITE
  };
  Result: enum { RESULT_MAPPED, RESULT_REMOVED, RESULT_OVERFLOW };

  Entry: record
    valid: boolean;
    coord: Coord;
    slot: Slot;
  end;

  Home: record
    valid: boolean;
    bucket: Bucket;
    way: Way;
  end;

  Content: record
    writing: boolean;
    coord: Coord;
  end;

  Lookup: record
    valid: boolean;
    coord: Coord;
    hit: boolean;
    slot: Slot;
  end;

  FaceServer: record
    busy: boolean;
    coord: Coord;
    slot: Slot;
    row: FaceRow;
  end;

  Pending: record
    valid: boolean;
    coord: Coord;
    hit: boolean;
    slot: Slot;
    faces_ended: boolean;
  end;

  Window: record
    busy: boolean;
    coord: Coord;
    hit: boolean;
    slot: Slot;
    row: WindowRow;
  end;

  Fill: record
    state: FillState;
    operation: Operation;
    coord: Coord;
    slot: Slot;
    bucket: Bucket;
    row: FillRow;
    gap: Gap;
  end;

  Pulse: record
    valid: boolean;
    result: Result;
    coord: Coord;
    slot: Slot;
  end;

var
  table: array [Bucket] of array [Way] of Entry;
  slot_home: array [Slot] of Home;
  slot_content: array [Slot] of Content;
  clearing: boolean;
  clear_index: Bucket;

  face_request: Lookup;
  face_lookup: Lookup;
  face_server: FaceServer;

  target_request: Lookup;
  target_lookup: Lookup;
  pending: Pending;
  window: Window;

  fill: Fill;
  fill_done: Pulse;

-- TABLE AND SLOT FUNCTIONS

function bucket_of(coord: Coord): Bucket;
begin
  if coord = 2 then return 1; end;
  return 0;
end;

procedure table_lookup(var lookup: Lookup; coord: Coord);
var b: Bucket;
begin
  b := bucket_of(coord);
  lookup.valid := true;
  lookup.coord := coord;
  lookup.hit := false;
  undefine lookup.slot;
  for w: Way do
    if table[b][w].valid then
      if table[b][w].coord = coord then
        lookup.hit := true;
        lookup.slot := table[b][w].slot;
      end;
    end;
  end;
end;

procedure clear_lookup(var lookup: Lookup);
begin
  undefine lookup;
  lookup.valid := false;
end;

procedure clear_way(b: Bucket; w: Way);
begin
  undefine table[b][w];
  table[b][w].valid := false;
end;

procedure clear_fill();
begin
  undefine fill;
  fill.state := FILL_IDLE;
end;

procedure clear_pulse();
begin
  undefine fill_done;
  fill_done.valid := false;
end;

-- Every place that has looked the slot up and will still read rows of it.
function slot_read_pending(k: Slot): boolean;
begin
  return (face_lookup.valid & face_lookup.hit & face_lookup.slot = k)
       | (face_server.busy & face_server.slot = k)
       | (target_lookup.valid & target_lookup.hit & target_lookup.slot = k)
       | (pending.valid & pending.hit & pending.slot = k)
       | (window.busy & window.hit & window.slot = k);
end;

-- The busy signals that the fill path samples, all of them registers.
function slot_busy_signal(k: Slot): boolean;
begin
  return (face_server.busy & face_server.slot = k)
       | (REQUESTER_HOLDS_SLOT & pending.valid & pending.hit & pending.slot = k)
       | (window.busy & window.hit & window.slot = k);
end;

function fill_in_gap(): boolean;
begin
  return fill.state = FILL_UNMAP_GAP | fill.state = FILL_COMMIT_GAP;
end;

function held(coord: Coord): boolean;
begin
  return HOLD_SAME_BUCKET & fill_in_gap() & bucket_of(coord) = fill.bucket;
end;

procedure check_slot_read(k: Slot; coord: Coord);
begin
  assert !slot_content[k].writing "row read from a slot under write";
  assert slot_content[k].coord = coord "row read from a slot that holds another block";
end;

-- RESET

procedure core_reset();
begin
  undefine table;
  undefine slot_content;
  for k: Slot do
    undefine slot_home[k];
    slot_home[k].valid := false;
  end;
  clearing := true;
  clear_index := 0;

  clear_lookup(face_request);
  clear_lookup(face_lookup);
  undefine face_server;
  face_server.busy := false;

  clear_lookup(target_request);
  clear_lookup(target_lookup);
  undefine pending;
  pending.valid := false;
  undefine window;
  window.busy := false;

  clear_fill();
  clear_pulse();
end;

startstate "core reset"
begin
  core_reset();
end;

-- Reset is taken between any two edges. The table words become unknown, so a lookup
-- that reads a bucket before the clear has written it is an error.
rule "core reset"
  !clearing
==>
begin
  core_reset();
end;

-- INPUTS

ruleset c: Coord do
  rule "face request arrives"
    !face_request.valid
  ==>
  begin
    face_request.valid := true;
    face_request.coord := c;
  end;

  rule "target arrives"
    !clearing & !target_request.valid
  ==>
  begin
    target_request.valid := true;
    target_request.coord := c;
  end;

  rule "remove packet arrives"
    !clearing & fill.state = FILL_IDLE
  ==>
  begin
    fill.state := FILL_COMMIT_READ;
    fill.operation := OP_REMOVE;
    fill.coord := c;
    fill.bucket := bucket_of(c);
  end;
end;

ruleset c: Coord; k: Slot do
  rule "write packet arrives"
    !clearing & fill.state = FILL_IDLE
  ==>
  begin
    fill.operation := OP_WRITE;
    fill.coord := c;
    fill.slot := k;
    if slot_home[k].valid then
      fill.state := FILL_UNMAP_READ;
      fill.bucket := slot_home[k].bucket;
    else
      fill.state := FILL_WAIT;
    end;
  end;
end;

-- CLOCK EDGE

ruleset reader_stall: boolean; faces_end: boolean do
  rule "clock edge"
    BANK_STALLS | !reader_stall
  ==>
  var grant: Grant;
      b: Bucket;
      placed: boolean;
      slot_busy: boolean;
      read_pending: boolean;
  begin
    -- the fill samples the busy registers as they are before this edge
    slot_busy := false;
    read_pending := false;
    if fill.state = FILL_WAIT | fill.state = FILL_WRITING | fill.state = FILL_UNMAP_READ then
      slot_busy := slot_busy_signal(fill.slot);
      read_pending := slot_read_pending(fill.slot);
    end;

    -- port arbitration
    grant := GRANT_NONE;
    if clearing then
      grant := GRANT_CLEAR;
    elsif fill.state = FILL_UNMAP_WRITE | fill.state = FILL_COMMIT_WRITE then
      grant := GRANT_FILL_WRITE;
    elsif face_request.valid & !face_lookup.valid & !face_server.busy & !held(face_request.coord) then
      grant := GRANT_FACE;
    elsif target_request.valid & !target_lookup.valid & !pending.valid & !held(target_request.coord) then
      grant := GRANT_TARGET;
    elsif fill.state = FILL_UNMAP_READ | fill.state = FILL_COMMIT_READ then
      grant := GRANT_FILL_READ;
    end;

    -- pulse lasts one cycle
    clear_pulse();

    -- window
    if window.busy & !reader_stall then
      if window.hit then
        check_slot_read(window.slot, window.coord);
      end;
      if window.row = WINDOW_ROWS - 1 then
        undefine window;
        window.busy := false;
      else
        window.row := window.row + 1;
      end;
    elsif !window.busy & pending.valid & pending.faces_ended then
      window.busy := true;
      window.coord := pending.coord;
      window.hit := pending.hit;
      if pending.hit then
        window.slot := pending.slot;
      end;
      window.row := 0;
      undefine pending;
      pending.valid := false;
    end;

    -- requester
    if pending.valid & faces_end then
      pending.faces_ended := true;
    end;
    if target_lookup.valid then
      pending.valid := true;
      pending.coord := target_lookup.coord;
      pending.hit := target_lookup.hit;
      if target_lookup.hit then
        pending.slot := target_lookup.slot;
      end;
      pending.faces_ended := false;
      clear_lookup(target_lookup);
    end;

    -- face server, whose first row read is never displaced
    if face_server.busy & (face_server.row = 0 | !reader_stall) then
      check_slot_read(face_server.slot, face_server.coord);
      if face_server.row = FACE_ROWS - 1 then
        undefine face_server;
        face_server.busy := false;
      else
        face_server.row := face_server.row + 1;
      end;
    end;
    if face_lookup.valid then
      if face_lookup.hit then
        face_server.busy := true;
        face_server.coord := face_lookup.coord;
        face_server.slot := face_lookup.slot;
        face_server.row := 0;
      end;
      clear_lookup(face_lookup);
    end;

    -- face requests during the clear are answered with a miss
    if clearing & face_request.valid & !face_server.busy then
      clear_lookup(face_request);
    end;

    -- fill path
    switch fill.state
    case FILL_UNMAP_READ, FILL_COMMIT_READ:
      if grant = GRANT_FILL_READ
         & (BUSY_SAMPLED_AFTER_UNMAP | fill.state = FILL_COMMIT_READ | !slot_busy) then
        if RMW_GAP = 0 then
          fill.state := (fill.state = FILL_UNMAP_READ ? FILL_UNMAP_WRITE : FILL_COMMIT_WRITE);
        else
          fill.state := (fill.state = FILL_UNMAP_READ ? FILL_UNMAP_GAP : FILL_COMMIT_GAP);
          fill.gap := 1;
        end;
      end;
    case FILL_UNMAP_GAP, FILL_COMMIT_GAP:
      if fill.gap = RMW_GAP then
        fill.state := (fill.state = FILL_UNMAP_GAP ? FILL_UNMAP_WRITE : FILL_COMMIT_WRITE);
        undefine fill.gap;
      else
        fill.gap := fill.gap + 1;
      end;
    case FILL_UNMAP_WRITE:
      assert grant = GRANT_FILL_WRITE "unmap write not back to back";
      b := slot_home[fill.slot].bucket;
      clear_way(b, slot_home[fill.slot].way);
      undefine slot_home[fill.slot];
      slot_home[fill.slot].valid := false;
      if BUSY_SAMPLED_AFTER_UNMAP then
        fill.state := FILL_WAIT;
      else
        fill.state := FILL_WRITING;
        fill.row := 0;
      end;
      undefine fill.bucket;
    case FILL_WAIT:
      if !slot_busy then
        fill.state := FILL_WRITING;
        fill.row := 0;
      end;
    case FILL_WRITING:
      assert !read_pending "slot written while a read of it is in flight";
      assert !slot_home[fill.slot].valid "slot written while mapped";
      slot_content[fill.slot].coord := fill.coord;
      if fill.row = FILL_ROWS - 1 then
        slot_content[fill.slot].writing := false;
        fill.state := FILL_COMMIT_READ;
        fill.bucket := bucket_of(fill.coord);
        undefine fill.row;
      else
        slot_content[fill.slot].writing := true;
        fill.row := fill.row + 1;
      end;
    case FILL_COMMIT_WRITE:
      assert grant = GRANT_FILL_WRITE "commit write not back to back";
      b := fill.bucket;
      fill_done.valid := true;
      fill_done.coord := fill.coord;
      if fill.operation = OP_REMOVE then
        for w: Way do
          if table[b][w].valid then
            if table[b][w].coord = fill.coord then
              undefine slot_home[table[b][w].slot];
              slot_home[table[b][w].slot].valid := false;
              clear_way(b, w);
            end;
          end;
        end;
        fill_done.result := RESULT_REMOVED;
      else
        -- a way that holds the coordinate is replaced, else an empty way is taken
        placed := false;
        for w: Way do
          if !placed & table[b][w].valid then
            if table[b][w].coord = fill.coord then
              undefine slot_home[table[b][w].slot];
              slot_home[table[b][w].slot].valid := false;
              placed := true;
              table[b][w].slot := fill.slot;
              slot_home[fill.slot].valid := true;
              slot_home[fill.slot].bucket := b;
              slot_home[fill.slot].way := w;
            end;
          end;
        end;
        for w: Way do
          if !placed & !table[b][w].valid then
            placed := true;
            table[b][w].valid := true;
            table[b][w].coord := fill.coord;
            table[b][w].slot := fill.slot;
            slot_home[fill.slot].valid := true;
            slot_home[fill.slot].bucket := b;
            slot_home[fill.slot].way := w;
          end;
        end;
        fill_done.slot := fill.slot;
        fill_done.result := (placed ? RESULT_MAPPED : RESULT_OVERFLOW);
      end;
      clear_fill();
    else
    end;

    -- table port
    switch grant
    case GRANT_CLEAR:
      for w: Way do
        clear_way(clear_index, w);
      end;
      if clear_index = BUCKET_COUNT - 1 then
        clearing := false;
        undefine clear_index;
      else
        clear_index := clear_index + 1;
      end;
    case GRANT_FACE:
      table_lookup(face_lookup, face_request.coord);
      clear_lookup(face_request);
    case GRANT_TARGET:
      table_lookup(target_lookup, target_request.coord);
      clear_lookup(target_request);
    else
    end;
  end;
end;

-- PROPERTIES

invariant "one entry per coordinate"
  clearing | forall b: Bucket do
    !(table[b][0].valid & table[b][1].valid & table[b][0].coord = table[b][1].coord)
  end;

invariant "entries in their bucket"
  clearing | forall b: Bucket do forall w: Way do
    table[b][w].valid -> bucket_of(table[b][w].coord) = b
  end end;

invariant "slot register matches the table"
  clearing | forall k: Slot do
    slot_home[k].valid
      -> (table[slot_home[k].bucket][slot_home[k].way].valid
          & table[slot_home[k].bucket][slot_home[k].way].slot = k)
  end;

invariant "every entry is in the slot register"
  clearing | forall b: Bucket do forall w: Way do
    table[b][w].valid
      -> (slot_home[table[b][w].slot].valid
          & slot_home[table[b][w].slot].bucket = b
          & slot_home[table[b][w].slot].way = w)
  end end;

invariant "fill done pulses after the table write"
  fill_done.valid ->
    (fill_done.result = RESULT_MAPPED
       -> exists w: Way do
            table[bucket_of(fill_done.coord)][w].valid
            & table[bucket_of(fill_done.coord)][w].coord = fill_done.coord
            & table[bucket_of(fill_done.coord)][w].slot = fill_done.slot
          end)
    & (fill_done.result = RESULT_REMOVED
       -> !exists w: Way do
             table[bucket_of(fill_done.coord)][w].valid
             & table[bucket_of(fill_done.coord)][w].coord = fill_done.coord
           end);

liveness "fill packets complete"
  fill.state = FILL_IDLE;

liveness "targets complete"
  !target_request.valid & !target_lookup.valid & !pending.valid & !window.busy;

liveness "face requests are answered"
  !face_request.valid & !face_lookup.valid & !face_server.busy;
