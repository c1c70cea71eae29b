// Inverse-transform side of the FFT engine, exact in integers with the 14-bit twiddles.
module engine_standin #(
  parameter DELAY = 400
) (
  input  wire        clk,
  input  wire        start,
  input  wire        inverse,
  input  wire        ld_valid,
  input  wire [63:0] ld_data,
  output reg         inv_valid,
  output reg  [1:0]  inv_index,
  output reg  [31:0] inv_data,
  output reg  [5:0]  inv_exp,
  output reg         done
);

  reg  [27:0]        twiddle [0:63];
  reg signed [15:0]  point_re [0:127];
  reg signed [15:0]  point_im [0:127];
  reg signed [63:0]  sum_re [0:127];
  reg signed [63:0]  sum_im [0:127];
  reg signed [15:0]  out_re [0:2];
  reg signed [15:0]  out_im [0:2];
  integer            words;
  integer            countdown;
  integer            time_index;
  integer            k;
  integer            angle;
  integer            exponent;
  integer            shift;
  integer            fits;
  integer            emitted;
  reg signed [63:0]  cosine;
  reg signed [63:0]  sine;
  reg signed [63:0]  rounded_re;
  reg signed [63:0]  rounded_im;

  initial begin
    $readmemh("twiddles.hex", twiddle);
    words = 0;
    countdown = -1;
    emitted = 3;
    inv_valid = 1'b0;
    done = 1'b0;
  end

  always @(posedge clk) begin
    inv_valid <= 1'b0;
    done <= 1'b0;
    if (start) begin
      if (!inverse) begin
        $display("ERROR engine stand-in started without inverse");
      end
      words = 0;
    end
    if (ld_valid) begin
      point_re[2*words]   = ld_data[15:0];
      point_im[2*words]   = ld_data[31:16];
      point_re[2*words+1] = ld_data[47:32];
      point_im[2*words+1] = ld_data[63:48];
      words = words + 1;
      if (words == 64) begin
        for (time_index = 0; time_index < 128; time_index = time_index + 1) begin
          sum_re[time_index] = 0;
          sum_im[time_index] = 0;
          for (k = 0; k < 128; k = k + 1) begin
            angle = (k * time_index) % 128;
            cosine = $signed(twiddle[angle % 64][13:0]);
            sine = $signed(twiddle[angle % 64][27:14]);
            if (angle >= 64) begin
              cosine = -cosine;
              sine = -sine;
            end
            sum_re[time_index] = sum_re[time_index] + point_re[k] * cosine - point_im[k] * sine;
            sum_im[time_index] = sum_im[time_index] + point_re[k] * sine + point_im[k] * cosine;
          end
        end
        exponent = 0;
        fits = 0;
        while (!fits) begin
          shift = 13 + exponent;
          fits = 1;
          for (time_index = 0; time_index < 128; time_index = time_index + 1) begin
            rounded_re = (sum_re[time_index] + (64'sd1 <<< (shift - 1))) >>> shift;
            rounded_im = (sum_im[time_index] + (64'sd1 <<< (shift - 1))) >>> shift;
            if (rounded_re > 32767 || rounded_re < -32768 || rounded_im > 32767 || rounded_im < -32768) begin
              fits = 0;
            end
            if (time_index == 127 || time_index == 0 || time_index == 1) begin
              out_re[(time_index + 1) % 128] = rounded_re[15:0];
              out_im[(time_index + 1) % 128] = rounded_im[15:0];
            end
          end
          if (!fits) begin
            exponent = exponent + 1;
          end
        end
        countdown = DELAY;
      end
    end
    if (countdown > 0) begin
      countdown = countdown - 1;
    end else if (countdown == 0) begin
      countdown = -1;
      emitted = 0;
    end
    if (emitted < 3) begin
      inv_valid <= 1'b1;
      inv_index <= emitted;
      inv_data  <= {out_im[emitted], out_re[emitted]};
      inv_exp   <= exponent;
      emitted = emitted + 1;
      if (emitted == 3) begin
        done <= 1'b1;
      end
    end
  end

endmodule
