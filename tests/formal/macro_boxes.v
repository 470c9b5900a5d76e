(* blackbox *)
module fakeram7_128x64 (input clk, input ce_in, input we_in, input [6:0] addr_in, input [63:0] wd_in, output [63:0] rd_out);
endmodule
(* blackbox *)
module fakeram7_256x32 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [31:0] wd_in, output [31:0] rd_out);
endmodule
(* blackbox *)
module ICGx2_ASAP7_75t_L (output GCLK, input CLK, input ENA, input SE);
endmodule
