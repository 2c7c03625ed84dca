`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_HALF_NS = 0.625;
  localparam real PCLK_HALF_NS = 5.001;
  localparam real PCLK_START_NS = 3.37;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 2;
  localparam int READY_LIMIT = 400;
  localparam int RECORD_LIMIT = 1500;
  localparam int TAIL_CYCLES = 100;
  localparam int OUTPUTS = 6;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] THRESHOLD_ADDRESS = 8'h04;
  localparam logic [7:0] UNMAPPED_ADDRESS = 8'h40;

  // every input starts low, resets included
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tower_valid = 1'b0;
  logic tower_ready;
  logic [31:0] tower_data = '0;
  logic tower_last = 1'b0;
  logic cluster_valid;
  logic cluster_ready = 1'b0;
  logic [47:0] cluster_data;
  logic cluster_last;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  clu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tower_valid   (tower_valid),
    .tower_ready   (tower_ready),
    .tower_data    (tower_data),
    .tower_last    (tower_last),
    .cluster_valid (cluster_valid),
    .cluster_ready (cluster_ready),
    .cluster_data  (cluster_data),
    .cluster_last  (cluster_last),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // pclk runs slightly off 100 MHz, so it drifts against clk as an asynchronous clock would
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // checks on every edge of each output's own clock once its reset has ended
  string names [OUTPUTS] = '{"tower_ready", "cluster_valid", "cluster_last", "pready", "pslverr", "scan_out"};
  string clocks [OUTPUTS] = '{"clk", "clk", "clk", "pclk", "pclk", "clk/pclk"};
  int samples [OUTPUTS];
  int unknowns [OUTPUTS];
  real first_unknown_ns [OUTPUTS];
  bit core_checking = 1'b0;
  bit apb_checking = 1'b0;
  int unknown_scan_bits [9];

  function automatic void sample(int index, logic [8:0] value);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknowns[index] == 0) first_unknown_ns[index] = $realtime;
      unknowns[index]++;
    end
  endfunction

  always @(posedge clk) begin
    if (core_checking) begin
      sample(0, 9'(tower_ready));
      sample(1, 9'(cluster_valid));
      sample(2, 9'(cluster_last));
      sample(5, 9'(scan_out[7:0]));
      for (int i = 0; i < 8; i++) begin
        if ($isunknown(scan_out[i])) unknown_scan_bits[i]++;
      end
    end
  end

  always @(posedge pclk) begin
    if (apb_checking) begin
      sample(3, 9'(pready));
      sample(4, 9'(pslverr));
      sample(5, 9'(scan_out[8]));
      if ($isunknown(scan_out[8])) unknown_scan_bits[8]++;
    end
  end

  // resets at their minimum length, released together
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    core_checking = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    @(posedge pclk);
    apb_checking = 1'b1;
  end

  // apb
  task automatic apb_access(logic write, logic [7:0] address, logic [31:0] data);
    @(negedge pclk);
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  endtask

  // three isolated seeds over a threshold of 0x80
  function automatic logic [15:0] energy(int row, int column);
    if (row == 2 && column == 3) return 16'd1000;
    if (row == 6 && column == 8) return 16'd2000;
    if (row == 9 && column == 1) return 16'd500;
    if (row == 6 && column == 9) return 16'd300;
    return 16'd0;
  endfunction

  int beats = 0;
  int records = 0;
  bit region_done = 1'b0;

  always @(posedge clk) begin
    if (core_checking && cluster_valid === 1'b1 && cluster_ready === 1'b1) begin
      records++;
      if (cluster_last === 1'b1) region_done = 1'b1;
    end
  end

  initial begin
    int waited;
    int failures;

    wait (core_checking && apb_checking);

    apb_access(1'b1, THRESHOLD_ADDRESS, 32'h0000_0080);
    apb_access(1'b0, ID_ADDRESS, '0);
    apb_access(1'b0, UNMAPPED_ADDRESS, '0);

    // one region of 72 beats, offered from the first cycle after the apb accesses
    waited = 0;
    @(negedge clk);
    cluster_ready = 1'b1;
    while (beats < 72 && waited < READY_LIMIT) begin
      tower_valid = 1'b1;
      tower_data = {energy(beats / 6, 2 * (beats % 6) + 1), energy(beats / 6, 2 * (beats % 6))};
      tower_last = beats == 71;
      @(posedge clk);
      if (tower_ready === 1'b1) beats++;
      else waited++;
      @(negedge clk);
    end
    tower_valid = 1'b0;
    tower_last = 1'b0;
    tower_data = '0;

    waited = 0;
    while (!region_done && waited < RECORD_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    repeat (TAIL_CYCLES) @(posedge clk);
    core_checking = 1'b0;
    apb_checking = 1'b0;
    @(negedge clk);

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknowns[i] == 0) begin
        $display("%-14s %-9s samples %5d  unknown 0", names[i], clocks[i], samples[i]);
      end else begin
        failures += unknowns[i];
        $display("%-14s %-9s samples %5d  unknown %0d, first at %0.3f ns", names[i], clocks[i], samples[i],
                 unknowns[i], first_unknown_ns[i]);
      end
    end
    if (unknowns[5] != 0) begin
      for (int i = 0; i < 9; i++) $display("  scan_out[%0d] unknown %0d", i, unknown_scan_bits[i]);
    end
    $display("beats accepted %0d, records %0d, region %0s", beats, records, region_done ? "completed" : "not completed");

    $display("FIGURE four_state_unknown_samples %0d (%0d clk and %0d pclk cycles after reset)", failures,
             samples[0], samples[3]);
    if (beats != 72 || !region_done) $fatal(1, "the region did not pass through, so the run is incomplete");
    if (failures != 0) $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
