// Track buffer bank wrapper

module siwa_track_ram (
    input  wire        clk,
    input  wire        en,
    input  wire        wr_en,
    input  wire [6:0]  addr,
    input  wire [63:0] wr_data,
    output wire [63:0] rd_data
);

    fakeram7_128x64 u_mem (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (wr_en),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
