// Table requests to the merger, writes ahead of readback reads.
module top_table_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_write,
  input  logic        write_select,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        table_read,
  input  logic        read_select,
  input  logic [7:0]  read_address,

  output logic        cfg_req_valid,
  output logic        cfg_req_write,
  output logic        cfg_req_table,
  output logic [7:0]  cfg_req_address,
  output logic [31:0] cfg_req_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_valid <= 1'b0;
    end else begin
      cfg_req_valid <= table_write | table_read;
    end
  end

  always_ff @(posedge clk) begin
    cfg_req_write <= table_write;
    cfg_req_table <= table_write ? write_select : read_select;
    cfg_req_address <= table_write ? write_address : read_address;
    cfg_req_data <= write_data;
  end

endmodule
