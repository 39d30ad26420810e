// Readback queue, one item at a time, with control registers answered locally.
module top_readback
  import supercluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_push,
  input  logic [1:0]  read_target,
  input  logic [7:0]  read_address,
  input  logic [5:0]  read_count,
  input  logic [31:0] control_data,
  input  logic        table_write,     // the table port is taken this cycle
  input  logic        rb_valid,
  input  logic [31:0] rb_data,
  input  logic        readback_taken,

  output logic        queue_full,
  output logic [1:0]  control_address,
  output logic        table_read,
  output logic        table_select,
  output logic [7:0]  table_address,
  output logic        readback_valid,
  output logic [63:0] readback_word
);

  localparam int DEPTH = READBACK_QUEUE_DEPTH;

  logic [1:0]  queue_target [DEPTH];
  logic [7:0]  queue_address [DEPTH];
  logic [5:0]  queue_count [DEPTH];
  logic [2:0]  head;             // with a wrap bit
  logic [2:0]  tail;
  logic [2:0]  packets;          // queued or in service

  logic        item_valid;       // a packet is in service
  logic [1:0]  item_target;
  logic [7:0]  item_address;
  logic [5:0]  items_left;
  logic        response_valid;
  logic [31:0] response_data;
  logic        waiting;          // a table read is out

  logic        load;
  logic        word_free;
  logic        control_item;
  logic        produce;
  logic        done;
  logic [1:0]  word_target;
  logic [7:0]  word_address;
  logic [31:0] word_data;

  // QUEUE
  // The packet in service still counts against the depth until its last word is formed.
  assign queue_full = packets == 3'(DEPTH);
  assign load = ~item_valid & (head != tail);

  always_ff @(posedge clk) begin
    if (read_push) begin
      queue_target[tail[1:0]] <= read_target;
      queue_address[tail[1:0]] <= read_address;
      queue_count[tail[1:0]] <= read_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      packets <= '0;
    end else begin
      if (read_push) begin
        tail <= tail + 3'd1;
      end
      if (load) begin
        head <= head + 3'd1;
      end
      packets <= packets + 3'(read_push) - 3'(done);
    end
  end

  // SERVICE
  assign word_free = ~readback_valid | readback_taken;
  assign control_item = item_valid & ~waiting & (item_target == 2'd0) & word_free;
  assign table_read = item_valid & ~waiting & (item_target != 2'd0) & word_free & ~table_write;
  assign produce = control_item | (waiting & response_valid);
  assign done = produce & (items_left == 6'd1);

  assign control_address = item_address[1:0];
  assign table_select = item_target[1];
  assign table_address = item_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (load) begin
      item_valid <= 1'b1;
    end else if (done) begin
      item_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      item_target <= queue_target[head[1:0]];
      item_address <= queue_address[head[1:0]];
      items_left <= queue_count[head[1:0]];
    end else if (produce) begin
      item_address <= item_address + 8'd1;
      items_left <= items_left - 6'd1;
    end
  end

  // The merger's answer is registered at the top's side before use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= rb_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= rb_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (table_read) begin
      waiting <= 1'b1;
    end else if (response_valid) begin
      waiting <= 1'b0;
    end
  end

  // READBACK WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= produce | (readback_valid & ~readback_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      word_target <= item_target;
      word_address <= item_address;
      word_data <= waiting ? response_data : control_data;
    end
  end

  assign readback_word = {12'd0, 2'd0, word_target, 8'd0, word_address, word_data};

endmodule
