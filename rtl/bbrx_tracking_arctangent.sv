// ----------------------------------------------------------------
// bbrx_tracking_arctangent.sv  -  serial CORDIC angle of a symbol
// ----------------------------------------------------------------

module bbrx_tracking_arctangent (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [10:0] in_i,
  input  logic signed [10:0] in_q,
  output logic               done,
  output logic [15:0]        angle
);

  localparam int ITERATIONS = 8;

  // atan(2^-i) in NCO units, 2^16 a turn
  function automatic logic [15:0] step_angle(input logic [2:0] iteration);
    case (iteration)
      3'd0:    return 16'd8192;
      3'd1:    return 16'd4836;
      3'd2:    return 16'd2555;
      3'd3:    return 16'd1297;
      3'd4:    return 16'd651;
      3'd5:    return 16'd326;
      3'd6:    return 16'd163;
      default: return 16'd81;
    endcase
  endfunction

  logic               busy;
  logic [2:0]         iteration;
  logic signed [12:0] x;
  logic signed [12:0] y;
  logic signed [12:0] x_shifted;
  logic signed [12:0] y_shifted;
  logic [15:0]        z;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // ----------------------------------------------------------------
  // Iterations
  // ----------------------------------------------------------------

  // Inputs are doubled for resolution and turned into the right half-plane,
  // so eight micro-rotations resolve the angle to about half a degree.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      iteration <= '0;
      x         <= '0;
      y         <= '0;
      z         <= '0;
    end else if (clear) begin
      busy <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      iteration <= '0;
      if (in_i < 0) begin
        x <= -(13'(in_i) <<< 1);
        y <= -(13'(in_q) <<< 1);
        z <= 16'h8000;
      end else begin
        x <= 13'(in_i) <<< 1;
        y <= 13'(in_q) <<< 1;
        z <= 16'h0000;
      end
    end else if (busy) begin
      iteration <= iteration + 3'd1;
      if (iteration == 3'(ITERATIONS - 1)) begin
        busy <= 1'b0;
      end
      if (y >= 0) begin
        x <= x + y_shifted;
        y <= y - x_shifted;
        z <= z + step_angle(iteration);
      end else begin
        x <= x - y_shifted;
        y <= y + x_shifted;
        z <= z - step_angle(iteration);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && !clear && (iteration == 3'(ITERATIONS - 1));
    end
  end

  assign angle = z;

endmodule
