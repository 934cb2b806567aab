// Configuration bus and reset pipeline to one partition

module top_config_pipe #(
    parameter DEPTH = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_we,
    input  wire [7:0]  in_addr,
    input  wire [15:0] in_data,
    input  wire        in_commit,
    input  wire        in_activate,
    output wire        out_rst_n,
    output wire        out_we,
    output wire [7:0]  out_addr,
    output wire [15:0] out_data,
    output wire        out_commit,
    output wire        out_activate
);

    integer i;

    reg [DEPTH-1:0]    rst_pipe;
    reg [DEPTH-1:0]    we;
    reg [DEPTH-1:0]    commit;
    reg [DEPTH-1:0]    activate;
    reg [8*DEPTH-1:0]  addr;
    reg [16*DEPTH-1:0] data;

    // Delay the reset as much as the track words
    always @(posedge clk) begin
        rst_pipe[0] <= rst_n;
        for (i = 1; i < DEPTH; i = i + 1)
            rst_pipe[i] <= rst_pipe[i-1];
    end

    // Shift the strobes
    always @(posedge clk) begin
        if (!rst_n) begin
            we <= {DEPTH{1'b0}};
            commit <= {DEPTH{1'b0}};
            activate <= {DEPTH{1'b0}};
        end else begin
            we[0] <= in_we;
            commit[0] <= in_commit;
            activate[0] <= in_activate;
            for (i = 1; i < DEPTH; i = i + 1) begin
                we[i] <= we[i-1];
                commit[i] <= commit[i-1];
                activate[i] <= activate[i-1];
            end
        end
    end

    // Shift address and data
    always @(posedge clk) begin
        addr[7:0] <= in_addr;
        data[15:0] <= in_data;
        for (i = 1; i < DEPTH; i = i + 1) begin
            addr[8*i +: 8] <= addr[8*(i-1) +: 8];
            data[16*i +: 16] <= data[16*(i-1) +: 16];
        end
    end

    assign out_rst_n = rst_pipe[DEPTH-1];
    assign out_we = we[DEPTH-1];
    assign out_addr = addr[8*(DEPTH-1) +: 8];
    assign out_data = data[16*(DEPTH-1) +: 16];
    assign out_commit = commit[DEPTH-1];
    assign out_activate = activate[DEPTH-1];

endmodule
