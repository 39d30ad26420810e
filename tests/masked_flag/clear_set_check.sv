// Ingest, packet decoder and control registers wired as in the top, with every other input free
module clear_set_check (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         sb_ready,
  input  logic         tower_valid,
  input  logic         tower_sof,
  input  logic [127:0] tower_data,
  input  logic         queue_full,
  input  logic [2:0]   event_flags
);

  logic [127:0] word_data;
  logic         packet_word;
  logic         event_write;
  logic         flagged_write;
  logic [1:0]   event_tile;
  logic [5:0]   event_row;
  logic         event_half;
  logic         event_reverse;
  logic         event_start;
  logic         event_accept;
  logic         event_framing;
  logic         event_complete;
  logic [7:0]   complete_event;

  top_ingest u_ingest (
    .clk(clk), .rst_n(core_rst_n), .sb_ready(sb_ready), .tower_valid(tower_valid), .tower_sof(tower_sof),
    .tower_data(tower_data), .word_data(word_data), .packet_word(packet_word), .event_write(event_write),
    .flagged_write(flagged_write), .event_tile(event_tile), .event_row(event_row), .event_half(event_half),
    .event_reverse(event_reverse), .event_start(event_start), .event_accept(event_accept),
    .event_framing(event_framing), .event_complete(event_complete), .complete_event(complete_event)
  );

  logic        control_write;
  logic        table_write;
  logic        write_select;
  logic [7:0]  item_address;
  logic [31:0] item_data;
  logic        read_push;
  logic [1:0]  read_target;
  logic [7:0]  read_address;
  logic [5:0]  read_count;
  logic        framing_error;
  logic        packet_error;

  top_packet_decoder u_packet_decoder (
    .clk(clk), .rst_n(core_rst_n), .word_data(word_data), .packet_word(packet_word), .event_start(event_start),
    .event_accept(event_accept), .event_framing(event_framing), .queue_full(queue_full),
    .control_write(control_write), .table_write(table_write), .table_select(write_select),
    .item_address(item_address), .item_data(item_data), .read_push(read_push), .read_target(read_target),
    .read_address(read_address), .read_count(read_count), .framing_error(framing_error),
    .packet_error(packet_error)
  );

  logic [9:0]  seed_threshold;
  logic [9:0]  neighbour_threshold;
  logic        mask_enable;
  logic [5:0]  status;
  logic [31:0] status_word;

  // read port held on the status register, so that bit 6 of its word is the masked flag
  top_control_registers u_control_registers (
    .clk(clk), .rst_n(core_rst_n), .control_write(control_write), .write_address(item_address[1:0]),
    .write_data(item_data), .framing_error(framing_error), .packet_error(packet_error), .event_flags(event_flags),
    .event_complete(event_complete), .flagged_write(flagged_write), .read_address(2'd1),
    .seed_threshold(seed_threshold), .neighbour_threshold(neighbour_threshold), .mask_enable(mask_enable),
    .status(status), .read_data(status_word)
  );

  // CLEAR-WINS SHADOW
  logic clear;
  logic set;
  logic clear_wins;
  logic reset_seen = 1'b0;

  assign clear = control_write && item_address[1:0] == 2'd1 && item_data[6];
  assign set = flagged_write && mask_enable;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      clear_wins <= 1'b0;
      reset_seen <= 1'b1;
    end else begin
      clear_wins <= (clear_wins | set) & ~clear;
    end
  end

  // PROPERTIES
  always_comb begin
    if (reset_seen) begin
      assert (!(clear && flagged_write));
      assert (status_word[6] == clear_wins);
    end
  end

endmodule
