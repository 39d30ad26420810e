module event_count_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import supercluster_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 16;          // cycles from the release of rst_n to sb_ready
  localparam int READ_OFFSET = 304;         // header cycle in each slot, 16 cycles after word 287
  localparam int READ_LIMIT = 200;          // header to its readback word
  localparam int DRAIN_CYCLES = 2 * EVENT_PERIOD;
  localparam int DEFAULT_EVENTS = 16385;
  localparam int REPORT_LIMIT = 10;
  localparam logic [15:0] EVENTS_ADDRESS = 16'd3;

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

  // READ PACKET
  // One item, the event count
  function automatic logic [127:0] read_header();
    logic [127:0] word;

    word = '0;
    word[127:96] = HEADER_SIGNATURE;
    word[95:92] = OPCODE_READ;
    word[91:88] = TARGET_CONTROL;
    word[79:64] = EVENTS_ADDRESS;
    word[63:48] = 16'd1;
    word[0] = ^word;
    return word;
  endfunction

  // CHECKS
  // The count is read after every event. Each read expects the number of events sent before its header, since an
  // event is counted within a few cycles of its last word and the next one starts 20 cycles after the header.
  int events = DEFAULT_EVENTS;
  int cycle = 0;
  int errors = 0;
  int reads = 0;
  int wrong = 0;
  int trailers = 0;
  int read_cycle [$];
  int expected_count [$];
  logic [31:0] wrong_bits = '0;
  logic [31:0] seen_one = '0;
  logic [31:0] seen_zero = '0;

  task automatic fail(input string reason);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("EVENT-COUNT: cycle %0d: %s", cycle, reason);
    end
  endtask

  task automatic observe();
    logic [31:0] expected;
    logic [31:0] value;

    if ($isunknown({sc_valid, sc_last, sc_readback})) begin
      fail($sformatf("output controls unknown, sc_valid %b sc_last %b sc_readback %b", sc_valid, sc_last,
                     sc_readback));
      return;
    end
    if (sc_valid && sc_last) begin
      trailers++;
    end
    if (sc_valid && sc_readback) begin
      if (expected_count.size() == 0) begin
        fail($sformatf("readback word %h without a read", sc_data));
        return;
      end
      expected = 32'(expected_count.pop_front());
      void'(read_cycle.pop_front());
      value = sc_data[31:0];
      reads++;
      if (sc_data[63:32] !== {12'd0, 4'(TARGET_CONTROL), EVENTS_ADDRESS}) begin
        fail($sformatf("readback word %h does not carry target 0, address 3", sc_data));
      end
      if (value !== expected) begin
        wrong++;
        wrong_bits |= value ^ expected;
        fail($sformatf("event count reads 0x%08h after %0d events, expected 0x%08h", value, expected, expected));
      end else begin
        seen_one |= value;
        seen_zero |= ~value;
        if (expected == 32'd16383 || expected == 32'd16384 || expected == 32'(events)) begin
          $display("EVENT-COUNT: count 0x%08h after %0d events", value, expected);
        end
      end
    end
    if (read_cycle.size() > 0 && cycle - read_cycle[0] > READ_LIMIT) begin
      fail($sformatf("no readback word within %0d cycles of the read in cycle %0d", READ_LIMIT, read_cycle[0]));
      void'(read_cycle.pop_front());
      void'(expected_count.pop_front());
    end
  endtask

  // One cycle: outputs are sampled before the next inputs are set, half a cycle before the edge
  task automatic step(input logic valid, input logic sof, input logic [127:0] data);
    observe();
    tower_valid = valid;
    tower_sof = sof;
    tower_data = data;
    @(negedge clk);
    cycle++;
  endtask

  task automatic send_read(input int count);
    read_cycle.push_back(cycle);
    expected_count.push_back(count);
    step(1'b1, 1'b0, read_header());
  endtask

  // WATCHDOG
  int watchdog_cycles = 0;
  int clock_edges = 0;

  always @(posedge clk) begin
    clock_edges++;
    if (watchdog_cycles > 0 && clock_edges > watchdog_cycles) begin
      $display("EVENT-COUNT FAIL: watchdog after %0d clock edges, %0d reads answered", clock_edges, reads);
      $finish;
    end
  end

  // SEQUENCE
  // Every event has all-zero towers, which the block accepts and answers with a trailer alone. A slot holds the
  // event's 288 words, an idle gap with the read header, and starts again 324 cycles after the sof.
  initial begin
    int ready_wait;

    void'($value$plusargs("events=%d", events));
    if (events < 1) begin
      $display("EVENT-COUNT FAIL: +events=%0d, at least one event is needed", events);
      $finish;
    end
    watchdog_cycles = (events + 2) * EVENT_PERIOD + RESET_CYCLES + READY_LIMIT + 2 * DRAIN_CYCLES;

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ready_wait = 0;
    while (sb_ready !== 1'b1 && ready_wait < READY_LIMIT) begin
      @(negedge clk);
      ready_wait++;
    end
    if (sb_ready !== 1'b1) begin
      $display("EVENT-COUNT FAIL: sb_ready is %b %0d cycles after reset", sb_ready, READY_LIMIT);
      $finish;
    end

    // Count after reset, before the first event
    send_read(0);
    repeat (EVENT_PERIOD - 1) step(1'b0, 1'b0, '0);

    for (int k = 1; k <= events; k++) begin
      for (int slot_cycle = 0; slot_cycle < EVENT_PERIOD; slot_cycle++) begin
        if (slot_cycle < EVENT_WORDS) begin
          step(1'b1, slot_cycle == 0, '0);
        end else if (slot_cycle == READ_OFFSET) begin
          send_read(k);
        end else begin
          step(1'b0, 1'b0, '0);
        end
      end
    end
    repeat (DRAIN_CYCLES) step(1'b0, 1'b0, '0);

    // Summary
    if (expected_count.size() > 0) begin
      fail($sformatf("%0d reads unanswered", expected_count.size()));
    end
    if (trailers != events) begin
      fail($sformatf("%0d trailers for %0d events", trailers, events));
    end
    if (flags !== 5'd0) begin
      fail($sformatf("sticky flags %b (sweep limit, supercluster overflow, seed overflow, packet, framing)", flags));
    end
    $display("EVENT-COUNT: %0d events, %0d cycles, %0d reads answered, %0d trailers", events, cycle, reads, trailers);
    $display("EVENT-COUNT: bits read as one 0x%08h, as zero 0x%08h", seen_one, seen_zero);
    if (wrong > 0) begin
      $display("EVENT-COUNT FAIL: %0d wrong counts, differing bits 0x%08h", wrong, wrong_bits);
    end else if (errors > 0) begin
      $display("EVENT-COUNT FAIL: %0d errors", errors);
    end else if (events >= 16385 && (seen_one & 32'h7FFF) != 32'h7FFF) begin
      $display("EVENT-COUNT FAIL: bits 0 to 14 were not all read as one, 0x%08h", seen_one);
    end else begin
      $display("EVENT-COUNT PASS");
    end
    $finish;
  end

endmodule
