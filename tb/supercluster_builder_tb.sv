module supercluster_builder_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import supercluster_pkg::*;

  // RUN CONSTANTS
  localparam int RESET_CYCLES = 8;
  localparam int RESET_DEPTH = 4;      // rst_n port to every register, in cycles
  localparam int ARM_CYCLE = 6;        // first cycle of the initial reset that is checked
  localparam int CLEAR_DELAY = 3;      // status payload word to cleared flag, checked to within a cycle
  localparam int WATCHDOG_CYCLES = 1000;

  // Trailer deadline after the event's word 287, the sum of the pipeline's stage budgets
  localparam int LATENCY_LIMIT = 54 + MAX_SWEEPS * SWEEP_CYCLES + 42 + 20 + 18 + MAX_SUPERCLUSTERS * 10 + 40;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tower_valid = 1'b0;
  logic tower_sof = 1'b0;
  logic [127:0] tower_data = '0;
  logic sc_valid;
  logic sc_last;
  logic sc_readback;
  logic [63:0] sc_data;
  logic sb_ready;
  logic sb_framing_error;
  logic sb_packet_error;
  logic sb_seed_overflow;
  logic sb_sc_overflow;
  logic sb_sweep_limit;
  logic [SCAN_CHAINS-1:0] scan_out;

  supercluster_builder dut (
    .clk(clk),
    .rst_n(rst_n),
    .tower_valid(tower_valid),
    .tower_sof(tower_sof),
    .tower_data(tower_data),
    .sc_valid(sc_valid),
    .sc_last(sc_last),
    .sc_readback(sc_readback),
    .sc_data(sc_data),
    .sb_ready(sb_ready),
    .sb_framing_error(sb_framing_error),
    .sb_packet_error(sb_packet_error),
    .sb_seed_overflow(sb_seed_overflow),
    .sb_sc_overflow(sb_sc_overflow),
    .sb_sweep_limit(sb_sweep_limit),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // RUN STATE
  string case_name;
  string case_folder;
  int cycle = -1;
  bit started = 1'b0;
  bit finished = 1'b0;

  // A process runs on after $finish until it waits, so every report is guarded.
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      if (started) begin
        $display("BENCH FAIL %s cycle %0d: %s", case_name, cycle, reason);
      end else begin
        $display("BENCH FAIL %s initial reset: %s", case_name, reason);
      end
      $finish;
    end
  endtask

  // CLOCK
  real period_ns;
  int period_ps;
  int high_ps;

  initial begin
    period_ns = 0.693;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 2) begin
      fail($sformatf("clock period %f ns is too short", period_ns));
    end
    high_ps = period_ps / 2;
    while (!finished) begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // STIMULUS
  logic [127:0] stimulus_word [int];
  bit stimulus_sof [int];
  int reset_start [$];
  int reset_length [$];
  int last_cycle = -1;

  // Fields are counted first because $sscanf reports the end of the line as -1.
  function automatic int fields(input string line);
    int count;
    bit in_field;

    count = 0;
    in_field = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
        in_field = 1'b0;
      end else if (!in_field) begin
        in_field = 1'b1;
        count++;
      end
    end
    return count;
  endfunction

  task automatic read_stimulus(input string path);
    int file;
    int status;
    int line_number;
    int previous;
    string line;
    int at;
    int value;
    logic [127:0] word;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    previous = -1;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if (last_cycle >= 0) begin
        fail($sformatf("%s line %0d follows the E line", path, line_number));
        break;
      end
      case (line[0])
        "W": begin
          status = $sscanf(line, "W %d %d %h", at, value, word);
          if (status != 3 || fields(line) != 4 || at <= previous || value > 1) begin
            fail($sformatf("%s line %0d: bad W line", path, line_number));
            break;
          end
          stimulus_word[at] = word;
          stimulus_sof[at] = value[0];
          previous = at;
        end
        "R": begin
          status = $sscanf(line, "R %d %d", at, value);
          if (status != 2 || fields(line) != 3 || at < previous || value < 1) begin
            fail($sformatf("%s line %0d: bad R line", path, line_number));
            break;
          end
          reset_start.push_back(at);
          reset_length.push_back(value);
          previous = at - 1;
        end
        "E": begin
          status = $sscanf(line, "E %d", at);
          if (status != 1 || fields(line) != 2 || at < previous) begin
            fail($sformatf("%s line %0d: bad E line", path, line_number));
            break;
          end
          last_cycle = at;
        end
        default: begin
          fail($sformatf("%s line %0d: unknown line", path, line_number));
          break;
        end
      endcase
    end
    $fclose(file);
    if (last_cycle < 0) begin
      fail($sformatf("%s has no E line", path));
    end
  endtask

  // EXPECTATIONS
  typedef struct {
    bit trailer;
    logic [63:0] word;
    logic [63:0] other;         // second allowed value of a supercluster word
    int last_word_cycle;
    int line_number;
  } stream_entry_t;

  stream_entry_t stream [$];
  logic [63:0] readback [$];
  int readback_line [$];
  int segment_stream [$];       // first stream entry of each segment
  int segment_readback [$];     // first readback entry of each segment
  int segment_reset [$];        // X cycle that opens each segment
  logic [5:0] final_flags;
  bit have_final_flags = 1'b0;

  task automatic read_expect(input string path);
    int file;
    int status;
    int line_number;
    string line;
    int at;
    logic [63:0] first;
    logic [63:0] second;
    stream_entry_t entry;

    segment_stream.push_back(0);
    segment_readback.push_back(0);
    segment_reset.push_back(-1);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      case (line[0])
        "S": begin
          if (fields(line) == 3) begin
            status = $sscanf(line, "S %h %h", first, second);
          end else begin
            status = $sscanf(line, "S %h", first);
          end
          if (status != fields(line) - 1) begin
            fail($sformatf("%s line %0d: bad S line", path, line_number));
            break;
          end
          entry.trailer = 1'b0;
          entry.word = first;
          entry.other = (status == 2) ? second : first;
          entry.last_word_cycle = -1;
          entry.line_number = line_number;
          stream.push_back(entry);
        end
        "T": begin
          status = $sscanf(line, "T %h %d", first, at);
          if (status != 2 || fields(line) != 3) begin
            fail($sformatf("%s line %0d: bad T line", path, line_number));
            break;
          end
          entry.trailer = 1'b1;
          entry.word = first;
          entry.other = first;
          entry.last_word_cycle = at;
          entry.line_number = line_number;
          stream.push_back(entry);
        end
        "B": begin
          status = $sscanf(line, "B %h", first);
          if (status != 1 || fields(line) != 2) begin
            fail($sformatf("%s line %0d: bad B line", path, line_number));
            break;
          end
          readback.push_back(first);
          readback_line.push_back(line_number);
        end
        "X": begin
          status = $sscanf(line, "X %d", at);
          if (status != 1 || fields(line) != 2 || at <= segment_reset[segment_reset.size() - 1]) begin
            fail($sformatf("%s line %0d: bad X line", path, line_number));
            break;
          end
          segment_stream.push_back(stream.size());
          segment_readback.push_back(readback.size());
          segment_reset.push_back(at);
        end
        "F": begin
          status = $sscanf(line, "F %h", first);
          if (status != 1 || fields(line) != 2) begin
            fail($sformatf("%s line %0d: bad F line", path, line_number));
            break;
          end
          // Bit 3 is reserved and bit 6 (masked towers) has no sb_ port, so the F line cannot hold them.
          if (first[63:6] != '0 || first[3]) begin
            fail($sformatf("%s line %0d: F line %h sets a status bit without an sb_ port", path, line_number, first));
            break;
          end
          final_flags = first[5:0];
          have_final_flags = 1'b1;
        end
        default: begin
          fail($sformatf("%s line %0d: unknown line", path, line_number));
          break;
        end
      endcase
    end
    $fclose(file);
    if (!have_final_flags) begin
      fail($sformatf("%s has no F line", path));
    end
  endtask

  // Every R line of the stimulus must have its X line in the expectations, and the reverse.
  task automatic match_resets();
    bit found;

    if (segment_reset.size() - 1 != reset_start.size()) begin
      fail($sformatf("case files disagree: %0d resets, %0d X lines", reset_start.size(), segment_reset.size() - 1));
      return;
    end
    foreach (reset_start[i]) begin
      found = 1'b0;
      foreach (segment_reset[k]) begin
        if (k > 0 && segment_reset[k] == reset_start[i]) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        fail($sformatf("case files disagree: reset at cycle %0d has no X line", reset_start[i]));
      end
    end
  endtask

  // RESET WINDOWS
  function automatic bit reset_driven(input int at);
    foreach (reset_start[i]) begin
      if (at >= reset_start[i] && at < reset_start[i] + reset_length[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // sb_ready must be low while the registers are held in reset, and high from four cycles after rst_n rises.
  function automatic bit ready_low_required(input int at);
    foreach (reset_start[i]) begin
      if (at >= reset_start[i] + RESET_DEPTH && at < reset_start[i] + reset_length[i] + RESET_DEPTH) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit ready_low_allowed(input int at);
    foreach (reset_start[i]) begin
      if (at >= reset_start[i] && at < reset_start[i] + reset_length[i] + RESET_DEPTH) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit reset_arriving(input int at);
    foreach (reset_start[i]) begin
      if (at >= reset_start[i] && at <= reset_start[i] + RESET_DEPTH) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit near_reset(input int at);
    foreach (reset_start[i]) begin
      if (at >= reset_start[i] && at <= reset_start[i] + reset_length[i] + 2 * RESET_DEPTH) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // STATUS WRITES
  // Only bits 5:0 are tracked. Bit 6 has no port and is checked in the readback words alone.
  int status_skip = -1;         // payload words before the status item, -1 when no write is pending
  int clear_from [6];
  int clear_until [6];

  function automatic bit status_write(input logic [127:0] word, output int skip);
    logic header;
    logic [15:0] address;
    logic [15:0] count;

    header = word[127:96] == HEADER_SIGNATURE && word[87:80] == '0 && word[47:1] == '0 && ^word == 1'b0;
    address = word[79:64];
    count = word[63:48];
    skip = 1 - int'(address);
    return header && word[95:92] == OPCODE_WRITE && word[91:88] == TARGET_CONTROL && count != 0 &&
           int'(count) <= MAX_PACKET_ITEMS && int'(address) + int'(count) <= CONTROL_WORDS && address <= 1 &&
           int'(address) + int'(count) > 1;
  endfunction

  task automatic track_status(input logic sof, input logic [127:0] word);
    int skip;

    if (status_skip == 0) begin
      for (int i = 0; i < 6; i++) begin
        if (word[i]) begin
          if (cycle + CLEAR_DELAY - 1 > clear_until[i]) begin
            clear_from[i] = cycle + CLEAR_DELAY - 1;
          end
          clear_until[i] = cycle + CLEAR_DELAY + 1;
        end
      end
      status_skip = -1;
    end else if (status_skip > 0) begin
      status_skip--;
    end else if (!sof && status_write(word, skip)) begin
      status_skip = skip;
    end
  endtask

  // OUTPUT SAMPLES
  logic out_valid;
  logic out_last;
  logic out_readback;
  logic [63:0] out_data;
  logic out_ready;
  logic [5:0] out_flags;
  logic [5:0] flags_before = '0;
  logic [5:0] trailer_flags = '0;
  logic [5:0] trailer_flags_before = '0;
  bit supercluster_before = 1'b0;

  // Event flags of a trailer word in the order of the status register, whose bit 3 is unused
  function automatic logic [5:0] event_flags(input logic valid, input logic last, input logic [63:0] word);
    if (valid !== 1'b1 || last !== 1'b1) begin
      return '0;
    end
    return {word[15], word[12], 1'b0, word[13], 2'b00};
  endfunction

  function automatic string flag_name(input int i);
    case (i)
      0: return "sb_framing_error";
      1: return "sb_packet_error";
      2: return "sb_seed_overflow";
      4: return "sb_sc_overflow";
      default: return "sb_sweep_limit";
    endcase
  endfunction

  task automatic sample_outputs();
    flags_before = out_flags;
    supercluster_before = out_valid === 1'b1 && out_last === 1'b0 && out_readback === 1'b0;
    out_valid = sc_valid;
    out_last = sc_last;
    out_readback = sc_readback;
    out_data = sc_data;
    out_ready = sb_ready;
    out_flags = {sb_sweep_limit, sb_sc_overflow, 1'b0, sb_seed_overflow, sb_packet_error, sb_framing_error};
    trailer_flags_before = trailer_flags;
    trailer_flags = event_flags(out_valid, out_last, out_data);
  endtask

  // PROTOCOL ASSERTIONS
  task automatic check_protocol();
    assert (!$isunknown({out_valid, out_last, out_readback, out_ready, out_flags}))
    else fail("X on a control output");
    assert (!(out_valid && $isunknown(out_data)))
    else fail($sformatf("X in sc_data %h", out_data));
    assert (!(out_last && out_readback))
    else fail("sc_last and sc_readback together");
    assert (out_valid || !(out_last || out_readback))
    else fail("sc_last or sc_readback without sc_valid");
    assert (!out_valid || out_ready || (started && reset_arriving(cycle)))
    else fail("output word while sb_ready is low");

    if (started) begin
      assert (!ready_low_required(cycle) || !out_ready)
      else fail("sb_ready high while the block is in reset");
      assert (ready_low_allowed(cycle) || out_ready)
      else fail("sb_ready low outside a reset");
      if (supercluster_before && !near_reset(cycle)) begin
        assert (!(out_valid && out_readback))
        else fail("readback word between an event's words");
        assert (out_valid)
        else fail("gap between an event's words");
      end
      for (int i = 0; i < 6; i++) begin
        assert (!(flags_before[i] && !out_flags[i]) || near_reset(cycle) ||
                (cycle >= clear_from[i] && cycle <= clear_until[i]))
        else fail($sformatf("%s fell without a reset or status write", flag_name(i)));
      end
      for (int i = 2; i < 6; i++) begin
        assert (!trailer_flags_before[i] || out_flags[i] || near_reset(cycle))
        else fail($sformatf("%s low in the cycle after a trailer that carries it", flag_name(i)));
        assert (flags_before[i] || !out_flags[i] || trailer_flags_before[i])
        else fail($sformatf("%s rose without a trailer that carries it", flag_name(i)));
      end
    end
  endtask

  // SCOREBOARD
  int segment = 0;
  int stream_next = 0;
  int readback_next = 0;
  int trailer_cycles [$];
  int worst_latency = -1;

  function automatic int stream_end();
    return (segment + 1 < segment_reset.size()) ? segment_stream[segment + 1] : stream.size();
  endfunction

  function automatic int readback_end();
    return (segment + 1 < segment_readback.size()) ? segment_readback[segment + 1] : readback.size();
  endfunction

  function automatic int next_reset();
    return (segment + 1 < segment_reset.size()) ? segment_reset[segment + 1] : last_cycle + 1;
  endfunction

  function automatic string kind_name(input logic trailer);
    if (trailer) begin
      return "trailer";
    end
    return "supercluster word";
  endfunction

  function automatic string describe(input stream_entry_t entry);
    if (entry.trailer) begin
      return $sformatf("trailer %h (line %0d)", entry.word, entry.line_number);
    end
    if (entry.other != entry.word) begin
      return $sformatf("supercluster word %h or %h (line %0d)", entry.word, entry.other, entry.line_number);
    end
    return $sformatf("supercluster word %h (line %0d)", entry.word, entry.line_number);
  endfunction

  // The words an event in flight sends before its reset reaches the registers count as a prefix.
  task automatic follow_resets();
    while (segment + 1 < segment_reset.size() && cycle > segment_reset[segment + 1] + RESET_DEPTH) begin
      segment++;
      stream_next = segment_stream[segment];
      readback_next = segment_readback[segment];
    end
  endtask

  task automatic check_deadline();
    int index;

    index = stream_next;
    while (index < stream_end() && !stream[index].trailer) begin
      index++;
    end
    if (index < stream_end() && cycle < next_reset() &&
        cycle > stream[index].last_word_cycle + LATENCY_LIMIT) begin
      fail($sformatf("%s of the event ending at cycle %0d not sent within %0d cycles, %0d of its words missing",
                     describe(stream[index]), stream[index].last_word_cycle, LATENCY_LIMIT, index - stream_next + 1));
    end
  endtask

  task automatic check_word();
    stream_entry_t entry;
    int latency;

    if (out_valid !== 1'b1 || (out_last && out_readback)) begin
      return;
    end

    if (out_readback) begin
      if (readback_next >= readback_end()) begin
        fail($sformatf("extra readback word %h", out_data));
      end else if (out_data !== readback[readback_next]) begin
        fail($sformatf("readback word %h, expected %h (line %0d)", out_data, readback[readback_next],
                       readback_line[readback_next]));
      end
      readback_next++;
      return;
    end

    if (stream_next >= stream_end()) begin
      fail($sformatf("extra %s %h", kind_name(out_last), out_data));
      return;
    end
    entry = stream[stream_next];
    if (out_last != entry.trailer) begin
      fail($sformatf("got %s %h, expected %s", kind_name(out_last), out_data,
                     describe(entry)));
    end else if (out_data !== entry.word && out_data !== entry.other) begin
      fail($sformatf("got %s %h, expected %s", kind_name(out_last), out_data,
                     describe(entry)));
    end else if (entry.trailer) begin
      latency = cycle - entry.last_word_cycle;
      if (latency < 0 || latency > LATENCY_LIMIT) begin
        fail($sformatf("%s came %0d cycles after its last word, limit %0d", describe(entry), latency,
                       LATENCY_LIMIT));
      end
      trailer_cycles.push_back(cycle);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    stream_next++;
  endtask

  // END OF RUN
  task automatic finish_run();
    int interval;
    int events;

    while (segment + 1 < segment_reset.size() && segment_reset[segment + 1] <= cycle) begin
      segment++;
      stream_next = segment_stream[segment];
      readback_next = segment_readback[segment];
    end
    if (stream_next < stream_end()) begin
      fail($sformatf("%0d stream words not seen, first %s", stream_end() - stream_next, describe(stream[stream_next])));
    end
    if (readback_next < readback_end()) begin
      fail($sformatf("%0d readback words not seen, first %h (line %0d)", readback_end() - readback_next,
                     readback[readback_next], readback_line[readback_next]));
    end
    if (out_flags !== final_flags) begin
      fail($sformatf("sticky flags %h, expected %h", out_flags, final_flags));
    end
    if (finished) begin
      return;
    end

    events = trailer_cycles.size();
    $display("%s: %0d cycles, %0d trailers, %0d readback words, largest latency %0d cycles", case_name, last_cycle + 1,
             events, readback.size(), worst_latency);
    if (case_name == "workload") begin
      if (events < 2) begin
        fail("the workload needs two trailers for its figures");
        return;
      end
      interval = (trailer_cycles[events - 1] - trailer_cycles[0] + events - 2) / (events - 1);
      $display("FIGURE event_interval_cycles %0d", interval);
      $display("FIGURE latency_cycles %0d", worst_latency);
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // INPUTS
  task automatic drive_inputs();
    rst_n = !reset_driven(cycle);
    if (!rst_n) begin
      status_skip = -1;
    end
    if (stimulus_word.exists(cycle)) begin
      tower_valid = 1'b1;
      tower_sof = stimulus_sof[cycle];
      tower_data = stimulus_word[cycle];
      track_status(tower_sof, tower_data);
    end else begin
      tower_valid = 1'b0;
      tower_sof = 1'b0;
      tower_data = '0;
    end
  endtask

  // WATCHDOG
  initial begin
    @(posedge clk);
    wait (last_cycle >= 0);
    repeat (RESET_CYCLES + RESET_DEPTH + last_cycle + WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog expired");
  end

  // MAIN SEQUENCE
  initial begin
    for (int i = 0; i < 6; i++) begin
      clear_from[i] = -1;
      clear_until[i] = -1;
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = "tests/cases";
    end
    read_stimulus({case_folder, "/", case_name, ".stim"});
    read_expect({case_folder, "/", case_name, ".expect"});
    match_resets();

    // initial reset, then cycle 0 is the first cycle with sb_ready high
    for (int i = 1; i <= RESET_CYCLES + RESET_DEPTH && !finished; i++) begin
      @(negedge clk);
      sample_outputs();
      rst_n = i >= RESET_CYCLES;
      if (i >= ARM_CYCLE) begin
        check_protocol();
        if (i < RESET_CYCLES + RESET_DEPTH) begin
          assert (!out_ready)
          else fail($sformatf("sb_ready high in cycle %0d of the initial reset", i));
        end else begin
          assert (out_ready)
          else fail($sformatf("sb_ready still low %0d cycles after rst_n rose", RESET_DEPTH));
        end
      end
    end

    cycle = 0;
    started = 1'b1;
    while (!finished) begin
      check_protocol();
      follow_resets();
      check_deadline();
      check_word();
      drive_inputs();
      if (cycle == last_cycle) begin
        finish_run();
      end
      if (!finished) begin
        @(negedge clk);
        cycle++;
        sample_outputs();
      end
    end
  end

endmodule
