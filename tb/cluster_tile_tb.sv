// Testbench of one cluster tile whose exchange links are answered by the bench itself.
module cluster_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import supercluster_pkg::*;

  // RUN CONSTANTS
  localparam int RESET_CYCLES = 8;
  localparam int EVENTS = 28;
  localparam int ROWS = TILE_ROWS;
  localparam int COLUMNS = TILE_COLUMNS;
  localparam int SEEDS = SEEDS_PER_TILE;
  localparam int ROUNDS = MAX_SWEEPS + 2;   // ET round, seed-label round, one label round a sweep
  localparam int LINK_BITS = ROWS * LABEL_BITS;
  localparam int SETTLE_CYCLES = 400;

  // Latest cycle of each stage after the tile's start, from the pipeline's cycle budget
  localparam int ET_ROUND_END = 4;
  localparam int SEED_ROUND_END = ET_ROUND_END + 42 + 4;
  localparam int ACCUMULATE_CYCLES = 36 + 6;
  localparam int RETURN_CYCLES = 16 + 4;
  localparam int SEND_CYCLES = 16 + 2;
  localparam int BUSY_LIMIT = SEED_ROUND_END + MAX_SWEEPS * SWEEP_CYCLES + ACCUMULATE_CYCLES + RETURN_CYCLES + SEND_CYCLES;
  localparam int WATCHDOG_CYCLES = RESET_CYCLES + (EVENTS + 2) * (EVENT_PERIOD + 200) + SETTLE_CYCLES;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [1:0] tile_index = '0;
  logic feed_valid = 1'b0;
  logic [5:0] feed_row = '0;
  logic feed_half = 1'b0;
  logic [8*TOWER_BITS-1:0] feed_data = '0;
  logic feed_done = 1'b0;
  logic [7:0] feed_event = '0;
  logic [ET_BITS-1:0] cfg_seed_threshold = '0;
  logic [ET_BITS-1:0] cfg_neighbour_threshold = '0;
  logic xchg_eta_valid_out;
  logic [1:0] xchg_eta_kind_out;
  logic xchg_eta_change_out;
  logic [ROWS*LABEL_BITS-1:0] xchg_eta_data_out;
  logic xchg_phi_valid_out;
  logic [1:0] xchg_phi_kind_out;
  logic xchg_phi_change_out;
  logic [2*COLUMNS*LABEL_BITS-1:0] xchg_phi_data_out;
  logic xchg_diag_valid_out;
  logic [1:0] xchg_diag_kind_out;
  logic xchg_diag_change_out;
  logic [2*LABEL_BITS-1:0] xchg_diag_data_out;
  logic [ROWS*LABEL_BITS-1:0] xchg_eta_data_in;
  logic [2*COLUMNS*LABEL_BITS-1:0] xchg_phi_data_in;
  logic [2*LABEL_BITS-1:0] xchg_diag_data_in;
  logic cluster_valid;
  logic [3:0] cluster_index;
  logic [SUM_BITS-1:0] cluster_et;
  logic [4:0] cluster_eta;
  logic [6:0] cluster_phi;
  logic cluster_done;
  logic [7:0] cluster_event;
  logic [1:0] cluster_flags;
  logic [3:0] cluster_sweeps;
  logic [SCAN_CHAINS_TILE-1:0] scan_out;

  cluster_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_index(tile_index),
    .feed_valid(feed_valid),
    .feed_row(feed_row),
    .feed_half(feed_half),
    .feed_data(feed_data),
    .feed_done(feed_done),
    .feed_event(feed_event),
    .cfg_seed_threshold(cfg_seed_threshold),
    .cfg_neighbour_threshold(cfg_neighbour_threshold),
    .xchg_eta_valid_out(xchg_eta_valid_out),
    .xchg_eta_kind_out(xchg_eta_kind_out),
    .xchg_eta_change_out(xchg_eta_change_out),
    .xchg_eta_data_out(xchg_eta_data_out),
    .xchg_phi_valid_out(xchg_phi_valid_out),
    .xchg_phi_kind_out(xchg_phi_kind_out),
    .xchg_phi_change_out(xchg_phi_change_out),
    .xchg_phi_data_out(xchg_phi_data_out),
    .xchg_diag_valid_out(xchg_diag_valid_out),
    .xchg_diag_kind_out(xchg_diag_kind_out),
    .xchg_diag_change_out(xchg_diag_change_out),
    .xchg_diag_data_out(xchg_diag_data_out),
    .xchg_eta_valid_in(xchg_eta_valid_out),
    .xchg_eta_kind_in(xchg_eta_kind_out),
    .xchg_eta_change_in(xchg_eta_change_out),
    .xchg_eta_data_in(xchg_eta_data_in),
    .xchg_phi_valid_in(xchg_phi_valid_out),
    .xchg_phi_kind_in(xchg_phi_kind_out),
    .xchg_phi_change_in(xchg_phi_change_out),
    .xchg_phi_data_in(xchg_phi_data_in),
    .xchg_diag_valid_in(xchg_diag_valid_out),
    .xchg_diag_kind_in(xchg_diag_kind_out),
    .xchg_diag_change_in(xchg_diag_change_out),
    .xchg_diag_data_in(xchg_diag_data_in),
    .cluster_valid(cluster_valid),
    .cluster_index(cluster_index),
    .cluster_et(cluster_et),
    .cluster_eta(cluster_eta),
    .cluster_phi(cluster_phi),
    .cluster_done(cluster_done),
    .cluster_event(cluster_event),
    .cluster_flags(cluster_flags),
    .cluster_sweeps(cluster_sweeps),
    .scan_en(1'b0),
    .scan_in({SCAN_CHAINS_TILE{1'b0}}),
    .scan_out(scan_out)
  );

  // RUN STATE
  int cycle = 0;
  int seed = 1;
  bit mirror = 1'b1;
  bit armed = 1'b0;
  bit finished = 1'b0;
  logic [31:0] random_state;

  // A process runs on after $finish until it waits, so every report is guarded.
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL seed %0d tile %0d cycle %0d: %s", seed, tile_index, cycle, reason);
      $finish;
    end
  endtask

  function automatic int random(input int range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(range));
  endfunction

  // CLOCK
  real period_ns;
  int period_ps;
  int high_ps;

  initial begin
    period_ns = 0.693;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    if (period_ps < 2) begin
      fail($sformatf("clock period %f ns is too short", period_ns));
    end
    high_ps = period_ps / 2;
    while (!finished) begin
      #((period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(high_ps / 1000.0) clk = 1'b0;
    end
  end

  // LINK ANSWERS
  // Every link output comes back into the input of the same name. In mirror mode the non-zero labels of a label
  // round return with the tile field of the neighbour on that link, so that foreign labels, partial slots and
  // partial records are exercised as in a block whose four quadrants hold the same towers. The answer depends on
  // the pins alone, because the receiving tile keeps whatever the link holds between rounds as its halo.
  function automatic logic [15:0] relabel(input logic [15:0] label, input logic [1:0] tile);
    if (label == '0) begin
      return '0;
    end
    return {label[15:6], tile, label[3:0]};
  endfunction

  function automatic logic [LINK_BITS-1:0] answer(input logic [1:0] kind, input logic [LINK_BITS-1:0] data,
                                                   input int words, input logic [1:0] tile);
    logic [LINK_BITS-1:0] result;

    result = data;
    if (mirror && kind === 2'd1) begin
      for (int w = 0; w < words; w++) begin
        result[16*w +: 16] = relabel(data[16*w +: 16], tile);
      end
    end
    return result;
  endfunction

  assign xchg_eta_data_in = answer(xchg_eta_kind_out, xchg_eta_data_out, ROWS, tile_index ^ 2'd1);
  assign xchg_phi_data_in = (2*COLUMNS*LABEL_BITS)'(answer(xchg_phi_kind_out,
                                                           LINK_BITS'(xchg_phi_data_out), 2 * COLUMNS,
                                                           tile_index ^ 2'd2));
  assign xchg_diag_data_in = (2*LABEL_BITS)'(answer(xchg_diag_kind_out,
                                                    LINK_BITS'(xchg_diag_data_out), 2, tile_index ^ 2'd3));

  // EVENT IN THE TILE
  logic [15:0] tower [ROWS][COLUMNS];          // event being written
  logic [15:0] event_tower [ROWS][COLUMNS];    // event started last
  logic [ET_BITS-1:0] seed_threshold;
  logic [ET_BITS-1:0] neighbour_threshold;
  logic [7:0] event_number;
  int start_cycle;
  bit active = 1'b0;

  // REFERENCE OF THE EVENT
  logic [LINK_BITS-1:0] expect_data [3][ROUNDS];
  logic expect_change [ROUNDS];
  int expect_rounds;
  logic [SUM_BITS-1:0] expect_partial [3][SEEDS];
  int expect_partials [3];
  logic [SUM_BITS-1:0] expect_sum [SEEDS];
  logic [4:0] expect_eta [SEEDS];
  logic [6:0] expect_phi [SEEDS];
  int expect_records;
  logic [1:0] expect_flags;
  int expect_sweeps;

  // Grids with the halo: index 0 is row or column -1, index ROWS + 1 is row 36, index COLUMNS + 1 is column 16
  logic [ET_BITS-1:0] grid_et [ROWS+2][COLUMNS+2];
  int grid_position [ROWS+2][COLUMNS+2];
  logic [LABEL_BITS-1:0] grid_label [ROWS+2][COLUMNS+2];
  logic [LABEL_BITS-1:0] label [ROWS][COLUMNS];
  logic [LABEL_BITS-1:0] swept [ROWS][COLUMNS];

  function automatic int position(input logic [1:0] tile, input int column, input int row);
    int eta;
    int phi;

    eta = tile[0] ? ETA_TOWERS - 1 - column : column;
    phi = tile[1] ? PHI_TOWERS - 1 - row : row;
    return 32 * phi + eta;
  endfunction

  function automatic logic [15:0] returned(input logic [15:0] value, input logic [1:0] tile);
    return mirror ? relabel(value, tile) : value;
  endfunction

  task automatic boundary_round(input int round);
    expect_data[0][round] = '0;
    expect_data[1][round] = '0;
    expect_data[2][round] = '0;
    for (int r = 0; r < ROWS; r++) begin
      expect_data[0][round][16*r +: 16] = label[r][COLUMNS-1];
    end
    for (int c = 0; c < COLUMNS; c++) begin
      expect_data[1][round][16*c +: 16] = label[0][c];
      expect_data[1][round][16*(COLUMNS+c) +: 16] = label[ROWS-1][c];
    end
    expect_data[2][round][15:0] = label[0][COLUMNS-1];
    expect_data[2][round][31:16] = label[ROWS-1][COLUMNS-1];
  endtask

  task automatic load_halo();
    logic [1:0] t;

    t = tile_index;
    for (int r = 0; r < ROWS + 2; r++) begin
      for (int c = 0; c < COLUMNS + 2; c++) begin
        grid_label[r][c] = '0;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        grid_label[r+1][c+1] = label[r][c];
      end
      grid_label[r+1][COLUMNS+1] = returned(label[r][COLUMNS-1], t ^ 2'd1);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      grid_label[0][c+1] = returned(label[0][c], t ^ 2'd2);
      grid_label[ROWS+1][c+1] = returned(label[ROWS-1][c], t ^ 2'd2);
    end
    grid_label[0][COLUMNS+1] = returned(label[0][COLUMNS-1], t ^ 2'd3);
    grid_label[ROWS+1][COLUMNS+1] = returned(label[ROWS-1][COLUMNS-1], t ^ 2'd3);
  endtask

  task automatic compute_reference();
    logic [1:0] t;
    int found;
    logic seed;
    logic changed;
    logic [LABEL_BITS-1:0] largest;
    logic [SUM_BITS-1:0] own [SEEDS];
    logic [1:0] owner;
    logic [1:0] distance;

    t = tile_index;

    // ET and position of every tower and halo tower
    for (int r = 0; r < ROWS + 2; r++) begin
      for (int c = 0; c < COLUMNS + 2; c++) begin
        grid_et[r][c] = '0;
        grid_position[r][c] = -1;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        grid_et[r+1][c+1] = event_tower[r][c][ET_BITS-1:0];
        grid_position[r+1][c+1] = position(t, c, r);
      end
      grid_et[r+1][COLUMNS+1] = event_tower[r][COLUMNS-1][ET_BITS-1:0];
      grid_position[r+1][COLUMNS+1] = position(t ^ 2'd1, COLUMNS - 1, r);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      grid_et[0][c+1] = event_tower[0][c][ET_BITS-1:0];
      grid_position[0][c+1] = position(t ^ 2'd2, c, 0);
      grid_et[ROWS+1][c+1] = event_tower[ROWS-1][c][ET_BITS-1:0];
      grid_position[ROWS+1][c+1] = position(t ^ 2'd2, c, ROWS - 1);
    end
    grid_et[0][COLUMNS+1] = event_tower[0][COLUMNS-1][ET_BITS-1:0];
    grid_position[0][COLUMNS+1] = position(t ^ 2'd3, COLUMNS - 1, 0);
    grid_et[ROWS+1][COLUMNS+1] = event_tower[ROWS-1][COLUMNS-1][ET_BITS-1:0];
    grid_position[ROWS+1][COLUMNS+1] = position(t ^ 2'd3, COLUMNS - 1, ROWS - 1);

    // ET round
    for (int k = 0; k < 3; k++) begin
      expect_data[k][0] = '0;
    end
    for (int r = 0; r < ROWS; r++) begin
      expect_data[0][0][16*r +: 16] = 16'(grid_et[r+1][COLUMNS]);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      expect_data[1][0][16*c +: 16] = 16'(grid_et[1][c+1]);
      expect_data[1][0][16*(COLUMNS+c) +: 16] = 16'(grid_et[ROWS][c+1]);
    end
    expect_data[2][0][15:0] = 16'(grid_et[1][COLUMNS]);
    expect_data[2][0][31:16] = 16'(grid_et[ROWS][COLUMNS]);

    // Seeds in scan order
    found = 0;
    for (int i = 0; i < SEEDS; i++) begin
      expect_sum[i] = '0;
      expect_eta[i] = '0;
      expect_phi[i] = '0;
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        seed = grid_et[r+1][c+1] >= seed_threshold && grid_et[r+1][c+1] != '0;
        for (int dr = -1; dr <= 1; dr++) begin
          for (int dc = -1; dc <= 1; dc++) begin
            if (dr != 0 || dc != 0) begin
              if (grid_et[r+1][c+1] < grid_et[r+1+dr][c+1+dc] ||
                  (grid_et[r+1][c+1] == grid_et[r+1+dr][c+1+dc] &&
                   grid_position[r+1][c+1] < grid_position[r+1+dr][c+1+dc])) begin
                seed = 1'b0;
              end
            end
          end
        end
        label[r][c] = '0;
        if (seed) begin
          if (found < SEEDS) begin
            label[r][c] = {grid_et[r+1][c+1], t, 4'(found)};
            expect_eta[found] = 5'(t[0] ? ETA_TOWERS - 1 - c : c);
            expect_phi[found] = 7'(t[1] ? PHI_TOWERS - 1 - r : r);
          end
          found++;
        end
      end
    end
    expect_flags = {1'b0, found > SEEDS};

    // Seed-label round and one label round a sweep
    boundary_round(1);
    expect_change[0] = 1'b0;
    expect_change[1] = 1'b1;
    expect_sweeps = 0;
    changed = 1'b1;
    while (changed && expect_sweeps < MAX_SWEEPS) begin
      load_halo();
      changed = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLUMNS; c++) begin
          swept[r][c] = label[r][c];
          if (grid_et[r+1][c+1] >= neighbour_threshold) begin
            largest = '0;
            for (int dr = 0; dr < 3; dr++) begin
              for (int dc = 0; dc < 3; dc++) begin
                if (grid_label[r+dr][c+dc] > largest) begin
                  largest = grid_label[r+dr][c+dc];
                end
              end
            end
            swept[r][c] = largest;
          end
          if (swept[r][c] != label[r][c]) begin
            changed = 1'b1;
          end
        end
      end
      label = swept;
      expect_sweeps++;
      boundary_round(expect_sweeps + 1);
      expect_change[expect_sweeps+1] = changed;
    end
    expect_rounds = expect_sweeps + 2;
    expect_flags[1] = changed;

    // Own slots, partial slots and the returned partial records
    for (int i = 0; i < SEEDS; i++) begin
      own[i] = '0;
      for (int k = 0; k < 3; k++) begin
        expect_partial[k][i] = '0;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        if (label[r][c] != '0) begin
          owner = label[r][c][5:4];
          if (owner == t) begin
            own[label[r][c][3:0]] += SUM_BITS'(grid_et[r+1][c+1]);
          end else begin
            distance = owner ^ t;
            expect_partial[distance-1][label[r][c][3:0]] += SUM_BITS'(grid_et[r+1][c+1]);
          end
        end
      end
    end
    expect_records = 0;
    for (int k = 0; k < 3; k++) begin
      expect_partials[k] = 0;
    end
    for (int i = 0; i < SEEDS; i++) begin
      for (int k = 0; k < 3; k++) begin
        if (expect_partial[k][i] != '0) begin
          expect_partials[k]++;
        end
        own[i] += expect_partial[k][i];
      end
      expect_sum[i] = own[i];
      if (own[i] != '0) begin
        expect_records++;
      end
    end
  endtask

  // OUTPUT CHECKS
  string link_name [3] = '{"eta", "phi", "diag"};
  int link_words [3] = '{ROWS, 2 * COLUMNS, 2};
  int rounds [3];
  int round_cycle [3];
  bit held [3];
  logic [1:0] held_kind [3];
  logic held_change [3];
  logic [LINK_BITS-1:0] held_data [3];
  int partials [3];
  bit partial_seen [3][SEEDS];
  int records;
  int last_index;
  int total_records = 0;
  int total_partials = 0;
  int overflow_events = 0;
  int limit_events = 0;

  function automatic int partial_end();
    return SEED_ROUND_END + expect_sweeps * SWEEP_CYCLES + ACCUMULATE_CYCLES + RETURN_CYCLES;
  endfunction

  task automatic clear_event_state();
    for (int k = 0; k < 3; k++) begin
      rounds[k] = 0;
      round_cycle[k] = 0;
      partials[k] = 0;
      for (int i = 0; i < SEEDS; i++) begin
        partial_seen[k][i] = 1'b0;
      end
    end
    records = 0;
    last_index = -1;
  endtask

  task automatic compare_round(input int k, input int round, input logic [LINK_BITS-1:0] data);
    logic [LINK_BITS-1:0] want;

    want = expect_data[k][round];
    for (int w = 0; w < link_words[k]; w++) begin
      if (data[16*w +: 16] !== want[16*w +: 16]) begin
        fail($sformatf("%s link round %0d (%s), word %0d is %h, expected %h", link_name[k], round,
                       round == 0 ? "ET" : round == 1 ? "seed labels" : $sformatf("sweep %0d", round - 1), w,
                       data[16*w +: 16], want[16*w +: 16]));
        return;
      end
    end
  endtask

  task automatic check_link(input int k, input logic valid, input logic [1:0] kind, input logic change,
                            input logic [LINK_BITS-1:0] data);
    logic [3:0] index;
    logic [SUM_BITS-1:0] sum;
    int elapsed;

    elapsed = cycle - start_cycle;
    if ($isunknown(valid)) begin
      fail($sformatf("%s link valid is X", link_name[k]));
      return;
    end
    if (kind === 2'd3) begin
      fail($sformatf("%s link kind is 3 with valid %0d", link_name[k], valid));
      return;
    end
    // The neighbour keeps the last round as its halo, so a link holds every field between rounds.
    if (!valid) begin
      if (held[k] && (kind !== held_kind[k] || change !== held_change[k] || data !== held_data[k])) begin
        fail($sformatf("%s link does not hold its last round while valid is low", link_name[k]));
      end
      return;
    end
    if ($isunknown(kind) || $isunknown(change)) begin
      fail($sformatf("%s link kind or change is X in a round", link_name[k]));
      return;
    end
    held[k] = 1'b1;
    held_kind[k] = kind;
    held_change[k] = change;
    held_data[k] = data;
    if (!active) begin
      fail($sformatf("%s link sends kind %0d with no event in the tile", link_name[k], kind));
      return;
    end
    case (kind)
      2'd0: begin
        if (rounds[k] != 0) begin
          fail($sformatf("%s link sends a second ET round", link_name[k]));
          return;
        end
        if (elapsed > ET_ROUND_END) begin
          fail($sformatf("%s link ET round %0d cycles after the start", link_name[k], elapsed));
          return;
        end
        compare_round(k, 0, data);
      end
      2'd1: begin
        if (rounds[k] == 0) begin
          fail($sformatf("%s link sends labels before the ET round", link_name[k]));
          return;
        end
        if (rounds[k] >= expect_rounds) begin
          fail($sformatf("%s link sends label round %0d after %0d sweeps", link_name[k], rounds[k], expect_sweeps));
          return;
        end
        if (rounds[k] == 1 && elapsed > SEED_ROUND_END) begin
          fail($sformatf("%s link seed-label round %0d cycles after the start", link_name[k], elapsed));
          return;
        end
        if (rounds[k] > 1 && cycle - round_cycle[k] != SWEEP_CYCLES) begin
          fail($sformatf("%s link label rounds %0d cycles apart", link_name[k], cycle - round_cycle[k]));
          return;
        end
        compare_round(k, rounds[k], data);
        if (change !== expect_change[rounds[k]]) begin
          fail($sformatf("%s link change is %0d in label round %0d", link_name[k], change, rounds[k]));
          return;
        end
      end
      default: begin
        index = data[SUM_BITS +: 4];
        sum = data[SUM_BITS-1:0];
        if (rounds[k] != expect_rounds) begin
          fail($sformatf("%s link partial record after %0d rounds, expected %0d", link_name[k], rounds[k],
                         expect_rounds));
          return;
        end
        if (records != 0) begin
          fail($sformatf("%s link partial record after a cluster record", link_name[k]));
          return;
        end
        if ($isunknown({index, sum})) begin
          fail($sformatf("%s link partial record has X", link_name[k]));
          return;
        end
        if (partial_seen[k][index]) begin
          fail($sformatf("%s link sends partial index %0d twice", link_name[k], index));
          return;
        end
        if (sum == '0 || sum != expect_partial[k][index]) begin
          fail($sformatf("%s link partial index %0d sum %0d, expected %0d", link_name[k], index, sum,
                         expect_partial[k][index]));
          return;
        end
        if (elapsed > partial_end()) begin
          fail($sformatf("%s link partial record %0d cycles after the start", link_name[k], elapsed));
          return;
        end
        partial_seen[k][index] = 1'b1;
        partials[k]++;
        total_partials++;
      end
    endcase
    if (kind != 2'd2) begin
      rounds[k]++;
      round_cycle[k] = cycle;
    end
  endtask

  task automatic check_clusters();
    int elapsed;
    int want;

    elapsed = cycle - start_cycle;
    if ($isunknown(cluster_valid) || $isunknown(cluster_done)) begin
      fail("cluster_valid or cluster_done is X");
      return;
    end
    if (cluster_valid) begin
      if (!active) begin
        fail("cluster record with no event in the tile");
        return;
      end
      if ($isunknown({cluster_index, cluster_et, cluster_eta, cluster_phi})) begin
        fail("cluster record has X");
        return;
      end
      for (int k = 0; k < 3; k++) begin
        if (rounds[k] != expect_rounds) begin
          fail($sformatf("cluster record after %0d rounds on the %s link", rounds[k], link_name[k]));
          return;
        end
      end
      if (int'(cluster_index) <= last_index) begin
        fail($sformatf("cluster index %0d after index %0d", cluster_index, last_index));
        return;
      end
      if (cluster_et == '0) begin
        fail($sformatf("cluster index %0d sent with a zero sum", cluster_index));
        return;
      end
      want = last_index + 1;
      while (want < SEEDS && expect_sum[want] == '0) begin
        want++;
      end
      if (int'(cluster_index) != want || cluster_et != expect_sum[want] || cluster_eta != expect_eta[want] ||
          cluster_phi != expect_phi[want]) begin
        if (want < SEEDS) begin
          fail($sformatf("cluster index %0d ET %0d eta %0d phi %0d, expected index %0d ET %0d eta %0d phi %0d",
                         cluster_index, cluster_et, cluster_eta, cluster_phi, want, expect_sum[want],
                         expect_eta[want], expect_phi[want]));
        end else begin
          fail($sformatf("extra cluster index %0d ET %0d", cluster_index, cluster_et));
        end
        return;
      end
      last_index = int'(cluster_index);
      records++;
      total_records++;
    end
    if (cluster_done) begin
      if (!active) begin
        fail("cluster_done with no event in the tile");
        return;
      end
      if ($isunknown({cluster_event, cluster_flags, cluster_sweeps})) begin
        fail("cluster_done fields have X");
        return;
      end
      if (cluster_valid) begin
        fail("cluster_done in the same cycle as a record");
        return;
      end
      if (records != expect_records) begin
        fail($sformatf("cluster_done after %0d records, expected %0d", records, expect_records));
        return;
      end
      for (int k = 0; k < 3; k++) begin
        if (partials[k] != expect_partials[k]) begin
          fail($sformatf("%s link sent %0d partial records, expected %0d", link_name[k], partials[k],
                         expect_partials[k]));
          return;
        end
      end
      if (cluster_event != event_number) begin
        fail($sformatf("cluster_event %0d, expected %0d", cluster_event, event_number));
        return;
      end
      if (cluster_sweeps == '0 || int'(cluster_sweeps) > MAX_SWEEPS || int'(cluster_sweeps) != expect_sweeps) begin
        fail($sformatf("cluster_sweeps %0d, expected %0d", cluster_sweeps, expect_sweeps));
        return;
      end
      if (cluster_flags != expect_flags) begin
        fail($sformatf("cluster_flags %b, expected %b", cluster_flags, expect_flags));
        return;
      end
      if (elapsed > partial_end() + SEND_CYCLES) begin
        fail($sformatf("cluster_done %0d cycles after the start", elapsed));
        return;
      end
      overflow_events += int'(cluster_flags[0]);
      limit_events += int'(cluster_flags[1]);
      active = 1'b0;
    end
  endtask

  // A missing round or record fails at its deadline rather than at the end of the run.
  task automatic check_deadlines();
    int elapsed;

    if (!active) begin
      return;
    end
    elapsed = cycle - start_cycle;
    for (int k = 0; k < 3; k++) begin
      if (rounds[k] == 0 && elapsed >= ET_ROUND_END) begin
        fail($sformatf("no ET round on the %s link", link_name[k]));
        return;
      end
      if (rounds[k] == 1 && elapsed >= SEED_ROUND_END) begin
        fail($sformatf("no seed-label round on the %s link", link_name[k]));
        return;
      end
      if (rounds[k] > 1 && rounds[k] < expect_rounds && cycle - round_cycle[k] >= SWEEP_CYCLES) begin
        fail($sformatf("no label round %0d on the %s link", rounds[k], link_name[k]));
        return;
      end
      if (partials[k] != expect_partials[k] && elapsed >= partial_end()) begin
        fail($sformatf("%0d of %0d partial records on the %s link by the end of the return", partials[k],
                       expect_partials[k], link_name[k]));
        return;
      end
    end
    if (elapsed >= partial_end() + SEND_CYCLES || elapsed >= BUSY_LIMIT) begin
      fail($sformatf("no cluster_done %0d cycles after the start of event %0d", elapsed, event_number));
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog");
    end
    if (armed) begin
      check_link(0, xchg_eta_valid_out, xchg_eta_kind_out, xchg_eta_change_out, xchg_eta_data_out);
      check_link(1, xchg_phi_valid_out, xchg_phi_kind_out, xchg_phi_change_out, LINK_BITS'(xchg_phi_data_out));
      check_link(2, xchg_diag_valid_out, xchg_diag_kind_out, xchg_diag_change_out, LINK_BITS'(xchg_diag_data_out));
      check_clusters();
      check_deadlines();
    end
  endtask

  // EVENTS
  // Isolated 3 x 3 blobs on a grid of 4, clear of the tile's edges, give one cluster each.
  task automatic blob_event();
    int count;
    int row;
    int column;
    logic [9:0] peak;

    count = random(21);
    for (int n = 0; n < count; n++) begin
      row = 2 + 4 * random(8);
      column = 1 + 4 * random(4);
      peak = 10'(int'(seed_threshold) + random(1024 - int'(seed_threshold)));
      if (peak == '0) begin
        peak = 10'd1;
      end
      tower[row][column][9:0] = peak;
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          if ((dr != 0 || dc != 0) && random(3) != 0) begin
            tower[row+dr][column+dc][9:0] = 10'(random(int'(peak)));
          end
        end
      end
    end
  endtask

  // One peak with ET falling by a step a tower, so that labels spread one tower a sweep.
  task automatic slope_event();
    int row;
    int column;
    int step;
    int height;

    row = random(ROWS);
    column = random(COLUMNS);
    step = 1 + random(20);
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        height = 1023 - step * ((r > row ? r - row : row - r) + (c > column ? c - column : column - c));
        tower[r][c][9:0] = 10'(height < 1 ? 1 : height);
      end
    end
  endtask

  task automatic make_event(input int number);
    int style;
    int density;

    style = number < 8 ? number : random(8);
    seed_threshold = 10'(random(4) == 0 ? random(1024) : random(64));
    neighbour_threshold = 10'(random(4) == 0 ? random(1024) : random(16));
    for (int r = 0; r < ROWS; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        tower[r][c] = {6'(random(4) == 0 ? random(64) : 0), 10'd0};
      end
    end
    case (style)
      0: begin
        if (neighbour_threshold == '0) begin
          neighbour_threshold = 10'd1;
        end
        blob_event();
      end
      1: begin
        for (int r = 0; r < ROWS; r++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            tower[r][c][9:0] = 10'(random(1024));
          end
        end
      end
      2: begin
        density = 1 + random(6);
        for (int r = 0; r < ROWS; r++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            if (random(10) < density) begin
              tower[r][c][9:0] = 10'(random(300));
            end
          end
        end
      end
      3: begin
        neighbour_threshold = 10'(random(2));
        slope_event();
      end
      4: begin
        for (int r = 0; r < ROWS; r++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            tower[r][c][9:0] = random(2) == 0 ? 10'd1023 : 10'(1 + random(1023));
          end
        end
        if (random(2) == 0) begin
          for (int r = 0; r < ROWS; r++) begin
            for (int c = 0; c < COLUMNS; c++) begin
              tower[r][c][9:0] = 10'd1023;
            end
          end
        end
      end
      5: begin
        // towers on the edges that face the neighbours and at the phi wrap
        for (int r = 0; r < ROWS; r++) begin
          for (int c = 0; c < COLUMNS; c++) begin
            if ((c >= COLUMNS - 2 || r <= 1 || r >= ROWS - 2) && random(3) == 0) begin
              tower[r][c][9:0] = 10'(random(1024));
            end
          end
        end
      end
      6: begin
        // a plateau of equal ET, one seed wherever ties resolve
        density = 1 + random(1023);
        for (int r = random(ROWS); r < ROWS; r++) begin
          for (int c = random(COLUMNS); c < COLUMNS; c++) begin
            tower[r][c][9:0] = 10'(density);
          end
        end
      end
      default: begin
        // all zero
      end
    endcase
  endtask

  // FEED
  task automatic idle_inputs();
    feed_valid = 1'b0;
    feed_row = 6'(random(64));
    feed_half = 1'(random(2));
    for (int i = 0; i < 4; i++) begin
      feed_data[32*i +: 32] = 32'(random(32'h7fff_ffff));
    end
    feed_done = 1'b0;
    feed_event = 8'(random(256));
    cfg_seed_threshold = 10'(random(1024));
    cfg_neighbour_threshold = 10'(random(1024));
  endtask

  task automatic write_word(input int row, input int half, input bit garbage);
    feed_valid = 1'b1;
    feed_row = 6'(row);
    feed_half = 1'(half);
    for (int k = 0; k < 8; k++) begin
      feed_data[16*k +: 16] = garbage ? 16'(random(65536)) : tower[row][8*half+k];
    end
    next_cycle();
    idle_inputs();
    while (random(8) == 0) begin
      next_cycle();
    end
  endtask

  // Stale words go in first; then every word once, in order or shuffled, and the last write counts.
  task automatic write_event();
    int order [2*ROWS];
    int pick;
    int swap;

    for (int n = random(12); n > 0; n--) begin
      write_word(random(ROWS), random(2), 1'b1);
    end
    for (int w = 0; w < 2 * ROWS; w++) begin
      order[w] = w;
    end
    if (random(2) == 0) begin
      for (int w = 2 * ROWS - 1; w > 0; w--) begin
        pick = random(w + 1);
        swap = order[w];
        order[w] = order[pick];
        order[pick] = swap;
      end
    end
    for (int w = 0; w < 2 * ROWS; w++) begin
      write_word(order[w] / 2, order[w] % 2, 1'b0);
    end
  endtask

  task automatic start_event(input int number);
    feed_done = 1'b1;
    feed_event = 8'(number * 37 + seed);
    cfg_seed_threshold = seed_threshold;
    cfg_neighbour_threshold = neighbour_threshold;
    event_tower = tower;
    event_number = feed_event;
    compute_reference();
    clear_event_state();
    start_cycle = cycle;
    active = 1'b1;
    next_cycle();
    idle_inputs();
  endtask

  // MAIN
  initial begin
    int tile;
    int last_start;
    int gap;

    void'($value$plusargs("seed=%d", seed));
    tile = seed % 4;
    void'($value$plusargs("tile=%d", tile));
    if ($test$plusargs("loopback")) begin
      mirror = 1'b0;
    end
    tile_index = 2'(tile);
    random_state = 32'(seed) * 32'h9E37_79B9 ^ 32'h5CB0_0102;
    if (random_state == '0) begin
      random_state = 32'h1;
    end
    idle_inputs();

    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      next_cycle();
    end
    rst_n = 1'b1;
    armed = 1'b1;

    last_start = cycle - EVENT_PERIOD;
    for (int e = 0; e < EVENTS; e++) begin
      make_event(e);
      repeat (random(60)) begin
        next_cycle();
      end
      write_event();
      gap = random(3) == 0 ? EVENT_PERIOD : EVENT_PERIOD + random(40);
      while (cycle < last_start + gap) begin
        next_cycle();
      end
      if (active) begin
        fail($sformatf("event %0d is not done at the next start", event_number));
      end
      last_start = cycle;
      start_event(e);
    end
    repeat (SETTLE_CYCLES) begin
      next_cycle();
    end
    if (active) begin
      fail($sformatf("event %0d is not done at the end of the run", event_number));
    end
    if (!finished) begin
      finished = 1'b1;
      $display("seed %0d tile %0d: %0d events, %0d cluster records, %0d partial records, %0d seed overflows, %0d sweep limits",
               seed, tile_index, EVENTS, total_records, total_partials, overflow_events, limit_events);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
