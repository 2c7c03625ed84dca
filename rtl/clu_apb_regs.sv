module clu_apb_regs
  import clu_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [15:0] threshold,
  output logic [7:0]  sharpness,
  output logic        config_write,
  input  logic [31:0] status,
  input  logic        busy
);

  localparam logic [31:0] ID_VALUE = 32'h434c_0000 | 32'(CANDIDATES + 8);

  localparam logic [5:0] ID_WORD = 6'h00;
  localparam logic [5:0] THRESHOLD_WORD = 6'h01;
  localparam logic [5:0] SHARPNESS_WORD = 6'h02;
  localparam logic [5:0] STATUS_WORD = 6'h03;
  localparam logic [5:0] BUSY_WORD = 6'h04;

  logic [5:0] word;
  logic       mapped;
  logic       access;
  logic       write;

  assign word = paddr[7:2];
  assign mapped = word <= BUSY_WORD;
  assign access = psel && penable && presetn;
  assign write = access && pwrite;

  // no access is taken while presetn is low
  assign pready = presetn;
  assign pslverr = access && !mapped;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      threshold <= 16'h0100;
      sharpness <= 8'h10;
    end else if (write) begin
      if (word == THRESHOLD_WORD) begin
        threshold <= pwdata[15:0];
      end
      if (word == SHARPNESS_WORD) begin
        sharpness <= pwdata[7:0];
      end
    end
  end

  assign config_write = write && (word == THRESHOLD_WORD || word == SHARPNESS_WORD);

  always_comb begin
    case (word)
      ID_WORD:        prdata = ID_VALUE;
      THRESHOLD_WORD: prdata = {16'd0, threshold};
      SHARPNESS_WORD: prdata = {24'd0, sharpness};
      STATUS_WORD:    prdata = status;
      BUSY_WORD:      prdata = {31'd0, busy};
      default:        prdata = 32'd0;
    endcase
  end

endmodule
