// Sobel gradient of a 3x3 window

module cpe_sobel (
  input  logic [89:0]        window,
  output logic signed [12:0] gx,
  output logic signed [12:0] gy
);

  // sample at row r, column c of the window, widened for the sums
  function automatic logic signed [12:0] at(input logic [89:0] w, input int r, input int c);
    return {3'd0, w[10 * (3 * r + c) +: 10]};
  endfunction

  logic signed [12:0] right;
  logic signed [12:0] left;
  logic signed [12:0] below;
  logic signed [12:0] above;

  assign right = at(window, 0, 2) + 2 * at(window, 1, 2) + at(window, 2, 2);
  assign left = at(window, 0, 0) + 2 * at(window, 1, 0) + at(window, 2, 0);
  assign below = at(window, 2, 0) + 2 * at(window, 2, 1) + at(window, 2, 2);
  assign above = at(window, 0, 0) + 2 * at(window, 0, 1) + at(window, 0, 2);

  assign gx = right - left;
  assign gy = below - above;

endmodule
