module clu_loader
  import clu_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  port_enable,
  input  logic                  tower_valid,
  output logic                  tower_ready,
  input  logic [31:0]           tower_data,
  input  logic                  tower_last,
  input  logic                  config_landed,
  input  logic [15:0]           config_threshold,
  input  logic [7:0]            config_sharpness,
  input  logic [1:0]            event_free,
  output logic                  allocate,
  output logic                  load_parity,
  output logic                  work,
  output logic                  record_start,
  output logic [7:0]            record_sharpness,
  output logic [3:0]            record_region,
  output logic                  record_framing_write,
  output logic                  record_framing,
  output logic [1:0]            record_seed_write,
  output logic [1:0][4:0]       record_seed_number,
  output logic [3:0]            record_seed_row,
  output logic [1:0][3:0]       record_seed_col,
  output logic                  record_count_write,
  output logic [5:0]            record_count,
  output logic                  record_overflow,
  output logic                  word_write,
  output logic [6:0]            word_address,
  output logic [1:0][63:0]      word_data,
  output logic                  loaded
);

  // a pair reaches the last buffer position as its tower words are formed
  localparam int WORD_POSITION = 25;
  localparam int SEED_POSITION = 7;
  localparam int LIST_POSITION = 22;
  localparam int LAST_INDEX = LANE_TOWERS - 1;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    FILL,
    DROP
  } mode_t;

  // stream interface
  mode_t                  mode;
  logic                   ready;
  logic [6:0]             count;
  logic                   next_parity;
  logic [3:0]             region_number;
  logic [15:0]            threshold_copy;
  logic [7:0]             sharpness_copy;
  logic                   accept;
  logic                   admit;
  logic                   at_end;
  logic                   capture;
  logic                   core_busy;

  logic                   beat_valid;
  logic [1:0][14:0]       beat_energy;
  logic                   beat_first;
  logic                   beat_final;
  logic                   beat_framing;

  assign tower_ready = ready && port_enable;
  assign accept = tower_valid && tower_ready;
  assign admit = config_landed && event_free[next_parity] && !beat_valid && !core_busy;
  assign at_end = count == 7'(LAST_INDEX);
  assign capture = (accept && mode != DROP) || mode == FILL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= IDLE;
      ready <= 1'b0;
      count <= 7'd0;
      next_parity <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture;
      case (mode)
        IDLE: begin
          ready <= admit;
          if (accept) begin
            count <= 7'd1;
            next_parity <= !next_parity;
            if (tower_last) begin
              mode <= FILL;
              ready <= 1'b0;
            end else begin
              mode <= LOAD;
              ready <= 1'b1;
            end
          end
        end
        LOAD: begin
          if (accept) begin
            count <= count + 7'd1;
            if (at_end && !tower_last) begin
              mode <= DROP;
            end else if (at_end) begin
              mode <= IDLE;
              ready <= 1'b0;
            end else if (tower_last) begin
              mode <= FILL;
              ready <= 1'b0;
            end
          end
        end
        FILL: begin
          count <= count + 7'd1;
          if (at_end) begin
            mode <= IDLE;
          end
        end
        default: begin
          if (accept && tower_last) begin
            mode <= IDLE;
            ready <= admit;
          end
        end
      endcase
    end
  end

  // beat capture, saturated to 15 bits
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int column = 0; column < 2; column++) begin
        if (mode == FILL) begin
          beat_energy[column] <= 15'd0;
        end else if (tower_data[16 * column + 15]) begin
          beat_energy[column] <= 15'h7fff;
        end else begin
          beat_energy[column] <= tower_data[16 * column +: 15];
        end
      end
      beat_first <= mode == IDLE;
      beat_final <= at_end;
      beat_framing <= mode == FILL || !tower_last;
    end
  end

  // configuration copy of the region
  always_ff @(posedge clk) begin
    if (accept && mode == IDLE) begin
      load_parity <= next_parity;
      threshold_copy <= config_threshold;
      sharpness_copy <= config_sharpness;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_number <= 4'd0;
    end else if (beat_valid && beat_first) begin
      region_number <= region_number + 4'd1;
    end
  end

  assign allocate = beat_valid && beat_first;
  assign record_start = beat_valid && beat_first;
  assign record_sharpness = sharpness_copy;
  assign record_region = region_number;
  assign record_framing_write = beat_valid && beat_final;
  assign record_framing = beat_framing;

  // flush steps push the last rows through once the region's beats are in
  logic                   region_open;
  logic                   flush;
  logic                   step;
  logic [4:0]             flush_count;

  assign region_open = mode == LOAD || mode == FILL;
  assign flush = !beat_valid && !region_open && flush_count != 5'd0;
  assign step = beat_valid || flush;
  assign core_busy = flush_count != 5'd0 || word_write;
  assign work = beat_valid || core_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      flush_count <= 5'd0;
    end else if (beat_valid) begin
      flush_count <= 5'(WORD_POSITION);
    end else if (flush) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  // row buffer, one pair a position
  logic [WORD_POSITION:0][1:0][14:0] energy;
  logic [LIST_POSITION:0]            pair_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else if (step) begin
      pair_valid <= {pair_valid[LIST_POSITION-1:0], beat_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    if (step) begin
      energy <= {energy[WORD_POSITION-1:0], beat_valid ? beat_energy : 30'd0};
    end
  end

  // seeds and candidate lists
  logic [1:0]                         seed_kept;
  logic [1:0][4:0]                    seed_number;
  logic [1:0][2:0]                    word_count;
  logic [1:0][CANDIDATES-1:0][4:0]    word_seed;

  clu_seed_finder u_seed_finder (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .step          (step),
    .threshold     (threshold_copy),
    .center_valid  (pair_valid[SEED_POSITION]),
    .above         ({energy[SEED_POSITION+5], energy[SEED_POSITION+6], energy[SEED_POSITION+7]}),
    .middle        ({energy[SEED_POSITION-1], energy[SEED_POSITION], energy[SEED_POSITION+1]}),
    .below         ({energy[SEED_POSITION-7], energy[SEED_POSITION-6], energy[SEED_POSITION-5]}),
    .seed_kept     (seed_kept),
    .seed_number   (seed_number),
    .record_write  (record_seed_write),
    .record_number (record_seed_number),
    .record_row    (record_seed_row),
    .record_col    (record_seed_col),
    .count_write   (record_count_write),
    .count         (record_count),
    .overflow      (record_overflow)
  );

  clu_candidate_lister u_lister (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .step         (step),
    .seed_kept    (seed_kept),
    .seed_number  (seed_number),
    .center_valid (pair_valid[LIST_POSITION]),
    .word_write   (word_write),
    .word_address (word_address),
    .word_count   (word_count),
    .word_seed    (word_seed)
  );

  // tower words
  for (genvar lane = 0; lane < 2; lane++) begin : g_word
    logic [SEED_BITS*CANDIDATES-1:0] seeds;

    for (genvar slot = 0; slot < CANDIDATES; slot++) begin : g_slot
      assign seeds[SEED_BITS * slot +: SEED_BITS] = word_seed[lane][slot];
    end

    assign word_data[lane] = 64'({seeds, word_count[lane], energy[WORD_POSITION][lane]});
  end

  assign loaded = word_write && word_address == 7'(LAST_INDEX);

endmodule
