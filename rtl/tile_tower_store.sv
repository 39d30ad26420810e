// Two event buffers of the tile's towers in four banks, with the boundary ET of the event being written.
module tile_tower_store
  import supercluster_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          write_valid,
  input  logic [5:0]                    write_row,
  input  logic                          write_half,
  input  logic [8*TOWER_BITS-1:0]       write_data,
  input  logic                          capture_valid,
  input  logic [5:0]                    capture_row,
  input  logic                          capture_half,
  input  logic                          event_done,
  input  logic                          start_accept,
  input  logic                          read_enable,
  input  logic [5:0]                    read_row,
  input  logic                          read_accumulate,
  output logic                          store_valid,
  output logic                          store_accumulate,
  output logic                          row_valid,
  output logic [5:0]                    row_index,
  output logic                          row_accumulate,
  output logic [TILE_COLUMNS*ET_BITS-1:0] row_et,
  output logic [TILE_ROWS*ET_BITS-1:0]  edge_column_et,
  output logic [TILE_COLUMNS*ET_BITS-1:0] first_row_et,
  output logic [TILE_COLUMNS*ET_BITS-1:0] last_row_et
);

  localparam int COLUMNS = TILE_COLUMNS;
  localparam int ROWS = TILE_ROWS;
  localparam int BANKS = 4;
  localparam int BANK_TOWERS = COLUMNS / BANKS;
  localparam int BANK_BITS = BANK_TOWERS * TOWER_BITS;

  // BUFFER SELECT
  logic write_buffer;
  logic read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      if (event_done) begin
        write_buffer <= ~write_buffer;
      end
      if (start_accept) begin
        read_buffer <= write_buffer;
      end
    end
  end

  // BANKS
  // A word written in the cycle of event_done belongs to the next event, so it goes to the new buffer.
  // Row 0 of the completed buffer is read in that same cycle, ahead of the read counter.
  logic [BANKS-1:0][BANK_BITS-1:0] read_data;
  logic                            write_target;
  logic                            read_on;
  logic [6:0]                      read_address;

  assign write_target = write_buffer ^ event_done;
  assign read_on = read_enable | start_accept;
  assign read_address = start_accept ? {write_buffer, 6'd0} : {read_buffer, read_row};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tower_store_ram u_ram (
      .clk(clk),
      .write_enable(write_valid & (write_half == 1'(b / 2))),
      .write_address({write_target, write_row}),
      .write_data(write_data[BANK_BITS*(b%2) +: BANK_BITS]),
      .read_enable(read_on),
      .read_address(read_address),
      .read_data(read_data[b])
    );
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      store_valid <= read_on;
      row_valid <= store_valid;
    end
  end

  logic [5:0] store_row;

  always_ff @(posedge clk) begin
    store_row <= read_address[5:0];
    store_accumulate <= read_accumulate & ~start_accept;
    row_index <= store_row;
    row_accumulate <= store_accumulate;
  end

  always_ff @(posedge clk) begin
    if (store_valid) begin
      for (int c = 0; c < COLUMNS; c++) begin
        row_et[ET_BITS*c +: ET_BITS] <= read_data[c / BANK_TOWERS][TOWER_BITS*(c % BANK_TOWERS) +: ET_BITS];
      end
    end
  end

  // BOUNDARY ET CAPTURE
  // One copy is enough because the ET round reads it in the cycle of event_done, before any word of the
  // next event arrives. Column 15 of rows 0 and 35 is kept once, in the column copy.
  logic [ROWS-1:0][ET_BITS-1:0]      edge_column;
  logic [COLUMNS-2:0][ET_BITS-1:0]   first_row;
  logic [COLUMNS-2:0][ET_BITS-1:0]   last_row;

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (capture_valid & capture_half & (capture_row == 6'(r))) begin
        edge_column[r] <= write_data[TOWER_BITS*7 +: ET_BITS];
      end
    end
    for (int c = 0; c < COLUMNS - 1; c++) begin
      if (capture_valid & (capture_half == 1'(c / 8)) & (capture_row == 6'd0)) begin
        first_row[c] <= write_data[TOWER_BITS*(c % 8) +: ET_BITS];
      end
      if (capture_valid & (capture_half == 1'(c / 8)) & (capture_row == 6'(ROWS - 1))) begin
        last_row[c] <= write_data[TOWER_BITS*(c % 8) +: ET_BITS];
      end
    end
  end

  assign edge_column_et = edge_column;
  assign first_row_et = {edge_column[0], first_row};
  assign last_row_et = {edge_column[ROWS-1], last_row};

endmodule
