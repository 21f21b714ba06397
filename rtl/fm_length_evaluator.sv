// Length evaluator: the symbol count of one user at one RU size,
// ceil((8 * (length + 8) + 16) / N_DBPS), written as ceil(8x / N_DBPS) with
// x = length + 10. A rate table gives a reciprocal of 8 / N_DBPS whose product
// with x has the exact quotient as its integer part, and a correction adds one
// when the fraction shows a remainder. Issue, lookup, two multiply stages and
// the correction take a cycle each, and a new evaluation can enter every cycle.
module fm_length_evaluator
  import fm_pkg::*;
#(
  parameter int TAG_W = 4
) (
  input  logic clk,

  // Issue
  input  logic issue_valid,
  input  logic [TAG_W-1:0] issue_tag,
  input  logic [LENGTH_W-1:0] issue_length,
  input  logic [MCS_W-1:0] issue_mcs,
  input  logic [2:0] issue_size,

  // Result, from the correction logic
  output logic result_valid,
  output logic [TAG_W-1:0] result_tag,
  output logic [SYMBOLS_W-1:0] result_symbols
);

  // Rate table layout
  // The reciprocal is ceil(2^(15 + SHIFT) / N_DBPS) with SHIFT = clog2(N_DBPS),
  // so the product x * RECIPROCAL / 2^(12 + SHIFT) exceeds 8x / N_DBPS by less
  // than x / 2^(12 + SHIFT) <= x / (2^12 * N_DBPS). For x below 2^12 that is
  // less than the step 1 / N_DBPS between quotients, so the integer part is
  // exact and a remainder shows as a set bit at or above 2^12 in the
  // fraction. That holds for every length up to 4085 bytes.
  localparam int X_W = LENGTH_W;
  localparam int FRACTION_W = X_W;
  localparam int RECIPROCAL_W = 16;
  localparam int SHIFT_W = 4;
  localparam int RATE_W = RECIPROCAL_W + SHIFT_W;
  localparam int RATE_ENTRIES = 128;
  localparam int PRODUCT_W = X_W + RECIPROCAL_W;
  localparam int HALF_W = RECIPROCAL_W / 2;
  localparam int PARTIAL_W = X_W + HALF_W;
  localparam int SCALED_W = PRODUCT_W - FRACTION_W;
  localparam int QUOTIENT_W = SYMBOLS_W + 1;

  // Data subcarriers by size code
  function automatic int data_tones(input int size);
    case (size)
      0: return 102;
      1: return 234;
      2: return 468;
      3: return 980;
      4: return 1960;
      // Multiple-RU codes 5 and 6 have no rate entries in revision A
      default: return 0;
    endcase
  endfunction

  // Coded bits per subcarrier by MCS
  // The reserved MCS 14 and 15 use the rate of MCS 0.
  function automatic int bits_per_tone(input int mcs);
    case (mcs)
      1: return 2;
      2: return 2;
      3: return 4;
      4: return 4;
      5: return 6;
      6: return 6;
      7: return 6;
      8: return 8;
      9: return 8;
      10: return 10;
      11: return 10;
      12: return 12;
      13: return 12;
      default: return 1;
    endcase
  endfunction

  // Coding rate by MCS, in twelfths
  function automatic int rate_twelfths(input int mcs);
    case (mcs)
      2: return 9;
      4: return 9;
      5: return 8;
      6: return 9;
      7: return 10;
      8: return 9;
      9: return 10;
      10: return 9;
      11: return 10;
      12: return 9;
      13: return 10;
      default: return 6;
    endcase
  endfunction

  // N_DBPS = floor(N_SD * N_BPSCS * R) for one spatial stream
  function automatic int data_bits_per_symbol(input int size, input int mcs);
    return data_tones(size) * bits_per_tone(mcs) * rate_twelfths(mcs) / 12;
  endfunction

  // Reciprocal and shift for every size and MCS, indexed by {size, mcs}
  function automatic logic [RATE_ENTRIES*RATE_W-1:0] rate_table();
    logic [RATE_ENTRIES*RATE_W-1:0] table_bits;
    longint divisor;
    longint scale;
    longint reciprocal;
    int shift;
    table_bits = '0;
    for (int index = 0; index < RATE_ENTRIES; index++) begin
      divisor = longint'(data_bits_per_symbol(index / 16, index % 16));
      if (divisor > 0) begin
        shift = 0;
        while ((longint'(1) << shift) < divisor) begin
          shift++;
        end
        scale = longint'(1) << (FRACTION_W + 3 + shift);
        reciprocal = (scale + divisor - 1) / divisor;
        table_bits[index*RATE_W +: RATE_W] = {RECIPROCAL_W'(reciprocal), SHIFT_W'(shift)};
      end
    end
    return table_bits;
  endfunction

  localparam logic [RATE_ENTRIES*RATE_W-1:0] RATE_TABLE = rate_table();

  // Issue register
  logic issue_valid_q;
  logic [TAG_W-1:0] issue_tag_q;
  logic [LENGTH_W-1:0] issue_length_q;
  logic [MCS_W-1:0] issue_mcs_q;
  logic [2:0] issue_size_q;

  always_ff @(posedge clk) begin
    issue_valid_q <= issue_valid;
    issue_tag_q <= issue_tag;
    issue_length_q <= issue_length;
    issue_mcs_q <= issue_mcs;
    issue_size_q <= issue_size;
  end

  // Rate lookup
  logic [RATE_W-1:0] rate;
  logic lookup_valid_q;
  logic [TAG_W-1:0] lookup_tag_q;
  logic [X_W-1:0] lookup_x_q;
  logic [RECIPROCAL_W-1:0] lookup_reciprocal_q;
  logic [SHIFT_W-1:0] lookup_shift_q;

  assign rate = RATE_TABLE[{issue_size_q, issue_mcs_q}*RATE_W +: RATE_W];

  always_ff @(posedge clk) begin
    lookup_valid_q <= issue_valid_q;
    lookup_tag_q <= issue_tag_q;
    lookup_x_q <= issue_length_q + X_W'(10);
    lookup_reciprocal_q <= rate[RATE_W-1:SHIFT_W];
    lookup_shift_q <= rate[SHIFT_W-1:0];
  end

  // Multiply, first stage: two half products
  // The low half's bits below HALF_W are bits of the product as they stand,
  // and they all lie in the error band, so only its upper bits are kept.
  logic [PARTIAL_W-1:0] product_low;
  logic [PARTIAL_W-1:0] product_high;
  logic multiply_valid_q;
  logic [TAG_W-1:0] multiply_tag_q;
  logic [PARTIAL_W-HALF_W-1:0] multiply_low_q;
  logic [PARTIAL_W-1:0] multiply_high_q;
  logic [SHIFT_W-1:0] multiply_shift_q;

  assign product_low = PARTIAL_W'(lookup_x_q) * PARTIAL_W'(lookup_reciprocal_q[HALF_W-1:0]);
  assign product_high = PARTIAL_W'(lookup_x_q) * PARTIAL_W'(lookup_reciprocal_q[RECIPROCAL_W-1:HALF_W]);

  always_ff @(posedge clk) begin
    multiply_valid_q <= lookup_valid_q;
    multiply_tag_q <= lookup_tag_q;
    multiply_low_q <= product_low[PARTIAL_W-1:HALF_W];
    multiply_high_q <= product_high;
    multiply_shift_q <= lookup_shift_q;
  end

  // Multiply, second stage: sum of the halves
  logic [PARTIAL_W-1:0] product_upper;
  logic sum_valid_q;
  logic [TAG_W-1:0] sum_tag_q;
  logic [SCALED_W-1:0] sum_scaled_q;
  logic [SHIFT_W-1:0] sum_shift_q;

  assign product_upper = multiply_high_q + PARTIAL_W'(multiply_low_q);

  always_ff @(posedge clk) begin
    sum_valid_q <= multiply_valid_q;
    sum_tag_q <= multiply_tag_q;
    sum_scaled_q <= product_upper[PARTIAL_W-1:FRACTION_W-HALF_W];
    sum_shift_q <= multiply_shift_q;
  end

  // Correction to the ceiling
  logic [SCALED_W-1:0] remainder_mask;
  logic [SCALED_W-1:0] quotient_full;
  logic [QUOTIENT_W-1:0] quotient;
  logic remainder;

  assign remainder_mask = ~({SCALED_W{1'b1}} << sum_shift_q);
  assign quotient_full = sum_scaled_q >> sum_shift_q;
  assign quotient = quotient_full[QUOTIENT_W-1:0];
  assign remainder = |(sum_scaled_q & remainder_mask);

  assign result_valid = sum_valid_q;
  assign result_tag = sum_tag_q;
  assign result_symbols = SYMBOLS_W'(quotient + QUOTIENT_W'(remainder));

endmodule
