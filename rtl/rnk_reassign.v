// Candidate sums and reassignment

`include "siwa_config.vh"

module rnk_reassign (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      ranked,
    input  wire                      ranked_parity,
    input  wire [5*`SIWA_K-1:0]      ranks0,
    input  wire [5*`SIWA_K-1:0]      ranks1,
    output wire                      start,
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
    output wire                      sort_start,
    output reg                       sort_parity,
    output wire [26*`SIWA_K-1:0]     weights0,
    output wire [26*`SIWA_K-1:0]     weights1,
    output wire [12*`SIWA_K-1:0]     counts0,
    output wire [12*`SIWA_K-1:0]     counts1,
    output wire [26*`SIWA_K-1:0]     prompts0,
    output wire [26*`SIWA_K-1:0]     prompts1
);

    localparam K = `SIWA_K;
    localparam IDLE = 2'd0;
    localparam FEED = 2'd1;
    localparam LOAD = 2'd2;
    localparam [2:0] LAST_GROUP = K / 4 - 1;
    localparam [6:0] READ_CYCLES = 7'd69;

    // List reading
    reg         reading;
    reg         read_parity;
    reg [1:0]   pending;
    reg [3:0]   seen;
    reg [6:0]   read_time;
    wire        lists_end;

    // Second key feed
    reg [1:0]   feed_state;
    reg         feed_parity;
    reg [1:0]   finished;
    reg [2:0]   group;

    // Entry pipeline, four lanes, one per list
    reg [3:0]   entry_valid1;
    reg [59:0]  weight1;
    reg [19:0]  first1;
    reg [19:0]  other1;
    reg [3:0]   prompt1;
    reg         parity1;
    reg         end1;

    reg [3:0]   entry_valid2;
    reg [59:0]  weight2;
    reg [19:0]  first2;
    reg [19:0]  other2;
    reg [3:0]   prompt2;
    reg [19:0]  first_rank2;
    reg [19:0]  other_rank2;
    reg         parity2;
    reg         end2;

    reg [4*K-1:0] from3;
    reg [4*K-1:0] to3;
    reg [67:0]  plus3;
    reg [67:0]  minus3;
    reg [67:0]  prompt_plus3;
    reg [67:0]  prompt_minus3;
    reg         parity3;
    reg         end3;

    reg [K-1:0]    touch4;
    reg [34*K-1:0] pair_weight4;
    reg [6*K-1:0]  pair_count4;
    reg [34*K-1:0] pair_prompt4;
    reg            parity4;
    reg            end4;

    reg [K-1:0]    hit0;
    reg [K-1:0]    hit1;
    reg [18*K-1:0] delta_weight;
    reg [4*K-1:0]  delta_count;
    reg [18*K-1:0] delta_prompt;
    reg            parity5;
    reg            end5;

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

    // Read all four lists side by side. The next event may start as soon as the
    // last beats are in, because every entry carries its parity.
    assign start = !reading && pending[read_parity];

    // Hold every read for as long as full lists take (64 entries and the round
    // trip through the accumulators), so that the latency does not depend on the
    // list lengths and events leave at the spacing they arrived with.
    assign lists_end = reading && (&(seen | amb_last)) && read_time == READ_CYCLES;

    always @(posedge clk) begin
        if (rst) begin
            reading <= 1'b0;
            read_parity <= 1'b0;
            pending <= 2'b00;
            seen <= 4'd0;
            read_time <= 7'd0;
        end else begin
            if (ranked && !ranked_parity)
                pending[0] <= 1'b1;
            else if (start && !read_parity)
                pending[0] <= 1'b0;
            if (ranked && ranked_parity)
                pending[1] <= 1'b1;
            else if (start && read_parity)
                pending[1] <= 1'b0;

            if (start) begin
                reading <= 1'b1;
                seen <= 4'd0;
                read_time <= 7'd0;
            end else if (lists_end) begin
                reading <= 1'b0;
                read_parity <= ~read_parity;
            end else if (reading) begin
                seen <= seen | amb_last;
                if (read_time != READ_CYCLES)
                    read_time <= read_time + 7'd1;
            end
        end
    end

    // Take one entry from each list
    always @(posedge clk) begin
        if (rst) begin
            entry_valid1 <= 4'd0;
            end1 <= 1'b0;
        end else begin
            entry_valid1 <= amb_valid;
            end1 <= lists_end;
        end
        parity1 <= read_parity;
    end

    generate
        for (u = 0; u < 4; u = u + 1) begin : g_take
            always @(posedge clk) begin
                weight1[15*u +: 15] <= amb_data[28*u + 11 +: 15];
                first1[5*u +: 5] <= amb_data[28*u + 6 +: 5];
                other1[5*u +: 5] <= amb_data[28*u + 1 +: 5];
                prompt1[u] <= amb_data[28*u];
            end
        end
    endgenerate

    // Look up the first sort's ranks
    assign event_ranks = parity1 ? ranks1 : ranks0;

    always @(posedge clk) begin
        if (rst) begin
            entry_valid2 <= 4'd0;
            end2 <= 1'b0;
        end else begin
            entry_valid2 <= entry_valid1;
            end2 <= end1;
        end
        parity2 <= parity1;
        weight2 <= weight1;
        first2 <= first1;
        other2 <= other1;
        prompt2 <= prompt1;
    end

    generate
        for (u = 0; u < 4; u = u + 1) begin : g_rank
            always @(posedge clk) begin
                first_rank2[5*u +: 5] <= event_ranks[5*first1[5*u +: 5] +: 5];
                other_rank2[5*u +: 5] <= event_ranks[5*other1[5*u +: 5] +: 5];
            end
        end
    endgenerate

    // Decide the moves and decode their candidates
    always @(posedge clk) begin
        if (rst)
            end3 <= 1'b0;
        else
            end3 <= end2;
        parity3 <= parity2;
    end

    generate
        for (u = 0; u < 4; u = u + 1) begin : g_move
            wire move;

            assign move = entry_valid2[u] && (other_rank2[5*u +: 5] < first_rank2[5*u +: 5]);

            for (c = 0; c < K; c = c + 1) begin : g_decode
                always @(posedge clk) begin
                    if (rst) begin
                        from3[K*u + c] <= 1'b0;
                        to3[K*u + c] <= 1'b0;
                    end else begin
                        from3[K*u + c] <= move && (first2[5*u +: 5] == c);
                        to3[K*u + c] <= move && (other2[5*u +: 5] == c);
                    end
                end
            end

            always @(posedge clk) begin
                plus3[17*u +: 17] <= {2'b00, weight2[15*u +: 15]};
                minus3[17*u +: 17] <= 17'd0 - {2'b00, weight2[15*u +: 15]};
                prompt_plus3[17*u +: 17] <= prompt2[u] ? {2'b00, weight2[15*u +: 15]} : 17'd0;
                prompt_minus3[17*u +: 17] <= prompt2[u] ? (17'd0 - {2'b00, weight2[15*u +: 15]}) : 17'd0;
            end
        end
    endgenerate

    // Net change of every candidate, first by lane pairs, then in total
    always @(posedge clk) begin
        if (rst) begin
            end4 <= 1'b0;
            end5 <= 1'b0;
        end else begin
            end4 <= end3;
            end5 <= end4;
        end
        parity4 <= parity3;
        parity5 <= parity4;
    end

    generate
        for (c = 0; c < K; c = c + 1) begin : g_delta
            wire [16:0] weight_change [0:3];
            wire [2:0]  count_change [0:3];
            wire [16:0] prompt_change [0:3];
            wire [3:0]  lane_hit;

            for (u = 0; u < 4; u = u + 1) begin : g_lane
                assign lane_hit[u] = to3[K*u + c] || from3[K*u + c];
                assign weight_change[u] = to3[K*u + c] ? plus3[17*u +: 17] : (from3[K*u + c] ? minus3[17*u +: 17] : 17'd0);
                assign count_change[u] = to3[K*u + c] ? 3'd1 : (from3[K*u + c] ? 3'd7 : 3'd0);
                assign prompt_change[u] = to3[K*u + c] ? prompt_plus3[17*u +: 17] : (from3[K*u + c] ? prompt_minus3[17*u +: 17] : 17'd0);
            end

            always @(posedge clk) begin
                if (rst)
                    touch4[c] <= 1'b0;
                else
                    touch4[c] <= |lane_hit;
                pair_weight4[34*c +: 17] <= weight_change[0] + weight_change[1];
                pair_weight4[34*c + 17 +: 17] <= weight_change[2] + weight_change[3];
                pair_count4[6*c +: 3] <= count_change[0] + count_change[1];
                pair_count4[6*c + 3 +: 3] <= count_change[2] + count_change[3];
                pair_prompt4[34*c +: 17] <= prompt_change[0] + prompt_change[1];
                pair_prompt4[34*c + 17 +: 17] <= prompt_change[2] + prompt_change[3];
            end

            // Split the hit by parity here to keep the parity off the sum loop
            always @(posedge clk) begin
                if (rst) begin
                    hit0[c] <= 1'b0;
                    hit1[c] <= 1'b0;
                end else begin
                    hit0[c] <= !parity4 && touch4[c];
                    hit1[c] <= parity4 && touch4[c];
                end
                delta_weight[18*c +: 18] <= {pair_weight4[34*c + 16], pair_weight4[34*c +: 17]} + {pair_weight4[34*c + 33], pair_weight4[34*c + 17 +: 17]};
                delta_count[4*c +: 4] <= {pair_count4[6*c + 2], pair_count4[6*c +: 3]} + {pair_count4[6*c + 5], pair_count4[6*c + 3 +: 3]};
                delta_prompt[18*c +: 18] <= {pair_prompt4[34*c + 16], pair_prompt4[34*c +: 17]} + {pair_prompt4[34*c + 33], pair_prompt4[34*c + 17 +: 17]};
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
            assign weight_moved0 = weight_copy0[c] + {{8{delta_weight[18*c + 17]}}, delta_weight[18*c +: 18]};
            assign weight_moved1 = weight_copy1[c] + {{8{delta_weight[18*c + 17]}}, delta_weight[18*c +: 18]};
            assign count_moved0 = count_copy0[c] + {{8{delta_count[4*c + 3]}}, delta_count[4*c +: 4]};
            assign count_moved1 = count_copy1[c] + {{8{delta_count[4*c + 3]}}, delta_count[4*c +: 4]};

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

            assign prompt_moved0 = prompt_copy0 + {{8{delta_prompt[18*c + 17]}}, delta_prompt[18*c +: 18]};
            assign prompt_moved1 = prompt_copy1 + {{8{delta_prompt[18*c + 17]}}, delta_prompt[18*c +: 18]};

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

    // Feed the second sort once an event's last change is in its sums. The sort
    // starts with the shift of the last key group, which the sorter takes ahead
    // of its first step.
    assign sort_start = (feed_state == LOAD) && key_valid[0] && (key_index[4:2] == LAST_GROUP);

    always @(posedge clk) begin
        if (rst) begin
            feed_state <= IDLE;
            feed_parity <= 1'b0;
            finished <= 2'b00;
            group <= 3'd0;
            sort_parity <= 1'b0;
        end else begin
            if (end5 && !parity5)
                finished[0] <= 1'b1;
            else if (feed_state == IDLE && sort_free && finished[0] && !feed_parity)
                finished[0] <= 1'b0;
            if (end5 && parity5)
                finished[1] <= 1'b1;
            else if (feed_state == IDLE && sort_free && finished[1] && feed_parity)
                finished[1] <= 1'b0;

            case (feed_state)
                IDLE: begin
                    group <= 3'd0;
                    if (sort_free && finished[feed_parity])
                        feed_state <= FEED;
                end
                FEED: begin
                    group <= group + 3'd1;
                    if (group == LAST_GROUP)
                        feed_state <= LOAD;
                end
                default: begin
                    if (sort_start) begin
                        sort_parity <= feed_parity;
                        feed_parity <= ~feed_parity;
                        feed_state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Form the second keys four candidates a cycle
    assign event_valid = feed_parity ? valid1 : valid0;
    assign event_weights = (feed_parity ? set1 : set0) ? mult_weight1 : mult_weight0;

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
                        source = feed_parity ? prompts1[26*(4*f + u) +: 26] : prompts0[26*(4*f + u) +: 26];
`else
                        source = feed_parity ? weights1[26*(4*f + u) +: 26] : weights0[26*(4*f + u) +: 26];
`endif
                        count = feed_parity ? counts1[12*(4*f + u) +: 12] : counts0[12*(4*f + u) +: 12];
                        flag = event_valid[4*f + u];
                    end
                end
            end

            assign count_class = (|count[11:8]) ? 4'd15 : count[7:4];

            rnk_key_unit u_key (
                .clk           (clk),
                .rst           (rst),
                .in_valid      (feed_state == FEED),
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
