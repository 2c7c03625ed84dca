module clu_candidate_lister
  import clu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              step,
  input  logic [1:0]                        seed_kept,
  input  logic [1:0][4:0]                   seed_number,
  input  logic                              center_valid,
  output logic                              word_write,
  output logic [6:0]                        word_address,
  output logic [1:0][2:0]                   word_count,
  output logic [1:0][CANDIDATES-1:0][4:0]   word_seed
);

  localparam int OFFSETS = 25;
  localparam int LEVELS = 5;

  // window offsets (seed minus tower) by dr^2 + dc^2, then dr, then dc
  function automatic int offset_row(input int offset);
    case (offset)
      0, 2, 3, 10, 11: offset_row = 0;
      1, 5, 6, 15, 16: offset_row = -1;
      4, 7, 8, 17, 18: offset_row = 1;
      9, 13, 14, 21, 22: offset_row = -2;
      default: offset_row = 2;
    endcase
  endfunction

  function automatic int offset_column(input int offset);
    case (offset)
      0, 1, 4, 9, 12: offset_column = 0;
      2, 5, 7, 13, 19: offset_column = -1;
      3, 6, 8, 14, 20: offset_column = 1;
      10, 15, 17, 21, 23: offset_column = -2;
      default: offset_column = 2;
    endcase
  endfunction

  // the window centre sits at LIST_CENTER when presence is taken, two steps later at NUMBER_CENTER
  localparam int LIST_CENTER = 13;
  localparam int NUMBER_CENTER = LIST_CENTER + 2;
  localparam int SPAN = 2 * BEATS_PER_ROW + 1;
  localparam int KEPT_DEPTH = LIST_CENTER + SPAN;
  localparam int NUMBER_DEPTH = NUMBER_CENTER + SPAN;

  function automatic int pair_offset(input int lane, input int offset);
    pair_offset = (lane + offset_column(offset) + 2) / 2 - 1;
  endfunction

  function automatic int element(input int lane, input int offset);
    element = (lane + offset_column(offset) + 2) % 2;
  endfunction

  function automatic int distance(input int lane, input int offset);
    distance = BEATS_PER_ROW * offset_row(offset) + pair_offset(lane, offset);
  endfunction

  // saturating sum of two counts held as thermometer codes
  function automatic logic [CANDIDATES-1:0] count_add(input logic [CANDIDATES-1:0] left, input logic [CANDIDATES-1:0] right);
    count_add = left | right;
    for (int level = 1; level < CANDIDATES; level++) begin
      for (int part = 0; part < level; part++) begin
        count_add[level] = count_add[level] | (left[part] & right[level - 1 - part]);
      end
    end
  endfunction

  // seed window, one numbered pair a position
  logic [KEPT_DEPTH:0][1:0]        kept;
  logic [NUMBER_DEPTH:0][1:0][4:0]  number;

  always_ff @(posedge clk) begin
    if (step) begin
      kept <= {kept[KEPT_DEPTH-1:0], seed_kept};
      number <= {number[NUMBER_DEPTH-1:0], seed_number};
    end
  end

  // position of the pair at the window centre
  logic [3:0] center_row;
  logic [2:0] center_pair;
  logic [6:0] center_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_row <= 4'd0;
      center_pair <= 3'd0;
      center_address <= 7'd0;
    end else if (step) begin
      if (!center_valid) begin
        center_row <= 4'd0;
        center_pair <= 3'd0;
        center_address <= 7'd0;
      end else begin
        center_address <= center_address + 7'd1;
        if (center_pair == 3'(BEATS_PER_ROW - 1)) begin
          center_row <= center_row + 4'd1;
          center_pair <= 3'd0;
        end else begin
          center_pair <= center_pair + 3'd1;
        end
      end
    end
  end

  // seeds present in the window, rows above the region masked
  logic [1:0][OFFSETS-1:0] present;
  logic                    first_row;
  logic                    second_row;
  logic                    left;
  logic                    right;

  assign first_row = center_row == 4'd0;
  assign second_row = center_row == 4'd1;
  assign left = center_pair == 3'd0;
  assign right = center_pair == 3'(BEATS_PER_ROW - 1);

  for (genvar lane = 0; lane < 2; lane++) begin : g_present
    for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_offset
      localparam int POSITION = LIST_CENTER - distance(lane, offset);
      localparam int ELEMENT = element(lane, offset);
      localparam int ROW = offset_row(offset);
      localparam int PAIR = pair_offset(lane, offset);

      logic outside;

      assign outside = (ROW < 0 && first_row)
                    || (ROW == -2 && second_row)
                    || (PAIR < 0 && left)
                    || (PAIR > 0 && right);
      assign present[lane][offset] = kept[POSITION][ELEMENT] && !outside;
    end
  end

  logic                    present_valid;
  logic [6:0]              present_address;
  logic [1:0][OFFSETS-1:0] present_seed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_valid <= 1'b0;
    end else if (step) begin
      present_valid <= center_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      present_address <= center_address;
      present_seed <= present;
    end
  end

  // rank of each present seed by a parallel prefix count
  logic [1:0][CANDIDATES-1:0][OFFSETS-1:0] choose;
  logic [1:0][2:0]                         found;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rank
    logic [LEVELS:0][OFFSETS-1:0][CANDIDATES-1:0] prefix;
    logic [CANDIDATES-1:0]                        total;
    logic [2:0]                                   total_count;

    for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_first
      assign prefix[0][offset] = {{(CANDIDATES - 1){1'b0}}, present_seed[lane][offset]};
    end

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
      for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_offset
        if (offset >= (1 << (level - 1))) begin : g_add
          assign prefix[level][offset] = count_add(prefix[level-1][offset], prefix[level-1][offset - (1 << (level - 1))]);
        end else begin : g_pass
          assign prefix[level][offset] = prefix[level-1][offset];
        end
      end
    end

    for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_choose
      logic [CANDIDATES-1:0] rank;

      if (offset == 0) begin : g_first_rank
        assign rank = '0;
      end else begin : g_later_rank
        assign rank = prefix[LEVELS][offset-1];
      end

      for (genvar slot = 0; slot < CANDIDATES; slot++) begin : g_slot
        if (slot == 0) begin : g_first_slot
          assign choose[lane][slot][offset] = present_seed[lane][offset] && !rank[slot];
        end else begin : g_later_slot
          assign choose[lane][slot][offset] = present_seed[lane][offset] && rank[slot-1] && !rank[slot];
        end
      end
    end

    assign total = prefix[LEVELS][OFFSETS-1];

    always_comb begin
      total_count = 3'd0;
      for (int slot = 0; slot < CANDIDATES; slot++) begin
        total_count = total_count + {2'b00, total[slot]};
      end
    end

    assign found[lane] = total_count;
  end

  logic                                     chosen_valid;
  logic [6:0]                               chosen_address;
  logic [1:0][CANDIDATES-1:0][OFFSETS-1:0]  chosen;
  logic [1:0][2:0]                          chosen_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else if (step) begin
      chosen_valid <= present_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      chosen_address <= present_address;
      chosen <= choose;
      chosen_count <= found;
    end
  end

  // seed numbers of the chosen offsets
  logic [1:0][CANDIDATES-1:0][4:0] slot_seed;

  for (genvar lane = 0; lane < 2; lane++) begin : g_slot_lane
    logic [OFFSETS-1:0][4:0] candidate;

    for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_offset
      assign candidate[offset] = number[NUMBER_CENTER - distance(lane, offset)][element(lane, offset)];
    end

    for (genvar slot = 0; slot < CANDIDATES; slot++) begin : g_slot
      logic [OFFSETS:0][4:0] partial;

      assign partial[0] = 5'd0;

      for (genvar offset = 0; offset < OFFSETS; offset++) begin : g_offset
        assign partial[offset+1] = partial[offset] | (chosen[lane][slot][offset] ? candidate[offset] : 5'd0);
      end

      assign slot_seed[lane][slot] = partial[OFFSETS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write <= 1'b0;
    end else begin
      word_write <= step && chosen_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      word_address <= chosen_address;
      word_count <= chosen_count;
      word_seed <= slot_seed;
    end
  end

endmodule
