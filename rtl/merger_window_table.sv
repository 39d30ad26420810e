// Pending window table, its four event copies and the lookups into them.
module merger_window_table
  import supercluster_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_valid,
  input  logic [5:0] write_address,
  input  logic [7:0] write_data,
  input  logic [5:0] read_address,
  output logic [7:0] read_data,
  input  logic       copy_valid,
  input  logic [1:0] copy_index,
  input  logic [1:0] round_copy,
  input  logic [5:0] round_address,
  output logic [7:0] round_entry
);

  localparam int COPIES = 4;

  logic [WINDOW_ENTRIES-1:0][7:0]             pending;
  logic [7:0]                                 pending_data;
  logic [COPIES-1:0][WINDOW_ENTRIES-1:0][7:0] copies;

  // PENDING TABLE
  // Every entry's gate opens during reset, so the reset value is loaded through the data input.
  assign pending_data = rst_n ? write_data : WINDOW_ENTRY_RESET;

  for (genvar entry = 0; entry < WINDOW_ENTRIES; entry++) begin : g_pending
    logic       entry_clk;
    logic       entry_enable;
    logic [7:0] entry_q;

    assign entry_enable = !rst_n || (write_valid && write_address == 6'(entry));

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= pending_data;
    end

    assign pending[entry] = entry_q;
  end

  // READBACK
  // The read address is decoded into a register ahead of the select, because the 64-way select decoded in
  // the cycle of the request missed the clock. The table is read a cycle later, and requests come one a
  // cycle, so no write lands between the request and the read.
  logic [WINDOW_ENTRIES-1:0] read_entry;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
      read_entry[entry] <= read_address == 6'(entry);
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < WINDOW_ENTRIES; entry++)
      if (read_entry[entry])
        read_data = read_data | pending[entry];
  end

  // EVENT COPIES
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic                           copy_clk;
    logic [WINDOW_ENTRIES-1:0][7:0] copy_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(copy_valid && copy_index == 2'(copy)),
      .test_enable(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy_q <= pending;
    end

    assign copies[copy] = copy_q;
  end

  // ROUND LOOKUP
  always_ff @(posedge clk) begin
    round_entry <= copies[round_copy][round_address];
  end

endmodule
