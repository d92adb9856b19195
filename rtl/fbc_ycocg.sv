// YCoCg-R forward transform

module fbc_ycocg (
  input  logic [31:0] pixel,
  output logic [7:0]  luma,
  output logic [8:0]  chroma_orange,
  output logic [8:0]  chroma_green,
  output logic [7:0]  alpha
);

  logic [7:0] red;
  logic [7:0] green;
  logic [7:0] blue;
  logic [7:0] temp;

  assign red = pixel[7:0];
  assign green = pixel[15:8];
  assign blue = pixel[23:16];
  assign alpha = pixel[31:24];

  // Form t = B + (Co >> 1) as the floor mean of R and B, so Co and t
  // come out of two adders side by side instead of two in a row.
  assign chroma_orange = {1'b0, red} - {1'b0, blue};
  assign temp = 8'(({1'b0, red} + {1'b0, blue}) >> 1);

  // Form Y = t + (Cg >> 1) as the floor mean of G and t for the same reason
  assign chroma_green = {1'b0, green} - {1'b0, temp};
  assign luma = 8'(({1'b0, green} + {1'b0, temp}) >> 1);

endmodule
