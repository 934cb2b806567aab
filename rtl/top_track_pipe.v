// Track stream pipeline to one accumulator

module top_track_pipe #(
    parameter DEPTH = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire        in_last,
    input  wire        in_header,
    input  wire [36:0] in_data,
    output wire        out_valid,
    output wire        out_last,
    output wire        out_header,
    output wire [36:0] out_data
);

    integer i;

    reg [DEPTH-1:0] valid;
    reg [DEPTH-1:0] last;
    reg [DEPTH-1:0] header;
    reg [37*DEPTH-1:0] data;

    // Shift the valid bits
    always @(posedge clk) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
        end else begin
            valid[0] <= in_valid;
            for (i = 1; i < DEPTH; i = i + 1)
                valid[i] <= valid[i-1];
        end
    end

    // Shift the words
    always @(posedge clk) begin
        last[0] <= in_last;
        header[0] <= in_header;
        data[36:0] <= in_data;
        for (i = 1; i < DEPTH; i = i + 1) begin
            last[i] <= last[i-1];
            header[i] <= header[i-1];
            data[37*i +: 37] <= data[37*(i-1) +: 37];
        end
    end

    assign out_valid = valid[DEPTH-1];
    assign out_last = last[DEPTH-1];
    assign out_header = header[DEPTH-1];
    assign out_data = data[37*(DEPTH-1) +: 37];

endmodule
