// One formal step of delay, on the implicit global clock
module step_delay #(parameter WIDTH = 1) (input wire [WIDTH-1:0] d, output reg [WIDTH-1:0] q);
  initial q = {WIDTH{1'b1}};
  always @($global_clock) q <= d;
endmodule
