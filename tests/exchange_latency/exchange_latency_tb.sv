module exchange_latency_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import supercluster_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RESET_DEPTH = 4;
  localparam int LATENCY_LIMIT = 4;     // last array write of a sweep to the neighbour's input registers
  localparam int EVENT_CYCLE = 4;       // counted from the first ready cycle
  localparam int RUN_CYCLES = 800;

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
    link_probe #(.NAME(LABEL), .WIDTH(TILE_ROWS * LABEL_BITS), .LIMIT(LATENCY_LIMIT)) INSTANCE ( \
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
    link_probe #(.NAME(LABEL), .WIDTH(2 * TILE_COLUMNS * LABEL_BITS), .LIMIT(LATENCY_LIMIT)) INSTANCE ( \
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
    link_probe #(.NAME(LABEL), .WIDTH(2 * LABEL_BITS), .LIMIT(LATENCY_LIMIT)) INSTANCE ( \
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
  // One cluster around the centre corner, seeded at eta 15, phi 35, which grows into all four tiles.
  function automatic logic [9:0] tower_et(input int eta, input int phi);
    if (eta == 15 && phi == 35) begin
      return 10'd300;
    end
    if (eta >= 11 && eta <= 20 && phi >= 31 && phi <= 40) begin
      return 10'd25;
    end
    return 10'd0;
  endfunction

  function automatic logic [127:0] event_word(input int w);
    logic [127:0] word;

    word = '0;
    for (int i = 0; i < 8; i++) begin
      word[16*i +: 10] = tower_et(8 * (w % 4) + i, w / 4);
    end
    return word;
  endfunction

  // SEQUENCE
  int sweeps [12];
  int worst [12];
  int port [12];
  string names [12];
  int errors;
  int trailers = 0;
  logic [63:0] trailer_word = 'x;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RESET_DEPTH) @(negedge clk);
    if (sb_ready !== 1'b1) begin
      $fatal(1, "EXCHANGE-LATENCY FAIL: sb_ready is %b %0d cycles after reset", sb_ready, RESET_DEPTH);
    end

    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      if (sc_valid === 1'b1 && sc_last === 1'b1) begin
        trailers++;
        trailer_word = sc_data;
      end
      tower_valid = cycle >= EVENT_CYCLE && cycle < EVENT_CYCLE + EVENT_WORDS;
      tower_sof = cycle == EVENT_CYCLE;
      tower_data = tower_valid ? event_word(cycle - EVENT_CYCLE) : '0;
      @(negedge clk);
    end

    names = '{eta_0.NAME, eta_1.NAME, eta_2.NAME, eta_3.NAME, phi_0.NAME, phi_1.NAME, phi_2.NAME, phi_3.NAME,
              diag_0.NAME, diag_1.NAME, diag_2.NAME, diag_3.NAME};
    sweeps = '{eta_0.sweeps, eta_1.sweeps, eta_2.sweeps, eta_3.sweeps, phi_0.sweeps, phi_1.sweeps, phi_2.sweeps,
               phi_3.sweeps, diag_0.sweeps, diag_1.sweeps, diag_2.sweeps, diag_3.sweeps};
    worst = '{eta_0.worst, eta_1.worst, eta_2.worst, eta_3.worst, phi_0.worst, phi_1.worst, phi_2.worst,
              phi_3.worst, diag_0.worst, diag_1.worst, diag_2.worst, diag_3.worst};
    port = '{eta_0.worst_port, eta_1.worst_port, eta_2.worst_port, eta_3.worst_port, phi_0.worst_port,
             phi_1.worst_port, phi_2.worst_port, phi_3.worst_port, diag_0.worst_port, diag_1.worst_port,
             diag_2.worst_port, diag_3.worst_port};
    errors = eta_0.errors + eta_1.errors + eta_2.errors + eta_3.errors + phi_0.errors + phi_1.errors + phi_2.errors +
             phi_3.errors + diag_0.errors + diag_1.errors + diag_2.errors + diag_3.errors;

    // Every link must have carried the labels of every sweep, or nothing was measured.
    foreach (sweeps[i]) begin
      if (sweeps[i] == 0 || sweeps[i] != sweeps[0]) begin
        errors++;
        $error("link %0d measured %0d sweeps, link 0 %0d", i, sweeps[i], sweeps[0]);
      end
    end
    if (trailers != 1 || trailer_word[19:16] != 4'(sweeps[0])) begin
      errors++;
      $error("%0d trailers, last %h, for %0d sweeps measured", trailers, trailer_word, sweeps[0]);
    end

    $display("EXCHANGE-LATENCY: %0d sweeps on each of 12 links, limit %0d cycles from the last array write", sweeps[0],
             LATENCY_LIMIT);
    for (int i = 0; i < 12; i++) begin
      $display("EXCHANGE-LATENCY: %-22s %0d cycles to the neighbour's input registers, %0d to the sender's port",
               names[i], worst[i], port[i]);
    end
    if (errors > 0) begin
      $display("EXCHANGE-LATENCY FAIL: %0d errors", errors);
    end else begin
      $display("EXCHANGE-LATENCY PASS");
    end
    $finish;
  end

endmodule
