module clu_centroid_table
  import clu_pkg::*;
#(
  parameter int PORTS = SLOTS + 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    load,
  input  logic [SEEDS-1:0][3:0]   load_row,
  input  logic [SEEDS-1:0][3:0]   load_col,
  input  logic                    write_enable,
  input  logic [4:0]              write_seed,
  input  logic [7:0]              write_x,
  input  logic [7:0]              write_y,
  input  logic [PORTS-1:0][4:0]   read_seed,
  output logic [PORTS-1:0][7:0]   read_x,
  output logic [PORTS-1:0][7:0]   read_y,
  output logic [PORTS-1:0][3:0]   read_row,
  output logic [PORTS-1:0][3:0]   read_col
);

  logic [SEEDS-1:0][7:0] centroid_x;
  logic [SEEDS-1:0][7:0] centroid_y;
  logic [SEEDS-1:0][3:0] seed_row;
  logic [SEEDS-1:0][3:0] seed_col;

  // entries are loaded before every first pass, so they need no reset
  logic unused_reset;

  assign unused_reset = rst_n;

  always_ff @(posedge clk) begin
    for (int seed = 0; seed < SEEDS; seed++) begin
      if (load) begin
        centroid_x[seed] <= {load_col[seed], 4'b0000};
        centroid_y[seed] <= {load_row[seed], 4'b0000};
        seed_row[seed] <= load_row[seed];
        seed_col[seed] <= load_col[seed];
      end else if (write_enable && write_seed == 5'(seed)) begin
        centroid_x[seed] <= write_x;
        centroid_y[seed] <= write_y;
      end
    end
  end

  // one-hot selects keep each read port an and-or tree
  logic [PORTS-1:0][SEEDS-1:0] select;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      select[port] = '0;
      select[port][read_seed[port]] = 1'b1;
      read_x[port] = '0;
      read_y[port] = '0;
      read_row[port] = '0;
      read_col[port] = '0;
      for (int seed = 0; seed < SEEDS; seed++) begin
        read_x[port] |= centroid_x[seed] & {8{select[port][seed]}};
        read_y[port] |= centroid_y[seed] & {8{select[port][seed]}};
        read_row[port] |= seed_row[seed] & {4{select[port][seed]}};
        read_col[port] |= seed_col[seed] & {4{select[port][seed]}};
      end
    end
  end

endmodule
