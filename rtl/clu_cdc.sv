module clu_cdc (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic [15:0] threshold,
  input  logic [7:0]  sharpness,
  input  logic        config_write,
  output logic        config_busy,
  output logic [31:0] status,
  output logic [15:0] config_threshold,
  output logic [7:0]  config_sharpness,
  output logic        config_landed,
  input  logic [31:0] core_status
);

  // crossing resets
  logic core_alive;
  logic link_rst_n;
  logic apb_alive;
  logic apb_alive_sync;
  logic waiting;
  logic core_link_rst_n;

  clu_sync #(.RESET_VALUE(1'b0)) u_core_alive (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_rst_n),
    .q     (core_alive)
  );

  assign link_rst_n = presetn && core_alive;

  always_ff @(posedge pclk) begin
    apb_alive <= link_rst_n;
  end

  clu_sync #(.RESET_VALUE(1'b1)) u_apb_alive (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (apb_alive),
    .q     (apb_alive_sync)
  );

  // after a core reset the core end waits until the pclk end has been reset as well,
  // so that a request toggle left over from before the reset is never taken as a transfer
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      waiting <= 1'b1;
    end else if (!apb_alive_sync) begin
      waiting <= 1'b0;
    end
  end

  assign core_link_rst_n = core_rst_n && apb_alive_sync && !waiting;

  // configuration, pclk end
  logic        config_pending;
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_sync;
  logic        config_send;
  logic [23:0] config_bundle;

  assign config_send = config_pending && config_request == config_acknowledge_sync;
  assign config_busy = config_pending || config_request != config_acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_send) begin
        config_request <= !config_request;
      end
      if (config_write) begin
        config_pending <= 1'b1;
      end else if (config_send) begin
        config_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (link_rst_n && config_send) begin
      config_bundle <= {threshold, sharpness};
    end
  end

  clu_sync #(.RESET_VALUE(1'b0)) u_config_acknowledge (
    .clk   (pclk),
    .rst_n (link_rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  // configuration, core end
  logic config_request_sync;

  clu_sync #(.RESET_VALUE(1'b0)) u_config_request (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (config_request),
    .q     (config_request_sync)
  );

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      config_acknowledge <= 1'b0;
    end else begin
      config_acknowledge <= config_request_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      config_landed <= 1'b0;
      config_threshold <= 16'h0100;
      config_sharpness <= 8'h10;
    end else if (core_link_rst_n && config_request_sync != config_acknowledge) begin
      config_landed <= 1'b1;
      config_threshold <= config_bundle[23:8];
      config_sharpness <= config_bundle[7:0];
    end
  end

  // status, core end
  logic        status_pending;
  logic        status_request;
  logic        status_acknowledge;
  logic        status_acknowledge_sync;
  logic        status_send;
  logic [31:0] status_bundle;

  assign status_send = status_request == status_acknowledge_sync && (status_pending || status_bundle != core_status);

  always_ff @(posedge clk) begin
    if (!core_link_rst_n) begin
      status_pending <= 1'b1;
      status_request <= 1'b0;
    end else if (status_send) begin
      status_pending <= 1'b0;
      status_request <= !status_request;
    end
  end

  // The bundle has no reset: the pclk end may still take it until its own link reset acts, which comes
  // one to two pclk cycles after the core end's. status_pending forces a fresh send after a reset.
  always_ff @(posedge clk) begin
    if (core_link_rst_n && status_send) begin
      status_bundle <= core_status;
    end
  end

  clu_sync #(.RESET_VALUE(1'b0)) u_status_acknowledge (
    .clk   (clk),
    .rst_n (core_link_rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // status, pclk end
  logic status_request_sync;

  clu_sync #(.RESET_VALUE(1'b0)) u_status_request (
    .clk   (pclk),
    .rst_n (link_rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge pclk) begin
    if (!link_rst_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      status <= 32'd0;
    end else if (link_rst_n && status_request_sync != status_acknowledge) begin
      status <= status_bundle;
    end
  end

endmodule
