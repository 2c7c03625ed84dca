module clu_event_record
  import clu_pkg::*;
(
  input  logic                   clk,
  input  logic                   parity,
  input  logic                   start,
  input  logic [7:0]             start_sharpness,
  input  logic [3:0]             start_region,
  input  logic                   framing_write,
  input  logic                   framing,
  input  logic [1:0]             seed_write,
  input  logic [1:0][4:0]        seed_number,
  input  logic [3:0]             seed_row,
  input  logic [1:0][3:0]        seed_col,
  input  logic                   count_write,
  input  logic [5:0]             count,
  input  logic                   overflow,
  input  logic                   process_parity,
  input  logic [RECORD_GROUPS-1:0] row_parity,
  input  logic [RECORD_GROUPS-1:0] col_parity,
  output logic [7:0]             process_sharpness,
  output logic [5:0]             process_count,
  output logic [SEEDS-1:0][3:0]  process_row,
  output logic [SEEDS-1:0][3:0]  process_col,
  input  logic                   output_parity,
  output logic [3:0]             output_region,
  output logic                   output_overflow,
  output logic                   output_framing
);

  // every field is written while its region loads, before any reader uses it
  logic [1:0][7:0]             sharpness;
  logic [1:0][3:0]             region;
  logic [1:0]                  framing_error;
  logic [1:0][5:0]             seed_count;
  logic [1:0]                  seed_overflow;
  logic [1:0][SEEDS-1:0][3:0]  row;
  logic [1:0][SEEDS-1:0][3:0]  col;

  for (genvar event_parity = 0; event_parity < 2; event_parity++) begin : g_event
    logic selected;

    assign selected = parity == 1'(event_parity);

    always_ff @(posedge clk) begin
      if (selected && start) begin
        sharpness[event_parity] <= start_sharpness;
        region[event_parity] <= start_region;
      end
      if (selected && framing_write) begin
        framing_error[event_parity] <= framing;
      end
      if (selected && count_write) begin
        seed_count[event_parity] <= count;
        seed_overflow[event_parity] <= overflow;
      end
    end

    for (genvar seed = 0; seed < SEEDS; seed++) begin : g_seed
      logic [1:0] hit;

      assign hit[0] = selected && seed_write[0] && seed_number[0] == 5'(seed);
      assign hit[1] = selected && seed_write[1] && seed_number[1] == 5'(seed);

      always_ff @(posedge clk) begin
        if (hit[0] || hit[1]) begin
          row[event_parity][seed] <= seed_row;
          col[event_parity][seed] <= hit[1] ? seed_col[1] : seed_col[0];
        end
      end
    end
  end

  assign process_sharpness = sharpness[process_parity];
  assign process_count = seed_count[process_parity];

  for (genvar seed = 0; seed < SEEDS; seed++) begin : g_select
    localparam int GROUP = seed * RECORD_GROUPS / SEEDS;

    assign process_row[seed] = row[row_parity[GROUP]][seed];
    assign process_col[seed] = col[col_parity[GROUP]][seed];
  end

  assign output_region = region[output_parity];
  assign output_overflow = seed_overflow[output_parity];
  assign output_framing = framing_error[output_parity];

endmodule
