// ----------------------------------------------------------------
// bbrx_tracking_derotator.sv  -  sample derotation by the NCO phase
// ----------------------------------------------------------------

module bbrx_tracking_derotator (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   in_valid,
  input  logic [7:0]             in_sample,
  input  logic [1:0]             in_quadrant,
  input  logic [3:0]             in_angle,
  input  logic [2:0]             in_tag,
  output logic                   out_valid,
  output logic signed [5:0]      out_i,
  output logic signed [5:0]      out_q,
  output logic [2:0]             out_tag
);

  // ----------------------------------------------------------------
  // Quarter-wave table
  // ----------------------------------------------------------------

  // Entry k is 31 sin((k + 0.5) x 5.625 degrees). The half step rounds the
  // truncated NCO phase, and cos is the same table read backwards.
  function automatic logic [4:0] quarter_sine(input logic [3:0] index);
    case (index)
      4'd0:     return 5'd2;
      4'd1:     return 5'd5;
      4'd2:     return 5'd8;
      4'd3:     return 5'd10;
      4'd4:     return 5'd13;
      4'd5:     return 5'd16;
      4'd6:     return 5'd18;
      4'd7:     return 5'd21;
      4'd8:     return 5'd23;
      4'd9:     return 5'd25;
      4'd10:    return 5'd27;
      4'd11:    return 5'd28;
      4'd12:    return 5'd29;
      4'd13:    return 5'd30;
      4'd14:    return 5'd31;
      default: return 5'd31;
    endcase
  endfunction

  // ----------------------------------------------------------------
  // Quadrant rotation
  // ----------------------------------------------------------------

  logic signed [4:0] sample_i;
  logic signed [4:0] sample_q;
  logic signed [4:0] rotated_i;
  logic signed [4:0] rotated_q;
  logic signed [5:0] cosine;
  logic signed [5:0] sine;

  assign sample_i = 5'(signed'(in_sample[7:4]));
  assign sample_q = 5'(signed'(in_sample[3:0]));

  always_comb begin
    case (in_quadrant)
      2'd0: begin
        rotated_i = sample_i;
        rotated_q = sample_q;
      end
      2'd1: begin
        rotated_i = sample_q;
        rotated_q = -sample_i;
      end
      2'd2: begin
        rotated_i = -sample_i;
        rotated_q = -sample_q;
      end
      default: begin
        rotated_i = -sample_q;
        rotated_q = sample_i;
      end
    endcase
  end

  assign cosine = {1'b0, quarter_sine(~in_angle)};
  assign sine   = {1'b0, quarter_sine(in_angle)};

  // ----------------------------------------------------------------
  // Products
  // ----------------------------------------------------------------

  logic               product_valid;
  logic [2:0]         product_tag;
  logic signed [9:0] product_i_cosine;
  logic signed [9:0] product_q_sine;
  logic signed [9:0] product_q_cosine;
  logic signed [9:0] product_i_sine;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
      product_tag   <= '0;
    end else begin
      product_valid <= in_valid;
      product_tag   <= in_tag;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_i_cosine <= '0;
      product_q_sine   <= '0;
      product_q_cosine <= '0;
      product_i_sine   <= '0;
    end else if (in_valid) begin
      product_i_cosine <= 10'(rotated_i) * 10'(cosine);
      product_q_sine   <= 10'(rotated_q) * 10'(sine);
      product_q_cosine <= 10'(rotated_q) * 10'(cosine);
      product_i_sine   <= 10'(rotated_i) * 10'(sine);
    end
  end

  // ----------------------------------------------------------------
  // Sums, rounded to 6 bits
  // ----------------------------------------------------------------

  // |sample| <= 8 sqrt(2) and cos^2 + sin^2 <= 31.5^2 keep the result
  // within +-23
  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;

  assign sum_i = product_i_cosine + product_q_sine + 10'sd8;
  assign sum_q = product_q_cosine - product_i_sine + 10'sd8;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_tag   <= '0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= product_valid;
      out_tag   <= product_tag;
      if (product_valid) begin
        out_i <= sum_i[9:4];
        out_q <= sum_q[9:4];
      end
    end
  end

endmodule
