`timescale 1ns/1ps

module clu_cdc_hold_check #(
  parameter real MAX_DELAY_NS = 1.25
) (
  input logic        clk,
  input logic        pclk,
  input logic        core_link_rst_n,
  input logic        link_rst_n,
  input logic        status_send,
  input logic        status_request,
  input logic [31:0] status_bundle,
  input logic        status_request_sync,
  input logic        status_acknowledge,
  input logic        config_send,
  input logic        config_request,
  input logic [23:0] config_bundle,
  input logic        config_request_sync,
  input logic        config_acknowledge
);

  // both ends reset once
  // From a random start state the crossing holds anything, so nothing is checked until each end has seen its link reset.
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;
  logic armed;

  always @(posedge clk) if (!core_link_rst_n) core_reset_seen = 1'b1;

  always @(posedge pclk) if (!link_rst_n) apb_reset_seen = 1'b1;

  assign armed = core_reset_seen && apb_reset_seen;

  // directions
  clu_cdc_hold_direction #(
    .WIDTH        (32),
    .MAX_DELAY_NS (MAX_DELAY_NS)
  ) u_status (
    .armed        (armed),
    .send_clk     (clk),
    .send_rst_n   (core_link_rst_n),
    .send         (status_send),
    .request      (status_request),
    .bundle       (status_bundle),
    .take_clk     (pclk),
    .take_rst_n   (link_rst_n),
    .request_sync (status_request_sync),
    .acknowledge  (status_acknowledge)
  );

  clu_cdc_hold_direction #(
    .WIDTH        (24),
    .MAX_DELAY_NS (MAX_DELAY_NS)
  ) u_config (
    .armed        (armed),
    .send_clk     (pclk),
    .send_rst_n   (link_rst_n),
    .send         (config_send),
    .request      (config_request),
    .bundle       (config_bundle),
    .take_clk     (clk),
    .take_rst_n   (core_link_rst_n),
    .request_sync (config_request_sync),
    .acknowledge  (config_acknowledge)
  );

  // verdict
  // A direction with no send or no take was not checked at all, which fails the run.
  int errors;
  string where;

  initial where = $sformatf("%m");

  final begin
    errors = u_status.errors + u_config.errors;
    if (u_status.sends == 0 || u_status.takes == 0) begin
      errors++;
      $display("CROSSING HOLD ERROR %0.3f ns: %s status direction not exercised, %0d sends and %0d takes", $realtime,
               where, u_status.sends, u_status.takes);
    end
    if (u_config.sends == 0 || u_config.takes == 0) begin
      errors++;
      $display("CROSSING HOLD ERROR %0.3f ns: %s configuration direction not exercised, %0d sends and %0d takes", $realtime,
               where, u_config.sends, u_config.takes);
    end
    u_status.summary("status");
    u_config.summary("configuration");
    if (errors == 0)
      $display("CROSSING HOLD PASS status %0d/%0d/%0d configuration %0d/%0d/%0d (sent/taken/dropped)", u_status.sends,
               u_status.takes, u_status.drops, u_config.sends, u_config.takes, u_config.drops);
    else
      $display("CROSSING HOLD FAIL %0d", errors);
  end

endmodule

module clu_cdc_hold_direction #(
  parameter int  WIDTH = 32,
  parameter real MAX_DELAY_NS = 1.25
) (
  input logic             armed,
  input logic             send_clk,
  input logic             send_rst_n,
  input logic             send,
  input logic             request,
  input logic [WIDTH-1:0] bundle,
  input logic             take_clk,
  input logic             take_rst_n,
  input logic             request_sync,
  input logic             acknowledge
);

  int errors = 0;
  int sends = 0;
  int takes = 0;
  int drops = 0;
  int exposures = 0;
  int late_takes = 0;
  realtime nearest = 1.0e9;
  realtime longest = 0.0;
  string where;

  initial where = $sformatf("%m");

  function automatic void error(string message);
    errors++;
    $display("CROSSING HOLD ERROR %0.3f ns: %s %s", $realtime, where, message);
  endfunction

  function automatic void summary(string name);
    $write("CROSSING HOLD COUNTS %s: %0d sent, %0d taken, %0d dropped, ", name, sends, takes, drops);
    $display("%0d sender resets while takeable, %0d taken after one, longest %0.3f ns, nearest take %0.3f ns after a change",
             exposures, late_takes, longest, takes > 0 ? nearest : 0.0);
  endfunction

  // transfer state
  // A transfer is held from its send until the receiving end takes it or can no longer take it. The receiving end's
  // link reset clears its synchronizer, but a request toggle still set at the sending end is taken after that reset,
  // as the first configuration copy after either reset is. So the transfer is dropped only once the receiving end is
  // in reset and the toggle is gone as well.
  bit held = 1'b0;
  bit cleared = 1'b0;
  bit exposed = 1'b0;
  realtime sent_at = -1.0;
  realtime sender_reset_at = -1.0;
  realtime changed_at = -1000.0;
  realtime taken_at = -1.0;
  logic [WIDTH-1:0] previous;

  function automatic void drop();
    drops++;
    held = 1'b0;
  endfunction

  // sending end
  always @(posedge send_clk) begin
    if (!send_rst_n) begin
      sender_reset_at = $realtime;
      if (held && cleared && !take_rst_n) begin
        drop();
      end else if (held && !exposed) begin
        exposures++;
        exposed = 1'b1;
      end
    end else if (armed && send) begin
      if (held) error($sformatf("sent again while the transfer sent at %0.3f ns is in flight", sent_at));
      sends++;
      held = 1'b1;
      cleared = 1'b0;
      exposed = 1'b0;
      sent_at = $realtime;
    end
  end

  // the send edge loads the bundle itself
  always @(bundle) begin
    if (armed && held && $realtime != sent_at)
      error($sformatf("bundle 0x%h -> 0x%h while the transfer sent at %0.3f ns is in flight", previous, bundle, sent_at));
    if (armed && $realtime == taken_at) error($sformatf("bundle 0x%h -> 0x%h at the edge that takes it", previous, bundle));
    changed_at = $realtime;
    previous = bundle;
  end

  // receiving end
  // An edge at the very instant of a send still samples the toggle from before it.
  always @(posedge take_clk) begin
    if (!take_rst_n) begin
      if (held && sent_at < $realtime) begin
        cleared = 1'b1;
        if (!request || sender_reset_at == $realtime) drop();
      end
    end else begin
      if (held && cleared && !request) drop();
      cleared = 1'b0;
      if (armed && request_sync != acknowledge) begin
        takes++;
        if (!held || sent_at == $realtime) error("taken with no transfer in flight");
        if ($realtime - changed_at < MAX_DELAY_NS)
          error($sformatf("taken %0.3f ns after the bundle changed to 0x%h", $realtime - changed_at, bundle));
        if ($realtime - changed_at < nearest) nearest = $realtime - changed_at;
        taken_at = $realtime;
        if (held && sent_at < $realtime) begin
          if (exposed) late_takes++;
          if ($realtime - sent_at > longest) longest = $realtime - sent_at;
          held = 1'b0;
        end
      end
    end
  end

endmodule

bind clu_cdc clu_cdc_hold_check u_hold_check (.*);
