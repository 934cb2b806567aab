// Output stream registers

module top_output_regs #(
    parameter WIDTH = 36,
    parameter DEPTH = 1
) (
    input  wire             clk,
    input  wire             in_valid,
    input  wire             in_last,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    output wire             out_last,
    output wire [WIDTH-1:0] out_data
);

    integer i;

    reg [DEPTH-1:0]       valid;
    reg [DEPTH-1:0]       last;
    reg [WIDTH*DEPTH-1:0] data;

    // Follow the partition without a reset of its own. The partition's reset
    // already clears the stream, and clearing here first could drop words from
    // the middle of an event that the partition still sends.
    always @(posedge clk) begin
        valid[0] <= in_valid;
        last[0] <= in_last;
        data[WIDTH-1:0] <= in_data;
        for (i = 1; i < DEPTH; i = i + 1) begin
            valid[i] <= valid[i-1];
            last[i] <= last[i-1];
            data[WIDTH*i +: WIDTH] <= data[WIDTH*(i-1) +: WIDTH];
        end
    end

    assign out_valid = valid[DEPTH-1];
    assign out_last = last[DEPTH-1];
    assign out_data = data[WIDTH*(DEPTH-1) +: WIDTH];

endmodule
