// Candidate sums and reassignment

`include "siwa_config.vh"

module rnk_reassign (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      ranked,
    input  wire                      ranked_parity,
    input  wire [5*`SIWA_K-1:0]      ranks0,
    input  wire [5*`SIWA_K-1:0]      ranks1,
    output wire                      start_low,
    output wire                      start_high,
    input  wire [3:0]                amb_valid,
    input  wire [3:0]                amb_last,
    input  wire [111:0]              amb_data,
    input  wire                      write_en,
    input  wire                      write_parity,
    input  wire [4:0]                write_index,
    input  wire [25:0]               write_weight,
    input  wire [11:0]               write_count,
    input  wire [25:0]               write_prompt,
    input  wire [`SIWA_K-1:0]        valid0,
    input  wire [`SIWA_K-1:0]        valid1,
    input  wire                      set0,
    input  wire                      set1,
    input  wire [127:0]              mult_weight0,
    input  wire [127:0]              mult_weight1,
    input  wire                      sort_free,
    output wire                      shift_en,
    output wire [139:0]              shift_key,
    output wire [19:0]               shift_index,
    output reg                       sort_start,
    output reg                       sort_parity,
    output wire [26*`SIWA_K-1:0]     weights0,
    output wire [26*`SIWA_K-1:0]     weights1,
    output wire [12*`SIWA_K-1:0]     counts0,
    output wire [12*`SIWA_K-1:0]     counts1,
    output wire [26*`SIWA_K-1:0]     prompts0,
    output wire [26*`SIWA_K-1:0]     prompts1
);

    localparam K = `SIWA_K;
    localparam IDLE = 3'd0;
    localparam LOW = 3'd1;
    localparam HIGH = 3'd2;
    localparam DRAIN = 3'd3;
    localparam WAIT = 3'd4;
    localparam FEED = 3'd5;
    localparam LOAD = 3'd6;
    localparam [2:0] LAST_GROUP = K / 4 - 1;
    localparam [3:0] GROUPS = K / 4;

    reg [2:0]   state;
    reg         parity;
    reg [1:0]   pending;
    reg [1:0]   seen;
    reg [2:0]   drain;
    reg [2:0]   group;
    reg [3:0]   loaded;

    // Entry pipeline
    reg         x_valid1;
    reg [14:0]  x_weight1;
    reg [4:0]   x_first1;
    reg [4:0]   x_other1;
    reg         x_prompt1;
    reg         y_valid1;
    reg [14:0]  y_weight1;
    reg [4:0]   y_first1;
    reg [4:0]   y_other1;
    reg         y_prompt1;

    reg         x_valid2;
    reg [14:0]  x_weight2;
    reg [4:0]   x_first2;
    reg [4:0]   x_other2;
    reg         x_prompt2;
    reg [4:0]   x_first_rank;
    reg [4:0]   x_other_rank;
    reg         y_valid2;
    reg [14:0]  y_weight2;
    reg [4:0]   y_first2;
    reg [4:0]   y_other2;
    reg         y_prompt2;
    reg [4:0]   y_first_rank;
    reg [4:0]   y_other_rank;

    reg [K-1:0] x_from;
    reg [K-1:0] x_to;
    reg [K-1:0] y_from;
    reg [K-1:0] y_to;
    reg [16:0]  x_plus;
    reg [16:0]  x_minus;
    reg [16:0]  y_plus;
    reg [16:0]  y_minus;
    reg [16:0]  x_prompt_plus;
    reg [16:0]  x_prompt_minus;
    reg [16:0]  y_prompt_plus;
    reg [16:0]  y_prompt_minus;

    reg [K-1:0]    hit0;
    reg [K-1:0]    hit1;
    reg [17*K-1:0] delta_weight;
    reg [3*K-1:0]  delta_count;
    reg [17*K-1:0] delta_prompt;

    // Sums, two copies by event parity
    reg [25:0]  weight_copy0 [0:K-1];
    reg [25:0]  weight_copy1 [0:K-1];
    reg [11:0]  count_copy0 [0:K-1];
    reg [11:0]  count_copy1 [0:K-1];

    wire [5*K-1:0] event_ranks;
    wire [K-1:0]   event_valid;
    wire [127:0]   event_weights;
    wire [3:0]     key_valid;
    wire [3:0]     key_flag;
    wire [19:0]    key_index;
    wire [135:0]   key;

    genvar c;
    genvar u;

    // Read lists 0 and 1 side by side, then 2 and 3
    assign start_low = (state == IDLE) && pending[parity];
    assign start_high = (state == LOW) && (&seen);

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            parity <= 1'b0;
            pending <= 2'b00;
            seen <= 2'b00;
            drain <= 3'd0;
            group <= 3'd0;
            loaded <= 4'd0;
            sort_start <= 1'b0;
            sort_parity <= 1'b0;
        end else begin
            sort_start <= 1'b0;
            if (ranked && !ranked_parity)
                pending[0] <= 1'b1;
            else if (start_low && !parity)
                pending[0] <= 1'b0;
            if (ranked && ranked_parity)
                pending[1] <= 1'b1;
            else if (start_low && parity)
                pending[1] <= 1'b0;

            case (state)
                IDLE: begin
                    seen <= 2'b00;
                    drain <= 3'd0;
                    group <= 3'd0;
                    loaded <= 4'd0;
                    if (start_low)
                        state <= LOW;
                end
                LOW: begin
                    if (start_high) begin
                        seen <= 2'b00;
                        state <= HIGH;
                    end else begin
                        if (amb_last[0])
                            seen[0] <= 1'b1;
                        if (amb_last[1])
                            seen[1] <= 1'b1;
                    end
                end
                HIGH: begin
                    if (&seen) begin
                        state <= DRAIN;
                    end else begin
                        if (amb_last[2])
                            seen[0] <= 1'b1;
                        if (amb_last[3])
                            seen[1] <= 1'b1;
                    end
                end
                DRAIN: begin
                    drain <= drain + 3'd1;
                    if (drain == 3'd6)
                        state <= WAIT;
                end
                WAIT: begin
                    if (sort_free)
                        state <= FEED;
                end
                FEED: begin
                    group <= group + 3'd1;
                    if (group == LAST_GROUP)
                        state <= LOAD;
                end
                default: begin
                    if (loaded == GROUPS) begin
                        sort_start <= 1'b1;
                        sort_parity <= parity;
                        parity <= ~parity;
                        state <= IDLE;
                    end
                end
            endcase

            if (state != IDLE && key_valid[0])
                loaded <= loaded + 4'd1;
        end
    end

    // Take one entry from each list of the pair
    always @(posedge clk) begin
        if (rst) begin
            x_valid1 <= 1'b0;
            y_valid1 <= 1'b0;
        end else begin
            x_valid1 <= amb_valid[0] || amb_valid[2];
            y_valid1 <= amb_valid[1] || amb_valid[3];
        end
        if (amb_valid[0]) begin
            x_weight1 <= amb_data[25:11];
            x_first1 <= amb_data[10:6];
            x_other1 <= amb_data[5:1];
            x_prompt1 <= amb_data[0];
        end else begin
            x_weight1 <= amb_data[81:67];
            x_first1 <= amb_data[66:62];
            x_other1 <= amb_data[61:57];
            x_prompt1 <= amb_data[56];
        end
        if (amb_valid[1]) begin
            y_weight1 <= amb_data[53:39];
            y_first1 <= amb_data[38:34];
            y_other1 <= amb_data[33:29];
            y_prompt1 <= amb_data[28];
        end else begin
            y_weight1 <= amb_data[109:95];
            y_first1 <= amb_data[94:90];
            y_other1 <= amb_data[89:85];
            y_prompt1 <= amb_data[84];
        end
    end

    // Look up the first sort's ranks
    assign event_ranks = parity ? ranks1 : ranks0;

    always @(posedge clk) begin
        if (rst) begin
            x_valid2 <= 1'b0;
            y_valid2 <= 1'b0;
        end else begin
            x_valid2 <= x_valid1;
            y_valid2 <= y_valid1;
        end
        x_weight2 <= x_weight1;
        x_first2 <= x_first1;
        x_other2 <= x_other1;
        x_prompt2 <= x_prompt1;
        x_first_rank <= event_ranks[5*x_first1 +: 5];
        x_other_rank <= event_ranks[5*x_other1 +: 5];
        y_weight2 <= y_weight1;
        y_first2 <= y_first1;
        y_other2 <= y_other1;
        y_prompt2 <= y_prompt1;
        y_first_rank <= event_ranks[5*y_first1 +: 5];
        y_other_rank <= event_ranks[5*y_other1 +: 5];
    end

    // Decide the moves and decode their candidates
    generate
        for (c = 0; c < K; c = c + 1) begin : g_decode
            always @(posedge clk) begin
                if (rst) begin
                    x_from[c] <= 1'b0;
                    x_to[c] <= 1'b0;
                    y_from[c] <= 1'b0;
                    y_to[c] <= 1'b0;
                end else begin
                    x_from[c] <= x_valid2 && (x_other_rank < x_first_rank) && (x_first2 == c);
                    x_to[c] <= x_valid2 && (x_other_rank < x_first_rank) && (x_other2 == c);
                    y_from[c] <= y_valid2 && (y_other_rank < y_first_rank) && (y_first2 == c);
                    y_to[c] <= y_valid2 && (y_other_rank < y_first_rank) && (y_other2 == c);
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        x_plus <= {2'b00, x_weight2};
        x_minus <= 17'd0 - {2'b00, x_weight2};
        y_plus <= {2'b00, y_weight2};
        y_minus <= 17'd0 - {2'b00, y_weight2};
        x_prompt_plus <= x_prompt2 ? {2'b00, x_weight2} : 17'd0;
        x_prompt_minus <= x_prompt2 ? (17'd0 - {2'b00, x_weight2}) : 17'd0;
        y_prompt_plus <= y_prompt2 ? {2'b00, y_weight2} : 17'd0;
        y_prompt_minus <= y_prompt2 ? (17'd0 - {2'b00, y_weight2}) : 17'd0;
    end

    // Net change of every candidate from both entries
    generate
        for (c = 0; c < K; c = c + 1) begin : g_delta
            wire [16:0] x_weight_change;
            wire [16:0] y_weight_change;
            wire [2:0]  x_count_change;
            wire [2:0]  y_count_change;
            wire [16:0] x_prompt_change;
            wire [16:0] y_prompt_change;

            assign x_weight_change = x_to[c] ? x_plus : (x_from[c] ? x_minus : 17'd0);
            assign y_weight_change = y_to[c] ? y_plus : (y_from[c] ? y_minus : 17'd0);
            assign x_count_change = x_to[c] ? 3'd1 : (x_from[c] ? 3'd7 : 3'd0);
            assign y_count_change = y_to[c] ? 3'd1 : (y_from[c] ? 3'd7 : 3'd0);
            assign x_prompt_change = x_to[c] ? x_prompt_plus : (x_from[c] ? x_prompt_minus : 17'd0);
            assign y_prompt_change = y_to[c] ? y_prompt_plus : (y_from[c] ? y_prompt_minus : 17'd0);

            // Split the hit by parity here to keep the parity off the sum loop
            always @(posedge clk) begin
                if (rst) begin
                    hit0[c] <= 1'b0;
                    hit1[c] <= 1'b0;
                end else begin
                    hit0[c] <= !parity && (x_to[c] || x_from[c] || y_to[c] || y_from[c]);
                    hit1[c] <= parity && (x_to[c] || x_from[c] || y_to[c] || y_from[c]);
                end
                delta_weight[17*c +: 17] <= x_weight_change + y_weight_change;
                delta_count[3*c +: 3] <= x_count_change + y_count_change;
                delta_prompt[17*c +: 17] <= x_prompt_change + y_prompt_change;
            end
        end
    endgenerate

    // Load from the gather, or apply this cycle's change in one add, so entries
    // on one candidate in one cycle or back to back all count
    generate
        for (c = 0; c < K; c = c + 1) begin : g_sum
            wire [25:0] weight_moved0;
            wire [25:0] weight_moved1;
            wire [11:0] count_moved0;
            wire [11:0] count_moved1;
            wire        load0;
            wire        load1;

            assign load0 = write_en && !write_parity && write_index == c;
            assign load1 = write_en && write_parity && write_index == c;
            assign weight_moved0 = weight_copy0[c] + {{9{delta_weight[17*c + 16]}}, delta_weight[17*c +: 17]};
            assign weight_moved1 = weight_copy1[c] + {{9{delta_weight[17*c + 16]}}, delta_weight[17*c +: 17]};
            assign count_moved0 = count_copy0[c] + {{9{delta_count[3*c + 2]}}, delta_count[3*c +: 3]};
            assign count_moved1 = count_copy1[c] + {{9{delta_count[3*c + 2]}}, delta_count[3*c +: 3]};

            always @(posedge clk) begin
                if (load0) begin
                    weight_copy0[c] <= write_weight;
                    count_copy0[c] <= write_count;
                end else if (hit0[c]) begin
                    weight_copy0[c] <= weight_moved0;
                    count_copy0[c] <= count_moved0;
                end
                if (load1) begin
                    weight_copy1[c] <= write_weight;
                    count_copy1[c] <= write_count;
                end else if (hit1[c]) begin
                    weight_copy1[c] <= weight_moved1;
                    count_copy1[c] <= count_moved1;
                end
            end

            assign weights0[26*c +: 26] = weight_copy0[c];
            assign weights1[26*c +: 26] = weight_copy1[c];
            assign counts0[12*c +: 12] = count_copy0[c];
            assign counts1[12*c +: 12] = count_copy1[c];

`ifdef SIWA_PROMPT_SUM
            reg  [25:0] prompt_copy0;
            reg  [25:0] prompt_copy1;
            wire [25:0] prompt_moved0;
            wire [25:0] prompt_moved1;

            assign prompt_moved0 = prompt_copy0 + {{9{delta_prompt[17*c + 16]}}, delta_prompt[17*c +: 17]};
            assign prompt_moved1 = prompt_copy1 + {{9{delta_prompt[17*c + 16]}}, delta_prompt[17*c +: 17]};

            always @(posedge clk) begin
                if (load0)
                    prompt_copy0 <= write_prompt;
                else if (hit0[c])
                    prompt_copy0 <= prompt_moved0;
                if (load1)
                    prompt_copy1 <= write_prompt;
                else if (hit1[c])
                    prompt_copy1 <= prompt_moved1;
            end

            assign prompts0[26*c +: 26] = prompt_copy0;
            assign prompts1[26*c +: 26] = prompt_copy1;
`else
            assign prompts0[26*c +: 26] = 26'd0;
            assign prompts1[26*c +: 26] = 26'd0;
`endif
        end
    endgenerate

    // Form the second keys four candidates a cycle
    assign event_valid = parity ? valid1 : valid0;
    assign event_weights = (parity ? set1 : set0) ? mult_weight1 : mult_weight0;

    generate
        for (u = 0; u < 4; u = u + 1) begin : g_key
            reg  [25:0] source;
            reg  [11:0] count;
            reg         flag;
            wire [3:0]  count_class;
            integer     f;
            localparam [1:0] LANE = u;

            always @(*) begin
                source = 26'd0;
                count = 12'd0;
                flag = 1'b0;
                for (f = 0; f < K / 4; f = f + 1) begin
                    if ({29'd0, group} == f) begin
`ifdef SIWA_PROMPT_SUM
                        source = parity ? prompts1[26*(4*f + u) +: 26] : prompts0[26*(4*f + u) +: 26];
`else
                        source = parity ? weights1[26*(4*f + u) +: 26] : weights0[26*(4*f + u) +: 26];
`endif
                        count = parity ? counts1[12*(4*f + u) +: 12] : counts0[12*(4*f + u) +: 12];
                        flag = event_valid[4*f + u];
                    end
                end
            end

            assign count_class = (|count[11:8]) ? 4'd15 : count[7:4];

            rnk_key_unit u_key (
                .clk           (clk),
                .rst           (rst),
                .in_valid      (state == FEED),
                .in_flag       (flag),
                .in_index      ({group[2:0], LANE}),
                .in_sum        (source),
                .in_class      (count_class),
                .table_weights (event_weights),
                .out_valid     (key_valid[u]),
                .out_flag      (key_flag[u]),
                .out_index     (key_index[5*u +: 5]),
                .out_key       (key[34*u +: 34])
            );

            assign shift_key[35*u +: 35] = {key_flag[u], key[34*u +: 34]};
        end
    endgenerate

    assign shift_en = key_valid[0];
    assign shift_index = key_index;

endmodule
