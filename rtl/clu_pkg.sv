package clu_pkg;

  parameter int CANDIDATES = 3;
  localparam int SLOTS = 2 * CANDIDATES;

  localparam int SEEDS = 32;
  localparam int LANE_TOWERS = 72;
  localparam int BEATS_PER_ROW = 6;

  // tower word fields
  localparam int ENERGY_BITS = 15;
  localparam int COUNT_LSB = 15;
  localparam int COUNT_BITS = 3;
  localparam int SEED_LSB = 18;
  localparam int SEED_BITS = 5;

  // partial-sum word fields
  localparam int SUM_BITS = 20;
  localparam int MOMENT_BITS = 22;
  localparam int MX_LSB = 20;
  localparam int MY_LSB = 42;

  // copies of the process parity: the event record's row and column selects
  // in groups of seeds, and each half of each lane's tower word
  localparam int RECORD_GROUPS = 4;
  localparam int TOWER_COPY = 2 * RECORD_GROUPS;
  localparam int PARITY_COPIES = TOWER_COPY + 4;

endpackage
