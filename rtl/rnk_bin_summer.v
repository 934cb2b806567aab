// Histogram bin summer and peak test

module rnk_bin_summer (
    input  wire          clk,
    input  wire          rst,
    input  wire          permit,
    input  wire [3:0]    ready,
    input  wire [31:0]   tags,
    input  wire [3:0]    sets,
    input  wire [9:0]    min_tracks0,
    input  wire [9:0]    min_tracks1,
    output wire          start,
    output reg           event_set,
    input  wire          hist_valid,
    input  wire [1023:0] hist_data,
    output reg           group_valid,
    output reg           group_last,
    output reg  [143:0]  group
);

    reg [9:0]   min_tracks;
    reg [6:0]   word_count;

    reg         valid1;
    reg [6:0]   word1;
    reg [199:0] weight01;
    reg [199:0] weight23;
    reg [71:0]  count01;
    reg [71:0]  count23;

    reg         valid2;
    reg [6:0]   word2;
    reg [207:0] sum2;
    reg [79:0]  count2;

    reg         held_valid;
    reg [6:0]   held_word;
    reg [207:0] held_sum;
    reg [79:0]  held_count;
    reg [25:0]  left_sum;

    reg         peak_valid;
    reg         peak_last;
    reg [6:0]   peak_word;
    reg [7:0]   peak_flags;
    reg [207:0] peak_sum;

    reg         select_valid;
    reg         select_last;
    reg [6:0]   select_word;
    reg [31:0]  select_lane;
    reg [207:0] select_sum;

    wire        tags_equal;
    wire        sets_equal;
    wire        evaluate;
    wire        held_last;
    wire [25:0] right_sum;
    reg  [7:0]  peak_now;
    reg  [31:0] lane_now;
    reg  [143:0] group_now;
    reg  [25:0] below;
    reg  [25:0] above;
    reg  [1:0]  prefix;

    integer j;
    integer k;
    integer s;

    // Start when all four hold the same event
    assign tags_equal = (tags[7:0] == tags[15:8]) && (tags[7:0] == tags[23:16]) && (tags[7:0] == tags[31:24]);
    assign sets_equal = (sets == 4'b0000) || (sets == 4'b1111);
    assign start = permit && (&ready) && tags_equal && sets_equal;

    always @(posedge clk) begin
        if (rst) begin
            event_set <= 1'b0;
            min_tracks <= 10'd1;
        end else if (start) begin
            event_set <= sets[0];
            min_tracks <= sets[0] ? min_tracks1 : min_tracks0;
        end
    end

    // Add the accumulators in pairs
    always @(posedge clk) begin
        if (rst || start)
            word_count <= 7'd0;
        else if (hist_valid)
            word_count <= word_count + 7'd1;
    end

    always @(posedge clk) begin
        if (rst)
            valid1 <= 1'b0;
        else
            valid1 <= hist_valid;
        word1 <= word_count;
        for (j = 0; j < 8; j = j + 1) begin
            weight01[25*j +: 25] <= {1'b0, hist_data[32*j +: 24]} + {1'b0, hist_data[256 + 32*j +: 24]};
            weight23[25*j +: 25] <= {1'b0, hist_data[512 + 32*j +: 24]} + {1'b0, hist_data[768 + 32*j +: 24]};
            count01[9*j +: 9] <= {1'b0, hist_data[32*j + 24 +: 8]} + {1'b0, hist_data[256 + 32*j + 24 +: 8]};
            count23[9*j +: 9] <= {1'b0, hist_data[512 + 32*j + 24 +: 8]} + {1'b0, hist_data[768 + 32*j + 24 +: 8]};
        end
    end

    // Add the pairs
    always @(posedge clk) begin
        if (rst)
            valid2 <= 1'b0;
        else
            valid2 <= valid1;
        word2 <= word1;
        for (j = 0; j < 8; j = j + 1) begin
            sum2[26*j +: 26] <= {1'b0, weight01[25*j +: 25]} + {1'b0, weight23[25*j +: 25]};
            count2[10*j +: 10] <= {1'b0, count01[9*j +: 9]} + {1'b0, count23[9*j +: 9]};
        end
    end

    // Test the held word once its right neighbour is known
    assign held_last = (held_word == 7'd127);
    assign evaluate = held_valid && (valid2 || held_last);
    assign right_sum = valid2 ? sum2[25:0] : 26'd0;

    always @(*) begin
        for (j = 0; j < 8; j = j + 1) begin
            if (j == 0)
                below = left_sum;
            else
                below = held_sum[26*(j-1) +: 26];
            if (j == 7)
                above = right_sum;
            else
                above = held_sum[26*(j+1) +: 26];
            peak_now[j] = (held_sum[26*j +: 26] > below) && (held_sum[26*j +: 26] >= above) && (held_count[10*j +: 10] >= min_tracks);
        end
    end

    // The neighbour registers restart from zero with every readout
    always @(posedge clk) begin
        if (rst || start) begin
            held_valid <= 1'b0;
            left_sum <= 26'd0;
        end else begin
            if (evaluate)
                left_sum <= held_sum[207:182];
            if (valid2)
                held_valid <= 1'b1;
            else if (evaluate)
                held_valid <= 1'b0;
        end
        if (valid2) begin
            held_word <= word2;
            held_sum <= sum2;
            held_count <= count2;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            peak_valid <= 1'b0;
            peak_last <= 1'b0;
            peak_flags <= 8'd0;
        end else begin
            peak_valid <= evaluate;
            peak_last <= evaluate && held_last;
            peak_flags <= evaluate ? peak_now : 8'd0;
        end
        peak_word <= held_word;
        peak_sum <= held_sum;
    end

    // Number the peaks of the word in bin order
    always @(*) begin
        lane_now = 32'd0;
        prefix = 2'd0;
        for (j = 0; j < 8; j = j + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (peak_flags[j] && {30'd0, prefix} == k)
                    lane_now[8*k + j] = 1'b1;
            end
            if (peak_flags[j])
                prefix = prefix + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            select_valid <= 1'b0;
            select_last <= 1'b0;
            select_lane <= 32'd0;
        end else begin
            select_valid <= peak_valid;
            select_last <= peak_last;
            select_lane <= lane_now;
        end
        select_word <= peak_word;
        select_sum <= peak_sum;
    end

    // Pack up to four peaks as keys of sum and inverted bin
    always @(*) begin
        group_now = 144'd0;
        for (k = 0; k < 4; k = k + 1) begin
            for (s = 0; s < 8; s = s + 1) begin
                if (select_lane[8*k + s])
                    group_now[36*k +: 36] = group_now[36*k +: 36] | {select_sum[26*s +: 26], ~select_word, ~s[2:0]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            group_valid <= 1'b0;
            group_last <= 1'b0;
            group <= 144'd0;
        end else begin
            group_valid <= select_valid;
            group_last <= select_last;
            group <= group_now;
        end
    end

endmodule
