// Functional clocks of the small benches: clk_core, clk_ctl at half its rate on its rising edges, and clk_nand.
module bench_clocks #(
  parameter real CORE_START = 0.4,
  parameter real NAND_START = 3.1
) (
  output logic clk_core,
  output logic clk_ctl,
  output logic clk_nand
);

  localparam real CORE_HIGH = 6.666;
  localparam real CORE_LOW = 6.667;

  real nand_period;                       // +nand_period_ns, 10 ns when it is not given

  initial begin
    clk_core = 1'b0;
    clk_ctl = 1'b0;
    #(CORE_START);
    forever begin
      clk_core = 1'b1;
      clk_ctl = !clk_ctl;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_LOW);
    end
  end

  initial begin
    if (!$value$plusargs("nand_period_ns=%f", nand_period))
      nand_period = 10.0;
    clk_nand = 1'b0;
    #(NAND_START);
    forever begin
      clk_nand = 1'b1;
      #(nand_period / 2.0);
      clk_nand = 1'b0;
      #(nand_period / 2.0);
    end
  end

endmodule
