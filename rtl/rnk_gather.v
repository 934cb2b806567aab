// Candidate sum gatherer and first ranking

`include "siwa_config.vh"

module rnk_gather (
    input  wire                      clk,
    input  wire                      rst,
    input  wire [3:0]                sum_ready,
    input  wire                      sum_valid,
    input  wire                      sum_last,
    input  wire [231:0]              sum_data,
    input  wire [1:0]                sums_held,
    input  wire [`SIWA_K-1:0]        valid0,
    input  wire [`SIWA_K-1:0]        valid1,
    input  wire                      set0,
    input  wire                      set1,
    input  wire [127:0]              mult_weight0,
    input  wire [127:0]              mult_weight1,
    output wire                      start,
    output reg                       parity,
    output reg                       write_en,
    output reg  [4:0]                write_index,
    output reg  [25:0]               write_weight,
    output reg  [11:0]               write_count,
    output reg  [25:0]               write_prompt,
    output wire                      shift_en,
    output wire [34:0]               shift_key,
    output wire [4:0]                shift_index,
    output reg                       sort_start,
    input  wire                      sort_done,
    input  wire [5*`SIWA_K-1:0]      order,
    output reg                       ranked,
    output reg                       ranked_parity,
    output wire [5*`SIWA_K-1:0]      ranks0,
    output wire [5*`SIWA_K-1:0]      ranks1
);

    localparam K = `SIWA_K;
    localparam IDLE = 2'd0;
    localparam LOAD = 2'd1;
    localparam SORT = 2'd2;
    localparam RANK = 2'd3;
    localparam [2:0] LAST_GROUP = K / 4 - 1;
    localparam [5:0] LAST_KEY = K - 1;

    reg [1:0]   state;
    reg [4:0]   word_index;
    reg         receiving;
    reg [5:0]   loaded;
    reg [2:0]   group;

    reg         stage_valid;
    reg [4:0]   index1;
    reg [24:0]  weight01;
    reg [24:0]  weight23;
    reg [10:0]  count01;
    reg [10:0]  count23;
    reg [24:0]  prompt01;
    reg [24:0]  prompt23;

    reg [5*K-1:0] rank_copy0;
    reg [5*K-1:0] rank_copy1;

    wire [K-1:0]   event_valid;
    wire [127:0]   event_weights;
    wire [3:0]     count_class;
    wire [25:0]    key_source;
    wire           key_valid;
    wire           key_flag;
    wire [4:0]     key_index;
    wire [33:0]    key;
    reg  [4:0]     lane_index [0:4];
    reg  [5*K-1:0] rank_next;
    integer g;
    reg  [2:0]     l;
    integer c;

    // Pulse the gather when every accumulator is ready and this parity's copy is free
    assign start = (state == IDLE) && (&sum_ready) && !sums_held[parity];

    // Add the four accumulators' sums
    always @(posedge clk) begin
        if (rst)
            stage_valid <= 1'b0;
        else
            stage_valid <= sum_valid && receiving;
        index1 <= word_index;
        weight01 <= {1'b0, sum_data[57:34]} + {1'b0, sum_data[115:92]};
        weight23 <= {1'b0, sum_data[173:150]} + {1'b0, sum_data[231:208]};
        count01 <= {1'b0, sum_data[33:24]} + {1'b0, sum_data[91:82]};
        count23 <= {1'b0, sum_data[149:140]} + {1'b0, sum_data[207:198]};
`ifdef SIWA_PROMPT_SUM
        prompt01 <= {1'b0, sum_data[23:0]} + {1'b0, sum_data[81:58]};
        prompt23 <= {1'b0, sum_data[139:116]} + {1'b0, sum_data[197:174]};
`else
        prompt01 <= 25'd0;
        prompt23 <= 25'd0;
`endif
    end

    always @(posedge clk) begin
        if (rst)
            write_en <= 1'b0;
        else
            write_en <= stage_valid;
        write_index <= index1;
        write_weight <= {1'b0, weight01} + {1'b0, weight23};
        write_count <= {1'b0, count01} + {1'b0, count23};
        write_prompt <= {1'b0, prompt01} + {1'b0, prompt23};
    end

    // Form the first keys from the gathered sums
    assign event_valid = parity ? valid1 : valid0;
    assign event_weights = (parity ? set1 : set0) ? mult_weight1 : mult_weight0;
    assign count_class = (|write_count[11:8]) ? 4'd15 : write_count[7:4];
`ifdef SIWA_PROMPT_SUM
    assign key_source = write_prompt;
`else
    assign key_source = write_weight;
`endif

    rnk_key_unit u_key (
        .clk           (clk),
        .rst           (rst),
        .in_valid      (write_en),
        .in_flag       (event_valid[write_index]),
        .in_index      (write_index),
        .in_sum        (key_source),
        .in_class      (count_class),
        .table_weights (event_weights),
        .out_valid     (key_valid),
        .out_flag      (key_flag),
        .out_index     (key_index),
        .out_key       (key)
    );

    assign shift_en = key_valid;
    assign shift_key = {key_flag, key};
    assign shift_index = key_index;

    // Sequence the gather, the sort and the rank write
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            parity <= 1'b0;
            word_index <= 5'd0;
            receiving <= 1'b0;
            loaded <= 6'd0;
            group <= 3'd0;
            sort_start <= 1'b0;
            ranked <= 1'b0;
            ranked_parity <= 1'b0;
        end else begin
            sort_start <= 1'b0;
            ranked <= 1'b0;
            case (state)
                IDLE: begin
                    word_index <= 5'd0;
                    loaded <= 6'd0;
                    group <= 3'd0;
                    if (start) begin
                        state <= LOAD;
                        receiving <= 1'b1;
                    end
                end
                LOAD: begin
                    if (sum_valid)
                        word_index <= word_index + 5'd1;

                    // Take no word after the accumulators' last one
                    if (sum_valid && sum_last)
                        receiving <= 1'b0;
                    if (key_valid) begin
                        loaded <= loaded + 6'd1;
                        if (loaded == LAST_KEY) begin
                            sort_start <= 1'b1;
                            state <= SORT;
                        end
                    end
                end
                SORT: begin
                    if (sort_done)
                        state <= RANK;
                end
                default: begin
                    group <= group + 3'd1;
                    if (group == LAST_GROUP) begin
                        ranked <= 1'b1;
                        ranked_parity <= parity;
                        parity <= ~parity;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Write four ranks a cycle from the sorted order
    always @(*) begin
        for (l = 3'd0; l < 3'd4; l = l + 3'd1) begin
            lane_index[l] = 5'd0;
            for (g = 0; g < K / 4; g = g + 1) begin
                if ({29'd0, group} == g)
                    lane_index[l] = order[5*(4*g + {29'd0, l}) +: 5];
            end
        end
        rank_next = parity ? rank_copy1 : rank_copy0;
        for (c = 0; c < K; c = c + 1) begin
            for (l = 3'd0; l < 3'd4; l = l + 3'd1) begin
                if ({27'd0, lane_index[l]} == c)
                    rank_next[5*c +: 5] = {group, l[1:0]};
            end
        end
    end

    always @(posedge clk) begin
        if (state == RANK && !parity)
            rank_copy0 <= rank_next;
        if (state == RANK && parity)
            rank_copy1 <= rank_next;
    end

    assign ranks0 = rank_copy0;
    assign ranks1 = rank_copy1;

endmodule
