// Values of the previous solver step, for the proof harnesses.
module step_history (
  input  wire [31:0] now,
  output reg  [31:0] previous,
  output reg         first_step
);

  initial first_step = 1'b1;

  always @($global_clock) begin
    first_step <= 1'b0;
    previous <= now;
  end

endmodule
