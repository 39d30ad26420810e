// Thresholds, sticky status, identity and event count (target 0).
module top_control_registers
  import supercluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        control_write,
  input  logic [1:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        framing_error,
  input  logic        packet_error,
  input  logic [2:0]  event_flags,      // seed overflow, supercluster overflow, sweep limit
  input  logic        event_complete,
  input  logic        flagged_write,    // the last event word had bit 15 set in a tower
  input  logic [1:0]  read_address,

  output logic [9:0]  seed_threshold,
  output logic [9:0]  neighbour_threshold,
  output logic        mask_enable,      // zero the ET of towers flagged in bit 15
  output logic [5:0]  status,
  output logic [31:0] read_data
);

  localparam logic [7:0] REVISION = 8'd5;

  logic [7:0]  revision;
  logic [31:0] identity_word;

  logic        masked;
  logic [6:0]  status_clear;
  logic [5:0]  status_set;
  logic [4:0]  sticky;
  logic [31:0] events;

  // THRESHOLDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_threshold <= SEED_THRESHOLD_RESET;
      neighbour_threshold <= NEIGHBOUR_THRESHOLD_RESET;
      mask_enable <= 1'b0;
    end else if (control_write && write_address == 2'd0) begin
      seed_threshold <= write_data[9:0];
      neighbour_threshold <= write_data[25:16];
      mask_enable <= write_data[31];
    end
  end

  // STATUS
  // A flag raised in the cycle of a clear stays set.
  assign status_clear = (control_write && write_address == 2'd1) ? write_data[6:0] : 7'd0;
  // Bit 3 is reserved and reads as zero.
  assign status_set = {event_flags[2:1], 1'b0, event_flags[0], packet_error, framing_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= ({status[5:4], status[2:0]} & ~{status_clear[5:4], status_clear[2:0]}) | {status_set[5:4], status_set[2:0]};
    end
  end

  assign status = {sticky[4:3], 1'b0, sticky[2:0]};

  // MASKED TOWERS
  // The ingest registers the flagged word once, so that it meets mask_enable in the cycle in which the tile registers
  // apply the mask to the same word. A write just before an sof has reached the register by then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked <= 1'b0;
    end else begin
      masked <= (masked & ~status_clear[6]) | (flagged_write & mask_enable);
    end
  end

  // EVENT COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else if (event_complete) begin
      events <= events + 32'd1;
    end
  end

  // IDENTITY
  // The revision comes from tie cells that synthesis and layout keep, so that it can be changed on the metal layers.
  revision_ties #(
    .VALUE(REVISION)
  ) u_revision (
    .revision(revision)
  );

  assign identity_word = {IDENTITY, revision, 8'(SWEEP_ROWS)};

  // READ PORT
  always_comb begin
    case (read_address)
      2'd0: read_data = {mask_enable, 5'd0, neighbour_threshold, 6'd0, seed_threshold};
      2'd1: read_data = {25'd0, masked, status};
      2'd2: read_data = identity_word;
      default: read_data = events;
    endcase
  end

endmodule
