// Calibration table requests waiting for the SRAM port, in the order received.
module merger_table_fifo
  import supercluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic        push_write,
  input  logic [7:0]  push_address,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic        head_write,
  output logic [7:0]  head_address,
  output logic [31:0] head_data
);

  localparam int POINTER_BITS = 5;
  localparam int ENTRY_BITS = 1 + 8 + 32;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [TABLE_FIFO_DEPTH-1:0][ENTRY_BITS-1:0] entries;

  // STORAGE
  for (genvar entry = 0; entry < TABLE_FIFO_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {push_write, push_address, push_data};
    end

    assign entries[entry] = entry_q;
  end

  assign {head_write, head_address, head_data} = entries[read_pointer];
  assign head_valid = count != '0;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

endmodule
