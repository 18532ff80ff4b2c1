// =============================================================================
// dogf_lane.sv : cell update lane
// =============================================================================

module dogf_lane
  import dogf_pkg::*;
#(
  parameter int LABELER_LATENCY = 1
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [4:1]                 load,
  input  logic [LABELER_LATENCY-1:0] align_load,

  input  logic [CELL_W-1:0]          measurement,
  input  logic [STATE_W-1:0]         bank_data,

  input  logic [8*8-1:0]             sensor_model,
  input  logic [1:0]                 decay_code,
  input  logic [7:0]                 occupied_threshold,
  input  logic [4:0]                 dynamic_threshold,
  input  logic [5:0]                 speed_threshold,
  input  logic [4:0]                 dynamic_step,

  input  logic [CLUSTERS-1:0]        prior_valid,
  input  logic [CLUSTERS-1:0][5:0]   prior_vx,
  input  logic [CLUSTERS-1:0][5:0]   prior_vy,

  output logic                       dyn,
  output logic [24:0]                new_state
);

  logic [4:1] stage_clk;

  for (genvar k = 1; k <= 4; k++) begin : g_gate
    dogf_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );
  end

  // ===========================================================================
  // S1 and S2: measurement while the bank is read, then bank data
  // ===========================================================================

  logic [CELL_W-1:0]    meas_s1;
  logic [CELL_W-1:0]    meas_s2;
  logic signed [7:0]    level;
  logic [4:0]           belief;
  logic [5:0]           velocity_x_old;
  logic [5:0]           velocity_y_old;
  logic                 cluster_kept;
  logic [CLUSTER_W-1:0] cluster;

  always_ff @(posedge stage_clk[1]) begin
    meas_s1 <= measurement;
  end

  // Bit 30 of the tag is always clear in a kept cluster and is not read
  always_ff @(posedge stage_clk[2]) begin
    meas_s2        <= meas_s1;
    level          <= bank_data[7:0];
    belief         <= bank_data[12:8];
    velocity_x_old <= bank_data[18:13];
    velocity_y_old <= bank_data[24:19];
    cluster        <= bank_data[25 +: CLUSTER_W];
    cluster_kept   <= bank_data[31];
  end

  // ===========================================================================
  // S3: decay, evidence, speed and prior lookup
  // ===========================================================================

  logic signed [7:0] level_shifted;
  logic signed [7:0] increment;
  logic signed [8:0] level_sum;
  logic [5:0]        speed_x;
  logic [5:0]        speed_y;
  logic [6:0]        speed;
  logic              prior_hit;
  logic [5:0]        prior_x;
  logic [5:0]        prior_y;

  // Decay step rounded away from zero
  // A positive level takes a bias of 2^(c + 2) - 1 before the shift, so the
  // step is ceil(L / 2^(c + 2)) for either sign and no level is left stuck.
  logic signed [8:0] level_biased;
  logic [4:0]        decay_bias;

  always_comb begin
    case (decay_code)
      2'd0:    decay_bias = 5'd3;
      2'd1:    decay_bias = 5'd7;
      2'd2:    decay_bias = 5'd15;
      default: decay_bias = 5'd31;
    endcase
  end

  assign level_biased = 9'(level) + ((level > 8'sd0) ? 9'(decay_bias) : 9'd0);

  always_comb begin
    case (decay_code)
      2'd0:    level_shifted = 8'(level_biased >>> 2);
      2'd1:    level_shifted = 8'(level_biased >>> 3);
      2'd2:    level_shifted = 8'(level_biased >>> 4);
      default: level_shifted = 8'(level_biased >>> 5);
    endcase
  end

  // Decay and evidence in one three-operand sum
  assign increment = $signed(sensor_model[8*meas_s2[2:0] +: 8]);
  assign level_sum = 9'(level) - 9'(level_shifted) + 9'(increment);

  assign speed_x = meas_s2[9]  ? 6'(-meas_s2[9:4])   : meas_s2[9:4];
  assign speed_y = meas_s2[15] ? 6'(-meas_s2[15:10]) : meas_s2[15:10];
  assign speed   = {1'b0, speed_x} + {1'b0, speed_y};

  assign prior_hit = cluster_kept & prior_valid[cluster];
  assign prior_x   = prior_hit ? prior_vx[cluster] : velocity_x_old;
  assign prior_y   = prior_hit ? prior_vy[cluster] : velocity_y_old;

  logic signed [8:0] level_sum_s3;
  logic [4:0]        belief_s3;
  logic              doppler_s3;
  logic              fast_s3;
  logic [5:0]        measured_x_s3;
  logic [5:0]        measured_y_s3;
  logic [5:0]        prior_x_s3;
  logic [5:0]        prior_y_s3;

  always_ff @(posedge stage_clk[3]) begin
    level_sum_s3  <= level_sum;
    belief_s3     <= belief;
    doppler_s3    <= meas_s2[3];
    fast_s3       <= (speed >= {1'b0, speed_threshold});
    measured_x_s3 <= meas_s2[9:4];
    measured_y_s3 <= meas_s2[15:10];
    prior_x_s3    <= prior_x;
    prior_y_s3    <= prior_y;
  end

  // ===========================================================================
  // S4: saturation, classification, belief and velocity blend
  // ===========================================================================

  logic signed [7:0] level_new;
  logic              occupied;
  logic              doppler_hit;
  logic [5:0]        belief_sum;
  logic [4:0]        belief_up;
  logic [3:0]        belief_step;
  logic [4:0]        belief_down;
  logic [4:0]        belief_new;
  logic signed [8:0] blend_x;
  logic signed [8:0] blend_y;
  logic signed [8:0] round_x;
  logic signed [8:0] round_y;
  logic [5:0]        velocity_x;
  logic [5:0]        velocity_y;

  always_comb begin
    if (level_sum_s3 > 9'sd127) begin
      level_new = 8'sd127;
    end else if (level_sum_s3 < -9'sd127) begin
      level_new = -8'sd127;
    end else begin
      level_new = level_sum_s3[7:0];
    end
  end

  assign occupied    = (level_new >= $signed(occupied_threshold));
  assign doppler_hit = occupied & doppler_s3 & fast_s3;

  assign belief_sum  = {1'b0, belief_s3} + {1'b0, dynamic_step};
  assign belief_up   = belief_sum[5] ? 5'd31 : belief_sum[4:0];
  assign belief_step = 4'((6'(belief_s3) + 6'd3) >> 2);
  assign belief_down = belief_s3 - 5'(belief_step);

  always_comb begin
    if (!occupied) begin
      belief_new = 5'd0;
    end else if (doppler_hit) begin
      belief_new = belief_up;
    end else begin
      belief_new = belief_down;
    end
  end

  // 3/8 measured plus 5/8 prior, as (2 + 1) m + (4 + 1) p
  assign blend_x = (9'($signed(measured_x_s3)) <<< 1) + 9'($signed(measured_x_s3))
                 + (9'($signed(prior_x_s3)) <<< 2)    + 9'($signed(prior_x_s3));
  assign blend_y = (9'($signed(measured_y_s3)) <<< 1) + 9'($signed(measured_y_s3))
                 + (9'($signed(prior_y_s3)) <<< 2)    + 9'($signed(prior_y_s3));

  // Round half away from zero: bias 4 for a positive sum, 3 for a negative
  assign round_x = blend_x + (blend_x[8] ? 9'sd3 : 9'sd4);
  assign round_y = blend_y + (blend_y[8] ? 9'sd3 : 9'sd4);

  always_comb begin
    if (!occupied) begin
      velocity_x = 6'd0;
      velocity_y = 6'd0;
    end else if (doppler_s3) begin
      velocity_x = 6'(round_x >>> 3);
      velocity_y = 6'(round_y >>> 3);
    end else begin
      velocity_x = prior_x_s3;
      velocity_y = prior_y_s3;
    end
  end

  logic [24:0] state_s4;

  always_ff @(posedge stage_clk[4]) begin
    dyn      <= occupied & (belief_new >= dynamic_threshold);
    state_s4 <= {velocity_y, velocity_x, belief_new, level_new};
  end

  // ===========================================================================
  // Alignment with the labeler output
  // ===========================================================================

  logic [24:0] state_delay [LABELER_LATENCY+1];

  assign state_delay[0] = state_s4;

  for (genvar j = 0; j < LABELER_LATENCY; j++) begin : g_align
    logic        align_clk;
    logic [24:0] state_q;

    dogf_clock_gate u_gate (
      .clk       (clk),
      .enable    (align_load[j]),
      .scan_en   (scan_en),
      .gated_clk (align_clk)
    );

    always_ff @(posedge align_clk) begin
      state_q <= state_delay[j];
    end

    assign state_delay[j+1] = state_q;
  end

  assign new_state = state_delay[LABELER_LATENCY];

endmodule
