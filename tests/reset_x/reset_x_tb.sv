module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import supercluster_pkg::*;

  localparam int UNKNOWN_CYCLES = 3;    // rst_n unknown, every register still X
  localparam int RESET_CYCLES = 2;      // one cycle is the minimum
  localparam int RESET_DEPTH = 4;       // rst_n port to every register
  localparam logic [7:0] TOP_REVISION = 8'd5;
  localparam int EVENT_CYCLE = 8;
  localparam int RUN_CYCLES = 900;      // from the first ready cycle, past the event's trailer
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic tower_valid = 1'bx;
  logic tower_sof = 1'bx;
  logic [127:0] tower_data = 'x;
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

  always #0.5 clk = ~clk;

  // STIMULUS
  // One cluster across the eta edge between tiles 0 and 1, seeded at eta 15, phi 10.
  function automatic logic [9:0] tower_et(input int eta, input int phi);
    if (eta == 15 && phi == 10) begin
      return 10'd200;
    end
    if (eta >= 13 && eta <= 18 && phi >= 8 && phi <= 12) begin
      return 10'd30;
    end
    return 10'd0;
  endfunction

  function automatic logic [127:0] event_word(input int w);
    logic [127:0] word;

    // Every tower carries the bad-channel flag, so that an unknown mask_enable would reach the outputs.
    word = '0;
    for (int i = 0; i < 8; i++) begin
      word[16*i +: 10] = tower_et(8 * (w % 4) + i, w / 4);
      word[16*i + 15] = 1'b1;
    end
    return word;
  endfunction

  // Reads of one control register each, counted from the first ready cycle: the thresholds with mask_enable, the
  // status and the identity, then the status again after the trailer. Bit 6 of the status (masked towers) has no
  // port, so these reads are the only check that it is known.
  localparam int READS = 4;
  localparam int READ_CYCLES [READS] = '{2, 3, 4, 860};
  localparam logic [15:0] READ_ADDRESSES [READS] = '{16'd0, 16'd1, 16'd2, 16'd1};
  localparam logic [31:0] READ_VALUES [READS] = '{{6'd0, NEIGHBOUR_THRESHOLD_RESET, 6'd0, SEED_THRESHOLD_RESET},
                                                  32'd0, {IDENTITY, TOP_REVISION, 8'(SWEEP_ROWS)}, 32'd0};

  function automatic logic [127:0] read_header(input int item);
    logic [127:0] word;

    word = '0;
    word[127:96] = HEADER_SIGNATURE;
    word[95:92] = OPCODE_READ;
    word[91:88] = TARGET_CONTROL;
    word[79:64] = READ_ADDRESSES[item];
    word[63:48] = 16'd1;
    word[0] = ^word;
    return word;
  endfunction

  // CHECKS
  int cycle;
  int checked = 0;
  int errors = 0;
  int trailers = 0;
  int readbacks = 0;
  logic [63:0] trailer_word = 'x;

  task automatic check_controls(input string phase);
    checked++;
    if ($isunknown({sc_valid, sc_last, sc_readback, sb_ready, sb_framing_error, sb_packet_error, sb_seed_overflow,
                    sb_sc_overflow, sb_sweep_limit})) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $error("%s cycle %0d: sc_valid %b sc_last %b sc_readback %b sb_ready %b flags %b%b%b%b%b", phase, cycle,
               sc_valid, sc_last, sc_readback, sb_ready, sb_framing_error, sb_packet_error, sb_seed_overflow,
               sb_sc_overflow, sb_sweep_limit);
      end
    end
    // The calibration table has no reset value, so a supercluster's calibrated ET (bits 21:0) may be unknown here.
    if (sc_valid === 1'b1 && (sc_last === 1'b1 ? $isunknown(sc_data) : $isunknown(sc_data[63:22]))) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $error("%s cycle %0d: sc_data %h", phase, cycle, sc_data);
      end
    end
    if (sc_valid === 1'b1 && sc_last === 1'b1) begin
      trailers++;
      trailer_word = sc_data;
    end
    if (sc_valid === 1'b1 && sc_readback === 1'b1) begin
      if (readbacks >= READS || sc_data[51:0] !== {4'd0, READ_ADDRESSES[readbacks], READ_VALUES[readbacks]}) begin
        errors++;
        $error("cycle %0d: readback word %h", cycle, sc_data);
      end
      readbacks++;
    end
  endtask

  // SEQUENCE
  // Inputs are driven on the falling edge, outputs sampled there too. The tower inputs stay unknown until
  // the first ready cycle, because the ingest ignores every word while sb_ready is low.
  initial begin
    repeat (UNKNOWN_CYCLES) @(negedge clk);

    rst_n = 1'b0;
    for (cycle = 0; cycle < RESET_CYCLES + RESET_DEPTH; cycle++) begin
      if (cycle > RESET_DEPTH) begin
        check_controls("reset");
      end
      @(negedge clk);
      if (cycle + 1 == RESET_CYCLES) begin
        rst_n = 1'b1;
      end
    end

    // cycle 0 is the first cycle with sb_ready high
    for (cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      check_controls("run");
      if (cycle == 0 && sb_ready !== 1'b1) begin
        errors++;
        $error("sb_ready is %b %0d cycles after rst_n rose", sb_ready, RESET_DEPTH);
      end
      tower_valid = 1'b0;
      tower_sof = 1'b0;
      tower_data = '0;
      foreach (READ_CYCLES[i]) begin
        if (cycle == READ_CYCLES[i]) begin
          tower_valid = 1'b1;
          tower_data = read_header(i);
        end
      end
      if (cycle >= EVENT_CYCLE && cycle < EVENT_CYCLE + EVENT_WORDS) begin
        tower_valid = 1'b1;
        tower_sof = cycle == EVENT_CYCLE;
        tower_data = event_word(cycle - EVENT_CYCLE);
      end
      @(negedge clk);
    end

    // the run must have carried a trailer and every readback word
    if (trailers != 1) begin
      errors++;
      $error("%0d trailers, expected one", trailers);
    end
    if (readbacks != READS) begin
      errors++;
      $error("%0d readback words, expected %0d", readbacks, READS);
    end
    $display("RESET-X: reset of %0d cycles from an unknown start, %0d cycles checked, %0d trailer (%h), %0d readbacks",
             RESET_CYCLES, checked, trailers, trailer_word, readbacks);
    if (errors > 0) begin
      $display("RESET-X FAIL: %0d errors", errors);
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
