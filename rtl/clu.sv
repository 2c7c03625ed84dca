module clu
  import clu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tower_valid,
  output logic        tower_ready,
  input  logic [31:0] tower_data,
  input  logic        tower_last,
  output logic        cluster_valid,
  input  logic        cluster_ready,
  output logic [47:0] cluster_data,
  output logic        cluster_last,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 9'd0;

  // control and clock gates
  logic                 core_rst_n;
  logic                 port_enable;
  logic                 loader_enable;
  logic [1:0]           lane_enable;
  logic                 reduce_enable;
  logic                 output_enable;
  logic                 loader_clk;
  logic [1:0]           lane_clk;
  logic                 reduce_clk;
  logic                 output_clk;

  logic                 allocate;
  logic                 load_parity;
  logic                 loaded;
  logic                 loader_work;
  logic [1:0]           event_free;
  logic                 process_parity;
  logic [PARITY_COPIES-1:0] parity_copy;
  logic [5:0]           process_count;
  logic                 table_load;
  logic                 pass_start;
  logic [1:0]           pass_done;
  logic                 reduce_start;
  logic                 reads_done;
  logic                 advance;
  logic                 table_write;
  logic [4:0]           table_write_seed;
  logic [7:0]           table_write_x;
  logic [7:0]           table_write_y;
  logic                 output_room;
  logic                 output_busy;
  logic                 region_done;
  logic                 record_push;
  logic                 record_parity;
  logic [4:0]           record_seed;
  logic [19:0]          record_energy;
  logic [7:0]           record_x;
  logic [7:0]           record_y;
  logic                 record_last;
  logic                 record_empty;

  logic                 divide_valid;
  logic signed [6:0]    quotient_x;
  logic signed [6:0]    quotient_y;
  logic [4:0]           divide_seed;
  logic [19:0]          divide_sum;
  logic [7:0]           divide_x;
  logic [7:0]           divide_y;
  logic [3:0]           divide_row;
  logic [3:0]           divide_col;
  logic                 divide_zero;
  logic                 divide_last;

  clu_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .port_enable      (port_enable),
    .allocate         (allocate),
    .load_parity      (load_parity),
    .loaded           (loaded),
    .loader_work      (loader_work),
    .event_free       (event_free),
    .process_parity   (process_parity),
    .parity_copy      (parity_copy),
    .seed_count       (process_count),
    .table_load       (table_load),
    .pass_start       (pass_start),
    .pass_done        (pass_done),
    .reduce_start     (reduce_start),
    .reads_done       (reads_done),
    .advance          (advance),
    .divide_valid     (divide_valid),
    .quotient_x       (quotient_x),
    .quotient_y       (quotient_y),
    .divide_seed      (divide_seed),
    .divide_sum       (divide_sum),
    .divide_x         (divide_x),
    .divide_y         (divide_y),
    .divide_row       (divide_row),
    .divide_col       (divide_col),
    .divide_zero      (divide_zero),
    .divide_last      (divide_last),
    .table_write      (table_write),
    .table_write_seed (table_write_seed),
    .table_write_x    (table_write_x),
    .table_write_y    (table_write_y),
    .output_room      (output_room),
    .output_busy      (output_busy),
    .region_done      (region_done),
    .record_push      (record_push),
    .record_parity    (record_parity),
    .record_seed      (record_seed),
    .record_energy    (record_energy),
    .record_x         (record_x),
    .record_y         (record_y),
    .record_last      (record_last),
    .record_empty     (record_empty),
    .loader_enable    (loader_enable),
    .lane_enable      (lane_enable),
    .reduce_enable    (reduce_enable),
    .output_enable    (output_enable)
  );

  clu_clock_gate u_loader_gate (
    .clk         (clk),
    .enable      (loader_enable),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_gate
    clu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );
  end

  clu_clock_gate u_reduce_gate (
    .clk         (clk),
    .enable      (reduce_enable),
    .test_enable (scan_en),
    .gated_clk   (reduce_clk)
  );

  clu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // configuration and status
  logic [15:0]          apb_threshold;
  logic [7:0]           apb_sharpness;
  logic                 config_write;
  logic                 config_busy;
  logic [31:0]          apb_status;
  logic [15:0]          config_threshold;
  logic [7:0]           config_sharpness;
  logic                 config_landed;
  logic [31:0]          core_status;

  clu_apb_regs u_apb_regs (
    .pclk         (pclk),
    .presetn      (presetn),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .threshold    (apb_threshold),
    .sharpness    (apb_sharpness),
    .config_write (config_write),
    .status       (apb_status),
    .busy         (config_busy)
  );

  clu_cdc u_cdc (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .threshold        (apb_threshold),
    .sharpness        (apb_sharpness),
    .config_write     (config_write),
    .config_busy      (config_busy),
    .status           (apb_status),
    .config_threshold (config_threshold),
    .config_sharpness (config_sharpness),
    .config_landed    (config_landed),
    .core_status      (core_status)
  );

  // loader and event records
  logic                 record_start;
  logic [7:0]           record_sharpness;
  logic [3:0]           record_region;
  logic                 record_framing_write;
  logic                 record_framing;
  logic [1:0]           record_seed_write;
  logic [1:0][4:0]      record_seed_number;
  logic [3:0]           record_seed_row;
  logic [1:0][3:0]      record_seed_col;
  logic                 record_count_write;
  logic [5:0]           record_count;
  logic                 record_overflow;
  logic                 word_write;
  logic [6:0]           word_address;
  logic [1:0][63:0]     word_data;

  logic [7:0]           process_sharpness;
  logic [SEEDS-1:0][3:0] process_row;
  logic [SEEDS-1:0][3:0] process_col;
  logic [3:0]           output_region;
  logic                 output_overflow;
  logic                 output_framing;

  clu_loader u_loader (
    .clk                  (clk),
    .core_clk             (loader_clk),
    .rst_n                (core_rst_n),
    .port_enable          (port_enable),
    .tower_valid          (tower_valid),
    .tower_ready          (tower_ready),
    .tower_data           (tower_data),
    .tower_last           (tower_last),
    .config_landed        (config_landed),
    .config_threshold     (config_threshold),
    .config_sharpness     (config_sharpness),
    .event_free           (event_free),
    .allocate             (allocate),
    .load_parity          (load_parity),
    .work                 (loader_work),
    .record_start         (record_start),
    .record_sharpness     (record_sharpness),
    .record_region        (record_region),
    .record_framing_write (record_framing_write),
    .record_framing       (record_framing),
    .record_seed_write    (record_seed_write),
    .record_seed_number   (record_seed_number),
    .record_seed_row      (record_seed_row),
    .record_seed_col      (record_seed_col),
    .record_count_write   (record_count_write),
    .record_count         (record_count),
    .record_overflow      (record_overflow),
    .word_write           (word_write),
    .word_address         (word_address),
    .word_data            (word_data),
    .loaded               (loaded)
  );

  clu_event_record u_event_record (
    .clk               (loader_clk),
    .parity            (load_parity),
    .start             (record_start),
    .start_sharpness   (record_sharpness),
    .start_region      (record_region),
    .framing_write     (record_framing_write),
    .framing           (record_framing),
    .seed_write        (record_seed_write),
    .seed_number       (record_seed_number),
    .seed_row          (record_seed_row),
    .seed_col          (record_seed_col),
    .count_write       (record_count_write),
    .count             (record_count),
    .overflow          (record_overflow),
    .process_parity    (process_parity),
    .row_parity        (parity_copy[0 +: RECORD_GROUPS]),
    .col_parity        (parity_copy[RECORD_GROUPS +: RECORD_GROUPS]),
    .process_sharpness (process_sharpness),
    .process_count     (process_count),
    .process_row       (process_row),
    .process_col       (process_col),
    .output_parity     (record_parity),
    .output_region     (output_region),
    .output_overflow   (output_overflow),
    .output_framing    (output_framing)
  );

  // tower memories, written by the loader for the region it loads and read by the lanes otherwise
  logic [1:0]               lane_tower_read;
  logic [1:0][6:0]          lane_tower_address;
  logic [1:0][63:0]         lane_tower_word;
  logic [1:0][1:0][63:0]    tower_read_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_tower
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic loading;
      logic reading;

      assign loading = word_write && load_parity == 1'(parity);
      assign reading = lane_tower_read[lane] && process_parity == 1'(parity);

      clu_tower_ram u_ram (
        .clk         (clk),
        .test_enable (scan_en),
        .enable      (loading || reading),
        .write       (loading),
        .address     (loading ? word_address : lane_tower_address[lane]),
        .write_data  (word_data[lane]),
        .read_data   (tower_read_data[lane][parity])
      );
    end

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic select;

      assign select = parity_copy[TOWER_COPY + 2 * lane + half];
      assign lane_tower_word[lane][32 * half +: 32] = tower_read_data[lane][select][32 * half +: 32];
    end
  end

  // working centroids
  logic [SLOTS:0][4:0]      table_seed;
  logic [SLOTS:0][7:0]      table_x;
  logic [SLOTS:0][7:0]      table_y;
  logic [SLOTS:0][3:0]      table_row;
  logic [SLOTS:0][3:0]      table_col;

  clu_centroid_table #(
    .PORTS (SLOTS + 1)
  ) u_centroid_table (
    .clk          (reduce_clk),
    .rst_n        (core_rst_n),
    .load         (table_load),
    .load_row     (process_row),
    .load_col     (process_col),
    .write_enable (table_write),
    .write_seed   (table_write_seed),
    .write_x      (table_write_x),
    .write_y      (table_write_y),
    .read_seed    (table_seed),
    .read_x       (table_x),
    .read_y       (table_y),
    .read_row     (table_row),
    .read_col     (table_col)
  );

  // lanes
  logic                              bank_read;
  logic [5:0]                        bank_address;
  logic [1:0][CANDIDATES-1:0][63:0]  lane_bank_data;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    clu_lane #(
      .LANE (lane)
    ) u_lane (
      .clk            (lane_clk[lane]),
      .root_clk       (clk),
      .lane_enable    (lane_enable[lane]),
      .rst_n          (core_rst_n),
      .test_enable    (scan_en),
      .pass_start     (pass_start),
      .parity         (process_parity),
      .sharpness      (process_sharpness),
      .tower_read     (lane_tower_read[lane]),
      .tower_address  (lane_tower_address[lane]),
      .tower_word     (lane_tower_word[lane]),
      .table_seed     (table_seed[CANDIDATES * lane +: CANDIDATES]),
      .table_x        (table_x[CANDIDATES * lane +: CANDIDATES]),
      .table_y        (table_y[CANDIDATES * lane +: CANDIDATES]),
      .table_row      (table_row[CANDIDATES * lane +: CANDIDATES]),
      .table_col      (table_col[CANDIDATES * lane +: CANDIDATES]),
      .reduce_read    (bank_read),
      .reduce_address (bank_address),
      .reduce_data    (lane_bank_data[lane]),
      .pass_done      (pass_done[lane])
    );
  end

  // reducer and dividers
  logic                 result_valid;
  logic [4:0]           result_seed;
  logic [19:0]          result_sum;
  logic [21:0]          result_mx;
  logic [21:0]          result_my;
  logic [7:0]           result_x;
  logic [7:0]           result_y;
  logic [3:0]           result_row;
  logic [3:0]           result_col;
  logic                 result_last;

  clu_reducer u_reducer (
    .clk          (reduce_clk),
    .rst_n        (core_rst_n),
    .test_enable  (scan_en),
    .start        (reduce_start),
    .parity       (process_parity),
    .seed_count   (process_count),
    .advance      (advance),
    .bank_read    (bank_read),
    .bank_address (bank_address),
    .bank_data    (lane_bank_data),
    .table_seed   (table_seed[SLOTS]),
    .table_x      (table_x[SLOTS]),
    .table_y      (table_y[SLOTS]),
    .table_row    (table_row[SLOTS]),
    .table_col    (table_col[SLOTS]),
    .reads_done   (reads_done),
    .result_valid (result_valid),
    .result_seed  (result_seed),
    .result_sum   (result_sum),
    .result_mx    (result_mx),
    .result_my    (result_my),
    .result_x     (result_x),
    .result_y     (result_y),
    .result_row   (result_row),
    .result_col   (result_col),
    .result_last  (result_last)
  );

  localparam int SIDE = 5 + 20 + 8 + 8 + 4 + 4 + 1 + 1;

  logic [SIDE-1:0] divide_in_side;
  logic [SIDE-1:0] divide_out_side;
  logic [4:1]      divide_stage_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic            divide_y_side;
  // verilator lint_on UNUSEDSIGNAL

  assign divide_in_side = {result_seed, result_sum, result_x, result_y, result_row, result_col, result_sum == 20'd0, result_last};
  assign {divide_seed, divide_sum, divide_x, divide_y, divide_row, divide_col, divide_zero, divide_last} = divide_out_side;

  // stage valids of both dividers, which take the same inputs in the same cycle
  always_ff @(posedge reduce_clk) begin
    if (!core_rst_n) begin
      divide_stage_valid <= 4'd0;
    end else if (advance) begin
      divide_stage_valid <= {divide_stage_valid[3:1], result_valid};
    end
  end

  assign divide_valid = divide_stage_valid[4];

  clu_divider #(
    .SIDE (SIDE)
  ) u_divider_x (
    .clk         (reduce_clk),
    .advance     (advance),
    .in_valid    (result_valid),
    .stage_valid (divide_stage_valid[3:1]),
    .numerator   (result_mx),
    .denominator (result_sum),
    .in_side     (divide_in_side),
    .quotient    (quotient_x),
    .out_side    (divide_out_side)
  );

  // the y divider runs in step with the x divider, which carries the seed fields
  clu_divider #(
    .SIDE (1)
  ) u_divider_y (
    .clk         (reduce_clk),
    .advance     (advance),
    .in_valid    (result_valid),
    .stage_valid (divide_stage_valid[3:1]),
    .numerator   (result_my),
    .denominator (result_sum),
    .in_side     (1'b0),
    .quotient    (quotient_y),
    .out_side    (divide_y_side)
  );

  // record stream
  clu_output u_output (
    .clk           (output_clk),
    .rst_n         (core_rst_n),
    .port_enable   (port_enable),
    .push          (record_push),
    .push_energy   (record_energy),
    .push_x        (record_x),
    .push_y        (record_y),
    .push_seed     (record_seed),
    .push_last     (record_last),
    .push_empty    (record_empty),
    .push_region   (output_region),
    .push_overflow (output_overflow),
    .push_framing  (output_framing),
    .room          (output_room),
    .busy          (output_busy),
    .cluster_valid (cluster_valid),
    .cluster_ready (cluster_ready),
    .cluster_data  (cluster_data),
    .cluster_last  (cluster_last),
    .region_done   (region_done),
    .status        (core_status)
  );

endmodule
