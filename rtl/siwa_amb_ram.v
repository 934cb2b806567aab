// Ambiguous list memory wrapper

module siwa_amb_ram (
    input  wire        clk,
    input  wire        en,
    input  wire        wr_en,
    input  wire [5:0]  addr,
    input  wire [27:0] wr_data,
    output wire [27:0] rd_data
);

    fakeram7_64x28 u_mem (
        .clk     (clk),
        .ce_in   (en),
        .we_in   (wr_en),
        .addr_in (addr),
        .wd_in   (wr_data),
        .rd_out  (rd_data)
    );

endmodule
