// =============================================================================
// dogf_resolve.sv : cluster roots, statistics, grid relabel and object list
// =============================================================================

module dogf_resolve
  import dogf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  output logic                          busy,
  output logic                          done,
  input  logic [6:0]                    labels_used,
  input  logic                          label_ovf,
  input  logic [LABELS-1:0]             linked,
  input  logic [6:0]                    frame_number,
  input  logic [15:0]                   discarded,

  // Label table
  output logic                          l0_select,
  output logic                          l0_write,
  output logic [7:0]                    l0_addr,
  output logic [31:0]                   l0_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   l0_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          l1_select,
  output logic [7:0]                    l1_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   l1_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // Moment table
  output logic                          m0_select,
  output logic                          m0_write,
  output logic [8:0]                    m0_addr,
  output logic [31:0]                   m0_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   m0_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          m1_select,
  output logic [8:0]                    m1_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                   m1_rdata,
  // verilator lint_on UNUSEDSIGNAL

  // Banks
  output logic                          b0_select,
  output logic                          b0_write,
  output logic [WORD_W-1:0]             b0_addr,
  output logic [LANES-1:0][STATE_W-1:0] b0_wdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0][STATE_W-1:0] b0_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          b1_select,
  output logic [WORD_W-1:0]             b1_addr,
  input  logic [LANES-1:0][STATE_W-1:0] b1_rdata,

  // Priors and list
  output logic [CLUSTERS-1:0]           prior_valid,
  output logic [CLUSTERS-1:0][5:0]      prior_vx,
  output logic [CLUSTERS-1:0][5:0]      prior_vy,
  output logic                          list_ready,
  output logic [6:0]                    list_words
);

  // ===========================================================================
  // Root pass
  // ===========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_INIT,
    PHASE_OWN,
    PHASE_DATA,
    PHASE_LINK,
    PHASE_SPREAD
  } phase_t;

  phase_t                     phase;
  logic [6:0]                 label;
  logic [6:0]                 roots;
  logic [5:0]                 parent;
  logic [LABELS-1:0][5:0]     cluster_map;
  logic                       dispatch;
  logic [6:0]                 next_label;
  logic                       next_end;
  logic                       next_linked;
  logic                       spread_start;
  logic                       finished;
  logic                       cluster_ovf;
  logic [5:0]                 clusters;

  // Next label and its parent read
  assign dispatch     = (phase == PHASE_INIT) | (phase == PHASE_OWN) | (phase == PHASE_LINK);
  assign next_label   = (phase == PHASE_INIT) ? 7'd0 : label + 7'd1;
  assign next_end     = next_label[6] | (next_label >= labels_used);
  assign next_linked  = linked[next_label[5:0]];
  assign spread_start = dispatch & next_end;

  assign l1_select = dispatch & ~next_end & next_linked;
  assign l1_addr   = {2'b00, next_label[5:0]};

  // Kept clusters
  assign cluster_ovf = roots[6] | (roots[5] & (|roots[4:0]));
  assign clusters    = cluster_ovf ? 6'd32 : roots[5:0];

  // Phase sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      busy       <= 1'b0;
      done       <= 1'b0;
      list_ready <= 1'b0;
      label      <= 7'd0;
      roots      <= 7'd0;
      parent     <= 6'd0;
    end else begin
      done       <= 1'b0;
      list_ready <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_INIT;
            busy  <= 1'b1;
            roots <= 7'd0;
          end
        end
        PHASE_DATA: begin
          parent <= l1_rdata[5:0];
          phase  <= PHASE_LINK;
        end
        PHASE_SPREAD: begin
          if (finished) begin
            phase      <= PHASE_IDLE;
            busy       <= 1'b0;
            done       <= 1'b1;
            list_ready <= 1'b1;
          end
        end
        default: begin
          label <= next_label;
          if (next_end) begin
            phase <= PHASE_SPREAD;
          end else if (next_linked) begin
            phase <= PHASE_DATA;
          end else begin
            phase <= PHASE_OWN;
          end
        end
      endcase
      if (phase == PHASE_OWN) begin
        roots <= roots + 7'd1;
      end
    end
  end

  // Label to cluster map
  // Entry bit 5 marks a label whose root is a kept cluster, bits 4:0 hold
  // the cluster id. Every parent is a smaller label, so its entry is final.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_map <= '0;
    end else if (phase == PHASE_INIT) begin
      for (int j = 0; j < LABELS; j++) begin
        cluster_map[j][5] <= 1'b0;
      end
    end else if (phase == PHASE_OWN) begin
      cluster_map[label[5:0]] <= {~(roots[6] | roots[5]), roots[4:0]};
    end else if (phase == PHASE_LINK) begin
      cluster_map[label[5:0]] <= cluster_map[parent];
    end
  end

  assign list_words = {clusters, 1'b1};

  // ===========================================================================
  // Grid relabel
  // ===========================================================================

  logic relabel_busy;

  dogf_resolve_relabel u_relabel (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (spread_start),
    .cluster_map (cluster_map),
    .busy        (relabel_busy),
    .b0_select   (b0_select),
    .b0_write    (b0_write),
    .b0_addr     (b0_addr),
    .b0_wdata    (b0_wdata),
    .b1_select   (b1_select),
    .b1_addr     (b1_addr),
    .b1_rdata    (b1_rdata)
  );

  // ===========================================================================
  // Member reads and moment sums
  // ===========================================================================

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_MASK,
    READ_PICK,
    READ_WORDS,
    READ_WAIT
  } read_t;

  read_t              read_state;
  logic [5:0]         read_cluster;
  logic [5:0]         member;
  logic [1:0]         word_pair;
  logic               first_member;
  logic [LABELS-1:0]  member_mask;
  logic [LABELS-1:0]  cluster_match;
  logic [5:0]         lowest;
  logic               mask_update;
  logic               next_member;
  logic               handoff;
  logic               engine_ready;
  logic               capture_valid;
  logic               capture_first;
  logic               accumulate_valid;
  logic               accumulate_first;
  logic [23:0]        capture_even;
  logic [23:0]        capture_odd;
  logic [3:0][23:0]   ring_even;
  logic [3:0][23:0]   ring_odd;
  logic               mask_clk;
  logic               capture_clk;
  logic               ring_clk;

  dogf_resolve_lowest u_lowest (
    .mask  (member_mask),
    .index (lowest)
  );

  always_comb begin
    for (int j = 0; j < LABELS; j++) begin
      cluster_match[j] = (cluster_map[j] == {1'b1, read_cluster[4:0]});
    end
  end

  assign next_member = (read_state == READ_WORDS) & (word_pair == 2'd3) & (|member_mask);
  assign handoff     = (read_state == READ_WAIT) & ~capture_valid & ~accumulate_valid & engine_ready;

  // Read sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state   <= READ_IDLE;
      read_cluster <= 6'd0;
      member       <= 6'd0;
      word_pair    <= 2'd0;
      first_member <= 1'b0;
    end else begin
      case (read_state)
        READ_MASK: begin
          if (read_cluster == clusters) begin
            read_state <= READ_IDLE;
          end else begin
            read_state <= READ_PICK;
          end
        end
        READ_PICK: begin
          member       <= lowest;
          word_pair    <= 2'd0;
          first_member <= 1'b1;
          read_state   <= READ_WORDS;
        end
        READ_WORDS: begin
          word_pair <= word_pair + 2'd1;
          if (word_pair == 2'd3) begin
            if (next_member) begin
              member       <= lowest;
              first_member <= 1'b0;
            end else begin
              read_state <= READ_WAIT;
            end
          end
        end
        READ_WAIT: begin
          if (handoff) begin
            read_cluster <= read_cluster + 6'd1;
            read_state   <= READ_MASK;
          end
        end
        default: begin
          if (spread_start) begin
            read_cluster <= 6'd0;
            read_state   <= READ_MASK;
          end
        end
      endcase
    end
  end

  // Member mask
  assign mask_update = ((read_state == READ_MASK) | (read_state == READ_PICK) | next_member);

  dogf_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (mask_update),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (read_state == READ_MASK) begin
      member_mask <= cluster_match;
    end else begin
      member_mask <= member_mask & ~(64'd1 << lowest);
    end
  end

  // Moment reads, word 2k on port 0 and 2k + 1 on port 1
  assign m0_select = (read_state == READ_WORDS);
  assign m1_select = (read_state == READ_WORDS);
  assign m0_addr   = {member, word_pair, 1'b0};
  assign m1_addr   = {member, word_pair, 1'b1};
  assign m0_write  = 1'b0;
  assign m0_wdata  = 32'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid    <= 1'b0;
      accumulate_valid <= 1'b0;
    end else begin
      capture_valid    <= (read_state == READ_WORDS);
      accumulate_valid <= capture_valid;
    end
  end

  // Read data capture
  // The true sums fit in 24 bits, so the upper bits are not captured.
  dogf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_valid),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_even <= m0_rdata[23:0];
    capture_odd  <= m1_rdata[23:0];
  end

  always_ff @(posedge clk) begin
    capture_first    <= first_member;
    accumulate_first <= capture_first;
  end

  // Rotating sums
  // Each accumulation adds one word pair to the head and moves it to the
  // tail, so after the four pairs of a member every sum is back in place.
  dogf_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (accumulate_valid),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_even[2:0] <= ring_even[3:1];
    ring_odd[2:0]  <= ring_odd[3:1];
    ring_even[3]   <= (accumulate_first ? 24'd0 : ring_even[0]) + capture_even;
    ring_odd[3]    <= (accumulate_first ? 24'd0 : ring_odd[0]) + capture_odd;
  end

  // ===========================================================================
  // Products and divisions
  // ===========================================================================

  typedef enum logic {
    ENGINE_IDLE,
    ENGINE_RUN
  } engine_t;

  engine_t            engine_state;
  logic [4:0]         step;
  logic [4:0]         hold_cluster;
  logic [12:0]        hold_count;
  logic [17:0]        hold_sx;
  logic [17:0]        hold_sy;
  logic [23:0]        hold_sxx;
  logic [23:0]        hold_syy;
  logic [23:0]        hold_sxy;
  logic [17:0]        hold_vx;
  logic [17:0]        hold_vy;
  logic               hold_vx_negative;
  logic               hold_vy_negative;
  logic               hold_clk;
  logic               multiply_issue;
  logic [23:0]        operand_a;
  logic [17:0]        operand_b;
  logic               multiply_busy;
  logic               product_valid;
  logic [3:0]         product_step;
  logic [41:0]        product;
  logic               record_a_done;
  logic               record_b_done;
  logic               a_pending;
  logic               b_pending;

  assign engine_ready = (engine_state == ENGINE_IDLE) & ~a_pending & ~b_pending;

  // Sums of the cluster
  // The velocity sums are held as sign and magnitude, so the divisions and
  // their rounding work on magnitudes and the results are mirror images.
  dogf_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (handoff),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_cluster     <= read_cluster[4:0];
    hold_count       <= ring_even[0][12:0];
    hold_sx          <= ring_odd[0][17:0];
    hold_sy          <= ring_even[1][17:0];
    hold_sxx         <= ring_odd[1];
    hold_syy         <= ring_even[2];
    hold_sxy         <= ring_odd[2];
    hold_vx_negative <= ring_even[3][17];
    hold_vy_negative <= ring_odd[3][17];
    hold_vx          <= ring_even[3][17] ? 18'(-ring_even[3][17:0]) : ring_even[3][17:0];
    hold_vy          <= ring_odd[3][17]  ? 18'(-ring_odd[3][17:0])  : ring_odd[3][17:0];
  end

  // Engine sequence
  // Step 0 starts the divisions of Sx and Sy by N and the first of seven
  // multiplies, and step 11 those of the velocity sums. Each product arrives
  // three steps after its issue, and each moment division starts one step
  // after its second product. The last quotient is complete after step 28.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      step         <= 5'd0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          step <= 5'd0;
          if (handoff) begin
            engine_state <= ENGINE_RUN;
          end
        end
        default: begin
          step <= step + 5'd1;
          if (step == 5'd28) begin
            engine_state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  assign record_a_done = (engine_state == ENGINE_RUN) & (step == 5'd21);
  assign record_b_done = (engine_state == ENGINE_RUN) & (step == 5'd28);

  // Multiplies: N N, then N Sxx and Sx Sx, N Syy and Sy Sy, N Sxy and Sx Sy
  assign multiply_issue = (engine_state == ENGINE_RUN) & (step < 5'd7);

  always_comb begin
    case (step[2:0])
      3'd1:    operand_a = hold_sxx;
      3'd2:    operand_a = {6'd0, hold_sx};
      3'd3:    operand_a = hold_syy;
      3'd4:    operand_a = {6'd0, hold_sy};
      3'd5:    operand_a = hold_sxy;
      3'd6:    operand_a = {6'd0, hold_sx};
      default: operand_a = {11'd0, hold_count};
    endcase
    case (step[2:0])
      3'd2:    operand_b = hold_sx;
      3'd4:    operand_b = hold_sy;
      3'd6:    operand_b = hold_sy;
      default: operand_b = {5'd0, hold_count};
    endcase
  end

  dogf_resolve_multiply u_multiply (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (multiply_issue),
    .in_step   (step[3:0]),
    .in_a      (operand_a),
    .in_b      (operand_b),
    .busy      (multiply_busy),
    .out_valid (product_valid),
    .out_step  (product_step),
    .product   (product)
  );

  // Central moments
  // Each odd product is held until the even one after it arrives, and the
  // difference is kept as sign and magnitude. N Sxx - Sx Sx is N N times the
  // variance, so the magnitude stays below 2^34.
  logic [24:0] square;
  logic [41:0] held_product;
  logic        difference_negative;
  logic [33:0] difference_forward;
  logic [33:0] difference_back;
  logic [33:0] central;
  logic        central_negative;
  logic        square_load;
  logic        held_load;
  logic        central_load;
  logic        square_clk;
  logic        held_clk;
  logic        central_clk;

  assign square_load  = product_valid & (product_step == 4'd0);
  assign held_load    = product_valid & product_step[0];
  assign central_load = product_valid & ~product_step[0] & (product_step != 4'd0);

  assign difference_negative = held_product < product;
  assign difference_forward  = held_product[33:0] - product[33:0];
  assign difference_back     = product[33:0] - held_product[33:0];

  dogf_clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_load),
    .scan_en   (scan_en),
    .gated_clk (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square <= product[24:0];
  end

  dogf_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_product <= product;
  end

  dogf_clock_gate u_central_gate (
    .clk       (clk),
    .enable    (central_load),
    .scan_en   (scan_en),
    .gated_clk (central_clk)
  );

  always_ff @(posedge central_clk) begin
    central_negative <= difference_negative;
    central          <= difference_negative ? difference_back : difference_forward;
  end

  // Divisions by N
  // Each of two dividers takes a centroid sum, then a velocity sum. Each
  // dividend carries half the divisor, so the quotient is rounded to nearest
  // with halves away from zero.
  logic [1:0][22:0] mean_dividend;
  logic [1:0][9:0]  mean;
  logic [1:0][9:0]  centre;
  logic             mean_start;
  logic             mean_second;
  logic             mean_run;
  logic             centre_clk;

  assign mean_second = (engine_state == ENGINE_RUN) & (step == 5'd11);
  assign mean_start  = ((engine_state == ENGINE_RUN) & (step == 5'd0)) | mean_second;
  assign mean_run    = (engine_state == ENGINE_RUN) & (step != 5'd0) & (step != 5'd11) &
                       (step <= 5'd21);

  assign mean_dividend[0] = {1'b0, mean_second ? hold_vx : hold_sx, 4'd0} + {11'd0, hold_count[12:1]};
  assign mean_dividend[1] = {1'b0, mean_second ? hold_vy : hold_sy, 4'd0} + {11'd0, hold_count[12:1]};

  for (genvar j = 0; j < 2; j++) begin : g_mean
    dogf_resolve_divide #(
      .QUOTIENT_W (10),
      .DIVISOR_W  (13)
    ) u_divide (
      .clk      (clk),
      .scan_en  (scan_en),
      .start    (mean_start),
      .run      (mean_run),
      .dividend (mean_dividend[j]),
      .divisor  (hold_count),
      .quotient (mean[j])
    );
  end

  // Centroids, kept while the dividers take the velocity sums
  dogf_clock_gate u_centre_gate (
    .clk       (clk),
    .enable    (mean_second),
    .scan_en   (scan_en),
    .gated_clk (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre <= mean;
  end

  // Divisions by N N: sxx, syy, |sxy|
  // The three start two steps apart as their central moments arrive, and
  // each runs 18 steps.
  logic [42:0]      moment_dividend;
  logic [2:0][17:0] moment;
  logic             sxy_negative;
  logic             sign_clk;

  assign moment_dividend = {1'b0, central, 8'd0} + {19'd0, square[24:1]};

  for (genvar j = 0; j < 3; j++) begin : g_moment
    localparam logic [4:0] FIRST = 5'(6 + 2 * j);
    logic moment_start;
    logic moment_run;

    assign moment_start = (engine_state == ENGINE_RUN) & (step == FIRST);
    assign moment_run   = (engine_state == ENGINE_RUN) & (step > FIRST) &
                          (step <= FIRST + 5'd18);

    dogf_resolve_divide #(
      .QUOTIENT_W (18),
      .DIVISOR_W  (25)
    ) u_divide (
      .clk      (clk),
      .scan_en  (scan_en),
      .start    (moment_start),
      .run      (moment_run),
      .dividend (moment_dividend),
      .divisor  (square),
      .quotient (moment[j])
    );
  end

  dogf_clock_gate u_sign_gate (
    .clk       (clk),
    .enable    ((engine_state == ENGINE_RUN) & (step == 5'd10)),
    .scan_en   (scan_en),
    .gated_clk (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    sxy_negative <= central_negative;
  end

  // Signed record fields and priors
  logic [11:0] vxq;
  logic [11:0] vyq;
  logic [18:0] sxy;
  logic [6:0]  prior_x_round;
  logic [6:0]  prior_y_round;
  logic [5:0]  prior_x_new;
  logic [5:0]  prior_y_new;

  assign vxq = hold_vx_negative ? 12'(-{2'b00, mean[0]}) : {2'b00, mean[0]};
  assign vyq = hold_vy_negative ? 12'(-{2'b00, mean[1]}) : {2'b00, mean[1]};
  assign sxy = sxy_negative ? 19'(-{1'b0, moment[2]}) : {1'b0, moment[2]};

  assign prior_x_round = 7'(({1'b0, mean[0]} + 11'd8) >> 4);
  assign prior_y_round = 7'(({1'b0, mean[1]} + 11'd8) >> 4);
  assign prior_x_new   = hold_vx_negative ? 6'(-prior_x_round) : 6'(prior_x_round);
  assign prior_y_new   = hold_vy_negative ? 6'(-prior_y_round) : 6'(prior_y_round);

  // ===========================================================================
  // List writes and priors
  // ===========================================================================

  typedef enum logic [1:0] {
    JOB_NONE,
    JOB_HEADER,
    JOB_A,
    JOB_B
  } job_t;

  job_t               job;
  logic               job_high;
  logic               header_pending;
  logic               take_a;
  logic [4:0]         record_cluster;
  logic [12:0]        record_count;
  logic [63:0]        header;
  logic [63:0]        word_a;
  logic [63:0]        word_b;
  logic [63:0]        job_word;
  logic [6:0]         job_index;
  logic               record_clk;
  logic               write_clk;

  assign take_a = (job == JOB_NONE) & ~header_pending & a_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job            <= JOB_NONE;
      job_high       <= 1'b0;
      header_pending <= 1'b0;
      a_pending      <= 1'b0;
      b_pending      <= 1'b0;
      l0_select      <= 1'b0;
    end else begin
      l0_select <= (job != JOB_NONE);
      if (job == JOB_NONE) begin
        job_high <= 1'b0;
        if (header_pending) begin
          job <= JOB_HEADER;
        end else if (a_pending) begin
          job <= JOB_A;
        end else if (b_pending) begin
          job <= JOB_B;
        end
      end else begin
        job_high <= ~job_high;
        if (job_high) begin
          job <= JOB_NONE;
        end
      end
      if (spread_start) begin
        header_pending <= 1'b1;
      end else if (job == JOB_NONE) begin
        header_pending <= 1'b0;
      end
      if (record_a_done) begin
        a_pending <= 1'b1;
      end else if (take_a) begin
        a_pending <= 1'b0;
      end
      if (record_b_done) begin
        b_pending <= 1'b1;
      end else if ((job == JOB_NONE) && !header_pending && !a_pending) begin
        b_pending <= 1'b0;
      end
    end
  end

  // Record identity, kept until the B word is written
  dogf_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (take_a),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_cluster <= hold_cluster;
    record_count   <= hold_count;
  end

  // List words
  assign header = {1'b1, frame_number, clusters, labels_used, label_ovf, cluster_ovf,
                   2'b00, discarded, 23'd0};
  assign word_a = {2'b00, record_cluster, record_count, centre[0], centre[1], vxq, vyq};
  assign word_b = {2'b01, record_cluster, moment[0], moment[1], sxy, 2'b00};

  always_comb begin
    case (job)
      JOB_A: begin
        job_word  = word_a;
        job_index = {1'b0, record_cluster, 1'b1};
      end
      JOB_B: begin
        job_word  = word_b;
        job_index = {1'b0, record_cluster, 1'b0} + 7'd2;
      end
      default: begin
        job_word  = header;
        job_index = 7'd0;
      end
    endcase
  end

  // Label table write port
  // List word j is stored at table words 64 + 2j (bits 31:0) and 65 + 2j.
  dogf_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (job != JOB_NONE),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    l0_addr  <= 8'(LIST_BASE) + {job_index, job_high};
    l0_wdata <= job_high ? job_word[63:32] : job_word[31:0];
  end

  assign l0_write = l0_select;

  // Priors
  // Each record shifts its prior in at entry 31. Invalid entries fill the
  // rest, so after 32 shifts entry c holds cluster c.
  logic [5:0]                prior_count;
  logic                      prior_fill;
  logic                      prior_shift;
  logic                      prior_clk;

  assign prior_fill  = (phase == PHASE_SPREAD) & ~take_a & ~prior_count[5] &
                       ({1'b0, prior_count} >= {1'b0, clusters});
  assign prior_shift = take_a | prior_fill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_count <= 6'd0;
    end else if (spread_start) begin
      prior_count <= 6'd0;
    end else if (prior_shift) begin
      prior_count <= prior_count + 6'd1;
    end
  end

  dogf_clock_gate u_prior_gate (
    .clk       (clk),
    .enable    (prior_shift),
    .scan_en   (scan_en),
    .gated_clk (prior_clk)
  );

  always_ff @(posedge prior_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_valid <= '0;
    end else begin
      prior_valid <= {take_a, prior_valid[CLUSTERS-1:1]};
    end
  end

  always_ff @(posedge prior_clk) begin
    prior_vx <= {prior_x_new, prior_vx[CLUSTERS-1:1]};
    prior_vy <= {prior_y_new, prior_vy[CLUSTERS-1:1]};
  end

  // ===========================================================================
  // Completion
  // ===========================================================================

  assign finished = ~header_pending & ~a_pending & ~b_pending & (job == JOB_NONE) &
                    (read_state == READ_IDLE) & engine_ready & ~multiply_busy &
                    prior_count[5] & ~relabel_busy & ~l0_select;

endmodule
