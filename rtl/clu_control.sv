module clu_control
  import clu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  output logic                core_rst_n,
  output logic                port_enable,
  input  logic                allocate,
  input  logic                load_parity,
  input  logic                loaded,
  input  logic                loader_work,
  output logic [1:0]          event_free,
  output logic                process_parity,
  output logic [PARITY_COPIES-1:0] parity_copy,
  input  logic [5:0]          seed_count,
  output logic                table_load,
  output logic                pass_start,
  input  logic [1:0]          pass_done,
  output logic                reduce_start,
  input  logic                reads_done,
  output logic                advance,
  input  logic                divide_valid,
  input  logic signed [6:0]   quotient_x,
  input  logic signed [6:0]   quotient_y,
  input  logic [4:0]          divide_seed,
  input  logic [19:0]         divide_sum,
  input  logic [7:0]          divide_x,
  input  logic [7:0]          divide_y,
  input  logic [3:0]          divide_row,
  input  logic [3:0]          divide_col,
  input  logic                divide_zero,
  input  logic                divide_last,
  output logic                table_write,
  output logic [4:0]          table_write_seed,
  output logic [7:0]          table_write_x,
  output logic [7:0]          table_write_y,
  input  logic                output_room,
  input  logic                output_busy,
  input  logic                region_done,
  output logic                record_push,
  output logic                record_parity,
  output logic [4:0]          record_seed,
  output logic [19:0]         record_energy,
  output logic [7:0]          record_x,
  output logic [7:0]          record_y,
  output logic                record_last,
  output logic                record_empty,
  output logic                loader_enable,
  output logic [1:0]          lane_enable,
  output logic                reduce_enable,
  output logic                output_enable
);

  // reset pipeline
  logic reset_port;
  logic reset_stage;

  always_ff @(posedge clk) begin
    reset_port <= rst_n;
    reset_stage <= reset_port;
    core_rst_n <= reset_stage;
  end

  assign port_enable = reset_port && reset_stage && core_rst_n;

  // event states
  typedef enum logic [1:0] {
    FREE,
    LOADING,
    READY,
    ACTIVE
  } event_t;

  event_t [1:0] event_state;
  logic         release_parity;
  logic         take;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      event_state <= {FREE, FREE};
      release_parity <= 1'b0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (allocate && load_parity == 1'(parity)) begin
          event_state[parity] <= LOADING;
        end else if (loaded && load_parity == 1'(parity)) begin
          event_state[parity] <= READY;
        end else if (take && process_parity == 1'(parity)) begin
          event_state[parity] <= ACTIVE;
        end else if (region_done && release_parity == 1'(parity)) begin
          event_state[parity] <= FREE;
        end
      end
      if (region_done) begin
        release_parity <= !release_parity;
      end
    end
  end

  assign event_free[0] = event_state[0] == FREE;
  assign event_free[1] = event_state[1] == FREE;

  // pass schedule
  typedef enum logic [2:0] {
    WAIT,
    PASS,
    HOLD,
    REDUCE,
    EMPTY
  } stage_t;

  stage_t     stage;
  logic [1:0] pass_number;
  logic [1:0] lane_done;
  logic       passes_done;
  logic       final_pass;
  logic       final_results;
  logic       result_parity;
  logic       divide_busy;
  logic       last_result;
  logic       empty_push;
  logic       parity_flip;

  assign take = stage == WAIT && event_state[process_parity] == READY;
  assign final_pass = pass_number == 2'd2;
  assign passes_done = (lane_done[0] || pass_done[0]) && (lane_done[1] || pass_done[1]);
  assign last_result = divide_valid && advance && divide_last;
  assign empty_push = stage == EMPTY && !divide_busy && output_room;

  assign table_load = take && seed_count != 6'd0;
  assign pass_start = table_load || (stage == REDUCE && !final_pass && last_result);
  assign reduce_start = (stage == PASS && passes_done && !(pass_number == 2'd0 && divide_busy))
                     || (stage == HOLD && !divide_busy);

  assign parity_flip = (stage == REDUCE && final_pass && reads_done) || empty_push;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage <= WAIT;
      pass_number <= 2'd0;
      lane_done <= 2'b00;
      process_parity <= 1'b0;
    end else begin
      if (parity_flip) begin
        process_parity <= !process_parity;
      end
      case (stage)
        WAIT: begin
          pass_number <= 2'd0;
          lane_done <= 2'b00;
          if (table_load) begin
            stage <= PASS;
          end else if (take) begin
            stage <= EMPTY;
          end
        end
        PASS: begin
          lane_done <= lane_done | pass_done;
          if (reduce_start) begin
            stage <= REDUCE;
          end else if (passes_done) begin
            stage <= HOLD;
          end
        end
        HOLD: begin
          if (reduce_start) begin
            stage <= REDUCE;
          end
        end
        REDUCE: begin
          lane_done <= 2'b00;
          if (final_pass && reads_done) begin
            stage <= WAIT;
          end else if (pass_start) begin
            stage <= PASS;
            pass_number <= pass_number + 2'd1;
          end
        end
        default: begin
          if (empty_push) begin
            stage <= WAIT;
          end
        end
      endcase
    end
  end

  // parity copies
  // Each copy serves one group of the parity's loads, so that no single
  // register drives the hundreds of select inputs. Every copy toggles on its
  // own value, which keeps synthesis from merging them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      parity_copy <= '0;
    end else if (parity_flip) begin
      parity_copy <= ~parity_copy;
    end
  end

  // results in the reducer and dividers belong to one reduce at a time
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      final_results <= 1'b0;
      divide_busy <= 1'b0;
    end else begin
      if (reduce_start) begin
        final_results <= final_pass;
      end
      if (reduce_start && final_pass) begin
        divide_busy <= 1'b1;
      end else if (final_results && last_result) begin
        divide_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reduce_start && final_pass) begin
      result_parity <= process_parity;
    end
  end

  assign advance = !final_results || output_room;

  // new centroid, or the carried one for a seed that collected nothing
  logic [7:0] centroid_x;
  logic [7:0] centroid_y;

  assign centroid_x = divide_zero ? divide_x : {divide_col, 4'd0} + {quotient_x[6], quotient_x};
  assign centroid_y = divide_zero ? divide_y : {divide_row, 4'd0} + {quotient_y[6], quotient_y};

  assign table_write = divide_valid && !final_results;
  assign table_write_seed = divide_seed;
  assign table_write_x = centroid_x;
  assign table_write_y = centroid_y;

  assign record_push = (divide_valid && final_results && output_room) || empty_push;
  assign record_parity = empty_push ? process_parity : result_parity;
  assign record_seed = divide_seed;
  assign record_energy = divide_sum;
  assign record_x = centroid_x;
  assign record_y = centroid_y;
  assign record_last = empty_push || divide_last;
  assign record_empty = empty_push;

  // unit clock enables
  logic [1:0] lane_running;
  logic       reduce_reading;
  logic       reduce_active;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_running <= 2'b00;
      reduce_reading <= 1'b0;
      reduce_active <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (pass_start) begin
          lane_running[lane] <= 1'b1;
        end else if (pass_done[lane]) begin
          lane_running[lane] <= 1'b0;
        end
      end
      if (reduce_start) begin
        reduce_reading <= 1'b1;
      end else if (reads_done) begin
        reduce_reading <= 1'b0;
      end
      if (reduce_start) begin
        reduce_active <= 1'b1;
      end else if (last_result) begin
        reduce_active <= 1'b0;
      end
    end
  end

  assign loader_enable = loader_work || !port_enable;
  assign lane_enable[0] = pass_start || lane_running[0] || reduce_reading || !port_enable;
  assign lane_enable[1] = pass_start || lane_running[1] || reduce_reading || !port_enable;
  assign reduce_enable = table_load || reduce_start || reduce_active || !port_enable;
  assign output_enable = output_busy || (reduce_active && final_results) || empty_push || !port_enable;

endmodule
