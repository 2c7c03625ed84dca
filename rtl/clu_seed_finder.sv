module clu_seed_finder
  import clu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  step,
  input  logic [15:0]           threshold,
  input  logic                  center_valid,
  input  logic [2:0][1:0][14:0] above,
  input  logic [2:0][1:0][14:0] middle,
  input  logic [2:0][1:0][14:0] below,
  output logic [1:0]            seed_kept,
  output logic [1:0][4:0]       seed_number,
  output logic [1:0]            record_write,
  output logic [1:0][4:0]       record_number,
  output logic [3:0]            record_row,
  output logic [1:0][3:0]       record_col,
  output logic                  count_write,
  output logic [5:0]            count,
  output logic                  overflow
);

  // position of the pair under test
  logic [3:0] center_row;
  logic [2:0] center_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_row <= 4'd0;
      center_pair <= 3'd0;
    end else if (step) begin
      if (!center_valid) begin
        center_row <= 4'd0;
        center_pair <= 3'd0;
      end else if (center_pair == 3'(BEATS_PER_ROW - 1)) begin
        center_row <= center_row + 4'd1;
        center_pair <= 3'd0;
      end else begin
        center_pair <= center_pair + 3'd1;
      end
    end
  end

  // local maximum test
  // a neighbour outside the region counts as zero, which every tower above THRESHOLD beats
  logic        top;
  logic        left;
  logic        right;
  logic [14:0] even;
  logic [14:0] odd;
  logic        even_seed;
  logic        odd_seed;

  assign top = center_row == 4'd0;
  assign left = center_pair == 3'd0;
  assign right = center_pair == 3'(BEATS_PER_ROW - 1);
  assign even = middle[1][0];
  assign odd = middle[1][1];

  assign even_seed = center_valid
                  && {1'b0, even} > threshold
                  && (top || left || even > above[0][1])
                  && (top || even > above[1][0])
                  && (top || even > above[1][1])
                  && (left || even > middle[0][1])
                  && even >= odd
                  && (left || even >= below[0][1])
                  && even >= below[1][0]
                  && even >= below[1][1];

  assign odd_seed = center_valid
                 && {1'b0, odd} > threshold
                 && (top || odd > above[1][0])
                 && (top || odd > above[1][1])
                 && (top || right || odd > above[2][0])
                 && odd > even
                 && (right || odd >= middle[2][0])
                 && odd >= below[1][0]
                 && odd >= below[1][1]
                 && (right || odd >= below[2][0]);

  logic [1:0] flag;
  logic       flag_valid;
  logic [3:0] flag_row;
  logic [2:0] flag_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= 2'b00;
      flag_valid <= 1'b0;
    end else if (step) begin
      flag <= {odd_seed, even_seed};
      flag_valid <= center_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      flag_row <= center_row;
      flag_pair <= center_pair;
    end
  end

  // numbering in raster order, the first SEEDS kept
  logic [5:0] seed_total;
  logic       seed_overflow;
  logic       first;
  logic [5:0] base;
  logic [5:0] number_even;
  logic [5:0] number_odd;
  logic [5:0] total;

  assign first = flag_row == 4'd0 && flag_pair == 3'd0;
  assign base = first ? 6'd0 : seed_total;
  assign number_even = base;
  assign number_odd = base + {5'd0, flag[0]};
  assign total = number_odd + {5'd0, flag[1]};

  assign seed_kept[0] = flag[0] && !number_even[5];
  assign seed_kept[1] = flag[1] && !number_odd[5];
  assign seed_number[0] = number_even[4:0];
  assign seed_number[1] = number_odd[4:0];
  assign count = total > 6'(SEEDS) ? 6'(SEEDS) : total;
  assign overflow = (seed_overflow && !first) || total > 6'(SEEDS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_total <= 6'd0;
      seed_overflow <= 1'b0;
    end else if (step && flag_valid) begin
      seed_total <= count;
      seed_overflow <= overflow;
    end
  end

  // event record writes
  assign record_write = {2{step && flag_valid}} & seed_kept;
  assign record_number = seed_number;
  assign record_row = flag_row;
  assign record_col[0] = {flag_pair, 1'b0};
  assign record_col[1] = {flag_pair, 1'b1};
  assign count_write = step && flag_valid;

endmodule
