// Istres-ALIC testbench

module alic_tb #(
  parameter int RING_LATENCY = 2
);

  localparam int FFT_SIZE = 16384;
  localparam int MAP_SIZE = 16384;
  localparam int TIM_SIZE = 256;
  localparam int RING_SIZE = 2048;
  localparam int SYMBOL_SIZE = 256;
  localparam int HEADER_SIZE = 48;
  localparam int DETAIL_LIMIT = 12;
  localparam int COMMAND_LIMIT = 4;

  // Ring cycles after a reset or a clock stop in which the node may still retry
  localparam int RETRY_SETTLE = 12;
  localparam int LANES = 8;

  // Ring cycles before a word is back at the controller, for the other nodes
  localparam int ROUND_TRIP = 6;

  // Cycles between a symbol becoming complete and its first frame, for zero fill
  localparam int BUFFER_MARGIN = 260;

  // Header fields
  localparam int FFT_COUNT = 0;
  localparam int MAP_COUNT = 1;
  localparam int TIM_COUNT = 2;
  localparam int RING_COUNT = 3;
  localparam int SYMBOL_COUNT = 4;
  localparam int FFT_SPLIT = 5;
  localparam int MAP_SPLIT = 6;
  localparam int TIM_SPLIT = 7;
  localparam int RING_SPLIT = 8;
  localparam int SYMBOL_SPLIT = 9;
  localparam int STALL_MASK = 10;
  localparam int STALL_PERCENT = 11;
  localparam int CORE_RESET_AT = 12;
  localparam int CORE_RESET_CYCLES = 13;
  localparam int RING_RESET_AT = 14;
  localparam int RING_RESET_CYCLES = 15;
  localparam int EQ_HOLD_AT = 16;
  localparam int EQ_HOLD_CYCLES = 17;
  localparam int BACKGROUND_GAP = 18;
  localparam int FIGURES = 19;
  localparam int TIME_LIMIT_US = 20;
  localparam int STOP_CLOCK_CYCLES = 21;
  localparam int OPTIONS = 22;
  localparam int PULSE_POINTER = 23;
  localparam int HELD_SYMBOL = 24;
  localparam int HELD_FROM = 25;
  localparam int HELD_TO = 26;
  localparam int AHEAD_SYMBOL = 27;
  localparam int AHEAD_FROM = 28;
  localparam int MAP_HOLD_SYMBOL = 29;
  localparam int MAP_HOLD_FROM = 30;
  localparam int STALL_HOLD_AT = 31;
  localparam int STALL_HOLD_CYCLES = 32;
  localparam int MAP_PERIOD = 33;
  localparam int MAP_BURST = 34;
  localparam int MAP_BURST_GAP = 35;
  localparam int OPEN_HOLD_AT = 36;
  localparam int OPEN_HOLD_CYCLES = 37;
  localparam int RELEASE_AT = 38;
  localparam int RELEASE_TRIALS = 2;
  localparam int TWIN_RETRIES = 40;

  // Case options
  localparam int OPTION_POINTER = 0;
  localparam int OPTION_HELD = 1;
  localparam int OPTION_AHEAD = 2;
  localparam int OPTION_PROBE = 3;
  localparam int OPTION_MAP_HOLD = 4;

  // Cycles from the accept of one group's first beat to the earliest accept of the next group's, one frame
  localparam int FRAME_CYCLES = 32;

  // Cycles that the stalls test holds the FFT back inside a group, while the equalizer is held longer
  localparam int FFT_HOLD_CYCLES = 60;

  // Cycles that the equalizer is held before a clock-stopping clear may go out, so that the output queue is full
  // and the stall has frozen the beat at the FIFO head
  localparam int RELEASE_SETTLE = 40;

  // Cycles after a release without random equalizer stalls, so that the held beat pops in the planned cycle
  localparam int RELEASE_QUIET = 4;

  // Cycles that the mapper still waits after the start that releases its held symbol
  localparam int MAP_HOLD_MARGIN = 8;

  // Ring clock period, for the start of a later case
  localparam longint RING_PERIOD_PS = 10000;

  // Ring cycles from a command's slot to its response while the FFT holds a group open. An idle core
  // answers in 6, and the rest covers earlier commands still in the FIFO and a frame that reads the table.
  localparam int OPEN_ANSWER_CYCLES = 16;

  // Ring entry flags
  localparam int BACKGROUND = 12;
  localparam int BURST = 13;
  localparam int STOP_CLOCK = 14;
  localparam int FOREIGN = 15;
  localparam int PULSE = 16;
  localparam int RACE = 17;
  localparam int VARIANT = 18;
  localparam int GROUP_HOLD = 19;

  // Random streams
  localparam int STREAM_FFT = 0;
  localparam int STREAM_MAP = 1;
  localparam int STREAM_TIM = 2;
  localparam int STREAM_EQ = 3;
  localparam int STREAM_RING = 4;

  localparam logic [51:0] RETRY_BIT = 52'h1 << 47;
  localparam logic [51:0] FIRST_BIT = 52'h1 << 46;
  localparam int NOTHING = -1;
  localparam int FILLER = -2;

  typedef enum int {UNSENT, INFLIGHT, RETRIED, TAKEN, ANSWERED, LOST, PASSED, SKIPPED} entry_state_t;
  typedef enum int {OPEN, EARLY, LATE} race_outcome_t;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic fft_valid;
  logic fft_ready;
  logic [15:0] fft_i;
  logic [15:0] fft_q;
  logic [11:0] fft_index;
  logic fft_sos;
  logic eq_valid;
  logic eq_ready;
  logic [15:0] eq_i;
  logic [15:0] eq_q;
  logic [11:0] eq_index;
  logic eq_sos;
  logic map_valid;
  logic map_ready;
  logic [7:0] map_i;
  logic [7:0] map_q;
  logic [10:0] map_index;
  logic map_sos;
  logic tim_valid;
  logic tim_ready;
  logic [15:0] tim_word;
  logic ring_in_valid;
  logic [51:0] ring_in_data;
  logic ring_out_valid;
  logic [51:0] ring_out_data;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  alic dut (
    .clk,
    .rst_n,
    .ring_clk,
    .ring_rst_n,
    .fft_valid,
    .fft_ready,
    .fft_i,
    .fft_q,
    .fft_index,
    .fft_sos,
    .eq_valid,
    .eq_ready,
    .eq_i,
    .eq_q,
    .eq_index,
    .eq_sos,
    .map_valid,
    .map_ready,
    .map_i,
    .map_q,
    .map_index,
    .map_sos,
    .tim_valid,
    .tim_ready,
    .tim_word,
    .ring_in_valid,
    .ring_in_data,
    .ring_out_valid,
    .ring_out_data,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  // Case data
  logic [31:0] header [0:HEADER_SIZE-1];
  logic [44:0] fft_mem [0:FFT_SIZE-1];
  logic [44:0] eq_mem [0:FFT_SIZE-1];
  logic [44:0] eq_late_mem [0:FFT_SIZE-1];
  // Map points: bits 27:0 the point, bits 39:28 one more than the downstream symbol whose start the point waits for
  logic [39:0] map_mem [0:MAP_SIZE-1];
  logic [15:0] tim_mem [0:TIM_SIZE-1];
  logic [23:0] need_mem [0:SYMBOL_SIZE-1];
  logic [51:0] command_mem [0:RING_SIZE-1];
  logic [51:0] response_mem [0:RING_SIZE-1];
  logic [51:0] response_late_mem [0:RING_SIZE-1];
  logic [31:0] slot_mem [0:RING_SIZE-1];

  int sos_position [0:SYMBOL_SIZE];
  int sync_last [0:SYMBOL_SIZE];
  int beat_symbol [0:FFT_SIZE-1];
  int upstream_position [0:SYMBOL_SIZE];
  int upstream_count;
  int race_entry [0:SYMBOL_SIZE];
  realtime race_release [0:SYMBOL_SIZE];
  race_outcome_t race_outcome [0:SYMBOL_SIZE];

  // Run settings
  string test_list;
  string test_name;
  string case_name;
  string case_dir;
  int seed;
  real period_ns;
  real clock_high_ns;
  real clock_low_ns;
  int fft_count;
  int map_count;
  int tim_count;
  int ring_count;
  int symbol_count;
  int stall_mask;
  int stall_percent;
  int figures;
  logic [31:0] random_state [0:4];
  int long_stall [0:4];
  bit bypass_resets;

  // Run state
  bit running;
  bit clock_enable;
  bit core_reset_active;
  bit ring_reset_active;
  int errors;
  longint cycle;
  longint ring_cycle;
  realtime last_progress;

  int fft_next;
  int fft_end;
  int fft_shown;
  int map_next;
  int map_end;
  int map_floor;
  int map_shown;
  int tim_next;
  int tim_end;
  int tim_shown;
  int eq_next;
  int symbols_started;
  int upstream_started;
  int word_offset;
  longint accept_cycle [0:FFT_SIZE-1];
  longint map_cycle [0:MAP_SIZE-1];
  longint symbol_first [0:SYMBOL_SIZE-1];
  longint symbol_last [0:SYMBOL_SIZE-1];
  int symbol_beats [0:SYMBOL_SIZE-1];
  int latency_max;
  longint eq_hold_until;
  bit eq_hold_done;
  bit first_access_pending [0:2];
  bit stall_hold_done;
  longint fft_hold_until;

  // Ring commands against a group that the FFT holds open
  longint open_since;
  bit open_hold_done;
  longint open_hold_until;
  longint sent_at [0:RING_SIZE-1];
  longint sent_open [0:RING_SIZE-1];
  bit answered_open [0:RING_SIZE-1];
  int open_answers;
  int open_slowest;

  // Mapper pacing
  longint pace_origin;
  int map_wait;
  int map_wait_max;
  int late_symbol;

  // FFT port rules
  int sync_edges;
  bit fft_offered;
  bit fft_pending;
  logic [44:0] fft_pending_beat;
  longint fft_accepted_at;
  int release_edges;
  bit fft_held;
  int held_checks;
  bit sos_since_reset;
  bit loose_beat [0:FFT_SIZE-1];
  int loose_checks;
  bit group_known;
  bit group_closed;
  logic [11:0] previous_index;
  longint group_start;

  entry_state_t entry_state [0:RING_SIZE-1];
  bit lost_allowed [0:RING_SIZE-1];
  int retry_queue [$];
  logic [51:0] retry_word [RING_SIZE];
  int twin_of [0:RING_SIZE-1];
  int twin_retries;
  longint retry_due [$];
  longint resend_hold;
  longint retry_settle;
  int program_next;
  int program_end;
  int done_prefix;
  longint background_next;
  longint lost_deadline;
  longint clock_restart;
  int answered;
  int retried;
  int passed;
  int lost;
  int sent_entry;
  bit sampled_valid;
  logic [51:0] sampled_word;
  int sampled_entry;
  bit sampled_in_reset;
  bit slot_valid [0:RING_LATENCY-1];
  logic [51:0] slot_word [0:RING_LATENCY-1];
  int slot_entry [0:RING_LATENCY-1];
  bit slot_in_reset [0:RING_LATENCY-1];
  int filler_count;
  logic [51:0] filler_word;
  longint reset_ring_start;
  bit reset_slot_pending;
  bit reset_first_slot;
  int reset_probe;
  int core_resets;
  int probes_retried;
  bit core_reset_view;
  int view_edges;
  int command_count;
  bit clear_pending;
  longint clear_edge;
  int pulses;
  realtime case_start;

  // Equalizer releases timed against a clock-stopping clear
  int release_trial;
  bit release_holding;
  longint release_since;
  longint release_until;
  int release_cycles;

  // Reporting
  task automatic fail(input string message);
    errors++;
    if (errors <= DETAIL_LIMIT) begin
      $display("BENCH FAIL: %s (cycle %0d, ring cycle %0d, %0.3f ns)", message, cycle, ring_cycle, $realtime);
    end
  endtask

  function automatic string beat_text(input logic [44:0] beat);
    return $sformatf("sos %0d index %0d i %0d q %0d", beat[44], beat[43:32], $signed(beat[31:16]), $signed(beat[15:0]));
  endfunction

  // Random stalls
  function automatic logic [31:0] next_random(input int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  // Add an occasional long stall, so that a group waits for a missing beat
  function automatic bit stalled(input int stream);
    logic [31:0] value;
    if (!stall_mask[stream]) begin
      return 0;
    end
    if (long_stall[stream] > 0) begin
      long_stall[stream]--;
      return 1;
    end
    value = next_random(stream);
    if (value[31:26] == 6'd0) begin
      long_stall[stream] = 10 + int'(value[6:0]);
      return 1;
    end
    return (value % 100) < stall_percent;
  endfunction

  function automatic longint greatest_divisor(input longint a, input longint b);
    longint remainder;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return a;
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(clock_low_ns);
      if (clock_enable) begin
        clk = 1'b1;
      end
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #5.0;
      ring_clk = ~ring_clk;
    end
  end

  // Load the case
  task automatic load_case();
    int position;
    for (int index = 0; index < HEADER_SIZE; index++) begin
      header[index] = 32'h0;
    end
    $readmemh({case_dir, "/", case_name, "/header.mem"}, header);
    fft_count = header[FFT_COUNT];
    map_count = header[MAP_COUNT];
    tim_count = header[TIM_COUNT];
    ring_count = header[RING_COUNT];
    symbol_count = header[SYMBOL_COUNT];
    if (fft_count == 0 || fft_count > FFT_SIZE || map_count > MAP_SIZE || tim_count > TIM_SIZE
        || ring_count > RING_SIZE || symbol_count >= SYMBOL_SIZE) begin
      fail($sformatf("case %s missing or too large", case_name));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({case_dir, "/", case_name, "/fft.mem"}, fft_mem, 0, fft_count - 1);
    $readmemh({case_dir, "/", case_name, "/eq.mem"}, eq_mem, 0, fft_count - 1);
    $readmemh({case_dir, "/", case_name, "/eq_late.mem"}, eq_late_mem, 0, fft_count - 1);
    $readmemh({case_dir, "/", case_name, "/map.mem"}, map_mem, 0, map_count - 1);
    $readmemh({case_dir, "/", case_name, "/tim.mem"}, tim_mem, 0, tim_count - 1);
    $readmemh({case_dir, "/", case_name, "/symbol.mem"}, need_mem, 0, symbol_count - 1);
    $readmemh({case_dir, "/", case_name, "/ring_cmd.mem"}, command_mem, 0, ring_count - 1);
    $readmemh({case_dir, "/", case_name, "/ring_rsp.mem"}, response_mem, 0, ring_count - 1);
    $readmemh({case_dir, "/", case_name, "/ring_late.mem"}, response_late_mem, 0, ring_count - 1);
    $readmemh({case_dir, "/", case_name, "/ring_slot.mem"}, slot_mem, 0, ring_count - 1);

    // Find symbol starts and the last command that each start waits for
    position = 0;
    for (int index = 0; index < fft_count; index++) begin
      if (fft_mem[index][44]) begin
        sos_position[position] = index;
        position++;
      end
      beat_symbol[index] = position - 1;
    end
    sos_position[symbol_count] = fft_count;
    if (position != symbol_count) begin
      fail($sformatf("case %s has %0d symbol starts, header says %0d", case_name, position, symbol_count));
    end
    upstream_count = 0;
    for (int index = 0; index < map_count && upstream_count < SYMBOL_SIZE; index++) begin
      if (map_mem[index][27]) begin
        upstream_position[upstream_count] = index;
        upstream_count++;
      end
    end

    // Let a racing write hold back its own symbol's start only until it is sent, and later starts until it is answered
    for (int symbol = 0; symbol <= symbol_count; symbol++) begin
      sync_last[symbol] = -1;
      race_entry[symbol] = -1;
      race_release[symbol] = 0;
      race_outcome[symbol] = OPEN;
      for (int entry = 0; entry < ring_count; entry++) begin
        if (slot_mem[entry][RACE] && slot_mem[entry][11:0] == symbol) begin
          race_entry[symbol] = entry;
        end else if (!slot_mem[entry][BACKGROUND] && slot_mem[entry][11:0] <= symbol) begin
          sync_last[symbol] = entry;
        end
      end
    end
  endtask

  // Upstream symbol that holds a map beat
  function automatic int upstream_of(input int position);
    int symbol;
    symbol = -1;
    for (int index = 0; index < upstream_count && upstream_position[index] <= position; index++) begin
      symbol = index;
    end
    return symbol;
  endfunction

  // Symbol start gating
  function automatic bit symbol_may_start(input int symbol);
    int need;
    if (done_prefix <= sync_last[symbol]) begin
      return 0;
    end
    if (race_entry[symbol] >= 0 && (program_next <= race_entry[symbol] || $realtime < race_release[symbol])) begin
      return 0;
    end
    need = need_mem[symbol];
    if (need <= map_floor) begin
      return 1;
    end
    return map_next >= need && cycle >= map_cycle[need - 1] + BUFFER_MARGIN;
  endfunction

  // Check the mapper against the buffers that the case has filled
  task automatic check_mapper(input int symbol);
    if (header[OPTIONS][OPTION_HELD] && symbol == header[HELD_SYMBOL]) begin
      if (map_next < header[HELD_FROM] || map_next >= header[HELD_TO] || !map_valid || map_ready) begin
        fail($sformatf("symbol %0d started with the mapper at point %0d (valid %0d ready %0d), not held in points %0d to %0d",
                       symbol, map_next, map_valid, map_ready, header[HELD_FROM], header[HELD_TO] - 1));
      end else begin
        $display("[%0d] mapper held at point %0d of upstream symbol %0d while symbol %0d starts",
                 cycle, map_next - upstream_position[upstream_of(map_next)], upstream_of(map_next), symbol);
      end
    end
    if (header[OPTIONS][OPTION_AHEAD] && symbol == header[AHEAD_SYMBOL]) begin
      if (map_next < header[AHEAD_FROM]) begin
        fail($sformatf("symbol %0d started with the mapper at point %0d, before point %0d",
                       symbol, map_next, header[AHEAD_FROM]));
      end else begin
        $display("[%0d] upstream symbol %0d already buffered while symbol %0d starts",
                 cycle, upstream_of(header[AHEAD_FROM] - 1), symbol);
      end
    end
  endtask

  // Core port sampling
  task automatic accept_fft();
    logic [44:0] beat;
    logic [15:0] word;
    beat = fft_mem[fft_next];
    accept_cycle[fft_next] = cycle;
    loose_beat[fft_next] = !beat[44] && !sos_since_reset;
    sos_since_reset |= beat[44];

    // Check that a new group waits for the acceptance window, one frame after the previous group
    if (beat[44] || !group_known || group_closed || beat[43:35] != previous_index[11:3] || beat[43:32] <= previous_index) begin
      if (group_start >= 0 && cycle - group_start < FRAME_CYCLES) begin
        fail($sformatf("beat %s started a group %0d cycles after the previous group", beat_text(beat), cycle - group_start));
      end
      group_start = cycle;
    end
    group_known = 1;
    group_closed = beat[34:32] == 3'd7;
    previous_index = beat[43:32];
    if (beat[44]) begin
      word = tim_mem[symbols_started + word_offset];
      check_mapper(symbols_started);
      symbol_first[symbols_started] = cycle;
      symbol_beats[symbols_started] = 0;
      symbols_started++;
      $display("[%0d] symbol %0d started at beat %0d with word A %0d B %0d n %0d, mapper in upstream %0d, %0d eq beats checked, %0d ring responses",
               cycle, symbols_started - 1, fft_next, word[15], word[14], word[12:11], upstream_started - 1, eq_next, answered);
    end
    if (symbols_started > 0) begin
      symbol_last[symbols_started - 1] = cycle;
      symbol_beats[symbols_started - 1]++;
    end
    fft_next++;
    last_progress = $realtime;
  endtask

  // Settle which side of a racing CONTROL write a symbol is on, and hold it to that side
  task automatic note_race(input int symbol, input race_outcome_t outcome, input string what);
    string side;
    side = outcome == EARLY ? "takes the new" : "keeps the old";
    if (race_outcome[symbol] == OPEN) begin
      race_outcome[symbol] = outcome;
      $display("[%0d] symbol %0d %s enable (%s)", cycle, symbol, side, what);
    end else if (race_outcome[symbol] != outcome) begin
      fail($sformatf("symbol %0d mixes the enable from before and after its start (%s)", symbol, what));
    end
  endtask

  task automatic check_eq();
    logic [44:0] seen;
    logic [44:0] expected;
    logic [44:0] late;
    longint latency;
    seen = {eq_sos, eq_index, eq_i, eq_q};
    if (eq_next >= fft_next) begin
      fail($sformatf("eq beat %s before its input was accepted", beat_text(seen)));
      return;
    end
    expected = eq_mem[eq_next];
    late = eq_late_mem[eq_next];
    if (late !== expected && seen === late) begin
      note_race(beat_symbol[eq_next], LATE, $sformatf("eq beat %0d", eq_next));
    end else if (late !== expected && seen === expected) begin
      note_race(beat_symbol[eq_next], EARLY, $sformatf("eq beat %0d", eq_next));
    end else if (seen !== expected) begin
      fail($sformatf("eq beat %0d: expected %s, seen %s", eq_next, beat_text(expected), beat_text(seen)));
    end

    // Beats after a core reset and before its first start of symbol leave with zero leakage
    if (loose_beat[eq_next]) begin
      loose_checks++;
      if (seen[31:0] !== fft_mem[eq_next][31:0]) begin
        fail($sformatf("eq beat %0d before the first start of symbol after a reset: input %s, seen %s",
                       eq_next, beat_text(fft_mem[eq_next]), beat_text(seen)));
      end
    end
    latency = cycle - accept_cycle[eq_next];
    if (latency > latency_max) begin
      latency_max = int'(latency);
    end
    eq_next++;
    last_progress = $realtime;
  endtask

  task automatic note_first_access(input int port, input bit valid, input bit ready, input string name);
    if (first_access_pending[port] && ready) begin
      first_access_pending[port] = 0;
      if (valid) begin
        $display("[%0d] %s taken in the first cycle of ready after the core reset", cycle, name);
      end else begin
        fail($sformatf("%s had nothing presented when ready first rose after the core reset", name));
      end
    end
  endtask

  // Check the FFT driver and fft_ready against the port rules, on the values of the cycle that ends here
  task automatic check_fft_port();
    logic [44:0] shown;
    bit accepted;
    shown = {fft_sos, fft_index, fft_i, fft_q};
    accepted = rst_n && fft_valid && fft_ready;

    // Check that the driver holds a presented beat until the edge that accepts it
    if (fft_pending && (!fft_valid || shown !== fft_pending_beat)) begin
      fail($sformatf("FFT driver let go of beat %s before it was accepted (valid %0d, %s)",
                     beat_text(fft_pending_beat), fft_valid, beat_text(shown)));
    end

    // Check that the driver raised fft_valid for its beat without waiting for fft_ready
    if (fft_offered && !fft_valid) begin
      fail($sformatf("FFT driver kept beat %0d back with fft_ready %0d", fft_next, fft_ready));
    end

    // Check that ready rises only for a beat presented and not accepted in the cycle before
    if (rst_n && fft_ready) begin
      if (fft_accepted_at == cycle - 1) begin
        fail("fft_ready high in the cycle after an accepting edge");
      end else if (!fft_valid) begin
        fail("fft_ready high with no beat presented");
      end else if (!fft_pending) begin
        fail($sformatf("fft_ready high in the first cycle of beat %s", beat_text(shown)));
      end
    end

    // Check ready through the synchronizer release and the first cycle after it, and the accept of a held beat
    if (release_edges >= 0 && rst_n) begin
      release_edges++;
      if (release_edges <= sync_edges && (fft_ready || map_ready || tim_ready)) begin
        fail($sformatf("ready high before the core left reset (fft %0d map %0d tim %0d)", fft_ready, map_ready, tim_ready));
      end
      if (release_edges == sync_edges + 1) begin
        if (fft_ready) begin
          fail("fft_ready high in the first cycle after a core reset");
        end
        fft_held = fft_valid;
      end
      if (release_edges == sync_edges + 2) begin
        if (fft_held && !accepted) begin
          fail($sformatf("beat %s held across a core reset not accepted in the second cycle after it", beat_text(shown)));
        end else if (fft_held) begin
          held_checks++;
          $display("[%0d] beat held across the core reset accepted in the second cycle after it (index %0d)", cycle, fft_index);
        end
        release_edges = -1;
      end
    end

    fft_pending = fft_valid && !accepted;
    fft_pending_beat = shown;
    if (accepted) begin
      fft_accepted_at = cycle;
    end
  endtask

  // A core reset frees the driver from the beat it presented
  always @(negedge rst_n) begin
    fft_pending = 0;
    release_edges = -1;
  end

  always @(posedge rst_n) begin
    release_edges = 0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (running) begin
      check_fft_port();
    end
    if (core_reset_active) begin
      if (fft_ready || map_ready || tim_ready) begin
        fail($sformatf("ready high in core reset (fft %0d map %0d tim %0d)", fft_ready, map_ready, tim_ready));
      end
      if (eq_valid) begin
        fail("eq_valid high in core reset");
      end
    end
    if (running && rst_n) begin
      note_first_access(0, fft_valid, fft_ready, "fft beat");
      note_first_access(1, map_valid, map_ready, "map point");
      note_first_access(2, tim_valid, tim_ready, "timing word");
      if (fft_valid && fft_ready) begin
        accept_fft();
      end
      check_map_pace(map_valid && map_ready);
      if (map_valid && map_ready) begin
        if (map_sos) begin
          upstream_started++;
        end
        map_cycle[map_next] = cycle;
        map_next++;
        last_progress = $realtime;
      end
      if (tim_valid && tim_ready) begin
        tim_next++;
        last_progress = $realtime;
      end
      if (eq_valid && eq_ready) begin
        check_eq();
      end
    end
    track_open_group();
  end

  // Follow the group that the FFT holds open, with no beat presented
  task automatic track_open_group();
    if (running && rst_n && clock_enable && group_known && !group_closed && !fft_valid) begin
      if (open_since < 0) begin
        open_since = cycle;
      end
    end else begin
      open_since = -1;
    end
  endtask

  // Release the mapper's points in bursts, one upstream symbol per period
  function automatic longint map_release(input int position);
    int symbol;
    if (header[MAP_PERIOD] == 0) begin
      return 0;
    end
    symbol = upstream_of(position);
    if (symbol < 0) begin
      return 0;
    end
    return pace_origin + longint'(symbol) * header[MAP_PERIOD]
           + longint'((position - upstream_position[symbol]) / header[MAP_BURST]) * header[MAP_BURST_GAP];
  endfunction

  function automatic int upstream_end(input int symbol);
    return symbol + 1 < upstream_count ? upstream_position[symbol + 1] : map_count;
  endfunction

  // Check that every paced point is taken within the period of its upstream symbol
  task automatic check_map_pace(input bit accepted);
    int symbol;
    longint period_start;
    if (header[MAP_PERIOD] == 0 || map_next >= map_end) begin
      return;
    end
    symbol = upstream_of(map_next);
    if (symbol < 0) begin
      return;
    end
    period_start = pace_origin + longint'(symbol) * header[MAP_PERIOD];
    if (map_valid && !accepted) begin
      map_wait++;
    end
    if (cycle > period_start + header[MAP_PERIOD] && late_symbol < symbol) begin
      late_symbol = symbol;
      fail($sformatf("upstream symbol %0d not taken within its period of %0d cycles, %0d of its points left",
                     symbol, header[MAP_PERIOD], upstream_end(symbol) - map_next));
    end
    if (accepted) begin
      if (map_wait > map_wait_max) begin
        map_wait_max = map_wait;
      end
      map_wait = 0;
      if (map_next == upstream_end(symbol) - 1) begin
        $display("[%0d] upstream symbol %0d: %0d points taken by cycle %0d of its %0d, longest wait for map_ready %0d cycles",
                 cycle, symbol, upstream_end(symbol) - upstream_position[symbol], cycle - period_start,
                 header[MAP_PERIOD], map_wait_max);
        map_wait_max = 0;
      end
    end
  endtask

  // Core port driving
  task automatic drive_fft();
    logic [44:0] beat;
    fft_offered = 0;
    if (fft_valid && fft_shown == fft_next) begin
      return;
    end
    fft_valid = 1'b0;
    if (fft_next >= fft_end) begin
      return;
    end
    beat = fft_mem[fft_next];
    if (beat[44] && !symbol_may_start(symbols_started)) begin
      return;
    end
    if (cycle < fft_hold_until || cycle < open_hold_until || stalled(STREAM_FFT)) begin
      return;
    end
    fft_offered = 1;
    {fft_sos, fft_index, fft_i, fft_q} = beat;
    fft_valid = 1'b1;
    fft_shown = fft_next;
  endtask

  // Hold the mapper until the start that releases the symbol it would begin
  function automatic bit map_held();
    int symbol;

    // A point can name the downstream symbol whose start it waits for, so that the words of several starts are
    // taken before the mapper sends the symbols that they release
    symbol = int'(map_mem[map_next][39:28]) - 1;
    if (symbol >= 0 && (symbols_started <= symbol || cycle < symbol_first[symbol] + MAP_HOLD_MARGIN)) begin
      return 1;
    end
    if (!header[OPTIONS][OPTION_MAP_HOLD] || map_next < header[MAP_HOLD_FROM]) begin
      return 0;
    end
    symbol = header[MAP_HOLD_SYMBOL];
    return symbols_started <= symbol || cycle < symbol_first[symbol] + MAP_HOLD_MARGIN;
  endfunction

  task automatic drive_map();
    if (map_valid && map_shown == map_next) begin
      return;
    end
    map_valid = 1'b0;
    if (map_next >= map_end || map_held() || cycle < map_release(map_next) || stalled(STREAM_MAP)) begin
      return;
    end
    if (header[OPTIONS][OPTION_MAP_HOLD] && map_next == header[MAP_HOLD_FROM]) begin
      $display("[%0d] mapper starts upstream %0d after the start of symbol %0d", cycle, upstream_of(map_next),
               header[MAP_HOLD_SYMBOL]);
    end
    if (map_mem[map_next][39:28] != 0) begin
      $display("[%0d] mapper starts upstream %0d after the start of symbol %0d", cycle, upstream_of(map_next),
               map_mem[map_next][39:28] - 1);
    end
    {map_sos, map_index, map_i, map_q} = map_mem[map_next][27:0];
    map_valid = 1'b1;
    map_shown = map_next;
  endtask

  task automatic drive_tim();
    if (tim_valid && tim_shown == tim_next) begin
      return;
    end
    tim_valid = 1'b0;
    if (tim_next >= tim_end || stalled(STREAM_TIM)) begin
      return;
    end
    tim_word = tim_mem[tim_next];
    tim_valid = 1'b1;
    tim_shown = tim_next;
  endtask

  // Hold the FFT inside a group and the equalizer longer, so that the rest of the group arrives under the stall
  task automatic start_stall_hold();
    if (test_name == "stalls" && !stall_hold_done && header[STALL_HOLD_CYCLES] != 0 && fft_next >= header[STALL_HOLD_AT]) begin
      stall_hold_done = 1;
      fft_hold_until = cycle + FFT_HOLD_CYCLES;
      eq_hold_until = cycle + header[STALL_HOLD_CYCLES];
      $display("[%0d] FFT held for %0d and equalizer for %0d cycles before beat %0d, index %0d", cycle, FFT_HOLD_CYCLES,
               header[STALL_HOLD_CYCLES], fft_next, fft_mem[fft_next][43:32]);
    end
  endtask

  // Hold the FFT inside a group, so that ring commands meet a group that stays open
  task automatic start_open_hold();
    if (!open_hold_done && header[OPEN_HOLD_CYCLES] != 0 && fft_next >= header[OPEN_HOLD_AT]) begin
      open_hold_done = 1;
      open_hold_until = cycle + header[OPEN_HOLD_CYCLES];
      $display("[%0d] FFT holds the group of index %0d open for %0d cycles, %0d ring commands answered so far",
               cycle, previous_index, header[OPEN_HOLD_CYCLES], answered);
    end
  endtask

  task automatic drive_eq();
    if (!eq_hold_done && header[EQ_HOLD_CYCLES] != 0 && eq_next >= header[EQ_HOLD_AT]) begin
      eq_hold_done = 1;
      eq_hold_until = cycle + header[EQ_HOLD_CYCLES];
      $display("[%0d] equalizer stalled for %0d cycles", cycle, header[EQ_HOLD_CYCLES]);
    end

    // Hold the equalizer until a clock-stopping clear has gone out, so that the next beat waits at the FIFO head
    if (!release_holding && release_trial < RELEASE_TRIALS && header[RELEASE_AT + release_trial] != 0
        && eq_next >= header[RELEASE_AT + release_trial]) begin
      release_holding = 1;
      release_since = cycle;
      $display("[%0d] equalizer held at eq beat %0d for timed clear %0d", cycle, eq_next, release_trial);
    end
    eq_ready = (cycle >= eq_hold_until) && !release_holding && (cycle >= release_until)
               && (cycle < release_until + RELEASE_QUIET || !stalled(STREAM_EQ));
  endtask

  always @(negedge clk) begin
    if (running) begin
      start_stall_hold();
      start_open_hold();
      drive_fft();
      drive_map();
      drive_tim();
      drive_eq();
    end
  end

  // Ring bookkeeping
  function automatic bit entry_final(input int entry);
    return entry_state[entry] inside {ANSWERED, LOST, PASSED, SKIPPED};
  endfunction

  function automatic int outstanding();
    int count;
    count = 0;
    for (int entry = done_prefix; entry < program_next; entry++) begin
      if (!slot_mem[entry][FOREIGN] && entry_state[entry] inside {INFLIGHT, RETRIED, TAKEN}) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic advance_prefix();
    while (done_prefix < ring_count && entry_final(done_prefix)) begin
      done_prefix++;
    end
  endtask

  task automatic take_command(input int entry);
    for (int earlier = done_prefix; earlier < entry; earlier++) begin
      if (!slot_mem[earlier][FOREIGN] && entry_state[earlier] inside {RETRIED, INFLIGHT}) begin
        fail($sformatf("ring command %0d taken while earlier command %0d waits for its retry", entry, earlier));
        break;
      end
    end
    entry_state[entry] = TAKEN;
  endtask

  task automatic match_response(input logic [51:0] word);
    int found;
    if (word[51:48] != 4'd1 || word[47] || word[45:44] != 2'd3) begin
      fail($sformatf("unexpected ring word %013h", word));
      return;
    end

    // Find the oldest waiting command with this response
    found = NOTHING;
    for (int entry = done_prefix; entry < program_next; entry++) begin
      if (entry_state[entry] == TAKEN && (word == response_mem[entry] || word == response_late_mem[entry])) begin
        found = entry;
        break;
      end
    end
    for (int entry = done_prefix; entry < program_next; entry++) begin
      if (entry_state[entry] != TAKEN || (found != NOTHING && entry >= found)) begin
        continue;
      end
      if (found == NOTHING) begin
        fail($sformatf("ring command %0d (%013h): expected response %013h, seen %013h",
                       entry, command_mem[entry], response_mem[entry], word));
        entry_state[entry] = ANSWERED;
        return;
      end
      if (!lost_allowed[entry]) begin
        fail($sformatf("ring command %0d (%013h) got no response", entry, command_mem[entry]));
      end
      entry_state[entry] = LOST;
      lost++;
    end
    if (found == NOTHING) begin
      fail($sformatf("ring response %013h with no command waiting for it", word));
      return;
    end

    // A read after a racing write tells which side of the start the write landed on
    if (response_late_mem[found] != response_mem[found]) begin
      note_race(int'(slot_mem[found][11:0]) - 1, word == response_late_mem[found] ? LATE : EARLY,
                $sformatf("ring response %013h", word));
    end
    if (sent_open[found] >= 0 && sent_open[found] == open_since) begin
      answered_open[found] = 1;
      open_answers++;
      if (ring_cycle - sent_at[found] > open_slowest) begin
        open_slowest = int'(ring_cycle - sent_at[found]);
      end
    end
    entry_state[found] = ANSWERED;
    answered++;
    last_progress = $realtime;
  endtask

  // Retries are legal only with a full FIFO, a reset or an earlier retry
  function automatic bit retry_expected(input int entry);
    if (slot_mem[entry][BURST] || !clock_enable || core_reset_active || ring_cycle < retry_settle) begin
      return 1;
    end
    if (retry_queue.size() > 0 || ring_cycle < resend_hold + RING_LATENCY) begin
      return 1;
    end
    return 0;
  endfunction

  task automatic classify_slot();
    bit out_valid;
    logic [51:0] out_word;
    out_valid = ring_out_valid;
    out_word = ring_out_data;
    if (sampled_valid && (sampled_entry == FILLER || slot_mem[sampled_entry][FOREIGN])) begin
      if (!out_valid || out_word !== sampled_word) begin
        fail($sformatf("ring word %013h for another node came out as %0d/%013h", sampled_word, out_valid, out_word));
      end else begin
        passed++;
        last_progress = $realtime;
      end
      if (sampled_entry != FILLER) begin
        entry_state[sampled_entry] = PASSED;
      end
    end else if (sampled_valid) begin
      if (out_valid && (out_word & ~FIRST_BIT) === ((sampled_word | RETRY_BIT) & ~FIRST_BIT)) begin
        if (!retry_expected(sampled_entry)) begin
          fail($sformatf("ring command %0d retried with at most %0d commands outstanding and no reset or retry pending",
                         sampled_entry, COMMAND_LIMIT));
        end
        if (sampled_entry == reset_probe) begin
          $display("[ring %0d] ring command %0d from the first ring cycle of the core reset came back retried", ring_cycle, sampled_entry);
          reset_probe = NOTHING;
          probes_retried++;
        end
        entry_state[sampled_entry] = RETRIED;
        sent_open[sampled_entry] = -1;
        if (twin_of[sampled_entry] != NOTHING) begin
          twin_retries++;
          $display("[ring %0d] ring command %0d (%013h), equal to the first retried command %0d, came back retried",
                   ring_cycle, sampled_entry, command_mem[sampled_entry], twin_of[sampled_entry]);
          twin_of[sampled_entry] = NOTHING;
        end
        retry_queue.push_back(sampled_entry);
        retry_word[sampled_entry] = out_word;
        retry_due.push_back(ring_cycle + ROUND_TRIP - 1);
        retried++;
      end else begin
        if (sampled_in_reset) begin
          fail($sformatf("ring command %0d taken while the ring domain sees the core reset", sampled_entry));
        end
        take_command(sampled_entry);
        command_count++;
        if (out_valid) begin
          match_response(out_word);
        end
      end
    end else if (out_valid) begin
      match_response(out_word);
    end
    advance_prefix();
  endtask

  // Check that no command waits for the FFT to close its group
  task automatic watch_open_commands();

    // A stopped core clock ends the hold here, because no core edge comes to end it
    if (!clock_enable) begin
      open_since = -1;
    end
    for (int entry = done_prefix; entry < program_next; entry++) begin
      if (sent_open[entry] < 0) begin
        continue;
      end
      if (sent_open[entry] != open_since || !(entry_state[entry] inside {INFLIGHT, TAKEN})) begin
        sent_open[entry] = -1;
      end else if (ring_cycle - sent_at[entry] > OPEN_ANSWER_CYCLES) begin
        fail($sformatf("ring command %0d (%013h) unanswered after %0d ring cycles while the FFT holds the group of index %0d open",
                       entry, command_mem[entry], ring_cycle - sent_at[entry], previous_index));
        sent_open[entry] = -1;
      end
    end
  endtask

  // Follow the ring domain's view of the core reset, which holds until the second ring edge after rst_n rises
  always @(negedge rst_n) begin
    core_reset_view = 1;
    view_edges = 0;
  end

  task automatic advance_reset_view();
    if (!rst_n) begin
      view_edges = 0;
    end else if (core_reset_view) begin
      view_edges++;
      core_reset_view = view_edges < 2;
    end
  endtask

  // Report the command FIFO pointer that a core reset found, once the last command before it is classified
  task automatic close_pointer();
    if (!clear_pending || ring_cycle < clear_edge + 2) begin
      return;
    end
    clear_pending = 0;
    $display("[ring %0d] command FIFO pointer at %0d when the core reset came", ring_cycle, command_count % 8);
    if (pulses > 0 && header[OPTIONS][OPTION_POINTER] && command_count % 8 != header[PULSE_POINTER]) begin
      fail($sformatf("short core reset came with the command FIFO pointer at %0d, the case needs %0d",
                     command_count % 8, header[PULSE_POINTER]));
    end
    command_count = 0;
  endtask

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (running) begin
      close_pointer();
      if (!ring_rst_n) begin
        if (ring_out_valid) begin
          fail("ring_out_valid high in ring reset");
        end
        for (int stage = 0; stage < RING_LATENCY; stage++) begin
          slot_valid[stage] = 0;
        end
      end else begin

        // Follow each slot from ring_in to ring_out
        sampled_valid = slot_valid[RING_LATENCY - 1];
        sampled_word = slot_word[RING_LATENCY - 1];
        sampled_entry = slot_entry[RING_LATENCY - 1];
        sampled_in_reset = slot_in_reset[RING_LATENCY - 1];
        classify_slot();
        for (int stage = RING_LATENCY - 1; stage > 0; stage--) begin
          slot_valid[stage] = slot_valid[stage - 1];
          slot_word[stage] = slot_word[stage - 1];
          slot_entry[stage] = slot_entry[stage - 1];
          slot_in_reset[stage] = slot_in_reset[stage - 1];
        end
        slot_valid[0] = ring_in_valid;
        slot_word[0] = ring_in_data;
        slot_entry[0] = sent_entry;
        // Judge the slot by the reset view at the edge that registers it, which the node decides from
        slot_in_reset[0] = core_reset_view;
        watch_open_commands();
      end

      // Old responses are discarded once the ring side has seen the core reset
      if (ring_cycle == lost_deadline) begin
        for (int entry = done_prefix; entry < program_next; entry++) begin
          if (entry_state[entry] == TAKEN && lost_allowed[entry]) begin
            entry_state[entry] = LOST;
            lost++;
          end
        end
        advance_prefix();
      end

      if (!clock_enable && ring_cycle >= clock_restart) begin
        clock_enable = 1;
        retry_settle = ring_cycle + RETRY_SETTLE;

        // Release the held equalizer a set number of core cycles after the restart
        if (release_holding) begin
          release_until = cycle + release_cycles;
          release_holding = 0;
          release_trial++;
          $display("[ring %0d] core clock restarted, equalizer released %0d cycles later", ring_cycle, release_cycles);
        end
        $display("[ring %0d] core clock restarted, %0d retries so far", ring_cycle, retried);
      end
    end
    advance_reset_view();
  end

  // Ring command eligibility
  function automatic bit entry_ready(input int entry);
    logic [19:0] slot;
    int symbol;
    slot = slot_mem[entry];
    symbol = slot[11:0];
    if (!slot[FOREIGN] && !slot[BURST] && outstanding() >= COMMAND_LIMIT) begin
      return 0;
    end
    if (slot[STOP_CLOCK] && outstanding() > 0) begin
      return 0;
    end
    if (slot[STOP_CLOCK] && slot_mem[entry][31:20] != 0 && !(release_holding && cycle >= release_since + RELEASE_SETTLE)) begin
      return 0;
    end
    if (slot[GROUP_HOLD]) begin
      return open_hold_done;
    end
    if (slot[BACKGROUND]) begin
      return symbols_started >= symbol && ring_cycle >= background_next;
    end
    if (slot[RACE] && (done_prefix < entry || retry_queue.size() > 0)) begin
      return 0;
    end
    if (symbol > symbol_count) begin
      return 0;
    end
    if (fft_next != sos_position[symbol] || eq_next < sos_position[symbol]) begin
      return 0;
    end
    if (symbol == symbol_count && (map_next != map_count || tim_next != tim_count)) begin
      return 0;
    end
    return 1;
  endfunction

  task automatic send_word(input int entry, input logic [51:0] word);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    sent_entry = entry;
    if (reset_first_slot && entry != FILLER && !slot_mem[entry][FOREIGN]) begin
      reset_probe = entry;
    end
    if (entry != FILLER && !slot_mem[entry][FOREIGN]) begin
      sent_at[entry] = ring_cycle;
      sent_open[entry] = open_since;
    end
  endtask

  // Hold the pulse across two ring edges in test mode, because the bypassed reset then reaches
  // synchronous-reset registers without a synchronizer to stretch it
  task automatic start_pulse();
    real length_ns;
    length_ns = bypass_resets ? 25.0 : 4.0;
    fork
      begin
        @(posedge ring_clk);
        #0.5;
        $display("[ring %0d] %0.1f ns core reset pulse with %0d commands outstanding", ring_cycle, length_ns, outstanding());
        pulses++;
        core_reset_begin();
        #(length_ns);
        rst_n = 1'b1;
        core_reset_active = 0;
        retry_settle = ring_cycle + RETRY_SETTLE;
      end
    join_none
  endtask

  // Note a new command equal to the first retried command, the head of the resend queue, while that one waits for
  // its resend. The node must retry it, because it may take only the resent word in the place of the first one.
  task automatic note_twin(input int entry);
    int first;
    twin_of[entry] = NOTHING;
    if (slot_mem[entry][FOREIGN] || retry_queue.size() == 0) begin
      return;
    end
    first = retry_queue[0];
    if (entry_state[first] == RETRIED && command_mem[first] == command_mem[entry]) begin
      twin_of[entry] = first;
      $display("[ring %0d] ring command %0d sent while the equal first retried command %0d waits for its resend",
               ring_cycle, entry, first);
    end
  endtask

  always @(negedge ring_clk) begin
    int entry;
    ring_in_valid = 1'b0;
    sent_entry = NOTHING;
    if (running && ring_rst_n && !ring_reset_active) begin

      // Mark the first slot after a core reset asserts
      reset_first_slot = reset_slot_pending;
      reset_slot_pending = 0;
      if (reset_first_slot) begin
        reset_ring_start = ring_cycle;
      end

      // Resend retried words first, and hold new commands until every resent word is known to be
      // taken. The node stops retrying once the first retried word is taken, so a new command
      // could overtake the other retried words. Words for other nodes fill every third slot of a
      // core reset, but never its first, which must carry a command for this node if one is ready.
      if (!rst_n && (ring_cycle - reset_ring_start) % 3 == 2) begin
        filler_count++;
        filler_word = {4'd2, 2'b00, 2'd1, 12'(filler_count), next_random(STREAM_RING)};
        send_word(FILLER, filler_word);
      end else if (retry_queue.size() > 0 && retry_due[0] <= ring_cycle) begin
        entry = retry_queue.pop_front();
        void'(retry_due.pop_front());
        resend_hold = ring_cycle + ROUND_TRIP;
        entry_state[entry] = INFLIGHT;
        lost_allowed[entry] = 0;
        twin_of[entry] = NOTHING;
        send_word(entry, retry_word[entry]);
      end else if (ring_cycle >= resend_hold && program_next < program_end && entry_ready(program_next)) begin
        entry = program_next;
        program_next++;
        entry_state[entry] = INFLIGHT;
        send_word(entry, command_mem[entry]);
        note_twin(entry);
        if (slot_mem[entry][BACKGROUND]) begin
          background_next = ring_cycle + header[BACKGROUND_GAP];
        end
        if (slot_mem[entry][STOP_CLOCK]) begin
          clock_enable = 0;
          clock_restart = ring_cycle + header[STOP_CLOCK_CYCLES];
          release_cycles = slot_mem[entry][31:20];
          $display("[ring %0d] core clock stopped to fill the command FIFO", ring_cycle);
        end
        if (slot_mem[entry][PULSE]) begin
          start_pulse();
        end
        // Release the racing start a set time after its write, in units of 0.1 ns
        if (slot_mem[entry][RACE]) begin
          race_release[slot_mem[entry][11:0]] = $realtime + 0.1 * slot_mem[entry][31:20];
          $display("[ring %0d] CONTROL write %0d sent %0.1f ns ahead of the start of symbol %0d",
                   ring_cycle, command_mem[entry][0], 0.1 * slot_mem[entry][31:20], slot_mem[entry][11:0]);
        end
      end
    end
  end

  // Resets in mid-traffic
  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_reset_active = 1;
    reset_slot_pending = 1;
    sos_since_reset = 0;
    group_known = 0;
    group_start = -1;
    core_resets++;
    clear_pending = 1;
    clear_edge = ring_cycle;
    for (int entry = done_prefix; entry < program_next; entry++) begin
      if (entry_state[entry] inside {INFLIGHT, TAKEN}) begin
        lost_allowed[entry] = 1;
      end
    end
    lost_deadline = ring_cycle + 4;
  endtask

  always begin
    wait (running);
    if (header[CORE_RESET_CYCLES] != 0) begin
      wait (eq_next >= header[CORE_RESET_AT]);
      @(posedge clk);
      #(clock_high_ns / 2.0);
      $display("[%0d] core reset in symbol %0d, %0d timing words taken by the port, %0d symbols started",
               cycle, symbols_started - 1, tim_next, symbols_started);
      if (tim_next <= symbols_started) begin
        fail("no timing word queued at the core reset");
      end
      core_reset_begin();

      // Drop the rest of the first phase and present the second at once
      fft_valid = 1'b0;
      map_valid = 1'b0;
      tim_valid = 1'b0;
      fft_next = header[FFT_SPLIT];
      fft_end = fft_count;
      eq_next = header[FFT_SPLIT];
      map_next = header[MAP_SPLIT];
      map_floor = header[MAP_SPLIT];
      map_end = map_count;
      tim_next = header[TIM_SPLIT];
      tim_end = tim_count;
      symbols_started = header[SYMBOL_SPLIT];
      word_offset = header[TIM_SPLIT] - header[SYMBOL_SPLIT];
      upstream_started = 0;
      for (int entry = program_next; entry < header[RING_SPLIT]; entry++) begin
        entry_state[entry] = SKIPPED;
      end
      if (program_next < header[RING_SPLIT]) begin
        program_next = header[RING_SPLIT];
      end
      program_end = ring_count;
      advance_prefix();

      repeat (header[CORE_RESET_CYCLES]) @(posedge clk);
      #(clock_high_ns / 2.0);
      rst_n = 1'b1;
      core_reset_active = 0;
      retry_settle = ring_cycle + RETRY_SETTLE;
      for (int port = 0; port < 3; port++) begin
        first_access_pending[port] = 1;
      end
      $display("[%0d] core reset released", cycle);
    end
    wait (!running);
  end

  always begin
    wait (running);
    if (header[RING_RESET_CYCLES] != 0) begin
      wait (eq_next >= header[RING_RESET_AT]);
      @(posedge ring_clk);
      #1.0;
      $display("[ring %0d] ring reset with %0d commands outstanding", ring_cycle, outstanding());
      ring_rst_n = 1'b0;
      ring_reset_active = 1;
      command_count = 0;
      for (int entry = done_prefix; entry < program_next; entry++) begin
        if (entry_state[entry] inside {INFLIGHT, RETRIED, TAKEN}) begin
          entry_state[entry] = LOST;
          lost++;
        end
      end
      retry_queue.delete();
      retry_due.delete();
      resend_hold = 0;
      advance_prefix();
      repeat (header[RING_RESET_CYCLES]) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;

      // Wait for the ring domain to leave reset, two edges after the pin rises
      repeat (2) @(posedge ring_clk);
      #1.0;
      ring_reset_active = 0;
      background_next = 0;
      retry_settle = ring_cycle + RETRY_SETTLE;
      $display("[ring %0d] ring reset released, next command %0d goes out in the first cycle", ring_cycle, program_next);
    end
    wait (!running);
  end

  // Watchdog
  initial begin
    wait (running);
    forever begin
      #1000.0;
      if ($realtime - case_start > 1000.0 * header[TIME_LIMIT_US] || $realtime - last_progress > 50000.0) begin
        fail($sformatf("watchdog: fft %0d/%0d eq %0d map %0d/%0d tim %0d/%0d ring %0d/%0d (next %0d), %0d outstanding",
                       fft_next, fft_count, eq_next, map_next, map_count, tim_next, tim_count,
                       done_prefix, ring_count, program_next, outstanding()));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Run
  function automatic bit run_complete();
    return fft_next == fft_count && eq_next == fft_count && map_next == map_count && tim_next == tim_count
           && done_prefix == ring_count && !core_reset_active && !ring_reset_active;
  endfunction

  task automatic report();
    longint symbol_cycles;
    int early;
    int late;

    // Count the sides that racing writes fell on
    early = 0;
    late = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (race_entry[symbol] < 0) begin
        continue;
      end
      if (race_outcome[symbol] == OPEN) begin
        fail($sformatf("nothing showed which side of its start the write before symbol %0d fell on", symbol));
      end
      early += race_outcome[symbol] == EARLY;
      late += race_outcome[symbol] == LATE;
    end
    if (early + late > 0) begin
      $display("%0d racing CONTROL writes took effect in their own symbol, %0d in the next", early, late);
    end

    // Check that the mid-traffic core reset had a beat held across it
    if (header[CORE_RESET_CYCLES] != 0 && held_checks == 0) begin
      fail("no beat was held across the mid-traffic core reset");
    end
    if (test_name == "stalls" && header[STALL_HOLD_CYCLES] != 0 && !stall_hold_done) begin
      fail("the equalizer hold of the stalls test never started");
    end

    // Check that every core reset met a command for this node
    if (header[OPTIONS][OPTION_PROBE] && probes_retried != core_resets) begin
      fail($sformatf("only %0d of %0d core resets had a command for this node in their first ring cycle",
                     probes_retried, core_resets));
    end

    // Check that the case met the node with commands equal to the first retried one before it came round again
    if (twin_retries > 0 || header[TWIN_RETRIES] != 0) begin
      $display("%0d commands retried while the first retried command, equal to them, waited for its resend", twin_retries);
    end
    if (twin_retries < header[TWIN_RETRIES]) begin
      fail($sformatf("only %0d commands met an equal first retried command waiting for its resend, the case needs %0d",
                     twin_retries, header[TWIN_RETRIES]));
    end

    // Check that every command sent into the held group was answered before the FFT moved on
    for (int entry = 0; entry < ring_count; entry++) begin
      if (slot_mem[entry][GROUP_HOLD] && !answered_open[entry]) begin
        fail($sformatf("ring command %0d (%013h) not answered while the FFT held its group open", entry, command_mem[entry]));
      end
    end
    $display("%0d ring commands answered while the FFT held a group open, the slowest after %0d ring cycles",
             open_answers, open_slowest);

    symbol_cycles = 0;
    for (int symbol = 0; symbol < symbol_count; symbol++) begin
      if (symbol_beats[symbol] >= 3840 && symbol_last[symbol] - symbol_first[symbol] > symbol_cycles) begin
        symbol_cycles = symbol_last[symbol] - symbol_first[symbol];
      end
    end
    $display("%0d eq beats checked, %0d symbols, %0d ring responses, %0d retries, %0d passed through, %0d lost in resets",
             eq_next, symbols_started, answered, retried, passed, lost);
    $display("largest latency %0d cycles", latency_max);
    $display("%0d beats held across core resets, %0d beats before a start of symbol checked for zero leakage",
             held_checks, loose_checks);
    if (figures[1]) begin
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
      if (symbol_cycles > 3840 * 32 / LANES) begin
        fail($sformatf("symbol took %0d cycles", symbol_cycles));
      end
    end
    if (figures[0]) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_max > 44) begin
        fail($sformatf("latency %0d cycles", latency_max));
      end
    end
  endtask

  // Run one case from reset to its report
  task automatic run_case();
    longint period_ps;
    longint common_ps;
    longint now_ps;
    case_name = test_name == "stalls" ? "workload" : test_name;

    // Start a later case where both clocks are back at their phase of time 0. In another phase the first command
    // can reach the node in the edge at which the ring domain still sees the core reset.
    if ($realtime > 0) begin
      period_ps = longint'(clock_low_ns * 1000.0) + longint'(clock_high_ns * 1000.0);
      common_ps = period_ps * RING_PERIOD_PS / greatest_divisor(period_ps, RING_PERIOD_PS);
      now_ps = longint'($realtime * 1000.0);
      #((((now_ps + common_ps - 1) / common_ps) * common_ps - now_ps) / 1000.0);
    end

    // Clear bench state
    running = 0;
    clock_enable = 1;
    core_reset_active = 0;
    ring_reset_active = 0;
    cycle = 0;
    ring_cycle = 0;
    last_progress = 0;
    fft_next = 0;
    fft_shown = -1;
    upstream_started = 0;
    word_offset = 0;
    reset_ring_start = 0;
    reset_slot_pending = 0;
    reset_first_slot = 0;
    reset_probe = NOTHING;
    core_resets = 0;
    probes_retried = 0;
    core_reset_view = 0;
    view_edges = 0;
    command_count = 0;
    clear_pending = 0;
    clear_edge = 0;
    pulses = 0;
    case_start = $realtime;
    release_trial = 0;
    release_holding = 0;
    release_since = 0;
    release_until = 0;
    release_cycles = 0;
    map_next = 0;
    map_floor = 0;
    map_shown = -1;
    tim_next = 0;
    tim_shown = -1;
    eq_next = 0;
    symbols_started = 0;
    latency_max = 0;
    eq_hold_until = 0;
    eq_hold_done = 0;
    program_next = 0;
    done_prefix = 0;
    background_next = 0;
    resend_hold = 0;
    retry_settle = 0;
    lost_deadline = -1;
    clock_restart = 0;
    answered = 0;
    retried = 0;
    passed = 0;
    lost = 0;
    sent_entry = NOTHING;
    sampled_valid = 0;
    sampled_word = 52'h0;
    sampled_entry = NOTHING;
    sampled_in_reset = 0;
    for (int stage = 0; stage < RING_LATENCY; stage++) begin
      slot_valid[stage] = 0;
      slot_word[stage] = 52'h0;
      slot_entry[stage] = NOTHING;
      slot_in_reset[stage] = 0;
    end
    filler_count = 0;
    filler_word = 52'h0;
    for (int port = 0; port < 3; port++) begin
      first_access_pending[port] = 0;
    end
    stall_hold_done = 0;
    fft_hold_until = 0;
    open_since = -1;
    open_hold_done = 0;
    open_hold_until = 0;
    open_answers = 0;
    open_slowest = 0;
    pace_origin = 0;
    map_wait = 0;
    map_wait_max = 0;
    late_symbol = -1;
    group_known = 0;
    group_closed = 0;
    previous_index = 12'h0;
    group_start = -1;
    sync_edges = bypass_resets ? 0 : 2;
    fft_offered = 0;
    fft_pending = 0;
    fft_pending_beat = 45'h0;
    fft_accepted_at = -2;
    fft_held = 0;
    held_checks = 0;
    sos_since_reset = 0;
    loose_checks = 0;
    for (int stream = 0; stream < 5; stream++) begin
      long_stall[stream] = 0;
      random_state[stream] = 32'h9E3779B9 ^ (32'(seed) * 32'h01000193) ^ (32'(stream) << 24);
      if (random_state[stream] == 0) begin
        random_state[stream] = 32'h1;
      end
    end

    // Idle the ports
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fft_valid = 1'b0;
    fft_sos = 1'b0;
    fft_index = 12'h0;
    fft_i = 16'h0;
    fft_q = 16'h0;
    map_valid = 1'b0;
    map_sos = 1'b0;
    map_index = 11'h0;
    map_i = 8'h0;
    map_q = 8'h0;
    tim_valid = 1'b0;
    tim_word = 16'h0;
    eq_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 52'h0;
    scan_en = 1'b0;
    test_mode = bypass_resets;
    scan_in = 8'h0;

    load_case();
    stall_mask = test_name == "stalls" ? 15 : header[STALL_MASK];
    stall_percent = test_name == "stalls" ? 30 : header[STALL_PERCENT];
    figures = test_name == "stalls" ? 0 : header[FIGURES];
    fft_end = header[FFT_SPLIT];
    map_end = header[MAP_SPLIT];
    tim_end = header[TIM_SPLIT];
    program_end = header[RING_SPLIT];
    twin_retries = 0;
    for (int entry = 0; entry < ring_count; entry++) begin
      entry_state[entry] = UNSENT;
      lost_allowed[entry] = 0;
      twin_of[entry] = NOTHING;
      sent_at[entry] = 0;
      sent_open[entry] = -1;
      answered_open[entry] = 0;
    end
    $display("test %s on case %s, seed %0d, clk %0.3f ns, test_mode %0d, %0d fft beats, %0d map beats, %0d timing words, %0d ring words",
             test_name, case_name, seed, period_ns, bypass_resets, fft_count, map_count, tim_count, ring_count);

    // Reset both domains
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #(clock_high_ns / 2.0);
    rst_n = 1'b1;
    running = 1;
    pace_origin = cycle;
    retry_settle = ring_cycle + RETRY_SETTLE;
    last_progress = $realtime;
    $display("[%0d] resets released", cycle);

    do begin
      @(posedge ring_clk);
    end while (!run_complete());
    repeat (200) @(posedge clk);
    for (int entry = 0; entry < ring_count; entry++) begin
      if (!entry_final(entry)) begin
        fail($sformatf("ring command %0d (%013h) never answered", entry, command_mem[entry]));
      end
    end
    report();
    running = 0;
  endtask

  initial begin
    int first;
    clock_enable = 1;
    period_ns = 0.889;
    seed = 1;
    test_list = "workload";
    case_dir = "tests/cases";
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bypass_resets = $test$plusargs("test_mode=1");
    clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low_ns = period_ns - clock_high_ns;
    errors = 0;

    // Run the named cases in turn, and stop at the first that fails.
    // A list lets one run hold several cases, since the sign-off takes twelve runs at most.
    first = 0;
    for (int position = 0; position <= test_list.len(); position++) begin
      if (position == test_list.len() || test_list[position] == ",") begin
        test_name = test_list.substr(first, position - 1);
        first = position + 1;
        if (errors == 0) begin
          run_case();
          $display("case %s done, %0d errors so far", case_name, errors);
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
