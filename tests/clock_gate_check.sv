// Clock gate check
module fbc_clock_gate_check (
  input wire clk,
  input wire enable,
  input wire test_mode,
  input wire gated_clk
);

  logic open_level;

  // Name each gate that is checked, so that the run can count them
  initial
    $display("clock gate check: %m");

  // Follow the gate's enable while the clock is low, as its latch does
  always @(*) begin
    if (!clk)
      open_level = enable | test_mode;
  end

  // A gate that is closed must hold its clock low
  always @(posedge gated_clk) begin
    if (open_level === 1'b0) begin
      $display("[%0t] ERROR clock gate %m: the gated clock rose with enable and test_mode at 0", $time);
      $display("BENCH FAIL clock gate %m open while disabled");
      $fatal(1);
    end
  end

endmodule

bind fbc_clock_gate fbc_clock_gate_check u_gate_check (
  .clk       (clk),
  .enable    (enable),
  .test_mode (test_mode),
  .gated_clk (gated_clk)
);
