// Target intake, face request issue and hand-off of complete targets to the window.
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
  input  logic                win_done,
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
  // A half can be taken again in the cycle that win_done frees it.
  assign assign_free = (half_state[assign_half] == HALF_FREE) || (win_done && (win_half_free == assign_half));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_half <= 1'b0;
      offer_half  <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        half_state[h] <= HALF_FREE;
        half_ends[h]  <= 3'd0;
      end
    end else begin
      if (win_done) begin
        half_state[win_half_free] <= HALF_FREE;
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

  // FACE REQUEST ISSUE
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
      issue_face  <= 3'd0;
      issue_coord <= intake_coord;
    end else if (issue_active && prepare_free) begin
      issue_face <= issue_face + 3'd1;
    end
  end

  // The neighbor coordinate is registered before the owner and bucket are derived
  // from it, to keep the adders out of one cycle.
  assign request_load = prepare_valid && (!req_out_valid || req_out_ready);
  assign prepare_free = !prepare_valid || request_load;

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
      req_out_valid <= prepare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      req_out_dest <= sgw_owner(prepare_coord);
      req_out_data <= {cfg_slice, prepare_half, prepare_face, sgw_bucket(prepare_coord), prepare_coord};
    end
  end

  // SLOT HAZARD
  // A held target keeps its slot busy until the window frees its half, which covers
  // the window's own reads as well.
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
