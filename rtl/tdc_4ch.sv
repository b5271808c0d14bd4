// TDC hard macro: ports only, the layout and timing come from its views
module tdc_4ch (
    input  logic [3:0] hit,
    input  logic       clk,
    output logic [3:0] valid,
    output logic [4:0] fraction0,
    output logic [4:0] fraction1,
    output logic [4:0] fraction2,
    output logic [4:0] fraction3
);
endmodule
