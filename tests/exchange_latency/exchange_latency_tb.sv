module exchange_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import supercluster_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_DEPTH = 4;
  localparam int LABEL_LIMIT = 4;                   // last array write of a sweep to the neighbour's input registers
  localparam int INTERVAL_LIMIT = EVENT_PERIOD;     // mean trailer spacing
  localparam int LATENCY_LIMIT = 2 * EVENT_PERIOD;  // last tower word to trailer
  localparam int CORNER_EVENT_CYCLE = 4;
  localparam int CORNER_LAST_CYCLE = 799;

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
  logic [4:0] flags;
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
    .sb_framing_error(flags[0]),
    .sb_packet_error(flags[1]),
    .sb_seed_overflow(flags[2]),
    .sb_sc_overflow(flags[3]),
    .sb_sweep_limit(flags[4]),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  // LINK PROBES
  // Every tile sends on its three links, to tiles t xor 1 (eta), t xor 2 (phi) and t xor 3 (diagonal).
  `define ETA_PROBE(INSTANCE, LABEL, FROM, TO) \
    link_probe #(.NAME(LABEL), .WIDTH(TILE_ROWS * LABEL_BITS), .LIMIT(LABEL_LIMIT)) INSTANCE ( \
      .clk(clk), \
      .final_write(FROM.u_sweep_engine.second_final), \
      .sent(FROM.u_sweep_engine.edge_column_labels), \
      .port_valid(FROM.xchg_eta_valid_out), \
      .port_kind(FROM.xchg_eta_kind_out), \
      .arrived_valid(TO.u_exchange.in_valid[0]), \
      .arrived_kind(TO.u_exchange.in_kind[0]), \
      .arrived(TO.u_exchange.in_eta_data) \
    );

  `define PHI_PROBE(INSTANCE, LABEL, FROM, TO) \
    link_probe #(.NAME(LABEL), .WIDTH(2 * TILE_COLUMNS * LABEL_BITS), .LIMIT(LABEL_LIMIT)) INSTANCE ( \
      .clk(clk), \
      .final_write(FROM.u_sweep_engine.second_final), \
      .sent({FROM.u_sweep_engine.last_row_labels, FROM.u_sweep_engine.first_row_labels}), \
      .port_valid(FROM.xchg_phi_valid_out), \
      .port_kind(FROM.xchg_phi_kind_out), \
      .arrived_valid(TO.u_exchange.in_valid[1]), \
      .arrived_kind(TO.u_exchange.in_kind[1]), \
      .arrived(TO.u_exchange.in_phi_data) \
    );

  `define DIAG_PROBE(INSTANCE, LABEL, FROM, TO) \
    link_probe #(.NAME(LABEL), .WIDTH(2 * LABEL_BITS), .LIMIT(LABEL_LIMIT)) INSTANCE ( \
      .clk(clk), \
      .final_write(FROM.u_sweep_engine.second_final), \
      .sent({FROM.u_sweep_engine.edge_column_labels[(TILE_ROWS - 1) * LABEL_BITS +: LABEL_BITS], \
             FROM.u_sweep_engine.edge_column_labels[0 +: LABEL_BITS]}), \
      .port_valid(FROM.xchg_diag_valid_out), \
      .port_kind(FROM.xchg_diag_kind_out), \
      .arrived_valid(TO.u_exchange.in_valid[2]), \
      .arrived_kind(TO.u_exchange.in_kind[2]), \
      .arrived(TO.u_exchange.in_diag_data) \
    );

  `ETA_PROBE(eta_0, "tile 0 to 1, eta", dut.u_tile_0, dut.u_tile_1)
  `ETA_PROBE(eta_1, "tile 1 to 0, eta", dut.u_tile_1, dut.u_tile_0)
  `ETA_PROBE(eta_2, "tile 2 to 3, eta", dut.u_tile_2, dut.u_tile_3)
  `ETA_PROBE(eta_3, "tile 3 to 2, eta", dut.u_tile_3, dut.u_tile_2)
  `PHI_PROBE(phi_0, "tile 0 to 2, phi", dut.u_tile_0, dut.u_tile_2)
  `PHI_PROBE(phi_1, "tile 1 to 3, phi", dut.u_tile_1, dut.u_tile_3)
  `PHI_PROBE(phi_2, "tile 2 to 0, phi", dut.u_tile_2, dut.u_tile_0)
  `PHI_PROBE(phi_3, "tile 3 to 1, phi", dut.u_tile_3, dut.u_tile_1)
  `DIAG_PROBE(diag_0, "tile 0 to 3, diagonal", dut.u_tile_0, dut.u_tile_3)
  `DIAG_PROBE(diag_1, "tile 1 to 2, diagonal", dut.u_tile_1, dut.u_tile_2)
  `DIAG_PROBE(diag_2, "tile 2 to 1, diagonal", dut.u_tile_2, dut.u_tile_1)
  `DIAG_PROBE(diag_3, "tile 3 to 0, diagonal", dut.u_tile_3, dut.u_tile_0)

  // STIMULUS
  // A case file of the top testbench (+stimulus=PATH), driven as that bench drives it, or else one cluster around
  // the centre corner, seeded at eta 15, phi 35, which grows into all four tiles.
  logic [127:0] stimulus_word [int];
  bit stimulus_sof [int];
  int last_cycle = -1;
  string source;
  int errors = 0;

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

  // Only W and E lines are taken. The trailers are matched to the events in order, which a reset would break.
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
      errors++;
      $display("EXCHANGE-LATENCY: cannot open %s", path);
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
        errors++;
        $display("EXCHANGE-LATENCY: %s line %0d follows the E line", path, line_number);
        break;
      end
      if (line[0] == "W") begin
        status = $sscanf(line, "W %d %d %h", at, value, word);
        if (status != 3 || fields(line) != 4 || at <= previous || value > 1) begin
          errors++;
          $display("EXCHANGE-LATENCY: %s line %0d: bad W line", path, line_number);
          break;
        end
        stimulus_word[at] = word;
        stimulus_sof[at] = value[0];
        previous = at;
      end else if (line[0] == "E") begin
        status = $sscanf(line, "E %d", at);
        if (status != 1 || fields(line) != 2 || at < previous) begin
          errors++;
          $display("EXCHANGE-LATENCY: %s line %0d: bad E line", path, line_number);
          break;
        end
        last_cycle = at;
      end else begin
        errors++;
        $display("EXCHANGE-LATENCY: %s line %0d: this check takes W and E lines only", path, line_number);
        break;
      end
    end
    $fclose(file);
    if (last_cycle < 0 && errors == 0) begin
      errors++;
      $display("EXCHANGE-LATENCY: %s has no E line", path);
    end
  endtask

  function automatic logic [9:0] corner_et(input int eta, input int phi);
    if (eta == 15 && phi == 35) begin
      return 10'd300;
    end
    if (eta >= 11 && eta <= 20 && phi >= 31 && phi <= 40) begin
      return 10'd25;
    end
    return 10'd0;
  endfunction

  task automatic make_corner_event();
    logic [127:0] word;

    for (int w = 0; w < EVENT_WORDS; w++) begin
      word = '0;
      for (int i = 0; i < 8; i++) begin
        word[16*i +: 10] = corner_et(8 * (w % 4) + i, w / 4);
      end
      stimulus_word[CORNER_EVENT_CYCLE + w] = word;
      stimulus_sof[CORNER_EVENT_CYCLE + w] = w == 0;
    end
    last_cycle = CORNER_LAST_CYCLE;
  endtask

  // EVENTS
  // An event is an sof word followed by its other 287 words in consecutive cycles. Its number counts the
  // 324-cycle slots from the first sof, as the trailer carries it.
  int event_number [$];
  int event_last_word [$];

  task automatic find_events();
    int first_sof;
    bit complete;

    first_sof = -1;
    foreach (stimulus_word[at]) begin
      if (stimulus_sof[at]) begin
        if (first_sof < 0) begin
          first_sof = at;
        end
        complete = 1'b1;
        for (int w = 1; w < EVENT_WORDS; w++) begin
          if (!stimulus_word.exists(at + w) || stimulus_sof[at + w]) begin
            complete = 1'b0;
          end
        end
        if (complete) begin
          event_number.push_back(((at - first_sof + EVENT_PERIOD / 2) / EVENT_PERIOD) % 256);
          event_last_word.push_back(at + EVENT_WORDS - 1);
        end
      end
    end
  endtask

  // RESULTS
  int sweeps [12];
  int worst [12];
  int port [12];
  string names [12];
  int trailer_cycle [$];
  logic [63:0] trailer_word [$];

  function automatic string padded(input string text, input int width);
    string result;

    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  task automatic report();
    int label_latency;
    int latency;
    int worst_latency;
    int interval;
    int trailers;
    int trailer_sweeps;

    names = '{eta_0.NAME, eta_1.NAME, eta_2.NAME, eta_3.NAME, phi_0.NAME, phi_1.NAME, phi_2.NAME, phi_3.NAME,
              diag_0.NAME, diag_1.NAME, diag_2.NAME, diag_3.NAME};
    sweeps = '{eta_0.sweeps, eta_1.sweeps, eta_2.sweeps, eta_3.sweeps, phi_0.sweeps, phi_1.sweeps, phi_2.sweeps,
               phi_3.sweeps, diag_0.sweeps, diag_1.sweeps, diag_2.sweeps, diag_3.sweeps};
    worst = '{eta_0.worst, eta_1.worst, eta_2.worst, eta_3.worst, phi_0.worst, phi_1.worst, phi_2.worst,
              phi_3.worst, diag_0.worst, diag_1.worst, diag_2.worst, diag_3.worst};
    port = '{eta_0.worst_port, eta_1.worst_port, eta_2.worst_port, eta_3.worst_port, phi_0.worst_port,
             phi_1.worst_port, phi_2.worst_port, phi_3.worst_port, diag_0.worst_port, diag_1.worst_port,
             diag_2.worst_port, diag_3.worst_port};
    errors += eta_0.errors + eta_1.errors + eta_2.errors + eta_3.errors + phi_0.errors + phi_1.errors +
              phi_2.errors + phi_3.errors + diag_0.errors + diag_1.errors + diag_2.errors + diag_3.errors;

    // Every link must have carried the labels of every sweep, or nothing was measured.
    label_latency = -1;
    foreach (sweeps[i]) begin
      if (sweeps[i] == 0 || sweeps[i] != sweeps[0]) begin
        errors++;
        $display("EXCHANGE-LATENCY: link %s measured %0d sweeps, link %s %0d", names[i], sweeps[i], names[0],
                 sweeps[0]);
      end
      if (worst[i] > label_latency) begin
        label_latency = worst[i];
      end
    end

    // Trailers in event order, each with its event's number
    trailers = trailer_cycle.size();
    trailer_sweeps = 0;
    worst_latency = -1;
    if (trailers != event_number.size()) begin
      errors++;
      $display("EXCHANGE-LATENCY: %0d trailers for %0d events", trailers, event_number.size());
    end
    for (int k = 0; k < trailers && k < event_number.size(); k++) begin
      latency = trailer_cycle[k] - event_last_word[k];
      if (trailer_word[k][7:0] != 8'(event_number[k])) begin
        errors++;
        $display("EXCHANGE-LATENCY: trailer %0d in cycle %0d carries event %0d, expected %0d", k, trailer_cycle[k],
                 trailer_word[k][7:0], event_number[k]);
      end
      if (latency < 0 || latency > LATENCY_LIMIT) begin
        errors++;
        $display("EXCHANGE-LATENCY: trailer %0d came %0d cycles after its last tower word, limit %0d", k, latency,
                 LATENCY_LIMIT);
      end
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      trailer_sweeps += int'(trailer_word[k][19:16]);
    end
    if (trailer_sweeps != sweeps[0]) begin
      errors++;
      $display("EXCHANGE-LATENCY: the trailers count %0d sweeps, the links measured %0d", trailer_sweeps, sweeps[0]);
    end

    $display("EXCHANGE-LATENCY: %s, %0d cycles, events %0d, trailers %0d, sweeps on each of 12 links %0d", source,
             last_cycle + 1, event_number.size(), trailers, sweeps[0]);
    for (int i = 0; i < 12; i++) begin
      $display("EXCHANGE-LATENCY: %s %0d cycles to the neighbour's input registers, %0d to the sender's port",
               padded(names[i], 22), worst[i], port[i]);
    end

    // The figures of a throughput run, the interval as the top testbench rounds it
    if (event_number.size() >= 2) begin
      if (trailers < 2) begin
        errors++;
        $display("EXCHANGE-LATENCY: %0d trailers give no event interval", trailers);
      end else begin
        interval = (trailer_cycle[trailers - 1] - trailer_cycle[0] + trailers - 2) / (trailers - 1);
        $display("EXCHANGE-LATENCY FIGURE label_latency_cycles %0d", label_latency);
        $display("EXCHANGE-LATENCY FIGURE event_interval_cycles %0d", interval);
        $display("EXCHANGE-LATENCY FIGURE latency_cycles %0d", worst_latency);
        if (interval > INTERVAL_LIMIT) begin
          errors++;
          $display("EXCHANGE-LATENCY: event interval %0d cycles, limit %0d", interval, INTERVAL_LIMIT);
        end
      end
    end else begin
      $display("EXCHANGE-LATENCY: largest label latency %0d cycles, limit %0d", label_latency, LABEL_LIMIT);
    end
    if (label_latency > LABEL_LIMIT) begin
      errors++;
      $display("EXCHANGE-LATENCY: label latency %0d cycles, limit %0d", label_latency, LABEL_LIMIT);
    end

    if (errors > 0) begin
      $display("EXCHANGE-LATENCY FAIL: %0d errors", errors);
    end else begin
      $display("EXCHANGE-LATENCY PASS");
    end
  endtask

  // SEQUENCE
  // Reset and cycle numbering as in the top testbench: rst_n rises after 8 cycles, and cycle 0 is the fourth
  // cycle after that, the first with sb_ready high.
  initial begin
    if ($value$plusargs("stimulus=%s", source)) begin
      read_stimulus(source);
    end else begin
      source = "corner cluster";
      make_corner_event();
    end
    find_events();
    if (errors > 0) begin
      $display("EXCHANGE-LATENCY FAIL: stimulus unusable");
      $finish;
    end

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_DEPTH) @(negedge clk);
    if (sb_ready !== 1'b1) begin
      errors++;
      $display("EXCHANGE-LATENCY: sb_ready is %b %0d cycles after reset", sb_ready, RESET_DEPTH);
    end

    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      if (sc_valid === 1'b1 && sc_last === 1'b1) begin
        trailer_cycle.push_back(cycle);
        trailer_word.push_back(sc_data);
      end
      if (stimulus_word.exists(cycle)) begin
        tower_valid = 1'b1;
        tower_sof = stimulus_sof[cycle];
        tower_data = stimulus_word[cycle];
      end else begin
        tower_valid = 1'b0;
        tower_sof = 1'b0;
        tower_data = '0;
      end
      @(negedge clk);
    end

    report();
    $finish;
  end

endmodule
