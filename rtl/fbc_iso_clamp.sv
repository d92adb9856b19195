// Partition output clamps
module fbc_iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] partition_out,
  output logic [WIDTH-1:0] clamped_out
);

  // Place one kit AND2 per bit, so that synthesis keeps every clamp as a cell
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    AND2x2_ASAP7_75t_R u_and (
      .Y(clamped_out[i]),
      .A(partition_out[i]),
      .B(pass)
    );
  end

endmodule
