module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int EXTRA_CYCLES = 64;   // bits checked on each chain beyond its own length
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  logic [WIDTH-1:0] scan_out;

  // The functional inputs float: with scan_en high every flop takes its SI pin.
  `SCAN_LEVEL dut (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // CHAIN TABLE
  int chain_port [$];
  int chain_length [$];
  bit chain_inverted [$];
  int longest = 0;
  int shortest = 0;

  task automatic read_chains(input string path);
    int file;
    int port;
    int length;
    int inverted;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: cannot open the chain table %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d", port, length, inverted) != 3 || port < 0 || port >= WIDTH || length < 1) begin
        $fatal(1, "SCAN-SHIFT FAIL: bad line in %s: %s", path, line);
      end
      chain_port.push_back(port);
      chain_length.push_back(length);
      chain_inverted.push_back(inverted[0]);
      if (length > longest) begin
        longest = length;
      end
      if (shortest == 0 || length < shortest) begin
        shortest = length;
      end
    end
    $fclose(file);
    if (chain_port.size() == 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: %s lists no chain", path);
    end
  endtask

  // PATTERNS
  // Each chain gets its own pseudo-random sequence, so that a chain one flop short or long, or two
  // chains crossed, give wrong bits within a few cycles.
  logic [15:0] lfsr [$];
  bit history [$][$];

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // SHIFT
  string chains_path;
  int cycles;
  int checked;
  int errors;
  int expected;
  logic observed;
  int chain_errors [$];
  string wrong_ports;

  initial begin
    if (!$value$plusargs("chains=%s", chains_path)) begin
      $fatal(1, "SCAN-SHIFT FAIL: no +chains= table given");
    end
    read_chains(chains_path);
    foreach (chain_port[k]) begin
      lfsr.push_back(16'hACE1 ^ 16'(k * 40503) | 16'h0001);
      history.push_back({});
      chain_errors.push_back(0);
    end

    cycles = longest + EXTRA_CYCLES;
    checked = 0;
    errors = 0;
    for (int n = 0; n < cycles; n++) begin
      // outputs after n rising edges, then the inputs of the next edge
      foreach (chain_port[k]) begin
        if (n >= chain_length[k]) begin
          expected = history[k][n - chain_length[k]] ^ chain_inverted[k];
          observed = scan_out[chain_port[k]];
          if (observed !== 1'(expected)) begin
            errors++;
            chain_errors[k]++;
            if (errors <= REPORT_LIMIT) begin
              $error("scan_out[%0d] after %0d shifts is %b, expected %0d (chain of %0d flops%s)", chain_port[k], n,
                     observed, expected, chain_length[k], chain_inverted[k] ? ", inverted" : "");
            end
          end
          checked++;
        end
      end
      foreach (chain_port[k]) begin
        scan_in[chain_port[k]] = lfsr[k][0];
        history[k].push_back(lfsr[k][0]);
        lfsr[k] = lfsr_next(lfsr[k]);
      end
      @(negedge clk);
    end

    $display("SCAN-SHIFT: %0d chains of %0d to %0d flops, %0d shifts, %0d output bits checked, %0d wrong",
             chain_port.size(), shortest, longest, cycles, checked, errors);
    if (errors > 0) begin
      wrong_ports = "";
      foreach (chain_port[k]) begin
        if (chain_errors[k] > 0) begin
          wrong_ports = {wrong_ports, $sformatf(" scan_out[%0d]:%0d", chain_port[k], chain_errors[k])};
        end
      end
      $display("SCAN-SHIFT: wrong bits at%s", wrong_ports);
      $display("SCAN-SHIFT FAIL");
    end else begin
      $display("SCAN-SHIFT PASS");
    end
    $finish;
  end

endmodule
