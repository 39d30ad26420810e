// Configuration packet decoding between events.
module top_packet_decoder
  import supercluster_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] word_data,
  input  logic         packet_word,
  input  logic         event_start,
  input  logic         event_accept,
  input  logic         event_framing,
  input  logic         queue_full,

  output logic         control_write,
  output logic         table_write,
  output logic         table_select,     // 0 window table, 1 calibration table
  output logic [7:0]   item_address,
  output logic [31:0]  item_data,
  output logic         read_push,
  output logic [1:0]   read_target,
  output logic [7:0]   read_address,
  output logic [5:0]   read_count,
  output logic         framing_error,
  output logic         packet_error
);

  logic [3:0]  opcode;
  logic [3:0]  target;
  logic [15:0] address;
  logic [15:0] count;
  logic        recognised;
  logic        target_ok;
  logic        count_ok;
  logic [8:0]  range_end;
  logic        range_ok;

  logic        header_packet_word;
  logic        header_event_start;
  logic        header_event_accept;
  logic        header_event_framing;
  logic        header_recognised;
  logic        header_legal;
  logic        header_write;
  logic        header_read;
  logic [1:0]  header_target;
  logic [7:0]  header_address;
  logic [15:0] header_count;
  logic [31:0] header_item;

  logic        between;          // 0 while hunting
  logic        active;           // payload words still to come
  logic [15:0] remaining;
  logic        writing;          // payload is written, not skipped
  logic [1:0]  write_target;
  logic [7:0]  pointer;
  logic        payload;
  logic        header;
  logic        stray;
  logic [15:0] expected;

  // HEADER FIELDS
  assign opcode = word_data[95:92];
  assign target = word_data[91:88];
  assign address = word_data[79:64];
  assign count = word_data[63:48];

  // RECOGNITION
  // Parity is taken over the bits that are neither zero nor the signature in a header. The signature has even
  // parity, so this equals the parity of the whole word wherever the other two tests pass.
  assign recognised = (word_data[127:96] == HEADER_SIGNATURE)
                    & (word_data[87:80] == 8'd0)
                    & (word_data[47:1] == 47'd0)
                    & ~(^{word_data[95:88], word_data[79:48], word_data[0]});

  // LEGALITY
  assign target_ok = (target == TARGET_CONTROL) | (target == TARGET_WINDOW) | (target == TARGET_CALIBRATION);
  assign count_ok = (count != 16'd0) & (count <= 16'(MAX_PACKET_ITEMS));
  assign range_end = {1'b0, address[7:0]} + {3'b0, count[5:0]};

  always_comb begin
    range_ok = 1'b0;
    if (address[15:8] == 8'd0) begin
      case (target)
        TARGET_CONTROL: range_ok = range_end <= 9'(CONTROL_WORDS);
        TARGET_WINDOW: range_ok = range_end <= 9'(WINDOW_ENTRIES);
        default: range_ok = range_end <= 9'(CALIBRATION_WORDS);
      endcase
    end
  end

  // HEADER STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_packet_word <= 1'b0;
      header_event_start <= 1'b0;
      header_event_accept <= 1'b0;
      header_event_framing <= 1'b0;
    end else begin
      header_packet_word <= packet_word;
      header_event_start <= event_start;
      header_event_accept <= event_accept;
      header_event_framing <= event_framing;
    end
  end

  always_ff @(posedge clk) begin
    header_recognised <= recognised;
    header_legal <= ((opcode == OPCODE_WRITE) | (opcode == OPCODE_READ)) & target_ok & count_ok & range_ok;
    header_write <= opcode == OPCODE_WRITE;
    header_read <= opcode == OPCODE_READ;
    header_target <= target[1:0];
    header_address <= address[7:0];
    header_count <= count;
    header_item <= word_data[31:0];
  end

  // WORD CLASSES
  assign payload = header_packet_word & active;
  assign header = header_packet_word & ~active & header_recognised;
  assign stray = header_packet_word & ~active & ~header_recognised;
  assign expected = (header_legal ? header_write : ~header_read) ? header_count : 16'd0;

  // PACKET STATE
  // A read has no payload, so a refused read skips nothing. Any other refused header skips its count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      between <= 1'b0;
      active <= 1'b0;
      remaining <= '0;
      writing <= 1'b0;
      write_target <= '0;
      pointer <= '0;
    end else begin
      if (header_event_accept) begin
        between <= 1'b1;
      end else if (header_event_framing || (stray && between)) begin
        between <= 1'b0;
      end

      if (header_event_start) begin
        active <= 1'b0;
      end else if (payload) begin
        active <= remaining != 16'd1;
        remaining <= remaining - 16'd1;
        pointer <= pointer + 8'd1;
      end else if (header) begin
        active <= expected != 16'd0;
        remaining <= expected;
        writing <= header_legal;
        write_target <= header_target;
        pointer <= header_address;
      end
    end
  end

  // WRITES
  assign control_write = payload & writing & (write_target == 2'd0);
  assign table_write = payload & writing & (write_target != 2'd0);
  assign table_select = write_target[1];
  assign item_address = pointer;
  assign item_data = header_item;

  // READS
  assign read_push = header & header_legal & header_read & ~queue_full;
  assign read_target = header_target;
  assign read_address = header_address;
  assign read_count = header_count[5:0];

  // ERRORS
  assign framing_error = header_event_framing | (stray & between);
  assign packet_error = header & (~header_legal | (header_read & queue_full));

endmodule
