// Sliding window that turns a target block and its halo into 7-point neighborhoods.
module sgw_window
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // TARGET HAND-OFF
  input  logic                  tq_valid,
  output logic                  tq_ready,
  input  logic                  tq_hit,
  input  logic [3:0]            tq_slot,
  input  logic [7:0]            tq_tag,
  input  logic [15:0]           tq_background,
  input  logic                  tq_half,
  input  logic [5:0]            tq_face_miss,
  output logic                  win_done,        // last beat accepted on win_*
  output logic                  win_half_free,   // changes at each release step
  output logic [SLOTS-1:0]      win_slot_busy,

  // BANK READS
  output logic [3:0]            win_rd_req,
  output logic [3:0][7:0]       win_rd_addr,
  input  logic [3:0]            win_rd_gnt,
  input  logic [3:0][127:0]     bank_rd_data,    // the cycle after a grant

  // HALO READS
  output logic                  halo_rd_en,
  output logic [6:0]            halo_rd_addr,
  input  logic [127:0]          halo_rd_data,

  // WINDOW OUTPUT
  output logic                  win_valid,
  input  logic                  win_ready,
  output logic [WIN_BITS-1:0]   win_data,
  output logic [7:0]            win_tag,
  output logic                  win_last
);

  // ROLES OF THE ROW FETCHERS
  localparam int ROLES       = 3;
  localparam int ROLE_PLUS   = 0;   // row y+1 of plane z
  localparam int ROLE_BELOW  = 1;   // row y of plane z-1
  localparam int ROLE_ABOVE  = 2;   // row y of plane z+1

  // PORT OWNERS
  localparam logic [3:0] OWNER_ZERO     = 4'd3;   // row 0 of plane 0 of a target
  localparam logic [3:0] OWNER_BITMAP   = 4'd4;
  localparam logic [3:0] OWNER_ACTIVITY = 4'd5;   // plus pair
  localparam logic [3:0] OWNER_PLANE    = 4'd8;   // plus face

  localparam logic [2:0] ACTIVITY_FACE = 3'd6;

  // Where a row comes from: a bank row (bank, plane, row) or a halo face row (face, row).
  typedef struct packed {
    logic       halo;
    logic [1:0] bank;
    logic [2:0] plane;
    logic [2:0] row;
    logic [2:0] face;
  } source_t;

  // Source of the row that a role loads when the window enters row (y, z).
  function automatic source_t role_source(input int role, input logic [5:0] row_index);
    source_t    source;
    logic [2:0] z;
    logic [2:0] y;
    z      = row_index[5:3];
    y      = row_index[2:0];
    source = '0;
    case (role)
      ROLE_PLUS: begin
        if (y == 3'd7) begin
          source.halo = 1'b1;
          source.face = 3'd3;
          source.row  = z;
        end else begin
          source.plane = z;
          source.row   = (y == 3'd0) ? 3'd1 : y + 3'd1;
        end
      end
      ROLE_BELOW: begin
        if (z == 3'd0) begin
          source.halo = 1'b1;
          source.face = 3'd4;
          source.row  = y;
        end else begin
          source.plane = z - 3'd1;
          source.row   = y;
        end
      end
      default: begin
        if (z == 3'd7) begin
          source.halo = 1'b1;
          source.face = 3'd5;
          source.row  = y;
        end else begin
          source.plane = z + 3'd1;
          source.row   = y;
        end
      end
    endcase
    source.bank = source.plane[1:0];
    return source;
  endfunction

  // Inactive voxels carry the background value.
  function automatic logic [127:0] mask_row(input logic [127:0] row, input logic [7:0] active, input logic [15:0] background);
    logic [127:0] masked;
    for (int i = 0; i < 8; i++) begin
      masked[16*i +: 16] = active[i] ? row[16*i +: 16] : background;
    end
    return masked;
  endfunction

  // Activity words sit in pairs at face code 6, one word in each buffer: faces
  // 0 and 1, faces 2 and 4, faces 3 and 5. The first two pairs start a target.
  function automatic logic [1:0] activity_pair(input logic [2:0] face);
    case (face)
      3'd0, 3'd1: return 2'd0;
      3'd2, 3'd4: return 2'd1;
      default:    return 2'd2;
    endcase
  endfunction

  function automatic logic activity_buffer(input logic [2:0] face);
    return (face == 3'd1) || (face == 3'd4) || (face == 3'd5);
  endfunction

  // TARGET ENTRIES
  // Two entries, indexed by the low bit of a 2-bit target sequence number. The
  // full number tags every prefetched word, so a stale word of the target
  // before last never matches.
  logic        entry_valid      [2];
  logic [1:0]  entry_seq        [2];
  logic        entry_hit        [2];
  logic [3:0]  entry_slot       [2];
  logic [7:0]  entry_tag        [2];
  logic [15:0] entry_background [2];
  logic        entry_half       [2];
  logic [5:0]  entry_face_miss  [2];
  logic [1:0]  accept_seq;
  logic [1:0]  done_seq;

  logic tq_accept;
  logic target_done;

  assign tq_ready    = !entry_valid[accept_seq[0]];
  assign tq_accept   = tq_valid && tq_ready;
  assign target_done = win_valid && win_ready && win_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
      accept_seq    <= 2'd0;
      done_seq      <= 2'd0;
    end else begin
      if (tq_accept) begin
        entry_valid[accept_seq[0]] <= 1'b1;
        accept_seq                <= accept_seq + 2'd1;
      end
      if (target_done) begin
        entry_valid[done_seq[0]] <= 1'b0;
        done_seq                <= done_seq + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tq_accept) begin
      entry_seq[accept_seq[0]]        <= accept_seq;
      entry_hit[accept_seq[0]]        <= tq_hit;
      entry_slot[accept_seq[0]]       <= tq_slot;
      entry_tag[accept_seq[0]]        <= tq_tag;
      entry_background[accept_seq[0]] <= tq_background;
      entry_half[accept_seq[0]]       <= tq_half;
      entry_face_miss[accept_seq[0]]  <= tq_face_miss;
    end
  end

  // Readiness of each target sequence number
  logic target_ready [4];

  always_comb begin
    for (int seq = 0; seq < 4; seq++) begin
      target_ready[seq] = entry_valid[seq % 2] && (entry_seq[seq % 2] == 2'(seq));
    end
  end

  // Slot hazard
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_slot_busy <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        win_slot_busy[slot] <= (entry_valid[0] && entry_hit[0] && (entry_slot[0] == 4'(slot)))
                            || (entry_valid[1] && entry_hit[1] && (entry_slot[1] == 4'(slot)));
      end
    end
  end

  // ENGINE
  // next_row is the row the window enters next, {target sequence, z, y}. The
  // row registers hold the row before it while row_valid is set, and two beats
  // are emitted from them. Entering a row consumes the pending rows of the three
  // fetch roles, plus the plane rows and row zero at y = 0.
  logic [7:0] next_row;
  logic       row_valid;
  logic       beat_half;
  logic [5:0] out_row;
  logic       out_target;   // entry of the row registers

  logic [1:0] next_seq;
  logic [2:0] next_z;
  logic [2:0] next_y;

  assign next_seq = next_row[7:6];
  assign next_z   = next_row[5:3];
  assign next_y   = next_row[2:0];

  logic skid_ready;
  logic emit;
  logic consume;
  logic next_ready;
  logic plane_step;

  // Fetch state used by the engine
  logic         pending_valid [ROLES];
  logic [127:0] pending_data  [ROLES];
  logic         landing       [ROLES];
  logic [7:0]   landing_item  [ROLES];
  logic [127:0] landing_data  [ROLES];
  logic [127:0] role_data     [ROLES];

  logic         plane_valid   [3];
  logic         plane_landing [3];
  logic [127:0] plane_data    [3];
  logic [4:0]   plane_index;     // {target sequence, z} of the plane rows being fetched

  logic         zero_valid;
  logic         zero_landing;
  logic         zero_landing_target;

  // Every fetch is made for the row, plane or target that the engine enters
  // next, so readiness needs no compare of sequence numbers.
  always_comb begin
    next_ready = 1'b1;
    for (int role = 0; role < ROLES; role++) begin
      next_ready = next_ready && (pending_valid[role] || landing[role]);
    end
    if (next_y == 3'd0) begin
      next_ready = next_ready && plane_valid[0] && plane_valid[1] && plane_valid[2] && zero_valid;
    end
  end

  assign emit       = row_valid && skid_ready;
  assign consume    = (!row_valid || (emit && beat_half)) && next_ready;
  assign plane_step = consume && (next_y == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row  <= '0;
      row_valid <= 1'b0;
      beat_half <= 1'b0;
    end else begin
      if (consume) begin
        next_row <= next_row + 8'd1;
      end
      row_valid <= consume || (row_valid && !(emit && beat_half));
      if (emit) begin
        beat_half <= !beat_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      out_row <= next_row[5:0];
      out_target <= next_seq[0];
    end
  end

  // Done and half release
  // The faces of a half are released in three steps, each once the last read
  // of them has been made: face 4 when the engine takes row 7, faces 0 to 2
  // when the plane rows of plane 7 are held, and faces 3 and 5 when the engine
  // takes row 63. win_half_free changes at every step.
  logic planes_last;
  logic planes_last_seen;
  logic release_step;

  assign planes_last  = plane_valid[0] && plane_valid[1] && plane_valid[2] && (plane_index[2:0] == 3'd7);
  assign release_step = (consume && ((next_row[5:0] == 6'd7) || (next_row[5:0] == 6'd63)))
                     || (planes_last && !planes_last_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_done         <= 1'b0;
      win_half_free    <= 1'b0;
      planes_last_seen <= 1'b0;
    end else begin
      win_done         <= target_done;
      planes_last_seen <= planes_last;
      if (release_step) begin
        win_half_free <= !win_half_free;
      end
    end
  end

  // ROW REGISTERS
  logic [127:0] row_minus;     // y-1 of plane z
  logic [127:0] row_center;    // y of plane z
  logic [127:0] row_plus;      // y+1 of plane z
  logic [127:0] plane_below;   // y of plane z-1
  logic [127:0] plane_above;   // y of plane z+1
  logic [127:0] row_zero;      // row 0 of plane z+1, or of the next target
  logic [127:0] edge_low;      // x = -1 column of plane z, voxel y at the bottom
  logic [127:0] edge_high;     // x = 8 column of plane z, voxel y at the bottom
  logic [127:0] zero_fetch_data;

  always_comb begin
    for (int role = 0; role < ROLES; role++) begin
      role_data[role] = pending_valid[role] ? pending_data[role] : landing_data[role];
    end
  end

  // The row registers load only on consume, through their own clock gate,
  // which also keeps the consume fanout off the data enables.
  logic rows_clock;
  logic zero_clock;
  logic zero_load;

  sgw_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (rows_clock)
  );

  always_ff @(posedge rows_clock) begin
    row_plus    <= role_data[ROLE_PLUS];
    plane_below <= role_data[ROLE_BELOW];
    plane_above <= role_data[ROLE_ABOVE];
    if (plane_step) begin
      row_minus  <= plane_data[2];
      row_center <= row_zero;
      edge_low   <= plane_data[0];
      edge_high  <= plane_data[1];
    end else begin
      row_minus  <= row_center;
      row_center <= row_plus;
      edge_low   <= edge_low >> 16;
      edge_high  <= edge_high >> 16;
    end
  end

  // Row zero follows the above role at each plane step and is fetched for the
  // next target once plane 7 has taken it.
  assign zero_load = (plane_step && (next_z != 3'd7)) || zero_landing;

  sgw_clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (zero_load),
    .test_enable (scan_en),
    .gated_clk   (zero_clock)
  );

  always_ff @(posedge zero_clock) begin
    if (zero_landing) begin
      row_zero <= zero_fetch_data;
    end else begin
      row_zero <= role_data[ROLE_ABOVE];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_valid <= 1'b0;
    end else if (plane_step) begin
      zero_valid <= (next_z != 3'd7);
    end else if (zero_landing) begin
      zero_valid <= 1'b1;
    end
  end

  // PREFETCHED BITMAP AND ACTIVITY
  logic [127:0] bitmap_word          [4];   // planes b and b+4
  logic         bitmap_valid         [4];
  logic [1:0]   bitmap_seq           [4];
  logic         bitmap_landing       [4];
  logic [1:0]   bitmap_landing_seq   [4];

  logic [63:0]  activity_word        [6];
  logic         activity_valid       [6];
  logic [1:0]   activity_seq         [6];
  logic         activity_landing     [6];
  logic [1:0]   activity_landing_seq [6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int word = 0; word < 4; word++) begin
        bitmap_valid[word] <= 1'b0;
      end
      for (int face = 0; face < 6; face++) begin
        activity_valid[face] <= 1'b0;
      end
    end else begin
      for (int word = 0; word < 4; word++) begin
        if (bitmap_landing[word]) begin
          bitmap_valid[word] <= 1'b1;
        end
      end
      for (int face = 0; face < 6; face++) begin
        if (activity_landing[face]) begin
          activity_valid[face] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int word = 0; word < 4; word++) begin
      if (bitmap_landing[word]) begin
        bitmap_seq[word] <= bitmap_landing_seq[word];
      end
    end
    for (int face = 0; face < 6; face++) begin
      if (activity_landing[face]) begin
        activity_seq[face] <= activity_landing_seq[face];
      end
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_bitmap_word
    logic         word_clock;
    logic [127:0] word_data;

    sgw_clock_gate u_gate (
      .clk         (clk),
      .enable      (bitmap_landing[word]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= bank_rd_data[word];
    end

    assign bitmap_word[word] = word_data;
  end

  for (genvar face = 0; face < 6; face++) begin : g_activity_word
    logic        word_clock;
    logic [63:0] word_data;

    sgw_clock_gate u_gate (
      .clk         (clk),
      .enable      (activity_landing[face]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word_data <= halo_rd_data[64*activity_buffer(3'(face)) +: 64];
    end

    assign activity_word[face] = word_data;
  end

  // Readiness of each word for each target sequence number. A word that lands
  // in this cycle already counts, so a dependent request lands no earlier than
  // the cycle after the word is registered.
  logic bitmap_ready   [4][4];
  logic activity_ready [8][4];

  always_comb begin
    for (int seq = 0; seq < 4; seq++) begin
      for (int word = 0; word < 4; word++) begin
        bitmap_ready[word][seq] = (bitmap_valid[word] && (bitmap_seq[word] == 2'(seq)))
                               || (bitmap_landing[word] && (bitmap_landing_seq[word] == 2'(seq)));
      end
      for (int face = 0; face < 8; face++) begin
        if (face < 6) begin
          activity_ready[face][seq] = (activity_valid[face] && (activity_seq[face] == 2'(seq)))
                                   || (activity_landing[face] && (activity_landing_seq[face] == 2'(seq)));
        end else begin
          activity_ready[face][seq] = 1'b0;
        end
      end
    end
  end

  // Word b holds plane b in its low half and plane b+4 in its high half.
  function automatic logic [7:0] bitmap_byte(input logic [127:0] word, input logic upper, input logic [2:0] row);
    return word[64*upper + 8*row +: 8];
  endfunction

  function automatic logic [7:0] activity_byte(input logic [63:0] word, input logic [2:0] row);
    return word[8*row +: 8];
  endfunction

  // LANDING
  // A granted read lands in the next cycle and is masked on the way into its
  // register, so the row registers hold final voxel values.
  always_comb begin
    for (int role = 0; role < ROLES; role++) begin
      source_t      source;
      logic         target;
      logic [7:0]   active;
      logic [127:0] raw;
      source = role_source(role, landing_item[role][5:0]);
      target = landing_item[role][6];
      if (source.halo) begin
        raw    = halo_rd_data;
        active = activity_byte(activity_word[(source.face < 3'd6) ? source.face : 3'd0], source.row);
        active = active & {8{!entry_face_miss[target][source.face]}};
      end else begin
        raw    = bank_rd_data[source.bank];
        active = bitmap_byte(bitmap_word[source.plane[1:0]], source.plane[2], source.row);
        active = active & {8{entry_hit[target]}};
      end
      landing_data[role] = mask_row(raw, active, entry_background[target]);
    end
  end

  always_comb begin
    logic [7:0] active;
    active          = bitmap_word[0][7:0] & {8{entry_hit[zero_landing_target]}};
    zero_fetch_data = mask_row(bank_rd_data[0], active, entry_background[zero_landing_target]);
  end

  for (genvar role = 0; role < ROLES; role++) begin : g_pending
    logic         pending_clock;
    logic [127:0] row_data;

    sgw_clock_gate u_gate (
      .clk         (clk),
      .enable      (landing[role]),
      .test_enable (scan_en),
      .gated_clk   (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
      row_data <= landing_data[role];
    end

    assign pending_data[role] = row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int role = 0; role < ROLES; role++) begin
        pending_valid[role] <= 1'b0;
      end
    end else begin
      for (int role = 0; role < ROLES; role++) begin
        pending_valid[role] <= !consume && (pending_valid[role] || landing[role]);
      end
    end
  end

  // Plane rows: faces 0 and 1 give the x edges, face 2 the row y = -1
  for (genvar face = 0; face < 3; face++) begin : g_plane
    logic         plane_clock;
    logic         target;
    logic [63:0]  face_word;
    logic [7:0]   active;
    logic [127:0] row_data;

    assign target = plane_index[3];
    assign face_word = activity_word[face];
    assign active    = activity_byte(face_word, plane_index[2:0]) & {8{!entry_face_miss[target][face]}};

    sgw_clock_gate u_gate (
      .clk         (clk),
      .enable      (plane_landing[face]),
      .test_enable (scan_en),
      .gated_clk   (plane_clock)
    );

    always_ff @(posedge plane_clock) begin
      row_data <= mask_row(halo_rd_data, active, entry_background[target]);
    end

    assign plane_data[face] = row_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_index <= '0;
      for (int face = 0; face < 3; face++) begin
        plane_valid[face] <= 1'b0;
      end
    end else begin
      if (plane_step) begin
        plane_index <= plane_index + 5'd1;
      end
      for (int face = 0; face < 3; face++) begin
        plane_valid[face] <= !plane_step && (plane_valid[face] || plane_landing[face]);
      end
    end
  end

  // READ REQUESTS
  // Requests are registered. A role may ask for the row after its pending one
  // while the engine is on the second beat of a row. Such a speculative request
  // is shown to its port only in a cycle that consumes the pending row, so its
  // data always lands in a free register, and a read displaced by the face
  // server is retried in the next cycle before the row is needed.
  //
  // Bank grants arrive late in the cycle, so the next request is decided on a
  // guess. A plain request is taken as granted, and a refusal costs one retry
  // cycle. A speculative request is taken as refused, and the repeat that
  // follows a grant is dropped at the port by the owner's landing flags.
  typedef struct packed {
    logic       valid;
    logic       speculative;
    logic [3:0] owner;
    logic [7:0] address;
    logic [7:0] item;      // target sequence in the top two bits
  } bank_request_t;

  typedef struct packed {
    logic       valid;
    logic       speculative;
    logic [3:0] owner;
    logic [1:0] words;     // buffers kept by an activity read
    logic [6:0] address;
    logic [7:0] item;
  } halo_request_t;

  bank_request_t bank_port [4];
  halo_request_t halo_port;
  logic [15:0]   halo_chosen;   // one-hot choice behind halo_port
  logic [3:0]    bank_cancel;
  logic [3:0]    bank_granted;

  // Fields of the bank requests
  logic       port_valid       [4];
  logic       port_speculative [4];
  logic [3:0] port_owner       [4];
  logic [7:0] port_item        [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_request_t port;
      port                   = bank_port[bank];
      port_valid[bank]       = port.valid;
      port_speculative[bank] = port.speculative;
      port_owner[bank]       = port.owner;
      port_item[bank]        = port.item;
      win_rd_addr[bank]      = port.address;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      win_rd_req[bank] = port_valid[bank] && (!port_speculative[bank] || consume) && !bank_cancel[bank];
    end
  end

  assign bank_granted = win_rd_req & win_rd_gnt;

  assign halo_rd_en   = halo_port.valid && (!halo_port.speculative || consume);
  assign halo_rd_addr = halo_port.address;

  // Grants
  logic role_granted     [ROLES];
  logic role_by_guess    [ROLES];   // granted on a speculative bank request
  logic landing_repeat   [ROLES];
  logic bank_plain       [ROLES];   // plain bank request registered
  logic bank_asked       [ROLES];   // and shown this cycle
  logic [7:0] role_granted_item [ROLES];
  logic zero_granted;
  logic bitmap_granted   [4];
  logic activity_granted [6];
  logic plane_granted    [3];

  always_comb begin
    for (int role = 0; role < ROLES; role++) begin
      role_by_guess[role]     = 1'b0;
      role_granted[role]      = halo_rd_en && (halo_port.owner == 4'(role));
      role_granted_item[role] = halo_port.item;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_granted[bank] && (port_owner[bank] == 4'(role))) begin
          role_granted[role]      = 1'b1;
          role_by_guess[role]     = port_speculative[bank];
          role_granted_item[role] = port_item[bank];
        end
      end
    end
    zero_granted = bank_granted[0] && (port_owner[0] == OWNER_ZERO);
    for (int word = 0; word < 4; word++) begin
      bitmap_granted[word] = bank_granted[word] && (port_owner[word] == OWNER_BITMAP);
    end
    for (int face = 0; face < 6; face++) begin
      activity_granted[face] = halo_rd_en && (halo_port.owner == OWNER_ACTIVITY + {2'b00, activity_pair(3'(face))})
                            && (activity_buffer(3'(face)) ? halo_port.words[1] : halo_port.words[0]);
    end
    for (int face = 0; face < 3; face++) begin
      plane_granted[face] = halo_rd_en && (halo_port.owner == OWNER_PLANE + 4'(face));
    end
  end

  always_comb begin
    for (int role = 0; role < ROLES; role++) begin
      bank_asked[role] = bank_plain[role] && !(landing[role] && landing_repeat[role]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [3:0] owner;
      owner = port_owner[bank];
      bank_cancel[bank] = 1'b0;
      for (int role = 0; role < ROLES; role++) begin
        if ((owner == 4'(role)) && landing[role] && landing_repeat[role]) begin
          bank_cancel[bank] = 1'b1;
        end
      end
      if ((owner == OWNER_ZERO) && zero_landing) begin
        bank_cancel[bank] = 1'b1;
      end
      if ((owner == OWNER_BITMAP) && bitmap_landing[bank]) begin
        bank_cancel[bank] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_landing <= 1'b0;
      for (int role = 0; role < ROLES; role++) begin
        landing[role] <= 1'b0;
      end
      for (int word = 0; word < 4; word++) begin
        bitmap_landing[word] <= 1'b0;
      end
      for (int face = 0; face < 6; face++) begin
        activity_landing[face] <= 1'b0;
      end
      for (int face = 0; face < 3; face++) begin
        plane_landing[face] <= 1'b0;
      end
    end else begin
      zero_landing <= zero_granted;
      for (int role = 0; role < ROLES; role++) begin
        landing[role] <= role_granted[role];
      end
      for (int word = 0; word < 4; word++) begin
        bitmap_landing[word] <= bitmap_granted[word];
      end
      for (int face = 0; face < 6; face++) begin
        activity_landing[face] <= activity_granted[face];
      end
      for (int face = 0; face < 3; face++) begin
        plane_landing[face] <= plane_granted[face];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int role = 0; role < ROLES; role++) begin
      if (role_granted[role]) begin
        landing_item[role]   <= role_granted_item[role];
        landing_repeat[role] <= role_by_guess[role];
      end
    end
    if (zero_granted) begin
      zero_landing_target <= port_item[0][6];
    end
    for (int word = 0; word < 4; word++) begin
      if (bitmap_granted[word]) begin
        bitmap_landing_seq[word] <= port_item[word][7:6];
      end
    end
    for (int face = 0; face < 6; face++) begin
      if (activity_granted[face]) begin
        activity_landing_seq[face] <= halo_port.item[7:6];
      end
    end
  end

  // Row sources
  // Sources and readiness of the next rows are kept in registers and shift on
  // consume, so the request logic starts from flops.
  logic [7:0] row_ahead;
  logic [7:0] row_far;
  logic [5:0] row_beyond;
  source_t    source_now   [ROLES];   // row next_row
  source_t    source_ahead [ROLES];   // row next_row + 1
  source_t    source_far   [ROLES];   // row next_row + 2
  logic       fetch_ok_now   [ROLES];
  logic       fetch_ok_ahead [ROLES];

  assign row_ahead  = next_row + 8'd1;
  assign row_far    = next_row + 8'd2;
  assign row_beyond = next_row[5:0] + 6'd3;

  function automatic logic source_ok(input logic halo, input logic [2:0] face, input logic [1:0] bank, input logic [1:0] seq);
    logic resource_ok;
    if (halo) begin
      resource_ok = activity_ready[face][seq];
    end else begin
      resource_ok = bitmap_ready[bank][seq];
    end
    return resource_ok && target_ready[seq];
  endfunction

  always_ff @(posedge clk) begin
    for (int role = 0; role < ROLES; role++) begin
      // verilator lint_off UNUSEDSIGNAL
      source_t now;
      source_t ahead;
      source_t far;
      // verilator lint_on UNUSEDSIGNAL
      now   = source_now[role];
      ahead = source_ahead[role];
      far   = source_far[role];
      if (consume) begin
        source_now[role]     <= ahead;
        source_ahead[role]   <= far;
        source_far[role]     <= role_source(role, row_beyond);
        fetch_ok_now[role]   <= source_ok(ahead.halo, ahead.face, ahead.bank, row_ahead[7:6]);
        fetch_ok_ahead[role] <= source_ok(far.halo, far.face, far.bank, row_far[7:6]);
      end else begin
        source_now[role]     <= role_source(role, next_row[5:0]);
        source_ahead[role]   <= role_source(role, row_ahead[5:0]);
        source_far[role]     <= role_source(role, row_far[5:0]);
        fetch_ok_now[role]   <= source_ok(now.halo, now.face, now.bank, next_seq);
        fetch_ok_ahead[role] <= source_ok(ahead.halo, ahead.face, ahead.bank, row_ahead[7:6]);
      end
    end
  end

  // Role wishes
  // Index 0 assumes the engine holds its row this cycle, index 1 that it
  // consumes. In the second case no speculative request follows, because the
  // engine is on the first beat of the new row.
  logic row_valid_held;
  logic beat_half_held;
  logic may_consume_held;
  logic want_row   [2][ROLES];
  logic want_ahead [ROLES];

  assign row_valid_held   = row_valid && !(emit && beat_half);
  assign beat_half_held   = emit ? !beat_half : beat_half;
  assign may_consume_held = !row_valid_held || beat_half_held;

  always_comb begin
    for (int role = 0; role < ROLES; role++) begin
      logic halo_plain;
      logic halo_owned;
      logic busy;
      halo_plain        = halo_chosen[role];
      halo_owned        = halo_chosen[role] || halo_chosen[9 + role];
      busy              = pending_valid[role] || landing[role] || bank_asked[role] || halo_plain;
      want_row[0][role] = !busy && fetch_ok_now[role];
      want_ahead[role]  = busy && may_consume_held && fetch_ok_ahead[role];
      want_row[1][role] = !halo_owned && fetch_ok_ahead[role];
    end
  end

  // Resource wishes
  // A bitmap word, activity word or row zero moves to the next target once the
  // last row of the current target that uses it has landed.
  logic [1:0] bitmap_target   [4];
  logic [1:0] activity_target [6];
  logic [1:0] zero_target;
  logic       want_bitmap     [4];
  logic       want_activity   [6];
  logic       want_plane      [3];
  logic       want_zero;

  always_comb begin
    bitmap_target[0] = (next_row[5:0] >= 6'd48) ? next_seq + 2'd1 : next_seq;
    bitmap_target[1] = (next_row[5:0] >= 6'd56) ? next_seq + 2'd1 : next_seq;
    bitmap_target[2] = next_seq;
    bitmap_target[3] = (next_row[5:0] == 6'd63) ? next_seq + 2'd1 : next_seq;
    for (int face = 0; face < 3; face++) begin
      if (plane_valid[face] && (plane_index[2:0] == 3'd7)) begin
        activity_target[face] = plane_index[4:3] + 2'd1;
      end else begin
        activity_target[face] = plane_index[4:3];
      end
    end
    activity_target[3] = next_seq;
    activity_target[4] = (next_row[5:0] >= 6'd8) ? next_seq + 2'd1 : next_seq;
    activity_target[5] = next_seq;
    zero_target        = (next_row[5:0] == 6'd0) ? next_seq : next_seq + 2'd1;

    for (int word = 0; word < 4; word++) begin
      want_bitmap[word] = !bitmap_ready[word][bitmap_target[word]] && target_ready[bitmap_target[word]];
    end
    for (int face = 0; face < 6; face++) begin
      logic owned;
      case (face)
        0, 1:    owned = halo_chosen[4];
        2, 4:    owned = halo_chosen[3];
        default: owned = halo_chosen[8];
      endcase
      want_activity[face] = !activity_ready[face][activity_target[face]] && !owned
                         && target_ready[activity_target[face]];
    end
    for (int face = 0; face < 3; face++) begin
      logic owned;
      owned            = halo_chosen[5 + face];
      want_plane[face] = !plane_valid[face] && !plane_landing[face] && !owned
                      && target_ready[plane_index[4:3]] && activity_ready[face][plane_index[4:3]];
    end
    want_zero = !zero_valid && !zero_landing && target_ready[zero_target] && bitmap_ready[0][zero_target];
  end

  // A pair read serves the target of the buffer 0 word if that word is wanted,
  // and keeps the other word only if it is wanted for the same target.
  logic       want_pair   [3];
  logic [1:0] pair_target [3];
  logic [1:0] pair_words  [3];

  always_comb begin
    for (int pair = 0; pair < 3; pair++) begin
      logic [2:0] low;
      logic [2:0] high;
      low  = (pair == 0) ? 3'd0 : (pair == 1) ? 3'd2 : 3'd3;
      high = (pair == 0) ? 3'd1 : (pair == 1) ? 3'd4 : 3'd5;
      pair_target[pair] = want_activity[low] ? activity_target[low] : activity_target[high];
      pair_words[pair]  = {want_activity[high] && (activity_target[high] == pair_target[pair]), want_activity[low]};
      want_pair[pair]   = want_activity[low] || want_activity[high];
    end
  end

  // Port plans
  // One plan per consume case, each in priority order: rows the engine waits
  // for, activity words that gate the first rows of a target, plane rows, row
  // zero and bitmap words, late activity words, and last the speculative rows
  // so that they never block a fetch the engine waits for.
  localparam int BANK_CHOICES = 8;
  localparam int HALO_CHOICES = 12;

  function automatic logic [15:0] first_wish(input logic [15:0] wishes);
    logic [15:0] first;
    for (int i = 0; i < 16; i++) begin
      first[i] = wishes[i] && !(|(wishes & ((16'd1 << i) - 16'd1)));
    end
    return first;
  endfunction

  bank_request_t bank_choice [2][4][BANK_CHOICES];
  halo_request_t halo_choice [2][HALO_CHOICES];
  logic [15:0]   bank_wishes [2][4];
  logic [15:0]   halo_wishes [2];
  logic [15:0]   bank_pick   [2][4];
  bank_request_t bank_plan   [2][4];
  halo_request_t halo_plan   [2];
  logic [15:0]   halo_pick   [2];

  function automatic bank_request_t bank_request(input logic wish, input logic speculative, input logic [3:0] owner,
                                                 input logic [7:0] address, input logic [7:0] item);
    bank_request_t request;
    request.valid       = wish;
    request.speculative = speculative;
    request.owner       = owner;
    request.address     = address;
    request.item        = item;
    return request;
  endfunction

  function automatic halo_request_t halo_request(input logic wish, input logic speculative, input logic [3:0] owner,
                                                 input logic [1:0] words, input logic [6:0] address,
                                                 input logic [7:0] item);
    halo_request_t request;
    request.valid       = wish;
    request.speculative = speculative;
    request.owner       = owner;
    request.words       = words;
    request.address     = address;
    request.item        = item;
    return request;
  endfunction

  // Choices
  always_comb begin
    for (int plan = 0; plan < 2; plan++) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int choice = 0; choice < BANK_CHOICES; choice++) begin
          bank_choice[plan][bank][choice] = '0;
        end
        bank_wishes[plan][bank] = '0;
      end
      for (int choice = 0; choice < HALO_CHOICES; choice++) begin
        halo_choice[plan][choice] = '0;
      end
      halo_wishes[plan] = '0;

      // rows needed for the next row
      for (int role = 0; role < ROLES; role++) begin
        source_t    source;
        logic [7:0] item;
        logic       wish;
        source = (plan == 0) ? source_now[role] : source_ahead[role];
        item   = (plan == 0) ? next_row : row_ahead;
        wish   = want_row[plan][role];
        halo_wishes[plan][role] = wish && source.halo;
        halo_choice[plan][role] = halo_request(wish && source.halo, 1'b0, 4'(role), 2'b00,
                                               {entry_half[item[6]], source.face, source.row}, item);
        for (int bank = 0; bank < 4; bank++) begin
          bank_wishes[plan][bank][role] = wish && !source.halo && (source.bank == 2'(bank));
          bank_choice[plan][bank][role] = bank_request(wish && !source.halo && (source.bank == 2'(bank)), 1'b0, 4'(role),
                                                       {entry_slot[item[6]], source.plane[2], source.row}, item);
        end
      end

      // activity pairs that gate the first rows of a target, face 4 first
      for (int rank = 0; rank < 2; rank++) begin
        logic [1:0] pair;
        logic [1:0] target;
        pair   = (rank == 0) ? 2'd1 : 2'd0;
        target = pair_target[pair];
        halo_wishes[plan][3 + rank] = want_pair[pair];
        halo_choice[plan][3 + rank] = halo_request(want_pair[pair], 1'b0, OWNER_ACTIVITY + {2'b00, pair}, pair_words[pair],
                                                   {entry_half[target[0]], ACTIVITY_FACE, 1'b0, pair}, {target, 6'd0});
      end

      // plane rows
      for (int face = 0; face < 3; face++) begin
        halo_wishes[plan][5 + face] = want_plane[face];
        halo_choice[plan][5 + face] = halo_request(want_plane[face], 1'b0, OWNER_PLANE + 4'(face), 2'b00,
                                                   {entry_half[plane_index[3]], 3'(face), plane_index[2:0]},
                                                   {plane_index[4:3], 6'd0});
      end

      // activity pair needed from row 7 on
      halo_wishes[plan][8] = want_pair[2];
      halo_choice[plan][8] = halo_request(want_pair[2], 1'b0, OWNER_ACTIVITY + 4'd2, pair_words[2],
                                          {entry_half[pair_target[2][0]], ACTIVITY_FACE, 3'd2}, {pair_target[2], 6'd0});

      // row zero of the next target
      bank_wishes[plan][0][3] = want_zero;
      bank_choice[plan][0][3] = bank_request(want_zero, 1'b0, OWNER_ZERO,
                                             {entry_slot[zero_target[0]], 4'd0}, {zero_target, 6'd0});

      // bitmap words
      for (int word = 0; word < 4; word++) begin
        logic [1:0] target;
        target = bitmap_target[word];
        bank_wishes[plan][word][4] = want_bitmap[word];
        bank_choice[plan][word][4] = bank_request(want_bitmap[word], 1'b0, OWNER_BITMAP,
                                                  BITMAP_ROW_BASE + {4'd0, entry_slot[target[0]]}, {target, 6'd0});
      end

      // rows for the row after, speculative
      for (int role = 0; role < ROLES; role++) begin
        source_t source;
        logic    wish;
        source = source_ahead[role];
        wish   = (plan == 0) && want_ahead[role];
        halo_wishes[plan][9 + role] = wish && source.halo;
        halo_choice[plan][9 + role] = halo_request(wish && source.halo, 1'b1, 4'(role), 2'b00,
                                                   {entry_half[row_ahead[6]], source.face, source.row}, row_ahead);
        for (int bank = 0; bank < 4; bank++) begin
          bank_wishes[plan][bank][5 + role] = wish && !source.halo && (source.bank == 2'(bank));
          bank_choice[plan][bank][5 + role] = bank_request(wish && !source.halo && (source.bank == 2'(bank)), 1'b1, 4'(role),
                                                           {entry_slot[row_ahead[6]], source.plane[2], source.row}, row_ahead);
        end
      end
    end
  end

  // Selection
  always_comb begin
    for (int plan = 0; plan < 2; plan++) begin
      logic [15:0]   first;
      bank_request_t bank_sum;
      halo_request_t halo_sum;
      for (int bank = 0; bank < 4; bank++) begin
        first                 = first_wish(bank_wishes[plan][bank]);
        bank_pick[plan][bank] = first;
        bank_sum              = '0;
        for (int choice = 0; choice < BANK_CHOICES; choice++) begin
          bank_sum = bank_sum | (first[choice] ? bank_choice[plan][bank][choice] : '0);
        end
        bank_plan[plan][bank] = bank_sum;
      end
      first           = first_wish(halo_wishes[plan]);
      halo_pick[plan] = first;
      halo_sum        = '0;
      for (int choice = 0; choice < HALO_CHOICES; choice++) begin
        halo_sum = halo_sum | (first[choice] ? halo_choice[plan][choice] : '0);
      end
      halo_plan[plan] = halo_sum;
    end
  end

  // Registers
  // The request registers are control state and take the reset whole.
  logic plan_plain [2][ROLES];

  always_comb begin
    for (int plan = 0; plan < 2; plan++) begin
      for (int role = 0; role < ROLES; role++) begin
        plan_plain[plan][role] = 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          plan_plain[plan][role] = plan_plain[plan][role] || bank_pick[plan][bank][role];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_port   <= '0;
      halo_chosen <= '0;
      for (int bank = 0; bank < 4; bank++) begin
        bank_port[bank] <= '0;
      end
      for (int role = 0; role < ROLES; role++) begin
        bank_plain[role] <= 1'b0;
      end
    end else begin
      halo_port   <= consume ? halo_plan[1] : halo_plan[0];
      halo_chosen <= consume ? halo_pick[1] : halo_pick[0];
      for (int bank = 0; bank < 4; bank++) begin
        bank_port[bank] <= consume ? bank_plan[1][bank] : bank_plan[0][bank];
      end
      for (int role = 0; role < ROLES; role++) begin
        bank_plain[role] <= consume ? plan_plain[1][role] : plan_plain[0][role];
      end
    end
  end

  // BEAT ASSEMBLY
  // Beat 0 of a row covers x = 0..3 and beat 1 x = 4..7. The center run adds
  // one voxel on each side, taken from the edge columns at the block faces.
  logic [95:0]         center_run;
  logic [63:0]         minus_run;
  logic [63:0]         plus_run;
  logic [63:0]         below_run;
  logic [63:0]         above_run;
  logic [WIN_BITS-1:0] beat_data;
  logic                beat_last;

  always_comb begin
    if (beat_half) begin
      center_run = {edge_high[15:0], row_center[127:48]};
      minus_run  = row_minus[127:64];
      plus_run   = row_plus[127:64];
      below_run  = plane_below[127:64];
      above_run  = plane_above[127:64];
    end else begin
      center_run = {row_center[79:0], edge_low[15:0]};
      minus_run  = row_minus[63:0];
      plus_run   = row_plus[63:0];
      below_run  = plane_below[63:0];
      above_run  = plane_above[63:0];
    end
  end

  assign beat_data = {above_run, below_run, plus_run, minus_run, center_run};
  assign beat_last = beat_half && (out_row == 6'd63);

  // OUTPUT
  sgw_skid #(
    .WIDTH (WIN_BITS + 9)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (emit),
    .in_ready  (skid_ready),
    .in_data   ({beat_last, entry_tag[out_target], beat_data}),
    .out_valid (win_valid),
    .out_ready (win_ready),
    .out_data  ({win_last, win_tag, win_data})
  );

endmodule
