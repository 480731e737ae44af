-- SIZES
const
  SLICE_COUNT: 3;
  SLOT_COUNT: 2;
  WAY_COUNT: 2;
  DATA_BEATS: 2;      -- data beats per face; the activity beat follows
  FILL_LIMIT: 2;      -- fill packets over the whole run

  -- The requester's looked-up target slot counts as a read in flight for the fill.
  -- Setting this false gives the counterexample recorded in README.rst.
  REQUESTER_HOLDS_SLOT: true;

type
  Slice: 0..SLICE_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Half: 0..1;
  FaceIndex: 0..SLICE_COUNT-2;
  Local: 0..1;
  Coord: 0..2*SLICE_COUNT-1;
  Sequence: 0..FILL_LIMIT;
  Row: 0..DATA_BEATS;
  RequestCount: 0..SLICE_COUNT-1;
  TargetCount: 0..2;
  FillCount: 0..FILL_LIMIT;

  Kind: enum { KIND_DATA, KIND_ACTIVITY, KIND_MISS };
  FaceState: enum { FACE_IDLE, FACE_REQUESTED, FACE_RECEIVING, FACE_ENDED };
  HalfState: enum { HALF_FREE, HALF_GATHERING, HALF_WINDOW };
  FillState: enum { FILL_IDLE, FILL_WAITING, FILL_WRITING };

  Content: record
    coord: Coord;
    sequence: Sequence;
  end;

  Entry: record
    valid: boolean;
    coord: Coord;
    slot: Slot;
  end;

  Request: record
    valid: boolean;
    source: Slice;
    dest: Slice;
    half: Half;
    face: FaceIndex;
    coord: Coord;
  end;

  Beat: record
    valid: boolean;
    source: Slice;
    dest: Slice;
    half: Half;
    face: FaceIndex;
    kind: Kind;
    index: Row;
    last: boolean;
    content: Content;
  end;

  HaloFace: record
    state: FaceState;
    next: Row;
    sequence: Sequence;
  end;

  HaloHalf: record
    state: HalfState;
    coord: Coord;
    hit: boolean;
    slot: Slot;
    requested: RequestCount;
    faces: array [FaceIndex] of HaloFace;
  end;

  Server: record
    busy: boolean;
    request: Request;
    hit: boolean;
    slot: Slot;
    next: Row;
  end;

  Window: record
    busy: boolean;
    half: Half;
    coord: Coord;
    hit: boolean;
    slot: Slot;
    next: Row;
    sequence: Sequence;
  end;

  Fill: record
    state: FillState;
    coord: Coord;
    slot: Slot;
    sequence: Sequence;
    row: Row;
  end;

var
  table: array [Slice] of array [Way] of Entry;
  banks: array [Slice] of array [Slot] of array [Row] of Content;
  committed: array [Sequence] of boolean;

  request_out: array [Slice] of Request;
  server: array [Slice] of Server;
  response_out: array [Slice] of Beat;
  response_locked: array [Slice] of boolean;
  response_owner: array [Slice] of Slice;

  halo: array [Slice] of array [Half] of HaloHalf;
  targets_left: array [Slice] of TargetCount;
  window: array [Slice] of Window;

  fill: array [Slice] of Fill;
  fills_started: FillCount;

-- OWNERSHIP AND FACES

function coord_owner(coord: Coord): Slice;
begin
  return coord / 2;
end;

-- Slice 0 runs two targets so that both halves are in use, slice 1 one target, and
-- slice 2 only serves faces. Slice 2 then sees colliding requests and slice 0
-- colliding responses.
function target_limit(s: Slice): TargetCount;
begin
  if s = 0 then return 2; end;
  if s = 1 then return 1; end;
  return 0;
end;

-- Fills run only at slice 0, where they meet its own targets, its window and its
-- face server.
function fill_allowed(s: Slice): boolean;
begin
  return s = 0;
end;

function face_owner(requester: Slice; face: FaceIndex): Slice;
begin
  return (requester + 1 + face) % SLICE_COUNT;
end;

function face_coord(requester: Slice; face: FaceIndex; target: Coord): Coord;
begin
  return 2 * face_owner(requester, face) + target % 2;
end;

-- TABLE

function table_hit(s: Slice; coord: Coord): boolean;
begin
  return exists w: Way do table[s][w].valid & table[s][w].coord = coord end;
end;

function table_slot(s: Slice; coord: Coord): Slot;
begin
  for w: Way do
    if table[s][w].valid & table[s][w].coord = coord then
      return table[s][w].slot;
    end;
  end;
  error "slot of a coordinate that misses";
end;

procedure clear_way(s: Slice; w: Way);
begin
  table[s][w].valid := false;
  undefine table[s][w].coord;
  undefine table[s][w].slot;
end;

procedure set_way(s: Slice; w: Way; coord: Coord; slot: Slot);
begin
  table[s][w].valid := true;
  table[s][w].coord := coord;
  table[s][w].slot := slot;
end;

-- READS IN FLIGHT

-- Every agent that has looked up the slot and will still read rows of it.
function slot_read_pending(s: Slice; slot: Slot): boolean;
begin
  return (server[s].busy & server[s].hit & server[s].slot = slot)
       | (window[s].busy & window[s].hit & window[s].slot = slot)
       | (exists h: Half do
            halo[s][h].state = HALF_GATHERING & halo[s][h].hit & halo[s][h].slot = slot
          end);
end;

-- The same, as the fill path sees it through the busy signals of the slice.
function slot_busy_signal(s: Slice; slot: Slot): boolean;
begin
  return (server[s].busy & server[s].hit & server[s].slot = slot)
       | (window[s].busy & window[s].hit & window[s].slot = slot)
       | (REQUESTER_HOLDS_SLOT &
          exists h: Half do
            halo[s][h].state = HALF_GATHERING & halo[s][h].hit & halo[s][h].slot = slot
          end);
end;

function beats_in_flight(r: Slice; h: Half): boolean;
begin
  return exists s: Slice do
           (server[s].busy & server[s].request.source = r & server[s].request.half = h)
         | (response_out[s].valid & response_out[s].dest = r & response_out[s].half = h)
         end
       | (request_out[r].valid & request_out[r].half = h);
end;

function all_done(): boolean;
begin
  return fills_started = FILL_LIMIT
       & forall s: Slice do
           targets_left[s] = 0 & !window[s].busy & fill[s].state = FILL_IDLE
           & forall h: Half do halo[s][h].state = HALF_FREE end
         end;
end;

-- CLEARING IDLE FIELDS

procedure clear_request(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure clear_beat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_half(s: Slice; h: Half);
begin
  undefine halo[s][h];
  halo[s][h].state := HALF_FREE;
end;

procedure clear_server(s: Slice);
begin
  undefine server[s];
  server[s].busy := false;
end;

procedure clear_window(s: Slice);
begin
  undefine window[s];
  window[s].busy := false;
end;

procedure clear_fill(s: Slice);
begin
  undefine fill[s];
  fill[s].state := FILL_IDLE;
end;

-- START

startstate "reset"
begin
  for s: Slice do
    for w: Way do
      clear_way(s, w);
    end;
    undefine banks[s];

    -- block 2s sits in slot 0, block 2s+1 is absent
    set_way(s, 0, 2 * s, 0);
    for r: Row do
      banks[s][0][r].coord := 2 * s;
      banks[s][0][r].sequence := 0;
    end;

    clear_request(request_out[s]);
    clear_server(s);
    clear_beat(response_out[s]);
    response_locked[s] := false;
    undefine response_owner[s];

    for h: Half do
      clear_half(s, h);
    end;
    targets_left[s] := target_limit(s);
    clear_window(s);
    clear_fill(s);
  end;

  for q: Sequence do
    committed[q] := (q = 0);
  end;
  fills_started := 0;
end;

-- REQUESTER

ruleset r: Slice; h: Half; l: Local do
  rule "requester accepts a target"
    targets_left[r] > 0
    & halo[r][h].state = HALF_FREE
    & !(exists g: Half do halo[r][g].state = HALF_GATHERING end)
  ==>
  var coord: Coord;
  begin
    coord := 2 * r + l;
    halo[r][h].state := HALF_GATHERING;
    halo[r][h].coord := coord;
    halo[r][h].hit := table_hit(r, coord);
    if halo[r][h].hit then
      halo[r][h].slot := table_slot(r, coord);
    end;
    halo[r][h].requested := 0;
    for f: FaceIndex do
      halo[r][h].faces[f].state := FACE_IDLE;
    end;
    targets_left[r] := targets_left[r] - 1;
  end;
end;

ruleset r: Slice; h: Half do
  rule "requester sends a face request"
    halo[r][h].state = HALF_GATHERING
    & halo[r][h].requested < SLICE_COUNT - 1
    & !request_out[r].valid
  ==>
  var face: FaceIndex;
  begin
    face := halo[r][h].requested;
    request_out[r].valid := true;
    request_out[r].source := r;
    request_out[r].dest := face_owner(r, face);
    request_out[r].half := h;
    request_out[r].face := face;
    request_out[r].coord := face_coord(r, face, halo[r][h].coord);
    halo[r][h].faces[face].state := FACE_REQUESTED;
    halo[r][h].requested := halo[r][h].requested + 1;
  end;
end;

-- FACE SERVER

-- The request crossbar and the owner's input register are one step here. Any waiting
-- source may win the owner, which covers every round-robin order.
ruleset o: Slice; s: Slice do
  rule "face server takes a request"
    request_out[s].valid & request_out[s].dest = o & !server[o].busy
  ==>
  begin
    assert coord_owner(request_out[s].coord) = o "request at the wrong owner";
    server[o].busy := true;
    server[o].request := request_out[s];
    server[o].hit := table_hit(o, request_out[s].coord);
    if server[o].hit then
      server[o].slot := table_slot(o, request_out[s].coord);
    end;
    server[o].next := 0;
    clear_request(request_out[s]);
  end;
end;

ruleset o: Slice do
  rule "face server reads a beat"
    server[o].busy & !response_out[o].valid
  ==>
  var index: Row;
  begin
    index := server[o].next;
    response_out[o].valid := true;
    response_out[o].source := o;
    response_out[o].dest := server[o].request.source;
    response_out[o].half := server[o].request.half;
    response_out[o].face := server[o].request.face;

    if !server[o].hit then
      response_out[o].kind := KIND_MISS;
      response_out[o].index := 0;
      response_out[o].last := true;
    else
      response_out[o].content := banks[o][server[o].slot][index];
      if index = DATA_BEATS then
        response_out[o].kind := KIND_ACTIVITY;
        response_out[o].index := 0;
        response_out[o].last := true;
      else
        response_out[o].kind := KIND_DATA;
        response_out[o].index := index;
        response_out[o].last := false;
      end;
    end;

    if response_out[o].last then
      clear_server(o);
    else
      server[o].next := index + 1;
    end;
  end;
end;

-- RESPONSE CROSSBAR AND HALO WRITE

-- A destination stays with one source from the first beat of a face to its last. The
-- halo accepts every beat, so the crossbar stage and the input register are one step.
ruleset s: Slice do
  rule "halo takes a beat"
    response_out[s].valid
    & (!response_locked[response_out[s].dest] | response_owner[response_out[s].dest] = s)
  ==>
  var r: Slice;
      h: Half;
      f: FaceIndex;
      beat: Beat;
      expected_coord: Coord;
  begin
    beat := response_out[s];
    r := beat.dest;
    h := beat.half;
    f := beat.face;

    if beat.last then
      response_locked[r] := false;
      undefine response_owner[r];
    else
      response_locked[r] := true;
      response_owner[r] := s;
    end;

    switch halo[r][h].state
    case HALF_GATHERING:
    case HALF_WINDOW:
      error "beat written into a half the window owns";
    else
      error "beat written into a free half";
    end;

    assert beat.source = face_owner(r, f) "beat from the wrong owner";
    expected_coord := face_coord(r, f, halo[r][h].coord);

    switch halo[r][h].faces[f].state
    case FACE_REQUESTED:
      switch beat.kind
      case KIND_MISS:
        halo[r][h].faces[f].state := FACE_ENDED;
      case KIND_DATA:
        assert beat.index = 0 "first data beat out of order";
        halo[r][h].faces[f].state := FACE_RECEIVING;
        halo[r][h].faces[f].sequence := beat.content.sequence;
        halo[r][h].faces[f].next := 1;
      else
        error "activity beat before the data beats";
      end;
    case FACE_RECEIVING:
      switch beat.kind
      case KIND_DATA:
        assert beat.index = halo[r][h].faces[f].next "data beat out of order";
        halo[r][h].faces[f].next := halo[r][h].faces[f].next + 1;
      case KIND_ACTIVITY:
        assert halo[r][h].faces[f].next = DATA_BEATS "activity beat before the last data beat";
        halo[r][h].faces[f].state := FACE_ENDED;
      else
        error "miss beat inside a face";
      end;
    else
      error "beat for a face that is not requested";
    end;

    if beat.kind != KIND_MISS then
      assert beat.content.coord = expected_coord "face carries another block";
      assert beat.content.sequence = halo[r][h].faces[f].sequence "face mixes two versions";
      assert committed[beat.content.sequence] "face carries an uncommitted version";
    end;

    if halo[r][h].faces[f].state = FACE_ENDED then
      undefine halo[r][h].faces[f].next;
      undefine halo[r][h].faces[f].sequence;
    end;
    clear_beat(response_out[s]);
  end;
end;

-- WINDOW

procedure window_read(r: Slice);
var content: Content;
    h: Half;
begin
  if window[r].hit then
    content := banks[r][window[r].slot][window[r].next];
    assert content.coord = window[r].coord "window reads another block";
    if window[r].next = 0 then
      window[r].sequence := content.sequence;
    else
      assert content.sequence = window[r].sequence "window mixes two versions";
    end;
  end;

  if window[r].next = DATA_BEATS then
    h := window[r].half;
    clear_half(r, h);
    clear_window(r);
  else
    window[r].next := window[r].next + 1;
  end;
end;

ruleset r: Slice; h: Half do
  rule "window takes the next target"
    halo[r][h].state = HALF_GATHERING
    & halo[r][h].requested = SLICE_COUNT - 1
    & (forall f: FaceIndex do halo[r][h].faces[f].state = FACE_ENDED end)
    & !window[r].busy
  ==>
  begin
    assert !beats_in_flight(r, h) "target offered before its faces ended";
    halo[r][h].state := HALF_WINDOW;
    window[r].busy := true;
    window[r].half := h;
    window[r].coord := halo[r][h].coord;
    window[r].hit := halo[r][h].hit;
    if window[r].hit then
      window[r].slot := halo[r][h].slot;
    end;
    window[r].next := 0;
    window_read(r);
  end;
end;

ruleset r: Slice do
  rule "window reads a row"
    window[r].busy
  ==>
  begin
    window_read(r);
  end;
end;

-- FILL PATH

ruleset s: Slice; l: Local; k: Slot do
  rule "fill header of a write"
    fill_allowed(s) & fill[s].state = FILL_IDLE & fills_started < FILL_LIMIT
  ==>
  begin
    fills_started := fills_started + 1;

    -- the entry that maps the slot goes before the first row write
    for w: Way do
      if table[s][w].valid & table[s][w].slot = k then
        clear_way(s, w);
      end;
    end;

    fill[s].state := FILL_WAITING;
    fill[s].coord := 2 * s + l;
    fill[s].slot := k;
    fill[s].sequence := fills_started;
    fill[s].row := 0;
  end;
end;

ruleset s: Slice; l: Local do
  rule "fill remove"
    fill_allowed(s) & fill[s].state = FILL_IDLE & fills_started < FILL_LIMIT
  ==>
  begin
    fills_started := fills_started + 1;
    for w: Way do
      if table[s][w].valid & table[s][w].coord = 2 * s + l then
        clear_way(s, w);
      end;
    end;
  end;
end;

ruleset s: Slice do
  rule "fill writes a row"
    fill[s].state = FILL_WRITING
    | (fill[s].state = FILL_WAITING & !slot_busy_signal(s, fill[s].slot))
  ==>
  var done: boolean;
  begin
    fill[s].state := FILL_WRITING;
    assert !slot_read_pending(s, fill[s].slot) "slot written while a read of it is in flight";
    assert !(exists w: Way do table[s][w].valid & table[s][w].slot = fill[s].slot end) "slot written while mapped";
    banks[s][fill[s].slot][fill[s].row].coord := fill[s].coord;
    banks[s][fill[s].slot][fill[s].row].sequence := fill[s].sequence;

    if fill[s].row != DATA_BEATS then
      fill[s].row := fill[s].row + 1;
    else
      -- commit replaces a way that holds the coordinate, else takes an empty way
      done := false;
      for w: Way do
        if !done & table[s][w].valid & table[s][w].coord = fill[s].coord then
          set_way(s, w, fill[s].coord, fill[s].slot);
          done := true;
        end;
      end;
      for w: Way do
        if !done & !table[s][w].valid then
          set_way(s, w, fill[s].coord, fill[s].slot);
          done := true;
        end;
      end;
      if done then
        committed[fill[s].sequence] := true;
      end;
      clear_fill(s);
    end;
  end;
end;

-- END OF WORK

-- Every rule uses up a bounded piece of work, so the state graph has no cycle but this
-- one, and the verifier's stuck check finds every state that cannot finish.
rule "all work done"
  all_done()
==>
begin
end;

-- PROPERTIES

invariant "one entry per coordinate"
  forall s: Slice do
    !(table[s][0].valid & table[s][1].valid & table[s][0].coord = table[s][1].coord)
  end;

invariant "one entry per slot"
  forall s: Slice do
    !(table[s][0].valid & table[s][1].valid & table[s][0].slot = table[s][1].slot)
  end;

invariant "entries at their owner"
  forall s: Slice do
    forall w: Way do
      table[s][w].valid -> coord_owner(table[s][w].coord) = s
    end
  end;

invariant "a held destination has a face under way"
  forall d: Slice do
    response_locked[d]
      -> ((server[response_owner[d]].busy & server[response_owner[d]].request.source = d)
          | (response_out[response_owner[d]].valid & response_out[response_owner[d]].dest = d))
  end;
