// Block table access port with the two-way tag compare and the clear after reset.
module sgw_table
  import sgw_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             clear_active,         // reset or table clear running

  // FACE LOOKUP
  input  logic             face_lookup_valid,    // never refused
  input  logic [7:0]       face_lookup_bucket,
  input  logic [23:0]      face_lookup_coord,
  output logic             face_result_valid,
  output logic             face_result_hit,
  output logic [3:0]       face_result_slot,

  // TARGET LOOKUP
  input  logic             target_lookup_valid,
  output logic             target_lookup_ready,
  input  logic [7:0]       target_lookup_bucket,
  input  logic [23:0]      target_lookup_coord,
  output logic             target_result_valid,
  output logic             target_result_hit,
  output logic [3:0]       target_result_slot,

  // FILL ACCESS
  input  logic             fill_access_valid,
  output logic             fill_access_ready,
  input  logic             fill_access_write,
  input  logic [7:0]       fill_access_bucket,
  input  logic [23:0]      fill_access_coord,
  input  logic [63:0]      fill_access_word,
  output logic             fill_result_valid,
  output logic [63:0]      fill_result_word,
  output logic [1:0]       fill_result_match,    // per way: valid and same coordinate

  // TABLE RAM
  output logic             ram_read_en,
  output logic             ram_write_en,
  output logic [7:0]       ram_addr,
  output logic [63:0]      ram_write_data,
  input  logic [63:0]      ram_read_data
);

  localparam logic [1:0] OWNER_FACE   = 2'd0;
  localparam logic [1:0] OWNER_TARGET = 2'd1;
  localparam logic [1:0] OWNER_FILL   = 2'd2;

  logic [7:0]  clear_count;
  logic        grant_face;
  logic        grant_target;
  logic        grant_fill;
  logic        read_valid;
  logic [1:0]  read_owner;
  logic [23:0] read_coord;
  logic        read_forced_miss;
  logic [31:3] way0;
  logic [31:3] way1;
  logic        match0;
  logic        match1;
  logic        hit;
  logic [3:0]  slot;
  logic        result_hit;
  logic [3:0]  result_slot;

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_count  <= 8'd0;
    end else if (clear_active) begin
      clear_count <= clear_count + 8'd1;
      if (clear_count == 8'd255) begin
        clear_active <= 1'b0;
      end
    end
  end

  // PORT ARBITRATION
  // A face lookup during the clear is answered with a miss and leaves the RAM to the clear.
  assign grant_face          = face_lookup_valid;
  assign target_lookup_ready = !clear_active && !face_lookup_valid;
  assign grant_target        = target_lookup_valid && target_lookup_ready;
  assign fill_access_ready   = !clear_active && !face_lookup_valid && !target_lookup_valid;
  assign grant_fill          = fill_access_valid && fill_access_ready;

  always_comb begin
    ram_read_en    = 1'b0;
    ram_write_en   = 1'b0;
    ram_addr       = fill_access_bucket;
    ram_write_data = fill_access_word;
    if (clear_active) begin
      ram_write_en   = 1'b1;
      ram_addr       = clear_count;
      ram_write_data = 64'd0;
    end else if (grant_face) begin
      ram_read_en = 1'b1;
      ram_addr    = face_lookup_bucket;
    end else if (grant_target) begin
      ram_read_en = 1'b1;
      ram_addr    = target_lookup_bucket;
    end else if (grant_fill) begin
      ram_read_en  = !fill_access_write;
      ram_write_en = fill_access_write;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= grant_face || grant_target || (grant_fill && !fill_access_write);
    end
  end

  always_ff @(posedge clk) begin
    read_forced_miss <= clear_active;
    if (grant_face) begin
      read_owner <= OWNER_FACE;
      read_coord <= face_lookup_coord;
    end else if (grant_target) begin
      read_owner <= OWNER_TARGET;
      read_coord <= target_lookup_coord;
    end else begin
      read_owner <= OWNER_FILL;
      read_coord <= fill_access_coord;
    end
  end

  // TAG COMPARE
  // Way 0 wins when both ways match, so two slots are never ORed together.
  assign way0   = ram_read_data[31:3];
  assign way1   = ram_read_data[63:35];
  assign match0 = !read_forced_miss && way0[31] && (way0[30:7] == read_coord);
  assign match1 = !read_forced_miss && way1[31] && (way1[30:7] == read_coord);
  assign hit    = match0 || match1;
  assign slot   = match0 ? way0[6:3] : way1[6:3];

  // RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      face_result_valid   <= 1'b0;
      target_result_valid <= 1'b0;
      fill_result_valid   <= 1'b0;
    end else begin
      face_result_valid   <= read_valid && (read_owner == OWNER_FACE);
      target_result_valid <= read_valid && (read_owner == OWNER_TARGET);
      fill_result_valid   <= read_valid && (read_owner == OWNER_FILL);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result_hit        <= hit;
      result_slot       <= slot;
      fill_result_word  <= ram_read_data;
      fill_result_match <= {match1, match0};
    end
  end

  assign face_result_hit    = result_hit;
  assign face_result_slot   = result_slot;
  assign target_result_hit  = result_hit;
  assign target_result_slot = result_slot;

endmodule
