// Calibration of each supercluster and the shared port of the calibration SRAM.
module merger_calibration
  import supercluster_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                raw_valid,
  input  logic                raw_end,
  input  logic [SUM_BITS-1:0] raw_et,
  input  logic [6:0]          raw_size,
  input  logic [4:0]          raw_eta,
  input  logic [6:0]          raw_phi,
  input  logic                head_valid,
  input  logic                head_write,
  input  logic [7:0]          head_address,
  input  logic [31:0]         head_data,
  output logic                fifo_pop,
  output logic                table_read_valid,
  output logic [31:0]         table_read_data,
  output logic                out_valid,
  output logic                out_end,
  output logic [SUM_BITS-1:0] out_et,
  output logic [SUM_BITS-1:0] out_raw,
  output logic [6:0]          out_size,
  output logic [4:0]          out_eta,
  output logic [6:0]          out_phi
);

  // Calibration ET bin, msb(ET) - 2 held within 0 to 15
  function automatic logic [3:0] calibration_et_bin(logic [SUM_BITS-1:0] et);
    logic [3:0] bin;
    bin = 4'd0;
    for (int b = 3; b <= 16; b++) begin
      if (et[b]) begin
        bin = 4'(b - 2);
      end
    end
    if (|et[SUM_BITS-1:17]) begin
      bin = 4'd15;
    end
    return bin;
  endfunction

  // SRAM PORT
  // A calibration read takes the port, and the head of the request FIFO waits for the next free cycle.
  logic [3:0]  raw_distance;
  logic [7:0]  calibration_address;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        table_read_issued;

  assign raw_distance = raw_eta[3:0] ^ {4{!raw_eta[4]}};
  assign calibration_address = {raw_distance, calibration_et_bin(raw_et)};
  assign fifo_pop = head_valid && !raw_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      table_read_issued <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      ram_enable <= raw_valid || head_valid;
      ram_write <= fifo_pop && head_write;
      table_read_issued <= fifo_pop && !head_write;
      table_read_valid <= table_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    ram_address <= raw_valid ? calibration_address : head_address;
    ram_write_data <= head_data;
  end

  calibration_ram u_ram (
    .clk(clk),
    .enable(ram_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  assign table_read_data = ram_read_data;

  // PIPELINE
  // Stage 0 holds the SRAM request, 1 the read, 2 the table word, 3 to 6 the product, 7 the offset and 8 the clamp.
  localparam int STAGES = 8;

  logic [STAGES-1:0]                valid_q;
  logic [STAGES-1:0]                end_q;
  logic [STAGES-1:0][SUM_BITS-1:0]  raw_q;
  logic [STAGES-1:0][6:0]           size_q;
  logic [STAGES-1:0][4:0]           eta_q;
  logic [STAGES-1:0][6:0]           phi_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      end_q <= '0;
      out_valid <= 1'b0;
      out_end <= 1'b0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], raw_valid};
      end_q <= {end_q[STAGES-2:0], raw_end};
      out_valid <= valid_q[STAGES-1];
      out_end <= end_q[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    raw_q <= {raw_q[STAGES-2:0], raw_et};
    size_q <= {size_q[STAGES-2:0], raw_size};
    eta_q <= {eta_q[STAGES-2:0], raw_eta};
    phi_q <= {phi_q[STAGES-2:0], raw_phi};
    out_raw <= raw_q[STAGES-1];
    out_size <= size_q[STAGES-1];
    out_eta <= eta_q[STAGES-1];
    out_phi <= phi_q[STAGES-1];
  end

  // TABLE WORD
  localparam int OFFSET_STAGES = 5;

  logic [15:0]                    gain;
  logic [OFFSET_STAGES-1:0][15:0] offset_q;

  always_ff @(posedge clk) begin
    gain <= ram_read_data[31:16];
    offset_q <= {offset_q[OFFSET_STAGES-2:0], ram_read_data[15:0]};
  end

  // PRODUCT
  // The product is a tree of adds over two gain bits at a time, and only its bits 37 to 12 are kept. The low bits
  // of the lowest term pass each add without a carry, so they are left out of its registers.
  logic [SUM_BITS-1:0]      multiplicand;
  logic [7:1][SUM_BITS+1:0] pair;
  logic [SUM_BITS-1:0]      pair_0_high;
  logic [3:1][SUM_BITS+3:0] quad;
  logic [SUM_BITS-1:0]      quad_0_high;
  logic [SUM_BITS+7:0]      octet_1;
  logic [SUM_BITS-1:0]      octet_0_high;
  logic [SUM_BITS+3:0]      product_high;

  logic [7:0][SUM_BITS+1:0] pair_sum;
  logic [SUM_BITS+1:0]      quad_0_sum;
  logic [SUM_BITS+3:0]      octet_0_sum;
  logic [SUM_BITS+7:0]      product_sum;

  assign multiplicand = raw_q[2];

  for (genvar g = 0; g < 8; g++) begin : g_pair
    logic [SUM_BITS-1:0] even;
    logic [SUM_BITS-1:0] odd;

    assign even = gain[2*g] ? multiplicand : '0;
    assign odd = gain[2*g+1] ? multiplicand : '0;
    assign pair_sum[g] = {2'b00, even} + {1'b0, odd, 1'b0};
  end

  // Bits 25 to 2 of the lowest quad, 29 to 4 of the lowest octet and 37 to 8 of the product
  assign quad_0_sum = {2'b00, pair_0_high} + pair[1];
  assign octet_0_sum = {4'd0, quad_0_high} + quad[1];
  assign product_sum = {8'd0, octet_0_high} + octet_1;

  always_ff @(posedge clk) begin
    pair_0_high <= pair_sum[0][SUM_BITS+1:2];
    pair <= pair_sum[7:1];
    quad_0_high <= quad_0_sum[SUM_BITS+1:2];
    for (int h = 1; h < 4; h++) begin
      quad[h] <= (SUM_BITS+4)'(pair[2*h]) + (SUM_BITS+4)'({pair[2*h+1], 2'b00});
    end
    octet_0_high <= octet_0_sum[SUM_BITS+3:4];
    octet_1 <= (SUM_BITS+8)'(quad[2]) + (SUM_BITS+8)'({quad[3], 4'd0});
    product_high <= product_sum[SUM_BITS+7:4];
  end

  // OFFSET AND CLAMP
  logic signed [SUM_BITS+5:0] offset_sum;

  always_ff @(posedge clk) begin
    offset_sum <= signed'({2'b00, product_high}) + (SUM_BITS+6)'(signed'(offset_q[OFFSET_STAGES-1]));
  end

  always_ff @(posedge clk) begin
    if (offset_sum[SUM_BITS+5]) begin
      out_et <= '0;
    end else if (|offset_sum[SUM_BITS+4:SUM_BITS]) begin
      out_et <= '1;
    end else begin
      out_et <= offset_sum[SUM_BITS-1:0];
    end
  end

endmodule
