// Supercluster merger: collects the tiles' clusters, merges, calibrates and sorts them.
module cluster_merger
  import supercluster_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0]                    cluster_valid,
  input  logic [15:0]                   cluster_index,
  input  logic [87:0]                   cluster_et,
  input  logic [19:0]                   cluster_eta,
  input  logic [27:0]                   cluster_phi,
  input  logic [3:0]                    cluster_done,
  input  logic [7:0]                    cluster_event,
  input  logic [7:0]                    cluster_flags,
  input  logic [3:0]                    cluster_sweeps,
  input  logic                          cfg_req_valid,
  input  logic                          cfg_req_write,
  input  logic                          cfg_req_table,
  input  logic [7:0]                    cfg_req_address,
  input  logic [31:0]                   cfg_req_data,
  input  logic                          cfg_event_valid,
  input  logic [7:0]                    cfg_event,
  output logic                          rb_valid,
  output logic [31:0]                   rb_data,
  output logic                          out_valid,
  output logic                          out_last,
  output logic [62:0]                   out_data,
  input  logic                          scan_en,
  input  logic [SCAN_CHAINS_MERGER-1:0] scan_in,
  output logic [SCAN_CHAINS_MERGER-1:0] scan_out
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT REGISTERS
  logic [3:0]  cluster_valid_q;
  logic [15:0] cluster_index_q;
  logic [87:0] cluster_et_q;
  logic [19:0] cluster_eta_q;
  logic [27:0] cluster_phi_q;
  logic [3:0]  cluster_done_q;
  logic [7:0]  cluster_event_q;
  logic [7:0]  cluster_flags_q;
  logic [3:0]  cluster_sweeps_q;
  logic        cfg_req_valid_q;
  logic        cfg_req_write_q;
  logic        cfg_req_table_q;
  logic [7:0]  cfg_req_address_q;
  logic [31:0] cfg_req_data_q;
  logic        cfg_event_valid_q;
  logic [1:0]  cfg_event_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cluster_valid_q <= '0;
      cluster_done_q <= '0;
      cfg_req_valid_q <= 1'b0;
      cfg_event_valid_q <= 1'b0;
    end else begin
      cluster_valid_q <= cluster_valid;
      cluster_done_q <= cluster_done;
      cfg_req_valid_q <= cfg_req_valid;
      cfg_event_valid_q <= cfg_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    cluster_index_q <= cluster_index;
    cluster_et_q <= cluster_et;
    cluster_eta_q <= cluster_eta;
    cluster_phi_q <= cluster_phi;
    cluster_event_q <= cluster_event;
    cluster_flags_q <= cluster_flags;
    cluster_sweeps_q <= cluster_sweeps;
    cfg_req_write_q <= cfg_req_write;
    cfg_req_table_q <= cfg_req_table;
    cfg_req_address_q <= cfg_req_address;
    cfg_req_data_q <= cfg_req_data;
    cfg_event_q <= cfg_event[1:0];
  end

  // TABLE REQUESTS
  logic window_write;
  logic window_read;
  logic window_answer;
  logic table_push;

  assign window_write = cfg_req_valid_q && cfg_req_write_q && !cfg_req_table_q;
  assign window_read = cfg_req_valid_q && !cfg_req_write_q && !cfg_req_table_q;
  assign table_push = cfg_req_valid_q && cfg_req_table_q;

  // The window table's read data is registered once inside, so its answer waits a cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_answer <= 1'b0;
    end else begin
      window_answer <= window_read;
    end
  end

  // COLLECTION
  logic [CLUSTERS-1:0][SUM_BITS-1:0] record_et;
  logic [CLUSTERS-1:0][2:0]          record_et_bin;
  logic [CLUSTERS-1:0][4:0]          record_eta;
  logic [CLUSTERS-1:0][6:0]          record_phi;
  logic                              event_start;
  logic [CLUSTERS-1:0]               start_present;
  logic [7:0]                        event_number;
  logic [1:0]                        event_flags;
  logic [3:0]                        event_sweeps;
  logic                              event_sent;

  merger_collect u_collect (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .cluster_valid(cluster_valid_q),
    .cluster_index(cluster_index_q),
    .cluster_et(cluster_et_q),
    .cluster_eta(cluster_eta_q),
    .cluster_phi(cluster_phi_q),
    .cluster_done(cluster_done_q),
    .cluster_event(cluster_event_q),
    .cluster_flags(cluster_flags_q),
    .cluster_sweeps(cluster_sweeps_q),
    .event_sent(event_sent),
    .record_et(record_et),
    .record_et_bin(record_et_bin),
    .record_eta(record_eta),
    .record_phi(record_phi),
    .start(event_start),
    .start_present(start_present),
    .event_number(event_number),
    .event_flags(event_flags),
    .event_sweeps(event_sweeps)
  );

  // WINDOW TABLE
  logic [7:0] window_read_data;
  logic [5:0] round_address;
  logic [7:0] round_entry;

  merger_window_table u_window_table (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .write_valid(window_write),
    .write_address(cfg_req_address_q[5:0]),
    .write_data(cfg_req_data_q[7:0]),
    .read_address(cfg_req_address_q[5:0]),
    .read_data(window_read_data),
    .copy_valid(cfg_event_valid_q),
    .copy_index(cfg_event_q),
    .round_copy(event_number[1:0]),
    .round_address(round_address),
    .round_entry(round_entry)
  );

  // ROUNDS
  logic                absorb_valid;
  logic                rounds_end;
  logic [CLUSTERS-1:0] absorbed;
  logic [4:0]          absorb_eta;
  logic [6:0]          absorb_phi;
  logic [3:0]          sc_count;
  logic                sc_overflow;

  merger_rounds u_rounds (
    .clk(clk),
    .rst_n(reset_n),
    .start(event_start),
    .start_present(start_present),
    .record_et(record_et),
    .record_et_bin(record_et_bin),
    .record_eta(record_eta),
    .record_phi(record_phi),
    .round_address(round_address),
    .round_entry(round_entry),
    .absorb_valid(absorb_valid),
    .absorb_end(rounds_end),
    .absorbed(absorbed),
    .absorb_eta(absorb_eta),
    .absorb_phi(absorb_phi),
    .sc_count(sc_count),
    .sc_overflow(sc_overflow)
  );

  // ABSORBED SUM
  logic                raw_valid;
  logic                raw_end;
  logic [SUM_BITS-1:0] raw_et;
  logic [6:0]          raw_size;
  logic [4:0]          raw_eta;
  logic [6:0]          raw_phi;

  merger_sum u_sum (
    .clk(clk),
    .rst_n(reset_n),
    .in_valid(absorb_valid),
    .in_end(rounds_end),
    .absorbed(absorbed),
    .record_et(record_et),
    .in_eta(absorb_eta),
    .in_phi(absorb_phi),
    .raw_valid(raw_valid),
    .raw_end(raw_end),
    .raw_et(raw_et),
    .raw_size(raw_size),
    .raw_eta(raw_eta),
    .raw_phi(raw_phi)
  );

  // TABLE REQUEST FIFO
  logic        fifo_pop;
  logic        head_valid;
  logic        head_write;
  logic [7:0]  head_address;
  logic [31:0] head_data;

  merger_table_fifo u_table_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(table_push),
    .push_write(cfg_req_write_q),
    .push_address(cfg_req_address_q),
    .push_data(cfg_req_data_q),
    .pop(fifo_pop),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_address(head_address),
    .head_data(head_data)
  );

  // CALIBRATION
  logic                table_read_valid;
  logic [31:0]         table_read_data;
  logic                calibrated_valid;
  logic                calibrated_end;
  logic [SUM_BITS-1:0] calibrated_et;
  logic [SUM_BITS-1:0] calibrated_raw;
  logic [6:0]          calibrated_size;
  logic [4:0]          calibrated_eta;
  logic [6:0]          calibrated_phi;

  merger_calibration u_calibration (
    .clk(clk),
    .rst_n(reset_n),
    .raw_valid(raw_valid),
    .raw_end(raw_end),
    .raw_et(raw_et),
    .raw_size(raw_size),
    .raw_eta(raw_eta),
    .raw_phi(raw_phi),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_address(head_address),
    .head_data(head_data),
    .fifo_pop(fifo_pop),
    .table_read_valid(table_read_valid),
    .table_read_data(table_read_data),
    .out_valid(calibrated_valid),
    .out_end(calibrated_end),
    .out_et(calibrated_et),
    .out_raw(calibrated_raw),
    .out_size(calibrated_size),
    .out_eta(calibrated_eta),
    .out_phi(calibrated_phi)
  );

  // SORT
  logic        sort_done;
  logic [3:0]  read_index;
  logic [62:0] read_word;

  merger_sort u_sort (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .clear(event_start),
    .in_valid(calibrated_valid),
    .in_end(calibrated_end),
    .in_word({calibrated_size, calibrated_phi, calibrated_eta, calibrated_raw, calibrated_et}),
    .done(sort_done),
    .read_index(read_index),
    .read_word(read_word)
  );

  // OUTPUT STREAM
  logic        word_valid;
  logic        word_last;
  logic [62:0] word_data;

  merger_output u_output (
    .clk(clk),
    .rst_n(reset_n),
    .sort_done(sort_done),
    .sc_count(sc_count),
    .sc_overflow(sc_overflow),
    .event_number(event_number),
    .event_flags(event_flags),
    .event_sweeps(event_sweeps),
    .read_index(read_index),
    .read_word(read_word),
    .word_valid(word_valid),
    .word_last(word_last),
    .word_data(word_data),
    .event_sent(event_sent)
  );

  // OUTPUT REGISTERS
  // Window reads and table reads are never outstanding together, because the next read waits for the last answer.
  // The top two bits of every output word are zero and get no register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rb_valid <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      rb_valid <= window_answer || table_read_valid;
      out_valid <= word_valid;
      out_last <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    rb_data <= table_read_valid ? table_read_data : {24'd0, window_read_data};
    out_data[62:0] <= word_data;
  end


  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

endmodule
