// Another domain's reset as data of this clock domain: asserts and releases at clk edges.
module wml_reset_view (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic held_n;
  logic first_stage;
  logic second_stage;

  // A pulse shorter than a clk period is held until the next edge, so every
  // reset reaches the synchronizer
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      held_n <= 1'b0;
    else
      held_n <= 1'b1;
  end

  always_ff @(posedge clk) begin
    first_stage <= held_n;
    second_stage <= first_stage;
  end

  // Test mode hands the reset to the pin so that scan controls it
  assign rst_n = test_mode ? arst_n : second_stage;

endmodule
