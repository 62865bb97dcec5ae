// Filter phase of a lane row

module cpe_lane_phase #(
  parameter  int ROW    = 0,
  localparam int LEVELS = (ROW == 3) ? 5 : 4,
  localparam int WIDTH  = LEVELS + 5
) (
  input  logic              clk,
  input  logic signed [6:0] angle,
  input  logic              sub_across,
  output logic [LEVELS-1:0] shift,
  output logic [17:0]       bias,
  output logic [6:0]        digit_one,
  output logic [6:0]        digit_two,
  output logic [6:0]        digit_negative,
  output logic              middle_top
);

  localparam logic signed [7:0] FILTER [32][4] = '{
    '{ 0, 64,  0,  0}, '{-1, 63,  2,  0}, '{-2, 62,  4,  0}, '{-2, 60,  7, -1},
    '{-2, 58, 10, -2}, '{-3, 57, 12, -2}, '{-4, 56, 14, -2}, '{-4, 55, 15, -2},
    '{-4, 54, 16, -2}, '{-5, 53, 18, -2}, '{-6, 52, 20, -2}, '{-6, 49, 24, -3},
    '{-6, 46, 28, -4}, '{-5, 44, 29, -4}, '{-4, 42, 30, -4}, '{-4, 39, 33, -4},
    '{-4, 36, 36, -4}, '{-4, 33, 39, -4}, '{-4, 30, 42, -4}, '{-4, 29, 44, -5},
    '{-4, 28, 46, -6}, '{-3, 24, 49, -6}, '{-2, 20, 52, -6}, '{-2, 18, 53, -5},
    '{-2, 16, 54, -4}, '{-2, 15, 55, -4}, '{-2, 14, 56, -4}, '{-2, 12, 57, -3},
    '{-2, 10, 58, -2}, '{-1,  7, 60, -2}, '{ 0,  4, 62, -2}, '{ 0,  2, 63, -1}
  };

  typedef struct packed {
    logic [6:0]  one;
    logic [6:0]  two;
    logic [6:0]  negative;
    logic        top;
    logic [17:0] bias;
  } gains_t;

  typedef logic [39:0] gains_table_t [32];

  // recode every phase for the lanes
  // Because the taps add up to 64, the filter equals 64 times the centre
  // sample plus the left, middle and right steps times -tap 0, tap 2 +
  // tap 3 and tap 3. The gains are split into radix-4 digits of -2..2,
  // and the bias takes back the 1024 offset of the steps, the ones missing
  // from the complement that a negative digit adds, and the rounding 32.
  function automatic gains_table_t build_gains();
    gains_table_t table_out;
    for (int phase = 0; phase < 32; phase++) begin
      int left;
      int middle;
      int right;
      int bias_sum;
      gains_t entry;
      left = -int'(FILTER[phase][0]);
      middle = int'(FILTER[phase][2]) + int'(FILTER[phase][3]);
      right = int'(FILTER[phase][3]);
      entry = '0;
      entry.top = middle[5];
      bias_sum = 32 - 1024 * (left + middle + right);
      for (int step = 0; step < 3; step++) begin
        int gain;
        int first;
        int count;
        int magnitude;
        gain = (step == 0) ? left : ((step == 1) ? middle : right);
        first = (step == 0) ? 0 : ((step == 1) ? 2 : 5);
        count = (step == 1) ? 3 : 2;
        magnitude = (gain < 0) ? -gain : gain;
        for (int i = 0; i < count; i++) begin
          int digit;
          digit = -2 * ((magnitude >> (2 * i + 1)) & 1) + ((magnitude >> (2 * i)) & 1);
          if (i > 0) begin
            digit = digit + ((magnitude >> (2 * i - 1)) & 1);
          end
          if (gain < 0) begin
            digit = -digit;
          end
          entry.one[first + i] = (digit == 1) || (digit == -1);
          entry.two[first + i] = (digit == 2) || (digit == -2);
          entry.negative[first + i] = digit < 0;
          if (digit < 0) begin
            bias_sum = bias_sum + ((1 << 18) - (1 << 12) + 1) * (1 << (2 * i));
          end
        end
      end
      entry.bias = 18'(bias_sum);
      table_out[phase] = entry;
    end
    return table_out;
  endfunction

  localparam gains_table_t GAINS = build_gains();

  logic signed [WIDTH-1:0]  angle_wide;
  logic signed [WIDTH-1:0]  row_part;
  logic signed [WIDTH-1:0]  position;
  logic        [LEVELS-1:0] shift_next;
  logic        [4:0]        phase_s1;
  gains_t                   gains;

  // project the row onto the reference line
  assign angle_wide = WIDTH'(angle);

  if (ROW == 0) begin : g_row0
    assign row_part = angle_wide;
  end else if (ROW == 1) begin : g_row1
    assign row_part = angle_wide <<< 1;
  end else if (ROW == 2) begin : g_row2
    assign row_part = (angle_wide <<< 1) + angle_wide;
  end else begin : g_row3
    assign row_part = angle_wide <<< 2;
  end

  assign position = row_part + (sub_across ? angle_wide <<< 2 : WIDTH'(0));

  // place the seven-sample window
  // The integer part of the position lies within ROW + 5 of zero, so the
  // lane moves its slice of the line by 0 to 2 ROW + 10 samples.
  assign shift_next = position[WIDTH-1:5] + LEVELS'(ROW + 5);

  // Keep each lane's copy of these registers, which synthesis would merge
  // across the lanes of a row. One shared copy drove both lanes' window
  // multiplexers through a buffer chain across the die.
  (* keep *)
  always_ff @(posedge clk) begin
    shift <= shift_next;
    phase_s1 <= position[4:0];
  end

  // look up the gains of the phase
  // The lanes add the bias to the centre samples in the same cycle and
  // take the digits a cycle later.
  assign gains = GAINS[phase_s1];
  assign bias = gains.bias;

  (* keep *)
  always_ff @(posedge clk) begin
    digit_one <= gains.one;
    digit_two <= gains.two;
    digit_negative <= gains.negative;
    middle_top <= gains.top;
  end

endmodule
