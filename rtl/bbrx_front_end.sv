// ----------------------------------------------------------------
// bbrx_front_end.sv  -  interpolation by two and 4-bit quantisation
// ----------------------------------------------------------------

module bbrx_front_end (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        run,
  input  logic [63:0] adc_data,
  output logic        chip_valid,
  output logic [63:0] chip_word
);

  // ----------------------------------------------------------------
  // Input and history registers
  // ----------------------------------------------------------------

  logic [63:0] input_word;
  logic [63:0] current_word;
  logic [15:0] previous_sample;
  logic [1:0]  fill;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      input_word      <= '0;
      current_word    <= '0;
      previous_sample <= '0;
    end else begin
      input_word      <= adc_data;
      current_word    <= input_word;
      previous_sample <= current_word[63:48];
    end
  end

  // The gated clock gives its last edge while run is already low, so the
  // fill count restarts at every opening of the gate and no word left over
  // from the previous slot is pushed.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill <= 2'd0;
    end else if (!run) begin
      fill <= 2'd0;
    end else if (fill != 2'd2) begin
      fill <= fill + 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Samples x[-1] to x[5] of the current chip
  // ----------------------------------------------------------------

  logic signed [7:0] sample_i [0:6];
  logic signed [7:0] sample_q [0:6];

  always_comb begin
    sample_i[0] = previous_sample[15:8];
    sample_q[0] = previous_sample[7:0];
    for (int i = 0; i < 4; i++) begin
      sample_i[i + 1] = current_word[16 * i + 8 +: 8];
      sample_q[i + 1] = current_word[16 * i +: 8];
    end
    sample_i[5] = input_word[15:8];
    sample_q[5] = input_word[7:0];
    sample_i[6] = input_word[31:24];
    sample_q[6] = input_word[23:16];
  end

  // ----------------------------------------------------------------
  // Phases
  // ----------------------------------------------------------------

  function automatic logic [3:0] saturate(input logic signed [12:0] value);
    logic signed [12:0] rounded;
    rounded = (value + 13'sd128) >>> 8;
    if (rounded > 13'sd7) begin
      return 4'sd7;
    end else if (rounded < -13'sd8) begin
      return -4'sd8;
    end else begin
      return rounded[3:0];
    end
  endfunction

  function automatic logic [3:0] even_phase(input logic signed [7:0] sample_this);
    return saturate(13'(sample_this) <<< 4);
  endfunction

  // Half-band taps -1, 9, 9, -1 over 16, with 9x as 8x + x
  function automatic logic [3:0] odd_phase(input logic signed [7:0] sample_before,
                                           input logic signed [7:0] sample_this,
                                           input logic signed [7:0] sample_next,
                                           input logic signed [7:0] sample_after);
    logic signed [8:0]  inner;
    logic signed [8:0]  outer;
    logic signed [12:0] value;
    inner = 9'(sample_this) + 9'(sample_next);
    outer = 9'(sample_before) + 9'(sample_after);
    value = (13'(inner) <<< 3) + 13'(inner) - 13'(outer);
    return saturate(value);
  endfunction

  logic [63:0] phase_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      phase_word[16 * i + 4 +: 4]  = even_phase(sample_i[i + 1]);
      phase_word[16 * i +: 4]      = even_phase(sample_q[i + 1]);
      phase_word[16 * i + 12 +: 4] = odd_phase(sample_i[i], sample_i[i + 1], sample_i[i + 2], sample_i[i + 3]);
      phase_word[16 * i + 8 +: 4]  = odd_phase(sample_q[i], sample_q[i + 1], sample_q[i + 2], sample_q[i + 3]);
    end
  end

  // ----------------------------------------------------------------
  // Chip word register
  // ----------------------------------------------------------------

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      chip_valid <= 1'b0;
      chip_word  <= '0;
    end else begin
      chip_valid <= run && (fill == 2'd2);
      chip_word  <= phase_word;
    end
  end

endmodule
