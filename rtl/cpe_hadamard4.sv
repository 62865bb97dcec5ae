// Four-point Hadamard butterfly

module cpe_hadamard4 #(
  parameter int WIDTH = 11
) (
  input  logic signed [WIDTH-1:0] in0,
  input  logic signed [WIDTH-1:0] in1,
  input  logic signed [WIDTH-1:0] in2,
  input  logic signed [WIDTH-1:0] in3,
  output logic signed [WIDTH+1:0] out0,
  output logic signed [WIDTH+1:0] out1,
  output logic signed [WIDTH+1:0] out2,
  output logic signed [WIDTH+1:0] out3
);

  logic signed [WIDTH:0] sum01;
  logic signed [WIDTH:0] diff01;
  logic signed [WIDTH:0] sum23;
  logic signed [WIDTH:0] diff23;

  // form the pairs
  assign sum01 = (WIDTH + 1)'(in0) + (WIDTH + 1)'(in1);
  assign diff01 = (WIDTH + 1)'(in0) - (WIDTH + 1)'(in1);
  assign sum23 = (WIDTH + 1)'(in2) + (WIDTH + 1)'(in3);
  assign diff23 = (WIDTH + 1)'(in2) - (WIDTH + 1)'(in3);

  // combine the pairs in the row order of H
  assign out0 = (WIDTH + 2)'(sum01) + (WIDTH + 2)'(sum23);
  assign out1 = (WIDTH + 2)'(diff01) + (WIDTH + 2)'(diff23);
  assign out2 = (WIDTH + 2)'(sum01) - (WIDTH + 2)'(sum23);
  assign out3 = (WIDTH + 2)'(diff01) - (WIDTH + 2)'(diff23);

endmodule
