// =============================================================================
// dogf_resolve_divide.sv : non-restoring divider, one quotient bit per cycle
// =============================================================================

module dogf_resolve_divide #(
  parameter int QUOTIENT_W = 10,
  parameter int DIVISOR_W  = 13
) (
  input  logic                             clk,
  input  logic                             scan_en,
  input  logic                             start,
  input  logic                             run,
  input  logic [QUOTIENT_W+DIVISOR_W-1:0]  dividend,
  input  logic [DIVISOR_W-1:0]             divisor,
  output logic [QUOTIENT_W-1:0]            quotient
);

  logic signed [DIVISOR_W:0]   remainder;
  logic signed [DIVISOR_W+1:0] shifted;
  logic signed [DIVISOR_W+1:0] trial;
  logic                        gated_clk;

  // The dividend must be below divisor x 2^QUOTIENT_W. Its low bits wait in
  // the quotient register and leave it from the top as quotient bits enter
  // at the bottom, so the quotient is complete QUOTIENT_W steps after start.
  // A negative remainder is not restored. The next step adds the divisor
  // instead of subtracting it, which gives the restoring quotient bits with
  // one adder and no select after it.
  assign shifted = {remainder, quotient[QUOTIENT_W-1]};
  assign trial   = remainder[DIVISOR_W] ? shifted + $signed({2'b00, divisor})
                                        : shifted - $signed({2'b00, divisor});

  dogf_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | run),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remainder <= $signed({1'b0, dividend[QUOTIENT_W+DIVISOR_W-1:QUOTIENT_W]});
      quotient  <= dividend[QUOTIENT_W-1:0];
    end else begin
      remainder <= trial[DIVISOR_W:0];
      quotient  <= {quotient[QUOTIENT_W-2:0], ~trial[DIVISOR_W+1]};
    end
  end

endmodule
