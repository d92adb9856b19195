// Inverse YCoCg-R
module fbc_inv_ycocg (
  input  logic [7:0]  luma,
  input  logic [8:0]  chroma_orange,
  input  logic [8:0]  chroma_green,
  input  logic [7:0]  alpha,
  output logic [31:0] pixel
);

  // Work modulo 256, since only the low byte of each component is kept
  logic [7:0] temp;
  logic [7:0] green;
  logic [7:0] blue;
  logic [7:0] red;
  logic [7:0] orange_rest;

  assign temp = luma - chroma_green[8:1];
  assign green = chroma_green[7:0] + temp;
  assign blue = temp - chroma_orange[8:1];
  assign orange_rest = chroma_orange[7:0] - chroma_orange[8:1];
  assign red = temp + orange_rest;
  assign pixel = {alpha, blue, green, red};

endmodule
