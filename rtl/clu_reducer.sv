module clu_reducer
  import clu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    start,
  input  logic                    parity,
  input  logic [5:0]              seed_count,
  input  logic                    advance,
  output logic                    bank_read,
  output logic [5:0]              bank_address,
  input  logic [SLOTS-1:0][63:0]  bank_data,
  output logic [4:0]              table_seed,
  input  logic [7:0]              table_x,
  input  logic [7:0]              table_y,
  input  logic [3:0]              table_row,
  input  logic [3:0]              table_col,
  output logic                    reads_done,
  output logic                    result_valid,
  output logic [4:0]              result_seed,
  output logic [19:0]             result_sum,
  output logic [21:0]             result_mx,
  output logic [21:0]             result_my,
  output logic [7:0]              result_x,
  output logic [7:0]              result_y,
  output logic [3:0]              result_row,
  output logic [3:0]              result_col,
  output logic                    result_last
);

  localparam int GROUPS = (SLOTS + 3) / 4;

  // no clock gate of its own
  logic unused_test_enable;

  assign unused_test_enable = test_enable;

  // sums wrap within their fields, which hold every seed's total
  function automatic logic [63:0] add_words(input logic [63:0] left, input logic [63:0] right);
    add_words[SUM_BITS-1:0] = left[SUM_BITS-1:0] + right[SUM_BITS-1:0];
    add_words[MX_LSB +: MOMENT_BITS] = left[MX_LSB +: MOMENT_BITS] + right[MX_LSB +: MOMENT_BITS];
    add_words[MY_LSB +: MOMENT_BITS] = left[MY_LSB +: MOMENT_BITS] + right[MY_LSB +: MOMENT_BITS];
  endfunction

  // read issue
  logic       reading;
  logic       read_parity;
  logic [4:0] next_seed;
  logic [4:0] last_seed;
  logic       issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (issue && next_seed == last_seed) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_parity <= parity;
      next_seed <= 5'd0;
      last_seed <= 5'(seed_count - 6'd1);
    end else if (issue) begin
      next_seed <= next_seed + 5'd1;
    end
  end

  assign bank_read = issue;
  assign bank_address = {read_parity, next_seed};

  // reads in flight, index 1 arrives this cycle
  logic [1:0]      flight_valid;
  logic [1:0][4:0] flight_seed;
  logic [1:0]      flight_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= 2'b00;
    end else begin
      flight_valid <= {flight_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight_seed[0] <= next_seed;
      flight_last[0] <= next_seed == last_seed;
    end
    if (flight_valid[0]) begin
      flight_seed[1] <= flight_seed[0];
      flight_last[1] <= flight_last[0];
    end
  end

  // first adder level on arrival
  logic [GROUPS-1:0][63:0] arrival_sum;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      arrival_sum[group] = 64'd0;
      for (int slot = 4 * group; slot < 4 * group + 4 && slot < SLOTS; slot++) begin
        arrival_sum[group] = add_words(arrival_sum[group], bank_data[slot]);
      end
    end
  end

  // skid buffer for the two reads in flight when advance falls
  logic                    arrival;
  logic                    buffered;
  logic                    push;
  logic                    pop;
  logic                    take;
  logic [1:0]              held;
  logic [1:0]              held_next;
  logic [1:0][GROUPS-1:0][63:0] held_sum;
  logic [1:0][4:0]         held_seed;
  logic [1:0]              held_last;

  assign arrival = flight_valid[1];
  assign buffered = held != 2'd0;
  assign take = advance && (buffered || arrival);
  assign pop = advance && buffered;
  assign push = arrival && (buffered || !advance);
  assign held_next = held + {1'b0, push} - {1'b0, pop};

  // a read is issued only if the buffer can take everything in flight
  assign issue = reading && advance && ({1'b0, held_next} + {2'b00, flight_valid[0]} <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      held_sum[0] <= held_sum[1];
      held_seed[0] <= held_seed[1];
      held_last[0] <= held_last[1];
    end
    if (push && held_next == 2'd1) begin
      held_sum[0] <= arrival_sum;
      held_seed[0] <= flight_seed[1];
      held_last[0] <= flight_last[1];
    end
    if (push && held_next == 2'd2) begin
      held_sum[1] <= arrival_sum;
      held_seed[1] <= flight_seed[1];
      held_last[1] <= flight_last[1];
    end
  end

  // second stage, with the centroid read beside the bank words
  logic                    stage_valid;
  logic [GROUPS-1:0][63:0] stage_sum;
  logic [4:0]              stage_seed;
  logic                    stage_last;
  logic [7:0]              stage_x;
  logic [7:0]              stage_y;
  logic [3:0]              stage_row;
  logic [3:0]              stage_col;
  logic                    incoming_last;

  assign table_seed = buffered ? held_seed[0] : flight_seed[1];
  assign incoming_last = buffered ? held_last[0] : flight_last[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      reads_done <= 1'b0;
    end else begin
      reads_done <= take && incoming_last;
      if (advance) begin
        stage_valid <= take;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_sum <= buffered ? held_sum[0] : arrival_sum;
      stage_seed <= table_seed;
      stage_last <= incoming_last;
      stage_x <= table_x;
      stage_y <= table_y;
      stage_row <= table_row;
      stage_col <= table_col;
    end
  end

  // result
  logic [63:0] total;

  always_comb begin
    total = 64'd0;
    for (int group = 0; group < GROUPS; group++) begin
      total = add_words(total, stage_sum[group]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (advance) begin
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_valid) begin
      result_seed <= stage_seed;
      result_sum <= total[SUM_BITS-1:0];
      result_mx <= total[MX_LSB +: MOMENT_BITS];
      result_my <= total[MY_LSB +: MOMENT_BITS];
      result_x <= stage_x;
      result_y <= stage_y;
      result_row <= stage_row;
      result_col <= stage_col;
      result_last <= stage_last;
    end
  end

endmodule
