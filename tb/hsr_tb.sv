module hsr_tb;
  import hsr_bench_pkg::*;

  localparam int SPAN_WORDS = 1 << 17;
  localparam int RUN_WORDS = 1 << 17;
  localparam int COUNT_WORDS = 64;
  localparam int QUIET_LIMIT = 20000;
  localparam longint CYCLE_LIMIT = 3_000_000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam real PCLK_PERIOD_NS = 25.0;

  // timed beats of held_step, bounds in core cycles
  localparam int HELD_BOUND = 46;
  localparam int TURN_BOUND = 5;
  localparam logic [12:0] MARK_HELD = 13'h1FF0;
  localparam logic [12:0] MARK_HELD_CREDIT = 13'h1FF1;
  localparam logic [12:0] MARK_TURN = 13'h1FF2;
  localparam logic [12:0] MARK_TURN_CREDIT = 13'h1FF3;

  // cycles that an offered span beat waits before a paced run_ready rises
  localparam int PACE_STALL = 20;

  // clocks
  real clk_period_ns;
  real pclk_phase_ns;
  logic clk;
  logic pclk;

  initial begin
    clk_period_ns = 13.333;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns * 0.5 * 1ns);
      clk = ~clk;
    end
  end

  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    pclk_phase_ns = real'((phase_seed * 7919) % 250) / 10.0;
    pclk = 1'b0;
    #(pclk_phase_ns * 1ns);
    forever begin
      #(PCLK_PERIOD_NS * 0.5 * 1ns);
      pclk = ~pclk;
    end
  end

  // design
  logic rst_n;
  logic presetn;
  logic span_valid;
  logic span_ready;
  logic [63:0] span_data;
  logic run_valid;
  logic run_ready;
  logic [31:0] run_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = 8'h00;

  manatee_hsr dut (
    .clk(clk),
    .rst_n(rst_n),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .run_valid(run_valid),
    .run_ready(run_ready),
    .run_data(run_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  hsr_tb_span_driver u_spans (
    .clk(clk),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data)
  );

  hsr_tb_run_monitor u_runs (
    .clk(clk),
    .rst_n(rst_n),
    .run_valid(run_valid),
    .run_ready(run_ready),
    .run_data(run_data)
  );

  hsr_tb_apb_master u_apb (
    .pclk(pclk),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  string test_name;
  int unsigned seed;
  logic [63:0] random_state;

  function automatic int unsigned draw(int unsigned range);
    return next_random(random_state) % range;
  endfunction

  // watchdog
  longint unsigned cycle;
  longint unsigned last_progress;
  longint unsigned quiet_cycles;

  initial begin
    cycle = 0;
    last_progress = 0;
    quiet_cycles = 0;
  end

  always @(posedge clk) begin
    longint unsigned progress;
    cycle <= cycle + 1;
    progress = longint'(u_spans.accepted) + longint'(u_runs.received) + longint'(u_apb.completed);
    if (progress != last_progress) begin
      last_progress <= progress;
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
    if (quiet_cycles > QUIET_LIMIT)
      bench_fail($sformatf("watchdog: no span, run or APB transfer for %0d cycles (%0d spans, %0d runs left to send)",
                           QUIET_LIMIT, u_spans.pending.size(), u_runs.expected.size()));
    if (cycle > CYCLE_LIMIT)
      bench_fail($sformatf("watchdog: run passed its limit of %0d cycles", CYCLE_LIMIT));
  end

  // port rules around resets and tiles
  bit checks_armed;
  int unsigned ends_in;
  int unsigned ends_out;
  int unsigned samples_since_release;

  initial begin
    checks_armed = 1'b0;
    ends_in = 0;
    ends_out = 0;
    samples_since_release = 0;
  end

  always begin
    @(negedge clk);
    if (!rst_n)
      samples_since_release = 0;
    else if (samples_since_release < 1000)
      samples_since_release++;

    if (checks_armed) begin
      if (!rst_n && span_ready)
        bench_fail("span_ready is high while rst_n is asserted");
      // the release passes two synchronizer stages, unless bypassed, two
      // spine registers and the lane's own register before spans are taken
      if (samples_since_release > 0 && samples_since_release <= (test_mode ? 3 : 5) && span_ready)
        bench_fail($sformatf("span_ready is high in cycle %0d after rst_n is released, before the lanes can be out of reset",
                             samples_since_release));

      if (rst_n && run_valid && run_ready && run_data[28])
        ends_out++;

      // after the end of tile k + 1, no beat until the last run beat of tile k has left
      if (rst_n && span_valid && span_ready) begin
        if (ends_in > ends_out + 1)
          bench_fail($sformatf("span beat accepted after the end of tile %0d while only %0d end-of-tile run beats have left",
                               ends_in, ends_out));
        if (span_data[60])
          ends_in++;
      end
    end
  end

  bit apb_checks_armed;

  initial apb_checks_armed = 1'b0;

  always begin
    @(negedge pclk);
    if (apb_checks_armed && !presetn && apb_pready)
      bench_fail("apb_pready is high while presetn is asserted");
  end

  // While pacing, run_ready stays low while a span beat is offered, until it
  // has waited PACE_STALL cycles. A resolve then frees nodes only in idle gaps
  // of the input or once the lanes wait for addresses.
  bit pace_runs;
  int unsigned span_wait;

  initial begin
    pace_runs = 1'b0;
    span_wait = 0;
  end

  always begin
    @(negedge clk);
    if (span_valid && !span_ready)
      span_wait++;
    else
      span_wait = 0;
    if (pace_runs)
      u_runs.ready_mode = span_valid && span_wait < PACE_STALL ? READY_LOW : READY_ALWAYS;
  end

  // stepping
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #1ns;
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
    #1ns;
  endtask

  task automatic wait_traffic(string name);
    while (!(u_spans.idle() && u_runs.idle()))
      @(posedge clk);
    #1ns;
  endtask

  // resets
  task automatic start_core_reset();
    rst_n = 1'b0;
    u_spans.abort();
    u_runs.flush("runs");
    ends_in = 0;
    ends_out = 0;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #1ns;
    start_core_reset();
    clk_cycles(cycles);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse();
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    pclk_cycles(APB_RESET_CYCLES);
    presetn = 1'b1;
  endtask

  task automatic start_up();
    clk_cycles(4);
    checks_armed = 1'b1;
    apb_checks_armed = 1'b1;
    u_runs.armed = 1'b1;
    clk_cycles(CORE_RESET_CYCLES);
    pclk_cycles(APB_RESET_CYCLES);
    presetn = 1'b1;
    clk_cycles(1);
    rst_n = 1'b1;
    wait_status(32'h0, "after the first reset");
  endtask

  // register access
  task automatic poll_status(logic [31:0] value, string where);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      u_apb.read(ADDRESS_STATUS, status);
      if (status[31:2] != 0)
        bench_fail($sformatf("STATUS %s reads %08h, with reserved bits set", where, status));
      if (status == value)
        return;
    end
    bench_fail($sformatf("STATUS %s: expected %08h, still %08h after 100 reads", where, value, status));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    u_apb.write(ADDRESS_CTRL, value);
    wait_status(32'h0, $sformatf("after CTRL write %08h", value));
  endtask

  task automatic read_totals(output totals_t totals);
    logic [31:0] values[7];
    for (int i = 0; i < 7; i++)
      u_apb.read(i < 3 ? ADDRESS_SPANS + 12'(4 * i) : steps_address(i - 3), values[i]);
    totals.spans = values[0];
    totals.dropped = values[1];
    totals.tiles = values[2];
    for (int lane = 0; lane < 4; lane++)
      totals.steps[lane] = values[3 + lane];
  endtask

  function automatic bit same_totals(totals_t left, totals_t right);
    bit same;
    same = left.spans == right.spans && left.dropped == right.dropped && left.tiles == right.tiles;
    for (int lane = 0; lane < 4; lane++)
      same = same && left.steps[lane] == right.steps[lane];
    return same;
  endfunction

  function automatic string show_totals(totals_t totals);
    return $sformatf("SPANS %0d DROPPED %0d TILES %0d STEPS %0d %0d %0d %0d", totals.spans, totals.dropped, totals.tiles,
                     totals.steps[0], totals.steps[1], totals.steps[2], totals.steps[3]);
  endfunction

  // the snapshot lags the core, so the counters get a few snapshot periods to settle
  task automatic settle_totals(totals_t expected_totals, string where);
    totals_t seen;
    pclk_cycles(24);
    for (int poll = 0; poll < 20; poll++) begin
      read_totals(seen);
      if (same_totals(seen, expected_totals)) begin
        $display("[%t] counters %s: %s", $realtime, where, show_totals(seen));
        return;
      end
    end
    bench_fail($sformatf("counters %s: expected %s, got %s", where, show_totals(expected_totals), show_totals(seen)));
  endtask

  // lowest BUSY_STEPS / BUSY of the four lanes, with the ratio's bounds checked
  logic [31:0] lane_busy[4];
  logic [31:0] lane_busy_steps[4];

  task automatic busy_ratio(input bit need_busy, input string where, output real lowest);
    logic [31:0] steps;
    logic [31:0] busy;
    logic [31:0] busy_steps;
    real ratio;
    lowest = 2.0;
    for (int lane = 0; lane < 4; lane++) begin
      u_apb.read(steps_address(lane), steps);
      u_apb.read(busy_address(lane), busy);
      u_apb.read(busy_steps_address(lane), busy_steps);
      lane_busy[lane] = busy;
      lane_busy_steps[lane] = busy_steps;
      if (busy_steps > busy || busy_steps > steps)
        bench_fail($sformatf("%s lane %0d: BUSY_STEPS %0d exceeds BUSY %0d or STEPS %0d", where, lane, busy_steps, busy,
                             steps));
      if (busy > cycle)
        bench_fail($sformatf("%s lane %0d: BUSY %0d exceeds the %0d cycles of the run", where, lane, busy, cycle));
      if (busy == 0) begin
        if (need_busy)
          bench_fail($sformatf("%s lane %0d: BUSY is zero, so the throughput can't be measured", where, lane));
        continue;
      end
      ratio = real'(busy_steps) / real'(busy);
      $display("[%t] %s lane %0d: STEPS %0d BUSY %0d BUSY_STEPS %0d, %.3f steps per busy cycle", $realtime, where, lane,
               steps, busy, busy_steps, ratio);
      if (ratio < lowest)
        lowest = ratio;
    end
  endtask

  // Busy cycles without a step, by cause, against the lanes' own BUSY and
  // BUSY_STEPS. Only a build with the walker probes has the counts.
  task automatic busy_breakdown(string where);
    breakdown_t counts;
    int unsigned causes;
    if (breakdown_lanes == 0) begin
      $display("[%t] %s: no walker probes in this build, so no breakdown", $realtime, where);
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!breakdown_lanes[lane])
        bench_fail($sformatf("%s: lane %0d has no walker probe", where, lane));
      counts = breakdown[lane];
      causes = 0;
      for (int i = 0; i < CAUSE_COUNT; i++)
        causes += counts.causes[i];
      $display("BREAKDOWN lane=%0d busy=%0d steps=%0d idle_turn=%0d tile_start=%0d port0=%0d address=%0d other=%0d", lane,
               counts.busy, counts.steps, counts.causes[CAUSE_IDLE_TURN], counts.causes[CAUSE_TILE_START],
               counts.causes[CAUSE_PORT0], counts.causes[CAUSE_ADDRESS], counts.causes[CAUSE_OTHER]);
      if (causes != counts.busy - counts.steps)
        bench_fail($sformatf("%s lane %0d: causes add up to %0d, but %0d busy cycles had no step", where, lane, causes,
                             counts.busy - counts.steps));
      if (counts.busy != lane_busy[lane] || counts.steps != lane_busy_steps[lane])
        bench_fail($sformatf("%s lane %0d: probe saw %0d busy cycles and %0d steps in them, BUSY %0d and BUSY_STEPS %0d",
                             where, lane, counts.busy, counts.steps, lane_busy[lane], lane_busy_steps[lane]));
    end
  endtask

  // free-list events of the node ports. Only a build with the node port
  // probes has them, and there the run must have read the last free node.
  task automatic free_list_report(string where);
    free_list_t counts;
    int unsigned last_reads;
    int unsigned meets;
    if (free_list_lanes == 0) begin
      $display("[%t] %s: no node port probes in this build, so no free-list counts", $realtime, where);
      return;
    end
    last_reads = 0;
    meets = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!free_list_lanes[lane])
        bench_fail($sformatf("%s: lane %0d has no node port probe", where, lane));
      counts = free_list[lane];
      $display("FREELIST lane=%0d one_node=%0d last_reads=%0d meets=%0d,%0d,%0d,%0d,%0d behind_one=%0d to_empty=%0d",
               lane, counts.one_node, counts.last_reads, counts.meets[0], counts.meets[1], counts.meets[2],
               counts.meets[3], counts.meets[4], counts.appends_behind_one, counts.appends_to_empty);
      last_reads += counts.last_reads;
      for (int i = 0; i < MEET_PHASES; i++)
        meets += counts.meets[i];
    end
    if (last_reads == 0 || meets == 0)
      bench_fail($sformatf("%s: %0d reads of the last free node and %0d appends with one free node", where, last_reads,
                           meets));
  endtask

  // reference cases
  logic [79:0] span_memory[SPAN_WORDS];
  logic [31:0] run_memory[RUN_WORDS];
  logic [31:0] count_memory[COUNT_WORDS];

  typedef struct {
    int beats;
    int spans;
    int ends;
    int runs;
    totals_t totals;
    real predicted;
  } case_t;

  task automatic read_case(input string name, input bit garble, output case_t loaded);
    string folder;
    int lane;
    int unsigned nodes[4];
    logic [79:0] beat;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < SPAN_WORDS; i++) span_memory[i] = SPAN_TERMINATOR;
    for (int i = 0; i < RUN_WORDS; i++) run_memory[i] = WORD_TERMINATOR;
    for (int i = 0; i < COUNT_WORDS; i++) count_memory[i] = WORD_TERMINATOR;
    $readmemh({folder, "spans.hex"}, span_memory);
    $readmemh({folder, "runs.hex"}, run_memory);
    $readmemh({folder, "counts.hex"}, count_memory);

    loaded.beats = 0;
    loaded.spans = 0;
    loaded.ends = 0;
    while (loaded.beats < SPAN_WORDS && span_memory[loaded.beats] != SPAN_TERMINATOR) begin
      beat = span_memory[loaded.beats];
      if (beat[60])
        loaded.ends++;
      else
        loaded.spans++;

      // fields that the design must ignore
      if (garble) begin
        beat[63:61] = 3'(draw(8));
        if (beat[60])
          beat[59:0] = {28'(next_random(random_state)), next_random(random_state)};
      end

      u_spans.push(beat);
      loaded.beats++;
    end
    if (loaded.beats == 0 || loaded.beats == SPAN_WORDS)
      bench_fail($sformatf("%sspans.hex holds no terminated list of beats", folder));

    for (int i = 0; i < 4; i++) nodes[i] = 0;
    loaded.runs = 0;
    while (loaded.runs < RUN_WORDS && run_memory[loaded.runs] != WORD_TERMINATOR) begin
      u_runs.expect_beat(run_memory[loaded.runs]);
      if (!run_memory[loaded.runs][28]) begin
        lane = int'(run_memory[loaded.runs][14:13]);
        nodes[lane]++;
      end
      loaded.runs++;
    end
    if (loaded.runs == 0 || loaded.runs == RUN_WORDS)
      bench_fail($sformatf("%sruns.hex holds no terminated list of beats", folder));

    if (count_memory[15] == WORD_TERMINATOR || count_memory[16] != WORD_TERMINATOR)
      bench_fail($sformatf("%scounts.hex does not hold exactly 16 words", folder));
    for (int i = 0; i < 4; i++) begin
      loaded.totals.steps[i] = count_memory[i];
      if (count_memory[11 + i] != nodes[i])
        bench_fail($sformatf("%s: runs.hex holds %0d runs of lane %0d, counts.hex %0d resolved nodes", folder, nodes[i],
                             i, count_memory[11 + i]));
    end
    loaded.totals.spans = count_memory[4];
    loaded.totals.dropped = count_memory[5];
    loaded.totals.tiles = count_memory[6];
    loaded.predicted = real'(count_memory[15]) / 65536.0;

    $display("[%t] case %s: %0d span beats (%0d tiles), %0d run beats, model %s", $realtime, name, loaded.beats,
             loaded.ends, loaded.runs, show_totals(loaded.totals));
  endtask

  // bench-made tiles, simple enough to predict here: every span of a line has
  // the same range and slope, so only the start depths decide, and each span
  // after the first costs exactly one walk step
  task automatic make_tile(input int line_count, input int spans_per_line, input int malformed_count, input bit close,
                           output totals_t tile);
    bit used[32];
    logic [4:0] x_start[32];
    logic [4:0] x_end[32];
    logic [15:0] slope[32];
    logic [12:0] winner_tag[32];
    logic [15:0] winner_depth[32];
    int taken[32];
    int remaining;
    int malformed_left;
    int line;
    logic [12:0] tag;
    logic [15:0] depth;
    logic [4:0] low;
    logic [4:0] high;
    logic [15:0] gap;

    tile = zero_totals();
    tile.tiles = 1;
    for (int i = 0; i < 32; i++) begin
      used[i] = 1'b0;
      taken[i] = 0;
    end

    for (int i = 0; i < line_count && i < 32; i++) begin
      do line = int'(draw(32)); while (used[line]);
      used[line] = 1'b1;
      x_start[line] = 5'(draw(32));
      x_end[line] = x_start[line] + 5'(draw(32 - int'(x_start[line])));
      slope[line] = 16'(draw(65536));
      winner_depth[line] = 16'hFFFF;
      winner_tag[line] = 0;
      tile.spans += spans_per_line;
      tile.steps[line % 4] += spans_per_line - 1;
    end

    remaining = (line_count < 32 ? line_count : 32) * spans_per_line;
    malformed_left = malformed_count;
    while (remaining > 0 || malformed_left > 0) begin
      gap = draw(4) == 0 ? 16'(draw(3)) : 16'h0;
      if (malformed_left > 0 && (remaining == 0 || draw(8) == 0)) begin
        high = 5'(1 + draw(31));
        low = 5'(draw(int'(high)));
        u_spans.push({gap, span_beat(13'(draw(8192)), 5'(draw(32)), high, low, 16'(draw(65536)), 16'(draw(65536)))});
        tile.spans++;
        tile.dropped++;
        malformed_left--;
        continue;
      end
      do line = int'(draw(32)); while (!used[line] || taken[line] == spans_per_line);
      tag = 13'(draw(8192));
      depth = 16'(4096 + draw(57344));
      if (depth < winner_depth[line]) begin
        winner_depth[line] = depth;
        winner_tag[line] = tag;
      end
      u_spans.push({gap, span_beat(tag, 5'(line), x_start[line], x_end[line], depth, slope[line])});
      taken[line]++;
      remaining--;
    end
    if (close)
      close_made_tile();

    for (int i = 0; i < 32; i++)
      if (used[i] && spans_per_line > 0)
        u_runs.expect_beat(run_beat(winner_tag[i], 5'(i), x_start[i], x_end[i]));
    u_runs.expect_beat(RUN_END_OF_TILE);
  endtask

  task automatic close_made_tile();
    u_spans.push({16'(draw(3)), 64'h1000_0000_0000_0000});
  endtask

  // Staircase tiles: span j of a scanline covers x 2j to 31 and lies in front
  // of every earlier span of it, so its walk takes exactly j steps and each
  // earlier span keeps a two-pixel piece. The caller sets the span count of
  // each scanline in stair_counts, at most 16. With stair_grouped, the spans
  // of one lane come before those of the next.
  int stair_counts[32];
  bit stair_grouped;

  task automatic stair_tile(input int malformed_count, input int lead_cycles, input int pause_at, input int pause_cycles,
                            input bit close, output totals_t tile);
    logic [12:0] tags[32][16];
    logic [15:0] start_depth[32];
    int placed[32];
    int remaining;
    int lane_left[4];
    int lane;
    int malformed_left;
    int beat;
    int line;
    logic [4:0] low;
    logic [4:0] high;
    logic [15:0] gap;

    tile = zero_totals();
    tile.tiles = 1;
    remaining = 0;
    for (int i = 0; i < 4; i++) lane_left[i] = 0;
    for (int i = 0; i < 32; i++) begin
      placed[i] = 0;
      lane_left[i % 4] += stair_counts[i];
      start_depth[i] = 16'(4096 + draw(50000));
      remaining += stair_counts[i];
      tile.spans += stair_counts[i];
      tile.steps[i % 4] += stair_counts[i] * (stair_counts[i] - 1) / 2;
    end

    malformed_left = malformed_count;
    for (beat = 0; remaining > 0 || malformed_left > 0; beat++) begin
      gap = 16'(beat == 0 ? lead_cycles : 0) + 16'(beat == pause_at ? pause_cycles : 0);
      if (malformed_left > 0 && (remaining == 0 || draw(4) == 0)) begin
        high = 5'(1 + draw(31));
        low = 5'(draw(int'(high)));
        u_spans.push({gap, span_beat(13'(draw(8192)), 5'(draw(32)), high, low, 16'(draw(65536)), 16'(draw(65536)))});
        tile.spans++;
        tile.dropped++;
        malformed_left--;
        continue;
      end
      lane = 0;
      while (stair_grouped && lane_left[lane] == 0)
        lane++;
      do line = int'(draw(32)); while (placed[line] == stair_counts[line] || (stair_grouped && line % 4 != lane));
      lane_left[line % 4]--;
      tags[line][placed[line]] = 13'(draw(8192));
      u_spans.push({gap, span_beat(tags[line][placed[line]], 5'(line), 5'(2 * placed[line]), 5'd31,
                                   start_depth[line] - 16'(100 * placed[line]), 16'h0)});
      placed[line]++;
      remaining--;
    end
    if (close)
      u_spans.push({beat == pause_at ? 16'(pause_cycles) : 16'h0, 64'h1000_0000_0000_0000});

    for (int i = 0; i < 32; i++)
      for (int j = 0; j < stair_counts[i]; j++)
        u_runs.expect_beat(run_beat(tags[i][j], 5'(i), 5'(2 * j), j == stair_counts[i] - 1 ? 5'd31 : 5'(2 * j + 1)));
    if (close)
      u_runs.expect_beat(RUN_END_OF_TILE);
  endtask

  // a tile on every scanline, which keeps all four lanes busy
  task automatic busy_counts();
    stair_grouped = 1'b1;
    for (int line = 0; line < 32; line++)
      stair_counts[line] = 4 + int'(draw(3));
  endtask

  // one long staircase and up to three short ones, at most four scanlines a
  // lane, so that no lane has a busy cycle
  task automatic light_counts(int long_spans, int extra_lines);
    int lines[4];
    int line;
    stair_grouped = 1'b0;
    for (int lane = 0; lane < 4; lane++) lines[lane] = 0;
    for (int i = 0; i < 32; i++) stair_counts[i] = 0;
    line = int'(draw(32));
    stair_counts[line] = long_spans;
    lines[line % 4]++;
    for (int i = 0; i < extra_lines; i++) begin
      do line = int'(draw(32)); while (stair_counts[line] != 0 || lines[line % 4] == 4);
      stair_counts[line] = 1 + int'(draw(3));
      lines[line % 4]++;
    end
  endtask

  // every counter
  task automatic read_counters(output counters_t counters);
    for (int i = 0; i < COUNTERS; i++)
      u_apb.read(counter_address(i), counters.value[i]);
  endtask

  function automatic string show_counters(counters_t counters);
    string text;
    text = "";
    for (int i = 0; i < COUNTERS; i++)
      text = {text, i == 0 ? "" : " ", $sformatf("%s %0d", counter_name(i), counters.value[i])};
    return text;
  endfunction

  function automatic string counter_mismatches(counters_t expected_counters, counters_t seen, bit skip_busy);
    string text;
    text = "";
    for (int i = 0; i < COUNTERS; i++)
      if (seen.value[i] !== expected_counters.value[i] && !(skip_busy && is_busy_counter(i)))
        text = {text, text == "" ? "" : ", ", $sformatf("%s %0d, expected %0d", counter_name(i), seen.value[i],
                                                        expected_counters.value[i])};
    return text;
  endfunction

  // as settle_totals, for every counter; with skip_busy, BUSY and BUSY_STEPS
  // are read but not compared
  task automatic settle_counters(input counters_t expected_counters, input bit skip_busy, input string where,
                                 output counters_t seen);
    pclk_cycles(24);
    for (int poll = 0; poll < 20; poll++) begin
      read_counters(seen);
      if (counter_mismatches(expected_counters, seen, skip_busy) == "") begin
        $display("[%t] counters %s: %s", $realtime, where, show_counters(seen));
        return;
      end
    end
    bench_fail($sformatf("counters %s: %s", where, counter_mismatches(expected_counters, seen, skip_busy)));
  endtask

  // heavy steps run in one process, which keeps the compiled bench small
  typedef enum int {
    SERVICE_NONE,
    SERVICE_MADE_TILE,
    SERVICE_LOAD_CASE,
    SERVICE_CHECK_TOTALS,
    SERVICE_WAIT_STATUS,
    SERVICE_STAIR_TILE,
    SERVICE_CHECK_COUNTERS
  } service_t;

  service_t service;
  int service_lines;
  int service_spans;
  int service_malformed;
  bit service_close;
  bit service_garble;
  string service_text;
  logic [31:0] service_value;
  totals_t service_totals;
  case_t service_case;
  int service_lead;
  int service_pause_at;
  int service_pause;
  bit service_skip_busy;
  counters_t service_counters;

  initial service = SERVICE_NONE;

  always begin
    wait (service != SERVICE_NONE);
    case (service)
      SERVICE_MADE_TILE: make_tile(service_lines, service_spans, service_malformed, service_close, service_totals);
      SERVICE_LOAD_CASE: read_case(service_text, service_garble, service_case);
      SERVICE_CHECK_TOTALS: settle_totals(service_totals, service_text);
      SERVICE_WAIT_STATUS: poll_status(service_value, service_text);
      SERVICE_STAIR_TILE: stair_tile(service_malformed, service_lead, service_pause_at, service_pause, service_close,
                                     service_totals);
      SERVICE_CHECK_COUNTERS: settle_counters(service_counters, service_skip_busy, service_text, service_counters);
      default: ;
    endcase
    service = SERVICE_NONE;
  end

  task automatic request(service_t kind);
    service = kind;
    wait (service == SERVICE_NONE);
  endtask

  task automatic push_made_tile(input int line_count, input int spans_per_line, input int malformed_count,
                                output totals_t tile, input bit close = 1'b1);
    service_lines = line_count;
    service_spans = spans_per_line;
    service_malformed = malformed_count;
    service_close = close;
    request(SERVICE_MADE_TILE);
    tile = service_totals;
  endtask

  task automatic load_case(input string name, input bit garble, output case_t loaded);
    service_text = name;
    service_garble = garble;
    request(SERVICE_LOAD_CASE);
    loaded = service_case;
  endtask

  task automatic check_totals(totals_t expected_totals, string where);
    service_totals = expected_totals;
    service_text = where;
    request(SERVICE_CHECK_TOTALS);
  endtask

  task automatic wait_status(logic [31:0] value, string where);
    service_value = value;
    service_text = where;
    request(SERVICE_WAIT_STATUS);
  endtask

  task automatic push_stair_tile(input int malformed_count, input int lead_cycles, input int pause_at,
                                 input int pause_cycles, output totals_t tile);
    service_malformed = malformed_count;
    service_lead = lead_cycles;
    service_pause_at = pause_at;
    service_pause = pause_cycles;
    service_close = 1'b1;
    request(SERVICE_STAIR_TILE);
    tile = service_totals;
  endtask

  task automatic check_counters(input counters_t expected_counters, input string where, input bit skip_busy,
                                output counters_t seen);
    service_counters = expected_counters;
    service_text = where;
    service_skip_busy = skip_busy;
    request(SERVICE_CHECK_COUNTERS);
    seen = service_counters;
  endtask

  // reference case runs
  task automatic case_run(input string name, input bit garble, output case_t loaded, output real lowest,
                          input bit need_busy);
    u_runs.restart(name);
    load_case(name, garble, loaded);
    wait_traffic(name);
    $display("[%t] %s: %0d run beats matched", $realtime, name, loaded.runs);
    check_totals(loaded.totals, name);
    busy_ratio(need_busy, name, lowest);
  endtask

  task automatic test_workload();
    case_t loaded;
    real lowest;
    longint unsigned start_cycle;
    start_up();
    u_runs.ready_mode = READY_MOSTLY;
    start_cycle = cycle;
    $display("FIGURE workload_start_ns %.1f", $realtime / 1.0ns);
    u_runs.restart("workload");
    load_case("workload", 1'b0, loaded);
    wait_traffic("workload");
    $display("FIGURE workload_end_ns %.1f", $realtime / 1.0ns);
    $display("[%t] workload: %0d run beats matched in %0d core cycles", $realtime, loaded.runs, cycle - start_cycle);
    check_totals(loaded.totals, "workload");
    busy_ratio(1'b1, "workload", lowest);
    $display("FIGURE walk_steps_per_cycle %.3f", lowest);
    busy_breakdown("workload");
  endtask

  task automatic test_five_lines();
    case_t loaded;
    real lowest;
    start_up();
    u_runs.ready_mode = READY_MOSTLY;
    case_run("five_lines", 1'b0, loaded, lowest, 1'b1);
    $display("[%t] five_lines model prediction %.3f steps per busy cycle", $realtime, loaded.predicted);
    $display("FIGURE five_lines_steps_per_cycle %.3f", lowest);
  endtask

  task automatic test_write_heavy();
    case_t loaded;
    real lowest;
    start_up();
    u_runs.ready_mode = READY_MOSTLY;
    case_run("write_heavy", 1'b0, loaded, lowest, 1'b1);
    $display("FIGURE write_heavy_steps_per_cycle %.3f", lowest);
    $display("FIGURE write_heavy_predicted_steps_per_cycle %.3f", loaded.predicted);
    busy_breakdown("write_heavy");
    held_step();
  endtask

  // lane 0 tiles timed at the span input. Once the lane's queue is full, a
  // beat is taken only when a walk ends, so the time between two beats shows
  // when a given walk ended.
  task automatic marked_beat(input logic [12:0] tag, input int beats, output int index);
    for (index = 0; index < beats; index++)
      if (!span_memory[index][60] && span_memory[index][12:0] == tag)
        return;
    bench_fail($sformatf("held_step: no beat with tag %04h", tag));
  endtask

  task automatic time_beats(int unsigned first, int unsigned second, int bound, string what);
    longint unsigned first_cycle;
    wait_accepted(first + 1);
    first_cycle = cycle;
    wait_accepted(second + 1);
    $display("[%t] held_step: %s, %0d cycles between beats %0d and %0d (at most %0d)", $realtime, what,
             cycle - first_cycle, first, second, bound);
    if (cycle - first_cycle > bound)
      bench_fail($sformatf("held_step: %s, beat %0d taken %0d cycles after beat %0d, more than %0d", what, second,
                           cycle - first_cycle, first, bound));
  endtask

  task automatic held_step();
    case_t loaded;
    real lowest;
    int unsigned base;
    int held;
    int held_credit;
    int turn;
    int turn_credit;

    // addresses come from the high-water counter again after a core reset,
    // which the bound on a held step assumes
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_status(32'h0, "before held_step");
    u_runs.ready_mode = READY_ALWAYS;
    u_runs.restart("held_step");
    base = u_spans.accepted;
    load_case("held_step", 1'b0, loaded);
    marked_beat(MARK_HELD, loaded.beats, held);
    marked_beat(MARK_HELD_CREDIT, loaded.beats, held_credit);
    marked_beat(MARK_TURN, loaded.beats, turn);
    marked_beat(MARK_TURN_CREDIT, loaded.beats, turn_credit);

    time_beats(base + held, base + held_credit, HELD_BOUND, "held step to the first free queue entry");
    time_beats(base + turn, base + turn_credit, TURN_BOUND, "round-robin turn of a one-step walk");

    wait_traffic("held_step");
    check_totals(loaded.totals, "held_step");
    busy_ratio(1'b0, "held_step", lowest);
  endtask

  task automatic test_plain_case(string name, ready_mode_t ready_mode, bit garble);
    case_t loaded;
    real lowest;
    start_up();
    u_runs.ready_mode = ready_mode;
    u_spans.scramble_idle = 1'b1;
    case_run(name, garble, loaded, lowest, 1'b0);
  endtask

  // The second pass starts with every address used once, under other timing.
  // free_drain then brings every lane's free list down to its last node in
  // most tiles, with run_ready paced by the span input.
  task automatic test_freelist();
    case_t loaded;
    real lowest;
    totals_t totals;
    start_up();
    u_runs.ready_mode = READY_RANDOM;
    case_run("freelist", 1'b0, loaded, lowest, 1'b0);
    totals = add_totals(loaded.totals, loaded.totals);
    u_runs.ready_mode = READY_ALWAYS;
    u_runs.restart("freelist again");
    load_case("freelist", 1'b0, loaded);
    wait_traffic("freelist again");
    check_totals(totals, "freelist twice");

    pace_runs = 1'b1;
    u_runs.restart("free_drain");
    load_case("free_drain", 1'b0, loaded);
    wait_traffic("free_drain");
    pace_runs = 1'b0;
    u_runs.ready_mode = READY_ALWAYS;
    check_totals(add_totals(totals, loaded.totals), "freelist twice and free_drain");
    busy_ratio(1'b0, "freelist", lowest);
    free_list_report("freelist");
  endtask

  // edge cases, then bench-made empty and malformed tiles on top
  task automatic test_edge();
    case_t loaded;
    real lowest;
    totals_t totals;
    totals_t tile;
    start_up();
    u_runs.ready_mode = READY_STRETCHES;
    u_spans.scramble_idle = 1'b1;
    case_run("edge", 1'b1, loaded, lowest, 1'b0);
    totals = loaded.totals;

    u_runs.restart("made tiles");
    for (int i = 0; i < 3; i++) begin
      push_made_tile(0, 0, 0, tile);
      totals = add_totals(totals, tile);
    end
    push_made_tile(0, 0, 5, tile);
    totals = add_totals(totals, tile);
    push_made_tile(32, 1, 0, tile);
    totals = add_totals(totals, tile);
    push_made_tile(8, 6, 3, tile);
    totals = add_totals(totals, tile);
    u_runs.ready_mode = READY_LOW;
    clk_cycles(1500);
    u_runs.ready_mode = READY_RANDOM;
    wait_traffic("made tiles");
    check_totals(totals, "after the made tiles");
    busy_ratio(1'b0, "edge", lowest);
  endtask

  // core reset alone
  task automatic wait_accepted(int unsigned count);
    while (u_spans.accepted < count)
      @(posedge clk);
    #1ns;
  endtask

  task automatic test_core_reset();
    case_t loaded;
    totals_t tile;
    totals_t part;
    logic [31:0] data;
    logic [31:0] control;
    bit error;
    int unsigned base;

    // both resets at their minimum length from the power-up state, then
    // random traffic with both inactive
    fork
      begin
        clk_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        pclk_cycles(APB_RESET_CYCLES);
        presetn = 1'b1;
      end
    join
    u_runs.ready_mode = READY_RANDOM;
    u_spans.chaos = 1'b1;
    clk_cycles(60);
    apb_reset_pulse();
    apb_checks_armed = 1'b1;
    clk_cycles(20);
    @(posedge clk);
    #1ns;
    start_core_reset();
    checks_armed = 1'b1;
    u_runs.armed = 1'b1;
    clk_cycles(4);
    u_spans.chaos = 1'b0;
    clk_cycles(CORE_RESET_CYCLES - 4);
    rst_n = 1'b1;
    wait_status(32'h0, "after the first core reset");

    // mid-traffic resets at several points
    for (int point = 0; point < 4; point++) begin
      base = u_spans.accepted;
      u_runs.restart($sformatf("interrupted replay %0d", point));
      load_case("small", 1'b0, loaded);
      case (point)
        0: wait_accepted(base + 2 + draw(6));
        1: wait_accepted(base + loaded.beats / 2);
        2: begin
          while (u_runs.beat_index == 0)
            @(posedge clk);
          #1ns;
        end
        default: clk_cycles(20 + int'(draw(300)));
      endcase
      clk_cycles(int'(draw(4)));
      $display("[%t] core reset at point %0d, %0d beats sent and %0d runs matched", $realtime, point,
               u_spans.accepted - base, u_runs.beat_index);
      core_reset_pulse(CORE_RESET_CYCLES);
      clk_cycles(12);
    end

    // long reset, with the APB side read and CTRL written meanwhile
    @(posedge clk);
    #1ns;
    start_core_reset();
    pclk_cycles(6);
    u_apb.read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b1 || data[31:2] != 0)
      bench_fail($sformatf("STATUS during a core reset: expected CORE_RESET set, got %08h", data));
    u_apb.read_check(ADDRESS_SPANS, 32'h0, "SPANS during a core reset");
    u_apb.read_check(ADDRESS_DROPPED, 32'h0, "DROPPED during a core reset");
    u_apb.read_check(ADDRESS_TILES, 32'h0, "TILES during a core reset");
    for (int lane = 0; lane < 4; lane++) begin
      u_apb.read_check(steps_address(lane), 32'h0, "STEPS during a core reset");
      u_apb.read_check(busy_address(lane), 32'h0, "BUSY during a core reset");
      u_apb.read_check(busy_steps_address(lane), 32'h0, "BUSY_STEPS during a core reset");
    end
    u_apb.read_check(ADDRESS_ID, ID_VALUE, "ID during a core reset");
    u_apb.write(ADDRESS_CTRL, 32'h0);
    u_apb.read_check(ADDRESS_CTRL, 32'h0, "CTRL during a core reset");
    clk_cycles(2);
    rst_n = 1'b1;
    wait_status(32'h0, "after the long core reset");

    // the CTRL word written in reset stops the counters
    u_runs.restart("made tile with counting off");
    push_made_tile(16, 3, 2, tile);
    wait_traffic("made tile");
    check_totals(zero_totals(), "with COUNT_EN written during the core reset");
    write_ctrl(CTRL_RESET);

    // last reset in mid-walk, then the whole case from the first cycle after it
    base = u_spans.accepted;
    u_runs.restart("small");
    load_case("small", 1'b0, loaded);
    wait_accepted(base + 3 + draw(4));
    @(posedge clk);
    #1ns;
    start_core_reset();
    clk_cycles(1);
    u_runs.restart("small after the last core reset");
    load_case("small", 1'b0, loaded);
    clk_cycles(CORE_RESET_CYCLES - 2);
    @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    fork
      begin
        int wait_cycles;
        wait_cycles = 0;
        do begin
          @(negedge clk);
          wait_cycles++;
        end while (!(span_valid && span_ready));
        if (wait_cycles > 8)
          bench_fail($sformatf("first span after the core reset accepted in cycle %0d after the release", wait_cycles));
      end
      begin
        @(posedge pclk);
        #1ns;
        u_apb.access(1'b0, ADDRESS_STATUS, 32'h0, data, error, 1'b1);
        if (error || data[31:2] != 0)
          bench_fail($sformatf("STATUS read in the first cycle after the core reset: %08h, pslverr %0d", data, error));
        u_apb.write(ADDRESS_CTRL, CTRL_RESET);
      end
    join
    wait_traffic("small");
    check_totals(loaded.totals, "after the last core reset");
    u_apb.read_check(ADDRESS_CTRL, CTRL_RESET, "CTRL");
    wait_status(32'h0, "after the last core reset");

    // the core holds a CTRL word other than its reset value when the reset
    // starts, and the tile offered right after it opens before the resent
    // word arrives. The whole tile, its end-of-tile run beat included, counts
    // under the CTRL reset value, and the resent word applies when it closes.
    for (int variant = 0; variant < 2; variant++) begin
      control = variant == 0 ? 32'h0 : 32'h2;
      write_ctrl(control);
      @(posedge clk);
      #1ns;
      start_core_reset();
      clk_cycles(1);
      u_runs.restart($sformatf("made tile after a reset with CTRL %08h", control));
      push_made_tile(24, 3, 2, tile, 1'b0);
      part = tile;
      part.tiles = 0;
      clk_cycles(CORE_RESET_CYCLES - 2);
      @(posedge clk);
      #1ns;
      rst_n = 1'b1;
      while (!u_spans.idle())
        @(posedge clk);
      check_totals(part, "with the first tile after the reset still open");
      close_made_tile();
      wait_traffic("made tile after a reset");
      check_totals(control[1] ? zero_totals() : tile, "once the resent CTRL word applied");
      u_apb.read_check(ADDRESS_CTRL, control, "CTRL");
    end

    // a reset closes the open tile, so the resent word applies at once
    write_ctrl(32'h0);
    u_runs.restart("made tile cut by a core reset");
    push_made_tile(12, 2, 0, tile, 1'b0);
    while (!u_spans.idle())
      @(posedge clk);
    core_reset_pulse(CORE_RESET_CYCLES);
    wait_status(32'h0, "after a core reset in an open tile");
    u_runs.restart("made tile after the resent CTRL word");
    push_made_tile(12, 2, 1, tile);
    wait_traffic("made tile after the resent CTRL word");
    check_totals(zero_totals(), "with the resent COUNT_EN clear");
    write_ctrl(CTRL_RESET);
    wait_status(32'h0, "at the end");
  endtask

  // APB reset alone
  task automatic test_apb_reset();
    case_t loaded;
    totals_t counted;
    totals_t summed;
    logic [31:0] data;
    bit error;
    int unsigned base;

    start_up();
    u_runs.ready_mode = READY_MOSTLY;

    // counters held at zero ahead of the reset
    write_ctrl(32'h3);
    u_runs.restart("small with COUNT_CLEAR");
    load_case("small", 1'b0, loaded);
    wait_traffic("small");
    check_totals(zero_totals(), "with COUNT_CLEAR");
    for (int lane = 0; lane < 4; lane++) begin
      u_apb.read_check(busy_address(lane), 32'h0, "BUSY with COUNT_CLEAR");
      u_apb.read_check(busy_steps_address(lane), 32'h0, "BUSY_STEPS with COUNT_CLEAR");
    end

    // reset in mid-traffic
    base = u_spans.accepted;
    u_runs.restart("small across the APB reset");
    load_case("small", 1'b0, loaded);
    load_case("small", 1'b0, loaded);
    wait_accepted(base + loaded.beats / 3);
    apb_reset_pulse();
    u_apb.access(1'b0, ADDRESS_CTRL, 32'h0, data, error, 1'b1);
    if (error || data !== CTRL_RESET)
      bench_fail($sformatf("CTRL read in the first cycle after the APB reset: expected %08h, got %08h, pslverr %0d",
                           CTRL_RESET, data, error));
    if (u_apb.last_waits == 0)
      bench_fail("APB access in the first cycle after the APB reset completed before the synchronized release");
    if (u_apb.last_waits > 2)
      bench_fail($sformatf("APB access in the first cycle after the APB reset waited %0d cycles, not at most 2",
                           u_apb.last_waits));
    $display("[%t] access after the APB reset waited %0d cycles", $realtime, u_apb.last_waits);
    u_apb.read_check(ADDRESS_ID, ID_VALUE, "ID after the APB reset");
    wait_status(32'h0, "after the APB reset");
    wait_traffic("small across the APB reset");

    // counting resumed with the CTRL reset value
    pclk_cycles(40);
    read_totals(counted);
    if (counted.tiles > 2 * loaded.totals.tiles || counted.spans > 2 * loaded.totals.spans)
      bench_fail($sformatf("counters after the APB reset exceed the traffic sent: %s", show_totals(counted)));
    $display("[%t] counters after the APB reset: %s", $realtime, show_totals(counted));
    u_runs.restart("small after the APB reset");
    load_case("small", 1'b0, loaded);
    wait_traffic("small after the APB reset");
    summed = add_totals(counted, loaded.totals);
    check_totals(summed, "one case after the APB reset");

    // capture-style operation, test_mode raised inside both resets
    @(posedge clk);
    #1ns;
    start_core_reset();
    presetn = 1'b0;
    test_mode = 1'b1;
    fork
      begin
        clk_cycles(CORE_RESET_CYCLES);
        rst_n = 1'b1;
      end
      begin
        pclk_cycles(APB_RESET_CYCLES);
        presetn = 1'b1;
        bypassed_access(ADDRESS_CTRL, CTRL_RESET, "CTRL after both resets in test mode");
      end
    join
    wait_status(32'h0, "after both resets in test mode");
    u_runs.restart("small in test mode");
    load_case("small", 1'b0, loaded);
    wait_traffic("small in test mode");
    check_totals(loaded.totals, "in test mode");

    // each reset alone, the core one in mid-traffic
    apb_reset_pulse();
    bypassed_access(ADDRESS_ID, ID_VALUE, "ID after the APB reset in test mode");
    wait_status(32'h0, "after the APB reset in test mode");
    base = u_spans.accepted;
    u_runs.restart("small cut by a core reset in test mode");
    load_case("small", 1'b0, loaded);
    wait_accepted(base + loaded.beats / 2);
    core_reset_pulse(CORE_RESET_CYCLES);
    u_runs.restart("small after the core reset in test mode");
    load_case("small", 1'b0, loaded);
    wait_traffic("small after the core reset in test mode");
    check_totals(loaded.totals, "after the core reset in test mode");
    u_apb.read_check(ADDRESS_CTRL, CTRL_RESET, "CTRL in test mode");
  endtask

  // with the synchronizers bypassed, an access in the first cycle after
  // presetn rises completes without a wait
  task automatic bypassed_access(logic [11:0] address, logic [31:0] value, string name);
    logic [31:0] data;
    bit error;
    u_apb.access(1'b0, address, 32'h0, data, error, 1'b1);
    if (error || data !== value)
      bench_fail($sformatf("%s: expected %08h, got %08h, pslverr %0d", name, value, data, error));
    if (u_apb.last_waits != 0)
      bench_fail($sformatf("%s: the access waited %0d cycles", name, u_apb.last_waits));
  endtask

  // each reset at its minimum length, stepped across both transfers
  totals_t history;
  bit history_valid;

  task automatic check_coherent(totals_t limit, string where);
    totals_t seen;
    read_totals(seen);
    if (seen.spans > limit.spans || seen.dropped > limit.dropped || seen.tiles > limit.tiles ||
        seen.steps[0] > limit.steps[0] || seen.steps[1] > limit.steps[1] || seen.steps[2] > limit.steps[2] ||
        seen.steps[3] > limit.steps[3])
      bench_fail($sformatf("%s: counters %s exceed the traffic sent, %s", where, show_totals(seen), show_totals(limit)));
    if (history_valid && (seen.spans < history.spans || seen.dropped < history.dropped || seen.tiles < history.tiles ||
                          seen.steps[0] < history.steps[0] || seen.steps[1] < history.steps[1] ||
                          seen.steps[2] < history.steps[2] || seen.steps[3] < history.steps[3]))
      bench_fail($sformatf("%s: counters went back from %s to %s", where, show_totals(history), show_totals(seen)));
    history = seen;
    history_valid = 1'b1;
  endtask

  task automatic test_reset_cdc();
    totals_t totals;
    totals_t tile;
    totals_t limit;
    logic [31:0] data;
    logic [31:0] control;
    bit core_hit;
    bit apb_hit;
    int offset;
    int choice;

    start_up();
    u_runs.ready_mode = READY_MOSTLY;
    totals = zero_totals();
    choice = 0;

    for (int kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 32; offset++) begin
        core_hit = kind != 1;
        apb_hit = kind != 0;
        history_valid = 1'b0;

        // traffic, then a CTRL write that the reset lands on
        u_runs.restart($sformatf("reset kind %0d offset %0d", kind, offset));
        push_made_tile(12, 3, 1, tile);
        clk_cycles(int'(draw(20)));
        u_apb.write(ADDRESS_CTRL, CTRL_RESET);
        clk_cycles(offset);
        fork
          if (core_hit) begin
            start_core_reset();
            #(clk_period_ns * CORE_RESET_CYCLES * 1ns);
            rst_n = 1'b1;
          end
          if (apb_hit) begin
            presetn = 1'b0;
            #(PCLK_PERIOD_NS * APB_RESET_CYCLES * 1ns);
            presetn = 1'b1;
          end
        join
        if (core_hit)
          totals = zero_totals();
        else
          totals = add_totals(totals, tile);

        // the APB side after the reset
        if (apb_hit)
          u_apb.read_check(ADDRESS_CTRL, CTRL_RESET, "CTRL after the APB reset");
        limit = totals;
        if (core_hit) begin
          clk_cycles(4);
          u_runs.restart("made tile after the reset");
          push_made_tile(12, 3, 1, tile);
          limit = add_totals(totals, tile);
        end
        while (!(u_spans.idle() && u_runs.idle()))
          check_coherent(limit, $sformatf("reset kind %0d offset %0d", kind, offset));
        totals = limit;
        check_coherent(limit, $sformatf("reset kind %0d offset %0d", kind, offset));
        wait_status(32'h0, $sformatf("after reset kind %0d offset %0d", kind, offset));
        check_totals(totals, $sformatf("after reset kind %0d offset %0d", kind, offset));

        // a CTRL word written after the reset takes effect
        control = choice == 0 ? 32'h0 : choice == 1 ? 32'h3 : 32'h2;
        choice = (choice + 1) % 3;
        write_ctrl(control);
        u_apb.read_check(ADDRESS_CTRL, control, "CTRL");
        u_runs.restart("made tile after a CTRL write");
        push_made_tile(6, 2, 1, tile);
        wait_traffic("made tile");
        if (control[1])
          totals = zero_totals();
        check_totals(totals, $sformatf("with CTRL %08h after reset kind %0d offset %0d", control, kind, offset));
        write_ctrl(CTRL_RESET);
      end
    end
  endtask

  // APB reset alone under a stream of spans. The bench keeps the time at
  // which each span beat was taken and judges a SPANS read against it. A span
  // is counted once it leaves the two-entry input buffer, a cycle later, so
  // the count trails the beats taken by at most three.
  localparam int SPAN_SLACK = 3;
  localparam int STREAM_SPANS = 2000;
  localparam int STREAM_LEFT = 700;
  localparam int SNAPSHOT_ROUNDS = 9;

  bit track_spans;
  realtime span_taken_at[$];
  real worst_first_read_ns;

  initial track_spans = 1'b0;

  always begin
    @(negedge clk);
    if (track_spans && rst_n && span_valid && span_ready && !span_data[60])
      span_taken_at.push_back($realtime + clk_period_ns * 0.5 * 1ns);
  end

  function automatic int spans_taken_by(realtime moment);
    int count;
    count = span_taken_at.size();
    while (count > 0 && span_taken_at[count - 1] > moment)
      count--;
    return count;
  endfunction

  // one-pixel spans on random scanlines at x = i mod 32, a beat every one to
  // three cycles, then the end of tile
  task automatic pixel_tile();
    bit covered[32][32];
    logic [12:0] winner_tag[32][32];
    logic [15:0] winner_depth[32][32];
    int line;
    logic [4:0] x;
    logic [15:0] depth;

    for (line = 0; line < 32; line++)
      for (int pixel = 0; pixel < 32; pixel++)
        covered[line][pixel] = 1'b0;

    for (int i = 0; i < STREAM_SPANS; i++) begin
      line = int'(draw(32));
      x = 5'(i % 32);
      depth = 16'(draw(65536));
      u_spans.push({16'(draw(3)), span_beat(13'(i), 5'(line), x, x, depth, 16'h0)});
      if (!covered[line][x] || depth < winner_depth[line][x]) begin
        covered[line][x] = 1'b1;
        winner_depth[line][x] = depth;
        winner_tag[line][x] = 13'(i);
      end
    end
    u_spans.push({16'(draw(3)), 64'h1000_0000_0000_0000});

    for (line = 0; line < 32; line++)
      for (int pixel = 0; pixel < 32; pixel++)
        if (covered[line][pixel])
          u_runs.expect_beat(run_beat(winner_tag[line][pixel], 5'(line), 5'(pixel), 5'(pixel)));
    u_runs.expect_beat(RUN_END_OF_TILE);
  endtask

  // a SPANS read that completed at done_at must hold a value that the counter
  // had at most 10 pclk and 6 clk cycles earlier, and not before reset_name
  // rose at rose_at
  task automatic check_fresh(logic [31:0] value, realtime done_at, realtime rose_at, string reset_name, string where);
    realtime left_at;
    realtime oldest;
    int taken;
    int index;

    taken = spans_taken_by(done_at);
    if (int'(value) > taken)
      bench_fail($sformatf("%s: SPANS read %0d, but only %0d spans had been taken", where, value, taken));

    index = int'(value) + SPAN_SLACK;
    left_at = done_at;
    if (index < span_taken_at.size())
      left_at = span_taken_at[index];
    oldest = done_at - (10 * PCLK_PERIOD_NS + 6 * clk_period_ns) * 1ns;
    if (left_at <= rose_at)
      bench_fail($sformatf("%s: SPANS read %0d at %.1f ns, passed %.1f pclk cycles earlier, %.1f ns before %s rose",
                           where, value, done_at / 1.0ns, (done_at - left_at) / 1.0ns / PCLK_PERIOD_NS,
                           (rose_at - left_at) / 1.0ns, reset_name));
    if (left_at <= oldest)
      bench_fail($sformatf("%s: SPANS read %0d at %.1f ns, passed %.1f pclk cycles earlier, beyond 10 pclk and 6 clk",
                           where, value, done_at / 1.0ns, (done_at - left_at) / 1.0ns / PCLK_PERIOD_NS));
  endtask

  task automatic snapshot_round(int length, int round);
    realtime rose_at;
    realtime done_at;
    logic [31:0] value;
    bit error;
    int zero_reads;
    real latency_ns;
    real limit_ns;
    string where;

    where = $sformatf("APB reset %0d (%0d pclk cycles)", round, length);
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    pclk_cycles(length);
    presetn = 1'b1;
    rose_at = $realtime;

    // back-to-back reads from the first cycle with presetn high
    zero_reads = 0;
    forever begin
      u_apb.access(1'b0, ADDRESS_SPANS, 32'h0, value, error, 1'b1);
      if (error)
        bench_fail($sformatf("%s: SPANS read gave apb_pslverr", where));
      if (value != 0)
        break;
      zero_reads++;
      if (zero_reads == 40)
        bench_fail($sformatf("%s: SPANS still reads zero after %0d reads", where, zero_reads));
    end
    done_at = $realtime - 1ns;
    check_fresh(value, done_at, rose_at, "presetn", where);

    // the first snapshot arrives within 8 pclk and 6 clk cycles, and a read
    // registers its data a cycle before it completes, so allow 3 pclk more
    latency_ns = (done_at - rose_at) / 1.0ns;
    limit_ns = 11 * PCLK_PERIOD_NS + 6 * clk_period_ns;
    $display("[%t] %s: %0d zero reads, then SPANS %0d, completed %.1f ns (%.2f pclk, %.2f clk) after presetn rose",
             $realtime, where, zero_reads, value, latency_ns, latency_ns / PCLK_PERIOD_NS, latency_ns / clk_period_ns);
    if (latency_ns > limit_ns)
      bench_fail($sformatf("%s: the first non-zero SPANS read completed %.1f ns after presetn rose, more than %.1f ns",
                           where, latency_ns, limit_ns));
    if (latency_ns > worst_first_read_ns)
      worst_first_read_ns = latency_ns;

    for (int i = 0; i < 4; i++) begin
      u_apb.access(1'b0, ADDRESS_SPANS, 32'h0, value, error, 1'b1);
      check_fresh(value, $realtime - 1ns, rose_at, "presetn", where);
    end
    if (u_spans.pending.size() < 2)
      bench_fail($sformatf("%s: the span stream ended before the reads", where));
  endtask

  task automatic test_apb_reset_snapshot();
    int lengths[3];

    lengths = '{4, 40, 400};
    if (started) begin
      core_reset_pulse(CORE_RESET_CYCLES);
      wait_status(32'h0, "after the core reset that clears the counters");
    end else begin
      start_up();
    end
    u_runs.ready_mode = READY_ALWAYS;
    track_spans = 1'b1;
    worst_first_read_ns = 0.0;

    for (int round = 0; round < SNAPSHOT_ROUNDS; round++) begin
      if (u_spans.pending.size() < STREAM_LEFT) begin
        wait_traffic("one-pixel tile");
        u_runs.restart($sformatf("one-pixel tile before APB reset %0d", round));
        pixel_tile();
      end
      clk_cycles(300 + int'(draw(301)));
      snapshot_round(lengths[round % 3], round);
    end
    wait_traffic("one-pixel tile");
    pclk_cycles(24);
    u_apb.read_check(ADDRESS_SPANS, span_taken_at.size(), "SPANS after the one-pixel tiles");
    u_apb.read_check(ADDRESS_TILES, ends_out, "TILES after the one-pixel tiles");
    $display("FIGURE apb_reset_first_read_ns %.1f", worst_first_read_ns);
  endtask

  // SPANS is read back to back from the first pclk cycle after rst_n rises.
  // The first snapshot after a core reset holds zeros, so a zero read passes
  // while the counter may still have been zero 10 pclk and 6 clk cycles before
  // the read completed. Before the first-snapshot bound of 4 pclk and 5 clk
  // cycles, plus 3 pclk for a read that just misses the capture, a zero read
  // passes in any case.
  real worst_core_read_ns;
  real least_core_margin_ns;

  task automatic core_reset_reads(realtime rose_at, int spans, string where);
    realtime bound_at;
    realtime done_at;
    realtime first_at;
    realtime deadline;
    logic [31:0] value;
    bit error;
    int reads;
    real latency_ns;
    real margin_ns;

    bound_at = rose_at + (7 * PCLK_PERIOD_NS + 5 * clk_period_ns) * 1ns;
    first_at = 0;
    reads = 0;
    @(posedge pclk);
    #1ns;
    forever begin
      u_apb.access(1'b0, ADDRESS_SPANS, 32'h0, value, error, 1'b1);
      done_at = $realtime - 1ns;
      reads++;
      if (error)
        bench_fail($sformatf("%s: SPANS read gave apb_pslverr", where));
      if (value != 0 || done_at > bound_at)
        check_fresh(value, done_at, rose_at, "rst_n", where);
      if (value != 0 && first_at == 0)
        first_at = done_at;
      if (value == spans)
        break;
      if (reads == 40)
        bench_fail($sformatf("%s: SPANS still reads %0d after %0d reads", where, value, reads));
    end

    // the zero-read rule leans on spans being counted soon after the release
    if (span_taken_at[0] > rose_at + CORE_RESET_CYCLES * clk_period_ns * 1ns)
      bench_fail($sformatf("%s: first span taken %.1f ns after rst_n rose", where, (span_taken_at[0] - rose_at) / 1.0ns));

    // margin of the first non-zero read against the last moment a zero read would pass
    deadline = span_taken_at[SPAN_SLACK] + (10 * PCLK_PERIOD_NS + 6 * clk_period_ns) * 1ns;
    if (deadline < bound_at)
      deadline = bound_at;
    latency_ns = (first_at - rose_at) / 1.0ns;
    margin_ns = (deadline - first_at) / 1.0ns;
    $display("[%t] %s: SPANS first non-zero %.1f ns (%.2f pclk, %.2f clk) after rst_n rose, %.1f ns inside its window",
             $realtime, where, latency_ns, latency_ns / PCLK_PERIOD_NS, latency_ns / clk_period_ns, margin_ns);
    if (latency_ns > worst_core_read_ns)
      worst_core_read_ns = latency_ns;
    if (margin_ns < least_core_margin_ns)
      least_core_margin_ns = margin_ns;
  endtask

  // A CTRL word of 0 is still in its transfer when a core reset starts, with
  // a write of 1 behind it. The tile offered from the first cycle after the
  // release opens under the CTRL reset value, and either the resent word or
  // the newer one counts it as well, so only the superseded word can lose it.
  localparam int SUPERSEDED_STEPS = 36;

  realtime clk_edge_at;

  always @(clk) clk_edge_at = $realtime;

  task automatic test_core_reset_ctrl();
    totals_t tile;
    realtime written_at;
    realtime started_at;
    logic [31:0] unused;
    bit error;
    string where;

    if (!started)
      start_up();
    u_runs.ready_mode = READY_ALWAYS;
    track_spans = 1'b1;
    worst_core_read_ns = 0.0;
    least_core_margin_ns = 1.0e6;

    for (int step = 0; step < SUPERSEDED_STEPS; step++) begin
      write_ctrl(CTRL_RESET);

      u_apb.write(ADDRESS_CTRL, 32'h0);
      written_at = $realtime - 1ns;
      fork
        begin
          u_apb.access(1'b1, ADDRESS_CTRL, CTRL_RESET, unused, error, 1'b1);
          if (error)
            bench_fail("CTRL write behind the first gave apb_pslverr");
        end
        begin
          #(written_at + (1.0 + 4.5 * step + 0.1 * real'(draw(45))) * 1ns - $realtime);

          // move the reset off a clk edge, where it would race the port checks at the falling edge
          if ($realtime - clk_edge_at < 0.5ns || $realtime - clk_edge_at > (clk_period_ns * 0.5 - 0.5) * 1ns)
            #1ns;
          start_core_reset();
          span_taken_at.delete();
          started_at = $realtime;
          where = $sformatf("core reset %.1f ns after CTRL 0 was written", (started_at - written_at) / 1.0ns);

          @(posedge clk);
          #1ns;
          wait (!u_spans.abort_request);
          u_runs.restart(where);
          line_five_tile(tile);
          #(started_at + clk_period_ns * CORE_RESET_CYCLES * 1ns - $realtime);
          rst_n = 1'b1;
          core_reset_reads($realtime, tile.spans, where);
        end
      join

      wait_traffic(where);
      wait_status(32'h0, {"after the ", where});
      check_totals(tile, where);
      u_apb.read_check(ADDRESS_CTRL, CTRL_RESET, "CTRL");
    end
    $display("FIGURE core_reset_first_read_ns %.1f", worst_core_read_ns);
    $display("FIGURE core_reset_first_read_margin_ns %.1f", least_core_margin_ns);
  endtask

  // register tests
  task automatic expect_error(bit write, logic [11:0] address, string why);
    logic [31:0] data;
    bit error;
    u_apb.access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error)
      bench_fail($sformatf("APB %s of %03h (%s): expected apb_pslverr", write ? "write" : "read", address, why));
    if (!write && data !== 32'h0)
      bench_fail($sformatf("APB read of %03h (%s): expected 00000000, got %08h", address, why, data));
  endtask

  task automatic test_apb_regs();
    logic [11:0] mapped[19];
    logic [11:0] unmapped[12];
    logic [11:0] address;
    logic [31:0] data;
    totals_t totals;
    totals_t tile;
    totals_t part;
    bit is_mapped;
    realtime written_at;

    mapped = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h020, 12'h024, 12'h028, 12'h030, 12'h034,
               12'h038, 12'h040, 12'h044, 12'h048, 12'h050, 12'h054, 12'h058, 12'h000};
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h060, 12'h100, 12'h400, 12'h7FC, 12'h800,
                 12'hFFC};

    // reset values, with the core still in reset
    clk_cycles(4);
    checks_armed = 1'b1;
    apb_checks_armed = 1'b1;
    u_runs.armed = 1'b1;
    pclk_cycles(APB_RESET_CYCLES);
    presetn = 1'b1;
    pclk_cycles(4);
    u_apb.read_check(ADDRESS_ID, ID_VALUE, "ID");
    u_apb.read_check(ADDRESS_CTRL, CTRL_RESET, "CTRL");
    u_apb.read(ADDRESS_STATUS, data);
    if (data[0] !== 1'b1 || data[31:2] != 0)
      bench_fail($sformatf("STATUS with the core in reset: expected CORE_RESET set, got %08h", data));
    for (int i = 3; i < 18; i++)
      u_apb.read_check(mapped[i], 32'h0, "a counter with the core in reset");
    rst_n = 1'b1;
    wait_status(32'h0, "after the core reset");
    u_apb.read_check(ADDRESS_ID, ID_VALUE, "ID");
    u_apb.read_check(ADDRESS_CTRL, CTRL_RESET, "CTRL");
    for (int i = 3; i < 18; i++)
      u_apb.read_check(mapped[i], 32'h0, "an idle counter");

    // unmapped addresses and read-only registers
    for (int i = 0; i < 12; i++) begin
      expect_error(1'b0, unmapped[i], "unmapped");
      expect_error(1'b1, unmapped[i], "unmapped");
    end
    for (int i = 0; i < 8; i++) begin
      do begin
        address = {10'(draw(1024)), 2'b00};
        is_mapped = 1'b0;
        foreach (mapped[j])
          if (mapped[j] == address)
            is_mapped = 1'b1;
      end while (is_mapped);
      expect_error(1'b0, address, "unmapped");
      expect_error(1'b1, address, "unmapped");
    end
    expect_error(1'b1, ADDRESS_ID, "read-only");
    expect_error(1'b1, ADDRESS_STATUS, "read-only");
    for (int i = 3; i < 18; i++)
      expect_error(1'b1, mapped[i], "read-only");
    u_apb.read_check(ADDRESS_ID, ID_VALUE, "ID after a write");
    wait_status(32'h0, "after writes to read-only registers");
    for (int i = 3; i < 18; i++)
      u_apb.read_check(mapped[i], 32'h0, "a counter after a write");

    // CTRL read-back and the busy flag
    u_apb.write(ADDRESS_CTRL, 32'h3);
    written_at = $realtime;
    u_apb.read(ADDRESS_STATUS, data);
    if (data !== 32'h2)
      bench_fail($sformatf("STATUS right after a CTRL write: expected CTRL_BUSY, got %08h", data));
    wait_status(32'h0, "after a CTRL write");
    $display("[%t] CTRL_BUSY cleared within %.0f ns of the write", $realtime, ($realtime - written_at) / 1.0ns);
    u_apb.read_check(ADDRESS_CTRL, 32'h3, "CTRL");
    u_apb.write(ADDRESS_CTRL, 32'hFFFF_FFFC);
    u_apb.read_check(ADDRESS_CTRL, 32'h0, "CTRL after writing its unused bits");
    u_apb.write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    u_apb.read_check(ADDRESS_CTRL, 32'h3, "CTRL after writing every bit");
    u_apb.write(ADDRESS_CTRL, 32'h2);
    u_apb.read_check(ADDRESS_CTRL, 32'h2, "CTRL");
    write_ctrl(CTRL_RESET);
    u_apb.read_check(ADDRESS_CTRL, CTRL_RESET, "CTRL");

    // counting with COUNT_EN
    u_runs.ready_mode = READY_ALWAYS;
    totals = zero_totals();
    u_runs.restart("made tile counted");
    push_made_tile(20, 3, 2, tile);
    wait_traffic("made tile");
    totals = add_totals(totals, tile);
    check_totals(totals, "with COUNT_EN");

    write_ctrl(32'h0);
    u_runs.restart("made tile not counted");
    push_made_tile(20, 3, 2, tile);
    wait_traffic("made tile");
    check_totals(totals, "with COUNT_EN clear");

    write_ctrl(32'h3);
    check_totals(zero_totals(), "with COUNT_CLEAR");
    u_runs.restart("made tile under COUNT_CLEAR");
    push_made_tile(20, 3, 2, tile);
    wait_traffic("made tile");
    check_totals(zero_totals(), "with COUNT_CLEAR after traffic");
    for (int i = 3; i < 18; i++)
      u_apb.read_check(mapped[i], 32'h0, "a counter with COUNT_CLEAR");

    write_ctrl(CTRL_RESET);
    u_runs.restart("made tile after COUNT_CLEAR");
    push_made_tile(20, 3, 2, tile);
    wait_traffic("made tile");
    totals = tile;
    check_totals(totals, "after COUNT_CLEAR");

    // a CTRL word waits while a tile is open, and a newer word replaces it
    for (int variant = 0; variant < 3; variant++) begin
      u_runs.restart("made tile with CTRL written while open");
      push_made_tile(16, 3, 2, tile, 1'b0);
      part = tile;
      part.tiles = 0;
      wait_accepted(u_spans.accepted + 5);
      u_spans.paused = 1'b1;

      // the transfer completes, but the word must wait for the tile to close
      u_apb.write(ADDRESS_CTRL, variant == 0 ? 32'h0 : 32'h3);
      pclk_cycles(60);
      if (variant == 2) begin
        u_apb.write(ADDRESS_CTRL, CTRL_RESET);
        pclk_cycles(60);
      end
      u_spans.paused = 1'b0;
      while (!u_spans.idle())
        @(posedge clk);
      clk_cycles(300);
      check_totals(add_totals(totals, part), "with the tile still open");
      close_made_tile();
      wait_traffic("made tile");
      if (variant == 1)
        totals = zero_totals();
      else
        totals = add_totals(totals, tile);
      check_totals(totals, "once the tile closed");
      write_ctrl(CTRL_RESET);
    end
  endtask

  // six staircase spans on scanline 5 and the end of tile
  task automatic line_five_tile(output totals_t tile);
    tile = zero_totals();
    tile.spans = 6;
    tile.tiles = 1;
    tile.steps[1] = 15;
    for (int k = 0; k < 6; k++) begin
      u_spans.push({16'h0, span_beat(13'(k), 5'd5, 5'(2 * k), 5'd31, 16'(2000 - 100 * k), 16'h0)});
      u_runs.expect_beat(run_beat(13'(k), 5'd5, 5'(2 * k), k == 5 ? 5'd31 : 5'(2 * k + 1)));
    end
    u_spans.push({16'h0, 64'h1000_0000_0000_0000});
    u_runs.expect_beat(RUN_END_OF_TILE);
  endtask

  // counting rule: every count of a tile follows the CTRL word in force when
  // the tile opened
  bit started;

  initial started = 1'b0;

  // The core holds CTRL 0 when the reset starts, and the tile offered from
  // the first cycle after it opens before the resent word arrives, so the
  // whole tile counts under the CTRL reset value. Its walks run well after
  // its end-of-tile beat has passed the span input. Every eighth round holds
  // COUNT_CLEAR instead, which must leave every counter at zero.
  task automatic test_reset_tile();
    totals_t tile;
    counters_t seen;
    logic [31:0] control;
    int spans;
    int lines;
    int line;

    if (!started)
      start_up();
    u_runs.ready_mode = READY_ALWAYS;

    for (int round = 0; round <= 64; round++) begin
      control = round % 8 == 7 ? 32'h2 : 32'h0;
      write_ctrl(control);
      wait_traffic("before a core reset");
      clk_cycles(round == 0 ? 0 : int'(draw(16)));
      @(posedge clk);
      #1ns;
      start_core_reset();
      clk_cycles(1);

      // the driver may take the abort at this very edge, after a push here
      wait (!u_spans.abort_request);
      u_runs.restart($sformatf("first tile after core reset %0d", round));

      // six spans on scanline 5 first, then 3 to 12 spans on up to three scanlines
      stair_grouped = 1'b0;
      for (int i = 0; i < 32; i++) stair_counts[i] = 0;
      if (round == 0) begin
        line_five_tile(tile);
      end else begin
        spans = 3 + int'(draw(10));
        lines = 1 + int'(draw(3));
        for (int i = 0; i < spans; i++) begin
          line = i < lines ? int'(draw(32)) : -1;
          while (line >= 0 && stair_counts[line] != 0)
            line = int'(draw(32));
          if (line < 0)
            do line = int'(draw(32)); while (stair_counts[line] == 0);
          stair_counts[line]++;
        end
        push_stair_tile(draw(4) == 0 ? 1 : 0, 0, -1, 0, tile);
      end

      clk_cycles(CORE_RESET_CYCLES - 2);
      @(posedge clk);
      #1ns;
      rst_n = 1'b1;
      wait_traffic("first tile after a core reset");
      wait_status(32'h0, "after the first tile");
      check_counters(control[1] ? zero_counters() : counters_of(tile),
                     $sformatf("after core reset %0d with CTRL %08h", round, control), 1'b0, seen);
    end
    write_ctrl(CTRL_RESET);
  endtask

  // Each episode of ctrl_tile runs twice from a core reset with the same
  // beats at the same cycles, first with CTRL at its reset value and then
  // with the CTRL writes. BUSY and BUSY_STEPS depend on timing alone, so the
  // first pass measures them for the second. A tile with at most four
  // scanlines in a lane has no busy cycle.
  localparam int EPISODE_START = 200;
  localparam int PAUSE_CYCLES = 600;
  localparam int WALK_CYCLES = 1200;
  localparam int RESIDENT_CYCLES = 2500;
  localparam int DRAIN_CYCLES = 6000;

  bit reference_pass;
  logic [63:0] episode_state;
  longint unsigned release_cycle;
  int unsigned episode_base;
  string episode_name;
  counters_t reference_window;
  counters_t reference_final;
  longint unsigned reference_length;

  task automatic until_cycle(longint unsigned target, string what);
    if (cycle >= target)
      bench_fail($sformatf("%s: %s is %0d cycles late", episode_name, what, cycle - target + 1));
    while (cycle < target) begin
      @(posedge clk);
      #1ns;
    end
  endtask

  task automatic set_ready(ready_mode_t mode);
    @(negedge clk);
    u_runs.ready_mode = mode;
  endtask

  task automatic episode_start(logic [31:0] control, string name);
    episode_name = {name, reference_pass ? " (reference)" : ""};
    if (reference_pass)
      episode_state = random_state;
    else
      random_state = episode_state;
    set_ready(READY_ALWAYS);
    write_ctrl(reference_pass ? CTRL_RESET : control);
    core_reset_pulse(CORE_RESET_CYCLES);
    release_cycle = cycle;
    wait_status(32'h0, {"after the core reset of ", episode_name});
    until_cycle(release_cycle + EPISODE_START, "the first beat");
    episode_base = u_spans.accepted;
    u_runs.restart(episode_name);
  endtask

  // the write lands in the pause before beat `index` of the episode, and the
  // core must acknowledge it before that beat is taken
  task automatic write_in_pause(int index, logic [31:0] control);
    if (reference_pass)
      return;
    wait_accepted(episode_base + index);
    u_apb.write(ADDRESS_CTRL, control);
    wait_status(32'h0, $sformatf("after CTRL %08h in %s", control, episode_name));
    if (u_spans.accepted != episode_base + index)
      bench_fail($sformatf("%s: CTRL %08h acknowledged after beat %0d was taken", episode_name, control, index));
  endtask

  // counters read twice while no tile moves, before the cycle deadline and
  // before the episode's beat `beats` is taken; the reference pass keeps them
  task automatic window_counters(counters_t expected_counters, longint unsigned deadline, int beats, string where);
    counters_t seen;
    counters_t again;
    pclk_cycles(24);
    read_counters(seen);
    read_counters(again);
    if (counter_mismatches(seen, again, 1'b0) != "")
      bench_fail($sformatf("%s, %s: counters moved within the window, %s", episode_name, where,
                           counter_mismatches(seen, again, 1'b0)));
    if (cycle >= deadline || u_spans.accepted > episode_base + beats)
      bench_fail($sformatf("%s, %s: the window closed before the counters were read", episode_name, where));
    if (counter_mismatches(expected_counters, seen, reference_pass) != "")
      bench_fail($sformatf("%s, %s: %s", episode_name, where, counter_mismatches(expected_counters, seen,
                                                                                  reference_pass)));
    $display("[%t] %s, %s: %s", $realtime, episode_name, where, show_counters(seen));
    if (reference_pass)
      reference_window = seen;
  endtask

  task automatic episode_end(counters_t expected_counters, bit need_busy);
    counters_t seen;
    wait_traffic(episode_name);

    // CTRL changes no beat, so the replay must end in the same cycle
    if (reference_pass)
      reference_length = cycle - release_cycle;
    else if (cycle - release_cycle != reference_length)
      bench_fail($sformatf("%s: traffic ended %0d cycles after the reset, %0d in the reference pass", episode_name,
                           cycle - release_cycle, reference_length));
    check_counters(expected_counters, {"after ", episode_name}, reference_pass, seen);
    if (!reference_pass)
      return;
    reference_final = seen;
    for (int lane = 0; lane < 4; lane++)
      if (need_busy && seen.value[4 + 3 * lane] == 0)
        bench_fail($sformatf("%s: lane %0d had no busy cycle", episode_name, lane));
  endtask

  // BUSY and BUSY_STEPS of the reference pass between two of its readings
  function automatic counters_t busy_from(counters_t exact, counters_t later, counters_t earlier);
    for (int i = 0; i < COUNTERS; i++)
      if (is_busy_counter(i))
        exact.value[i] = later.value[i] - earlier.value[i];
    return exact;
  endfunction

  function automatic int stair_spans();
    int spans;
    spans = 0;
    for (int i = 0; i < 32; i++) spans += stair_counts[i];
    return spans;
  endfunction

  function automatic counters_t tiles_only(int tiles);
    counters_t result;
    result = zero_counters();
    result.value[2] = tiles;
    return result;
  endfunction

  function automatic counters_t without_tiles(totals_t totals);
    totals.tiles = 0;
    return counters_of(totals);
  endfunction

  // One pass of an episode. Tiles t0 to t3 follow in that order, beat counts
  // include the end of tile.
  task automatic episode(int which);
    totals_t t0;
    totals_t t1;
    totals_t t2;
    totals_t t3;
    totals_t all;
    int n0;
    int n1;
    int n2;
    longint unsigned held;

    case (which)

      // COUNT_EN cleared inside a busy tile, and a light tile opened right
      // behind its end of tile while its walks still run
      0: begin
        episode_start(CTRL_RESET, "COUNT_EN cleared, next tile at once");
        busy_counts();
        push_stair_tile(2, 0, 60, PAUSE_CYCLES, t0);
        light_counts(14, 2);
        push_stair_tile(1, 0, -1, 0, t1);
        write_in_pause(60, 32'h0);
        all = add_totals(t0, t1);
        episode_end(reference_pass ? counters_of(all) : busy_from(counters_of(t0), reference_final, zero_counters()),
                    1'b1);
      end

      // COUNT_EN cleared after the first span of a light tile, whose walks
      // run on after its end of tile. It then resolves with run_ready low
      // while a busy tile fills.
      1: begin
        episode_start(CTRL_RESET, "COUNT_EN cleared, two tiles resident");
        set_ready(READY_LOW);
        light_counts(14, 2);
        n0 = stair_spans() + 2;
        push_stair_tile(1, 0, 1, PAUSE_CYCLES, t0);
        busy_counts();
        n1 = stair_spans() + 3;
        push_stair_tile(2, 300, -1, 0, t1);
        all = add_totals(t0, t1);
        fork
          begin
            wait_accepted(episode_base + n0 + n1);
            until_cycle(cycle + RESIDENT_CYCLES, "the release of run_ready");
            set_ready(READY_ALWAYS);
          end
          begin
            write_in_pause(1, 32'h0);
            wait_accepted(episode_base + n0 + n1);
            held = cycle;
            clk_cycles(WALK_CYCLES);
            window_counters(reference_pass ? without_tiles(all) : without_tiles(t0), held + RESIDENT_CYCLES, n0 + n1,
                            "with both tiles resident");
          end
        join
        episode_end(counters_of(reference_pass ? all : t0), 1'b1);
      end

      // COUNT_EN set after the first of ten spans on one scanline, whose walks
      // run on after its end of tile, and a busy tile right behind it
      2: begin
        episode_start(32'h0, "COUNT_EN set, next tile at once");
        stair_grouped = 1'b0;
        for (int i = 0; i < 32; i++) stair_counts[i] = 0;
        stair_counts[draw(32)] = 10;
        push_stair_tile(0, 0, 1, PAUSE_CYCLES, t0);
        busy_counts();
        push_stair_tile(2, 0, -1, 0, t1);
        write_in_pause(1, CTRL_RESET);
        all = add_totals(t0, t1);
        episode_end(reference_pass ? counters_of(all) : busy_from(counters_of(t1), reference_final, zero_counters()),
                    1'b1);
      end

      // COUNT_EN set inside a busy tile, which then resolves with run_ready
      // low while a light tile fills
      3: begin
        episode_start(32'h0, "COUNT_EN set, two tiles resident");
        set_ready(READY_LOW);
        busy_counts();
        n0 = stair_spans() + 3;
        push_stair_tile(2, 0, 60, PAUSE_CYCLES, t0);
        light_counts(14, 2);
        n1 = stair_spans() + 2;
        push_stair_tile(1, 300, -1, 0, t1);
        all = add_totals(t0, t1);
        fork
          begin
            wait_accepted(episode_base + n0 + n1);
            until_cycle(cycle + RESIDENT_CYCLES, "the release of run_ready");
            set_ready(READY_ALWAYS);
          end
          begin
            write_in_pause(60, CTRL_RESET);
            wait_accepted(episode_base + n0 + n1);
            held = cycle;
            clk_cycles(WALK_CYCLES);
            window_counters(reference_pass ? without_tiles(all) : without_tiles(t1), held + RESIDENT_CYCLES, n0 + n1,
                            "with both tiles resident");
          end
        join
        episode_end(counters_of(reference_pass ? all : t1), 1'b1);
      end

      // After a counted light tile, COUNT_CLEAR set inside a busy tile, which
      // then resolves with run_ready low while a light tile fills, with
      // COUNT_CLEAR cleared inside it. A busy tile follows once both have left.
      4: begin
        episode_start(CTRL_RESET, "COUNT_CLEAR set and cleared, two tiles resident");
        light_counts(12, 2);
        n0 = stair_spans() + 2;
        push_stair_tile(1, 0, -1, 0, t0);
        busy_counts();
        n1 = stair_spans() + 3;
        push_stair_tile(2, 2000, 60, PAUSE_CYCLES, t1);
        light_counts(14, 2);
        n2 = stair_spans() + 2;
        push_stair_tile(1, 0, n2 - 1, PAUSE_CYCLES, t2);
        busy_counts();
        push_stair_tile(2, DRAIN_CYCLES, -1, 0, t3);
        all = add_totals(add_totals(t0, t1), t2);
        fork
          begin
            wait_accepted(episode_base + n0 + 1);
            if (ends_out != 1)
              bench_fail($sformatf("%s: the first tile had not left when the second opened", episode_name));
            set_ready(READY_LOW);
            wait_accepted(episode_base + n0 + n1 + n2);
            until_cycle(cycle + RESIDENT_CYCLES, "the release of run_ready");
            set_ready(READY_ALWAYS);
          end
          begin
            write_in_pause(n0 + 60, 32'h3);
            write_in_pause(n0 + n1 + n2 - 1, CTRL_RESET);
            wait_accepted(episode_base + n0 + n1 + n2);
            held = cycle;
            clk_cycles(WALK_CYCLES);
            all.tiles = 1;
            window_counters(reference_pass ? counters_of(all) : tiles_only(1), held + RESIDENT_CYCLES, n0 + n1 + n2,
                            "with both tiles resident");
            while (ends_out < 3)
              @(posedge clk);
            clk_cycles(100);
            all.tiles = 3;
            window_counters(reference_pass ? counters_of(all) : zero_counters(), held + DRAIN_CYCLES, n0 + n1 + n2,
                            "once both tiles have left");
          end
        join
        episode_end(reference_pass ? counters_of(add_totals(all, t3)) :
                    busy_from(counters_of(t3), reference_final, reference_window), 1'b1);
      end

      // COUNT_CLEAR set inside a busy tile and cleared inside the next busy
      // tile, each opened right behind the end of tile before it, then a light tile
      default: begin
        episode_start(CTRL_RESET, "COUNT_CLEAR set and cleared, next tiles at once");
        busy_counts();
        push_stair_tile(2, 0, 60, PAUSE_CYCLES, t0);
        n0 = t0.spans + 1;
        busy_counts();
        push_stair_tile(2, 0, 60, PAUSE_CYCLES, t1);
        light_counts(14, 2);
        push_stair_tile(1, 0, -1, 0, t2);
        write_in_pause(60, 32'h3);
        write_in_pause(n0 + 60, CTRL_RESET);
        all = add_totals(add_totals(t0, t1), t2);
        episode_end(counters_of(reference_pass ? all : t2), 1'b1);
      end
    endcase
  endtask

  task automatic test_ctrl_tile();
    int only;
    only = -1;
    void'($value$plusargs("episode=%d", only));
    if (!started)
      start_up();
    for (int which = 0; which < 6; which++) begin
      if (only >= 0 && which != only)
        continue;
      reference_pass = 1'b1;
      episode(which);
      reference_pass = 1'b0;
      episode(which);
    end
    write_ctrl(CTRL_RESET);
  endtask

  // both resets fall a fraction of a nanosecond after time zero, with the
  // synchronizers bypassed for that moment. A synchronizer whose output
  // starts low would otherwise hide the falling edge from the asynchronous
  // resets behind it, and they would act only at the first clock edge.
  // The design's checks judge its state only once the first reset has
  // acted. A gate-level run starts every register at random, and the lane
  // registers its reset on entry without a reset of its own, so at the first
  // edge its units read the reset as released while their state is still
  // random.
  initial begin
    $assertoff;
    wait (rst_n === 1'b0);
    repeat (2) @(posedge clk);
    $asserton;
  end

  initial begin
    string names[$];
    int first;
    $timeformat(-9, 3, " ns", 12);
    test_mode = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    #0.1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.1ns;
    test_mode = 1'b0;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = seed_state(seed, 3);
    history = zero_totals();
    history_valid = 1'b0;
    #0;
    $display("[%t] test %s, seed %0d, clk %.3f ns, pclk phase %.1f ns", $realtime, test_name, seed, clk_period_ns,
             pclk_phase_ns);

    // tests after the first start from an idle design
    names = {};
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (names[i]) begin
      if (i > 0 && names[i] != "reset_tile" && names[i] != "ctrl_tile" && names[i] != "apb_reset_snapshot" &&
          names[i] != "core_reset_ctrl")
        bench_fail($sformatf("test %s can only run first", names[i]));
      run_test(names[i]);
      started = 1'b1;
    end

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "five_lines": test_five_lines();
      "write_heavy": test_write_heavy();
      "forwarding": test_plain_case("forwarding", READY_MOSTLY, 1'b0);
      "clip_directed": test_plain_case("clip_directed", READY_RANDOM, 1'b0);
      "freelist": test_freelist();
      "full_pool": test_plain_case("full_pool", READY_STRETCHES, 1'b0);
      "edge": test_edge();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_cdc": test_reset_cdc();
      "apb_reset_snapshot": test_apb_reset_snapshot();
      "core_reset_ctrl": test_core_reset_ctrl();
      "apb_regs": test_apb_regs();
      "reset_tile": test_reset_tile();
      "ctrl_tile": test_ctrl_tile();
      default: bench_fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
