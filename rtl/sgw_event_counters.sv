// Core-domain event counters summed over the eight slices.
module sgw_event_counters
  import sgw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // SLICE EVENTS
  input  logic [SLICES-1:0]     stat_target_done,
  input  logic [SLICES-1:0]     stat_face_miss,
  input  logic [SLICES-1:0]     stat_bucket_overflow,
  input  logic [SLICES-1:0]     stat_fill_drop,
  input  logic [SLICES-1:0]     stat_fill_done,
  input  logic                  target_accepted,

  // COUNTS
  output logic [31:0]           targets_done,
  output logic [31:0]           face_misses,
  output logic [31:0]           bucket_overflows,
  output logic [31:0]           fill_drops,
  output logic [31:0]           fills_done,
  output logic                  targets_in_flight
);

  localparam int EVENTS = 5;

  logic [EVENTS-1:0][SLICES-1:0] stat_pulse;
  logic [EVENTS-1:0][3:0]        event_sum;
  logic [EVENTS-1:0][31:0]       event_count;
  logic                          accepted_pulse;
  logic                          accepted_step;
  logic [7:0]                    in_flight;

  assign stat_pulse = {stat_fill_done, stat_fill_drop, stat_bucket_overflow, stat_face_miss, stat_target_done};

  for (genvar e = 0; e < EVENTS; e++) begin : g_event
    logic [SLICES-1:0] pulse;
    logic [3:0]        pulse_sum;

    // INPUT REGISTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pulse <= '0;
      end else begin
        pulse <= stat_pulse[e];
      end
    end

    // PULSE SUM
    always_comb begin
      pulse_sum = '0;
      for (int s = 0; s < SLICES; s++) begin
        pulse_sum = pulse_sum + 4'(pulse[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_sum[e] <= '0;
      end else begin
        event_sum[e] <= pulse_sum;
      end
    end

    // COUNTER
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        event_count[e] <= '0;
      end else begin
        event_count[e] <= event_count[e] + 32'(event_sum[e]);
      end
    end
  end

  // TARGETS IN FLIGHT
  // Acceptances take the same two register steps as the done pulses, so both reach the
  // count in step.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_pulse <= 1'b0;
      accepted_step  <= 1'b0;
      in_flight      <= '0;
    end else begin
      accepted_pulse <= target_accepted;
      accepted_step  <= accepted_pulse;
      in_flight      <= in_flight + 8'(accepted_step) - 8'(event_sum[0]);
    end
  end

  assign targets_done      = event_count[0];
  assign face_misses       = event_count[1];
  assign bucket_overflows  = event_count[2];
  assign fill_drops        = event_count[3];
  assign fills_done        = event_count[4];
  assign targets_in_flight = |in_flight;

endmodule
