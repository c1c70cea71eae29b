// Pipelined complex multiply-accumulate of the bin solver.
module solver_cmac (
  input  wire               clk,
  input  wire               rst,

  // OPERANDS, READ ONE CYCLE AFTER ISSUE
  input  wire               valid,
  input  wire               recip,      // product goes to the reciprocal unit
  input  wire               emit,       // result goes to the solution word, not the file
  input  wire [5:0]         dest,
  input  wire signed [19:0] a_re,
  input  wire signed [19:0] a_im,
  input  wire signed [19:0] b_re,
  input  wire signed [19:0] b_im,
  input  wire               conj_a,
  input  wire               conj_b,
  input  wire               subtract,   // for a reciprocal, take a quarter of it
  input  wire [4:0]         shift,
  input  wire [1:0]         c_mode,     // 0 register c_source, 1 zero, 2 minus one
  input  wire [5:0]         c_source,

  // ADDEND READ, FIVE CYCLES AFTER ISSUE
  output wire [5:0]         c_addr,
  input  wire signed [19:0] c_re,
  input  wire signed [19:0] c_im,

  // RESULT
  output wire               ready_valid,  // destination may be read by an operation issued next cycle
  output wire [5:0]         ready_dest,
  output wire               product_valid,
  output wire [2:0]         product_dest,
  output wire               product_quarter,
  output wire signed [40:0] product,
  output wire               result_valid,
  output wire               result_emit,
  output wire [5:0]         result_dest,
  output wire signed [19:0] result_re,
  output wire signed [19:0] result_im
);

  localparam signed [22:0] RESULT_MAX = 23'sd524287;
  localparam signed [22:0] RESULT_MIN = -23'sd524288;
  localparam signed [40:0] CLAMP_MAX  = 41'sd1048576;
  localparam signed [40:0] CLAMP_MIN  = -41'sd1048576;

  // Radix-4 Booth row k of multiplicand times multiplier, weighted, and its correction bit
  function [42:0] booth_row;
    input signed [19:0] multiplicand;
    input        [2:0]  triple;
    input integer       k;
    reg signed   [21:0] magnitude;
    reg signed   [41:0] row;
    begin
      case (triple)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = {{2{multiplicand[19]}}, multiplicand};
        3'b011, 3'b100:                 magnitude = {multiplicand[19], multiplicand, 1'b0};
        default:                        magnitude = 22'sd0;
      endcase
      row = {{20{magnitude[21] ^ triple[2]}}, magnitude ^ {22{triple[2]}}};
      booth_row = {triple[2], row << (2 * k)};
    end
  endfunction

  // Eleven Booth rows and their corrections reduced to a sum and a carry vector by 3:2 compressors
  function [83:0] carry_save_product;
    input signed [19:0] multiplicand;
    input signed [21:0] multiplier;
    reg          [22:0] window;
    reg          [41:0] row [0:11];
    reg          [41:0] sum [0:9];
    reg          [41:0] carry [0:9];
    reg          [42:0] booth;
    integer             k;
    begin
      window = {multiplier, 1'b0};
      row[11] = 42'd0;
      for (k = 0; k < 11; k = k + 1) begin
        booth = booth_row(multiplicand, window[2*k +: 3], k);
        row[k] = booth[41:0];
        row[11][2*k] = booth[42];
      end
      for (k = 0; k < 4; k = k + 1) begin
        sum[k]   = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
        carry[k] = ((row[3*k] & row[3*k+1]) | (row[3*k] & row[3*k+2]) | (row[3*k+1] & row[3*k+2])) << 1;
      end
      sum[4]   = sum[0] ^ carry[0] ^ sum[1];
      carry[4] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
      sum[5]   = carry[1] ^ sum[2] ^ carry[2];
      carry[5] = ((carry[1] & sum[2]) | (carry[1] & carry[2]) | (sum[2] & carry[2])) << 1;
      sum[6]   = sum[4] ^ carry[4] ^ sum[5];
      carry[6] = ((sum[4] & carry[4]) | (sum[4] & sum[5]) | (carry[4] & sum[5])) << 1;
      sum[7]   = carry[5] ^ sum[3] ^ carry[3];
      carry[7] = ((carry[5] & sum[3]) | (carry[5] & carry[3]) | (sum[3] & carry[3])) << 1;
      sum[8]   = sum[6] ^ carry[6] ^ sum[7];
      carry[8] = ((sum[6] & carry[6]) | (sum[6] & sum[7]) | (carry[6] & sum[7])) << 1;
      sum[9]   = sum[8] ^ carry[8] ^ carry[7];
      carry[9] = ((sum[8] & carry[8]) | (sum[8] & carry[7]) | (carry[8] & carry[7])) << 1;
      carry_save_product = {carry[9], sum[9]};
    end
  endfunction

  // OPERAND REGISTERS
  reg               in_valid;
  reg               in_recip;
  reg               in_emit;
  reg [5:0]         in_dest;
  reg signed [19:0] in_a_re;
  reg signed [19:0] in_a_im;
  reg signed [19:0] in_b_re;
  reg signed [19:0] in_b_im;
  reg               in_conj_a;
  reg               in_conj_b;
  reg               in_subtract;
  reg [4:0]         in_shift;
  reg [1:0]         in_c_mode;
  reg [5:0]         in_c_source;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= valid;
    end
    in_recip    <= recip;
    in_emit     <= emit;
    in_dest     <= dest;
    in_a_re     <= a_re;
    in_a_im     <= a_im;
    in_b_re     <= b_re;
    in_b_im     <= b_im;
    in_conj_a   <= conj_a;
    in_conj_b   <= conj_b;
    in_subtract <= subtract;
    in_shift    <= shift;
    in_c_mode   <= c_mode;
    in_c_source <= c_source;
  end

  // PRE-ADDERS
  // Three real products: k1 = b_re (a_re + a_im'), k2 = a_re (b_im' - b_re), k3 = a_im' (b_re + b_im'),
  // where a primed part is negated by its conjugate flag. The third is formed negated, as a_im times
  // a negated sum, so that both sums of the product stage are plain additions.
  wire signed [21:0] first_operand  = in_conj_a ? in_a_re - in_a_im : in_a_re + in_a_im;
  wire signed [21:0] second_operand = in_conj_b ? -in_b_im - in_b_re : in_b_im - in_b_re;
  wire signed [21:0] third_operand  = in_conj_a ? (in_conj_b ? in_b_re - in_b_im : in_b_re + in_b_im) :
                                                  (in_conj_b ? in_b_im - in_b_re : -in_b_re - in_b_im);

  reg               s0_valid;
  reg               s0_recip;
  reg               s0_emit;
  reg [5:0]         s0_dest;
  reg signed [19:0] s0_a_re;
  reg signed [19:0] s0_a_im;
  reg signed [19:0] s0_b_re;
  reg signed [21:0] s0_first_operand;
  reg signed [21:0] s0_second_operand;
  reg signed [21:0] s0_third_operand;
  reg               s0_subtract;
  reg [4:0]         s0_shift;
  reg [1:0]         s0_c_mode;
  reg [5:0]         s0_c_source;

  always @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= in_valid;
    end
    s0_recip          <= in_recip;
    s0_emit           <= in_emit;
    s0_dest           <= in_dest;
    s0_a_re           <= in_a_re;
    s0_a_im           <= in_a_im;
    s0_b_re           <= in_b_re;
    s0_first_operand  <= first_operand;
    s0_second_operand <= second_operand;
    s0_third_operand  <= third_operand;
    s0_subtract       <= in_subtract;
    s0_shift          <= in_shift;
    s0_c_mode         <= in_c_mode;
    s0_c_source       <= in_c_source;
  end

  // PARTIAL PRODUCTS
  reg               s1_valid;
  reg               s1_recip;
  reg               s1_emit;
  reg [5:0]         s1_dest;
  reg               s1_subtract;
  reg [4:0]         s1_shift;
  reg [1:0]         s1_c_mode;
  reg [5:0]         s1_c_source;
  reg [83:0]        s1_first;
  reg [83:0]        s1_second;
  reg [83:0]        s1_third;

  always @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
    s1_recip    <= s0_recip;
    s1_emit     <= s0_emit;
    s1_dest     <= s0_dest;
    s1_subtract <= s0_subtract;
    s1_shift    <= s0_shift;
    s1_c_mode   <= s0_c_mode;
    s1_c_source <= s0_c_source;
    s1_first    <= carry_save_product(s0_b_re, s0_first_operand);
    s1_second   <= carry_save_product(s0_a_re, s0_second_operand);
    s1_third    <= carry_save_product(s0_a_im, s0_third_operand);
  end

  // PRODUCT
  // Four carry-save vectors per part, compressed to two and added by a carry-select adder.
  function [40:0] add_four;
    input [40:0] first;
    input [40:0] second;
    input [40:0] third;
    input [40:0] fourth;
    reg   [40:0] sum;
    reg   [40:0] carry;
    reg   [40:0] sum_final;
    reg   [40:0] carry_final;
    reg   [21:0] low;
    reg   [19:0] high;
    reg   [19:0] high_carry;
    begin
      sum         = first ^ second ^ third;
      carry       = ((first & second) | (first & third) | (second & third)) << 1;
      sum_final   = sum ^ carry ^ fourth;
      carry_final = ((sum & carry) | (sum & fourth) | (carry & fourth)) << 1;
      low         = {1'b0, sum_final[20:0]} + {1'b0, carry_final[20:0]};
      high        = sum_final[40:21] + carry_final[40:21];
      high_carry  = sum_final[40:21] + carry_final[40:21] + 20'd1;
      add_four    = {low[21] ? high_carry : high, low[20:0]};
    end
  endfunction

  wire [40:0] product_re = add_four(s1_first[40:0], s1_first[82:42], s1_third[40:0], s1_third[82:42]);
  wire [40:0] product_im = add_four(s1_first[40:0], s1_first[82:42], s1_second[40:0], s1_second[82:42]);

  reg               s2_valid;
  reg               s2_recip;
  reg               s2_emit;
  reg [5:0]         s2_dest;
  reg               s2_subtract;
  reg [4:0]         s2_shift;
  reg [1:0]         s2_c_mode;
  reg [5:0]         s2_c_source;
  reg signed [40:0] s2_re;
  reg signed [40:0] s2_im;

  always @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_recip    <= s1_recip;
    s2_emit     <= s1_emit;
    s2_dest     <= s1_dest;
    s2_subtract <= s1_subtract;
    s2_shift    <= s1_shift;
    s2_c_mode   <= s1_c_mode;
    s2_c_source <= s1_c_source;
    s2_re       <= product_re;
    s2_im       <= product_im;
  end

  assign product_valid = s2_valid & s2_recip;
  assign product_dest    = s2_dest[2:0];
  assign product_quarter = s2_subtract;
  assign product       = s2_re;
  assign c_addr        = s2_c_source;

  // ROUNDED SHIFT
  // Shifted values beyond +-2^20 are clamped, which leaves the saturated sum below unchanged.
  // The rounding bit enters the final addition as a carry.
  wire signed [40:0] shifted_re = s2_re >>> s2_shift;
  wire signed [40:0] shifted_im = s2_im >>> s2_shift;
  wire [40:0]        round_mask = {40'd0, 1'b1} << s2_shift;
  wire               round_re   = |(s2_re & (round_mask >> 1));
  wire               round_im   = |(s2_im & (round_mask >> 1));

  wire signed [21:0] clamped_re = (shifted_re > CLAMP_MAX) ? CLAMP_MAX[21:0] :
                                  (shifted_re < CLAMP_MIN) ? CLAMP_MIN[21:0] : shifted_re[21:0];
  wire signed [21:0] clamped_im = (shifted_im > CLAMP_MAX) ? CLAMP_MAX[21:0] :
                                  (shifted_im < CLAMP_MIN) ? CLAMP_MIN[21:0] : shifted_im[21:0];

  reg               s3_valid;
  reg               s3_emit;
  reg [5:0]         s3_dest;
  reg signed [22:0] s3_re;
  reg signed [22:0] s3_im;
  reg               s3_carry_re;
  reg               s3_carry_im;
  reg signed [19:0] s3_c_re;
  reg signed [19:0] s3_c_im;

  always @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~s2_recip;
    end
    s3_emit     <= s2_emit;
    s3_dest     <= s2_dest;
    s3_re       <= s2_subtract ? ~{clamped_re[21], clamped_re} : {clamped_re[21], clamped_re};
    s3_im       <= s2_subtract ? ~{clamped_im[21], clamped_im} : {clamped_im[21], clamped_im};
    s3_carry_re <= s2_subtract ^ round_re;
    s3_carry_im <= s2_subtract ^ round_im;
    case (s2_c_mode)
      2'd0: begin
        s3_c_re <= c_re;
        s3_c_im <= c_im;
      end
      2'd2: begin
        s3_c_re <= -20'sd65536;
        s3_c_im <= 20'sd0;
      end
      default: begin
        s3_c_re <= 20'sd0;
        s3_c_im <= 20'sd0;
      end
    endcase
  end

  assign ready_valid = s3_valid & ~s3_emit;
  assign ready_dest  = s3_dest;

  // ACCUMULATE AND SATURATE
  // c - (x + r) is formed as c + ~x + (1 - r).
  wire signed [22:0] sum_re = s3_c_re + s3_re + $signed({22'd0, s3_carry_re});
  wire signed [22:0] sum_im = s3_c_im + s3_im + $signed({22'd0, s3_carry_im});

  reg               s4_valid;
  reg               s4_emit;
  reg [5:0]         s4_dest;
  reg signed [19:0] s4_re;
  reg signed [19:0] s4_im;

  always @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_emit <= s3_emit;
    s4_dest <= s3_dest;
    s4_re   <= (sum_re > RESULT_MAX) ? RESULT_MAX[19:0] : (sum_re < RESULT_MIN) ? RESULT_MIN[19:0] : sum_re[19:0];
    s4_im   <= (sum_im > RESULT_MAX) ? RESULT_MAX[19:0] : (sum_im < RESULT_MIN) ? RESULT_MIN[19:0] : sum_im[19:0];
  end

  assign result_valid = s4_valid;
  assign result_emit  = s4_emit;
  assign result_dest  = s4_dest;
  assign result_re    = s4_re;
  assign result_im    = s4_im;

endmodule
