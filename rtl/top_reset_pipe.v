// Reset pipeline and input accept window

module top_reset_pipe (
    input  wire clk,
    input  wire pin_rst_n,
    output reg  rst_n,
    output reg  accept
);

    // The counter starts two edges after the pin, so 138 counts open the
    // input exactly at edge R + 140, after the accumulators' histogram clear.
    localparam [7:0] OPEN_COUNT = 8'd138;

    reg       pin_rst_n_q;
    reg [7:0] clear_count;

    // Register the pin, then a strip copy
    always @(posedge clk) begin
        pin_rst_n_q <= pin_rst_n;
        rst_n <= pin_rst_n_q;
    end

    // Count the clear time after reset
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_count <= 8'd0;
            accept <= 1'b0;
        end else begin
            if (!accept)
                clear_count <= clear_count + 8'd1;
            if (clear_count == OPEN_COUNT)
                accept <= 1'b1;
        end
    end

endmodule
