`timescale 1ns/1ps

module status_crossing_tb;

  localparam int FIRST_DELAY = 0;
  localparam int LAST_DELAY = 40;
  localparam int CORE_RESET_LENGTH = 16;
  localparam int RESTART_CYCLES = 40;
  localparam int SETTLE_LIMIT = 400;
  localparam real DRIVE_NS = 0.1;

  localparam logic [31:0] OLD_COUNTS = 32'h00A4_5A59;
  localparam logic [31:0] NEW_COUNTS = 32'h00A5_5A5A;
  localparam logic [31:0] AFTER_RESET_COUNTS = 32'h0001_0000;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;
  logic config_busy;
  logic [31:0] status;
  logic [15:0] config_threshold;
  logic [7:0] config_sharpness;
  logic config_landed;
  logic [31:0] counts;

  clu_cdc dut (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .threshold        (16'h0100),
    .sharpness        (8'h10),
    .config_write     (1'b0),
    .config_busy      (config_busy),
    .status           (status),
    .config_threshold (config_threshold),
    .config_sharpness (config_sharpness),
    .config_landed    (config_landed),
    .core_status      (counts)
  );

  // clocks
  real phase_ns = 3.37;

  initial forever #0.625 clk = ~clk;

  initial begin
    void'($value$plusargs("phase_ns=%f", phase_ns));
    #(phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  // core reset
  // core_rst_n is driven directly, from a flop like the last stage of the reset pipeline in clu_control. A rst_n
  // that falls after edge k would bring core_rst_n down at edge k + 3 for as many cycles as rst_n is low.
  logic reset_stage = 1'b0;

  always @(posedge clk) core_rst_n <= reset_stage;

  // core counts, cleared under the core reset as in clu_output
  logic [31:0] count_value = '0;
  bit count_load = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) counts <= '0;
    else if (count_load) counts <= count_value;
  end

  // values seen
  int errors = 0;
  int cases = 0;
  int reset_delay = -1;
  bit tracking = 1'b0;
  bit seen [logic [31:0]];

  function automatic void error(string message);
    errors++;
    $display("STATUS CROSSING ERROR %0.3f ns: phase %0.3f ns reset %0d: %s", $realtime, phase_ns, reset_delay, message);
  endfunction

  always @(counts) if (tracking) seen[counts] = 1'b1;

  // status only changes at a pclk rising edge, so the falling edge sees every value it takes
  always @(negedge pclk) begin
    if (tracking && !seen.exists(status))
      error($sformatf("STATUS 0x%08x is none of the counts the core has held (old 0x%08x, new 0x%08x, then from zero)",
                      status, OLD_COUNTS, NEW_COUNTS));
  end

  // steps
  function automatic longint clk_edge();
    return longint'(($realtime - 0.625) / 1.25 + 0.5);
  endfunction

  task automatic load_counts(logic [31:0] value);
    @(posedge clk);
    #(DRIVE_NS);
    count_value = value;
    count_load = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    count_load = 1'b0;
  endtask

  task automatic settle(logic [31:0] value);
    int waited = 0;
    while (status !== value || counts !== value || config_busy || dut.status_request != dut.status_acknowledge_sync
           || !dut.core_link_rst_n) begin
      @(posedge clk);
      waited++;
      if (waited == SETTLE_LIMIT) begin
        error($sformatf("STATUS 0x%08x has not reached the core's counts 0x%08x after %0d cycles", status, value, waited));
        return;
      end
    end
  endtask

  task automatic run_case(int delay);
    reset_delay = delay;
    load_counts(OLD_COUNTS);
    settle(OLD_COUNTS);

    // the send lands on a clk edge at a multiple of 10 ns, so phase_ns alone sets where the pclk edges fall
    do @(posedge clk); while (clk_edge() % 8 != 6);
    seen.delete();
    seen[OLD_COUNTS] = 1'b1;
    tracking = 1'b1;

    // counts change, then the send
    #(DRIVE_NS);
    count_value = NEW_COUNTS;
    count_load = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
    count_load = 1'b0;
    if (!(dut.status_send && dut.core_link_rst_n)) error("the core end will not send at the next edge");

    // core_rst_n falls delay edges after the send edge
    repeat (delay) @(posedge clk);
    #(DRIVE_NS);
    reset_stage = 1'b0;
    repeat (CORE_RESET_LENGTH) @(posedge clk);
    #(DRIVE_NS);
    reset_stage = 1'b1;

    // counting again after the reset
    repeat (RESTART_CYCLES) @(posedge clk);
    load_counts(AFTER_RESET_COUNTS);
    settle(AFTER_RESET_COUNTS);
    tracking = 1'b0;
    cases++;
  endtask

  initial begin : main
    repeat (CORE_RESET_LENGTH + 4) @(posedge clk);
    #(DRIVE_NS);
    presetn = 1'b1;
    reset_stage = 1'b1;
    settle('0);
    for (int delay = FIRST_DELAY; delay <= LAST_DELAY; delay++) run_case(delay);
    if (errors == 0) $display("STATUS CROSSING PASS %0d cases at phase %0.3f ns", cases, phase_ns);
    else $display("STATUS CROSSING FAIL %0d", errors);
    $finish;
  end

endmodule
