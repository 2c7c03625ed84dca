module clu_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,
  input  logic         push,
  input  logic [19:0]  push_energy,
  input  logic [7:0]   push_x,
  input  logic [7:0]   push_y,
  input  logic [4:0]   push_seed,
  input  logic         push_last,
  input  logic         push_empty,
  input  logic [3:0]   push_region,
  input  logic         push_overflow,
  input  logic         push_framing,
  output logic         room,
  output logic         busy,
  output logic         cluster_valid,
  input  logic         cluster_ready,
  output logic [47:0]  cluster_data,
  output logic         cluster_last,
  output logic         region_done,
  output logic [31:0]  status
);

  // record format
  logic [47:0] record;

  assign record = {
    push_framing,
    push_empty,
    push_overflow,
    push_region,
    push_empty ? 5'd0 : push_seed,
    push_empty ? 8'd0 : push_y,
    push_empty ? 8'd0 : push_x,
    push_empty ? 20'd0 : push_energy
  };

  // two-entry queue, the head drives the port
  logic        head_valid;
  logic        spare_valid;
  logic [47:0] spare_data;
  logic        spare_last;
  logic        pop;
  logic        head_free;
  logic        head_valid_next;
  logic        spare_valid_next;

  assign cluster_valid = head_valid && port_enable;
  assign pop = cluster_valid && cluster_ready;
  assign head_free = pop || !head_valid;
  assign head_valid_next = head_free ? spare_valid || push : 1'b1;
  assign spare_valid_next = head_free ? spare_valid && push : spare_valid || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      cluster_last <= 1'b0;
      room <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      room <= !(head_valid_next && spare_valid_next);
      if (head_free) begin
        cluster_last <= spare_valid ? spare_last : push_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      cluster_data <= spare_valid ? spare_data : record;
    end
    if (push && !(head_free && !spare_valid)) begin
      spare_data <= record;
      spare_last <= push_last;
    end
  end

  assign busy = head_valid || spare_valid;
  assign region_done = pop && cluster_last;

  // region counters
  logic [15:0] completed;
  logic [7:0]  overflowed;
  logic [7:0]  misframed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 16'd0;
      overflowed <= 8'd0;
      misframed <= 8'd0;
    end else if (region_done) begin
      completed <= completed + 16'd1;
      overflowed <= overflowed + {7'd0, cluster_data[45]};
      misframed <= misframed + {7'd0, cluster_data[47]};
    end
  end

  assign status = {completed, misframed, overflowed};

endmodule
