// Track association and candidate sums

`include "siwa_config.vh"

module acc_association (
    input  wire                    clk,
    input  wire                    rst,
    input  wire                    start,
    input  wire [5:0]              window,
    input  wire                    rec_valid,
    input  wire                    rec_last,
    input  wire [7:0]              rec_word,
    input  wire [63:0]             rec_data,
    input  wire [`SIWA_K-1:0]      cand_valid,
    input  wire [10*`SIWA_K-1:0]   cand_bin,
    output reg                     table_free,
    output reg                     done,
    output reg  [6:0]              amb_count,
    output reg                     asc_valid,
    output reg                     asc_last,
    output reg  [35:0]             asc_data,
    output reg                     push0_valid,
    output reg  [27:0]             push0_data,
    output reg                     push1_valid,
    output reg  [27:0]             push1_data,
    output wire [58*`SIWA_K-1:0]   sums
);

    localparam K = `SIWA_K;
    localparam LEVELS = (K > 16) ? 5 : ((K > 8) ? 4 : 3);
    localparam LEAVES = 1 << LEVELS;
    localparam META = 44;

    // Merge two nearest-pair nodes; a holds the lower candidate indices, so it wins ties
    function [23:0] merge;
        input [23:0] a;
        input [23:0] b;
        begin
            if (a[23:17] <= b[23:17]) begin
                merge[23:12] = a[23:12];
                merge[11:0] = (a[11:5] <= b[23:17]) ? a[11:0] : b[23:12];
            end else begin
                merge[23:12] = b[23:12];
                merge[11:0] = (a[23:17] <= b[11:5]) ? a[23:12] : b[11:0];
            end
        end
    endfunction

    // Track fields: valid, passed, prompt, weight
    wire        valid0 = rec_data[31];
    wire        valid1 = rec_data[63];
    wire        pass0 = rec_data[31] & ~rec_data[25];
    wire        pass1 = rec_data[63] & ~rec_data[57];
    wire [9:0]  bin0 = rec_data[24:15];
    wire [9:0]  bin1 = rec_data[56:47];
    wire [META-1:0] meta_in = {rec_word, valid1, pass1, rec_data[58], rec_data[46:32], valid0, pass0, rec_data[26], rec_data[14:0]};

    // Control and track fields follow the search
    reg  [1:0]          control_a;
    reg  [1:0]          control_b;
    reg  [META-1:0]     meta_a;
    reg  [META-1:0]     meta_b;
    reg  [2*LEVELS-1:0] control_tree;
    reg  [META*LEVELS-1:0] meta_tree;

    always @(posedge clk) begin
        if (rst) begin
            control_a <= 2'b00;
            control_b <= 2'b00;
            control_tree <= {2*LEVELS{1'b0}};
            table_free <= 1'b0;
        end else begin
            control_a <= {rec_last, rec_valid};
            control_b <= control_a;
            control_tree <= {control_tree[2*LEVELS-3:0], control_b};
            table_free <= control_a[0] & control_a[1];
        end
        meta_a <= meta_in;
        meta_b <= meta_a;
        meta_tree <= {meta_tree[META*(LEVELS-1)-1:0], meta_b};
    end

    // Distance to every candidate
    reg  [2*K-1:0] near;
    reg  [12*K-1:0] distance;
    reg  [2*LEAVES*24-1:0] leaf;

    genvar c;
    genvar t;
    generate
        for (t = 0; t < 2; t = t + 1) begin : g_track
            for (c = 0; c < K; c = c + 1) begin : g_cand
                wire [9:0]  track_bin = (t == 0) ? bin0 : bin1;
                wire        track_pass = (t == 0) ? pass0 : pass1;
                wire [10:0] ahead = {1'b0, track_bin} - {1'b0, cand_bin[10*c+9:10*c]};
                wire [9:0]  behind = cand_bin[10*c+9:10*c] - track_bin;
                wire [9:0]  span = ahead[10] ? behind : ahead[9:0];

                always @(posedge clk) begin
                    near[K*t+c] <= cand_valid[c] & track_pass & (span[9:6] == 4'd0);
                    distance[6*(K*t+c)+5:6*(K*t+c)] <= span[5:0];
                end

                // Window test gives the leaf key: outside 1, distance
                localparam [4:0] INDEX = c;
                wire [5:0] gap = distance[6*(K*t+c)+5:6*(K*t+c)];
                wire       in_window = near[K*t+c] & (gap <= window);

                always @(posedge clk) begin
                    leaf[24*(LEAVES*t+c)+23:24*(LEAVES*t+c)] <= {~in_window, gap, INDEX, 7'h7f, 5'd0};
                end
            end
            for (c = K; c < LEAVES; c = c + 1) begin : g_pad
                always @(posedge clk) begin
                    leaf[24*(LEAVES*t+c)+23:24*(LEAVES*t+c)] <= {7'h7f, 5'd0, 7'h7f, 5'd0};
                end
            end
        end
    endgenerate

    // Search tree, one registered level per cycle; node n has children 2n and 2n+1 and is kept at slot n-1
    reg  [2*(LEAVES-1)*24-1:0] node;

    genvar n;
    generate
        for (t = 0; t < 2; t = t + 1) begin : g_tree
            for (n = 1; n < LEAVES; n = n + 1) begin : g_node
                wire [23:0] left;
                wire [23:0] right;
                if (2 * n >= LEAVES) begin : g_from_leaf
                    assign left = leaf[24*(LEAVES*t+2*n-LEAVES)+23:24*(LEAVES*t+2*n-LEAVES)];
                    assign right = leaf[24*(LEAVES*t+2*n+1-LEAVES)+23:24*(LEAVES*t+2*n+1-LEAVES)];
                end else begin : g_from_node
                    assign left = node[24*((LEAVES-1)*t+2*n-1)+23:24*((LEAVES-1)*t+2*n-1)];
                    assign right = node[24*((LEAVES-1)*t+2*n)+23:24*((LEAVES-1)*t+2*n)];
                end
                always @(posedge clk) begin
                    node[24*((LEAVES-1)*t+n-1)+23:24*((LEAVES-1)*t+n-1)] <= merge(left, right);
                end
            end
        end
    endgenerate

    // Result of the search
    wire [23:0]     root0 = node[23:0];
    wire [23:0]     root1 = node[24*(LEAVES-1)+23:24*(LEAVES-1)];
    wire [META-1:0] meta_x = meta_tree[META*LEVELS-1:META*(LEVELS-1)];
    wire [1:0]      control_x = control_tree[2*LEVELS-1:2*LEVELS-2];
    wire            x_valid0 = meta_x[17];
    wire            x_pass0 = meta_x[16];
    wire            x_prompt0 = meta_x[15];
    wire [14:0]     x_weight0 = meta_x[14:0];
    wire            x_valid1 = meta_x[35];
    wire            x_pass1 = meta_x[34];
    wire            x_prompt1 = meta_x[33];
    wire [14:0]     x_weight1 = meta_x[32:18];
    wire [7:0]      x_word = meta_x[43:36];
    wire            assoc0 = control_x[0] & ~root0[23];
    wire            assoc1 = control_x[0] & ~root1[23];
    wire            amb0 = assoc0 & ~root0[11];
    wire            amb1 = assoc1 & ~root1[11];
    wire [6:0]      position1 = amb_count + {6'd0, amb0};
    wire            listed0 = amb0 & ~amb_count[6];
    wire            listed1 = amb1 & ~position1[6];
    wire            flag0 = (x_valid0 & ~x_pass0) | (amb0 & ~listed0);
    wire            flag1 = (x_valid1 & ~x_pass1) | (amb1 & ~listed1);
    wire [6:0]      count_next = amb_count + {6'd0, amb0} + {6'd0, amb1};

    // Build association words, list entries and sum selects
    reg  [K-1:0]    select0;
    reg  [K-1:0]    select1;
    reg  [14:0]     add_weight0;
    reg  [14:0]     add_weight1;
    reg  [15:0]     add_weight_both;
    reg             y_last;
    reg             y_valid;
    integer         j;

`ifdef SIWA_PROMPT_SUM
    reg  [14:0]     prompt_weight0;
    reg  [14:0]     prompt_weight1;
    reg  [15:0]     prompt_weight_both;
`endif

    always @(posedge clk) begin
        if (rst | start) begin
            amb_count <= 7'd0;
            asc_valid <= 1'b0;
            asc_last <= 1'b0;
            push0_valid <= 1'b0;
            push1_valid <= 1'b0;
            y_valid <= 1'b0;
            y_last <= 1'b0;
            select0 <= {K{1'b0}};
            select1 <= {K{1'b0}};
        end else begin
            amb_count <= count_next[6] ? 7'd64 : count_next;
            asc_valid <= control_x[0];
            asc_last <= control_x[0] & control_x[1];
            push0_valid <= listed0;
            push1_valid <= listed1;
            y_valid <= control_x[0];
            y_last <= control_x[0] & control_x[1];
            for (j = 0; j < K; j = j + 1) begin
                select0[j] <= assoc0 & (root0[16:12] == j[4:0]);
                select1[j] <= assoc1 & (root1[16:12] == j[4:0]);
            end
        end
        asc_data[17:0] <= x_valid0 ? {1'b1, x_word, 1'b0, assoc0, assoc0 ? root0[16:12] : 5'd0, amb0, flag0} : 18'd0;
        asc_data[35:18] <= x_valid1 ? {1'b1, x_word, 1'b1, assoc1, assoc1 ? root1[16:12] : 5'd0, amb1, flag1} : 18'd0;
        push0_data <= {2'b00, x_weight0, root0[16:12], root0[4:0], x_prompt0};
        push1_data <= {2'b00, x_weight1, root1[16:12], root1[4:0], x_prompt1};
`ifdef SIWA_PROMPT_SUM
        add_weight0 <= x_weight0;
        add_weight1 <= x_weight1;
        add_weight_both <= {1'b0, x_weight0} + {1'b0, x_weight1};
        prompt_weight0 <= x_prompt0 ? x_weight0 : 15'd0;
        prompt_weight1 <= x_prompt1 ? x_weight1 : 15'd0;
        prompt_weight_both <= (x_prompt0 ? {1'b0, x_weight0} : 16'd0) + (x_prompt1 ? {1'b0, x_weight1} : 16'd0);
`else
        add_weight0 <= x_weight0;
        add_weight1 <= x_weight1;
        add_weight_both <= {1'b0, x_weight0} + {1'b0, x_weight1};
`endif
    end

    // Done when the last word has reached the sums
    reg             z_last;

    always @(posedge clk) begin
        if (rst) begin
            z_last <= 1'b0;
            done <= 1'b0;
        end else begin
            z_last <= y_valid & y_last;
            done <= z_last;
        end
    end

    // Per-candidate sums, each with its own adders
    generate
        for (c = 0; c < K; c = c + 1) begin : g_sum
            reg  [23:0] weight_sum;
            reg  [9:0]  count_sum;
            wire [15:0] weight_add = ({16{select0[c] & select1[c]}} & add_weight_both) | ({16{select0[c] & ~select1[c]}} & {1'b0, add_weight0}) | ({16{~select0[c] & select1[c]}} & {1'b0, add_weight1});

            reg  [15:0] weight_step;
            reg  [1:0]  count_step;

            // Register each candidate's step so that the sum loop is a bare add
            always @(posedge clk) begin
                if (rst | start) begin
                    weight_step <= 16'd0;
                    count_step <= 2'd0;
                    weight_sum <= 24'd0;
                    count_sum <= 10'd0;
                end else begin
                    weight_step <= weight_add;
                    count_step <= {1'b0, select0[c]} + {1'b0, select1[c]};
                    weight_sum <= weight_sum + {8'd0, weight_step};
                    count_sum <= count_sum + {8'd0, count_step};
                end
            end

`ifdef SIWA_PROMPT_SUM
            reg  [23:0] prompt_sum;
            wire [15:0] prompt_add = ({16{select0[c] & select1[c]}} & prompt_weight_both) | ({16{select0[c] & ~select1[c]}} & {1'b0, prompt_weight0}) | ({16{~select0[c] & select1[c]}} & {1'b0, prompt_weight1});

            reg  [15:0] prompt_step;

            always @(posedge clk) begin
                if (rst | start) begin
                    prompt_step <= 16'd0;
                    prompt_sum <= 24'd0;
                end else begin
                    prompt_step <= prompt_add;
                    prompt_sum <= prompt_sum + {8'd0, prompt_step};
                end
            end

            assign sums[58*c+57:58*c] = {weight_sum, count_sum, prompt_sum};
`else
            assign sums[58*c+57:58*c] = {weight_sum, count_sum, 24'd0};
`endif
        end
    endgenerate

endmodule
