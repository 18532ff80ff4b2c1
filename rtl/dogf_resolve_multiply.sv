// =============================================================================
// dogf_resolve_multiply.sv : three-stage 24 x 18 multiplier
// =============================================================================

module dogf_resolve_multiply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [3:0]  in_step,
  input  logic [23:0] in_a,
  input  logic [17:0] in_b,
  output logic        busy,
  output logic        out_valid,
  output logic [3:0]  out_step,
  output logic [41:0] product
);

  logic        operand_valid;
  logic        partial_valid;
  logic [3:0]  operand_step;
  logic [3:0]  partial_step;
  logic [23:0] operand_a;
  logic [17:0] operand_b;
  logic [29:0] partial_low;
  logic [29:0] partial_mid;
  logic [29:0] partial_high;
  logic        operand_clk;
  logic        partial_clk;
  logic        product_clk;

  // Valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      partial_valid <= operand_valid;
      out_valid     <= partial_valid;
    end
  end

  assign busy = operand_valid | partial_valid | out_valid;

  // Operands
  dogf_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a    <= in_a;
    operand_b    <= in_b;
    operand_step <= in_step;
  end

  // Partial products of six multiplier bits each
  dogf_clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (operand_valid),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_low  <= 30'(operand_a * operand_b[5:0]);
    partial_mid  <= 30'(operand_a * operand_b[11:6]);
    partial_high <= 30'(operand_a * operand_b[17:12]);
    partial_step <= operand_step;
  end

  // Sum
  dogf_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product  <= 42'(partial_low) + {6'd0, partial_mid, 6'd0} + {partial_high, 12'd0};
    out_step <= partial_step;
  end

endmodule
