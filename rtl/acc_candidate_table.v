// Candidate table

`include "siwa_config.vh"

module acc_candidate_table (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    in_valid,
    input  wire                    in_last,
    input  wire [43:0]             in_data,
    input  wire                    table_free,
    output reg                     loaded,
    output reg                     cand_ready,
    output reg  [`SIWA_K-1:0]      cand_valid,
    output reg  [10*`SIWA_K-1:0]   cand_bin
);

    localparam K = `SIWA_K;

    reg  [2:0] word;
    integer    m;
    integer    j;

    // Fill four candidates per word
    always @(posedge clk) begin
        if (rst) begin
            word <= 3'd0;
            loaded <= 1'b0;
            cand_ready <= 1'b0;
            cand_valid <= {K{1'b0}};
        end else begin
            if (in_valid)
                word <= in_last ? 3'd0 : word + 3'd1;
            if (in_valid & in_last)
                loaded <= 1'b1;
            else if (table_free)
                loaded <= 1'b0;
            cand_ready <= ~loaded & ~(in_valid & in_last);
            for (m = 0; m < K / 4; m = m + 1) begin
                if (in_valid && word == m[2:0]) begin
                    for (j = 0; j < 4; j = j + 1)
                        cand_valid[4*m+j] <= in_data[11*j+10];
                end
            end
        end
        for (m = 0; m < K / 4; m = m + 1) begin
            if (in_valid && word == m[2:0]) begin
                for (j = 0; j < 4; j = j + 1)
                    cand_bin[10*(4*m+j)+:10] <= in_data[11*j+:10];
            end
        end
    end

endmodule
