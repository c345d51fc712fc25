// Chain of kit buffers for the shift stagger
module tmu_delay_line #(
  parameter int CELLS = 24
) (
  input  logic a,
  output logic y
);

  logic [CELLS:0] node;

  assign node[0] = a;

  // BUFx4 rather than a hold cell. The last cell of a line drives the wire
  // to the next engine's line (about 20 fF), where HB4xp67 gave 481 ps of
  // slew at SS against the 320 ps limit. 24 cells make about 410 ps at FF.
  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    BUFx4_ASAP7_75t_R u_delay (
      .A (node[i]),
      .Y (node[i+1])
    );
  end

  assign y = node[CELLS];

endmodule
