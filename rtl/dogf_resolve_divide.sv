// =============================================================================
// dogf_resolve_divide.sv : restoring divider, one quotient bit per cycle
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

  logic [DIVISOR_W-1:0] remainder;
  logic [DIVISOR_W:0]   trial;
  logic                 fits;
  logic                 gated_clk;

  // The dividend must be below divisor x 2^QUOTIENT_W. Its low bits wait in
  // the quotient register and leave it from the top as quotient bits enter
  // at the bottom, so the quotient is complete QUOTIENT_W steps after start.
  assign trial = {remainder, quotient[QUOTIENT_W-1]};
  assign fits  = trial >= {1'b0, divisor};

  dogf_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | run),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (start) begin
      {remainder, quotient} <= dividend;
    end else begin
      remainder <= fits ? DIVISOR_W'(trial - {1'b0, divisor}) : trial[DIVISOR_W-1:0];
      quotient  <= {quotient[QUOTIENT_W-2:0], fits};
    end
  end

endmodule
