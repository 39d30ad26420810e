// Exchange link registers of the tile towards its eta, phi and diagonal neighbours.
module tile_exchange
  import supercluster_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  et_round,
  input  logic [TILE_ROWS*ET_BITS-1:0]          edge_column_et,
  input  logic [TILE_COLUMNS*ET_BITS-1:0]       first_row_et,
  input  logic [TILE_COLUMNS*ET_BITS-1:0]       last_row_et,
  input  logic                                  label_round,
  input  logic                                  seed_round,
  input  logic                                  own_change,
  input  logic [TILE_ROWS*LABEL_BITS-1:0]       edge_column_labels,
  input  logic [TILE_COLUMNS*LABEL_BITS-1:0]    first_row_labels,
  input  logic [TILE_COLUMNS*LABEL_BITS-1:0]    last_row_labels,
  input  logic [2:0]                            partial_valid_out,
  input  logic [3*(4+SUM_BITS)-1:0]             partial_data_out,
  output logic                                  xchg_eta_valid_out,
  output logic [1:0]                            xchg_eta_kind_out,
  output logic                                  xchg_eta_change_out,
  output logic [TILE_ROWS*LABEL_BITS-1:0]       xchg_eta_data_out,
  output logic                                  xchg_phi_valid_out,
  output logic [1:0]                            xchg_phi_kind_out,
  output logic                                  xchg_phi_change_out,
  output logic [2*TILE_COLUMNS*LABEL_BITS-1:0]  xchg_phi_data_out,
  output logic                                  xchg_diag_valid_out,
  output logic [1:0]                            xchg_diag_kind_out,
  output logic                                  xchg_diag_change_out,
  output logic [2*LABEL_BITS-1:0]               xchg_diag_data_out,
  input  logic                                  xchg_eta_valid_in,
  input  logic [1:0]                            xchg_eta_kind_in,
  input  logic                                  xchg_eta_change_in,
  input  logic [TILE_ROWS*LABEL_BITS-1:0]       xchg_eta_data_in,
  input  logic                                  xchg_phi_valid_in,
  input  logic [1:0]                            xchg_phi_kind_in,
  input  logic                                  xchg_phi_change_in,
  input  logic [2*TILE_COLUMNS*LABEL_BITS-1:0]  xchg_phi_data_in,
  input  logic                                  xchg_diag_valid_in,
  input  logic [1:0]                            xchg_diag_kind_in,
  input  logic                                  xchg_diag_change_in,
  input  logic [2*LABEL_BITS-1:0]               xchg_diag_data_in,
  output logic [TILE_ROWS*LABEL_BITS-1:0]       halo_column,
  output logic [TILE_COLUMNS*LABEL_BITS-1:0]    halo_above,
  output logic [TILE_COLUMNS*LABEL_BITS-1:0]    halo_below,
  output logic [2*LABEL_BITS-1:0]               halo_corners,
  output logic                                  any_change,
  output logic [2:0]                            partial_valid_in,
  output logic [3*(4+SUM_BITS)-1:0]             partial_data_in
);

  localparam int COLUMNS = TILE_COLUMNS;
  localparam int ROWS = TILE_ROWS;
  localparam int RECORD_BITS = 4 + SUM_BITS;
  localparam logic [1:0] KIND_ET = 2'd0;
  localparam logic [1:0] KIND_LABELS = 2'd1;
  localparam logic [1:0] KIND_PARTIAL = 2'd2;

  // ROUND WORDS
  logic [ROWS-1:0][LABEL_BITS-1:0]       eta_et_words;
  logic [2*COLUMNS-1:0][LABEL_BITS-1:0]  phi_et_words;
  logic [1:0][LABEL_BITS-1:0]            diag_et_words;
  logic [ROWS-1:0][LABEL_BITS-1:0]       edge_labels;

  assign edge_labels = edge_column_labels;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      eta_et_words[r] = LABEL_BITS'(edge_column_et[ET_BITS*r +: ET_BITS]);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      phi_et_words[c] = LABEL_BITS'(first_row_et[ET_BITS*c +: ET_BITS]);
      phi_et_words[COLUMNS+c] = LABEL_BITS'(last_row_et[ET_BITS*c +: ET_BITS]);
    end
    diag_et_words[0] = LABEL_BITS'(edge_column_et[0 +: ET_BITS]);
    diag_et_words[1] = LABEL_BITS'(edge_column_et[ET_BITS*(ROWS-1) +: ET_BITS]);
  end

  // OUTPUT REGISTERS
  logic [2:0]                    link_valid;
  logic [2:0][1:0]               link_kind;
  logic                          link_change;
  logic [2:0]                    change_out;    // one register a pin, as the pins lie on two edges
  logic [ROWS*LABEL_BITS-1:0]    eta_data;
  logic [2*COLUMNS*LABEL_BITS-1:0] phi_data;
  logic [2*LABEL_BITS-1:0]       diag_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
      link_kind <= '0;
      link_change <= 1'b0;
      change_out <= '0;
    end else begin
      if (et_round) begin
        link_valid <= 3'b111;
        link_kind <= {3{KIND_ET}};
        link_change <= 1'b0;
        change_out <= '0;
      end else if (label_round) begin
        link_valid <= 3'b111;
        link_kind <= {3{KIND_LABELS}};
        link_change <= seed_round | own_change;
        change_out <= {3{seed_round | own_change}};
      end else begin
        link_valid <= partial_valid_out;
        for (int k = 0; k < 3; k++) begin
          if (partial_valid_out[k]) begin
            link_kind[k] <= KIND_PARTIAL;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (et_round) begin
      eta_data <= eta_et_words;
      phi_data <= phi_et_words;
      diag_data <= diag_et_words;
    end else if (label_round) begin
      eta_data <= edge_column_labels;
      phi_data <= {last_row_labels, first_row_labels};
      diag_data <= {edge_labels[ROWS-1], edge_labels[0]};
    end else begin
      if (partial_valid_out[0]) begin
        eta_data[RECORD_BITS-1:0] <= partial_data_out[0 +: RECORD_BITS];
      end
      if (partial_valid_out[1]) begin
        phi_data[RECORD_BITS-1:0] <= partial_data_out[RECORD_BITS +: RECORD_BITS];
      end
      if (partial_valid_out[2]) begin
        diag_data[RECORD_BITS-1:0] <= partial_data_out[2*RECORD_BITS +: RECORD_BITS];
      end
    end
  end

  assign xchg_eta_valid_out = link_valid[0];
  assign xchg_phi_valid_out = link_valid[1];
  assign xchg_diag_valid_out = link_valid[2];
  assign xchg_eta_kind_out = link_kind[0];
  assign xchg_phi_kind_out = link_kind[1];
  assign xchg_diag_kind_out = link_kind[2];
  assign xchg_eta_change_out = change_out[0];
  assign xchg_phi_change_out = change_out[1];
  assign xchg_diag_change_out = change_out[2];
  assign xchg_eta_data_out = eta_data;
  assign xchg_phi_data_out = phi_data;
  assign xchg_diag_data_out = diag_data;

  // INPUT REGISTERS
  // The neighbours hold their output registers between rounds, so the input registers load every cycle
  // and keep the last round as the halo.
  logic [2:0]                      in_valid;
  logic [2:0][1:0]                 in_kind;
  logic [2:0]                      in_change;
  logic [ROWS*LABEL_BITS-1:0]      in_eta_data;
  logic [2*COLUMNS*LABEL_BITS-1:0] in_phi_data;
  logic [2*LABEL_BITS-1:0]         in_diag_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_kind <= '0;
      in_change <= '0;
    end else begin
      in_valid <= {xchg_diag_valid_in, xchg_phi_valid_in, xchg_eta_valid_in};
      in_kind <= {xchg_diag_kind_in, xchg_phi_kind_in, xchg_eta_kind_in};
      in_change <= {xchg_diag_change_in, xchg_phi_change_in, xchg_eta_change_in};
    end
  end

  always_ff @(posedge clk) begin
    in_eta_data <= xchg_eta_data_in;
    in_phi_data <= xchg_phi_data_in;
    in_diag_data <= xchg_diag_data_in;
  end

  assign halo_column = in_eta_data;
  assign halo_above = in_phi_data[0 +: COLUMNS*LABEL_BITS];
  assign halo_below = in_phi_data[COLUMNS*LABEL_BITS +: COLUMNS*LABEL_BITS];
  assign halo_corners = in_diag_data;
  assign any_change = link_change | (|in_change);

  // PARTIAL RECORDS
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      partial_valid_in[k] = in_valid[k] & (in_kind[k] == KIND_PARTIAL);
    end
  end

  assign partial_data_in = {in_diag_data[RECORD_BITS-1:0], in_phi_data[RECORD_BITS-1:0],
                            in_eta_data[RECORD_BITS-1:0]};

endmodule
