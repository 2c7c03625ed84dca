module clu_divider #(
  parameter int SIDE = 1
) (
  input  logic                    clk,
  input  logic                    advance,
  input  logic                    in_valid,
  input  logic [3:1]              stage_valid,
  input  logic signed [21:0]      numerator,
  input  logic [19:0]             denominator,
  input  logic [SIDE-1:0]         in_side,
  output logic signed [6:0]       quotient,
  output logic [SIDE-1:0]         out_side
);

  // quotient = sign x floor((32 |numerator| + denominator) / (2 denominator)), at most 32
  logic [3:1][SIDE-1:0]  side;
  logic [3:1]            negative;
  logic [3:1]            zero;
  logic [3:1][26:0]      remainder;
  logic [3:1][20:0]      divisor_one;
  logic [3:1][22:0]      divisor_three;
  logic [1:0]            first_digit;
  logic [3:0]            leading_digits;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int stage = 2; stage <= 3; stage++) begin
        if (stage_valid[stage-1]) begin
          side[stage] <= side[stage-1];
          negative[stage] <= negative[stage-1];
          zero[stage] <= zero[stage-1];
          divisor_one[stage] <= divisor_one[stage-1];
          divisor_three[stage] <= divisor_three[stage-1];
        end
      end
    end
  end

  // dividend and divisor multiples
  // the extra low bit completes the negation of a negative numerator
  logic [21:0] inverted;
  // verilator lint_off UNUSEDSIGNAL
  logic [22:0] dividend_high;
  // verilator lint_on UNUSEDSIGNAL
  logic [26:0] dividend;

  assign inverted = numerator[21] ? ~numerator : numerator;
  assign dividend_high = {inverted, 1'b1} + {7'd0, denominator[19:5], numerator[21]};
  assign dividend = {dividend_high[22:1], denominator[4:0]};

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      side[1] <= in_side;
      negative[1] <= numerator[21];
      zero[1] <= denominator == 20'd0;
      remainder[1] <= dividend;
      divisor_one[1] <= {denominator, 1'b0};
      divisor_three[1] <= {1'b0, denominator, 2'b00} + {2'b00, denominator, 1'b0};
    end
  end

  // two quotient bits a stage
  logic [3:1][1:0] digit;

  for (genvar step = 1; step <= 3; step++) begin : g_step
    localparam int SHIFT = 6 - 2 * step;

    // verilator lint_off UNUSEDSIGNAL
    logic [27:0] minus_one;
    logic [27:0] minus_two;
    logic [27:0] minus_three;
    // verilator lint_on UNUSEDSIGNAL

    assign minus_one = {1'b0, remainder[step]} - (28'(divisor_one[step]) << SHIFT);
    assign minus_two = {1'b0, remainder[step]} - (28'(divisor_one[step]) << (SHIFT + 1));
    assign minus_three = {1'b0, remainder[step]} - (28'(divisor_three[step]) << SHIFT);
    assign digit[step] = !minus_three[27] ? 2'd3 : !minus_two[27] ? 2'd2 : !minus_one[27] ? 2'd1 : 2'd0;

    if (step < 3) begin : g_remainder
      always_ff @(posedge clk) begin
        if (advance && stage_valid[step]) begin
          case (digit[step])
            2'd3:    remainder[step+1] <= 27'(minus_three);
            2'd2:    remainder[step+1] <= 27'(minus_two);
            2'd1:    remainder[step+1] <= 27'(minus_one);
            default: remainder[step+1] <= remainder[step];
          endcase
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_valid[1]) begin
      first_digit <= digit[1];
    end
    if (advance && stage_valid[2]) begin
      leading_digits <= {first_digit, digit[2]};
    end
  end

  // the sign is applied to every candidate of the last digit beforehand
  logic [3:0][6:0] positive;
  logic [3:0][6:0] negated;

  always_comb begin
    for (int value = 0; value < 4; value++) begin
      positive[value] = {1'b0, leading_digits, 2'(value)};
      negated[value] = 7'd0 - positive[value];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage_valid[3]) begin
      out_side <= side[3];
      if (zero[3]) begin
        quotient <= 7'sd0;
      end else if (negative[3]) begin
        quotient <= negated[digit[3]];
      end else begin
        quotient <= positive[digit[3]];
      end
    end
  end

endmodule
