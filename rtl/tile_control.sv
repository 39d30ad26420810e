// Event schedule of the tile, identical in all four tiles apart from the shared sweep count.
module tile_control
  import supercluster_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 event_done,
  input  logic [7:0]           event_number,
  input  logic [ET_BITS-1:0]   seed_threshold,
  input  logic [ET_BITS-1:0]   neighbour_threshold,
  input  logic                 rows_loaded,
  input  logic                 any_change,
  input  logic                 send_finished,
  output logic                 start_accept,
  output logic                 start,
  output logic                 read_enable,
  output logic [5:0]           read_row,
  output logic                 read_accumulate,
  output logic                 sweep_update,
  output logic                 label_round,
  output logic                 seed_round,
  output logic [7:0]           current_event,
  output logic [ET_BITS-1:0]   current_seed_threshold,
  output logic [ET_BITS-1:0]   current_neighbour_threshold,
  output logic [3:0]           sweeps_run,
  output logic                 sweep_limit
);

  localparam int ROWS = TILE_ROWS;
  localparam int GROUPS = SWEEP_GROUPS;
  localparam int STEP_BITS = $clog2(SWEEP_CYCLES);
  localparam int LOAD_STEP = GROUPS + 1;
  localparam int DECIDE_STEP = GROUPS + 3;

  typedef enum logic [2:0] {
    IDLE,
    SEED,
    SWEEP,
    ACCUMULATE,
    FINISH
  } phase_t;

  phase_t                phase;
  logic [STEP_BITS-1:0]  step;
  logic                  decide;
  logic                  stop;

  assign start_accept = event_done & (phase == IDLE);
  assign label_round = (phase == SWEEP) & (step == STEP_BITS'(LOAD_STEP));
  assign seed_round = (sweeps_run == 4'd0);
  assign decide = (phase == SWEEP) & (step == STEP_BITS'(DECIDE_STEP));
  assign stop = ~any_change | (sweeps_run == 4'(MAX_SWEEPS));

  // EVENT SETTINGS
  always_ff @(posedge clk) begin
    if (start_accept) begin
      current_event <= event_number;
      current_seed_threshold <= seed_threshold;
      current_neighbour_threshold <= neighbour_threshold;
    end
  end

  // PHASES
  // The update flag is a register of its own, because it drives the enables of the label array's clock
  // gates, which are due early in the cycle.
  // The seed-label round enters the sweep sequence at its load step as sweep 0, so it takes the same
  // exchange and decision steps as every later round.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      start <= 1'b0;
      read_enable <= 1'b0;
      read_row <= '0;
      read_accumulate <= 1'b0;
      sweeps_run <= '0;
      sweep_limit <= 1'b0;
      sweep_update <= 1'b0;
    end else begin
      start <= start_accept;
      sweep_update <= (decide & ~stop) | (sweep_update & (step != STEP_BITS'(GROUPS - 1)));

      if (read_enable) begin
        read_row <= read_row + 6'd1;
        if (read_row == 6'(ROWS - 1)) begin
          read_enable <= 1'b0;
        end
      end

      case (phase)
        IDLE: begin
          if (start_accept) begin
            phase <= SEED;
            read_enable <= 1'b1;
            read_row <= 6'd1;
            read_accumulate <= 1'b0;
            sweeps_run <= '0;
            sweep_limit <= 1'b0;
          end
        end

        SEED: begin
          if (rows_loaded) begin
            phase <= SWEEP;
            step <= STEP_BITS'(LOAD_STEP);
          end
        end

        SWEEP: begin
          step <= step + 1'b1;
          if (decide) begin
            step <= '0;
            if (stop) begin
              phase <= ACCUMULATE;
              sweep_limit <= any_change;
              read_enable <= 1'b1;
              read_row <= '0;
              read_accumulate <= 1'b1;
            end else begin
              sweeps_run <= sweeps_run + 4'd1;
            end
          end
        end

        ACCUMULATE: begin
          if (read_enable & (read_row == 6'(ROWS - 1))) begin
            phase <= FINISH;
          end
        end

        FINISH: begin
          if (send_finished) begin
            phase <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
