// Target intake, face requests and hand-off of complete targets to the window.
module sgw_requester
  import sgw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          cfg_slice,
  input  logic                clear_active,

  // TARGET PORT
  input  logic                tgt_valid,
  output logic                tgt_ready,
  input  logic [23:0]         tgt_coord,
  input  logic [7:0]          tgt_tag,
  input  logic [15:0]         tgt_background,

  // TABLE LOOKUP
  output logic                target_lookup_valid,
  input  logic                target_lookup_ready,
  output logic [7:0]          target_lookup_bucket,
  output logic [23:0]         target_lookup_coord,
  input  logic                target_result_valid,
  input  logic                target_result_hit,
  input  logic [3:0]          target_result_slot,

  // REQUEST PORT
  output logic                req_out_valid,
  input  logic                req_out_ready,
  output logic [2:0]          req_out_dest,
  output logic [REQ_BITS-1:0] req_out_data,

  // FACE END
  input  logic                halo_end_valid,
  input  logic                halo_end_half,
  input  logic [2:0]          halo_end_face,
  input  logic                halo_end_miss,

  // TARGET HAND-OFF
  output logic                tq_valid,
  input  logic                tq_ready,
  output logic                tq_hit,
  output logic [3:0]          tq_slot,
  output logic [7:0]          tq_tag,
  output logic [15:0]         tq_background,
  output logic                tq_half,
  output logic [5:0]          tq_face_miss,
  // Halves are released through win_half_free alone.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                win_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                win_half_free,

  // HAZARD
  output logic [SLOTS-1:0]    target_slot_busy
);

  typedef enum logic [1:0] {
    INTAKE_EMPTY,
    INTAKE_LOOKUP,
    INTAKE_WAIT,
    INTAKE_READY
  } intake_state_t;

  typedef enum logic [1:0] {
    HALF_FREE,
    HALF_COLLECT,
    HALF_WINDOW
  } half_state_t;

  intake_state_t intake_state;
  intake_state_t intake_next;
  logic [23:0]   intake_coord;
  logic [7:0]    intake_bucket;
  logic [7:0]    intake_tag;
  logic [15:0]   intake_background;
  logic          intake_hit;
  logic [3:0]    intake_slot;
  logic          accept;
  logic          assign_target;
  logic          assign_free;
  logic          assign_half;
  logic          offer_half;
  logic          release_seen;
  logic          release_event;
  logic          release_half;
  logic [1:0]    release_step;
  logic [5:0]    released        [2];   // faces the next target of a half may request
  logic [5:0]    released_now    [2];
  half_state_t   half_state      [2];
  logic [2:0]    half_ends       [2];
  logic [5:0]    half_face_miss  [2];
  logic          half_hit        [2];
  logic [3:0]    half_slot       [2];
  logic [7:0]    half_tag        [2];
  logic [15:0]   half_background [2];
  logic          issue_active;
  logic          issue_half;
  logic [2:0]    issue_face;
  logic [23:0]   issue_coord;
  logic          prepare_valid;
  logic          prepare_half;
  logic [2:0]    prepare_face;
  logic [23:0]   prepare_coord;
  logic          prepare_free;
  logic          prepare_released;
  logic          request_load;

  // TARGET INTAKE
  assign accept               = tgt_valid && tgt_ready;
  assign assign_target        = (intake_state == INTAKE_READY) && assign_free && !issue_active;
  assign target_lookup_valid  = (intake_state == INTAKE_LOOKUP);
  assign target_lookup_bucket = intake_bucket;
  assign target_lookup_coord  = intake_coord;

  always_comb begin
    intake_next = intake_state;
    case (intake_state)
      INTAKE_EMPTY: begin
        if (accept) begin
          intake_next = INTAKE_LOOKUP;
        end
      end
      INTAKE_LOOKUP: begin
        if (target_lookup_ready) begin
          intake_next = INTAKE_WAIT;
        end
      end
      INTAKE_WAIT: begin
        if (target_result_valid) begin
          intake_next = INTAKE_READY;
        end
      end
      default: begin
        if (assign_target) begin
          intake_next = INTAKE_EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_state <= INTAKE_EMPTY;
      tgt_ready    <= 1'b0;
    end else begin
      intake_state <= intake_next;
      tgt_ready    <= !clear_active && (intake_next == INTAKE_EMPTY);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      intake_coord      <= tgt_coord;
      intake_bucket     <= sgw_bucket(tgt_coord);
      intake_tag        <= tgt_tag;
      intake_background <= tgt_background;
    end
    if ((intake_state == INTAKE_WAIT) && target_result_valid) begin
      intake_hit  <= target_result_hit;
      intake_slot <= target_result_slot;
    end
  end

  // HALO HALVES
  // Targets take the halves in turn, and the window frees them in the same order.
  // The window releases the faces of a half in three steps as its target runs
  // (face 4, then faces 0 to 2, then faces 3 and 5), and win_half_free changes
  // at each step. The next target of the half is assigned after the first step,
  // and each of its requests waits until its face has been released.
  function automatic logic [5:0] step_faces(input logic [1:0] step);
    case (step)
      2'd0:    return 6'b010000;
      2'd1:    return 6'b000111;
      default: return 6'b101000;
    endcase
  endfunction

  assign release_event = (win_half_free != release_seen);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      released_now[h] = released[h];
      if (release_event && (release_half == 1'(h))) begin
        released_now[h] = released[h] | step_faces(release_step);
      end
    end
  end

  assign assign_free = (half_state[assign_half] != HALF_COLLECT) && released_now[assign_half][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seen <= 1'b0;
      release_half <= 1'b0;
      release_step <= 2'd0;
      released[0] <= '1;
      released[1] <= '1;
    end else begin
      release_seen <= win_half_free;
      if (release_event) begin
        release_step <= (release_step == 2'd2) ? 2'd0 : release_step + 2'd1;
        if (release_step == 2'd2) begin
          release_half <= !release_half;
        end
      end
      for (int h = 0; h < 2; h++) begin
        if (tq_valid && tq_ready && (offer_half == 1'(h))) begin
          released[h] <= '0;
        end else begin
          released[h] <= released_now[h];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_half <= 1'b0;
      offer_half  <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        half_state[h] <= HALF_FREE;
        half_ends[h]  <= 3'd0;
      end
    end else begin
      if (release_event && (release_step == 2'd2) && (half_state[release_half] == HALF_WINDOW)) begin
        half_state[release_half] <= HALF_FREE;
      end
      if (assign_target) begin
        assign_half             <= !assign_half;
        half_state[assign_half] <= HALF_COLLECT;
        half_ends[assign_half]  <= 3'd0;
      end
      if (halo_end_valid) begin
        half_ends[halo_end_half] <= half_ends[halo_end_half] + 3'd1;
      end
      if (tq_valid && tq_ready) begin
        offer_half             <= !offer_half;
        half_state[offer_half] <= HALF_WINDOW;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (assign_target) begin
      half_face_miss[assign_half]  <= 6'd0;
      half_hit[assign_half]        <= intake_hit;
      half_slot[assign_half]       <= intake_slot;
      half_tag[assign_half]        <= intake_tag;
      half_background[assign_half] <= intake_background;
    end
    if (halo_end_valid) begin
      half_face_miss[halo_end_half][halo_end_face] <= halo_end_miss;
    end
  end

  // WINDOW HAND-OFF
  assign tq_valid      = (half_state[offer_half] == HALF_COLLECT) && (half_ends[offer_half] == 3'd6);
  assign tq_hit        = half_hit[offer_half];
  assign tq_slot       = half_slot[offer_half];
  assign tq_tag        = half_tag[offer_half];
  assign tq_background = half_background[offer_half];
  assign tq_half       = offer_half;
  assign tq_face_miss  = half_face_miss[offer_half];

  // FACE REQUESTS OUT
  // Faces go out in the order the window releases them: 4, 0, 1, 2, 3, 5.
  function automatic logic [2:0] face_after(input logic [2:0] face);
    case (face)
      3'd4:    return 3'd0;
      3'd2:    return 3'd3;
      3'd3:    return 3'd5;
      default: return face + 3'd1;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (assign_target) begin
      issue_active <= 1'b1;
    end else if (issue_active && prepare_free && (issue_face == 3'd5)) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (assign_target) begin
      issue_half  <= assign_half;
      issue_face  <= 3'd4;
      issue_coord <= intake_coord;
    end else if (issue_active && prepare_free) begin
      issue_face <= face_after(issue_face);
    end
  end

  // The neighbor coordinate is registered before the owner and bucket are derived
  // from it, to keep the adders out of one cycle. A prepared request waits there
  // until its face is released.
  assign prepare_released = released_now[prepare_half][prepare_face];
  assign request_load     = prepare_valid && prepare_released && (!req_out_valid || req_out_ready);
  assign prepare_free     = !prepare_valid || request_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_valid <= 1'b0;
    end else if (prepare_free) begin
      prepare_valid <= issue_active;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_active && prepare_free) begin
      prepare_half  <= issue_half;
      prepare_face  <= issue_face;
      prepare_coord <= sgw_neighbor(issue_coord, issue_face);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_out_valid <= 1'b0;
    end else if (!req_out_valid || req_out_ready) begin
      req_out_valid <= prepare_valid && prepare_released;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      req_out_dest <= sgw_owner(prepare_coord);
      req_out_data <= {cfg_slice, prepare_half, prepare_face, sgw_bucket(prepare_coord), prepare_coord};
    end
  end

  // SLOT HAZARD
  // A held target keeps its slot busy until the next target takes its half. By then
  // the window has taken it, and the window's own busy flags cover its reads.
  always_comb begin
    target_slot_busy = '0;
    if ((intake_state == INTAKE_WAIT) && target_result_valid && target_result_hit) begin
      target_slot_busy[target_result_slot] = 1'b1;
    end
    if ((intake_state == INTAKE_READY) && intake_hit) begin
      target_slot_busy[intake_slot] = 1'b1;
    end
    for (int h = 0; h < 2; h++) begin
      if ((half_state[h] != HALF_FREE) && half_hit[h]) begin
        target_slot_busy[half_slot[h]] = 1'b1;
      end
    end
  end

endmodule
