// =============================================================================
// dogf_tb.sv : self-checking top-level testbench for dogf
// =============================================================================

`timescale 1ns/1ps

module dogf_tb;

  // ===========================================================================
  // Limits and formats
  // ===========================================================================
  localparam int          FRAME_WORDS    = 512;
  localparam int          LATENCY_LIMIT  = 2400;
  localparam int          CLEAR_LIMIT    = 520;
  localparam int          MAX_CLUSTERS   = 32;
  localparam int          MAX_LABELS     = 64;
  localparam longint      STALL_TIMEOUT  = 10000;
  localparam real         OBJ_PERIOD     = 20.0;
  localparam real         RESET_LENGTH   = 200.0;
  localparam logic [31:0] COMMAND_SYNC   = 32'hA5C3_5A3C;
  localparam logic [7:0]  OP_FRAME_START = 8'h02;
  localparam int          CUT_BIT        = 40;
  localparam int          RESTART_BIT    = 39;

  localparam int          READY_HIGH     = 0;
  localparam int          READY_RANDOM   = 1;
  localparam int          READY_LOW      = 2;

  // ===========================================================================
  // Design
  // ===========================================================================
  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [127:0] meas_data  = '0;
  logic         meas_valid = 1'b0;
  wire          meas_ready;
  logic         obj_clk    = 1'b0;
  logic         obj_rst_n  = 1'b1;
  wire  [63:0]  obj_data;
  wire          obj_valid;
  logic         obj_ready  = 1'b0;
  logic         scan_en    = 1'b0;
  logic         scan_mode  = 1'b0;
  logic [7:0]   scan_in    = '0;
  wire  [7:0]   scan_out;

  dogf dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .meas_data  (meas_data),
    .meas_valid (meas_valid),
    .meas_ready (meas_ready),
    .obj_clk    (obj_clk),
    .obj_rst_n  (obj_rst_n),
    .obj_data   (obj_data),
    .obj_valid  (obj_valid),
    .obj_ready  (obj_ready),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int port_errors;

  dogf_tb_port_check #(
    .CLEAR_LIMIT (CLEAR_LIMIT),
    .HOLD_LIMIT  (LATENCY_LIMIT)
  ) u_port_check (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .meas_ready (meas_ready),
    .obj_clk    (obj_clk),
    .obj_rst_n  (obj_rst_n),
    .obj_data   (obj_data),
    .obj_valid  (obj_valid),
    .obj_ready  (obj_ready),
    .errors     (port_errors)
  );

  // ===========================================================================
  // Run options and reporting
  // ===========================================================================
  string       test_name   = "";
  string       run_name    = "";
  int unsigned seed        = 1;
  real         core_period = 12.658;
  real         obj_phase   = 0.0;
  int          errors      = 0;
  bit          powered     = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns %s: %s", $realtime, run_name, message);
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  task automatic start_clocks();
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(obj_phase);
        forever #(OBJ_PERIOD / 2.0) obj_clk = ~obj_clk;
      end
    join_none
  endtask

  function automatic real phase_in(real now, real start, real half);
    return (now - start) - half * $floor((now - start) / half);
  endfunction

  // Resets change at least 0.2 ns away from any clock edge to avoid races
  task automatic step_off_edges();
    real core_phase;
    real obj_clock_phase;
    forever begin
      core_phase      = phase_in($realtime, 0.0, core_period / 2.0);
      obj_clock_phase = phase_in($realtime, obj_phase, OBJ_PERIOD / 2.0);
      if (core_phase > 0.2 && core_phase < core_period / 2.0 - 0.2 &&
          obj_clock_phase > 0.2 && obj_clock_phase < OBJ_PERIOD / 2.0 - 0.2)
        break;
      #0.3;
    end
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================
  string        case_names      [$];
  int           case_stim_first [$];
  int           case_stim_last  [$];
  int           case_exp_first  [$];
  int           case_exp_last   [$];
  byte          stim_kind       [$];
  logic [127:0] stim_word       [$];
  int           stim_count      [$];
  byte          exp_kind        [$];
  logic [63:0]  exp_word        [$];

  function automatic bit blank_line(string line);
    for (int i = 0; i < line.len(); i++)
      if (!(line.getc(i) inside {" ", "\t", "\n", "\r"}))
        return 0;
    return 1;
  endfunction

  function automatic int load_case(string name);
    int           file;
    int           fields;
    int           line_number;
    int           count;
    string        line;
    string        path;
    logic [127:0] word;
    logic [63:0]  object;

    load_case = case_names.size();
    case_names.push_back(name);

    // Stimulus
    case_stim_first.push_back(stim_kind.size());
    path = {"tests/cases/", name, ".stim"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot read ", path});
    else begin
      line_number = 0;
      while ($fgets(line, file) > 0) begin
        line_number++;
        fields = 1;
        case (line.getc(0))
          "W": begin
            fields = $sscanf(line, "W %h", word);
            stim_kind.push_back("W");
            stim_word.push_back(word);
            stim_count.push_back(0);
          end
          "G": begin
            fields = $sscanf(line, "G %d", count);
            stim_kind.push_back("G");
            stim_word.push_back('0);
            stim_count.push_back(count);
          end
          "R": begin
            stim_kind.push_back("R");
            stim_word.push_back('0);
            stim_count.push_back(0);
          end
          "#": ;
          default:
            if (!blank_line(line))
              fields = 0;
        endcase
        if (fields != 1)
          fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      end
      $fclose(file);
    end
    case_stim_last.push_back(stim_kind.size());

    // Expected object words
    case_exp_first.push_back(exp_kind.size());
    path = {"tests/cases/", name, ".exp"};
    file = $fopen(path, "r");
    if (file == 0)
      fail({"cannot read ", path});
    else begin
      line_number = 0;
      while ($fgets(line, file) > 0) begin
        line_number++;
        fields = 1;
        case (line.getc(0))
          "O": begin
            fields = $sscanf(line, "O %h", object);
            exp_kind.push_back("O");
            exp_word.push_back(object);
          end
          "R": begin
            exp_kind.push_back("R");
            exp_word.push_back('0);
          end
          "#": ;
          default:
            if (!blank_line(line))
              fields = 0;
        endcase
        if (fields != 1)
          fail($sformatf("%s line %0d cannot be read: %s", path, line_number, line));
      end
      $fclose(file);
    end
    case_exp_last.push_back(exp_kind.size());

    if (case_stim_last[load_case] == case_stim_first[load_case])
      fail($sformatf("tests/cases/%s.stim holds no stimulus", name));
  endfunction

  // Object words of one segment of a case (core resets separate the segments)
  function automatic void case_segment(int index, int segment, output int first, output int last);
    int found = 0;
    first = case_exp_first[index];
    last  = case_exp_last[index];
    for (int i = case_exp_first[index]; i < case_exp_last[index]; i++) begin
      if (exp_kind[i] == "R") begin
        found++;
        if (found == segment)
          first = i + 1;
        else if (found == segment + 1) begin
          last = i;
          break;
        end
      end
    end
  endfunction

  function automatic int list_end_of(int head);
    return head + 1 + 2 * int'(exp_word[head][55:50]);
  endfunction

  function automatic int lists_in(int first, int last);
    lists_in = 0;
    for (int i = first; i < last; i = list_end_of(i))
      lists_in++;
  endfunction

  // Index after the first count lists from first
  function automatic int lists_end(int first, int count);
    lists_end = first;
    repeat (count)
      lists_end = list_end_of(lists_end);
  endfunction

  function automatic bit is_frame_start(logic [127:0] word);
    logic [15:0] check;
    check = word[127:112] ^ word[111:96] ^ word[95:80] ^ word[79:64] ^
            word[63:48] ^ word[47:32] ^ word[31:16];
    return word[127:96] == COMMAND_SYNC && word[95:88] == OP_FRAME_START && word[15:0] == check;
  endfunction

  // Stimulus index after the last word of frame number frame of a case
  function automatic int frame_end_event(int index, int frame);
    int  started   = -1;
    int  words     = 0;
    bit  streaming = 0;
    for (int e = case_stim_first[index]; e < case_stim_last[index]; e++) begin
      if (stim_kind[e] == "R") begin
        streaming = 0;
        started   = -1;
      end else if (stim_kind[e] == "W") begin
        if (streaming) begin
          words++;
          if (words == FRAME_WORDS) begin
            streaming = 0;
            if (started == frame)
              return e + 1;
          end
        end else if (is_frame_start(stim_word[e])) begin
          streaming = 1;
          words     = 0;
          started++;
        end
      end
    end
    fail($sformatf("case %s has no frame %0d", case_names[index], frame));
    return case_stim_last[index];
  endfunction

  function automatic int stim_resets_before(int index, int event_index);
    stim_resets_before = 0;
    for (int e = case_stim_first[index]; e < event_index; e++)
      if (stim_kind[e] == "R")
        stim_resets_before++;
  endfunction

  function automatic logic [127:0] next_stim_word(int index, int event_index);
    for (int e = event_index; e < case_stim_last[index]; e++)
      if (stim_kind[e] == "W")
        return stim_word[e];
    return '0;
  endfunction

  // ===========================================================================
  // Measurement port monitor and figures
  // ===========================================================================
  logic   meas_ready_sample  = 1'b0;
  longint core_cycle         = 0;
  longint last_progress      = 0;
  longint words_taken        = 0;
  int     frame_index        = -1;
  bit     in_frame           = 0;
  int     frame_word         = 0;
  longint frame_first        = 0;
  int     frame_stall        = 0;
  int     frames_done        = 0;
  int     epoch_frames       = 0;
  longint epoch_first_cycle  = 0;
  real    frame_done_time    = 0.0;
  longint frame_done_cycle   = 0;
  real    last_word_time  [128];
  bit     last_word_valid [128];
  int     best_frame_cycles  = 0;
  int     worst_frame_cycles = 0;
  int     worst_stall_cycles = 0;

  initial
    foreach (last_word_valid[i]) begin
      last_word_valid[i] = 0;
      last_word_time[i]  = 0.0;
    end

  function automatic void take_measurement(logic [127:0] word);
    int cycles;
    words_taken++;
    last_progress = core_cycle;
    if (in_frame) begin
      if (frame_word == 0) begin
        frame_first = core_cycle;
        if (frame_index == 0)
          epoch_first_cycle = core_cycle;
      end
      frame_word++;
      if (frame_word == FRAME_WORDS) begin
        cycles = int'(core_cycle - frame_first) + 1;
        if (best_frame_cycles == 0 || cycles < best_frame_cycles)
          best_frame_cycles = cycles;
        if (cycles > worst_frame_cycles) begin
          worst_frame_cycles = cycles;
          worst_stall_cycles = frame_stall;
        end
        last_word_time[frame_index % 128]  = $realtime;
        last_word_valid[frame_index % 128] = 1;
        frame_done_time  = $realtime;
        frame_done_cycle = core_cycle;
        frames_done++;
        epoch_frames++;
        in_frame = 0;
      end
    end else if (is_frame_start(word)) begin
      in_frame    = 1;
      frame_word  = 0;
      frame_stall = 0;
      frame_index++;
    end
  endfunction

  always @(negedge core_clk)
    meas_ready_sample = meas_ready;

  always @(posedge core_clk) begin
    core_cycle++;
    if (meas_valid && meas_ready_sample === 1'b1 && core_rst_n)
      take_measurement(meas_data);
    else if (in_frame && frame_word > 0 && meas_valid)
      frame_stall++;
  end

  // ===========================================================================
  // Measurement port driver
  // ===========================================================================
  // Every step sets the inputs at a falling edge and looks at the rising edge.
  int gap_percent    = 0;
  bit junk_when_idle = 0;
  bit withdraw_words = 0;

  task automatic drive_idle(int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      meas_valid = 1'b0;
      if (junk_when_idle)
        meas_data = random_word();
      @(posedge core_clk);
    end
  endtask

  task automatic drive_stop();
    @(negedge core_clk);
    meas_valid = 1'b0;
  endtask

  task automatic offer_word(logic [127:0] word);
    forever begin
      @(negedge core_clk);
      // A word that waits may be withdrawn, which the port allows
      if (withdraw_words && meas_ready === 1'b0 && $urandom_range(0, 3) == 0) begin
        meas_valid = 1'b0;
        meas_data  = random_word();
      end else begin
        meas_valid = 1'b1;
        meas_data  = word;
      end
      @(posedge core_clk);
      if (meas_valid && meas_ready_sample === 1'b1 && core_rst_n)
        break;
    end
  endtask

  task automatic play(int index, int first, int last);
    for (int e = first; e < last; e++) begin
      case (stim_kind[e])
        "W": begin
          if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent)
            drive_idle($urandom_range(1, 4));
          offer_word(stim_word[e]);
        end
        "G":
          drive_idle(stim_count[e]);
        "R":
          stim_core_reset(index, e);
        default: ;
      endcase
    end
  endtask

  // ===========================================================================
  // Object port ready
  // ===========================================================================
  int  ready_mode     = READY_HIGH;
  int  ready_percent  = 100;
  int  ready_run      = 0;
  real ready_low_time = -1.0;

  always @(negedge obj_clk) begin
    case (ready_mode)
      READY_HIGH:
        obj_ready = 1'b1;
      READY_LOW:
        obj_ready = 1'b0;
      default: begin
        if (ready_run == 0) begin
          obj_ready = $urandom_range(0, 99) < ready_percent;
          ready_run = $urandom_range(1, 12);
        end
        ready_run--;
      end
    endcase
    if (!obj_ready)
      ready_low_time = $realtime;
  end

  // ===========================================================================
  // Object list checker
  // ===========================================================================
  // The expected lists of the current core reset epoch are exp_word[ctx_first
  // to ctx_last). Lists may be cut or lost only where a reset or obj_ready
  // backpressure explains it, and the next header tells which.
  int          ctx_first       = 0;
  int          ctx_last        = 0;
  int          ctx_pos         = 0;
  int          list_head       = -1;
  int          list_end        = 0;
  int          disturbances    = 0;
  bit          cut_free        = 0;
  bit          header_due      = 0;
  bit          lost_sync       = 0;
  bit          carry_pending   = 0;
  logic [63:0] carry_word      = '0;
  bit          cuts_allowed    = 0;
  int          lost_limit      = 1;
  int          cuts_seen       = 0;
  int          epoch_headers   = 0;
  int          lists_done      = 0;
  longint      object_words    = 0;
  int          max_latency     = 0;
  int          latency_lists   = 0;
  real         last_reset_time = -1.0;
  real         header_time     = 0.0;
  real         list_done_time  = 0.0;
  bit          obj_reset_seen  = 0;
  logic        obj_valid_sample = 1'b0;
  logic [63:0] obj_data_sample  = '0;
  logic [63:0] seen_words [$];

  function automatic int next_list_start();
    return list_head >= 0 ? list_end : ctx_pos;
  endfunction

  function automatic bit lists_complete();
    return !carry_pending && next_list_start() >= ctx_last;
  endfunction

  function automatic void list_complete();
    int frame;
    int latency;
    frame = int'(exp_word[list_head][62:56]);
    lists_done++;
    list_done_time = $realtime;
    if (last_word_valid[frame]) begin
      if (last_word_time[frame] > ready_low_time && last_word_time[frame] > last_reset_time) begin
        latency = int'($ceil(($realtime - last_word_time[frame]) / core_period));
        latency_lists++;
        if (latency > max_latency)
          max_latency = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("list of frame %0d complete %0d core_clk cycles after its last measurement word (limit %0d)",
                         frame, latency, LATENCY_LIMIT));
      end
      last_word_valid[frame] = 0;
    end
  endfunction

  // Cut and restart bits are judged apart from the rest of the header: the
  // restart bit belongs to the first header taken after a core reset.
  function automatic void check_header(logic [63:0] word);
    logic [63:0] mask;
    int          candidate;
    int          found;
    int          skipped;
    int          list_index;
    bit          truncated;
    bit          matched;
    bit          restart;

    mask      = ~((64'd1 << CUT_BIT) | (64'd1 << RESTART_BIT));
    truncated = list_head >= 0 && ctx_pos < list_end;
    candidate = next_list_start();
    found     = -1;
    skipped   = 0;
    while (candidate < ctx_last) begin
      if (exp_word[candidate][63] !== 1'b1) begin
        fail($sformatf("expected list data is not a list at word %0d", candidate));
        break;
      end
      if (((word ^ exp_word[candidate]) & mask) == 0) begin
        found = candidate;
        break;
      end
      candidate = list_end_of(candidate);
      skipped++;
    end

    // On a mismatch the next expected list is taken as the one that arrived,
    // so that its records are still compared
    matched = found >= 0;
    if (!matched) begin
      if (next_list_start() >= ctx_last) begin
        fail($sformatf("header %h arrived after every expected list", word));
        list_head = -1;
        lost_sync = 1;
        return;
      end
      fail($sformatf("header mismatch: expected %h, seen %h", exp_word[next_list_start()], word));
      found = next_list_start();
    end

    // A list cannot leave before its own frame has ended
    list_index = lists_in(ctx_first, found);
    if (matched && list_index >= epoch_frames) begin
      fail($sformatf("header %h of frame %0d taken before that frame's last measurement word (stale word)",
                     word, list_index));
      list_head = -1;
      lost_sync = 1;
      return;
    end

    restart = epoch_headers == 0;
    if (matched && word[RESTART_BIT] !== restart && !(disturbances > 0 && (truncated || skipped > 0)))
      fail($sformatf("header %h: restart bit %b, expected %b (%0d headers since the core reset)",
                     word, word[RESTART_BIT], restart, epoch_headers));

    if (matched && (truncated || skipped > 0)) begin
      if (disturbances == 0 && !cuts_allowed)
        fail($sformatf("header %h: %0d lists lost and the list before it %s, with no reset and no backpressure",
                       word, skipped, truncated ? "cut short" : "complete"));
      else if (disturbances > 0 && skipped > lost_limit * disturbances)
        fail($sformatf("header %h: %0d lists lost after %0d resets", word, skipped, disturbances));
      else if (disturbances == 0 && word[CUT_BIT] !== 1'b1)
        fail($sformatf("header %h: cut bit clear although the list before it was cut", word));
      cuts_seen++;
      $display("NOTE %0.3f ns %s: list cut (%0d words of it taken, %0d lists lost), header %h",
               $realtime, run_name, truncated ? ctx_pos - list_head : 0, skipped, word);
    end else if (matched && !cut_free && word[CUT_BIT] !== exp_word[found][CUT_BIT])
      fail($sformatf("header %h: cut bit %b, expected %b", word, word[CUT_BIT], exp_word[found][CUT_BIT]));

    if (int'(word[55:50]) > MAX_CLUSTERS || int'(word[49:43]) > MAX_LABELS)
      fail($sformatf("header %h: %0d clusters and %0d labels", word, word[55:50], word[49:43]));

    list_head    = found;
    list_end     = list_end_of(found);
    ctx_pos      = found + 1;
    disturbances = 0;
    cut_free     = 0;
    lost_sync    = word[55:50] != exp_word[found][55:50];
    header_due   = 0;
    header_time  = $realtime;
    epoch_headers++;
    if (ctx_pos == list_end)
      list_complete();
  endfunction

  function automatic void check_record(logic [63:0] word);
    if (lost_sync)
      return;
    if (header_due) begin
      fail($sformatf("record word %h after a reset, before the next header", word));
      lost_sync = 1;
      return;
    end
    if (list_head < 0 || ctx_pos >= list_end) begin
      fail($sformatf("record word %h outside a list (no header, or more than 1 + 2C words)", word));
      lost_sync = 1;
      return;
    end
    if (word !== exp_word[ctx_pos])
      fail($sformatf("list of frame %0d word %0d: expected %h, seen %h",
                     exp_word[list_head][62:56], ctx_pos - list_head, exp_word[ctx_pos], word));
    ctx_pos++;
    if (ctx_pos == list_end)
      list_complete();
  endfunction

  function automatic void judge_object_word(logic [63:0] word);
    if (word[63])
      check_header(word);
    else
      check_record(word);
  endfunction

  function automatic void take_object(logic [63:0] word);
    object_words++;
    last_progress = core_cycle;
    seen_words.push_back(word);
    if (carry_pending) begin
      carry_pending = 0;
      if (word !== carry_word)
        fail($sformatf("word %h offered at a core reset was taken as %h", carry_word, word));
      return;
    end
    judge_object_word(word);
  endfunction

  always @(negedge obj_clk) begin
    obj_valid_sample = obj_valid;
    obj_data_sample  = obj_data;
  end

  always @(posedge obj_clk)
    if (obj_reset_seen && obj_rst_n && obj_ready && obj_valid_sample === 1'b1)
      take_object(obj_data_sample);

  // A core reset starts a new epoch. The word on offer stays offered and is
  // judged now, against the lists before the reset; any other word of those
  // lists is lost.
  function automatic void checker_core_reset(int first, int last);
    int from;
    int lost;
    if (obj_reset_seen && obj_rst_n && obj_valid === 1'b1 && !carry_pending) begin
      judge_object_word(obj_data);
      carry_word    = obj_data;
      carry_pending = 1;
    end
    // List j of an epoch belongs to frame j, so only lists of ended frames count
    from = (list_head >= 0 && ctx_pos < list_end) ? list_head : next_list_start();
    lost = epoch_frames - lists_in(ctx_first, from);
    if (lost < 0)
      lost = 0;
    if (lost > lost_limit)
      fail($sformatf("%0d lists of the epoch before this core reset did not arrive complete (at most %0d may)",
                     lost, lost_limit));
    ctx_first     = first;
    ctx_last      = last;
    ctx_pos       = first;
    list_head     = -1;
    disturbances  = 0;
    cut_free      = lost > 0;
    header_due    = 1;
    epoch_headers = 0;
    lost_sync     = 0;
  endfunction

  function automatic void checker_obj_reset();
    carry_pending = 0;
    disturbances++;
    header_due = 1;
  endfunction

  // ===========================================================================
  // Resets
  // ===========================================================================
  task automatic assert_core_reset(int first, int last);
    step_off_edges();
    core_rst_n      = 1'b0;
    last_reset_time = $realtime;
    in_frame        = 0;
    frame_index     = -1;
    foreach (last_word_valid[i])
      last_word_valid[i] = 0;
    // Words already in the object FIFO may still appear for up to three
    // obj_clk cycles after the assertion, so the lists before the reset are
    // judged that long before the new epoch starts.
    fork
      begin
        repeat (3) @(posedge obj_clk);
        #0.1;
        checker_core_reset(first, last);
        epoch_frames = 0;
      end
    join_none
  endtask

  task automatic release_core_reset();
    step_off_edges();
    core_rst_n = 1'b1;
  endtask

  task automatic assert_obj_reset();
    step_off_edges();
    obj_rst_n       = 1'b0;
    obj_reset_seen  = 1;
    last_reset_time = $realtime;
    checker_obj_reset();
  endtask

  task automatic release_obj_reset();
    step_off_edges();
    obj_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int first, int last);
    assert_core_reset(first, last);
    #(RESET_LENGTH);
    release_core_reset();
  endtask

  task automatic pulse_obj_reset();
    assert_obj_reset();
    #(RESET_LENGTH);
    release_obj_reset();
  endtask

  // Both resets from power-up, released apart at random. The resets stay
  // inactive for a few cycles of each clock first, so that the release
  // synchronisers leave their start state and the assertion reaches every
  // flop as an edge, also from an all-zero or random start.
  task automatic power_up(int first, int last);
    powered = 1;
    #(4.0 * OBJ_PERIOD + 1.0);
    assert_obj_reset();
    assert_core_reset(first, last);
    fork
      begin
        #(RESET_LENGTH + $urandom_range(0, 40));
        release_core_reset();
      end
      begin
        #(RESET_LENGTH + $urandom_range(0, 40));
        release_obj_reset();
      end
    join
  endtask

  // A reset in the stimulus: the next word stays offered through the reset and
  // the bank clear, so the first cycle after the reset meets an access.
  task automatic stim_core_reset(int index, int event_index);
    int first;
    int last;
    case_segment(index, stim_resets_before(index, event_index) + 1, first, last);
    @(negedge core_clk);
    meas_valid = 1'b0;
    #(core_period * $urandom_range(5, 40) / 100.0);
    assert_core_reset(first, last);
    meas_valid = 1'b1;
    meas_data  = next_stim_word(index, event_index + 1);
    #(RESET_LENGTH);
    release_core_reset();
  endtask

  // Wait for every expected list of the epoch, then a little longer for strays
  task automatic wait_lists();
    longint start;
    start = core_cycle;
    while (!lists_complete()) begin
      @(posedge core_clk);
      if (core_cycle - start > 4 * LATENCY_LIMIT) begin
        fail($sformatf("%0d expected lists of the epoch never arrived complete (%0d object words taken in all)",
                       lists_in(next_list_start(), ctx_last), object_words));
        ctx_pos   = ctx_last;
        list_head = -1;
        break;
      end
    end
    repeat (200)
      @(posedge core_clk);
  endtask

  // ===========================================================================
  // Arithmetic case checks
  // ===========================================================================
  // These judge the object words seen against the stimulus alone, apart from
  // the expected lists.
  localparam int GRID         = 64;
  localparam int MAX_PARTS    = 64;
  localparam int SHAPE_SPAN   = 8;

  // L = 3 at decay code 0 steps 3, 2, 1, 0 from frame 1, and D = 3 steps to 2
  // below the dynamic threshold of 3 after frame 7
  localparam int DECAY_FRAMES = 11;
  localparam int DECAY_CLUSTERS [DECAY_FRAMES] = '{0, 1, 1, 1, 0, 0, 0, 1, 0, 0, 0};

  int          seen_lists  [$];
  logic [15:0] grid_cell   [GRID][GRID];
  int          grid_part   [GRID][GRID];
  int          part_count;
  longint      part_n      [MAX_PARTS];
  longint      part_sx     [MAX_PARTS];
  longint      part_sy     [MAX_PARTS];
  longint      part_sxx    [MAX_PARTS];
  longint      part_syy    [MAX_PARTS];
  longint      part_sxy    [MAX_PARTS];
  int          part_left   [MAX_PARTS];
  int          part_top    [MAX_PARTS];
  logic [63:0] part_shape  [MAX_PARTS];
  int          part_mvx    [MAX_PARTS];
  bit          grid_doppler;

  // Complete lists among the words seen, by index of their header
  function automatic void split_seen_lists();
    int head;
    seen_lists.delete();
    head = 0;
    while (head < seen_words.size()) begin
      if (seen_words[head][63] !== 1'b1) begin
        fail($sformatf("object word %0d seen is %h, where a header was due", head, seen_words[head]));
        return;
      end
      if (head + 1 + 2 * int'(seen_words[head][55:50]) > seen_words.size()) begin
        fail($sformatf("list with header %h seen incomplete", seen_words[head]));
        return;
      end
      seen_lists.push_back(head);
      head += 1 + 2 * int'(seen_words[head][55:50]);
    end
  endfunction

  function automatic int seen_frame(int list);
    return int'(seen_words[seen_lists[list]][62:56]);
  endfunction

  function automatic int seen_clusters(int list);
    return int'(seen_words[seen_lists[list]][55:50]);
  endfunction

  function automatic logic [63:0] seen_record(int list, int cluster, int half);
    return seen_words[seen_lists[list] + 1 + 2 * cluster + half];
  endfunction

  // Cells of one frame of a case, as its stimulus gives them
  function automatic void load_grid(int index, int frame);
    int e;
    int w;
    e = frame_end_event(index, frame);
    w = FRAME_WORDS;
    while (w > 0 && e > case_stim_first[index]) begin
      e--;
      if (stim_kind[e] == "W") begin
        w--;
        for (int i = 0; i < 8; i++)
          grid_cell[w / 8][8 * (w % 8) + i] = stim_word[e][16 * i +: 16];
      end
    end
  endfunction

  // 8-connected parts of the evidence 1 cells, numbered in raster order of
  // their first cell, with their sums and shapes
  function automatic void find_parts();
    int stack_x [$];
    int stack_y [$];
    int x;
    int y;
    int nx;
    int ny;
    int p;

    // The grid is walked by one flat index, because Verilator unrolls nested
    // loops of 64 steps into gigabytes of C++.
    part_count   = 0;
    grid_doppler = 0;
    for (int place = 0; place < GRID * GRID; place++) begin
      grid_part[place / GRID][place % GRID] = -1;
      if (grid_cell[place / GRID][place % GRID][3])
        grid_doppler = 1;
    end

    for (int place = 0; place < GRID * GRID; place++) begin
      y = place / GRID;
      x = place % GRID;
      if (grid_cell[y][x][2:0] != 3'd1 || grid_part[y][x] >= 0)
        continue;
      if (part_count == MAX_PARTS) begin
        fail("the stimulus holds more parts than the bench keeps");
        return;
      end
      p = part_count;
      part_count++;
      part_n[p]    = 0;
      part_sx[p]   = 0;
      part_sy[p]   = 0;
      part_sxx[p]  = 0;
      part_syy[p]  = 0;
      part_sxy[p]  = 0;
      part_left[p] = x;
      part_top[p]  = y;
      part_mvx[p]  = 0;
      grid_part[y][x] = p;
      stack_x.push_back(x);
      stack_y.push_back(y);
      while (stack_x.size() > 0) begin
        x = stack_x.pop_back();
        y = stack_y.pop_back();
        part_n[p]++;
        part_sx[p]  += x;
        part_sy[p]  += y;
        part_sxx[p] += x * x;
        part_syy[p] += y * y;
        part_sxy[p] += x * y;
        if (x < part_left[p])
          part_left[p] = x;
        if (grid_cell[y][x][3])
          part_mvx[p] = int'($signed(grid_cell[y][x][9:4]));
        for (int neighbour = 0; neighbour < 9; neighbour++) begin
          nx = x + neighbour % 3 - 1;
          ny = y + neighbour / 3 - 1;
          if (nx >= 0 && nx < GRID && ny >= 0 && ny < GRID &&
              grid_cell[ny][nx][2:0] == 3'd1 && grid_part[ny][nx] < 0) begin
            grid_part[ny][nx] = p;
            stack_x.push_back(nx);
            stack_y.push_back(ny);
          end
        end
      end
    end

    // Shapes as cell masks from the corner of their bounding box
    for (p = 0; p < part_count; p++)
      part_shape[p] = '0;
    for (int place = 0; place < GRID * GRID; place++) begin
      y = place / GRID;
      x = place % GRID;
      p = grid_part[y][x];
      if (p < 0)
        continue;
      if (x - part_left[p] >= SHAPE_SPAN || y - part_top[p] >= SHAPE_SPAN)
        fail($sformatf("part at (%0d, %0d) is wider than the bench's shape mask", part_left[p], part_top[p]));
      else
        part_shape[p][SHAPE_SPAN * (y - part_top[p]) + x - part_left[p]] = 1'b1;
    end
  endfunction

  // seen lies within 1 of numerator / denominator, and equals it when whole
  function automatic bit near_quotient(longint seen, longint numerator, longint denominator);
    longint error;
    error = seen * denominator - numerator;
    if (numerator % denominator == 0)
      return error == 0;
    return error <= denominator && error >= -denominator;
  endfunction

  function automatic real quotient(longint numerator, longint denominator);
    return real'(numerator) / real'(denominator);
  endfunction

  // Every record of one shape carries one covariance, near the exact one
  function automatic void check_covariance_places(int index);
    logic [63:0] shape_keys [$];
    longint      shape_moments [$];
    logic [63:0] word_a;
    logic [63:0] word_b;
    longint      n;
    longint      moments [3];
    longint      exact [3];
    string       names [3];
    int          frame;
    int          known;
    int          shapes_seen;

    names       = '{"sxx", "syy", "sxy"};
    split_seen_lists();
    shapes_seen = 0;
    foreach (seen_lists[list]) begin
      frame = seen_frame(list);
      load_grid(index, frame);
      find_parts();
      if (seen_clusters(list) != part_count) begin
        fail($sformatf("covariance frame %0d: %0d clusters seen, the stimulus has %0d shapes",
                       frame, seen_clusters(list), part_count));
        continue;
      end
      for (int c = 0; c < part_count; c++) begin
        word_a     = seen_record(list, c, 0);
        word_b     = seen_record(list, c, 1);
        n          = part_n[c];
        moments[0] = longint'(word_b[56:39]);
        moments[1] = longint'(word_b[38:21]);
        moments[2] = longint'($signed(word_b[20:2]));
        exact[0]   = 256 * (n * part_sxx[c] - part_sx[c] * part_sx[c]);
        exact[1]   = 256 * (n * part_syy[c] - part_sy[c] * part_sy[c]);
        exact[2]   = 256 * (n * part_sxy[c] - part_sx[c] * part_sy[c]);
        if (longint'(word_a[56:44]) != n) begin
          fail($sformatf("covariance frame %0d cluster %0d: N = %0d, the shape at (%0d, %0d) has %0d cells",
                         frame, c, word_a[56:44], part_left[c], part_top[c], n));
          continue;
        end
        if (!near_quotient(longint'(word_a[43:34]), 16 * part_sx[c], n) ||
            !near_quotient(longint'(word_a[33:24]), 16 * part_sy[c], n))
          fail($sformatf("covariance frame %0d cluster %0d at (%0d, %0d): centroid (%0d, %0d), exact (%0.2f, %0.2f)",
                         frame, c, part_left[c], part_top[c], word_a[43:34], word_a[33:24],
                         quotient(16 * part_sx[c], n), quotient(16 * part_sy[c], n)));
        for (int m = 0; m < 3; m++)
          if (!near_quotient(moments[m], exact[m], n * n))
            fail($sformatf("covariance frame %0d cluster %0d at (%0d, %0d): %s %0d, exact %0.2f",
                           frame, c, part_left[c], part_top[c], names[m], moments[m], quotient(exact[m], n * n)));

        known = -1;
        foreach (shape_keys[s])
          if (shape_keys[s] == part_shape[c])
            known = s;
        if (known < 0) begin
          shape_keys.push_back(part_shape[c]);
          for (int m = 0; m < 3; m++)
            shape_moments.push_back(moments[m]);
        end else begin
          shapes_seen++;
          if (shape_moments[3 * known] != moments[0] || shape_moments[3 * known + 1] != moments[1] ||
              shape_moments[3 * known + 2] != moments[2])
            fail($sformatf("covariance frame %0d: shape at (%0d, %0d) has sxx, syy, sxy %0d, %0d, %0d, the same shape before %0d, %0d, %0d",
                           frame, part_left[c], part_top[c], moments[0], moments[1], moments[2],
                           shape_moments[3 * known], shape_moments[3 * known + 1], shape_moments[3 * known + 2]));
        end
      end
    end
    if (shapes_seen == 0)
      fail("covariance case: no shape was seen at two places");
  endfunction

  // Mirror-image objects report mirror-image velocities, and without Doppler
  // each holds the velocity of its last frame with Doppler
  function automatic void check_mirror_velocity(int index);
    logic [63:0] word;
    int          frame;
    int          vx [2];
    int          vy [2];
    int          held_vx [2];
    int          held_vy [2];
    int          measured [2];
    bit          held;
    int          positive;
    int          holding_lists;

    split_seen_lists();
    held          = 0;
    positive      = -1;
    holding_lists = 0;
    foreach (seen_lists[list]) begin
      frame = seen_frame(list);
      load_grid(index, frame);
      find_parts();
      if (part_count == 0 && seen_clusters(list) == 0)
        continue;
      if (part_count != 2 || seen_clusters(list) != 2) begin
        fail($sformatf("mirror frame %0d: %0d clusters seen, %0d objects in the stimulus, 2 expected",
                       frame, seen_clusters(list), part_count));
        continue;
      end
      for (int c = 0; c < 2; c++) begin
        word  = seen_record(list, c, 0);
        vx[c] = int'($signed(word[23:12]));
        vy[c] = int'($signed(word[11:0]));
      end
      if (vx[1] != -vx[0] || vy[1] != -vy[0])
        fail($sformatf("mirror frame %0d: velocities (%0d, %0d) and (%0d, %0d) are not mirror images",
                       frame, vx[0], vy[0], vx[1], vy[1]));

      if (grid_doppler) begin
        measured[0] = part_mvx[0];
        measured[1] = part_mvx[1];
        positive    = part_mvx[0] > 0 ? 0 : 1;
        held_vx     = vx;
        held_vy     = vy;
        held        = 1;
      end else if (held) begin
        holding_lists++;
        for (int c = 0; c < 2; c++)
          if (vx[c] != held_vx[c] || vy[c] != held_vy[c])
            fail($sformatf("mirror frame %0d without Doppler: cluster %0d (measured %0d) moved from (%0d, %0d) to (%0d, %0d)",
                           frame, c, measured[c], held_vx[c], held_vy[c], vx[c], vy[c]));
      end
    end
    if (!held || holding_lists == 0)
      fail("mirror case: no frame without Doppler followed a frame with Doppler");
    else if (held_vx[positive] <= 0 || held_vy[positive] <= 0)
      fail($sformatf("mirror case: the positive object's velocity is (%0d, %0d)",
                     held_vx[positive], held_vy[positive]));
  endfunction

  // Small log-odds and belief reach zero, so the objects leave the list
  function automatic void check_decay_zero();
    int frame;
    split_seen_lists();
    if (seen_lists.size() != DECAY_FRAMES)
      fail($sformatf("decay case: %0d lists seen, %0d expected", seen_lists.size(), DECAY_FRAMES));
    foreach (seen_lists[list]) begin
      frame = seen_frame(list);
      if (frame < DECAY_FRAMES && seen_clusters(list) != DECAY_CLUSTERS[frame])
        fail($sformatf("decay frame %0d: %0d clusters seen, %0d expected",
                       frame, seen_clusters(list), DECAY_CLUSTERS[frame]));
    end
  endfunction

  function automatic void check_arithmetic(int index);
    case (case_names[index])
      "covariance_places":
        check_covariance_places(index);
      "mirror_velocity":
        check_mirror_velocity(index);
      "decay_zero":
        check_decay_zero();
      default: ;
    endcase
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================
  task automatic play_case(int index);
    int first;
    int last;
    case_segment(index, 0, first, last);
    if (!powered)
      power_up(first, last);
    else begin
      drive_stop();
      pulse_core_reset(first, last);
    end
    play(index, case_stim_first[index], case_stim_last[index]);
    drive_stop();
    wait_lists();
  endtask

  // Sustained frames with obj_ready high, which also give the figures
  task automatic run_workload();
    int index;
    int first;
    int last;
    bit full_frame;

    index = load_case("workload");
    case_segment(index, 0, first, last);
    full_frame = 0;
    for (int i = first; i < last; i = list_end_of(i))
      if (int'(exp_word[i][55:50]) == MAX_CLUSTERS && int'(exp_word[i][49:43]) == MAX_LABELS)
        full_frame = 1;
    if (!full_frame)
      fail("the workload has no frame with 64 labels and 32 clusters");

    play_case(index);

    if (latency_lists == 0 || best_frame_cycles == 0)
      fail("no frame or list latency was measured");
    $display("FIGURE lanes %0d", dogf_pkg::LANES);
    $display("FIGURE best_frame_cycles %0d", best_frame_cycles);
    $display("FIGURE object_latency_cycles %0d", max_latency);
    $display("FIGURE frame_cycles %0d", worst_frame_cycles);
    $display("FIGURE stall_cycles %0d", worst_stall_cycles);
  endtask

  // Random valid gaps, withdrawn words and obj_ready backpressure
  task automatic run_stream_gaps();
    gap_percent    = 12;
    junk_when_idle = 1;
    withdraw_words = 1;
    ready_mode     = READY_RANDOM;
    ready_percent  = 55;
    play_case(load_case("workload_gaps"));
  endtask

  task automatic run_cases(string names[$]);
    int index;
    junk_when_idle = 1;
    foreach (names[i]) begin
      index = load_case(names[i]);
      seen_words.delete();
      play_case(index);
      check_arithmetic(index);
    end
  endtask

  // Core reset in each cycle of a list transfer: every pass restarts the
  // case after a reset and ends with the next reset at a later point.
  task automatic run_core_reset_sweep(string name);
    int  index;
    int  first;
    int  last;
    int  stop;
    int  points;
    real head_offset;
    real end_offset;
    real offset;

    index = load_case(name);
    case_segment(index, 0, first, last);
    last = lists_end(first, 1);
    stop = frame_end_event(index, 0);

    power_up(first, last);
    play(index, case_stim_first[index], stop);
    drive_stop();
    wait_lists();
    head_offset = header_time - frame_done_time;
    end_offset  = list_done_time - frame_done_time;
    $display("NOTE %s: list of %0d words, header %0.1f ns and last word %0.1f ns after the frame's last word",
             run_name, last - first, head_offset, end_offset);

    points = 0;
    offset = head_offset - 8.0 * OBJ_PERIOD;
    while (offset <= end_offset + 2.0 * OBJ_PERIOD) begin
      pulse_core_reset(first, last);
      play(index, case_stim_first[index], stop);
      drive_stop();
      if (frame_done_time + offset > $realtime)
        #(frame_done_time + offset - $realtime);
      offset += 0.75 * OBJ_PERIOD;
      points++;
    end

    pulse_core_reset(first, last);
    play(index, case_stim_first[index], stop);
    drive_stop();
    wait_lists();
    if (points < last - first)
      fail($sformatf("only %0d core resets fell across a list of %0d words", points, last - first));
    $display("NOTE %s: %0d core resets across the list transfer", run_name, points);
  endtask

  // Object reset in each cycle of a list transfer, and in mid-traffic, while
  // the measurement side streams the next frame
  task automatic run_obj_reset_sweep(string name);
    int     index;
    int     first;
    int     last;
    int     stop;
    int     points;
    int     base;
    real    head_offset;
    real    end_offset;
    real    offsets[$];
    longint span;
    longint reference_span;

    index = load_case(name);
    case_segment(index, 0, first, last);
    last = lists_end(first, 2);
    stop = frame_end_event(index, 1);

    power_up(first, last);
    base = frames_done;
    fork
      begin
        play(index, case_stim_first[index], stop);
        drive_stop();
      end
      begin
        wait (frames_done > base);
        wait (lists_done > 0);
        head_offset = header_time - frame_done_time;
        end_offset  = list_done_time - frame_done_time;
      end
    join
    wait_lists();
    reference_span = frame_done_cycle - epoch_first_cycle;

    for (real offset = head_offset - 8.0 * OBJ_PERIOD; offset <= end_offset + 2.0 * OBJ_PERIOD;
         offset += 0.75 * OBJ_PERIOD)
      offsets.push_back(offset);
    offsets.push_back(end_offset + 150.0 * core_period);
    offsets.push_back(end_offset + 400.0 * core_period);

    points = 0;
    foreach (offsets[i]) begin
      pulse_core_reset(first, last);
      base = frames_done;
      fork
        begin
          play(index, case_stim_first[index], stop);
          drive_stop();
        end
        begin
          wait (frames_done > base);
          #(offsets[i]);
          pulse_obj_reset();
        end
      join
      wait_lists();
      span = frame_done_cycle - epoch_first_cycle;
      if (span != reference_span)
        fail($sformatf("object reset %0.1f ns after the first frame moved the second frame: %0d cycles, %0d without it",
                       offsets[i], span + 1, reference_span + 1));
      points++;
    end
    $display("NOTE %s: %0d object resets, %0d lists cut", run_name, points, cuts_seen);
  endtask

  // Both resets at their minimum length, alone and together, from random
  // traffic on both ports, released in either order
  task automatic run_resets_random();
    int  index;
    int  first;
    int  last;
    int  position;
    int  words;
    int  pattern;
    int  stop;
    real apart;

    index = load_case("workload");
    case_segment(index, 0, first, last);
    lost_limit     = 2;
    gap_percent    = 8;
    junk_when_idle = 1;
    ready_mode     = READY_RANDOM;
    ready_percent  = 70;

    power_up(first, last);
    position = case_stim_first[index];
    for (int round = 0; round < 10; round++) begin
      words = $urandom_range(20, 1400);
      stop  = position;
      while (stop < case_stim_last[index] && words > 0) begin
        if (stim_kind[stop] == "W")
          words--;
        stop++;
      end
      pattern = round % 5;

      if (pattern == 1) begin
        // Object reset alone, with the measurement side streaming
        fork
          play(index, position, stop);
          begin
            #($urandom_range(0, 4000) * 1.0);
            pulse_obj_reset();
          end
        join
        position = stop;
      end else begin
        play(index, position, stop);
        drive_stop();
        #($urandom_range(0, 3000) / 100.0);
        apart = $urandom_range(10, 1500) / 10.0;
        case (pattern)
          0:
            assert_core_reset(first, last);
          2: begin
            assert_obj_reset();
            assert_core_reset(first, last);
          end
          3: begin
            assert_core_reset(first, last);
            #(apart);
            assert_obj_reset();
          end
          default: begin
            assert_obj_reset();
            #(apart);
            assert_core_reset(first, last);
          end
        endcase
        meas_valid = 1'b1;
        meas_data  = next_stim_word(index, case_stim_first[index]);
        case (pattern)
          0:
            #(RESET_LENGTH);
          2:
            #(RESET_LENGTH);
          default:
            #(RESET_LENGTH - apart);
        endcase
        case (pattern)
          0:
            release_core_reset();
          2: begin
            release_obj_reset();
            release_core_reset();
          end
          3: begin
            release_core_reset();
            #(apart);
            release_obj_reset();
          end
          default: begin
            release_obj_reset();
            #(apart);
            release_core_reset();
          end
        endcase
        position = case_stim_first[index];
      end
      $display("NOTE %0.3f ns %s: round %0d, reset pattern %0d", $realtime, run_name, round, pattern);
    end

    play(index, position, case_stim_last[index]);
    drive_stop();
    ready_mode = READY_HIGH;
    wait_lists();
  endtask

  // obj_ready held low across two frames: the list is cut and the port
  // carries on at the next header, with the cut bit set
  task automatic run_backpressure();
    int index;
    int first;
    int last;
    int frames;
    int longest;
    int longest_length;
    int list_number;

    index = load_case("workload");
    case_segment(index, 0, first, last);
    cuts_allowed   = 1;
    longest        = -1;
    longest_length = 0;
    list_number    = 0;
    for (int i = first; i < last; i = list_end_of(i)) begin
      if (list_end_of(i) - i > longest_length) begin
        longest        = list_number;
        longest_length = list_end_of(i) - i;
      end
      list_number++;
    end
    frames = list_number;
    if (longest + 2 >= frames) begin
      fail("the workload needs two frames after its longest list");
      return;
    end

    power_up(first, last);
    fork
      begin
        play(index, case_stim_first[index], case_stim_last[index]);
        drive_stop();
      end
      begin
        wait (frames_done == longest + 1);
        ready_mode = READY_LOW;
        wait (frames_done == longest + 3);
        ready_mode = READY_HIGH;
      end
    join
    wait_lists();
    if (cuts_seen == 0)
      fail("obj_ready was held low across two frames, and no list was cut");
  endtask

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  initial begin : watchdog
    #1.0;
    forever begin
      #(1000.0 * core_period);
      if (core_cycle - last_progress > STALL_TIMEOUT) begin
        fail($sformatf("watchdog: no word taken on either port for %0d core_clk cycles", STALL_TIMEOUT));
        finish_run();
      end
    end
  end

  function automatic void finish_run();
    $display("NOTE %s: %0d measurement words, %0d frames, %0d lists, %0d cut, %0d object words, latency %0d",
             run_name, words_taken, frames_done, lists_done, cuts_seen, object_words, max_latency);
    if (errors + port_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors + port_errors);
    $finish;
  endfunction

  // ===========================================================================
  // Main sequence
  // ===========================================================================
  initial begin : main
    string names[$];

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.658;
    run_name = $sformatf("%s seed %0d", test_name, seed);
    void'($urandom(seed));
    obj_phase = $urandom_range(0, 19999) / 1000.0;
    $display("NOTE %s: core_clk %0.3f ns, obj_clk %0.1f ns from %0.3f ns", run_name, core_period, OBJ_PERIOD, obj_phase);
    start_clocks();

    case (test_name)
      "workload":
        run_workload();
      "stream_gaps":
        run_stream_gaps();
      "review_a": begin
        names = '{"labels_reuse", "w_shape", "diagonals", "thin_columns"};
        run_cases(names);
      end
      "review_b": begin
        names = '{"dndn", "comb", "overflow", "covariance_places", "mirror_velocity", "decay_zero"};
        run_cases(names);
      end
      "arithmetic": begin
        names = '{"covariance_places", "mirror_velocity", "decay_zero"};
        run_cases(names);
      end
      "commands": begin
        names = '{"commands"};
        run_cases(names);
      end
      "core_reset": begin
        names = '{"reset_mid_frame"};
        run_cases(names);
      end
      "core_reset_sweep":
        run_core_reset_sweep("diagonals");
      "obj_reset_sweep":
        run_obj_reset_sweep("diagonals");
      "resets_random":
        run_resets_random();
      "backpressure":
        run_backpressure();
      default:
        fail({"unknown test ", test_name});
    endcase

    finish_run();
  end

endmodule
