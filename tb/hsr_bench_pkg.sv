package hsr_bench_pkg;

  // register offsets
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_SPANS = 12'h00C;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h010;
  localparam logic [11:0] ADDRESS_TILES = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4853_5201;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
  localparam logic [31:0] STATUS_RESET = 32'h0000_0001;

  localparam logic [31:0] RUN_END_OF_TILE = 32'h1000_0000;
  localparam logic [79:0] SPAN_TERMINATOR = {80{1'b1}};
  localparam logic [31:0] WORD_TERMINATOR = 32'hFFFF_FFFF;

  typedef enum int {
    READY_ALWAYS,
    READY_MOSTLY,
    READY_RANDOM,
    READY_STRETCHES,
    READY_LOW
  } ready_mode_t;

  function automatic logic [11:0] steps_address(int lane);
    return 12'h020 + 12'(lane * 16);
  endfunction

  function automatic logic [11:0] busy_address(int lane);
    return 12'h024 + 12'(lane * 16);
  endfunction

  function automatic logic [11:0] busy_steps_address(int lane);
    return 12'h028 + 12'(lane * 16);
  endfunction

  // core counters that the bench can predict
  typedef struct {
    logic [31:0] spans;
    logic [31:0] dropped;
    logic [31:0] tiles;
    logic [31:0] steps[4];
  } totals_t;

  function automatic totals_t zero_totals();
    totals_t result;
    result.spans = 0;
    result.dropped = 0;
    result.tiles = 0;
    for (int lane = 0; lane < 4; lane++) result.steps[lane] = 0;
    return result;
  endfunction

  function automatic totals_t add_totals(totals_t left, totals_t right);
    totals_t result;
    result.spans = left.spans + right.spans;
    result.dropped = left.dropped + right.dropped;
    result.tiles = left.tiles + right.tiles;
    for (int lane = 0; lane < 4; lane++) result.steps[lane] = left.steps[lane] + right.steps[lane];
    return result;
  endfunction

  // every counter, in register order
  localparam int COUNTERS = 15;

  typedef struct {
    logic [31:0] value[COUNTERS];
  } counters_t;

  function automatic logic [11:0] counter_address(int index);
    if (index < 3)
      return ADDRESS_SPANS + 12'(4 * index);
    return 12'h020 + 12'(16 * ((index - 3) / 3) + 4 * ((index - 3) % 3));
  endfunction

  function automatic string counter_name(int index);
    string names[3];
    names = '{"SPANS", "DROPPED", "TILES"};
    if (index < 3)
      return names[index];
    names = '{"STEPS", "BUSY", "BUSY_STEPS"};
    return $sformatf("%s%0d", names[(index - 3) % 3], (index - 3) / 3);
  endfunction

  function automatic counters_t zero_counters();
    counters_t result;
    for (int i = 0; i < COUNTERS; i++) result.value[i] = 0;
    return result;
  endfunction

  // exact counts of some tiles, with BUSY and BUSY_STEPS zero
  function automatic counters_t counters_of(totals_t totals);
    counters_t result;
    result = zero_counters();
    result.value[0] = totals.spans;
    result.value[1] = totals.dropped;
    result.value[2] = totals.tiles;
    for (int lane = 0; lane < 4; lane++) result.value[3 + 3 * lane] = totals.steps[lane];
    return result;
  endfunction

  function automatic bit is_busy_counter(int index);
    return index >= 3 && (index - 3) % 3 != 0;
  endfunction

  // busy cycles without a walk step, by cause, from the walker probes that
  // only the breakdown build binds into the lanes
  typedef enum int {
    CAUSE_IDLE_TURN,
    CAUSE_TILE_START,
    CAUSE_PORT0,
    CAUSE_ADDRESS,
    CAUSE_OTHER,
    CAUSE_COUNT
  } breakdown_cause_t;

  typedef struct {
    int unsigned busy;
    int unsigned steps;
    int unsigned causes[CAUSE_COUNT];
  } breakdown_t;

  breakdown_t breakdown[4];
  bit [3:0] breakdown_lanes;

  // free-list events from the node port probes, which only the free-list
  // build binds into the spine. An append that is pushed while the list holds
  // one node is counted by the cycle of that node's read that it meets: 0
  // with no read, 1 in the grant cycle, 2 to 4 while the read is in flight.
  localparam int MEET_PHASES = 5;

  typedef struct {
    int unsigned one_node;
    int unsigned last_reads;
    int unsigned meets[MEET_PHASES];
    int unsigned appends_behind_one;
    int unsigned appends_to_empty;
  } free_list_t;

  free_list_t free_list[4];
  bit [3:0] free_list_lanes;

  // beat packing
  function automatic logic [63:0] span_beat(logic [12:0] tag, logic [4:0] line, logic [4:0] x_start,
                                            logic [4:0] x_end, logic [15:0] depth, logic [15:0] slope);
    return {3'b000, 1'b0, slope, depth, x_end, x_start, line, tag};
  endfunction

  function automatic logic [31:0] run_beat(logic [12:0] tag, logic [4:0] line, logic [4:0] x_start, logic [4:0] x_end);
    return {3'b000, 1'b0, x_end, x_start, line, tag};
  endfunction

  function automatic string describe_run(logic [31:0] beat);
    if (beat[28])
      return $sformatf("%08h (end of tile%s)", beat, beat[27:0] != 0 || beat[31:29] != 0 ? ", stray bits" : "");
    return $sformatf("%08h (line %0d, x %0d..%0d, tag %0d)", beat, beat[17:13], beat[22:18], beat[27:23], beat[12:0]);
  endfunction

  // xorshift generator, so that every run repeats from its seed
  function automatic logic [31:0] next_random(ref logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic logic [63:0] seed_state(int unsigned seed, int unsigned stream);
    logic [63:0] state;
    state = {32'(seed), 32'(stream)} ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0) state = 64'h1;
    for (int i = 0; i < 8; i++) void'(next_random(state));
    return state;
  endfunction

  task automatic bench_fail(string message);
    $display("[%t] ERROR: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;

    // $finish ends the run only after this time step, so the caller must not go on
    forever #1ns;
  endtask

endpackage
