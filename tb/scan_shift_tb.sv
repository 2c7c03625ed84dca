`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_SHIFT = 65536;
  localparam real HALF_PERIOD_NS = 5.0;

  // bits compared after the longest chain has filled
  localparam int FLUSH_BITS = 256;

  // every chain member is read on each of the last cycles, more cycles than the longest run
  localparam int POSITION_CYCLES = 32;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic tower_ready;
  logic cluster_valid;
  logic [47:0] cluster_data;
  logic cluster_last;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  // functional inputs stay idle and both resets asserted, since shift ignores them
  clu dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .tower_valid   (1'b0),
    .tower_ready   (tower_ready),
    .tower_data    (32'd0),
    .tower_last    (1'b0),
    .cluster_valid (cluster_valid),
    .cluster_ready (1'b0),
    .cluster_data  (cluster_data),
    .cluster_last  (cluster_last),
    .pclk          (pclk),
    .presetn       (1'b0),
    .psel          (1'b0),
    .penable       (1'b0),
    .pwrite        (1'b0),
    .paddr         (8'd0),
    .pwdata        (32'd0),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks, in phase at 100 MHz
  always #(HALF_PERIOD_NS) begin
    clk = ~clk;
    pclk = ~pclk;
  end

  int length [CHAINS];
  bit history [CHAINS][MAX_SHIFT];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];
  int position_errors [CHAINS];
  int first_wrong_position [CHAINS];
  logic [31:0] state [CHAINS];
  int run [CHAINS];
  bit level [CHAINS];
  int shift_cycles;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // after edge j the flop at position p holds bit j - 1 - p, inverted p + 1 times
  function automatic void check_position(int chain, int position, int edge_count, logic value);
    logic expected;
    if (edge_count - 1 - position < 0) return;
    expected = history[chain][edge_count - 1 - position] ^ ~position[0];
    if (value !== expected) begin
      position_errors[chain]++;
      if (first_wrong_position[chain] < 0 || position < first_wrong_position[chain]) begin
        first_wrong_position[chain] = position;
      end
    end
  endfunction

  // member reads, one per chain position, written from the chain file by scripts/scan_shift.tcl
  `include "scan_positions.svh"

  initial begin
    int value;
    int longest;
    int passed;
    int flops;
    logic expected;
    string clock_name;
    string polarity;
    string detail;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), value) || value < 1) begin
        $fatal(1, "no length for chain %0d", c);
      end
      length[c] = value;
      if (value > longest) longest = value;
      state[c] = 32'h9E37_79B9 ^ (32'(c + 1) * 32'h0101_0101);
      compared[c] = 0;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_error[c] = -1;
      position_errors[c] = 0;
      first_wrong_position[c] = -1;
      run[c] = 0;
      level[c] = 1'b0;
    end
    shift_cycles = longest + FLUSH_BITS;
    if (shift_cycles > MAX_SHIFT) $fatal(1, "chain of %0d flops is longer than the bench allows", longest);

    // pattern
    // The pattern is made of random runs of 1 to 16 equal bits, so only about
    // one flop in eight toggles each cycle. That keeps the zero-delay gate
    // simulation fast, and a chain that is too long or too short still
    // mismatches at every run boundary.
    for (int edge_count = 0; edge_count <= shift_cycles; edge_count++) begin
      if (edge_count > 0) begin
        @(posedge clk);
        @(negedge clk);
      end

      // bit j goes in before edge j + 1 and leaves a chain of length L after edge j + L
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= length[c]) begin
          expected = history[c][edge_count - length[c]] ^ length[c][0];
          compared[c]++;
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
            if (first_error[c] < 0) first_error[c] = edge_count;
          end else if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_error[c] < 0) first_error[c] = edge_count;
          end
        end
        if (edge_count < shift_cycles) begin
          if (run[c] == 0) begin
            state[c] = xorshift(state[c]);
            run[c] = 1 + int'(state[c][7:4]);
            level[c] = ~level[c];
          end
          run[c]--;
          history[c][edge_count] = level[c];
          scan_in[c] = level[c];
        end
      end

      if (edge_count > shift_cycles - POSITION_CYCLES) check_positions(edge_count);
    end

    // results
    passed = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      flops += length[c];
      clock_name = c < 8 ? "clk" : "pclk";
      polarity = length[c][0] ? "complement" : "true";
      if (mismatches[c] == 0 && unknowns[c] == 0 && position_errors[c] == 0 && compared[c] > 0) begin
        passed++;
        $display("chain %0d  %-4s  length %5d  %-10s  compared %5d  pass", c, clock_name, length[c], polarity,
                 compared[c]);
      end else begin
        detail = $sformatf("%0d mismatched and %0d unknown bits", mismatches[c], unknowns[c]);
        if (first_error[c] >= 0) detail = {detail, $sformatf(", first after edge %0d", first_error[c])};
        if (position_errors[c] > 0) begin
          detail = {detail, $sformatf(", %0d wrong member reads from position %0d", position_errors[c],
                                      first_wrong_position[c])};
        end
        $display("chain %0d  %-4s  length %5d  %-10s  compared %5d  FAIL: %0s", c, clock_name, length[c], polarity,
                 compared[c], detail);
      end
    end

    $display("FIGURE scan_chains_passed %0d of %0d (%0d flops, %0d shift cycles at 100 MHz)", passed, CHAINS, flops,
             shift_cycles);
    if (passed != CHAINS) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
