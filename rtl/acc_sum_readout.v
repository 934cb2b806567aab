// Candidate sum readout

`include "siwa_config.vh"

module acc_sum_readout (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    start,
    input  wire [58*`SIWA_K-1:0]   sums,
    output reg                     finished,
    output reg                     sum_valid,
    output reg                     sum_last,
    output reg  [57:0]             sum_data
);

    localparam K = `SIWA_K;
    localparam GROUPS = (K + 7) / 8;
    localparam [5:0] FINAL = K - 1;

    reg         running;
    reg  [4:0]  index;
    reg         stage_valid;
    reg         stage_last;
    reg  [1:0]  stage_group;
    reg  [58*GROUPS-1:0] stage_data;
    reg  [58*GROUPS-1:0] pick;
    reg  [57:0] group_pick;
    integer     g;
    integer     e;

    // Count through the candidates
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            index <= 5'd0;
            finished <= 1'b0;
        end else begin
            finished <= running & ({1'b0, index} == FINAL);
            if (start & ~running) begin
                running <= 1'b1;
                index <= 5'd0;
            end else if (running) begin
                index <= index + 5'd1;
                if ({1'b0, index} == FINAL)
                    running <= 1'b0;
            end
        end
    end

    // Select within groups of eight
    always @(*) begin
        pick = {58*GROUPS{1'b0}};
        for (g = 0; g < GROUPS; g = g + 1) begin
            for (e = 0; e < 8; e = e + 1) begin
                if (8 * g + e < K && index[2:0] == e[2:0])
                    pick[58*g+:58] = sums[58*(8*g+e)+:58];
            end
        end
    end

    // Select the group
    always @(*) begin
        group_pick = 58'd0;
        for (g = 0; g < GROUPS; g = g + 1) begin
            if (stage_group == g[1:0])
                group_pick = stage_data[58*g+:58];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= 1'b0;
            stage_last <= 1'b0;
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
        end else begin
            stage_valid <= running;
            stage_last <= running & ({1'b0, index} == FINAL);
            sum_valid <= stage_valid;
            sum_last <= stage_last;
        end
        stage_group <= index[4:3];
        stage_data <= pick;
        sum_data <= group_pick;
    end

endmodule
