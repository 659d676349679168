// Integrated clock gate, test_en forces the clock on
module cpe_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // The kit cell is placed by hand because synthesis turns a modelled latch into a plain
  // latch and gate. Sign-off supplies its model; other simulations read models/ICGx1_ASAP7_75t_R.sv.
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
