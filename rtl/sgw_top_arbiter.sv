// Round-robin arbiter whose grant can be held from one transfer to a later one.
module sgw_top_arbiter #(
  parameter int PORTS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [PORTS-1:0] request,
  input  logic             transfer,         // the granted request moves this cycle
  input  logic             transfer_last,    // and that move ends the hold
  output logic [PORTS-1:0] grant,
  output logic             grant_valid
);

  logic [PORTS-1:0] last_grant;
  logic [PORTS-1:0] held_grant;
  logic             held;
  logic [PORTS-1:0] after_last;
  logic [PORTS-1:0] upper_request;
  logic [PORTS-1:0] fresh_grant;
  logic             moved;

  // FRESH ROUND-ROBIN CHOICE
  assign after_last    = ~((last_grant << 1) - 1'b1);
  assign upper_request = request & after_last;

  always_comb begin
    if (|upper_request) begin
      fresh_grant = upper_request & (~upper_request + 1'b1);
    end else begin
      fresh_grant = request & (~request + 1'b1);
    end
  end

  // GRANT
  assign grant       = held ? (held_grant & request) : fresh_grant;
  assign grant_valid = |grant;
  assign moved       = grant_valid & transfer;

  // POINTER AND HOLD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= PORTS'(1) << (PORTS - 1);
      held       <= 1'b0;
      held_grant <= '0;
    end else begin
      if (moved) begin
        last_grant <= grant;
      end
      if (moved && transfer_last) begin
        held <= 1'b0;
      end else if (grant_valid) begin
        held       <= 1'b1;
        held_grant <= grant;
      end
    end
  end

endmodule
