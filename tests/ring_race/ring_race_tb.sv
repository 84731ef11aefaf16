// Ring node reset race

`timescale 1ns / 1ps

module ring_race_tb;

  localparam logic [3:0]  NODE = 4'd1;
  localparam logic [1:0]  OP_WRITE = 2'd1;
  localparam logic [1:0]  OP_READ = 2'd2;
  localparam logic [1:0]  OP_RESPONSE = 2'd3;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h800;
  localparam logic [11:0] ADDRESS_TIMING = 12'h802;

  // Slots between the node's output and the controller, which sits just before the node's input
  localparam int RING_DELAY = 3;

  // Ring cycles within which a command must be taken after it is due, and answered after it is taken
  localparam int BOUND = 200;

  // Reset lengths
  localparam realtime RESET_LOW = 25.0;
  localparam realtime START_RESET_LOW = 30.0;

  // Ring cycles after rst_n rises before the program starts, enough for both FIFO ends to leave reset
  localparam int PROGRAM_DELAY = 12;

  // Ring cycles between taking the read and opening a slot for its response
  localparam int RESPONSE_WAIT = 8;

  localparam int HISTORY = 512;
  localparam int QUEUE = 64;
  localparam int MAX_COMMANDS = 4096;
  localparam int MAX_TRIALS = 128;

  // Trial kinds
  localparam int KIND_COMMAND = 0;
  localparam int KIND_RESPONSE = 1;
  localparam int KIND_FREED = 2;

  // Command roles
  localparam int ROLE_START = 0;
  localparam int ROLE_RACE = 1;
  localparam int ROLE_PROGRAM = 2;
  localparam int ROLE_READ = 3;

  // Clocks: ring_clk 10 ns from time 0, clk 889 ps from an odd phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5 ring_clk = !ring_clk;

  initial begin
    #0.137;
    forever begin
      clk = 1'b1;
      #0.444;
      clk = 1'b0;
      #0.445;
    end
  end

  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [51:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [51:0] ring_out_data;

  logic        core_reset;
  logic        table_request;
  logic        table_write;
  logic [10:0] table_address;
  logic [31:0] table_write_data;
  logic        table_done = 1'b0;
  logic        enable_request;
  logic        saturated_clear;

  // Answer the table port one cycle after each request
  always @(posedge clk) begin
    table_done <= table_request && !table_done;
  end

  control_unit #(
    .NODE (NODE)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .core_reset        (core_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .table_done        (table_done),
    .table_read_data   (32'd0),
    .enable_request    (enable_request),
    .enable_applied    (1'b0),
    .order_error       (1'b0),
    .released_error    (1'b0),
    .map_order_error   (1'b0),
    .timing_word_taken (1'b0),
    .timing_word       (16'd0),
    .downstream_symbol (1'b0),
    .upstream_symbol   (1'b0),
    .saturated         (1'b0),
    .saturated_clear   (saturated_clear)
  );

  // BEGIN PROTOCOL RULE
  // The retry rule of the mended node. A command is a word for the node with op 1 or 2 whose error bit is clear
  // unless the retry flag is set, since a resent word keeps its retry flag and the first one carries the first
  // flag in bit 46.
  function automatic bit is_node_command(input logic [51:0] word);
    return word[51:48] == NODE && (word[45:44] == OP_WRITE || word[45:44] == OP_READ) && (word[47] || !word[46]);
  endfunction

  // A refused command comes back with retry set, and first set when no retry was pending or it was the first
  function automatic logic [51:0] refused_word(input logic [51:0] word, input bit hold);
    return {word[51:48], 1'b1, !hold || (word[47] && word[46]), word[45:0]};
  endfunction

  // While a retry is pending, the node may take only the first retried word
  function automatic bit take_allowed(input logic [51:0] word, input bit hold);
    return !hold || (word[47] && word[46]);
  endfunction

  // The controller sends a retried word again exactly as it came back
  function automatic logic [51:0] resend_word(input logic [51:0] word);
    return word;
  endfunction
  // END PROTOCOL RULE

  function automatic bit is_response(input logic [51:0] word);
    return word[51:48] == NODE && !word[47] && word[45:44] == OP_RESPONSE;
  endfunction

  function automatic logic [51:0] make_command(input bit read, input logic [11:0] address, input logic [31:0] data);
    return {NODE, 1'b0, 1'b0, read ? OP_READ : OP_WRITE, address, data};
  endfunction

  function automatic string describe(input logic [51:0] word);
    return $sformatf("node %0d retry %0d b46 %0d op %0d address %h data %h", word[51:48], word[47], word[46],
                     word[45:44], word[43:32], word[31:0]);
  endfunction

  // Pseudo-random numbers, the same in every run
  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    seed = seed * 32'd1103515245 + 32'd12345;
    return seed;
  endfunction

  // Commands
  logic [51:0] cmd_word [0:MAX_COMMANDS-1];
  int          cmd_role [0:MAX_COMMANDS-1];
  int          cmd_due [0:MAX_COMMANDS-1];
  int          cmd_first_sent [0:MAX_COMMANDS-1];
  int          cmd_taken [0:MAX_COMMANDS-1];
  int          cmd_answered [0:MAX_COMMANDS-1];
  int          cmd_retries [0:MAX_COMMANDS-1];
  bit          cmd_lost [0:MAX_COMMANDS-1];
  int          command_count = 0;

  // Controller: queue of new commands, queue of retried words to send again, words on the ring
  int          new_id [0:QUEUE-1];
  int          new_head = 0;
  int          new_tail = 0;
  logic [51:0] resend_word_q [0:QUEUE-1];
  int          resend_id [0:QUEUE-1];
  int          resend_head = 0;
  int          resend_tail = 0;
  int          inflight = 0;
  bit          retry_mode = 1'b0;
  bit          quiet = 1'b1;
  bit          hold_slots = 1'b0;
  bit          burst = 1'b0;
  bit          force_request = 1'b0;
  bit          force_valid;
  logic [51:0] force_word;
  int          force_command;
  int          force_slot;
  realtime     force_time;

  // Slot history: what went in, what came out, and the reset seen at each falling ring_clk edge
  bit          in_valid_h [0:HISTORY-1];
  logic [51:0] in_word_h [0:HISTORY-1];
  int          in_command_h [0:HISTORY-1];
  bit          reset_low_h [0:HISTORY-1];
  bit          out_valid_h [0:HISTORY-1];
  logic [51:0] out_word_h [0:HISTORY-1];
  bit          out_command_h [0:HISTORY-1];
  bit          out_refused_h [0:HISTORY-1];
  int          out_id_h [0:HISTORY-1];

  // Checker: retry state of the node, CONTROL, and the taken commands still to be answered
  bit          model_hold = 1'b0;
  bit          model_control = 1'b0;
  int          pending_id [0:QUEUE-1];
  logic [51:0] pending_response [0:QUEUE-1];
  bit          pending_lost [0:QUEUE-1];
  int          pending_head = 0;
  int          pending_tail = 0;
  int          release_slot = -1;
  int          takes_after_release = 0;

  // Trial state
  string       trial_error = "";
  int          trial_number = 0;
  int          trial_first_command = 0;
  int          slot = 0;

  event        slot_done;
  bit          trace = 1'b0;
  bit          checking = 1'b0;

  function automatic int wrap(input int value);
    return ((value % HISTORY) + HISTORY) % HISTORY;
  endfunction

  task automatic fail_trial(input string message);
    if (checking && trial_error == "") begin
      trial_error = message;
      $display("ring_race:   error at %0.3f ns, slot %0d: %s", $realtime, slot, message);
    end
  endtask

  function automatic int new_command(input int role, input bit read, input logic [11:0] address,
                                     input logic [31:0] data);
    int id;
    id = command_count;
    command_count = command_count + 1;
    cmd_word[id] = make_command(read, address, data);
    cmd_role[id] = role;
    cmd_due[id] = slot;
    cmd_first_sent[id] = -1;
    cmd_taken[id] = -1;
    cmd_answered[id] = -1;
    cmd_retries[id] = 0;
    cmd_lost[id] = 1'b0;
    return id;
  endfunction

  task automatic enqueue(input int id);
    cmd_due[id] = slot;
    new_id[new_tail % QUEUE] = id;
    new_tail = new_tail + 1;
  endtask

  // Record a taken command and the response it must get
  task automatic took(input int n, input int id, input logic [51:0] word);
    bit          read;
    bit          error;
    logic [11:0] address;
    logic [31:0] value;

    begin : took_body
      if (!take_allowed(word, model_hold)) begin
        fail_trial($sformatf("command %0d taken while the first retried command was pending: %s", id, describe(word)));
      end
      // The decision for slot n-2 is made at the edge after slot n-1, from the reset seen before it
      if (reset_low_h[wrap(n - 3)]) begin
        fail_trial($sformatf("command %0d taken in the reset: %s", id, describe(word)));
      end
      model_hold = 1'b0;
      if (id < 0) begin
        fail_trial($sformatf("a word the controller did not send was taken: %s", describe(word)));
        disable took_body;
      end
      cmd_taken[id] = n;
      if (release_slot >= 0 && n > release_slot) begin
        takes_after_release = takes_after_release + 1;
      end

      read = word[45:44] == OP_READ;
      address = word[43:32];
      value = word[31:0];
      error = 1'b0;
      if (address == ADDRESS_CONTROL) begin
        if (read) begin
          value = {31'b0, model_control};
        end else begin
          model_control = word[0];
        end
      end else if (address == ADDRESS_TIMING) begin
        if (read) begin
          value = '0;
        end else begin
          error = 1'b1;
        end
      end else begin
        error = 1'b1;
      end
      pending_id[pending_tail % QUEUE] = id;
      pending_response[pending_tail % QUEUE] = {NODE, 1'b0, error, OP_RESPONSE, address, value};
      pending_lost[pending_tail % QUEUE] = 1'b0;
      pending_tail = pending_tail + 1;
    end
  endtask

  // Match a response with the oldest taken command
  task automatic answered(input int n, input logic [51:0] word);
    int index;
    begin : answered_body
      if (pending_head == pending_tail) begin
        fail_trial($sformatf("response without a taken command: %s", describe(word)));
        disable answered_body;
      end
      index = pending_head % QUEUE;
      if (word !== pending_response[index]) begin
        fail_trial($sformatf("response %s, expected %s for command %0d", describe(word),
                             describe(pending_response[index]), pending_id[index]));
        disable answered_body;
      end
      if (pending_lost[index]) begin
        fail_trial($sformatf("response of command %0d that the reset discarded", pending_id[index]));
        disable answered_body;
      end
      cmd_answered[pending_id[index]] = n;
      pending_head = pending_head + 1;
    end
  endtask

  // Check the word leaving the node against the word that came in two slots earlier
  task automatic observe(input int n);
    int          index;
    int          in_index;
    bit          in_valid;
    logic [51:0] in_word;
    int          id;
    bit          out_valid;
    logic [51:0] out_word;

    begin : observe_body
      index = wrap(n);
      reset_low_h[index] = rst_n !== 1'b1;
      out_valid_h[index] = 1'b0;
      out_command_h[index] = 1'b0;
      out_refused_h[index] = 1'b0;
      out_id_h[index] = -1;
      if (n < 2) begin
        disable observe_body;
      end

      in_index = wrap(n - 2);
      in_valid = in_valid_h[in_index];
      in_word = in_word_h[in_index];
      id = in_command_h[in_index];
      out_command_h[index] = id >= 0;
      out_id_h[index] = id;

      if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
        fail_trial("ring_out_valid unknown");
        disable observe_body;
      end
      out_valid = ring_out_valid;
      out_word = ring_out_data;
      if (out_valid && ^out_word === 1'bx) begin
        fail_trial($sformatf("ring_out_data unknown in a valid slot: %h", out_word));
        disable observe_body;
      end
      out_valid_h[index] = out_valid;
      out_word_h[index] = out_word;
      if (trace) begin
        $display("ring_race:   slot %0d, out at %0.3f ns, reset %0d%0d, hold %0d: in %0d %h (command %0d), out %0d %h",
                 n - 2, $realtime, !rst_n, !ring_rst_n, model_hold, in_valid, in_word, id, out_valid, out_word);
      end

      if (in_valid && is_node_command(in_word)) begin
        if (out_valid && out_word === refused_word(in_word, model_hold)) begin
          model_hold = 1'b1;
          out_refused_h[index] = 1'b1;
          if (id >= 0) begin
            cmd_retries[id] = cmd_retries[id] + 1;
          end
        end else if (!out_valid || is_response(out_word)) begin
          took(n, id, in_word);
          if (out_valid) begin
            answered(n, out_word);
          end
        end else begin
          fail_trial($sformatf("command %s left as %s", describe(in_word), describe(out_word)));
        end
      end else if (in_valid) begin
        if (!out_valid || out_word !== in_word) begin
          if (out_valid) begin
            fail_trial($sformatf("word %s for another node left as %s", describe(in_word), describe(out_word)));
          end else begin
            fail_trial($sformatf("word %s for another node left as an empty slot", describe(in_word)));
          end
        end
      end else if (out_valid) begin
        if (is_response(out_word)) begin
          answered(n, out_word);
        end else begin
          fail_trial($sformatf("empty slot left as %s", describe(out_word)));
        end
      end

      // Two falling edges in reset: whatever was taken before may be discarded without a response
      if (reset_low_h[index] && reset_low_h[wrap(n - 1)]) begin
        for (int entry = pending_head; entry < pending_tail; entry++) begin
          pending_lost[entry % QUEUE] = 1'b1;
        end
      end

      // Reset released: the discarded commands are lost, and CONTROL starts from 0
      if (!reset_low_h[index] && reset_low_h[wrap(n - 1)]) begin
        while (pending_head != pending_tail && pending_lost[pending_head % QUEUE]) begin
          cmd_lost[pending_id[pending_head % QUEUE]] = 1'b1;
          pending_head = pending_head + 1;
        end
        model_control = 1'b0;
        release_slot = n;
        takes_after_release = 0;
      end
    end
  endtask

  // Take back the word that left the node RING_DELAY slots ago, and keep a retried one to send again
  task automatic take_back(input int n);
    int index;
    begin : take_back_body
      if (n - RING_DELAY < 2) begin
        disable take_back_body;
      end
      index = wrap(n - RING_DELAY);
      if (out_command_h[index]) begin
        inflight = inflight - 1;
      end
      if (out_refused_h[index] && !quiet) begin
        resend_word_q[resend_tail % QUEUE] = out_word_h[index];
        resend_id[resend_tail % QUEUE] = out_id_h[index];
        resend_tail = resend_tail + 1;
        retry_mode = 1'b1;
      end
      if (resend_head == resend_tail && inflight == 0) begin
        retry_mode = 1'b0;
      end
    end
  endtask

  // Fill the slot going into the node: a forced word, a retried word, a new command, other traffic or nothing.
  // New commands wait while retried words are outstanding, so that every command sent after the first retried
  // one is retried too and comes back behind it.
  task automatic drive(input int n);
    int          index;
    bit          valid;
    logic [51:0] word;
    int          id;
    logic [31:0] random;

    index = wrap(n);
    valid = 1'b0;
    word = {next_random(), next_random()};
    id = -1;
    random = next_random();
    if (quiet) begin
      valid = 1'b0;
    end else if (force_request) begin
      valid = force_valid;
      word = force_word;
      id = force_command;
      force_slot = n;
      force_time = $realtime;
      force_request = 1'b0;
    end else if (resend_head != resend_tail) begin
      valid = 1'b1;
      word = resend_word(resend_word_q[resend_head % QUEUE]);
      id = resend_id[resend_head % QUEUE];
      resend_head = resend_head + 1;
    end else if (!retry_mode && new_head != new_tail && (burst || n % 4 < 2)) begin
      valid = 1'b1;
      id = new_id[new_head % QUEUE];
      word = cmd_word[id];
      new_head = new_head + 1;
    end else if (hold_slots || n % 4 == 2) begin
      // A word for another node, 0, 2, 7 or 15
      valid = 1'b1;
      word[51:48] = random[1:0] == 2'd0 ? 4'd0 : random[1:0] == 2'd1 ? 4'd2 : random[1:0] == 2'd2 ? 4'd7 : 4'd15;
    end
    if (id >= 0) begin
      inflight = inflight + 1;
      if (cmd_first_sent[id] < 0) begin
        cmd_first_sent[id] = n;
      end
    end
    in_valid_h[index] = valid;
    in_word_h[index] = word;
    in_command_h[index] = id;
    ring_in_valid = valid;
    ring_in_data = word;
  endtask

  always @(negedge ring_clk) begin
    observe(slot);
    take_back(slot);
    drive(slot);
    slot = slot + 1;
    -> slot_done;
  end

  task automatic wait_slots(input int count);
    repeat (count) @(slot_done);
  endtask

  // Every command of the trial taken and answered (or lost in the reset), and nothing on the ring for the node
  function automatic bit trial_settled();
    if (new_head != new_tail || resend_head != resend_tail || inflight != 0) begin
      return 1'b0;
    end
    for (int id = trial_first_command; id < command_count; id++) begin
      if (cmd_taken[id] < 0 || (cmd_answered[id] < 0 && !cmd_lost[id])) begin
        return 1'b0;
      end
    end
    return pending_head == pending_tail;
  endfunction

  // Wait until the trial settles, and fail a command that is not taken or not answered in time
  task automatic settle(input string phase);
    begin : settle_body
      forever begin
        @(slot_done);
        if (trial_error != "" || trial_settled()) begin
          disable settle_body;
        end
        for (int id = trial_first_command; id < command_count; id++) begin
          if (cmd_taken[id] < 0 && slot - cmd_due[id] > BOUND) begin
            fail_trial($sformatf("livelock in %s: command %0d (%s) not taken within %0d ring cycles, retried %0d times, %0d commands taken after the reset",
                                 phase, id, describe(cmd_word[id]), BOUND, cmd_retries[id], takes_after_release));
            disable settle_body;
          end
          if (cmd_taken[id] >= 0 && cmd_answered[id] < 0 && !cmd_lost[id] && slot - cmd_taken[id] > BOUND) begin
            fail_trial($sformatf("no response in %s for command %0d (%s) within %0d ring cycles", phase, id,
                                 describe(cmd_word[id]), BOUND));
            disable settle_body;
          end
        end
      end
    end
  endtask

  // Results
  int    trial_kind [0:MAX_TRIALS-1];
  int    trial_offset [0:MAX_TRIALS-1];
  bit    trial_failed [0:MAX_TRIALS-1];
  string first_failure = "";

  function automatic string kind_name(input int kind);
    string name;
    if (kind == KIND_COMMAND) begin
      name = "command";
    end else if (kind == KIND_RESPONSE) begin
      name = "response";
    end else begin
      name = "freed";
    end
    return name;
  endfunction

  // One trial: reset both domains, run a start program, drop rst_n offset_ps before the edge that decides the slot,
  // release it, and run the program
  task automatic run_trial(input int kind, input int offset_ps);
    int      race_id;
    int      read_id;
    int      program_first;
    int      decision_slot;
    int      last_taken;
    int      retries_before;
    realtime edge_time;
    realtime check_time;
    realtime fall_time;
    string   fate;
    string   response_fate;
    string   setup_error;

    race_id = -1;
    read_id = -1;
    response_fate = "";

    // Drain the ring without checking what a failed trial left, then reset both domains between ring_clk edges
    checking = 1'b0;
    quiet = 1'b1;
    hold_slots = 1'b0;
    burst = 1'b0;
    wait_slots(RING_DELAY + 6);
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trial_error = "";
    checking = 1'b1;
    new_head = new_tail;
    resend_head = resend_tail;
    pending_head = pending_tail;
    inflight = 0;
    retry_mode = 1'b0;
    model_hold = 1'b0;
    model_control = 1'b0;
    release_slot = -1;
    takes_after_release = 0;
    trial_first_command = command_count;
    #(START_RESET_LOW);
    @(slot_done);
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Start program, sent as soon as the ring side leaves reset, so that it is retried until the core end of
    // both FIFOs leaves reset
    wait_slots(1);
    quiet = 1'b0;
    burst = 1'b1;
    enqueue(new_command(ROLE_START, 1'b0, ADDRESS_CONTROL, 32'h1111_0001));
    enqueue(new_command(ROLE_START, 1'b1, ADDRESS_CONTROL, 32'h0));
    enqueue(new_command(ROLE_START, 1'b0, ADDRESS_CONTROL, 32'h2222_0000));
    enqueue(new_command(ROLE_START, 1'b1, ADDRESS_TIMING, 32'h0));
    settle("the start program");
    burst = 1'b0;
    retries_before = 0;
    for (int id = trial_first_command; id < command_count; id++) begin
      retries_before = retries_before + cmd_retries[id];
    end
    if (trial_error != "") begin
      trial_error = {"setup: ", trial_error};
    end

    // Put the command or the response at the node
    if (trial_error == "" && kind != KIND_COMMAND) begin
      read_id = new_command(ROLE_READ, 1'b1, ADDRESS_CONTROL, 32'h0);
      hold_slots = 1'b1;
      enqueue(read_id);
      while (trial_error == "" && cmd_taken[read_id] < 0) begin
        @(slot_done);
        if (slot - cmd_due[read_id] > BOUND) begin
          fail_trial("setup: read not taken");
        end
      end
      wait_slots(RESPONSE_WAIT);
    end
    if (trial_error == "") begin
      force_valid = kind != KIND_RESPONSE;
      if (kind != KIND_RESPONSE) begin
        race_id = new_command(ROLE_RACE, 1'b0, ADDRESS_CONTROL, 32'h7A00_0001 | (trial_number << 8));
        cmd_due[race_id] = slot;
        force_word = cmd_word[race_id];
        force_command = race_id;
      end else begin
        force_word = '0;
        force_command = -1;
      end
      force_request = 1'b1;
      wait (force_request == 1'b0);
      hold_slots = 1'b0;

      // The forced slot is registered at the next rising edge and decided at the one after
      decision_slot = force_slot + 2;
      edge_time = force_time + 15.0;
      check_time = edge_time - (offset_ps > 0 ? offset_ps : 1000) / 1000.0 - 0.001;
      fall_time = edge_time - offset_ps / 1000.0;
      #(check_time - $realtime);
      setup_error = "";
      if (kind == KIND_COMMAND || kind == KIND_FREED) begin
        if (dut.u_ring_node.in_valid !== 1'b1 || dut.u_ring_node.in_data !== force_word) begin
          setup_error = "the command is not in the node's input register";
        end else if (dut.u_ring_node.held_valid !== 1'b0) begin
          setup_error = "a retry is pending";
        end
      end else if (dut.u_ring_node.in_valid !== 1'b0) begin
        setup_error = "the slot is not empty";
      end
      if (kind != KIND_COMMAND && dut.response_empty !== 1'b0) begin
        setup_error = "no response waiting";
      end
      if (setup_error != "") begin
        fail_trial({"setup: ", setup_error});
      end

      // The race
      #(fall_time - $realtime);
      rst_n = 1'b0;
      #(RESET_LOW);
      rst_n = 1'b1;
      wait (release_slot >= 0 && release_slot > decision_slot);
      if (kind != KIND_COMMAND) begin
        if (out_valid_h[wrap(decision_slot)] && is_response(out_word_h[wrap(decision_slot)])) begin
          response_fate = ", the response left at the edge";
        end else begin
          response_fate = ", the response was discarded";
        end
      end

      // The program, once both FIFO ends have left reset
      wait_slots(PROGRAM_DELAY);
      program_first = command_count;
      enqueue(new_command(ROLE_PROGRAM, 1'b0, ADDRESS_CONTROL, 32'hA5A5_0001));
      enqueue(new_command(ROLE_PROGRAM, 1'b1, ADDRESS_CONTROL, 32'h0));
      enqueue(new_command(ROLE_PROGRAM, 1'b0, ADDRESS_CONTROL, 32'h5A5A_0000));
      enqueue(new_command(ROLE_PROGRAM, 1'b1, ADDRESS_CONTROL, 32'h0));
      enqueue(new_command(ROLE_PROGRAM, 1'b0, ADDRESS_TIMING, 32'h0000_1234));
      enqueue(new_command(ROLE_PROGRAM, 1'b1, ADDRESS_TIMING, 32'h0));
      enqueue(new_command(ROLE_PROGRAM, 1'b0, ADDRESS_CONTROL, 32'hC3C3_0001));
      enqueue(new_command(ROLE_PROGRAM, 1'b1, ADDRESS_CONTROL, 32'h0));
      if (trial_error == "") begin
        settle("the program after the reset");
      end

      // Program order: taken one after another, all answered
      if (trial_error == "") begin
        last_taken = -1;
        for (int id = program_first; id < command_count; id++) begin
          if (cmd_taken[id] <= last_taken || cmd_answered[id] < 0 || cmd_lost[id]) begin
            fail_trial($sformatf("program command %0d taken at slot %0d after slot %0d, or not answered", id,
                                 cmd_taken[id], last_taken));
          end
          last_taken = cmd_taken[id];
        end
      end
    end

    // Report
    fate = "no command in the slot";
    if (race_id >= 0) begin
      if (cmd_taken[race_id] < 0) begin
        fate = $sformatf("command never taken, retried %0d times", cmd_retries[race_id]);
      end else if (cmd_retries[race_id] == 0) begin
        if (cmd_lost[race_id]) begin
          fate = "command taken at the edge and discarded by the reset";
        end else begin
          fate = "command taken and answered";
        end
      end else begin
        fate = $sformatf("command retried %0d times, then taken and ", cmd_retries[race_id]);
        if (cmd_lost[race_id]) begin
          fate = {fate, "discarded"};
        end else begin
          fate = {fate, "answered"};
        end
      end
    end
    trial_kind[trial_number] = kind;
    trial_offset[trial_number] = offset_ps;
    trial_failed[trial_number] = trial_error != "";
    if (trial_error == "") begin
      $display("ring_race: trial %0d %s offset %0d ps: PASS, %s%s, %0d commands taken after the reset, %0d retries at start",
               trial_number, kind_name(kind), offset_ps, fate, response_fate,
               takes_after_release, retries_before);
    end else begin
      $display("ring_race: trial %0d %s offset %0d ps: FAIL, %s%s%s: %s", trial_number, kind_name(kind), offset_ps,
               fate, response_fate,
               $sformatf(", %0d commands taken after the reset", takes_after_release), trial_error);
      if (first_failure == "") begin
        first_failure = $sformatf("trial %0d %s offset %0d ps: %s", trial_number, kind_name(kind), offset_ps,
                                  trial_error);
      end
    end
    trial_number = trial_number + 1;
  endtask

  // Summary of one kind: passes, and the offsets that failed
  task automatic summarize(input int kind, output int failures);
    int    total;
    string offsets;
    total = 0;
    failures = 0;
    offsets = "";
    for (int trial = 0; trial < trial_number; trial++) begin
      if (trial_kind[trial] == kind) begin
        total = total + 1;
        if (trial_failed[trial]) begin
          failures = failures + 1;
          offsets = {offsets, $sformatf(" %0d", trial_offset[trial])};
        end
      end
    end
    if (failures > 0) begin
      offsets = {", at offsets (ps)", offsets};
    end
    $display("ring_race: %s trials: %0d, passed %0d, failed %0d%s", kind_name(kind), total, total - failures,
             failures, offsets);
  endtask

  initial begin
    int failures;
    int kind_failures;

    trace = $test$plusargs("ring_race_trace");
    $display("ring_race: ring_clk 10 ns, clk 889 ps, reset low %0.0f ns, bound %0d ring cycles", RESET_LOW, BOUND);

    // Command in the node's input register: the sweep, then controls well outside the window
    for (int offset = 0; offset <= 60; offset += 2) begin
      run_trial(KIND_COMMAND, offset);
    end
    run_trial(KIND_COMMAND, 150);
    run_trial(KIND_COMMAND, 400);
    run_trial(KIND_COMMAND, 1000);
    run_trial(KIND_COMMAND, 3000);
    run_trial(KIND_COMMAND, 7000);
    run_trial(KIND_COMMAND, 9500);
    run_trial(KIND_COMMAND, -1000);

    // Response leaving through an empty slot
    for (int offset = 0; offset <= 60; offset += 2) begin
      run_trial(KIND_RESPONSE, offset);
    end
    run_trial(KIND_RESPONSE, 1000);
    run_trial(KIND_RESPONSE, -1000);

    // Response leaving through the slot of a command that the node takes
    for (int offset = 0; offset <= 60; offset += 10) begin
      run_trial(KIND_FREED, offset);
    end
    run_trial(KIND_FREED, 1000);

    failures = 0;
    summarize(KIND_COMMAND, kind_failures);
    failures = failures + kind_failures;
    summarize(KIND_RESPONSE, kind_failures);
    failures = failures + kind_failures;
    summarize(KIND_FREED, kind_failures);
    failures = failures + kind_failures;
    if (failures == 0) begin
      $display("RING_RACE PASS");
    end else begin
      $display("RING_RACE FAIL: %0d of %0d trials failed, first %s", failures, trial_number, first_failure);
    end
    $finish(0);
  end

  // Watchdog
  initial begin
    #2_000_000;
    $display("RING_RACE FAIL: watchdog at %0t ns", $time);
    $finish(0);
  end

endmodule
