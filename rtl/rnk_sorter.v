// Odd-even transposition sorter

`include "siwa_config.vh"

module rnk_sorter #(
    parameter LANES = 1
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,
    input  wire                  shift_en,
    input  wire [35*LANES-1:0]   shift_key,
    input  wire [5*LANES-1:0]    shift_index,
    input  wire                  start,
    output reg                   done,
    output wire                  busy,
    output wire [5*`SIWA_K-1:0]  order,
    output wire [`SIWA_K-1:0]    order_valid
);

    localparam K = `SIWA_K;
    localparam HALF = K / 2;

    reg         running;
    reg [5:0]   step;
    wire        odd;
    wire        gated_clk;

    reg  [34:0] key [0:K-1];
    reg  [4:0]  index [0:K-1];
    wire [HALF-1:0] swap;

    genvar i;
    genvar j;

    // Step through K phases, even first
    always @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            step <= 6'd0;
            done <= 1'b0;
        end else begin
            done <= running && step == K - 1;
            if (start) begin
                running <= 1'b1;
                step <= 6'd0;
            end else if (running) begin
                step <= step + 6'd1;
                if (step == K - 1)
                    running <= 1'b0;
            end
        end
    end

    assign odd = step[0];
    assign busy = running;

    // Stop the entry clock between events
    siwa_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift_en || running || rst),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Compare-exchange units, each on entry 2j+1 and one neighbour
    generate
        for (j = 0; j < HALF; j = j + 1) begin : g_unit
            wire [34:0] upper;
            wire [34:0] lower;
            wire        greater;
            wire        equal;

            assign upper = key[2*j+1];
            if (j == HALF - 1) begin : g_end
                assign lower = key[2*j];
            end else begin : g_mid
                assign lower = odd ? key[2*j+2] : key[2*j];
            end
            assign greater = upper > lower;
            assign equal = upper == lower;

            // Swap only on a strict win, so equal keys keep index order
            if (j == HALF - 1) begin : g_end_swap
                assign swap[j] = !odd && greater;
            end else begin : g_mid_swap
                assign swap[j] = odd ? (!greater && !equal) : greater;
            end
        end
    endgenerate

    // Load by shifting, or sort
    generate
        for (i = 0; i < K; i = i + 1) begin : g_entry
            wire [34:0] shift_next_key;
            wire [4:0]  shift_next_index;
            wire        take_lower;
            wire        take_upper;
            wire [34:0] lower_key;
            wire [4:0]  lower_index;
            wire [34:0] upper_key;
            wire [4:0]  upper_index;

            if (i >= K - LANES) begin : g_lane
                assign shift_next_key = shift_key[35*(i-(K-LANES)) +: 35];
                assign shift_next_index = shift_index[5*(i-(K-LANES)) +: 5];
            end else begin : g_shift
                assign shift_next_key = key[i+LANES];
                assign shift_next_index = index[i+LANES];
            end

            if (i == 0) begin : g_first
                assign take_lower = 1'b0;
                assign lower_key = key[i];
                assign lower_index = index[i];
            end else begin : g_lower
                assign take_lower = (i % 2 == 1) ? (!odd && swap[(i-1)/2]) : (odd && swap[(i-2)/2]);
                assign lower_key = key[i-1];
                assign lower_index = index[i-1];
            end

            if (i == K - 1) begin : g_last
                assign take_upper = 1'b0;
                assign upper_key = key[i];
                assign upper_index = index[i];
            end else begin : g_upper
                assign take_upper = (i % 2 == 1) ? (odd && swap[(i-1)/2]) : (!odd && swap[i/2]);
                assign upper_key = key[i+1];
                assign upper_index = index[i+1];
            end

            always @(posedge gated_clk) begin
                if (shift_en) begin
                    key[i] <= shift_next_key;
                    index[i] <= shift_next_index;
                end else if (running && take_lower) begin
                    key[i] <= lower_key;
                    index[i] <= lower_index;
                end else if (running && take_upper) begin
                    key[i] <= upper_key;
                    index[i] <= upper_index;
                end
            end

            assign order[5*i +: 5] = index[i];
            assign order_valid[i] = key[i][34];
        end
    endgenerate

endmodule
