// Vertex word output

`include "siwa_config.vh"

module rnk_output (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      sort_done,
    input  wire                      sort_parity,
    input  wire [5*`SIWA_K-1:0]      order,
    input  wire [`SIWA_K-1:0]        order_valid,
    input  wire [26*`SIWA_K-1:0]     weights0,
    input  wire [26*`SIWA_K-1:0]     weights1,
    input  wire [12*`SIWA_K-1:0]     counts0,
    input  wire [12*`SIWA_K-1:0]     counts1,
    input  wire [26*`SIWA_K-1:0]     prompts0,
    input  wire [26*`SIWA_K-1:0]     prompts1,
    input  wire [10*`SIWA_K-1:0]     bins0,
    input  wire [10*`SIWA_K-1:0]     bins1,
    output wire                      vtx_valid,
    output wire                      vtx_last,
    output wire [63:0]               vtx_data,
    output reg                       release_valid,
    output reg                       release_parity
);

    reg         sending;
    reg         parity;
    reg [2:0]   rank;

    reg         valid1;
    reg         last1;
    reg         present1;
    reg [4:0]   index1;

    reg         valid2;
    reg         last2;
    reg         present2;
    reg [4:0]   index2;
    reg [25:0]  weight2;
    reg [11:0]  count2;
    reg [25:0]  prompt2;
    reg [9:0]   bin2;

    reg  [4:0]  index_now;
    reg         present_now;
    wire [23:0] weight_field;
    wire [8:0]  count_field;
    wire [15:0] prompt_field;
    integer r;

    // Walk the first eight places of the second sort
    always @(posedge clk) begin
        if (rst) begin
            sending <= 1'b0;
            parity <= 1'b0;
            rank <= 3'd0;
        end else begin
            if (sort_done) begin
                sending <= 1'b1;
                parity <= sort_parity;
                rank <= 3'd0;
            end else if (sending) begin
                rank <= rank + 3'd1;
                if (rank == 3'd7)
                    sending <= 1'b0;
            end
        end
    end

    always @(*) begin
        index_now = 5'd0;
        present_now = 1'b0;
        for (r = 0; r < 8; r = r + 1) begin
            if ({29'd0, rank} == r) begin
                index_now = order[5*r +: 5];
                present_now = order_valid[r];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            last1 <= 1'b0;
        end else begin
            valid1 <= sending;
            last1 <= sending && rank == 3'd7;
        end
        present1 <= present_now;
        index1 <= index_now;
    end

    // Read the candidate's sums and bin
    always @(posedge clk) begin
        if (rst) begin
            valid2 <= 1'b0;
            last2 <= 1'b0;
            release_valid <= 1'b0;
            release_parity <= 1'b0;
        end else begin
            valid2 <= valid1;
            last2 <= last1;
            release_valid <= last1;
            release_parity <= parity;
        end
        present2 <= present1;
        index2 <= index1;
        weight2 <= parity ? weights1[26*index1 +: 26] : weights0[26*index1 +: 26];
        count2 <= parity ? counts1[12*index1 +: 12] : counts0[12*index1 +: 12];
        prompt2 <= parity ? prompts1[26*index1 +: 26] : prompts0[26*index1 +: 26];
        bin2 <= parity ? bins1[10*index1 +: 10] : bins0[10*index1 +: 10];
    end

    // Saturate into the vertex word
    assign weight_field = (|weight2[25:24]) ? 24'hffffff : weight2[23:0];
    assign count_field = (|count2[11:9]) ? 9'h1ff : count2[8:0];
`ifdef SIWA_PROMPT_SUM
    assign prompt_field = prompt2[25:10];
`else
    assign prompt_field = 16'd0;
`endif

    assign vtx_valid = valid2;
    assign vtx_last = last2;
    assign vtx_data = present2 ? {prompt_field, weight_field, count_field, index2, bin2} : 64'd0;

endmodule
