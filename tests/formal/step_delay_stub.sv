module step_delay #(parameter WIDTH = 1) (input logic [WIDTH-1:0] d, output logic [WIDTH-1:0] q);
endmodule
