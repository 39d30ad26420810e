module link_probe #(
  parameter string NAME = "",
  parameter int WIDTH = 16,
  parameter int LIMIT = 4,
  parameter int TIMEOUT = 40
) (
  input  logic             clk,
  input  logic             final_write,   // the sender writes its last group in place at the next edge
  input  logic [WIDTH-1:0] sent,          // the sender's boundary labels for this link
  input  logic             port_valid,    // the sender's xchg_*_valid_out and kind
  input  logic [1:0]       port_kind,
  input  logic             arrived_valid, // the neighbour's input registers
  input  logic [1:0]       arrived_kind,
  input  logic [WIDTH-1:0] arrived
);

  localparam logic [1:0] KIND_LABELS = 2'd1;

  int edges = 0;
  int write_edge = -1;
  logic [WIDTH-1:0] snapshot;
  int sweeps = 0;
  int worst = -1;
  int worst_port = -1;
  int port_edge = -1;
  int errors = 0;

  // Sampled on the falling edge, with edges counting the rising edges so far
  always @(negedge clk) begin
    edges++;
    if (write_edge >= 0 && edges == write_edge) begin
      snapshot = sent;
      port_edge = -1;
    end
    if (write_edge >= 0 && edges > write_edge && port_edge < 0 && port_valid === 1'b1 &&
        port_kind === KIND_LABELS) begin
      port_edge = edges;
      if (port_edge - write_edge > worst_port) begin
        worst_port = port_edge - write_edge;
      end
    end
    if (write_edge >= 0 && edges > write_edge && arrived_valid === 1'b1 && arrived_kind === KIND_LABELS) begin
      sweeps++;
      if (edges - write_edge > worst) begin
        worst = edges - write_edge;
      end
      if (edges - write_edge > LIMIT) begin
        errors++;
        $error("%s: labels of sweep %0d reached the neighbour %0d cycles after the last array write, limit %0d", NAME,
               sweeps, edges - write_edge, LIMIT);
      end
      if (arrived !== snapshot) begin
        errors++;
        $error("%s: the round %0d cycles after sweep %0d carries other labels than the sweep made", NAME,
               edges - write_edge, sweeps);
      end
      write_edge = -1;
    end else if (write_edge >= 0 && edges - write_edge > TIMEOUT) begin
      errors++;
      $error("%s: no label round within %0d cycles of sweep %0d", NAME, TIMEOUT, sweeps + 1);
      write_edge = -1;
    end
    if (final_write === 1'b1) begin
      if (write_edge >= 0) begin
        errors++;
        $error("%s: a sweep ended before the labels of the one before arrived", NAME);
      end
      write_edge = edges + 1;
    end
  end

endmodule
